# ECO REVISION
# The ECO revision is the frozen base RTL with eco/vfe_eco.patch applied. It is built in a folder
# of its own by the base rules, run again with that folder as BUILD.
ECO_BUILD := build/vfe_eco
include tools/eco_route.mk
ECO_PATCH := eco/vfe_eco.patch
ECO_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/vfe_eco.json"))["files"]))')

# PATCHED RTL
# Every base file is copied afresh, so a file that the patch no longer touches is the base one.
# A hunk that does not match exactly fails the target.
apply_patch = patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(1) < $(2)

$(ECO_RTL_FILES) &: $(ECO_PATCH) $(wildcard rtl/*.sv)
	rm -rf $(ECO_BUILD)/patched
	mkdir -p $(ECO_BUILD)/patched
	cp -r rtl $(ECO_BUILD)/patched/
	$(call apply_patch,$(ECO_BUILD)/patched,$(ECO_PATCH))
	rm -rf $(ECO_BUILD)/rtl
	mv $(ECO_BUILD)/patched/rtl $(ECO_BUILD)/rtl
	rmdir $(ECO_BUILD)/patched
.PHONY: eco-rtl
eco-rtl: $(ECO_RTL_FILES)

# SYNTHESIS
.PHONY: eco-synth
eco-synth: $(ECO_RTL_FILES)
	$(MAKE) --no-print-directory synth BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL_FILES)"

# GATE AND FLIP-FLOP COUNT
# The base revision is synthesized beside the ECO one by the same rule. New flip-flops are found
# by name, since synthesis keeps every register's name. The ECO revision with the flag low is the
# base revision, so a gate belongs to the patch when holding chan_user[1] low (and with it the new
# registers at their reset value) changes what the gate computes or leaves it unused. Comparing
# the two netlists' cell counts would not do: synthesis redraws whole modules around a small
# change, by far more cells than the patch holds.
ECO_GATES := 60
ECO_FLOPS := 2
ECO_LIBS := $(CELLS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  $(foreach sram,$(SRAMS),$(ECO_BUILD)/views/$(sram)_TT_1p8V_25C.lib)
ECO_COUNT = python3 scripts/eco_count.py $(foreach lib,$(ECO_LIBS),--lib $(lib)) --tie 'chan_user[1]=0' \
  --gates $(ECO_GATES) --flops $(ECO_FLOPS) --base $(ECO_BUILD)/base/synth.v

.PHONY: eco-base-synth eco-count eco-count-bad
eco-base-synth:
	$(MAKE) --no-print-directory synth BUILD=$(ECO_BUILD)/base

eco-count: eco-synth eco-base-synth
	@$(ECO_COUNT) --eco $(ECO_BUILD)/synth.v > $(ECO_BUILD)/count.txt; status=$$?; \
	  cat $(ECO_BUILD)/count.txt; exit $$status

# The count must refuse a patch that registers the abort beat in ingress, a third flip-flop.
ECO_BAD := $(ECO_BUILD)/bad
eco-count-bad: $(ECO_RTL_FILES) eco-base-synth
	rm -rf $(ECO_BAD)/rtl
	mkdir -p $(ECO_BAD)
	cp -r $(ECO_BUILD)/rtl $(ECO_BAD)/rtl
	$(call apply_patch,$(ECO_BAD),tests/cases/eco_third_flop.patch)
	$(MAKE) --no-print-directory synth BUILD=$(ECO_BAD) RTL_FILES="$(subst $(ECO_BUILD)/rtl/,$(ECO_BAD)/rtl/,$(ECO_RTL_FILES))"
	@if $(ECO_COUNT) --eco $(ECO_BAD)/synth.v > $(ECO_BAD)/count.txt; then \
	  cat $(ECO_BAD)/count.txt; echo "eco count passed a patch with a third flip-flop"; exit 1; fi
	@cat $(ECO_BAD)/count.txt
	@grep -Eq '^flip-flops +3 .*FAIL$$' $(ECO_BAD)/count.txt \
	  || { echo "eco count failed the third flip-flop for another reason"; exit 1; }
	@echo "eco count refused the third flip-flop, as expected"

# CYCLE EQUALITY
# Every base run of the bench on both revisions, with every output port compared in every cycle.
# A run whose stimulus sets the abort flag is left out. The two revisions of a run simulate side
# by side, on one thread each.
.PHONY: eco-cycle-equal eco-cycle-equal-bad
eco-cycle-equal: SIM_THREADS = 1
eco-cycle-equal: $(ECO_RTL_FILES)
	$(CYCLE_EQUAL) --build $(ECO_BUILD)/cycle_equal

# The check must refuse an ECO RTL whose chan_ready drops near the end of every emission. The
# workload run alone shows it, and its bench passes on that RTL.
ECO_CYCLE_BAD := $(ECO_BUILD)/cycle_bad
eco-cycle-equal-bad: SIM_THREADS = 1
eco-cycle-equal-bad: $(ECO_RTL_FILES)
	rm -rf $(ECO_CYCLE_BAD)
	mkdir -p $(ECO_CYCLE_BAD)
	cp -r $(ECO_BUILD)/rtl $(ECO_CYCLE_BAD)/rtl
	$(call apply_patch,$(ECO_CYCLE_BAD),tests/faults/eco_ready_count_top.patch)
	@if $(CYCLE_EQUAL) --build $(ECO_CYCLE_BAD) --eco-rtl $(ECO_CYCLE_BAD)/rtl --run '+test=workload' \
	  > $(ECO_CYCLE_BAD)/equal.txt 2>&1; then \
	  cat $(ECO_CYCLE_BAD)/equal.txt; echo "cycle equality passed an ECO RTL with a changed chan_ready"; exit 1; fi
	@cat $(ECO_CYCLE_BAD)/equal.txt
	@grep -Eq '^ +first clk difference at .*: chan_ready base 1, eco 0$$' $(ECO_CYCLE_BAD)/equal.txt \
	  && ! grep -q 'did not end with BENCH PASS' $(ECO_CYCLE_BAD)/equal.txt \
	  || { echo "cycle equality failed the changed chan_ready for another reason"; exit 1; }
	@echo "cycle equality refused the ECO RTL with the changed chan_ready, as expected"

# LAYOUT ECO
# The ECO is laid into the base revision's routed database by a script, not by a new place and
# route. ECO_BASE is the base build that it starts from. The base rules, run again for the ECO's
# synthesis, name layout stages in the ECO's folder too, so these rules stand only in a run of
# the base folder.
ifneq ($(abspath $(BUILD)),$(abspath $(ECO_BUILD)))
ECO_BASE ?= build/vfe
ECO_VIEW_LIBS := $(foreach sram,$(SRAMS),$(ECO_BUILD)/views/$(sram)_TT_1p8V_25C.lib)
ECO_SLOW_LIBS := $(CELLS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(ECO_VIEW_LIBS)
ECO_FAST_LIBS := $(CELLS)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ECO_VIEW_LIBS)
flow_setting = $(patsubst $(1):%,%,$(shell $(FLOW_MAKE) -s print-$(1)))

# The registers whose next state changed and their cones, as a Tcl patch for the layout
$(ECO_BUILD)/cones.tcl: $(ECO_BUILD)/synth.v $(ECO_BASE)/synth.v $(ECO_BASE)/6_final.v scripts/eco_cones.py scripts/eco_count.py
	python3 scripts/eco_cones.py $(foreach lib,$(ECO_LIBS),--lib $(lib)) --tie 'chan_user[1]=0' \
	  --base $(ECO_BASE)/synth.v --eco $(ECO_BUILD)/synth.v --layout $(ECO_BASE)/6_final.v --out $@ > $(ECO_BUILD)/cones.txt \
	  || { cat $(ECO_BUILD)/cones.txt; rm -f $@; exit 1; }
	grep "^ECO cones" $(ECO_BUILD)/cones.txt

# The patch is mapped onto the base's spare cells and only metal and vias change. A spare
# buffer reaches 70% of its reach at the 0.71 ns aim (specification, Spare cells), leaving the
# rest for routes round the macros; a gate's output reaches 150 um (run 23's ECO wires of
# 185 um and more broke the aim from X1 drivers).
ECO_REACH = ECO_REACH_BUF_8=1085 ECO_REACH_BUF_4=660 ECO_REACH_GATE=150 ECO_FULL_GROUPS='port ingress sequence config'
$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/cones.tcl $(ECO_BASE)/6_final.odb eco/eco_spares.tcl flow/route_repair.tcl $(FUNC_SDC) tools/eco_route.mk
	@mkdir -p $(ECO_BUILD)/reports $(ECO_BUILD)/logs
	BASE_ODB=$(ECO_BASE)/6_final.odb ECO_PATCH=$(ECO_BUILD)/cones.tcl OUT_DIR=$(ECO_BUILD) \
	  REPORTS_DIR=$(ECO_BUILD)/reports SDC=$(FUNC_SDC) SLOW_LIBS="$(ECO_SLOW_LIBS)" FAST_LIBS="$(ECO_FAST_LIBS)" \
	  RC_RULES=$(RC_RULES) PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd $(ECO_REACH) \
	  $(call layout_script,eco/eco_spares.tcl) > $(ECO_BUILD)/logs/eco_layout.log 2>&1 \
	  || { grep "^ECO: " $(ECO_BUILD)/logs/eco_layout.log | cut -c1-300; tail -30 $(ECO_BUILD)/logs/eco_layout.log; exit 1; }
	grep "^ECO: " $(ECO_BUILD)/logs/eco_layout.log | cut -c1-300

# The script's judgement must stop a patch whose long wires get no spare buffer: with a gate's
# reach set beyond the die, the long ECO nets miss the slew aim.
ECO_LAYOUT_BAD := $(ECO_BUILD)/layout_bad
.PHONY: eco-layout-bad
eco-layout-bad: $(ECO_BUILD)/cones.tcl $(ECO_BASE)/6_final.odb
	@mkdir -p $(ECO_LAYOUT_BAD)/reports
	@if BASE_ODB=$(ECO_BASE)/6_final.odb ECO_PATCH=$(ECO_BUILD)/cones.tcl OUT_DIR=$(ECO_LAYOUT_BAD) \
	  REPORTS_DIR=$(ECO_LAYOUT_BAD)/reports SDC=$(FUNC_SDC) SLOW_LIBS="$(ECO_SLOW_LIBS)" FAST_LIBS="$(ECO_FAST_LIBS)" \
	  RC_RULES=$(RC_RULES) PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd $(ECO_REACH) ECO_REACH_GATE=5000 \
	  $(call layout_script,eco/eco_spares.tcl) > $(ECO_LAYOUT_BAD)/eco_layout.log 2>&1; then \
	  echo "the ECO script passed a patch without spare buffers"; exit 1; fi
	@grep -E "^ECO: (spares used|global routes)" $(ECO_LAYOUT_BAD)/eco_layout.log
	@grep -Eq "eco: [0-9]+ slew and load violations at 0.71 ns" $(ECO_LAYOUT_BAD)/eco_layout.log \
	  || { tail -5 $(ECO_LAYOUT_BAD)/eco_layout.log; echo "the ECO script failed for another reason"; exit 1; }
	@echo "the ECO script stopped the patch without spare buffers, as expected"

# the DEF, netlist and SDC come with the database
$(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.v $(ECO_BUILD)/6_final.sdc: $(ECO_BUILD)/6_final.odb ;

# The GDS is merged by the flow's own step, which reads the DEF in the ECO's folder.
$(ECO_BUILD)/6_final.gds: BUILD = $(ECO_BUILD)
$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.def
	$(FLOW_MAKE) do-gds
	$(PYTHON_EXE) scripts/pin_datatype.py $@

.PHONY: eco-layout eco-timing
eco-layout: eco-synth
	$(MAKE) --no-print-directory $(ECO_BUILD)/6_final.gds

# Setup and hold of the base and the ECO layout in the func mode, on extracted parasitics
eco_timing = ODB_FILE=$(1)/6_final.odb OUT=$(ECO_BUILD)/reports/$(2) SDC=$(FUNC_SDC) \
  SLOW_LIBS="$(ECO_SLOW_LIBS)" FAST_LIBS="$(ECO_FAST_LIBS)" RC_RULES=$(RC_RULES) \
  $(call layout_script,eco/eco_timing.tcl) > $(ECO_BUILD)/reports/$(2)_timing.rpt 2>&1 \
  || { tail -20 $(ECO_BUILD)/reports/$(2)_timing.rpt; exit 1; }
eco-timing: $(ECO_BUILD)/6_final.odb
	$(call eco_timing,$(ECO_BASE),base)
	$(call eco_timing,$(ECO_BUILD),eco)
	grep -H "^Timing:" $(ECO_BUILD)/reports/base_timing.rpt $(ECO_BUILD)/reports/eco_timing.rpt

# The chains of the ECO layout, traced from its DEF and flushed in simulation
.PHONY: eco-scan-flush
eco-scan-flush: $(ECO_BUILD)/6_final.def
	$(SCAN_FLUSH) --build $(ECO_BUILD)/scan --design designs/vfe_eco.json $<

# EQUIVALENCE OF THE ECO LAYOUT
# The netlist written from the ECO database against the patched RTL. The chains drive scan_out,
# which the RTL ties low, so those ports are taken off both sides.
$(ECO_BUILD)/layout_reference.v $(ECO_BUILD)/wrong/reference.v: SYNTH_LIBS = $(ECO_SLOW_LIBS)
$(ECO_BUILD)/layout_reference.v: $(ECO_RTL_FILES)
	$(call reference,$@,$(ECO_RTL_FILES),--remove-port scan_out)
layout_equivalence = $(call equivalence,--build $(ECO_BUILD)/$(1) --top $(DESIGN) --clock clk --clock ring_clk \
  --constant scan_en=0 --reset rst_n=0 --reset ring_rst_n=0 --remove-port scan_out \
  --libs "$(ECO_SLOW_LIBS)" --reference $(2) --netlist $(ECO_BUILD)/6_final.v)
.PHONY: eco-equivalence eco-equivalence-bad
eco-equivalence: $(ECO_BUILD)/6_final.v $(ECO_BUILD)/layout_reference.v
	$(call layout_equivalence,layout_equivalence,$(ECO_BUILD)/layout_reference.v)

# The check must refuse the layout against an RTL whose ingress takes a beat that is not ready.
# A fault in the flag's own logic would do as well, but shows only after 8,191 beats, beyond the
# checker's search.
ECO_WRONG := $(ECO_BUILD)/wrong
$(ECO_WRONG)/reference.v: $(ECO_RTL_FILES) tests/cases/eco_take_unqualified.patch
	rm -rf $(ECO_WRONG)/rtl
	mkdir -p $(ECO_WRONG)
	cp -r $(ECO_BUILD)/rtl $(ECO_WRONG)/rtl
	$(call apply_patch,$(ECO_WRONG),tests/cases/eco_take_unqualified.patch)
	$(call reference,$@,$(subst $(ECO_BUILD)/rtl/,$(ECO_WRONG)/rtl/,$(ECO_RTL_FILES)),--remove-port scan_out)
eco-equivalence-bad: $(ECO_BUILD)/6_final.v $(ECO_WRONG)/reference.v
	@if $(call layout_equivalence,wrong/equivalence,$(ECO_WRONG)/reference.v) > $(ECO_WRONG)/equivalence.log 2>&1; then \
	  tail -5 $(ECO_WRONG)/equivalence.log; echo "equivalence passed the layout against a wrong RTL"; exit 1; fi
	@grep -q "NOT equivalent (exit 1)" $(ECO_WRONG)/equivalence.log \
	  || { tail -5 $(ECO_WRONG)/equivalence.log; echo "equivalence refused the layout for another reason"; exit 1; }
	@echo "equivalence refused the layout against the faulty RTL, as expected"
# SIGN-OFF
# The ECO's layout, its proofs and the project's own checks on it, then the whole sign-off
# command on the ECO revision and its timing record. make signoff runs this after the base.
.PHONY: eco-signoff
eco-signoff: eco-layout
	python3 scripts/power_sources.py $(ECO_BUILD)/6_final.def > $(ECO_BUILD)/power_sources.txt
	grep '^sources\.' signoff/vfe_eco.toml | diff -q - $(ECO_BUILD)/power_sources.txt > /dev/null \
	  || { echo "signoff/vfe_eco.toml lists other power sources than $(ECO_BUILD)/6_final.def"; exit 1; }
	$(MAKE) --no-print-directory eco-equivalence
	$(MAKE) --no-print-directory eco-grid-check
	$(MAKE) --no-print-directory eco-mask-diff
	$(MAKE) --no-print-directory eco-layout-bad
	$(MAKE) --no-print-directory eco-scan-flush
	$(MAKE) --no-print-directory reset-x RESETX_NETLIST=$(ECO_BUILD)/6_final.v
	$(MAKE) --no-print-directory eco-cycle-equal
	signoff run signoff/vfe_eco.toml --out build/signoff_eco $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory timing-record SIGNOFF_OUT=build/signoff_eco RECORD_OUT=$(ECO_BUILD)/reports/timing_record

# HAND-OFF
# The ECO revision's views, written as the base's are, and its routed database.
ECO_HANDOFF := $(ECO_BUILD)/handoff
.PHONY: eco-handoff
eco-handoff: $(ECO_BUILD)/6_final.gds
	rm -rf $(ECO_HANDOFF)
	mkdir -p $(ECO_HANDOFF)
	$(call handoff_view,slow,$(ECO_SLOW_LIBS),$(RC_RULES).max.calibre,$(ECO_BUILD))
	$(call handoff_view,fast,$(ECO_FAST_LIBS),$(RC_RULES).min.calibre,$(ECO_BUILD))
	cp $(ECO_BUILD)/6_final.gds $(ECO_HANDOFF)/vfe.gds
	cp $(ECO_BUILD)/6_final.odb $(ECO_HANDOFF)/vfe.odb
	cp $(SDC_FILES) $(ECO_HANDOFF)/
	@for view in vfe.gds vfe.odb vfe.lef vfe.v vfe_slow.lib vfe_fast.lib vfe_slow.spef vfe_fast.spef $(notdir $(SDC_FILES)); do \
	  test -s $(ECO_HANDOFF)/$$view || { echo "hand-off: ECO $$view missing"; exit 1; }; done
	ls -l $(ECO_HANDOFF)

endif

# MASKS
# The GDS layers on which the ECO revision differs from the base, for the integration notes.
.PHONY: eco-mask-diff
eco-mask-diff: $(ECO_BUILD)/6_final.gds
	$(PYTHON_EXE) scripts/mask_diff.py $(ECO_BASE)/6_final.gds $< | tee $(ECO_BUILD)/reports/mask_diff.txt | grep -v " same$$"

# POWER GRID
# met5 is frozen by the sign-off; the supply nets' wiring on the lower layers must be the base's too.
.PHONY: eco-grid-check eco-grid-check-bad
eco-grid-check: $(ECO_BUILD)/6_final.def
	python3 scripts/grid_unchanged.py $(ECO_BASE)/6_final.def $(ECO_BUILD)/6_final.def

# A copy of the ECO's DEF that lacks one met4 strap segment must fail.
eco-grid-check-bad: $(ECO_BUILD)/6_final.def
	@awk '/^SPECIALNETS/{inside=1} inside && !done && /NEW met4/{done=1; next} {print}' $< > $(ECO_BUILD)/grid_bad.def
	@if python3 scripts/grid_unchanged.py $(ECO_BASE)/6_final.def $(ECO_BUILD)/grid_bad.def > $(ECO_BUILD)/grid_bad.log 2>&1; then \
	  cat $(ECO_BUILD)/grid_bad.log; echo "grid check passed a DEF with a strap missing"; exit 1; fi
	@grep -q "met4 .* 1 missing" $(ECO_BUILD)/grid_bad.log || { cat $(ECO_BUILD)/grid_bad.log; echo "grid check failed for another reason"; exit 1; }
	@echo "grid check refused the DEF with a strap missing, as expected"
