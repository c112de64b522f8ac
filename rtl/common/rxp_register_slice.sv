// Valid/ready register slice

module rxp_register_slice #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);
  // Two entries, so both sides see registered handshakes at full rate. The output entry is a
  // register of its own, so the data leave from flops rather than through a read mux.
  logic [WIDTH-1:0] head = '0;
  logic [WIDTH-1:0] spare = '0;
  logic             head_full = 1'b0;
  logic             spare_full = 1'b0;

  assign in_ready  = !rst && !spare_full;
  assign out_valid = !rst && head_full;
  assign out_data  = head;

  wire take_in  = in_valid && in_ready;
  wire take_out = out_valid && out_ready;

  // refill the head from the spare entry first, to keep the order
  always_ff @(posedge clk) begin
    if (!head_full || take_out) begin
      if (spare_full) begin
        head       <= spare;
        head_full  <= 1'b1;
        spare_full <= take_in;
        if (take_in) spare <= in_data;
      end else begin
        head_full <= take_in;
        if (take_in) head <= in_data;
      end
    end else if (take_in) begin
      spare      <= in_data;
      spare_full <= 1'b1;
    end
  end
endmodule
