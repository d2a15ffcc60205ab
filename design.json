{
  "top": "xbar_slice",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/mode_buffer.sv",
    "rtl/clock_mux.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_128x64.sv",
    "rtl/clock_gen.sv",
    "rtl/reset_ctrl.sv",
    "rtl/map_table.sv",
    "rtl/config_unit.sv",
    "rtl/balance.sv",
    "rtl/host_port.sv",
    "rtl/steer.sv",
    "rtl/write_xbar.sv",
    "rtl/group_egress.sv",
    "rtl/die_port.sv",
    "rtl/group_ingress.sv",
    "rtl/read_xbar.sv",
    "rtl/pass_through.sv",
    "rtl/xbar_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ck_core",
      "period_ns": 0.9412,
      "target_ns": 0.9412
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_tsv_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_mgt_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xbar_slice_tb",
    "files": [
      "tb/xbar_tb_pkg.sv",
      "tb/host_agent.sv",
      "tb/die_agent.sv",
      "tb/xbar_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 1,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=group",
      "+test=mixed",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=config",
      "+test=reset_core",
      "+test=reset_tsv",
      "+test=reset_mgt",
      "+test=reset_all",
      "+test=link",
      "+test=scan"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/xbar_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
