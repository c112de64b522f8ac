// Egress parity matrix

// Each result bit is the parity of the value bits selected by its matrix
// row, and of one extra bit where EXTRA is set. Row b of the matrix is
// bits 64 b + 63 to 64 b of MATRIX. Synthesis builds every bit
// as a tree of LUT4 cells, four terms to a cell, because the mapper
// otherwise shares pairs of terms between bits and chains the parity five
// LUTs deep. A row may hold at most 64 terms.
module rxp_egress_parity #(
  parameter logic [2047:0] MATRIX = '0,
  parameter bit            EXTRA  = 1'b1
) (
  input  logic [63:0] value,
  input  logic [31:0] extra,
  output logic [31:0] result
);
  // count the terms of a row
  function automatic int term_count(input logic [64:0] row);
    int count;
    count = 0;
    for (int i = 0; i < 65; i++) count += int'(row[i]);
    return count;
  endfunction

  // find the position of term n of a row, 0 when there is none
  function automatic int term_position(input logic [64:0] row, input int n);
    int rank;
    int position;
    rank = 0;
    position = 0;
    for (int i = 0; i < 65; i++) begin
      if (row[i]) begin
        if (rank == n) position = i;
        rank++;
      end
    end
    return position;
  endfunction

  for (genvar b = 0; b < 32; b++) begin : g_bit
    localparam logic [64:0] ROW = {EXTRA, MATRIX[64*b +: 64]};
    localparam int TERMS  = term_count(ROW);
    localparam int GROUPS = (TERMS + 3) / 4;
    localparam int PAIRS  = (GROUPS + 3) / 4;

    logic [64:0] terms;

    assign terms = {extra[b], value};

`ifdef SYNTHESIS
    logic [15:0] level_one;
    logic [3:0]  level_two;

    // XOR four terms per cell, missing terms tied low
    for (genvar g = 0; g < 16; g++) begin : g_one
      if (g < GROUPS) begin : g_cell
        localparam logic [3:0] USED = {4*g + 3 < TERMS, 4*g + 2 < TERMS, 4*g + 1 < TERMS, 1'b1};

        LUT4 #(.INIT(16'h6996)) xor_cell (
          .A(terms[term_position(ROW, 4*g)]),
          .B(terms[term_position(ROW, 4*g + 1)] && USED[1]),
          .C(terms[term_position(ROW, 4*g + 2)] && USED[2]),
          .D(terms[term_position(ROW, 4*g + 3)] && USED[3]),
          .Z(level_one[g])
        );
      end else begin : g_none
        assign level_one[g] = 1'b0;
      end
    end

    for (genvar h = 0; h < 4; h++) begin : g_two
      if (h < PAIRS && GROUPS > 1) begin : g_cell
        LUT4 #(.INIT(16'h6996)) xor_cell (
          .A(level_one[4*h]), .B(level_one[4*h + 1]), .C(level_one[4*h + 2]), .D(level_one[4*h + 3]),
          .Z(level_two[h])
        );
      end else begin : g_none
        assign level_two[h] = (h == 0) ? level_one[0] : 1'b0;
      end
    end

    if (PAIRS > 1) begin : g_three
      LUT4 #(.INIT(16'h6996)) xor_cell (
        .A(level_two[0]), .B(level_two[1]), .C(level_two[2]), .D(level_two[3]), .Z(result[b])
      );
    end else begin : g_direct
      assign result[b] = level_two[0];
    end
`else
    assign result[b] = ^(terms & ROW);
`endif
  end
endmodule
