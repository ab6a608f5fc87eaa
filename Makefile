# Lherzolite-VPU build

FLOW_HOME ?= /opt/orfs/flow
BUILD := $(CURDIR)/build
PARTITIONS := vpu_lane vpu_permute
LEVELS := $(PARTITIONS) vpu_top

# Hold every run to 6 threads so that results repeat; two levels run side by side
NUM_CORES := 6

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
.PHONY: $(addprefix final-,$(LEVELS)) $(addprefix eco-,$(LEVELS)) $(addprefix gds-eco-,$(LEVELS)) $(addprefix abstract-,$(LEVELS)) ci-flow ci-synth-vpu_permute ci-synth-vpu_top

# Synthesis, then the outline sized from its area
# A level whose inputs' content matches the record of its last complete
# build first gets its results dated in stage order (scripts/restamp.sh),
# since a fresh checkout dates every source file now.
# ORFS copies the constraints at synthesis and notices only a newer file, and
# it does not see the RTL's include files. Other constraints than the last
# run's, or a newer include file, start the level again.
$(addprefix synth-,$(LEVELS)): synth-%:
	bash scripts/restamp.sh $*
	if ! cmp -s $(SDC_DIR)/$*.func.sdc $(call results,$*)/1_2_yosys.sdc || \
	  [ -n "$$(find $(CURDIR)/rtl -name '*.vh' -newer $(call results,$*)/1_2_yosys.v 2>/dev/null)" ]; then \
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

# Clock tree, routing, fill and the final report, then the GDS
$(addprefix final-,$(LEVELS)): final-%: place-%
	$(call orfs,$*,$(BUILD)/$*,finish)

# Abstract views of a routed level after its setup repair, one corner a
# session, from its extracted parasitics: the partitions' for the top, the
# top's for core integration
ABSTRACT_STAGE ?= 6_eco
$(addprefix abstract-,$(LEVELS)): abstract-%: eco-%
	for corner in slow fast typ; do \
	  if [ ! $(call results,$*)/$*_$$corner.lib -nt $(call results,$*)/$(ABSTRACT_STAGE).odb ]; then \
	    $(call script,$*,$(BUILD)/$*,write_abstract,ABSTRACT_CORNER=$$corner ABSTRACT_STAGE=$(ABSTRACT_STAGE)) || exit 1; fi; \
	done
	bash scripts/restamp.sh --record $*

# CI: the lane from a fresh build through global placement, with the
# constraint, macro and supply checks that the stages run
CI_WORK := $(BUILD)/ci/vpu_lane
ci-flow:
	rm -rf $(CI_WORK)
	mkdir -p $(CI_WORK)
	$(call orfs,vpu_lane,$(CI_WORK),synth SKIP_REPORT_METRICS=1)
	$(call script,vpu_lane,$(CI_WORK),outline,OUTLINE_FILE=$(CI_WORK)/outline.mk)
	$(call orfs,vpu_lane,$(CI_WORK),3_3_place_gp SKIP_REPORT_METRICS=1)

# CI: synthesis of the other levels, for their constraint checks. The top keeps
# the partitions as black boxes, since their views come only from placement.
ci-synth-vpu_permute:
	rm -rf $(BUILD)/ci/vpu_permute
	$(call orfs,vpu_permute,$(BUILD)/ci/vpu_permute,synth SKIP_REPORT_METRICS=1)

ci-synth-vpu_top:
	rm -rf $(BUILD)/ci/vpu_top
	$(call orfs,vpu_top,$(BUILD)/ci/vpu_top,$(BUILD)/ci/vpu_top/results/asap7/vpu_top/base/1_2_yosys.v PARTITION_VIEWS=0)

# Run any ORFS target of a level, for example to redo one stage:
# make orfs-vpu_lane TARGET=do-3_3_place_gp
$(addprefix orfs-,$(LEVELS)): orfs-%:
	$(call orfs,$*,$(BUILD)/$*,$(TARGET))

# CI: the project's own tests, sign-off's function checks at every level, the
# lane's flow through global placement, and the early checks (scripts/ci.sh)
.PHONY: ci
ci:
	bash scripts/ci.sh

# Trial global route of a placed level, ahead of the clock tree
$(addprefix trial-route-,$(LEVELS)): trial-route-%:
	$(call script,$*,$(BUILD)/$*,global_route_trial)

# Placed setup slack with every flop replaced by its scan twin (not saved)
$(addprefix scan-timing-,$(LEVELS)): scan-timing-%:
	$(call script,$*,$(BUILD)/$*,scan_flop_timing)

# Every result of this stage from committed files: all three levels placed,
# their trial global routes and their timing with scan flops
.PHONY: results
results: place-vpu_top
	$(MAKE) trial-route-vpu_lane trial-route-vpu_permute trial-route-vpu_top
	$(MAKE) scan-timing-vpu_lane scan-timing-vpu_permute scan-timing-vpu_top

