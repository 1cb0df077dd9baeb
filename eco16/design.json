{
  "top": "ctd",
  "files": [
    "build/eco16/src/rtl/ctd_apb_bridge.sv",
    "build/eco16/src/rtl/ctd_bank_map.sv",
    "build/eco16/src/rtl/ctd_buffer_writer.sv",
    "build/eco16/src/rtl/ctd_butterfly.sv",
    "build/eco16/src/rtl/ctd_canceller.sv",
    "build/eco16/src/rtl/ctd_clock_gate.sv",
    "build/eco16/src/rtl/ctd_cmul.sv",
    "build/eco16/src/rtl/ctd_det_fifo.sv",
    "build/eco16/src/rtl/ctd_engine.sv",
    "build/eco16/src/rtl/ctd_engine_agu.sv",
    "build/eco16/src/rtl/ctd_id_decoder.sv",
    "build/eco16/src/rtl/ctd_lane_schedule.sv",
    "build/eco16/src/rtl/ctd_passthrough.sv",
    "build/eco16/src/rtl/ctd_peak_picker.sv",
    "build/eco16/src/rtl/ctd_regs.sv",
    "build/eco16/src/rtl/ctd_replica_osc.sv",
    "build/eco16/src/rtl/ctd_reset_sync.sv",
    "build/eco16/src/rtl/ctd_sample_fifo.sv",
    "build/eco16/src/rtl/ctd_sequencer.sv",
    "build/eco16/src/rtl/ctd_sine_table.sv",
    "build/eco16/src/rtl/ctd_sram_bank.sv",
    "build/eco16/src/rtl/ctd_sync.sv",
    "build/eco16/src/rtl/ctd_word_queue.sv",
    "build/eco16/src/rtl/ctd.sv"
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
      "build/eco16/src/tb/ctd_tb_pkg.sv",
      "build/eco16/src/tb/sram_model.sv",
      "build/eco16/src/tb/ctd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=cases +cases=r6_a,quiet",
      "+test=cases +cases=r6_b,dec_rewrite",
      "+test=cases +cases=r6_c,four_chirps,low_exponent",
      "+test=reset_core",
      "+test=reset_smp",
      "+test=reset_apb",
      "+test=reset_all +verilator+rand+reset+2",
      "+test=reset_cross +verilator+rand+reset+2",
      "+test=apb",
      "+test=backpressure +verilator+rand+reset+2 +verilator+seed+5",
      "+test=passthrough,counters,lost +verilator+rand+reset+2 +verilator+seed+5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco16/src/model/ctd_model.py",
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
