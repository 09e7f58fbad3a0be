{
  "top": "mhfe_top",
  "files": [
    "rtl/mhfe_pkg.sv",
    "rtl/lib/sync_bit.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/gray_pointer_sync.sv",
    "rtl/lib/flush_control.sv",
    "rtl/lib/flush_acknowledge.sv",
    "rtl/lib/stream_reg_in.sv",
    "rtl/lib/stream_slice_out.sv",
    "rtl/lib/sram_256x128.sv",
    "rtl/lib/sram_256x64.sv",
    "rtl/lib/sram_256x256.sv",
    "rtl/lib/sram_2clk_128x64.sv",
    "rtl/lib/sram_2clk_64x64.sv",
    "rtl/host/desc_cache.sv",
    "rtl/host/dma_engine.sv",
    "rtl/host/host_regs.sv",
    "rtl/host/tx_frame_fifo.sv",
    "rtl/host/rx_fifo.sv",
    "rtl/host/mhfe_host.sv",
    "rtl/top/crc32_beat.sv",
    "rtl/top/mac_tx.sv",
    "rtl/top/mac_rx.sv",
    "rtl/top/classifier.sv",
    "rtl/top/rx_buffer.sv",
    "rtl/top/pause_ctl.sv",
    "rtl/top/host_arbiter.sv",
    "rtl/top/bus_stage.sv",
    "rtl/top/cfg_regs.sv",
    "rtl/top/mhfe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "host_clk0",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "host_clk1",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "host_clk2",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "host_clk3",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "mgmt_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_host0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_host1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_host2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_host3_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_mgmt_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mhfe_tb",
    "files": [
      "tb/mhfe_tb_pkg.sv",
      "tb/stream_check.sv",
      "tb/host_controller.sv",
      "tb/host_driver.sv",
      "tb/host_rx_sink.sv",
      "tb/pcs_tx_monitor.sv",
      "tb/pcs_rx_generator.sv",
      "tb/reg_driver.sv",
      "tb/mhfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench_vectors.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=sizes",
      "+test=backpressure +seed=2",
      "+test=descriptors",
      "+test=rx_errors",
      "+test=registers",
      "+test=pause",
      "+test=headroom",
      "+test=stale_cpl",
      "+test=queues",
      "+test=reset_each +seed=3 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=reset_all +seed=4 +verilator+rand+reset+2 +verilator+seed+5"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/",
  "macros": [
    "mhfe_host",
    "fakeram7_256x256",
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/settings.tcl",
    "sdc": [
      "constraints/mhfe_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tx_line_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
