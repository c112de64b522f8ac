// Lane record copy

module rxp_record_copy #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             request,       // toggle from the link domain
  input  logic [WIDTH-1:0] value,         // held by the link until the acknowledgement
  output logic             acknowledge = 1'b0,
  output logic [WIDTH-1:0] copy
);
  logic             request_sync;
  logic [WIDTH-1:0] dst_reg = '0;

  rxp_sync to_dst (.clk, .d(request), .q(request_sync));

  // take the value once per toggle, no reset clears the copy
  always_ff @(posedge clk) begin
    if (request_sync != acknowledge) begin
      dst_reg     <= value;
      acknowledge <= request_sync;
    end
  end

  assign copy = dst_reg;
endmodule
