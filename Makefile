# Lherzolite-VPU build

FLOW_HOME ?= /opt/orfs/flow
BUILD := $(CURDIR)/build
PARTITIONS := vpu_lane vpu_permute
LEVELS := $(PARTITIONS) vpu_top

# Hold every run to 4 threads so that results repeat
NUM_CORES := 4

# The platform sets DONT_USE_CELLS itself, so the full list goes on the
# command line. DFFHQx4 has no scan twin, so flops must map to DFFHQN.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# Functional constraints, constraints/LEVEL.func.sdc
SDC_DIR ?= $(CURDIR)/constraints

# Run ORFS targets for one level: $(call orfs,LEVEL,WORK,TARGETS)
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(2) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE)' \
	SDC_DIR=$(SDC_DIR) \
	$(3)

results = $(BUILD)/$(1)/results/asap7/$(1)/base

# Run one of the project's scripts with a level's settings: $(call script,LEVEL,WORK,SCRIPT,ARGUMENTS)
script = $(call orfs,$(1),$(2),run RUN_SCRIPT=$(CURDIR)/flow/scripts/$(3).tcl RUN_LOG_NAME_STEM=$(3) $(4))

.PHONY: $(addprefix synth-,$(LEVELS)) $(addprefix floorplan-,$(LEVELS)) $(addprefix place-,$(LEVELS))
.PHONY: $(addprefix abstract-,$(PARTITIONS)) ci-flow

# Synthesis, then the outline sized from its area
# ORFS copies the constraints at synthesis and notices only a newer file, so
# other constraints than the last run's start the level again.
$(addprefix synth-,$(LEVELS)): synth-%:
	if ! cmp -s $(SDC_DIR)/$*.func.sdc $(call results,$*)/1_2_yosys.sdc; then \
	  rm -f $(call results,$*)/clock_period.txt; fi
	$(call orfs,$*,$(BUILD)/$*,synth)
	$(call script,$*,$(BUILD)/$*,outline,OUTLINE_FILE=$(BUILD)/$*/outline.mk)

# The permute unit takes the lanes' height, and the top the partitions' outlines
synth-vpu_permute: | $(BUILD)/vpu_lane/outline.mk
synth-vpu_top: abstract-vpu_lane abstract-vpu_permute

$(BUILD)/vpu_lane/outline.mk:
	$(MAKE) synth-vpu_lane

# A new outline makes the old floorplan stale
$(addprefix floorplan-,$(LEVELS)): floorplan-%: synth-%
	if [ $(BUILD)/$*/outline.mk -nt $(call results,$*)/2_1_floorplan.odb ]; then \
	  $(call orfs,$*,$(BUILD)/$*,clean_floorplan); fi
	$(call orfs,$*,$(BUILD)/$*,floorplan)

# Placement, then the run's figures and the summary for the floorplan check,
# each written again only after a new placement
$(addprefix place-,$(LEVELS)): place-%: floorplan-%
	$(call orfs,$*,$(BUILD)/$*,place)
	if [ ! $(BUILD)/$*/placed.json -nt $(call results,$*)/3_place.odb ]; then \
	  $(call script,$*,$(BUILD)/$*,place_summary,SUMMARY_FILE=$(BUILD)/$*/placed.json); fi
	ln -sf results/asap7/$*/base/3_place.odb $(BUILD)/$*/placed.odb

# Abstract views of a placed partition, one corner a session
$(addprefix abstract-,$(PARTITIONS)): abstract-%: place-%
	for corner in slow fast; do \
	  if [ ! $(call results,$*)/$*_$$corner.lib -nt $(call results,$*)/3_place.odb ]; then \
	    $(call script,$*,$(BUILD)/$*,write_abstract,ABSTRACT_CORNER=$$corner) || exit 1; fi; \
	done

# CI: the lane from a fresh build through global placement, with the
# constraint, macro and supply checks that the stages run
CI_WORK := $(BUILD)/ci/vpu_lane
ci-flow:
	rm -rf $(CI_WORK)
	mkdir -p $(CI_WORK)
	$(call orfs,vpu_lane,$(CI_WORK),synth SKIP_REPORT_METRICS=1)
	$(call script,vpu_lane,$(CI_WORK),outline,OUTLINE_FILE=$(CI_WORK)/outline.mk)
	$(call orfs,vpu_lane,$(CI_WORK),3_3_place_gp SKIP_REPORT_METRICS=1)

# Run any ORFS target of a level, for example to redo one stage:
# make orfs-vpu_lane TARGET=do-3_3_place_gp
$(addprefix orfs-,$(LEVELS)): orfs-%:
	$(call orfs,$*,$(BUILD)/$*,$(TARGET))
