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
# rebuilds the partition's earlier stages in the ECO folder. Make passes no
# -o down to a further make, so every make in the ECO folder is started
# with ECO_MAKE, on a recipe line marked '+' for -n and the job server.
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) RTL_DIR=$(ECO_SRC)/rtl \
           -o $(ECO_PART)/5_2_route.odb

.PHONY: eco-src eco-synth eco-block eco-part eco-count eco-final eco-views eco-top eco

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
	+@$(ECO_MAKE) $@

eco-synth: $(ECO_PART)/1_synth.v

eco-block: $(ECO_PART)/eco_block.v

# ----------------------------------------------------------------------------
# Patch logic, synthesized alone with the partition's cells
# ----------------------------------------------------------------------------

ECO_BLOCK_SOURCE := eco/leak_patch.v
ECO_BLOCK_SETTINGS = CELL_LIB=$(CELL_LIB_SLOW) 'DONT_USE_CELLS=$(DONT_USE_CELLS)' \
                     ABC_DRIVER_CELL=$(ABC_DRIVER_CELL) ABC_LOAD_FF=$(ABC_LOAD_FF)

$(ECO_PART)/stamps/eco_block.sha256: FORCE
	@flow/hash_inputs.sh $@ $(ECO_BLOCK_SOURCE) flow/eco_block.tcl $(CELL_LIB_SLOW) \
	    -- $(ECO_BLOCK_SETTINGS) "yosys=$$($(YOSYS) -V)"

$(ECO_PART)/eco_block.v: $(ECO_PART)/stamps/eco_block.sha256
	@mkdir -p $(@D)/logs
	@echo "eco: patch logic $@"
	@env $(ECO_BLOCK_SETTINGS) BLOCK_SOURCE=$(ECO_BLOCK_SOURCE) BLOCK_NETLIST=$@ \
	    $(YOSYS) -q -l $(@D)/logs/eco_block.log -c flow/eco_block.tcl
	@grep -E 'cells$$' $(@D)/eco_block_stat.txt

# ----------------------------------------------------------------------------
# ECO stage on the closed partition
# ----------------------------------------------------------------------------

ECO_INPUTS := $(CLOSED_PART)/6_final.odb $(CLOSED_PART)/6_final.v \
              $(CLOSED_PART)/reports/scan_chains.txt $(ECO_PART)/eco_block.v $(garda_part_SDC) \
              $(call stage_scripts,garda_part) flow/eco.tcl flow/eco_patch.py flow/eco_cones.py

$(ECO_PART)/stamps/5_3_eco.sha256: FORCE $(ECO_INPUTS)
	@flow/hash_inputs.sh $@ $(ECO_INPUTS) -- $(call STAGE_SETTINGS,garda_part)

$(ECO_PART)/5_3_eco.odb: $(ECO_PART)/stamps/5_3_eco.sha256
	@mkdir -p $(ECO_PART)/logs $(ECO_PART)/reports
	@echo "garda_part: openroad flow/eco.tcl, log in $(ECO_PART)/logs/5_3_eco.log"
	@start=$$(date +%s); \
	env LEVEL=garda_part BUILD_DIR=$(ECO_PART) FLOW_THREADS=$(FLOW_THREADS) \
	    FLOW_SDC="$(garda_part_SDC)" FLOW_CORNERS="slow fast" PARTITION_VIEWS=$(ECO_PART)/views \
	    CLOSED_DIR=$(CLOSED_PART) \
	    $(OPENROAD) -exit -no_init -no_splash -threads $(FLOW_THREADS) flow/eco.tcl \
	    > $(ECO_PART)/logs/5_3_eco.log 2>&1 \
	    || { tail -n 40 $(ECO_PART)/logs/5_3_eco.log; exit 1; }; \
	echo "garda_part: 5_3_eco took $$(( $$(date +%s) - start )) s"
	@ln -sfn 5_3_eco.odb $(ECO_PART)/5_2_route.odb
	@ln -sfn 5_3_eco.sdc $(ECO_PART)/5_2_route.sdc

eco-part: $(ECO_PART)/5_3_eco.odb

# ----------------------------------------------------------------------------
# Finished partition, its change count, its views and the top on them
# ----------------------------------------------------------------------------

$(ECO_PART)/6_final.odb: $(ECO_PART)/5_3_eco.odb $(ECO_PART)/1_synth.v FORCE
	+@$(ECO_MAKE) $@

# Added, removed and resized instances of the finished partition against the
# closed one
$(ECO_PART)/reports/eco_count.rpt: $(ECO_PART)/6_final.odb flow/eco_count.py
	python3 flow/eco_count.py --closed $(CLOSED_PART)/6_final.v --changed $(ECO_PART)/6_final.v \
	    --limit $(ECO_CHANGE_LIMIT) --report $@

eco-count: $(ECO_PART)/reports/eco_count.rpt

eco-final: $(ECO_PART)/reports/eco_count.rpt

eco-views: $(ECO_PART)/reports/eco_count.rpt
	+@$(ECO_MAKE) garda_part-views

$(ECO_TOP)/6_final.odb: eco-views FORCE
	+@$(ECO_MAKE) $@

eco-top: $(ECO_TOP)/6_final.odb

eco: eco-top
