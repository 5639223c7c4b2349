# ECO revision of the level slice

ECO_BUILD := $(BUILD)/eco
ECO_RTL_DIR := $(ECO_BUILD)/rtl
ECO_PATCHES ?= eco/hhd_slice_sticky.patch
ECO_TB_DIR := $(ECO_BUILD)/tb
ECO_TB_PATCHES ?= eco/hhd_tb_sticky.patch

# Slice RTL of the ECO revision, the package first
RTL_ECO_hhd_slice := $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(RTL_hhd_slice))

.PHONY: eco-rtl eco-tb

# Copy the base RTL and apply each patch without fuzz, so that a patch that no longer fits stops the build
eco-rtl:
	@rm -rf $(ECO_RTL_DIR) && mkdir -p $(ECO_BUILD) && cp -r rtl $(ECO_RTL_DIR)
	@for patch in $(ECO_PATCHES); do \
	  echo "eco-rtl: applying $$patch"; \
	  patch -p1 -d $(ECO_BUILD) --forward --batch --fuzz=0 --no-backup-if-mismatch < $$patch || \
	    { echo "eco-rtl: FAIL, $$patch does not apply to rtl/"; exit 1; }; \
	done
	@echo "eco-rtl: ECO revision RTL in $(ECO_RTL_DIR)"

# Copy the base benches and patch them the same way
eco-tb:
	@rm -rf $(ECO_TB_DIR) && mkdir -p $(ECO_BUILD) && cp -r tb $(ECO_TB_DIR)
	@for patch in $(ECO_TB_PATCHES); do \
	  echo "eco-tb: applying $$patch"; \
	  patch -p1 -d $(ECO_BUILD) --forward --batch --fuzz=0 --no-backup-if-mismatch < $$patch || \
	    { echo "eco-tb: FAIL, $$patch does not apply to tb/"; exit 1; }; \
	done
	@echo "eco-tb: ECO revision benches in $(ECO_TB_DIR)"

# Layout of the ECO revision
include eco/layout.mk
include eco/top.mk
include eco/metal.mk
