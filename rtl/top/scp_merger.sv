// Merges the four partitions' space points into one stream. Each partition
// feeds a 2-entry skid whose ready comes from a flop, and a round-robin choice
// takes one point a cycle into the merger register while its segment goes
// straight to the transform tables. The choice waits while a table write
// holds port 0 or while the queue could not take every point in flight.
module scp_merger #(
  parameter int QUEUE_CAPACITY = 1027
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic [3:0][47:0] sp_data,
  input  logic [3:0]      sp_valid,
  output logic [3:0]      sp_ready,

  input  logic            table_busy,
  input  logic [10:0]     queue_level,
  input  logic [2:0]      transform_valid,

  output logic            lookup_valid,
  output logic [7:0]      lookup_segment,

  output logic            point_valid,
  output logic [7:0]      point_segment,
  output logic [15:0]     point_u,
  output logic [15:0]     point_v
);

  // skid entry: region, u, v
  localparam int ENTRY_BITS = 38;

  logic [3:0]            push;
  logic [3:0]            grant;
  logic [3:0]            nonempty;
  logic [1:0]            count [4];
  logic [1:0]            next_count [4];
  logic [3:0]            write_pointer;
  logic [3:0]            read_pointer;
  logic [ENTRY_BITS-1:0] entry [4][2];
  logic [ENTRY_BITS-1:0] head [4];

  logic [1:0]            last_grant;
  logic                  accept;
  logic [2:0]            in_flight;
  logic [10:0]           committed;
  logic [ENTRY_BITS-1:0] chosen;
  logic [1:0]            chosen_module;

  // skids
  for (genvar p = 0; p < 4; p++) begin : g_skid
    assign push[p] = sp_valid[p] & sp_ready[p];
    assign nonempty[p] = count[p] != 2'd0;
    assign head[p] = entry[p][read_pointer[p]];
    assign next_count[p] = count[p] + 2'(push[p]) - 2'(grant[p]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count[p] <= 2'd0;
        write_pointer[p] <= 1'b0;
        read_pointer[p] <= 1'b0;
        sp_ready[p] <= 1'b0;
      end else begin
        count[p] <= next_count[p];
        write_pointer[p] <= write_pointer[p] ^ push[p];
        read_pointer[p] <= read_pointer[p] ^ grant[p];
        sp_ready[p] <= next_count[p] != 2'd2;
      end
    end

    for (genvar e = 0; e < 2; e++) begin : g_entry
      logic                  entry_clk;
      logic [ENTRY_BITS-1:0] value;

      scp_clock_gate u_gate (
        .clk     (clk),
        .rst_n   (1'b1),
        .enable  (push[p] && write_pointer[p] == 1'(e)),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= sp_data[p][45:8];
      end

      assign entry[p][e] = value;
    end
  end

  // room for every point already chosen plus this one
  assign in_flight = 3'(point_valid) + 3'(transform_valid[0]) + 3'(transform_valid[1]) + 3'(transform_valid[2]);
  assign committed = queue_level + 11'(in_flight);
  assign accept = !table_busy && committed < 11'(QUEUE_CAPACITY);

  // round robin, starting after the last partition served
  always_comb begin
    grant = '0;
    for (int i = 4; i >= 1; i--) begin
      if (accept && nonempty[last_grant+2'(i)]) begin
        grant = '0;
        grant[last_grant+2'(i)] = 1'b1;
      end
    end
  end

  always_comb begin
    chosen = '0;
    chosen_module = 2'd0;
    for (int p = 0; p < 4; p++) begin
      if (grant[p]) begin
        chosen = head[p];
        chosen_module = 2'(p);
      end
    end
  end

  assign lookup_valid = |grant;
  assign lookup_segment = {chosen_module, chosen[37:32]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_grant <= 2'd3;
      point_valid <= 1'b0;
    end else begin
      if (lookup_valid) begin
        last_grant <= chosen_module;
      end
      point_valid <= lookup_valid;
    end
  end

  // merger register
  always_ff @(posedge clk) begin
    point_segment <= lookup_segment;
    point_u <= chosen[31:16];
    point_v <= chosen[15:0];
  end

endmodule
