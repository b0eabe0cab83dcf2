# ============================================================================
# garda_part.toml  Sign-off configuration of the partition
# ============================================================================

include = "signoff/garda_part.limits.toml"
design  = "designs/garda_part.json"

[files]
synth = "build/garda_part/1_synth.v"
odb   = "build/garda_part/6_final.odb"
gds   = "build/garda_part/6_final.gds"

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
reason = "chains are stitched on the placed database; the RTL ties the scan outputs low"
