# ============================================================================
# garda_rfi.toml  Sign-off configuration of the top level
# ============================================================================

include = ["signoff/garda_rfi.limits.toml", "signoff/garda_rfi.feeds.toml"]
design  = "design.json"

# The top's layout holds four partitions, and its decks and gate-level runs
# take several times the partition's
patience = 3

# axi_aclk is clk divided by two at the clock generator, with coinciding
# rising edges, so the crossings between them are synchronous paths.
related_clocks = [["clk", "axi_aclk"]]

# The kit's extra rules take over an hour on the top's die, and a release run
# of a design of this size leaves them out too. The main rules run in full.
[decks]
extra_rules = false

[files]
synth = "build/garda_rfi/1_synth.v"
odb   = "build/garda_rfi/6_final.odb"
gds   = "build/garda_rfi/6_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/garda_rfi_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/garda_rfi_shift.sdc"]

# ---------------------------------------------------------------------------
# Macros and the hardened partition
# ---------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "garda_part"
lef  = "build/garda_part/views/garda_part.lef"
gds  = "build/garda_part/6_final.gds"
lib  = { slow = "build/garda_part/views/garda_part_slow.lib", fast = "build/garda_part/views/garda_part_fast.lib", typical = "build/garda_part/views/garda_part_typ.lib" }

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

# A partition synchronizes rst_n inside, and its own run checks that chain.
# At the top the raw reset reaches only the partitions' rst_n pins. The
# entry stands first, since the first entry that matches takes a crossing.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_part0.rst_n", "u_part1.rst_n", "u_part2.rst_n", "u_part3.rst_n"]
modes  = ["func"]
reason = "synchronized inside each partition, whose own sign-off checks the synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "axi_aresetn"]
modes  = ["func"]
reason = "asynchronous reset inputs. rst_n is synchronized in assertion and release into clk and axi_aclk. axi_aresetn clears only AXI slave registers that the core never samples, and its release is synchronized"

# ---------------------------------------------------------------------------
# Netlist structure
# ---------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "responses are OKAY or SLVERR only, so bit 0 of each is zero (interface specification, section 2)"

[[allow]]
what   = "unread_input"
names  = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "registers are 32-bit words and the low two address bits are ignored (interface specification, section 2)"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# The workload's window of sustained traffic, after the memories are loaded
[power]
workload = "test=workload"
from_ns  = "traffic_start_ns"
to_ns    = "traffic_end_ns"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's own chains are stitched on the placed database; the RTL ties their scan outputs low"
