// Core side of the control port: carries out one bridge command and answers
// it. Partition configuration and table writes answer at the next edge, a
// table read answers one edge later with the word from port 1.
module scp_core_registers (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        command_valid,
  input  logic [11:0] command_address,
  input  logic        command_write,
  input  logic [31:0] command_wdata,
  output logic        response_valid,
  output logic [31:0] response_rdata,

  output logic        table_write_valid,
  output logic        table_read_valid,
  output logic [1:0]  table_select,
  output logic [7:0]  table_entry,
  output logic [31:0] table_wdata,
  input  logic [31:0] table_rdata,

  output logic [3:0]  cfg_we,
  output logic [6:0]  cfg_addr,
  output logic [15:0] cfg_wdata,

  input  logic [10:0] queue_level
);

  logic is_config;
  logic is_table;
  logic is_level;
  logic read_pending;

  // word address: bits 13:2 of the byte address
  assign is_config = command_address[11:9] == 3'b010;
  assign is_table = command_address[11:10] == 2'b10 && command_address[9:8] != 2'b11;
  assign is_level = command_address == 12'hc00;

  assign table_select = command_address[9:8];
  assign table_entry = command_address[7:0];
  assign table_wdata = command_wdata;
  assign table_write_valid = command_valid && is_table && command_write;
  assign table_read_valid = command_valid && is_table && !command_write;

  assign cfg_addr = command_address[6:0];
  assign cfg_wdata = command_wdata[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      cfg_we <= 4'd0;
    end else begin
      read_pending <= table_read_valid;
      for (int p = 0; p < 4; p++) begin
        cfg_we[p] <= command_valid && is_config && command_write && command_address[8:7] == 2'(p);
      end
    end
  end

  assign response_valid = (command_valid && !table_read_valid) || read_pending;

  always_comb begin
    if (read_pending) begin
      response_rdata = table_rdata;
    end else if (is_level && !command_write) begin
      response_rdata = {21'd0, queue_level};
    end else begin
      response_rdata = '0;
    end
  end

endmodule
