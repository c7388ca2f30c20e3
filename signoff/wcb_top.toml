# ============================================================================
# wcb_top.toml
# Sign-off configuration of the top level
# ============================================================================

include = "signoff/wcb_top.limits.toml"
design  = "design.json"
patience = 4

[vars]
bank = "build/bank"
top  = "build/top"

[files]
synth = "$top/synth.v"
def   = "$top/final.def"
gds   = "$top/final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/wcb_top.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/wcb_top.sdc"]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "wcb_bank"
lef  = "$bank/wcb_bank.lef"
gds  = "$bank/final.gds"
lib  = { slow = "$bank/wcb_bank_slow.lib", typical = "$bank/wcb_bank_typical.lib", fast = "$bank/wcb_bank_fast.lib" }

[[macro]]
name  = "thermal_sensor"
lef   = "views/thermal_sensor.lef"
lib   = { slow = "views/thermal_sensor_ss.lib", typical = "views/thermal_sensor_tt.lib", fast = "views/thermal_sensor_ff.lib" }
model = ["models/tsense_env_pkg.sv", "models/thermal_sensor.sv"]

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
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "memory partition and register port resets, released through two-stage synchronizers"
