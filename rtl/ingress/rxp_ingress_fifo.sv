// Ingress packet FIFO

module rxp_ingress_fifo
  import rxp_pkg::*;
(
  input  logic                   clk_link,
  input  logic                   rst_link,
  input  logic                   write_valid,
  input  logic [63:0]            write_data,
  input  logic                   commit,
  input  logic [QUEUE_BITS-1:0]  commit_queue,
  input  logic [LENGTH_BITS-1:0] commit_length,
  input  logic [HASH_BITS-1:0]   commit_hash,
  input  logic                   discard,
  output logic                   data_full,
  output logic                   desc_full,
  output logic                   pause = 1'b1,

  input  logic                   clk_pk,
  input  logic                   rst_pk,
  output logic                   desc_valid,
  input  logic                   desc_ready,
  output logic [QUEUE_BITS-1:0]  desc_queue,
  output logic [LENGTH_BITS-1:0] desc_length,
  output logic [HASH_BITS-1:0]   desc_hash,
  output logic                   data_valid,
  input  logic                   data_ready,
  output logic [63:0]            data_word
);
  localparam int ADDR_BITS  = $clog2(FIFO_WORDS);
  localparam int DESC_BITS  = 8;
  localparam int DESC_WIDTH = ADDR_BITS + 1 + HASH_BITS + LENGTH_BITS + QUEUE_BITS;
  localparam logic [ADDR_BITS:0] PAUSE_USED = (ADDR_BITS + 1)'(FIFO_WORDS - PAUSE_FREE_WORDS);

  function automatic logic [ADDR_BITS:0] data_to_gray(input logic [ADDR_BITS:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [ADDR_BITS:0] data_from_gray(input logic [ADDR_BITS:0] g);
    logic [ADDR_BITS:0] b;
    // each bit is the parity of the bits above it, a tree per bit rather than one chain
    for (int i = 0; i <= ADDR_BITS; i++) b[i] = ^(g >> i);
    return b;
  endfunction

  function automatic logic [DESC_BITS:0] desc_to_gray(input logic [DESC_BITS:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [DESC_BITS:0] desc_from_gray(input logic [DESC_BITS:0] g);
    logic [DESC_BITS:0] b;
    // each bit is the parity of the bits above it, a tree per bit rather than one chain
    for (int i = 0; i <= DESC_BITS; i++) b[i] = ^(g >> i);
    return b;
  endfunction

  // memories
  logic [63:0]           data_memory [FIFO_WORDS];
  logic [DESC_WIDTH-1:0] desc_memory [1 << DESC_BITS];

  // pointers survive every reset, only the uncommitted write pointer is rewound
  logic [ADDR_BITS:0] write_pointer     = '0;
  logic [ADDR_BITS:0] committed_pointer = '0;
  logic [ADDR_BITS:0] read_pointer      = '0;
  logic [ADDR_BITS:0] read_gray         = '0;
  logic [ADDR_BITS:0] read_at_link      = '0;
  logic [ADDR_BITS:0] read_gray_at_link;
  logic [ADDR_BITS:0] data_limit        = '0;

  logic [DESC_BITS:0] desc_write         = '0;
  logic [DESC_BITS:0] desc_write_gray    = '0;
  logic [DESC_BITS:0] desc_read          = '0;
  logic [DESC_BITS:0] desc_read_gray     = '0;
  logic [DESC_BITS:0] desc_read_at_link  = '0;
  logic [DESC_BITS:0] desc_write_at_pk   = '0;
  logic [DESC_BITS:0] desc_read_gray_at_link;
  logic [DESC_BITS:0] desc_write_gray_at_pk;

  rxp_sync #(.WIDTH(ADDR_BITS + 1)) sync_read (.clk(clk_link), .d(read_gray), .q(read_gray_at_link));
  rxp_sync #(.WIDTH(DESC_BITS + 1)) sync_desc_read (.clk(clk_link), .d(desc_read_gray), .q(desc_read_gray_at_link));
  rxp_sync #(.WIDTH(DESC_BITS + 1)) sync_desc_write (.clk(clk_pk), .d(desc_write_gray), .q(desc_write_gray_at_pk));

  // link side: fullness from the synchronized read pointers
  always_ff @(posedge clk_link) begin
    read_at_link      <= data_from_gray(read_gray_at_link);
    desc_read_at_link <= desc_from_gray(desc_read_gray_at_link);
  end

  // room from registered compares, the writes of the last two cycles and the commit of the
  // last cycle are not in them yet
  logic [ADDR_BITS:0] data_used = '0;
  logic [DESC_BITS:0] desc_used;
  logic               data_three_free = 1'b1;
  logic               data_two_free = 1'b1;
  logic               data_one_free = 1'b1;
  logic               desc_two_free = 1'b1;
  logic               desc_one_free = 1'b1;
  logic               wrote = 1'b0;
  logic               wrote_before = 1'b0;
  logic               committed = 1'b0;
  logic               write_enable;
  logic               commit_enable;

  assign desc_used = desc_write - desc_read_at_link;

  always_ff @(posedge clk_link) begin
    data_used       <= write_pointer - read_at_link;
    data_three_free <= data_used <= (ADDR_BITS + 1)'(FIFO_WORDS - 3);
    data_two_free   <= data_used <= (ADDR_BITS + 1)'(FIFO_WORDS - 2);
    data_one_free   <= data_used <= (ADDR_BITS + 1)'(FIFO_WORDS - 1);
    desc_two_free   <= desc_used <= (DESC_BITS + 1)'((1 << DESC_BITS) - 2);
    desc_one_free   <= desc_used <= (DESC_BITS + 1)'((1 << DESC_BITS) - 1);
    wrote           <= write_enable;
    wrote_before    <= wrote;
    committed       <= commit_enable;
  end

  assign data_full     = !(data_three_free || (data_two_free && !(wrote && wrote_before)) ||
                           (data_one_free && !wrote && !wrote_before));
  assign desc_full     = !(desc_two_free || (desc_one_free && !committed));
  assign write_enable  = write_valid && !data_full && !rst_link;
  assign commit_enable = commit && !rst_link;

  always_ff @(posedge clk_link) begin
    if (write_enable) data_memory[write_pointer[ADDR_BITS-1:0]] <= write_data;
    if (commit_enable) desc_memory[desc_write[DESC_BITS-1:0]] <= {write_pointer, commit_hash, commit_length, commit_queue};
  end

  // rewind on discard or link reset, commit moves the committed pointer
  always_ff @(posedge clk_link) begin
    if (rst_link || discard) begin
      write_pointer <= committed_pointer;
    end else if (commit_enable) begin
      committed_pointer <= write_pointer;
      desc_write        <= desc_write + 1'b1;
      desc_write_gray   <= desc_to_gray(desc_write + 1'b1);
    end else if (write_enable) begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  // raise pause below the free-space threshold
  always_ff @(posedge clk_link)
    pause <= rst_link || data_used > PAUSE_USED;

  // packer side: descriptors, held in the memory output register
  logic desc_loaded = 1'b0;
  logic desc_fetched = 1'b0;
  logic desc_fetch;
  logic [DESC_WIDTH-1:0] desc_output;

  always_ff @(posedge clk_pk)
    desc_write_at_pk <= desc_from_gray(desc_write_gray_at_pk);

  assign desc_valid = desc_loaded && !rst_pk;
  assign desc_fetch = !rst_pk && (desc_write_at_pk != desc_read) && (!desc_loaded || desc_ready);

  always_ff @(posedge clk_pk)
    if (desc_fetch) desc_output <= desc_memory[desc_read[DESC_BITS-1:0]];

  always_ff @(posedge clk_pk) begin
    desc_fetched <= desc_fetch;
    if (desc_fetch) begin
      desc_loaded    <= 1'b1;
      desc_read      <= desc_read + 1'b1;
      desc_read_gray <= desc_to_gray(desc_read + 1'b1);
    end else if (desc_valid && desc_ready) begin
      desc_loaded <= 1'b0;
    end
    if (desc_fetched) data_limit <= desc_output[DESC_WIDTH-1 -: ADDR_BITS + 1];
  end

  assign desc_length = desc_output[QUEUE_BITS +: LENGTH_BITS];
  assign desc_hash   = desc_output[QUEUE_BITS + LENGTH_BITS +: HASH_BITS];
  assign desc_queue  = desc_output[QUEUE_BITS-1:0];

  // packer side: data words up to the end of the last fetched descriptor
  logic data_loaded = 1'b0;
  logic data_fetch;

  assign data_valid = data_loaded && !rst_pk;
  assign data_fetch = !rst_pk && (read_pointer != data_limit) && (!data_loaded || data_ready);

  always_ff @(posedge clk_pk)
    if (data_fetch) data_word <= data_memory[read_pointer[ADDR_BITS-1:0]];

  always_ff @(posedge clk_pk) begin
    if (data_fetch) begin
      data_loaded  <= 1'b1;
      read_pointer <= read_pointer + 1'b1;
      read_gray    <= data_to_gray(read_pointer + 1'b1);
    end else if (data_valid && data_ready) begin
      data_loaded <= 1'b0;
    end
  end
endmodule
