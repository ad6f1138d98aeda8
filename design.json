{
  "top": "pseq_chip",
  "files": [
    "rtl/pseq_pkg.sv",
    "rtl/pseq_sync.sv",
    "rtl/pseq_reset_sync.sv",
    "rtl/pseq_clock_gate.sv",
    "rtl/pseq_revision.sv",
    "rtl/pseq_spare_cluster.sv",
    "rtl/pseq_clock_mux.sv",
    "rtl/pseq_reset_mux.sv",
    "rtl/pseq_scan_mux.sv",
    "rtl/pseq_sram_1024x64.sv",
    "rtl/pseq_sram_512x32.sv",
    "rtl/pseq_bist_collar.sv",
    "rtl/pseq_clkrst.sv",
    "rtl/pseq_spi.sv",
    "rtl/pseq_regs.sv",
    "rtl/pseq_async_fifo.sv",
    "rtl/pseq_load_decoder.sv",
    "rtl/pseq_credit_return.sv",
    "rtl/pseq_credit_frame.sv",
    "rtl/pseq_load_port.sv",
    "rtl/pseq_prefetch_queue.sv",
    "rtl/pseq_channel.sv",
    "rtl/pseq_parallel.sv",
    "rtl/pseq_vector_io.sv",
    "rtl/pseq_fail_log.sv",
    "rtl/pseq_bist.sv",
    "rtl/pseq_core.sv",
    "rtl/pseq_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "ld_clk",
      "period_ns": 9.71,
      "target_ns": 9.71
    },
    {
      "port": "spi_sclk",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pseq_tb",
    "files": [
      "model/pseq_model.sv",
      "tb/pseq_bench.sv",
      "tb/pseq_board.sv",
      "tb/pseq_spi_master.sv",
      "tb/pseq_fpga_loader.sv",
      "tb/pseq_scan_device.sv",
      "tb/pseq_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=formats",
      "+test=chains +ld_clk_ns=9.71",
      "+test=spi",
      "+test=load_reset",
      "+test=reset_phase",
      "+test=resets_min",
      "+test=bist",
      "+test=underrun",
      "+test=descriptor",
      "+test=fail_log",
      "+test=programs"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pseq_model.sv",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "core_cycles_per_vector",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}