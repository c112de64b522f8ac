// Receive packer common definitions

package rxp_pkg;

  // sizes
  localparam int PORTS            = 2;
  localparam int QUEUES           = 1024;          // per port
  localparam int QUEUE_BITS       = 10;
  localparam int RINGS            = 128;           // per port
  localparam int RING_BITS        = 7;
  localparam int LINE_BYTES       = 64;
  localparam int LINE_ADDR_BITS   = 42;            // 64-byte lines in a 48-bit space
  localparam int PFN_BITS         = 36;            // 4 KB frames
  localparam int LENGTH_BITS      = 14;
  localparam int MIN_PACKET       = 64;
  localparam int MAX_PACKET       = 9216;
  localparam int LINE_SEQ_BITS    = 32;
  localparam int STAMP_BITS       = 15;            // flush-timer stamp, 160 ns ticks
  localparam int TICK_CYCLES      = 15;            // packer cycles per timer tick

  // ingress link words
  localparam logic [31:0] INGRESS_IDLE  = 32'h4B1E_D287;
  localparam logic [31:0] INGRESS_START = 32'hFB5D_A2C3;
  localparam logic [31:0] INGRESS_START_HASH = 32'h2CE6_915A;   // three-word header with a flow hash

  // per-lane training pattern, nibble k of a period in bits 4k+3:4k, slot 0 is bit 0
  localparam logic [15:0] TRAIN_PATTERN = 16'h00FF;

  // pause threshold in packet-FIFO words (8 bytes each)
  localparam int FIFO_WORDS       = 2048;
  localparam int PAUSE_FREE_WORDS = 1184;

  // egress frame types
  typedef enum logic [3:0] {
    FRAME_IDLE      = 4'h0,
    FRAME_DATA      = 4'h1,
    FRAME_TAIL      = 4'h2,
    FRAME_CPL       = 4'h3,
    FRAME_IRQ       = 4'h4,
    FRAME_RELEASE   = 4'h5,
    FRAME_WRITE_ACK = 4'h6,
    FRAME_READ_DATA = 4'h7,
    FRAME_TRAILER   = 4'hF
  } frame_type_e;

  // egress streams
  localparam int STREAM_LINES0 = 0;
  localparam int STREAM_LINES1 = 1;
  localparam int STREAM_CPL0   = 2;
  localparam int STREAM_CPL1   = 3;
  localparam int STREAM_CTRL   = 4;
  localparam int STREAMS       = 5;

  // return-link message types
  localparam logic [7:0] MSG_IDLE      = 8'h00;
  localparam logic [7:0] MSG_STATUS    = 8'h01;
  localparam logic [7:0] MSG_PAGE_POST = 8'h10;
  localparam logic [7:0] MSG_REG_WRITE = 8'h11;
  localparam logic [7:0] MSG_REG_READ  = 8'h12;

  // line frame header
  function automatic logic [63:0] line_header(input logic [3:0] kind,
                                              input logic [LINE_ADDR_BITS-1:0] line_addr,
                                              input logic [6:0] byte_count,
                                              input logic [10:0] id);
    return {id, byte_count, line_addr, kind};
  endfunction

  // flow hash with its valid bit, as kept from the ingress header to the completion
  localparam int HASH_BITS = 33;

  // completion entry
  function automatic logic [63:0] completion_entry(input logic [15:0] page_offset,
                                                   input logic [LENGTH_BITS-1:0] length,
                                                   input logic [QUEUE_BITS-1:0] queue,
                                                   input logic port,
                                                   input logic split);
    return {1'b1, 21'd0, split, port, queue, length, page_offset};
  endfunction

  // second word of a 16-byte completion entry
  function automatic logic [63:0] completion_hash_word(input logic [HASH_BITS-1:0] hash);
    return {31'd0, hash};
  endfunction

  // packer operation from admission
  typedef enum logic [1:0] {
    OP_PACKET = 2'd0,
    OP_DROP   = 2'd1,
    OP_FLUSH  = 2'd2
  } op_kind_e;

  typedef struct packed {
    op_kind_e                  kind;
    logic [QUEUE_BITS-1:0]     queue;
    logic [5:0]                offset;        // start byte in line, or tail bytes for a flush
    logic [LENGTH_BITS-1:0]    length;
    logic [LINE_ADDR_BITS-1:0] line_addr;     // first line touched
    logic [10:0]               lines_to_end;  // lines from line_addr to the page end, inclusive
    logic [LINE_ADDR_BITS-1:0] next_line_addr;// first line of the next page
    logic [63:0]               completion;
    logic [HASH_BITS-1:0]      hash;          // bit 32 valid, bits 31:0 flow hash
    logic [RING_BITS-1:0]      ring;
    logic [1:0]                timer_sel;
  } packer_op_t;

  // completion event from the packer
  typedef struct packed {
    logic [63:0]               entry;
    logic [HASH_BITS-1:0]      hash;
    logic [RING_BITS-1:0]      ring;
    logic [LINE_SEQ_BITS-1:0]  line_seq;      // port line count that must be accepted first
  } completion_event_t;

  // port bus tables (ctl -> packer domain, address [19:16] table, [15:0] index)
  localparam logic [3:0] TABLE_GLOBAL        = 4'h0;
  localparam logic [3:0] TABLE_QUEUE_CONFIG  = 4'h1;
  localparam logic [3:0] TABLE_QUEUE_ACCEPT  = 4'h2;
  localparam logic [3:0] TABLE_QUEUE_DROP    = 4'h3;
  localparam logic [3:0] TABLE_RING_BASE     = 4'h4;
  localparam logic [3:0] TABLE_RING_SIZE     = 4'h5;
  localparam logic [3:0] TABLE_RING_HEAD     = 4'h6;
  localparam logic [3:0] TABLE_RING_TAIL     = 4'h7;
  localparam logic [3:0] TABLE_PORT_STATS    = 4'h8;
  localparam logic [3:0] TABLE_SIZE_SWITCH   = 4'h9;

  // global settings index in TABLE_GLOBAL
  localparam logic [15:0] GLOBAL_PAGE_SIZE   = 16'd0;
  localparam logic [15:0] GLOBAL_TIMEOUT0    = 16'd1;   // 1..4
  localparam logic [15:0] GLOBAL_RING_TIMER  = 16'd5;
  localparam logic [15:0] GLOBAL_IRQ_COUNT   = 16'd6;
  localparam logic [15:0] GLOBAL_IRQ_TIME    = 16'd7;
  localparam logic [15:0] GLOBAL_LEAD        = 16'd8;
  localparam logic [15:0] GLOBAL_CPL_SIZE    = 16'd9;   // applied on an idle port only

  // CRC-32, reflected 0xEDB88320, init and final xor all ones, one byte
  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] c;
    c = crc ^ {24'd0, data};
    for (int i = 0; i < 8; i++)
      c = c[0] ? (c >> 1) ^ 32'hEDB8_8320 : (c >> 1);
    return c;
  endfunction

  // CRC-16/X-25 step, reflected 0x8408, init and final xor all ones
  function automatic logic [15:0] crc16_byte(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] c;
    c = crc ^ {8'd0, data};
    for (int i = 0; i < 8; i++)
      c = c[0] ? (c >> 1) ^ 16'h8408 : (c >> 1);
    return c;
  endfunction

  // CRC-8/ROHC step, reflected 0xE0, init all ones, no final xor
  function automatic logic [7:0] crc8_byte(input logic [7:0] crc, input logic [7:0] data);
    logic [7:0] c;
    c = crc ^ data;
    for (int i = 0; i < 8; i++)
      c = c[0] ? (c >> 1) ^ 8'hE0 : (c >> 1);
    return c;
  endfunction

endpackage
