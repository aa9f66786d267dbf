// Event counter kept in Gray code, so that a reader in another clock domain
// sees at most one bit change for each step.
module scp_gray_counter #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             increment,
  output logic [WIDTH-1:0] count_gray
);

  logic             counter_clk;
  logic [WIDTH-1:0] count_binary;
  logic [WIDTH-1:0] next_binary;

  scp_clock_gate u_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (increment),
    .scan_en (scan_en),
    .gclk    (counter_clk)
  );

  // Gray to binary, step, back to Gray
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      count_binary[i] = ^(count_gray >> i);
    end
  end

  assign next_binary = count_binary + 1'b1;

  always_ff @(posedge counter_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_gray <= '0;
    end else begin
      count_gray <= next_binary ^ (next_binary >> 1);
    end
  end

endmodule
