// Partition for one stereo strip module: both side front ends, the link to
// the neighbors, the pairing window, refit and queues, and the event pulses.
module scp_partition #(
  parameter int PAIR_DEPTH = 6
) (
  input  logic        clk_core,
  input  logic        rst_n,

  input  logic [15:0] hit_a_data,
  input  logic        hit_a_valid,
  input  logic        hit_a_last,
  input  logic [1:0]  hit_a_event,
  input  logic [15:0] hit_b_data,
  input  logic        hit_b_valid,
  input  logic        hit_b_last,
  input  logic [1:0]  hit_b_event,

  output logic [47:0] sp_data,
  output logic        sp_valid,
  input  logic        sp_ready,

  output logic [31:0] lnk_out_data,
  output logic        lnk_out_valid,
  input  logic        lnk_out_ready,
  input  logic [31:0] lnk_in_data,
  input  logic        lnk_in_valid,
  output logic        lnk_in_ready,

  input  logic        cfg_we,
  input  logic [6:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,
  input  logic [1:0]  module_id,

  output logic        evt_point,
  output logic        evt_unpaired,
  output logic        evt_evicted,
  output logic        evt_pair_drop,
  output logic        evt_point_drop,
  output logic        evt_copy_drop,
  output logic        evt_gap_error,

  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  // The flow stitches the scan chains and drives the flops' test inputs
  input  logic        test_mode,
  input  logic [1:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]  scan_out
);

  assign scan_out = 2'b00;

  // Configuration
  logic [5:0]  region_a;
  logic [5:0]  region_b;
  logic [3:0]  angle_w_a;
  logic [1:0]  angle_t_a;
  logic [3:0]  angle_w_b;
  logic [1:0]  angle_t_b;
  logic [3:0]  charge_k;
  logic [5:0]  overlap_d;
  logic [15:0] stereo_gain;
  logic [1:0]  module_register;

  scp_config u_config (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .region_a    (region_a),
    .region_b    (region_b),
    .angle_w_a   (angle_w_a),
    .angle_t_a   (angle_t_a),
    .angle_w_b   (angle_w_b),
    .angle_t_b   (angle_t_b),
    .charge_k    (charge_k),
    .overlap_d   (overlap_d),
    .stereo_gain (stereo_gain)
  );

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      module_register <= 2'd0;
    end else begin
      module_register <= module_id;
    end
  end

  // Side front ends
  logic        a_valid;
  logic [5:0]  a_valid_copy;
  logic        a_end;
  logic [1:0]  a_tag;
  logic [9:0]  a_first;
  logic [4:0]  a_width;
  logic [10:0] a_q;
  logic [13:0] a_s;
  logic [14:0] a_spread;
  // verilator lint_off UNUSEDSIGNAL
  // The link transmitter takes the end flag from the output register
  logic        a_next_end;
  logic        b_next_end;
  // verilator lint_on UNUSEDSIGNAL
  logic        a_next_load;
  logic        a_next_valid;
  logic [1:0]  a_next_tag;
  logic [9:0]  a_next_first;
  logic [4:0]  a_next_width;
  logic [10:0] a_next_q;
  logic [13:0] a_next_s;

  logic        b_valid;
  logic [5:0]  b_valid_copy;
  logic        b_end;
  logic [1:0]  b_tag;
  logic [9:0]  b_first;
  logic [4:0]  b_width;
  logic [10:0] b_q;
  logic [13:0] b_s;
  logic [14:0] b_spread;
  logic        b_next_load;
  logic        b_next_valid;
  logic [1:0]  b_next_tag;
  logic [9:0]  b_next_first;
  logic [4:0]  b_next_width;
  logic [10:0] b_next_q;
  logic [13:0] b_next_s;

  scp_side_front u_front_a (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .hit_data     (hit_a_data),
    .hit_valid    (hit_a_valid),
    .hit_last     (hit_a_last),
    .hit_event    (hit_a_event),
    .angle_w      (angle_w_a),
    .angle_t      (angle_t_a),
    .charge_k     (charge_k),
    .angle_region (region_a),
    .out_valid    (a_valid),
    .out_valid_copy (a_valid_copy),
    .out_end      (a_end),
    .out_tag      (a_tag),
    .out_first    (a_first),
    .out_width    (a_width),
    .out_q        (a_q),
    .out_s        (a_s),
    .out_spread   (a_spread),
    .next_load    (a_next_load),
    .next_valid   (a_next_valid),
    .next_end     (a_next_end),
    .next_tag     (a_next_tag),
    .next_first   (a_next_first),
    .next_width   (a_next_width),
    .next_q       (a_next_q),
    .next_s       (a_next_s)
  );

  scp_side_front u_front_b (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .hit_data     (hit_b_data),
    .hit_valid    (hit_b_valid),
    .hit_last     (hit_b_last),
    .hit_event    (hit_b_event),
    .angle_w      (angle_w_b),
    .angle_t      (angle_t_b),
    .charge_k     (charge_k),
    .angle_region (region_b),
    .out_valid    (b_valid),
    .out_valid_copy (b_valid_copy),
    .out_end      (b_end),
    .out_tag      (b_tag),
    .out_first    (b_first),
    .out_width    (b_width),
    .out_q        (b_q),
    .out_s        (b_s),
    .out_spread   (b_spread),
    .next_load    (b_next_load),
    .next_valid   (b_next_valid),
    .next_end     (b_next_end),
    .next_tag     (b_next_tag),
    .next_first   (b_next_first),
    .next_width   (b_next_width),
    .next_q       (b_next_q),
    .next_s       (b_next_s)
  );

  // Link to the neighbors
  logic [1:0]  copy_drops;
  logic        copy_valid;
  logic        copy_side;
  logic [7:0]  copy_number;
  logic [10:0] copy_first;
  logic [10:0] copy_last;
  logic [10:0] copy_q;
  logic [13:0] copy_s;
  logic [14:0] copy_spread;
  logic        nbr_end_valid;
  logic        nbr_end_side;
  logic [1:0]  nbr_end_tag;
  logic [7:0]  nbr_end_number;
  logic        reference_known;
  logic [1:0]  reference_tag;

  scp_link_tx u_link_tx (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .next_load_a   (a_next_load),
    .next_valid_a  (a_next_valid),
    .next_tag_a    (a_next_tag),
    .next_first_a  (a_next_first),
    .next_width_a  (a_next_width),
    .next_q_a      (a_next_q),
    .next_s_a      (a_next_s),
    .out_end_a     (a_end),
    .out_tag_a     (a_tag),
    .next_load_b   (b_next_load),
    .next_valid_b  (b_next_valid),
    .next_tag_b    (b_next_tag),
    .next_first_b  (b_next_first),
    .next_width_b  (b_next_width),
    .next_q_b      (b_next_q),
    .next_s_b      (b_next_s),
    .out_end_b     (b_end),
    .out_tag_b     (b_tag),
    .lnk_out_ready (lnk_out_ready),
    .lnk_out_data  (lnk_out_data),
    .lnk_out_valid (lnk_out_valid),
    .copy_drops    (copy_drops)
  );

  scp_link_rx u_link_rx (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .lnk_in_data   (lnk_in_data),
    .lnk_in_valid  (lnk_in_valid),
    .charge_k      (charge_k),
    .local_busy_a  (a_valid),
    .local_busy_b  (b_valid),
    .reference_known (reference_known),
    .reference_tag (reference_tag),
    .lnk_in_ready  (lnk_in_ready),
    .copy_valid    (copy_valid),
    .copy_side     (copy_side),
    .copy_number   (copy_number),
    .copy_first    (copy_first),
    .copy_last     (copy_last),
    .copy_q        (copy_q),
    .copy_s        (copy_s),
    .copy_spread   (copy_spread),
    .nbr_end_valid (nbr_end_valid),
    .nbr_end_side  (nbr_end_side),
    .nbr_end_tag   (nbr_end_tag),
    .nbr_end_number (nbr_end_number)
  );

  // Pairing window
  logic        pair0_valid;
  logic [10:0] pair0_a_first;
  logic [10:0] pair0_a_q;
  logic [13:0] pair0_a_s;
  logic [10:0] pair0_b_first;
  logic [10:0] pair0_b_q;
  logic [13:0] pair0_b_s;
  logic [5:0]  pair0_region;
  logic        pair1_valid;
  logic [10:0] pair1_a_first;
  logic [10:0] pair1_a_q;
  logic [13:0] pair1_a_s;
  logic [10:0] pair1_b_first;
  logic [10:0] pair1_b_q;
  logic [13:0] pair1_b_s;
  logic [5:0]  pair1_region;
  logic [1:0]  evicted_count;
  logic [5:0]  unpaired_count;
  logic [1:0]  foreign_drop_count;
  logic [2:0]  gap_error_count;

  scp_pair_window #(
    .PAIR_DEPTH (PAIR_DEPTH)
  ) u_window (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .a_valid            (a_valid),
    .a_valid_copy       (a_valid_copy),
    .a_end              (a_end),
    .a_tag              (a_tag),
    .a_first            (a_first),
    .a_width            (a_width),
    .a_q                (a_q),
    .a_s                (a_s),
    .a_spread           (a_spread),
    .b_valid            (b_valid),
    .b_valid_copy       (b_valid_copy),
    .b_end              (b_end),
    .b_tag              (b_tag),
    .b_first            (b_first),
    .b_width            (b_width),
    .b_q                (b_q),
    .b_s                (b_s),
    .b_spread           (b_spread),
    .copy_valid         (copy_valid),
    .copy_side          (copy_side),
    .copy_number        (copy_number),
    .copy_first         (copy_first),
    .copy_last          (copy_last),
    .copy_q             (copy_q),
    .copy_s             (copy_s),
    .copy_spread        (copy_spread),
    .nbr_end_valid      (nbr_end_valid),
    .nbr_end_side       (nbr_end_side),
    .nbr_end_tag        (nbr_end_tag),
    .nbr_end_number     (nbr_end_number),
    .overlap_d          (overlap_d),
    .reference_known    (reference_known),
    .reference_tag      (reference_tag),
    .pair0_valid        (pair0_valid),
    .pair0_a_first      (pair0_a_first),
    .pair0_a_q          (pair0_a_q),
    .pair0_a_s          (pair0_a_s),
    .pair0_b_first      (pair0_b_first),
    .pair0_b_q          (pair0_b_q),
    .pair0_b_s          (pair0_b_s),
    .pair0_region       (pair0_region),
    .pair1_valid        (pair1_valid),
    .pair1_a_first      (pair1_a_first),
    .pair1_a_q          (pair1_a_q),
    .pair1_a_s          (pair1_a_s),
    .pair1_b_first      (pair1_b_first),
    .pair1_b_q          (pair1_b_q),
    .pair1_b_s          (pair1_b_s),
    .pair1_region       (pair1_region),
    .evicted_count      (evicted_count),
    .unpaired_count     (unpaired_count),
    .foreign_drop_count (foreign_drop_count),
    .gap_error_count    (gap_error_count)
  );

  // Pair queue and refit
  logic        fit_valid;
  logic [10:0] fit_a_first;
  logic [10:0] fit_a_q;
  logic [13:0] fit_a_s;
  logic [10:0] fit_b_first;
  logic [10:0] fit_b_q;
  logic [13:0] fit_b_s;
  logic [5:0]  fit_region;
  logic        pair_drop;

  scp_pair_queue u_pair_queue (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .pair0_valid   (pair0_valid),
    .pair0_a_first (pair0_a_first),
    .pair0_a_q     (pair0_a_q),
    .pair0_a_s     (pair0_a_s),
    .pair0_b_first (pair0_b_first),
    .pair0_b_q     (pair0_b_q),
    .pair0_b_s     (pair0_b_s),
    .pair0_region  (pair0_region),
    .pair1_valid   (pair1_valid),
    .pair1_a_first (pair1_a_first),
    .pair1_a_q     (pair1_a_q),
    .pair1_a_s     (pair1_a_s),
    .pair1_b_first (pair1_b_first),
    .pair1_b_q     (pair1_b_q),
    .pair1_b_s     (pair1_b_s),
    .pair1_region  (pair1_region),
    .fit_valid     (fit_valid),
    .fit_a_first   (fit_a_first),
    .fit_a_q       (fit_a_q),
    .fit_a_s       (fit_a_s),
    .fit_b_first   (fit_b_first),
    .fit_b_q       (fit_b_q),
    .fit_b_s       (fit_b_s),
    .fit_region    (fit_region),
    .pair_drop     (pair_drop)
  );

  logic        point_valid;
  logic [5:0]  point_region;
  logic [15:0] point_u;
  logic [15:0] point_v;
  logic [7:0]  point_charge;

  scp_refit u_refit (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .fit_valid    (fit_valid),
    .fit_a_first  (fit_a_first),
    .fit_a_q      (fit_a_q),
    .fit_a_s      (fit_a_s),
    .fit_b_first  (fit_b_first),
    .fit_b_q      (fit_b_q),
    .fit_b_s      (fit_b_s),
    .fit_region   (fit_region),
    .stereo_gain  (stereo_gain),
    .point_valid  (point_valid),
    .point_region (point_region),
    .point_u      (point_u),
    .point_v      (point_v),
    .point_charge (point_charge)
  );

  // Output queue
  logic [45:0] sp_point;
  logic        point_written;
  logic        point_dropped;

  scp_output_queue u_output_queue (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .point_valid   (point_valid),
    .point_data    ({point_region, point_u, point_v, point_charge}),
    .sp_valid      (sp_valid),
    .sp_point      (sp_point),
    .sp_ready      (sp_ready),
    .point_written (point_written),
    .point_dropped (point_dropped)
  );

  assign sp_data = {module_register, sp_point};

  // Event pulses
  logic [1:0] copy_drop_count;

  assign copy_drop_count = copy_drops + foreign_drop_count;

  scp_event_pulse #(
    .WIDTH (1)
  ) u_pulse_point (
    .clk     (clk_core),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .count   (point_written),
    .pulse   (evt_point)
  );

  scp_event_pulse #(
    .WIDTH (6)
  ) u_pulse_unpaired (
    .clk     (clk_core),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .count   (unpaired_count),
    .pulse   (evt_unpaired)
  );

  scp_event_pulse #(
    .WIDTH (2)
  ) u_pulse_evicted (
    .clk     (clk_core),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .count   (evicted_count),
    .pulse   (evt_evicted)
  );

  scp_event_pulse #(
    .WIDTH (1)
  ) u_pulse_pair_drop (
    .clk     (clk_core),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .count   (pair_drop),
    .pulse   (evt_pair_drop)
  );

  scp_event_pulse #(
    .WIDTH (1)
  ) u_pulse_point_drop (
    .clk     (clk_core),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .count   (point_dropped),
    .pulse   (evt_point_drop)
  );

  scp_event_pulse #(
    .WIDTH (2)
  ) u_pulse_copy_drop (
    .clk     (clk_core),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .count   (copy_drop_count),
    .pulse   (evt_copy_drop)
  );

  scp_event_pulse #(
    .WIDTH (3)
  ) u_pulse_gap_error (
    .clk     (clk_core),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .count   (gap_error_count),
    .pulse   (evt_gap_error)
  );

endmodule
