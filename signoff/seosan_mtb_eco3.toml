include = "signoff/seosan_mtb_eco3.limits.toml"
design = "build/seosan_mtb_eco3/design.json"

# release 2.4 with a fifth bit in each context's count of compressions in flight, changed in its metal and via
# layers on its routed database: release 2.4's tree with eco/inflight.patch, whose synthesis is the reference
# netlist; a run may judge a copy of the build, given by -D layout=FOLDER and -D start=FOLDER
[vars]
layout = "build/seosan_mtb_eco3"
start = "build/seosan_mtb_eco2"

[files]
synth = "$layout/synth/seosan_mtb.v"
def = "$layout/final/seosan_mtb.def"
gds = "$layout/final/seosan_mtb.gds"

# A top takes release 2.5 in place of release 2.4 at the same pins, and release 2.5 keeps the base masks of
# releases 2.3 and 2.4: every cell and fill cell in its place, the clock tree's cells and sinks, outline, ports and
# pins. Only wires and vias change.
[frozen]
start = "$start/final/seosan_mtb.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "a metal-only change reuses the base masks of releases 2.3 and 2.4, and the top takes release 2.5 at release 2.4's pins"

# a metal-only change adds, removes, moves and resizes no cell, and reconnects spares that stand in the base
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# recorded: the nets whose pins the change touched and the neighbours that the router moved
[[goal]]
figure = "nets_rerouted"

# functional mode
[[mode]]
name = "func"
sdc = ["constraints/func_fast.sdc"]

# scan shift and capture on the core clock at 100 MHz
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the kit's models OR writes into old data or are empty stubs
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement, and the PEAK registers and the fifth-bit registers are spare scan flops already on them"

# the clk_lite divider takes its clock from the root buffer beside the pin, ahead of the balanced tree
[[timing.offset]]
name = ["u_clock_reset.lite_divider_q*"]
reason = "clk_lite is the divider output, so the divider is clocked from the root net beside the clock pin and clk_lite reaches its registers with clk; its capture of clk_lite_phase lies about 221 ps before the mean clock arrival at SS (releases 2.3 and 2.4: about 221 ps), which the top must allow for"

