# ============================================================================
# stages.mk  Floorplan, grid, placement and abstract rules
# ============================================================================

FLOW_THREADS ?= 8

# Inputs of each level, which the synthesis and constraint rules provide.
# The top's placement stages also read the partition's views, which are
# hashed with their other inputs.
garda_part_NETLIST ?= $(BUILD)/garda_part/1_synth.v
garda_part_SDC     ?= constraints/garda_part_func.sdc
garda_rfi_NETLIST  ?= $(BUILD)/garda_rfi/1_synth.v
garda_rfi_SDC      ?= constraints/garda_rfi_func.sdc

# Database that the partition views are written from
garda_part_ABSTRACT_SOURCE ?= $(BUILD)/garda_part/6_final.odb
PARTITION_VIEWS ?= $(BUILD)/garda_part/views
PARTITION_VIEW_FILES := $(PARTITION_VIEWS)/garda_part.lef \
                        $(foreach corner,slow fast typ,$(PARTITION_VIEWS)/garda_part_$(corner).lib)

OPENROAD_VERSION := $(shell $(OPENROAD) -version 2>/dev/null)
STAGE_SETTINGS    = "openroad=$(OPENROAD_VERSION)" "sdc=$($(1)_SDC)"

# ----------------------------------------------------------------------------
# Stage recipe
# ----------------------------------------------------------------------------

# $(call openroad_stage,LEVEL,SCRIPT,LOG,ENVIRONMENT[,THREADS])
define openroad_stage
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@echo "$(1): openroad $(2), log in $(BUILD)/$(1)/logs/$(3).log"
	@start=$$(date +%s); \
	env LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) FLOW_THREADS=$(or $(5),$(FLOW_THREADS)) \
	    FLOW_SDC="$($(1)_SDC)" FLOW_CORNERS="slow fast" PARTITION_VIEWS=$(PARTITION_VIEWS) $(4) \
	    $(OPENROAD) -exit -no_init -no_splash -threads $(or $(5),$(FLOW_THREADS)) $(2) \
	    > $(BUILD)/$(1)/logs/$(3).log 2>&1 \
	    || { tail -n 40 $(BUILD)/$(1)/logs/$(3).log; exit 1; }; \
	echo "$(1): $(3) took $$(( $$(date +%s) - start )) s"
endef

# ----------------------------------------------------------------------------
# Stages of one level
# ----------------------------------------------------------------------------

# Each stage depends on a stamp of its inputs' content (flow/hash_inputs.sh),
# so a fresh checkout with new dates rebuilds nothing that reads the same.
stage_scripts = flow/common.tcl flow/$(1).tcl

define level_stages

$(BUILD)/$(1)/stamps/2_floorplan.sha256: FORCE $($(1)_NETLIST) $($(1)_SDC) $(call stage_scripts,$(1)) flow/floorplan.tcl flow/outline.tcl $(2)
	@flow/hash_inputs.sh $$@ $($(1)_NETLIST) $($(1)_SDC) $(call stage_scripts,$(1)) flow/floorplan.tcl flow/outline.tcl $(2) \
	    -- $(call STAGE_SETTINGS,$(1))

$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/stamps/2_floorplan.sha256
	$$(call openroad_stage,$(1),flow/floorplan.tcl,2_floorplan,NETLIST=$($(1)_NETLIST))

$(BUILD)/$(1)/stamps/3_pdn.sha256: FORCE $(BUILD)/$(1)/2_floorplan.odb $(call stage_scripts,$(1)) flow/pdn.tcl
	@flow/hash_inputs.sh $$@ $(BUILD)/$(1)/2_floorplan.odb $($(1)_SDC) $(call stage_scripts,$(1)) flow/pdn.tcl \
	    -- $(call STAGE_SETTINGS,$(1))

$(BUILD)/$(1)/3_pdn.odb: $(BUILD)/$(1)/stamps/3_pdn.sha256
	$$(call openroad_stage,$(1),flow/pdn.tcl,3_pdn)

$(BUILD)/$(1)/stamps/4_1_global_place.sha256: FORCE $(BUILD)/$(1)/3_pdn.odb $(call stage_scripts,$(1)) flow/place.tcl $(2)
	@flow/hash_inputs.sh $$@ $(BUILD)/$(1)/3_pdn.odb $($(1)_SDC) $(call stage_scripts,$(1)) flow/place.tcl $(2) \
	    -- $(call STAGE_SETTINGS,$(1))

$(BUILD)/$(1)/4_1_global_place.odb: $(BUILD)/$(1)/stamps/4_1_global_place.sha256
	$$(call openroad_stage,$(1),flow/place.tcl,4_1_global_place,PLACE_STEP=global)

