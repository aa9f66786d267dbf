// Pair queue between the pairing window and the refit. The refit takes one
// pair a cycle: the oldest stored pair, else the window's pair 0, else its
// pair 1, so an empty queue is bypassed. Pairs not taken are stored behind it
// in four pointer-addressed entries, and a pair with no room is dropped.
module scp_pair_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        pair0_valid,
  input  logic [10:0] pair0_a_first,
  input  logic [10:0] pair0_a_q,
  input  logic [13:0] pair0_a_s,
  input  logic [10:0] pair0_b_first,
  input  logic [10:0] pair0_b_q,
  input  logic [13:0] pair0_b_s,
  input  logic [5:0]  pair0_region,

  input  logic        pair1_valid,
  input  logic [10:0] pair1_a_first,
  input  logic [10:0] pair1_a_q,
  input  logic [13:0] pair1_a_s,
  input  logic [10:0] pair1_b_first,
  input  logic [10:0] pair1_b_q,
  input  logic [13:0] pair1_b_s,
  input  logic [5:0]  pair1_region,

  output logic        fit_valid,
  output logic [10:0] fit_a_first,
  output logic [10:0] fit_a_q,
  output logic [13:0] fit_a_s,
  output logic [10:0] fit_b_first,
  output logic [10:0] fit_b_q,
  output logic [13:0] fit_b_s,
  output logic [5:0]  fit_region,

  output logic        pair_drop
);

  localparam int DEPTH = 4;
  localparam int WIDTH = 78;

  logic [WIDTH-1:0] pair0;
  logic [WIDTH-1:0] pair1;
  logic [WIDTH-1:0] entry [DEPTH];
  logic [WIDTH-1:0] head;
  logic [1:0]       read_pointer;
  logic [1:0]       write_pointer;
  logic [2:0]       count;
  logic             stored;
  logic             first_append;
  logic             second_append;
  logic [WIDTH-1:0] first_data;
  logic [1:0]       second_pointer;

  assign pair0 = {pair0_region, pair0_a_first, pair0_a_q, pair0_a_s, pair0_b_first, pair0_b_q, pair0_b_s};
  assign pair1 = {pair1_region, pair1_a_first, pair1_a_q, pair1_a_s, pair1_b_first, pair1_b_q, pair1_b_s};

  // Head into the refit
  assign stored = (count != 3'd0);
  assign fit_valid = stored | pair0_valid | pair1_valid;
  assign head = stored ? entry[read_pointer] : (pair0_valid ? pair0 : pair1);
  assign {fit_region, fit_a_first, fit_a_q, fit_a_s, fit_b_first, fit_b_q, fit_b_s} = head;

  // New pairs that stay behind the head. With four stored pairs only one
  // place frees up, so a second new pair is dropped.
  always_comb begin
    if (stored) begin
      first_append = pair0_valid | pair1_valid;
      second_append = pair0_valid & pair1_valid & (count != 3'd4);
      pair_drop = pair0_valid & pair1_valid & (count == 3'd4);
    end else begin
      first_append = pair0_valid & pair1_valid;
      second_append = 1'b0;
      pair_drop = 1'b0;
    end
  end

  assign first_data = (stored & pair0_valid) ? pair0 : pair1;
  assign second_pointer = write_pointer + 2'd1;

  // Storage, one clock gate per entry
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic             first_here;
    logic             second_here;
    logic             entry_clock;
    logic [WIDTH-1:0] contents;

    assign first_here = first_append & (write_pointer == 2'(k));
    assign second_here = second_append & (second_pointer == 2'(k));

    scp_clock_gate u_gate (
      .clk     (clk),
      .rst_n   (1'b1),
      .enable  (first_here | second_here),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      contents <= first_here ? first_data : pair1;
    end

    assign entry[k] = contents;
  end

  // Pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= 2'd0;
      write_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      read_pointer <= read_pointer + {1'b0, stored};
      write_pointer <= write_pointer + {1'b0, first_append} + {1'b0, second_append};
      count <= count - {2'b0, stored} + {2'b0, first_append} + {2'b0, second_append};
    end
  end

endmodule
