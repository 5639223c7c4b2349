# porthcawl-hhd build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

include tools/tools.mk

LEVELS := hhd_slice hhd_rollup
BUILD := build

# RTL of each partition, the package first
RTL_PACKAGE := rtl/hhd_pkg.sv
RTL_hhd_slice ?= $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(wildcard rtl/hhd_slice*.sv rtl/hhd_way_ram.sv rtl/hhd_clock_gate.sv))
RTL_hhd_rollup ?= $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(wildcard rtl/hhd_rollup*.sv rtl/hhd_sp_ram.sv rtl/hhd_clock_gate.sv))

# Stage scripts common to the levels
FLOW_COMMON := flow/platform.tcl tools/tools.mk
FLOOR_SCRIPTS := $(FLOW_COMMON) flow/floorplan.tcl flow/interface.tcl flow/pdn.tcl flow/scan_swap.tcl
PLACE_SCRIPTS := $(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl flow/hold_check.tcl flow/picture.tcl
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
	@echo "make synth-LEVEL | floorplan-LEVEL | place-LEVEL | views-LEVEL, LEVEL one of $(LEVELS)"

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
	$(call stage,place,$*,$(BUILD)/$*/1_floorplan.odb constraints/$*.func.sdc $(PLACE_SCRIPTS) $(wildcard flow/$*/*.tcl),\
	  $(BUILD)/$*/2_place.odb,\
	  $(call layout_command,$*,flow/place.tcl,SS,2_place) && $(call layout_command,$*,flow/hold_check.tcl,FF,2_place) && $(call picture_command,$*,2_place))

# Abstract and timing views for the top, one session a corner
views-%: place-%
	$(call stage,views,$*,$(BUILD)/$*/2_place.odb constraints/$*.func.sdc $(VIEW_SCRIPTS),\
	  $(BUILD)/$*/views/$*.lef $(BUILD)/$*/views/$*_slow.lib $(BUILD)/$*/views/$*_fast.lib,\
	  $(call layout_command,$*,flow/abstract.tcl,SS,2_place) && $(call layout_command,$*,flow/abstract.tcl,FF,2_place))

# Top level
-include tools/top.mk
