{
  "top": "gazelle_jrx",
  "files": [
    "rtl/jrx_pkg.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_128x64.sv",
    "rtl/rx_capture.sv",
    "rtl/elastic_fifo.sv",
    "rtl/gearbox.sv",
    "rtl/sh_search.sv",
    "rtl/boundary_shifter.sv",
    "rtl/rs_syndrome.sv",
    "rtl/symbol_buffer.sv",
    "rtl/rs_key_equation.sv",
    "rtl/rs_chien_forney.sv",
    "rtl/rs_corrector.sv",
    "rtl/rs_decoder.sv",
    "rtl/descrambler.sv",
    "rtl/lane_status.sv",
    "rtl/jrx_lane.sv",
    "rtl/axi_regs.sv",
    "rtl/cfg_bridge.sv",
    "rtl/sysref_align.sv",
    "rtl/deskew_buffer.sv",
    "rtl/release_ctrl.sv",
    "rtl/output_pipe.sv",
    "rtl/gazelle_jrx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.7778,
      "target_ns": 1.7778
    },
    {
      "port": "rx_clk0",
      "period_ns": 1.58,
      "target_ns": 1.58
    },
    {
      "port": "rx_clk1",
      "period_ns": 1.58,
      "target_ns": 1.58
    },
    {
      "port": "rx_clk2",
      "period_ns": 1.58,
      "target_ns": 1.58
    },
    {
      "port": "rx_clk3",
      "period_ns": 1.58,
      "target_ns": 1.58
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gazelle_jrx_tb",
    "files": [
      "tb/jrx_tb_pkg.sv",
      "tb/jrx_phy_source.sv",
      "tb/jrx_output_checker.sv",
      "tb/gazelle_jrx_tb.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=fullrate",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_rx",
      "+test=drift",
      "+test=errors",
      "+test=bitrev",
      "+test=missing",
      "+test=axi",
      "+test=skew"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/jrx_model/__init__.py",
  "macros": [
    "fakeregfile_128x64",
    "jrx_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/gazelle_jrx.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decode_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
