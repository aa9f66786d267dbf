// Self-checking testbench of brockville_scp, driven by the cases in tests/cases
`timescale 1ns/1ps

module brockville_scp_tb;

  localparam int MEM_WORDS = 8192;
  localparam int MAX_EXP = 4096;
  localparam int MAX_SEG = 16;
  localparam int MAX_OPS = 2048;
  localparam int MAX_ERRORS = 20;

  localparam logic [7:0] OP_HITS = 8'h01;
  localparam logic [7:0] OP_IDLE = 8'h02;
  localparam logic [7:0] OP_RDMODE = 8'h03;
  localparam logic [7:0] OP_AHB = 8'h04;
  localparam logic [7:0] OP_WAITAHB = 8'h05;
  localparam logic [7:0] OP_RESET = 8'h06;
  localparam logic [7:0] OP_SEGMENT = 8'h07;
  localparam logic [7:0] OP_SEGDEF = 8'h08;
  localparam logic [7:0] OP_EXP = 8'h09;
  localparam logic [7:0] OP_WSTART = 8'h0A;
  localparam logic [7:0] OP_WSTOP = 8'h0B;
  localparam logic [7:0] OP_SWEEP = 8'h0C;
  localparam logic [7:0] OP_NOTE = 8'h0D;
  localparam logic [7:0] OP_END = 8'h0E;
  localparam logic [7:0] OP_FABRIC_ACCESS = 8'h0F;
  localparam logic [7:0] OP_FABRIC_COUNT = 8'h10;
  localparam logic [7:0] OP_CORE_COUNT = 8'h11;

  localparam int CMP_NONE = 0;
  localparam int CMP_EXACT = 1;
  localparam int CMP_EITHER = 2;
  localparam int CMP_SLOT = 3;
  localparam int CMP_RECEIVED = 4;
  localparam int CMP_DROPPED = 5;
  localparam int CMP_TOTAL = 6;
  localparam int CMP_PRINT = 7;

  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_ANY = 2;
  localparam int RESULT_ABANDONED = 2;

  localparam int SEG_EXACT = 0;
  localparam int SEG_PREFIX = 1;
  localparam int SEG_SUBSEQUENCE = 2;

  // Clocks
  real core_period;
  real fabric_period;
  real fabric_phase;

  logic clk_core;
  logic clk_fabric;
  logic rst_core_n;
  logic rst_fabric_n;

  initial begin
    core_period = 12.5;
    fabric_period = 25.0;
    fabric_phase = 7.37;
    if ($value$plusargs("period_ns=%f", core_period)) begin
    end
    clk_core = 1'b0;
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    clk_fabric = 1'b0;
    #(fabric_phase);
    forever begin
      #(fabric_period / 2.0);
      clk_fabric = ~clk_fabric;
    end
  end

  // Device
  logic [63:0] hit_a_data;
  logic [63:0] hit_b_data;
  logic [3:0] hit_a_valid;
  logic [3:0] hit_b_valid;
  logic [3:0] hit_a_last;
  logic [3:0] hit_b_last;
  logic [7:0] hit_a_event;
  logic [7:0] hit_b_event;
  logic [63:0] rd_data;
  logic rd_valid;
  logic rd_ready;
  logic ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic ahb_hready;
  logic [31:0] ahb_hwdata;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic scan_en;
  logic test_mode;
  logic [10:0] scan_in;
  logic [10:0] scan_out;

  // Bus ready. Normally this is the only slave, so HREADY is its own
  // HREADYOUT. With shared_bus set, another slave is the bus default and
  // HREADY follows this one only during its own data phase.
  bit shared_bus;
  logic own_data_phase;

  always @(posedge clk_fabric or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      own_data_phase <= 1'b0;
    end else if (ahb_hready) begin
      own_data_phase <= ahb_hsel && ahb_htrans[1];
    end
  end

  assign ahb_hready = shared_bus && !own_data_phase ? 1'b1 : ahb_hreadyout;

  brockville_scp dut (
    .clk_core(clk_core),
    .clk_fabric(clk_fabric),
    .rst_core_n(rst_core_n),
    .rst_fabric_n(rst_fabric_n),
    .hit_a_data(hit_a_data),
    .hit_b_data(hit_b_data),
    .hit_a_valid(hit_a_valid),
    .hit_b_valid(hit_b_valid),
    .hit_a_last(hit_a_last),
    .hit_b_last(hit_b_last),
    .hit_a_event(hit_a_event),
    .hit_b_event(hit_b_event),
    .rd_data(rd_data),
    .rd_valid(rd_valid),
    .rd_ready(rd_ready),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hready(ahb_hready),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Case file and expected points
  logic [191:0] mem [0:MEM_WORDS-1];
  logic [63:0] exp_point [0:MAX_EXP-1];
  logic exp_probe [0:MAX_EXP-1];
  logic [3:0] exp_slot [0:MAX_EXP-1];
  int exp_latency [0:MAX_EXP-1];
  int exp_count;
  int seg_mode [0:MAX_SEG-1];
  int seg_start [0:MAX_SEG-1][0:3];
  int seg_len [0:MAX_SEG-1][0:3];
  string test_name;

  // Progress and results
  int errors;
  int core_cycle;
  int current_seg;
  int ptr [0:3];
  int received [0:3];
  int received_total;
  int matched_total;
  int mark_edge [0:15];
  int worst_latency;
  int probes_seen;
  bit reset_seen;
  bit checking;
  bit window_active;
  int window_reads;
  int window_start_cycle;
  int ahb_checked;
  int resets_done;
  int released_count;
  bit core_in_reset;
  bit fabric_in_reset;

  task automatic fail(input string text);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("BENCH FAIL %s (core cycle %0d, %0t)", text, core_cycle, $realtime);
    end
    if (errors == MAX_ERRORS) begin
      $display("BENCH FAIL too many errors, stopping");
      $finish(0);
    end
  endtask

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
  end

  // AHB-Lite master: one transfer at a time, address phase then data phase
  logic [191:0] op_word [0:MAX_OPS-1];
  int op_reset_kind [0:MAX_OPS-1];
  int op_reset_delay [0:MAX_OPS-1];
  int op_release_mark [0:MAX_OPS-1];
  int op_result [0:MAX_OPS-1];
  logic [31:0] op_rdata [0:MAX_OPS-1];
  realtime op_start [0:MAX_OPS-1];
  realtime op_end [0:MAX_OPS-1];
  int op_count;
  int op_done;
  int slot_result [0:15];

  logic sample_ready;
  logic sample_resp;
  logic [31:0] sample_rdata;

  initial begin
    forever begin
      @(posedge clk_fabric);
      #(fabric_period / 2.0);
      sample_ready = ahb_hreadyout;
      sample_resp = ahb_hresp;
      sample_rdata = ahb_hrdata;
    end
  end

  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_haddr = 16'h0000;
    ahb_hsize = 3'b010;
  endtask

  task automatic ahb_address(input int index);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = op_word[index][154];
    ahb_haddr = op_word[index][15:0];
    ahb_hsize = 3'b010;
    op_start[index] = $realtime;
  endtask

  task automatic pulse_reset(input bit core, input bit fabric, input realtime delay_ns,
                             input realtime length_ns);
    fork
      begin
        #(delay_ns);
        if (core) begin
          rst_core_n = 1'b0;
          core_in_reset = 1'b1;
          for (int m = 0; m < 4; m++) begin
            received[m] = 0;
          end
          received_total = 0;
        end
        if (fabric) begin
          rst_fabric_n = 1'b0;
          fabric_in_reset = 1'b1;
        end
        #(length_ns);
        if (core) begin
          rst_core_n = 1'b1;
          core_in_reset = 1'b0;
        end
        if (fabric) begin
          rst_fabric_n = 1'b1;
          fabric_in_reset = 1'b0;
        end
        resets_done++;
        released_count++;
      end
    join_none
  endtask

  task automatic check_op(input int index);
    logic [191:0] word;
    logic [31:0] expect0;
    logic [31:0] expect1;
    logic [31:0] mask;
    logic [31:0] got;
    int cmp;
    int resp_mode;
    int module_index;
    int result;
    word = op_word[index];
    expect0 = word[79:48];
    expect1 = word[111:80];
    mask = word[143:112];
    cmp = int'(word[147:144]);
    module_index = int'(word[151:148]);
    resp_mode = int'(word[153:152]);
    result = op_result[index];
    got = op_rdata[index];
    if (word[154]) begin
      slot_result[module_index] = result;
    end
    if (resp_mode == RESP_OKAY && result != 0) begin
      fail($sformatf("AHB %s 0x%04h: response %0d, OKAY expected", word[154] ? "write" : "read",
                     word[15:0], result));
      return;
    end
    if (resp_mode == RESP_ERROR && result != 1) begin
      fail($sformatf("AHB %s 0x%04h: response %0d, ERROR expected", word[154] ? "write" : "read",
                     word[15:0], result));
      return;
    end
    if (result != 0 || word[154]) begin
      ahb_checked++;
      return;
    end
    case (cmp)
      CMP_EXACT: begin
        if ((got & mask) != (expect0 & mask)) begin
          fail($sformatf("AHB read 0x%04h: 0x%08h, expected 0x%08h under mask 0x%08h",
                         word[15:0], got, expect0, mask));
        end
      end
      CMP_EITHER: begin
        if ((got & mask) != (expect0 & mask) && (got & mask) != (expect1 & mask)) begin
          fail($sformatf("AHB read 0x%04h: 0x%08h, expected 0x%08h or 0x%08h",
                         word[15:0], got, expect0, expect1));
        end
      end
      CMP_SLOT: begin
        if (got != (slot_result[module_index] == 0 ? expect0 : expect1)) begin
          fail($sformatf("AHB read 0x%04h: 0x%08h after a write that ended %0d",
                         word[15:0], got, slot_result[module_index]));
        end
      end
      CMP_RECEIVED: begin
        if (got != (received[module_index] & 32'hFFFF)) begin
          fail($sformatf("point counter of module %0d reads %0d, %0d points were read out",
                         module_index, got, received[module_index]));
        end
      end
      CMP_DROPPED: begin
        $display("module %0d: %0d of %0d points read out, %0d dropped (model with its merger: %0d)",
                 module_index, received[module_index], expect0, got, expect1);
        if (got != ((expect0 - received[module_index]) & 32'hFFFF)) begin
          fail($sformatf("drop counter of module %0d reads %0d, expected %0d missing points",
                         module_index, got, expect0 - received[module_index]));
        end
      end
      CMP_TOTAL: begin
        if (got != (received_total & 32'hFFFF)) begin
          fail($sformatf("stored-point counter reads %0d, %0d points were read out",
                         got, received_total));
        end
      end
      CMP_PRINT: begin
        $display("AHB read 0x%04h: 0x%08h", word[15:0], got);
      end
      default: begin
      end
    endcase
    ahb_checked++;
  endtask

  initial begin
    int index;
    int waited;
    int phase;
    bit abandoned;
    ahb_idle();
    ahb_hwdata = 32'h0;
    op_count = 0;
    op_done = 0;
    index = 0;
    phase = 0;
    forever begin
      if (op_done == op_count) begin
        @(posedge clk_fabric);
        continue;
      end
      index = op_done;
      if (op_word[index][156]) begin
        wait (released_count > op_release_mark[index]);
      end else begin
        @(posedge clk_fabric);
        #1;
      end
      while (fabric_in_reset) begin
        @(posedge clk_fabric);
        #1;
      end

      ahb_address(index);
      if (op_reset_kind[index] != 0) begin
        if (op_reset_kind[index] == 1) begin
          pulse_reset(1'b1, 1'b0, op_reset_delay[index] * core_period + core_period / 3.0, 200.0);
        end else begin
          pulse_reset(1'b0, 1'b1, op_reset_delay[index] * fabric_period + fabric_period / 3.0, 200.0);
        end
      end

      abandoned = 1'b0;
      waited = 0;
      do begin
        @(posedge clk_fabric or posedge fabric_in_reset);
        if (fabric_in_reset) begin
          abandoned = 1'b1;
          break;
        end
        #1;
        waited++;
      end while (!sample_ready && waited < 400);
      if (!abandoned && waited < 400) begin
        ahb_hwdata = op_word[index][47:16];
        ahb_idle();
        waited = 0;
        do begin
          @(posedge clk_fabric or posedge fabric_in_reset);
          if (fabric_in_reset) begin
            abandoned = 1'b1;
            break;
          end
          #1;
          waited++;
        end while (!sample_ready && waited < 400);
      end
      if (abandoned) begin
        ahb_idle();
        op_result[index] = RESULT_ABANDONED;
        op_rdata[index] = 32'h0;
      end else if (waited >= 400) begin
        fail($sformatf("AHB transfer to 0x%04h never completes", op_word[index][15:0]));
        ahb_idle();
        op_result[index] = 3;
        op_rdata[index] = 32'h0;
      end else begin
        op_result[index] = int'(sample_resp);
        op_rdata[index] = sample_rdata;
      end
      op_end[index] = $realtime;
      check_op(index);
      op_done++;
    end
  end

  // Monitor: samples late in each core cycle what the next edge will transfer
  bit collecting;
  logic [63:0] collected [$];
  bit previous_valid;
  bit previous_taken;
  int shown_edge;
  bit after_reset_cycle;

  task automatic check_point(input logic [63:0] point);
    int m;
    int base;
    int length;
    int i;
    bit found;
    m = int'(point[63:62]);
    base = seg_start[current_seg][m];
    length = seg_len[current_seg][m];
    received[m]++;
    received_total++;
    if (seg_mode[current_seg] == SEG_SUBSEQUENCE) begin
      found = 1'b0;
      for (i = ptr[m]; i < length; i++) begin
        if (exp_point[base + i] == point) begin
          found = 1'b1;
          break;
        end
      end
      if (!found) begin
        fail($sformatf("module %0d: point 0x%016h is not among the %0d expected ones left",
                       m, point, length - ptr[m]));
        return;
      end
      ptr[m] = i + 1;
      matched_total++;
      return;
    end
    if (ptr[m] >= length) begin
      fail($sformatf("module %0d: unexpected point 0x%016h after all %0d expected", m, point, length));
      return;
    end
    if (exp_point[base + ptr[m]] != point) begin
      fail($sformatf("module %0d point %0d: 0x%016h, expected 0x%016h", m, ptr[m], point,
                     exp_point[base + ptr[m]]));
    end else begin
      matched_total++;
      if (exp_probe[base + ptr[m]]) begin
        int latency;
        latency = shown_edge - mark_edge[exp_slot[base + ptr[m]]];
        probes_seen++;
        $display("latency probe %0d: %0d cycles from the later hit to rd_valid (model %0d)",
                 exp_slot[base + ptr[m]], latency, exp_latency[base + ptr[m]]);
        if (latency > worst_latency) begin
          worst_latency = latency;
        end
        if (latency != exp_latency[base + ptr[m]]) begin
          fail($sformatf("latency probe %0d: %0d cycles, the pipeline timing gives %0d",
                         exp_slot[base + ptr[m]], latency, exp_latency[base + ptr[m]]));
        end
      end
    end
    ptr[m]++;
  endtask

  initial begin
    previous_valid = 1'b0;
    previous_taken = 1'b0;
    after_reset_cycle = 1'b0;
    shown_edge = 0;
    forever begin
      @(posedge clk_core);
      #(core_period * 0.75);
      if (!reset_seen) begin
        continue;
      end
      if (!rst_core_n || after_reset_cycle) begin
        if (rd_valid !== 1'b0) begin
          fail("rd_valid is not low during a core reset or in the cycle after it");
        end
        after_reset_cycle = !rst_core_n;
        previous_valid = 1'b0;
        previous_taken = 1'b0;
        continue;
      end
      if (rd_valid && (!previous_valid || previous_taken)) begin
        shown_edge = core_cycle;
      end
      previous_valid = rd_valid;
      previous_taken = rd_valid && rd_ready;
      if (rd_valid && rd_ready) begin
        if (window_active) begin
          window_reads++;
        end
        if (checking) begin
          check_point(rd_data);
        end else if (collecting) begin
          collected.push_back(rd_data);
        end
      end
    end
  end

  // Core-side stimulus
  int rd_mode;
  int rd_duty;
  logic [15:0] lfsr;

  task automatic drive_hits(input logic [191:0] word);
    for (int m = 0; m < 4; m++) begin
      logic [19:0] a;
      logic [19:0] b;
      a = word[40 * m +: 20];
      b = word[40 * m + 20 +: 20];
      hit_a_valid[m] = a[19];
      hit_a_last[m] = a[18];
      hit_a_event[2 * m +: 2] = a[17:16];
      hit_a_data[16 * m +: 16] = a[15:0];
      hit_b_valid[m] = b[19];
      hit_b_last[m] = b[18];
      hit_b_event[2 * m +: 2] = b[17:16];
      hit_b_data[16 * m +: 16] = b[15:0];
    end
  endtask

  task automatic next_ready();
    case (rd_mode)
      0: rd_ready = 1'b0;
      1: rd_ready = 1'b1;
      default: begin
        rd_ready = (int'(lfsr[3:0]) < rd_duty);
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
    endcase
  endtask

  // One core cycle: inputs change a quarter period after the edge
  task automatic cycle_with(input logic [191:0] word);
    drive_hits(word);
    next_ready();
    @(posedge clk_core);
    #(core_period / 4.0);
  endtask

  task automatic idle_cycles(input int count);
    for (int i = 0; i < count; i++) begin
      cycle_with('0);
    end
  endtask

  task automatic push_op(input logic [191:0] word, input int reset_kind, input int reset_delay);
    if (op_count >= MAX_OPS) begin
      fail("too many AHB transfers");
      return;
    end
    op_word[op_count] = word;
    op_reset_kind[op_count] = reset_kind;
    op_reset_delay[op_count] = reset_delay;
    op_release_mark[op_count] = released_count;
    op_result[op_count] = -1;
    op_count++;
  endtask

  task automatic wait_ops();
    int guard;
    guard = 0;
    while (op_done < op_count) begin
      cycle_with('0);
      guard++;
      if (guard > 200000) begin
        fail("AHB queue does not drain");
        return;
      end
    end
  endtask

  function automatic logic [191:0] ahb_word(input bit write, input logic [15:0] address,
                                            input logic [31:0] wdata, input int resp,
                                            input bit after_reset);
    logic [191:0] word;
    word = '0;
    word[191:184] = OP_AHB;
    word[15:0] = address;
    word[47:16] = wdata;
    word[143:112] = 32'hFFFFFFFF;
    word[147:144] = 4'(CMP_NONE);
    word[153:152] = 2'(resp);
    word[154] = write;
    word[156] = after_reset;
    return word;
  endfunction

  // Table write with a reset swept over every cycle of it; each step then reads the
  // entry back in the first fabric cycle after the reset and once more when idle.
  task automatic run_sweep(input logic [191:0] word);
    bit fabric;
    logic [15:0] address;
    logic [15:0] neighbor;
    logic [31:0] previous;
    logic [31:0] base;
    logic [31:0] value;
    logic [31:0] neighbor_value;
    int limit;
    int steps;
    int index;
    int result;
    int okay_count;
    int error_count;
    int abandon_count;
    realtime duration;
    fabric = word[0];
    address = word[31:16];
    previous = word[63:32];
    base = word[95:64];
    limit = int'(word[103:96]);
    neighbor = address ^ 16'h0004;
    okay_count = 0;
    error_count = 0;
    abandon_count = 0;

    push_op(ahb_word(1'b0, neighbor, 32'h0, RESP_OKAY, 1'b0), 0, 0);
    wait_ops();
    neighbor_value = op_rdata[op_count - 1];
    push_op(ahb_word(1'b1, address, base, RESP_OKAY, 1'b0), 0, 0);
    index = op_count - 1;
    wait_ops();
    duration = op_end[index] - op_start[index];
    previous = base;
    if (fabric) begin
      steps = int'(duration / fabric_period) + 2;
    end else begin
      steps = int'(duration / core_period) + 2;
    end
    if (steps > limit) begin
      steps = limit;
    end

    for (int k = 0; k < steps; k++) begin
      value = base + 32'(k) + 32'h1;
      push_op(ahb_word(1'b1, address, value, RESP_ANY, 1'b0), fabric ? 2 : 1, k);
      index = op_count - 1;
      push_op(ahb_word(1'b0, address, 32'h0, RESP_ANY, 1'b1), 0, 0);
      wait_ops();
      result = op_result[index];
      if (result == 0) okay_count++;
      if (result == 1) error_count++;
      if (result == RESULT_ABANDONED) abandon_count++;
      if (fabric && result == 1) begin
        fail($sformatf("sweep step %0d: a write ends ERROR with the core out of reset", k));
      end
      if (!fabric && result == RESULT_ABANDONED) begin
        fail($sformatf("sweep step %0d: write abandoned in a core reset", k));
      end
      if (op_result[index + 1] == 0) begin
        if (result == 0 && op_rdata[index + 1] != value) begin
          fail($sformatf("sweep step %0d: first read after the reset 0x%08h, written 0x%08h",
                         k, op_rdata[index + 1], value));
        end
        if (result == 1 && op_rdata[index + 1] != previous) begin
          fail($sformatf("sweep step %0d: first read after the reset 0x%08h, the ERROR write changed 0x%08h",
                         k, op_rdata[index + 1], previous));
        end
        if (result == RESULT_ABANDONED && op_rdata[index + 1] != previous
            && op_rdata[index + 1] != value) begin
          fail($sformatf("sweep step %0d: first read after the reset 0x%08h, neither 0x%08h nor 0x%08h",
                         k, op_rdata[index + 1], previous, value));
        end
      end else if (op_result[index + 1] != 1) begin
        fail($sformatf("sweep step %0d: first access after the reset ended %0d",
                       k, op_result[index + 1]));
      end

      // wait until the fabric sees the core out of reset
      for (int poll = 0; poll < 64; poll++) begin
        push_op(ahb_word(1'b0, 16'h0004, 32'h0, RESP_OKAY, 1'b0), 0, 0);
        wait_ops();
        if (op_rdata[op_count - 1][0] == 1'b0) begin
          break;
        end
      end
      push_op(ahb_word(1'b0, address, 32'h0, RESP_OKAY, 1'b0), 0, 0);
      push_op(ahb_word(1'b0, neighbor, 32'h0, RESP_OKAY, 1'b0), 0, 0);
      wait_ops();
      if (result == 0 && op_rdata[op_count - 2] != value) begin
        fail($sformatf("sweep step %0d: entry 0x%08h after an OKAY write of 0x%08h",
                       k, op_rdata[op_count - 2], value));
      end
      if (result == 1 && op_rdata[op_count - 2] != previous) begin
        fail($sformatf("sweep step %0d: entry 0x%08h after an ERROR write, was 0x%08h",
                       k, op_rdata[op_count - 2], previous));
      end
      if (result == RESULT_ABANDONED && op_rdata[op_count - 2] != previous
          && op_rdata[op_count - 2] != value) begin
        fail($sformatf("sweep step %0d: entry 0x%08h is neither 0x%08h nor 0x%08h",
                       k, op_rdata[op_count - 2], previous, value));
      end
      if (op_rdata[op_count - 1] != neighbor_value) begin
        fail($sformatf("sweep step %0d: neighboring entry changed to 0x%08h", k, op_rdata[op_count - 1]));
      end
      previous = op_rdata[op_count - 2];

      // a later write must land after the interrupted one
      value = value ^ 32'h5A5A0000;
      push_op(ahb_word(1'b1, address, value, RESP_OKAY, 1'b0), 0, 0);
      push_op(ahb_word(1'b0, address, 32'h0, RESP_OKAY, 1'b0), 0, 0);
      wait_ops();
      idle_cycles(20);
      push_op(ahb_word(1'b0, address, 32'h0, RESP_OKAY, 1'b0), 0, 0);
      wait_ops();
      if (op_rdata[op_count - 2] != value || op_rdata[op_count - 1] != value) begin
        fail($sformatf("sweep step %0d: order lost, wrote 0x%08h, read 0x%08h then 0x%08h",
                       k, value, op_rdata[op_count - 2], op_rdata[op_count - 1]));
      end
      previous = value;
    end
    $display("check: %s reset swept over %0d %s cycles of a %0.1f ns table write: %0d OKAY, %0d ERROR, %0d cut",
             fabric ? "fabric" : "core", steps, fabric ? "fabric" : "core", duration,
             okay_count, error_count, abandon_count);
  endtask

  task automatic close_segment();
    string kind;
    for (int m = 0; m < 4; m++) begin
      if (seg_mode[current_seg] == SEG_EXACT && ptr[m] != seg_len[current_seg][m]) begin
        fail($sformatf("segment %0d module %0d: %0d of %0d expected points read out",
                       current_seg, m, ptr[m], seg_len[current_seg][m]));
      end
    end
    kind = "in-order subset";
    if (seg_mode[current_seg] == SEG_EXACT) kind = "exact";
    if (seg_mode[current_seg] == SEG_PREFIX) kind = "prefix before a core reset";
    $display("check: segment %0d (%s) ends with %0d, %0d, %0d, %0d points matched of %0d, %0d, %0d, %0d",
             current_seg, kind, ptr[0], ptr[1], ptr[2], ptr[3], seg_len[current_seg][0], seg_len[current_seg][1],
             seg_len[current_seg][2], seg_len[current_seg][3]);
  endtask

  // Core reset with link 0 backed up
  function automatic logic [19:0] hit_field(input bit valid, input bit last, input logic [1:0] tag,
                                            input logic [9:0] strip, input logic [5:0] charge);
    return {valid, last, tag, strip, charge};
  endfunction

  function automatic logic [191:0] with_stream(input logic [191:0] word, input int module_index,
                                               input bit side_b, input logic [19:0] field);
    word[40 * module_index + 20 * side_b +: 20] = field;
    return word;
  endfunction

  function automatic logic [191:0] all_last(input logic [1:0] tag);
    logic [191:0] word;
    word = '0;
    for (int m = 0; m < 4; m++) begin
      word = with_stream(word, m, 1'b0, hit_field(1'b0, 1'b1, tag, 10'd0, 6'd0));
      word = with_stream(word, m, 1'b1, hit_field(1'b0, 1'b1, tag, 10'd0, 6'd0));
    end
    return word;
  endfunction

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    push_op(ahb_word(1'b0, address, 32'h0, RESP_OKAY, 1'b0), 0, 0);
    wait_ops();
    value = op_rdata[op_count - 1];
  endtask

  // Direct bus cycles for the reset checks, used with the op queue drained.
  // The slave's outputs and HREADY change only at fabric edges, so what is
  // seen 1 ns after one edge is what the next edge samples.
  task automatic bus_cycle(output bit ready, output bit resp, output logic [31:0] rdata);
    ready = ahb_hready;
    resp = ahb_hresp;
    rdata = ahb_hrdata;
    @(posedge clk_fabric);
    #1;
  endtask

  task automatic bus_wait(output bit resp, output logic [31:0] rdata, output bit timed_out);
    bit ready;
    int waited;
    waited = 0;
    do begin
      bus_cycle(ready, resp, rdata);
      waited++;
    end while (!ready && waited < 400);
    timed_out = !ready;
  endtask

  task automatic bus_address(input bit write, input logic [15:0] address);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    ahb_hsize = 3'b010;
  endtask

  // ahb_hreadyout in the power-up reset, from half a nanosecond after the pin
  // falls and then one nanosecond after every fabric edge until it rises. The
  // held address phase must not reach it, whatever state its flops start in.
  task automatic power_up_ready();
    int edges;
    int low_edges;
    bit low_at_start;
    #0.5;
    low_at_start = ahb_hreadyout !== 1'b1;
    if (low_at_start) begin
      fail($sformatf("power-up reset: ahb_hreadyout is %b before the first fabric edge", ahb_hreadyout));
    end
    edges = 0;
    low_edges = 0;
    forever begin
      @(posedge clk_fabric or posedge rst_fabric_n);
      if (rst_fabric_n !== 1'b0) begin
        break;
      end
      #1;
      edges++;
      if (ahb_hreadyout !== 1'b1) begin
        low_edges++;
      end
    end
    if (low_edges > 0) begin
      fail($sformatf("power-up reset: ahb_hreadyout not high at %0d of the %0d fabric edges in reset",
                     low_edges, edges));
    end else if (!low_at_start) begin
      $display("check: ahb_hreadyout high in the power-up reset, before and at its %0d fabric edges",
               edges);
    end
  endtask

  // A fabric reset of 200 ns that starts a third of a cycle after a fabric
  // edge. It returns at the release, with the edges in reset counted where
  // ahb_hreadyout was low.
  task automatic fabric_reset(output int low_edges);
    ahb_idle();
    @(posedge clk_fabric);
    #(fabric_period / 3.0);
    rst_fabric_n = 1'b0;
    fabric_in_reset = 1'b1;
    low_edges = 0;
    for (int i = 0; i < 8; i++) begin
      @(posedge clk_fabric);
      if (ahb_hreadyout !== 1'b1) begin
        low_edges++;
      end
    end
    #(fabric_period / 3.0);
    rst_fabric_n = 1'b1;
    fabric_in_reset = 1'b0;
    resets_done++;
  endtask

  // Fabric reset with another slave as the bus default, then a table access
  // whose address phase starts at the given edge after the pin rises
  task automatic run_fabric_access(input logic [191:0] word);
    logic [15:0] address;
    logic [31:0] value;
    logic [31:0] rdata;
    int edge_number;
    int low_edges;
    bit write;
    bit resp;
    bit timed_out;
    string kind;
    address = word[15:0];
    value = word[47:16];
    edge_number = int'(word[49:48]);
    write = word[50];
    kind = write ? "write" : "read";

    wait_ops();
    shared_bus = 1'b1;
    fabric_reset(low_edges);
    if (low_edges > 0) begin
      fail($sformatf("fabric reset: ahb_hreadyout low at %0d of the 8 fabric edges in reset", low_edges));
    end

    #1;
    for (int e = 1; e < edge_number; e++) begin
      @(posedge clk_fabric);
      #1;
    end
    bus_address(write, address);
    bus_wait(resp, rdata, timed_out);
    ahb_hwdata = value;
    ahb_idle();
    if (!timed_out) begin
      bus_wait(resp, rdata, timed_out);
    end
    if (timed_out) begin
      fail($sformatf("%s of 0x%04h at fabric edge %0d after the reset never completes", kind, address,
                     edge_number));
    end else if (resp) begin
      fail($sformatf("%s of 0x%04h at fabric edge %0d after the reset ends ERROR", kind, address,
                     edge_number));
    end else if (!write && rdata != value) begin
      fail($sformatf("read of 0x%04h at fabric edge %0d after the reset: 0x%08h, expected 0x%08h",
                     address, edge_number, rdata, value));
    end

    // read back once idle
    repeat (4) @(posedge clk_fabric);
    #1;
    bus_address(1'b0, address);
    bus_wait(resp, rdata, timed_out);
    ahb_idle();
    if (!timed_out) begin
      bus_wait(resp, rdata, timed_out);
    end
    if (timed_out || resp) begin
      fail($sformatf("read-back of 0x%04h after the fabric reset ends %s", address,
                     timed_out ? "never" : "ERROR"));
    end else if (rdata != value) begin
      fail($sformatf("%s of 0x%04h at fabric edge %0d after the reset: reads back 0x%08h, expected 0x%08h",
                     kind, address, edge_number, rdata, value));
    end
    shared_bus = 1'b0;
    $display("check: fabric reset, then a %s of 0x%04h at fabric edge %0d after the pin rises", kind,
             address, edge_number);
  endtask

  // Fabric reset with traffic stopped, then two reads of a counter in a row,
  // the first with its address phase in the first cycle after the pin rises
  task automatic run_fabric_count(input logic [191:0] word);
    logic [15:0] address;
    logic [15:0] count;
    logic [31:0] first;
    logic [31:0] second;
    int low_edges;
    bit first_resp;
    bit second_resp;
    bit timed_out;
    address = word[15:0];
    count = word[31:16];

    wait_ops();
    fabric_reset(low_edges);
    #1;
    bus_address(1'b0, address);
    bus_wait(first_resp, first, timed_out);
    if (!timed_out) begin
      bus_wait(first_resp, first, timed_out);
    end
    ahb_idle();
    if (!timed_out) begin
      bus_wait(second_resp, second, timed_out);
    end
    if (timed_out) begin
      fail($sformatf("counter read of 0x%04h after a fabric reset never completes", address));
    end else if (first_resp || second_resp) begin
      fail($sformatf("counter read of 0x%04h after a fabric reset ends ERROR", address));
    end else if (first != 32'(count) || second != 32'(count)) begin
      fail($sformatf("counter 0x%04h after a fabric reset reads %0d, then %0d; it holds %0d",
                     address, first, second, count));
    end
    $display("check: fabric reset, then counter 0x%04h read twice from the first fabric cycle: %0d, %0d",
             address, first, second);
  endtask

  // Core resets while one eviction counter is read in every fabric cycle.
  // Side a of every module gets a one-strip cluster in each cycle of an event
  // and nothing pairs, so once the window is full each newcomer evicts an
  // entry. The counter is read after a first batch and topped up to the
  // target, which leaves the window depth out of the bench.
  function automatic logic [191:0] side_a_hits(input logic [1:0] tag, input int strip);
    logic [191:0] word;
    word = '0;
    for (int m = 0; m < 4; m++) begin
      word = with_stream(word, m, 1'b0, hit_field(1'b1, 1'b0, tag, 10'(strip), 6'd20));
    end
    return word;
  endfunction

  task automatic run_core_count(input logic [191:0] word);
    logic [15:0] target;
    logic [15:0] address;
    logic [31:0] value;
    logic [31:0] rdata;
    logic [1:0] tag;
    int trials;
    int strip;
    int extra;
    int mixed;
    int mixed_trials;
    int module_index;
    int accepted;
    int reads;
    bit ready;
    bit resp;
    trials = int'(word[7:0]);
    target = word[23:8];
    tag = word[25:24];
    mixed_trials = 0;

    wait_ops();
    for (int trial = 0; trial < trials; trial++) begin
      module_index = trial % 4;
      address = 16'h0100 + 16'(4 * (8 * module_index + 2));

      // first last after the previous reset, then one event of evictions
      cycle_with(all_last(tag));
      tag++;
      idle_cycles(4);
      strip = 8;
      for (int i = 0; i < 200; i++) begin
        cycle_with(side_a_hits(tag, strip));
        strip += 2;
      end
      idle_cycles(12);
      read_register(address, value);
      extra = int'(target) - int'(value);
      if (value == 0 || extra < 0 || strip + 2 * extra > 1014) begin
        fail($sformatf("core reset trial %0d: 200 evictions read %0d, target %0d out of reach",
                       trial, value, target));
        return;
      end
      for (int i = 0; i < extra; i++) begin
        cycle_with(side_a_hits(tag, strip));
        strip += 2;
      end
      idle_cycles(12);
      read_register(address, value);
      if (value != 32'(target)) begin
        fail($sformatf("core reset trial %0d: counter 0x%04h reads %0d, %0d planned", trial, address,
                       value, target));
      end

      // reads in every fabric cycle, with the reset asserted among them
      @(posedge clk_fabric);
      #1;
      bus_address(1'b0, address);
      pulse_reset(1'b1, 1'b0, fabric_period + real'((trial * 37) % 250) / 10.0, 200.0);
      mixed = 0;
      accepted = 0;
      reads = 0;
      for (int cycle = 0; cycle < 400 && reads < 24; cycle++) begin
        bus_cycle(ready, resp, rdata);
        if (!ready) begin
          continue;
        end
        if (accepted > 0) begin
          reads++;
          if (resp) begin
            fail($sformatf("core reset trial %0d: counter read %0d ends ERROR", trial, reads));
          end else if (rdata != value && rdata != 0) begin
            if (mixed_trials == 0 && mixed == 0) begin
              fail($sformatf("core reset trial %0d: counter 0x%04h read %0d gives %0d, neither %0d nor 0",
                             trial, address, reads, rdata, value));
            end
            mixed++;
          end
        end
        accepted++;
        if (accepted == 24) begin
          ahb_idle();
        end
      end
      if (reads < 24) begin
        ahb_idle();
        fail($sformatf("core reset trial %0d: %0d of 24 counter reads complete", trial, reads));
      end
      if (mixed > 0) begin
        mixed_trials++;
      end

      // wait until the fabric sees the core out of reset
      for (int poll = 0; poll < 64; poll++) begin
        read_register(16'h0004, rdata);
        if (rdata[0] == 1'b0) begin
          break;
        end
      end
      read_register(address, rdata);
      if (rdata != 0) begin
        fail($sformatf("core reset trial %0d: counter 0x%04h reads %0d after the reset", trial, address,
                       rdata));
      end
    end
    cycle_with(all_last(tag));
    if (mixed_trials > 0) begin
      fail($sformatf("%0d of %0d core resets let a counter read a value it never held", mixed_trials,
                     trials));
    end
    $display("check: %0d core resets with a counter at %0d read in every fabric cycle, %0d with a mixed value",
             trials, target, mixed_trials);
  endtask

  // Module 1 side a gets a one-strip cluster in every cycle, so no copy from
  // module 0 side a can become its newcomer. The first copy then sits in the
  // receiver's assembly stage, its end-of-edge record and the second copy's
  // head fill the skid, and the second tail waits on the link when the core
  // reset comes. After the reset a single copy must reach module 1 intact and
  // pair there.
  task automatic run_link_reset();
    logic [191:0] word;
    logic [31:0] entry [0:2];
    logic [31:0] value;
    logic [63:0] expected;
    longint x0;
    longint y0;
    longint cosine;
    longint sine;
    longint u;
    longint v;
    longint x;
    longint y;
    int unpaired;

    checking = 1'b0;
    rd_mode = 1;

    // table words of segment {1, 63}
    for (int t = 0; t < 3; t++) begin
      read_register(16'h2000 + 16'(t * 16'h400 + 4 * 127), entry[t]);
    end

    cycle_with(all_last(2'd0));
    idle_cycles(6);

    for (int i = 0; i < 40; i++) begin
      word = '0;
      if (i == 2) begin
        word = all_last(2'd1);
        word = with_stream(word, 0, 1'b0, hit_field(1'b1, 1'b1, 2'd1, 10'd1, 6'd30));
        word = with_stream(word, 0, 1'b1, 20'd0);
      end
      if (i == 6) begin
        word = with_stream(word, 0, 1'b0, hit_field(1'b1, 1'b1, 2'd2, 10'd1, 6'd30));
        word = with_stream(word, 0, 1'b1, hit_field(1'b0, 1'b1, 2'd1, 10'd0, 6'd0));
      end
      word = with_stream(word, 1, 1'b0, hit_field(1'b1, 1'b0, 2'd1, 10'(100 + 2 * i), 6'd20));
      if (i == 24) begin
        pulse_reset(1'b1, 1'b0, core_period / 4.0, 200.0);
      end
      cycle_with(word);
    end
    while (core_in_reset) begin
      cycle_with('0);
    end
    idle_cycles(4);

    // first last after the reset, then one pair across link 0
    cycle_with(all_last(2'd3));
    idle_cycles(4);
    collected.delete();
    collecting = 1'b1;
    word = '0;
    word = with_stream(word, 0, 1'b0, hit_field(1'b1, 1'b0, 2'd0, 10'd2, 6'd30));
    word = with_stream(word, 1, 1'b1, hit_field(1'b1, 1'b0, 2'd0, 10'd1020, 6'd30));
    cycle_with(word);
    idle_cycles(4);
    cycle_with(all_last(2'd0));
    idle_cycles(60);
    collecting = 1'b0;

    // The copy sits at strip 1026 of module 1's frame and pairs with strip
    // 1020, so with no charge spread u and v follow from the strips alone.
    u = (32 * 1026 + 32 * 1020) / 2;
    v = (32 * (1026 - 1020) * 64'sh1900 + 256) >>> 9;
    x0 = longint'($signed(entry[0][31:8]));
    y0 = longint'($signed(entry[1][31:8]));
    cosine = longint'($signed({entry[0][7:0], entry[1][7:0]}));
    sine = longint'($signed(entry[2][15:0]));
    x = (x0 * 2048 + cosine * u - 2 * sine * v + 16384) >>> 15;
    y = (y0 * 2048 + sine * u + 2 * cosine * v + 16384) >>> 15;
    expected = {2'd1, 6'd63, x[19:0], y[19:0], entry[2][31:16]};
    if (collected.size() != 1) begin
      fail($sformatf("link reset: %0d points read out, one pair across link 0 expected",
                     collected.size()));
    end else if (collected[0] != expected) begin
      fail($sformatf("link reset: point 0x%016h, expected 0x%016h", collected[0], expected));
    end

    read_register(16'h0100 + 16'(4 * 8), value);
    if (value != 1) begin
      fail($sformatf("link reset: module 1 counts %0d points, 1 expected", value));
    end
    for (int k = 1; k < 7; k++) begin
      read_register(16'h0100 + 16'(4 * (8 + k)), value);
      if (value != 0) begin
        fail($sformatf("link reset: module 1 counter %0d reads %0d, 0 expected", k, value));
      end
    end
    read_register(16'h0100 + 16'd4, value);
    unpaired = int'(value);
    if (unpaired != 1) begin
      fail($sformatf("link reset: module 0 counts %0d unpaired, 1 expected (its strip 2)", unpaired));
    end
    $display("check: core reset with link 0 backed up, then %0d point across it and %0d unpaired in module 0",
             collected.size(), unpaired);
  endtask

  // Main sequence
  string note_line;

  initial begin
    logic [191:0] word;
    logic [7:0] op;
    int words;
    int pc;
    int s;
    int m;
    bit finished;

    errors = 0;
    core_cycle = 0;
    exp_count = 0;
    current_seg = 0;
    received_total = 0;
    matched_total = 0;
    worst_latency = 0;
    probes_seen = 0;
    reset_seen = 1'b0;
    checking = 1'b0;
    window_active = 1'b0;
    window_reads = 0;
    window_start_cycle = 0;
    ahb_checked = 0;
    resets_done = 0;
    released_count = 0;
    core_in_reset = 1'b0;
    fabric_in_reset = 1'b0;
    rd_mode = 0;
    rd_duty = 0;
    lfsr = 16'h1;
    note_line = "";
    for (int i = 0; i < 16; i++) begin
      mark_edge[i] = 0;
      slot_result[i] = 0;
    end
    for (int i = 0; i < 4; i++) begin
      ptr[i] = 0;
      received[i] = 0;
    end
    for (int i = 0; i < MAX_SEG; i++) begin
      seg_mode[i] = SEG_EXACT;
      for (int j = 0; j < 4; j++) begin
        seg_start[i][j] = 0;
        seg_len[i][j] = 0;
      end
    end
    for (int i = 0; i < MEM_WORDS; i++) begin
      mem[i] = '0;
    end
    hit_a_data = '0;
    hit_b_data = '0;
    hit_a_valid = '0;
    hit_b_valid = '0;
    hit_a_last = '0;
    hit_b_last = '0;
    hit_a_event = '0;
    hit_b_event = '0;
    rd_ready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    shared_bus = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
      $finish(0);
    end
    $readmemh({"tests/cases/", test_name, ".mem"}, mem);
    words = 0;
    while (words < MEM_WORDS && mem[words][191:184] != 8'h00) begin
      words++;
    end
    if (words == 0) begin
      fail({"case file tests/cases/", test_name, ".mem is missing or empty"});
      $finish(0);
    end

    for (int i = 0; i < words; i++) begin
      word = mem[i];
      if (word[191:184] == OP_SEGDEF) begin
        seg_mode[int'(word[7:0])] = int'(word[9:8]);
      end
      if (word[191:184] == OP_EXP) begin
        s = int'(word[73:66]);
        m = int'(word[65:64]);
        if (exp_count >= MAX_EXP || s >= MAX_SEG) begin
          fail("case file holds too many expected points");
          $finish(0);
        end
        if (seg_len[s][m] == 0) begin
          seg_start[s][m] = exp_count;
        end
        seg_len[s][m]++;
        exp_point[exp_count] = word[63:0];
        exp_probe[exp_count] = word[74];
        exp_slot[exp_count] = word[78:75];
        exp_latency[exp_count] = int'(word[86:79]);
        exp_count++;
      end
    end
    $display("case %s: %0d words, %0d expected points", test_name, words, exp_count);

    // Both resets at the minimum length before anything else
    #1;
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    core_in_reset = 1'b1;
    fabric_in_reset = 1'b1;
    reset_seen = 1'b1;
    fork
      power_up_ready();
    join_none
    #200.0;
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    core_in_reset = 1'b0;
    fabric_in_reset = 1'b0;
    @(posedge clk_core);
    #(core_period / 4.0);
    idle_cycles(8);
    checking = 1'b1;

    pc = 0;
    finished = 1'b0;
    while (pc < words && !finished) begin
      word = mem[pc];
      op = word[191:184];
      pc++;
      case (op)
        OP_HITS: begin
          if (word[160]) begin
            mark_edge[word[167:164]] = core_cycle + 1;
          end
          cycle_with(word);
        end
        OP_IDLE: begin
          idle_cycles(int'(word[31:0]));
        end
        OP_RDMODE: begin
          rd_mode = int'(word[1:0]);
          rd_duty = int'(word[7:4]);
          lfsr = word[31:16];
        end
        OP_AHB: begin
          push_op(word, 0, 0);
          if (word[155]) begin
            wait_ops();
          end
        end
        OP_WAITAHB: begin
          wait_ops();
        end
        OP_RESET: begin
          realtime offset;
          offset = real'(word[47:16]) / 1000.0 - core_period / 4.0;
          if (offset < 0.0) begin
            offset = 0.0;
          end
          pulse_reset(word[0], word[1], offset, real'(word[79:48]) / 1000.0);
          $display("check: %s reset of %0.0f ns at core cycle %0d",
                   word[0] && word[1] ? "core and fabric" : word[0] ? "core" : "fabric",
                   real'(word[79:48]) / 1000.0, core_cycle);
        end
        OP_SEGMENT: begin
          close_segment();
          current_seg = int'(word[7:0]);
          for (int i = 0; i < 4; i++) begin
            ptr[i] = 0;
          end
        end
        OP_WSTART: begin
          window_active = 1'b1;
          window_reads = 0;
          window_start_cycle = core_cycle;
        end
        OP_WSTOP: begin
          int cycles;
          window_active = 1'b0;
          cycles = core_cycle - window_start_cycle;
          $display("window of %0d cycles with all partitions backed up: %0d points read", cycles,
                   window_reads);
          if (cycles > 0) begin
            $display("FIGURE store_rate_pct %0d", window_reads * 100 / cycles);
          end
        end
        OP_SWEEP: begin
          run_sweep(word);
        end
        OP_NOTE: begin
          for (int i = 22; i >= 0; i--) begin
            if (word[8 * i +: 8] != 8'h00) begin
              note_line = {note_line, $sformatf("%c", word[8 * i +: 8])};
            end
          end
          if (word[7:0] == 8'h00) begin
            $display("check: %s", note_line);
            note_line = "";
          end
        end
        OP_FABRIC_ACCESS: begin
          run_fabric_access(word);
        end
        OP_FABRIC_COUNT: begin
          run_fabric_count(word);
        end
        OP_CORE_COUNT: begin
          run_core_count(word);
        end
        OP_END: begin
          finished = 1'b1;
        end
        default: begin
        end
      endcase
    end
    wait_ops();
    idle_cycles(4);
    if (!finished) begin
      fail("case file has no end");
    end
    close_segment();
    if (test_name == "resets") begin
      run_link_reset();
    end
    $display("check: %0d points matched, %0d AHB transfers checked, %0d resets", matched_total,
             ahb_checked, resets_done + 1);
    if (probes_seen > 0) begin
      $display("FIGURE latency_cycles %0d", worst_latency);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish(0);
  end

  // Watchdog
  initial begin
    #5ms;
    fail("watchdog: the case did not finish in 5 ms of simulated time");
    $display("BENCH FAIL watchdog");
    $finish(0);
  end

endmodule
