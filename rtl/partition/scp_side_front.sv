// Side front end: cluster assembler and splitter
module scp_side_front (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [15:0] hit_data,
  input  logic        hit_valid,
  input  logic        hit_last,
  input  logic [1:0]  hit_event,
  input  logic [3:0]  angle_w,
  input  logic [1:0]  angle_t,
  input  logic [3:0]  charge_k,
  output logic [5:0]  angle_region,
  output logic        out_valid,
  output logic [5:0]  out_valid_copy,
  output logic        out_end,
  output logic [1:0]  out_tag,
  output logic [9:0]  out_first,
  output logic [4:0]  out_width,
  output logic [10:0] out_q,
  output logic [13:0] out_s,
  output logic [14:0] out_spread,
  output logic        next_load,
  output logic        next_valid,
  output logic        next_end,
  output logic [1:0]  next_tag,
  output logic [9:0]  next_first,
  output logic [4:0]  next_width,
  output logic [10:0] next_q,
  output logic [13:0] next_s
);

  logic        record_write;
  logic        record_held;
  logic        record_whole;
  logic        release_held;
  logic        record_valid;
  logic        record_end;
  logic [1:0]  record_tag;
  logic [9:0]  record_first;
  logic [4:0]  record_width;
  logic [10:0] record_q;
  logic [13:0] record_s;

  scp_cluster_assembler u_assembler (
    .clk          (clk),
    .rst_n        (rst_n),
    .hit_data     (hit_data),
    .hit_valid    (hit_valid),
    .hit_last     (hit_last),
    .hit_event    (hit_event),
    .angle_w      (angle_w),
    .angle_t      (angle_t),
    .angle_region (angle_region),
    .record_write (record_write),
    .record_held  (record_held),
    .record_whole (record_whole),
    .release_held (release_held),
    .record_valid (record_valid),
    .record_end   (record_end),
    .record_tag   (record_tag),
    .record_first (record_first),
    .record_width (record_width),
    .record_q     (record_q),
    .record_s     (record_s)
  );

  scp_splitter u_splitter (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .record_write (record_write),
    .record_held  (record_held),
    .record_whole (record_whole),
    .release_held (release_held),
    .record_valid (record_valid),
    .record_end   (record_end),
    .record_tag   (record_tag),
    .record_first (record_first),
    .record_width (record_width),
    .record_q     (record_q),
    .record_s     (record_s),
    .charge_k     (charge_k),
    .next_load    (next_load),
    .next_valid   (next_valid),
    .next_end     (next_end),
    .next_tag     (next_tag),
    .next_first   (next_first),
    .next_width   (next_width),
    .next_q       (next_q),
    .next_s       (next_s),
    .out_valid    (out_valid),
    .out_valid_copy (out_valid_copy),
    .out_end      (out_end),
    .out_tag      (out_tag),
    .out_first    (out_first),
    .out_width    (out_width),
    .out_q        (out_q),
    .out_s        (out_s),
    .out_spread   (out_spread)
  );

endmodule
