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

# Listed ahead of the reset entry, so that it takes the core-alive chain.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset.u_sync_core_alive.*"]
modes  = ["func"]
stages = 3
reason = "rst_n clears the core-alive synchronizer at once, so its output falls at any time; it passes through a third reg_clk flop without a reset, and the register port front end takes the core reset only from that flop"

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
  ["M9", 12.095, 16.485], ["M9", 12.095, 22.485], ["M9", 12.095, 28.485], ["M9", 13.595, 16.485], ["M9", 13.595, 22.485], ["M9", 13.595, 28.485], ["M9", 15.095, 16.485], ["M9", 15.095, 22.485], ["M9", 15.095, 28.485],
  ["M9", 52.095, 16.485], ["M9", 52.095, 22.485], ["M9", 52.095, 28.485], ["M9", 53.595, 16.485], ["M9", 53.595, 22.485], ["M9", 53.595, 28.485], ["M9", 55.095, 16.485], ["M9", 55.095, 22.485], ["M9", 55.095, 28.485],
  ["M9", 92.095, 16.485], ["M9", 92.095, 22.485], ["M9", 92.095, 28.485], ["M9", 93.595, 16.485], ["M9", 93.595, 22.485], ["M9", 93.595, 28.485], ["M9", 95.095, 16.485], ["M9", 95.095, 22.485], ["M9", 95.095, 28.485],
  ["M9", 132.095, 16.485], ["M9", 132.095, 22.485], ["M9", 132.095, 28.485], ["M9", 133.595, 16.485], ["M9", 133.595, 22.485], ["M9", 133.595, 28.485], ["M9", 135.095, 16.485], ["M9", 135.095, 22.485], ["M9", 135.095, 28.485],
  ["M9", 172.095, 16.485], ["M9", 172.095, 22.485], ["M9", 172.095, 28.485], ["M9", 173.595, 16.485], ["M9", 173.595, 22.485], ["M9", 173.595, 28.485], ["M9", 175.095, 16.485], ["M9", 175.095, 22.485], ["M9", 175.095, 28.485],
  ["M9", 212.095, 16.485], ["M9", 212.095, 22.485], ["M9", 212.095, 28.485], ["M9", 213.595, 16.485], ["M9", 213.595, 22.485], ["M9", 213.595, 28.485], ["M9", 215.095, 16.485], ["M9", 215.095, 22.485], ["M9", 215.095, 28.485],
  ["M9", 252.095, 16.485], ["M9", 252.095, 22.485], ["M9", 252.095, 28.485], ["M9", 253.595, 16.485], ["M9", 253.595, 22.485], ["M9", 253.595, 28.485], ["M9", 255.095, 16.485], ["M9", 255.095, 22.485], ["M9", 255.095, 28.485],
  ["M9", 292.095, 16.485], ["M9", 292.095, 22.485], ["M9", 292.095, 28.485], ["M9", 293.595, 16.485], ["M9", 293.595, 22.485], ["M9", 293.595, 28.485], ["M9", 295.095, 16.485], ["M9", 295.095, 22.485], ["M9", 295.095, 28.485],
  ["M9", 332.095, 16.485], ["M9", 332.095, 22.485], ["M9", 332.095, 28.485], ["M9", 333.595, 16.485], ["M9", 333.595, 22.485], ["M9", 333.595, 28.485], ["M9", 335.095, 16.485], ["M9", 335.095, 22.485], ["M9", 335.095, 28.485],
  ["M9", 372.095, 16.485], ["M9", 372.095, 22.485], ["M9", 372.095, 28.485], ["M9", 373.595, 16.485], ["M9", 373.595, 22.485], ["M9", 373.595, 28.485], ["M9", 375.095, 16.485], ["M9", 375.095, 22.485], ["M9", 375.095, 28.485],
  ["M9", 412.095, 16.485], ["M9", 412.095, 22.485], ["M9", 412.095, 28.485], ["M9", 413.595, 16.485], ["M9", 413.595, 22.485], ["M9", 413.595, 28.485], ["M9", 415.095, 16.485], ["M9", 415.095, 22.485], ["M9", 415.095, 28.485],
  ["M9", 452.095, 16.485], ["M9", 452.095, 22.485], ["M9", 452.095, 28.485], ["M9", 453.595, 16.485], ["M9", 453.595, 22.485], ["M9", 453.595, 28.485], ["M9", 455.095, 16.485], ["M9", 455.095, 22.485], ["M9", 455.095, 28.485],
  ["M9", 492.095, 16.485], ["M9", 492.095, 22.485], ["M9", 492.095, 28.485], ["M9", 493.595, 16.485], ["M9", 493.595, 22.485], ["M9", 493.595, 28.485], ["M9", 495.095, 16.485], ["M9", 495.095, 22.485], ["M9", 495.095, 28.485],
  ["M9", 532.095, 16.485], ["M9", 532.095, 22.485], ["M9", 532.095, 28.485], ["M9", 533.595, 16.485], ["M9", 533.595, 22.485], ["M9", 533.595, 28.485], ["M9", 535.095, 16.485], ["M9", 535.095, 22.485], ["M9", 535.095, 28.485],
  ["M9", 572.095, 16.485], ["M9", 572.095, 22.485], ["M9", 572.095, 28.485], ["M9", 573.595, 16.485], ["M9", 573.595, 22.485], ["M9", 573.595, 28.485], ["M9", 575.095, 16.485], ["M9", 575.095, 22.485], ["M9", 575.095, 28.485],
  ["M9", 612.095, 16.485], ["M9", 612.095, 22.485], ["M9", 612.095, 28.485], ["M9", 613.595, 16.485], ["M9", 613.595, 22.485], ["M9", 613.595, 28.485], ["M9", 615.095, 16.485], ["M9", 615.095, 22.485], ["M9", 615.095, 28.485],
  ["M9", 12.095, 56.485], ["M9", 12.095, 62.485], ["M9", 12.095, 68.485], ["M9", 13.595, 56.485], ["M9", 13.595, 62.485], ["M9", 13.595, 68.485], ["M9", 15.095, 56.485], ["M9", 15.095, 62.485], ["M9", 15.095, 68.485],
  ["M9", 52.095, 56.485], ["M9", 52.095, 62.485], ["M9", 52.095, 68.485], ["M9", 53.595, 56.485], ["M9", 53.595, 62.485], ["M9", 53.595, 68.485], ["M9", 55.095, 56.485], ["M9", 55.095, 62.485], ["M9", 55.095, 68.485],
  ["M9", 92.095, 56.485], ["M9", 92.095, 62.485], ["M9", 92.095, 68.485], ["M9", 93.595, 56.485], ["M9", 93.595, 62.485], ["M9", 93.595, 68.485], ["M9", 95.095, 56.485], ["M9", 95.095, 62.485], ["M9", 95.095, 68.485],
  ["M9", 132.095, 56.485], ["M9", 132.095, 62.485], ["M9", 132.095, 68.485], ["M9", 133.595, 56.485], ["M9", 133.595, 62.485], ["M9", 133.595, 68.485], ["M9", 135.095, 56.485], ["M9", 135.095, 62.485], ["M9", 135.095, 68.485],
  ["M9", 172.095, 56.485], ["M9", 172.095, 62.485], ["M9", 172.095, 68.485], ["M9", 173.595, 56.485], ["M9", 173.595, 62.485], ["M9", 173.595, 68.485], ["M9", 175.095, 56.485], ["M9", 175.095, 62.485], ["M9", 175.095, 68.485],
  ["M9", 212.095, 56.485], ["M9", 212.095, 62.485], ["M9", 212.095, 68.485], ["M9", 213.595, 56.485], ["M9", 213.595, 62.485], ["M9", 213.595, 68.485], ["M9", 215.095, 56.485], ["M9", 215.095, 62.485], ["M9", 215.095, 68.485],
  ["M9", 252.095, 56.485], ["M9", 252.095, 62.485], ["M9", 252.095, 68.485], ["M9", 253.595, 56.485], ["M9", 253.595, 62.485], ["M9", 253.595, 68.485], ["M9", 255.095, 56.485], ["M9", 255.095, 62.485], ["M9", 255.095, 68.485],
  ["M9", 292.095, 56.485], ["M9", 292.095, 62.485], ["M9", 292.095, 68.485], ["M9", 293.595, 56.485], ["M9", 293.595, 62.485], ["M9", 293.595, 68.485], ["M9", 295.095, 56.485], ["M9", 295.095, 62.485], ["M9", 295.095, 68.485],
  ["M9", 332.095, 56.485], ["M9", 332.095, 62.485], ["M9", 332.095, 68.485], ["M9", 333.595, 56.485], ["M9", 333.595, 62.485], ["M9", 333.595, 68.485], ["M9", 335.095, 56.485], ["M9", 335.095, 62.485], ["M9", 335.095, 68.485],
  ["M9", 372.095, 56.485], ["M9", 372.095, 62.485], ["M9", 372.095, 68.485], ["M9", 373.595, 56.485], ["M9", 373.595, 62.485], ["M9", 373.595, 68.485], ["M9", 375.095, 56.485], ["M9", 375.095, 62.485], ["M9", 375.095, 68.485],
  ["M9", 412.095, 56.485], ["M9", 412.095, 62.485], ["M9", 412.095, 68.485], ["M9", 413.595, 56.485], ["M9", 413.595, 62.485], ["M9", 413.595, 68.485], ["M9", 415.095, 56.485], ["M9", 415.095, 62.485], ["M9", 415.095, 68.485],
  ["M9", 452.095, 56.485], ["M9", 452.095, 62.485], ["M9", 452.095, 68.485], ["M9", 453.595, 56.485], ["M9", 453.595, 62.485], ["M9", 453.595, 68.485], ["M9", 455.095, 56.485], ["M9", 455.095, 62.485], ["M9", 455.095, 68.485],
  ["M9", 492.095, 56.485], ["M9", 492.095, 62.485], ["M9", 492.095, 68.485], ["M9", 493.595, 56.485], ["M9", 493.595, 62.485], ["M9", 493.595, 68.485], ["M9", 495.095, 56.485], ["M9", 495.095, 62.485], ["M9", 495.095, 68.485],
  ["M9", 532.095, 56.485], ["M9", 532.095, 62.485], ["M9", 532.095, 68.485], ["M9", 533.595, 56.485], ["M9", 533.595, 62.485], ["M9", 533.595, 68.485], ["M9", 535.095, 56.485], ["M9", 535.095, 62.485], ["M9", 535.095, 68.485],
  ["M9", 572.095, 56.485], ["M9", 572.095, 62.485], ["M9", 572.095, 68.485], ["M9", 573.595, 56.485], ["M9", 573.595, 62.485], ["M9", 573.595, 68.485], ["M9", 575.095, 56.485], ["M9", 575.095, 62.485], ["M9", 575.095, 68.485],
  ["M9", 612.095, 56.485], ["M9", 612.095, 62.485], ["M9", 612.095, 68.485], ["M9", 613.595, 56.485], ["M9", 613.595, 62.485], ["M9", 613.595, 68.485], ["M9", 615.095, 56.485], ["M9", 615.095, 62.485], ["M9", 615.095, 68.485],
  ["M9", 12.095, 96.485], ["M9", 12.095, 102.485], ["M9", 12.095, 108.485], ["M9", 13.595, 96.485], ["M9", 13.595, 102.485], ["M9", 13.595, 108.485], ["M9", 15.095, 96.485], ["M9", 15.095, 102.485], ["M9", 15.095, 108.485],
  ["M9", 52.095, 96.485], ["M9", 52.095, 102.485], ["M9", 52.095, 108.485], ["M9", 53.595, 96.485], ["M9", 53.595, 102.485], ["M9", 53.595, 108.485], ["M9", 55.095, 96.485], ["M9", 55.095, 102.485], ["M9", 55.095, 108.485],
  ["M9", 92.095, 96.485], ["M9", 92.095, 102.485], ["M9", 92.095, 108.485], ["M9", 93.595, 96.485], ["M9", 93.595, 102.485], ["M9", 93.595, 108.485], ["M9", 95.095, 96.485], ["M9", 95.095, 102.485], ["M9", 95.095, 108.485],
  ["M9", 132.095, 96.485], ["M9", 132.095, 102.485], ["M9", 132.095, 108.485], ["M9", 133.595, 96.485], ["M9", 133.595, 102.485], ["M9", 133.595, 108.485], ["M9", 135.095, 96.485], ["M9", 135.095, 102.485], ["M9", 135.095, 108.485],
  ["M9", 172.095, 96.485], ["M9", 172.095, 102.485], ["M9", 172.095, 108.485], ["M9", 173.595, 96.485], ["M9", 173.595, 102.485], ["M9", 173.595, 108.485], ["M9", 175.095, 96.485], ["M9", 175.095, 102.485], ["M9", 175.095, 108.485],
  ["M9", 212.095, 96.485], ["M9", 212.095, 102.485], ["M9", 212.095, 108.485], ["M9", 213.595, 96.485], ["M9", 213.595, 102.485], ["M9", 213.595, 108.485], ["M9", 215.095, 96.485], ["M9", 215.095, 102.485], ["M9", 215.095, 108.485],
  ["M9", 252.095, 96.485], ["M9", 252.095, 102.485], ["M9", 252.095, 108.485], ["M9", 253.595, 96.485], ["M9", 253.595, 102.485], ["M9", 253.595, 108.485], ["M9", 255.095, 96.485], ["M9", 255.095, 102.485], ["M9", 255.095, 108.485],
  ["M9", 292.095, 96.485], ["M9", 292.095, 102.485], ["M9", 292.095, 108.485], ["M9", 293.595, 96.485], ["M9", 293.595, 102.485], ["M9", 293.595, 108.485], ["M9", 295.095, 96.485], ["M9", 295.095, 102.485], ["M9", 295.095, 108.485],
  ["M9", 332.095, 96.485], ["M9", 332.095, 102.485], ["M9", 332.095, 108.485], ["M9", 333.595, 96.485], ["M9", 333.595, 102.485], ["M9", 333.595, 108.485], ["M9", 335.095, 96.485], ["M9", 335.095, 102.485], ["M9", 335.095, 108.485],
  ["M9", 372.095, 96.485], ["M9", 372.095, 102.485], ["M9", 372.095, 108.485], ["M9", 373.595, 96.485], ["M9", 373.595, 102.485], ["M9", 373.595, 108.485], ["M9", 375.095, 96.485], ["M9", 375.095, 102.485], ["M9", 375.095, 108.485],
  ["M9", 412.095, 96.485], ["M9", 412.095, 102.485], ["M9", 412.095, 108.485], ["M9", 413.595, 96.485], ["M9", 413.595, 102.485], ["M9", 413.595, 108.485], ["M9", 415.095, 96.485], ["M9", 415.095, 102.485], ["M9", 415.095, 108.485],
  ["M9", 452.095, 96.485], ["M9", 452.095, 102.485], ["M9", 452.095, 108.485], ["M9", 453.595, 96.485], ["M9", 453.595, 102.485], ["M9", 453.595, 108.485], ["M9", 455.095, 96.485], ["M9", 455.095, 102.485], ["M9", 455.095, 108.485],
  ["M9", 492.095, 96.485], ["M9", 492.095, 102.485], ["M9", 492.095, 108.485], ["M9", 493.595, 96.485], ["M9", 493.595, 102.485], ["M9", 493.595, 108.485], ["M9", 495.095, 96.485], ["M9", 495.095, 102.485], ["M9", 495.095, 108.485],
  ["M9", 532.095, 96.485], ["M9", 532.095, 102.485], ["M9", 532.095, 108.485], ["M9", 533.595, 96.485], ["M9", 533.595, 102.485], ["M9", 533.595, 108.485], ["M9", 535.095, 96.485], ["M9", 535.095, 102.485], ["M9", 535.095, 108.485],
  ["M9", 572.095, 96.485], ["M9", 572.095, 102.485], ["M9", 572.095, 108.485], ["M9", 573.595, 96.485], ["M9", 573.595, 102.485], ["M9", 573.595, 108.485], ["M9", 575.095, 96.485], ["M9", 575.095, 102.485], ["M9", 575.095, 108.485],
  ["M9", 612.095, 96.485], ["M9", 612.095, 102.485], ["M9", 612.095, 108.485], ["M9", 613.595, 96.485], ["M9", 613.595, 102.485], ["M9", 613.595, 108.485], ["M9", 615.095, 96.485], ["M9", 615.095, 102.485], ["M9", 615.095, 108.485],
  ["M9", 12.095, 136.485], ["M9", 12.095, 142.485], ["M9", 12.095, 148.485], ["M9", 13.595, 136.485], ["M9", 13.595, 142.485], ["M9", 13.595, 148.485], ["M9", 15.095, 136.485], ["M9", 15.095, 142.485], ["M9", 15.095, 148.485],
  ["M9", 52.095, 136.485], ["M9", 52.095, 142.485], ["M9", 52.095, 148.485], ["M9", 53.595, 136.485], ["M9", 53.595, 142.485], ["M9", 53.595, 148.485], ["M9", 55.095, 136.485], ["M9", 55.095, 142.485], ["M9", 55.095, 148.485],
  ["M9", 92.095, 136.485], ["M9", 92.095, 142.485], ["M9", 92.095, 148.485], ["M9", 93.595, 136.485], ["M9", 93.595, 142.485], ["M9", 93.595, 148.485], ["M9", 95.095, 136.485], ["M9", 95.095, 142.485], ["M9", 95.095, 148.485],
  ["M9", 132.095, 136.485], ["M9", 132.095, 142.485], ["M9", 132.095, 148.485], ["M9", 133.595, 136.485], ["M9", 133.595, 142.485], ["M9", 133.595, 148.485], ["M9", 135.095, 136.485], ["M9", 135.095, 142.485], ["M9", 135.095, 148.485],
  ["M9", 172.095, 136.485], ["M9", 172.095, 142.485], ["M9", 172.095, 148.485], ["M9", 173.595, 136.485], ["M9", 173.595, 142.485], ["M9", 173.595, 148.485], ["M9", 175.095, 136.485], ["M9", 175.095, 142.485], ["M9", 175.095, 148.485],
  ["M9", 212.095, 136.485], ["M9", 212.095, 142.485], ["M9", 212.095, 148.485], ["M9", 213.595, 136.485], ["M9", 213.595, 142.485], ["M9", 213.595, 148.485], ["M9", 215.095, 136.485], ["M9", 215.095, 142.485], ["M9", 215.095, 148.485],
  ["M9", 252.095, 136.485], ["M9", 252.095, 142.485], ["M9", 252.095, 148.485], ["M9", 253.595, 136.485], ["M9", 253.595, 142.485], ["M9", 253.595, 148.485], ["M9", 255.095, 136.485], ["M9", 255.095, 142.485], ["M9", 255.095, 148.485],
  ["M9", 292.095, 136.485], ["M9", 292.095, 142.485], ["M9", 292.095, 148.485], ["M9", 293.595, 136.485], ["M9", 293.595, 142.485], ["M9", 293.595, 148.485], ["M9", 295.095, 136.485], ["M9", 295.095, 142.485], ["M9", 295.095, 148.485],
  ["M9", 332.095, 136.485], ["M9", 332.095, 142.485], ["M9", 332.095, 148.485], ["M9", 333.595, 136.485], ["M9", 333.595, 142.485], ["M9", 333.595, 148.485], ["M9", 335.095, 136.485], ["M9", 335.095, 142.485], ["M9", 335.095, 148.485],
  ["M9", 372.095, 136.485], ["M9", 372.095, 142.485], ["M9", 372.095, 148.485], ["M9", 373.595, 136.485], ["M9", 373.595, 142.485], ["M9", 373.595, 148.485], ["M9", 375.095, 136.485], ["M9", 375.095, 142.485], ["M9", 375.095, 148.485],
  ["M9", 412.095, 136.485], ["M9", 412.095, 142.485], ["M9", 412.095, 148.485], ["M9", 413.595, 136.485], ["M9", 413.595, 142.485], ["M9", 413.595, 148.485], ["M9", 415.095, 136.485], ["M9", 415.095, 142.485], ["M9", 415.095, 148.485],
  ["M9", 452.095, 136.485], ["M9", 452.095, 142.485], ["M9", 452.095, 148.485], ["M9", 453.595, 136.485], ["M9", 453.595, 142.485], ["M9", 453.595, 148.485], ["M9", 455.095, 136.485], ["M9", 455.095, 142.485], ["M9", 455.095, 148.485],
  ["M9", 492.095, 136.485], ["M9", 492.095, 142.485], ["M9", 492.095, 148.485], ["M9", 493.595, 136.485], ["M9", 493.595, 142.485], ["M9", 493.595, 148.485], ["M9", 495.095, 136.485], ["M9", 495.095, 142.485], ["M9", 495.095, 148.485],
  ["M9", 532.095, 136.485], ["M9", 532.095, 142.485], ["M9", 532.095, 148.485], ["M9", 533.595, 136.485], ["M9", 533.595, 142.485], ["M9", 533.595, 148.485], ["M9", 535.095, 136.485], ["M9", 535.095, 142.485], ["M9", 535.095, 148.485],
  ["M9", 572.095, 136.485], ["M9", 572.095, 142.485], ["M9", 572.095, 148.485], ["M9", 573.595, 136.485], ["M9", 573.595, 142.485], ["M9", 573.595, 148.485], ["M9", 575.095, 136.485], ["M9", 575.095, 142.485], ["M9", 575.095, 148.485],
  ["M9", 612.095, 136.485], ["M9", 612.095, 142.485], ["M9", 612.095, 148.485], ["M9", 613.595, 136.485], ["M9", 613.595, 142.485], ["M9", 613.595, 148.485], ["M9", 615.095, 136.485], ["M9", 615.095, 142.485], ["M9", 615.095, 148.485],
]
sources.VSS = [
  ["M9", 32.095, 16.485], ["M9", 32.095, 22.485], ["M9", 32.095, 28.485], ["M9", 33.595, 16.485], ["M9", 33.595, 22.485], ["M9", 33.595, 28.485], ["M9", 35.095, 16.485], ["M9", 35.095, 22.485], ["M9", 35.095, 28.485],
  ["M9", 72.095, 16.485], ["M9", 72.095, 22.485], ["M9", 72.095, 28.485], ["M9", 73.595, 16.485], ["M9", 73.595, 22.485], ["M9", 73.595, 28.485], ["M9", 75.095, 16.485], ["M9", 75.095, 22.485], ["M9", 75.095, 28.485],
  ["M9", 112.095, 16.485], ["M9", 112.095, 22.485], ["M9", 112.095, 28.485], ["M9", 113.595, 16.485], ["M9", 113.595, 22.485], ["M9", 113.595, 28.485], ["M9", 115.095, 16.485], ["M9", 115.095, 22.485], ["M9", 115.095, 28.485],
  ["M9", 152.095, 16.485], ["M9", 152.095, 22.485], ["M9", 152.095, 28.485], ["M9", 153.595, 16.485], ["M9", 153.595, 22.485], ["M9", 153.595, 28.485], ["M9", 155.095, 16.485], ["M9", 155.095, 22.485], ["M9", 155.095, 28.485],
  ["M9", 192.095, 16.485], ["M9", 192.095, 22.485], ["M9", 192.095, 28.485], ["M9", 193.595, 16.485], ["M9", 193.595, 22.485], ["M9", 193.595, 28.485], ["M9", 195.095, 16.485], ["M9", 195.095, 22.485], ["M9", 195.095, 28.485],
  ["M9", 232.095, 16.485], ["M9", 232.095, 22.485], ["M9", 232.095, 28.485], ["M9", 233.595, 16.485], ["M9", 233.595, 22.485], ["M9", 233.595, 28.485], ["M9", 235.095, 16.485], ["M9", 235.095, 22.485], ["M9", 235.095, 28.485],
  ["M9", 272.095, 16.485], ["M9", 272.095, 22.485], ["M9", 272.095, 28.485], ["M9", 273.595, 16.485], ["M9", 273.595, 22.485], ["M9", 273.595, 28.485], ["M9", 275.095, 16.485], ["M9", 275.095, 22.485], ["M9", 275.095, 28.485],
  ["M9", 312.095, 16.485], ["M9", 312.095, 22.485], ["M9", 312.095, 28.485], ["M9", 313.595, 16.485], ["M9", 313.595, 22.485], ["M9", 313.595, 28.485], ["M9", 315.095, 16.485], ["M9", 315.095, 22.485], ["M9", 315.095, 28.485],
  ["M9", 352.095, 16.485], ["M9", 352.095, 22.485], ["M9", 352.095, 28.485], ["M9", 353.595, 16.485], ["M9", 353.595, 22.485], ["M9", 353.595, 28.485], ["M9", 355.095, 16.485], ["M9", 355.095, 22.485], ["M9", 355.095, 28.485],
  ["M9", 392.095, 16.485], ["M9", 392.095, 22.485], ["M9", 392.095, 28.485], ["M9", 393.595, 16.485], ["M9", 393.595, 22.485], ["M9", 393.595, 28.485], ["M9", 395.095, 16.485], ["M9", 395.095, 22.485], ["M9", 395.095, 28.485],
  ["M9", 432.095, 16.485], ["M9", 432.095, 22.485], ["M9", 432.095, 28.485], ["M9", 433.595, 16.485], ["M9", 433.595, 22.485], ["M9", 433.595, 28.485], ["M9", 435.095, 16.485], ["M9", 435.095, 22.485], ["M9", 435.095, 28.485],
  ["M9", 472.095, 16.485], ["M9", 472.095, 22.485], ["M9", 472.095, 28.485], ["M9", 473.595, 16.485], ["M9", 473.595, 22.485], ["M9", 473.595, 28.485], ["M9", 475.095, 16.485], ["M9", 475.095, 22.485], ["M9", 475.095, 28.485],
  ["M9", 512.095, 16.485], ["M9", 512.095, 22.485], ["M9", 512.095, 28.485], ["M9", 513.595, 16.485], ["M9", 513.595, 22.485], ["M9", 513.595, 28.485], ["M9", 515.095, 16.485], ["M9", 515.095, 22.485], ["M9", 515.095, 28.485],
  ["M9", 552.095, 16.485], ["M9", 552.095, 22.485], ["M9", 552.095, 28.485], ["M9", 553.595, 16.485], ["M9", 553.595, 22.485], ["M9", 553.595, 28.485], ["M9", 555.095, 16.485], ["M9", 555.095, 22.485], ["M9", 555.095, 28.485],
  ["M9", 592.095, 16.485], ["M9", 592.095, 22.485], ["M9", 592.095, 28.485], ["M9", 593.595, 16.485], ["M9", 593.595, 22.485], ["M9", 593.595, 28.485], ["M9", 595.095, 16.485], ["M9", 595.095, 22.485], ["M9", 595.095, 28.485],
  ["M9", 632.095, 16.485], ["M9", 632.095, 22.485], ["M9", 632.095, 28.485], ["M9", 633.595, 16.485], ["M9", 633.595, 22.485], ["M9", 633.595, 28.485], ["M9", 635.095, 16.485], ["M9", 635.095, 22.485], ["M9", 635.095, 28.485],
  ["M9", 32.095, 56.485], ["M9", 32.095, 62.485], ["M9", 32.095, 68.485], ["M9", 33.595, 56.485], ["M9", 33.595, 62.485], ["M9", 33.595, 68.485], ["M9", 35.095, 56.485], ["M9", 35.095, 62.485], ["M9", 35.095, 68.485],
  ["M9", 72.095, 56.485], ["M9", 72.095, 62.485], ["M9", 72.095, 68.485], ["M9", 73.595, 56.485], ["M9", 73.595, 62.485], ["M9", 73.595, 68.485], ["M9", 75.095, 56.485], ["M9", 75.095, 62.485], ["M9", 75.095, 68.485],
  ["M9", 112.095, 56.485], ["M9", 112.095, 62.485], ["M9", 112.095, 68.485], ["M9", 113.595, 56.485], ["M9", 113.595, 62.485], ["M9", 113.595, 68.485], ["M9", 115.095, 56.485], ["M9", 115.095, 62.485], ["M9", 115.095, 68.485],
  ["M9", 152.095, 56.485], ["M9", 152.095, 62.485], ["M9", 152.095, 68.485], ["M9", 153.595, 56.485], ["M9", 153.595, 62.485], ["M9", 153.595, 68.485], ["M9", 155.095, 56.485], ["M9", 155.095, 62.485], ["M9", 155.095, 68.485],
  ["M9", 192.095, 56.485], ["M9", 192.095, 62.485], ["M9", 192.095, 68.485], ["M9", 193.595, 56.485], ["M9", 193.595, 62.485], ["M9", 193.595, 68.485], ["M9", 195.095, 56.485], ["M9", 195.095, 62.485], ["M9", 195.095, 68.485],
  ["M9", 232.095, 56.485], ["M9", 232.095, 62.485], ["M9", 232.095, 68.485], ["M9", 233.595, 56.485], ["M9", 233.595, 62.485], ["M9", 233.595, 68.485], ["M9", 235.095, 56.485], ["M9", 235.095, 62.485], ["M9", 235.095, 68.485],
  ["M9", 272.095, 56.485], ["M9", 272.095, 62.485], ["M9", 272.095, 68.485], ["M9", 273.595, 56.485], ["M9", 273.595, 62.485], ["M9", 273.595, 68.485], ["M9", 275.095, 56.485], ["M9", 275.095, 62.485], ["M9", 275.095, 68.485],
  ["M9", 312.095, 56.485], ["M9", 312.095, 62.485], ["M9", 312.095, 68.485], ["M9", 313.595, 56.485], ["M9", 313.595, 62.485], ["M9", 313.595, 68.485], ["M9", 315.095, 56.485], ["M9", 315.095, 62.485], ["M9", 315.095, 68.485],
  ["M9", 352.095, 56.485], ["M9", 352.095, 62.485], ["M9", 352.095, 68.485], ["M9", 353.595, 56.485], ["M9", 353.595, 62.485], ["M9", 353.595, 68.485], ["M9", 355.095, 56.485], ["M9", 355.095, 62.485], ["M9", 355.095, 68.485],
  ["M9", 392.095, 56.485], ["M9", 392.095, 62.485], ["M9", 392.095, 68.485], ["M9", 393.595, 56.485], ["M9", 393.595, 62.485], ["M9", 393.595, 68.485], ["M9", 395.095, 56.485], ["M9", 395.095, 62.485], ["M9", 395.095, 68.485],
  ["M9", 432.095, 56.485], ["M9", 432.095, 62.485], ["M9", 432.095, 68.485], ["M9", 433.595, 56.485], ["M9", 433.595, 62.485], ["M9", 433.595, 68.485], ["M9", 435.095, 56.485], ["M9", 435.095, 62.485], ["M9", 435.095, 68.485],
  ["M9", 472.095, 56.485], ["M9", 472.095, 62.485], ["M9", 472.095, 68.485], ["M9", 473.595, 56.485], ["M9", 473.595, 62.485], ["M9", 473.595, 68.485], ["M9", 475.095, 56.485], ["M9", 475.095, 62.485], ["M9", 475.095, 68.485],
  ["M9", 512.095, 56.485], ["M9", 512.095, 62.485], ["M9", 512.095, 68.485], ["M9", 513.595, 56.485], ["M9", 513.595, 62.485], ["M9", 513.595, 68.485], ["M9", 515.095, 56.485], ["M9", 515.095, 62.485], ["M9", 515.095, 68.485],
  ["M9", 552.095, 56.485], ["M9", 552.095, 62.485], ["M9", 552.095, 68.485], ["M9", 553.595, 56.485], ["M9", 553.595, 62.485], ["M9", 553.595, 68.485], ["M9", 555.095, 56.485], ["M9", 555.095, 62.485], ["M9", 555.095, 68.485],
  ["M9", 592.095, 56.485], ["M9", 592.095, 62.485], ["M9", 592.095, 68.485], ["M9", 593.595, 56.485], ["M9", 593.595, 62.485], ["M9", 593.595, 68.485], ["M9", 595.095, 56.485], ["M9", 595.095, 62.485], ["M9", 595.095, 68.485],
  ["M9", 632.095, 56.485], ["M9", 632.095, 62.485], ["M9", 632.095, 68.485], ["M9", 633.595, 56.485], ["M9", 633.595, 62.485], ["M9", 633.595, 68.485], ["M9", 635.095, 56.485], ["M9", 635.095, 62.485], ["M9", 635.095, 68.485],
  ["M9", 32.095, 96.485], ["M9", 32.095, 102.485], ["M9", 32.095, 108.485], ["M9", 33.595, 96.485], ["M9", 33.595, 102.485], ["M9", 33.595, 108.485], ["M9", 35.095, 96.485], ["M9", 35.095, 102.485], ["M9", 35.095, 108.485],
  ["M9", 72.095, 96.485], ["M9", 72.095, 102.485], ["M9", 72.095, 108.485], ["M9", 73.595, 96.485], ["M9", 73.595, 102.485], ["M9", 73.595, 108.485], ["M9", 75.095, 96.485], ["M9", 75.095, 102.485], ["M9", 75.095, 108.485],
  ["M9", 112.095, 96.485], ["M9", 112.095, 102.485], ["M9", 112.095, 108.485], ["M9", 113.595, 96.485], ["M9", 113.595, 102.485], ["M9", 113.595, 108.485], ["M9", 115.095, 96.485], ["M9", 115.095, 102.485], ["M9", 115.095, 108.485],
  ["M9", 152.095, 96.485], ["M9", 152.095, 102.485], ["M9", 152.095, 108.485], ["M9", 153.595, 96.485], ["M9", 153.595, 102.485], ["M9", 153.595, 108.485], ["M9", 155.095, 96.485], ["M9", 155.095, 102.485], ["M9", 155.095, 108.485],
  ["M9", 192.095, 96.485], ["M9", 192.095, 102.485], ["M9", 192.095, 108.485], ["M9", 193.595, 96.485], ["M9", 193.595, 102.485], ["M9", 193.595, 108.485], ["M9", 195.095, 96.485], ["M9", 195.095, 102.485], ["M9", 195.095, 108.485],
  ["M9", 232.095, 96.485], ["M9", 232.095, 102.485], ["M9", 232.095, 108.485], ["M9", 233.595, 96.485], ["M9", 233.595, 102.485], ["M9", 233.595, 108.485], ["M9", 235.095, 96.485], ["M9", 235.095, 102.485], ["M9", 235.095, 108.485],
  ["M9", 272.095, 96.485], ["M9", 272.095, 102.485], ["M9", 272.095, 108.485], ["M9", 273.595, 96.485], ["M9", 273.595, 102.485], ["M9", 273.595, 108.485], ["M9", 275.095, 96.485], ["M9", 275.095, 102.485], ["M9", 275.095, 108.485],
  ["M9", 312.095, 96.485], ["M9", 312.095, 102.485], ["M9", 312.095, 108.485], ["M9", 313.595, 96.485], ["M9", 313.595, 102.485], ["M9", 313.595, 108.485], ["M9", 315.095, 96.485], ["M9", 315.095, 102.485], ["M9", 315.095, 108.485],
  ["M9", 352.095, 96.485], ["M9", 352.095, 102.485], ["M9", 352.095, 108.485], ["M9", 353.595, 96.485], ["M9", 353.595, 102.485], ["M9", 353.595, 108.485], ["M9", 355.095, 96.485], ["M9", 355.095, 102.485], ["M9", 355.095, 108.485],
  ["M9", 392.095, 96.485], ["M9", 392.095, 102.485], ["M9", 392.095, 108.485], ["M9", 393.595, 96.485], ["M9", 393.595, 102.485], ["M9", 393.595, 108.485], ["M9", 395.095, 96.485], ["M9", 395.095, 102.485], ["M9", 395.095, 108.485],
  ["M9", 432.095, 96.485], ["M9", 432.095, 102.485], ["M9", 432.095, 108.485], ["M9", 433.595, 96.485], ["M9", 433.595, 102.485], ["M9", 433.595, 108.485], ["M9", 435.095, 96.485], ["M9", 435.095, 102.485], ["M9", 435.095, 108.485],
  ["M9", 472.095, 96.485], ["M9", 472.095, 102.485], ["M9", 472.095, 108.485], ["M9", 473.595, 96.485], ["M9", 473.595, 102.485], ["M9", 473.595, 108.485], ["M9", 475.095, 96.485], ["M9", 475.095, 102.485], ["M9", 475.095, 108.485],
  ["M9", 512.095, 96.485], ["M9", 512.095, 102.485], ["M9", 512.095, 108.485], ["M9", 513.595, 96.485], ["M9", 513.595, 102.485], ["M9", 513.595, 108.485], ["M9", 515.095, 96.485], ["M9", 515.095, 102.485], ["M9", 515.095, 108.485],
  ["M9", 552.095, 96.485], ["M9", 552.095, 102.485], ["M9", 552.095, 108.485], ["M9", 553.595, 96.485], ["M9", 553.595, 102.485], ["M9", 553.595, 108.485], ["M9", 555.095, 96.485], ["M9", 555.095, 102.485], ["M9", 555.095, 108.485],
  ["M9", 592.095, 96.485], ["M9", 592.095, 102.485], ["M9", 592.095, 108.485], ["M9", 593.595, 96.485], ["M9", 593.595, 102.485], ["M9", 593.595, 108.485], ["M9", 595.095, 96.485], ["M9", 595.095, 102.485], ["M9", 595.095, 108.485],
  ["M9", 632.095, 96.485], ["M9", 632.095, 102.485], ["M9", 632.095, 108.485], ["M9", 633.595, 96.485], ["M9", 633.595, 102.485], ["M9", 633.595, 108.485], ["M9", 635.095, 96.485], ["M9", 635.095, 102.485], ["M9", 635.095, 108.485],
  ["M9", 32.095, 136.485], ["M9", 32.095, 142.485], ["M9", 32.095, 148.485], ["M9", 33.595, 136.485], ["M9", 33.595, 142.485], ["M9", 33.595, 148.485], ["M9", 35.095, 136.485], ["M9", 35.095, 142.485], ["M9", 35.095, 148.485],
  ["M9", 72.095, 136.485], ["M9", 72.095, 142.485], ["M9", 72.095, 148.485], ["M9", 73.595, 136.485], ["M9", 73.595, 142.485], ["M9", 73.595, 148.485], ["M9", 75.095, 136.485], ["M9", 75.095, 142.485], ["M9", 75.095, 148.485],
  ["M9", 112.095, 136.485], ["M9", 112.095, 142.485], ["M9", 112.095, 148.485], ["M9", 113.595, 136.485], ["M9", 113.595, 142.485], ["M9", 113.595, 148.485], ["M9", 115.095, 136.485], ["M9", 115.095, 142.485], ["M9", 115.095, 148.485],
  ["M9", 152.095, 136.485], ["M9", 152.095, 142.485], ["M9", 152.095, 148.485], ["M9", 153.595, 136.485], ["M9", 153.595, 142.485], ["M9", 153.595, 148.485], ["M9", 155.095, 136.485], ["M9", 155.095, 142.485], ["M9", 155.095, 148.485],
  ["M9", 192.095, 136.485], ["M9", 192.095, 142.485], ["M9", 192.095, 148.485], ["M9", 193.595, 136.485], ["M9", 193.595, 142.485], ["M9", 193.595, 148.485], ["M9", 195.095, 136.485], ["M9", 195.095, 142.485], ["M9", 195.095, 148.485],
  ["M9", 232.095, 136.485], ["M9", 232.095, 142.485], ["M9", 232.095, 148.485], ["M9", 233.595, 136.485], ["M9", 233.595, 142.485], ["M9", 233.595, 148.485], ["M9", 235.095, 136.485], ["M9", 235.095, 142.485], ["M9", 235.095, 148.485],
  ["M9", 272.095, 136.485], ["M9", 272.095, 142.485], ["M9", 272.095, 148.485], ["M9", 273.595, 136.485], ["M9", 273.595, 142.485], ["M9", 273.595, 148.485], ["M9", 275.095, 136.485], ["M9", 275.095, 142.485], ["M9", 275.095, 148.485],
  ["M9", 312.095, 136.485], ["M9", 312.095, 142.485], ["M9", 312.095, 148.485], ["M9", 313.595, 136.485], ["M9", 313.595, 142.485], ["M9", 313.595, 148.485], ["M9", 315.095, 136.485], ["M9", 315.095, 142.485], ["M9", 315.095, 148.485],
  ["M9", 352.095, 136.485], ["M9", 352.095, 142.485], ["M9", 352.095, 148.485], ["M9", 353.595, 136.485], ["M9", 353.595, 142.485], ["M9", 353.595, 148.485], ["M9", 355.095, 136.485], ["M9", 355.095, 142.485], ["M9", 355.095, 148.485],
  ["M9", 392.095, 136.485], ["M9", 392.095, 142.485], ["M9", 392.095, 148.485], ["M9", 393.595, 136.485], ["M9", 393.595, 142.485], ["M9", 393.595, 148.485], ["M9", 395.095, 136.485], ["M9", 395.095, 142.485], ["M9", 395.095, 148.485],
  ["M9", 432.095, 136.485], ["M9", 432.095, 142.485], ["M9", 432.095, 148.485], ["M9", 433.595, 136.485], ["M9", 433.595, 142.485], ["M9", 433.595, 148.485], ["M9", 435.095, 136.485], ["M9", 435.095, 142.485], ["M9", 435.095, 148.485],
  ["M9", 472.095, 136.485], ["M9", 472.095, 142.485], ["M9", 472.095, 148.485], ["M9", 473.595, 136.485], ["M9", 473.595, 142.485], ["M9", 473.595, 148.485], ["M9", 475.095, 136.485], ["M9", 475.095, 142.485], ["M9", 475.095, 148.485],
  ["M9", 512.095, 136.485], ["M9", 512.095, 142.485], ["M9", 512.095, 148.485], ["M9", 513.595, 136.485], ["M9", 513.595, 142.485], ["M9", 513.595, 148.485], ["M9", 515.095, 136.485], ["M9", 515.095, 142.485], ["M9", 515.095, 148.485],
  ["M9", 552.095, 136.485], ["M9", 552.095, 142.485], ["M9", 552.095, 148.485], ["M9", 553.595, 136.485], ["M9", 553.595, 142.485], ["M9", 553.595, 148.485], ["M9", 555.095, 136.485], ["M9", 555.095, 142.485], ["M9", 555.095, 148.485],
  ["M9", 592.095, 136.485], ["M9", 592.095, 142.485], ["M9", 592.095, 148.485], ["M9", 593.595, 136.485], ["M9", 593.595, 142.485], ["M9", 593.595, 148.485], ["M9", 595.095, 136.485], ["M9", 595.095, 142.485], ["M9", 595.095, 148.485],
  ["M9", 632.095, 136.485], ["M9", 632.095, 142.485], ["M9", 632.095, 148.485], ["M9", 633.595, 136.485], ["M9", 633.595, 142.485], ["M9", 633.595, 148.485], ["M9", 635.095, 136.485], ["M9", 635.095, 142.485], ["M9", 635.095, 148.485],
]
sources.VDDA = [
  ["M9", 302.595, 36.485], ["M9", 302.595, 42.485], ["M9", 302.595, 48.485], ["M9", 303.595, 36.485], ["M9", 303.595, 42.485], ["M9", 303.595, 48.485], ["M9", 304.595, 36.485], ["M9", 304.595, 42.485], ["M9", 304.595, 48.485],
  ["M9", 322.595, 36.485], ["M9", 322.595, 42.485], ["M9", 322.595, 48.485], ["M9", 323.595, 36.485], ["M9", 323.595, 42.485], ["M9", 323.595, 48.485], ["M9", 324.595, 36.485], ["M9", 324.595, 42.485], ["M9", 324.595, 48.485],
]
