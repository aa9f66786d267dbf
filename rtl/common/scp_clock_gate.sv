// Integrated clock gate, kit cell sdlclkp. The enable must be settled a
// cycle ahead; scan_en forces the clock on during shift.
module scp_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  sky130_fd_sc_hd__sdlclkp_2 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (scan_en),
    .GCLK (gclk)
  );

endmodule
