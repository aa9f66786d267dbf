// Brockville-SCP top level: four partitions in a clockwise link ring, the
// merger, transform and point queue on the core clock, and the AHB-Lite
// control port on the fabric clock.
module brockville_scp (
  input  logic        clk_core,
  input  logic        clk_fabric,
  input  logic        rst_core_n,
  input  logic        rst_fabric_n,

  input  logic [63:0] hit_a_data,
  input  logic [63:0] hit_b_data,
  input  logic [3:0]  hit_a_valid,
  input  logic [3:0]  hit_b_valid,
  input  logic [3:0]  hit_a_last,
  input  logic [3:0]  hit_b_last,
  input  logic [7:0]  hit_a_event,
  input  logic [7:0]  hit_b_event,

  output logic [63:0] rd_data,
  output logic        rd_valid,
  input  logic        rd_ready,

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [10:0] scan_in,
  output logic [10:0] scan_out
);

  // 1,024 points in the SRAMs and three in the read-ahead
  localparam int QUEUE_CAPACITY = 1027;

  logic             core_reset_n;
  logic             fabric_reset_n;

  // partitions
  logic [3:0][47:0] sp_data;
  logic [3:0]       sp_valid;
  logic [3:0]       sp_ready;
  logic [31:0]      link_data [4];
  logic [3:0]       link_valid;
  logic [3:0]       link_ready;
  logic [3:0][6:0]  partition_event;
  logic [3:0]       cfg_we;
  logic [6:0]       cfg_addr;
  logic [15:0]      cfg_wdata;

  // point path
  logic             lookup_valid;
  logic [7:0]       lookup_segment;
  logic             point_valid;
  logic [7:0]       point_segment;
  logic [15:0]      point_u;
  logic [15:0]      point_v;
  logic [31:0]      table_word [3];
  logic [2:0]       transform_valid;
  logic             result_valid;
  logic [63:0]      result_data;
  logic [10:0]      queue_level;

  // control
  logic             bridge_start;
  logic [11:0]      bridge_address;
  logic             bridge_write;
  logic             bridge_ready;
  logic             bridge_busy;
  logic             bridge_done;
  logic             bridge_failed;
  logic [31:0]      bridge_rdata;
  logic             core_in_reset;
  logic             command_valid;
  logic [11:0]      command_address;
  logic             command_write;
  logic [31:0]      command_wdata;
  logic             response_valid;
  logic [31:0]      response_rdata;
  logic             table_write_valid;
  logic             table_read_valid;
  logic [1:0]       table_select;
  logic [7:0]       table_entry;
  logic [31:0]      table_wdata;
  logic [31:0]      table_rdata;
  logic [5:0]       counter_index;
  logic             counter_load;
  logic [15:0]      counter_value;

  // resets
  scp_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  scp_reset_sync u_fabric_reset (
    .clk       (clk_fabric),
    .rst_in_n  (rst_fabric_n),
    .test_mode (test_mode),
    .rst_out_n (fabric_reset_n)
  );

  // partitions, link m runs from u_part(m) to its clockwise neighbor
  scp_partition u_part0 (
    .clk_core       (clk_core),
    .rst_n          (core_reset_n),
    .hit_a_data     (hit_a_data[15:0]),
    .hit_a_valid    (hit_a_valid[0]),
    .hit_a_last     (hit_a_last[0]),
    .hit_a_event    (hit_a_event[1:0]),
    .hit_b_data     (hit_b_data[15:0]),
    .hit_b_valid    (hit_b_valid[0]),
    .hit_b_last     (hit_b_last[0]),
    .hit_b_event    (hit_b_event[1:0]),
    .sp_data        (sp_data[0]),
    .sp_valid       (sp_valid[0]),
    .sp_ready       (sp_ready[0]),
    .lnk_out_data   (link_data[0]),
    .lnk_out_valid  (link_valid[0]),
    .lnk_out_ready  (link_ready[0]),
    .lnk_in_data    (link_data[3]),
    .lnk_in_valid   (link_valid[3]),
    .lnk_in_ready   (link_ready[3]),
    .cfg_we         (cfg_we[0]),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .module_id      (2'd0),
    .evt_point      (partition_event[0][0]),
    .evt_unpaired   (partition_event[0][1]),
    .evt_evicted    (partition_event[0][2]),
    .evt_pair_drop  (partition_event[0][3]),
    .evt_point_drop (partition_event[0][4]),
    .evt_copy_drop  (partition_event[0][5]),
    .evt_gap_error  (partition_event[0][6]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[1:0]),
    .scan_out       (scan_out[1:0])
  );

  scp_partition u_part1 (
    .clk_core       (clk_core),
    .rst_n          (core_reset_n),
    .hit_a_data     (hit_a_data[31:16]),
    .hit_a_valid    (hit_a_valid[1]),
    .hit_a_last     (hit_a_last[1]),
    .hit_a_event    (hit_a_event[3:2]),
    .hit_b_data     (hit_b_data[31:16]),
    .hit_b_valid    (hit_b_valid[1]),
    .hit_b_last     (hit_b_last[1]),
    .hit_b_event    (hit_b_event[3:2]),
    .sp_data        (sp_data[1]),
    .sp_valid       (sp_valid[1]),
    .sp_ready       (sp_ready[1]),
    .lnk_out_data   (link_data[1]),
    .lnk_out_valid  (link_valid[1]),
    .lnk_out_ready  (link_ready[1]),
    .lnk_in_data    (link_data[0]),
    .lnk_in_valid   (link_valid[0]),
    .lnk_in_ready   (link_ready[0]),
    .cfg_we         (cfg_we[1]),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .module_id      (2'd1),
    .evt_point      (partition_event[1][0]),
    .evt_unpaired   (partition_event[1][1]),
    .evt_evicted    (partition_event[1][2]),
    .evt_pair_drop  (partition_event[1][3]),
    .evt_point_drop (partition_event[1][4]),
    .evt_copy_drop  (partition_event[1][5]),
    .evt_gap_error  (partition_event[1][6]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3:2]),
    .scan_out       (scan_out[3:2])
  );

  scp_partition u_part2 (
    .clk_core       (clk_core),
    .rst_n          (core_reset_n),
    .hit_a_data     (hit_a_data[47:32]),
    .hit_a_valid    (hit_a_valid[2]),
    .hit_a_last     (hit_a_last[2]),
    .hit_a_event    (hit_a_event[5:4]),
    .hit_b_data     (hit_b_data[47:32]),
    .hit_b_valid    (hit_b_valid[2]),
    .hit_b_last     (hit_b_last[2]),
    .hit_b_event    (hit_b_event[5:4]),
    .sp_data        (sp_data[2]),
    .sp_valid       (sp_valid[2]),
    .sp_ready       (sp_ready[2]),
    .lnk_out_data   (link_data[2]),
    .lnk_out_valid  (link_valid[2]),
    .lnk_out_ready  (link_ready[2]),
    .lnk_in_data    (link_data[1]),
    .lnk_in_valid   (link_valid[1]),
    .lnk_in_ready   (link_ready[1]),
    .cfg_we         (cfg_we[2]),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .module_id      (2'd2),
    .evt_point      (partition_event[2][0]),
    .evt_unpaired   (partition_event[2][1]),
    .evt_evicted    (partition_event[2][2]),
    .evt_pair_drop  (partition_event[2][3]),
    .evt_point_drop (partition_event[2][4]),
    .evt_copy_drop  (partition_event[2][5]),
    .evt_gap_error  (partition_event[2][6]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[5:4]),
    .scan_out       (scan_out[5:4])
  );

  scp_partition u_part3 (
    .clk_core       (clk_core),
    .rst_n          (core_reset_n),
    .hit_a_data     (hit_a_data[63:48]),
    .hit_a_valid    (hit_a_valid[3]),
    .hit_a_last     (hit_a_last[3]),
    .hit_a_event    (hit_a_event[7:6]),
    .hit_b_data     (hit_b_data[63:48]),
    .hit_b_valid    (hit_b_valid[3]),
    .hit_b_last     (hit_b_last[3]),
    .hit_b_event    (hit_b_event[7:6]),
    .sp_data        (sp_data[3]),
    .sp_valid       (sp_valid[3]),
    .sp_ready       (sp_ready[3]),
    .lnk_out_data   (link_data[3]),
    .lnk_out_valid  (link_valid[3]),
    .lnk_out_ready  (link_ready[3]),
    .lnk_in_data    (link_data[2]),
    .lnk_in_valid   (link_valid[2]),
    .lnk_in_ready   (link_ready[2]),
    .cfg_we         (cfg_we[3]),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .module_id      (2'd3),
    .evt_point      (partition_event[3][0]),
    .evt_unpaired   (partition_event[3][1]),
    .evt_evicted    (partition_event[3][2]),
    .evt_pair_drop  (partition_event[3][3]),
    .evt_point_drop (partition_event[3][4]),
    .evt_copy_drop  (partition_event[3][5]),
    .evt_gap_error  (partition_event[3][6]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:6]),
    .scan_out       (scan_out[7:6])
  );

  // the flow stitches the top's own chains
  assign scan_out[10:8] = 3'd0;

  // point path
  scp_merger #(
    .QUEUE_CAPACITY (QUEUE_CAPACITY)
  ) u_merger (
    .clk             (clk_core),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .sp_data         (sp_data),
    .sp_valid        (sp_valid),
    .sp_ready        (sp_ready),
    .table_busy      (table_write_valid),
    .queue_level     (queue_level),
    .transform_valid (transform_valid),
    .lookup_valid    (lookup_valid),
    .lookup_segment  (lookup_segment),
    .point_valid     (point_valid),
    .point_segment   (point_segment),
    .point_u         (point_u),
    .point_v         (point_v)
  );

  scp_transform_tables u_tables (
    .clk            (clk_core),
    .lookup_valid   (lookup_valid),
    .lookup_segment (lookup_segment),
    .table_word     (table_word),
    .write_valid    (table_write_valid),
    .write_table    (table_select),
    .write_entry    (table_entry),
    .write_data     (table_wdata),
    .read_valid     (table_read_valid),
    .read_table     (table_select),
    .read_entry     (table_entry),
    .read_word      (table_rdata)
  );

  scp_transform u_transform (
    .clk           (clk_core),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .point_valid   (point_valid),
    .point_segment (point_segment),
    .point_u       (point_u),
    .point_v       (point_v),
    .table_word    (table_word),
    .stage_valid   (transform_valid),
    .result_valid  (result_valid),
    .result_data   (result_data)
  );

  scp_point_queue u_queue (
    .clk         (clk_core),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .write_valid (result_valid),
    .write_data  (result_data),
    .rd_data     (rd_data),
    .rd_valid    (rd_valid),
    .rd_ready    (rd_ready),
    .level       (queue_level)
  );

  // control and status
  scp_ahb_slave u_ahb (
    .clk            (clk_fabric),
    .rst_n          (fabric_reset_n),
    .pin_rst_n      (rst_fabric_n),
    .scan_en        (scan_en),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .bridge_start   (bridge_start),
    .bridge_address (bridge_address),
    .bridge_write   (bridge_write),
    .bridge_ready   (bridge_ready),
    .bridge_busy    (bridge_busy),
    .bridge_done    (bridge_done),
    .bridge_failed  (bridge_failed),
    .bridge_rdata   (bridge_rdata),
    .core_in_reset  (core_in_reset),
    .counter_index  (counter_index),
    .counter_load   (counter_load),
    .counter_value  (counter_value)
  );

  scp_config_bridge u_bridge (
    .scan_en         (scan_en),
    .clk_fabric      (clk_fabric),
    .rst_fabric_n    (fabric_reset_n),
    .start           (bridge_start),
    .start_address   (bridge_address),
    .start_write     (bridge_write),
    .start_wdata     (ahb_hwdata),
    .ready           (bridge_ready),
    .busy            (bridge_busy),
    .done            (bridge_done),
    .failed          (bridge_failed),
    .rdata           (bridge_rdata),
    .core_in_reset   (core_in_reset),
    .clk_core        (clk_core),
    .rst_core_n      (core_reset_n),
    .command_valid   (command_valid),
    .command_address (command_address),
    .command_write   (command_write),
    .command_wdata   (command_wdata),
    .response_valid  (response_valid),
    .response_rdata  (response_rdata)
  );

  scp_core_registers u_core_registers (
    .clk               (clk_core),
    .rst_n             (core_reset_n),
    .command_valid     (command_valid),
    .command_address   (command_address),
    .command_write     (command_write),
    .command_wdata     (command_wdata),
    .response_valid    (response_valid),
    .response_rdata    (response_rdata),
    .table_write_valid (table_write_valid),
    .table_read_valid  (table_read_valid),
    .table_select      (table_select),
    .table_entry       (table_entry),
    .table_wdata       (table_wdata),
    .table_rdata       (table_rdata),
    .cfg_we            (cfg_we),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .queue_level       (queue_level)
  );

  scp_status_counters u_counters (
    .clk_core        (clk_core),
    .rst_core_n      (core_reset_n),
    .clk_fabric      (clk_fabric),
    .scan_en         (scan_en),
    .partition_event (partition_event),
    .point_stored    (result_valid),
    .read_index      (counter_index),
    .read_load       (counter_load),
    .read_value      (counter_value)
  );

endmodule
