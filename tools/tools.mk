# Synthesis and layout tools
#
# The stage scripts in flow/ keep to OpenROAD's commands, so any of them also runs in openroad
# by setting LAYOUT_TOOL.

THREADS ?= 4
SYNTH_TOOL ?= gatesyn
LAYOUT_TOOL ?= laypnr
PICTURE_TOOL ?= openroad

# Synthesis, then a second build with the units kept apart that only counts their cells:
# $(call synth_command,LEVEL,OUTPUT_DIR,SDC,COUNT_FILE,RTL_FILES)
synth_command = CLK_PERIOD_PS=$(SYNTH_PERIOD_PS) THREADS=$(THREADS) $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(3) $(4) $(5) && \
  CLK_PERIOD_PS=$(SYNTH_PERIOD_PS) BY_UNIT=1 THREADS=$(THREADS) $(SYNTH_TOOL) tools/synth.tcl $(1) $(2)/units $(3) $(4) $(5)

# Layout stage: $(call layout_command,LEVEL,SCRIPT,CORNER,STAGE)
layout_command = CLK_PERIOD_PS=$(CLK_PERIOD_PS) LEVEL=$(1) CORNER=$(3) STAGE=$(4) $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit $(2)

# Picture: $(call picture_command,LEVEL,STAGE)
picture_command = QT_QPA_PLATFORM=offscreen LEVEL=$(1) STAGE=$(2) $(PICTURE_TOOL) -no_splash -exit flow/picture.tcl

# Versions, for the run records
tool_versions = $(SYNTH_TOOL) --version; $(LAYOUT_TOOL) --version; $(PICTURE_TOOL) -version

