// Splitter queue and output register for one side. Records from the assembler
// wait in a 4-entry queue and leave one a cycle, oldest first, into the output
// register, which also forms the charge spread kQ. Held records (pieces of a
// cluster not yet known to be split) sit at the tail and block the head until
// they are released, or are dropped when the cluster closes unsplit and its
// whole record is written over the first of them.
module scp_splitter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        record_write,
  input  logic        record_held,
  input  logic        record_whole,
  input  logic        release_held,
  input  logic        record_valid,
  input  logic        record_end,
  input  logic [1:0]  record_tag,
  input  logic [9:0]  record_first,
  input  logic [4:0]  record_width,
  input  logic [10:0] record_q,
  input  logic [13:0] record_s,
  input  logic [3:0]  charge_k,
  output logic        next_load,
  output logic        next_valid,
  output logic        next_end,
  output logic [1:0]  next_tag,
  output logic [9:0]  next_first,
  output logic [4:0]  next_width,
  output logic [10:0] next_q,
  output logic [13:0] next_s,
  output logic        out_valid,
  output logic [5:0]  out_valid_copy,
  output logic        out_end,
  output logic [1:0]  out_tag,
  output logic [9:0]  out_first,
  output logic [4:0]  out_width,
  output logic [10:0] out_q,
  output logic [13:0] out_s,
  output logic [14:0] out_spread
);

  logic [3:0]  head;
  logic [1:0]  tail;
  logic [2:0]  count;
  logic [1:0]  held;

  logic        rewind;
  logic [1:0]  write_index;
  logic [2:0]  count_next;
  logic [3:0]  head_enable;
  logic [3:0]  body_enable;
  logic [3:0]  head_clock;
  logic [3:0]  body_clock;

  logic [1:0]  entry_tag [4];
  logic [9:0]  entry_first [4];
  logic        entry_valid [4];
  logic        entry_end [4];
  logic [4:0]  entry_width [4];
  logic [10:0] entry_q [4];
  logic [13:0] entry_s [4];

  logic [14:0] charge_term [4];
  logic [14:0] next_spread;

  // queue control
  assign next_load = count != {1'b0, held};
  assign rewind = record_whole & (held != 2'd0);
  assign write_index = rewind ? tail - held : tail;

  always_comb begin
    count_next = count;
    if (next_load) begin
      count_next = count_next - 3'd1;
    end
    if (rewind) begin
      count_next = count_next - {1'b0, held};
    end
    if (record_write) begin
      count_next = count_next + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= 4'b0001;
      tail <= 2'd0;
      count <= 3'd0;
      held <= 2'd0;
    end else begin
      count <= count_next;
      if (next_load) begin
        head <= {head[2:0], head[3]};
      end
      if (record_write) begin
        tail <= write_index + 2'd1;
      end
      if (release_held | record_whole) begin
        held <= 2'd0;
      end else if (record_held) begin
        held <= held + 2'd1;
      end
    end
  end

  // Entries are clock gated. The first strip and tag have their own gate,
  // so a whole record written over a held piece keeps the piece's first strip.
  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic [1:0]  tag_value;
    logic [9:0]  first_value;
    logic        valid_value;
    logic        end_value;
    logic [4:0]  width_value;
    logic [10:0] q_value;
    logic [13:0] s_value;

    assign head_enable[i] = record_write & !rewind & (tail == i);
    assign body_enable[i] = record_write & (write_index == i);

    scp_clock_gate u_head_gate (
      .clk     (clk),
      .rst_n   (1'b1),
      .enable  (head_enable[i]),
      .scan_en (scan_en),
      .gclk    (head_clock[i])
    );

    scp_clock_gate u_body_gate (
      .clk     (clk),
      .rst_n   (1'b1),
      .enable  (body_enable[i]),
      .scan_en (scan_en),
      .gclk    (body_clock[i])
    );

    always_ff @(posedge head_clock[i]) begin
      tag_value <= record_tag;
      first_value <= record_first;
    end

    always_ff @(posedge body_clock[i]) begin
      valid_value <= record_valid;
      end_value <= record_end;
      width_value <= record_width;
      q_value <= record_q;
      s_value <= record_s;
    end

    assign entry_tag[i] = tag_value;
    assign entry_first[i] = first_value;
    assign entry_valid[i] = valid_value;
    assign entry_end[i] = end_value;
    assign entry_width[i] = width_value;
    assign entry_q[i] = q_value;
    assign entry_s[i] = s_value;
  end

  // Queue head. The head pointer is one-hot, so the read is one AND-OR level
  // ahead of the charge-spread sum, which is the longest path of the side.
  always_comb begin
    next_valid = 1'b0;
    next_end = 1'b0;
    next_tag = 2'd0;
    next_first = 10'd0;
    next_width = 5'd0;
    next_q = 11'd0;
    next_s = 14'd0;
    for (int i = 0; i < 4; i++) begin
      next_valid = next_valid | (head[i] & entry_valid[i]);
      next_end = next_end | (head[i] & entry_end[i]);
      next_tag = next_tag | ({2{head[i]}} & entry_tag[i]);
      next_first = next_first | ({10{head[i]}} & entry_first[i]);
      next_width = next_width | ({5{head[i]}} & entry_width[i]);
      next_q = next_q | ({11{head[i]}} & entry_q[i]);
      next_s = next_s | ({14{head[i]}} & entry_s[i]);
    end
  end

  // Charge spread kQ for the window's charge-fraction test, written as one
  // sum of shifted terms so that synthesis builds a carry-save tree rather
  // than an array multiplier.
  for (genvar b = 0; b < 4; b++) begin : g_term
    assign charge_term[b] = ({4'd0, next_q} << b) & {15{charge_k[b]}};
  end

  assign next_spread = charge_term[0] + charge_term[1] + charge_term[2] + charge_term[3];

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_end <= 1'b0;
    end else begin
      out_valid <= next_load & next_valid;
      out_end <= next_load & next_end;
    end
  end

  // Copies of out_valid for the pairing window's newcomer muxes, about a
  // hundred selects a side. Each copy drives one field group, which takes a
  // buffer tree off the window's longest path. The copies are kept apart so
  // that synthesis does not merge them.
  for (genvar c = 0; c < 6; c++) begin : g_valid_copy
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        out_valid_copy[c] <= 1'b0;
      end else begin
        out_valid_copy[c] <= next_load & next_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    out_tag <= next_tag;
    out_first <= next_first;
    out_width <= next_width;
    out_q <= next_q;
    out_s <= next_s;
    out_spread <= next_spread;
  end

endmodule