# Slew repair alone on a level's 6_eco database, rewritten in place; its GDS
# must be streamed again afterwards
$(addprefix eco-slew-,$(LEVELS)): eco-slew-%:
	$(call script,$*,$(BUILD)/$*,eco_slew)

# Layout picture of a level's final database, for the run records:
# make picture-vpu_lane PICTURE_FILE=runs/img/vpu_lane_final.png
PICTURE_RESOLUTION ?= 0.1
PICTURE_NAMES ?= false
$(addprefix picture-,$(LEVELS)): picture-%:
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$(call results,$*)/6_eco.odb \
	  PICTURE_FILE=$(BUILD)/$*/picture.png PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) \
	  PICTURE_NAMES=$(PICTURE_NAMES) openroad -no_init $(CURDIR)/flow/scripts/layout_picture.tcl
	convert $(BUILD)/$*/picture.png -resize 50% -colors 16 PNG8:$(PICTURE_FILE)

# The project's own checks on a level's final netlists: scan shift through
# every chain, and no unknown control output after reset (RTL and netlist)
$(addprefix scan-check-,$(LEVELS)): scan-check-%:
	bash tests/scan/run.sh $*

$(addprefix xstate-,$(LEVELS)): xstate-%:
	bash tests/xstate/run.sh $*
	bash tests/xstate/run.sh $* final

# The top's bump feed points for sign-off's drop analysis, from its final grid
.PHONY: power-sources
power-sources:
	openroad -python scripts/power_sources.py $(call results,vpu_top)/6_eco.odb signoff/vpu_top.power.toml

# Setup repair of a routed level by threshold swaps on its failing paths
# (flow/scripts/eco_setup.tcl), written beside the final layout as 6_eco, then
# hold repair by threshold swaps where the level asks for it
# (flow/scripts/eco_hold.tcl), slew repair by resizing the drivers of pins
# near their limit (flow/scripts/eco_slew.tcl), which routes again, grid
# strap ends drawn out past their last via cut where they stop short of the
# kit's enclosure (flow/scripts/eco_grid.tcl), setup margin by threshold swaps
# on the inputs that the level lists (flow/scripts/eco_input.tcl), and the GDS
# of the result
# The ECO runs again only when the final layout is newer than its GDS, since
# the slew repair routes the whole level again.
$(addprefix eco-,$(LEVELS)): eco-%: final-%
	if [ ! $(call results,$*)/6_eco.gds -nt $(call results,$*)/6_final.odb ]; then \
	  $(call script,$*,$(BUILD)/$*,eco_setup) && \
	  $(call script,$*,$(BUILD)/$*,eco_hold) && \
	  $(call script,$*,$(BUILD)/$*,eco_slew) && \
	  $(call script,$*,$(BUILD)/$*,eco_grid) && \
	  $(call script,$*,$(BUILD)/$*,eco_input) && \
	  $(MAKE) gds-eco-$*; fi

# The GDS of a level's 6_eco database
$(addprefix gds-eco-,$(LEVELS)): gds-eco-%:
	GDS_ALLOW_EMPTY='fake.*' KLAYOUT_CMD=klayout $(FLOW_HOME)/scripts/klayout.sh -zz -rd design_name=$* \
	  -rd in_def=$(call results,$*)/6_eco.def \
	  -rd in_files="$$($(call orfs,$*,$(BUILD)/$*,print-GDSOAS_FILES) | sed -n 's/^GDSOAS_FILES: //p')" \
	  -rd seal_file="" -rd out_file=$(call results,$*)/6_eco.gds \
	  -rd tech_file=$(BUILD)/$*/objects/asap7/$*/base/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py

# B0 stepping: a copy of the frozen RTL with the ECO patches applied, rebuilt
# when the RTL or a patch changes. A hunk that needs fuzz or an offset fails,
# since either means that the frozen file has changed.
# Keep every B0 rule below this point: scripts/restamp.sh takes the rules
# above it as A0's inputs.
B0 := $(BUILD)/b0
B0_PATCHES := eco/b0_top.patch eco/b0_lane.patch

.PHONY: rtl-b0
rtl-b0: $(B0)/rtl.stamp

