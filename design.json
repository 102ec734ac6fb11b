{
  "top": "mci_chip",
  "files": [
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v",
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/pad_in.v",
    "rtl/pad_out.v",
    "rtl/pad_vdd.v",
    "rtl/pad_vss.v",
    "rtl/pad_iovdd.v",
    "rtl/pad_iovss.v",
    "rtl/ddr_in.v",
    "rtl/ddr_out.v",
    "rtl/clock_forward.v",
    "rtl/async_fifo.v",
    "rtl/settings_sync.v",
    "rtl/status_sync.v",
    "rtl/spi_slave.v",
    "rtl/reg_file.v",
    "rtl/clock_control.v",
    "rtl/video_control.v",
    "rtl/stream_rx.v",
    "rtl/vector_rx.v",
    "rtl/output_timing.v",
    "rtl/line_ram.v",
    "rtl/vector_ram.v",
    "rtl/line_writer.v",
    "rtl/vector_unit.v",
    "rtl/frame_control.v",
    "rtl/tile_sequencer.v",
    "rtl/fetch_engine.v",
    "rtl/bank_arbiter.v",
    "rtl/fetch_crossbar.v",
    "rtl/pixel_extract.v",
    "rtl/halfpel_interp.v",
    "rtl/frame_join.v",
    "rtl/phase_blend.v",
    "rtl/median5.v",
    "rtl/output_writer.v",
    "rtl/perf_counter.v",
    "rtl/core_datapath.v",
    "rtl/mci_core.v",
    "rtl/mci_chip.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 9.615,
      "target_ns": 9.615
    },
    {
      "port": "clk_vid_in",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "clk_spi",
      "period_ns": 80,
      "target_ns": 80
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "mci_tb",
    "files": [
      "tb/mci_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 11,
    "plusargs": [
      "+test=workload",
      "+test=idle +then=line_count,short_flag,held_status,pairing",
      "+test=passthrough",
      "+test=conflicts",
      "+test=modes +then=reserved",
      "+test=overrun",
      "+test=resets",
      "+test=spi",
      "+test=errors +then=late_writes",
      "+test=edges +then=opening",
      "+test=leading +then=idle_taken",
      "+test=stopping +then=core_gates"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mci_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/mci_chip.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
