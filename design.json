{
  "top": "tavua_ssa",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/test_clock_mux.sv",
    "rtl/occ.sv",
    "rtl/pass_pipe.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/regfile_64x64.sv",
    "rtl/link_scrambler.sv",
    "rtl/link_crc32.sv",
    "rtl/sata_link.sv",
    "rtl/pair_fifo.sv",
    "rtl/port_rx.sv",
    "rtl/port_tx.sv",
    "rtl/stage_ctrl.sv",
    "rtl/stage_xbar.sv",
    "rtl/fifo_read_stage.sv",
    "rtl/fis_seq.sv",
    "rtl/emu_if.sv",
    "rtl/apb_regs.sv",
    "rtl/tavua_ssa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "phy_clk",
      "period_ns": 3.333,
      "target_ns": 3.333
    },
    {
      "port": "emu_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "phy_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "emu_rst_n",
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
    "top": "tavua_ssa_tb",
    "files": [
      "tb/ssa_bench_pkg.sv",
      "model/ssa_model.sv",
      "tb/apb_master.sv",
      "tb/emu_model.sv",
      "tb/sata_host.sv",
      "tb/tavua_ssa_tb.sv"
    ],
    "inc": [
      "tb",
      "model"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=long_frames",
      "+test=errors",
      "+test=many_commands",
      "+test=seq_events",
      "+test=hold_one_port",
      "+test=turnaround",
      "+test=reset_phy",
      "+test=reset_core",
      "+test=reset_emu",
      "+test=abort_cases",
      "+test=apb"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ssa_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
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
