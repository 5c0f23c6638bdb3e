DESIGN := vfe
BUILD ?= build/$(DESIGN)
HASHES := $(BUILD)/hashes
export NUM_CORES ?= 8

include tools/tools.mk
include tools/sim.mk

# SOURCES
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(DESIGN).json"))["files"]))')
FUNC_SDC := constraints/$(DESIGN)_func.sdc
FLOW_SDC := constraints/$(DESIGN)_flow.sdc
SDC_FILES := constraints/$(DESIGN).sdc $(FUNC_SDC) constraints/$(DESIGN)_shift.sdc $(FLOW_SDC)

# LIBRARIES
CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
VIEWS := $(BUILD)/views
SRAM_LIBS := $(foreach sram,$(SRAMS),$(VIEWS)/$(sram)_TT_1p8V_25C.lib)
SRAM_LEFS := $(foreach sram,$(SRAMS),$(VIEWS)/$(sram).lef)
SYNTH_LIBS := $(CELLS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
SYNTH_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(CELLS)/lef/sky130_fd_sc_hd.lef $(SRAM_LEFS)

# HASH STAMPS
# A stage reruns when the content of its inputs changes. Each stamp holds a hash of its inputs'
# content and the settings that matter, and is rewritten only when that hash changes; the
# inputs themselves are only ordered before it, so a rebuilt file of the same content changes
# nothing downstream.
define stamp
$(HASHES)/$(1): FORCE | $(2)
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef
.PHONY: FORCE
FORCE:

# SRAM VIEWS
# Run-time copies: the Liberty without the 0.04 ns pin slew limit that no cell meets (the SDC
# sets the limit instead), and the LEF with an antenna gate area on each input pin, which the
# kit's LEF lacks.
$(eval $(call stamp,views,$(foreach sram,$(SRAMS),$(SRAM_KIT)/lib/$(sram)_TT_1p8V_25C.lib $(SRAM_KIT)/lef/$(sram).lef) Makefile))
$(SRAM_LIBS) $(SRAM_LEFS) &: $(HASHES)/views
	@mkdir -p $(VIEWS)
	for sram in $(SRAMS); do \
	  sed '/max_transition *: *0.04;/d' $(SRAM_KIT)/lib/$${sram}_TT_1p8V_25C.lib > $(VIEWS)/$${sram}_TT_1p8V_25C.lib; \
	  awk '/DIRECTION INPUT/{print; print "      ANTENNAGATEAREA 0.06 ;"; next} {print}' \
	    $(SRAM_KIT)/lef/$$sram.lef > $(VIEWS)/$$sram.lef; \
	done
.PHONY: views
views: $(SRAM_LIBS) $(SRAM_LEFS)

# SYNTHESIS
export DESIGN
export SYNTH_RTL = $(RTL_FILES)
export SYNTH_LIBS
export SYNTH_LEFS
export SYNTH_SDC = $(FUNC_SDC)
$(eval $(call stamp,synth,$(RTL_FILES) $(SDC_FILES) $(SRAM_LIBS) $(SRAM_LEFS) tools/synth.tcl tools/tools.mk,$(RTL_FILES)))
$(BUILD)/synth.v: $(HASHES)/synth
	@mkdir -p $(BUILD)
	rm -rf $(BUILD)/synth_stages
	$(call synthesize,$@,$(BUILD)/synth_stages)
.PHONY: synth
synth: $(BUILD)/synth.v

# LAYOUT STAGES
# Each stage runs in the stock flow with this project's settings and hooks, and leaves its
# database and a DEF of it in $(BUILD).
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
  OPENROAD_EXE=$(LAYOUT_EXE) BUILD_DIR=$(abspath $(BUILD)) RESULTS_DIR=$(abspath $(BUILD)) \
  LOG_DIR=$(abspath $(BUILD)/logs) REPORTS_DIR=$(abspath $(BUILD)/reports) OBJECTS_DIR=$(abspath $(BUILD)/objects)
write_def = ODB_FILE=$(1) DEF_FILE=$(2) $(call layout_script,flow/write_def.tcl) > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }

# stage name, input database, hook scripts, flow steps
define layout_stage
$(eval $(call stamp,$(1),$(2) $(3) flow/config.mk flow/wire_rc.tcl tools/tools.mk))
$(BUILD)/$(1).odb: $(HASHES)/$(1)
	$(FLOW_MAKE) $(4)
	$$(call write_def,$$@,$(BUILD)/$(1).def)
endef

