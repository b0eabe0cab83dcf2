# ============================================================================
# handoff.mk  Hand-off views of the frozen design and the ECO
# ============================================================================

HANDOFF_DIR     ?= $(BUILD)/handoff
HANDOFF_THREADS ?= 4
ECO_BUILD       ?= $(BUILD)/eco

HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES   := func shift

# Names the run in the generated integration tables
HANDOFF_RUN_frozen ?= frozen run in $(BUILD)
HANDOFF_RUN_eco    ?= ECO run in $(ECO_BUILD)

.PHONY: handoff handoff-frozen handoff-eco

handoff: handoff-frozen handoff-eco

# ----------------------------------------------------------------------------
# Recipes
# ----------------------------------------------------------------------------

# Copies under a temporary name, so that an interrupted copy leaves nothing
define handoff_copy
	@mkdir -p $(@D)
	@test -s $< || { echo "handoff: $< is empty" >&2; exit 1; }
	@cp $< $@.tmp
	@mv $@.tmp $@
endef

# $(call handoff_session,VARIANT,ROOT,LEVEL,SCRIPT,LOG,ENVIRONMENT)
define handoff_session
	@mkdir -p $(@D) $(HANDOFF_DIR)/logs/$(1)
	@echo "handoff $(1) $(3): openroad $(4), log in $(HANDOFF_DIR)/logs/$(1)/$(5).log"
	@env LEVEL=$(3) BUILD_DIR=$(HANDOFF_DIR)/logs/$(1)/$(3) FLOW_THREADS=$(HANDOFF_THREADS) \
	    PARTITION_VIEWS=$(2)/garda_part/views HANDOFF_SOURCE=$(2)/$(3)/6_final.odb $(6) \
	    $(OPENROAD) -exit -no_init -no_splash -threads $(HANDOFF_THREADS) $(4) \
	    > $(HANDOFF_DIR)/logs/$(1)/$(5).log 2>&1 \
	    || { tail -n 40 $(HANDOFF_DIR)/logs/$(1)/$(5).log; exit 1; }
	@test -s $@ || { echo "handoff: $(4) wrote no $@" >&2; exit 1; }
endef

# ----------------------------------------------------------------------------
# Files of one level
# ----------------------------------------------------------------------------

handoff_files = $(foreach level,garda_part garda_rfi, \
    $(addprefix $(HANDOFF_DIR)/$(1)/$(level)/$(level), \
        .gds .lef .v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
        $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc)))

# $(call handoff_level,VARIANT,ROOT,LEVEL,EXTRA_INPUTS)
define handoff_level

$(HANDOFF_DIR)/$(1)/$(3)/$(3).gds: $(2)/$(3)/6_final.gds
	$$(handoff_copy)

$(HANDOFF_DIR)/$(1)/$(3)/$(3).v: $(2)/$(3)/6_final.v
	$$(handoff_copy)

$(HANDOFF_DIR)/$(1)/$(3)/$(3)_%.spef: $(2)/$(3)/6_final_%.spef
	$$(handoff_copy)

# Each mode's constraint file, read as sign-off reads it
$(HANDOFF_DIR)/$(1)/$(3)/$(3)_%.sdc: constraints/$(3)_%.sdc $(2)/$(3)/6_final.odb $(2)/$(3)/6_final_slow.spef \
        flow/common.tcl flow/handoff_sdc.tcl $(4)
	$$(call handoff_session,$(1),$(2),$(3),flow/handoff_sdc.tcl,$(3)_$$*_sdc,FLOW_CORNERS=slow FLOW_SDC=$$< MODE=$$* SDC_FILE=$$@)

endef

# $(call handoff_variant,VARIANT,ROOT)
define handoff_variant

$(call handoff_level,$(1),$(2),garda_part,)
$(call handoff_level,$(1),$(2),garda_rfi,$(2)/garda_part/views/garda_part_slow.lib)

# The partition's views are those that the top was built against
$(HANDOFF_DIR)/$(1)/garda_part/garda_part.lef: $(2)/garda_part/views/garda_part.lef
	$$(handoff_copy)

$(HANDOFF_DIR)/$(1)/garda_part/garda_part_%.lib: $(2)/garda_part/views/garda_part_%.lib
	$$(handoff_copy)

# The top's own views, one corner per session, since with several corners
# loaded the fast view gets the slow delays
$(HANDOFF_DIR)/$(1)/garda_rfi/garda_rfi_%.lib: $(2)/garda_rfi/6_final.odb $(2)/garda_rfi/6_final_%.spef \
        $(2)/garda_part/views/garda_part_%.lib constraints/garda_rfi_func.sdc flow/common.tcl flow/handoff_views.tcl
	$$(call handoff_session,$(1),$(2),garda_rfi,flow/handoff_views.tcl,garda_rfi_$$*_views,FLOW_CORNERS=$$* FLOW_SDC=constraints/garda_rfi_func.sdc VIEW_DIR=$$(@D))

# The LEF is written in the slow corner's session
$(HANDOFF_DIR)/$(1)/garda_rfi/garda_rfi.lef: $(HANDOFF_DIR)/$(1)/garda_rfi/garda_rfi_slow.lib
	@test -s $$@ || { echo "handoff: no $$@, which the slow view's session writes" >&2; exit 1; }

# Pin positions, blockages, supply straps and insertion delays for the
# integration notes
$(HANDOFF_DIR)/$(1)/integration_tables.rst: $(HANDOFF_DIR)/$(1)/garda_part/garda_part.lef \
        $(HANDOFF_DIR)/$(1)/garda_rfi/garda_rfi.lef \
        $(foreach level,garda_part garda_rfi,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(level)/$(level)_$(corner).lib)) \
        flow/handoff_tables.tcl
	@tclsh flow/handoff_tables.tcl $(HANDOFF_DIR)/$(1) "$(HANDOFF_RUN_$(1))" > $$@.tmp
	@mv $$@.tmp $$@

# The same tables on the terminal, under the run's name as given now
.PHONY: handoff-tables-$(1)
handoff-tables-$(1): $(HANDOFF_DIR)/$(1)/integration_tables.rst
	@tclsh flow/handoff_tables.tcl $(HANDOFF_DIR)/$(1) "$$(HANDOFF_RUN_$(1))"

handoff-$(1): $(call handoff_files,$(1)) $(HANDOFF_DIR)/$(1)/integration_tables.rst
	@echo "handoff $(1): $$(words $$^) files in $(HANDOFF_DIR)/$(1)"

endef

$(eval $(call handoff_variant,frozen,$(BUILD)))
$(eval $(call handoff_variant,eco,$(ECO_BUILD)))
