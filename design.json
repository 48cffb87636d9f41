{
  "top": "fcsa_chip",
  "files": [
    "rtl/fcsa_pkg.sv",
    "rtl/async_fifo.sv",
    "rtl/bank_arbiter.sv",
    "rtl/bank_stage.sv",
    "rtl/clock_buf.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_inv.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/command_memory.sv",
    "rtl/crc32_word.sv",
    "rtl/decoder_8b10b.sv",
    "rtl/emu_port.sv",
    "rtl/encoder_8b10b.sv",
    "rtl/exchange_drain.sv",
    "rtl/exchange_intake.sv",
    "rtl/exchange_order.sv",
    "rtl/exchange_scoreboard.sv",
    "rtl/exchange_slot.sv",
    "rtl/exchange_table.sv",
    "rtl/exchange_timer.sv",
    "rtl/fcsa_chip.sv",
    "rtl/fcsa_core.sv",
    "rtl/forms_8b10b.sv",
    "rtl/placement.sv",
    "rtl/placement_pending.sv",
    "rtl/register_file.sv",
    "rtl/reset_sync.sv",
    "rtl/rx_aligner.sv",
    "rtl/rx_capture.sv",
    "rtl/rx_link.sv",
    "rtl/rx_word.sv",
    "rtl/scan_out_mux.sv",
    "rtl/spi_port.sv",
    "rtl/sram_1024x32.sv",
    "rtl/sram_64x64.sv",
    "rtl/sync_2ff.sv",
    "rtl/tx_framer.sv",
    "rtl/tx_link.sv",
    "rtl/tx_link_state.sv",
    "rtl/tx_output.sv",
    "rtl/tx_prefetch.sv",
    "rtl/tx_scheduler.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ref_clk",
      "period_ns": 9.412,
      "target_ns": 9.412
    },
    {
      "port": "rx_clk",
      "period_ns": 18.821,
      "target_ns": 18.821
    },
    {
      "port": "emu_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "spi_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "fcsa_tb",
    "files": [
      "tb/fcsa_tb_pkg.sv",
      "tb/fcsa_target.sv",
      "tb/fcsa_emulator.sv",
      "tb/fcsa_spi_host.sv",
      "tb/fcsa_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=credit",
      "+test=resets",
      "+test=reset_min",
      "+test=reset_crossing",
      "+test=short_reads",
      "+test=frame_errors",
      "+test=rsp_sense",
      "+test=spi",
      "+test=ppm_fast",
      "+test=ppm_slow",
      "+test=link"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fcsa_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/fcsa_chip/setup.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
