{
  "top": "apapane_txp",
  "files": [
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_reset.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_64x28.sv",
    "rtl/ingress.sv",
    "rtl/elastic_buffer.sv",
    "rtl/read_scheduler.sv",
    "rtl/rate_adapter.sv",
    "rtl/row_convert.sv",
    "rtl/window_datapath.sv",
    "rtl/packer_port.sv",
    "rtl/packer.sv",
    "rtl/gearbox.sv",
    "rtl/reg_file.sv",
    "rtl/reg_core.sv",
    "rtl/reg_port.sv",
    "rtl/through_bus.sv",
    "rtl/apapane_txp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "clk_fab",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_reg",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "apapane_txp_tb",
    "files": [
      "tb/apapane_txp_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ports8",
      "+test=mixed,drainpair",
      "+test=resets,resetload",
      "+test=delete,gaps",
      "+test=backtoback,banks,pairstart",
      "+test=registers,fabric",
      "+test=longframe,oddrows,fitrows",
      "+test=readygap,oddlong,oddshort",
      "+test=fullrate",
      "+test=storedgap,frameends,ratedgap,storedwide",
      "+test=reenable +stop_wait=200"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/apapane_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_gbps_1x800",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}