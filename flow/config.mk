# BOLIDE-VCU layout settings

export DESIGN_NAME = bolide_vcu
export DESIGN_NICKNAME = bolide_vcu
export PLATFORM = asap7

FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))

# Netlist and constraints come from the project's own synthesis step
export VERILOG_FILES = $(RESULTS_DIR)/1_2_yosys.v
export SDC_FILE = $(RESULTS_DIR)/1_2_yosys.sdc

# Cells and macros
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*

# Repair at the slow and the fast corner
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
# The outline is 1.2 wide to 1 tall, on the site grid (0.054 by 0.27 um), with the core 1.08 um inside
export VCU_DIE_WIDTH ?= 195.048
export VCU_DIE_HEIGHT ?= 162.54
export VCU_CORE_MARGIN = 1.08
export DIE_AREA = 0 0 $(VCU_DIE_WIDTH) $(VCU_DIE_HEIGHT)
export CORE_AREA = $(VCU_CORE_MARGIN) $(VCU_CORE_MARGIN) \
  $(shell echo "$(VCU_DIE_WIDTH) - $(VCU_CORE_MARGIN)" | bc) \
  $(shell echo "$(VCU_DIE_HEIGHT) - $(VCU_CORE_MARGIN)" | bc)
export FOOTPRINT_TCL = $(FLOW_DIR)pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(FLOW_DIR)taps.tcl
export PDN_TCL = $(FLOW_DIR)pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)bump_pins.tcl

# Bumps on a 50 um grid from the lower-left corner of the die, each a pad of 16 um across
export VCU_BUMP_PITCH = 50
export VCU_BUMP_PAD = 16

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)scan_stitch.tcl
export VCU_SCAN_CHAINS_CORE = 15
export VCU_SYNC_PATTERN = *sync*stage*

# Clock tree
export PRE_CTS_TCL = $(FLOW_DIR)cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Aim at 60 ps on register clock pins, sign-off's limit at the typical corner, since the tree is
# built at the slow one; without it a leaf that joined distant clock gates reached 93 ps there
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40 -max_sink_slew 60 \
  -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
# Repair hold to 8 ps at the fast corner, so that sign-off's extracted figure keeps at least the
# margin of the earlier passes (+6.5 ps) when the tree changes; at 5 ps a tree rebuilt after a
# pin move gave +5.1 ps
export HOLD_SLACK_MARGIN = 8
export SETUP_SLACK_MARGIN = 0

# Routing: signals on M2 to M7, M8 and M9 carry power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)layer_rc.tcl

export SKIP_REPORT_METRICS = 1
