kind = "block"
kit = "sky130hd"
cells = 78000                  # twice the planned 39,000 placed cells

[limits]
ir_drop_pct = 3                # static drop per rail

[routing]
top_layer = "met4"             # met5 is the chip's power layer
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0

[timing]
max_delay_ns = 12.12           # one main-clock period

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.12              # 82.5 MHz
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0               # 25 MHz, asynchronous to clk
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0               # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.36]

[[timing.port]]
name = "chan_*"
modes = ["func"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]

[[timing.port]]
name = "img_in_*"
modes = ["func"]
input_ns = [0.0, 6.1]

[[timing.port]]
name = "img_out_*"
modes = ["func"]
output_ns = [0.0, 6.1]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 18.0]

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[goal]]
figure = "bench_emission_cycles"   # sustained workload
max = 8700

[[goal]]
figure = "die_area_um2"            # the outline that 45% starting utilization gives on the frozen RTL
max = 3720000
