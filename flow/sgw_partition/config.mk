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
# the outline was fixed at RTL freeze, from the frozen netlist at 53% utilization
export PARTITION_DIE_SIZE = 124.416 97.740
export PARTITION_UTILIZATION = 0.53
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
export SCAN_OUTPUT_BUFFER = BUFx2_ASAP7_75t_R

# clock tree
# both corners in every stage, since hold repair from the tree on needs the fast one
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export CTS_ARGS = -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -root_buf BUFx12f_ASAP7_75t_L \
  -max_skew 40 -max_slew 50
export PRE_CTS_TCL = $(HOOK_DIR)/sgw_partition/cts_setup.tcl
export POST_CTS_TCL = $(HOOK_DIR)/sgw_partition/cts.tcl
# the two clock pins of an SRAM weigh 50 fF, more than a leaf of the tree drives
export SRAM_CLOCK_BUFFER = BUFx16f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export TREE_SDC_FILE = $(SDC_FILE)
export SETUP_SLACK_MARGIN = 15
export HOLD_SLACK_MARGIN = 15

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export POST_GLOBAL_ROUTE_TCL = $(HOOK_DIR)/sgw_partition/route.tcl
# detailed routing starts only from a global route without overflow and within this setup slack (ps)
export ROUTE_START_SLACK = -20

# finishing
export POST_FINAL_REPORT_TCL = $(HOOK_DIR)/sgw_partition/final.tcl
