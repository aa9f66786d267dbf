// Link transmitter to the clockwise neighbor. Edge sub-clusters (first strip
// below 8) are copied as a head record and then a tail record. A copy goes
// straight to the link register in parallel with its output register when
// nothing else waits, otherwise into an 8-entry queue, and is dropped when the
// queue has no room. End-of-edge records wait, one per side, until no copy is
// queued or half sent. Copies and records carry their side's count of ends,
// which lets the receiver tell apart events that share a tag.
module scp_link_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        next_load_a,
  input  logic        next_valid_a,
  input  logic [1:0]  next_tag_a,
  input  logic [9:0]  next_first_a,
  input  logic [4:0]  next_width_a,
  input  logic [10:0] next_q_a,
  input  logic [13:0] next_s_a,
  input  logic        out_end_a,
  input  logic [1:0]  out_tag_a,
  input  logic        next_load_b,
  input  logic        next_valid_b,
  input  logic [1:0]  next_tag_b,
  input  logic [9:0]  next_first_b,
  input  logic [4:0]  next_width_b,
  input  logic [10:0] next_q_b,
  input  logic [13:0] next_s_b,
  input  logic        out_end_b,
  input  logic [1:0]  out_tag_b,
  input  logic        lnk_out_ready,
  output logic [31:0] lnk_out_data,
  output logic        lnk_out_valid,
  output logic [1:0]  copy_drops
);

  // A copy is {side, tag, first[2:0], width, Q, count, S}, and its upper 30
  // bits are the head record's bits 29:0.
  logic [43:0] copy_data_a;
  logic [43:0] copy_data_b;
  logic [7:0]  end_count_a;
  logic [7:0]  end_count_b;
  logic [7:0]  copy_count_a;
  logic [7:0]  copy_count_b;
  logic        copy_a;
  logic        copy_b;

  logic [2:0]  head;
  logic [2:0]  tail;
  logic [3:0]  count;
  logic [43:0] entry [8];
  logic [7:0]  entry_enable;
  logic [7:0]  entry_clock;
  logic [43:0] queue_head;
  logic        queue_empty;

  logic        tail_valid;
  logic [13:0] tail_s;
  logic        eoe_pending_a;
  logic        eoe_pending_b;
  logic [1:0]  eoe_tag_a;
  logic [1:0]  eoe_tag_b;

  logic        link_free;
  logic        pop;
  logic        straight;
  logic        push_a;
  logic        push_b;
  logic        room_one;
  logic        room_two;
  logic        accept_a;
  logic        accept_b;
  logic [2:0]  slot_b;
  logic        send_eoe_a;
  logic        send_eoe_b;
  logic        send_any;
  logic [31:0] send_data;
  logic [13:0] send_tail_s;

  // copies from the output registers
  assign copy_a = next_load_a & next_valid_a & (next_first_a[9:3] == 7'd0);
  assign copy_b = next_load_b & next_valid_b & (next_first_b[9:3] == 7'd0);
  assign copy_data_a = {1'b0, next_tag_a, next_first_a[2:0], next_width_a, next_q_a, copy_count_a, next_s_a};
  assign copy_data_b = {1'b1, next_tag_b, next_first_b[2:0], next_width_b, next_q_b, copy_count_b, next_s_b};

  // A copy's event ends after the output register's record, which may end
  // the event before it.
  assign copy_count_a = end_count_a + 8'd1 + {7'd0, out_end_a};
  assign copy_count_b = end_count_b + 8'd1 + {7'd0, out_end_b};

  // ends of each side since the core reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_count_a <= 8'd0;
      end_count_b <= 8'd0;
    end else begin
      end_count_a <= end_count_a + {7'd0, out_end_a};
      end_count_b <= end_count_b + {7'd0, out_end_b};
    end
  end

  // sending order
  assign queue_empty = count == 4'd0;
  assign queue_head = entry[head];
  assign link_free = !lnk_out_valid | lnk_out_ready;
  assign pop = link_free & !tail_valid & !queue_empty;
  assign straight = link_free & !tail_valid & queue_empty;
  assign send_eoe_a = straight & !copy_a & !copy_b & eoe_pending_a;
  assign send_eoe_b = straight & !copy_a & !copy_b & !eoe_pending_a & eoe_pending_b;
  assign send_any = tail_valid | !queue_empty | copy_a | copy_b | eoe_pending_a | eoe_pending_b;

  always_comb begin
    send_data = {2'b11, 1'b1, eoe_tag_b, end_count_b, 19'd0};
    send_tail_s = next_s_b;
    if (tail_valid) begin
      send_data = {2'b10, 16'd0, tail_s};
    end else if (!queue_empty) begin
      send_data = {2'b01, queue_head[43:14]};
      send_tail_s = queue_head[13:0];
    end else if (copy_a) begin
      send_data = {2'b01, copy_data_a[43:14]};
      send_tail_s = next_s_a;
    end else if (copy_b) begin
      send_data = {2'b01, copy_data_b[43:14]};
    end else if (eoe_pending_a) begin
      send_data = {2'b11, 1'b0, eoe_tag_a, end_count_a, 19'd0};
    end
  end

  // queue room, counting the entry that leaves at this edge
  assign push_a = copy_a & !straight;
  assign push_b = copy_b & !(straight & !copy_a);
  assign room_one = (count != 4'd8) | pop;
  assign room_two = (count <= 4'd6) | ((count == 4'd7) & pop);
  assign accept_a = push_a & room_one;
  assign accept_b = push_b & (push_a ? room_two : room_one);
  assign copy_drops = {1'b0, push_a & !accept_a} + {1'b0, push_b & !accept_b};

  // queue control
  assign slot_b = accept_a ? tail + 3'd1 : tail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= 3'd0;
      tail <= 3'd0;
      count <= 4'd0;
    end else begin
      if (pop) begin
        head <= head + 3'd1;
      end
      tail <= tail + {2'b00, accept_a} + {2'b00, accept_b};
      count <= count + {3'b000, accept_a} + {3'b000, accept_b} - {3'b000, pop};
    end
  end

  // queue entries, clock gated
  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic [43:0] value;

    assign entry_enable[i] = (accept_a & (tail == i)) | (accept_b & (slot_b == i));

    scp_clock_gate u_gate (
      .clk     (clk),
      .rst_n   (1'b1),
      .enable  (entry_enable[i]),
      .scan_en (scan_en),
      .gclk    (entry_clock[i])
    );

    always_ff @(posedge entry_clock[i]) begin
      if (accept_a & (tail == i)) begin
        value <= copy_data_a;
      end else begin
        value <= copy_data_b;
      end
    end

    assign entry[i] = value;
  end

  // end-of-edge records, the newer replacing the older
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eoe_pending_a <= 1'b0;
      eoe_pending_b <= 1'b0;
    end else begin
      eoe_pending_a <= out_end_a | (eoe_pending_a & !send_eoe_a);
      eoe_pending_b <= out_end_b | (eoe_pending_b & !send_eoe_b);
    end
  end

  always_ff @(posedge clk) begin
    if (out_end_a) begin
      eoe_tag_a <= out_tag_a;
    end
    if (out_end_b) begin
      eoe_tag_b <= out_tag_b;
    end
  end

  // link register and waiting tail
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lnk_out_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else if (link_free) begin
      lnk_out_valid <= send_any;
      tail_valid <= !tail_valid & (!queue_empty | copy_a | copy_b);
    end
  end

  always_ff @(posedge clk) begin
    if (link_free) begin
      lnk_out_data <= send_data;
    end
    if (link_free & !tail_valid) begin
      tail_s <= send_tail_s;
    end
  end

endmodule
