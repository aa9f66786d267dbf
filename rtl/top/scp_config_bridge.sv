// Carries one control-port access at a time from the fabric clock to the core
// clock with a four-phase req/ack handshake. Address, write data and read data
// wait in hold registers without reset, so a reset of one side never changes
// what the other side may still take. Each side's synchronizer of the other
// side's handshake signal resets to busy, and a side out of reset starts only
// from an idle handshake. The fabric ends an access as failed when it sees
// the core in reset before the answer.
module scp_config_bridge (
  input  logic        scan_en,

  // fabric side
  input  logic        clk_fabric,
  input  logic        rst_fabric_n,
  input  logic        start,
  input  logic [11:0] start_address,
  input  logic        start_write,
  input  logic [31:0] start_wdata,
  output logic        ready,
  output logic        busy,
  output logic        done,
  output logic        failed,
  output logic [31:0] rdata,
  output logic        core_in_reset,

  // core side
  input  logic        clk_core,
  input  logic        rst_core_n,
  output logic        command_valid,
  output logic [11:0] command_address,
  output logic        command_write,
  output logic [31:0] command_wdata,
  input  logic        response_valid,
  input  logic [31:0] response_rdata
);

  // fabric side
  logic        req;
  logic        ack_seen;
  logic        core_running;
  logic        core_reset_before;
  logic        hold_clk;
  logic [11:0] hold_address;
  logic        hold_write;
  logic [31:0] hold_wdata;

  // core side
  logic        ack;
  logic        req_seen;
  logic        armed;
  logic        pending;
  logic        accept;
  logic        command_clk;
  logic        rdata_clk;

  // fabric side handshake
  scp_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (clk_fabric),
    .rst_n (rst_fabric_n),
    .d     (ack),
    .q     (ack_seen)
  );

  // rst_core_n here is the core's own synchronized reset
  scp_sync #(
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clk   (clk_fabric),
    .rst_n (rst_fabric_n),
    .d     (rst_core_n),
    .q     (core_running)
  );

  assign core_in_reset = !core_running;
  assign ready = !req && !ack_seen;
  assign busy = req || ack_seen;
  assign done = req && ack_seen;

  // The core reset must be seen on two fabric edges before the access fails.
  // The ack does not reset, and one edge covers the case where the two
  // synchronizers resolve an ack and a reset on different edges.
  assign failed = req && !ack_seen && core_in_reset && core_reset_before;

  always_ff @(posedge clk_fabric or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      req <= 1'b0;
      core_reset_before <= 1'b0;
    end else begin
      core_reset_before <= core_in_reset;
      if (start) begin
        req <= 1'b1;
      end else if (done || failed) begin
        req <= 1'b0;
      end
    end
  end

  scp_clock_gate u_hold_gate (
    .clk     (clk_fabric),
    .rst_n   (1'b1),
    .enable  (start),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_address <= start_address;
    hold_write <= start_write;
    hold_wdata <= start_wdata;
  end

  // core side handshake
  scp_sync #(
    .RESET_VALUE (1'b1)
  ) u_req_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (req),
    .q     (req_seen)
  );

  assign accept = armed && req_seen && !ack && !pending;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      armed <= 1'b0;
      pending <= 1'b0;
      command_valid <= 1'b0;
    end else begin
      if (!req_seen && !ack) begin
        armed <= 1'b1;
      end
      if (accept) begin
        pending <= 1'b1;
      end else if (response_valid) begin
        pending <= 1'b0;
      end
      command_valid <= accept;
    end
  end

  // The ack has no reset and holds while the core is in reset, because the
  // req synchronizer then reads busy. An answer given just before a core
  // reset therefore still reaches the fabric, and a failed access is one
  // that the core never carried out.
  always_ff @(posedge clk_core) begin
    ack <= req_seen && (ack || response_valid);
  end

  scp_clock_gate u_command_gate (
    .clk     (clk_core),
    .rst_n   (1'b1),
    .enable  (accept),
    .scan_en (scan_en),
    .gclk    (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_address <= hold_address;
    command_write <= hold_write;
    command_wdata <= hold_wdata;
  end

  scp_clock_gate u_rdata_gate (
    .clk     (clk_core),
    .rst_n   (1'b1),
    .enable  (response_valid),
    .scan_en (scan_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata <= response_rdata;
  end

endmodule
