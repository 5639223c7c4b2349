# Top level: synthesis and layout on the partitions' views

TOP_BUILD := $(BUILD)/hhd_top
export TOP_BUILD
export TOP_SDC := constraints/hhd_top.func.sdc
export TOP_NETLIST := $(TOP_BUILD)/synth/synth.v
export TOP_PLACE_HOOK := $(if $(filter laypnr,$(notdir $(LAYOUT_TOOL))),tools/top_place_hook.tcl)
export TOP_LAYOUT_HOOK := $(if $(filter laypnr,$(notdir $(LAYOUT_TOOL))),tools/top_layout_hook.tcl)

# Partition views, or stand-ins from the first size estimate in $(TOP_BUILD)/standin until the
# partitions have written theirs
partition_view = $(firstword $(wildcard $(BUILD)/$(1)/views/$(1)$(2)) $(TOP_BUILD)/standin/$(1)$(2))
export HHD_SLICE_LEF := $(call partition_view,hhd_slice,.lef)
export HHD_SLICE_LIB_SLOW := $(call partition_view,hhd_slice,_slow.lib)
export HHD_SLICE_LIB_FAST := $(call partition_view,hhd_slice,_fast.lib)
export HHD_ROLLUP_LEF := $(call partition_view,hhd_rollup,.lef)
export HHD_ROLLUP_LIB_SLOW := $(call partition_view,hhd_rollup,_slow.lib)
export HHD_ROLLUP_LIB_FAST := $(call partition_view,hhd_rollup,_fast.lib)
TOP_VIEWS := $(HHD_SLICE_LEF) $(HHD_SLICE_LIB_SLOW) $(HHD_ROLLUP_LEF) $(HHD_ROLLUP_LIB_SLOW)
TOP_VIEWS_FAST := $(HHD_SLICE_LIB_FAST) $(HHD_ROLLUP_LIB_FAST)

# Partition layouts for the GDS merge, which KLayout's Python makes
export HHD_SLICE_GDS := $(BUILD)/hhd_slice/6_final.gds
export HHD_ROLLUP_GDS := $(BUILD)/hhd_rollup/6_final.gds
TOP_GDS_PYTHON ?= $(PYTHON_EXE)

