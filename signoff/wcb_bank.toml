# ============================================================================
# wcb_bank.toml
# Sign-off configuration of the bank partition
# ============================================================================

include = "signoff/wcb_bank.limits.toml"
design  = "designs/wcb_bank.json"
patience = 4

[vars]
bank = "build/bank"

[files]
synth = "$bank/synth.v"
def   = "$bank/final.def"
gds   = "$bank/final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/wcb_bank.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/wcb_bank.sdc"]

# ============================================================================
# Port budgets
# ============================================================================

# Every bank port is registered at the boundary. The sender's register and
# the bank crossing get 60% of the cycle ahead of a pin, the receiver's input
# path 40% after it, so the shares hold for the inner, outer and mirrored
# placements. scan_en comes from the top port through repeaters.
[[timing.port]]
name      = ["scan_en"]
modes     = ["func"]
input_ns  = [0.03, 0.1852]

[[timing.port]]
name      = ["rq_in_*", "up_in_*", "scan_in*"]
modes     = ["func"]
input_ns  = [0.03, 0.4444]

[[timing.port]]
name      = ["rq_out_*", "up_out_*", "scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.2963]

[[timing.port]]
name      = ["*"]
modes     = ["scan_shift"]
input_ns  = [0.03, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["*"]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 17.0

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_32x46"
model = ["models/fakeram_32x46.sv"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "partition reset, asserted asynchronously and released through the bank's own two-stage synchronizer"

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "constant_output"
names  = ["rq_out_hop", "rq_out_up_credit[1]"]
reason = "a repeated request always reaches its own bank, and the far bank of an outer bank has no far bank to credit"

[[allow]]
what   = "unread_input"
names  = ["up_in_hop", "up_in_req_credit[1]"]
reason = "only an outer bank drives up_in, whose messages are all its own (hop 0) and which has no far bank to credit"

# ============================================================================
# Extra bench
# ============================================================================

# The bank's reset release at its own ports: two synchronizer stages in func,
# none in test mode (Sablefish-WCB Specification, section 3.3). The top's
# bench cannot see a bank released one edge early, because the spine and
# the other banks are still in reset then. Per the sign-off's rules an extra
# bench counts for coverage and mutants, but not at a release.
[[extra_bench]]
top      = "wcb_bank_reset_tb"
files    = ["tb/wcb_bank_reset_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]
