# sa_top implementation settings

SA_TOP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
YASAWA_ROOT ?= $(abspath $(SA_TOP_DIR)/../..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

# Hardened tile views, from the tile's own build
SA_TILE_LEF ?=
SA_TILE_GDS ?=
SA_TILE_LIB_SLOW ?=
SA_TILE_LIB_FAST ?=
SA_TILE_LIB_TYP ?=
ifeq ($(strip $(SA_TILE_LEF)),)
  $(error SA_TILE_LEF must name the hardened sa_tile's LEF)
endif

export DESIGN_NAME = sa_top
export DESIGN_NICKNAME = sa_top
export PLATFORM = ihp-sg13g2

# Synthesis
# Hierarchy is kept so that equal pipeline registers of different feeder
# lanes and drain columns are not merged into one flop that spans the die.
export VERILOG_FILES = $(SA_TOP_VERILOG)
export SDC_FILE = $(YASAWA_ROOT)/flow/constraints/sa_top.flow.sdc
export SA_TOP_FUNC_SDC = $(YASAWA_ROOT)/flow/constraints/sa_top.func.sdc
export SA_TOP_SDC = $(SDC_FILE)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7200
export REMOVE_ABC_BUFFERS = 1
# Map for the sign-off corner, as the tile does
export LIB_FILES = $(SLOW_LIB_FILES)

# Macros
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef) $(SA_TILE_LEF)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds) $(SA_TILE_GDS)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib) $(SA_TILE_LIB_TYP)
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib) $(SA_TILE_LIB_SLOW)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib) $(SA_TILE_LIB_FAST)
export CORNERS = slow fast
export MODE_SDC_FILES = $(YASAWA_ROOT)/flow/constraints/sa_top.func.sdc \
                        $(YASAWA_ROOT)/flow/constraints/sa_top.shift.sdc

# Floorplan
# Width: the partial-sum band. Four 702.83 um macros and three 146 um gaps
# fill the core between 20.16 um margins. The census of the nets that cross
# the upper row (runs/top_census.rst) puts about 200 on the west gap, which
# needs 136 um between the halos to stay under 60% of its vertical tracks.
# From the west there are the 596.48 um activation macros, the activation
# feeder, three 663.84 um tiles with two channels of 29.76 um and a 100 um
# strip east of the array. Height: 18.9 um margins, the 136.97 um partial-sum
# rows around a 234 um channel, an 80 um drain strip, two 793.8 um tile rows
# with a 26.46 um channel, a 200 um weight feeder and the 118.78 um weight
# row, with room for rounding to rows.
export DIE_AREA = 0 0 3289.92 2566.62
export CORE_AREA = 20.16 18.9 3269.76 2547.72
export MAKE_TRACKS = $(SA_TOP_DIR)/tracks.tcl
export FASTROUTE_TCL = $(SA_TOP_DIR)/fastroute.tcl
export LAYER_PARASITICS_FILE = $(YASAWA_ROOT)/flow/lib/set_rc.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export MACRO_PLACEMENT_TCL = $(SA_TOP_DIR)/floorplan.tcl
export TAPCELL_TCL = $(SA_TOP_DIR)/tapcell.tcl
export PDN_TCL = $(SA_TOP_DIR)/pdn.tcl

# Placement
# Tie cells in one 20 um square share one cell after global placement.
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(SA_TOP_DIR)/post_global_place.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Scan
# Sixteen chains on the legalized placement, each in one clock domain, with
# the tiles' chains as segments. Synchronizer stages stay plain flops, so that
# no chain ends on a first stage.
export SCAN_CHAINS = 16
export SCAN_EXCLUDE = u_rst_sync/* u_cfg_rst_sync/* u_host/u_reg_bridge/u_ack_sync/* u_host/u_regs/u_req_sync/*
export POST_FLOORPLAN_TCL = $(YASAWA_ROOT)/flow/lib/scan_replace.tcl
export POST_DETAIL_PLACE_TCL = $(SA_TOP_DIR)/post_detail_place.tcl

# Clock tree
# Leaves stay within the Liberty fanout limit of 8, which binds clocks too.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100
export PRE_CTS_TCL = $(SA_TOP_DIR)/clock.tcl
export POST_CTS_TCL = $(SA_TOP_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Timing repair
export HOLD_SLACK_MARGIN = 0.08
export SETUP_SLACK_MARGIN = 0.05

# Electrical margins
# The flow repairs on placement estimates and nominal extraction, and
# sign-off reads the slow corner at maximum RC on the routed wires. The
# release run's sign-off found 72 slew misses at the slow corner on nets that
# the flow's figures passed: the tiles' sum nets into the drain columns and
# MISRs (3.15 ns, at most 2.51, estimated under the limit) and activation-macro
# address pins whose routes detour round the macro stack (1.19 ns, at most
# 0.595). Every repair keeps 30% from the slew limits and 20% from the
# capacitance limits.
export SLEW_MARGIN = 30
export CAP_MARGIN = 20

# Routing
# A net that crosses a tile's edge can break the antenna rule in the GDS while
# the check on the tile's abstract passes. Every gate that a tile output drives
# gets a diode beside it, as every tile input has one inside the tile.
export PRE_GLOBAL_ROUTE_TCL = $(YASAWA_ROOT)/flow/lib/pin_diodes.tcl
export PIN_DIODES = block_outputs