# RTL of the top alone: the partitions are cells of their slow views here
PARTITION_ONLY_RTL := $(filter-out rtl/hhd_clock_gate.sv $(RTL_PACKAGE),$(RTL_hhd_slice) $(RTL_hhd_rollup))
RTL_hhd_top ?= $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE) $(PARTITION_ONLY_RTL),$(wildcard rtl/*.sv))

# Slow corner cells, RVT first so that it gives the flops, then the partitions' views and the
# memories inside them, which the constraints derate
TOP_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
TOP_CELL_LIBS := $(foreach vt,RVT LVT SLVT,\
  $(TOP_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(TOP_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(TOP_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(TOP_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(TOP_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
TOP_MEMORY_LIBS := $(TOP_LIB_DIR)/fakeregfile_128x64.lib $(TOP_LIB_DIR)/fakeram_256x64.lib

# Synthesis by flags, with the same barred cells and register policy as the partitions. Stop on
# anything guessed, such as a partition view whose pins differ from the RTL, but for the
# assertions, which synthesis leaves out by design.
top_synth_command = CLK_PERIOD_PS=$(SYNTH_PERIOD_PS) $(SYNTH_TOOL) --no-guess --allow GUESS-109 --top hhd_top --threads $(THREADS) \
  $(foreach lib,$(TOP_CELL_LIBS) $(HHD_SLICE_LIB_SLOW) $(HHD_ROLLUP_LIB_SLOW) $(TOP_MEMORY_LIBS),--lib $(lib)) \
  --sdc $(TOP_SDC) --sdc-dir /opt/signoff --same-polarity --registers keep \
  $(foreach cell,DFFHQx4_* DFFLQ* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7* ICG*DC_ASAP7*,--dont-use '$(cell)') \
  --stat $(TOP_BUILD)/synth/synth_cells.txt -o $(TOP_NETLIST) $(RTL_hhd_top)

# Picture of a stage: $(call top_picture_command,STAGE)
top_picture_command = QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_BUILD)/$(1).def PICTURE_PNG=$(TOP_BUILD)/$(1).png \
  $(PICTURE_TOOL) -no_init -no_splash -exit flow/top/picture.tcl

TOP_FLOOR_SCRIPTS := flow/top/settings.tcl flow/top/read.tcl flow/top/floorplan.tcl flow/top/pins.tcl \
  flow/top/pin_slots.tcl flow/top/pdn.tcl flow/top/partition_straps.tcl flow/top/picture.tcl flow/interface.tcl flow/scan_swap.tcl tools/top.mk
TOP_PLACE_SCRIPTS := flow/top/settings.tcl flow/top/read.tcl flow/top/place.tcl flow/top/scan_stitch.tcl \
  flow/top/spares.tcl flow/spares.tcl flow/top/released_scan_pins.tcl \
  flow/top/pin_slots.tcl flow/top/bus_relays.tcl flow/top/relays.tcl flow/top/stage_procs.tcl \
  flow/top/picture.tcl flow/top/edge_rows.tcl tools/top_place_hook.tcl tools/top_layout_hook.tcl tools/top.mk

TOP_BACK_COMMON := flow/top/settings.tcl flow/top/corners.tcl flow/top/stage_procs.tcl tools/top_layout_hook.tcl tools/top.mk
TOP_CTS_SCRIPTS := $(TOP_BACK_COMMON) flow/top/cts.tcl flow/spare_clocks.tcl
TOP_GROUTE_SCRIPTS := $(TOP_BACK_COMMON) flow/top/global_route.tcl flow/top/port_buffers.tcl flow/input_hold.tcl
TOP_ROUTE_SCRIPTS := $(TOP_BACK_COMMON) flow/top/route.tcl flow/input_hold.tcl
TOP_FINISH_SCRIPTS := $(TOP_BACK_COMMON) flow/top/finish.tcl
TOP_ECO_SCRIPTS := $(TOP_BACK_COMMON) flow/top/eco.tcl
TOP_GDS_SCRIPTS := flow/top/gds.py flow/top/picture.tcl tools/top.mk

.PHONY: synth-hhd_top floorplan-hhd_top place-hhd_top cts-hhd_top groute-hhd_top route-hhd_top finish-hhd_top eco-hhd_top gds-hhd_top

synth-hhd_top:
	$(call stage,synth,hhd_top,$(RTL_hhd_top) $(TOP_SDC) $(TOP_VIEWS) tools/top.mk,$(TOP_NETLIST),\
	  mkdir -p $(TOP_BUILD)/synth && $(top_synth_command))

floorplan-hhd_top: synth-hhd_top
	$(call stage,floorplan,hhd_top,$(TOP_NETLIST) $(TOP_VIEWS) $(TOP_FLOOR_SCRIPTS),\
	  $(TOP_BUILD)/1_floorplan.odb $(TOP_BUILD)/1_floorplan.def,\
	  $(call layout_command,hhd_top,flow/top/floorplan.tcl,SS,1_floorplan) && $(call top_picture_command,1_floorplan))

place-hhd_top: floorplan-hhd_top
	$(call stage,place,hhd_top,$(TOP_BUILD)/1_floorplan.odb $(TOP_SDC) $(TOP_VIEWS) $(TOP_PLACE_SCRIPTS),\
	  $(TOP_BUILD)/2_place.odb $(TOP_BUILD)/2_place.def,\
	  $(call layout_command,hhd_top,flow/top/place.tcl,SS,2_place) && $(call top_picture_command,2_place))

# Both trees balanced to the partitions' insertion, then setup and hold repair at both corners
cts-hhd_top: place-hhd_top
	$(call stage,cts,hhd_top,$(TOP_BUILD)/2_place.odb $(TOP_SDC) $(TOP_VIEWS) $(TOP_VIEWS_FAST) $(TOP_CTS_SCRIPTS),\
	  $(TOP_BUILD)/3_cts.odb $(TOP_BUILD)/3_cts.def,\
	  $(call layout_command,hhd_top,flow/top/cts.tcl,SS,3_cts))

# Global route, with repair on the routes
groute-hhd_top: cts-hhd_top
	$(call stage,groute,hhd_top,$(TOP_BUILD)/3_cts.odb $(TOP_SDC) $(TOP_VIEWS) $(TOP_VIEWS_FAST) $(TOP_GROUTE_SCRIPTS),\
	  $(TOP_BUILD)/4_groute.odb $(TOP_BUILD)/4_groute.def,\
	  $(call layout_command,hhd_top,flow/top/global_route.tcl,SS,4_groute))

# Detailed route
route-hhd_top: groute-hhd_top
	$(call stage,route,hhd_top,$(TOP_BUILD)/4_groute.odb $(TOP_SDC) $(TOP_VIEWS) $(TOP_VIEWS_FAST) $(TOP_ROUTE_SCRIPTS),\
	  $(TOP_BUILD)/5_route.odb $(TOP_BUILD)/5_route.def,\
	  $(call layout_command,hhd_top,flow/top/route.tcl,SS,5_route))

# Fill, final checks and files, extracted timing at both corners
finish-hhd_top: route-hhd_top
	$(call stage,finish,hhd_top,$(TOP_BUILD)/5_route.odb $(TOP_SDC) $(TOP_VIEWS) $(TOP_VIEWS_FAST) $(TOP_FINISH_SCRIPTS),\
	  $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.v $(TOP_BUILD)/6_final.spef,\
	  $(call layout_command,hhd_top,flow/top/finish.tcl,SS,6_final))

# Repair of the last misses on the routed database
eco-hhd_top: finish-hhd_top
	$(call stage,eco,hhd_top,$(TOP_BUILD)/6_final.odb $(TOP_SDC) $(TOP_VIEWS) $(TOP_VIEWS_FAST) $(TOP_ECO_SCRIPTS),\
	  $(TOP_BUILD)/7_eco.odb $(TOP_BUILD)/7_eco.def $(TOP_BUILD)/7_eco.v $(TOP_BUILD)/7_eco.spef,\
	  $(call layout_command,hhd_top,flow/top/eco.tcl,SS,7_eco))

# GDS of the top with the partitions' own GDS merged in, and its picture
gds-hhd_top: eco-hhd_top
	$(call stage,gds,hhd_top,$(TOP_BUILD)/7_eco.def $(wildcard $(HHD_SLICE_GDS) $(HHD_ROLLUP_GDS)) $(TOP_GDS_SCRIPTS),\
	  $(TOP_BUILD)/7_eco.gds $(TOP_BUILD)/7_eco.png,\
	  $(TOP_GDS_PYTHON) flow/top/gds.py $(TOP_BUILD)/7_eco.def $(TOP_BUILD)/7_eco.gds && $(call top_picture_command,7_eco))
