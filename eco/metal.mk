# Metal-only ECO revision of the level slice and the top

METAL_BUILD := $(BUILD)/metal
METAL_SLICE := $(METAL_BUILD)/hhd_slice
METAL_TOP := $(METAL_BUILD)/hhd_top
METAL_VIEWS := $(addprefix $(METAL_SLICE)/views/hhd_slice,.lef _slow.lib _typical.lib _fast.lib)

# Cells of the spare pool, which alone the patched RTL maps onto, at the threshold of the
# spares beside the rule's path, with the registers' flop and the clock gates that the RTL
# instantiates. The stage matches spares by function, so a gate may also take a grid spare.
METAL_CELLS := $(addsuffix _ASAP7_75t_SL,INVx1 INVx2 BUFx2 BUFx4 NAND2x1 NOR2x1 AND2x2 OR2x2 AOI21x1 OAI21x1 \
  AOI22x1 OAI22x1 XOR2x1 XNOR2x1 HB1xp67) DFFHQNx1_ASAP7_75t_R ICG* TIELO* TIEHI*

.PHONY: metal-hhd_slice metal-synth-hhd_slice metal-cones-hhd_slice metal-layout-hhd_slice metal-gds-hhd_slice \
  metal-views-hhd_slice equiv-metal-hhd_slice scan-shift-metal-hhd_slice frozen-metal-hhd_slice \
  metal-layout-hhd_top metal-gds-hhd_top

metal-hhd_slice: metal-gds-hhd_slice metal-views-hhd_slice

# Synthesis of the patched RTL onto the pool's cells
metal-synth-hhd_slice: eco-rtl
	$(call stage,synth,metal/hhd_slice,$(RTL_ECO_hhd_slice) constraints/hhd_slice.func.sdc tools/synth.tcl tools/tools.mk,\
	  $(METAL_SLICE)/synth/synth.v,\
	  export SYNTH_CELLS='$(METAL_CELLS)' && \
	  $(call synth_command,hhd_slice,$(METAL_SLICE)/synth,constraints/hhd_slice.func.sdc,$(METAL_SLICE)/synth/cellcount.txt,$(RTL_ECO_hhd_slice)))

# Changed registers and the pool-cell logic that brings their new cones into the routed base
metal-cones-hhd_slice: metal-synth-hhd_slice
	$(call stage,cones,metal/hhd_slice,$(ECO_SLICE_BASE)/synth/synth.v $(METAL_SLICE)/synth/synth.v $(ECO_SLICE_BASE)/6_final.v \
	  scripts/eco_cones.py scripts/scan_bench.py tools/eco_proof.py tools/eco.mk,\
	  $(METAL_SLICE)/cones/changed_registers.txt $(METAL_SLICE)/cones/eco_patch.txt,\
	  python3 scripts/eco_cones.py --base $(ECO_SLICE_BASE)/synth/synth.v --eco $(METAL_SLICE)/synth/synth.v \
	    --layout $(ECO_SLICE_BASE)/6_final.v $(foreach lef,$(ECO_LEFS),--lef $(lef)) \
	    $(foreach lib,$(EQ_CELL_LIBS),--liberty $(lib)) --prove "$(ECO_PROOF)" --hold scan_en=0 \
	    --out $(METAL_SLICE)/cones)

# The patch on the routed base database's spares, routed again on M2 to M6
metal-layout-hhd_slice: metal-cones-hhd_slice
	$(call stage,layout,metal/hhd_slice,$(ECO_SLICE_BASE)/6_final.odb $(ECO_SLICE_BASE)/6_final.spef \
	  $(METAL_SLICE)/cones/eco_patch.txt constraints/hhd_slice.func.sdc flow/eco/slice_metal.tcl $(BACK_COMMON) \
	  flow/hhd_slice/settings.tcl scripts/metal_layers.py scripts/def_shapes.py,\
	  $(addprefix $(METAL_SLICE)/8_metal,.odb .def .v .spef .eco.rpt .layers.rpt .registers.txt),\
	  ECO_DIR=$(METAL_SLICE) ECO_PATCH=$(METAL_SLICE)/cones/eco_patch.txt \
	    $(call layout_command,hhd_slice,flow/eco/slice_metal.tcl,SS,8_metal) && \
	  python3 scripts/metal_layers.py $(ECO_SLICE_BASE)/6_final.def $(METAL_SLICE)/8_metal.def \
	    --out $(METAL_SLICE)/8_metal.layers.rpt)

# GDS and its picture
metal-gds-hhd_slice: metal-layout-hhd_slice
	$(call stage,gds,metal/hhd_slice,$(METAL_SLICE)/8_metal.def $(GDS_SCRIPTS),\
	  $(METAL_SLICE)/8_metal.gds $(METAL_SLICE)/8_metal.png,\
	  $(call gds_command,hhd_slice,$(METAL_SLICE)/8_metal.def,$(METAL_SLICE)/8_metal.gds) && \
	  $(call picture_command,hhd_slice,../metal/hhd_slice/8_metal))

