# BOLIDE-VCU layout settings, 1.2 GHz speed grade
#
# Release 1.0's settings, with the changes below for the shorter period. The outline, pins, bumps
# and grid are release 1.0's, so that the grade is a drop-in part.

GRADE_FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
include $(GRADE_FLOW_DIR)../config.mk

# Floorplan
# Every signal pin where release 1.0's LEF abstract has it, read from the pin contract
export FOOTPRINT_TCL = $(GRADE_FLOW_DIR)pins.tcl
export VCU_PIN_CONTRACT = $(GRADE_FLOW_DIR)pin_contract.txt

# Placement
# Add the spare cells after the first global placement, ahead of scan stitching, as 1% of the
# instances
export POST_GLOBAL_PLACE_TCL = $(GRADE_FLOW_DIR)post_global_place.tcl
export VCU_SPARE_SHARE ?= 1.0

# Clock tree
# The grade's completion script adds threshold-voltage swaps ahead of the stock repair
export POST_CTS_TCL = $(GRADE_FLOW_DIR)cts_post.tcl

# Global routing
# Size cells down on paths with slack first, in a session of its own
export PRE_GLOBAL_ROUTE_TCL = $(GRADE_FLOW_DIR)grt_pre.tcl
