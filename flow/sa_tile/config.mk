# OpenROAD-flow-scripts settings of the processing-element tile

TILE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_DIR := $(abspath $(TILE_DIR)/..)
REPO_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = sa_tile
export DESIGN_NICKNAME = sa_tile
export PLATFORM = ihp-sg13g2

# Corners and modes
export CORNERS = slow fast
export MODE_SDC_FILES = $(FLOW_DIR)/constraints/sa_tile.func.sdc \
                        $(FLOW_DIR)/constraints/sa_tile.shift.sdc

# Synthesis
export VERILOG_FILES = $(REPO_DIR)/rtl/sa_tile.sv \
                       $(REPO_DIR)/rtl/sa_pe.sv \
                       $(REPO_DIR)/rtl/sa_clock_gate.sv
export SDC_FILE = $(FLOW_DIR)/constraints/sa_tile.func.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 500
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7200
# Map for the sign-off corner, so that the delay target means what it says
export LIB_FILES = $(SLOW_LIB_FILES)

# Floorplan
# The core is sized for 58% utilization at sign-off, 1.2 times taller than wide.
# After synthesis, buffer removal and a tie cell for every flop without reset,
# the cells take 246,400 um2. Scan flops add about 24,100 um2 (1,610 flops, 49
# to 64 um2 each) and the tree, port, hold and repair buffers about 10%, so
# 297,600 um2 must fit at 58%: a core of 513,100 um2, or 654 x 785 um. Width is
# rounded to sites (0.48 um) and height to rows (3.78 um). Until the scan swap
# and the tree, the cells are smaller by FLOORPLAN_AREA_GROWTH.
export FLOORPLAN_UTILIZATION = 58
export FLOORPLAN_ASPECT_RATIO = 1.2
export FLOORPLAN_AREA_GROWTH = 1.19
export CORE_AREA = 4.80 3.78 659.04 790.02
export DIE_AREA = 0 0 663.84 793.80
export MAKE_TRACKS = $(TILE_DIR)/setup.tcl
export FASTROUTE_TCL =
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal4
export ROUTING_LAYER_ADJUSTMENT = 0.3
export FOOTPRINT_TCL = $(TILE_DIR)/floorplan.tcl
export LOAD_ADDITIONAL_FILES = 0
export PDN_TCL = $(TILE_DIR)/pdn.tcl
export REMOVE_ABC_BUFFERS = 1

# Placement
export PLACE_DENSITY = 0.65
# The timing-driven mode stops with RSZ-2008 (wire step options empty) while
# buffering inside the element guides. The guides already fix where each
# element goes, so the placer works on wire length and routability alone.
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_DETAIL_PLACE_TCL = $(TILE_DIR)/place.tcl

# Scan
# Flops become scan flops before the power grid, where OpenROAD's own swap
# would crash on this kit. The chains are stitched on the legalized placement,
# so that they do not pull flops along a rough early order.
export SCAN_CHAINS = 4
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/lib/scan_replace.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/lib/scan_stitch.tcl

# Clock tree
# The Liberty fanout limit of 8 binds the tree's leaves too.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_DIR)/clock.tcl
# SDC_FILE is gone by the tree step, so the hook reads the SDC under this name
export TILE_SDC = $(SDC_FILE)
# Hold inside a block reads a few ps worse in flat timing than alone, so the
# repair keeps a margin
export HOLD_SLACK_MARGIN = 0.08
export SETUP_SLACK_MARGIN = 0.05

# Routing
# The abstract hides the gates behind the tile's inputs from the top's antenna
# check, so each input gets a diode beside its pin before global routing.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/lib/pin_diodes.tcl
export PIN_DIODES = ports

# Fill, without decap cells, which break M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
