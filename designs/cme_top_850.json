{
  "top": "cme_top",
  "files": [
    "rtl/common/cme_clock_gate.sv",
    "rtl/common/cme_regfile_64x64.sv",
    "rtl/common/cme_reset_sync.sv",
    "rtl/common/cme_sram_256x128.sv",
    "rtl/common/cme_sram_256x64.sv",
    "rtl/common/cme_sync.sv",
    "rtl/channel/cme_append_arbiter.sv",
    "rtl/channel/cme_async_fifo.sv",
    "rtl/channel/cme_bank.sv",
    "rtl/channel/cme_calendar.sv",
    "rtl/channel/cme_channel.sv",
    "rtl/channel/cme_channel_resets.sv",
    "rtl/channel/cme_drain_walker.sv",
    "rtl/channel/cme_intake.sv",
    "rtl/channel/cme_slot_buffer.sv",
    "rtl/channel/cme_slot_index.sv",
    "rtl/channel/cme_sorter.sv",
    "rtl/channel/cme_streamer.sv",
    "rtl/top/cme_command_decoder.sv",
    "rtl/top/cme_counters.sv",
    "rtl/top/cme_host_port.sv",
    "rtl/top/cme_merge.sv",
    "rtl/top/cme_merge_queue.sv",
    "rtl/top/cme_output_fifo.sv",
    "rtl/top/cme_slot_sequencer.sv",
    "rtl/top/cme_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "grp_clk0",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "grp_clk1",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "grp_clk2",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "grp_clk3",
      "period_ns": 3.2,
      "target_ns": 3.2
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "grp_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "grp_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "grp_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "grp_rst_n3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cme_top_tb",
    "files": [
      "tb/cme_bench_pkg.sv",
      "tb/cme_bench_group.sv",
      "tb/cme_bench_host.sv",
      "tb/cme_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +period_ns=1.176",
      "+test=random +seed=1 +period_ns=1.176",
      "+test=backpressure +seed=2 +period_ns=1.176",
      "+test=drops +period_ns=1.176",
      "+test=lag +period_ns=1.176",
      "+test=wrap +period_ns=1.176",
      "+test=commands +period_ns=1.176",
      "+test=merge_appends +period_ns=1.176",
      "+test=resets +seed=3 +period_ns=1.176",
      "+test=close_race +period_ns=1.176",
      "+test=cases +period_ns=1.176",
      "+test=bank_stress +period_ns=1.176"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/cme_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_64x64",
    "cme_channel"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cme_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_descriptors_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
