# ============================================================================
# wcb_bank.toml
# Sign-off configuration of the bank partition
# ============================================================================

include = "signoff/wcb_bank.limits.toml"
design  = "designs/wcb_bank.json"
patience = 4

[files]
synth = "build/bank/synth.v"
def   = "build/bank/final.def"
gds   = "build/bank/final.gds"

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