# feed points of the top's M9 grid, standing on the block's M7 straps every 10.8 um, the grid and outline of
# releases 2.3 and 2.4, written by scripts/power_sources.tcl from the power grid
[power]
# the bench's clock defaults to 889 ps, so the workload run is given the level's period
workload = "test=workload,power_units=3 +period_ns=0.833"
sources.VDD = [["M7", 3.252, 6.471], ["M7", 3.252, 17.271], ["M7", 3.252, 28.071], ["M7", 3.252, 38.871], ["M7", 3.252, 49.671], ["M7", 3.252, 60.471], ["M7", 3.252, 71.271], ["M7", 3.252, 82.071], ["M7", 3.252, 92.871], ["M7", 3.252, 103.671], ["M7", 3.252, 114.471], ["M7", 3.252, 125.271], ["M7", 3.252, 136.071], ["M7", 14.052, 6.471], ["M7", 14.052, 17.271], ["M7", 14.052, 28.071], ["M7", 14.052, 38.871], ["M7", 14.052, 49.671], ["M7", 14.052, 60.471], ["M7", 14.052, 71.271], ["M7", 14.052, 82.071], ["M7", 14.052, 92.871], ["M7", 14.052, 103.671], ["M7", 14.052, 114.471], ["M7", 14.052, 125.271], ["M7", 14.052, 136.071], ["M7", 24.852, 6.471], ["M7", 24.852, 17.271], ["M7", 24.852, 28.071], ["M7", 24.852, 38.871], ["M7", 24.852, 49.671], ["M7", 24.852, 60.471], ["M7", 24.852, 71.271], ["M7", 24.852, 82.071], ["M7", 24.852, 92.871], ["M7", 24.852, 103.671], ["M7", 24.852, 114.471], ["M7", 24.852, 125.271], ["M7", 24.852, 136.071], ["M7", 35.652, 6.471], ["M7", 35.652, 17.271], ["M7", 35.652, 28.071], ["M7", 35.652, 38.871], ["M7", 35.652, 49.671], ["M7", 35.652, 60.471], ["M7", 35.652, 71.271], ["M7", 35.652, 82.071], ["M7", 35.652, 92.871], ["M7", 35.652, 103.671], ["M7", 35.652, 114.471], ["M7", 35.652, 125.271], ["M7", 35.652, 136.071], ["M7", 46.452, 6.471], ["M7", 46.452, 17.271], ["M7", 46.452, 28.071], ["M7", 46.452, 38.871], ["M7", 46.452, 49.671], ["M7", 46.452, 60.471], ["M7", 46.452, 71.271], ["M7", 46.452, 82.071], ["M7", 46.452, 92.871], ["M7", 46.452, 103.671], ["M7", 46.452, 114.471], ["M7", 46.452, 125.271], ["M7", 46.452, 136.071], ["M7", 57.252, 6.471], ["M7", 57.252, 17.271], ["M7", 57.252, 28.071], ["M7", 57.252, 38.871], ["M7", 57.252, 49.671], ["M7", 57.252, 60.471], ["M7", 57.252, 71.271], ["M7", 57.252, 82.071], ["M7", 57.252, 92.871], ["M7", 57.252, 103.671], ["M7", 57.252, 114.471], ["M7", 57.252, 125.271], ["M7", 57.252, 136.071], ["M7", 68.052, 6.471], ["M7", 68.052, 17.271], ["M7", 68.052, 28.071], ["M7", 68.052, 38.871], ["M7", 68.052, 49.671], ["M7", 68.052, 60.471], ["M7", 68.052, 71.271], ["M7", 68.052, 82.071], ["M7", 68.052, 92.871], ["M7", 68.052, 103.671], ["M7", 68.052, 114.471], ["M7", 68.052, 125.271], ["M7", 68.052, 136.071], ["M7", 78.852, 6.471], ["M7", 78.852, 17.271], ["M7", 78.852, 28.071], ["M7", 78.852, 38.871], ["M7", 78.852, 49.671], ["M7", 78.852, 60.471], ["M7", 78.852, 71.271], ["M7", 78.852, 82.071], ["M7", 78.852, 92.871], ["M7", 78.852, 103.671], ["M7", 78.852, 114.471], ["M7", 78.852, 125.271], ["M7", 78.852, 136.071], ["M7", 89.652, 6.471], ["M7", 89.652, 17.271], ["M7", 89.652, 28.071], ["M7", 89.652, 38.871], ["M7", 89.652, 49.671], ["M7", 89.652, 60.471], ["M7", 89.652, 71.271], ["M7", 89.652, 82.071], ["M7", 89.652, 92.871], ["M7", 89.652, 103.671], ["M7", 89.652, 114.471], ["M7", 89.652, 125.271], ["M7", 89.652, 136.071], ["M7", 100.452, 6.471], ["M7", 100.452, 17.271], ["M7", 100.452, 28.071], ["M7", 100.452, 38.871], ["M7", 100.452, 49.671], ["M7", 100.452, 60.471], ["M7", 100.452, 71.271], ["M7", 100.452, 82.071], ["M7", 100.452, 92.871], ["M7", 100.452, 103.671], ["M7", 100.452, 114.471], ["M7", 100.452, 125.271], ["M7", 100.452, 136.071], ["M7", 111.252, 6.471], ["M7", 111.252, 17.271], ["M7", 111.252, 28.071], ["M7", 111.252, 38.871], ["M7", 111.252, 49.671], ["M7", 111.252, 60.471], ["M7", 111.252, 71.271], ["M7", 111.252, 82.071], ["M7", 111.252, 92.871], ["M7", 111.252, 103.671], ["M7", 111.252, 114.471], ["M7", 111.252, 125.271], ["M7", 111.252, 136.071], ["M7", 122.052, 6.471], ["M7", 122.052, 17.271], ["M7", 122.052, 28.071], ["M7", 122.052, 38.871], ["M7", 122.052, 49.671], ["M7", 122.052, 60.471], ["M7", 122.052, 71.271], ["M7", 122.052, 82.071], ["M7", 122.052, 92.871], ["M7", 122.052, 103.671], ["M7", 122.052, 114.471], ["M7", 122.052, 125.271], ["M7", 122.052, 136.071], ["M7", 132.852, 6.471], ["M7", 132.852, 17.271], ["M7", 132.852, 28.071], ["M7", 132.852, 38.871], ["M7", 132.852, 49.671], ["M7", 132.852, 60.471], ["M7", 132.852, 71.271], ["M7", 132.852, 82.071], ["M7", 132.852, 92.871], ["M7", 132.852, 103.671], ["M7", 132.852, 114.471], ["M7", 132.852, 125.271], ["M7", 132.852, 136.071], ["M7", 143.652, 6.471], ["M7", 143.652, 17.271], ["M7", 143.652, 28.071], ["M7", 143.652, 38.871], ["M7", 143.652, 49.671], ["M7", 143.652, 60.471], ["M7", 143.652, 71.271], ["M7", 143.652, 82.071], ["M7", 143.652, 92.871], ["M7", 143.652, 103.671], ["M7", 143.652, 114.471], ["M7", 143.652, 125.271], ["M7", 143.652, 136.071], ["M7", 154.452, 6.471], ["M7", 154.452, 17.271], ["M7", 154.452, 28.071], ["M7", 154.452, 38.871], ["M7", 154.452, 49.671], ["M7", 154.452, 60.471], ["M7", 154.452, 71.271], ["M7", 154.452, 82.071], ["M7", 154.452, 92.871], ["M7", 154.452, 103.671], ["M7", 154.452, 114.471], ["M7", 154.452, 125.271], ["M7", 154.452, 136.071], ["M7", 165.252, 6.471], ["M7", 165.252, 17.271], ["M7", 165.252, 28.071], ["M7", 165.252, 38.871], ["M7", 165.252, 49.671], ["M7", 165.252, 60.471], ["M7", 165.252, 71.271], ["M7", 165.252, 82.071], ["M7", 165.252, 92.871], ["M7", 165.252, 103.671], ["M7", 165.252, 114.471], ["M7", 165.252, 125.271], ["M7", 165.252, 136.071], ["M7", 176.052, 6.471], ["M7", 176.052, 17.271], ["M7", 176.052, 28.071], ["M7", 176.052, 38.871], ["M7", 176.052, 49.671], ["M7", 176.052, 60.471], ["M7", 176.052, 71.271], ["M7", 176.052, 82.071], ["M7", 176.052, 92.871], ["M7", 176.052, 103.671], ["M7", 176.052, 114.471], ["M7", 176.052, 125.271], ["M7", 176.052, 136.071], ["M7", 186.852, 6.471], ["M7", 186.852, 17.271], ["M7", 186.852, 28.071], ["M7", 186.852, 38.871], ["M7", 186.852, 49.671], ["M7", 186.852, 60.471], ["M7", 186.852, 71.271], ["M7", 186.852, 82.071], ["M7", 186.852, 92.871], ["M7", 186.852, 103.671], ["M7", 186.852, 114.471], ["M7", 186.852, 125.271], ["M7", 186.852, 136.071]]
sources.VSS = [["M7", 2.580, 6.471], ["M7", 2.580, 17.271], ["M7", 2.580, 28.071], ["M7", 2.580, 38.871], ["M7", 2.580, 49.671], ["M7", 2.580, 60.471], ["M7", 2.580, 71.271], ["M7", 2.580, 82.071], ["M7", 2.580, 92.871], ["M7", 2.580, 103.671], ["M7", 2.580, 114.471], ["M7", 2.580, 125.271], ["M7", 2.580, 136.071], ["M7", 13.380, 6.471], ["M7", 13.380, 17.271], ["M7", 13.380, 28.071], ["M7", 13.380, 38.871], ["M7", 13.380, 49.671], ["M7", 13.380, 60.471], ["M7", 13.380, 71.271], ["M7", 13.380, 82.071], ["M7", 13.380, 92.871], ["M7", 13.380, 103.671], ["M7", 13.380, 114.471], ["M7", 13.380, 125.271], ["M7", 13.380, 136.071], ["M7", 24.180, 6.471], ["M7", 24.180, 17.271], ["M7", 24.180, 28.071], ["M7", 24.180, 38.871], ["M7", 24.180, 49.671], ["M7", 24.180, 60.471], ["M7", 24.180, 71.271], ["M7", 24.180, 82.071], ["M7", 24.180, 92.871], ["M7", 24.180, 103.671], ["M7", 24.180, 114.471], ["M7", 24.180, 125.271], ["M7", 24.180, 136.071], ["M7", 34.980, 6.471], ["M7", 34.980, 17.271], ["M7", 34.980, 28.071], ["M7", 34.980, 38.871], ["M7", 34.980, 49.671], ["M7", 34.980, 60.471], ["M7", 34.980, 71.271], ["M7", 34.980, 82.071], ["M7", 34.980, 92.871], ["M7", 34.980, 103.671], ["M7", 34.980, 114.471], ["M7", 34.980, 125.271], ["M7", 34.980, 136.071], ["M7", 45.780, 6.471], ["M7", 45.780, 17.271], ["M7", 45.780, 28.071], ["M7", 45.780, 38.871], ["M7", 45.780, 49.671], ["M7", 45.780, 60.471], ["M7", 45.780, 71.271], ["M7", 45.780, 82.071], ["M7", 45.780, 92.871], ["M7", 45.780, 103.671], ["M7", 45.780, 114.471], ["M7", 45.780, 125.271], ["M7", 45.780, 136.071], ["M7", 56.580, 6.471], ["M7", 56.580, 17.271], ["M7", 56.580, 28.071], ["M7", 56.580, 38.871], ["M7", 56.580, 49.671], ["M7", 56.580, 60.471], ["M7", 56.580, 71.271], ["M7", 56.580, 82.071], ["M7", 56.580, 92.871], ["M7", 56.580, 103.671], ["M7", 56.580, 114.471], ["M7", 56.580, 125.271], ["M7", 56.580, 136.071], ["M7", 67.380, 6.471], ["M7", 67.380, 17.271], ["M7", 67.380, 28.071], ["M7", 67.380, 38.871], ["M7", 67.380, 49.671], ["M7", 67.380, 60.471], ["M7", 67.380, 71.271], ["M7", 67.380, 82.071], ["M7", 67.380, 92.871], ["M7", 67.380, 103.671], ["M7", 67.380, 114.471], ["M7", 67.380, 125.271], ["M7", 67.380, 136.071], ["M7", 78.180, 6.471], ["M7", 78.180, 17.271], ["M7", 78.180, 28.071], ["M7", 78.180, 38.871], ["M7", 78.180, 49.671], ["M7", 78.180, 60.471], ["M7", 78.180, 71.271], ["M7", 78.180, 82.071], ["M7", 78.180, 92.871], ["M7", 78.180, 103.671], ["M7", 78.180, 114.471], ["M7", 78.180, 125.271], ["M7", 78.180, 136.071], ["M7", 88.980, 6.471], ["M7", 88.980, 17.271], ["M7", 88.980, 28.071], ["M7", 88.980, 38.871], ["M7", 88.980, 49.671], ["M7", 88.980, 60.471], ["M7", 88.980, 71.271], ["M7", 88.980, 82.071], ["M7", 88.980, 92.871], ["M7", 88.980, 103.671], ["M7", 88.980, 114.471], ["M7", 88.980, 125.271], ["M7", 88.980, 136.071], ["M7", 99.780, 6.471], ["M7", 99.780, 17.271], ["M7", 99.780, 28.071], ["M7", 99.780, 38.871], ["M7", 99.780, 49.671], ["M7", 99.780, 60.471], ["M7", 99.780, 71.271], ["M7", 99.780, 82.071], ["M7", 99.780, 92.871], ["M7", 99.780, 103.671], ["M7", 99.780, 114.471], ["M7", 99.780, 125.271], ["M7", 99.780, 136.071], ["M7", 110.580, 6.471], ["M7", 110.580, 17.271], ["M7", 110.580, 28.071], ["M7", 110.580, 38.871], ["M7", 110.580, 49.671], ["M7", 110.580, 60.471], ["M7", 110.580, 71.271], ["M7", 110.580, 82.071], ["M7", 110.580, 92.871], ["M7", 110.580, 103.671], ["M7", 110.580, 114.471], ["M7", 110.580, 125.271], ["M7", 110.580, 136.071], ["M7", 121.380, 6.471], ["M7", 121.380, 17.271], ["M7", 121.380, 28.071], ["M7", 121.380, 38.871], ["M7", 121.380, 49.671], ["M7", 121.380, 60.471], ["M7", 121.380, 71.271], ["M7", 121.380, 82.071], ["M7", 121.380, 92.871], ["M7", 121.380, 103.671], ["M7", 121.380, 114.471], ["M7", 121.380, 125.271], ["M7", 121.380, 136.071], ["M7", 132.180, 6.471], ["M7", 132.180, 17.271], ["M7", 132.180, 28.071], ["M7", 132.180, 38.871], ["M7", 132.180, 49.671], ["M7", 132.180, 60.471], ["M7", 132.180, 71.271], ["M7", 132.180, 82.071], ["M7", 132.180, 92.871], ["M7", 132.180, 103.671], ["M7", 132.180, 114.471], ["M7", 132.180, 125.271], ["M7", 132.180, 136.071], ["M7", 142.980, 6.471], ["M7", 142.980, 17.271], ["M7", 142.980, 28.071], ["M7", 142.980, 38.871], ["M7", 142.980, 49.671], ["M7", 142.980, 60.471], ["M7", 142.980, 71.271], ["M7", 142.980, 82.071], ["M7", 142.980, 92.871], ["M7", 142.980, 103.671], ["M7", 142.980, 114.471], ["M7", 142.980, 125.271], ["M7", 142.980, 136.071], ["M7", 153.780, 6.471], ["M7", 153.780, 17.271], ["M7", 153.780, 28.071], ["M7", 153.780, 38.871], ["M7", 153.780, 49.671], ["M7", 153.780, 60.471], ["M7", 153.780, 71.271], ["M7", 153.780, 82.071], ["M7", 153.780, 92.871], ["M7", 153.780, 103.671], ["M7", 153.780, 114.471], ["M7", 153.780, 125.271], ["M7", 153.780, 136.071], ["M7", 164.580, 6.471], ["M7", 164.580, 17.271], ["M7", 164.580, 28.071], ["M7", 164.580, 38.871], ["M7", 164.580, 49.671], ["M7", 164.580, 60.471], ["M7", 164.580, 71.271], ["M7", 164.580, 82.071], ["M7", 164.580, 92.871], ["M7", 164.580, 103.671], ["M7", 164.580, 114.471], ["M7", 164.580, 125.271], ["M7", 164.580, 136.071], ["M7", 175.380, 6.471], ["M7", 175.380, 17.271], ["M7", 175.380, 28.071], ["M7", 175.380, 38.871], ["M7", 175.380, 49.671], ["M7", 175.380, 60.471], ["M7", 175.380, 71.271], ["M7", 175.380, 82.071], ["M7", 175.380, 92.871], ["M7", 175.380, 103.671], ["M7", 175.380, 114.471], ["M7", 175.380, 125.271], ["M7", 175.380, 136.071], ["M7", 186.180, 6.471], ["M7", 186.180, 17.271], ["M7", 186.180, 28.071], ["M7", 186.180, 38.871], ["M7", 186.180, 49.671], ["M7", 186.180, 60.471], ["M7", 186.180, 71.271], ["M7", 186.180, 82.071], ["M7", 186.180, 92.871], ["M7", 186.180, 103.671], ["M7", 186.180, 114.471], ["M7", 186.180, 125.271], ["M7", 186.180, 136.071]]

# ports that the specification fixes
[[allow]]
what = "constant_output"
names = ["m_node_tdata[31]", "m_node_tdata[63]", "m_node_tdata[95]", "m_node_tdata[127]", "m_node_tdata[159]", "m_node_tdata[191]", "m_node_tdata[223]", "m_node_tdata[255]", "s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "node words are 31-bit field elements zero-extended to 32-bit lanes, and the register file answers only OKAY and SLVERR, whose low response bit is 0"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awprot", "s_axil_arprot"]
reason = "registers are 32-bit words, so the byte address bits are ignored, and the block gives every protection type the same access"

# power on the workload at SS: release 2.2's goal, which releases 2.3 and 2.4 kept with 0.13 mW to spare (44.72 mW,
# runs r35 and r39); the two fifth-bit registers are spare flops that were already clocked, so the change adds only
# the switching of its 38 gates and their wires
[[goal]]
figure = "power_mw"
max = 44.85
