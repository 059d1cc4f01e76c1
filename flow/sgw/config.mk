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
export HOOK_DIR = $(abspath $(dir $(DESIGN_CONFIG))/..)
export PARTITION_INSTANCES = u_partition0 u_partition1 u_partition2 u_partition3 u_partition4 u_partition5 u_partition6 u_partition7
export TOP_WEST_CHANNEL = 10
export TOP_CHANNEL = 10
export TOP_EAST_MARGIN = 5
export TOP_EDGE_MARGIN = 5
export TOP_SPINE_HEIGHT = 64
export TOP_CORE_MARGIN = 1.296 1.08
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
export POST_GLOBAL_PLACE_TCL = $(HOOK_DIR)/scan_stitch.tcl

# routing: the top crosses the partitions on M7 only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# finishing
export PRE_FINAL_REPORT_TCL = $(HOOK_DIR)/sgw/final_report.tcl
