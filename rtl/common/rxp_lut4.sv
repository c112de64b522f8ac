// LUT4 declaration

// The device cell library leaves LUT4 out, so it is declared here.
`ifdef SYNTHESIS
(* blackbox *)
module LUT4 #(
  parameter logic [15:0] INIT = 16'h0000
) (
  input  A, B, C, D,
  output Z
);
endmodule
`endif
