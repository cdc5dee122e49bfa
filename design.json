{
  "top": "lmx",
  "files": [
    "rtl/lmx_sram_sp256x64.sv",
    "rtl/lmx_sram_tp256x32.sv",
    "rtl/lmx_clkgate.sv",
    "rtl/lmx_rst_sync.sv",
    "rtl/lmx_counter.sv",
    "rtl/lmx_toggle_pulse.sv",
    "rtl/lmx_in_skid.sv",
    "rtl/lmx_seg.sv",
    "rtl/lmx_secded_enc.sv",
    "rtl/lmx_queue_sp.sv",
    "rtl/lmx_queue_tp.sv",
    "rtl/lmx_prefetch.sv",
    "rtl/lmx_settings.sv",
    "rtl/lmx_sched.sv",
    "rtl/lmx_head_decode.sv",
    "rtl/lmx_link_fifo.sv",
    "rtl/lmx_head.sv",
    "rtl/lmx_axil.sv",
    "rtl/lmx_regs.sv",
    "rtl/lmx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "aclk",
      "period_ns": 14.284,
      "target_ns": 14.284
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "lmx_tb",
    "files": [
      "tb/lmx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/lmx_beats.hex",
      "tests/cases/lmx_words.hex",
      "tests/cases/lmx_index.hex",
      "tests/cases/lmx_inject.hex",
      "tests/cases/lmx_order.hex",
      "tests/cases/lmx_sched.hex",
      "tests/cases/lmx_sweep.hex"
    ],
    "seconds": 2,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=sched +first=0 +last=3",
      "+test=sched +first=4 +last=8",
      "+test=sched +first=9 +last=14",
      "+test=credit",
      "+test=errors",
      "+test=registers +region_edge",
      "+test=reset",
      "+test=reload"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/lmx_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/lmx_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
