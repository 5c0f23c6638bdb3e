include = "signoff/vfe.limits.toml"
design = "designs/vfe.json"

[files]
synth = "build/vfe/synth.v"
def = "build/vfe/6_final.def"
gds = "build/vfe/6_final.gds"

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
lef = "build/vfe/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/vfe/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["*/addr0", "*/addr1", "*/wmask0"]
reason = "the SRAM Liberty asks 0.04 ns of slew at its address and mask pins, which no cell of the kit meets; they are held to the SDC's 0.75 ns instead"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops after the floorplan and the chains are stitched by location after the first global placement"

[[allow]]
what = "unread_input"
names = ["chan_user[1]"]
reason = "chan_user[1] is the reserved emission-abort flag, which the base revision does not read"
