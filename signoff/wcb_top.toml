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

# Listed ahead of the reset entry, so that it takes the bank pins.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_bank*.rst_n"]
modes  = ["func"]
reason = "each bank releases rst_n through its own two-stage synchronizer, which the bank's own sign-off checks as a reset crossing"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.front_req", "u_reg_port.core_ack"]
reason = "the register port's four-phase request and acknowledge, each through a two-stage synchronizer into the other domain"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.access_addr", "u_reg_port.access_write", "u_reg_port.access_wdata"]
reason = "address, direction and write data are held in reg_clk registers from before the request rises until the acknowledge is seen, and the core uses them only behind its synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.core_rdata"]
to     = ["u_reg_port.reg_rdata"]
reason = "read data is held in clk registers from before the acknowledge rises until the request falls, and the front end captures it only behind its synchronized acknowledge"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_bank*.scan_in"]
modes  = ["func"]
reason = "the scan inputs are read only while scan_en is 1 in scan_shift; in func every scan flop takes its functional input"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "memory partition and register port resets, released through two-stage synchronizers"

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "unread_input"
names  = ["mc_rsp_id[4]", "mc_rsp_id[5]", "mc_rsp_id[6]", "mc_rsp_id[7]", "mc_rsp_id[8]"]
reason = "the block sends request ids {kind, 5'b0, bank, entry} or {kind, 5'b0, token}, so the controller echoes zeros in bits 8 to 4"

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[*]"]
reason = "the writable register fields are bits 1 and 0 (CONTROL, STATUS, ERR_INJECT); a write to a counter clears it whatever the data"

# ============================================================================
# Power
# ============================================================================

