# BOLIDE-VCU layout settings, release 3.0 (compact derivative at 1.0 GHz)
#
# Release 1.0's settings in a smaller outline, with the speed grade's spare cells and its
# threshold-voltage swaps ahead of the stock repair.

COMPACT_FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))

# Floorplan
# 3,378 sites by 563 rows, 1.2 wide to 1 tall, 7/8 of release 1.0's die or less; the derivation is in
# the specification's section "Release 3.0"
export VCU_DIE_WIDTH ?= 182.412
export VCU_DIE_HEIGHT ?= 152.01
include $(COMPACT_FLOW_DIR)../config.mk

# Pins in release 1.0's order along each edge, spread over the new edges
export FOOTPRINT_TCL = $(COMPACT_FLOW_DIR)pins.tcl
export VCU_PIN_CONTRACT = $(COMPACT_FLOW_DIR)../1200mhz/pin_contract.txt

# Placement
# Port buffers that the repairs keep, by a setting made ahead of global placement
export PRE_GLOBAL_PLACE_TCL = $(COMPACT_FLOW_DIR)port_buffers.tcl
# A repeater on each long net behind an input buffer, then spare clusters of the speed grade's
# mix, 1% of the instances, ahead of scan stitching
export POST_GLOBAL_PLACE_TCL = $(COMPACT_FLOW_DIR)post_global_place.tcl
export VCU_SPARE_SHARE ?= 1.0

# Clock tree
# Threshold-voltage swaps ahead of the stock repair, as in the speed grade
export POST_CTS_TCL = $(COMPACT_FLOW_DIR)../1200mhz/cts_post.tcl
