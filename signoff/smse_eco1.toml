# Sign-off configuration of ECO 1: old key records rejected once a new key record passes
# The RTL, bench and model are the copy that make eco1-src patches under build/eco1/src,
# named from the project's root by build/eco1/design.json. The synthesized netlist is that
# RTL through the project's recipe (make eco1-synth). The layout files are written under
# build/eco1/pnr by the physical ECO, which changes the control unit's logic on the base
# routed database.
include = ["signoff/smse.limits.toml", "signoff/bumps.toml"]
design = "build/eco1/design.json"

[files]
synth = "build/eco1/synth/smse.v"
def = "build/eco1/pnr/final.def"
gds = "build/eco1/pnr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/smse_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smse_shift.sdc"]

# Ports that the specification gives no budget. The scan ports keep a small one in func,
# because the scan outputs show the last flop of each chain. In shift every port gets a fifth
# of the 10 ns period outside the block.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "clk_*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*_mode"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
driver = "BUFx2_ASAP7_75t_R"

# The management input slice keeps only byte 15 of tkeep: the length field gives every other
# byte, and a last beat without byte 15 ends a frame inside its descriptor.
[[allow]]
what = "unread_input"
names = ["mg_in_tkeep[0]", "mg_in_tkeep[1]", "mg_in_tkeep[2]", "mg_in_tkeep[3]", "mg_in_tkeep[4]",
         "mg_in_tkeep[5]", "mg_in_tkeep[6]", "mg_in_tkeep[7]", "mg_in_tkeep[8]", "mg_in_tkeep[9]",
         "mg_in_tkeep[10]", "mg_in_tkeep[11]", "mg_in_tkeep[12]", "mg_in_tkeep[13]", "mg_in_tkeep[14]"]
reason = "the management input reads only tkeep byte 15; frame lengths come from the descriptor's length field"

# kit macros; the bench models stand in for the platform's
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# scan is stitched by the layout flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# test_mode is asynchronous and passes a two-flop synchronizer in the test
# controller. Both modes hold it by case analysis, so no crossing from it is
# found, and it gets no [[crossing]] entry.

# resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_dp_n"]
modes = ["func"]
reason = "both resets are asynchronous pins, each synchronized by two flops in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_dp_n"]
modes = ["shift"]
reason = "test_mode bypasses the synchronizers, so in shift the reset pins reach the flops directly"

# The ECO is a script on the base routed layout. Macros, the pass-through flops, the clock
# tree, every placed cell, the pins and the outline stay; only the ECO's new flops, which
# join existing clock leaves, may change the tree. The physical ECO adds here the cells
# that it moves or removes, as the failure prints them.
[frozen]
start = "build/pnr/final.def"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline"]
# The removed gates are named as the ECO run lists them in reports/eco_cells.rpt.
except = ["u_control.u_rx_inflight.gen_sequence.generation_store*",
          "_127987_", "_127988_", "_160994_", "_160995_", "_160996_", "_160997_"]
reason = "the key generation of each of the 16 receive in-flight entries is new state, 16 flops on the leaves of the control unit; the six gates named after them fed only the old register and write-data logic of state bits 4 and 5, and were left without a load by the new logic, so the script removes them"

# the requirement's bound on the disturbance of each ECO
[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 400
