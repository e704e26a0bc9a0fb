{
  "top": "decode_cluster",
  "files": [
    "rtl/reset_sync.v",
    "rtl/clock_gate.v",
    "rtl/rx_channel.v",
    "rtl/round_robin.v",
    "rtl/return_input.v",
    "rtl/thread_table.v",
    "rtl/thread_select.v",
    "rtl/fill_port.v",
    "rtl/ibuf_ram.v",
    "rtl/ibuf_bank.v",
    "rtl/read_crossbar.v",
    "rtl/rvc_expand.v",
    "rtl/rv32_decode.v",
    "rtl/decode_slot.v",
    "rtl/issue_merge.v",
    "rtl/axi_regs.v",
    "rtl/decode_cluster.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "reg_clk",
      "period_ns": 2.222,
      "target_ns": 2.222
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "decode_cluster_tb",
    "files": [
      "model/fakeram7_128x64.v",
      "model/ICGx1_ASAP7_75t_L.v",
      "model/decode_model.sv",
      "tb/bench_code.sv",
      "tb/decode_cluster_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=redirect",
      "+test=traps",
      "+test=fills",
      "+test=stall",
      "+test=credits",
      "+test=handshake",
      "+test=registers",
      "+test=decode",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=threads"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/decode_model.sv",
  "macros": [
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