# Abstract and timing views, one session a corner
metal-views-hhd_slice: metal-layout-hhd_slice
	$(call stage,views,metal/hhd_slice,$(METAL_SLICE)/8_metal.odb $(METAL_SLICE)/8_metal.spef constraints/hhd_slice.func.sdc \
	  $(VIEW_SCRIPTS),\
	  $(METAL_VIEWS),\
	  $(foreach corner,SS TT FF,VIEWS_DB=$(METAL_SLICE)/8_metal.odb VIEWS_SPEF=$(METAL_SLICE)/8_metal.spef \
	    VIEWS_DIR=$(METAL_SLICE)/views $(call layout_command,hhd_slice,flow/abstract.tcl,$(corner),8_metal) &&) true)

# Equivalence of the metal database with the patched RTL, scan held off
equiv-metal-hhd_slice: metal-layout-hhd_slice
	$(call stage,equiv,metal/hhd_slice,$(METAL_SLICE)/8_metal.odb $(RTL_ECO_hhd_slice) tools/tools.mk tools/eco.mk scripts/rename_cells.py,\
	  $(METAL_SLICE)/eq/report.json,\
	  $(call eco_equiv_command,hhd_slice,$(METAL_SLICE)/8_metal.odb,$(RTL_ECO_hhd_slice),$(METAL_SLICE)/eq,\
	    $(METAL_SLICE)/8_metal.registers.txt))

# Scan shift through the metal netlist
METAL_SIM_BUILD := $(SIM_BUILD)/metal
scan-shift-metal-hhd_slice: metal-layout-hhd_slice
	$(MAKE) --no-print-directory scan-shift LEVEL=hhd_slice SIM_BUILD=$(METAL_SIM_BUILD) \
	  'sim_netlists=$(METAL_SIM_BUILD)/metal/hhd_slice/8_metal.sim.v'

# Macros and power grid against the routed base, with two spoiled copies that must fail
frozen-metal-hhd_slice:
	python3 scripts/check_frozen_eco.py $(ECO_SLICE_BASE)/6_final.def $(METAL_SLICE)/8_metal.def --bad macro --bad strap

# The top: the base revision's final layout read against the metal slices' abstract
METAL_SLICE_VIEWS_ENV = HHD_SLICE_LEF=$(METAL_SLICE)/views/hhd_slice.lef \
  HHD_SLICE_LIB_SLOW=$(METAL_SLICE)/views/hhd_slice_slow.lib \
  HHD_SLICE_LIB_TYPICAL=$(METAL_SLICE)/views/hhd_slice_typical.lib \
  HHD_SLICE_LIB_FAST=$(METAL_SLICE)/views/hhd_slice_fast.lib

metal-layout-hhd_top: metal-views-hhd_slice
	$(call stage,layout,metal/hhd_top,$(TOP_BUILD)/7_eco.def $(TOP_BUILD)/7_eco.spef $(METAL_VIEWS) \
	  flow/eco/top_eco.tcl flow/top/read.tcl $(FLOW_COMMON),\
	  $(addprefix $(METAL_TOP)/8_metal,.odb .def .v .spef),\
	  mkdir -p $(METAL_TOP) && ECO_TOP_BASE_DEF=$(TOP_BUILD)/7_eco.def ECO_TOP_DIR=$(METAL_TOP) ECO_TOP_STAGE=8_metal \
	    $(METAL_SLICE_VIEWS_ENV) $(call layout_command,hhd_top,flow/eco/top_eco.tcl,SS,8_metal) && \
	  cp $(TOP_BUILD)/7_eco.spef $(METAL_TOP)/8_metal.spef)

metal-gds-hhd_top: metal-layout-hhd_top metal-gds-hhd_slice
	$(call stage,gds,metal/hhd_top,$(METAL_TOP)/8_metal.def $(METAL_SLICE)/8_metal.gds $(HHD_ROLLUP_GDS) $(TOP_GDS_SCRIPTS),\
	  $(METAL_TOP)/8_metal.gds,\
	  HHD_SLICE_GDS=$(METAL_SLICE)/8_metal.gds $(TOP_GDS_PYTHON) flow/top/gds.py $(METAL_TOP)/8_metal.def $(METAL_TOP)/8_metal.gds)

# Trial of the patch on the routed base, stopped at global route: slack of the registers that the
# rule reaches, margin on the base nets that its logic reads, and the congestion below the macro row
METAL_TRIAL := $(METAL_SLICE)/trial
.PHONY: metal-trial-hhd_slice
metal-trial-hhd_slice: metal-cones-hhd_slice
	@mkdir -p $(METAL_TRIAL)
	ECO_TRIAL=1 ECO_DIR=$(METAL_TRIAL) ECO_PATCH=$(METAL_SLICE)/cones/eco_patch.txt \
	  $(call layout_command,hhd_slice,flow/eco/slice_eco.tcl,SS,trial) 2>&1 | tee $(METAL_TRIAL)/trial.log
	python3 scripts/guide_congestion.py $(METAL_TRIAL)/trial.guide --die 133.92 79.92 --band 30.12 43.08 \
	  --mark 61.52 30.12 72.32 36.6 --png $(METAL_TRIAL)/congestion.png --out $(METAL_TRIAL)/congestion.rpt
