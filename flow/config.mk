# DESIGN
export DESIGN_NAME = vfe
export DESIGN_NICKNAME = vfe
export PLATFORM = sky130hd
export FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
export BUILD_DIR ?= $(abspath $(FLOW_DIR)/../build/vfe)
export NUM_CORES ?= 8

# SYNTHESIS
# The netlist and the SDC come from the project's own synthesis step.
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/synth.v
# Layout runs on the functional clocks with scan_en and test_mode free, so that the shift paths
# and the scan_en tree are repaired too.
export SDC_FILE = $(abspath $(FLOW_DIR)/../constraints/vfe_flow.sdc)

# LIBRARIES
# Cells at the slow and fast corners; the SRAMs have typical views only, run-time copies
# without the 0.04 ns pin slew limit.
export PDK_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export SRAM_VIEWS = $(BUILD_DIR)/views
export SRAM_LIBS = $(SRAM_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
                   $(SRAM_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PDK_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
export FAST_LIB_FILES = $(PDK_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS)
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
                         $(SRAM_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8.lef
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds \
                        $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds

# Repair may not bring in enable flops, whose scan twins are slow, or latches, which have none.
export DONT_USE_CELLS += sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1 \
                         sky130_fd_sc_hd__dlxtp_1 sky130_fd_sc_hd__dlxbp_1 sky130_fd_sc_hd__dlxtn_* sky130_fd_sc_hd__dlxbn_*

# FLOORPLAN
# The outline step sizes the core for 45% of cells in the core less macros and halos, with a
# long side 1.6 times the short one.
export OUTLINE_UTILIZATION = 0.45
export OUTLINE_ASPECT = 1.6
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/keepouts.tcl
# no blockages of the macro step's own; the halos are set with the macros
export MACRO_PLACE_HALO = 0 0
export TAPCELL_TCL = $(FLOW_DIR)/taps.tcl
export PDN_TCL = $(FLOW_DIR)/grid.tcl
export POST_PDN_TCL = $(FLOW_DIR)/macro_straps.tcl

# PLACEMENT
export PLACE_DENSITY = 0.55
# No padding in global placement: padding spread each unit along the channel, and the nets
# inside the beamformer then crossed its narrow west section many times over.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0
# Placement keeps none of the repair that timing-driven global placement tries on the way, which
# was mostly buffering of paths with slack left (runs/11).
export GPL_KEEP_OVERFLOW = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
# Spare cells for a metal-only ECO: full groups at the abort flag's port, the ingress count, the
# sequence control and the configuration registers, buffer groups between them at half a
# buf_4's reach at the 0.71 ns aim, and a grid at the pitch that the wire to a spare allows
# (specification, Spare cells). The hook adds a tie cell to every group.
export SPARE_SITES = port:@chan_user[1] ingress:u_ingress.beat_count* sequence:u_seqctl.* config:u_bridge.*
export SPARE_ROUTES = port-ingress ingress-sequence sequence-config ingress-config
export SPARE_FULL_GROUP = and4_1 and3_1 nand4_1 o32a_1 or3_1 o21ai_1 and2_1 a21oi_1 nor2b_1 a31o_1 \
  nand2_1 nand2_1 nand2_1 nor2_1 nor2_1 inv_1 inv_1 mux2_1 buf_8 buf_8 sdfrtp_1 sdfrtp_1 diode_2 diode_2
export SPARE_BUFFER_GROUP = buf_4 buf_4 diode_2
export SPARE_BUFFER_SPACING = 470
export SPARE_GRID_GROUP = nand2_2 nor2_2 inv_2 buf_4 diode_2
export SPARE_GRID_PITCH = 230
# The base nets that the ECO's patch reads, by port or driving cell (the release 1.3 ECO's
# cones): the slew ECO keeps them at 0.55 ns or less, so that a spare's pin can be added.
export SPARE_ECO_READS = chan_user[0] chan_valid u_ingress.chan_ready* u_ingress.beat_count* \
  u_ingress.head_valid* u_ingress.head_last* _33762_ _58873_ u_beamformer.channel_done* \
  u_beamformer.sequence_done* u_seqctl.overwrite* u_seqctl.sequence_complete* \
  u_bridge.reg_address??5????DFF* u_bridge.reg_wdata??1????DFF* _39888_ _33577_ _33581_ _33583_ \
  _47307_ _47308_ _47473_ _47507_
# The scan_en tree is built by location before the electrical repair: buf_16 leaves over at most
# 36 flops each, then branches of at most 12 buffers. Leaves of 44 flops reached 0.79 ns of slew
# after extraction, over the 0.75 ns limit (runs/21).
export PRE_RESIZE_TCL = $(FLOW_DIR)/scan_enable_tree.tcl
export SCAN_ENABLE_BUFFER = sky130_fd_sc_hd__buf_16
export SCAN_ENABLE_LEAF_SINKS = 36
export SCAN_ENABLE_BRANCH_FANOUT = 12
export POST_RESIZE_TCL = $(FLOW_DIR)/repair.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/gap_clear.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/check_place.tcl
export TNS_END_PERCENT = 100
# Setup repair sizes cells and swaps pins only. In every trial sizing alone met every endpoint,
# at placement, after the tree and on global routes, and the buffering that followed it then
# added up to 3,300 buffers on paths that had already met (runs/21).
export SETUP_MOVE_SEQUENCE = sizeup,sizedown,swap

# WIRE ESTIMATES
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/wire_rc.tcl

# ROUTING LAYERS
# Signals stay on met1 to met4; met5 carries the chip's power.
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3

# CLOCK TREE
# One tree for each clock, on met3 and met4 with double spacing on the upper half of its levels.
# The skew bound that the tree is built to comes with the layout tool's settings (tools/).
# Timing is repaired in the hook after the SDC is read again, so that port budgets count from
# the built tree's mean arrival.
export CTS_ARGS += -sink_clustering_enable -balance_levels -repair_clock_nets -apply_ndr half
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
# designed: the trunk of the specification's Clock tree section; builder: the builder's own tree
export CLOCK_TREE ?= designed
export POST_CTS_TCL = $(FLOW_DIR)/post_tree.tcl
export MODE_SDC_FILE = $(SDC_FILE)
# The SDC's 50 ps hold uncertainty is the hold margin. A margin of zero or more still pads every
# endpoint that meets it narrowly (runs/11), so the flow's own margin is just below zero.
export HOLD_SLACK_MARGIN = -0.001
export SETUP_SLACK_MARGIN = 0.05
# Scan chains are stitched again by clock leaf after the tree, a leaf split where its flops
# lie more than 40 um apart.
export SCAN_LEAF_SPLIT_UM = 40

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/antennas.tcl
# The hook repairs antennas with a margin; the stock repair, which has none, is left out.
export MAX_REPAIR_ANTENNAS_ITER_GRT =

# DETAILED ROUTE
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_repair.tcl

# SLEW ECO
# Before fill, the routed database is extracted and the nets over their slew or load limit are
# repaired and routed again.
export PRE_FILLCELL_TCL = $(FLOW_DIR)/slew_eco.tcl
export ECO_RC_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

export SKIP_REPORT_METRICS = 1
