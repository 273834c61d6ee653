# Matching partition layout

export DESIGN_NAME = smu_partition
export PLATFORM = ihp-sg13g2
export SMU_LEVEL_DIR = $(SMU_ROOT)/flow/smu_partition

# inputs
export SYNTH_NETLIST_FILES = $(SMU_BUILD)/synth/smu_partition.v
export SDC_FILE = $(SMU_ROOT)/constraints/smu_partition/layout.sdc
export SMU_SDC_FILE = $(SDC_FILE)
export SMU_SDC_DIR = $(SMU_ROOT)/constraints/smu_partition

# macros
export SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SMU_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SMU_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SMU_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SMU_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SMU_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SMU_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# floorplan
export FP_DIE_WIDTH = 2380
# outline at RTL freeze
export FP_DIE_HEIGHT = 569.52
export FP_CORE_MARGIN = 5.04
export FP_ROW_HEIGHT = 3.78
export FP_SITE_WIDTH = 0.48
export FP_MACRO_HALO = 10
export FP_UTILIZATION = 0.52
export FP_UTILIZATION_TOLERANCE = 0.03
export FP_GROWTH = 0.21
export FP_SCAN_CELLS = sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2 sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2
export MAKE_TRACKS = $(SMU_ROOT)/flow/tracks.tcl
-include $(SMU_BUILD)/floorplan/floorplan.mk

# The left SRAM feeds the lrd_data pins and takes kw_data, so it sits at the
# east end nearest the pins. The right SRAM and the comparators sit in the middle.
export SMU_MACRO_ORDER = *u_entry_sram* *u_right_sram* *u_left_sram*
export SMU_PIN_SIDE = right
export SMU_PIN_PLAN = east:*
export SMU_MACRO_ORIENT = *:R0
export MACRO_PLACEMENT_TCL = $(SMU_LEVEL_DIR)/macros.tcl
export MACRO_PLACE_HALO = $(FP_MACRO_HALO) $(FP_MACRO_HALO)

# scan
export SMU_SCAN_CELLS = $(FP_SCAN_CELLS)
export SMU_SCAN_CLOCKS = clk_core
export SMU_SCAN_FIRST = 0
export SMU_SCAN_SPLIT = clk_core 2
export POST_FLOORPLAN_TCL = $(SMU_ROOT)/flow/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SMU_ROOT)/flow/scan_stitch.tcl

# power grid
export PDN_TCL = $(SMU_LEVEL_DIR)/pdn.tcl
# The floorplan check holds the grid to these layers. Each row outside the
# macros must have a Metal5 strap of each rail within 80 um, but for its last
# 40 um at either end, since a strap ends at the outermost TopMetal1 strap of
# its rail, which lies within one TopMetal1 pitch of the core's edge.
export SMU_GRID = Metal1:rails Metal5:horizontal:logic:80:ends:40:macros:RM_IHPSG13_* TopMetal1:vertical

# pins
export PRE_IO_PLACEMENT_TCL = $(SMU_LEVEL_DIR)/pins.tcl
export IO_PLACER_H = Metal3 Metal5
export IO_PLACER_V = Metal2

# Placement. The cells fill 52% of the free area. Global routing ran
# hottest where some 350 pins in the bottom 200 um of the east edge carry
# their buses west under the left SRAM's pin field. Lower targets spread
# logic into that corridor (0.56 gave 30 gcell edges over capacity) and
# higher ones packed it round the comparators (0.65 gave 11), so the target
# stays at 0.60, which gave 2.
include $(SMU_ROOT)/flow/repair.mk
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(SMU_LEVEL_DIR)/post_global_place.tcl
export SMU_RESET_TREE_PORT = rst_core_n
export SMU_RESET_TREE_FANOUT = 5
export SMU_RESET_TREE_SPAN = 300
export SMU_RESET_TREE_BUFFERS = sg13g2_buf_4 sg13g2_buf_8
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# clock tree
export CTS_CLUSTER_SIZE = 8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SMU_ROOT)/flow/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.1

# routing
export POST_DETAIL_ROUTE_TCL = $(SMU_ROOT)/flow/route_again.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(SMU_ROOT)/flow/global_route.tcl
# The last edges over capacity lay in that corridor, horizontal on Metal3 and
# vertical at the pin column, so Metal2 and Metal3 keep fewer tracks in reserve.
export SMU_LAYER_ADJUSTMENTS = Metal2 0.5 Metal3 0.4 Metal4 0.15 Metal5 0.15

# Decap cells break the Metal1 spacing rule, so rows are filled with plain fill cells.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
