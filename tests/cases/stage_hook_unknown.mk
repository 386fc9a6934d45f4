# Stamp check case: layout settings with a hook variable that no stage is known to read
CASE_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
include $(CASE_DIR)../../flow/config.mk
export POST_UNKNOWN_STEP_TCL = $(CASE_DIR)../../flow/cts_post.tcl
