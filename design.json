{
  "top": "vsd",
  "files": [
    "rtl/vsd_sync.sv",
    "rtl/vsd_icg.sv",
    "rtl/vsd_rf_128x64.sv",
    "rtl/vsd_sram_64x256.sv",
    "rtl/vsd_in_fifo.sv",
    "rtl/vsd_unpack.sv",
    "rtl/vsd_bitplane.sv",
    "rtl/vsd_prefix.sv",
    "rtl/vsd_ref_port.sv",
    "rtl/vsd_pos_pred.sv",
    "rtl/vsd_blk_buf.sv",
    "rtl/vsd_regs.sv",
    "rtl/vsd.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vsd_tb",
    "files": [
      "tb/macros/fakeregfile_128x64.sv",
      "tb/macros/fakeram7_64x256.sv",
      "tb/vsd_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=full_load",
      "+test=positions",
      "+test=idle",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=resets +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=registers",
      "+test=errors",
      "+test=padding",
      "+test=refs +seed=4",
      "+test=wide",
      "+test=wakeup +seed=5"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/vsd_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/vsd_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_words_per_lane_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
