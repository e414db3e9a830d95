{
  "top": "kcp_top",
  "files": [
    "build/eco/src/rtl/kcp_clock_gate.sv",
    "build/eco/src/rtl/kcp_reset_sync.sv",
    "build/eco/src/rtl/kcp_sram.sv",
    "build/eco/src/rtl/kcp_fma.sv",
    "build/eco/src/rtl/kcp_lane_tile.sv",
    "build/eco/src/rtl/kcp_lane_buffer.sv",
    "build/eco/src/rtl/kcp_lane_column.sv",
    "build/eco/src/rtl/kcp_lane.sv",
    "build/eco/src/rtl/kcp_crossbar.sv",
    "build/eco/src/rtl/kcp_bank_write.sv",
    "build/eco/src/rtl/kcp_fetch.sv",
    "build/eco/src/rtl/kcp_sequencer.sv",
    "build/eco/src/rtl/kcp_packet_input.sv",
    "build/eco/src/rtl/kcp_packet_output.sv",
    "build/eco/src/rtl/kcp_packet.sv",
    "build/eco/src/rtl/kcp_rsqrt_seed.sv",
    "build/eco/src/rtl/kcp_chol_program.sv",
    "build/eco/src/rtl/kcp_chol_registers.sv",
    "build/eco/src/rtl/kcp_cholesky.sv",
    "build/eco/src/rtl/kcp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "kcp_top_tb",
    "files": [
      "tests/kcp_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=measurements",
      "+test=pivot_end +watchdog=200000",
      "+test=random_reset +verilator+rand+reset+2",
      "+test=meetings",
      "+test=reset_beat",
      "+test=backpressure",
      "+test=malformed",
      "+test=small",
      "+test=config",
      "+test=limits +watchdog=200000",
      "+test=floor +watchdog=200000"
    ]
  },
  "spec": "doc/spec.rst",
  "model": null,
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "kcp_lane"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/kcp_top_flow.sdc",
      "constraints/kcp_top_ports.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
