export PLATFORM = asap7
export DESIGN_NAME = sgw_partition
export DESIGN_NICKNAME = sgw_partition

# the netlist and constraints come from synthesis, copied in as 1_2_yosys.v and 1_2_yosys.sdc
export SDC_FILE = $(RESULTS_DIR)/1_2_yosys.sdc
export SYNTH_NETLIST_FILES = $(RESULTS_DIR)/1_2_yosys.v

# slow corner with every threshold that synthesis may use
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# floorplan
export HOOK_DIR = $(abspath $(dir $(DESIGN_CONFIG))/..)
export PARTITION_UTILIZATION = 0.53
export PARTITION_ASPECT = 94 120
export PARTITION_CELL_GROWTH = 1.12
export PARTITION_CORE_MARGIN = 1.296 1.08
export PRE_FLOORPLAN_TCL = $(HOOK_DIR)/sgw_partition/outline.tcl
export FOOTPRINT_TCL = $(HOOK_DIR)/sgw_partition/pins.tcl
export POST_FLOORPLAN_TCL = $(HOOK_DIR)/scan_swap.tcl

# macros
export SEND_INSTANCE = u_send
export RESPONSE_INSTANCE = u_response
export MACRO_ROW_CENTER = 0.5
export MACRO_PLACEMENT_TCL = $(HOOK_DIR)/sgw_partition/macros.tcl
export MACRO_PLACE_HALO = 1.0 1.08
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.08

# power grid
export PDN_TCL = $(HOOK_DIR)/sgw_partition/pdn.tcl

# placement
export PLACE_DENSITY = 0.58
export SCAN_SEGMENTS = 8
# a chain of 1500 flops at most holds two partition segments and about 125 top registers
export SCAN_SEGMENT_LIMIT = 687
export POST_GLOBAL_PLACE_TCL = $(HOOK_DIR)/scan_stitch.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