$(BUILD)/1_2_yosys.v: $(BUILD)/synth.v
	cp $< $@
	echo "source $(abspath $(FLOW_SDC))" > $(BUILD)/1_2_yosys.sdc
$(eval $(call layout_stage,1_synth,$(BUILD)/1_2_yosys.v $(SDC_FILES),,do-1_synth))
$(eval $(call layout_stage,2_1_floorplan,$(BUILD)/1_synth.odb,flow/outline.tcl flow/plan.tcl flow/pins.tcl flow/scan_swap.tcl,do-2_1_floorplan))
$(eval $(call layout_stage,2_2_floorplan_macro,$(BUILD)/2_1_floorplan.odb,flow/macros.tcl flow/keepouts.tcl flow/plan.tcl,do-2_2_floorplan_macro))
$(eval $(call layout_stage,2_3_floorplan_tapcell,$(BUILD)/2_2_floorplan_macro.odb,flow/taps.tcl flow/plan.tcl,do-2_3_floorplan_tapcell))
$(eval $(call layout_stage,2_4_floorplan_pdn,$(BUILD)/2_3_floorplan_tapcell.odb,flow/grid.tcl flow/macro_straps.tcl flow/check_grid.tcl flow/plan.tcl,do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc))
$(eval $(call layout_stage,3_3_place_gp,$(BUILD)/2_4_floorplan_pdn.odb,flow/global_place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/check_constraints.tcl,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp))
$(eval $(call layout_stage,3_4_place_resized,$(BUILD)/3_3_place_gp.odb,flow/scan_enable_tree.tcl flow/repair.tcl,do-3_4_place_resized))
$(eval $(call layout_stage,3_5_place_dp,$(BUILD)/3_4_place_resized.odb,flow/gap_clear.tcl flow/unit_labels.tcl flow/check_place.tcl flow/check_constraints.tcl,do-3_5_place_dp do-3_place do-3_place.sdc))

$(eval $(call layout_stage,4_1_cts,$(BUILD)/3_5_place_dp.odb $(SDC_FILES),flow/clock_tree.tcl flow/clock_structure.tcl flow/plan.tcl flow/unit_labels.tcl flow/post_tree.tcl flow/scan_restitch.tcl flow/clock_balance.tcl flow/macro_pins.tcl flow/macro_clock_skew.tcl,do-4_1_cts do-4_cts))
$(eval $(call layout_stage,5_1_grt,$(BUILD)/4_1_cts.odb,flow/route_layers.tcl flow/unit_labels.tcl flow/antennas.tcl flow/size_recovery.tcl,do-5_1_grt))
$(eval $(call layout_stage,5_2_route,$(BUILD)/5_1_grt.odb,flow/route_repair.tcl,do-5_2_route))
$(eval $(call layout_stage,5_3_fillcell,$(BUILD)/5_2_route.odb,flow/slew_eco.tcl flow/clock_trim.tcl flow/clock_pin_diodes.tcl flow/clock_pin_antennas.tcl flow/route_repair.tcl,do-5_3_fillcell do-5_route do-5_route.sdc))
$(eval $(call layout_stage,6_final,$(BUILD)/5_3_fillcell.odb,,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report))

# The flow's GDS carries pin shapes on datatype 16 only; the rule decks read them on 20.
$(eval $(call stamp,gds,$(BUILD)/6_final.odb scripts/pin_datatype.py))
$(BUILD)/6_final.gds: $(HASHES)/gds
	$(FLOW_MAKE) do-gds
	$(PYTHON_EXE) scripts/pin_datatype.py $@

.PHONY: cts global-route route final gds
cts: $(BUILD)/4_1_cts.odb
global-route: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_3_fillcell.odb
final: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds

# Setup at the slow corner on the placed design, with the worst paths.
.PHONY: place-timing
place-timing: $(BUILD)/3_5_place_dp.odb
	@mkdir -p $(BUILD)/reports
	ODB_FILE=$< SDC=$(FUNC_SDC) SLOW_LIBS="$(SYNTH_LIBS)" PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd \
	  $(call layout_script,flow/report_timing.tcl) > $(BUILD)/reports/place_timing.rpt 2>&1 \
	  || { tail -20 $(BUILD)/reports/place_timing.rpt; exit 1; }
	grep -E "^(tns|wns|worst)" $(BUILD)/reports/place_timing.rpt

