// ---------------------------------------------------------------------------
// lane_boxes.sv : free-output models of the lane's FMA and operand buffers
// ---------------------------------------------------------------------------

// Every output is a free value. The miter ties the outputs of the two copies
// of an instance together while their input histories agree.

module kcp_fma (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,
  input  logic [31:0] in_c,
  output logic        out_valid,
  output logic [31:0] out_result
);

  free_source #(.WIDTH(33)) u_free (
    .value ({out_valid, out_result})
  );

endmodule

module kcp_lane_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        load_set,
  input  logic [15:0] write_south,
  input  logic [31:0] south_data,
  input  logic [15:0] write_north,
  input  logic [31:0] north_data,
  input  logic        read_set,
  input  logic [3:0]  read_position,
  output logic [31:0] read_word,
  output logic [33:0] gate_enable
);

  free_source #(.WIDTH(66)) u_free (
    .value ({read_word, gate_enable})
  );

endmodule
