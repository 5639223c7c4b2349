# Hand-off folders

# Base revision: the routed levels as built. Each source names a database, netlist, layout and
# parasitics (.odb, .v, .gds, .spef).
HANDOFF_BASE_SLICE ?= $(BUILD)/hhd_slice/6_final
HANDOFF_BASE_ROLLUP ?= $(BUILD)/hhd_rollup/6_final
HANDOFF_BASE_TOP ?= $(BUILD)/hhd_top/7_eco
HANDOFF_BASE_TOP_GDS ?= $(HANDOFF_BASE_TOP).gds

# ECO revision: a new slice, and the top's database written again with the new slices' abstract and
# its layout merged with them. The roll-up is copied from the base revision.
HANDOFF_ECO_SLICE ?= $(BUILD)/eco/hhd_slice/8_eco
HANDOFF_ECO_TOP ?= $(BUILD)/eco/hhd_top/8_eco
HANDOFF_ECO_TOP_GDS ?= $(BUILD)/eco/hhd_top/8_eco.gds

# Metal-only ECO revision: the slice rewired from its spares, and the top as in the ECO revision
HANDOFF_METAL_SLICE ?= $(BUILD)/metal/hhd_slice/8_metal
HANDOFF_METAL_TOP ?= $(BUILD)/metal/hhd_top/8_metal
HANDOFF_METAL_TOP_GDS ?= $(BUILD)/metal/hhd_top/8_metal.gds

HANDOFF := $(BUILD)/handoff
HANDOFF_REVISIONS := base eco metal
HANDOFF_LEVELS := hhd_slice hhd_rollup hhd_top
HANDOFF_CORNERS := SS TT FF
HANDOFF_KEY_base := BASE
HANDOFF_KEY_eco := ECO
HANDOFF_KEY_metal := METAL
HANDOFF_KEY_hhd_slice := SLICE
HANDOFF_KEY_hhd_rollup := ROLLUP
HANDOFF_KEY_hhd_top := TOP

# Levels written from their own database, by revision
HANDOFF_WRITTEN_base := hhd_slice hhd_rollup hhd_top
HANDOFF_WRITTEN_eco := hhd_slice hhd_top
HANDOFF_WRITTEN_metal := hhd_slice hhd_top
HANDOFF_WRITTEN := $(foreach revision,$(HANDOFF_REVISIONS),$(addprefix handoff-$(revision)-,$(HANDOFF_WRITTEN_$(revision))))

# Revision, level, sources and output folder of a target stem such as base-hhd_slice
handoff_revision = $(firstword $(subst -, ,$(1)))
handoff_level = $(lastword $(subst -, ,$(1)))
handoff_source = $(HANDOFF_$(HANDOFF_KEY_$(call handoff_revision,$(1)))_$(HANDOFF_KEY_$(call handoff_level,$(1))))
handoff_gds = $(strip $(if $(filter hhd_top,$(call handoff_level,$(1))),\
  $(HANDOFF_$(HANDOFF_KEY_$(call handoff_revision,$(1)))_TOP_GDS),$(call handoff_source,$(1)).gds))
handoff_folder = $(HANDOFF)/$(call handoff_revision,$(1))/$(call handoff_level,$(1))
handoff_sources = $(foreach level,$(HANDOFF_WRITTEN_$(1)),\
  $(call handoff_source,$(1)-$(level)).odb $(call handoff_source,$(1)-$(level)).v $(call handoff_gds,$(1)-$(level)))

# The top reads the partitions' views of its own revision
handoff_partition_view = HHD_$(HANDOFF_KEY_$(2))_LEF=$(1)/$(2)/$(2).lef \
  HHD_$(HANDOFF_KEY_$(2))_LIB_SLOW=$(1)/$(2)/$(2)_slow.lib \
  HHD_$(HANDOFF_KEY_$(2))_LIB_TYPICAL=$(1)/$(2)/$(2)_typical.lib \
  HHD_$(HANDOFF_KEY_$(2))_LIB_FAST=$(1)/$(2)/$(2)_fast.lib
handoff_views_environment = $(if $(filter hhd_top,$(call handoff_level,$(1))),\
  $(foreach partition,hhd_slice hhd_rollup,$(call handoff_partition_view,$(HANDOFF)/$(call handoff_revision,$(1)),$(partition))))

