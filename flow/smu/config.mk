# Top level layout

export DESIGN_NAME = smu
export PLATFORM = ihp-sg13g2
export SMU_LEVEL_DIR = $(SMU_ROOT)/flow/smu
export SMU_PARTITION_VIEWS = $(SMU_ROOT)/build/smu_partition/views

# inputs
export SYNTH_NETLIST_FILES = $(SMU_BUILD)/synth/smu.v
export SDC_FILE = $(SMU_ROOT)/constraints/smu/layout.sdc
export SMU_SDC_FILE = $(SDC_FILE)
export SMU_SDC_DIR = $(SMU_ROOT)/constraints/smu

# strip banks and the hardened partitions
export SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SMU_SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SMU_SRAM).lef $(SMU_PARTITION_VIEWS)/smu_partition.lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SMU_SRAM)_slow_1p08V_125C.lib $(SMU_PARTITION_VIEWS)/smu_partition_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SMU_SRAM)_fast_1p32V_m55C.lib $(SMU_PARTITION_VIEWS)/smu_partition_fast.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SMU_SRAM)_typ_1p20V_25C.lib $(SMU_PARTITION_VIEWS)/smu_partition_typ.lib
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SMU_SRAM).gds $(SMU_ROOT)/build/smu_partition/final/smu_partition.gds
export CORNERS = slow fast

# floorplan
export FP_ASPECT = 4:3
export FP_CORE_MARGIN = 7.56
export FP_ROW_HEIGHT = 3.78
export FP_SITE_WIDTH = 0.48
export FP_MACRO_HALO = 10
export FP_CHANNEL = 25
export FP_PORT_BAND = 20
export FP_STRIP_CHANNEL = 200
export FP_UTILIZATION = 0.52
export FP_UTILIZATION_TOLERANCE = 0.03
export FP_UTILIZATION_BOUND = most
export FP_GROWTH = 0.21
export FP_PARTITION = smu_partition
export FP_SCAN_CELLS = sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2 sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2
export MAKE_TRACKS = $(SMU_ROOT)/flow/tracks.tcl
-include $(SMU_BUILD)/floorplan/floorplan.mk

# macros: left banks over the strip channel, right banks under it, partitions stacked on the west
export SMU_LEFT_BANKS = *u_strip_left_0* *u_strip_left_1* *u_strip_left_2* *u_strip_left_3*
export SMU_RIGHT_BANKS = *u_strip_right_0* *u_strip_right_1* *u_strip_right_2* *u_strip_right_3*
export SMU_PARTITIONS = u_partition_0 u_partition_1 u_partition_2 u_partition_3
export SMU_MACRO_ORIENT = *u_strip_left_*:R0 *u_strip_right_*:MX u_partition_*:R0
export SMU_HALO_EXEMPT = u_partition_*
export MACRO_PLACEMENT_TCL = $(SMU_LEVEL_DIR)/macros.tcl
# Each column's SAD slice, the march engines of its two banks, which read
# the same data pins, and its copy of the slice control registers.
export SMU_COLUMN_UNITS = *u_sad_slice_0.*,*u_test.g_strip*0*.u_march.*,*u_test.g_strip*4*.u_march.*,*u_sad.g_column*0*.* \
                          *u_sad_slice_1.*,*u_test.g_strip*1*.u_march.*,*u_test.g_strip*5*.u_march.*,*u_sad.g_column*1*.* \
                          *u_sad_slice_2.*,*u_test.g_strip*2*.u_march.*,*u_test.g_strip*6*.u_march.*,*u_sad.g_column*2*.* \
                          *u_sad_slice_3.*,*u_test.g_strip*3*.u_march.*,*u_test.g_strip*7*.u_march.*,*u_sad.g_column*3*.*
export MACRO_PLACE_HALO = $(FP_MACRO_HALO) $(FP_MACRO_HALO)

