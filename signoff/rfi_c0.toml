include = "signoff/rfi.limits.toml"
design = "eco/c0/design.json"
# Every tool gets sixteen times its default time-out. The flat design holds
# 65,000 cells, and sign-off runs its checks side by side in one process, so
# the rtl and equiv checks share it with the rest while make signoff runs
# an ECO beside. At eight, A0's rtl check in run r7 gave up its first
# reading of the RTL after 62 minutes and failed on a second one, while
# alone on the same files it passed in 321 s.
patience = 16

# Activity for power comes from the workload case alone, the sustained
# traffic at the real rate. The run test=workload also holds the
# stacked-window cases and fails on the latency miss of stack_move.
[power]
workload = "+test=cases +cases=workload"

# C0 is B0 with the core reset taken off two crossing registers. equiv
# compares it with the synthesized netlist of the patched RTL, and rtl with
# that RTL. [frozen] compares it with B0's final layout.
[files]
synth = "build/rfi_c0/synth/synth.v"
odb = "build/rfi_c0/final.odb"
gds = "build/rfi_c0/final.gds"

[frozen]
start = "build/rfi_b0/final.odb"
keep = ["clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["u_apb.place21412", "u_apb.place21518", "u_apb.place21519", "u_apb.place21527", "u_apb.place21617"]
reason = "C0 is a functional ECO on B0's final layout: the clock tree, every placed cell, the macros and the pins stay as in B0, except the core reset buffers (five in the layout of run r8) that drove only the registers whose reset C0 removes, which are left without a load and taken out"

# The edit adds one tie-high cell for each of the 157 registers that lose
# the core reset, removes the reset buffers left without a load, and moves
# and resizes nothing of B0's
[[goal]]
figure = "c0_edit_percent"
value = "100 * (cells_added + cells_moved) / (placed_cells - cells_added)"
max = 3

[[goal]]
figure = "cells_added"
max = 157

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 6

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["eco/rfi_b0_func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/rfi_b0_shift.sdc"]

# Scan ports stand in the RTL with their outputs tied low; A0's chains are stitched after placement and kept by B0 and C0
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and the scan enable of the synthesized clock gates are added after synthesis in A0's layout, which B0 and C0 keep"

# Lockup latch where the scan chain passes from pclk to clk
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the scan chain's lockup latch holds the pclk flop's data for half a cycle into the clk domain"

# Port bits that the interface fixes but the function does not use
[[allow]]
what = "constant_output"
names = ["bin_out_index[11]"]
reason = "tone indices run from 0 to 2,047, so the top bit of the 12-bit index is always 0"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the registers are 32-bit words at word-aligned addresses, so the two low address bits select nothing"

# In shift mode the reset synchronizers are bypassed, so the ports drive the resets directly
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test mode bypasses both reset synchronizers so that the tester controls reset"

# Resets, through rfi_reset_sync in each domain
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets, asserted at once and released by a two-flop synchronizer"

# Single-bit handshakes and events, each through rfi_sync from a flop
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.core_up", "u_apb.status_request", "u_apb.config_ack", "u_apb.table_ack", "u_apb.event_toggle", "u_apb.apb_live", "u_apb.config_request", "u_apb.table_request", "u_apb.status_ack"]
reason = "toggle handshakes and event toggles between clk and pclk"

# Data held stable under a handshake
[[crossing]]
scheme = "qualified"
from = ["u_apb.config_hold", "u_apb.table_hold_we", "u_apb.table_hold_address", "u_apb.table_hold_data", "u_apb.table_hold_sel", "u_apb.table_read_core", "u_apb.status_core"]
reason = "held in the source domain from request to acknowledge and loaded in the other domain by the synchronized toggle"
