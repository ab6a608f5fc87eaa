# Lane partition

export DESIGN_NAME = vpu_lane
LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(LEVEL_DIR)/../common.mk

export VERILOG_FILES = $(PROJECT_HOME)/rtl/vpu_lane.v \
                       $(wildcard $(PROJECT_HOME)/rtl/lane_*.v) \
                       $(PROJECT_HOME)/rtl/rf_sram.v \
                       $(PROJECT_HOME)/rtl/clock_gate.v

# Register file SRAMs
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(SRAM_LIB)
LEVEL_SLOW_LIBS = $(SRAM_LIB)
LEVEL_FAST_LIBS = $(SRAM_LIB)
LEVEL_TYP_LIBS = $(SRAM_LIB)

# Keep the narrowing round bit for the metal-only change
export SYNTH_KEEP_MODULES = lane_round

# Outline: 48% utilization of the synthesized cells and SRAMs, portrait at
# 1:1.3, and at least as tall as the SRAM column (four SRAMs on 104 rows each)
export OUTLINE_UTILIZATION = 48
export OUTLINE_ASPECT = 1.3
export OUTLINE_MIN_HEIGHT = 112.32
# The routed lane of release 1.0 grew 40.7% in cell area from synthesis
# (scan flops, spares, taps, tree, repair), 18.5 points of it hold buffers
# (658.5 um2, runs H1 and RL1). With at most a third of those buffers the
# outline allows 30%.
export OUTLINE_GROWTH = 30
# The margin holds the pins and keeps the core on the site, row and M4 track grids.
export OUTLINE_MARGIN = 2.16

export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export IO_CONSTRAINTS = $(LEVEL_DIR)/pins.tcl
export MAX_ROUTING_LAYER = M6
export PLACE_DENSITY = 0.60

# Spares: the four groups at the lane centre hold the gates of the rounding
# change, 16 NOR4, 4 AND4, 4 NAND3 and 4 AND2 in all, with one more of each.
# The NOR4s are the strong flavour, since a NOR4xp25 spare driving an AND4
# spare about 25 um away reached 365 ps of slew in run RL2's B0 lane.
export SPARE_CENTRE_GROUPS = 4
export SPARE_CENTRE_CELLS = $(foreach cell,NOR4xp75 NOR4xp75 NOR4xp75 NOR4xp75 NOR4xp75 AND4x1 AND4x1 NAND3xp33 NAND3xp33 AND2x2 AND2x2,$(cell)_ASAP7_75t_R)

# Clock tree
# Timing is repaired in POST_CTS_TCL, after the constraints are read again
# against the built tree, because the port budgets follow its mean arrival.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/prepare_clock_tree.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/finish_clock_tree.tcl
export CLOCK_TREE_SDC = $(FLOW_SDC)
# No branch balance: delaying the gated branches to the ungated port
# registers raised the mean clock arrival from 279 to 371 ps, while the clock
# gates themselves stay early, so tcm_st_ready into the store FIFO's head
# gate missed setup by 16.5 ps (run RL3's first clock tree).
