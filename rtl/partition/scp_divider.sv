// Short divider for the centroid, quotient = floor(32 * dividend / divisor)
// in ten bits, zero for a zero divisor. It runs radix 4 over three stages
// (one, two and two steps), each step comparing against 1, 2 and 3 times the
// divisor at once. The upper five quotient bits leave after stage 2.
module scp_divider (
  input  logic        stage1_clk,
  input  logic        stage2_clk,
  input  logic        stage3_clk,
  input  logic [13:0] dividend,
  input  logic [10:0] divisor,
  output logic [4:0]  quotient_high,
  output logic [4:0]  quotient_low
);

  // One radix-4 step, returning {digit, remainder}
  function automatic logic [12:0] divide_step(
    input logic [12:0] shifted,
    input logic [10:0] single,
    input logic [12:0] triple
  );
    logic signed [13:0] minus_one;
    logic signed [13:0] minus_two;
    logic signed [13:0] minus_three;

    minus_one = {1'b0, shifted} - {3'b0, single};
    minus_two = {1'b0, shifted} - {2'b0, single, 1'b0};
    minus_three = {1'b0, shifted} - {1'b0, triple};

    if (minus_three >= 0) begin
      divide_step = {2'd3, 11'(minus_three)};
    end else if (minus_two >= 0) begin
      divide_step = {2'd2, 11'(minus_two)};
    end else if (minus_one >= 0) begin
      divide_step = {2'd1, 11'(minus_one)};
    end else begin
      divide_step = {2'd0, shifted[10:0]};
    end
  endfunction

  // Stage 1. The dividend is 32 * S, and S < 32 * Q always holds for a
  // sub-cluster, so the top remainder S[13:5] is already below the divisor.
  logic [12:0] triple;
  logic [12:0] step1;

  assign triple = {2'b0, divisor} + {1'b0, divisor, 1'b0};
  assign step1 = divide_step({2'b0, dividend[13:3]}, divisor, triple);

  logic [10:0] remainder1;
  logic [1:0]  digits1;
  logic [2:0]  tail1;
  logic [10:0] single1;
  logic [12:0] triple1;

  always_ff @(posedge stage1_clk) begin
    digits1 <= step1[12:11];
    remainder1 <= step1[10:0];
    tail1 <= dividend[2:0];
    single1 <= divisor;
    triple1 <= triple;
  end

  // Stage 2
  logic [12:0] step2;
  logic [12:0] step3;

  assign step2 = divide_step({remainder1, tail1[2:1]}, single1, triple1);
  assign step3 = divide_step({step2[10:0], tail1[0], 1'b0}, single1, triple1);

  logic [10:0] remainder2;
  logic [5:0]  digits2;
  logic [10:0] single2;
  logic [12:0] triple2;
  logic        zero2;

  always_ff @(posedge stage2_clk) begin
    digits2 <= {digits1, step2[12:11], step3[12:11]};
    remainder2 <= step3[10:0];
    single2 <= single1;
    triple2 <= triple1;
  end

  assign zero2 = (single2 == 11'd0);
  assign quotient_high = zero2 ? 5'd0 : digits2[5:1];

  // Stage 3
  logic [12:0] step4;
  // verilator lint_off UNUSEDSIGNAL
  // The last remainder is not needed
  logic [12:0] step5;
  // verilator lint_on UNUSEDSIGNAL

  assign step4 = divide_step({remainder2, 2'b00}, single2, triple2);
  assign step5 = divide_step({step4[10:0], 2'b00}, single2, triple2);

  always_ff @(posedge stage3_clk) begin
    quotient_low <= zero2 ? 5'd0 : {digits2[0], step4[12:11], step5[12:11]};
  end

endmodule
