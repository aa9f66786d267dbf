// Global transform of one space point a cycle. After the table words are
// captured, stage 1 forms every partial product of c u, s v, s u and c v,
// puts them with the offset and one correction constant into a carry-save
// tree per coordinate, and stage 2 adds the tree's two vectors. The partial
// products are written so that every row is non-negative (Baugh-Wooley), and
// the sign corrections of all rows and the rounding term are summed into the
// constant. The arithmetic is modulo 2^35, of which bits 34:15 are the result.
module scp_transform (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        point_valid,
  input  logic [7:0]  point_segment,
  input  logic [15:0] point_u,
  input  logic [15:0] point_v,
  input  logic [31:0] table_word [3],

  output logic [2:0]  stage_valid,
  output logic        result_valid,
  output logic [63:0] result_data
);

  localparam int WIDTH = 35;
  localparam int ROWS = 34;

  // one row of a signed 16-bit a times multiplier bit b of weight 2^shift,
  // or minus that product when negative is set
  function automatic logic [WIDTH-1:0] product_row(logic [15:0] a, logic b, int shift, logic negative);
    logic [WIDTH-1:0] row;
    row = '0;
    for (int i = 0; i < 15; i++) begin
      row[shift+i] = negative ^ (a[i] & b);
    end
    row[shift+15] = !negative ^ (a[15] & b);
    return row;
  endfunction

  // what product_row leaves out to stay non-negative
  function automatic logic [WIDTH-1:0] row_correction(int shift, logic negative);
    logic [WIDTH-1:0] correction;
    correction = -(WIDTH'(1) << (shift + 15));
    if (negative) begin
      correction = correction + (WIDTH'(1) << shift);
    end
    return correction;
  endfunction

  // rounding term plus the corrections of the 32 product rows below
  function automatic logic [WIDTH-1:0] coordinate_constant(logic subtract_v);
    logic [WIDTH-1:0] total;
    total = WIDTH'(16384);
    for (int j = 0; j < 16; j++) begin
      total = total + row_correction(j, 1'b0);
    end
    for (int j = 0; j < 15; j++) begin
      total = total + row_correction(j + 1, subtract_v);
    end
    total = total + row_correction(16, !subtract_v);
    return total;
  endfunction

  localparam logic [WIDTH-1:0] X_CONSTANT = coordinate_constant(1'b1);
  localparam logic [WIDTH-1:0] Y_CONSTANT = coordinate_constant(1'b0);

  logic stage3_clk;
  logic stage4_clk;
  logic stage5_clk;

  // table words and the point
  logic        valid3;
  logic [7:0]  segment3;
  logic [15:0] u3;
  logic [15:0] v3;
  logic [23:0] x0_3;
  logic [23:0] y0_3;
  logic [15:0] z0_3;
  logic [15:0] c3;
  logic [15:0] s3;

  // carry-save sums
  logic                        valid4;
  logic [7:0]                  segment4;
  logic [15:0]                 z0_4;
  logic [ROWS-1:0][WIDTH-1:0]  x_rows;
  logic [ROWS-1:0][WIDTH-1:0]  y_rows;
  logic [WIDTH-1:0]            x_tree_sum;
  logic [WIDTH-1:0]            x_tree_carry;
  logic [WIDTH-1:0]            y_tree_sum;
  logic [WIDTH-1:0]            y_tree_carry;
  logic [WIDTH-1:0]            x_sum4;
  logic [WIDTH-1:0]            x_carry4;
  logic [WIDTH-1:0]            y_sum4;
  logic [WIDTH-1:0]            y_carry4;

  logic                        valid5;
  logic [WIDTH-1:0]            x_total;
  logic [WIDTH-1:0]            y_total;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      valid5 <= 1'b0;
    end else begin
      valid3 <= point_valid;
      valid4 <= valid3;
      valid5 <= valid4;
    end
  end

  assign stage_valid = {valid5, valid4, valid3};
  assign result_valid = valid5;

  scp_clock_gate u_stage3_gate (
    .clk     (clk),
    .rst_n   (1'b1),
    .enable  (point_valid),
    .scan_en (scan_en),
    .gclk    (stage3_clk)
  );

  scp_clock_gate u_stage4_gate (
    .clk     (clk),
    .rst_n   (1'b1),
    .enable  (valid3),
    .scan_en (scan_en),
    .gclk    (stage4_clk)
  );

  scp_clock_gate u_stage5_gate (
    .clk     (clk),
    .rst_n   (1'b1),
    .enable  (valid4),
    .scan_en (scan_en),
    .gclk    (stage5_clk)
  );

  // table capture: {x0, c[15:8]}, {y0, c[7:0]}, {z0, s}
  always_ff @(posedge stage3_clk) begin
    segment3 <= point_segment;
    u3 <= point_u;
    v3 <= point_v;
    x0_3 <= table_word[0][31:8];
    y0_3 <= table_word[1][31:8];
    c3 <= {table_word[0][7:0], table_word[1][7:0]};
    z0_3 <= table_word[2][31:16];
    s3 <= table_word[2][15:0];
  end

  // Stage 1 rows. u is unsigned; bit 15 of v has weight -2^15, which swaps
  // the sign of its row. x takes c u - 2 s v, y takes s u + 2 c v.
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      x_rows[j] = product_row(c3, u3[j], j, 1'b0);
      y_rows[j] = product_row(s3, u3[j], j, 1'b0);
    end
    for (int j = 0; j < 15; j++) begin
      x_rows[16+j] = product_row(s3, v3[j], j + 1, 1'b1);
      y_rows[16+j] = product_row(c3, v3[j], j + 1, 1'b0);
    end
    x_rows[31] = product_row(s3, v3[15], 16, 1'b0);
    y_rows[31] = product_row(c3, v3[15], 16, 1'b1);
    x_rows[32] = {x0_3, 11'd0};
    y_rows[32] = {y0_3, 11'd0};
    x_rows[33] = X_CONSTANT;
    y_rows[33] = Y_CONSTANT;
  end

  scp_carry_save_tree #(
    .ROWS  (ROWS),
    .WIDTH (WIDTH)
  ) u_x_tree (
    .rows  (x_rows),
    .sum   (x_tree_sum),
    .carry (x_tree_carry)
  );

  scp_carry_save_tree #(
    .ROWS  (ROWS),
    .WIDTH (WIDTH)
  ) u_y_tree (
    .rows  (y_rows),
    .sum   (y_tree_sum),
    .carry (y_tree_carry)
  );

  always_ff @(posedge stage4_clk) begin
    segment4 <= segment3;
    z0_4 <= z0_3;
    x_sum4 <= x_tree_sum;
    x_carry4 <= x_tree_carry;
    y_sum4 <= y_tree_sum;
    y_carry4 <= y_tree_carry;
  end

  // stage 2: carry-propagate add, then module and region, x, y, z0
  assign x_total = x_sum4 + x_carry4;
  assign y_total = y_sum4 + y_carry4;

  always_ff @(posedge stage5_clk) begin
    result_data <= {segment4, x_total[34:15], y_total[34:15], z0_4};
  end

endmodule
