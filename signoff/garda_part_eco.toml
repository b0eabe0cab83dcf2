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

# The ECO sweeps the closed cones that the change replaces, and repair may
# size and move the cells on the new paths, so placement is held by the
# change's size below and not cell by cell. The spectrum count is the only
# new clock sink.
[frozen]
start  = "build/garda_part/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["threshold*"]
reason = "the spectrum count registers of the leak rule are new sinks of the lane clock"

# ---------------------------------------------------------------------------
# Size of the change
# ---------------------------------------------------------------------------

# Five percent of the closed partition's 45,100 instances, for each kind of
# change; flow/eco_count.py holds their sum to the same limit
[[goal]]
figure = "cells_added"
max    = 2255

[[goal]]
figure = "cells_removed"
max    = 2255

[[goal]]
figure = "cells_resized"
max    = 2255

[[fault]]
name    = "eco_count_resized"
build   = "python3 tests/faults/eco_count_resized.py build/garda_part/6_final.v build/eco/garda_part/5_3_eco.v"
command = "python3 flow/eco_count.py --closed build/garda_part/6_final.v --changed build/eco/garda_part/5_3_eco.v --limit 5 --report build/eco/garda_part/reports/eco_count_fault.rpt"
says    = "FAIL"

# ---------------------------------------------------------------------------
# Leak tests
# ---------------------------------------------------------------------------

# The bench allows twelve runs, which the frozen tests take. The runs of the
# late change stand here until they are merged with those.
[[extra_bench]]
top      = "garda_tb"
files    = ["build/eco/src/rtl/top/*.sv", "build/eco/src/tb/garda_tb.sv"]
inc      = ["build/eco/src/tb"]
plusargs = ["+test=leak_off", "+test=leak_decay", "+test=leak_sign", "+test=leak_saturate", "+test=leak_toggle"]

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
