# Flat timing and the targets check

CHECKS := $(BUILD)/checks
FLAT_DIR := $(CHECKS)/flat
FLAT_LEVELS := hhd_slice hhd_rollup hhd_top
FLAT_MODES := func shift
FLAT_CORNERS := SS FF

# One session of the flat timing script, its log kept whole and its own lines shown:
# $(call flat_command,ENVIRONMENT,LOG)
flat_command = $(1) CLK_PERIOD_PS=$(CLK_PERIOD_PS) FLAT_DIR=$(FLAT_DIR) $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit scripts/flat_timing.tcl \
  2>&1 | tee $(2) | { grep -E '^flat_timing:|ERROR' || true; }

.PHONY: flat-timing check-targets flat-timing-840 flat-timing-800 check-targets-840 check-targets-800

# Each level's netlist and parasitics from its latest database, then one session for each
# mode and corner. Every session runs, so that all results are printed before make fails.
flat-timing:
	@mkdir -p $(FLAT_DIR)
	@for level in $(FLAT_LEVELS); do \
	  echo "flat-timing: exporting $$level"; \
	  $(call flat_command,FLAT_STEP=export LEVEL=$$level,$(FLAT_DIR)/export_$$level.log) || exit 1; \
	done
	@status=0; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  echo "flat-timing: $$mode at $$corner"; \
	  $(call flat_command,FLAT_STEP=time MODE=$$mode CORNER=$$corner,$(FLAT_DIR)/$${mode}_$$corner.log) || status=1; \
	done; done; \
	if [ $$status != 0 ]; then echo "flat-timing: FAILED, see $(FLAT_DIR)/*.log"; else echo "flat-timing: passed"; fi; \
	exit $$status

# Targets that the sign-off command does not measure
check-targets:
	@mkdir -p $(CHECKS)
	python3 scripts/check_targets.py --build $(BUILD) --flat $(FLAT_DIR) --report $(CHECKS)/targets.txt

# Both at each grade: 840 ps against the 1,190.5 MHz runs, 800 ps against the 1,250 MHz ones
flat-timing-840 flat-timing-800: flat-timing-%:
	$(MAKE) --no-print-directory flat-timing CLK_PERIOD_PS=$* FLAT_DIR=$(CHECKS)/flat_$*

check-targets-840 check-targets-800: check-targets-%:
	@mkdir -p $(CHECKS)
	python3 scripts/check_targets.py --build $(BUILD) --flat $(CHECKS)/flat_$* --report $(CHECKS)/targets_$*.txt \
	  $(if $(filter 800,$*),--grade _1250)
