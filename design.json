{
  "top": "hsc",
  "files": [
    "rtl/hsc_clock_gate.sv",
    "rtl/hsc_sync.sv",
    "rtl/hsc_reset_sync.sv",
    "rtl/hsc_sram_512x32.sv",
    "rtl/hsc_sram_256x32.sv",
    "rtl/hsc_multiplier.sv",
    "rtl/hsc_quantize.sv",
    "rtl/hsc_apb_regs.sv",
    "rtl/hsc_fetch_arbiter.sv",
    "rtl/hsc_coder.sv",
    "rtl/hsc_load.sv",
    "rtl/hsc_residual_store.sv",
    "rtl/hsc_lane.sv",
    "rtl/hsc_select.sv",
    "rtl/hsc_sequencer.sv",
    "rtl/hsc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "pclk",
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
    }
  ],
  "bench": {
    "top": "hsc_tb",
    "files": [
      "tb/hsc_fetch_model.sv",
      "tb/hsc_downlink_model.sv",
      "tb/hsc_apb_master.sv",
      "tb/hsc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=pixels",
      "+test=stalls",
      "+test=reconfig",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=registers",
      "+test=flat",
      "+test=lowrank",
      "+test=extreme",
      "+test=backlog",
      "+test=line"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hsc_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Hardware-Friendly Algorithm for the On-Board Compression of Hyperspectral Images"
    ]
  }
}
