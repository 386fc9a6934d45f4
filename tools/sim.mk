# Simulator runs of the testbench

SIM_THREADS ?= 3

# $(1): top, $(2): sources, $(3): plusargs, $(4): log
define sim_run
$(SIM_EXE) sim --top $(1) --timescale 1ns/1fs --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
  --cache $(TB_BUILD)/sim/cache $(2) $(3) > $(4) 2>&1
endef
