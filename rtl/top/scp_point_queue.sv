// Point queue of 1,024 x 64 bits in two banks of two 512x32 SRAMs, written on
// port 0 and read on port 1, with a 3-entry read-ahead that drives rd_* from
// flops. An SRAM read takes two edges to reach the read-ahead (the macro,
// then the bank register), and a read is issued only while the read-ahead
// and the reads in flight leave room for it. A point that finds the SRAMs
// and the reads in flight empty is written straight into the read-ahead.
module scp_point_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        write_valid,
  input  logic [63:0] write_data,

  output logic [63:0] rd_data,
  output logic        rd_valid,
  input  logic        rd_ready,

  output logic [10:0] level
);

  // SRAM pointers carry a wrap bit above the 10-bit address
  logic [10:0] write_pointer;
  logic [10:0] read_pointer;
  logic        stored;

  // reads in flight: macro stage and bank register stage
  logic        read_stage1;
  logic        read_bank1;
  logic        read_stage2;
  logic        read_bank2;
  logic [63:0] bank_data [2];
  logic [63:0] port1_data [2];

  // read-ahead: head register and a ring of three spare slots for up to two
  // points
  logic        head_clk;
  logic [1:0]  spare_count;
  logic [1:0]  spare_write_pointer;
  logic [1:0]  spare_read_pointer;
  logic [63:0] spare [3];

  logic        pop;
  logic [1:0]  reserved;
  logic        read_issue;
  logic        write_candidate;
  logic        write_through;
  logic        arrival_candidate;
  logic        arrival_valid;
  logic [63:0] arrival_data;
  logic        head_load;
  logic        head_enable;
  logic        head_from_spare;
  logic        spare_push;
  logic        spare_pop;
  logic        room;
  logic        arrival_valid_held;
  logic        head_load_popped;
  logic        head_load_held;
  logic        spare_push_popped;
  logic        spare_push_held;
  logic [10:0] level_written;
  logic [10:0] level_popped;
  logic        read_issue_held;
  logic        read_issue_ready;
  logic        read_advance_popped;
  logic        read_advance_held;
  logic        read_advance_ready;
  logic        read_advance;

  assign pop = rd_valid && rd_ready;
  assign stored = write_pointer != read_pointer;

  // read-ahead entries plus reads in flight, at most 3
  assign reserved = 2'(rd_valid) + spare_count + 2'(read_stage1) + 2'(read_stage2);
  assign room = reserved != 2'd3;

  assign write_candidate = write_valid && !stored && !read_stage1 && !read_stage2;
  assign write_through = write_candidate && (room || pop);

  // The read issue and the read pointer's enable are formed from flops for a
  // pop and for none, and rd_ready only selects between them, because it
  // arrives late in the cycle and the enable fans out to 11 registers.
  assign read_issue_held = stored && room;
  assign read_issue_ready = rd_valid ? stored : read_issue_held;
  assign read_issue = rd_ready ? read_issue_ready : read_issue_held;
  assign read_advance_popped = stored || write_candidate;
  assign read_advance_held = read_advance_popped && room;
  assign read_advance_ready = rd_valid ? read_advance_popped : read_advance_held;
  assign read_advance = rd_ready ? read_advance_ready : read_advance_held;

  // Both level updates are summed from flops and pop only selects one, because
  // rd_ready arrives late in the cycle.
  assign level_written = level + 11'(write_valid);
  assign level_popped = level_written - 11'd1;

  // SRAM banks. Every pin comes from a flop, so rd_ready never reaches the
  // macros: every point is written, and a point that goes straight to the
  // read-ahead moves the read pointer past its entry. A read is made whenever
  // the SRAMs hold a point, and the read pointer moves only when it is taken.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic        write_bank;
    logic        read_bank;
    logic        bank_clk;
    logic [63:0] bank_register;

    assign write_bank = write_valid && write_pointer[9] == 1'(b);
    assign read_bank = stored && read_pointer[9] == 1'(b);

    for (genvar h = 0; h < 2; h++) begin : g_half
      scp_sram_512x32 u_sram (
        .clk       (clk),
        .p0_enable (write_bank),
        .p0_write  (1'b1),
        .p0_addr   (write_pointer[8:0]),
        .p0_wdata  (write_data[32*h+:32]),
        .p0_rdata  (),
        .p1_enable (read_bank),
        .p1_addr   (read_pointer[8:0]),
        .p1_rdata  (port1_data[b][32*h+:32])
      );
    end

    // port 1 data leaves after the falling edge, so it is registered here
    scp_clock_gate u_bank_gate (
      .clk     (clk),
      .rst_n   (1'b1),
      .enable  (read_stage1 && read_bank1 == 1'(b)),
      .scan_en (scan_en),
      .gclk    (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      bank_register <= port1_data[b];
    end

    assign bank_data[b] = bank_register;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      read_stage1 <= 1'b0;
      read_bank1 <= 1'b0;
      read_stage2 <= 1'b0;
      read_bank2 <= 1'b0;
      level <= '0;
    end else begin
      if (write_valid) begin
        write_pointer <= write_pointer + 11'd1;
      end
      if (read_advance) begin
        read_pointer <= read_pointer + 11'd1;
      end
      read_stage1 <= read_issue;
      read_bank1 <= read_pointer[9];
      read_stage2 <= read_stage1;
      read_bank2 <= read_bank1;
      if (pop) begin
        level <= level_popped;
      end else begin
        level <= level_written;
      end
    end
  end

  // One arrival a cycle at most, because write-through needs no read in
  // flight. read_stage2 alone picks the data, which is used only with
  // arrival_valid, to keep rd_ready off the 64-bit mux.
  assign arrival_candidate = read_stage2 || write_candidate;
  assign arrival_valid = read_stage2 || write_through;
  assign arrival_data = read_stage2 ? bank_data[read_bank2] : write_data;

  assign head_from_spare = spare_count != 2'd0;
  assign spare_pop = (!rd_valid || pop) && head_from_spare;

  // The head load fans out to 64 enables. It and the spare push are formed
  // from flops for a pop and for none, and pop only selects, because rd_ready
  // arrives late in the cycle.
  assign arrival_valid_held = read_stage2 || (write_candidate && room);
  assign head_load_popped = head_from_spare || arrival_candidate;
  assign head_load_held = !rd_valid && (head_from_spare || arrival_valid_held);
  assign spare_push_popped = arrival_candidate && !(head_load_popped && !head_from_spare);
  assign spare_push_held = arrival_valid_held && !(head_load_held && !head_from_spare);
  assign head_load = pop ? head_load_popped : head_load_held;
  assign spare_push = pop ? spare_push_popped : spare_push_held;

  // The head's gate opens whenever a point could be loaded, and the head
  // holds unless head_load selects the new point. This keeps rd_ready off the
  // gate enables, which are checked at the gates' own clock pins, earlier than
  // the registers' clocks.
  assign head_enable = head_from_spare || arrival_candidate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      spare_count <= 2'd0;
      spare_write_pointer <= 2'd0;
      spare_read_pointer <= 2'd0;
    end else begin
      if (!rd_valid || pop) begin
        rd_valid <= head_from_spare || arrival_valid;
      end
      spare_count <= spare_count + 2'(spare_push) - 2'(spare_pop);
      if (spare_push) begin
        spare_write_pointer <= (spare_write_pointer == 2'd2) ? 2'd0 : spare_write_pointer + 2'd1;
      end
      if (spare_pop) begin
        spare_read_pointer <= (spare_read_pointer == 2'd2) ? 2'd0 : spare_read_pointer + 2'd1;
      end
    end
  end

  scp_clock_gate u_head_gate (
    .clk     (clk),
    .rst_n   (1'b1),
    .enable  (head_enable),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (!head_load) begin
      rd_data <= rd_data;
    end else if (head_from_spare) begin
      rd_data <= spare[spare_read_pointer];
    end else begin
      rd_data <= arrival_data;
    end
  end

  // The slot at the write pointer is free, because the spares hold two points
  // at most. It takes every arrival, and spare_push decides only whether the
  // point counts. That keeps rd_ready off the 192 spare registers.
  for (genvar e = 0; e < 3; e++) begin : g_spare
    logic        spare_clk;
    logic [63:0] spare_register;

    scp_clock_gate u_spare_gate (
      .clk     (clk),
      .rst_n   (1'b1),
      .enable  (arrival_candidate && spare_write_pointer == 2'(e)),
      .scan_en (scan_en),
      .gclk    (spare_clk)
    );

    always_ff @(posedge spare_clk) begin
      spare_register <= arrival_data;
    end

    assign spare[e] = spare_register;
  end

endmodule
