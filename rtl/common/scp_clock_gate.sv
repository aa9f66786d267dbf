// Integrated clock gate, kit cell sdlclkp. The enable must be settled a
// cycle ahead; scan_en forces the clock on during shift. The clock also runs
// while rst_n is low, so that gated registers see their reset on a clock edge
// even where the reset was already low when simulation started.
module scp_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  logic gate;

  assign gate = enable | ~rst_n;

  sky130_fd_sc_hd__sdlclkp_2 u_cell (
    .CLK  (clk),
    .GATE (gate),
    .SCE  (scan_en),
    .GCLK (gclk)
  );

endmodule
