# ============================================================================
# eco.mk  Late change built as an ECO on the closed partition
# ============================================================================

ECO_BUILD   := $(BUILD)/eco
ECO_SRC     := $(ECO_BUILD)/src
ECO_PART    := $(ECO_BUILD)/garda_part
ECO_TOP     := $(ECO_BUILD)/garda_rfi
CLOSED_PART := $(BUILD)/garda_part

# Patches in the order they are applied, each relative to the repository root
ECO_PATCHES ?= eco/leak_rtl.patch eco/leak_model.patch eco/leak_bench.patch
ECO_SOURCE_DIRS := rtl model tb tests/cases
ECO_SOURCE_FILES = $(shell find $(ECO_SOURCE_DIRS) -type f ! -path '*/__pycache__/*' ! -name '*.pyc' | LC_ALL=C sort)

# Instances that the change may add, remove or resize, in percent of the
# closed partition's
ECO_CHANGE_LIMIT ?= 5

# The ECO levels are built by the stock rules in a make of their own, whose
# build folder is the ECO's. The ECO stage stands in for the partition's
# routed database there (5_2_route.odb links to it), so that make never
# rebuilds the partition's earlier stages in the ECO folder.
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) RTL_DIR=$(ECO_SRC)/rtl \
           -o $(ECO_PART)/5_2_route.odb

.PHONY: eco-src eco-synth eco-part eco-count eco-final eco-views eco-top eco

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

$(ECO_BUILD)/stamps/src.sha256: FORCE
	@flow/hash_inputs.sh $@ $(ECO_SOURCE_FILES) $(ECO_PATCHES) -- "patches=$(ECO_PATCHES)"

$(ECO_SRC)/patched: $(ECO_BUILD)/stamps/src.sha256
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)/tests
	@cp -r rtl model tb $(ECO_SRC)/
	@cp -r tests/cases $(ECO_SRC)/tests/
	@for patch in $(ECO_PATCHES); do \
	    echo "eco: applying $$patch"; \
	    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) -i "$$(realpath "$$patch")"; \
	done
	@touch $@

eco-src: $(ECO_SRC)/patched

# ----------------------------------------------------------------------------
# Synthesis of the patched partition, with the frozen rule's settings
# ----------------------------------------------------------------------------

$(ECO_PART)/1_synth.v: $(ECO_SRC)/patched FORCE
	@$(ECO_MAKE) $@

eco-synth: $(ECO_PART)/1_synth.v

# ----------------------------------------------------------------------------
# Generic-gate netlists, which show the registers that the change reaches
# ----------------------------------------------------------------------------

# Built from the sources that the make in question reads: the closed ones
# here, the patched ones in the ECO's make
$(BUILD)/%/stamps/generic.sha256: FORCE
	@flow/hash_inputs.sh $@ $(call synth_inputs,garda_part) flow/eco_generic.tcl \
	    -- $(call synth_settings,garda_part) "yosys=$$($(YOSYS) -V)"

$(BUILD)/%/generic.v: $(BUILD)/%/stamps/generic.sha256
	@mkdir -p $(@D)/logs
	@echo "generic netlist $@"
	@env $(call synth_settings,garda_part) GENERIC_NETLIST=$@ \
	    $(YOSYS) -q -l $(@D)/logs/generic.log -c flow/eco_generic.tcl

$(ECO_PART)/generic.v: $(ECO_SRC)/patched FORCE
	@$(ECO_MAKE) $@

# ----------------------------------------------------------------------------
# ECO stage on the closed partition
# ----------------------------------------------------------------------------

ECO_INPUTS := $(CLOSED_PART)/6_final.odb $(CLOSED_PART)/6_final.v $(CLOSED_PART)/1_synth.v \
              $(CLOSED_PART)/reports/scan_chains.txt $(ECO_BUILD)/closed/generic.v \
              $(ECO_PART)/1_synth.v $(ECO_PART)/generic.v $(garda_part_SDC) \
              $(call stage_scripts,garda_part) flow/eco.tcl flow/eco_cones.py flow/eco_generic.tcl

$(ECO_PART)/stamps/5_3_eco.sha256: FORCE $(ECO_INPUTS)
	@flow/hash_inputs.sh $@ $(ECO_INPUTS) -- $(call STAGE_SETTINGS,garda_part)

$(ECO_PART)/5_3_eco.odb: $(ECO_PART)/stamps/5_3_eco.sha256
	@mkdir -p $(ECO_PART)/logs $(ECO_PART)/reports
	@echo "garda_part: openroad flow/eco.tcl, log in $(ECO_PART)/logs/5_3_eco.log"
	@start=$$(date +%s); \
	env LEVEL=garda_part BUILD_DIR=$(ECO_PART) FLOW_THREADS=$(FLOW_THREADS) \
	    FLOW_SDC="$(garda_part_SDC)" FLOW_CORNERS="slow fast" PARTITION_VIEWS=$(ECO_PART)/views \
	    CLOSED_DIR=$(CLOSED_PART) CLOSED_GENERIC=$(ECO_BUILD)/closed/generic.v \
	    $(OPENROAD) -exit -no_init -no_splash -threads $(FLOW_THREADS) flow/eco.tcl \
	    > $(ECO_PART)/logs/5_3_eco.log 2>&1 \
	    || { tail -n 40 $(ECO_PART)/logs/5_3_eco.log; exit 1; }; \
	echo "garda_part: 5_3_eco took $$(( $$(date +%s) - start )) s"
	@ln -sfn 5_3_eco.odb $(ECO_PART)/5_2_route.odb
	@ln -sfn 5_3_eco.sdc $(ECO_PART)/5_2_route.sdc

eco-part: $(ECO_PART)/5_3_eco.odb

# Added, removed and resized instances against the closed partition
$(ECO_PART)/reports/eco_count.rpt: $(ECO_PART)/5_3_eco.odb flow/eco_count.py
	python3 flow/eco_count.py --closed $(CLOSED_PART)/6_final.v --changed $(ECO_PART)/5_3_eco.v \
	    --limit $(ECO_CHANGE_LIMIT) --report $@

eco-count: $(ECO_PART)/reports/eco_count.rpt

# ----------------------------------------------------------------------------
# Finished partition, its views and the top on them
# ----------------------------------------------------------------------------

$(ECO_PART)/6_final.odb: $(ECO_PART)/5_3_eco.odb $(ECO_PART)/reports/eco_count.rpt FORCE
	@$(ECO_MAKE) $@

eco-final: $(ECO_PART)/6_final.odb

eco-views: $(ECO_PART)/6_final.odb
	@$(ECO_MAKE) garda_part-views

$(ECO_TOP)/6_final.odb: eco-views FORCE
	@$(ECO_MAKE) $@

eco-top: $(ECO_TOP)/6_final.odb

eco: eco-top
