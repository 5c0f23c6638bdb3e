include = "signoff/vfe.limits.toml"
design = "designs/vfe_eco.json"

# The base build that the layout ECO starts from
[vars]
base = "build/vfe"

[files]
synth = "build/vfe_eco/synth.v"
def = "build/vfe_eco/6_final.def"
gds = "build/vfe_eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vfe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vfe_shift.sdc"]

# PORT BUDGETS BEYOND THE LOCKED ONES
# Scan ends get a third of their clock's period in both modes; in shift the functional ports
# keep their func budgets.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 4.04]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 4.04]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 13.33]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 13.33]

[[timing.port]]
name = "chan_*"
modes = ["shift"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]

[[timing.port]]
name = "img_in_*"
modes = ["shift"]
input_ns = [0.0, 6.1]

[[timing.port]]
name = "img_out_*"
modes = ["shift"]
output_ns = [0.0, 6.1]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 18.0]

# The kit's SRAM LEFs carry no antenna data; the flow's copies give each input pin a gate area.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/vfe_eco/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/vfe_eco/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["*/addr0", "*/addr1", "*/wmask0"]
reason = "the SRAM Liberty asks 0.04 ns of slew at its address and mask pins, which no cell of the kit meets; they are held to the SDC's 0.75 ns instead"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops after the floorplan and the chains are stitched by location after the first global placement"

# FROZEN LAYOUT
# The ECO is laid into the base revision's routed block on its spare cells, by metal and vias
# alone. The layout tool writes a database that OpenROAD cannot read, so the start is its DEF.
[frozen]
start = "$base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["met5"]

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 200

# OUTLINE
# The die that 45% starting utilization gives on the frozen RTL at 1.59:1, 2433.40 x 1528.64 um.
[[goal]]
figure = "die_area_um2"
max = 3719793

# CROSSINGS
# Both clocks are asynchronous. Each raw reset reaches only its own two-flop synchronizer.
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-flop synchronizer on its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.write_gray", "u_ring.request_toggle", "u_bridge.read_gray", "u_bridge.answer_toggle"]
stages = 3
reason = "Gray-coded FIFO pointers and the read handshake's toggles pass three stages, one more than the reset indicators, so an indicator never arrives after a pointer or toggle that a reset changed"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.main_ready", "u_rst_ring.second"]
reason = "each side learns of the other side's reset through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.g_entry[*].entry", "u_ring.request_address"]
reason = "FIFO words and the read address are held until the synchronized write pointer or request toggle shows them to the main side"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.answer_data", "u_bridge.answer_error"]
reason = "the read answer is held stable until the synchronized answer toggle shows it to the ring side"

