{
  "top": "cme_top",
  "files": [
    "build/eco/src/rtl/common/cme_clock_gate.sv",
    "build/eco/src/rtl/common/cme_regfile_64x64.sv",
    "build/eco/src/rtl/common/cme_reset_sync.sv",
    "build/eco/src/rtl/common/cme_sram_256x128.sv",
    "build/eco/src/rtl/common/cme_sram_256x64.sv",
    "build/eco/src/rtl/common/cme_sync.sv",
    "build/eco/src/rtl/channel/cme_append_arbiter.sv",
    "build/eco/src/rtl/channel/cme_async_fifo.sv",
    "build/eco/src/rtl/channel/cme_bank.sv",
    "build/eco/src/rtl/channel/cme_calendar.sv",
    "build/eco/src/rtl/channel/cme_channel.sv",
    "build/eco/src/rtl/channel/cme_channel_resets.sv",
    "build/eco/src/rtl/channel/cme_drain_walker.sv",
    "build/eco/src/rtl/channel/cme_intake.sv",
    "build/eco/src/rtl/channel/cme_slot_buffer.sv",
    "build/eco/src/rtl/channel/cme_slot_index.sv",
    "build/eco/src/rtl/channel/cme_sorter.sv",
    "build/eco/src/rtl/channel/cme_streamer.sv",
    "build/eco/src/rtl/top/cme_command_decoder.sv",
    "build/eco/src/rtl/top/cme_counters.sv",
    "build/eco/src/rtl/top/cme_host_port.sv",
    "build/eco/src/rtl/top/cme_merge.sv",
    "build/eco/src/rtl/top/cme_merge_queue.sv",
    "build/eco/src/rtl/top/cme_output_fifo.sv",
    "build/eco/src/rtl/top/cme_slot_sequencer.sv",
    "build/eco/src/rtl/top/cme_top.sv"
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
      "build/eco/src/tb/cme_bench_pkg.sv",
      "build/eco/src/tb/cme_bench_group.sv",
      "build/eco/src/tb/cme_bench_host.sv",
      "build/eco/src/tb/cme_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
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
  "model": "build/eco/src/model/cme_model.py",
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
