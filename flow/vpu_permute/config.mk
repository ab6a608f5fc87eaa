# Permute and reduce partition

export DESIGN_NAME = vpu_permute
LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(LEVEL_DIR)/../common.mk

export VERILOG_FILES = $(PROJECT_HOME)/rtl/vpu_permute.v \
                       $(wildcard $(PROJECT_HOME)/rtl/permute_*.v) \
                       $(PROJECT_HOME)/rtl/clock_gate.v

# Outline: the lanes' core height, and the width for 50% utilization
export OUTLINE_UTILIZATION = 50
# The routed permute unit of release 1.0 grew 15.1% in cell area from
# synthesis, 3.7 points of it hold buffers (136.8 um2, runs F7 and RL1), most
# of them on the lane operand inputs, which now have their minimum delay.
export OUTLINE_GROWTH = 13
export OUTLINE_MATCH = $(abspath $(WORK_HOME)/../vpu_lane/outline.mk)
# The margin holds the pins and keeps the core on the site, row and M4 track grids.
export OUTLINE_MARGIN = 2.16

export IO_CONSTRAINTS = $(LEVEL_DIR)/pins.tcl
export MAX_ROUTING_LAYER = M6

export PLACE_DENSITY = 0.54
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1

# The second pass used 0.21% of the unit's 1.0% drop, so the M5 and M6 straps
# stand at twice the lanes' pitch, which frees about 9% of those tracks.
export PDN_STRAP_PITCH = 4.32 8.64

# Flat timing of run F10 read the scan inputs 41 and 60 ps worse than the
# unit alone (the top's port buffer and wire, which the unit's budget does not
# hold), and missed setup by 29.6 ps, behind 200 ps hold cells that have 74 to
# 91 ps of hold slack here. The routed layout keeps 80 ps of setup slack on
# those inputs (eco_input.tcl).
export ECO_INPUT_MARGIN = scan_in* 80

# Spares: no planned change
export SPARE_CENTRE_GROUPS = 0
export SPARE_CENTRE_CELLS =

# Clock tree
# Timing is repaired in POST_CTS_TCL, after the constraints are read again
# against the built tree, because the port budgets follow its mean arrival.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/prepare_clock_tree.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/finish_clock_tree.tcl
export CLOCK_TREE_SDC = $(FLOW_SDC)
export CLOCK_BRANCH_BALANCE = 10
