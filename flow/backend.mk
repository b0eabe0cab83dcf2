# ============================================================================
# backend.mk  Scan, clock tree, routing and finishing rules
# ============================================================================

# Chain limit for the scan check alone. Left empty, the level's own applies;
# 'make garda_part-check-scan SCAN_CHAIN_LIMIT=800' shows the check failing
# on the stitched partition, whose chains hold about 870 flops.
SCAN_CHAIN_LIMIT ?=

# The top's chain list names the partition's chains, whose lengths come from
# the partition's own list
PARTITION_SCAN_CHAINS ?= $(BUILD)/garda_part/reports/scan_chains.txt
garda_part_SCAN_INPUTS :=
garda_part_SCAN_ENV    :=
garda_rfi_SCAN_INPUTS  := $(PARTITION_SCAN_CHAINS)
garda_rfi_SCAN_ENV     := PARTITION_SCAN_CHAINS=$(PARTITION_SCAN_CHAINS)

# Only the top builds clock trunks
garda_part_CTS_INPUTS  :=
garda_rfi_CTS_INPUTS   := flow/clock_trunk.tcl

# The top's detailed route ends after 14 iterations, and a second detailed
# route of up to 30 iterations continues it in a stage of its own
# (5_2_continue, flow/route.tcl), at 6 threads: on build A it took the 142
# violations that the first left to 0 after 21 iterations, where the first
# route's count had fallen by 3 an iteration (run record "Top level: the
# continued detailed route", section 1). The route stage then repairs
# antennas in up to three rounds, each with a detailed route of up to 30
# iterations, and does not mend: on build A the mending raised 179
# violations to 256 and then to about 1,000 (run record "Top level: ties
# and density in the east strip", section 6). The routed repair's routes
# end after 30 iterations too, and its antenna rounds run in a session of
# their own (flow/repair_routed.tcl).
#
# ROUTE_KEEP_VIOLATIONS=1 keeps a routed database that still has
# violations, so that the later stages and sign-off measure it; sign-off's
# design-rule check then fails on them. By default the stage stops.
ROUTE_KEEP_VIOLATIONS ?= 0
garda_part_DROUTE_ENV  :=
garda_rfi_DROUTE_ENV   := ROUTE_END_ITERATION=14
garda_rfi_CONTINUE_ENV := ROUTE_CONTINUE_END_ITERATION=30
garda_part_ROUTE_SOURCE := 5_2_droute
garda_rfi_ROUTE_SOURCE  := 5_2_continue
garda_part_MEND_ENV    :=
garda_rfi_MEND_ENV     := ROUTE_SOURCE=5_2_continue ROUTE_MEND_ROUNDS=0 ROUTE_ANTENNA_ROUNDS=3 \
                          ROUTE_ANTENNA_END_ITERATION=30 ROUTE_KEEP_VIOLATIONS=$(ROUTE_KEEP_VIOLATIONS)
garda_part_REPAIR_ENV  :=
garda_rfi_REPAIR_ENV   := REPAIR_ROUTE_END_ITERATION=30 ROUTE_KEEP_VIOLATIONS=$(ROUTE_KEEP_VIOLATIONS) \
                          REPAIR_ANTENNAS_APART=1

KLAYOUT ?= klayout

# ----------------------------------------------------------------------------
# Stages of one level
# ----------------------------------------------------------------------------

# $(call backend_stage,LEVEL,STAGE,SOURCE,SCRIPT,EXTRA_INPUTS,ENVIRONMENT[,THREADS])
define backend_stage

$(BUILD)/$(1)/stamps/$(2).sha256: FORCE $(BUILD)/$(1)/$(3).odb $(call stage_scripts,$(1)) flow/$(4) $(5)
	@flow/hash_inputs.sh $$@ $(BUILD)/$(1)/$(3).odb $($(1)_SDC) $(call stage_scripts,$(1)) flow/$(4) $(5) \
	    -- $(call STAGE_SETTINGS,$(1)) $(6) $(if $(7),threads=$(7))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/stamps/$(2).sha256
	$$(call openroad_stage,$(1),flow/$(4),$(2),$(6),$(7))

endef

# The clock-tree stage runs on one thread. Its closing optimize_mirroring
# settles ties on straight buffer chains in an order that the threaded
# repair before it leaves, so at 8 threads the cells it flipped changed from
# run to run.
define level_backend

$(call backend_stage,$(1),4_2_scan,4_place,scan.tcl,$($(1)_SCAN_INPUTS),$($(1)_SCAN_ENV))
$(call backend_stage,$(1),5_cts,4_2_scan,cts.tcl,$($(1)_CTS_INPUTS),,1)
$(call backend_stage,$(1),5_1_groute,5_cts,route.tcl,,ROUTE_STEP=global)
$(call backend_stage,$(1),5_2_droute,5_1_groute,route.tcl,,ROUTE_STEP=detail $($(1)_DROUTE_ENV))
$(call backend_stage,$(1),5_2_route,$($(1)_ROUTE_SOURCE),route.tcl,,ROUTE_STEP=mend $($(1)_MEND_ENV))
$(call backend_stage,$(1),5_3_repair,5_2_route,repair_routed.tcl,flow/extract.tcl,$($(1)_REPAIR_ENV))
$(call backend_stage,$(1),6_final,5_3_repair,finish.tcl,flow/extract.tcl $(2),KLAYOUT=$(KLAYOUT) QT_QPA_PLATFORM=offscreen)

# The check alone, on the stitched database, every time it is asked for
.PHONY: $(1)-check-scan
$(1)-check-scan: $(BUILD)/$(1)/4_2_scan.odb
	$$(call openroad_stage,$(1),flow/scan.tcl,4_2_scan_check,SCAN_STEP=check SCAN_CHAIN_LIMIT=$(SCAN_CHAIN_LIMIT) $($(1)_SCAN_ENV))

.PHONY: $(1)-scan $(1)-cts $(1)-route $(1)-repair $(1)-final
$(1)-scan: $(BUILD)/$(1)/4_2_scan.odb
$(1)-cts: $(BUILD)/$(1)/5_cts.odb
$(1)-route: $(BUILD)/$(1)/5_2_route.odb
$(1)-repair: $(BUILD)/$(1)/5_3_repair.odb
$(1)-final: $(BUILD)/$(1)/6_final.odb

endef

# The top's GDS holds the partition's
$(eval $(call level_backend,garda_part,))
$(eval $(call level_backend,garda_rfi,$(BUILD)/garda_part/6_final.gds))

# Only the top continues its detailed route
$(eval $(call backend_stage,garda_rfi,5_2_continue,5_2_droute,route.tcl,,ROUTE_STEP=continue $(garda_rfi_CONTINUE_ENV),6))

# Written by the final stage with the database. One rule a file, since a
# pattern rule with several targets is grouped, and a missing file then
# deleted the others on the error.
$(BUILD)/%/6_final.gds: $(BUILD)/%/6_final.odb
	@test -f $@

$(BUILD)/%/6_final_slow.spef: $(BUILD)/%/6_final.odb
	@test -f $@

$(BUILD)/%/6_final_typ.spef: $(BUILD)/%/6_final.odb
	@test -f $@

$(BUILD)/%/6_final_fast.spef: $(BUILD)/%/6_final.odb
	@test -f $@
