# Tool commands of the ECO stage

# Settings of the layout tool that the ECO stage sources
export ECO_LAYOUT_HOOK ?= $(if $(filter laypnr,$(notdir $(LAYOUT_TOOL))),tools/eco_layout_hook.tcl)

# Register-by-register proof of two netlists, for the ECO's cone matching:
# $(ECO_PROOF) --top TOP [--const NAME=VALUE].. GOLDEN CANDIDATE FOLDER
ECO_PROOF = python3 tools/eco_proof.py --tool $(EQ_TOOL) --threads $(THREADS) --budget $(EQ_BUDGET_S) \
  $(foreach lib,$(call eq_libs,hhd_slice),--lib $(lib))

# Equivalence of a routed ECO database with the patched RTL, set up as equiv_command does for the
# base, with the netlist's cells renamed first where a NAMES file (old and new name a line) is given:
# $(call eco_equiv_command,LEVEL,DATABASE,RTL_FILES,FOLDER[,NAMES])
eco_equiv_command = folder=$$(realpath -m $(4)) && rm -rf $$folder && mkdir -p $$folder/in && \
  echo "equiv-eco-$(1): reference from the patched RTL" && \
  $(SYNTH_TOOL) ref --top $(1) $(foreach lib,$(call eq_libs,$(1)),--lib $(lib)) --remove-port scan_out \
    --findings $$folder/in/ref.findings -o $$folder/in/ref.v $(3) && \
  echo "equiv-eco-$(1): netlist from $(2)" && \
  printf "%s\n" "read_db $(2)" \
    "foreach port [[ord::get_db_block] getBTerms] {" \
    "  if {[string match scan_out* [\$$port getName]]} { odb::dbBTerm_destroy \$$port }" \
    "}" \
    "write_verilog -remove_cells {$(EQ_PHYSICAL_CELLS) FILLER*} $$folder/in/$(1).v" > $$folder/netlist.tcl && \
  $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit $$folder/netlist.tcl && \
  $(if $(5),python3 scripts/rename_cells.py $(5) $$folder/in/$(1).v &&) \
  printf "%s\n" "input_paths:" "  - [in/ref.v, in/ref.v.boxes]" "  - [in/$(1).v, in/ref.v.boxes]" \
    "verilog_design1_top: $(1)" "verilog_design2_top: $(1)" \
    "liberty_files: [$(subst $(eq_space),$(eq_comma) ,$(strip $(call eq_libs,$(1))))]" \
    "mode: replace" "golden_x: free" "coarse_cells: true" "clock: [clk]" "constants: {scan_en: 0}" \
    "threads: $(THREADS)" "budget_wall_s: $(EQ_BUDGET_S)" "report_json: report.json" "log_file: eqcheck.log" \
    > $$folder/job.yaml && \
  echo "equiv-eco-$(1): proof in $$folder, at most $(EQ_BUDGET_S) s" && \
  cd $$folder && timeout $$(( $(EQ_BUDGET_S) + 60 )) $(EQ_TOOL) --config job.yaml