$(B0)/rtl.stamp: $(wildcard rtl/*.v rtl/*.vh rtl/macros/*) $(B0_PATCHES)
	rm -rf $(B0)/rtl $@
	mkdir -p $(B0)
	cp -r rtl $(B0)/rtl
	for patch_file in $(B0_PATCHES); do \
	  echo "rtl-b0: applying $$patch_file"; \
	  output=$$(patch --batch --forward --fuzz=0 --reject-file=- -p1 -d $(B0) -i $(CURDIR)/$$patch_file 2>&1); \
	  status=$$?; \
	  echo "$$output"; \
	  if [ $$status -ne 0 ] || echo "$$output" | grep -q "offset"; then \
	    echo "rtl-b0: $$patch_file does not apply cleanly"; \
	    exit 1; \
	  fi; \
	done
	touch $@

# B0 metal-only changes, each a script on its level's routed A0 database
# (flow/scripts/eco_b0_lane.tcl, eco_b0_top.tcl), written to the flow variant
# b0 with its own GDS. The top's GDS takes the B0 lanes. A detailed route that
# stops on a pin without access lists the pin, and the script runs again, up
# to three times, with that pin's net stripped as well. The list is kept
# until the A0 database changes.
b0_results = $(BUILD)/$(1)/results/asap7/$(1)/b0
B0_GDS_vpu_top := ADDITIONAL_GDS='$(call b0_results,vpu_lane)/6_eco.gds $(call results,vpu_permute)/6_eco.gds'

.PHONY: eco-b0-vpu_lane eco-b0-vpu_top
eco-b0-vpu_top: eco-b0-vpu_lane
eco-b0-vpu_lane eco-b0-vpu_top: eco-b0-%: eco-%
	mkdir -p $(call b0_results,$*)
	if [ $(call results,$*)/6_eco.odb -nt $(call b0_results,$*)/eco_blocked_pins.txt ]; then \
	  rm -f $(call b0_results,$*)/eco_blocked_pins.txt; fi
	rm -f $(call b0_results,$*)/6_eco.odb
	for attempt in 1 2 3; do \
	  listed=$$(cat $(call b0_results,$*)/eco_blocked_pins.txt 2>/dev/null | wc -l); \
	  $(call script,$*,$(BUILD)/$*,$(subst vpu_,eco_b0_,$*),FLOW_VARIANT=b0 ECO_BASE_ODB=$(call results,$*)/6_eco.odb) && break; \
	  [ $$(cat $(call b0_results,$*)/eco_blocked_pins.txt 2>/dev/null | wc -l) -gt $$listed ] || exit 1; \
	done
	test -f $(call b0_results,$*)/6_eco.odb
	GDS_ALLOW_EMPTY='fake.*' KLAYOUT_CMD=klayout $(FLOW_HOME)/scripts/klayout.sh -zz -rd design_name=$* \
	  -rd in_def=$(call b0_results,$*)/6_eco.def \
	  -rd in_files="$$($(call orfs,$*,$(BUILD)/$*,print-GDSOAS_FILES FLOW_VARIANT=b0 $(B0_GDS_$*)) | sed -n 's/^GDSOAS_FILES: //p')" \
	  -rd seal_file="" -rd out_file=$(call b0_results,$*)/6_eco.gds \
	  -rd tech_file=$(BUILD)/$*/objects/asap7/$*/base/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py

# B0 netlists synthesised from B0's RTL, the reference for the equivalence
# check of each B0 layout. The top reads the partitions' A0 views, which have
# the same ports as B0's.
b0_synth_files = $(call orfs,$(1),$(B0)/$(1),print-VERILOG_FILES) | sed -n 's/^VERILOG_FILES: //p' | sed 's|$(CURDIR)/rtl/|$(B0)/rtl/|g'
.PHONY: synth-b0-vpu_lane synth-b0-vpu_top
synth-b0-vpu_lane synth-b0-vpu_top: synth-b0-%: rtl-b0
	files="$$($(call b0_synth_files,$*))"; \
	echo "synth-b0-$*: $$files"; \
	case "$$files" in *$(CURDIR)/rtl/*|"") echo "synth-b0-$*: not B0's RTL"; exit 1;; esac; \
	$(call orfs,$*,$(B0)/$*,synth VERILOG_FILES="$$files" VERILOG_INCLUDE_DIRS=$(B0)/rtl SKIP_REPORT_METRICS=1 $(B0_SYNTH_$*))
B0_SYNTH_vpu_top := PARTITION_RESULTS='$(foreach level,$(PARTITIONS),$(call results,$(level))/$(level))'

# Hand-off views of both steppings for core integration, in
# build/handoff/STEPPING/LEVEL/ (scripts/handoff.sh). They are taken from the
# routed 6_eco databases as they stand, because eco-b0-LEVEL routes again each
# time it runs, so a missing or stale input stops the target and names the
# target that makes it. HANDOFF_STEPPINGS and HANDOFF_LEVELS narrow it:
# make handoff HANDOFF_STEPPINGS=a0 HANDOFF_LEVELS=vpu_lane
HANDOFF := $(BUILD)/handoff
HANDOFF_STEPPINGS ?= a0 b0
HANDOFF_LEVELS ?= $(LEVELS)

# B0's LEF and Liberty views from the b0 variant, one corner a session. The
# B0 top is timed with the B0 lane's views.
B0_ABSTRACT_vpu_top := PARTITION_RESULTS='$(call b0_results,vpu_lane)/vpu_lane $(call results,vpu_permute)/vpu_permute'

.PHONY: abstract-b0-vpu_lane abstract-b0-vpu_top
abstract-b0-vpu_top: abstract-b0-vpu_lane
abstract-b0-vpu_lane abstract-b0-vpu_top: abstract-b0-%:
	@if [ ! -f $(call b0_results,$*)/6_eco.odb ]; then \
	  echo "abstract-b0-$*: FAIL, missing $(call b0_results,$*)/6_eco.odb (make eco-b0-$*)"; exit 1; fi
	for corner in slow fast typ; do \
	  if [ ! $(call b0_results,$*)/$*_$$corner.lib -nt $(call b0_results,$*)/6_eco.odb ]; then \
	    echo "abstract-b0-$*: writing the $$corner view"; \
	    $(call script,$*,$(BUILD)/$*,write_abstract,FLOW_VARIANT=b0 ABSTRACT_CORNER=$$corner ABSTRACT_STAGE=6_eco \
	      RUN_LOG_NAME_STEM=write_abstract_$$corner $(B0_ABSTRACT_$*)) || exit 1; fi; \
	done

# Results folder, layout target and abstract target of a stepping's level.
# B0 keeps A0's permute unit.
handoff_source = $(if $(filter b0-vpu_lane b0-vpu_top,$(1)),$(call b0_results,$(2)) eco-b0-$(2) abstract-b0-$(2),$(call results,$(2)) eco-$(2) abstract-$(2))
HANDOFF_ALL := $(foreach stepping,a0 b0,$(addprefix handoff-$(stepping)-,$(LEVELS)))

.PHONY: handoff $(HANDOFF_ALL)
handoff: $(foreach stepping,$(HANDOFF_STEPPINGS),$(addprefix handoff-$(stepping)-,$(HANDOFF_LEVELS)))

handoff-b0-vpu_lane: abstract-b0-vpu_lane
handoff-b0-vpu_top: abstract-b0-vpu_top

$(HANDOFF_ALL): handoff-%:
	SDC_DIR=$(SDC_DIR) bash scripts/handoff.sh $(subst -, ,$*) \
	  $(call handoff_source,$*,$(lastword $(subst -, ,$*))) $(HANDOFF)/$(subst -,/,$*)

# Every level of both steppings from this checkout to GDS, then sign-off at
# each level and the project's own checks (scripts/signoff.sh)
# The two partitions are built side by side, once the lane's synthesis has
# written the outline that the permute unit's takes its height from. They run
# as two makes of their own, since the flow's rules are not safe under -j.
# The top is then built beside the B0 lane and the partitions' sign-off,
# which need nothing of the top, and do not walk the A0 lane's rules while
# the top's make does. The B0 lane is made once: the B0 top's make
# is told not to route it again.
.PHONY: signoff
signoff:
	$(MAKE) synth-vpu_lane
	$(MAKE) abstract-vpu_lane > $(BUILD)/signoff_vpu_lane.log 2>&1 & lane=$$!; \
	  $(MAKE) abstract-vpu_permute; permute=$$?; \
	  wait $$lane; lane=$$?; \
	  echo "signoff: lane build exit $$lane (log: $(BUILD)/signoff_vpu_lane.log), permute unit exit $$permute"; \
	  [ $$lane -eq 0 ] && [ $$permute -eq 0 ]
	rm -f $(BUILD)/signoff_partitions.status
	$(MAKE) abstract-vpu_top > $(BUILD)/signoff_vpu_top.log 2>&1 & top=$$!; \
	  { $(MAKE) synth-b0-vpu_lane synth-b0-vpu_top && \
	    $(MAKE) -o eco-vpu_lane eco-b0-vpu_lane && \
	    $(MAKE) abstract-b0-vpu_lane; b0=$$?; \
	    bash scripts/signoff.sh partitions; echo $$? > $(BUILD)/signoff_partitions.status; \
	    echo "signoff: B0 lane build exit $$b0"; [ $$b0 -eq 0 ]; }; b0=$$?; \
	  wait $$top; top=$$?; \
	  echo "signoff: top build exit $$top (log: $(BUILD)/signoff_vpu_top.log)"; \
	  [ $$top -eq 0 ] && [ $$b0 -eq 0 ]
	$(MAKE) power-sources
	$(MAKE) -o eco-b0-vpu_lane eco-b0-vpu_top
	$(MAKE) abstract-b0-vpu_top
	bash scripts/signoff.sh top; top=$$?; \
	  partitions=$$(cat $(BUILD)/signoff_partitions.status); \
	  echo "signoff: partitions' checks exit $$partitions, top's checks exit $$top"; \
	  [ "$$partitions" = 0 ] && [ $$top -eq 0 ]
