{
  "top": "acq",
  "files": [
    "build/eco/src/rtl/lib/clock_mux.sv",
    "build/eco/src/rtl/lib/reset_sync.sv",
    "build/eco/src/rtl/lib/sync_2ff.sv",
    "build/eco/src/rtl/lib/ram_2p_1024x32.sv",
    "build/eco/src/rtl/lib/ram_1p_1024x64.sv",
    "build/eco/src/rtl/search/search_chain.sv",
    "build/eco/src/rtl/search/search_config.sv",
    "build/eco/src/rtl/search/search_cordic.sv",
    "build/eco/src/rtl/search/search_wipeoff.sv",
    "build/eco/src/rtl/search/search_twiddle.sv",
    "build/eco/src/rtl/search/search_butterfly.sv",
    "build/eco/src/rtl/search/search_product.sv",
    "build/eco/src/rtl/search/search_magnitude.sv",
    "build/eco/src/rtl/search/search_report.sv",
    "build/eco/src/rtl/search/search_sequencer.sv",
    "build/eco/src/rtl/search/search.sv",
    "build/eco/src/rtl/acq/acq_apb.sv",
    "build/eco/src/rtl/acq/acq_band.sv",
    "build/eco/src/rtl/acq/acq_bridge.sv",
    "build/eco/src/rtl/acq/acq_bumpjump.sv",
    "build/eco/src/rtl/acq/acq_capture.sv",
    "build/eco/src/rtl/acq/acq_codegen.sv",
    "build/eco/src/rtl/acq/acq_crossband.sv",
    "build/eco/src/rtl/acq/acq_decimator.sv",
    "build/eco/src/rtl/acq/acq_host.sv",
    "build/eco/src/rtl/acq/acq_pointer_sync.sv",
    "build/eco/src/rtl/acq/acq_regs.sv",
    "build/eco/src/rtl/acq/acq_resets.sv",
    "build/eco/src/rtl/acq/acq_result.sv",
    "build/eco/src/rtl/acq/acq_ring.sv",
    "build/eco/src/rtl/acq/acq_scheduler.sv",
    "build/eco/src/rtl/acq/acq_serial_multiply.sv",
    "build/eco/src/rtl/acq/acq_stamp.sv",
    "build/eco/src/rtl/acq/acq_table.sv",
    "build/eco/src/rtl/acq/acq_watchdog.sv",
    "build/eco/src/rtl/acq/acq.sv"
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
      "build/eco/src/tb/acq_tb_pkg.sv",
      "build/eco/src/tb/band_source.sv",
      "build/eco/src/tb/apb_master.sv",
      "build/eco/src/tb/rs_source.sv",
      "build/eco/src/tb/result_sink.sv",
      "build/eco/src/tb/acq_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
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
      "+test=collide",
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
