{
  "top": "vrf",
  "files": [
    "build/eco/src/rtl/vrf_pkg.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/sram_1r1w_128x64.sv",
    "build/eco/src/rtl/bankrow_addr_gen.sv",
    "build/eco/src/rtl/bankrow_xbar.sv",
    "build/eco/src/rtl/bankrow_stage.sv",
    "build/eco/src/rtl/bankrow_bank.sv",
    "build/eco/src/rtl/bankrow_read_port.sv",
    "build/eco/src/rtl/bankrow_write_port.sv",
    "build/eco/src/rtl/bankrow.sv",
    "build/eco/src/rtl/vrf_reset.sv",
    "build/eco/src/rtl/vrf_stage.sv",
    "build/eco/src/rtl/vrf_inflight.sv",
    "build/eco/src/rtl/vrf_command.sv",
    "build/eco/src/rtl/vrf_decoder.sv",
    "build/eco/src/rtl/vrf_config.sv",
    "build/eco/src/rtl/vrf_config_apply.sv",
    "build/eco/src/rtl/vrf_station.sv",
    "build/eco/src/rtl/vrf.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "axi_clk", "period_ns": 1.886, "target_ns": 1.886}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "vrf_tb",
    "files": ["build/eco/src/model/fakeregfile_128x64.sv", "build/eco/src/model/vrf_model.sv", "build/eco/src/tb/vrf_tb_pkg.sv", "build/eco/src/tb/vrf_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=views",
      "+test=random +seed=1",
      "+test=strobes",
      "+test=bypass",
      "+test=illegal",
      "+test=config",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both",
      "+test=reset_touch",
      "+test=workload",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/vrf_model.sv",
  "macros": ["fakeregfile_128x64", "bankrow"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/vrf.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
