# ECO revision of the top

ECO_TOP := $(ECO_BUILD)/hhd_top

.PHONY: eco-gds-hhd_top

# The base revision's top database with the ECO revision's slices in its GDS
eco-gds-hhd_top: eco-gds-hhd_slice
	$(call stage,gds,eco/hhd_top,$(TOP_BUILD)/7_eco.def $(ECO_SLICE)/8_eco.gds $(HHD_ROLLUP_GDS) $(TOP_GDS_SCRIPTS),\
	  $(ECO_TOP)/8_eco.gds,\
	  HHD_SLICE_GDS=$(ECO_SLICE)/8_eco.gds $(TOP_GDS_PYTHON) flow/top/gds.py $(TOP_BUILD)/7_eco.def $(ECO_TOP)/8_eco.gds)
