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
  ["M9", 12.959, 16.485], ["M9", 12.959, 22.485], ["M9", 12.959, 28.485], ["M9", 14.459, 16.485], ["M9", 14.459, 22.485], ["M9", 14.459, 28.485], ["M9", 15.959, 16.485], ["M9", 15.959, 22.485], ["M9", 15.959, 28.485],
  ["M9", 52.959, 16.485], ["M9", 52.959, 22.485], ["M9", 52.959, 28.485], ["M9", 54.459, 16.485], ["M9", 54.459, 22.485], ["M9", 54.459, 28.485], ["M9", 55.959, 16.485], ["M9", 55.959, 22.485], ["M9", 55.959, 28.485],
  ["M9", 92.959, 16.485], ["M9", 92.959, 22.485], ["M9", 92.959, 28.485], ["M9", 94.459, 16.485], ["M9", 94.459, 22.485], ["M9", 94.459, 28.485], ["M9", 95.959, 16.485], ["M9", 95.959, 22.485], ["M9", 95.959, 28.485],
  ["M9", 132.959, 16.485], ["M9", 132.959, 22.485], ["M9", 132.959, 28.485], ["M9", 134.459, 16.485], ["M9", 134.459, 22.485], ["M9", 134.459, 28.485], ["M9", 135.959, 16.485], ["M9", 135.959, 22.485], ["M9", 135.959, 28.485],
  ["M9", 172.959, 16.485], ["M9", 172.959, 22.485], ["M9", 172.959, 28.485], ["M9", 174.459, 16.485], ["M9", 174.459, 22.485], ["M9", 174.459, 28.485], ["M9", 175.959, 16.485], ["M9", 175.959, 22.485], ["M9", 175.959, 28.485],
  ["M9", 212.959, 16.485], ["M9", 212.959, 22.485], ["M9", 212.959, 28.485], ["M9", 214.459, 16.485], ["M9", 214.459, 22.485], ["M9", 214.459, 28.485], ["M9", 215.959, 16.485], ["M9", 215.959, 22.485], ["M9", 215.959, 28.485],
  ["M9", 252.959, 16.485], ["M9", 252.959, 22.485], ["M9", 252.959, 28.485], ["M9", 254.459, 16.485], ["M9", 254.459, 22.485], ["M9", 254.459, 28.485], ["M9", 255.959, 16.485], ["M9", 255.959, 22.485], ["M9", 255.959, 28.485],
  ["M9", 292.959, 16.485], ["M9", 292.959, 22.485], ["M9", 292.959, 28.485], ["M9", 294.459, 16.485], ["M9", 294.459, 22.485], ["M9", 294.459, 28.485], ["M9", 295.959, 16.485], ["M9", 295.959, 22.485], ["M9", 295.959, 28.485],
  ["M9", 332.959, 16.485], ["M9", 332.959, 22.485], ["M9", 332.959, 28.485], ["M9", 334.459, 16.485], ["M9", 334.459, 22.485], ["M9", 334.459, 28.485], ["M9", 335.959, 16.485], ["M9", 335.959, 22.485], ["M9", 335.959, 28.485],
  ["M9", 372.959, 16.485], ["M9", 372.959, 22.485], ["M9", 372.959, 28.485], ["M9", 374.459, 16.485], ["M9", 374.459, 22.485], ["M9", 374.459, 28.485], ["M9", 375.959, 16.485], ["M9", 375.959, 22.485], ["M9", 375.959, 28.485],
  ["M9", 412.959, 16.485], ["M9", 412.959, 22.485], ["M9", 412.959, 28.485], ["M9", 414.459, 16.485], ["M9", 414.459, 22.485], ["M9", 414.459, 28.485], ["M9", 415.959, 16.485], ["M9", 415.959, 22.485], ["M9", 415.959, 28.485],
  ["M9", 452.959, 16.485], ["M9", 452.959, 22.485], ["M9", 452.959, 28.485], ["M9", 454.459, 16.485], ["M9", 454.459, 22.485], ["M9", 454.459, 28.485], ["M9", 455.959, 16.485], ["M9", 455.959, 22.485], ["M9", 455.959, 28.485],
  ["M9", 492.959, 16.485], ["M9", 492.959, 22.485], ["M9", 492.959, 28.485], ["M9", 494.459, 16.485], ["M9", 494.459, 22.485], ["M9", 494.459, 28.485], ["M9", 495.959, 16.485], ["M9", 495.959, 22.485], ["M9", 495.959, 28.485],
  ["M9", 532.959, 16.485], ["M9", 532.959, 22.485], ["M9", 532.959, 28.485], ["M9", 534.459, 16.485], ["M9", 534.459, 22.485], ["M9", 534.459, 28.485], ["M9", 535.959, 16.485], ["M9", 535.959, 22.485], ["M9", 535.959, 28.485],
  ["M9", 572.959, 16.485], ["M9", 572.959, 22.485], ["M9", 572.959, 28.485], ["M9", 574.459, 16.485], ["M9", 574.459, 22.485], ["M9", 574.459, 28.485], ["M9", 575.959, 16.485], ["M9", 575.959, 22.485], ["M9", 575.959, 28.485],
  ["M9", 612.959, 16.485], ["M9", 612.959, 22.485], ["M9", 612.959, 28.485], ["M9", 614.459, 16.485], ["M9", 614.459, 22.485], ["M9", 614.459, 28.485], ["M9", 615.959, 16.485], ["M9", 615.959, 22.485], ["M9", 615.959, 28.485],
  ["M9", 12.959, 56.485], ["M9", 12.959, 62.485], ["M9", 12.959, 68.485], ["M9", 14.459, 56.485], ["M9", 14.459, 62.485], ["M9", 14.459, 68.485], ["M9", 15.959, 56.485], ["M9", 15.959, 62.485], ["M9", 15.959, 68.485],
  ["M9", 52.959, 56.485], ["M9", 52.959, 62.485], ["M9", 52.959, 68.485], ["M9", 54.459, 56.485], ["M9", 54.459, 62.485], ["M9", 54.459, 68.485], ["M9", 55.959, 56.485], ["M9", 55.959, 62.485], ["M9", 55.959, 68.485],
  ["M9", 92.959, 56.485], ["M9", 92.959, 62.485], ["M9", 92.959, 68.485], ["M9", 94.459, 56.485], ["M9", 94.459, 62.485], ["M9", 94.459, 68.485], ["M9", 95.959, 56.485], ["M9", 95.959, 62.485], ["M9", 95.959, 68.485],
  ["M9", 132.959, 56.485], ["M9", 132.959, 62.485], ["M9", 132.959, 68.485], ["M9", 134.459, 56.485], ["M9", 134.459, 62.485], ["M9", 134.459, 68.485], ["M9", 135.959, 56.485], ["M9", 135.959, 62.485], ["M9", 135.959, 68.485],
  ["M9", 172.959, 56.485], ["M9", 172.959, 62.485], ["M9", 172.959, 68.485], ["M9", 174.459, 56.485], ["M9", 174.459, 62.485], ["M9", 174.459, 68.485], ["M9", 175.959, 56.485], ["M9", 175.959, 62.485], ["M9", 175.959, 68.485],
  ["M9", 212.959, 56.485], ["M9", 212.959, 62.485], ["M9", 212.959, 68.485], ["M9", 214.459, 56.485], ["M9", 214.459, 62.485], ["M9", 214.459, 68.485], ["M9", 215.959, 56.485], ["M9", 215.959, 62.485], ["M9", 215.959, 68.485],
  ["M9", 252.959, 56.485], ["M9", 252.959, 62.485], ["M9", 252.959, 68.485], ["M9", 254.459, 56.485], ["M9", 254.459, 62.485], ["M9", 254.459, 68.485], ["M9", 255.959, 56.485], ["M9", 255.959, 62.485], ["M9", 255.959, 68.485],
  ["M9", 292.959, 56.485], ["M9", 292.959, 62.485], ["M9", 292.959, 68.485], ["M9", 294.459, 56.485], ["M9", 294.459, 62.485], ["M9", 294.459, 68.485], ["M9", 295.959, 56.485], ["M9", 295.959, 62.485], ["M9", 295.959, 68.485],
  ["M9", 332.959, 56.485], ["M9", 332.959, 62.485], ["M9", 332.959, 68.485], ["M9", 334.459, 56.485], ["M9", 334.459, 62.485], ["M9", 334.459, 68.485], ["M9", 335.959, 56.485], ["M9", 335.959, 62.485], ["M9", 335.959, 68.485],
  ["M9", 372.959, 56.485], ["M9", 372.959, 62.485], ["M9", 372.959, 68.485], ["M9", 374.459, 56.485], ["M9", 374.459, 62.485], ["M9", 374.459, 68.485], ["M9", 375.959, 56.485], ["M9", 375.959, 62.485], ["M9", 375.959, 68.485],
  ["M9", 412.959, 56.485], ["M9", 412.959, 62.485], ["M9", 412.959, 68.485], ["M9", 414.459, 56.485], ["M9", 414.459, 62.485], ["M9", 414.459, 68.485], ["M9", 415.959, 56.485], ["M9", 415.959, 62.485], ["M9", 415.959, 68.485],
  ["M9", 452.959, 56.485], ["M9", 452.959, 62.485], ["M9", 452.959, 68.485], ["M9", 454.459, 56.485], ["M9", 454.459, 62.485], ["M9", 454.459, 68.485], ["M9", 455.959, 56.485], ["M9", 455.959, 62.485], ["M9", 455.959, 68.485],
  ["M9", 492.959, 56.485], ["M9", 492.959, 62.485], ["M9", 492.959, 68.485], ["M9", 494.459, 56.485], ["M9", 494.459, 62.485], ["M9", 494.459, 68.485], ["M9", 495.959, 56.485], ["M9", 495.959, 62.485], ["M9", 495.959, 68.485],
  ["M9", 532.959, 56.485], ["M9", 532.959, 62.485], ["M9", 532.959, 68.485], ["M9", 534.459, 56.485], ["M9", 534.459, 62.485], ["M9", 534.459, 68.485], ["M9", 535.959, 56.485], ["M9", 535.959, 62.485], ["M9", 535.959, 68.485],
  ["M9", 572.959, 56.485], ["M9", 572.959, 62.485], ["M9", 572.959, 68.485], ["M9", 574.459, 56.485], ["M9", 574.459, 62.485], ["M9", 574.459, 68.485], ["M9", 575.959, 56.485], ["M9", 575.959, 62.485], ["M9", 575.959, 68.485],
  ["M9", 612.959, 56.485], ["M9", 612.959, 62.485], ["M9", 612.959, 68.485], ["M9", 614.459, 56.485], ["M9", 614.459, 62.485], ["M9", 614.459, 68.485], ["M9", 615.959, 56.485], ["M9", 615.959, 62.485], ["M9", 615.959, 68.485],
  ["M9", 12.959, 96.485], ["M9", 12.959, 102.485], ["M9", 12.959, 108.485], ["M9", 14.459, 96.485], ["M9", 14.459, 102.485], ["M9", 14.459, 108.485], ["M9", 15.959, 96.485], ["M9", 15.959, 102.485], ["M9", 15.959, 108.485],
  ["M9", 52.959, 96.485], ["M9", 52.959, 102.485], ["M9", 52.959, 108.485], ["M9", 54.459, 96.485], ["M9", 54.459, 102.485], ["M9", 54.459, 108.485], ["M9", 55.959, 96.485], ["M9", 55.959, 102.485], ["M9", 55.959, 108.485],
  ["M9", 92.959, 96.485], ["M9", 92.959, 102.485], ["M9", 92.959, 108.485], ["M9", 94.459, 96.485], ["M9", 94.459, 102.485], ["M9", 94.459, 108.485], ["M9", 95.959, 96.485], ["M9", 95.959, 102.485], ["M9", 95.959, 108.485],
  ["M9", 132.959, 96.485], ["M9", 132.959, 102.485], ["M9", 132.959, 108.485], ["M9", 134.459, 96.485], ["M9", 134.459, 102.485], ["M9", 134.459, 108.485], ["M9", 135.959, 96.485], ["M9", 135.959, 102.485], ["M9", 135.959, 108.485],
  ["M9", 172.959, 96.485], ["M9", 172.959, 102.485], ["M9", 172.959, 108.485], ["M9", 174.459, 96.485], ["M9", 174.459, 102.485], ["M9", 174.459, 108.485], ["M9", 175.959, 96.485], ["M9", 175.959, 102.485], ["M9", 175.959, 108.485],
  ["M9", 212.959, 96.485], ["M9", 212.959, 102.485], ["M9", 212.959, 108.485], ["M9", 214.459, 96.485], ["M9", 214.459, 102.485], ["M9", 214.459, 108.485], ["M9", 215.959, 96.485], ["M9", 215.959, 102.485], ["M9", 215.959, 108.485],
  ["M9", 252.959, 96.485], ["M9", 252.959, 102.485], ["M9", 252.959, 108.485], ["M9", 254.459, 96.485], ["M9", 254.459, 102.485], ["M9", 254.459, 108.485], ["M9", 255.959, 96.485], ["M9", 255.959, 102.485], ["M9", 255.959, 108.485],
  ["M9", 292.959, 96.485], ["M9", 292.959, 102.485], ["M9", 292.959, 108.485], ["M9", 294.459, 96.485], ["M9", 294.459, 102.485], ["M9", 294.459, 108.485], ["M9", 295.959, 96.485], ["M9", 295.959, 102.485], ["M9", 295.959, 108.485],
  ["M9", 332.959, 96.485], ["M9", 332.959, 102.485], ["M9", 332.959, 108.485], ["M9", 334.459, 96.485], ["M9", 334.459, 102.485], ["M9", 334.459, 108.485], ["M9", 335.959, 96.485], ["M9", 335.959, 102.485], ["M9", 335.959, 108.485],
  ["M9", 372.959, 96.485], ["M9", 372.959, 102.485], ["M9", 372.959, 108.485], ["M9", 374.459, 96.485], ["M9", 374.459, 102.485], ["M9", 374.459, 108.485], ["M9", 375.959, 96.485], ["M9", 375.959, 102.485], ["M9", 375.959, 108.485],
  ["M9", 412.959, 96.485], ["M9", 412.959, 102.485], ["M9", 412.959, 108.485], ["M9", 414.459, 96.485], ["M9", 414.459, 102.485], ["M9", 414.459, 108.485], ["M9", 415.959, 96.485], ["M9", 415.959, 102.485], ["M9", 415.959, 108.485],
  ["M9", 452.959, 96.485], ["M9", 452.959, 102.485], ["M9", 452.959, 108.485], ["M9", 454.459, 96.485], ["M9", 454.459, 102.485], ["M9", 454.459, 108.485], ["M9", 455.959, 96.485], ["M9", 455.959, 102.485], ["M9", 455.959, 108.485],
  ["M9", 492.959, 96.485], ["M9", 492.959, 102.485], ["M9", 492.959, 108.485], ["M9", 494.459, 96.485], ["M9", 494.459, 102.485], ["M9", 494.459, 108.485], ["M9", 495.959, 96.485], ["M9", 495.959, 102.485], ["M9", 495.959, 108.485],
  ["M9", 532.959, 96.485], ["M9", 532.959, 102.485], ["M9", 532.959, 108.485], ["M9", 534.459, 96.485], ["M9", 534.459, 102.485], ["M9", 534.459, 108.485], ["M9", 535.959, 96.485], ["M9", 535.959, 102.485], ["M9", 535.959, 108.485],
  ["M9", 572.959, 96.485], ["M9", 572.959, 102.485], ["M9", 572.959, 108.485], ["M9", 574.459, 96.485], ["M9", 574.459, 102.485], ["M9", 574.459, 108.485], ["M9", 575.959, 96.485], ["M9", 575.959, 102.485], ["M9", 575.959, 108.485],
  ["M9", 612.959, 96.485], ["M9", 612.959, 102.485], ["M9", 612.959, 108.485], ["M9", 614.459, 96.485], ["M9", 614.459, 102.485], ["M9", 614.459, 108.485], ["M9", 615.959, 96.485], ["M9", 615.959, 102.485], ["M9", 615.959, 108.485],
  ["M9", 12.959, 136.485], ["M9", 12.959, 142.485], ["M9", 12.959, 148.485], ["M9", 14.459, 136.485], ["M9", 14.459, 142.485], ["M9", 14.459, 148.485], ["M9", 15.959, 136.485], ["M9", 15.959, 142.485], ["M9", 15.959, 148.485],
  ["M9", 52.959, 136.485], ["M9", 52.959, 142.485], ["M9", 52.959, 148.485], ["M9", 54.459, 136.485], ["M9", 54.459, 142.485], ["M9", 54.459, 148.485], ["M9", 55.959, 136.485], ["M9", 55.959, 142.485], ["M9", 55.959, 148.485],
  ["M9", 92.959, 136.485], ["M9", 92.959, 142.485], ["M9", 92.959, 148.485], ["M9", 94.459, 136.485], ["M9", 94.459, 142.485], ["M9", 94.459, 148.485], ["M9", 95.959, 136.485], ["M9", 95.959, 142.485], ["M9", 95.959, 148.485],
  ["M9", 132.959, 136.485], ["M9", 132.959, 142.485], ["M9", 132.959, 148.485], ["M9", 134.459, 136.485], ["M9", 134.459, 142.485], ["M9", 134.459, 148.485], ["M9", 135.959, 136.485], ["M9", 135.959, 142.485], ["M9", 135.959, 148.485],
  ["M9", 172.959, 136.485], ["M9", 172.959, 142.485], ["M9", 172.959, 148.485], ["M9", 174.459, 136.485], ["M9", 174.459, 142.485], ["M9", 174.459, 148.485], ["M9", 175.959, 136.485], ["M9", 175.959, 142.485], ["M9", 175.959, 148.485],
  ["M9", 212.959, 136.485], ["M9", 212.959, 142.485], ["M9", 212.959, 148.485], ["M9", 214.459, 136.485], ["M9", 214.459, 142.485], ["M9", 214.459, 148.485], ["M9", 215.959, 136.485], ["M9", 215.959, 142.485], ["M9", 215.959, 148.485],
  ["M9", 252.959, 136.485], ["M9", 252.959, 142.485], ["M9", 252.959, 148.485], ["M9", 254.459, 136.485], ["M9", 254.459, 142.485], ["M9", 254.459, 148.485], ["M9", 255.959, 136.485], ["M9", 255.959, 142.485], ["M9", 255.959, 148.485],
  ["M9", 292.959, 136.485], ["M9", 292.959, 142.485], ["M9", 292.959, 148.485], ["M9", 294.459, 136.485], ["M9", 294.459, 142.485], ["M9", 294.459, 148.485], ["M9", 295.959, 136.485], ["M9", 295.959, 142.485], ["M9", 295.959, 148.485],
  ["M9", 332.959, 136.485], ["M9", 332.959, 142.485], ["M9", 332.959, 148.485], ["M9", 334.459, 136.485], ["M9", 334.459, 142.485], ["M9", 334.459, 148.485], ["M9", 335.959, 136.485], ["M9", 335.959, 142.485], ["M9", 335.959, 148.485],
  ["M9", 372.959, 136.485], ["M9", 372.959, 142.485], ["M9", 372.959, 148.485], ["M9", 374.459, 136.485], ["M9", 374.459, 142.485], ["M9", 374.459, 148.485], ["M9", 375.959, 136.485], ["M9", 375.959, 142.485], ["M9", 375.959, 148.485],
  ["M9", 412.959, 136.485], ["M9", 412.959, 142.485], ["M9", 412.959, 148.485], ["M9", 414.459, 136.485], ["M9", 414.459, 142.485], ["M9", 414.459, 148.485], ["M9", 415.959, 136.485], ["M9", 415.959, 142.485], ["M9", 415.959, 148.485],
  ["M9", 452.959, 136.485], ["M9", 452.959, 142.485], ["M9", 452.959, 148.485], ["M9", 454.459, 136.485], ["M9", 454.459, 142.485], ["M9", 454.459, 148.485], ["M9", 455.959, 136.485], ["M9", 455.959, 142.485], ["M9", 455.959, 148.485],
  ["M9", 492.959, 136.485], ["M9", 492.959, 142.485], ["M9", 492.959, 148.485], ["M9", 494.459, 136.485], ["M9", 494.459, 142.485], ["M9", 494.459, 148.485], ["M9", 495.959, 136.485], ["M9", 495.959, 142.485], ["M9", 495.959, 148.485],
  ["M9", 532.959, 136.485], ["M9", 532.959, 142.485], ["M9", 532.959, 148.485], ["M9", 534.459, 136.485], ["M9", 534.459, 142.485], ["M9", 534.459, 148.485], ["M9", 535.959, 136.485], ["M9", 535.959, 142.485], ["M9", 535.959, 148.485],
  ["M9", 572.959, 136.485], ["M9", 572.959, 142.485], ["M9", 572.959, 148.485], ["M9", 574.459, 136.485], ["M9", 574.459, 142.485], ["M9", 574.459, 148.485], ["M9", 575.959, 136.485], ["M9", 575.959, 142.485], ["M9", 575.959, 148.485],
  ["M9", 612.959, 136.485], ["M9", 612.959, 142.485], ["M9", 612.959, 148.485], ["M9", 614.459, 136.485], ["M9", 614.459, 142.485], ["M9", 614.459, 148.485], ["M9", 615.959, 136.485], ["M9", 615.959, 142.485], ["M9", 615.959, 148.485],
]
sources.VSS = [
  ["M9", 32.959, 16.485], ["M9", 32.959, 22.485], ["M9", 32.959, 28.485], ["M9", 34.459, 16.485], ["M9", 34.459, 22.485], ["M9", 34.459, 28.485], ["M9", 35.959, 16.485], ["M9", 35.959, 22.485], ["M9", 35.959, 28.485],
  ["M9", 72.959, 16.485], ["M9", 72.959, 22.485], ["M9", 72.959, 28.485], ["M9", 74.459, 16.485], ["M9", 74.459, 22.485], ["M9", 74.459, 28.485], ["M9", 75.959, 16.485], ["M9", 75.959, 22.485], ["M9", 75.959, 28.485],
  ["M9", 112.959, 16.485], ["M9", 112.959, 22.485], ["M9", 112.959, 28.485], ["M9", 114.459, 16.485], ["M9", 114.459, 22.485], ["M9", 114.459, 28.485], ["M9", 115.959, 16.485], ["M9", 115.959, 22.485], ["M9", 115.959, 28.485],
  ["M9", 152.959, 16.485], ["M9", 152.959, 22.485], ["M9", 152.959, 28.485], ["M9", 154.459, 16.485], ["M9", 154.459, 22.485], ["M9", 154.459, 28.485], ["M9", 155.959, 16.485], ["M9", 155.959, 22.485], ["M9", 155.959, 28.485],
  ["M9", 192.959, 16.485], ["M9", 192.959, 22.485], ["M9", 192.959, 28.485], ["M9", 194.459, 16.485], ["M9", 194.459, 22.485], ["M9", 194.459, 28.485], ["M9", 195.959, 16.485], ["M9", 195.959, 22.485], ["M9", 195.959, 28.485],
  ["M9", 232.959, 16.485], ["M9", 232.959, 22.485], ["M9", 232.959, 28.485], ["M9", 234.459, 16.485], ["M9", 234.459, 22.485], ["M9", 234.459, 28.485], ["M9", 235.959, 16.485], ["M9", 235.959, 22.485], ["M9", 235.959, 28.485],
  ["M9", 272.959, 16.485], ["M9", 272.959, 22.485], ["M9", 272.959, 28.485], ["M9", 274.459, 16.485], ["M9", 274.459, 22.485], ["M9", 274.459, 28.485], ["M9", 275.959, 16.485], ["M9", 275.959, 22.485], ["M9", 275.959, 28.485],
  ["M9", 312.959, 16.485], ["M9", 312.959, 22.485], ["M9", 312.959, 28.485], ["M9", 314.459, 16.485], ["M9", 314.459, 22.485], ["M9", 314.459, 28.485], ["M9", 315.959, 16.485], ["M9", 315.959, 22.485], ["M9", 315.959, 28.485],
  ["M9", 352.959, 16.485], ["M9", 352.959, 22.485], ["M9", 352.959, 28.485], ["M9", 354.459, 16.485], ["M9", 354.459, 22.485], ["M9", 354.459, 28.485], ["M9", 355.959, 16.485], ["M9", 355.959, 22.485], ["M9", 355.959, 28.485],
  ["M9", 392.959, 16.485], ["M9", 392.959, 22.485], ["M9", 392.959, 28.485], ["M9", 394.459, 16.485], ["M9", 394.459, 22.485], ["M9", 394.459, 28.485], ["M9", 395.959, 16.485], ["M9", 395.959, 22.485], ["M9", 395.959, 28.485],
  ["M9", 432.959, 16.485], ["M9", 432.959, 22.485], ["M9", 432.959, 28.485], ["M9", 434.459, 16.485], ["M9", 434.459, 22.485], ["M9", 434.459, 28.485], ["M9", 435.959, 16.485], ["M9", 435.959, 22.485], ["M9", 435.959, 28.485],
  ["M9", 472.959, 16.485], ["M9", 472.959, 22.485], ["M9", 472.959, 28.485], ["M9", 474.459, 16.485], ["M9", 474.459, 22.485], ["M9", 474.459, 28.485], ["M9", 475.959, 16.485], ["M9", 475.959, 22.485], ["M9", 475.959, 28.485],
  ["M9", 512.959, 16.485], ["M9", 512.959, 22.485], ["M9", 512.959, 28.485], ["M9", 514.459, 16.485], ["M9", 514.459, 22.485], ["M9", 514.459, 28.485], ["M9", 515.959, 16.485], ["M9", 515.959, 22.485], ["M9", 515.959, 28.485],
  ["M9", 552.959, 16.485], ["M9", 552.959, 22.485], ["M9", 552.959, 28.485], ["M9", 554.459, 16.485], ["M9", 554.459, 22.485], ["M9", 554.459, 28.485], ["M9", 555.959, 16.485], ["M9", 555.959, 22.485], ["M9", 555.959, 28.485],
  ["M9", 592.959, 16.485], ["M9", 592.959, 22.485], ["M9", 592.959, 28.485], ["M9", 594.459, 16.485], ["M9", 594.459, 22.485], ["M9", 594.459, 28.485], ["M9", 595.959, 16.485], ["M9", 595.959, 22.485], ["M9", 595.959, 28.485],
  ["M9", 632.959, 16.485], ["M9", 632.959, 22.485], ["M9", 632.959, 28.485], ["M9", 634.459, 16.485], ["M9", 634.459, 22.485], ["M9", 634.459, 28.485], ["M9", 635.959, 16.485], ["M9", 635.959, 22.485], ["M9", 635.959, 28.485],
  ["M9", 32.959, 56.485], ["M9", 32.959, 62.485], ["M9", 32.959, 68.485], ["M9", 34.459, 56.485], ["M9", 34.459, 62.485], ["M9", 34.459, 68.485], ["M9", 35.959, 56.485], ["M9", 35.959, 62.485], ["M9", 35.959, 68.485],
  ["M9", 72.959, 56.485], ["M9", 72.959, 62.485], ["M9", 72.959, 68.485], ["M9", 74.459, 56.485], ["M9", 74.459, 62.485], ["M9", 74.459, 68.485], ["M9", 75.959, 56.485], ["M9", 75.959, 62.485], ["M9", 75.959, 68.485],
  ["M9", 112.959, 56.485], ["M9", 112.959, 62.485], ["M9", 112.959, 68.485], ["M9", 114.459, 56.485], ["M9", 114.459, 62.485], ["M9", 114.459, 68.485], ["M9", 115.959, 56.485], ["M9", 115.959, 62.485], ["M9", 115.959, 68.485],
  ["M9", 152.959, 56.485], ["M9", 152.959, 62.485], ["M9", 152.959, 68.485], ["M9", 154.459, 56.485], ["M9", 154.459, 62.485], ["M9", 154.459, 68.485], ["M9", 155.959, 56.485], ["M9", 155.959, 62.485], ["M9", 155.959, 68.485],
  ["M9", 192.959, 56.485], ["M9", 192.959, 62.485], ["M9", 192.959, 68.485], ["M9", 194.459, 56.485], ["M9", 194.459, 62.485], ["M9", 194.459, 68.485], ["M9", 195.959, 56.485], ["M9", 195.959, 62.485], ["M9", 195.959, 68.485],
  ["M9", 232.959, 56.485], ["M9", 232.959, 62.485], ["M9", 232.959, 68.485], ["M9", 234.459, 56.485], ["M9", 234.459, 62.485], ["M9", 234.459, 68.485], ["M9", 235.959, 56.485], ["M9", 235.959, 62.485], ["M9", 235.959, 68.485],
  ["M9", 272.959, 56.485], ["M9", 272.959, 62.485], ["M9", 272.959, 68.485], ["M9", 274.459, 56.485], ["M9", 274.459, 62.485], ["M9", 274.459, 68.485], ["M9", 275.959, 56.485], ["M9", 275.959, 62.485], ["M9", 275.959, 68.485],
  ["M9", 312.959, 56.485], ["M9", 312.959, 62.485], ["M9", 312.959, 68.485], ["M9", 314.459, 56.485], ["M9", 314.459, 62.485], ["M9", 314.459, 68.485], ["M9", 315.959, 56.485], ["M9", 315.959, 62.485], ["M9", 315.959, 68.485],
  ["M9", 352.959, 56.485], ["M9", 352.959, 62.485], ["M9", 352.959, 68.485], ["M9", 354.459, 56.485], ["M9", 354.459, 62.485], ["M9", 354.459, 68.485], ["M9", 355.959, 56.485], ["M9", 355.959, 62.485], ["M9", 355.959, 68.485],
  ["M9", 392.959, 56.485], ["M9", 392.959, 62.485], ["M9", 392.959, 68.485], ["M9", 394.459, 56.485], ["M9", 394.459, 62.485], ["M9", 394.459, 68.485], ["M9", 395.959, 56.485], ["M9", 395.959, 62.485], ["M9", 395.959, 68.485],
  ["M9", 432.959, 56.485], ["M9", 432.959, 62.485], ["M9", 432.959, 68.485], ["M9", 434.459, 56.485], ["M9", 434.459, 62.485], ["M9", 434.459, 68.485], ["M9", 435.959, 56.485], ["M9", 435.959, 62.485], ["M9", 435.959, 68.485],
  ["M9", 472.959, 56.485], ["M9", 472.959, 62.485], ["M9", 472.959, 68.485], ["M9", 474.459, 56.485], ["M9", 474.459, 62.485], ["M9", 474.459, 68.485], ["M9", 475.959, 56.485], ["M9", 475.959, 62.485], ["M9", 475.959, 68.485],
  ["M9", 512.959, 56.485], ["M9", 512.959, 62.485], ["M9", 512.959, 68.485], ["M9", 514.459, 56.485], ["M9", 514.459, 62.485], ["M9", 514.459, 68.485], ["M9", 515.959, 56.485], ["M9", 515.959, 62.485], ["M9", 515.959, 68.485],
  ["M9", 552.959, 56.485], ["M9", 552.959, 62.485], ["M9", 552.959, 68.485], ["M9", 554.459, 56.485], ["M9", 554.459, 62.485], ["M9", 554.459, 68.485], ["M9", 555.959, 56.485], ["M9", 555.959, 62.485], ["M9", 555.959, 68.485],
  ["M9", 592.959, 56.485], ["M9", 592.959, 62.485], ["M9", 592.959, 68.485], ["M9", 594.459, 56.485], ["M9", 594.459, 62.485], ["M9", 594.459, 68.485], ["M9", 595.959, 56.485], ["M9", 595.959, 62.485], ["M9", 595.959, 68.485],
  ["M9", 632.959, 56.485], ["M9", 632.959, 62.485], ["M9", 632.959, 68.485], ["M9", 634.459, 56.485], ["M9", 634.459, 62.485], ["M9", 634.459, 68.485], ["M9", 635.959, 56.485], ["M9", 635.959, 62.485], ["M9", 635.959, 68.485],
  ["M9", 32.959, 96.485], ["M9", 32.959, 102.485], ["M9", 32.959, 108.485], ["M9", 34.459, 96.485], ["M9", 34.459, 102.485], ["M9", 34.459, 108.485], ["M9", 35.959, 96.485], ["M9", 35.959, 102.485], ["M9", 35.959, 108.485],
  ["M9", 72.959, 96.485], ["M9", 72.959, 102.485], ["M9", 72.959, 108.485], ["M9", 74.459, 96.485], ["M9", 74.459, 102.485], ["M9", 74.459, 108.485], ["M9", 75.959, 96.485], ["M9", 75.959, 102.485], ["M9", 75.959, 108.485],
  ["M9", 112.959, 96.485], ["M9", 112.959, 102.485], ["M9", 112.959, 108.485], ["M9", 114.459, 96.485], ["M9", 114.459, 102.485], ["M9", 114.459, 108.485], ["M9", 115.959, 96.485], ["M9", 115.959, 102.485], ["M9", 115.959, 108.485],
  ["M9", 152.959, 96.485], ["M9", 152.959, 102.485], ["M9", 152.959, 108.485], ["M9", 154.459, 96.485], ["M9", 154.459, 102.485], ["M9", 154.459, 108.485], ["M9", 155.959, 96.485], ["M9", 155.959, 102.485], ["M9", 155.959, 108.485],
  ["M9", 192.959, 96.485], ["M9", 192.959, 102.485], ["M9", 192.959, 108.485], ["M9", 194.459, 96.485], ["M9", 194.459, 102.485], ["M9", 194.459, 108.485], ["M9", 195.959, 96.485], ["M9", 195.959, 102.485], ["M9", 195.959, 108.485],
  ["M9", 232.959, 96.485], ["M9", 232.959, 102.485], ["M9", 232.959, 108.485], ["M9", 234.459, 96.485], ["M9", 234.459, 102.485], ["M9", 234.459, 108.485], ["M9", 235.959, 96.485], ["M9", 235.959, 102.485], ["M9", 235.959, 108.485],
  ["M9", 272.959, 96.485], ["M9", 272.959, 102.485], ["M9", 272.959, 108.485], ["M9", 274.459, 96.485], ["M9", 274.459, 102.485], ["M9", 274.459, 108.485], ["M9", 275.959, 96.485], ["M9", 275.959, 102.485], ["M9", 275.959, 108.485],
  ["M9", 312.959, 96.485], ["M9", 312.959, 102.485], ["M9", 312.959, 108.485], ["M9", 314.459, 96.485], ["M9", 314.459, 102.485], ["M9", 314.459, 108.485], ["M9", 315.959, 96.485], ["M9", 315.959, 102.485], ["M9", 315.959, 108.485],
  ["M9", 352.959, 96.485], ["M9", 352.959, 102.485], ["M9", 352.959, 108.485], ["M9", 354.459, 96.485], ["M9", 354.459, 102.485], ["M9", 354.459, 108.485], ["M9", 355.959, 96.485], ["M9", 355.959, 102.485], ["M9", 355.959, 108.485],
  ["M9", 392.959, 96.485], ["M9", 392.959, 102.485], ["M9", 392.959, 108.485], ["M9", 394.459, 96.485], ["M9", 394.459, 102.485], ["M9", 394.459, 108.485], ["M9", 395.959, 96.485], ["M9", 395.959, 102.485], ["M9", 395.959, 108.485],
  ["M9", 432.959, 96.485], ["M9", 432.959, 102.485], ["M9", 432.959, 108.485], ["M9", 434.459, 96.485], ["M9", 434.459, 102.485], ["M9", 434.459, 108.485], ["M9", 435.959, 96.485], ["M9", 435.959, 102.485], ["M9", 435.959, 108.485],
  ["M9", 472.959, 96.485], ["M9", 472.959, 102.485], ["M9", 472.959, 108.485], ["M9", 474.459, 96.485], ["M9", 474.459, 102.485], ["M9", 474.459, 108.485], ["M9", 475.959, 96.485], ["M9", 475.959, 102.485], ["M9", 475.959, 108.485],
  ["M9", 512.959, 96.485], ["M9", 512.959, 102.485], ["M9", 512.959, 108.485], ["M9", 514.459, 96.485], ["M9", 514.459, 102.485], ["M9", 514.459, 108.485], ["M9", 515.959, 96.485], ["M9", 515.959, 102.485], ["M9", 515.959, 108.485],
  ["M9", 552.959, 96.485], ["M9", 552.959, 102.485], ["M9", 552.959, 108.485], ["M9", 554.459, 96.485], ["M9", 554.459, 102.485], ["M9", 554.459, 108.485], ["M9", 555.959, 96.485], ["M9", 555.959, 102.485], ["M9", 555.959, 108.485],
  ["M9", 592.959, 96.485], ["M9", 592.959, 102.485], ["M9", 592.959, 108.485], ["M9", 594.459, 96.485], ["M9", 594.459, 102.485], ["M9", 594.459, 108.485], ["M9", 595.959, 96.485], ["M9", 595.959, 102.485], ["M9", 595.959, 108.485],
  ["M9", 632.959, 96.485], ["M9", 632.959, 102.485], ["M9", 632.959, 108.485], ["M9", 634.459, 96.485], ["M9", 634.459, 102.485], ["M9", 634.459, 108.485], ["M9", 635.959, 96.485], ["M9", 635.959, 102.485], ["M9", 635.959, 108.485],
  ["M9", 32.959, 136.485], ["M9", 32.959, 142.485], ["M9", 32.959, 148.485], ["M9", 34.459, 136.485], ["M9", 34.459, 142.485], ["M9", 34.459, 148.485], ["M9", 35.959, 136.485], ["M9", 35.959, 142.485], ["M9", 35.959, 148.485],
  ["M9", 72.959, 136.485], ["M9", 72.959, 142.485], ["M9", 72.959, 148.485], ["M9", 74.459, 136.485], ["M9", 74.459, 142.485], ["M9", 74.459, 148.485], ["M9", 75.959, 136.485], ["M9", 75.959, 142.485], ["M9", 75.959, 148.485],
  ["M9", 112.959, 136.485], ["M9", 112.959, 142.485], ["M9", 112.959, 148.485], ["M9", 114.459, 136.485], ["M9", 114.459, 142.485], ["M9", 114.459, 148.485], ["M9", 115.959, 136.485], ["M9", 115.959, 142.485], ["M9", 115.959, 148.485],
  ["M9", 152.959, 136.485], ["M9", 152.959, 142.485], ["M9", 152.959, 148.485], ["M9", 154.459, 136.485], ["M9", 154.459, 142.485], ["M9", 154.459, 148.485], ["M9", 155.959, 136.485], ["M9", 155.959, 142.485], ["M9", 155.959, 148.485],
  ["M9", 192.959, 136.485], ["M9", 192.959, 142.485], ["M9", 192.959, 148.485], ["M9", 194.459, 136.485], ["M9", 194.459, 142.485], ["M9", 194.459, 148.485], ["M9", 195.959, 136.485], ["M9", 195.959, 142.485], ["M9", 195.959, 148.485],
  ["M9", 232.959, 136.485], ["M9", 232.959, 142.485], ["M9", 232.959, 148.485], ["M9", 234.459, 136.485], ["M9", 234.459, 142.485], ["M9", 234.459, 148.485], ["M9", 235.959, 136.485], ["M9", 235.959, 142.485], ["M9", 235.959, 148.485],
  ["M9", 272.959, 136.485], ["M9", 272.959, 142.485], ["M9", 272.959, 148.485], ["M9", 274.459, 136.485], ["M9", 274.459, 142.485], ["M9", 274.459, 148.485], ["M9", 275.959, 136.485], ["M9", 275.959, 142.485], ["M9", 275.959, 148.485],
  ["M9", 312.959, 136.485], ["M9", 312.959, 142.485], ["M9", 312.959, 148.485], ["M9", 314.459, 136.485], ["M9", 314.459, 142.485], ["M9", 314.459, 148.485], ["M9", 315.959, 136.485], ["M9", 315.959, 142.485], ["M9", 315.959, 148.485],
  ["M9", 352.959, 136.485], ["M9", 352.959, 142.485], ["M9", 352.959, 148.485], ["M9", 354.459, 136.485], ["M9", 354.459, 142.485], ["M9", 354.459, 148.485], ["M9", 355.959, 136.485], ["M9", 355.959, 142.485], ["M9", 355.959, 148.485],
  ["M9", 392.959, 136.485], ["M9", 392.959, 142.485], ["M9", 392.959, 148.485], ["M9", 394.459, 136.485], ["M9", 394.459, 142.485], ["M9", 394.459, 148.485], ["M9", 395.959, 136.485], ["M9", 395.959, 142.485], ["M9", 395.959, 148.485],
  ["M9", 432.959, 136.485], ["M9", 432.959, 142.485], ["M9", 432.959, 148.485], ["M9", 434.459, 136.485], ["M9", 434.459, 142.485], ["M9", 434.459, 148.485], ["M9", 435.959, 136.485], ["M9", 435.959, 142.485], ["M9", 435.959, 148.485],
  ["M9", 472.959, 136.485], ["M9", 472.959, 142.485], ["M9", 472.959, 148.485], ["M9", 474.459, 136.485], ["M9", 474.459, 142.485], ["M9", 474.459, 148.485], ["M9", 475.959, 136.485], ["M9", 475.959, 142.485], ["M9", 475.959, 148.485],
  ["M9", 512.959, 136.485], ["M9", 512.959, 142.485], ["M9", 512.959, 148.485], ["M9", 514.459, 136.485], ["M9", 514.459, 142.485], ["M9", 514.459, 148.485], ["M9", 515.959, 136.485], ["M9", 515.959, 142.485], ["M9", 515.959, 148.485],
  ["M9", 552.959, 136.485], ["M9", 552.959, 142.485], ["M9", 552.959, 148.485], ["M9", 554.459, 136.485], ["M9", 554.459, 142.485], ["M9", 554.459, 148.485], ["M9", 555.959, 136.485], ["M9", 555.959, 142.485], ["M9", 555.959, 148.485],
  ["M9", 592.959, 136.485], ["M9", 592.959, 142.485], ["M9", 592.959, 148.485], ["M9", 594.459, 136.485], ["M9", 594.459, 142.485], ["M9", 594.459, 148.485], ["M9", 595.959, 136.485], ["M9", 595.959, 142.485], ["M9", 595.959, 148.485],
  ["M9", 632.959, 136.485], ["M9", 632.959, 142.485], ["M9", 632.959, 148.485], ["M9", 634.459, 136.485], ["M9", 634.459, 142.485], ["M9", 634.459, 148.485], ["M9", 635.959, 136.485], ["M9", 635.959, 142.485], ["M9", 635.959, 148.485],
]
sources.VDDA = [
  ["M9", 303.459, 36.485], ["M9", 303.459, 42.485], ["M9", 303.459, 48.485], ["M9", 304.459, 36.485], ["M9", 304.459, 42.485], ["M9", 304.459, 48.485], ["M9", 305.459, 36.485], ["M9", 305.459, 42.485], ["M9", 305.459, 48.485],
  ["M9", 323.459, 36.485], ["M9", 323.459, 42.485], ["M9", 323.459, 48.485], ["M9", 324.459, 36.485], ["M9", 324.459, 42.485], ["M9", 324.459, 48.485], ["M9", 325.459, 36.485], ["M9", 325.459, 42.485], ["M9", 325.459, 48.485],
]