[power]
mode = "func"
# Nine feed points on the M9 strap under each 16 um bump pad. The lists are
# written by scripts/bump_sources.py from the bump_points.toml of the top
# floorplan, and CI fails when they differ from it.
sources.VDD = [
  ["M9", 11.595, 16.485], ["M9", 11.595, 22.485], ["M9", 11.595, 28.485], ["M9", 13.595, 16.485], ["M9", 13.595, 22.485], ["M9", 13.595, 28.485], ["M9", 15.595, 16.485], ["M9", 15.595, 22.485], ["M9", 15.595, 28.485],
  ["M9", 51.595, 16.485], ["M9", 51.595, 22.485], ["M9", 51.595, 28.485], ["M9", 53.595, 16.485], ["M9", 53.595, 22.485], ["M9", 53.595, 28.485], ["M9", 55.595, 16.485], ["M9", 55.595, 22.485], ["M9", 55.595, 28.485],
  ["M9", 91.595, 16.485], ["M9", 91.595, 22.485], ["M9", 91.595, 28.485], ["M9", 93.595, 16.485], ["M9", 93.595, 22.485], ["M9", 93.595, 28.485], ["M9", 95.595, 16.485], ["M9", 95.595, 22.485], ["M9", 95.595, 28.485],
  ["M9", 131.595, 16.485], ["M9", 131.595, 22.485], ["M9", 131.595, 28.485], ["M9", 133.595, 16.485], ["M9", 133.595, 22.485], ["M9", 133.595, 28.485], ["M9", 135.595, 16.485], ["M9", 135.595, 22.485], ["M9", 135.595, 28.485],
  ["M9", 171.595, 16.485], ["M9", 171.595, 22.485], ["M9", 171.595, 28.485], ["M9", 173.595, 16.485], ["M9", 173.595, 22.485], ["M9", 173.595, 28.485], ["M9", 175.595, 16.485], ["M9", 175.595, 22.485], ["M9", 175.595, 28.485],
  ["M9", 211.595, 16.485], ["M9", 211.595, 22.485], ["M9", 211.595, 28.485], ["M9", 213.595, 16.485], ["M9", 213.595, 22.485], ["M9", 213.595, 28.485], ["M9", 215.595, 16.485], ["M9", 215.595, 22.485], ["M9", 215.595, 28.485],
  ["M9", 251.595, 16.485], ["M9", 251.595, 22.485], ["M9", 251.595, 28.485], ["M9", 253.595, 16.485], ["M9", 253.595, 22.485], ["M9", 253.595, 28.485], ["M9", 255.595, 16.485], ["M9", 255.595, 22.485], ["M9", 255.595, 28.485],
  ["M9", 291.595, 16.485], ["M9", 291.595, 22.485], ["M9", 291.595, 28.485], ["M9", 293.595, 16.485], ["M9", 293.595, 22.485], ["M9", 293.595, 28.485], ["M9", 295.595, 16.485], ["M9", 295.595, 22.485], ["M9", 295.595, 28.485],
  ["M9", 331.595, 16.485], ["M9", 331.595, 22.485], ["M9", 331.595, 28.485], ["M9", 333.595, 16.485], ["M9", 333.595, 22.485], ["M9", 333.595, 28.485], ["M9", 335.595, 16.485], ["M9", 335.595, 22.485], ["M9", 335.595, 28.485],
  ["M9", 371.595, 16.485], ["M9", 371.595, 22.485], ["M9", 371.595, 28.485], ["M9", 373.595, 16.485], ["M9", 373.595, 22.485], ["M9", 373.595, 28.485], ["M9", 375.595, 16.485], ["M9", 375.595, 22.485], ["M9", 375.595, 28.485],
  ["M9", 411.595, 16.485], ["M9", 411.595, 22.485], ["M9", 411.595, 28.485], ["M9", 413.595, 16.485], ["M9", 413.595, 22.485], ["M9", 413.595, 28.485], ["M9", 415.595, 16.485], ["M9", 415.595, 22.485], ["M9", 415.595, 28.485],
  ["M9", 451.595, 16.485], ["M9", 451.595, 22.485], ["M9", 451.595, 28.485], ["M9", 453.595, 16.485], ["M9", 453.595, 22.485], ["M9", 453.595, 28.485], ["M9", 455.595, 16.485], ["M9", 455.595, 22.485], ["M9", 455.595, 28.485],
  ["M9", 491.595, 16.485], ["M9", 491.595, 22.485], ["M9", 491.595, 28.485], ["M9", 493.595, 16.485], ["M9", 493.595, 22.485], ["M9", 493.595, 28.485], ["M9", 495.595, 16.485], ["M9", 495.595, 22.485], ["M9", 495.595, 28.485],
  ["M9", 531.595, 16.485], ["M9", 531.595, 22.485], ["M9", 531.595, 28.485], ["M9", 533.595, 16.485], ["M9", 533.595, 22.485], ["M9", 533.595, 28.485], ["M9", 535.595, 16.485], ["M9", 535.595, 22.485], ["M9", 535.595, 28.485],
  ["M9", 571.595, 16.485], ["M9", 571.595, 22.485], ["M9", 571.595, 28.485], ["M9", 573.595, 16.485], ["M9", 573.595, 22.485], ["M9", 573.595, 28.485], ["M9", 575.595, 16.485], ["M9", 575.595, 22.485], ["M9", 575.595, 28.485],
  ["M9", 611.595, 16.485], ["M9", 611.595, 22.485], ["M9", 611.595, 28.485], ["M9", 613.595, 16.485], ["M9", 613.595, 22.485], ["M9", 613.595, 28.485], ["M9", 615.595, 16.485], ["M9", 615.595, 22.485], ["M9", 615.595, 28.485],
  ["M9", 11.595, 56.485], ["M9", 11.595, 62.485], ["M9", 11.595, 68.485], ["M9", 13.595, 56.485], ["M9", 13.595, 62.485], ["M9", 13.595, 68.485], ["M9", 15.595, 56.485], ["M9", 15.595, 62.485], ["M9", 15.595, 68.485],
  ["M9", 51.595, 56.485], ["M9", 51.595, 62.485], ["M9", 51.595, 68.485], ["M9", 53.595, 56.485], ["M9", 53.595, 62.485], ["M9", 53.595, 68.485], ["M9", 55.595, 56.485], ["M9", 55.595, 62.485], ["M9", 55.595, 68.485],
  ["M9", 91.595, 56.485], ["M9", 91.595, 62.485], ["M9", 91.595, 68.485], ["M9", 93.595, 56.485], ["M9", 93.595, 62.485], ["M9", 93.595, 68.485], ["M9", 95.595, 56.485], ["M9", 95.595, 62.485], ["M9", 95.595, 68.485],
  ["M9", 131.595, 56.485], ["M9", 131.595, 62.485], ["M9", 131.595, 68.485], ["M9", 133.595, 56.485], ["M9", 133.595, 62.485], ["M9", 133.595, 68.485], ["M9", 135.595, 56.485], ["M9", 135.595, 62.485], ["M9", 135.595, 68.485],
  ["M9", 171.595, 56.485], ["M9", 171.595, 62.485], ["M9", 171.595, 68.485], ["M9", 173.595, 56.485], ["M9", 173.595, 62.485], ["M9", 173.595, 68.485], ["M9", 175.595, 56.485], ["M9", 175.595, 62.485], ["M9", 175.595, 68.485],
  ["M9", 211.595, 56.485], ["M9", 211.595, 62.485], ["M9", 211.595, 68.485], ["M9", 213.595, 56.485], ["M9", 213.595, 62.485], ["M9", 213.595, 68.485], ["M9", 215.595, 56.485], ["M9", 215.595, 62.485], ["M9", 215.595, 68.485],
  ["M9", 251.595, 56.485], ["M9", 251.595, 62.485], ["M9", 251.595, 68.485], ["M9", 253.595, 56.485], ["M9", 253.595, 62.485], ["M9", 253.595, 68.485], ["M9", 255.595, 56.485], ["M9", 255.595, 62.485], ["M9", 255.595, 68.485],
  ["M9", 291.595, 56.485], ["M9", 291.595, 62.485], ["M9", 291.595, 68.485], ["M9", 293.595, 56.485], ["M9", 293.595, 62.485], ["M9", 293.595, 68.485], ["M9", 295.595, 56.485], ["M9", 295.595, 62.485], ["M9", 295.595, 68.485],
  ["M9", 331.595, 56.485], ["M9", 331.595, 62.485], ["M9", 331.595, 68.485], ["M9", 333.595, 56.485], ["M9", 333.595, 62.485], ["M9", 333.595, 68.485], ["M9", 335.595, 56.485], ["M9", 335.595, 62.485], ["M9", 335.595, 68.485],
  ["M9", 371.595, 56.485], ["M9", 371.595, 62.485], ["M9", 371.595, 68.485], ["M9", 373.595, 56.485], ["M9", 373.595, 62.485], ["M9", 373.595, 68.485], ["M9", 375.595, 56.485], ["M9", 375.595, 62.485], ["M9", 375.595, 68.485],
  ["M9", 411.595, 56.485], ["M9", 411.595, 62.485], ["M9", 411.595, 68.485], ["M9", 413.595, 56.485], ["M9", 413.595, 62.485], ["M9", 413.595, 68.485], ["M9", 415.595, 56.485], ["M9", 415.595, 62.485], ["M9", 415.595, 68.485],
  ["M9", 451.595, 56.485], ["M9", 451.595, 62.485], ["M9", 451.595, 68.485], ["M9", 453.595, 56.485], ["M9", 453.595, 62.485], ["M9", 453.595, 68.485], ["M9", 455.595, 56.485], ["M9", 455.595, 62.485], ["M9", 455.595, 68.485],
  ["M9", 491.595, 56.485], ["M9", 491.595, 62.485], ["M9", 491.595, 68.485], ["M9", 493.595, 56.485], ["M9", 493.595, 62.485], ["M9", 493.595, 68.485], ["M9", 495.595, 56.485], ["M9", 495.595, 62.485], ["M9", 495.595, 68.485],
  ["M9", 531.595, 56.485], ["M9", 531.595, 62.485], ["M9", 531.595, 68.485], ["M9", 533.595, 56.485], ["M9", 533.595, 62.485], ["M9", 533.595, 68.485], ["M9", 535.595, 56.485], ["M9", 535.595, 62.485], ["M9", 535.595, 68.485],
  ["M9", 571.595, 56.485], ["M9", 571.595, 62.485], ["M9", 571.595, 68.485], ["M9", 573.595, 56.485], ["M9", 573.595, 62.485], ["M9", 573.595, 68.485], ["M9", 575.595, 56.485], ["M9", 575.595, 62.485], ["M9", 575.595, 68.485],
  ["M9", 611.595, 56.485], ["M9", 611.595, 62.485], ["M9", 611.595, 68.485], ["M9", 613.595, 56.485], ["M9", 613.595, 62.485], ["M9", 613.595, 68.485], ["M9", 615.595, 56.485], ["M9", 615.595, 62.485], ["M9", 615.595, 68.485],
  ["M9", 11.595, 96.485], ["M9", 11.595, 102.485], ["M9", 11.595, 108.485], ["M9", 13.595, 96.485], ["M9", 13.595, 102.485], ["M9", 13.595, 108.485], ["M9", 15.595, 96.485], ["M9", 15.595, 102.485], ["M9", 15.595, 108.485],
  ["M9", 51.595, 96.485], ["M9", 51.595, 102.485], ["M9", 51.595, 108.485], ["M9", 53.595, 96.485], ["M9", 53.595, 102.485], ["M9", 53.595, 108.485], ["M9", 55.595, 96.485], ["M9", 55.595, 102.485], ["M9", 55.595, 108.485],
  ["M9", 91.595, 96.485], ["M9", 91.595, 102.485], ["M9", 91.595, 108.485], ["M9", 93.595, 96.485], ["M9", 93.595, 102.485], ["M9", 93.595, 108.485], ["M9", 95.595, 96.485], ["M9", 95.595, 102.485], ["M9", 95.595, 108.485],
  ["M9", 131.595, 96.485], ["M9", 131.595, 102.485], ["M9", 131.595, 108.485], ["M9", 133.595, 96.485], ["M9", 133.595, 102.485], ["M9", 133.595, 108.485], ["M9", 135.595, 96.485], ["M9", 135.595, 102.485], ["M9", 135.595, 108.485],
  ["M9", 171.595, 96.485], ["M9", 171.595, 102.485], ["M9", 171.595, 108.485], ["M9", 173.595, 96.485], ["M9", 173.595, 102.485], ["M9", 173.595, 108.485], ["M9", 175.595, 96.485], ["M9", 175.595, 102.485], ["M9", 175.595, 108.485],
  ["M9", 211.595, 96.485], ["M9", 211.595, 102.485], ["M9", 211.595, 108.485], ["M9", 213.595, 96.485], ["M9", 213.595, 102.485], ["M9", 213.595, 108.485], ["M9", 215.595, 96.485], ["M9", 215.595, 102.485], ["M9", 215.595, 108.485],
  ["M9", 251.595, 96.485], ["M9", 251.595, 102.485], ["M9", 251.595, 108.485], ["M9", 253.595, 96.485], ["M9", 253.595, 102.485], ["M9", 253.595, 108.485], ["M9", 255.595, 96.485], ["M9", 255.595, 102.485], ["M9", 255.595, 108.485],
  ["M9", 291.595, 96.485], ["M9", 291.595, 102.485], ["M9", 291.595, 108.485], ["M9", 293.595, 96.485], ["M9", 293.595, 102.485], ["M9", 293.595, 108.485], ["M9", 295.595, 96.485], ["M9", 295.595, 102.485], ["M9", 295.595, 108.485],
  ["M9", 331.595, 96.485], ["M9", 331.595, 102.485], ["M9", 331.595, 108.485], ["M9", 333.595, 96.485], ["M9", 333.595, 102.485], ["M9", 333.595, 108.485], ["M9", 335.595, 96.485], ["M9", 335.595, 102.485], ["M9", 335.595, 108.485],
  ["M9", 371.595, 96.485], ["M9", 371.595, 102.485], ["M9", 371.595, 108.485], ["M9", 373.595, 96.485], ["M9", 373.595, 102.485], ["M9", 373.595, 108.485], ["M9", 375.595, 96.485], ["M9", 375.595, 102.485], ["M9", 375.595, 108.485],
  ["M9", 411.595, 96.485], ["M9", 411.595, 102.485], ["M9", 411.595, 108.485], ["M9", 413.595, 96.485], ["M9", 413.595, 102.485], ["M9", 413.595, 108.485], ["M9", 415.595, 96.485], ["M9", 415.595, 102.485], ["M9", 415.595, 108.485],
  ["M9", 451.595, 96.485], ["M9", 451.595, 102.485], ["M9", 451.595, 108.485], ["M9", 453.595, 96.485], ["M9", 453.595, 102.485], ["M9", 453.595, 108.485], ["M9", 455.595, 96.485], ["M9", 455.595, 102.485], ["M9", 455.595, 108.485],
  ["M9", 491.595, 96.485], ["M9", 491.595, 102.485], ["M9", 491.595, 108.485], ["M9", 493.595, 96.485], ["M9", 493.595, 102.485], ["M9", 493.595, 108.485], ["M9", 495.595, 96.485], ["M9", 495.595, 102.485], ["M9", 495.595, 108.485],
  ["M9", 531.595, 96.485], ["M9", 531.595, 102.485], ["M9", 531.595, 108.485], ["M9", 533.595, 96.485], ["M9", 533.595, 102.485], ["M9", 533.595, 108.485], ["M9", 535.595, 96.485], ["M9", 535.595, 102.485], ["M9", 535.595, 108.485],
  ["M9", 571.595, 96.485], ["M9", 571.595, 102.485], ["M9", 571.595, 108.485], ["M9", 573.595, 96.485], ["M9", 573.595, 102.485], ["M9", 573.595, 108.485], ["M9", 575.595, 96.485], ["M9", 575.595, 102.485], ["M9", 575.595, 108.485],
  ["M9", 611.595, 96.485], ["M9", 611.595, 102.485], ["M9", 611.595, 108.485], ["M9", 613.595, 96.485], ["M9", 613.595, 102.485], ["M9", 613.595, 108.485], ["M9", 615.595, 96.485], ["M9", 615.595, 102.485], ["M9", 615.595, 108.485],
  ["M9", 11.595, 136.485], ["M9", 11.595, 142.485], ["M9", 11.595, 148.485], ["M9", 13.595, 136.485], ["M9", 13.595, 142.485], ["M9", 13.595, 148.485], ["M9", 15.595, 136.485], ["M9", 15.595, 142.485], ["M9", 15.595, 148.485],
  ["M9", 51.595, 136.485], ["M9", 51.595, 142.485], ["M9", 51.595, 148.485], ["M9", 53.595, 136.485], ["M9", 53.595, 142.485], ["M9", 53.595, 148.485], ["M9", 55.595, 136.485], ["M9", 55.595, 142.485], ["M9", 55.595, 148.485],
  ["M9", 91.595, 136.485], ["M9", 91.595, 142.485], ["M9", 91.595, 148.485], ["M9", 93.595, 136.485], ["M9", 93.595, 142.485], ["M9", 93.595, 148.485], ["M9", 95.595, 136.485], ["M9", 95.595, 142.485], ["M9", 95.595, 148.485],
  ["M9", 131.595, 136.485], ["M9", 131.595, 142.485], ["M9", 131.595, 148.485], ["M9", 133.595, 136.485], ["M9", 133.595, 142.485], ["M9", 133.595, 148.485], ["M9", 135.595, 136.485], ["M9", 135.595, 142.485], ["M9", 135.595, 148.485],
  ["M9", 171.595, 136.485], ["M9", 171.595, 142.485], ["M9", 171.595, 148.485], ["M9", 173.595, 136.485], ["M9", 173.595, 142.485], ["M9", 173.595, 148.485], ["M9", 175.595, 136.485], ["M9", 175.595, 142.485], ["M9", 175.595, 148.485],
  ["M9", 211.595, 136.485], ["M9", 211.595, 142.485], ["M9", 211.595, 148.485], ["M9", 213.595, 136.485], ["M9", 213.595, 142.485], ["M9", 213.595, 148.485], ["M9", 215.595, 136.485], ["M9", 215.595, 142.485], ["M9", 215.595, 148.485],
  ["M9", 251.595, 136.485], ["M9", 251.595, 142.485], ["M9", 251.595, 148.485], ["M9", 253.595, 136.485], ["M9", 253.595, 142.485], ["M9", 253.595, 148.485], ["M9", 255.595, 136.485], ["M9", 255.595, 142.485], ["M9", 255.595, 148.485],
  ["M9", 291.595, 136.485], ["M9", 291.595, 142.485], ["M9", 291.595, 148.485], ["M9", 293.595, 136.485], ["M9", 293.595, 142.485], ["M9", 293.595, 148.485], ["M9", 295.595, 136.485], ["M9", 295.595, 142.485], ["M9", 295.595, 148.485],
  ["M9", 331.595, 136.485], ["M9", 331.595, 142.485], ["M9", 331.595, 148.485], ["M9", 333.595, 136.485], ["M9", 333.595, 142.485], ["M9", 333.595, 148.485], ["M9", 335.595, 136.485], ["M9", 335.595, 142.485], ["M9", 335.595, 148.485],
  ["M9", 371.595, 136.485], ["M9", 371.595, 142.485], ["M9", 371.595, 148.485], ["M9", 373.595, 136.485], ["M9", 373.595, 142.485], ["M9", 373.595, 148.485], ["M9", 375.595, 136.485], ["M9", 375.595, 142.485], ["M9", 375.595, 148.485],
  ["M9", 411.595, 136.485], ["M9", 411.595, 142.485], ["M9", 411.595, 148.485], ["M9", 413.595, 136.485], ["M9", 413.595, 142.485], ["M9", 413.595, 148.485], ["M9", 415.595, 136.485], ["M9", 415.595, 142.485], ["M9", 415.595, 148.485],
  ["M9", 451.595, 136.485], ["M9", 451.595, 142.485], ["M9", 451.595, 148.485], ["M9", 453.595, 136.485], ["M9", 453.595, 142.485], ["M9", 453.595, 148.485], ["M9", 455.595, 136.485], ["M9", 455.595, 142.485], ["M9", 455.595, 148.485],
  ["M9", 491.595, 136.485], ["M9", 491.595, 142.485], ["M9", 491.595, 148.485], ["M9", 493.595, 136.485], ["M9", 493.595, 142.485], ["M9", 493.595, 148.485], ["M9", 495.595, 136.485], ["M9", 495.595, 142.485], ["M9", 495.595, 148.485],
  ["M9", 531.595, 136.485], ["M9", 531.595, 142.485], ["M9", 531.595, 148.485], ["M9", 533.595, 136.485], ["M9", 533.595, 142.485], ["M9", 533.595, 148.485], ["M9", 535.595, 136.485], ["M9", 535.595, 142.485], ["M9", 535.595, 148.485],
  ["M9", 571.595, 136.485], ["M9", 571.595, 142.485], ["M9", 571.595, 148.485], ["M9", 573.595, 136.485], ["M9", 573.595, 142.485], ["M9", 573.595, 148.485], ["M9", 575.595, 136.485], ["M9", 575.595, 142.485], ["M9", 575.595, 148.485],
  ["M9", 611.595, 136.485], ["M9", 611.595, 142.485], ["M9", 611.595, 148.485], ["M9", 613.595, 136.485], ["M9", 613.595, 142.485], ["M9", 613.595, 148.485], ["M9", 615.595, 136.485], ["M9", 615.595, 142.485], ["M9", 615.595, 148.485],
]
sources.VSS = [
  ["M9", 31.595, 16.485], ["M9", 31.595, 22.485], ["M9", 31.595, 28.485], ["M9", 33.595, 16.485], ["M9", 33.595, 22.485], ["M9", 33.595, 28.485], ["M9", 35.595, 16.485], ["M9", 35.595, 22.485], ["M9", 35.595, 28.485],
  ["M9", 71.595, 16.485], ["M9", 71.595, 22.485], ["M9", 71.595, 28.485], ["M9", 73.595, 16.485], ["M9", 73.595, 22.485], ["M9", 73.595, 28.485], ["M9", 75.595, 16.485], ["M9", 75.595, 22.485], ["M9", 75.595, 28.485],
  ["M9", 111.595, 16.485], ["M9", 111.595, 22.485], ["M9", 111.595, 28.485], ["M9", 113.595, 16.485], ["M9", 113.595, 22.485], ["M9", 113.595, 28.485], ["M9", 115.595, 16.485], ["M9", 115.595, 22.485], ["M9", 115.595, 28.485],
  ["M9", 151.595, 16.485], ["M9", 151.595, 22.485], ["M9", 151.595, 28.485], ["M9", 153.595, 16.485], ["M9", 153.595, 22.485], ["M9", 153.595, 28.485], ["M9", 155.595, 16.485], ["M9", 155.595, 22.485], ["M9", 155.595, 28.485],
  ["M9", 191.595, 16.485], ["M9", 191.595, 22.485], ["M9", 191.595, 28.485], ["M9", 193.595, 16.485], ["M9", 193.595, 22.485], ["M9", 193.595, 28.485], ["M9", 195.595, 16.485], ["M9", 195.595, 22.485], ["M9", 195.595, 28.485],
  ["M9", 231.595, 16.485], ["M9", 231.595, 22.485], ["M9", 231.595, 28.485], ["M9", 233.595, 16.485], ["M9", 233.595, 22.485], ["M9", 233.595, 28.485], ["M9", 235.595, 16.485], ["M9", 235.595, 22.485], ["M9", 235.595, 28.485],
  ["M9", 271.595, 16.485], ["M9", 271.595, 22.485], ["M9", 271.595, 28.485], ["M9", 273.595, 16.485], ["M9", 273.595, 22.485], ["M9", 273.595, 28.485], ["M9", 275.595, 16.485], ["M9", 275.595, 22.485], ["M9", 275.595, 28.485],
  ["M9", 311.595, 16.485], ["M9", 311.595, 22.485], ["M9", 311.595, 28.485], ["M9", 313.595, 16.485], ["M9", 313.595, 22.485], ["M9", 313.595, 28.485], ["M9", 315.595, 16.485], ["M9", 315.595, 22.485], ["M9", 315.595, 28.485],
  ["M9", 351.595, 16.485], ["M9", 351.595, 22.485], ["M9", 351.595, 28.485], ["M9", 353.595, 16.485], ["M9", 353.595, 22.485], ["M9", 353.595, 28.485], ["M9", 355.595, 16.485], ["M9", 355.595, 22.485], ["M9", 355.595, 28.485],
  ["M9", 391.595, 16.485], ["M9", 391.595, 22.485], ["M9", 391.595, 28.485], ["M9", 393.595, 16.485], ["M9", 393.595, 22.485], ["M9", 393.595, 28.485], ["M9", 395.595, 16.485], ["M9", 395.595, 22.485], ["M9", 395.595, 28.485],
  ["M9", 431.595, 16.485], ["M9", 431.595, 22.485], ["M9", 431.595, 28.485], ["M9", 433.595, 16.485], ["M9", 433.595, 22.485], ["M9", 433.595, 28.485], ["M9", 435.595, 16.485], ["M9", 435.595, 22.485], ["M9", 435.595, 28.485],
  ["M9", 471.595, 16.485], ["M9", 471.595, 22.485], ["M9", 471.595, 28.485], ["M9", 473.595, 16.485], ["M9", 473.595, 22.485], ["M9", 473.595, 28.485], ["M9", 475.595, 16.485], ["M9", 475.595, 22.485], ["M9", 475.595, 28.485],
  ["M9", 511.595, 16.485], ["M9", 511.595, 22.485], ["M9", 511.595, 28.485], ["M9", 513.595, 16.485], ["M9", 513.595, 22.485], ["M9", 513.595, 28.485], ["M9", 515.595, 16.485], ["M9", 515.595, 22.485], ["M9", 515.595, 28.485],
  ["M9", 551.595, 16.485], ["M9", 551.595, 22.485], ["M9", 551.595, 28.485], ["M9", 553.595, 16.485], ["M9", 553.595, 22.485], ["M9", 553.595, 28.485], ["M9", 555.595, 16.485], ["M9", 555.595, 22.485], ["M9", 555.595, 28.485],
  ["M9", 591.595, 16.485], ["M9", 591.595, 22.485], ["M9", 591.595, 28.485], ["M9", 593.595, 16.485], ["M9", 593.595, 22.485], ["M9", 593.595, 28.485], ["M9", 595.595, 16.485], ["M9", 595.595, 22.485], ["M9", 595.595, 28.485],
  ["M9", 631.595, 16.485], ["M9", 631.595, 22.485], ["M9", 631.595, 28.485], ["M9", 633.595, 16.485], ["M9", 633.595, 22.485], ["M9", 633.595, 28.485], ["M9", 635.595, 16.485], ["M9", 635.595, 22.485], ["M9", 635.595, 28.485],
  ["M9", 31.595, 56.485], ["M9", 31.595, 62.485], ["M9", 31.595, 68.485], ["M9", 33.595, 56.485], ["M9", 33.595, 62.485], ["M9", 33.595, 68.485], ["M9", 35.595, 56.485], ["M9", 35.595, 62.485], ["M9", 35.595, 68.485],
  ["M9", 71.595, 56.485], ["M9", 71.595, 62.485], ["M9", 71.595, 68.485], ["M9", 73.595, 56.485], ["M9", 73.595, 62.485], ["M9", 73.595, 68.485], ["M9", 75.595, 56.485], ["M9", 75.595, 62.485], ["M9", 75.595, 68.485],
  ["M9", 111.595, 56.485], ["M9", 111.595, 62.485], ["M9", 111.595, 68.485], ["M9", 113.595, 56.485], ["M9", 113.595, 62.485], ["M9", 113.595, 68.485], ["M9", 115.595, 56.485], ["M9", 115.595, 62.485], ["M9", 115.595, 68.485],
  ["M9", 151.595, 56.485], ["M9", 151.595, 62.485], ["M9", 151.595, 68.485], ["M9", 153.595, 56.485], ["M9", 153.595, 62.485], ["M9", 153.595, 68.485], ["M9", 155.595, 56.485], ["M9", 155.595, 62.485], ["M9", 155.595, 68.485],
  ["M9", 191.595, 56.485], ["M9", 191.595, 62.485], ["M9", 191.595, 68.485], ["M9", 193.595, 56.485], ["M9", 193.595, 62.485], ["M9", 193.595, 68.485], ["M9", 195.595, 56.485], ["M9", 195.595, 62.485], ["M9", 195.595, 68.485],
  ["M9", 231.595, 56.485], ["M9", 231.595, 62.485], ["M9", 231.595, 68.485], ["M9", 233.595, 56.485], ["M9", 233.595, 62.485], ["M9", 233.595, 68.485], ["M9", 235.595, 56.485], ["M9", 235.595, 62.485], ["M9", 235.595, 68.485],
  ["M9", 271.595, 56.485], ["M9", 271.595, 62.485], ["M9", 271.595, 68.485], ["M9", 273.595, 56.485], ["M9", 273.595, 62.485], ["M9", 273.595, 68.485], ["M9", 275.595, 56.485], ["M9", 275.595, 62.485], ["M9", 275.595, 68.485],
  ["M9", 311.595, 56.485], ["M9", 311.595, 62.485], ["M9", 311.595, 68.485], ["M9", 313.595, 56.485], ["M9", 313.595, 62.485], ["M9", 313.595, 68.485], ["M9", 315.595, 56.485], ["M9", 315.595, 62.485], ["M9", 315.595, 68.485],
  ["M9", 351.595, 56.485], ["M9", 351.595, 62.485], ["M9", 351.595, 68.485], ["M9", 353.595, 56.485], ["M9", 353.595, 62.485], ["M9", 353.595, 68.485], ["M9", 355.595, 56.485], ["M9", 355.595, 62.485], ["M9", 355.595, 68.485],
  ["M9", 391.595, 56.485], ["M9", 391.595, 62.485], ["M9", 391.595, 68.485], ["M9", 393.595, 56.485], ["M9", 393.595, 62.485], ["M9", 393.595, 68.485], ["M9", 395.595, 56.485], ["M9", 395.595, 62.485], ["M9", 395.595, 68.485],
  ["M9", 431.595, 56.485], ["M9", 431.595, 62.485], ["M9", 431.595, 68.485], ["M9", 433.595, 56.485], ["M9", 433.595, 62.485], ["M9", 433.595, 68.485], ["M9", 435.595, 56.485], ["M9", 435.595, 62.485], ["M9", 435.595, 68.485],
  ["M9", 471.595, 56.485], ["M9", 471.595, 62.485], ["M9", 471.595, 68.485], ["M9", 473.595, 56.485], ["M9", 473.595, 62.485], ["M9", 473.595, 68.485], ["M9", 475.595, 56.485], ["M9", 475.595, 62.485], ["M9", 475.595, 68.485],
  ["M9", 511.595, 56.485], ["M9", 511.595, 62.485], ["M9", 511.595, 68.485], ["M9", 513.595, 56.485], ["M9", 513.595, 62.485], ["M9", 513.595, 68.485], ["M9", 515.595, 56.485], ["M9", 515.595, 62.485], ["M9", 515.595, 68.485],
  ["M9", 551.595, 56.485], ["M9", 551.595, 62.485], ["M9", 551.595, 68.485], ["M9", 553.595, 56.485], ["M9", 553.595, 62.485], ["M9", 553.595, 68.485], ["M9", 555.595, 56.485], ["M9", 555.595, 62.485], ["M9", 555.595, 68.485],
  ["M9", 591.595, 56.485], ["M9", 591.595, 62.485], ["M9", 591.595, 68.485], ["M9", 593.595, 56.485], ["M9", 593.595, 62.485], ["M9", 593.595, 68.485], ["M9", 595.595, 56.485], ["M9", 595.595, 62.485], ["M9", 595.595, 68.485],
  ["M9", 631.595, 56.485], ["M9", 631.595, 62.485], ["M9", 631.595, 68.485], ["M9", 633.595, 56.485], ["M9", 633.595, 62.485], ["M9", 633.595, 68.485], ["M9", 635.595, 56.485], ["M9", 635.595, 62.485], ["M9", 635.595, 68.485],
  ["M9", 31.595, 96.485], ["M9", 31.595, 102.485], ["M9", 31.595, 108.485], ["M9", 33.595, 96.485], ["M9", 33.595, 102.485], ["M9", 33.595, 108.485], ["M9", 35.595, 96.485], ["M9", 35.595, 102.485], ["M9", 35.595, 108.485],
  ["M9", 71.595, 96.485], ["M9", 71.595, 102.485], ["M9", 71.595, 108.485], ["M9", 73.595, 96.485], ["M9", 73.595, 102.485], ["M9", 73.595, 108.485], ["M9", 75.595, 96.485], ["M9", 75.595, 102.485], ["M9", 75.595, 108.485],
  ["M9", 111.595, 96.485], ["M9", 111.595, 102.485], ["M9", 111.595, 108.485], ["M9", 113.595, 96.485], ["M9", 113.595, 102.485], ["M9", 113.595, 108.485], ["M9", 115.595, 96.485], ["M9", 115.595, 102.485], ["M9", 115.595, 108.485],
  ["M9", 151.595, 96.485], ["M9", 151.595, 102.485], ["M9", 151.595, 108.485], ["M9", 153.595, 96.485], ["M9", 153.595, 102.485], ["M9", 153.595, 108.485], ["M9", 155.595, 96.485], ["M9", 155.595, 102.485], ["M9", 155.595, 108.485],
  ["M9", 191.595, 96.485], ["M9", 191.595, 102.485], ["M9", 191.595, 108.485], ["M9", 193.595, 96.485], ["M9", 193.595, 102.485], ["M9", 193.595, 108.485], ["M9", 195.595, 96.485], ["M9", 195.595, 102.485], ["M9", 195.595, 108.485],
  ["M9", 231.595, 96.485], ["M9", 231.595, 102.485], ["M9", 231.595, 108.485], ["M9", 233.595, 96.485], ["M9", 233.595, 102.485], ["M9", 233.595, 108.485], ["M9", 235.595, 96.485], ["M9", 235.595, 102.485], ["M9", 235.595, 108.485],
  ["M9", 271.595, 96.485], ["M9", 271.595, 102.485], ["M9", 271.595, 108.485], ["M9", 273.595, 96.485], ["M9", 273.595, 102.485], ["M9", 273.595, 108.485], ["M9", 275.595, 96.485], ["M9", 275.595, 102.485], ["M9", 275.595, 108.485],
  ["M9", 311.595, 96.485], ["M9", 311.595, 102.485], ["M9", 311.595, 108.485], ["M9", 313.595, 96.485], ["M9", 313.595, 102.485], ["M9", 313.595, 108.485], ["M9", 315.595, 96.485], ["M9", 315.595, 102.485], ["M9", 315.595, 108.485],
  ["M9", 351.595, 96.485], ["M9", 351.595, 102.485], ["M9", 351.595, 108.485], ["M9", 353.595, 96.485], ["M9", 353.595, 102.485], ["M9", 353.595, 108.485], ["M9", 355.595, 96.485], ["M9", 355.595, 102.485], ["M9", 355.595, 108.485],
  ["M9", 391.595, 96.485], ["M9", 391.595, 102.485], ["M9", 391.595, 108.485], ["M9", 393.595, 96.485], ["M9", 393.595, 102.485], ["M9", 393.595, 108.485], ["M9", 395.595, 96.485], ["M9", 395.595, 102.485], ["M9", 395.595, 108.485],
  ["M9", 431.595, 96.485], ["M9", 431.595, 102.485], ["M9", 431.595, 108.485], ["M9", 433.595, 96.485], ["M9", 433.595, 102.485], ["M9", 433.595, 108.485], ["M9", 435.595, 96.485], ["M9", 435.595, 102.485], ["M9", 435.595, 108.485],
  ["M9", 471.595, 96.485], ["M9", 471.595, 102.485], ["M9", 471.595, 108.485], ["M9", 473.595, 96.485], ["M9", 473.595, 102.485], ["M9", 473.595, 108.485], ["M9", 475.595, 96.485], ["M9", 475.595, 102.485], ["M9", 475.595, 108.485],
  ["M9", 511.595, 96.485], ["M9", 511.595, 102.485], ["M9", 511.595, 108.485], ["M9", 513.595, 96.485], ["M9", 513.595, 102.485], ["M9", 513.595, 108.485], ["M9", 515.595, 96.485], ["M9", 515.595, 102.485], ["M9", 515.595, 108.485],
  ["M9", 551.595, 96.485], ["M9", 551.595, 102.485], ["M9", 551.595, 108.485], ["M9", 553.595, 96.485], ["M9", 553.595, 102.485], ["M9", 553.595, 108.485], ["M9", 555.595, 96.485], ["M9", 555.595, 102.485], ["M9", 555.595, 108.485],
  ["M9", 591.595, 96.485], ["M9", 591.595, 102.485], ["M9", 591.595, 108.485], ["M9", 593.595, 96.485], ["M9", 593.595, 102.485], ["M9", 593.595, 108.485], ["M9", 595.595, 96.485], ["M9", 595.595, 102.485], ["M9", 595.595, 108.485],
  ["M9", 631.595, 96.485], ["M9", 631.595, 102.485], ["M9", 631.595, 108.485], ["M9", 633.595, 96.485], ["M9", 633.595, 102.485], ["M9", 633.595, 108.485], ["M9", 635.595, 96.485], ["M9", 635.595, 102.485], ["M9", 635.595, 108.485],
  ["M9", 31.595, 136.485], ["M9", 31.595, 142.485], ["M9", 31.595, 148.485], ["M9", 33.595, 136.485], ["M9", 33.595, 142.485], ["M9", 33.595, 148.485], ["M9", 35.595, 136.485], ["M9", 35.595, 142.485], ["M9", 35.595, 148.485],
  ["M9", 71.595, 136.485], ["M9", 71.595, 142.485], ["M9", 71.595, 148.485], ["M9", 73.595, 136.485], ["M9", 73.595, 142.485], ["M9", 73.595, 148.485], ["M9", 75.595, 136.485], ["M9", 75.595, 142.485], ["M9", 75.595, 148.485],
  ["M9", 111.595, 136.485], ["M9", 111.595, 142.485], ["M9", 111.595, 148.485], ["M9", 113.595, 136.485], ["M9", 113.595, 142.485], ["M9", 113.595, 148.485], ["M9", 115.595, 136.485], ["M9", 115.595, 142.485], ["M9", 115.595, 148.485],
  ["M9", 151.595, 136.485], ["M9", 151.595, 142.485], ["M9", 151.595, 148.485], ["M9", 153.595, 136.485], ["M9", 153.595, 142.485], ["M9", 153.595, 148.485], ["M9", 155.595, 136.485], ["M9", 155.595, 142.485], ["M9", 155.595, 148.485],
  ["M9", 191.595, 136.485], ["M9", 191.595, 142.485], ["M9", 191.595, 148.485], ["M9", 193.595, 136.485], ["M9", 193.595, 142.485], ["M9", 193.595, 148.485], ["M9", 195.595, 136.485], ["M9", 195.595, 142.485], ["M9", 195.595, 148.485],
  ["M9", 231.595, 136.485], ["M9", 231.595, 142.485], ["M9", 231.595, 148.485], ["M9", 233.595, 136.485], ["M9", 233.595, 142.485], ["M9", 233.595, 148.485], ["M9", 235.595, 136.485], ["M9", 235.595, 142.485], ["M9", 235.595, 148.485],
  ["M9", 271.595, 136.485], ["M9", 271.595, 142.485], ["M9", 271.595, 148.485], ["M9", 273.595, 136.485], ["M9", 273.595, 142.485], ["M9", 273.595, 148.485], ["M9", 275.595, 136.485], ["M9", 275.595, 142.485], ["M9", 275.595, 148.485],
  ["M9", 311.595, 136.485], ["M9", 311.595, 142.485], ["M9", 311.595, 148.485], ["M9", 313.595, 136.485], ["M9", 313.595, 142.485], ["M9", 313.595, 148.485], ["M9", 315.595, 136.485], ["M9", 315.595, 142.485], ["M9", 315.595, 148.485],
  ["M9", 351.595, 136.485], ["M9", 351.595, 142.485], ["M9", 351.595, 148.485], ["M9", 353.595, 136.485], ["M9", 353.595, 142.485], ["M9", 353.595, 148.485], ["M9", 355.595, 136.485], ["M9", 355.595, 142.485], ["M9", 355.595, 148.485],
  ["M9", 391.595, 136.485], ["M9", 391.595, 142.485], ["M9", 391.595, 148.485], ["M9", 393.595, 136.485], ["M9", 393.595, 142.485], ["M9", 393.595, 148.485], ["M9", 395.595, 136.485], ["M9", 395.595, 142.485], ["M9", 395.595, 148.485],
  ["M9", 431.595, 136.485], ["M9", 431.595, 142.485], ["M9", 431.595, 148.485], ["M9", 433.595, 136.485], ["M9", 433.595, 142.485], ["M9", 433.595, 148.485], ["M9", 435.595, 136.485], ["M9", 435.595, 142.485], ["M9", 435.595, 148.485],
  ["M9", 471.595, 136.485], ["M9", 471.595, 142.485], ["M9", 471.595, 148.485], ["M9", 473.595, 136.485], ["M9", 473.595, 142.485], ["M9", 473.595, 148.485], ["M9", 475.595, 136.485], ["M9", 475.595, 142.485], ["M9", 475.595, 148.485],
  ["M9", 511.595, 136.485], ["M9", 511.595, 142.485], ["M9", 511.595, 148.485], ["M9", 513.595, 136.485], ["M9", 513.595, 142.485], ["M9", 513.595, 148.485], ["M9", 515.595, 136.485], ["M9", 515.595, 142.485], ["M9", 515.595, 148.485],
  ["M9", 551.595, 136.485], ["M9", 551.595, 142.485], ["M9", 551.595, 148.485], ["M9", 553.595, 136.485], ["M9", 553.595, 142.485], ["M9", 553.595, 148.485], ["M9", 555.595, 136.485], ["M9", 555.595, 142.485], ["M9", 555.595, 148.485],
  ["M9", 591.595, 136.485], ["M9", 591.595, 142.485], ["M9", 591.595, 148.485], ["M9", 593.595, 136.485], ["M9", 593.595, 142.485], ["M9", 593.595, 148.485], ["M9", 595.595, 136.485], ["M9", 595.595, 142.485], ["M9", 595.595, 148.485],
  ["M9", 631.595, 136.485], ["M9", 631.595, 142.485], ["M9", 631.595, 148.485], ["M9", 633.595, 136.485], ["M9", 633.595, 142.485], ["M9", 633.595, 148.485], ["M9", 635.595, 136.485], ["M9", 635.595, 142.485], ["M9", 635.595, 148.485],
]
sources.VDDA = [
  ["M9", 302.595, 36.485], ["M9", 302.595, 42.485], ["M9", 302.595, 48.485], ["M9", 303.595, 36.485], ["M9", 303.595, 42.485], ["M9", 303.595, 48.485], ["M9", 304.595, 36.485], ["M9", 304.595, 42.485], ["M9", 304.595, 48.485],
  ["M9", 322.595, 36.485], ["M9", 322.595, 42.485], ["M9", 322.595, 48.485], ["M9", 323.595, 36.485], ["M9", 323.595, 42.485], ["M9", 323.595, 48.485], ["M9", 324.595, 36.485], ["M9", 324.595, 42.485], ["M9", 324.595, 48.485],
]