# Sources of one folder, as its notes give them
handoff_note = $(if $(filter eco-hhd_rollup metal-hhd_rollup,$(1)),\
  Copied from $(call handoff_folder,base-hhd_rollup)$(comma) since the roll-up does not change in the $(call handoff_revision,$(1)) revision.,\
  Database $(call handoff_source,$(1)).odb$(comma) netlist $(call handoff_source,$(1)).v$(comma) \
  parasitics $(if $(wildcard $(call handoff_source,$(1)).spef),$(call handoff_source,$(1)).spef,extracted here from the database)$(comma) \
  layout $(call handoff_gds,$(1)).$(if $(filter hhd_top,$(call handoff_level,$(1))), \
  The partitions' views are those of $(HANDOFF)/$(call handoff_revision,$(1)).))
comma := ,

# Notes, checksums and sizes of one folder
handoff_close = { \
  printf "%s\n" "$(call handoff_level,$(1)), $(call handoff_revision,$(1)) revision" \
    "Written by make handoff at commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- || echo ', with uncommitted changes'), $$(date -u '+%Y-%m-%d %H:%M UTC')." \
    "$(strip $(call handoff_note,$(1)))" "" \
    "The Liberty views were written one corner to a session, from the function-mode constraints" \
    "without their set_driving_cell lines. The SPEF serves SS, TT and FF alike, because the kit's" \
    "extraction rules hold one RC corner. The constraints source the sign-off command's sdc.tcl" \
    "for at_mean_arrival."; \
  } > $(call handoff_folder,$(1))/README.txt && \
  cd $(call handoff_folder,$(1)) && \
  sha256sum $$(ls | grep -vx MANIFEST.sha256) > MANIFEST.sha256 && \
  sha256sum --check --strict --quiet MANIFEST.sha256 && \
  cd - > /dev/null && \
  stat -c '%s %n' $(call handoff_folder,$(1))/* | numfmt --to=iec-i --suffix=B --padding=8 | sed 's/^/handoff-$(1):   /'

.PHONY: handoff $(addprefix handoff-,$(HANDOFF_REVISIONS)) $(addprefix handoff-sources-,$(HANDOFF_REVISIONS)) \
  $(HANDOFF_WRITTEN) handoff-eco-hhd_rollup handoff-metal-hhd_rollup

handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS))

$(addprefix handoff-,$(HANDOFF_REVISIONS)): handoff-%:
	@echo "handoff-$*: $$(du -sh $(HANDOFF)/$* | cut -f1) in $(HANDOFF)/$*"

$(foreach revision,$(HANDOFF_REVISIONS),$(eval handoff-$(revision): $(addprefix handoff-$(revision)-,$(HANDOFF_LEVELS))))

# Every source of a revision, before any of its levels is written
$(addprefix handoff-sources-,$(HANDOFF_REVISIONS)): handoff-sources-%:
	@missing=0; \
	for file in $(call handoff_sources,$*); do \
	  [ -f $$file ] || { echo "handoff-$*: missing $$file"; missing=1; }; \
	done; \
	if [ $$missing = 1 ]; then \
	  echo "handoff-$*: FAILED, the sources of the $* revision are missing (set in flow/handoff.mk)"; exit 1; \
	fi; \
	echo "handoff-$*: every source is present"

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(filter handoff-$(revision)-%,$(HANDOFF_WRITTEN)): handoff-sources-$(revision)))
handoff-base-hhd_top: handoff-base-hhd_slice handoff-base-hhd_rollup
handoff-eco-hhd_top: handoff-eco-hhd_slice handoff-eco-hhd_rollup
handoff-metal-hhd_top: handoff-metal-hhd_slice handoff-metal-hhd_rollup

# One level from its database: views at each corner, then the files as built. Where the source
# has no SPEF, the first session extracts one with the flow's rules. Views of a partition's own
# final database must equal those in its views folder, from which the top was built.
$(HANDOFF_WRITTEN): handoff-%:
	@set -e; start=$$(date +%s); \
	level=$(call handoff_level,$*); source=$(call handoff_source,$*); \
	out=$(call handoff_folder,$*); work=$(HANDOFF)/work/$*; \
	rm -rf $$out $$work; mkdir -p $$out $$work; \
	echo "handoff-$*: from $$source.odb"; \
	extract=0; \
	if [ -f $$source.spef ]; then cp $$source.spef $$out/$$level.spef; \
	else echo "handoff-$*: $$source.spef does not exist, so the first session extracts it"; extract=1; fi; \
	for corner in $(HANDOFF_CORNERS); do \
	  step=$$(date +%s); \
	  VIEWS_DB=$$source.odb VIEWS_SPEF=$$out/$$level.spef VIEWS_DIR=$$work VIEWS_EXTRACT=$$extract \
	    $(call handoff_views_environment,$*) \
	    $(call layout_command,$$level,flow/abstract.tcl,$$corner,handoff) > $$work/views_$$corner.log 2>&1 || \
	    { echo "handoff-$*: views at $$corner FAILED, see $$work/views_$$corner.log"; exit 1; }; \
	  extract=0; \
	  echo "handoff-$*: views at $$corner in $$(( $$(date +%s) - step )) s"; \
	done; \
	views="$$level.lef $${level}_slow.lib $${level}_typical.lib $${level}_fast.lib"; \
	for view in $$views; do cp $$work/$$view $$out/; done; \
	if [ $$source = $(BUILD)/$$level/6_final ]; then \
	  for view in $$views; do \
	    cmp -s $$out/$$view $(BUILD)/$$level/views/$$view || \
	      { echo "handoff-$*: FAILED, $$view differs from $(BUILD)/$$level/views, from which the top was built"; exit 1; }; \
	  done; \
	  echo "handoff-$*: views equal those in $(BUILD)/$$level/views"; \
	fi; \
	cp $$source.v $$out/$$level.v; \
	cp $(call handoff_gds,$*) $$out/$$level.gds; \
	cp constraints/$$level.func.sdc constraints/$$level.shift.sdc $$out/; \
	$(call handoff_close,$*); \
	echo "handoff-$*: done in $$(( $$(date +%s) - start )) s"

# The roll-up is the same in every revision
handoff-eco-hhd_rollup handoff-metal-hhd_rollup: handoff-%-hhd_rollup: handoff-base-hhd_rollup handoff-sources-%
	@set -e; rm -rf $(call handoff_folder,$*-hhd_rollup); mkdir -p $(call handoff_folder,$*-hhd_rollup); \
	cp $$(ls -d $(call handoff_folder,base-hhd_rollup)/* | grep -v '/README.txt$$\|/MANIFEST.sha256$$') \
	  $(call handoff_folder,$*-hhd_rollup)/; \
	$(call handoff_close,$*-hhd_rollup); \
	echo "handoff-$*-hhd_rollup: copied from the base revision"