# Utilization, clock insertion delay and skew of the final block.
.PHONY: layout-figures
layout-figures: $(BUILD)/6_final.odb
	@mkdir -p $(BUILD)/reports
	ODB_FILE=$< SDC=$(FUNC_SDC) SPEF=$(BUILD)/6_final.spef SLOW_LIBS="$(SYNTH_LIBS)" \
	  $(call layout_script,flow/layout_figures.tcl) > $(BUILD)/reports/layout_figures.rpt 2>&1 \
	  || { tail -20 $(BUILD)/reports/layout_figures.rpt; exit 1; }
	grep -E "^Figure|^Macro clock skew: worst" $(BUILD)/reports/layout_figures.rpt
	grep -A8 -E "^Clock (clk|ring_clk)" $(BUILD)/reports/layout_figures.rpt

# The worst setup and hold paths of a sign-off run for its record, and the SRAM paths, which
# its reports do not hold, from a timing session of each mode and corner.
SIGNOFF_OUT ?= build/signoff_full
RECORD_RUN ?=
RECORD_OUT ?= $(BUILD)/reports/timing_record
.PHONY: timing-record
timing-record: $(SRAM_LIBS)
	@mkdir -p $(BUILD)/reports
	python3 scripts/timing_record.py $(SIGNOFF_OUT) $(if $(RECORD_RUN),--run '$(RECORD_RUN)') \
	  --liberty ss_100C_1v60=$(CELLS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	  --liberty ff_n40C_1v95=$(CELLS)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib \
	  $(foreach lib,$(SRAM_LIBS),--sram-lib $(lib)) \
	  --sdc func=$(FUNC_SDC) --sdc shift=constraints/$(DESIGN)_shift.sdc \
	  --session '$(call layout_script,{script})' --script flow/sram_paths.tcl \
	  --work $(RECORD_OUT) --out $(RECORD_OUT).rst

# SPARE PLAN
# The spare buffers' reach, the grid's pitch, and the spare groups of a placed block with their
# area and leakage (specification, Spare cells). Signal wires are priced as flow/wire_rc.tcl
# prices them, the mean of the two directions.
.PHONY: spare-plan
spare-plan: $(BUILD)/3_5_place_dp.def
	python3 scripts/spare_plan.py --slow $(CELLS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	  --typical $(CELLS)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib --wire-r 5.02e-4 --wire-c 1.685e-4 \
	  --def $< --full $(foreach site,$(filter-out SPARE_SITES:,$(shell $(FLOW_MAKE) -s print-SPARE_SITES)),$(firstword $(subst :, ,$(site))))

# Every cell that synthesis did not make, by the nets it serves and the stage that made it, with
# the sign-off's power where a sign-off has run on this build.
CENSUS_ODB ?= $(BUILD)/6_final.odb
CENSUS_REPORT ?= $(BUILD)/reports/buffer_census.rpt
CENSUS_POWER ?= build/signoff_full/power/instances.tsv
CENSUS_STAGES := 2_1_floorplan 3_3_place_gp 3_4_place_resized 4_1_cts 5_1_grt 5_2_route 5_3_fillcell 6_final
.PHONY: buffer-census
buffer-census: $(CENSUS_ODB)
	@mkdir -p $(dir $(CENSUS_REPORT))
	ODB_FILE=$(CENSUS_ODB) SYNTH_NETLIST=$(BUILD)/synth.v SDC=$(FLOW_SDC) SLOW_LIBS="$(SYNTH_LIBS)" FAST_LIBS="$(FAST_VIEW_LIBS)" \
	  $(if $(wildcard $(CENSUS_ODB:.odb=.spef)),SPEF=$(CENSUS_ODB:.odb=.spef),PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd) \
	  STAGE_DEFS="$(wildcard $(foreach stage,$(CENSUS_STAGES),$(BUILD)/$(stage).def))" \
	  $(if $(wildcard $(CENSUS_POWER)),POWER_TABLE=$(CENSUS_POWER)) CELLS_TSV=$(CENSUS_REPORT:.rpt=.tsv) \
	  $(call layout_script,flow/buffer_census.tcl) > $(CENSUS_REPORT) 2>&1 \
	  || { tail -20 $(CENSUS_REPORT); exit 1; }
	sed -n '/^Class/,/^Census: power/p' $(CENSUS_REPORT)
	grep -E "^Census: .*(resized|scan chains|hold)" $(CENSUS_REPORT)

# SIGN-OFF
# From the sources to the GDS, then the project's own checks on the final block and the whole
# sign-off command. Run one at a time: it takes most of the machine's memory.
.PHONY: signoff
signoff: $(BUILD)/6_final.gds
	$(MAKE) power-sources-check
	$(MAKE) scan-flush SCAN_DEF=$(BUILD)/6_final.def
	$(MAKE) reset-x RESETX_NETLIST=$(BUILD)/6_final.v
	$(MAKE) layout-figures
	$(MAKE) clock-gate-check
	signoff run signoff/$(DESIGN).toml --out build/signoff_full $(SIGNOFF_ARGS)
	$(MAKE) timing-record SIGNOFF_OUT=build/signoff_full
	$(MAKE) eco-signoff

# The IR check feeds the grid at the ends of the met5 straps, which the configuration lists; they
# must be the final DEF's, or a new floorplan leaves them off the grid.
.PHONY: power-sources-check
power-sources-check: $(BUILD)/6_final.def
	python3 scripts/power_sources.py $< > $(BUILD)/power_sources.txt
	grep '^sources\.' signoff/$(DESIGN).toml | diff -q - $(BUILD)/power_sources.txt > /dev/null \
	  || { echo "signoff/$(DESIGN).toml lists other power sources than $<; write them again with scripts/power_sources.py"; exit 1; }
	@echo "power sources match $<"

# HAND-OFF
# GDS, abstract LEF, netlist, and Liberty and SPEF at the slow and fast corners, each corner in
# a session of its own; the SDCs are the committed mode files.
RC_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
HANDOFF := $(BUILD)/handoff
SLOW_VIEW_LIBS := $(CELLS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
FAST_VIEW_LIBS := $(CELLS)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS)
handoff_view = ODB_FILE=$(4)/6_final.odb SDC=$(FUNC_SDC) OUT=$(4)/handoff CORNER=$(1) LIBS="$(2)" RC_RULES=$(3) \
  $(call layout_script,flow/handoff.tcl) > $(4)/handoff/$(1).log 2>&1 || { tail -20 $(4)/handoff/$(1).log; exit 1; }
.PHONY: handoff
handoff: $(BUILD)/6_final.gds
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	$(call handoff_view,slow,$(SLOW_VIEW_LIBS),$(RC_RULES).max.calibre,$(BUILD))
	$(call handoff_view,fast,$(FAST_VIEW_LIBS),$(RC_RULES).min.calibre,$(BUILD))
	cp $(BUILD)/6_final.gds $(HANDOFF)/vfe.gds
	cp $(SDC_FILES) $(HANDOFF)/
	@for view in vfe.gds vfe.lef vfe.v vfe_slow.lib vfe_fast.lib vfe_slow.spef vfe_fast.spef $(notdir $(SDC_FILES)); do \
	  test -s $(HANDOFF)/$$view || { echo "hand-off: $$view missing"; exit 1; }; done
	cp $(BUILD)/6_final.odb $(HANDOFF)/vfe.odb
	ls -l $(HANDOFF)
	$(MAKE) eco-handoff

# Nets across each cut of the middle channel, by the unit that drives them, a picture of the
# global router's congested cells and one of where each unit was placed.
CUTS_ODB ?= $(BUILD)/5_1_grt.odb
.PHONY: channel-cuts
channel-cuts: $(CUTS_ODB) $(SRAM_LEFS)
	@mkdir -p $(BUILD)/reports
	ODB_FILE=$(CUTS_ODB) UNIT_CELLS=$(BUILD)/reports/unit_cells.txt $(call layout_script,flow/channel_cuts.tcl) \
	  > $(BUILD)/reports/channel_cuts.rpt 2>&1 || { tail -20 $(BUILD)/reports/channel_cuts.rpt; exit 1; }
	sed -n '/^Cut x/,/^Macro /p' $(BUILD)/reports/channel_cuts.rpt
	grep -A10 "^Macro " $(BUILD)/reports/channel_cuts.rpt
	@# the global router writes no congestion report when no cell is over
	if [ -f $(BUILD)/reports/congestion.rpt ]; then \
	  $(PYTHON_EXE) scripts/congestion_picture.py $(CUTS_ODB:.odb=.def) $(BUILD)/reports/congestion.rpt \
	    $(BUILD)/reports/congestion.png; \
	else echo "channel cuts: no congestion report, so no congested cell to draw"; fi
	$(PYTHON_EXE) scripts/unit_picture.py $(CUTS_ODB:.odb=.def) $(BUILD)/reports/unit_cells.txt \
	  $(BUILD)/reports/units.png

# A global route of the placed design, to read the congestion in the middle channel.
.PHONY: route-trial
route-trial: $(BUILD)/3_5_place_dp.odb
	@mkdir -p $(BUILD)/reports $(BUILD)/logs
	ODB_FILE=$< REPORT=$(BUILD)/reports/route_trial.rpt $(call layout_script,flow/route_trial.tcl) \
	  > $(BUILD)/logs/route_trial.log 2>&1 || { tail -20 $(BUILD)/logs/route_trial.log; exit 1; }
	grep -E "Route trial|Total|overflow" $(BUILD)/logs/route_trial.log | tail -12

# each DEF comes with its database
$(BUILD)/%.def: $(BUILD)/%.odb ;

.PHONY: floorplan global-place place
floorplan: $(BUILD)/2_4_floorplan_pdn.odb
global-place: $(BUILD)/3_3_place_gp.odb
place: $(BUILD)/3_5_place_dp.odb

# EQUIVALENCE
# The synthesized netlist against the RTL; only a proof passes.
$(BUILD)/reference.v: $(HASHES)/synth
	$(call reference,$@,$(RTL_FILES))
.PHONY: equivalence
equivalence: $(BUILD)/synth.v $(BUILD)/reference.v
	$(call equivalence,--build $(BUILD) --top $(DESIGN) --clock clk --clock ring_clk --constant scan_en=0 \
	  --reset rst_n=0 --reset ring_rst_n=0 \
	  --libs "$(SYNTH_LIBS)" --reference $(BUILD)/reference.v --netlist $(BUILD)/synth.v --stages $(BUILD)/synth_stages)

# BENCH
# The sign-off command's lock, design, bench, coverage and mutant checks, which need only the
# sources.
.PHONY: bench cases
bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff_bench

cases:
	python3 tests/make_cases.py
	python3 tests/test_model.py
	python3 -m model.delay_table

# EARLY SIGN-OFF
EARLY_DEF ?= $(BUILD)/3_5_place_dp.def
.PHONY: early
early: $(EARLY_DEF)
	signoff run signoff/$(DESIGN).toml --early $(EARLY_DEF)

# FLOORPLAN CHECK
CHECK_DEF ?= $(BUILD)/3_5_place_dp.def
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --config flow/config.mk --plan flow/plan.tcl \
  --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(foreach lef,$(SRAM_LEFS),--lef $(lef))
.PHONY: floorplan-check floorplan-check-fails
floorplan-check: $(CHECK_DEF) $(BUILD)/2_4_floorplan_pdn.def $(SRAM_LEFS)
	$(FLOORPLAN_CHECK) --start $(BUILD)/2_4_floorplan_pdn.def $(CHECK_DEF)

# The checker must refuse a placement that breaks the targets; this one has a pin on the wrong
# side, an accumulator whose port 0 faces away from the channel, a cell in a halo and a chain that
# ends on a synchronizer.
floorplan-check-fails: $(SRAM_LEFS)
	@if $(FLOORPLAN_CHECK) tests/cases/floorplan_bad.def > $(BUILD)/floorplan_bad.log 2>&1; then \
	  echo "floorplan check passed a bad placement"; exit 1; fi
	@for fault in "pin side" "orientation" "halo" "synchronizer"; do \
	  grep -q "$$fault" $(BUILD)/floorplan_bad.log || { echo "floorplan check missed: $$fault"; exit 1; }; done
	@echo "floorplan check refused the bad placement, as expected"

# CI
# The flow runs on through legalization, half a minute past global placement, so that the
# keep-outs are judged on a legal placement.
.PHONY: ci
ci:
	python3 tests/test_model.py
	python3 -m model.delay_table
	$(MAKE) bench
	$(MAKE) eco-cycle-equal eco-cycle-equal-bad
	$(MAKE) clock-gate-check clock-gate-check-bad
	$(MAKE) synth
	$(MAKE) place
	$(MAKE) equivalence
	$(MAKE) early
	$(MAKE) floorplan-check
	$(MAKE) floorplan-check-fails
	$(MAKE) reset-x reset-x-bad
	$(MAKE) scan-flush scan-flush-bad

# PICTURE
# The README's picture of the routed base. doc/layout.png is made by this rule and committed,
# so it is redrawn here rather than edited.
.PHONY: picture
picture: $(BUILD)/6_final.def $(SRAM_LEFS)
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/6_final.def doc/layout.png $(SRAM_LEFS)

# ECO REVISION
include eco/eco.mk
