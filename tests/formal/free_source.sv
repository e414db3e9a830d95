// ---------------------------------------------------------------------------
// free_source.sv : port declaration of the free value source
// ---------------------------------------------------------------------------

// The body is in free_source.v, which the proof scripts read after this
// file, since only the native Verilog reader makes a free value per step.
(* blackbox *)
module free_source #(
  parameter int WIDTH = 1
) (
  output logic [WIDTH-1:0] value
);
endmodule
