// Link receiver from the counter-clockwise neighbor. Records land in a 2-entry
// skid register and move one at a time into an assembly stage, which joins a
// copy's head and tail and forms its charge spread kQ with our own k. A complete
// copy leaves when its side has no local record in the output register, and an
// end-of-edge record leaves at the next edge. Records wait in the skid until the
// window has its reference stream, whose first tag turns the sender's counts
// into the window's event numbers.
module scp_link_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] lnk_in_data,
  input  logic        lnk_in_valid,
  input  logic [3:0]  charge_k,
  input  logic        local_busy_a,
  input  logic        local_busy_b,
  input  logic        reference_known,
  input  logic [1:0]  reference_tag,
  output logic        lnk_in_ready,
  output logic        copy_valid,
  output logic        copy_side,
  output logic [7:0]  copy_number,
  output logic [10:0] copy_first,
  output logic [10:0] copy_last,
  output logic [10:0] copy_q,
  output logic [13:0] copy_s,
  output logic [14:0] copy_spread,
  output logic        nbr_end_valid,
  output logic        nbr_end_side,
  output logic [1:0]  nbr_end_tag,
  output logic [7:0]  nbr_end_number
);

  localparam logic [1:0] KIND_HEAD = 2'b01;
  localparam logic [1:0] KIND_TAIL = 2'b10;
  localparam logic [1:0] KIND_END = 2'b11;

  logic [31:0] skid [2];
  logic        write_pointer;
  logic        read_pointer;
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic        skid_write;
  logic [31:0] oldest;
  logic [1:0]  oldest_kind;
  logic [7:0]  oldest_count;
  logic [1:0]  oldest_shift;

  logic        stage_head;
  logic        stage_full;
  logic        stage_end;
  logic        stage_side;
  logic [1:0]  stage_tag;
  logic [7:0]  stage_number;
  logic [2:0]  stage_first;
  logic [5:0]  stage_last;
  logic [10:0] stage_q;
  logic [13:0] stage_s;
  logic [14:0] stage_spread;

  logic        side_busy;
  logic        stage_leave;
  logic        stage_open;
  logic        move;
  logic        head_enable;
  logic        tail_enable;
  logic        head_clock;
  logic        tail_clock;
  logic [14:0] charge_term [4];

  // Skid register. Records of kind 00 are taken and thrown away.
  assign skid_write = lnk_in_valid & lnk_in_ready & (lnk_in_data[31:30] != 2'b00);
  assign oldest = skid[read_pointer];
  assign oldest_kind = oldest[31:30];
  assign skid_count_next = skid_count + {1'b0, skid_write} - {1'b0, move};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      skid_count <= 2'd0;
      lnk_in_ready <= 1'b0;
    end else begin
      if (skid_write) begin
        write_pointer <= !write_pointer;
      end
      if (move) begin
        read_pointer <= !read_pointer;
      end
      skid_count <= skid_count_next;
      lnk_in_ready <= skid_count_next != 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_write) begin
      skid[write_pointer] <= lnk_in_data;
    end
  end

  // stage flow
  assign side_busy = stage_side ? local_busy_b : local_busy_a;
  assign stage_leave = stage_end | (stage_full & !side_busy);
  assign stage_open = (!stage_head & !stage_end) | (stage_head & !stage_full) | stage_leave;
  assign move = (skid_count != 2'd0) & stage_open & reference_known;

  // A tail with no head waiting is dropped, and a head or end-of-edge record
  // replaces a head still waiting. Neither happens on a working link.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_head <= 1'b0;
      stage_full <= 1'b0;
      stage_end <= 1'b0;
    end else if (move) begin
      stage_head <= (oldest_kind == KIND_HEAD) | ((oldest_kind == KIND_TAIL) & stage_head & !stage_full);
      stage_full <= (oldest_kind == KIND_TAIL) & stage_head & !stage_full;
      stage_end <= oldest_kind == KIND_END;
    end else if (stage_leave) begin
      stage_head <= 1'b0;
      stage_full <= 1'b0;
      stage_end <= 1'b0;
    end
  end

  // stage data, clock gated by the kind of record moving in
  assign head_enable = move & oldest_kind[0];
  assign tail_enable = move & (oldest_kind == KIND_TAIL);

  scp_clock_gate u_head_gate (
    .clk     (clk),
    .rst_n   (1'b1),
    .enable  (head_enable),
    .scan_en (scan_en),
    .gclk    (head_clock)
  );

  scp_clock_gate u_tail_gate (
    .clk     (clk),
    .rst_n   (1'b1),
    .enable  (tail_enable),
    .scan_en (scan_en),
    .gclk    (tail_clock)
  );

  // charge spread kQ as a sum of shifted terms
  for (genvar b = 0; b < 4; b++) begin : g_term
    assign charge_term[b] = ({4'd0, stage_q} << b) & {15{charge_k[b]}};
  end

  // event number from the sender's count, n = c + s with s signed
  assign oldest_count = oldest_kind[1] ? oldest[26:19] : oldest[7:0];
  assign oldest_shift = oldest[28:27] - oldest_count[1:0] + 2'd1 - reference_tag;

  always_ff @(posedge head_clock) begin
    stage_side <= oldest[29];
    stage_tag <= oldest[28:27];
    stage_number <= oldest_count + {{6{oldest_shift[1]}}, oldest_shift};
    stage_first <= oldest[26:24];
    stage_last <= {3'b000, oldest[26:24]} + {1'b0, oldest[23:19]} - 6'd1;
    stage_q <= oldest[18:8];
  end

  // The tail comes at least one edge after the head, so the charge spread
  // is formed from the stage's own Q to keep the skid mux off this path.
  always_ff @(posedge tail_clock) begin
    stage_s <= oldest[13:0];
    stage_spread <= charge_term[0] + charge_term[1] + charge_term[2] + charge_term[3];
  end

  // copy in the continued strip frame
  assign copy_valid = stage_full;
  assign copy_side = stage_side;
  assign copy_number = stage_number;
  assign copy_first = {8'b10000000, stage_first};
  assign copy_last = {5'b10000, stage_last};
  assign copy_q = stage_q;
  assign copy_s = stage_s;
  assign copy_spread = stage_spread;

  assign nbr_end_valid = stage_end;
  assign nbr_end_side = stage_side;
  assign nbr_end_tag = stage_tag;
  assign nbr_end_number = stage_number;

endmodule
