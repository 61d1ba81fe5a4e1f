Runs
====

Every run below was made with ``NUM_CORES`` = 8 unless noted, from the
commit given. Slack is at placement with ideal clocks and placement
parasitics, 5% OCV and the specification's uncertainties. Hold misses
before the clock tree are all at SRAM inputs.

========= ========== ========= ======== ======== ============= ============ ========== ===== ==========
run       commit     stage     SLOTS    WNS (ns) TNS (ns)      hold WNS     overflow   DRC   cell area
                                        slow     slow          slow / fast  (GRT)            (mm2)
========= ========== ========= ======== ======== ============= ============ ========== ===== ==========
synth8    ac3983d    synthesis 8        -        -             -            -          -     1.044
place8    ac3983d    placement 8        -0.158   -4.6          -0.688/-0.275 0         -     1.246
synth4    f068e8c    synthesis 4        -        -             -            -          -     0.914
place4    f068e8c    placement 4        +0.490   0.0           -0.696/-0.278 0         -     1.094
grt8      ac3983d    global rt 8        -0.061   -0.1          +0.010/+0.011 0         -     1.442
route8    ac3983d    routed    8        +0.345   0.0           -0.130/-0.064 0         0     1.442
========= ========== ========= ======== ======== ============= ============ ========== ===== ==========

The run ``place8`` ran with six threads. Records: ``synth_cells.rst``
(synth8, synth4 and the slot count), ``place_trial.rst`` (place8, place4),
``mutants.rst`` (the mutant runs), ``cts_first.rst`` (grt8, after the
clock tree, with insertion delay about 4 ns against 3.0).
