{
  "top": "crozon_fep",
  "files": [
    "rtl/fep_sync.sv",
    "rtl/fep_reset_sync.sv",
    "rtl/fep_clock_gate.sv",
    "rtl/fep_sram_2048x64.sv",
    "rtl/fep_sram_1024x32.sv",
    "rtl/fep_sram_256x48.sv",
    "rtl/fep_cmul.sv",
    "rtl/fep_butterfly.sv",
    "rtl/fep_opfile.sv",
    "rtl/fep_twiddle.sv",
    "rtl/fep_symbuf.sv",
    "rtl/fep_fft_seq.sv",
    "rtl/fep_cordic.sv",
    "rtl/fep_pilot.sv",
    "rtl/fep_outpass.sv",
    "rtl/fep_deint.sv",
    "rtl/fep_cellout.sv",
    "rtl/fep_capture.sv",
    "rtl/fep_ahb.sv",
    "rtl/fep_regs.sv",
    "rtl/fep_mbist.sv",
    "rtl/crozon_fep.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 11.111,
      "target_ns": 11.111
    },
    {
      "port": "hclk",
      "period_ns": 22.222,
      "target_ns": 22.222
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "crozon_fep_tb",
    "files": [
      "tb/crozon_fep_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=size4k",
      "+test=size8k",
      "+test=resets",
      "+test=modechange",
      "+test=stalls",
      "+test=frames",
      "+test=p2frames",
      "+test=timing",
      "+test=ahb",
      "+test=bist",
      "+test=bist_reset"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/block.py",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/crozon_fep.sdc"
    ]
  },
  "goal": {
    "figure": "busy_cycles_2k",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