# pins: the north edge is split at the spine
export SMU_PIN_PLAN = east:m_axis_* north_west:pix_* north_west:clk_pix north_west:rst_pix_n north_east:*
export PRE_IO_PLACEMENT_TCL = $(SMU_LEVEL_DIR)/pins.tcl
export SMU_PIN_PLACES = $(SMU_LEVEL_DIR)/pin_places.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2 Metal4

# scan: the TAP stays off the chains, and chains 0 to 7 run through the partitions
export SMU_SCAN_CELLS = $(FP_SCAN_CELLS)
export SMU_SCAN_CLOCKS = clk_core clk_axil clk_pix
export SMU_SCAN_FIRST = 8
export SMU_SCAN_SPLIT = clk_core 6 clk_axil 1 clk_pix 1
export SMU_SCAN_NOT_LAST = *stage1*
export SMU_SCAN_EXEMPT = u_tap.*
export SMU_SCAN_BANKS = *u_strip_left_*.u_macro *u_strip_right_*.u_macro
export POST_FLOORPLAN_TCL = $(SMU_ROOT)/flow/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SMU_ROOT)/flow/scan_stitch.tcl

# power grid
export PDN_TCL = $(SMU_LEVEL_DIR)/pdn.tcl
# The floorplan check holds the grid to these layers, with Metal5 only over the
# banks and six TopMetal2 taps of each rail, three on each of two edges.
export SMU_GRID = Metal1:rails Metal5:horizontal:macros:RM_IHPSG13_* TopMetal1:vertical TopMetal2:horizontal:taps:6
export POST_PDN_TCL = $(SMU_LEVEL_DIR)/taps.tcl
export SMU_TAPS = 3

# Placement. The cells fill 21% of the free area, and at a density of 0.60
# the placer packed them into islands of 75% beside the partitions' pins,
# where global routing overflowed. A target of 0.35 leaves each bin room for
# the tree and repair buffers (15 to 20% more area) and spreads the pin
# clusters over about twice the area.
include $(SMU_ROOT)/flow/repair.mk
# Repair at the top, and its post-route ECO, aim at 0.2 ns of setup slack.
# At 0.5 repair rebuffered long paths between the spine and column 3, which
# put 31 more nets over the lower bank row, where only TopMetal1 crosses,
# and detailed routing did not close over bank 3.
export SETUP_SLACK_MARGIN = 0.2
export PLACE_DENSITY = 0.35
export POST_GLOBAL_PLACE_TCL = $(SMU_LEVEL_DIR)/post_global_place.tcl
export SMU_RESET_TREE_SOURCE = u_core_reset_sync.stage2*
export SMU_RESET_TREE_FANOUT = 5
export SMU_RESET_TREE_SPAN = 300
export SMU_RESET_TREE_BUFFERS = sg13g2_buf_4 sg13g2_buf_8
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# clock tree
export CTS_CLUSTER_SIZE = 8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SMU_LEVEL_DIR)/post_cts.tcl
export SMU_CLOCK_FOLLOWS = clk_axil clk_core
export SMU_CLOCK_DELAY_CELL = sg13g2_buf_4
export HOLD_SLACK_MARGIN = 0.1

# routing
export POST_DETAIL_ROUTE_TCL = $(SMU_ROOT)/flow/route_again.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export PRE_GLOBAL_ROUTE_TCL = $(SMU_LEVEL_DIR)/diodes.tcl
# Repair after global routing removed 45 of the input port buffers that
# placement adds, and the post-route ECO put them back. Before global routing,
# buffer the ports as the ECO would and keep every port buffer.
export SMU_PORT_BUFFER = sg13g2_buf_4
export SMU_PORT_BUFFER_KEEP = 1
export SMU_LAYER_ADJUSTMENTS = Metal2 0 Metal3 0 Metal4 0 Metal5 0 TopMetal1 0

# Decap cells break the Metal1 spacing rule, so rows are filled with plain fill cells.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
