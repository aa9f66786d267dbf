// Pairing window. Each side keeps a pool of slots for up to PAIR_DEPTH local
// and four foreign entries, plus one slot that is always free, so that a
// newcomer's data is written before the pairing outcome is known. Every cycle
// the side-a newcomer searches the side-b entries and the side-b newcomer,
// and the side-b newcomer searches the side-a entries. All candidates' charge
// differences are compared against each other at once, so the best match
// costs one compare level, and the outcome reaches the valid bits through
// registered one-hot selects in the next cycle. Every entry keeps the number
// of its event, counted on the ends of a reference stream, and leaves the
// window by pairing, by eviction or by the flush of its own finished event.
module scp_pair_window #(
  parameter int PAIR_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        a_valid,
  input  logic [5:0]  a_valid_copy,
  input  logic        a_end,
  input  logic [1:0]  a_tag,
  input  logic [9:0]  a_first,
  input  logic [4:0]  a_width,
  input  logic [10:0] a_q,
  input  logic [13:0] a_s,
  input  logic [14:0] a_spread,

  input  logic        b_valid,
  input  logic [5:0]  b_valid_copy,
  input  logic        b_end,
  input  logic [1:0]  b_tag,
  input  logic [9:0]  b_first,
  input  logic [4:0]  b_width,
  input  logic [10:0] b_q,
  input  logic [13:0] b_s,
  input  logic [14:0] b_spread,

  input  logic        copy_valid,
  input  logic        copy_side,
  input  logic [7:0]  copy_number,
  input  logic [10:0] copy_first,
  input  logic [10:0] copy_last,
  input  logic [10:0] copy_q,
  input  logic [13:0] copy_s,
  input  logic [14:0] copy_spread,

  input  logic        nbr_end_valid,
  input  logic        nbr_end_side,
  input  logic [1:0]  nbr_end_tag,
  input  logic [7:0]  nbr_end_number,

  input  logic [5:0]  overlap_d,

  output logic        reference_known,
  output logic [1:0]  reference_tag,

  output logic        pair0_valid,
  output logic [10:0] pair0_a_first,
  output logic [10:0] pair0_a_q,
  output logic [13:0] pair0_a_s,
  output logic [10:0] pair0_b_first,
  output logic [10:0] pair0_b_q,
  output logic [13:0] pair0_b_s,
  output logic [5:0]  pair0_region,

  output logic        pair1_valid,
  output logic [10:0] pair1_a_first,
  output logic [10:0] pair1_a_q,
  output logic [13:0] pair1_a_s,
  output logic [10:0] pair1_b_first,
  output logic [10:0] pair1_b_q,
  output logic [13:0] pair1_b_s,
  output logic [5:0]  pair1_region,

  output logic [1:0]  evicted_count,
  output logic [5:0]  unpaired_count,
  output logic [1:0]  foreign_drop_count,
  output logic [2:0]  gap_error_count
);

  localparam int FOREIGN = 4;
  localparam int SLOTS = PAIR_DEPTH + FOREIGN + 1;
  localparam int CANDIDATES = SLOTS + 1;
  localparam int AGE_BITS = SLOTS * (SLOTS - 1) / 2;
  localparam int BEAT_BITS = CANDIDATES * (CANDIDATES - 1) / 2;
  localparam logic [10:0] HIGH_EDGE = 11'd1016;

  // Bit of a packed upper triangle for the pair (row, column), row < column
  function automatic int pair_index(int row, int column, int size);
    return row * size - (row * (row + 1)) / 2 + column - row - 1;
  endfunction

  // Local records by side
  logic        local_valid [2];
  logic [5:0]  local_select [2];
  logic [9:0]  local_first [2];
  logic [4:0]  local_width [2];
  logic [10:0] local_q     [2];
  logic [13:0] local_s     [2];
  logic [14:0] local_spread [2];

  assign local_valid[0] = a_valid;
  assign local_select[0] = a_valid_copy;
  assign local_first[0] = a_first;
  assign local_width[0] = a_width;
  assign local_q[0]     = a_q;
  assign local_s[0]     = a_s;
  assign local_spread[0] = a_spread;

  assign local_valid[1] = b_valid;
  assign local_select[1] = b_valid_copy;
  assign local_first[1] = b_first;
  assign local_width[1] = b_width;
  assign local_q[1]     = b_q;
  assign local_s[1]     = b_s;
  assign local_spread[1] = b_spread;

  // Event numbers of the four streams' done counts
  logic [7:0]  local_count    [2];
  logic [7:0]  next_number    [2];
  logic [7:0]  done_number    [4];

  // Newcomers, the local record or else a waiting copy of that side
  logic        new_local      [2];
  logic        new_copy       [2];
  logic        new_valid      [2];
  logic [7:0]  new_number     [2];
  logic [10:0] new_first      [2];
  logic [10:0] new_last       [2];
  logic [10:0] new_q          [2];
  logic [13:0] new_s          [2];
  logic [14:0] new_spread     [2];
  logic        new_high       [2];
  logic [11:0] new_low_reach  [2];
  logic [11:0] new_high_reach [2];

  for (genvar s = 0; s < 2; s++) begin : g_newcomer
    logic [10:0] last_local;
    logic [5:0]  select;

    assign last_local = {1'b0, local_first[s]} + {6'b0, local_width[s]} - 11'd1;

    // Field muxes, one copy of the local valid each
    assign select = local_select[s];
    assign new_local[s] = local_valid[s];
    assign new_copy[s]  = copy_valid & (copy_side == 1'(s)) & !local_valid[s];
    assign new_valid[s] = new_local[s] | new_copy[s];
    assign new_number[s] = select[0] ? next_number[s] : copy_number;
    assign new_first[s] = select[1] ? {1'b0, local_first[s]} : copy_first;
    assign new_last[s]  = select[2] ? last_local : copy_last;
    assign new_q[s]     = select[3] ? local_q[s] : copy_q;
    assign new_s[s]     = select[4] ? local_s[s] : copy_s;
    assign new_spread[s] = select[5] ? local_spread[s] : copy_spread;
    assign new_high[s]  = select[0] & (last_local >= HIGH_EDGE);

    // Overlap reach first - D and last + D, with the sign in bit 11 of the low reach
    assign new_low_reach[s]  = {1'b0, new_first[s]} - {6'b0, overlap_d};
    assign new_high_reach[s] = {1'b0, new_last[s]} + {6'b0, overlap_d};
  end

  // Slot views, each slot holding a local or a foreign entry
  logic [SLOTS-1:0] slot_valid   [2];
  logic [SLOTS-1:0] slot_foreign [2];
  logic [SLOTS-1:0] slot_high    [2];
  logic [7:0]       slot_number  [2][SLOTS];
  logic [10:0]      slot_first   [2][SLOTS];
  logic [10:0]      slot_last    [2][SLOTS];
  logic [10:0]      slot_q       [2][SLOTS];
  logic [13:0]      slot_s       [2][SLOTS];
  logic [14:0]      slot_spread  [2][SLOTS];
  logic [SLOTS-1:0] slot_older   [2][SLOTS];

  // Candidates of each search: the other side's slots, then its newcomer.
  // Search 0 belongs to the side-a newcomer, search 1 to the side-b newcomer,
  // which never sees the side-a newcomer.
  logic [10:0]           cand_first   [2][CANDIDATES];
  logic [10:0]           cand_last    [2][CANDIDATES];
  logic [10:0]           cand_q       [2][CANDIDATES];
  logic [14:0]           cand_spread  [2][CANDIDATES];
  logic [CANDIDATES-1:0] cand_valid   [2];
  logic [CANDIDATES-1:0] cand_foreign [2];
  logic [CANDIDATES-1:0] cand_high    [2];
  logic [CANDIDATES-1:0] eligible     [2];
  logic [CANDIDATES-1:0] win          [2];
  logic [10:0]           distance     [2][CANDIDATES];
  logic [BEAT_BITS-1:0]  beats        [2];

  for (genvar s = 0; s < 2; s++) begin : g_search
    localparam int OTHER = 1 - s;

    for (genvar i = 0; i < CANDIDATES; i++) begin : g_candidate
      logic event_match;
      logic charge_match;
      logic overlap_match;
      logic edge_match;

      if (i < SLOTS) begin : g_slot
        assign cand_valid[s][i]   = slot_valid[OTHER][i];
        assign cand_first[s][i]   = slot_first[OTHER][i];
        assign cand_last[s][i]    = slot_last[OTHER][i];
        assign cand_q[s][i]       = slot_q[OTHER][i];
        assign cand_spread[s][i]  = slot_spread[OTHER][i];
        assign cand_foreign[s][i] = slot_foreign[OTHER][i];
        assign cand_high[s][i]    = slot_high[OTHER][i];
        assign event_match        = (new_number[s] == slot_number[OTHER][i]);
      end else begin : g_newcomer
        assign cand_valid[s][i]   = (s == 0) & new_valid[OTHER];
        assign cand_first[s][i]   = new_first[OTHER];
        assign cand_last[s][i]    = new_last[OTHER];
        assign cand_q[s][i]       = new_q[OTHER];
        assign cand_spread[s][i]  = new_spread[OTHER];
        assign cand_foreign[s][i] = new_copy[OTHER];
        assign cand_high[s][i]    = new_high[OTHER];
        assign event_match        = (new_number[s] == new_number[OTHER]);
      end

      // Pairing rules
      // Q(16 - k) of each within Q(16 + k) of the other, which is the same as
      // 16 |Qa - Qb| <= kQa + kQb, so the difference of the compare matrix
      // serves and each entry keeps kQ alone
      assign charge_match = ({1'b0, distance[s][i], 4'd0} <= {1'b0, new_spread[s]} + {1'b0, cand_spread[s][i]});
      assign overlap_match = (new_low_reach[s][11] | (new_low_reach[s][10:0] <= cand_last[s][i]))
                           & ({1'b0, cand_first[s][i]} <= new_high_reach[s]);
      assign edge_match = new_copy[s] ? cand_high[s][i] : (!cand_foreign[s][i] | new_high[s]);

      assign eligible[s][i] = new_valid[s] & cand_valid[s][i] & event_match & charge_match
                            & overlap_match & edge_match;

      assign distance[s][i] = (new_q[s] >= cand_q[s][i]) ? new_q[s] - cand_q[s][i]
                                                         : cand_q[s][i] - new_q[s];
    end

    // All-pairs compare. Candidate i beats j when its distance is smaller, or
    // equal and i is older. The age bit enters as the carry into one compare.
    for (genvar i = 0; i < CANDIDATES; i++) begin : g_row
      for (genvar j = i + 1; j < CANDIDATES; j++) begin : g_column
        logic        i_older;
        // verilator lint_off UNUSEDSIGNAL
        // Only the carry out of the compare is used
        logic [11:0] margin;
        // verilator lint_on UNUSEDSIGNAL

        if (j == SLOTS) begin : g_with_newcomer
          assign i_older = 1'b1;
        end else begin : g_with_slot
          assign i_older = slot_older[OTHER][i][j];
        end

        assign margin = {1'b0, distance[s][j]} + {1'b0, ~distance[s][i]} + {11'b0, i_older};
        assign beats[s][pair_index(i, j, CANDIDATES)] = margin[11];
      end
    end

    // Winner beats every other eligible candidate
    for (genvar i = 0; i < CANDIDATES; i++) begin : g_winner
      logic [CANDIDATES-1:0] cleared;

      for (genvar j = 0; j < CANDIDATES; j++) begin : g_other
        if (j == i) begin : g_self
          assign cleared[j] = 1'b1;
        end else if (j > i) begin : g_after
          assign cleared[j] = !eligible[s][j] | beats[s][pair_index(i, j, CANDIDATES)];
        end else begin : g_before
          assign cleared[j] = !eligible[s][j] | !beats[s][pair_index(j, i, CANDIDATES)];
        end
      end

      assign win[s][i] = eligible[s][i] & (&cleared);
    end
  end

  // Outcome of both searches. A winner exists exactly when some candidate is
  // eligible, which is known before the compare matrix settles.
  logic found [2];
  logic take_newcomer;
  logic unmatched [2];

  assign found[0] = |eligible[0];
  assign found[1] = |eligible[1];
  assign take_newcomer = win[0][SLOTS];

  assign unmatched[0] = new_valid[0] & !found[0];
  assign unmatched[1] = new_valid[1] & !found[1] & !take_newcomer;

  // The winners are registered as one-hot selects. The state changes they
  // cause, claimed and evicted entries and kept newcomers, are applied to the
  // slot valid bits through these registers one cycle on, which keeps the
  // late pairing outcome off every wide fanout.
  logic             pair_clock;
  logic [SLOTS:0]   pick_a;
  logic [SLOTS-1:0] pick_b;
  logic [SLOTS-1:0] claimed [2];

  scp_clock_gate u_pair_gate (
    .clk     (clk),
    .rst_n   (1'b1),
    .enable  (new_valid[0] | new_valid[1]),
    .scan_en (scan_en),
    .gclk    (pair_clock)
  );

  always_ff @(posedge pair_clock) begin
    pick_a <= win[0];
    pick_b <= win[1][SLOTS-1:0];
  end

  assign claimed[1] = pick_a[SLOTS-1:0] & {SLOTS{pair0_valid}};
  assign claimed[0] = pick_b & {SLOTS{pair1_valid}};

  // Done tags: local a, local b, neighbor a, neighbor b
  logic [3:0] done_known;
  logic [1:0] done_tag [4];
  logic [3:0] done_update;
  logic [1:0] update_tag [4];
  logic [3:0] known_next;
  logic [1:0] tag_next [4];
  logic [3:0] gap;

  assign done_update[0] = a_end;
  assign done_update[1] = b_end;
  assign done_update[2] = nbr_end_valid & !nbr_end_side;
  assign done_update[3] = nbr_end_valid & nbr_end_side;
  assign update_tag[0] = a_tag;
  assign update_tag[1] = b_tag;
  assign update_tag[2] = nbr_end_tag;
  assign update_tag[3] = nbr_end_tag;

  for (genvar k = 0; k < 4; k++) begin : g_stream
    logic [3:0] apart;

    assign known_next[k] = done_known[k] | done_update[k];
    assign tag_next[k] = done_update[k] ? update_tag[k] : done_tag[k];

    for (genvar r = 0; r < 4; r++) begin : g_against
      if (r == k) begin : g_self
        assign apart[r] = 1'b0;
      end else begin : g_other
        assign apart[r] = known_next[r] & (update_tag[k] - tag_next[r] == 2'd2);
      end
    end

    assign gap[k] = done_update[k] & (|apart);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        done_known[k] <= 1'b0;
        done_tag[k] <= 2'd0;
      end else begin
        done_known[k] <= known_next[k];
        done_tag[k] <= tag_next[k];
      end
    end
  end

  // Reference stream, the first local side to end an event
  logic [1:0] first_tag;
  logic [1:0] local_shift [2];
  logic [7:0] count_next  [2];
  logic [7:0] number_next [2];

  assign first_tag = reference_known ? reference_tag : (a_end ? a_tag : b_tag);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_known <= 1'b0;
      reference_tag <= 2'd0;
    end else if (!reference_known & (a_end | b_end)) begin
      reference_known <= 1'b1;
      reference_tag <= first_tag;
    end
  end

  // Done numbers, n = c + s with s signed
  for (genvar k = 0; k < 2; k++) begin : g_local_number
    assign count_next[k] = local_count[k] + 8'd1;
    assign local_shift[k] = update_tag[k] - count_next[k][1:0] + 2'd1 - first_tag;
    assign number_next[k] = count_next[k] + {{6{local_shift[k][1]}}, local_shift[k]};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        local_count[k] <= 8'd0;
        done_number[k] <= 8'd0;
        next_number[k] <= 8'd0;
      end else if (done_update[k]) begin
        local_count[k] <= count_next[k];
        done_number[k] <= number_next[k];
        next_number[k] <= number_next[k] + 8'd1;
      end
    end
  end

  for (genvar k = 2; k < 4; k++) begin : g_neighbor_number
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        done_number[k] <= 8'd0;
      end else if (done_update[k]) begin
        done_number[k] <= nbr_end_number;
      end
    end
  end

  // An event is finished once every done number is known and none is below
  // it. Done numbers lie within a few events of each other, so the lowest is
  // found by signed differences modulo 256. It is formed from the done
  // numbers' next values and registered beside them, so that every slot's
  // flush compare starts at a flop.
  logic       all_known;
  logic [7:0] done_next [4];
  logic [7:0] lower_ab;
  logic [7:0] lower_neighbor;
  logic [7:0] lowest_next;
  logic [7:0] lowest_done;
  logic [7:0] done_apart [3];
  logic       new_finished [2];

  for (genvar k = 0; k < 4; k++) begin : g_done_next
    if (k < 2) begin : g_local
      assign done_next[k] = done_update[k] ? number_next[k] : done_number[k];
    end else begin : g_neighbor
      assign done_next[k] = done_update[k] ? nbr_end_number : done_number[k];
    end
  end

  assign done_apart[0] = done_next[0] - done_next[1];
  assign done_apart[1] = done_next[2] - done_next[3];
  assign lower_ab = done_apart[0][7] ? done_next[0] : done_next[1];
  assign lower_neighbor = done_apart[1][7] ? done_next[2] : done_next[3];
  assign done_apart[2] = lower_ab - lower_neighbor;
  assign lowest_next = done_apart[2][7] ? lower_ab : lower_neighbor;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      all_known <= 1'b0;
      lowest_done <= 8'd0;
    end else begin
      all_known <= &known_next;
      lowest_done <= lowest_next;
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_new_finished
    logic [7:0] ahead;

    assign ahead = lowest_done - new_number[s];
    assign new_finished[s] = all_known & !ahead[7];
  end

  // Slot pools, writes and flush
  logic [SLOTS-1:0] flush [2];
  logic             evict [2];
  logic             copy_drop [2];
  logic             oldest_flush_reg [2];

  for (genvar s = 0; s < 2; s++) begin : g_side
    logic [SLOTS-1:0]    valid_reg;
    logic [SLOTS-1:0]    target_reg;
    logic                unmatched_reg;
    logic                copy_reg;
    logic                local_full_reg;
    logic                foreign_full_reg;
    logic [SLOTS-1:0]    oldest_reg;
    logic                local_reuse;
    logic                foreign_reuse;
    logic                kept;
    logic [SLOTS-1:0]    slot_free;
    logic [SLOTS-1:0]    slot_target;
    logic [SLOTS-1:0]    slot_local;
    logic [SLOTS-1:0]    local_oldest;
    logic [3:0]          local_count;
    logic [2:0]          foreign_count;
    logic                local_full;
    logic                foreign_full;
    logic [AGE_BITS-1:0] age;
    logic [AGE_BITS-1:0] age_next;

    // Previous cycle's outcome. An entry claimed by the other side's newcomer
    // made room for this side's own newcomer, as the pairing steps run in
    // that order. Otherwise a full side evicted its oldest local entry.
    assign local_reuse = |(claimed[s] & ~slot_foreign[s]);
    assign foreign_reuse = |(claimed[s] & slot_foreign[s]);
    assign kept = unmatched_reg & (!copy_reg | !foreign_full_reg | foreign_reuse);
    assign evict[s] = unmatched_reg & !copy_reg & local_full_reg & !local_reuse;
    assign copy_drop[s] = unmatched_reg & copy_reg & foreign_full_reg & !foreign_reuse;

    assign slot_valid[s] = (valid_reg | (target_reg & {SLOTS{kept}})) & ~claimed[s]
                         & ~(oldest_reg & {SLOTS{evict[s]}});

    // The newcomer always goes to the first free slot. There is one slot
    // more than entries, so one is always free.
    assign slot_free = ~slot_valid[s];
    assign slot_target = slot_free & (~slot_free + 1'b1);
    assign slot_local = slot_valid[s] & ~slot_foreign[s];

    always_comb begin
      local_count = '0;
      foreign_count = '0;
      for (int i = 0; i < SLOTS; i++) begin
        local_count = local_count + {3'b0, slot_local[i]};
        foreign_count = foreign_count + {2'b0, slot_valid[s][i] & slot_foreign[s][i]};
      end
    end

    assign local_full = (local_count == 4'(PAIR_DEPTH));
    assign foreign_full = (foreign_count == 3'(FOREIGN));

    for (genvar i = 0; i < SLOTS; i++) begin : g_oldest
      logic [SLOTS-1:0] elder;

      for (genvar j = 0; j < SLOTS; j++) begin : g_elder
        if (j == i) begin : g_self
          assign elder[j] = 1'b1;
        end else begin : g_other
          assign elder[j] = !slot_local[j] | slot_older[s][i][j];
        end
      end

      assign local_oldest[i] = slot_local[i] & (&elder);
    end

    // Flush of finished events
    for (genvar i = 0; i < SLOTS; i++) begin : g_flush
      logic [7:0] ahead;

      assign ahead = lowest_done - slot_number[s][i];
      assign flush[s][i] = slot_valid[s][i] & all_known & !ahead[7];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_reg <= '0;
        target_reg <= '0;
        unmatched_reg <= 1'b0;
        copy_reg <= 1'b0;
        local_full_reg <= 1'b0;
        foreign_full_reg <= 1'b0;
        oldest_reg <= '0;
        oldest_flush_reg[s] <= 1'b0;
      end else begin
        valid_reg <= slot_valid[s] & ~flush[s];
        target_reg <= slot_target & {SLOTS{new_valid[s]}};
        unmatched_reg <= unmatched[s];
        copy_reg <= new_copy[s];
        local_full_reg <= local_full;
        foreign_full_reg <= foreign_full;
        oldest_reg <= local_oldest;
        oldest_flush_reg[s] <= |(local_oldest & flush[s]);
      end
    end

    // Age order: the target slot becomes younger than every other slot. It
    // is updated whether or not the newcomer stays, as the order of a free
    // slot is never used.
    for (genvar i = 0; i < SLOTS; i++) begin : g_age_row
      for (genvar j = 0; j < SLOTS; j++) begin : g_age_column
        if (j == i) begin : g_self
          assign slot_older[s][i][j] = 1'b0;
        end else if (j > i) begin : g_upper
          assign slot_older[s][i][j] = age[pair_index(i, j, SLOTS)];
          assign age_next[pair_index(i, j, SLOTS)] = (new_valid[s] & slot_target[j])
                                                   | (!(new_valid[s] & slot_target[i]) & age[pair_index(i, j, SLOTS)]);
        end else begin : g_lower
          assign slot_older[s][i][j] = !age[pair_index(j, i, SLOTS)];
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        age <= '0;
      end else begin
        age <= age_next;
      end
    end

    // Slot storage, one clock gate per slot opened for the newcomer's target
    for (genvar i = 0; i < SLOTS; i++) begin : g_slot
      logic       slot_clock;
      logic       foreign_stored;
      logic [7:0] number_stored;
      logic [9:0] first_stored;
      logic [9:0] last_stored;
      logic [10:0] q_stored;
      logic [13:0] s_stored;
      logic [14:0] spread_stored;

      scp_clock_gate u_gate (
        .clk     (clk),
        .rst_n   (1'b1),
        .enable  (new_valid[s] & slot_target[i]),
        .scan_en (scan_en),
        .gclk    (slot_clock)
      );

      // A copy lies at 1024 + first, so the foreign flag is bit 10 of its
      // first and last strips.
      always_ff @(posedge slot_clock) begin
        foreign_stored <= new_copy[s];
        number_stored <= new_number[s];
        first_stored <= new_first[s][9:0];
        last_stored <= new_last[s][9:0];
        q_stored <= new_q[s];
        s_stored <= new_s[s];
        spread_stored <= new_spread[s];
      end

      assign slot_foreign[s][i] = foreign_stored;
      assign slot_high[s][i] = !foreign_stored & (last_stored >= HIGH_EDGE[9:0]);
      assign slot_number[s][i] = number_stored;
      assign slot_first[s][i] = {foreign_stored, first_stored};
      assign slot_last[s][i] = {foreign_stored, last_stored};
      assign slot_q[s][i] = q_stored;
      assign slot_s[s][i] = s_stored;
      assign slot_spread[s][i] = spread_stored;
    end
  end

  // Pair register. A partner's fields are read from its slot during the
  // next cycle. A claimed slot was not free when this cycle's write target
  // was chosen, so it keeps its data until the edge after the pair register's.
  logic [10:0] held_first [2];
  logic [10:0] held_q     [2];
  logic [13:0] held_s     [2];

  always_ff @(posedge pair_clock) begin
    held_first[0] <= new_first[0];
    held_q[0] <= new_q[0];
    held_s[0] <= new_s[0];
    held_first[1] <= new_first[1];
    held_q[1] <= new_q[1];
    held_s[1] <= new_s[1];
  end

  assign pair0_a_first = held_first[0];
  assign pair0_a_q = held_q[0];
  assign pair0_a_s = held_s[0];
  assign pair1_b_first = held_first[1];
  assign pair1_b_q = held_q[1];
  assign pair1_b_s = held_s[1];

  always_comb begin
    pair0_b_first = {11{pick_a[SLOTS]}} & held_first[1];
    pair0_b_q = {11{pick_a[SLOTS]}} & held_q[1];
    pair0_b_s = {14{pick_a[SLOTS]}} & held_s[1];
    pair1_a_first = '0;
    pair1_a_q = '0;
    pair1_a_s = '0;
    for (int i = 0; i < SLOTS; i++) begin
      pair0_b_first = pair0_b_first | ({11{pick_a[i]}} & slot_first[1][i]);
      pair0_b_q = pair0_b_q | ({11{pick_a[i]}} & slot_q[1][i]);
      pair0_b_s = pair0_b_s | ({14{pick_a[i]}} & slot_s[1][i]);
      pair1_a_first = pair1_a_first | ({11{pick_b[i]}} & slot_first[0][i]);
      pair1_a_q = pair1_a_q | ({11{pick_b[i]}} & slot_q[0][i]);
      pair1_a_s = pair1_a_s | ({14{pick_b[i]}} & slot_s[0][i]);
    end
  end

  // Region of the local sub-cluster, side a's when both are local
  assign pair0_region = pair0_a_first[10] ? pair0_b_first[9:4] : pair0_a_first[9:4];
  assign pair1_region = pair1_a_first[10] ? pair1_b_first[9:4] : pair1_a_first[9:4];

  // Event counts, formed after the flops from the registered outcome. An
  // entry claimed in the flush cycle has its claimer's event number, so
  // whether it was flushing is known from the newcomer alone.
  logic [5:0] flush_total;
  logic [5:0] flush_total_reg;
  logic [1:0] claimed_flush_reg;

  always_comb begin
    flush_total = '0;
    for (int s = 0; s < 2; s++) begin
      for (int i = 0; i < SLOTS; i++) begin
        flush_total = flush_total + {5'b0, flush[s][i]};
      end
    end
  end

  // The eviction terms follow the pick registers through the slot pools, so
  // they are taken off last
  logic [5:0] unpaired_early;
  logic [1:0] evicted_flushing;

  assign unpaired_early = flush_total_reg - {5'b0, claimed_flush_reg[0]} - {5'b0, claimed_flush_reg[1]};
  assign evicted_flushing = {1'b0, evict[0] & oldest_flush_reg[0]} + {1'b0, evict[1] & oldest_flush_reg[1]};
  assign unpaired_count = unpaired_early - {4'b0, evicted_flushing};
  assign evicted_count = {evict[0] & evict[1], evict[0] ^ evict[1]};
  // Only one copy arrives in a cycle
  assign foreign_drop_count = {1'b0, copy_drop[0] | copy_drop[1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair0_valid <= 1'b0;
      pair1_valid <= 1'b0;
      flush_total_reg <= 6'd0;
      claimed_flush_reg <= 2'd0;
      gap_error_count <= 3'd0;
    end else begin
      pair0_valid <= found[0];
      pair1_valid <= found[1] & !take_newcomer;
      flush_total_reg <= flush_total;
      claimed_flush_reg[1] <= found[0] & !take_newcomer & new_finished[0];
      claimed_flush_reg[0] <= found[1] & !take_newcomer & new_finished[1];
      gap_error_count <= {2'b0, gap[0]} + {2'b0, gap[1]} + {2'b0, gap[2]} + {2'b0, gap[3]};
    end
  end

endmodule
