{
  "top": "kcp_top",
  "files": [
    "rtl/kcp_clock_gate.sv",
    "rtl/kcp_reset_sync.sv",
    "rtl/kcp_sram.sv",
    "rtl/kcp_fma.sv",
    "rtl/kcp_lane_tile.sv",
    "rtl/kcp_lane_buffer.sv",
    "rtl/kcp_lane_column.sv",
    "rtl/kcp_lane.sv",
    "rtl/kcp_crossbar.sv",
    "rtl/kcp_bank_write.sv",
    "rtl/kcp_fetch.sv",
    "rtl/kcp_sequencer.sv",
    "rtl/kcp_packet_input.sv",
    "rtl/kcp_packet_output.sv",
    "rtl/kcp_packet.sv",
    "rtl/kcp_rsqrt_seed.sv",
    "rtl/kcp_chol_program.sv",
    "rtl/kcp_chol_registers.sv",
    "rtl/kcp_cholesky.sv",
    "rtl/kcp_top.sv"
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
