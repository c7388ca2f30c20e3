{
  "top": "wcb_bank",
  "files": [
    "rtl/wcb_pkg.sv",
    "rtl/wcb_sync.sv",
    "rtl/wcb_clock_gate.sv",
    "rtl/wcb_reset_mux.sv",
    "rtl/wcb_secded_encode.sv",
    "rtl/wcb_secded_decode.sv",
    "rtl/wcb_sram_1r1w.sv",
    "rtl/wcb_sram_tag.sv",
    "rtl/wcb_bank_queue.sv",
    "rtl/wcb_bank_chain.sv",
    "rtl/wcb_tag.sv",
    "rtl/wcb_tracker.sv",
    "rtl/wcb_merge.sv",
    "rtl/wcb_evict.sv",
    "rtl/wcb_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [],
  "bench": {
    "top": "wcb_tb",
    "files": [
      "rtl/wcb_clock_mux.sv",
      "rtl/wcb_reset.sv",
      "rtl/wcb_l2_port.sv",
      "rtl/wcb_format.sv",
      "rtl/wcb_steer.sv",
      "rtl/wcb_hold_buffer.sv",
      "rtl/wcb_mc_arbiter.sv",
      "rtl/wcb_mc_response.sv",
      "rtl/wcb_regs.sv",
      "rtl/wcb_reg_port.sv",
      "rtl/wcb_sensor_if.sv",
      "models/tsense_env_pkg.sv",
      "models/thermal_sensor.sv",
      "rtl/wcb_top.sv",
      "tb/wcb_ref_model.sv",
      "tb/wcb_tb_l2.sv",
      "tb/wcb_tb_mc.sv",
      "tb/wcb_tb_reg.sv",
      "tb/wcb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_bank1",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_min",
      "+test=ecc",
      "+test=order",
      "+test=deadlock",
      "+test=set_conflict",
      "+test=column",
      "+test=fill_race",
      "+test=formats_regs"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/wcb_ref_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/wcb_bank.sdc"
    ]
  },
  "goal": {
    "figure": "bench_store_gbytes_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
