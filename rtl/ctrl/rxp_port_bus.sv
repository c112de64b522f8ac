// Port bus crossing

module rxp_port_bus (
  // control clock domain
  input  logic        clk_ctl,
  input  logic        rst_ctl,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic        cmd_write,
  input  logic        cmd_sequence,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0] cmd_addr,
  input  logic [63:0] cmd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        answer_valid,
  input  logic        answer_ready,
  output logic [63:0] answer_data,
  output logic        answer_sequence,

  // packer clock domain
  input  logic        clk_pk,
  input  logic        rst_pk,
  output logic        pb_valid,
  output logic        pb_write = 1'b0,
  output logic [19:0] pb_addr = '0,
  output logic [63:0] pb_wdata = '0,
  input  logic        pr_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] pr_rdata
  /* verilator lint_on UNUSEDSIGNAL */
);
  // only the bits that any table uses cross: table, a 10-bit entry and 42 data bits
  localparam int DATA_BITS = 42;

  logic        command_valid;
  logic [57:0] command;
  logic        command_held = 1'b0;
  logic        sequence_held = 1'b0;
  logic        answer_in_valid = 1'b0;
  logic [DATA_BITS:0] answer_in = '0;
  logic [DATA_BITS:0] answer_out;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0]  command_used;
  logic [2:0]  answer_used;
  logic        answer_in_ready;
  /* verilator lint_on UNUSEDSIGNAL */

  rxp_async_fifo #(.WIDTH(58), .DEPTH_LOG2(4)) commands (
    .wr_clk(clk_ctl), .wr_rst(rst_ctl),
    .wr_valid(cmd_valid), .wr_ready(cmd_ready),
    .wr_data({cmd_sequence, cmd_write, cmd_addr[19:16], cmd_addr[9:0], cmd_data[DATA_BITS-1:0]}),
    .wr_used(command_used),
    .rd_clk(clk_pk), .rd_rst(rst_pk),
    .rd_valid(command_valid), .rd_ready(1'b1), .rd_data(command)
  );

  // Register the bus in the packer domain and hold both registers through a packer reset. A
  // command or answer that is between the FIFOs and the port when the reset arrives then
  // moves on in the first cycle after it, instead of being lost.
  //
  // The answer takes the sequence bit of the last command passed to the port. One access is
  // open at a time and the active-set writes in between carry its bit, so that is the bit of
  // the access being answered.
  always_ff @(posedge clk_pk) begin
    if (!rst_pk) begin
      command_held <= command_valid;
      if (command_valid) begin
        sequence_held <= command[57];
        pb_write      <= command[56];
        pb_addr       <= {command[55:52], 6'd0, command[51:42]};
        pb_wdata      <= 64'(command[DATA_BITS-1:0]);
      end
      answer_in_valid <= pr_valid;
      answer_in       <= {sequence_held, pr_rdata[DATA_BITS-1:0]};
    end
  end

  assign pb_valid = command_held && !rst_pk;

  // only one access is outstanding, so four entries never fill
  rxp_async_fifo #(.WIDTH(DATA_BITS + 1), .DEPTH_LOG2(2)) answers (
    .wr_clk(clk_pk), .wr_rst(rst_pk),
    .wr_valid(answer_in_valid), .wr_ready(answer_in_ready), .wr_data(answer_in),
    .wr_used(answer_used),
    .rd_clk(clk_ctl), .rd_rst(rst_ctl),
    .rd_valid(answer_valid), .rd_ready(answer_ready), .rd_data(answer_out)
  );

  assign answer_sequence = answer_out[DATA_BITS];
  assign answer_data     = 64'(answer_out[DATA_BITS-1:0]);
endmodule
