{
  "top": "vrf",
  "files": [
    "rtl/vrf_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_1r1w_128x64.sv",
    "rtl/bankrow_addr_gen.sv",
    "rtl/bankrow_xbar.sv",
    "rtl/bankrow_stage.sv",
    "rtl/bankrow_bank.sv",
    "rtl/bankrow_read_port.sv",
    "rtl/bankrow_write_port.sv",
    "rtl/bankrow.sv",
    "rtl/vrf_reset.sv",
    "rtl/vrf_stage.sv",
    "rtl/vrf_inflight.sv",
    "rtl/vrf_command.sv",
    "rtl/vrf_decoder.sv",
    "rtl/vrf_config.sv",
    "rtl/vrf_config_apply.sv",
    "rtl/vrf_station.sv",
    "rtl/vrf.sv"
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
    "files": ["model/fakeregfile_128x64.sv", "model/vrf_model.sv", "tb/vrf_tb_pkg.sv", "tb/vrf_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=views",
      "+test=random +seed=1",
      "+test=strobes",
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
  "model": "model/vrf_model.sv",
  "macros": ["fakeregfile_128x64", "bankrow"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/vrf.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
