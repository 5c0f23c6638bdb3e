# SYNTHESIS
SYNTHESIZER := gatesyn
synthesize = EDA_NO_STAMP=1 $(SYNTHESIZER) --run-record $(1).run.json tools/synth.tcl $(1) $(2) > $(1).log 2>&1 \
  || { tail -40 $(1).log; exit 1; }; grep -E '^(cells|registers|area)|FLOW-040' $(1).log || true
reference = $(SYNTHESIZER) ref --top $(DESIGN) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) -o $(1) --findings $(1).findings $(3) $(2) > $(1).log 2>&1 \
  || { tail -40 $(1).log; exit 1; }

# PLACE AND ROUTE
# The flow's stages run on the stock OpenROAD-flow-scripts with this program as OpenROAD.
LAYOUT_EXE := $(shell command -v laypnr)
layout_script = $(LAYOUT_EXE) -exit $(1)

# EQUIVALENCE
EQUIVALENCE := eqcheck
equivalence = python3 tools/eqcheck_job.py --checker $(EQUIVALENCE) $(1)

# CLOCK TREE
# The tree builder spends skew on data paths unless it is bounded. 150 ps leaves the port
# registers well inside 3% of the main period after routing and derates.
export CTS_ARGS := -max_skew 0.15
