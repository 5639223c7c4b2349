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
synth_command = THREADS=$(THREADS) $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(3) $(4) $(5) && \
  BY_UNIT=1 THREADS=$(THREADS) $(SYNTH_TOOL) tools/synth.tcl $(1) $(2)/units $(3) $(4) $(5)

# Layout stage: $(call layout_command,LEVEL,SCRIPT,CORNER,STAGE)
layout_command = LEVEL=$(1) CORNER=$(3) STAGE=$(4) $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit $(2)

# Picture: $(call picture_command,LEVEL,STAGE)
picture_command = QT_QPA_PLATFORM=offscreen LEVEL=$(1) STAGE=$(2) $(PICTURE_TOOL) -no_splash -exit flow/picture.tcl

# Versions, for the run records
tool_versions = $(SYNTH_TOOL) --version; $(LAYOUT_TOOL) --version; $(PICTURE_TOOL) -version
