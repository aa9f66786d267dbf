// Event pulse for one status counter. Events that arrive together are kept as
// a pending count and sent one pulse a cycle, so the counter steps by one.
// The pending count saturates, which only a sustained overload can reach.
module scp_event_pulse #(
  parameter int WIDTH = 3,
  parameter int PENDING_WIDTH = WIDTH + 6
) (
  input  logic             clk,
  input  logic             rst_n,
  // verilator lint_off UNUSEDSIGNAL
  // scan_en is kept so that every unit has the same control ports
  input  logic             scan_en,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [WIDTH-1:0] count,
  output logic             pulse
);

  if (WIDTH == 1) begin : g_single
    // At most one event a cycle, so nothing is ever pending
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pulse <= 1'b0;
      end else begin
        pulse <= count[0];
      end
    end
  end else begin : g_pending
    logic [PENDING_WIDTH-1:0] pending;
    logic [PENDING_WIDTH-1:0] pending_less;
    logic [PENDING_WIDTH:0]   carried;
    logic [WIDTH-1:0]         count_less;
    logic                     pending_busy;
    logic                     count_busy;

    // The count comes late in the cycle, so one pulse is taken off the
    // pending count before it is added, not after.
    assign pending_busy = pending != '0;
    assign count_busy = count != '0;
    assign pending_less = pending - 1'b1;
    assign carried = {1'b0, pending_less} + (PENDING_WIDTH + 1)'(count);
    assign count_less = count - 1'b1;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pending <= '0;
        pulse <= 1'b0;
      end else begin
        pulse <= pending_busy | count_busy;
        if (!pending_busy) begin
          pending <= count_busy ? PENDING_WIDTH'(count_less) : '0;
        end else if (carried[PENDING_WIDTH]) begin
          pending <= '1;
        end else begin
          pending <= carried[PENDING_WIDTH-1:0];
        end
      end
    end
  end

endmodule
