{
  "top": "acq",
  "files": [
    "rtl/lib/clock_mux.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/sync_2ff.sv",
    "rtl/lib/ram_2p_1024x32.sv",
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
    "rtl/search/search.sv",
    "rtl/acq/acq_apb.sv",
    "rtl/acq/acq_band.sv",
    "rtl/acq/acq_bridge.sv",
    "rtl/acq/acq_bumpjump.sv",
    "rtl/acq/acq_capture.sv",
    "rtl/acq/acq_codegen.sv",
    "rtl/acq/acq_crossband.sv",
    "rtl/acq/acq_decimator.sv",
    "rtl/acq/acq_host.sv",
    "rtl/acq/acq_pointer_sync.sv",
    "rtl/acq/acq_regs.sv",
    "rtl/acq/acq_resets.sv",
    "rtl/acq/acq_result.sv",
    "rtl/acq/acq_ring.sv",
    "rtl/acq/acq_scheduler.sv",
    "rtl/acq/acq_serial_multiply.sv",
    "rtl/acq/acq_stamp.sv",
    "rtl/acq/acq_table.sv",
    "rtl/acq/acq_watchdog.sv",
    "rtl/acq/acq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 9.524,
      "target_ns": 9.524
    },
    {
      "port": "l5_clk",
      "period_ns": 61.035,
      "target_ns": 61.035
    },
    {
      "port": "s_clk",
      "period_ns": 61.035,
      "target_ns": 61.035
    },
    {
      "port": "apb_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "l5_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "s_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "acq_tb",
    "files": [
      "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v",
      "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
      "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v",
      "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
      "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
      "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v",
      "tb/acq_tb_pkg.sv",
      "tb/band_source.sv",
      "tb/apb_master.sv",
      "tb/rs_source.sv",
      "tb/result_sink.sv",
      "tb/acq_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/acq_constant",
      "tests/cases/acq_pattern",
      "tests/cases/acq_crossband"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=rs_restart +then=reset_apb",
      "+test=offset +then=held_code",
      "+test=collide +then=noncoh_restart",
      "+test=stop",
      "+test=retry",
      "+test=reset_band",
      "+test=reset_all +then=check_disabled +verilator+rand+reset+2 +verilator+seed+3",
      "+test=table_full",
      "+test=constant +then=threshold",
      "+test=pattern",
      "+test=stop_count"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "search"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/acq/settings.tcl",
    "sdc": [
      "sdc/acq_flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
