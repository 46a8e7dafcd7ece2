PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7

export PLATFORM = asap7
export DESIGN_NAME = usrx
export DESIGN_NICKNAME = usrx
export NUM_CORES ?= 6

# Sources and constraints
RTL_DIR ?= $(PROJECT_DIR)/rtl
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.v))
export SDC_FILE = $(PROJECT_DIR)/sdc/usrx_func.sdc
export USRX_SDC_FILE = $(SDC_FILE)
export USRX_SCAN_FREE = 1

# Macros
SRAMS = fakeram7_256x256 fakeram7_2048x39 fakeram_256x128
SRAM_LIBS = $(foreach sram,$(SRAMS),$(ASAP7_DIR)/lib/NLDM/$(sram).lib)
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(ASAP7_DIR)/lef/$(sram).lef)
export ADDITIONAL_LIBS = $(SRAM_LIBS)

# Corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)
# Typical corner, for the hand-off timing model only
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIBS)

# Synthesis
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/synth.tcl
export SYNTH_HIERARCHICAL = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000
# The platform's area script maps with map -B and gave 60 ps less setup miss
# at placement than its speed script, for 2% more cell area.
export ABC_AREA = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export USRX_CLOCK_GATE = ICGx1_ASAP7_75t_R

# Floorplan
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export USRX_CORE_HEIGHT_MIN = 172
export USRX_TARGET_UTILIZATION = 0.52
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export USRX_SCAN_CHAINS = 24
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/supplies.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/keep_out.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/supplies.tcl
# A repair or hold buffer can land over a symbol buffer, 25 um or more from
# the nearest free row. The flow clears its own variable after placement, so
# the hooks take the project's copy.
export USRX_DPL_ARGS = -max_displacement {1500 400}
export DETAIL_PLACEMENT_ARGS = $(USRX_DPL_ARGS)
export PLACE_DENSITY = 0.55

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER ?= M6

# Clock tree
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/clock_tree.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/clock_tree_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export USRX_CTS_REPAIR ?= 1
export USRX_LEAF_SINKS ?= 16
export USRX_LEAF_SPAN ?= 20
export USRX_TRUNK_SPACING ?= 150
export USRX_CLOCK_TAPS ?= 1
export USRX_CLOCK_LAYER ?= M7
export USRX_SRAM_ADVANCE ?= 90
export USRX_SRAM_BRANCH_SPACING ?= 100
export USRX_HOLD_DELAY_CELLS ?= 1
# Only the trunk's last net and the pclk port net get a tree: its sinks are
# the leaf drivers that the pre hook puts over every register cluster.
# Buffers go about every 150 um, where a segment of trunk costs 29 ps per
# 100 um at SS. Insertion delay balancing is off: it strings delay buffers
# ahead of the gates in place of balancing their registers.
export CTS_ARGS ?= -clk_nets {clk_core_root pclk} -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
	-distance_between_buffers 150 -apply_ndr half \
	-root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
export HOLD_SLACK_MARGIN = 0
# Sign-off's extracted slews read well above the placement estimates, so
# repair_design works to a fifth below the Liberty limits.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Routing and finishing
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_report.tcl
export SKIP_REPORT_METRICS = 1
# Timing is repaired after the tree and again after global route with its
# parasitics, which the project Makefile runs with the slow corner alone.
export SKIP_INCREMENTAL_REPAIR = 0
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/global_route_pre.tcl
