// AHB-Lite slave on the fabric clock. ID, STATUS and the counters answer with
// no wait state. An access to 0x1000-0x3FFF goes over the configuration
// bridge with HREADYOUT low until the core answers, and ends with a two-cycle
// ERROR response when the core is seen in reset first.
module scp_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  output logic        bridge_start,
  output logic [11:0] bridge_address,
  output logic        bridge_write,
  input  logic        bridge_ready,
  input  logic        bridge_busy,
  input  logic        bridge_done,
  input  logic        bridge_failed,
  input  logic [31:0] bridge_rdata,
  input  logic        core_in_reset,

  output logic [5:0]  counter_index,
  input  logic [15:0] counter_value
);

  typedef enum logic [1:0] {
    IDLE,
    PENDING,
    WAITING,
    ERROR
  } state_t;

  localparam logic [31:0] ID_VALUE = 32'h5c50_0001;

  state_t      state;
  logic        transfer;
  logic        core_access;
  logic        fabric_read;
  logic [31:0] fabric_rdata;
  logic        rdata_load;
  logic        rdata_clk;

  assign transfer = ahb_hsel && ahb_hready && ahb_htrans[1] && state == IDLE;
  assign core_access = ahb_haddr[15:14] == 2'b00 && ahb_haddr[13:12] != 2'b00;
  assign fabric_read = transfer && !core_access && !ahb_hwrite;

  // fabric registers, read in the address phase
  assign counter_index = ahb_haddr[7:2];

  always_comb begin
    fabric_rdata = '0;
    if (ahb_haddr[15:2] == 14'h0000) begin
      fabric_rdata = ID_VALUE;
    end else if (ahb_haddr[15:2] == 14'h0001) begin
      fabric_rdata = {30'd0, bridge_busy, core_in_reset};
    end else if (ahb_haddr[15:8] == 8'h01 && !core_in_reset) begin
      fabric_rdata = {16'd0, counter_value};
    end
  end

  assign bridge_start = state == PENDING && !core_in_reset && bridge_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      // Low in reset, so that an address phase started as the pin releases
      // waits until the synchronized reset has let go of the slave
      state <= IDLE;
      ahb_hreadyout <= 1'b0;
      ahb_hresp <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          ahb_hresp <= 1'b0;
          if (!ahb_hreadyout) begin
            ahb_hreadyout <= 1'b1;
          end else if (transfer && core_access) begin
            ahb_hreadyout <= 1'b0;
            if (core_in_reset) begin
              ahb_hresp <= 1'b1;
              state <= ERROR;
            end else begin
              state <= PENDING;
            end
          end
        end
        PENDING: begin
          if (core_in_reset) begin
            ahb_hresp <= 1'b1;
            state <= ERROR;
          end else if (bridge_ready) begin
            state <= WAITING;
          end
        end
        WAITING: begin
          if (bridge_done) begin
            ahb_hreadyout <= 1'b1;
            state <= IDLE;
          end else if (bridge_failed) begin
            ahb_hresp <= 1'b1;
            state <= ERROR;
          end
        end
        ERROR: begin
          // HRESP stays high for the second cycle
          ahb_hreadyout <= 1'b1;
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (transfer && core_access) begin
      bridge_address <= ahb_haddr[13:2];
      bridge_write <= ahb_hwrite;
    end
  end

  assign rdata_load = fabric_read || (state == WAITING && bridge_done);

  scp_clock_gate u_rdata_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (rdata_load),
    .scan_en (scan_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      ahb_hrdata <= '0;
    end else if (state == WAITING) begin
      ahb_hrdata <= bridge_rdata;
    end else begin
      ahb_hrdata <= fabric_rdata;
    end
  end

endmodule
