# Permute and reduce partition

export DESIGN_NAME = vpu_permute
LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(LEVEL_DIR)/../common.mk

export VERILOG_FILES = $(PROJECT_HOME)/rtl/vpu_permute.v \
                       $(wildcard $(PROJECT_HOME)/rtl/permute_*.v) \
                       $(PROJECT_HOME)/rtl/clock_gate.v

# Outline: the lanes' core height, and the width for 50% utilization
export OUTLINE_UTILIZATION = 50
# The first permute pass grew 16% in cell area from synthesis by global route.
export OUTLINE_GROWTH = 16
export OUTLINE_MATCH = $(abspath $(WORK_HOME)/../vpu_lane/outline.mk)
# The margin holds the pins and keeps the core on the site, row and M4 track grids.
export OUTLINE_MARGIN = 2.16

export IO_CONSTRAINTS = $(LEVEL_DIR)/pins.tcl
export MAX_ROUTING_LAYER = M6

# Detailed routing ends after iteration 3, with the faults left then, because
# the crossbar does not converge (27,253, 9,102, 8,236, 597 in run F5) and the
# level must still reach GDS and sign-off; signoff/pending lists the faults.
export DETAILED_ROUTE_END_ITERATION = 3
export PLACE_DENSITY = 0.62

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
