export PLATFORM = asap7
export DESIGN_NAME = sgw
export DESIGN_NICKNAME = sgw

# the netlist and constraints come from synthesis, copied in as 1_2_yosys.v and 1_2_yosys.sdc
export SDC_FILE = $(RESULTS_DIR)/1_2_yosys.sdc
export SYNTH_NETLIST_FILES = $(RESULTS_DIR)/1_2_yosys.v

# slow corner with every threshold that synthesis may use, the partition by its own views
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export PARTITION_VIEWS ?= $(abspath build/sgw_partition/views)
export ADDITIONAL_LEFS = $(PARTITION_VIEWS)/sgw_partition.lef
export ADDITIONAL_LIBS = $(PARTITION_VIEWS)/sgw_partition_slow.lib

# floorplan
export TOOL_HOOKS = $(abspath $(dir $(DESIGN_CONFIG))/../../tools/hooks)
export HOOK_DIR = $(abspath $(dir $(DESIGN_CONFIG))/..)
export PARTITION_INSTANCES = u_partition0 u_partition1 u_partition2 u_partition3 u_partition4 u_partition5 u_partition6 u_partition7
export TOP_WEST_CHANNEL = 10
export TOP_CHANNEL = 10
export TOP_EAST_MARGIN = 5
export TOP_EDGE_MARGIN = 5
export TOP_SPINE_HEIGHT = 64
export TOP_CORE_MARGIN = 1.296 1.08
# the outline fixed at RTL freeze, which the partition's outline and the channels above must give
export TOP_DIE_SIZE = 544.320 273.780
export PRE_FLOORPLAN_TCL = $(HOOK_DIR)/sgw/outline.tcl
export FOOTPRINT_TCL = $(HOOK_DIR)/sgw/pins.tcl
export POST_FLOORPLAN_TCL = $(HOOK_DIR)/scan_swap.tcl

# partitions
export MACRO_PLACEMENT_TCL = $(HOOK_DIR)/sgw/partitions.tcl
export MACRO_PLACE_HALO = 1.0 1.08
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.08

# power grid and bumps
export BUMP_PITCH = 50
export BUMP_EDGE = 20
export PDN_TCL = $(HOOK_DIR)/sgw/pdn.tcl
export POST_PDN_TCL = $(HOOK_DIR)/sgw/feed_points.tcl

# placement
export PLACE_DENSITY = 0.60
export SCAN_SEGMENTS = 32
# a chain of 1500 flops holds two partition segments of at most 663 flops and this share of the top
export SCAN_SEGMENT_LIMIT = 174
export SCAN_HEADS = ^u_scan_column(\d+)\.gen_segment\\?\[(\d+)\\?\]\.u_end_latch
export SCAN_LAST_EXCLUDE = *.meta$$*
export SCAN_TAILS_AT_PORTS = 1
export POST_GLOBAL_PLACE_TCL = $(HOOK_DIR)/sgw/global_place.tcl
# inputs that lost their port buffer in placement get this one; clocks keep their multiplexers at the port
export PORT_BUFFER_CELL = BUFx4_ASAP7_75t_R
export CLOCK_PORTS = core_clk reg_clk scan_clk*

# clock tree
# both corners from here on, each with its own view of the partition, since hold repair needs the fast one
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/sgw_partition_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/sgw_partition_fast.lib
# no copies of the clock multiplexers, which would put a partition's clk pin and its lockup latches on two trees
export CTS_ARGS = -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -root_buf BUFx12f_ASAP7_75t_L \
  -max_skew 40 -max_slew 50 -no_gate_clones
export PRE_CTS_TCL = $(HOOK_DIR)/sgw/cts_setup.tcl
# clock multiplexers stand this far inside the spine from a partition's clk pin; scan clock trunks and legs get
# a buffer at most this far apart (um)
export CLOCK_MUX_INSET = 3
export SCAN_TRUNK_BUFFER = BUFx12f_ASAP7_75t_L
export SCAN_TRUNK_PITCH = 55
# delay of one scan leg buffer driving the next beside it, at SS (ps)
export SCAN_LEG_STEP = 16
# the ECO stage matches the top's scan legs this much earlier than the partitions' (ps at SS)
export SCAN_TOP_LEG_LEAD = 40
# the top's scan_out ports get buffers of their own, as inputs do, enough for the output hold of a segment that
# ends on the register clock's registers, which end their segments
export SCAN_OUTPUT_BUFFER = BUFx2_ASAP7_75t_R
export SCAN_OUTPUT_STAGES = 8
# the register clock's multiplexer gets a short scan leg here, which the ECO stage lengthens after routing until its
# registers are level with the core clock's in the test modes
export SCAN_EARLY_MUX = u_reg_clock_mux.u_mux
export SCAN_EARLY_LEG_STAGES = 3
export SCAN_LAST_CLOCK = reg_clk
export POST_CTS_TCL = $(HOOK_DIR)/sgw/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# buffer removal took the port buffers off 101 inputs
export SKIP_BUFFER_REMOVAL = 1
export TREE_SDC_FILE = $(SDC_FILE)
export SETUP_SLACK_MARGIN = 15
export HOLD_SLACK_MARGIN = 10

# routing: the top crosses the partitions on M7 only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# the stock repair after global routing buffered 19,000 nets into and over the partitions against crosstalk and padded
# thousands of hold ends, which overflowed the spine, so the POST_GLOBAL_ROUTE_TCL hook repairs setup and hold alone
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(HOOK_DIR)/sgw/route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(HOOK_DIR)/sgw/route.tcl
# detailed routing starts only within this setup slack (ps) at global route
export ROUTE_START_SLACK = -20

# finishing
export PRE_FINAL_REPORT_TCL = $(HOOK_DIR)/sgw/final_report.tcl
export POST_FINAL_REPORT_TCL = $(HOOK_DIR)/sgw/final.tcl
export PARTITION_GDS ?= $(abspath build/sgw_partition/final/final.gds)
export ADDITIONAL_GDS = $(PARTITION_GDS)
# the partition's register files have no layout of their own
export GDS_ALLOW_EMPTY = fake.*
