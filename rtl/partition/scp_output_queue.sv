// Output queue of eight space points: the head register that drives sp_*
// and seven pointer-addressed entries behind it. A point goes straight to
// the head when that is empty or leaving with nothing stored, otherwise into
// the entries, and it is dropped when all eight places stay taken.
module scp_output_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        point_valid,
  input  logic [45:0] point_data,

  output logic        sp_valid,
  output logic [45:0] sp_point,
  input  logic        sp_ready,

  output logic        point_written,
  output logic        point_dropped
);

  localparam int DEPTH = 7;

  logic [45:0] entry [DEPTH];
  logic [2:0]  read_pointer;
  logic [2:0]  write_pointer;
  logic [2:0]  count;
  logic        pop;
  logic        head_open;
  logic        stored;
  logic        to_head;
  logic        to_entry;
  logic        full;

  assign pop = sp_valid & sp_ready;
  assign head_open = !sp_valid | pop;
  assign stored = (count != 3'd0);
  assign full = sp_valid & !pop & (count == 3'd7);

  assign to_head = point_valid & head_open & !stored;
  assign to_entry = point_valid & !to_head & !full;

  assign point_written = point_valid & !full;
  assign point_dropped = point_valid & full;

  // Head register
  logic head_clock;
  logic head_load;

  assign head_load = head_open & (stored | point_valid);

  scp_clock_gate u_head_gate (
    .clk     (clk),
    .rst_n   (1'b1),
    .enable  (sp_valid | point_valid),
    .scan_en (scan_en),
    .gclk    (head_clock)
  );

  always_ff @(posedge head_clock) begin
    if (head_load) begin
      sp_point <= stored ? entry[read_pointer] : point_data;
    end
  end

  // Entries, one clock gate each
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic        entry_clock;
    logic [45:0] contents;

    scp_clock_gate u_gate (
      .clk     (clk),
      .rst_n   (1'b1),
      .enable  (point_valid & (write_pointer == 3'(k))),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (to_entry) begin
        contents <= point_data;
      end
    end

    assign entry[k] = contents;
  end

  // Pointers and head valid
  logic take_entry;

  assign take_entry = head_open & stored;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sp_valid <= 1'b0;
      read_pointer <= 3'd0;
      write_pointer <= 3'd0;
      count <= 3'd0;
    end else begin
      sp_valid <= (sp_valid & !pop) | stored | point_valid;
      if (take_entry) begin
        read_pointer <= (read_pointer == 3'(DEPTH - 1)) ? 3'd0 : read_pointer + 3'd1;
      end
      if (to_entry) begin
        write_pointer <= (write_pointer == 3'(DEPTH - 1)) ? 3'd0 : write_pointer + 3'd1;
      end
      count <= count - {2'b0, take_entry} + {2'b0, to_entry};
    end
  end

endmodule
