# ============================================================================
# rtl_files.mk  RTL source lists of both levels
# ============================================================================

RTL_DIR ?= rtl

# Packages first, for tools that read files in order
rtl_sources = $(filter %_pkg.sv,$(sort $(wildcard $(1)))) $(filter-out %_pkg.sv,$(sort $(wildcard $(1))))

RTL_COMMON := $(call rtl_sources,$(RTL_DIR)/common/*.sv)
RTL_PART   := $(call rtl_sources,$(RTL_DIR)/part/*.sv)
RTL_TOP    := $(call rtl_sources,$(RTL_DIR)/top/*.sv)

# Each level without the levels below it, which simulation adds
RTL_FILES_garda_part := $(RTL_COMMON) $(RTL_PART)
RTL_FILES_garda_rfi  := $(RTL_COMMON) $(RTL_TOP)
