rtl/wcb_pkg.sv
rtl/wcb_sync.sv
rtl/wcb_clock_gate.sv
rtl/wcb_clock_mux.sv
rtl/wcb_reset_mux.sv
rtl/wcb_reset.sv
rtl/wcb_sram_1r1w.sv
rtl/wcb_sram_tag.sv
rtl/wcb_secded_encode.sv
rtl/wcb_secded_decode.sv
rtl/wcb_bank_chain.sv
rtl/wcb_bank_queue.sv
rtl/wcb_tag.sv
rtl/wcb_tracker.sv
rtl/wcb_merge.sv
rtl/wcb_evict.sv
rtl/wcb_bank.sv
rtl/wcb_l2_port.sv
rtl/wcb_format.sv
rtl/wcb_steer.sv
rtl/wcb_hold_buffer.sv
rtl/wcb_mc_arbiter.sv
rtl/wcb_mc_response.sv
rtl/wcb_regs.sv
rtl/wcb_reg_port.sv
rtl/wcb_sensor_if.sv
rtl/wcb_top.sv
models/fakeregfile_128x64.sv
models/fakeram_32x46.sv
models/tsense_env_pkg.sv
models/thermal_sensor.sv
tb/wcb_ref_model.sv
tb/wcb_tb_l2.sv
tb/wcb_tb_mc.sv
tb/wcb_tb_reg.sv
tb/wcb_tb.sv
tb/wcb_tb_proofs.sv
tb/wcb_tb_reset_bypass.sv
