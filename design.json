{
  "top": "ctd",
  "files": [
    "rtl/ctd_apb_bridge.sv",
    "rtl/ctd_bank_map.sv",
    "rtl/ctd_buffer_writer.sv",
    "rtl/ctd_butterfly.sv",
    "rtl/ctd_canceller.sv",
    "rtl/ctd_clock_gate.sv",
    "rtl/ctd_cmul.sv",
    "rtl/ctd_det_fifo.sv",
    "rtl/ctd_engine.sv",
    "rtl/ctd_engine_agu.sv",
    "rtl/ctd_id_decoder.sv",
    "rtl/ctd_lane_schedule.sv",
    "rtl/ctd_passthrough.sv",
    "rtl/ctd_peak_picker.sv",
    "rtl/ctd_regs.sv",
    "rtl/ctd_replica_osc.sv",
    "rtl/ctd_reset_sync.sv",
    "rtl/ctd_sample_fifo.sv",
    "rtl/ctd_sequencer.sv",
    "rtl/ctd_sine_table.sv",
    "rtl/ctd_sram_bank.sv",
    "rtl/ctd_sync.sv",
    "rtl/ctd_word_queue.sv",
    "rtl/ctd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.8,
      "target_ns": 12.8
    },
    {
      "port": "clk_smp",
      "period_ns": 100.0,
      "target_ns": 100.0
    },
    {
      "port": "clk_apb",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_smp_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ctd_tb",
    "files": [
      "build/bench/src/tb/ctd_tb_pkg.sv",
      "build/bench/src/tb/sram_model.sv",
      "build/bench/src/tb/ctd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=cases +cases=r6_a,quiet,cancel_tb253",
      "+test=cases +cases=r6_b,dec_rewrite",
      "+test=cases +cases=r6_c,four_chirps,low_exponent",
      "+test=reset_core",
      "+test=reset_smp",
      "+test=reset_apb",
      "+test=reset_all +verilator+rand+reset+2",
      "+test=reset_cross,refused_reset +verilator+rand+reset+2",
      "+test=apb",
      "+test=backpressure +verilator+rand+reset+2 +verilator+seed+5",
      "+test=passthrough,counters,lost +verilator+rand+reset+2 +verilator+seed+5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ctd_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "search_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
