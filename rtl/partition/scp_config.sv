// Configuration registers and the 64-region angle table. A write is sampled
// at the pins and lands one edge later, through one clock gate opened by the
// sampled write enable. Out-of-range widths and tolerances are clamped when
// stored, and the table has two combinational read ports, one per side.
module scp_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cfg_we,
  input  logic [6:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,
  input  logic [5:0]  region_a,
  input  logic [5:0]  region_b,
  output logic [3:0]  angle_w_a,
  output logic [1:0]  angle_t_a,
  output logic [3:0]  angle_w_b,
  output logic [1:0]  angle_t_b,
  output logic [3:0]  charge_k,
  output logic [5:0]  overlap_d,
  output logic [15:0] stereo_gain
);

  logic        write_enable;
  logic [6:0]  write_addr;
  logic [15:0] write_data;
  logic        table_clock;
  logic [3:0]  width_value;
  logic [1:0]  tolerance_value;

  logic [3:0]  angle_w [64];
  logic [1:0]  angle_t [64];

  // pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= cfg_we;
    end
  end

  always_ff @(posedge clk) begin
    write_addr <= cfg_addr;
    write_data <= cfg_wdata;
  end

  scp_clock_gate u_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (write_enable),
    .scan_en (scan_en),
    .gclk    (table_clock)
  );

  // clamped angle fields
  assign width_value = (write_data[3:0] == 4'd0) ? 4'd1 : write_data[3:0];
  assign tolerance_value = (write_data[5:4] == 2'd3) ? 2'd2 : write_data[5:4];

  // angle table
  always_ff @(posedge table_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int r = 0; r < 64; r++) begin
        angle_w[r] <= 4'd3;
        angle_t[r] <= 2'd1;
      end
    end else begin
      for (int r = 0; r < 64; r++) begin
        if (write_addr == 7'(r)) begin
          angle_w[r] <= width_value;
          angle_t[r] <= tolerance_value;
        end
      end
    end
  end

  // scalar registers
  always_ff @(posedge table_clock or negedge rst_n) begin
    if (!rst_n) begin
      charge_k <= 4'd4;
      overlap_d <= 6'd8;
      stereo_gain <= 16'h1900;
    end else begin
      if (write_addr == 7'd64) begin
        charge_k <= write_data[3:0];
      end
      if (write_addr == 7'd65) begin
        overlap_d <= write_data[5:0];
      end
      if (write_addr == 7'd66) begin
        stereo_gain <= write_data;
      end
    end
  end

  // read ports
  assign angle_w_a = angle_w[region_a];
  assign angle_t_a = angle_t[region_a];
  assign angle_w_b = angle_w[region_b];
  assign angle_t_b = angle_t[region_b];

endmodule
