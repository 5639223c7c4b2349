# ECO layout of the level slice

include tools/eco.mk

ECO_SLICE := $(ECO_BUILD)/hhd_slice
ECO_SLICE_BASE := $(BUILD)/hhd_slice
ECO_PLATFORM = $(FLOW_HOME)/platforms/asap7
ECO_LEFS = $(foreach vt,R L SL,$(ECO_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ECO_PLATFORM)/lef/fakeregfile_128x64.lef
ECO_VIEWS := $(addprefix $(ECO_SLICE)/views/hhd_slice,.lef _slow.lib _typical.lib _fast.lib)

.PHONY: eco-hhd_slice eco-synth-hhd_slice eco-cones-hhd_slice eco-layout-hhd_slice eco-gds-hhd_slice \
  eco-views-hhd_slice equiv-eco-hhd_slice scan-shift-eco-hhd_slice

eco-hhd_slice: eco-gds-hhd_slice eco-views-hhd_slice

# Synthesis of the patched RTL with the base revision's script and settings
eco-synth-hhd_slice: eco-rtl
	$(call stage,synth,eco/hhd_slice,$(RTL_ECO_hhd_slice) constraints/hhd_slice.func.sdc tools/synth.tcl tools/tools.mk,\
	  $(ECO_SLICE)/synth/synth.v,\
	  $(call synth_command,hhd_slice,$(ECO_SLICE)/synth,constraints/hhd_slice.func.sdc,$(ECO_SLICE)/synth/cellcount.txt,$(RTL_ECO_hhd_slice)))

# Changed registers, by a proof of the base netlist against the new one, and the cells and
# connections that bring their cones into the layout
eco-cones-hhd_slice: eco-synth-hhd_slice
	$(call stage,cones,eco/hhd_slice,$(ECO_SLICE_BASE)/synth/synth.v $(ECO_SLICE)/synth/synth.v $(ECO_SLICE_BASE)/6_final.v \
	  scripts/eco_cones.py scripts/scan_bench.py tools/eco_proof.py tools/eco.mk,\
	  $(ECO_SLICE)/cones/changed_registers.txt $(ECO_SLICE)/cones/eco_patch.txt,\
	  python3 scripts/eco_cones.py --base $(ECO_SLICE_BASE)/synth/synth.v --eco $(ECO_SLICE)/synth/synth.v \
	    --layout $(ECO_SLICE_BASE)/6_final.v $(foreach lef,$(ECO_LEFS),--lef $(lef)) \
	    $(foreach lib,$(EQ_CELL_LIBS),--liberty $(lib)) --prove "$(ECO_PROOF)" --hold scan_en=0 \
	    --out $(ECO_SLICE)/cones)

# The patch on a copy of the routed base database, placed, repaired, routed and filled
eco-layout-hhd_slice: eco-cones-hhd_slice
	$(call stage,layout,eco/hhd_slice,$(ECO_SLICE_BASE)/6_final.odb $(ECO_SLICE_BASE)/6_final.spef \
	  $(ECO_SLICE)/cones/eco_patch.txt constraints/hhd_slice.func.sdc flow/eco/slice_eco.tcl $(BACK_COMMON) \
	  tools/eco_layout_hook.tcl flow/hhd_slice/settings.tcl,\
	  $(addprefix $(ECO_SLICE)/8_eco,.odb .def .v .spef .eco.rpt),\
	  ECO_DIR=$(ECO_SLICE) ECO_PATCH=$(ECO_SLICE)/cones/eco_patch.txt \
	    $(call layout_command,hhd_slice,flow/eco/slice_eco.tcl,SS,8_eco))

# GDS and its picture. The picture script reads a stage of build/LEVEL, so the stage name
# climbs out of it to the ECO folder.
eco-gds-hhd_slice: eco-layout-hhd_slice
	$(call stage,gds,eco/hhd_slice,$(ECO_SLICE)/8_eco.def $(GDS_SCRIPTS),\
	  $(ECO_SLICE)/8_eco.gds $(ECO_SLICE)/8_eco.png,\
	  $(call gds_command,hhd_slice,$(ECO_SLICE)/8_eco.def,$(ECO_SLICE)/8_eco.gds) && \
	  $(call picture_command,hhd_slice,../eco/hhd_slice/8_eco))

# Abstract and timing views, one session a corner
eco-views-hhd_slice: eco-layout-hhd_slice
	$(call stage,views,eco/hhd_slice,$(ECO_SLICE)/8_eco.odb $(ECO_SLICE)/8_eco.spef constraints/hhd_slice.func.sdc \
	  $(VIEW_SCRIPTS),\
	  $(ECO_VIEWS),\
	  $(foreach corner,SS TT FF,VIEWS_DB=$(ECO_SLICE)/8_eco.odb VIEWS_SPEF=$(ECO_SLICE)/8_eco.spef \
	    VIEWS_DIR=$(ECO_SLICE)/views $(call layout_command,hhd_slice,flow/abstract.tcl,$(corner),8_eco) &&) true)

# Equivalence of the ECO database with the patched RTL, scan held off
equiv-eco-hhd_slice: eco-layout-hhd_slice
	$(call stage,equiv,eco/hhd_slice,$(ECO_SLICE)/8_eco.odb $(RTL_ECO_hhd_slice) tools/tools.mk tools/eco.mk,\
	  $(ECO_SLICE)/eq/report.json,\
	  $(call eco_equiv_command,hhd_slice,$(ECO_SLICE)/8_eco.odb,$(RTL_ECO_hhd_slice),$(ECO_SLICE)/eq))

# Scan shift through the ECO netlist. The level's own target runs in a simulation folder of its
# own, with its netlist list set to the ECO database's netlist.
ECO_SIM_BUILD := $(SIM_BUILD)/eco
scan-shift-eco-hhd_slice: eco-layout-hhd_slice
	$(MAKE) --no-print-directory scan-shift LEVEL=hhd_slice SIM_BUILD=$(ECO_SIM_BUILD) \
	  'sim_netlists=$(ECO_SIM_BUILD)/eco/hhd_slice/8_eco.sim.v'

# Macros and power grid of the ECO layout against the routed base layout, which the sign-off's
# frozen keys cannot hold while standard cells move; each run also spoils two copies (a macro
# moved, a strap removed) and expects the check to fail on both
.PHONY: frozen-eco-hhd_slice
frozen-eco-hhd_slice:
	python3 scripts/check_frozen_eco.py $(ECO_SLICE_BASE)/6_final.def $(ECO_SLICE)/8_eco.def --bad macro --bad strap
