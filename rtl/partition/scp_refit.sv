// Refit of a pair into a space point, five stages from the pair queue's head
// to the result register. Stages 1 to 3 divide for both centroids, m = 32 *
// first + q. We split m into 32 * (first + q[9:5]) + q[4:0], so the product
// for v is formed in stage 4 as four smaller products, added and clamped in
// stage 5. Each stage's clock gate opens on the previous stage's valid flop.
module scp_refit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        fit_valid,
  input  logic [10:0] fit_a_first,
  input  logic [10:0] fit_a_q,
  input  logic [13:0] fit_a_s,
  input  logic [10:0] fit_b_first,
  input  logic [10:0] fit_b_q,
  input  logic [13:0] fit_b_s,
  input  logic [5:0]  fit_region,
  input  logic [15:0] stereo_gain,

  output logic        point_valid,
  output logic [5:0]  point_region,
  output logic [15:0] point_u,
  output logic [15:0] point_v,
  output logic [7:0]  point_charge
);

  // Stage valids and clock gates
  logic [5:1] valid;
  logic [5:1] stage_clock;
  logic [5:1] stage_enable;

  assign stage_enable = {valid[4:1], fit_valid};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= stage_enable;
    end
  end

  for (genvar k = 1; k <= 5; k++) begin : g_stage_gate
    scp_clock_gate u_gate (
      .clk     (clk),
      .rst_n   (1'b1),
      .enable  (stage_enable[k]),
      .scan_en (scan_en),
      .gclk    (stage_clock[k])
    );
  end

  assign point_valid = valid[5];

  // Centroid dividers, stages 1 to 3
  logic [4:0] quotient_high_a;
  logic [4:0] quotient_low_a;
  logic [4:0] quotient_high_b;
  logic [4:0] quotient_low_b;

  scp_divider u_divider_a (
    .stage1_clk    (stage_clock[1]),
    .stage2_clk    (stage_clock[2]),
    .stage3_clk    (stage_clock[3]),
    .dividend      (fit_a_s),
    .divisor       (fit_a_q),
    .quotient_high (quotient_high_a),
    .quotient_low  (quotient_low_a)
  );

  scp_divider u_divider_b (
    .stage1_clk    (stage_clock[1]),
    .stage2_clk    (stage_clock[2]),
    .stage3_clk    (stage_clock[3]),
    .dividend      (fit_b_s),
    .divisor       (fit_b_q),
    .quotient_high (quotient_high_b),
    .quotient_low  (quotient_low_b)
  );

  // Stage 1, charge
  logic [8:0] charge_eighth;
  logic [7:0] charge;

  assign charge_eighth = 9'(({1'b0, fit_a_q} + {1'b0, fit_b_q}) >> 3);
  assign charge = charge_eighth[8] ? 8'd255 : charge_eighth[7:0];

  logic [10:0] first_a1;
  logic [10:0] first_b1;
  logic [5:0]  region1;
  logic [7:0]  charge1;

  always_ff @(posedge stage_clock[1]) begin
    first_a1 <= fit_a_first;
    first_b1 <= fit_b_first;
    region1 <= fit_region;
    charge1 <= charge;
  end

  // Stage 2
  logic [10:0] first_a2;
  logic [10:0] first_b2;
  logic [5:0]  region2;
  logic [7:0]  charge2;

  always_ff @(posedge stage_clock[2]) begin
    first_a2 <= first_a1;
    first_b2 <= first_b1;
    region2 <= region1;
    charge2 <= charge1;
  end

  // Stage 3, coarse strip positions first + q[9:5]
  logic [10:0] coarse_a;
  logic [10:0] coarse_b;

  assign coarse_a = first_a2 + {6'b0, quotient_high_a};
  assign coarse_b = first_b2 + {6'b0, quotient_high_b};

  logic [11:0]        coarse_sum3;
  logic signed [11:0] coarse_difference3;
  logic [5:0]         region3;
  logic [7:0]         charge3;

  always_ff @(posedge stage_clock[3]) begin
    coarse_sum3 <= {1'b0, coarse_a} + {1'b0, coarse_b};
    coarse_difference3 <= {1'b0, coarse_a} - {1'b0, coarse_b};
    region3 <= region2;
    charge3 <= charge2;
  end

  // Stage 4, u and the partial products of (ma - mb) * G. The coarse part is
  // split by gain byte and the fine part by side, as one full product with
  // its carry adder does not fit the cycle.
  logic signed [8:0]  gain_low;
  logic signed [8:0]  gain_high;
  logic signed [19:0] coarse_low;
  logic signed [19:0] coarse_high;
  logic [20:0]        fine_a;
  logic [20:0]        fine_b;
  logic [16:0]        position_sum;

  assign gain_low = {1'b0, stereo_gain[7:0]};
  assign gain_high = {1'b0, stereo_gain[15:8]};
  assign coarse_low = coarse_difference3 * gain_low;
  assign coarse_high = coarse_difference3 * gain_high;
  assign fine_a = quotient_low_a * stereo_gain;
  assign fine_b = quotient_low_b * stereo_gain;
  assign position_sum = {coarse_sum3, 5'b0} + {12'b0, quotient_low_a} + {12'b0, quotient_low_b};

  logic signed [19:0] coarse_low4;
  logic signed [19:0] coarse_high4;
  logic [20:0]        fine_a4;
  logic [20:0]        fine_b4;
  logic [15:0]        u4;
  logic [5:0]         region4;
  logic [7:0]         charge4;

  always_ff @(posedge stage_clock[4]) begin
    coarse_low4 <= coarse_low;
    coarse_high4 <= coarse_high;
    fine_a4 <= fine_a;
    fine_b4 <= fine_b;
    u4 <= 16'(position_sum >> 1);
    region4 <= region3;
    charge4 <= charge3;
  end

  // Stage 5, v = floor((32 * (256 * high + low) + fine_a - fine_b + 256) / 512),
  // clamped
  logic signed [33:0] rounded;
  logic signed [24:0] v_wide;
  logic               above;
  logic               below;
  logic [15:0]        v;

  assign rounded = {coarse_high4[19], coarse_high4, 13'b0}
                 + {{9{coarse_low4[19]}}, coarse_low4, 5'b0}
                 + {13'b0, fine_a4}
                 - {13'b0, fine_b4}
                 + 34'sd256;
  assign v_wide = 25'(rounded >>> 9);
  assign above = !v_wide[24] & (|v_wide[23:15]);
  assign below = v_wide[24] & !(&v_wide[23:15]);
  assign v = above ? 16'h7fff : (below ? 16'h8000 : v_wide[15:0]);

  always_ff @(posedge stage_clock[5]) begin
    point_region <= region4;
    point_u <= u4;
    point_v <= v;
    point_charge <= charge4;
  end

endmodule
