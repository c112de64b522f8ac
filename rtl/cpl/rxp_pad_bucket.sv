// Padding token bucket

module rxp_pad_bucket #(
  parameter logic [15:0] RATE_NARROW = 16'd1412,  // tokens a cycle x 65,536, 8-byte entries
  parameter logic [15:0] RATE_WIDE   = 16'd521,   // tokens a cycle x 65,536, 16-byte entries
  parameter int          DEPTH       = 8
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       wide,
  input  logic [1:0] request,
  output logic [1:0] grant,
  input  logic [1:0] give_back
);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [15:0]           fraction = '0;
  logic                  fill = 1'b0;
  logic [COUNT_BITS-1:0] tokens = COUNT_BITS'(DEPTH);
  logic [1:0]            granted = '0;
  logic                  favour = 1'b0;

  // add a token on each carry out of the fraction
  always_ff @(posedge clk) begin
    logic [16:0] sum;
    sum      = {1'b0, fraction} + {1'b0, wide ? RATE_WIDE : RATE_NARROW};
    fraction <= rst ? 16'd0 : sum[15:0];
    fill     <= sum[16] && !rst;
  end

  // Grant to both ports while two tokens are left, and in turn when one is. A port asks
  // again only after its grant has arrived, so a grant is never repeated for one request.
  logic [1:0] grant_next;
  wire  [1:0] asking = request & ~granted;

  always_comb begin
    grant_next = '0;
    if (tokens >= COUNT_BITS'(2))      grant_next = asking;
    else if (tokens == COUNT_BITS'(1)) grant_next = (asking == 2'b11) ? (favour ? 2'b10 : 2'b01) : asking;
  end

  always_ff @(posedge clk) begin
    logic [COUNT_BITS+1:0] level;
    level = (COUNT_BITS+2)'(tokens) + (COUNT_BITS+2)'(fill) + (COUNT_BITS+2)'(give_back[0]) +
            (COUNT_BITS+2)'(give_back[1]) - (COUNT_BITS+2)'(grant_next[0]) - (COUNT_BITS+2)'(grant_next[1]);
    if (rst) begin
      tokens  <= COUNT_BITS'(DEPTH);
      granted <= '0;
    end else begin
      tokens  <= (level > (COUNT_BITS+2)'(DEPTH)) ? COUNT_BITS'(DEPTH) : COUNT_BITS'(level);
      granted <= grant_next;
      if (tokens == COUNT_BITS'(1) && asking == 2'b11) favour <= !favour;
    end
  end

  assign grant = granted;
endmodule
