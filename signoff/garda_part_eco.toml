# ============================================================================
# garda_part_eco.toml  Sign-off configuration of the partition's ECO
# ============================================================================

include = "signoff/garda_part.limits.toml"
name    = "garda_part-eco"
design  = "designs/garda_part_eco.json"

[files]
synth = "build/eco/garda_part/1_synth.v"
odb   = "build/eco/garda_part/6_final.odb"
gds   = "build/eco/garda_part/6_final.gds"

# ---------------------------------------------------------------------------
# Closed database
# ---------------------------------------------------------------------------

# Repair may size and move the cells on the new paths, so placement is held
# by the change's size below and not cell by cell. The spectrum count, its
# copies in lanes 1 to 3 and the lanes' leak registers are the only new
# clock sinks.
[frozen]
start  = "build/garda_part/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_sequencer.spectrum_count*", "g_lane*spectrum_count*", "g_lane*leak_re*", "g_lane*leak_im*", "clkbuf_leaf_eco_*"]
reason = "the spectrum count and the leak registers of the late change are new sinks of the lane clock, on new leaf buffers where the leaves near them are full"

# ---------------------------------------------------------------------------
# Size of the change
# ---------------------------------------------------------------------------

# At most 2,246 instances, under five percent of the closed partition's
# 46,147 (fill and decap cells aside); flow/eco_count.py holds the same sum
# to five percent of that count
[[goal]]
figure = "cells_changed"
value  = "cells_added + cells_removed + cells_resized"
max    = 2246

[[fault]]
name    = "eco_count_resized"
build   = "python3 tests/faults/eco_count_resized.py build/garda_part/6_final.v build/eco/garda_part/6_final.v"
command = "python3 flow/eco_count.py --closed build/garda_part/6_final.v --changed build/eco/garda_part/6_final.v --limit 5 --report build/eco/garda_part/reports/eco_count_fault.rpt"
says    = "FAIL"

# Every macro of the closed partition keeps its name, master, location and
# orientation; flow/check_macros.tcl holds that, since [frozen] has no key
# for macros alone
[[fault]]
name    = "macro_moved"
build   = "env FAULT_SOURCE=build/eco/garda_part/6_final.odb FAULT_OUTPUT=build/eco/garda_part/6_final.odb openroad -exit -no_init -no_splash tests/faults/macro_moved.tcl"
command = "env CLOSED_SOURCE=build/garda_part/6_final.odb CHECK_SOURCE=build/eco/garda_part/6_final.odb openroad -exit -no_init -no_splash flow/check_macros.tcl"
says    = "moved from"
needs   = ["build/garda_part/6_final.odb", "build/eco/garda_part/6_final.odb"]

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/garda_part_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/garda_part_shift.sdc"]

# ---------------------------------------------------------------------------
# Partition port budgets
# ---------------------------------------------------------------------------

[[timing.port]]
name     = ["vec_*", "cfg_req_*"]
modes    = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name      = ["beam_*", "cfg_rsp_*"]
modes     = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["scan_*", "test_mode"]
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous reset input, synchronized in assertion and release"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "chains are stitched on the placed database and the ECO's new registers join them; the RTL ties the scan outputs low"