# The sustained workload gives the activity. The chip's met5 grid continues the block's
# west-to-east met5 straps, so each supply is fed at both ends of each full-width strap; the
# rows below are written by scripts/power_sources.py from the final DEF.
[power]
workload = "test=workload"
sources.VDD = [["met5", 9.28, 1504.16], ["met5", 2424.12, 1504.16], ["met5", 9.28, 1476.96], ["met5", 2424.12, 1476.96], ["met5", 9.28, 1449.76], ["met5", 2424.12, 1449.76], ["met5", 9.28, 1422.56], ["met5", 2424.12, 1422.56], ["met5", 9.28, 1395.36], ["met5", 2424.12, 1395.36], ["met5", 9.28, 1368.16], ["met5", 2424.12, 1368.16], ["met5", 9.28, 1340.96], ["met5", 2424.12, 1340.96], ["met5", 9.28, 1313.76], ["met5", 2424.12, 1313.76], ["met5", 9.28, 1286.56], ["met5", 2424.12, 1286.56], ["met5", 9.28, 1259.36], ["met5", 2424.12, 1259.36], ["met5", 9.28, 1232.16], ["met5", 2424.12, 1232.16], ["met5", 9.28, 1204.96], ["met5", 2424.12, 1204.96], ["met5", 9.28, 1177.76], ["met5", 2424.12, 1177.76], ["met5", 9.28, 1150.56], ["met5", 2424.12, 1150.56], ["met5", 9.28, 1123.36], ["met5", 2424.12, 1123.36], ["met5", 9.28, 1096.16], ["met5", 2424.12, 1096.16], ["met5", 9.28, 1068.96], ["met5", 2424.12, 1068.96], ["met5", 9.28, 1041.76], ["met5", 2424.12, 1041.76], ["met5", 9.28, 1014.56], ["met5", 2424.12, 1014.56], ["met5", 9.28, 987.36], ["met5", 2424.12, 987.36], ["met5", 9.28, 960.16], ["met5", 2424.12, 960.16], ["met5", 9.28, 932.96], ["met5", 2424.12, 932.96], ["met5", 9.28, 905.76], ["met5", 2424.12, 905.76], ["met5", 9.28, 878.56], ["met5", 2424.12, 878.56], ["met5", 9.28, 851.36], ["met5", 2424.12, 851.36], ["met5", 9.28, 824.16], ["met5", 2424.12, 824.16], ["met5", 9.28, 796.96], ["met5", 2424.12, 796.96], ["met5", 9.28, 769.76], ["met5", 2424.12, 769.76], ["met5", 9.28, 742.56], ["met5", 2424.12, 742.56], ["met5", 9.28, 715.36], ["met5", 2424.12, 715.36], ["met5", 9.28, 688.16], ["met5", 2424.12, 688.16], ["met5", 9.28, 660.96], ["met5", 2424.12, 660.96], ["met5", 9.28, 633.76], ["met5", 2424.12, 633.76], ["met5", 9.28, 606.56], ["met5", 2424.12, 606.56], ["met5", 9.28, 579.36], ["met5", 2424.12, 579.36], ["met5", 9.28, 552.16], ["met5", 2424.12, 552.16], ["met5", 9.28, 524.96], ["met5", 2424.12, 524.96], ["met5", 9.28, 497.76], ["met5", 2424.12, 497.76], ["met5", 9.28, 470.56], ["met5", 2424.12, 470.56], ["met5", 9.28, 443.36], ["met5", 2424.12, 443.36], ["met5", 9.28, 416.16], ["met5", 2424.12, 416.16], ["met5", 9.28, 388.96], ["met5", 2424.12, 388.96], ["met5", 9.28, 361.76], ["met5", 2424.12, 361.76], ["met5", 9.28, 334.56], ["met5", 2424.12, 334.56], ["met5", 9.28, 307.36], ["met5", 2424.12, 307.36], ["met5", 9.28, 280.16], ["met5", 2424.12, 280.16], ["met5", 9.28, 252.96], ["met5", 2424.12, 252.96], ["met5", 9.28, 225.76], ["met5", 2424.12, 225.76], ["met5", 9.28, 198.56], ["met5", 2424.12, 198.56], ["met5", 9.28, 171.36], ["met5", 2424.12, 171.36], ["met5", 9.28, 144.16], ["met5", 2424.12, 144.16], ["met5", 9.28, 116.96], ["met5", 2424.12, 116.96], ["met5", 9.28, 89.76], ["met5", 2424.12, 89.76], ["met5", 9.28, 62.56], ["met5", 2424.12, 62.56], ["met5", 9.28, 35.36], ["met5", 2424.12, 35.36]]
sources.VSS = [["met5", 9.28, 1490.56], ["met5", 2424.12, 1490.56], ["met5", 9.28, 1463.36], ["met5", 2424.12, 1463.36], ["met5", 9.28, 1436.16], ["met5", 2424.12, 1436.16], ["met5", 9.28, 1408.96], ["met5", 2424.12, 1408.96], ["met5", 9.28, 1381.76], ["met5", 2424.12, 1381.76], ["met5", 9.28, 1354.56], ["met5", 2424.12, 1354.56], ["met5", 9.28, 1327.36], ["met5", 2424.12, 1327.36], ["met5", 9.28, 1300.16], ["met5", 2424.12, 1300.16], ["met5", 9.28, 1272.96], ["met5", 2424.12, 1272.96], ["met5", 9.28, 1245.76], ["met5", 2424.12, 1245.76], ["met5", 9.28, 1218.56], ["met5", 2424.12, 1218.56], ["met5", 9.28, 1191.36], ["met5", 2424.12, 1191.36], ["met5", 9.28, 1164.16], ["met5", 2424.12, 1164.16], ["met5", 9.28, 1136.96], ["met5", 2424.12, 1136.96], ["met5", 9.28, 1109.76], ["met5", 2424.12, 1109.76], ["met5", 9.28, 1082.56], ["met5", 2424.12, 1082.56], ["met5", 9.28, 1055.36], ["met5", 2424.12, 1055.36], ["met5", 9.28, 1028.16], ["met5", 2424.12, 1028.16], ["met5", 9.28, 1000.96], ["met5", 2424.12, 1000.96], ["met5", 9.28, 973.76], ["met5", 2424.12, 973.76], ["met5", 9.28, 946.56], ["met5", 2424.12, 946.56], ["met5", 9.28, 919.36], ["met5", 2424.12, 919.36], ["met5", 9.28, 892.16], ["met5", 2424.12, 892.16], ["met5", 9.28, 864.96], ["met5", 2424.12, 864.96], ["met5", 9.28, 810.56], ["met5", 2424.12, 810.56], ["met5", 9.28, 783.36], ["met5", 2424.12, 783.36], ["met5", 9.28, 756.16], ["met5", 2424.12, 756.16], ["met5", 9.28, 728.96], ["met5", 2424.12, 728.96], ["met5", 9.28, 701.76], ["met5", 2424.12, 701.76], ["met5", 9.28, 674.56], ["met5", 2424.12, 674.56], ["met5", 9.28, 647.36], ["met5", 2424.12, 647.36], ["met5", 9.28, 620.16], ["met5", 2424.12, 620.16], ["met5", 9.28, 592.96], ["met5", 2424.12, 592.96], ["met5", 9.28, 565.76], ["met5", 2424.12, 565.76], ["met5", 9.28, 538.56], ["met5", 2424.12, 538.56], ["met5", 9.28, 511.36], ["met5", 2424.12, 511.36], ["met5", 9.28, 456.96], ["met5", 2424.12, 456.96], ["met5", 9.28, 429.76], ["met5", 2424.12, 429.76], ["met5", 9.28, 402.56], ["met5", 2424.12, 402.56], ["met5", 9.28, 375.36], ["met5", 2424.12, 375.36], ["met5", 9.28, 348.16], ["met5", 2424.12, 348.16], ["met5", 9.28, 320.96], ["met5", 2424.12, 320.96], ["met5", 9.28, 293.76], ["met5", 2424.12, 293.76], ["met5", 9.28, 266.56], ["met5", 2424.12, 266.56], ["met5", 9.28, 239.36], ["met5", 2424.12, 239.36], ["met5", 9.28, 212.16], ["met5", 2424.12, 212.16], ["met5", 9.28, 184.96], ["met5", 2424.12, 184.96], ["met5", 9.28, 157.76], ["met5", 2424.12, 157.76], ["met5", 9.28, 130.56], ["met5", 2424.12, 130.56], ["met5", 9.28, 103.36], ["met5", 2424.12, 103.36], ["met5", 9.28, 76.16], ["met5", 2424.12, 76.16], ["met5", 9.28, 48.96], ["met5", 2424.12, 48.96], ["met5", 9.28, 21.76], ["met5", 2424.12, 21.76]]

# FAULTS
# An ECO RTL whose chan_ready drops near the end of every emission, with no abort flag set.
[[fault]]
name = "eco_ready_count_top"
build = "make eco-rtl && patch -p1 --batch --forward --fuzz=0 -d build/vfe_eco < tests/faults/eco_ready_count_top.patch"
command = "make eco-cycle-equal"
says = "chan_ready base 1, eco 0"

# Each patches the ECO copy of the RTL, so make eco-rtl writes that copy first.
[[fault]]
patch = "tests/faults/eco_clear_loses_to_void.patch"
build = "make eco-rtl"
fails = "bench:run/test=voids"

[[fault]]
patch = "tests/faults/eco_voided_before_count.patch"
build = "make eco-rtl"
fails = "bench:run/test=voids"

[[fault]]
patch = "tests/faults/eco_void_holds_beamformer.patch"
build = "make eco-rtl"
fails = "bench:run/test=voids"

# The ECO bench runs the steepest table after the crossing script; one more window cycle a channel
# must fail that run's exact wait.
[[fault]]
patch = "tests/faults/eco_window_slow_first_point.patch"
build = "make eco-rtl"
fails = "bench:run/test=crossing_steep"
