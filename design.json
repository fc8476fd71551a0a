{
  "top": "vgw_slice",
  "files": [
    "rtl/vgw_pkg.sv",
    "rtl/vgw_apb.sv",
    "rtl/vgw_clock_gate.sv",
    "rtl/vgw_clock_mux.sv",
    "rtl/vgw_counters.sv",
    "rtl/vgw_egress.sv",
    "rtl/vgw_encap.sv",
    "rtl/vgw_flood.sv",
    "rtl/vgw_ingress.sv",
    "rtl/vgw_keep_buffer.sv",
    "rtl/vgw_lookup.sv",
    "rtl/vgw_mbist.sv",
    "rtl/vgw_mbist_collar.sv",
    "rtl/vgw_packet_buffer.sv",
    "rtl/vgw_parser.sv",
    "rtl/vgw_queue.sv",
    "rtl/vgw_realign.sv",
    "rtl/vgw_reset_sync.sv",
    "rtl/vgw_slice.sv",
    "rtl/vgw_sram_2048x39.sv",
    "rtl/vgw_sram_256x128.sv",
    "rtl/vgw_sram_256x256.sv",
    "rtl/vgw_sram_256x64.sv",
    "rtl/vgw_sram_64x256.sv",
    "rtl/vgw_sync.sv",
    "rtl/vgw_table_access.sv",
    "rtl/vgw_wrapper_ctrl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "wrck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "wrstn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vgw_slice_tb",
    "files": [
      "tb/vgw_tb_pkg.sv",
      "tb/vgw_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=min_encap",
      "+test=min_decap",
      "+test=exceptions",
      "+test=rewrite",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_wrapper",
      "+test=flood_stall",
      "+test=meter_red",
      "+test=mbist +stuck_macro=u_vni1 +stuck_addr=1365 +stuck_bit=17 +stuck_value=0"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vgw_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x128",
    "fakeram7_256x256",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
