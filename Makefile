# porthcawl-hhd build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

include tools/tools.mk

LEVELS := hhd_slice hhd_rollup
BUILD := build

# Core clock period in ps that the layout closes to, the faster grade's. Each sign-off
# configuration sets its own grade's period. Synthesis keeps the slower grade's: at 800 ps it gave
# the slice 32 um2 more cell area after routing, past its utilization bound, and the layout's
# repair closes 800 ps from the 840 ps netlists. Only the stage commands get the period: in the
# environment it would reach the sign-off runs of the 840 ps configurations.
CLK_PERIOD_PS ?= 800
SYNTH_PERIOD_PS ?= 840
unexport CLK_PERIOD_PS

# RTL of each partition, the package first
RTL_PACKAGE := rtl/hhd_pkg.sv
RTL_hhd_slice ?= $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(wildcard rtl/hhd_slice*.sv rtl/hhd_way_ram.sv rtl/hhd_clock_gate.sv))
RTL_hhd_rollup ?= $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(wildcard rtl/hhd_rollup*.sv rtl/hhd_sp_ram.sv rtl/hhd_clock_gate.sv))

# Stage scripts common to the levels
FLOW_COMMON := flow/platform.tcl tools/tools.mk
FLOOR_SCRIPTS := $(FLOW_COMMON) flow/floorplan.tcl flow/interface.tcl flow/pdn.tcl flow/scan_swap.tcl
PLACE_SCRIPTS := $(FLOW_COMMON) flow/margin.tcl flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/hold_check.tcl flow/picture.tcl
VIEW_SCRIPTS := $(FLOW_COMMON) flow/abstract.tcl

