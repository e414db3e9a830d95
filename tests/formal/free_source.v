// ---------------------------------------------------------------------------
// free_source.v : free value at every proof step
// ---------------------------------------------------------------------------

module free_source #(
  parameter WIDTH = 1
) (
  output [WIDTH-1:0] value
);

  (* anyseq *) wire [WIDTH-1:0] free_value;

  assign value = free_value;

endmodule
