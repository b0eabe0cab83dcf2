# ============================================================================
# Makefile  Build flow of Garda-RFI
# ============================================================================

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

LEVELS      := garda_part garda_rfi
LEVEL       ?= garda_part
NUM_THREADS ?= 4
BUILD       ?= build

YOSYS    ?= yosys
OPENROAD ?= openroad

export TMPDIR := /tmp
export NUM_THREADS

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

PDK_ROOT     ?= /opt/pdk
FLOW_HOME    ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
CELL_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

CELL_LIB_SLOW := $(CELL_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LIB_FAST := $(CELL_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
CELL_LIB_TYP  := $(CELL_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# Both levels read every macro's view, since the shared wrappers name them all
MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist

MACRO_LIBS_SLOW := $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
MACRO_LIBS_FAST := $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
MACRO_LIBS_TYP  := $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

include flow/rtl_files.mk

# ----------------------------------------------------------------------------
# Synthesis settings
# ----------------------------------------------------------------------------

# Cells that ABC and dfflibmap never pick: clock gates (instantiated in the
# RTL), latches and delay cells, scan flops (placed by scan_replace later),
# and the double-drive flops
DONT_USE_CELLS := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dl* \
                  sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_dfrbpq_2

BUFFER_CELLS     := sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
TIEHI_CELL       := sg13g2_tiehi L_HI
TIELO_CELL       := sg13g2_tielo L_LO
PORT_BUFFER_CELL := sg13g2_buf_1 A X
ABC_DRIVER_CELL  := sg13g2_buf_4
ABC_LOAD_FF      := 10

# ABC's timing-driven buffers stay in, so that the netlist times sensibly
# before placement. The stat report counts the cells without them as well.
REMOVE_BUFFERS ?= 0

# The partition keeps its lanes as modules. The top's garda_part instances
# are hardened separately and stay black boxes.
KEEP_MODULES_garda_part := garda_lane
KEEP_MODULES_garda_rfi  :=

# Multipliers as Booth trees in the partition. The top's correction
# multiplier (29 x 7 bits a partial product) maps about 1.5 ns faster
# without them (ABC's estimate at the slow corner, 2.98 against 4.44 ns),
# since the Booth pass ends each product in an adder of its own that the
# Sklansky map never sees.
BOOTH_garda_part := 1
BOOTH_garda_rfi  := 0
BLACKBOXES_garda_part   :=
BLACKBOXES_garda_rfi    := garda_part

synth_settings = \
    DESIGN=$(1) \
    'RTL_FILES=$(RTL_FILES_$(1))' \
    'BLACKBOXES=$(BLACKBOXES_$(1))' \
    'BLACKBOX_FILES=$(foreach module,$(BLACKBOXES_$(1)),$(RTL_FILES_$(module)))' \
    'KEEP_MODULES=$(KEEP_MODULES_$(1))' \
    BOOTH=$(BOOTH_$(1)) \
    CELL_LIB=$(CELL_LIB_SLOW) \
    'MACRO_LIBS=$(MACRO_LIBS_SLOW)' \
    'DONT_USE_CELLS=$(DONT_USE_CELLS)' \
    'BUFFER_CELLS=$(BUFFER_CELLS)' \
    'TIEHI_CELL=$(TIEHI_CELL)' \
    'TIELO_CELL=$(TIELO_CELL)' \
    'PORT_BUFFER_CELL=$(PORT_BUFFER_CELL)' \
    ABC_DRIVER_CELL=$(ABC_DRIVER_CELL) \
    ABC_LOAD_FF=$(ABC_LOAD_FF) \
    REMOVE_BUFFERS=$(REMOVE_BUFFERS)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: all synth synth-all FORCE

all: synth-all

synth: $(BUILD)/$(LEVEL)/1_synth.v

synth-all: $(foreach level,$(LEVELS),$(BUILD)/$(level)/1_synth.v)

FORCE:

# Stamps and checkpoints are kept, never removed as intermediate files
.NOTINTERMEDIATE:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth_inputs = $(sort $(RTL_FILES_$(1)) $(foreach module,$(BLACKBOXES_$(1)),$(RTL_FILES_$(module)))) \
               flow/synth.tcl $(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW)

# Rewritten only when the sources, the kit views or the settings change
$(BUILD)/%/stamps/synth.sha256: FORCE
	@flow/hash_inputs.sh $@ $(call synth_inputs,$*) -- $(call synth_settings,$*) "yosys=$$($(YOSYS) -V)"

$(BUILD)/%/1_synth.v: $(BUILD)/%/stamps/synth.sha256
	@mkdir -p $(BUILD)/$*/logs
	@echo "synth $*: log in $(BUILD)/$*/logs/1_synth.log"
	@start=$$(date +%s); \
	env $(call synth_settings,$*) RESULT_DIR=$(BUILD)/$* REPORT_DIR=$(BUILD)/$*/reports \
	    $(YOSYS) -q -l $(BUILD)/$*/logs/1_synth.log -c flow/synth.tcl; \
	echo "synth $*: $$(( $$(date +%s) - start )) s"; \
	grep -E '^Total cells' $(BUILD)/$*/reports/synth_stat.txt

# ----------------------------------------------------------------------------
# Later stages
# ----------------------------------------------------------------------------

include flow/stages.mk
include eco/eco.mk
include flow/handoff.mk

# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8

.PHONY: ci ci-model ci-reset ci-antenna ci-bench-part ci-bench-top ci-early-part ci-early-top

# Model arithmetic against hand-computed values
ci-model:
	python3 -m pytest -q tests/test_model.py

# Four-state reset simulation of both levels in Icarus
ci-reset:
	tests/reset/run.sh

# The GDS antenna check (check-antenna-gds) on small layouts of known result
ci-antenna:
	PYTHON_EXE=$(PYTHON_EXE) KLAYOUT=$(KLAYOUT) tests/antenna/run.sh $(BUILD)/checks/antenna_test

# The bench on the RTL, with coverage and mutants, at both levels
ci-bench-part:
	$(SIGNOFF) run signoff/garda_part.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_part_bench

ci-bench-top:
	$(SIGNOFF) run signoff/garda_rfi.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_rfi_bench

# Constraints of each level: the partition as placed, the top as synthesized
ci-early-part: $(BUILD)/garda_part/4_1_global_place.odb
	$(SIGNOFF) run signoff/garda_part.toml --early $< -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_part_early

ci-early-top: $(BUILD)/garda_rfi/1_synth.v
	$(SIGNOFF) run signoff/garda_rfi.toml --early $< -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_rfi_early

# The partition's chains, stitched on the placed database, held to the chain
# targets and shifted through in simulation
.PHONY: ci-scan
ci-scan: garda_part-check-scan
	python3 tests/scan/run.py --level garda_part --netlist $(BUILD)/garda_part/4_2_scan.v \
	    --chains $(BUILD)/garda_part/reports/scan_chains.txt

CI_STEPS := ci-model ci-reset ci-antenna ci-bench-part ci-bench-top ci-flow ci-scan ci-early-part ci-early-top

# Every step runs; the last line counts them
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); \
	        echo "=== $$step FAILED"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Own checks of the finished layout
# ----------------------------------------------------------------------------

# Databases and reports follow BUILD, so that a make of the ECO runs the
# same checks in the ECO's folders
CHECK_THREADS ?= 2
CHECK_OPENROAD = $(OPENROAD) -exit -no_init -no_splash -threads $(CHECK_THREADS)
CHECK_DIR  := $(BUILD)/checks
FINAL_PART := $(BUILD)/garda_part/6_final.odb
FINAL_TOP  := $(BUILD)/garda_rfi/6_final.odb

.PHONY: check-scan check-utilization check-utilization-place check-utilization-final check-channels \
        check-port-clocks check-em check-flat-timing check-offgrid check-macros own-checks \
        check-antenna-gds check-antenna-gds-part check-antenna-gds-top

# Shift through every chain of the routed netlists
check-scan: $(FINAL_PART) $(FINAL_TOP)
	python3 tests/scan/run.py --level garda_part --netlist $(BUILD)/garda_part/6_final.v \
	    --chains $(BUILD)/garda_part/reports/scan_chains.txt --work $(CHECK_DIR)/scan/garda_part
	python3 tests/scan/run.py --level garda_rfi --netlist $(BUILD)/garda_rfi/6_final.v \
	    --chains $(BUILD)/garda_rfi/reports/scan_chains.txt --partition-netlist $(BUILD)/garda_part/6_final.v \
	    --work $(CHECK_DIR)/scan/garda_rfi

# The outline is sized at placement for 53%; the finished partition adds the
# tree, hold and antenna cells
check-utilization: check-utilization-place check-utilization-final

check-utilization-place: $(BUILD)/garda_part/4_place.odb
	CHECK_SOURCE=$(BUILD)/garda_part/4_place.odb UTILIZATION_MIN=51 UTILIZATION_MAX=55 \
	    CHECK_REPORT=$(CHECK_DIR)/utilization_place.rpt $(CHECK_OPENROAD) flow/check_utilization.tcl

check-utilization-final: $(FINAL_PART)
	CHECK_SOURCE=$(FINAL_PART) UTILIZATION_MIN=51 UTILIZATION_MAX=60 \
	    CHECK_REPORT=$(CHECK_DIR)/utilization_final.rpt $(CHECK_OPENROAD) flow/check_utilization.tcl

check-channels: $(FINAL_TOP)
	CHECK_SOURCE=$(FINAL_TOP) CHANNEL_MAX=40 CHECK_REPORT=$(CHECK_DIR)/channels.rpt \
	    $(CHECK_OPENROAD) flow/check_channels.tcl

# Insertion delay and skew of the registers on port paths, each level and mode
check-port-clocks: $(FINAL_PART) $(FINAL_TOP)
	@for level in garda_part garda_rfi; do \
	    for mode in func shift; do \
	        LEVEL=$$level MODE=$$mode ODB=$(BUILD)/$$level/6_final.odb PARTITION_VIEWS=$(PARTITION_VIEWS) \
	            REPORT_DIR=$(CHECK_DIR)/port_clocks $(CHECK_OPENROAD) flow/check_port_clocks.tcl || exit 1; \
	    done; \
	done

# The top reads the partition's power at the check's typical corner, so the
# partition runs first
check-em: $(FINAL_PART) $(FINAL_TOP)
	LEVEL=garda_part ODB=$(FINAL_PART) REPORT_DIR=$(CHECK_DIR)/em $(CHECK_OPENROAD) flow/check_em.tcl
	LEVEL=garda_rfi ODB=$(FINAL_TOP) REPORT_DIR=$(CHECK_DIR)/em \
	    PARTITION_REPORT=$(CHECK_DIR)/em/garda_part/power_typ.rpt $(CHECK_OPENROAD) flow/check_em.tcl

check-flat-timing: $(FINAL_PART) $(FINAL_TOP)
	THREADS=$(CHECK_THREADS) REPORT_DIR=$(CHECK_DIR)/flat_timing \
	    TOP_NETLIST=$(BUILD)/garda_rfi/6_final.v 'TOP_SPEF=$(BUILD)/garda_rfi/6_final_{corner}.spef' \
	    PART_NETLIST=$(BUILD)/garda_part/6_final.v 'PART_SPEF=$(BUILD)/garda_part/6_final_{corner}.spef' \
	    flow/flat_timing.sh

# Metal1 pin shapes on the 5 nm grid in the top's GDS, partitions included
# and the kit's SRAMs left out. It stands in for sign-off's rule
# metal1_pin_Offgrid at the top, which reads the kit's SRAMs inside the
# partitions (signoff/pending). Without the black boxes it fails on the
# kit's own SRAM layout.
PYTHON_EXE ?= python3
KIT_SRAMS := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
check-offgrid: $(BUILD)/garda_rfi/6_final.gds
	@mkdir -p $(CHECK_DIR)
	$(PYTHON_EXE) flow/check_offgrid.py $(BUILD)/garda_rfi/6_final.gds --top garda_rfi \
	    $(foreach cell,$(KIT_SRAMS),--black-box $(cell)) --report $(CHECK_DIR)/offgrid.rpt

# Antenna ratios on each level's GDS, with the metal and gates inside its
# macros, by a stricter copy of the kit's deck made at run time: a diode or
# driver counts only from the metal layer that joins it to the gate. Neither
# sign-off's antenna check (the router's, on the LEF abstracts) nor the kit's
# deck sees these (signoff/pending). Each level takes over half an hour.
ANTENNA_THREADS ?= 4
check-antenna-gds: check-antenna-gds-part check-antenna-gds-top

check-antenna-gds-part: $(BUILD)/garda_part/6_final.gds
	$(PYTHON_EXE) flow/check_antenna_gds.py $< --top garda_part --threads $(ANTENNA_THREADS) \
	    --klayout $(KLAYOUT) --work $(CHECK_DIR)/antenna_gds/garda_part \
	    --report $(CHECK_DIR)/antenna_gds_garda_part.rpt

check-antenna-gds-top: $(BUILD)/garda_rfi/6_final.gds
	$(PYTHON_EXE) flow/check_antenna_gds.py $< --top garda_rfi --threads $(ANTENNA_THREADS) \
	    --klayout $(KLAYOUT) --work $(CHECK_DIR)/antenna_gds/garda_rfi \
	    --report $(CHECK_DIR)/antenna_gds_garda_rfi.rpt

# Every macro of the closed partition and top, SRAMs and partitions, keeps
# its instance name, master, location and orientation in the ECO. The
# frozen check of sign-off has no key for macros alone.
check-macros: $(FINAL_PART) $(FINAL_TOP) $(ECO_PART)/6_final.odb $(ECO_TOP)/6_final.odb
	@status=0; \
	for level in garda_part garda_rfi; do \
	    CLOSED_SOURCE=$(BUILD)/$$level/6_final.odb CHECK_SOURCE=$(ECO_BUILD)/$$level/6_final.odb \
	        CHECK_REPORT=$(CHECK_DIR)/macros_$$level.rpt $(CHECK_OPENROAD) flow/check_macros.tcl || status=1; \
	done; \
	exit $$status

# $(call check_steps,TITLE,STEPS): every step runs; the last line counts them
define check_steps
	+@passed=0; failed=0; \
	for step in $(2); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); \
	        echo "=== $$step FAILED"; \
	    fi; \
	done; \
	echo "$(1): $$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

own-checks:
	$(call check_steps,own checks,ci-reset check-scan check-utilization check-channels check-port-clocks check-em check-flat-timing check-offgrid check-antenna-gds)

# ----------------------------------------------------------------------------
# Own checks of the ECO
# ----------------------------------------------------------------------------

# Each check of the finished layout runs on the ECO's databases in a make
# of its own in the ECO's folder (ECO_MAKE). own-checks there would start
# its steps without the -o of ECO_MAKE and rebuild the partition from
# synthesis in that folder. The ECO has no placement stage, so only the
# finished partition's utilization is checked. The four-state reset
# simulation is not run on the ECO, because Icarus does not read the
# streaming concatenation of the late change's sequencer.
ECO_CHECKS := check-scan check-utilization-final check-channels check-port-clocks check-em \
              check-flat-timing check-offgrid check-antenna-gds

.PHONY: $(addprefix eco-,$(ECO_CHECKS)) own-checks-eco

$(addprefix eco-,$(ECO_CHECKS)): eco-%: $(ECO_TOP)/6_final.odb
	+@$(ECO_MAKE) $*

# The ECO partition's GDS alone, without its top
.PHONY: eco-check-antenna-gds-part
eco-check-antenna-gds-part: $(ECO_PART)/6_final.odb
	+@$(ECO_MAKE) check-antenna-gds-part

own-checks-eco:
	$(call check_steps,own checks of the ECO,eco-count check-macros $(addprefix eco-,$(ECO_CHECKS)))

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

.PHONY: signoff signoff-part signoff-top signoff-part-eco signoff-top-eco

# Each level from a clean checkout to GDS, then the whole sign-off run of the
# level and the own checks, first of the frozen design and then of the ECO.
# A partition's run comes before its top's, since the top's 'levels' check
# reads it.
signoff-part: $(FINAL_PART) garda_part-views
	$(SIGNOFF) run signoff/garda_part.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/garda_part

signoff-top: $(FINAL_TOP)
	$(SIGNOFF) run signoff/garda_rfi.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/garda_rfi

signoff-part-eco: $(ECO_PART)/6_final.odb
	$(SIGNOFF) run signoff/garda_part_eco.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/garda_part_eco

signoff-top-eco: $(ECO_TOP)/6_final.odb
	$(SIGNOFF) run signoff/garda_rfi_eco.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/garda_rfi_eco

# The top's supply is fed at the ends of its TopMetal2 straps, where the chip
# grid joins it. The generated list is committed, since sign-off reads it.
.PHONY: power-feeds
power-feeds: $(BUILD)/garda_rfi/3_pdn.odb
	ODB=$< FEED_LAYER=TopMetal2 FEEDS=signoff/garda_rfi.feeds.toml $(CHECK_OPENROAD) flow/power_feeds.tcl

signoff:
	$(call check_steps,sign-off,signoff-part signoff-top own-checks signoff-part-eco signoff-top-eco own-checks-eco)

# ----------------------------------------------------------------------------
# Pictures for the run records
# ----------------------------------------------------------------------------

.PHONY: pictures
pictures:
	python3 flow/pictures.py \
	    garda_part_place=$(BUILD)/garda_part/images/4_place.png \
	    garda_rfi_place=$(BUILD)/garda_rfi/images/4_place.png \
	    garda_rfi_congestion=$(BUILD)/garda_rfi/images/4_groute_congestion.png \
	    garda_part_final=$(BUILD)/garda_part/images/6_final.png \
	    garda_rfi_final=$(BUILD)/garda_rfi/images/6_final.png
