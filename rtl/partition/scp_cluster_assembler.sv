// Cluster assembler for one side. A hit passes the input register and then
// extends the open cluster or opens a new one, and a cluster closes when the
// next sample does not extend it. We keep the sums of the whole cluster and of
// its current piece of W strips, and pieces finished before the cluster is
// known to be split are written held, for the splitter to drop or release.
module scp_cluster_assembler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] hit_data,
  input  logic        hit_valid,
  input  logic        hit_last,
  input  logic [1:0]  hit_event,
  input  logic [3:0]  angle_w,
  input  logic [1:0]  angle_t,
  output logic [5:0]  angle_region,
  output logic        record_write,
  output logic        record_held,
  output logic        record_whole,
  output logic        release_held,
  output logic        record_valid,
  output logic        record_end,
  output logic [1:0]  record_tag,
  output logic [9:0]  record_first,
  output logic [4:0]  record_width,
  output logic [10:0] record_q,
  output logic [13:0] record_s
);

  logic        in_valid;
  logic        in_last;
  logic [1:0]  in_event;
  logic [9:0]  in_strip;
  logic [5:0]  in_charge;
  logic        synced;

  logic        acc_hit;
  logic        acc_end;
  logic        acc_split;
  logic [1:0]  acc_tag;
  logic [3:0]  acc_w;
  logic [1:0]  acc_t;
  logic [4:0]  acc_count;
  logic [3:0]  acc_piece;
  logic [10:0] acc_next;
  logic [9:0]  acc_first;
  logic [10:0] piece_q;
  logic [13:0] piece_s;
  logic [10:0] whole_q;
  logic [13:0] whole_s;

  logic        hit_taken;
  logic        extend;
  logic        piece_full;
  logic        piece_continue;
  logic        piece_out;
  logic        close;
  logic        reach_split;
  logic        split_known;
  logic        use_whole;
  logic [4:0]  split_limit;
  logic [13:0] piece_term [4];
  logic [13:0] whole_term [5];

  // input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_last <= 1'b0;
    end else begin
      in_valid <= hit_valid;
      in_last <= hit_last;
    end
  end

  always_ff @(posedge clk) begin
    in_event <= hit_event;
    in_strip <= hit_data[15:6];
    in_charge <= hit_data[5:0];
  end

  assign angle_region = in_strip[9:4];

  // Hits are dropped after reset until the first last, valid or not. That
  // last still makes an end-only record, so the window learns the done tag.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      synced <= 1'b0;
    end else if (in_last) begin
      synced <= 1'b1;
    end
  end

  // extend or close
  assign hit_taken = in_valid & synced;
  assign extend = acc_hit & !acc_end & hit_taken & ({1'b0, in_strip} == acc_next) & (in_event == acc_tag);
  assign close = (acc_hit | acc_end) & !extend;

  assign piece_full = acc_piece == acc_w;
  assign piece_continue = extend & !piece_full;
  assign piece_out = extend & piece_full;

  // The cluster is known to be split in the cycle when strip W + T (from 0)
  // extends it, so pieces written from that edge on are not held.
  assign split_limit = {1'b0, acc_w} + {3'b000, acc_t};
  assign reach_split = acc_count == split_limit;
  assign split_known = acc_split | (extend & reach_split);

  // record to the splitter
  assign record_write = close | piece_out;
  assign record_held = piece_out & !split_known;
  assign record_whole = close & !acc_split;
  assign release_held = split_known;

  assign use_whole = !acc_split & !piece_out;
  assign record_valid = acc_hit;
  assign record_end = acc_end;
  assign record_tag = acc_tag;
  assign record_first = acc_first;
  assign record_width = use_whole ? acc_count : {1'b0, acc_piece};
  assign record_q = use_whole ? whole_q : piece_q;
  assign record_s = use_whole ? whole_s : piece_s;

  // open cluster state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_hit <= 1'b0;
      acc_end <= 1'b0;
      acc_split <= 1'b0;
    end else begin
      acc_hit <= hit_taken;
      acc_end <= in_last;
      acc_split <= extend & (acc_split | reach_split);
    end
  end

  // Weighted terms index * q, one per index bit, so that each running sum
  // is a single carry-save addition.
  for (genvar b = 0; b < 4; b++) begin : g_piece_term
    assign piece_term[b] = ({8'd0, in_charge} << b) & {14{acc_piece[b]}};
  end

  for (genvar b = 0; b < 5; b++) begin : g_whole_term
    assign whole_term[b] = ({8'd0, in_charge} << b) & {14{acc_count[b]}};
  end

  always_ff @(posedge clk) begin
    acc_tag <= in_event;
    acc_next <= {1'b0, in_strip} + 11'd1;

    if (!extend) begin
      acc_w <= angle_w;
      acc_t <= angle_t;
    end

    if (extend) begin
      acc_count <= acc_count + 5'd1;
      whole_q <= whole_q + {5'b00000, in_charge};
      whole_s <= whole_s + whole_term[0] + whole_term[1] + whole_term[2] + whole_term[3] + whole_term[4];
    end else begin
      acc_count <= 5'd1;
      whole_q <= {5'b00000, in_charge};
      whole_s <= 14'd0;
    end

    if (piece_continue) begin
      acc_piece <= acc_piece + 4'd1;
      piece_q <= piece_q + {5'b00000, in_charge};
      piece_s <= piece_s + piece_term[0] + piece_term[1] + piece_term[2] + piece_term[3];
    end else begin
      acc_piece <= 4'd1;
      acc_first <= in_strip;
      piece_q <= {5'b00000, in_charge};
      piece_s <= 14'd0;
    end
  end

endmodule
