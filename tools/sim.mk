# SIMULATOR
# Four-state simulation from the given seed. Netlists, cell and SRAM models carry no timescale.
SIMULATOR := poppy
SIM_THREADS ?= 8
SIM_SEED ?= 1
simulate = $(SIMULATOR) sim --timescale 1ns/1ps --threads $(SIM_THREADS) --seed $(SIM_SEED) --top {top} -f {files}

# MODELS
SIM_PDK := $(PDK_ROOT)/sky130A/libs.ref
SIM_LIBERTY := $(SIM_PDK)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
SIM_SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SIM_MODELS := --liberty $(SIM_LIBERTY) --clock-gates tb/clock_gate_cells.sv \
  $(foreach sram,$(SIM_SRAMS),--sram-model $(SIM_PDK)/sky130_sram_macros/verilog/$(sram).v)

# SCAN FLUSH
# The netlist is written from the DEF by the layout tool, which reads OpenROAD's Tcl.
BUILD ?= build/vfe
SCAN_DEF ?= $(BUILD)/3_5_place_dp.def
SCAN_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
  $(foreach sram,$(SIM_SRAMS),$(SIM_PDK)/sky130_sram_macros/lef/$(sram).lef)
SCAN_FLUSH = python3 scripts/scan_flush.py --build build/scan --layout-tool $(or $(LAYOUT_EXE),laypnr) \
  $(foreach lef,$(SCAN_LEFS),--lef $(lef)) $(SIM_MODELS) --simulate '$(simulate)'

.PHONY: scan-flush scan-flush-bad
scan-flush: $(SCAN_DEF)
	$(SCAN_FLUSH) $(SCAN_DEF)

# Two links of chains 0 and 1 are swapped in a copy of the netlist. Both chains must fail in
# simulation while the other six pass.
scan-flush-bad: $(SCAN_DEF)
	@mkdir -p build/scan
	@if $(SCAN_FLUSH) --break $(SCAN_DEF) > build/scan/flush_bad.txt 2>&1; then \
	  cat build/scan/flush_bad.txt; echo "scan flush passed a netlist with swapped links"; exit 1; fi
	@cat build/scan/flush_bad.txt
	@grep -Eq '^chain 0 .*FAIL: .*(pattern|scan_out known)' build/scan/flush_bad.txt \
	  && grep -Eq '^chain 1 .*FAIL: .*(pattern|scan_out known)' build/scan/flush_bad.txt \
	  && [ "$$(grep -Ec '^chain [2-7] .* pass$$' build/scan/flush_bad.txt)" = 6 ] \
	  || { echo "scan flush failed the swapped links for another reason"; exit 1; }
	@echo "scan flush refused the swapped links, as expected"

# FOUR-STATE RESET
RESETX_NETLIST ?= $(BUILD)/synth.v
RESET_X = python3 scripts/reset_x.py --build build/resetx $(SIM_MODELS) --simulate '$(simulate)'

.PHONY: reset-x reset-x-bad
reset-x: $(RESETX_NETLIST)
	$(RESET_X) --netlist $(RESETX_NETLIST)

# A copy of the RTL in which res_valid keeps no reset must fail on res_valid.
reset-x-bad:
	@mkdir -p build/resetx
	@if $(RESET_X) --drop-reset vfe_result_fifo.sv:res_valid > build/resetx/reset_bad.txt 2>&1; then \
	  cat build/resetx/reset_bad.txt; echo "reset check passed an RTL with a reset removed"; exit 1; fi
	@cat build/resetx/reset_bad.txt
	@grep -Eq '^rtl +res_valid +unknown in [1-9]' build/resetx/reset_bad.txt \
	  || { echo "reset check failed the removed reset for another reason"; exit 1; }
	@echo "reset check refused the RTL without the res_valid reset, as expected"

# ECO CYCLE EQUALITY
# The bench and the port trace are both tops, so the trace reads the bench's nets by name.
simulate_traced = $(subst --top {top},--top {top} --top {trace},$(simulate))
CYCLE_EQUAL = python3 scripts/cycle_equal.py --clock-gates tb/clock_gate_cells.sv \
  $(foreach sram,$(SIM_SRAMS),--sram-model $(SIM_PDK)/sky130_sram_macros/verilog/$(sram).v) \
  --simulate '$(simulate_traced)'

# CLOCK GATE CHECK
# The bench's runs on the RTL with tb/clock_gate_checks.sv bound in, two threads a run.
CLOCK_GATE_CHECK = python3 scripts/clock_gate_check.py --build build/clock_gates $(SIM_MODELS) --simulate '$(simulate)'

.PHONY: clock-gate-check clock-gate-check-bad
clock-gate-check clock-gate-check-bad: SIM_THREADS = 2

clock-gate-check:
	$(CLOCK_GATE_CHECK)

# With angle 5's upper-neighbour gate opened at every lag after a new best, that gate alone must
# fail, in the workload run.
clock-gate-check-bad:
	@mkdir -p build/clock_gates_bad
	@if $(CLOCK_GATE_CHECK) --build build/clock_gates_bad --patch tests/faults/peak_upper_gate_open.patch \
	  --run '+test=workload' > build/clock_gates_bad.txt 2>&1; then \
	  cat build/clock_gates_bad.txt; echo "clock gate check passed an upper gate that opens too often"; exit 1; fi
	@cat build/clock_gates_bad.txt
	@grep -q '^  clock gate upper\[5\]: open 1' build/clock_gates_bad.txt \
	  && [ "$$(grep -c '^  clock gate ' build/clock_gates_bad.txt)" = 1 ] \
	  || { echo "clock gate check failed the open upper gate for another reason"; exit 1; }
	@echo "clock gate check refused the upper gate of angle 5, as expected"
