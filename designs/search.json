{
  "top": "search",
  "files": [
    "rtl/lib/ram_1p_1024x64.sv",
    "rtl/search/search_chain.sv",
    "rtl/search/search_config.sv",
    "rtl/search/search_cordic.sv",
    "rtl/search/search_wipeoff.sv",
    "rtl/search/search_twiddle.sv",
    "rtl/search/search_butterfly.sv",
    "rtl/search/search_product.sv",
    "rtl/search/search_magnitude.sv",
    "rtl/search/search_report.sv",
    "rtl/search/search_sequencer.sv",
    "rtl/search/search.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 9.524,
      "target_ns": 9.524
    }
  ],
  "reset": {
    "port": "rst_in_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "search_tb",
    "files": [
      "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v",
      "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
      "tb/search_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=noncoh",
      "+test=maxcount",
      "+test=saturate",
      "+test=single_delay",
      "+test=boc",
      "+test=tie",
      "+test=registers",
      "+test=chains",
      "+test=abort",
      "+test=reset",
      "+test=reset +verilator+rand+reset+2 +verilator+seed+7"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/search/settings.tcl",
    "sdc": [
      "sdc/search_flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
