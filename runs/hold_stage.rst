Hold on the extraction of the repaired routes (run hold1)
=========================================================

Run r5's A0 routed with +0.020 ns of hold at the fast corner in the route
repair's own timing, and the final extraction then found -0.006 ns at
``u_exc/u_sym_mem0`` ``A_DIN[4]``, so sign-off's slack check failed. The
route repair times the wires as they were before its own edits. It had
buffered a neighbouring net that ran beside that input and routed it
elsewhere, so the input lost 18 fF of coupled load. Its sharper edge raised
the macro's hold time by 20 ps, and the data came 10 ps sooner. Across the
design 25 endpoints lost more than 10 ps between the repair and the final
extraction, the worst ``u_wgt_mem`` ``A_ADDR[3]`` by 107 ps after a buffer
was put on its pin.

The fix is a stage between the route repair and finish
(``flow/route_hold.tcl``, ``5_4_hold.odb``). Each round writes the
database, extracts it in an OpenROAD session of its own as the final stage
does, and where either corner has less than 10 ps of hold it repairs hold
with a margin of 20 ps, legalizes only the new cells and routes the changed
nets again, up to three rounds. Run hold1 ran it on a copy of r5's routed
A0 (commit 54852ef's RTL, this stage as in commit e1d75fa)::

    timing: repaired
    timing: slow       0.169         0.0     0.061         0.0
    timing: fast       3.472         0.0    -0.006        -0.0
    route: hold round 1, 1882 nets routed again, 0 violations, 0 antenna rounds
    timing: hold round 1
    timing: slow       0.174         0.0     0.080         0.0
    timing: fast       3.469         0.0     0.020         0.0
    hold: 637 hold buffers, 10395 um2 of 1338604 um2 standard cell area (0.78%)

Sign-off's slack check alone on hold1's final database passed::

    PASS  slack        39 of 39 items passed, 295 s
    figures: period_ns=8.695 setup_slack_ns=0.17358 hold_slack_ns=0.020196

============== ============= ============= ============ =============
run            setup slow    hold slow     hold fast    hold buffers
============== ============= ============= ============ =============
r5 (final)     +0.169        +0.061        -0.006       631
hold1 (final)  +0.174        +0.080        +0.020       637
============== ============= ============= ============ =============

Not checked and weak points: the stage took 44 minutes, most of it in
routing again the 1,882 nets of its round, almost all of them the clock
nets of double width that every round releases, as the route repair does. Its routing steps repeat those of the
route repair rather than sharing them. Only one round was needed, so the
path through a second and third round has not run. Each round leaves its
extraction's SPEF files (about 230 MB) in the build folder. The other
sign-off checks were not run on hold1, and the stage has not yet run on
the lanes RTL.