# Run a stage only when the hash of its command and inputs changed, or an output is missing.
# $(call stage,NAME,LEVEL,INPUTS,OUTPUTS,COMMANDS)
define stage
	@mkdir -p $(BUILD)/$(2)/stamps $(BUILD)/$(2)/logs
	@stamp=$(BUILD)/$(2)/stamps/$(1); \
	hash=$$({ echo '$(strip $(5))'; cat $(3); } | sha256sum | cut -c1-16); \
	missing=0; for output in $(4); do [ -e $$output ] || missing=1; done; \
	if [ $$missing = 0 ] && [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$hash" ]; then \
	  echo "$(1)-$(2): up to date ($$hash)"; \
	else \
	  echo "$(1)-$(2): running"; rm -f $$stamp; start=$$(date +%s); \
	  ( $(5) ) 2>&1 | tee $(BUILD)/$(2)/logs/$(1).log || { echo "$(1)-$(2): failed, see $(BUILD)/$(2)/logs/$(1).log"; exit 1; }; \
	  echo $$hash > $$stamp; \
	  echo "$(1)-$(2): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

.PHONY: help versions

help:
	@echo "make synth-LEVEL | floorplan-LEVEL | place-LEVEL | cts-LEVEL | groute-LEVEL | route-LEVEL | finish-LEVEL | gds-LEVEL | views-LEVEL, LEVEL one of $(LEVELS)"
	@echo "make handoff | handoff-base | handoff-eco | handoff-metal | pin-tables | spare-tables"

versions:
	@$(tool_versions)

# Synthesis
synth-%:
	$(call stage,synth,$*,$(RTL_$*) constraints/$*.func.sdc tools/synth.tcl tools/tools.mk,\
	  $(BUILD)/$*/synth/synth.v $(BUILD)/flow/cellcount_$*.txt,\
	  mkdir -p $(BUILD)/flow && $(call synth_command,$*,$(BUILD)/$*/synth,constraints/$*.func.sdc,$(BUILD)/flow/cellcount_$*.txt,$(RTL_$*)))

# Floorplan, taps, scan flops and power grid
floorplan-%: synth-%
	$(call stage,floorplan,$*,$(BUILD)/$*/synth/synth.v constraints/$*.func.sdc $(FLOOR_SCRIPTS) $(wildcard flow/$*/*.tcl),\
	  $(BUILD)/$*/1_floorplan.odb,\
	  $(call layout_command,$*,flow/floorplan.tcl,SS,1_floorplan) && $(call picture_command,$*,1_floorplan))

# Global placement, scan chains, repair at the slow corner, legal sites
place-%: floorplan-%
	$(call stage,place,$*,$(BUILD)/$*/1_floorplan.odb constraints/$*.func.sdc $(PLACE_SCRIPTS) $(wildcard flow/$*/*.tcl flow/$*/margin*.sdc),\
	  $(BUILD)/$*/2_place.odb,\
	  $(call layout_command,$*,flow/place.tcl,SS,2_place) && $(call layout_command,$*,flow/hold_check.tcl,FF,2_place) && $(call picture_command,$*,2_place))

# Abstract and timing views for the top from the routed level, one session a corner
views-%: finish-%
	$(call stage,views,$*,$(BUILD)/$*/6_final.odb $(BUILD)/$*/6_final.spef constraints/$*.func.sdc $(VIEW_SCRIPTS),\
	  $(BUILD)/$*/views/$*.lef $(BUILD)/$*/views/$*_slow.lib $(BUILD)/$*/views/$*_typical.lib $(BUILD)/$*/views/$*_fast.lib,\
	  $(call layout_command,$*,flow/abstract.tcl,SS,6_final) && $(call layout_command,$*,flow/abstract.tcl,TT,6_final) && \
	  $(call layout_command,$*,flow/abstract.tcl,FF,6_final))

# Top level
-include tools/top.mk

# Placement gates, which the placement stage sources last
PLACE_SCRIPTS += flow/gates.tcl

-include tools/checks.mk
-include tools/sim.mk

# Equivalence of the placed netlist with the RTL
equiv-%: place-%
	$(call stage,equiv,$*,$(BUILD)/$*/2_place.odb $(RTL_$*) tools/tools.mk,\
	  $(BUILD)/eq/$*/report.json,\
	  $(call equiv_command,$*,$(RTL_$*)))

# Back end: clock tree, global and detailed route, fill and the final files, GDS
BACK_COMMON := flow/corners.tcl tools/tools.mk tools/layout_hook.tcl flow/margin.tcl
CTS_SCRIPTS := $(BACK_COMMON) flow/clock_report.tcl flow/cts.tcl flow/spare_clocks.tcl
GROUTE_SCRIPTS := $(BACK_COMMON) flow/global_route.tcl flow/input_hold.tcl
ROUTE_SCRIPTS := $(BACK_COMMON) flow/route.tcl flow/input_hold.tcl
FINISH_SCRIPTS := $(BACK_COMMON) flow/clock_report.tcl flow/finish.tcl
GDS_SCRIPTS := tools/tools.mk flow/gds.py flow/picture.tcl

# Clock tree, then setup and hold repair at both corners
cts-%: place-%
	$(call stage,cts,$*,$(BUILD)/$*/2_place.odb constraints/$*.func.sdc $(CTS_SCRIPTS) flow/$*/settings.tcl $(wildcard flow/$*/margin*.sdc),\
	  $(BUILD)/$*/3_cts.odb $(BUILD)/$*/3_cts.def,\
	  $(call layout_command,$*,flow/cts.tcl,SS,3_cts))

# Global route, repair on the routes, antennas
groute-%: cts-%
	$(call stage,groute,$*,$(BUILD)/$*/3_cts.odb constraints/$*.func.sdc $(GROUTE_SCRIPTS) flow/$*/settings.tcl $(wildcard flow/$*/margin*.sdc),\
	  $(BUILD)/$*/4_groute.odb $(BUILD)/$*/4_groute.def,\
	  $(call layout_command,$*,flow/global_route.tcl,SS,4_groute))

# Detailed route
route-%: groute-%
	$(call stage,route,$*,$(BUILD)/$*/4_groute.odb constraints/$*.func.sdc $(ROUTE_SCRIPTS) flow/$*/settings.tcl $(wildcard flow/$*/margin*.sdc),\
	  $(BUILD)/$*/5_route.odb $(BUILD)/$*/5_route.def,\
	  $(call layout_command,$*,flow/route.tcl,SS,5_route))

# Fill, final checks and files, extracted timing at both corners
finish-%: route-%
	$(call stage,finish,$*,$(BUILD)/$*/5_route.odb constraints/$*.func.sdc $(FINISH_SCRIPTS),\
	  $(BUILD)/$*/6_final.odb $(BUILD)/$*/6_final.def $(BUILD)/$*/6_final.v $(BUILD)/$*/6_final.spef,\
	  $(call layout_command,$*,flow/finish.tcl,SS,6_final))

# GDS of the routed level and its picture
gds-%: finish-%
	$(call stage,gds,$*,$(BUILD)/$*/6_final.def $(GDS_SCRIPTS),\
	  $(BUILD)/$*/6_final.gds $(BUILD)/$*/6_final.png,\
	  $(call gds_command,$*,$(BUILD)/$*/6_final.def,$(BUILD)/$*/6_final.gds) && $(call picture_command,$*,6_final))

# Worst paths by class of a saved stage, on the sign-off constraints alone
STAGE ?= 4_groute
path-classes-%:
	$(call layout_command,$*,flow/path_classes_report.tcl,SS,$(STAGE))

# Checks of every landing, with one closing count
.PHONY: ci
ci:
	@rm -rf $(CI_DIR)/logs $(CI_DIR)/results
	@echo "ci: $(words $(CI_STEPS)) steps, $(CI_JOBS) at a time, function checks $(CI_CHECKS)"
	-@$(MAKE) --no-print-directory -k -j $(CI_JOBS) $(addprefix ci-step-,$(CI_STEPS))
	@$(ci_summary)

# Both revisions of every level from a clean build to GDS, then the whole sign-off of each
# level and revision and the project's own checks. Outside CI.
SIGNOFF_LEVELS := hhd_slice hhd_rollup hhd_top
ECO_LEVELS := hhd_slice hhd_top
METAL_LEVELS := hhd_slice hhd_top

# Configurations of both grades: LEVEL at 840 ps, LEVEL_1250 at 800 ps, on the same layouts
SIGNOFF_CONFIGS := $(SIGNOFF_LEVELS) $(addsuffix _1250,$(SIGNOFF_LEVELS))
ECO_CONFIGS := $(ECO_LEVELS) $(addsuffix _1250,$(ECO_LEVELS))
METAL_CONFIGS := $(METAL_LEVELS) $(addsuffix _1250,$(METAL_LEVELS))
PROJECT_CHECKS := fourstate scan-shift-all flat-timing-840 flat-timing-800 check-targets-840 check-targets-800 \
  check-floorplan grade-configs-check \
  equiv-eco-hhd_slice scan-shift-eco-hhd_slice frozen-eco-hhd_slice \
  equiv-metal-hhd_slice scan-shift-metal-hhd_slice frozen-metal-hhd_slice mutant-proofs

.PHONY: signoff signoff-base signoff-eco clean-levels scan-shift-all check-floorplan \
  $(addprefix signoff-,$(SIGNOFF_CONFIGS)) $(addprefix signoff-eco-,$(ECO_CONFIGS)) $(addprefix signoff-metal-,$(METAL_CONFIGS))

clean-levels:
	rm -rf $(addprefix $(BUILD)/,$(SIGNOFF_LEVELS) eco metal)

signoff: clean-levels
	$(MAKE) --no-print-directory gds-hhd_slice gds-hhd_rollup views-hhd_slice views-hhd_rollup
	$(MAKE) --no-print-directory gds-hhd_top
	$(MAKE) --no-print-directory eco-tb eco-hhd_slice eco-gds-hhd_top
	$(MAKE) --no-print-directory metal-hhd_slice metal-gds-hhd_top
	@status=0; \
	for level in $(SIGNOFF_CONFIGS); do \
	  $(MAKE) --no-print-directory signoff-$$level || status=1; \
	done; \
	for level in $(ECO_CONFIGS); do \
	  $(MAKE) --no-print-directory signoff-eco-$$level || status=1; \
	done; \
	for level in $(METAL_CONFIGS); do \
	  $(MAKE) --no-print-directory signoff-metal-$$level || status=1; \
	done; \
	for check in $(PROJECT_CHECKS); do \
	  echo "signoff: $$check"; $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# Static patterns, since make applies no implicit rule to a phony target.
# SIGNOFF_ARGS=--record renews runs/signoff.csv.
$(addprefix signoff-,$(SIGNOFF_CONFIGS)): signoff-%:
	signoff run signoff/$*.toml $(SIGNOFF_ARGS)

$(addprefix signoff-eco-,$(ECO_CONFIGS)): signoff-eco-%:
	signoff run signoff/$*.toml -D variant=eco $(SIGNOFF_ARGS)

$(addprefix signoff-metal-,$(METAL_CONFIGS)): signoff-metal-%:
	signoff run signoff/$*.toml -D variant=metal $(SIGNOFF_ARGS)

# The release bars on each level and revision, after a make signoff whose figures were
# recorded. A release run compares with the record and cannot write it.
.PHONY: signoff-release
signoff-release:
	@status=0; \
	for level in $(SIGNOFF_CONFIGS); do \
	  signoff run signoff/$$level.toml --release --out $(BUILD)/signoff/release-$$level || status=1; \
	done; \
	for level in $(ECO_CONFIGS); do \
	  signoff run signoff/$$level.toml -D variant=eco --release --out $(BUILD)/signoff/release-$$level-eco || status=1; \
	done; \
	for level in $(METAL_CONFIGS); do \
	  signoff run signoff/$$level.toml -D variant=metal --release --out $(BUILD)/signoff/release-$$level-metal || status=1; \
	done; \
	exit $$status

scan-shift-all:
	@status=0; \
	for level in $(SIGNOFF_LEVELS); do $(MAKE) --no-print-directory scan-shift LEVEL=$$level || status=1; done; \
	exit $$status

# 1,250 MHz configurations and design descriptions, written from their 1,190.5 MHz twins
.PHONY: grade-configs grade-configs-check
grade-configs:
	$(PYTHON3) scripts/grade_configs.py

grade-configs-check:
	$(PYTHON3) scripts/grade_configs.py --check

check-floorplan:
	@status=0; \
	$(PYTHON3) scripts/check_floorplan.py hhd_slice $(BUILD)/hhd_slice/2_place.def || status=1; \
	$(PYTHON3) scripts/check_floorplan.py hhd_rollup $(BUILD)/hhd_rollup/2_place.def || status=1; \
	$(PYTHON3) scripts/check_floorplan.py hhd_top $(BUILD)/hhd_top/2_place.def --routed $(BUILD)/hhd_top/7_eco.def \
	  --lef $(BUILD)/hhd_slice/views/hhd_slice.lef --lef $(BUILD)/hhd_rollup/views/hhd_rollup.lef || status=1; \
	$(PYTHON3) scripts/check_floorplan.py hhd_top $(BUILD)/hhd_top/2_place.def --routed $(BUILD)/eco/hhd_top/8_eco.def \
	  --lef $(BUILD)/eco/hhd_slice/views/hhd_slice.lef --lef $(BUILD)/hhd_rollup/views/hhd_rollup.lef || status=1; \
	$(PYTHON3) scripts/check_floorplan.py hhd_slice $(BUILD)/metal/hhd_slice/8_metal.def || status=1; \
	$(PYTHON3) scripts/check_floorplan.py hhd_top $(BUILD)/hhd_top/2_place.def --routed $(BUILD)/metal/hhd_top/8_metal.def \
	  --lef $(BUILD)/metal/hhd_slice/views/hhd_slice.lef --lef $(BUILD)/hhd_rollup/views/hhd_rollup.lef || status=1; \
	exit $$status

# Pictures of the routed levels for the documents, scaled down with ImageMagick
.PHONY: doc-images run-images
# Pictures of one run's routed top and metal slice beside the release's: make run-images RUN=r15
run-images:
	@test -n "$(RUN)" || { echo "run-images: set RUN"; exit 1; }
	@mkdir -p doc/images
	convert $(BUILD)/hhd_top/7_eco.png -resize 1000x doc/images/$(RUN)_hhd_top.png
	convert $(BUILD)/metal/hhd_slice/8_metal.png -resize 800x doc/images/$(RUN)_hhd_slice_metal.png

doc-images:
	@mkdir -p doc/images
	convert $(BUILD)/hhd_top/7_eco.png -resize 1000x doc/images/hhd_top.png
	convert $(BUILD)/hhd_slice/6_final.png -resize 800x doc/images/hhd_slice.png
	convert $(BUILD)/hhd_rollup/6_final.png -resize 400x doc/images/hhd_rollup.png
	convert $(BUILD)/eco/hhd_slice/8_eco.png -resize 800x doc/images/hhd_slice_eco.png
	convert $(BUILD)/metal/hhd_slice/8_metal.png -resize 800x doc/images/hhd_slice_metal.png
	QT_QPA_PLATFORM=offscreen LEVEL=hhd_slice STAGE=6_final $(PICTURE_TOOL) -no_splash -exit flow/spare_picture.tcl
	convert $(BUILD)/hhd_slice/6_final_spares.png -resize 800x doc/images/hhd_slice_spares.png

# Pin tables of the routed levels for the documents
PIN_TABLE_DEFS := hhd_slice:$(BUILD)/hhd_slice/6_final.def hhd_rollup:$(BUILD)/hhd_rollup/6_final.def \
  hhd_top:$(BUILD)/hhd_top/7_eco.def
.PHONY: pin-tables
pin-tables:
	@for entry in $(PIN_TABLE_DEFS); do \
	  level=$${entry%%:*}; def=$${entry#*:}; \
	  $(PYTHON3) scripts/pin_order.py $$def doc/pins_$$level.rst || exit 1; \
	done

# Spare cell tables of the routed levels for the documents, each checked against its placement
SPARE_TABLE_DEFS := hhd_slice:$(BUILD)/hhd_slice/6_final.def hhd_rollup:$(BUILD)/hhd_rollup/6_final.def \
  hhd_top:$(BUILD)/hhd_top/7_eco.def
SPARE_TABLE_LEFS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
.PHONY: spare-tables
spare-tables:
	@for entry in $(SPARE_TABLE_DEFS); do \
	  level=$${entry%%:*}; def=$${entry#*:}; \
	  $(PYTHON3) scripts/spare_table.py $$level $$def doc/spares_$$level.rst --placed $(BUILD)/$$level/2_place.def \
	    $(foreach lef,$(SPARE_TABLE_LEFS),--lef $(lef)) || exit 1; \
	done

# Memory clock gates held open in a routed DEF (tests/faults): the edit's own test on the slice,
# and the power goal's demonstration for one level and configuration in a clone of this commit,
# e.g. make held-open-power LEVEL=hhd_slice CONFIG=hhd_slice_1250 SOURCE_BUILD=/path/to/build
HELD_OPEN_DEF ?= $(BUILD)/hhd_slice/6_final.def
.PHONY: test-held-open held-open-power
test-held-open:
	$(PYTHON3) tests/faults/test_hold_gates_open.py $(HELD_OPEN_DEF)

held-open-power:
	@test -n "$(LEVEL)" -a -n "$(CONFIG)" || { echo "held-open-power: give LEVEL and CONFIG"; exit 1; }
	THREADS=$(THREADS) $(if $(SOURCE_BUILD),SOURCE_BUILD=$(SOURCE_BUILD)) bash tests/faults/held_open_power.sh $(LEVEL) $(CONFIG) $(VARIANT)

# Hand-off folders of each revision
include flow/handoff.mk

# ECO revision RTL
include eco/eco.mk
include tests/proofs/proofs.mk
