# Simulation: four-state reset checks and scan shift
#
# Poppy runs every bench here, in four states from X with -nospecify. Its Verilator lints stop a
# run on a port width mismatch, which it would otherwise pass silently, as between the top's
# netlist and partition netlists of an older revision. Netlists are written from the latest placed
# or later database of a level by the layout tool.

SIMULATOR ?= poppy
SIM_THREADS ?= 2
SIM_BUILD := $(BUILD)/sims
SIM_OPTIONS := --threads $(SIM_THREADS) --build-threads $(THREADS) -nospecify --verilator-lints
tool_versions += ; $(SIMULATOR) --version

# Cell models of the kit. They cover RVT only, so each netlist gets a simulation copy with its
# LVT and SLVT cells named as their RVT twins, which have the same function.
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_TT_*.v)) $(CELL_MODEL_DIR)/empty.v
MACRO_MODELS := rtl/macros/fakeregfile_128x64.sv rtl/macros/fakeram_256x64.sv

# RTL of the whole design, the package first, with the kit's clock gate model
FOURSTATE_RTL := $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(wildcard rtl/*.sv)) $(MACRO_MODELS) $(CELL_MODELS)

# Latest layout stage from placement on, whose chains are stitched: $(call sim_stage,LEVEL)
sim_stage = $(basename $(notdir $(lastword $(sort $(wildcard $(BUILD)/$(1)/[2-9]_[a-z]*.odb)))))

# Simulation netlists of a level, the partitions' first for the top: $(call sim_netlists,LEVEL)
sim_partitions = $(if $(filter hhd_top,$(1)),hhd_slice hhd_rollup)
sim_netlist = $(if $(call sim_stage,$(1)),$(SIM_BUILD)/$(1)/$(call sim_stage,$(1)).sim.v,$(SIM_BUILD)/$(1)/no-placed-layout)
sim_netlists = $(foreach level,$(call sim_partitions,$(1)) $(1),$(call sim_netlist,$(level)))

# The top's four-state run takes the partitions' RTL in place of their netlists with
# SIM_PARTITIONS=rtl, for the time when their layouts lag behind the top's
SIM_PARTITIONS ?= netlist
PARTITION_RTL := $(sort $(filter-out $(RTL_PACKAGE),$(RTL_hhd_slice) $(RTL_hhd_rollup)))
partition_rtl = $(if $(and $(call sim_partitions,$(1)),$(filter rtl,$(SIM_PARTITIONS))),$(PARTITION_RTL))
fourstate_netlists = $(if $(call partition_rtl,$(1)),$(call sim_netlist,$(1)),$(call sim_netlists,$(1)))

# Run a bench and demand its pass line: $(call sim_run,FILE_LIST,TOP,LOG,PASS_LINE)
define sim_run
	@echo "$(2): simulating, log in $(3)"
	@start=$$(date +%s); \
	$(SIMULATOR) sim $(SIM_OPTIONS) -f $(1) --top $(2) 2>&1 | tee $(3) || { echo "$(2): FAIL, simulator exit status $$?"; exit 1; }; \
	grep -q '^$(4)' $(3) || { echo "$(2): FAIL, no '$(4)' line in $(3)"; exit 1; }; \
	echo "$(2): done in $$(( $$(date +%s) - start )) s"
endef

# Chain count of each level in the package
SCAN_CHAINS_hhd_slice := SLICE_CHAINS
SCAN_CHAINS_hhd_rollup := ROLLUP_CHAINS
SCAN_CHAINS_hhd_top := SCAN_CHAINS

.PHONY: fourstate fourstate-netlist scan-shift sim-level

# Netlist of a stored layout, and its copy for simulation
$(SIM_BUILD)/%.v: $(BUILD)/%.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	@echo "netlist: writing $@ from $<"
	@NETLIST_DB=$< NETLIST_FILE=$@ $(LAYOUT_TOOL) -threads 1 -no_splash -exit scripts/write_netlist.tcl \
	  > $(@:.v=.log) 2>&1 || { cat $(@:.v=.log); echo "netlist: FAIL, see $(@:.v=.log)"; exit 1; }
	@grep -q '^module ' $@ || { echo "netlist: FAIL, $@ holds no module"; exit 1; }

$(SIM_BUILD)/%.sim.v: $(SIM_BUILD)/%.v
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $< > $@

.PRECIOUS: $(SIM_BUILD)/%.v $(SIM_BUILD)/%.sim.v

$(SIM_BUILD)/%/no-placed-layout:
	@echo "sims: FAIL, no placed layout of $* in $(BUILD)/$*"
	@exit 1

sim-level:
	@test -n "$(LEVEL)" || { echo "sims: FAIL, set LEVEL to hhd_slice, hhd_rollup or hhd_top"; exit 1; }
	@test -f tests/fourstate/$(LEVEL)_fourstate_tb.sv || { echo "sims: FAIL, no bench for LEVEL=$(LEVEL)"; exit 1; }

# Four-state reset check of the RTL, of the top unless LEVEL names a partition
fourstate: LEVEL ?= hhd_top
fourstate: sim-level
	@mkdir -p $(SIM_BUILD)/fourstate
	@printf '%s\n' $(FOURSTATE_RTL) tests/fourstate/$(LEVEL)_fourstate_tb.sv > $(SIM_BUILD)/fourstate/$(LEVEL)_rtl.f
	$(call sim_run,$(SIM_BUILD)/fourstate/$(LEVEL)_rtl.f,$(LEVEL)_fourstate_tb,$(SIM_BUILD)/fourstate/$(LEVEL)_rtl.log,FOURSTATE PASS)

# Four-state reset check of a level's netlist: make fourstate-netlist LEVEL=hhd_slice
fourstate-netlist: sim-level
	@$(MAKE) --no-print-directory $(call fourstate_netlists,$(LEVEL))
	@mkdir -p $(SIM_BUILD)/fourstate
	@printf '%s\n' $(RTL_PACKAGE) $(MACRO_MODELS) $(CELL_MODELS) $(call partition_rtl,$(LEVEL)) \
	  $(call fourstate_netlists,$(LEVEL)) tests/fourstate/$(LEVEL)_fourstate_tb.sv > $(SIM_BUILD)/fourstate/$(LEVEL).f
	@echo "fourstate-netlist: $(LEVEL) from $(call fourstate_netlists,$(LEVEL))$(if $(call partition_rtl,$(LEVEL)), with the partitions' RTL)"
	$(call sim_run,$(SIM_BUILD)/fourstate/$(LEVEL).f,$(LEVEL)_fourstate_tb,$(SIM_BUILD)/fourstate/$(LEVEL).log,FOURSTATE PASS)

# Shift through every chain of a level's netlist: make scan-shift LEVEL=hhd_slice
scan-shift: sim-level
	@$(MAKE) --no-print-directory $(call sim_netlists,$(LEVEL))
	@mkdir -p $(SIM_BUILD)/scan/$(LEVEL)
	@status=0; python3 scripts/scan_bench.py --top $(LEVEL) --out $(SIM_BUILD)/scan/$(LEVEL) \
	  --package $(RTL_PACKAGE) --chains $(SCAN_CHAINS_$(LEVEL)) \
	  $(foreach netlist,$(call sim_netlists,$(LEVEL)),--netlist $(netlist:.sim.v=.v)) || status=$$?; \
	echo $$status > $(SIM_BUILD)/scan/$(LEVEL)/trace.status; test $$status = 0 -o $$status = 2
	@printf '%s\n' -I$(SIM_BUILD)/scan/$(LEVEL) $(MACRO_MODELS) $(CELL_MODELS) $(call sim_netlists,$(LEVEL)) \
	  tests/scan/scan_shift_tb.sv > $(SIM_BUILD)/scan/$(LEVEL).f
	$(call sim_run,$(SIM_BUILD)/scan/$(LEVEL).f,scan_shift_tb,$(SIM_BUILD)/scan/$(LEVEL).log,SCAN PASS)
	@test "$$(cat $(SIM_BUILD)/scan/$(LEVEL)/trace.status)" = 0 || { echo "scan-shift: FAIL, the chains of $(LEVEL) break a rule, see the trace above"; exit 1; }
