# ECO revision of the top

ECO_TOP := $(ECO_BUILD)/hhd_top
ECO_SLICE_VIEWS_ENV = HHD_SLICE_LEF=$(ECO_SLICE)/views/hhd_slice.lef \
  HHD_SLICE_LIB_SLOW=$(ECO_SLICE)/views/hhd_slice_slow.lib \
  HHD_SLICE_LIB_TYPICAL=$(ECO_SLICE)/views/hhd_slice_typical.lib \
  HHD_SLICE_LIB_FAST=$(ECO_SLICE)/views/hhd_slice_fast.lib

.PHONY: eco-layout-hhd_top eco-gds-hhd_top

# The base revision's final top layout, read against the ECO slices' abstract and written as the
# ECO revision's database, layout and netlist. The top's own wires are the base revision's, so
# its parasitics are the base revision's file.
eco-layout-hhd_top: eco-views-hhd_slice
	$(call stage,layout,eco/hhd_top,$(TOP_BUILD)/7_eco.def $(TOP_BUILD)/7_eco.spef $(ECO_VIEWS) \
	  flow/eco/top_eco.tcl flow/top/read.tcl $(FLOW_COMMON),\
	  $(addprefix $(ECO_TOP)/8_eco,.odb .def .v .spef),\
	  mkdir -p $(ECO_TOP) && ECO_TOP_BASE_DEF=$(TOP_BUILD)/7_eco.def ECO_TOP_DIR=$(ECO_TOP) $(ECO_SLICE_VIEWS_ENV) \
	    $(call layout_command,hhd_top,flow/eco/top_eco.tcl,SS,8_eco) && \
	  cp $(TOP_BUILD)/7_eco.spef $(ECO_TOP)/8_eco.spef)

# Its GDS, with the ECO revision's slices
eco-gds-hhd_top: eco-layout-hhd_top eco-gds-hhd_slice
	$(call stage,gds,eco/hhd_top,$(ECO_TOP)/8_eco.def $(ECO_SLICE)/8_eco.gds $(HHD_ROLLUP_GDS) $(TOP_GDS_SCRIPTS),\
	  $(ECO_TOP)/8_eco.gds,\
	  HHD_SLICE_GDS=$(ECO_SLICE)/8_eco.gds $(TOP_GDS_PYTHON) flow/top/gds.py $(ECO_TOP)/8_eco.def $(ECO_TOP)/8_eco.gds)
