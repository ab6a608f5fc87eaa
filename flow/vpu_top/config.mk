# Top level

export DESIGN_NAME = vpu_top
LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(LEVEL_DIR)/../common.mk

# The partitions come in as hardened blocks, with views from their placed
# databases. Without those views (PARTITION_VIEWS = 0, a synthesis check), their
# RTL is read and kept as black boxes, and only the netlist can be written.
PARTITION_VIEWS ?= 1
ifeq ($(PARTITION_VIEWS),1)
export VERILOG_FILES = $(filter-out %/vpu_lane.v %/vpu_permute.v,$(wildcard $(PROJECT_HOME)/rtl/vpu_*.v)) \
                       $(PROJECT_HOME)/rtl/clock_gate.v
PARTITION_RESULTS = $(foreach level,vpu_lane vpu_permute,$(abspath $(WORK_HOME)/../$(level))/results/asap7/$(level)/base/$(level))
export ADDITIONAL_LEFS = $(addsuffix .lef,$(PARTITION_RESULTS))
export ADDITIONAL_LIBS = $(addsuffix _slow.lib,$(PARTITION_RESULTS))
LEVEL_SLOW_LIBS = $(addsuffix _slow.lib,$(PARTITION_RESULTS))
LEVEL_FAST_LIBS = $(addsuffix _fast.lib,$(PARTITION_RESULTS))
LEVEL_TYP_LIBS = $(addsuffix _typ.lib,$(PARTITION_RESULTS))
else
export VERILOG_FILES = $(wildcard $(PROJECT_HOME)/rtl/*.v)
export SYNTH_BLACKBOXES = vpu_lane vpu_permute
export ADDITIONAL_LIBS = $(SRAM_LIB)
# The size rule for kept modules stops on a black box, which has no area, so
# only the named modules are kept here.
export SYNTH_HIERARCHICAL = 0
endif

# Keep the pair conflict nets for the metal-only change
export SYNTH_KEEP_MODULES = vpu_pair_conflict

# Outline: the row of partitions with 12 um channels, at 2:1
export OUTLINE_PARTITIONS = u_lane0 u_lane1 u_permute u_lane2 u_lane3
export OUTLINE_CHANNEL = 12
export OUTLINE_ASPECT = 0.5
export OUTLINE_MARGIN = 2.16

export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export PIN_PLACEMENT_TCL = $(LEVEL_DIR)/pins.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export MAX_ROUTING_LAYER = M7
export PLACE_DENSITY = 0.60

# Spares over the top's own logic; every group holds gates of the bank
# conflict change (XNOR2, NAND2, OA21). They are low-threshold and of unit
# drive because the change adds three gates to paths with about 100 ps of
# slack, and RVT gates of half drive cost 133 to 186 ps there (run B2).
export SPARE_REGIONS = issue control
export SPARE_CENTRE_GROUPS = 100
export SPARE_CENTRE_CELLS = $(foreach cell,XNOR2x1 XNOR2x1 NAND2x1 OA21x2,$(cell)_ASAP7_75t_L)

# Repair
# Extraction put 23 pins over the slew limit that repair_design had met on
# estimated parasitics (run F6), hence the margins and the fanout cap. On the
# long nets between partitions, extraction read slews up to 1.36 times the
# global route's estimate (run F8), so the slew margin is 35%.
export SLEW_MARGIN = 35

# The specification's 8 ps of hold uncertainty is in the constraints, and the
# repair keeps a margin on top. The hold-delay cells give the delay in less
# area. Run F8 lost up to 15.6 ps of hold from the global route to sign-off, on
# scan_in paths into the lanes and clk to aclk paths, and missed by 5.6 ps
# with 10 ps kept; 25 ps covers that loss with 9 ps to spare.
export HOLD_SLACK_MARGIN = 25
# The slew ECO resizes drivers of pins above this share of the 320 ps limit
# and routes the whole top again (80 minutes). Run F9's sign-off passed every
# pin at the limit itself; the flow's worst, 314.9 ps, is behind a lane output,
# which no resizing at the top reaches, so the top takes the limit as it is.
export ECO_SLEW_SHARE = 1.0
# Run F9 still missed hold by up to 6.2 ps at sign-off on scan_in paths into
# lane 0, so the routed layout takes threshold swaps (eco_hold.tcl)
export ECO_HOLD_SWAPS = 1
# The TCM and scan inputs reach the lanes through chains of hold buffers. The
# routed layout keeps 80 ps of setup slack on them by threshold swaps
# (eco_input.tcl), to cover what flat timing sees beyond the top's timing with
# the lanes' views. Run RL4 measured 58 ps there (tcm_ld_data[439] into lane
# 3's load buffer: +11.1 ps at the top, -47.3 ps flat; scan_in[28] into lane
# 3: -44 ps flat) before the top's constraints gave paths captured in a
# partition their 60 ps of setup uncertainty (run U1). With it the top would
# have read -48.9 ps on tcm_ld_data[439], 1.6 ps below flat timing, so the
# margin is now mostly spare. The swaps keep 10 ps of hold: the 25 ps above
# covers what hold loses from the global route to extraction, which a routed
# layout has behind it.
export ECO_INPUT_MARGIN = tcm_* scan_in* 80
export ECO_INPUT_HOLD_MARGIN = 10

# Clock tree
# The partitions stay on the tree, balanced by the clock tree path delays of
# their timing views. Timing is repaired in POST_CTS_TCL, after the
# constraints are read again against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/prepare_clock_tree.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/finish_clock_tree.tcl
# The repair from the tree on also keeps a reserve on the pair-conflict
# paths for the B0 change (flow.sdc)
export CLOCK_TREE_SDC = $(LEVEL_DIR)/flow.sdc
export CLOCK_TREE_KEEP_BLOCKS = 1

# Layout: the partitions' own GDS, and resistance for the M8 and M9 mesh
export ADDITIONAL_GDS = $(addsuffix /6_eco.gds,$(dir $(PARTITION_RESULTS)))
export PRE_FINAL_REPORT_TCL = $(LEVEL_DIR)/upper_metal.tcl
# The AXI4-Lite tree is short: delay it to the core clock's mean arrival
export CLOCK_BALANCE = aclk clk
