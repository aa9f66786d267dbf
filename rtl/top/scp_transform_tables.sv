// The three 256x32 transform tables. Port 0 serves the merger's lookup or a
// table write, port 1 serves table reads from the control port.
module scp_transform_tables (
  input  logic        clk,

  input  logic        lookup_valid,
  input  logic [7:0]  lookup_segment,
  output logic [31:0] table_word [3],

  input  logic        write_valid,
  input  logic [1:0]  write_table,
  input  logic [7:0]  write_entry,
  input  logic [31:0] write_data,

  // read_table must hold into the cycle after read_valid
  input  logic        read_valid,
  input  logic [1:0]  read_table,
  input  logic [7:0]  read_entry,
  output logic [31:0] read_word
);

  logic [31:0] port1_word [3];
  logic [7:0]  port0_address;

  // a write takes port 0, the merger holds its choice for that cycle
  assign port0_address = write_valid ? write_entry : lookup_segment;

  for (genvar t = 0; t < 3; t++) begin : g_table
    logic selected;

    assign selected = write_table == 2'(t);

    scp_sram_256x32 u_sram (
      .clk       (clk),
      .p0_enable (lookup_valid || (write_valid && selected)),
      .p0_write  (write_valid && selected),
      .p0_addr   (port0_address),
      .p0_wdata  (write_data),
      .p0_rdata  (table_word[t]),
      .p1_enable (read_valid && read_table == 2'(t)),
      .p1_addr   (read_entry),
      .p1_rdata  (port1_word[t])
    );
  end

  always_comb begin
    case (read_table)
      2'd0: read_word = port1_word[0];
      2'd1: read_word = port1_word[1];
      default: read_word = port1_word[2];
    endcase
  end

endmodule
