# Flow settings common to the levels

export PROJECT_HOME := $(abspath $(LEVEL_DIR)/../..)
FLOW_SCRIPTS := $(PROJECT_HOME)/flow/scripts

export PLATFORM = asap7
export DESIGN_NICKNAME = $(DESIGN_NAME)
export VERILOG_INCLUDE_DIRS = $(PROJECT_HOME)/rtl

# Constraints of the functional mode
SDC_DIR ?= $(PROJECT_HOME)/constraints
export FLOW_SDC = $(abspath $(SDC_DIR)/$(DESIGN_NAME).func.sdc)
export SDC_FILE = $(FLOW_SDC)
export ABC_CLOCK_PERIOD_IN_PS = 1111

# Synthesis
# LVT comes first, so flops, ties and clock buffers are LVT.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1

# Map to LVT and RVT only. ABC sees SLVT at the same area and takes it for
# more than half of the cells, so SLVT is left to the repair steps, which take
# it on failing paths only.
do-yosys: override DONT_USE_CELLS += *_ASAP7_75t_SL

# Corners for timing and repair
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LEVEL_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LEVEL_FAST_LIBS)
# The typical corner serves only the partitions' typical timing views
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(LEVEL_TYP_LIBS)

# Floorplan
# The outline comes from the synthesized area (flow/scripts/outline.tcl).
-include $(WORK_HOME)/outline.mk
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_partition.tcl
export PIN_LAYER_H = M6
export PIN_LAYER_V = M5
export IO_PLACER_H = $(PIN_LAYER_H)
export IO_PLACER_V = $(PIN_LAYER_V)

# Checks run inside the stages
export POST_SYNTH_TCL = $(FLOW_SCRIPTS)/check_constraints.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/check_macros.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/check_supply.tcl

# Scan
# Flops become scan flops after the floorplan. Spares and chains follow
# global placement, so that chains are stitched by location.
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/spares_and_chains.tcl

# Spares
# The share is of the cell area at global placement. The lane's cell area grew
# by 29% from there to the routed database (run F1, mostly hold buffers), so
# 4% leaves 3% of the final area. AO22 serves as the multiplexer, since the
# library has none.
export SPARE_SHARE = 4.0
export SPARE_PITCH = 15
export SPARE_CLOCK = clk
export SPARE_CELLS = AO22x1_ASAP7_75t_R BUFx2_ASAP7_75t_R INVx1_ASAP7_75t_R NAND2xp5_ASAP7_75t_R \
                     NOR2xp33_ASAP7_75t_R XNOR2xp5_ASAP7_75t_R OA21x2_ASAP7_75t_R AOI21xp5_ASAP7_75t_R

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/repair_setup.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/prepare_legalization.tcl

# Repair
# Extraction put pins over the slew limit that repair_design had met on
# estimated parasitics (runs F5 and F6), hence the margins and the fanout cap.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export MAX_FANOUT = 32
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/design_rules.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/design_rules.tcl

# Hold repair
# The specification's 8 ps of hold uncertainty is in the constraints. With a
# margin of 20 ps on top, the routed slacks of the lane's padded paths sat at
# 22 to 35 ps (run H1), and 41% of its hold buffers served paths that met
# hold without them. 10 ps covers the 4 to 6 ps by which flat timing reads
# hold inside a partition worse than the partition alone, and the permute
# unit signed off with +6.9 ps of hold on it (run F7). The hold-delay cells
# give the delay in less area.
export HOLD_SLACK_MARGIN = 10
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# Layout
export GDS_ALLOW_EMPTY = fake.*