# Equivalence of the placed netlist with the RTL: $(call equiv_command,LEVEL,RTL_FILES)
#
# eqcheck refuses a path through a symbolic link and inputs in its working folder, so it runs in
# the resolved folder with its inputs one folder below. The chains exist only in the layout, so
# scan_en is held at 0 and the scan outputs are taken off the reference and off the netlist copy.
EQ_TOOL ?= eqcheck
EQ_BUDGET_S ?= 1200
EQ_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_CELL_LIBS = $(foreach vt,RVT LVT SLVT,\
  $(EQ_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(EQ_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(EQ_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(EQ_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(EQ_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
eq_libs = $(EQ_CELL_LIBS) $(EQ_LIB_DIR)/$(if $(filter hhd_slice,$(1)),fakeregfile_128x64,fakeram_256x64).lib
eq_comma := ,
eq_space := $(eq_comma:,=) $(eq_comma:,=)
EQ_PHYSICAL_CELLS := TAPCELL_ASAP7_75t_R

equiv_command = folder=$$(realpath -m $(BUILD)/eq/$(1)) && rm -rf $$folder && mkdir -p $$folder/in && \
  echo "equiv-$(1): reference from the RTL" && \
  $(SYNTH_TOOL) ref --top $(1) $(foreach lib,$(call eq_libs,$(1)),--lib $(lib)) --remove-port scan_out \
    --findings $$folder/in/ref.findings -o $$folder/in/ref.v $(2) && \
  echo "equiv-$(1): netlists from $(BUILD)/$(1)/2_place.odb" && \
  printf "%s\n" "read_db $(BUILD)/$(1)/2_place.odb" \
    "write_verilog -remove_cells {$(EQ_PHYSICAL_CELLS)} $(BUILD)/$(1)/2_place.v" \
    "foreach port [[ord::get_db_block] getBTerms] {" \
    "  if {[string match scan_out* [\$$port getName]]} { odb::dbBTerm_destroy \$$port }" \
    "}" \
    "write_verilog -remove_cells {$(EQ_PHYSICAL_CELLS)} $$folder/in/$(1).v" > $$folder/netlist.tcl && \
  $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit $$folder/netlist.tcl && \
  printf "%s\n" "input_paths:" "  - [in/ref.v, in/ref.v.boxes]" "  - [in/$(1).v, in/ref.v.boxes]" \
    "verilog_design1_top: $(1)" "verilog_design2_top: $(1)" \
    "liberty_files: [$(subst $(eq_space),$(eq_comma) ,$(strip $(call eq_libs,$(1))))]" \
    "mode: replace" "golden_x: free" "coarse_cells: true" "clock: [clk]" "constants: {scan_en: 0}" \
    "threads: $(THREADS)" "budget_wall_s: $(EQ_BUDGET_S)" "report_json: report.json" "log_file: eqcheck.log" \
    > $$folder/job.yaml && \
  echo "equiv-$(1): proof in $$folder, at most $(EQ_BUDGET_S) s" && \
  cd $$folder && timeout $$(( $(EQ_BUDGET_S) + 60 )) $(EQ_TOOL) --config job.yaml
tool_versions += ; $(EQ_TOOL) --version

# GDS merge with KLayout's Python: $(call gds_command,LEVEL,DEF,GDS)
GDS_PYTHON ?= $(PYTHON_EXE)
gds_command = $(GDS_PYTHON) flow/gds.py $(1) $(2) $(3)

# Checks of every landing
#
# Independent steps run side by side, each printing its output in one block when it ends. A step
# that fails does not stop the others, and the summary at the end fails if any step failed.
CI_CHECKS ?= lock,design,bench,coverage,mutants
CI_JOBS ?= 4
CI_DIR = $(BUILD)/ci
CI_TOP_LAYOUT ?= $(BUILD)/hhd_top/2_place.def
CI_STEPS ?= flow-hhd_slice flow-hhd_rollup \
  function-hhd_top function-hhd_slice function-hhd_rollup function-eco function-1250 model \
  equiv-hhd_slice early-hhd_slice floorplan-hhd_slice \
  equiv-hhd_rollup early-hhd_rollup floorplan-hhd_rollup \
  flow-hhd_top early-hhd_top floorplan-hhd_top

# Python of the project's own checks and the model's tests. CI names the interpreter that its
# packages were installed for, which need not be the first python3 on the search path.
PYTHON3 ?= python3

# Step commands
ci_function = signoff run signoff/$(1).toml --only $(CI_CHECKS) --out $(CI_DIR)/$(1)-function
ci_layout = test -f $(1) || { echo "ci: no layout $(1)"; exit 1; }
ci_early = $(call ci_layout,$(2)) && signoff run signoff/$(1).toml --early $(2) --out $(CI_DIR)/$(1)-early
ci_floorplan = $(call ci_layout,$(2)) && $(PYTHON3) scripts/check_floorplan.py $(1) $(2) $(3)
ci_model = $(PYTHON3) -m pytest -q -p no:cacheprovider model
ci_function-hhd_top = $(call ci_function,hhd_top)
ci_function-hhd_slice = $(call ci_function,hhd_slice)
ci_function-hhd_rollup = $(call ci_function,hhd_rollup)
ci_function-1250 = $(MAKE) --no-print-directory grade-configs-check && \
  for config in hhd_top_1250 hhd_slice_1250 hhd_rollup_1250; do \
    signoff run signoff/$$config.toml --only lock,design,bench --out $(CI_DIR)/$$config-function || exit 1; \
  done
ci_function-eco = $(MAKE) --no-print-directory eco-rtl eco-tb && \
  signoff run signoff/hhd_slice.toml -D variant=eco --only lock,design,bench --out $(CI_DIR)/hhd_slice-eco-function
ci_flow-hhd_slice = $(MAKE) --no-print-directory place-hhd_slice
ci_flow-hhd_rollup = $(MAKE) --no-print-directory place-hhd_rollup
ci_flow-hhd_top = $(MAKE) --no-print-directory -o place-hhd_slice -o place-hhd_rollup \
  views-hhd_slice views-hhd_rollup && $(MAKE) --no-print-directory place-hhd_top
ci_equiv-hhd_slice = $(MAKE) --no-print-directory -o place-hhd_slice equiv-hhd_slice
ci_equiv-hhd_rollup = $(MAKE) --no-print-directory -o place-hhd_rollup equiv-hhd_rollup
ci_early-hhd_slice = $(call ci_early,hhd_slice,$(BUILD)/hhd_slice/2_place.def)
ci_early-hhd_rollup = $(call ci_early,hhd_rollup,$(BUILD)/hhd_rollup/2_place.def)
ci_early-hhd_top = $(call ci_early,hhd_top,$(CI_TOP_LAYOUT))
ci_floorplan-hhd_slice = $(call ci_floorplan,hhd_slice,$(BUILD)/hhd_slice/2_place.def)
ci_floorplan-hhd_rollup = $(call ci_floorplan,hhd_rollup,$(BUILD)/hhd_rollup/2_place.def)
ci_floorplan-hhd_top = $(call ci_floorplan,hhd_top,$(CI_TOP_LAYOUT),\
  --lef $(BUILD)/hhd_slice/views/hhd_slice.lef --lef $(BUILD)/hhd_rollup/views/hhd_rollup.lef)

# Order of the steps that read a layout. The layout steps reuse the placement that CI made, even
# a failed one, so that each fault is reported once, by its own step.
ci-step-equiv-hhd_slice ci-step-early-hhd_slice ci-step-floorplan-hhd_slice: ci-step-flow-hhd_slice
ci-step-equiv-hhd_rollup ci-step-early-hhd_rollup ci-step-floorplan-hhd_rollup: ci-step-flow-hhd_rollup
ci-step-flow-hhd_top: ci-step-flow-hhd_slice ci-step-flow-hhd_rollup
ci-step-early-hhd_top ci-step-floorplan-hhd_top: ci-step-flow-hhd_top

# Run one step into its log, then print the log in one block. Steps run side by side, so a lock
# keeps two blocks from mixing.
ci-step-%:
	@mkdir -p $(CI_DIR)/logs $(CI_DIR)/results
	+@echo "ci: $* started at $$(date +%T)"; start=$$(date +%s); \
	if ( $(ci_$*) ) < /dev/null > $(CI_DIR)/logs/$*.log 2>&1; then result=passed; else result=failed; fi; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$$result $$seconds" > $(CI_DIR)/results/$*; \
	{ echo "ci: ==== $* ===="; cat $(CI_DIR)/logs/$*.log; echo "ci: $* $$result in $$seconds s"; } | \
	  flock $(CI_DIR)/results cat

# Print each step's result and the closing count, and fail if any step failed or left no result
ci_summary = passed=0; failed=0; \
  echo "ci: summary"; \
  for step in $(CI_STEPS); do \
    if [ -f $(CI_DIR)/results/$$step ]; then read result seconds < $(CI_DIR)/results/$$step; \
    else result="failed (no result)"; seconds=-; fi; \
    printf "ci:   %-24s %-20s %s s\n" $$step "$$result" $$seconds; \
    if [ "$$result" = passed ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
  done; \
  echo "$$passed passed, $$failed failed"; \
  [ $$failed = 0 ]

# Settings of the layout tool that the back-end stages source last
export LAYOUT_HOOK ?= $(if $(filter laypnr,$(notdir $(LAYOUT_TOOL))),tools/layout_hook.tcl)