$(BUILD)/$(1)/stamps/4_place.sha256: FORCE $(BUILD)/$(1)/4_1_global_place.odb $(call stage_scripts,$(1)) flow/place.tcl $(2)
	@flow/hash_inputs.sh $$@ $(BUILD)/$(1)/4_1_global_place.odb $($(1)_SDC) $(call stage_scripts,$(1)) flow/place.tcl $(2) \
	    -- $(call STAGE_SETTINGS,$(1))

$(BUILD)/$(1)/4_place.odb: $(BUILD)/$(1)/stamps/4_place.sha256
	$$(call openroad_stage,$(1),flow/place.tcl,4_place,PLACE_STEP=detail)

$(BUILD)/$(1)/images/4_place.png: $(BUILD)/$(1)/stamps/4_place.sha256 | $(BUILD)/$(1)/4_place.odb
	@mkdir -p $$(@D)
	$$(call openroad_stage,$(1),flow/place.tcl,4_place_image,PLACE_STEP=image IMAGE=$$@ QT_QPA_PLATFORM=offscreen)

# The floorplan check runs every time it is asked for, and its report stays
# when it fails
.PHONY: $(1)-check-floorplan
$(1)-check-floorplan: $(BUILD)/$(1)/4_place.odb
	$$(call openroad_stage,$(1),flow/check_floorplan.tcl,check_floorplan,CHECK_SOURCE=$$< CHECK_REPORT=$(BUILD)/$(1)/reports/check_floorplan.rpt)

.PHONY: $(1)-floorplan $(1)-pdn $(1)-place
$(1)-floorplan: $(BUILD)/$(1)/2_floorplan.odb
$(1)-pdn: $(BUILD)/$(1)/3_pdn.odb
$(1)-place: $(BUILD)/$(1)/4_place.odb $(BUILD)/$(1)/images/4_place.png $(1)-check-floorplan

endef

$(eval $(call level_stages,garda_part,))
$(eval $(call level_stages,garda_rfi,$(PARTITION_VIEW_FILES)))

# ----------------------------------------------------------------------------
# Partition views, one corner per session
# ----------------------------------------------------------------------------

VIEW_INPUTS := $(garda_part_ABSTRACT_SOURCE) $(garda_part_SDC) $(call stage_scripts,garda_part) flow/abstract.tcl

$(BUILD)/garda_part/stamps/views.sha256: FORCE $(VIEW_INPUTS)
	@flow/hash_inputs.sh $@ $(VIEW_INPUTS) -- $(call STAGE_SETTINGS,garda_part)

$(PARTITION_VIEWS)/garda_part_%.lib: $(BUILD)/garda_part/stamps/views.sha256
	@mkdir -p $(@D)
	$(call openroad_stage,garda_part,flow/abstract.tcl,5_abstract_$*,FLOW_CORNERS=$* ABSTRACT_SOURCE=$(garda_part_ABSTRACT_SOURCE) VIEW_DIR=$(PARTITION_VIEWS))

# The LEF is written in the slow corner's session
$(PARTITION_VIEWS)/garda_part.lef: $(PARTITION_VIEWS)/garda_part_slow.lib

.PHONY: garda_part-views
garda_part-views: $(PARTITION_VIEW_FILES)

# ----------------------------------------------------------------------------
# Top-level global route and channel congestion
# ----------------------------------------------------------------------------

GROUTE_INPUTS := $(BUILD)/garda_rfi/4_place.odb $(garda_rfi_SDC) $(call stage_scripts,garda_rfi) flow/groute.tcl

$(BUILD)/garda_rfi/stamps/4_groute.sha256: FORCE $(GROUTE_INPUTS)
	@flow/hash_inputs.sh $@ $(GROUTE_INPUTS) -- $(call STAGE_SETTINGS,garda_rfi)

$(BUILD)/garda_rfi/4_groute.odb: $(BUILD)/garda_rfi/stamps/4_groute.sha256
	$(call openroad_stage,garda_rfi,flow/groute.tcl,4_groute,QT_QPA_PLATFORM=offscreen)

.PHONY: garda_rfi-groute
garda_rfi-groute: $(BUILD)/garda_rfi/4_groute.odb

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The partition through global placement. It stops on a constraint that
# matches nothing, an unconstrained endpoint, an illegal macro or an
# unconnected supply, and then holds the result to the floorplan targets.
.PHONY: ci-flow
ci-flow: $(BUILD)/garda_part/4_1_global_place.odb
	$(call openroad_stage,garda_part,flow/check_floorplan.tcl,ci_check_floorplan,CHECK_SOURCE=$< CHECK_REPORT=$(BUILD)/garda_part/reports/ci_check_floorplan.rpt)
	@cat $(BUILD)/garda_part/reports/ci_check_floorplan.rpt

include flow/backend.mk
