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
# copied from the bump_points.toml that flow/wcb_top/floorplan.tcl writes
# from the bump map, and must be copied again when the bump map changes.
sources.VDD = [
  ["M9", 8.139, 16.485], ["M9", 8.139, 22.485], ["M9", 8.139, 28.485], ["M9", 10.139, 16.485], ["M9", 10.139, 22.485], ["M9", 10.139, 28.485], ["M9", 12.139, 16.485], ["M9", 12.139, 22.485], ["M9", 12.139, 28.485],
  ["M9", 48.139, 16.485], ["M9", 48.139, 22.485], ["M9", 48.139, 28.485], ["M9", 50.139, 16.485], ["M9", 50.139, 22.485], ["M9", 50.139, 28.485], ["M9", 52.139, 16.485], ["M9", 52.139, 22.485], ["M9", 52.139, 28.485],
  ["M9", 88.139, 16.485], ["M9", 88.139, 22.485], ["M9", 88.139, 28.485], ["M9", 90.139, 16.485], ["M9", 90.139, 22.485], ["M9", 90.139, 28.485], ["M9", 92.139, 16.485], ["M9", 92.139, 22.485], ["M9", 92.139, 28.485],
  ["M9", 128.139, 16.485], ["M9", 128.139, 22.485], ["M9", 128.139, 28.485], ["M9", 130.139, 16.485], ["M9", 130.139, 22.485], ["M9", 130.139, 28.485], ["M9", 132.139, 16.485], ["M9", 132.139, 22.485], ["M9", 132.139, 28.485],
  ["M9", 168.139, 16.485], ["M9", 168.139, 22.485], ["M9", 168.139, 28.485], ["M9", 170.139, 16.485], ["M9", 170.139, 22.485], ["M9", 170.139, 28.485], ["M9", 172.139, 16.485], ["M9", 172.139, 22.485], ["M9", 172.139, 28.485],
  ["M9", 208.139, 16.485], ["M9", 208.139, 22.485], ["M9", 208.139, 28.485], ["M9", 210.139, 16.485], ["M9", 210.139, 22.485], ["M9", 210.139, 28.485], ["M9", 212.139, 16.485], ["M9", 212.139, 22.485], ["M9", 212.139, 28.485],
  ["M9", 248.139, 16.485], ["M9", 248.139, 22.485], ["M9", 248.139, 28.485], ["M9", 250.139, 16.485], ["M9", 250.139, 22.485], ["M9", 250.139, 28.485], ["M9", 252.139, 16.485], ["M9", 252.139, 22.485], ["M9", 252.139, 28.485],
  ["M9", 288.139, 16.485], ["M9", 288.139, 22.485], ["M9", 288.139, 28.485], ["M9", 290.139, 16.485], ["M9", 290.139, 22.485], ["M9", 290.139, 28.485], ["M9", 292.139, 16.485], ["M9", 292.139, 22.485], ["M9", 292.139, 28.485],
  ["M9", 328.139, 16.485], ["M9", 328.139, 22.485], ["M9", 328.139, 28.485], ["M9", 330.139, 16.485], ["M9", 330.139, 22.485], ["M9", 330.139, 28.485], ["M9", 332.139, 16.485], ["M9", 332.139, 22.485], ["M9", 332.139, 28.485],
  ["M9", 368.139, 16.485], ["M9", 368.139, 22.485], ["M9", 368.139, 28.485], ["M9", 370.139, 16.485], ["M9", 370.139, 22.485], ["M9", 370.139, 28.485], ["M9", 372.139, 16.485], ["M9", 372.139, 22.485], ["M9", 372.139, 28.485],
  ["M9", 408.139, 16.485], ["M9", 408.139, 22.485], ["M9", 408.139, 28.485], ["M9", 410.139, 16.485], ["M9", 410.139, 22.485], ["M9", 410.139, 28.485], ["M9", 412.139, 16.485], ["M9", 412.139, 22.485], ["M9", 412.139, 28.485],
  ["M9", 448.139, 16.485], ["M9", 448.139, 22.485], ["M9", 448.139, 28.485], ["M9", 450.139, 16.485], ["M9", 450.139, 22.485], ["M9", 450.139, 28.485], ["M9", 452.139, 16.485], ["M9", 452.139, 22.485], ["M9", 452.139, 28.485],
  ["M9", 488.139, 16.485], ["M9", 488.139, 22.485], ["M9", 488.139, 28.485], ["M9", 490.139, 16.485], ["M9", 490.139, 22.485], ["M9", 490.139, 28.485], ["M9", 492.139, 16.485], ["M9", 492.139, 22.485], ["M9", 492.139, 28.485],
  ["M9", 528.139, 16.485], ["M9", 528.139, 22.485], ["M9", 528.139, 28.485], ["M9", 530.139, 16.485], ["M9", 530.139, 22.485], ["M9", 530.139, 28.485], ["M9", 532.139, 16.485], ["M9", 532.139, 22.485], ["M9", 532.139, 28.485],
  ["M9", 568.139, 16.485], ["M9", 568.139, 22.485], ["M9", 568.139, 28.485], ["M9", 570.139, 16.485], ["M9", 570.139, 22.485], ["M9", 570.139, 28.485], ["M9", 572.139, 16.485], ["M9", 572.139, 22.485], ["M9", 572.139, 28.485],
  ["M9", 608.139, 16.485], ["M9", 608.139, 22.485], ["M9", 608.139, 28.485], ["M9", 610.139, 16.485], ["M9", 610.139, 22.485], ["M9", 610.139, 28.485], ["M9", 612.139, 16.485], ["M9", 612.139, 22.485], ["M9", 612.139, 28.485],
  ["M9", 8.139, 56.485], ["M9", 8.139, 62.485], ["M9", 8.139, 68.485], ["M9", 10.139, 56.485], ["M9", 10.139, 62.485], ["M9", 10.139, 68.485], ["M9", 12.139, 56.485], ["M9", 12.139, 62.485], ["M9", 12.139, 68.485],
  ["M9", 48.139, 56.485], ["M9", 48.139, 62.485], ["M9", 48.139, 68.485], ["M9", 50.139, 56.485], ["M9", 50.139, 62.485], ["M9", 50.139, 68.485], ["M9", 52.139, 56.485], ["M9", 52.139, 62.485], ["M9", 52.139, 68.485],
  ["M9", 88.139, 56.485], ["M9", 88.139, 62.485], ["M9", 88.139, 68.485], ["M9", 90.139, 56.485], ["M9", 90.139, 62.485], ["M9", 90.139, 68.485], ["M9", 92.139, 56.485], ["M9", 92.139, 62.485], ["M9", 92.139, 68.485],
  ["M9", 128.139, 56.485], ["M9", 128.139, 62.485], ["M9", 128.139, 68.485], ["M9", 130.139, 56.485], ["M9", 130.139, 62.485], ["M9", 130.139, 68.485], ["M9", 132.139, 56.485], ["M9", 132.139, 62.485], ["M9", 132.139, 68.485],
  ["M9", 168.139, 56.485], ["M9", 168.139, 62.485], ["M9", 168.139, 68.485], ["M9", 170.139, 56.485], ["M9", 170.139, 62.485], ["M9", 170.139, 68.485], ["M9", 172.139, 56.485], ["M9", 172.139, 62.485], ["M9", 172.139, 68.485],
  ["M9", 208.139, 56.485], ["M9", 208.139, 62.485], ["M9", 208.139, 68.485], ["M9", 210.139, 56.485], ["M9", 210.139, 62.485], ["M9", 210.139, 68.485], ["M9", 212.139, 56.485], ["M9", 212.139, 62.485], ["M9", 212.139, 68.485],
  ["M9", 248.139, 56.485], ["M9", 248.139, 62.485], ["M9", 248.139, 68.485], ["M9", 250.139, 56.485], ["M9", 250.139, 62.485], ["M9", 250.139, 68.485], ["M9", 252.139, 56.485], ["M9", 252.139, 62.485], ["M9", 252.139, 68.485],
  ["M9", 288.139, 56.485], ["M9", 288.139, 62.485], ["M9", 288.139, 68.485], ["M9", 290.139, 56.485], ["M9", 290.139, 62.485], ["M9", 290.139, 68.485], ["M9", 292.139, 56.485], ["M9", 292.139, 62.485], ["M9", 292.139, 68.485],
  ["M9", 328.139, 56.485], ["M9", 328.139, 62.485], ["M9", 328.139, 68.485], ["M9", 330.139, 56.485], ["M9", 330.139, 62.485], ["M9", 330.139, 68.485], ["M9", 332.139, 56.485], ["M9", 332.139, 62.485], ["M9", 332.139, 68.485],
  ["M9", 368.139, 56.485], ["M9", 368.139, 62.485], ["M9", 368.139, 68.485], ["M9", 370.139, 56.485], ["M9", 370.139, 62.485], ["M9", 370.139, 68.485], ["M9", 372.139, 56.485], ["M9", 372.139, 62.485], ["M9", 372.139, 68.485],
  ["M9", 408.139, 56.485], ["M9", 408.139, 62.485], ["M9", 408.139, 68.485], ["M9", 410.139, 56.485], ["M9", 410.139, 62.485], ["M9", 410.139, 68.485], ["M9", 412.139, 56.485], ["M9", 412.139, 62.485], ["M9", 412.139, 68.485],
  ["M9", 448.139, 56.485], ["M9", 448.139, 62.485], ["M9", 448.139, 68.485], ["M9", 450.139, 56.485], ["M9", 450.139, 62.485], ["M9", 450.139, 68.485], ["M9", 452.139, 56.485], ["M9", 452.139, 62.485], ["M9", 452.139, 68.485],
  ["M9", 488.139, 56.485], ["M9", 488.139, 62.485], ["M9", 488.139, 68.485], ["M9", 490.139, 56.485], ["M9", 490.139, 62.485], ["M9", 490.139, 68.485], ["M9", 492.139, 56.485], ["M9", 492.139, 62.485], ["M9", 492.139, 68.485],
  ["M9", 528.139, 56.485], ["M9", 528.139, 62.485], ["M9", 528.139, 68.485], ["M9", 530.139, 56.485], ["M9", 530.139, 62.485], ["M9", 530.139, 68.485], ["M9", 532.139, 56.485], ["M9", 532.139, 62.485], ["M9", 532.139, 68.485],
  ["M9", 568.139, 56.485], ["M9", 568.139, 62.485], ["M9", 568.139, 68.485], ["M9", 570.139, 56.485], ["M9", 570.139, 62.485], ["M9", 570.139, 68.485], ["M9", 572.139, 56.485], ["M9", 572.139, 62.485], ["M9", 572.139, 68.485],
  ["M9", 608.139, 56.485], ["M9", 608.139, 62.485], ["M9", 608.139, 68.485], ["M9", 610.139, 56.485], ["M9", 610.139, 62.485], ["M9", 610.139, 68.485], ["M9", 612.139, 56.485], ["M9", 612.139, 62.485], ["M9", 612.139, 68.485],
  ["M9", 8.139, 96.485], ["M9", 8.139, 102.485], ["M9", 8.139, 108.485], ["M9", 10.139, 96.485], ["M9", 10.139, 102.485], ["M9", 10.139, 108.485], ["M9", 12.139, 96.485], ["M9", 12.139, 102.485], ["M9", 12.139, 108.485],
  ["M9", 48.139, 96.485], ["M9", 48.139, 102.485], ["M9", 48.139, 108.485], ["M9", 50.139, 96.485], ["M9", 50.139, 102.485], ["M9", 50.139, 108.485], ["M9", 52.139, 96.485], ["M9", 52.139, 102.485], ["M9", 52.139, 108.485],
  ["M9", 88.139, 96.485], ["M9", 88.139, 102.485], ["M9", 88.139, 108.485], ["M9", 90.139, 96.485], ["M9", 90.139, 102.485], ["M9", 90.139, 108.485], ["M9", 92.139, 96.485], ["M9", 92.139, 102.485], ["M9", 92.139, 108.485],
  ["M9", 128.139, 96.485], ["M9", 128.139, 102.485], ["M9", 128.139, 108.485], ["M9", 130.139, 96.485], ["M9", 130.139, 102.485], ["M9", 130.139, 108.485], ["M9", 132.139, 96.485], ["M9", 132.139, 102.485], ["M9", 132.139, 108.485],
  ["M9", 168.139, 96.485], ["M9", 168.139, 102.485], ["M9", 168.139, 108.485], ["M9", 170.139, 96.485], ["M9", 170.139, 102.485], ["M9", 170.139, 108.485], ["M9", 172.139, 96.485], ["M9", 172.139, 102.485], ["M9", 172.139, 108.485],
  ["M9", 208.139, 96.485], ["M9", 208.139, 102.485], ["M9", 208.139, 108.485], ["M9", 210.139, 96.485], ["M9", 210.139, 102.485], ["M9", 210.139, 108.485], ["M9", 212.139, 96.485], ["M9", 212.139, 102.485], ["M9", 212.139, 108.485],
  ["M9", 248.139, 96.485], ["M9", 248.139, 102.485], ["M9", 248.139, 108.485], ["M9", 250.139, 96.485], ["M9", 250.139, 102.485], ["M9", 250.139, 108.485], ["M9", 252.139, 96.485], ["M9", 252.139, 102.485], ["M9", 252.139, 108.485],
  ["M9", 288.139, 96.485], ["M9", 288.139, 102.485], ["M9", 288.139, 108.485], ["M9", 290.139, 96.485], ["M9", 290.139, 102.485], ["M9", 290.139, 108.485], ["M9", 292.139, 96.485], ["M9", 292.139, 102.485], ["M9", 292.139, 108.485],
  ["M9", 328.139, 96.485], ["M9", 328.139, 102.485], ["M9", 328.139, 108.485], ["M9", 330.139, 96.485], ["M9", 330.139, 102.485], ["M9", 330.139, 108.485], ["M9", 332.139, 96.485], ["M9", 332.139, 102.485], ["M9", 332.139, 108.485],
  ["M9", 368.139, 96.485], ["M9", 368.139, 102.485], ["M9", 368.139, 108.485], ["M9", 370.139, 96.485], ["M9", 370.139, 102.485], ["M9", 370.139, 108.485], ["M9", 372.139, 96.485], ["M9", 372.139, 102.485], ["M9", 372.139, 108.485],
  ["M9", 408.139, 96.485], ["M9", 408.139, 102.485], ["M9", 408.139, 108.485], ["M9", 410.139, 96.485], ["M9", 410.139, 102.485], ["M9", 410.139, 108.485], ["M9", 412.139, 96.485], ["M9", 412.139, 102.485], ["M9", 412.139, 108.485],
  ["M9", 448.139, 96.485], ["M9", 448.139, 102.485], ["M9", 448.139, 108.485], ["M9", 450.139, 96.485], ["M9", 450.139, 102.485], ["M9", 450.139, 108.485], ["M9", 452.139, 96.485], ["M9", 452.139, 102.485], ["M9", 452.139, 108.485],
  ["M9", 488.139, 96.485], ["M9", 488.139, 102.485], ["M9", 488.139, 108.485], ["M9", 490.139, 96.485], ["M9", 490.139, 102.485], ["M9", 490.139, 108.485], ["M9", 492.139, 96.485], ["M9", 492.139, 102.485], ["M9", 492.139, 108.485],
  ["M9", 528.139, 96.485], ["M9", 528.139, 102.485], ["M9", 528.139, 108.485], ["M9", 530.139, 96.485], ["M9", 530.139, 102.485], ["M9", 530.139, 108.485], ["M9", 532.139, 96.485], ["M9", 532.139, 102.485], ["M9", 532.139, 108.485],
  ["M9", 568.139, 96.485], ["M9", 568.139, 102.485], ["M9", 568.139, 108.485], ["M9", 570.139, 96.485], ["M9", 570.139, 102.485], ["M9", 570.139, 108.485], ["M9", 572.139, 96.485], ["M9", 572.139, 102.485], ["M9", 572.139, 108.485],
  ["M9", 608.139, 96.485], ["M9", 608.139, 102.485], ["M9", 608.139, 108.485], ["M9", 610.139, 96.485], ["M9", 610.139, 102.485], ["M9", 610.139, 108.485], ["M9", 612.139, 96.485], ["M9", 612.139, 102.485], ["M9", 612.139, 108.485],
  ["M9", 8.139, 136.485], ["M9", 8.139, 142.485], ["M9", 8.139, 148.485], ["M9", 10.139, 136.485], ["M9", 10.139, 142.485], ["M9", 10.139, 148.485], ["M9", 12.139, 136.485], ["M9", 12.139, 142.485], ["M9", 12.139, 148.485],
  ["M9", 48.139, 136.485], ["M9", 48.139, 142.485], ["M9", 48.139, 148.485], ["M9", 50.139, 136.485], ["M9", 50.139, 142.485], ["M9", 50.139, 148.485], ["M9", 52.139, 136.485], ["M9", 52.139, 142.485], ["M9", 52.139, 148.485],
  ["M9", 88.139, 136.485], ["M9", 88.139, 142.485], ["M9", 88.139, 148.485], ["M9", 90.139, 136.485], ["M9", 90.139, 142.485], ["M9", 90.139, 148.485], ["M9", 92.139, 136.485], ["M9", 92.139, 142.485], ["M9", 92.139, 148.485],
  ["M9", 128.139, 136.485], ["M9", 128.139, 142.485], ["M9", 128.139, 148.485], ["M9", 130.139, 136.485], ["M9", 130.139, 142.485], ["M9", 130.139, 148.485], ["M9", 132.139, 136.485], ["M9", 132.139, 142.485], ["M9", 132.139, 148.485],
  ["M9", 168.139, 136.485], ["M9", 168.139, 142.485], ["M9", 168.139, 148.485], ["M9", 170.139, 136.485], ["M9", 170.139, 142.485], ["M9", 170.139, 148.485], ["M9", 172.139, 136.485], ["M9", 172.139, 142.485], ["M9", 172.139, 148.485],
  ["M9", 208.139, 136.485], ["M9", 208.139, 142.485], ["M9", 208.139, 148.485], ["M9", 210.139, 136.485], ["M9", 210.139, 142.485], ["M9", 210.139, 148.485], ["M9", 212.139, 136.485], ["M9", 212.139, 142.485], ["M9", 212.139, 148.485],
  ["M9", 248.139, 136.485], ["M9", 248.139, 142.485], ["M9", 248.139, 148.485], ["M9", 250.139, 136.485], ["M9", 250.139, 142.485], ["M9", 250.139, 148.485], ["M9", 252.139, 136.485], ["M9", 252.139, 142.485], ["M9", 252.139, 148.485],
  ["M9", 288.139, 136.485], ["M9", 288.139, 142.485], ["M9", 288.139, 148.485], ["M9", 290.139, 136.485], ["M9", 290.139, 142.485], ["M9", 290.139, 148.485], ["M9", 292.139, 136.485], ["M9", 292.139, 142.485], ["M9", 292.139, 148.485],
  ["M9", 328.139, 136.485], ["M9", 328.139, 142.485], ["M9", 328.139, 148.485], ["M9", 330.139, 136.485], ["M9", 330.139, 142.485], ["M9", 330.139, 148.485], ["M9", 332.139, 136.485], ["M9", 332.139, 142.485], ["M9", 332.139, 148.485],
  ["M9", 368.139, 136.485], ["M9", 368.139, 142.485], ["M9", 368.139, 148.485], ["M9", 370.139, 136.485], ["M9", 370.139, 142.485], ["M9", 370.139, 148.485], ["M9", 372.139, 136.485], ["M9", 372.139, 142.485], ["M9", 372.139, 148.485],
  ["M9", 408.139, 136.485], ["M9", 408.139, 142.485], ["M9", 408.139, 148.485], ["M9", 410.139, 136.485], ["M9", 410.139, 142.485], ["M9", 410.139, 148.485], ["M9", 412.139, 136.485], ["M9", 412.139, 142.485], ["M9", 412.139, 148.485],
  ["M9", 448.139, 136.485], ["M9", 448.139, 142.485], ["M9", 448.139, 148.485], ["M9", 450.139, 136.485], ["M9", 450.139, 142.485], ["M9", 450.139, 148.485], ["M9", 452.139, 136.485], ["M9", 452.139, 142.485], ["M9", 452.139, 148.485],
  ["M9", 488.139, 136.485], ["M9", 488.139, 142.485], ["M9", 488.139, 148.485], ["M9", 490.139, 136.485], ["M9", 490.139, 142.485], ["M9", 490.139, 148.485], ["M9", 492.139, 136.485], ["M9", 492.139, 142.485], ["M9", 492.139, 148.485],
  ["M9", 528.139, 136.485], ["M9", 528.139, 142.485], ["M9", 528.139, 148.485], ["M9", 530.139, 136.485], ["M9", 530.139, 142.485], ["M9", 530.139, 148.485], ["M9", 532.139, 136.485], ["M9", 532.139, 142.485], ["M9", 532.139, 148.485],
  ["M9", 568.139, 136.485], ["M9", 568.139, 142.485], ["M9", 568.139, 148.485], ["M9", 570.139, 136.485], ["M9", 570.139, 142.485], ["M9", 570.139, 148.485], ["M9", 572.139, 136.485], ["M9", 572.139, 142.485], ["M9", 572.139, 148.485],
  ["M9", 608.139, 136.485], ["M9", 608.139, 142.485], ["M9", 608.139, 148.485], ["M9", 610.139, 136.485], ["M9", 610.139, 142.485], ["M9", 610.139, 148.485], ["M9", 612.139, 136.485], ["M9", 612.139, 142.485], ["M9", 612.139, 148.485],
]
sources.VSS = [
  ["M9", 28.139, 16.485], ["M9", 28.139, 22.485], ["M9", 28.139, 28.485], ["M9", 30.139, 16.485], ["M9", 30.139, 22.485], ["M9", 30.139, 28.485], ["M9", 32.139, 16.485], ["M9", 32.139, 22.485], ["M9", 32.139, 28.485],
  ["M9", 68.139, 16.485], ["M9", 68.139, 22.485], ["M9", 68.139, 28.485], ["M9", 70.139, 16.485], ["M9", 70.139, 22.485], ["M9", 70.139, 28.485], ["M9", 72.139, 16.485], ["M9", 72.139, 22.485], ["M9", 72.139, 28.485],
  ["M9", 108.139, 16.485], ["M9", 108.139, 22.485], ["M9", 108.139, 28.485], ["M9", 110.139, 16.485], ["M9", 110.139, 22.485], ["M9", 110.139, 28.485], ["M9", 112.139, 16.485], ["M9", 112.139, 22.485], ["M9", 112.139, 28.485],
  ["M9", 148.139, 16.485], ["M9", 148.139, 22.485], ["M9", 148.139, 28.485], ["M9", 150.139, 16.485], ["M9", 150.139, 22.485], ["M9", 150.139, 28.485], ["M9", 152.139, 16.485], ["M9", 152.139, 22.485], ["M9", 152.139, 28.485],
  ["M9", 188.139, 16.485], ["M9", 188.139, 22.485], ["M9", 188.139, 28.485], ["M9", 190.139, 16.485], ["M9", 190.139, 22.485], ["M9", 190.139, 28.485], ["M9", 192.139, 16.485], ["M9", 192.139, 22.485], ["M9", 192.139, 28.485],
  ["M9", 228.139, 16.485], ["M9", 228.139, 22.485], ["M9", 228.139, 28.485], ["M9", 230.139, 16.485], ["M9", 230.139, 22.485], ["M9", 230.139, 28.485], ["M9", 232.139, 16.485], ["M9", 232.139, 22.485], ["M9", 232.139, 28.485],
  ["M9", 268.139, 16.485], ["M9", 268.139, 22.485], ["M9", 268.139, 28.485], ["M9", 270.139, 16.485], ["M9", 270.139, 22.485], ["M9", 270.139, 28.485], ["M9", 272.139, 16.485], ["M9", 272.139, 22.485], ["M9", 272.139, 28.485],
  ["M9", 308.139, 16.485], ["M9", 308.139, 22.485], ["M9", 308.139, 28.485], ["M9", 310.139, 16.485], ["M9", 310.139, 22.485], ["M9", 310.139, 28.485], ["M9", 312.139, 16.485], ["M9", 312.139, 22.485], ["M9", 312.139, 28.485],
  ["M9", 348.139, 16.485], ["M9", 348.139, 22.485], ["M9", 348.139, 28.485], ["M9", 350.139, 16.485], ["M9", 350.139, 22.485], ["M9", 350.139, 28.485], ["M9", 352.139, 16.485], ["M9", 352.139, 22.485], ["M9", 352.139, 28.485],
  ["M9", 388.139, 16.485], ["M9", 388.139, 22.485], ["M9", 388.139, 28.485], ["M9", 390.139, 16.485], ["M9", 390.139, 22.485], ["M9", 390.139, 28.485], ["M9", 392.139, 16.485], ["M9", 392.139, 22.485], ["M9", 392.139, 28.485],
  ["M9", 428.139, 16.485], ["M9", 428.139, 22.485], ["M9", 428.139, 28.485], ["M9", 430.139, 16.485], ["M9", 430.139, 22.485], ["M9", 430.139, 28.485], ["M9", 432.139, 16.485], ["M9", 432.139, 22.485], ["M9", 432.139, 28.485],
  ["M9", 468.139, 16.485], ["M9", 468.139, 22.485], ["M9", 468.139, 28.485], ["M9", 470.139, 16.485], ["M9", 470.139, 22.485], ["M9", 470.139, 28.485], ["M9", 472.139, 16.485], ["M9", 472.139, 22.485], ["M9", 472.139, 28.485],
  ["M9", 508.139, 16.485], ["M9", 508.139, 22.485], ["M9", 508.139, 28.485], ["M9", 510.139, 16.485], ["M9", 510.139, 22.485], ["M9", 510.139, 28.485], ["M9", 512.139, 16.485], ["M9", 512.139, 22.485], ["M9", 512.139, 28.485],
  ["M9", 548.139, 16.485], ["M9", 548.139, 22.485], ["M9", 548.139, 28.485], ["M9", 550.139, 16.485], ["M9", 550.139, 22.485], ["M9", 550.139, 28.485], ["M9", 552.139, 16.485], ["M9", 552.139, 22.485], ["M9", 552.139, 28.485],
  ["M9", 588.139, 16.485], ["M9", 588.139, 22.485], ["M9", 588.139, 28.485], ["M9", 590.139, 16.485], ["M9", 590.139, 22.485], ["M9", 590.139, 28.485], ["M9", 592.139, 16.485], ["M9", 592.139, 22.485], ["M9", 592.139, 28.485],
  ["M9", 628.139, 16.485], ["M9", 628.139, 22.485], ["M9", 628.139, 28.485], ["M9", 630.139, 16.485], ["M9", 630.139, 22.485], ["M9", 630.139, 28.485], ["M9", 632.139, 16.485], ["M9", 632.139, 22.485], ["M9", 632.139, 28.485],
  ["M9", 28.139, 56.485], ["M9", 28.139, 62.485], ["M9", 28.139, 68.485], ["M9", 30.139, 56.485], ["M9", 30.139, 62.485], ["M9", 30.139, 68.485], ["M9", 32.139, 56.485], ["M9", 32.139, 62.485], ["M9", 32.139, 68.485],
  ["M9", 68.139, 56.485], ["M9", 68.139, 62.485], ["M9", 68.139, 68.485], ["M9", 70.139, 56.485], ["M9", 70.139, 62.485], ["M9", 70.139, 68.485], ["M9", 72.139, 56.485], ["M9", 72.139, 62.485], ["M9", 72.139, 68.485],
  ["M9", 108.139, 56.485], ["M9", 108.139, 62.485], ["M9", 108.139, 68.485], ["M9", 110.139, 56.485], ["M9", 110.139, 62.485], ["M9", 110.139, 68.485], ["M9", 112.139, 56.485], ["M9", 112.139, 62.485], ["M9", 112.139, 68.485],
  ["M9", 148.139, 56.485], ["M9", 148.139, 62.485], ["M9", 148.139, 68.485], ["M9", 150.139, 56.485], ["M9", 150.139, 62.485], ["M9", 150.139, 68.485], ["M9", 152.139, 56.485], ["M9", 152.139, 62.485], ["M9", 152.139, 68.485],
  ["M9", 188.139, 56.485], ["M9", 188.139, 62.485], ["M9", 188.139, 68.485], ["M9", 190.139, 56.485], ["M9", 190.139, 62.485], ["M9", 190.139, 68.485], ["M9", 192.139, 56.485], ["M9", 192.139, 62.485], ["M9", 192.139, 68.485],
  ["M9", 228.139, 56.485], ["M9", 228.139, 62.485], ["M9", 228.139, 68.485], ["M9", 230.139, 56.485], ["M9", 230.139, 62.485], ["M9", 230.139, 68.485], ["M9", 232.139, 56.485], ["M9", 232.139, 62.485], ["M9", 232.139, 68.485],
  ["M9", 268.139, 56.485], ["M9", 268.139, 62.485], ["M9", 268.139, 68.485], ["M9", 270.139, 56.485], ["M9", 270.139, 62.485], ["M9", 270.139, 68.485], ["M9", 272.139, 56.485], ["M9", 272.139, 62.485], ["M9", 272.139, 68.485],
  ["M9", 308.139, 56.485], ["M9", 308.139, 62.485], ["M9", 308.139, 68.485], ["M9", 310.139, 56.485], ["M9", 310.139, 62.485], ["M9", 310.139, 68.485], ["M9", 312.139, 56.485], ["M9", 312.139, 62.485], ["M9", 312.139, 68.485],
  ["M9", 348.139, 56.485], ["M9", 348.139, 62.485], ["M9", 348.139, 68.485], ["M9", 350.139, 56.485], ["M9", 350.139, 62.485], ["M9", 350.139, 68.485], ["M9", 352.139, 56.485], ["M9", 352.139, 62.485], ["M9", 352.139, 68.485],
  ["M9", 388.139, 56.485], ["M9", 388.139, 62.485], ["M9", 388.139, 68.485], ["M9", 390.139, 56.485], ["M9", 390.139, 62.485], ["M9", 390.139, 68.485], ["M9", 392.139, 56.485], ["M9", 392.139, 62.485], ["M9", 392.139, 68.485],
  ["M9", 428.139, 56.485], ["M9", 428.139, 62.485], ["M9", 428.139, 68.485], ["M9", 430.139, 56.485], ["M9", 430.139, 62.485], ["M9", 430.139, 68.485], ["M9", 432.139, 56.485], ["M9", 432.139, 62.485], ["M9", 432.139, 68.485],
  ["M9", 468.139, 56.485], ["M9", 468.139, 62.485], ["M9", 468.139, 68.485], ["M9", 470.139, 56.485], ["M9", 470.139, 62.485], ["M9", 470.139, 68.485], ["M9", 472.139, 56.485], ["M9", 472.139, 62.485], ["M9", 472.139, 68.485],
  ["M9", 508.139, 56.485], ["M9", 508.139, 62.485], ["M9", 508.139, 68.485], ["M9", 510.139, 56.485], ["M9", 510.139, 62.485], ["M9", 510.139, 68.485], ["M9", 512.139, 56.485], ["M9", 512.139, 62.485], ["M9", 512.139, 68.485],
  ["M9", 548.139, 56.485], ["M9", 548.139, 62.485], ["M9", 548.139, 68.485], ["M9", 550.139, 56.485], ["M9", 550.139, 62.485], ["M9", 550.139, 68.485], ["M9", 552.139, 56.485], ["M9", 552.139, 62.485], ["M9", 552.139, 68.485],
  ["M9", 588.139, 56.485], ["M9", 588.139, 62.485], ["M9", 588.139, 68.485], ["M9", 590.139, 56.485], ["M9", 590.139, 62.485], ["M9", 590.139, 68.485], ["M9", 592.139, 56.485], ["M9", 592.139, 62.485], ["M9", 592.139, 68.485],
  ["M9", 628.139, 56.485], ["M9", 628.139, 62.485], ["M9", 628.139, 68.485], ["M9", 630.139, 56.485], ["M9", 630.139, 62.485], ["M9", 630.139, 68.485], ["M9", 632.139, 56.485], ["M9", 632.139, 62.485], ["M9", 632.139, 68.485],
  ["M9", 28.139, 96.485], ["M9", 28.139, 102.485], ["M9", 28.139, 108.485], ["M9", 30.139, 96.485], ["M9", 30.139, 102.485], ["M9", 30.139, 108.485], ["M9", 32.139, 96.485], ["M9", 32.139, 102.485], ["M9", 32.139, 108.485],
  ["M9", 68.139, 96.485], ["M9", 68.139, 102.485], ["M9", 68.139, 108.485], ["M9", 70.139, 96.485], ["M9", 70.139, 102.485], ["M9", 70.139, 108.485], ["M9", 72.139, 96.485], ["M9", 72.139, 102.485], ["M9", 72.139, 108.485],
  ["M9", 108.139, 96.485], ["M9", 108.139, 102.485], ["M9", 108.139, 108.485], ["M9", 110.139, 96.485], ["M9", 110.139, 102.485], ["M9", 110.139, 108.485], ["M9", 112.139, 96.485], ["M9", 112.139, 102.485], ["M9", 112.139, 108.485],
  ["M9", 148.139, 96.485], ["M9", 148.139, 102.485], ["M9", 148.139, 108.485], ["M9", 150.139, 96.485], ["M9", 150.139, 102.485], ["M9", 150.139, 108.485], ["M9", 152.139, 96.485], ["M9", 152.139, 102.485], ["M9", 152.139, 108.485],
  ["M9", 188.139, 96.485], ["M9", 188.139, 102.485], ["M9", 188.139, 108.485], ["M9", 190.139, 96.485], ["M9", 190.139, 102.485], ["M9", 190.139, 108.485], ["M9", 192.139, 96.485], ["M9", 192.139, 102.485], ["M9", 192.139, 108.485],
  ["M9", 228.139, 96.485], ["M9", 228.139, 102.485], ["M9", 228.139, 108.485], ["M9", 230.139, 96.485], ["M9", 230.139, 102.485], ["M9", 230.139, 108.485], ["M9", 232.139, 96.485], ["M9", 232.139, 102.485], ["M9", 232.139, 108.485],
  ["M9", 268.139, 96.485], ["M9", 268.139, 102.485], ["M9", 268.139, 108.485], ["M9", 270.139, 96.485], ["M9", 270.139, 102.485], ["M9", 270.139, 108.485], ["M9", 272.139, 96.485], ["M9", 272.139, 102.485], ["M9", 272.139, 108.485],
  ["M9", 308.139, 96.485], ["M9", 308.139, 102.485], ["M9", 308.139, 108.485], ["M9", 310.139, 96.485], ["M9", 310.139, 102.485], ["M9", 310.139, 108.485], ["M9", 312.139, 96.485], ["M9", 312.139, 102.485], ["M9", 312.139, 108.485],
  ["M9", 348.139, 96.485], ["M9", 348.139, 102.485], ["M9", 348.139, 108.485], ["M9", 350.139, 96.485], ["M9", 350.139, 102.485], ["M9", 350.139, 108.485], ["M9", 352.139, 96.485], ["M9", 352.139, 102.485], ["M9", 352.139, 108.485],
  ["M9", 388.139, 96.485], ["M9", 388.139, 102.485], ["M9", 388.139, 108.485], ["M9", 390.139, 96.485], ["M9", 390.139, 102.485], ["M9", 390.139, 108.485], ["M9", 392.139, 96.485], ["M9", 392.139, 102.485], ["M9", 392.139, 108.485],
  ["M9", 428.139, 96.485], ["M9", 428.139, 102.485], ["M9", 428.139, 108.485], ["M9", 430.139, 96.485], ["M9", 430.139, 102.485], ["M9", 430.139, 108.485], ["M9", 432.139, 96.485], ["M9", 432.139, 102.485], ["M9", 432.139, 108.485],
  ["M9", 468.139, 96.485], ["M9", 468.139, 102.485], ["M9", 468.139, 108.485], ["M9", 470.139, 96.485], ["M9", 470.139, 102.485], ["M9", 470.139, 108.485], ["M9", 472.139, 96.485], ["M9", 472.139, 102.485], ["M9", 472.139, 108.485],
  ["M9", 508.139, 96.485], ["M9", 508.139, 102.485], ["M9", 508.139, 108.485], ["M9", 510.139, 96.485], ["M9", 510.139, 102.485], ["M9", 510.139, 108.485], ["M9", 512.139, 96.485], ["M9", 512.139, 102.485], ["M9", 512.139, 108.485],
  ["M9", 548.139, 96.485], ["M9", 548.139, 102.485], ["M9", 548.139, 108.485], ["M9", 550.139, 96.485], ["M9", 550.139, 102.485], ["M9", 550.139, 108.485], ["M9", 552.139, 96.485], ["M9", 552.139, 102.485], ["M9", 552.139, 108.485],
  ["M9", 588.139, 96.485], ["M9", 588.139, 102.485], ["M9", 588.139, 108.485], ["M9", 590.139, 96.485], ["M9", 590.139, 102.485], ["M9", 590.139, 108.485], ["M9", 592.139, 96.485], ["M9", 592.139, 102.485], ["M9", 592.139, 108.485],
  ["M9", 628.139, 96.485], ["M9", 628.139, 102.485], ["M9", 628.139, 108.485], ["M9", 630.139, 96.485], ["M9", 630.139, 102.485], ["M9", 630.139, 108.485], ["M9", 632.139, 96.485], ["M9", 632.139, 102.485], ["M9", 632.139, 108.485],
  ["M9", 28.139, 136.485], ["M9", 28.139, 142.485], ["M9", 28.139, 148.485], ["M9", 30.139, 136.485], ["M9", 30.139, 142.485], ["M9", 30.139, 148.485], ["M9", 32.139, 136.485], ["M9", 32.139, 142.485], ["M9", 32.139, 148.485],
  ["M9", 68.139, 136.485], ["M9", 68.139, 142.485], ["M9", 68.139, 148.485], ["M9", 70.139, 136.485], ["M9", 70.139, 142.485], ["M9", 70.139, 148.485], ["M9", 72.139, 136.485], ["M9", 72.139, 142.485], ["M9", 72.139, 148.485],
  ["M9", 108.139, 136.485], ["M9", 108.139, 142.485], ["M9", 108.139, 148.485], ["M9", 110.139, 136.485], ["M9", 110.139, 142.485], ["M9", 110.139, 148.485], ["M9", 112.139, 136.485], ["M9", 112.139, 142.485], ["M9", 112.139, 148.485],
  ["M9", 148.139, 136.485], ["M9", 148.139, 142.485], ["M9", 148.139, 148.485], ["M9", 150.139, 136.485], ["M9", 150.139, 142.485], ["M9", 150.139, 148.485], ["M9", 152.139, 136.485], ["M9", 152.139, 142.485], ["M9", 152.139, 148.485],
  ["M9", 188.139, 136.485], ["M9", 188.139, 142.485], ["M9", 188.139, 148.485], ["M9", 190.139, 136.485], ["M9", 190.139, 142.485], ["M9", 190.139, 148.485], ["M9", 192.139, 136.485], ["M9", 192.139, 142.485], ["M9", 192.139, 148.485],
  ["M9", 228.139, 136.485], ["M9", 228.139, 142.485], ["M9", 228.139, 148.485], ["M9", 230.139, 136.485], ["M9", 230.139, 142.485], ["M9", 230.139, 148.485], ["M9", 232.139, 136.485], ["M9", 232.139, 142.485], ["M9", 232.139, 148.485],
  ["M9", 268.139, 136.485], ["M9", 268.139, 142.485], ["M9", 268.139, 148.485], ["M9", 270.139, 136.485], ["M9", 270.139, 142.485], ["M9", 270.139, 148.485], ["M9", 272.139, 136.485], ["M9", 272.139, 142.485], ["M9", 272.139, 148.485],
  ["M9", 308.139, 136.485], ["M9", 308.139, 142.485], ["M9", 308.139, 148.485], ["M9", 310.139, 136.485], ["M9", 310.139, 142.485], ["M9", 310.139, 148.485], ["M9", 312.139, 136.485], ["M9", 312.139, 142.485], ["M9", 312.139, 148.485],
  ["M9", 348.139, 136.485], ["M9", 348.139, 142.485], ["M9", 348.139, 148.485], ["M9", 350.139, 136.485], ["M9", 350.139, 142.485], ["M9", 350.139, 148.485], ["M9", 352.139, 136.485], ["M9", 352.139, 142.485], ["M9", 352.139, 148.485],
  ["M9", 388.139, 136.485], ["M9", 388.139, 142.485], ["M9", 388.139, 148.485], ["M9", 390.139, 136.485], ["M9", 390.139, 142.485], ["M9", 390.139, 148.485], ["M9", 392.139, 136.485], ["M9", 392.139, 142.485], ["M9", 392.139, 148.485],
  ["M9", 428.139, 136.485], ["M9", 428.139, 142.485], ["M9", 428.139, 148.485], ["M9", 430.139, 136.485], ["M9", 430.139, 142.485], ["M9", 430.139, 148.485], ["M9", 432.139, 136.485], ["M9", 432.139, 142.485], ["M9", 432.139, 148.485],
  ["M9", 468.139, 136.485], ["M9", 468.139, 142.485], ["M9", 468.139, 148.485], ["M9", 470.139, 136.485], ["M9", 470.139, 142.485], ["M9", 470.139, 148.485], ["M9", 472.139, 136.485], ["M9", 472.139, 142.485], ["M9", 472.139, 148.485],
  ["M9", 508.139, 136.485], ["M9", 508.139, 142.485], ["M9", 508.139, 148.485], ["M9", 510.139, 136.485], ["M9", 510.139, 142.485], ["M9", 510.139, 148.485], ["M9", 512.139, 136.485], ["M9", 512.139, 142.485], ["M9", 512.139, 148.485],
  ["M9", 548.139, 136.485], ["M9", 548.139, 142.485], ["M9", 548.139, 148.485], ["M9", 550.139, 136.485], ["M9", 550.139, 142.485], ["M9", 550.139, 148.485], ["M9", 552.139, 136.485], ["M9", 552.139, 142.485], ["M9", 552.139, 148.485],
  ["M9", 588.139, 136.485], ["M9", 588.139, 142.485], ["M9", 588.139, 148.485], ["M9", 590.139, 136.485], ["M9", 590.139, 142.485], ["M9", 590.139, 148.485], ["M9", 592.139, 136.485], ["M9", 592.139, 142.485], ["M9", 592.139, 148.485],
  ["M9", 628.139, 136.485], ["M9", 628.139, 142.485], ["M9", 628.139, 148.485], ["M9", 630.139, 136.485], ["M9", 630.139, 142.485], ["M9", 630.139, 148.485], ["M9", 632.139, 136.485], ["M9", 632.139, 142.485], ["M9", 632.139, 148.485],
]
sources.VDDA = [
  ["M9", 299.139, 36.485], ["M9", 299.139, 42.485], ["M9", 299.139, 48.485], ["M9", 300.139, 36.485], ["M9", 300.139, 42.485], ["M9", 300.139, 48.485], ["M9", 301.139, 36.485], ["M9", 301.139, 42.485], ["M9", 301.139, 48.485],
  ["M9", 319.139, 36.485], ["M9", 319.139, 42.485], ["M9", 319.139, 48.485], ["M9", 320.139, 36.485], ["M9", 320.139, 42.485], ["M9", 320.139, 48.485], ["M9", 321.139, 36.485], ["M9", 321.139, 42.485], ["M9", 321.139, 48.485],
]
