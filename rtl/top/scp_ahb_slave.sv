// AHB-Lite slave on the fabric clock. Reads of 0x0100-0x01FF answer with one
// wait state, other fabric-side accesses with none. An access to 0x1000-0x3FFF goes over the
// configuration bridge with HREADYOUT low until the core answers, or ends with
// a two-cycle ERROR response when the core is seen in reset first. An address
// phase sampled while the slave is still in reset is held and served when the
// reset releases.
module scp_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pin_rst_n,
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
  output logic        counter_load,
  input  logic [15:0] counter_value
);

  typedef enum logic [2:0] {
    IDLE,
    PENDING,
    WAITING,
    ERROR,
    COUNTING
  } state_t;

  localparam logic [31:0] ID_VALUE = 32'h5c50_0001;

  state_t      state;
  logic        ready;
  logic        held_valid;
  logic [1:0]  ready_history;
  logic [15:2] held_address;
  logic        held_write;
  logic [15:2] address;
  logic        write;
  logic        transfer;
  logic        core_access;
  logic        count_read;
  logic        fabric_read;
  logic [31:0] fabric_rdata;
  logic        rdata_load;
  logic        rdata_clk;

  // Address phase held over the slave's reset. These flops have no reset,
  // because the address phase to hold is sampled after rst_fabric_n rises,
  // while rst_n still holds the rest of the slave. A master drives IDLE in
  // reset, so nothing is held when rst_n releases. A held transfer is kept for
  // at most two edges with HREADY low, one more than the reset synchronizer
  // needs.
  always_ff @(posedge clk) begin
    ready_history <= {ready_history[0], ahb_hready};
    if (rst_n) begin
      held_valid <= 1'b0;
    end else if (ahb_hready) begin
      held_valid <= ahb_hsel && ahb_htrans[1];
      held_address <= ahb_haddr[15:2];
      held_write <= ahb_hwrite;
    end else if (ready_history == 2'b00) begin
      held_valid <= 1'b0;
    end
  end

  // A held transfer extends its data phase until it is served. The pin keeps
  // HREADYOUT high while it is low, whatever state the flops start in.
  assign ahb_hreadyout = !pin_rst_n || (ready && !held_valid);

  // transfer decode, from the held address phase on the first edge out of reset
  assign address = held_valid ? held_address : ahb_haddr[15:2];
  assign write = held_valid ? held_write : ahb_hwrite;
  assign transfer = state == IDLE && (held_valid || (ahb_hsel && ahb_hready && ahb_htrans[1]));
  assign core_access = address[15:14] == 2'b00 && address[13:12] != 2'b00;
  assign count_read = transfer && !write && address[15:8] == 8'h01;
  assign fabric_read = transfer && !core_access && !write && !count_read;

  // fabric registers, read in the address phase
  always_comb begin
    fabric_rdata = '0;
    if (address == 14'h0000) begin
      fabric_rdata = ID_VALUE;
    end else if (address == 14'h0001) begin
      fabric_rdata = {30'd0, bridge_busy, core_in_reset};
    end
  end

  // counters, selected in the address phase and returned one edge later
  assign counter_index = address[7:2];
  assign counter_load = count_read;

  assign bridge_start = state == PENDING && !core_in_reset && bridge_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      ready <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          ahb_hresp <= 1'b0;
          if (count_read) begin
            ready <= 1'b0;
            state <= COUNTING;
          end else if (transfer && core_access) begin
            ready <= 1'b0;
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
            ready <= 1'b1;
            state <= IDLE;
          end else if (bridge_failed) begin
            ahb_hresp <= 1'b1;
            state <= ERROR;
          end
        end
        ERROR: begin
          // HRESP stays high for the second cycle
          ready <= 1'b1;
          state <= IDLE;
        end
        COUNTING: begin
          ready <= 1'b1;
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (transfer && core_access) begin
      bridge_address <= address[13:2];
      bridge_write <= write;
    end
  end

  assign rdata_load = fabric_read || state == COUNTING || (state == WAITING && bridge_done);

  scp_clock_gate u_rdata_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (rdata_load),
    .scan_en (scan_en),
    .gclk    (rdata_clk)
  );

  // A counter reads 0 while the fabric sees the core in reset. Its Gray value
  // was registered an edge before this flag is sampled, which orders the two.
  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      ahb_hrdata <= '0;
    end else if (state == WAITING) begin
      ahb_hrdata <= bridge_rdata;
    end else if (state == COUNTING) begin
      ahb_hrdata <= core_in_reset ? 32'd0 : {16'd0, counter_value};
    end else begin
      ahb_hrdata <= fabric_rdata;
    end
  end

endmodule
