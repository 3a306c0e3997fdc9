// =============================================================================
// mcb_tb.sv : self-checking top-level testbench of mcb
// =============================================================================

`timescale 1ns/1ps

module mcb_tb;

  // ===========================================================================
  // Constants
  // ===========================================================================
  localparam int NUM_OUTPUTS    = 8;
  localparam int NUM_PRIORITIES = 8;
  localparam int NUM_OWNERS     = 64;
  localparam int NUM_PAIRS      = 512;
  localparam int MAX_CLASSES    = 6;
  localparam int RESET_PAIRS    = 16;
  localparam int HISTORY        = 16384;

  // the power-on reset reaches the core outputs after edge 4
  localparam int FIRST_JUDGED_EDGE = 5;

  // limits of the specification
  localparam int LATENCY_LIMIT  = 11;
  localparam int PAUSE_LIMIT    = 6;
  localparam int CELLS_LIMIT    = 950;
  localparam int COPIES_LIMIT   = 2850;

  // no copy is loaded at or after core edge 4 after rst_pfc_n falls
  localparam int PFC_RESET_STOP = 4;

  // a lone output released from pause has its copy loaded by edge 9
  localparam int RESUME_LIMIT = 9;

  localparam logic [31:0] ID_VALUE = 32'h4D43_4201;

  localparam logic [31:0] LIMIT_RESET = 32'd96;

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CONFIG     = 12'h001;
  localparam logic [11:0] ADDR_PRIO_CLASS = 12'h002;
  localparam logic [11:0] ADDR_STATUS     = 12'h003;
  localparam logic [11:0] ADDR_STAT       = 12'h040;
  localparam logic [11:0] ADDR_HELD       = 12'h060;
  localparam logic [11:0] ADDR_OCC        = 12'h400;

  // statistics counters, in address order
  localparam int STAT_CELLS  = 0;
  localparam int STAT_COPIES = 1;
  localparam int STAT_EMPTY  = 2;
  localparam int STAT_STALL  = 3;
  localparam int STAT_BEATS  = 4;

  localparam realtime PFC_HALF = 0.64;
  localparam realtime REG_HALF = 5.0;

  // ===========================================================================
  // Ports of the design
  // ===========================================================================
  logic         clk_core   = 1'b0;
  logic         clk_pfc    = 1'b0;
  logic         clk_reg    = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_pfc_n  = 1'b0;
  logic         rst_reg_n  = 1'b0;

  logic         wr_valid   = 1'b0;
  wire          wr_ready;
  logic [31:0]  wr_header  = '0;
  logic [255:0] wr_data    = '0;

  wire          rd0_valid, rd1_valid, rd2_valid, rd3_valid;
  wire  [2:0]   rd0_output, rd1_output, rd2_output, rd3_output;
  wire  [2:0]   rd0_priority, rd1_priority, rd2_priority, rd3_priority;
  wire  [255:0] rd0_data, rd1_data, rd2_data, rd3_data;

  // The class count is a local parameter of the design, so the request bus is
  // taken at its widest and the upper bits must read zero.
  wire          pr_valid;
  wire  [5:0]   pr_owner;
  wire  [MAX_CLASSES-1:0] pr_xoff;
  logic [63:0]  pfc_pause  = '0;

  logic         reg_req    = 1'b0;
  logic         reg_we     = 1'b0;
  logic [11:0]  reg_addr   = '0;
  logic [31:0]  reg_wdata  = '0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;

  logic         scan_en    = 1'b0;
  logic         test_mode  = 1'b0;
  logic [17:0]  scan_in    = '0;
  wire  [17:0]  scan_out;

  mcb dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .clk_pfc      (clk_pfc),
    .rst_pfc_n    (rst_pfc_n),
    .clk_reg      (clk_reg),
    .rst_reg_n    (rst_reg_n),
    .wr_valid     (wr_valid),
    .wr_ready     (wr_ready),
    .wr_header    (wr_header),
    .wr_data      (wr_data),
    .rd0_valid    (rd0_valid),
    .rd0_output   (rd0_output),
    .rd0_priority (rd0_priority),
    .rd0_data     (rd0_data),
    .rd1_valid    (rd1_valid),
    .rd1_output   (rd1_output),
    .rd1_priority (rd1_priority),
    .rd1_data     (rd1_data),
    .rd2_valid    (rd2_valid),
    .rd2_output   (rd2_output),
    .rd2_priority (rd2_priority),
    .rd2_data     (rd2_data),
    .rd3_valid    (rd3_valid),
    .rd3_output   (rd3_output),
    .rd3_priority (rd3_priority),
    .rd3_data     (rd3_data),
    .pr_valid     (pr_valid),
    .pr_owner     (pr_owner),
    .pr_xoff      (pr_xoff),
    .pfc_pause    (pfc_pause),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  wire [3:0]   rd_valid    = {rd3_valid, rd2_valid, rd1_valid, rd0_valid};
  wire [2:0]   rd_output   [4];
  wire [2:0]   rd_priority [4];
  wire [255:0] rd_data     [4];

  assign rd_output[0]   = rd0_output;
  assign rd_output[1]   = rd1_output;
  assign rd_output[2]   = rd2_output;
  assign rd_output[3]   = rd3_output;
  assign rd_priority[0] = rd0_priority;
  assign rd_priority[1] = rd1_priority;
  assign rd_priority[2] = rd2_priority;
  assign rd_priority[3] = rd3_priority;
  assign rd_data[0]     = rd0_data;
  assign rd_data[1]     = rd1_data;
  assign rd_data[2]     = rd2_data;
  assign rd_data[3]     = rd3_data;

  // ===========================================================================
  // Run options
  // ===========================================================================
  string   test_name   = "workload";
  bit      trace_on    = 1'b0;
  real     core_period = 0.94118;
  realtime core_half   = 0.471;

  // ===========================================================================
  // Clocks
  // ===========================================================================
  longint  core_cycle      = 0;
  realtime core_edge_time  = 0.0;
  longint  reg_cycle       = 0;
  bit      pfc_clock_on    = 1'b1;

  initial begin : core_clock
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      core_period = period_ns;
    end
    core_half = $rtoi(core_period * 500.0 + 0.5) / 1000.0;
    forever begin
      #(core_half);
      clk_core = ~clk_core;
    end
  end

  // clk_pfc stops low when pfc_clock_on falls
  initial begin : pfc_clock
    #0.2;
    forever begin
      #(PFC_HALF);
      if (pfc_clock_on || clk_pfc) begin
        clk_pfc = ~clk_pfc;
      end
    end
  end

  initial begin : reg_clock
    #0.3;
    forever begin
      #(REG_HALF);
      clk_reg = ~clk_reg;
    end
  end

  always @(posedge clk_core) begin
    core_cycle = core_cycle + 1;
    core_edge_time = $realtime;
  end

  // ===========================================================================
  // Random numbers and cell data
  // ===========================================================================
  logic [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic logic [63:0] random64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    logic [63:0] value;
    value = random64();
    return int'(value[62:31] % 32'(limit));
  endfunction

  function automatic logic [63:0] mix64(input logic [63:0] seed);
    logic [63:0] x;
    x = seed;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  // Every 97th cell is all ones and every 89th all zeros to reach both rails.
  function automatic logic [255:0] cell_pattern(input int id);
    if (id % 97 == 13) begin
      return '1;
    end
    if (id % 89 == 5) begin
      return '0;
    end
    return {mix64({32'(id), 32'd3}), mix64({32'(id), 32'd2}),
            mix64({32'(id), 32'd1}), mix64({32'(id), 32'd0})};
  endfunction

  function automatic int popcount8(input logic [7:0] bits);
    int count;
    count = 0;
    for (int i = 0; i < 8; i++) begin
      count += int'(bits[i]);
    end
    return count;
  endfunction

  // ===========================================================================
  // Error reporting
  // ===========================================================================
  int error_count = 0;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 40) begin
      $display("ERROR cycle %0d: %s", core_cycle, message);
    end
    if (error_count == 400) begin
      $display("too many errors, run stopped");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  task automatic finish_bench();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ===========================================================================
  // Configuration model
  // ===========================================================================
  int          num_classes = 4;
  int          prio_class_model [NUM_PRIORITIES];

  function automatic int default_held_limit(input int classes);
    return ((1024 - 40) / classes - 72) / 8 * 8;
  endfunction

  function automatic void config_defaults();
    for (int p = 0; p < NUM_PRIORITIES; p++) begin
      prio_class_model[p] = p % num_classes;
    end
  endfunction

  function automatic logic [11:0] addr_xoff(input int cls);
    return 12'h010 + 12'(4 * cls);
  endfunction

  function automatic logic [11:0] addr_xon(input int cls);
    return 12'h011 + 12'(4 * cls);
  endfunction

  function automatic logic [11:0] addr_limit(input int cls);
    return 12'h012 + 12'(4 * cls);
  endfunction

  function automatic logic [11:0] addr_held_limit(input int cls);
    return 12'h013 + 12'(4 * cls);
  endfunction

  function automatic logic [11:0] addr_occ(input int owner, input int cls);
    return ADDR_OCC + 12'(8 * owner + cls);
  endfunction

  function automatic logic [31:0] prio_class_value(input int mapping [NUM_PRIORITIES]);
    logic [31:0] value;
    value = '0;
    for (int p = 0; p < NUM_PRIORITIES; p++) begin
      value[3*p +: 3] = 3'(mapping[p]);
    end
    return value;
  endfunction

  // ===========================================================================
  // Cell table and scoreboard
  // ===========================================================================
  logic [31:0]  cell_header      [$];
  logic [255:0] cell_data        [$];
  longint       cell_accept_edge [$];
  longint       cell_first_edge  [$];
  int           cell_left        [$];
  longint       cell_copy_edge   [$];

  int           expected [NUM_OUTPUTS][NUM_PRIORITIES][$];
  int           outstanding = 0;

  // cells admitted per list since the last core reset
  longint       list_count [NUM_PRIORITIES];

  // ===========================================================================
  // Event counts
  // ===========================================================================
  longint       total_accepted = 0;
  longint       total_copies   = 0;
  longint       total_beats    = 0;
  longint       total_cells    = 0;
  longint       total_empty    = 0;
  longint       total_stall    = 0;
  longint       output_copies [NUM_OUTPUTS];
  longint       list_copies   [NUM_OUTPUTS][NUM_PRIORITIES];
  logic [31:0]  stat_model [5];
  longint       history [5][HISTORY];
  longint       ready_low_run  = 0;
  longint       last_edge      = 0;

  // ===========================================================================
  // Pause requests seen by the ingress side
  // ===========================================================================
  logic [MAX_CLASSES-1:0] ingress_xoff [NUM_OWNERS];
  longint       beat_edge  [$];
  int           beat_owner [$];
  logic [7:0]   beat_xoff  [$];
  int           restate_left = 0;
  longint       restate_edge = 0;
  logic [63:0]  restate_seen = '0;

  // ===========================================================================
  // Reset and pause tracking
  // ===========================================================================
  // Edges are numbered from the first rising edge of clk_core. A pin change
  // between edges is given the number of the next edge.
  longint       core_fall_edge   = 1;
  bit           core_bypass      = 1'b0;
  bit           pfc_bypass       = 1'b0;
  longint       core_rise_edge   = -1;
  bit           core_flushed     = 1'b0;
  bit           core_wait_ready  = 1'b0;
  longint       ready_again_edge = -1;
  longint       pfc_fall_edge    = 1;
  longint       pfc_ready_edge   = -1;
  int           pfc_release_count = 0;
  longint       reg_fall_edge    = 1;
  bit           reg_bypass       = 1'b0;
  longint       reg_rise_edge    = -1;
  longint       pause_set_edge [64];
  longint       pause_change_edge = 0;
  logic [63:0]  pause_seen = '0;
  int           worst_pause_stop = 0;
  int           pause_copies     = 0;

  // With test_mode high the synchronizers pass each reset pin straight through.
  function automatic bit core_ready_forced(input longint edge_number);
    if (core_bypass) begin
      return edge_number >= core_fall_edge && (core_rise_edge < 0 || edge_number < core_rise_edge);
    end
    return core_fall_edge >= 0 && edge_number >= core_fall_edge + 2 &&
           (core_rise_edge < 0 || edge_number <= core_rise_edge + 2);
  endfunction

  function automatic bit core_outputs_quiet(input longint edge_number);
    if (core_bypass) begin
      return edge_number > core_fall_edge && (core_rise_edge < 0 || edge_number <= core_rise_edge);
    end
    return core_fall_edge >= 0 && edge_number >= core_fall_edge + 4 &&
           (core_rise_edge < 0 || edge_number <= core_rise_edge + 3);
  endfunction

  function automatic bit core_counting(input longint edge_number);
    if (core_bypass) begin
      return !(edge_number >= core_fall_edge && (core_rise_edge < 0 || edge_number <= core_rise_edge));
    end
    return !(core_fall_edge >= 0 && edge_number >= core_fall_edge + 3 &&
             (core_rise_edge < 0 || edge_number <= core_rise_edge + 2));
  endfunction

  function automatic longint core_flush_edge();
    return core_bypass ? core_fall_edge : core_fall_edge + 3;
  endfunction

  // Every level counts as asserted from the PFC reset until three clk_pfc edges
  // (one in test mode) and two core edges after its release, a lower bound of
  // the valid flag path.
  function automatic bit pfc_forced(input longint edge_number);
    return pfc_fall_edge >= 0 &&
           (!rst_pfc_n || pfc_ready_edge < 0 || edge_number < pfc_ready_edge + 2);
  endfunction

  // No access starts before register edge 4 after the release, so its
  // acknowledge cannot be seen before edge 6.
  function automatic bit reg_ack_forced(input longint edge_number);
    if (reg_bypass) begin
      return edge_number > reg_fall_edge && (reg_rise_edge < 0 || edge_number <= reg_rise_edge);
    end
    return reg_fall_edge >= 0 && edge_number >= reg_fall_edge + 2 &&
           (reg_rise_edge < 0 || edge_number <= reg_rise_edge + 4);
  endfunction

  // a request dropped by a host reset may still see its acknowledge
  function automatic bit reg_reset_near(input longint edge_number);
    return reg_fall_edge >= 0 && edge_number >= reg_fall_edge &&
           (reg_rise_edge < 0 || edge_number <= reg_rise_edge + 2);
  endfunction

  always @(posedge clk_pfc) begin
    if (rst_pfc_n && pfc_ready_edge < 0) begin
      pfc_release_count++;
      if (pfc_release_count >= (pfc_bypass ? 1 : 3)) begin
        pfc_ready_edge = core_cycle + 1;
      end
    end
  end

  // ===========================================================================
  // Traffic source
  // ===========================================================================
  bit           gen_on          = 1'b0;
  int           gen_idle_pct    = 0;
  logic [7:0]   gen_prio_mask   = 8'hFF;
  logic [7:0]   gen_out_mask    = 8'hFF;
  logic [7:0]   gen_force_mask  = 8'h00;
  logic [63:0]  gen_owner_mask  = '1;
  int           gen_fanout_min  = 3;
  int           gen_fanout_max  = 3;
  int           gen_empty_pct   = 0;
  bit           gen_honor_xoff  = 1'b1;

  logic [31:0]  offer_queue [$];
  bit           offer_valid  = 1'b0;
  bit           offer_taken  = 1'b0;
  logic [31:0]  offer_header = '0;
  logic [255:0] offer_data   = '0;
  bit           report_missing = 1'b0;
  string        missing_what   = "";

  // per-cycle source of headroom_rate
  localparam real PORT_RATE   = 100.0 / (256.0 * 1.0625);
  localparam int  RATE_WINDOW = 1500;
  localparam int  RATE_BURST  = 20;
  localparam int  STALL_BOUND = 200;

  bit          rate_on       = 1'b0;
  bit          rate_started  = 1'b0;
  int          rate_owner    = 0;
  int          rate_backlog  = 0;
  int          rate_mark     = 0;
  int          rate_scan     = 0;
  real         rate_credit   = 0.0;
  int          rate_pending  = 0;
  int          rate_occupancy = 0;
  int          rate_peak     = 0;
  int          rate_beat_index = -1;
  longint      rate_start_edge = 0;
  longint      rate_xoff_edge = -1;
  int          rate_stall_run = 0;
  int          rate_stall_peak = 0;
  int          headroom_peak    = 0;
  int          headroom_stall   = 0;
  int          headroom_stopped = 0;

  function automatic logic [31:0] make_header(input logic [7:0] bitmap, input int priority_level,
                                              input int owner);
    return {15'd0, 6'(owner), 3'(priority_level), bitmap};
  endfunction

  function automatic logic [7:0] random_bitmap(input int fanout, input logic [7:0] allowed);
    logic [7:0] bitmap;
    int         chosen;
    int         output_index;
    bitmap = '0;
    chosen = 0;
    if (fanout > popcount8(allowed)) begin
      fanout = popcount8(allowed);
    end
    while (chosen < fanout) begin
      output_index = random_below(NUM_OUTPUTS);
      if (allowed[output_index] && !bitmap[output_index]) begin
        bitmap[output_index] = 1'b1;
        chosen++;
      end
    end
    return bitmap;
  endfunction

  function automatic bit random_header(output logic [31:0] header);
    int         priority_level;
    int         owner;
    int         fanout;
    logic [7:0] bitmap;
    for (int attempt = 0; attempt < 8; attempt++) begin
      do begin
        priority_level = random_below(NUM_PRIORITIES);
      end while (!gen_prio_mask[priority_level]);
      do begin
        owner = random_below(NUM_OWNERS);
      end while (!gen_owner_mask[owner]);
      if (gen_honor_xoff && ingress_xoff[owner][prio_class_model[priority_level]]) begin
        continue;
      end
      if (gen_empty_pct > 0 && random_below(100) < gen_empty_pct) begin
        bitmap = '0;
      end else begin
        fanout = gen_fanout_min + random_below(gen_fanout_max - gen_fanout_min + 1);
        bitmap = random_bitmap(fanout, gen_out_mask) | gen_force_mask;
      end
      header = make_header(bitmap, priority_level, owner);
      return 1'b1;
    end
    header = '0;
    return 1'b0;
  endfunction

  function automatic void next_offer();
    logic [31:0] header;
    logic [63:0] spare;
    offer_valid = 1'b0;
    if (offer_queue.size() > 0) begin
      offer_header = offer_queue.pop_front();
      offer_valid = 1'b1;
    end else if (rate_on) begin
      offer_valid = rate_offer(header);
      offer_header = header;
    end else if (gen_on && random_below(100) >= gen_idle_pct) begin
      if (random_header(header)) begin
        offer_header = header;
        offer_valid = 1'b1;
      end
    end
    // the ignored header bits change with every offer
    if (offer_valid) begin
      offer_data = cell_pattern(cell_header.size());
      spare = random64();
      offer_header[31:17] = spare[14:0];
    end
  endfunction

  function automatic bit offers_pending();
    return offer_queue.size() > 0 || (offer_valid && !offer_taken);
  endfunction

  // ===========================================================================
  // Event records
  // ===========================================================================
  function automatic void record_accept(input longint edge_number);
    int          id;
    logic [7:0]  bitmap;
    int          priority_level;
    id = cell_header.size();
    bitmap = offer_header[7:0];
    priority_level = int'(offer_header[10:8]);
    cell_header.push_back(offer_header);
    cell_data.push_back(offer_data);
    cell_accept_edge.push_back(edge_number);
    cell_first_edge.push_back(-1);
    cell_left.push_back(popcount8(bitmap));
    for (int o = 0; o < NUM_OUTPUTS; o++) begin
      cell_copy_edge.push_back(-1);
    end
    total_accepted++;
    if (bitmap == 0) begin
      total_empty++;
      stat_model[STAT_EMPTY]++;
    end else begin
      total_cells++;
      stat_model[STAT_CELLS]++;
      list_count[priority_level]++;
      for (int o = 0; o < NUM_OUTPUTS; o++) begin
        if (bitmap[o]) begin
          expected[o][priority_level].push_back(id);
          outstanding++;
        end
      end
    end
    if (trace_on) begin
      $display("TRACE %0d ACCEPT %08h %064h", edge_number, offer_header, offer_data);
    end
  endfunction

  function automatic void record_copy(input longint edge_number, input int bus, input int output_index,
                                      input int priority_level, input logic [255:0] data);
    int id;
    int found;
    int bit_index;
    int stop;
    if (trace_on) begin
      $display("TRACE %0d COPY %0d %0d %0d %064h", edge_number, bus, output_index, priority_level, data);
    end
    total_copies++;
    output_copies[output_index]++;
    list_copies[output_index][priority_level]++;
    stat_model[STAT_COPIES]++;

    // Pause stop is the index of the edge that loaded the copy, one before the
    // edge that samples it, counting the first edge after the pin change as 1.
    bit_index = 8 * output_index + priority_level;
    if (pfc_pause[bit_index] && pause_set_edge[bit_index] >= 0) begin
      stop = int'(edge_number - pause_set_edge[bit_index]);
      if (stop > 0) begin
        pause_copies++;
      end
      if (stop > worst_pause_stop) begin
        worst_pause_stop = stop;
      end
      if (stop > PAUSE_LIMIT) begin
        fail($sformatf("copy for output %0d priority %0d %0d cycles after its pause level was set",
                       output_index, priority_level, stop));
      end
    end
    if (pfc_forced(edge_number) && edge_number >= pfc_fall_edge + PFC_RESET_STOP) begin
      fail($sformatf("copy for output %0d priority %0d while the PFC reset holds every level asserted",
                     output_index, priority_level));
    end

    // scoreboard
    if (expected[output_index][priority_level].size() == 0) begin
      fail($sformatf("unexpected copy on bus %0d for output %0d priority %0d", bus, output_index,
                     priority_level));
      return;
    end
    id = expected[output_index][priority_level][0];
    if (cell_data[id] == data) begin
      void'(expected[output_index][priority_level].pop_front());
    end else begin
      found = -1;
      foreach (expected[output_index][priority_level][i]) begin
        if (found < 0 && cell_data[expected[output_index][priority_level][i]] == data) begin
          found = i;
        end
      end
      if (found < 0) begin
        fail($sformatf("copy on bus %0d for output %0d priority %0d matches no cell (expected cell %0d)",
                       bus, output_index, priority_level, id));
        return;
      end
      fail($sformatf("copy on bus %0d for output %0d priority %0d out of order: cell %0d ahead of cell %0d",
                     bus, output_index, priority_level, expected[output_index][priority_level][found], id));
      id = expected[output_index][priority_level][found];
      expected[output_index][priority_level].delete(found);
    end
    outstanding--;
    cell_left[id]--;
    cell_copy_edge[8 * id + output_index] = edge_number;
    if (cell_first_edge[id] < 0) begin
      cell_first_edge[id] = edge_number;
    end
  endfunction

  function automatic void record_beat(input longint edge_number, input int owner,
                                      input logic [MAX_CLASSES-1:0] xoff);
    if (trace_on) begin
      $display("TRACE %0d BEAT %0d %0h", edge_number, owner, xoff);
    end
    total_beats++;
    stat_model[STAT_BEATS]++;
    beat_edge.push_back(edge_number);
    beat_owner.push_back(owner);
    beat_xoff.push_back(8'(xoff));
    if ((xoff >> num_classes) != 0) begin
      fail($sformatf("beat for owner %0d sets class bits beyond the %0d classes: %0h", owner, num_classes,
                     xoff));
    end
    ingress_xoff[owner] = xoff;
    if (restate_left > 0) begin
      if (owner != NUM_OWNERS - restate_left) begin
        fail($sformatf("beat %0d after a core reset is for owner %0d", NUM_OWNERS - restate_left, owner));
      end
      if (restate_left < NUM_OWNERS && edge_number != restate_edge + 1) begin
        fail($sformatf("restating beats after a core reset not in consecutive cycles (%0d after %0d)",
                       edge_number, restate_edge));
      end
      restate_edge = edge_number;
      if (restate_seen[owner]) begin
        fail($sformatf("owner %0d restated twice in the first 64 beats after a core reset", owner));
      end
      if (xoff != 0) begin
        fail($sformatf("owner %0d restated with XOFF %0h right after a core reset", owner, xoff));
      end
      restate_seen[owner] = 1'b1;
      restate_left--;
    end
  endfunction

  // Cells lost to a core reset are dropped from the scoreboard, not counted as misses.
  function automatic void core_flush();
    for (int o = 0; o < NUM_OUTPUTS; o++) begin
      for (int p = 0; p < NUM_PRIORITIES; p++) begin
        foreach (expected[o][p][i]) begin
          cell_left[expected[o][p][i]] = 0;
        end
        expected[o][p].delete();
      end
    end
    outstanding = 0;
    for (int k = 0; k < 5; k++) begin
      stat_model[k] = '0;
    end
    for (int p = 0; p < NUM_PRIORITIES; p++) begin
      list_count[p] = 0;
    end
    config_defaults();
    restate_left = NUM_OWNERS;
    restate_seen = '0;
    core_flushed = 1'b1;
  endfunction

  // ===========================================================================
  // Cell write bus and read bus monitor
  // ===========================================================================
  // Inputs change and outputs are sampled at the falling edge, so every value
  // seen here is the one that the next rising edge takes.
  always @(negedge clk_core) begin : core_side
    longint     edge_number;
    logic [7:0] outputs_seen;
    logic [63:0] spare;
    edge_number = core_cycle + 1;

    // cell write bus
    if (offer_taken || !offer_valid) begin
      offer_taken = 1'b0;
      next_offer();
    end
    if (core_wait_ready && wr_ready && core_rise_edge >= 0 && edge_number > core_rise_edge) begin
      core_wait_ready = 1'b0;
      ready_again_edge = edge_number;
    end
    wr_valid = offer_valid && !core_wait_ready;
    if (wr_valid) begin
      wr_header = offer_header;
      wr_data   = offer_data;
    end else begin
      spare = random64();
      wr_header = spare[31:0];
      wr_data   = {random64(), random64(), random64(), random64()};
    end
    if (core_ready_forced(edge_number) && wr_ready) begin
      fail("wr_ready high while the core logic is in reset");
    end
    if (wr_valid && wr_ready) begin
      offer_taken = 1'b1;
      record_accept(edge_number);
    end
    rate_cycle(edge_number, wr_valid && wr_ready);
    if (wr_valid && !wr_ready && core_counting(edge_number)) begin
      total_stall++;
      stat_model[STAT_STALL]++;
    end
    ready_low_run = wr_ready ? 0 : ready_low_run + 1;

    // pause levels changed since the last edge
    if (pfc_pause != pause_seen) begin
      for (int b = 0; b < 64; b++) begin
        if (pfc_pause[b] && !pause_seen[b]) begin
          pause_set_edge[b] = pause_change_edge;
        end
        if (!pfc_pause[b]) begin
          pause_set_edge[b] = -1;
        end
      end
      pause_seen = pfc_pause;
    end

    // read buses, judged once the power-on reset has acted
    outputs_seen = '0;
    for (int bus = 0; bus < 4; bus++) begin
      if (!rd_valid[bus] && rd_output[bus] != 0 && edge_number >= FIRST_JUDGED_EDGE) begin
        fail($sformatf("rd%0d_output %0d while rd%0d_valid is low", bus, rd_output[bus], bus));
      end
      if (rd_valid[bus] && edge_number >= FIRST_JUDGED_EDGE) begin
        if (core_outputs_quiet(edge_number)) begin
          fail($sformatf("rd%0d_valid high while the core logic is in reset", bus));
        end else begin
          if (outputs_seen[rd_output[bus]]) begin
            fail($sformatf("two copies for output %0d in one cycle", rd_output[bus]));
          end
          outputs_seen[rd_output[bus]] = 1'b1;
          record_copy(edge_number, bus, int'(rd_output[bus]), int'(rd_priority[bus]), rd_data[bus]);
        end
      end
    end

    // pause request
    if (pr_valid && edge_number >= FIRST_JUDGED_EDGE) begin
      if (core_outputs_quiet(edge_number)) begin
        fail("pr_valid high while the core logic is in reset");
      end else begin
        record_beat(edge_number, int'(pr_owner), pr_xoff);
      end
    end

    // copies that a drain waited for in vain
    if (report_missing) begin
      for (int o = 0; o < NUM_OUTPUTS; o++) begin
        for (int p = 0; p < NUM_PRIORITIES; p++) begin
          if (expected[o][p].size() > 0) begin
            fail($sformatf("%s: %0d copies for output %0d priority %0d never came (first cell %0d)",
                           missing_what, expected[o][p].size(), o, p, expected[o][p][0]));
          end
        end
      end
      if (offers_pending()) begin
        fail($sformatf("%s: cells still waiting to be accepted", missing_what));
      end
      report_missing = 1'b0;
    end

    // core reset takes effect
    if (!core_flushed && core_fall_edge >= 0 && edge_number >= core_flush_edge()) begin
      core_flush();
    end

    history[STAT_CELLS][edge_number % HISTORY]  = total_cells;
    history[STAT_COPIES][edge_number % HISTORY] = total_copies;
    history[STAT_EMPTY][edge_number % HISTORY]  = total_empty;
    history[STAT_STALL][edge_number % HISTORY]  = total_stall;
    history[STAT_BEATS][edge_number % HISTORY]  = total_beats;
    last_edge = edge_number;
  end

  // ===========================================================================
  // Register port monitor
  // ===========================================================================
  logic        reg_ack_before   = 1'b0;
  logic        reg_req_before   = 1'b0;
  logic [31:0] reg_rdata_before = '0;

  // A run that counts the handshake rules itself sets this, so that one fault
  // repeated over a sweep does not reach the error limit and stop the run.
  bit          reg_rules_counted = 1'b0;

  // Core edges before the clk_reg edge that first samples a request. The
  // count is marked unclear when that edge lies within 50 ps of a core edge,
  // because the order of two coincident edges is then up to the simulator.
  longint      reg_sample_edge  = 0;
  bit          reg_sample_clear = 1'b0;

  always @(posedge clk_reg) begin : reg_side
    reg_cycle = reg_cycle + 1;
    if (reg_req && !reg_req_before) begin
      reg_sample_edge = core_cycle;
      reg_sample_clear = $realtime - core_edge_time > 0.05 && $realtime - core_edge_time < 2.0 * core_half - 0.05;
    end
    if (reg_ack_forced(reg_cycle) && reg_ack) begin
      fail("reg_ack high while the register domain is in reset");
    end
    if (!reg_reset_near(reg_cycle) && !reg_rules_counted) begin
      if (reg_ack && !reg_ack_before && !reg_req_before) begin
        fail("reg_ack rose with no request");
      end
      if (!reg_ack && reg_ack_before && reg_req_before) begin
        fail("reg_ack fell while the request was still high");
      end
      if (reg_ack && reg_ack_before && reg_rdata != reg_rdata_before) begin
        fail($sformatf("reg_rdata changed from %08h to %08h while reg_ack is high", reg_rdata_before,
                       reg_rdata));
      end
    end
    reg_ack_before = reg_ack;
    reg_req_before = reg_req;
    reg_rdata_before = reg_rdata;
  end

  // ===========================================================================
  // Register host
  // ===========================================================================
  // Tests post one access at a time and a single process runs the handshake.
  bit           host_write      = 1'b0;
  logic [11:0]  host_address    = '0;
  logic [31:0]  host_wdata      = '0;
  logic [31:0]  host_rdata      = '0;
  bit           host_check      = 1'b0;
  logic [31:0]  host_expected   = '0;
  string        host_what       = "";
  int           host_posted     = 0;
  int           host_served     = 0;
  longint       reg_req_edge    = 0;
  longint       reg_ack_edge    = 0;

  initial begin : register_host
    int          wait_count;
    logic [63:0] spare;
    forever begin
      wait (host_posted != host_served);
      @(negedge clk_reg);
      reg_we    = host_write;
      reg_addr  = host_address;
      spare     = random64();
      reg_wdata = host_write ? host_wdata : spare[31:0];
      reg_req   = 1'b1;
      reg_req_edge = core_cycle + 1;
      wait_count = 0;
      do begin
        @(negedge clk_reg);
        wait_count++;
      end while (!reg_ack && wait_count < 400);
      reg_ack_edge = core_cycle;
      host_rdata = reg_rdata;
      if (!reg_ack) begin
        fail($sformatf("no reg_ack for an access to address %03h", host_address));
        finish_bench();
      end else if (host_write && reg_rdata != 0) begin
        fail($sformatf("reg_rdata %08h on a write acknowledge", reg_rdata));
      end else if (host_check && reg_rdata !== host_expected) begin
        fail($sformatf("%s (address %03h) reads %08h, expected %08h", host_what, host_address, reg_rdata,
                       host_expected));
      end
      if (trace_on) begin
        $display("TRACE %0d REG %s %03h %08h", core_cycle + 1, host_write ? "W" : "R", host_address,
                 host_write ? host_wdata : host_rdata);
      end

      // address and data are free once the request falls
      reg_req   = 1'b0;
      spare     = random64();
      reg_addr  = spare[11:0];
      reg_wdata = spare[63:32];
      reg_we    = spare[12];
      wait_count = 0;
      while (reg_ack && wait_count < 400) begin
        @(negedge clk_reg);
        wait_count++;
      end
      if (reg_ack) begin
        fail($sformatf("reg_ack stays high after the request of address %03h fell", host_address));
      end
      host_served++;
    end
  end

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            input bit check, input logic [31:0] value, input string what,
                            output logic [31:0] rdata);
    host_write    = write;
    host_address  = address;
    host_wdata    = wdata;
    host_check    = check;
    host_expected = value;
    host_what     = what;
    host_posted++;
    wait (host_served == host_posted);
    rdata = host_rdata;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] rdata);
    reg_access(1'b0, address, '0, 1'b0, '0, "", rdata);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] ignored;
    reg_access(1'b1, address, wdata, 1'b0, '0, "", ignored);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] ignored;
    reg_access(1'b0, address, '0, 1'b1, value, what, ignored);
  endtask

  task automatic write_prio_class(input int mapping [NUM_PRIORITIES]);
    reg_write(ADDR_PRIO_CLASS, prio_class_value(mapping));
    for (int p = 0; p < NUM_PRIORITIES; p++) begin
      prio_class_model[p] = mapping[p];
    end
  endtask

  task automatic restore_thresholds(input int cls);
    reg_write(addr_xoff(cls), 32'd48);
    reg_write(addr_xon(cls), 32'd32);
    reg_write(addr_limit(cls), LIMIT_RESET);
    reg_write(addr_held_limit(cls), 32'(default_held_limit(num_classes)));
  endtask

  // ===========================================================================
  // Pins driven by the tests
  // ===========================================================================
  // A process woken by a clock edge must not resume from a delay on another
  // edge of that clock, because the simulator then drops that edge for every
  // block sensitive to it. Phases are kept clear of the falling edge.
  function automatic real clear_phase(input real phase);
    if (phase < 0.05) begin
      return 0.05;
    end
    if (phase > 0.95) begin
      return 0.95;
    end
    if (phase > 0.45 && phase < 0.55) begin
      return 0.45;
    end
    return phase;
  endfunction

  task automatic set_pause(input logic [63:0] levels, input real phase);
    @(posedge clk_core);
    #(2.0 * core_half * clear_phase(phase));
    apply_pause(levels);
  endtask

  function automatic void apply_pause(input logic [63:0] levels);
    pause_change_edge = core_cycle + 1;
    pfc_pause = levels;
    if (trace_on) begin
      $display("TRACE %0d PAUSE %016h", core_cycle + 1, levels);
    end
  endfunction

  function automatic logic [63:0] priority_levels(input int priority_level, input logic [7:0] outputs);
    logic [63:0] levels;
    levels = '0;
    for (int o = 0; o < NUM_OUTPUTS; o++) begin
      levels[8 * o + priority_level] = outputs[o];
    end
    return levels;
  endfunction

  function automatic logic [63:0] output_levels(input int output_index);
    logic [63:0] levels;
    levels = '0;
    levels[8 * output_index +: 8] = 8'hFF;
    return levels;
  endfunction

  task automatic core_reset_fall(input real phase);
    @(posedge clk_core);
    #(2.0 * core_half * clear_phase(phase));
    rst_core_n = 1'b0;
    core_bypass = test_mode;
    core_fall_edge = core_cycle + 1;
    core_rise_edge = -1;
    core_flushed = 1'b0;
    if (trace_on) begin
      $display("TRACE %0d RESET core 0", core_cycle + 1);
    end
  endtask

  task automatic core_reset_rise(input real phase);
    @(posedge clk_core);
    #(2.0 * core_half * clear_phase(phase));
    rst_core_n = 1'b1;
    core_rise_edge = core_cycle + 1;
    core_wait_ready = 1'b1;
    if (trace_on) begin
      $display("TRACE %0d RESET core 1", core_cycle + 1);
    end
  endtask

  task automatic pfc_reset_fall(input real delay);
    #(delay);
    rst_pfc_n = 1'b0;
    pfc_bypass = test_mode;
    pfc_fall_edge = core_cycle + 1;
    pfc_ready_edge = -1;
    pfc_release_count = 0;
    if (trace_on) begin
      $display("TRACE %0d RESET pfc 0", core_cycle + 1);
    end
  endtask

  task automatic pfc_reset_rise(input real delay);
    #(delay);
    rst_pfc_n = 1'b1;
    pfc_ready_edge = -1;
    pfc_release_count = 0;
    if (trace_on) begin
      $display("TRACE %0d RESET pfc 1", core_cycle + 1);
    end
  endtask

  task automatic reg_reset_fall(input real phase);
    @(posedge clk_reg);
    #(2.0 * REG_HALF * clear_phase(phase));
    rst_reg_n = 1'b0;
    reg_bypass = test_mode;
    reg_fall_edge = reg_cycle + 1;
    reg_rise_edge = -1;
    if (trace_on) begin
      $display("TRACE %0d RESET reg 0", core_cycle + 1);
    end
  endtask

  task automatic reg_reset_rise(input real phase);
    @(posedge clk_reg);
    #(2.0 * REG_HALF * clear_phase(phase));
    rst_reg_n = 1'b1;
    reg_rise_edge = reg_cycle + 1;
    if (trace_on) begin
      $display("TRACE %0d RESET reg 1", core_cycle + 1);
    end
  endtask

  // ===========================================================================
  // Waits
  // ===========================================================================
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_accepted_count(input longint target, input int limit);
    for (int count = 0; count < limit && total_accepted < target; count++) begin
      @(posedge clk_core);
    end
  endtask

  task automatic send_cell(input logic [31:0] header);
    offer_queue.push_back(header);
  endtask

  // wait until every queued cell is taken, or give up quietly
  task automatic wait_sent(input int limit, output bit sent);
    int count;
    count = 0;
    while (offers_pending() && count < limit) begin
      @(posedge clk_core);
      count++;
    end
    sent = !offers_pending();
  endtask

  task automatic send_and_wait(input logic [31:0] header, input string what);
    bit sent;
    send_cell(header);
    wait_sent(200, sent);
    if (!sent) begin
      fail($sformatf("%s: cell %08h not accepted", what, header));
    end
  endtask

  task automatic wait_drain(input int limit, input string what);
    int count;
    count = 0;
    while ((gen_on || offers_pending() || outstanding > 0) && count < limit) begin
      @(posedge clk_core);
      count++;
    end
    if (outstanding > 0 || offers_pending()) begin
      missing_what = what;
      report_missing = 1'b1;
      @(posedge clk_core);
    end
    wait_cycles(40);
  endtask

  // beats from a mark on must follow the owner of the beat before the mark in
  // round-robin order
  function automatic void check_round_robin(input int mark, input string what);
    int expected_owner;
    if (mark == 0) begin
      return;
    end
    expected_owner = beat_owner[mark - 1];
    for (int i = mark; i < beat_owner.size(); i++) begin
      expected_owner = (expected_owner + 1) % NUM_OWNERS;
      if (beat_owner[i] != expected_owner) begin
        fail($sformatf("%s: beat %0d for owner %0d, round-robin order gives owner %0d", what, i - mark,
                       beat_owner[i], expected_owner));
        return;
      end
    end
  endfunction

  task automatic wait_beats_settled();
    longint beats;
    int     quiet;
    quiet = 0;
    for (int count = 0; count < 2000 && quiet < 100; count++) begin
      beats = total_beats;
      @(posedge clk_core);
      quiet = (total_beats == beats) ? quiet + 1 : 0;
    end
  endtask

  // beats of one owner since a mark in the beat log
  function automatic int beats_since(input int mark, input int owner);
    int count;
    count = 0;
    for (int i = mark; i < beat_owner.size(); i++) begin
      if (owner < 0 || beat_owner[i] == owner) begin
        count++;
      end
    end
    return count;
  endfunction

  // ===========================================================================
  // Quiet-state checks
  // ===========================================================================
  // With no traffic, no pause and every copy delivered, every cell has been
  // released and every counter is back at zero.
  bit           quiet_every   = 1'b0;
  bit           quiet_full    = 1'b0;
  logic [63:0]  quiet_owners  = '0;
  string        quiet_what    = "";
  int           quiet_posted  = 0;
  int           quiet_served  = 0;

  initial begin : quiet_checker
    logic [31:0] rdata;
    string       names [5];
    names = '{"STAT_CELLS", "STAT_COPIES", "STAT_EMPTY", "STAT_STALL", "STAT_BEATS"};
    forever begin
      wait (quiet_posted != quiet_served);
      if (quiet_full) begin
        reg_read(ADDR_STATUS, rdata);
        if (rdata != 32'(NUM_PAIRS - RESET_PAIRS)) begin
          fail($sformatf("%s: STATUS %08h, expected %0d free pairs", quiet_what, rdata,
                         NUM_PAIRS - RESET_PAIRS));
        end
        for (int c = 0; c < num_classes; c++) begin
          reg_expect(ADDR_HELD + 12'(c), 32'd0, $sformatf("%s: HELD_%0d", quiet_what, c));
        end
        for (int o = 0; o < NUM_OWNERS; o++) begin
          if (quiet_every || quiet_owners[o]) begin
            for (int c = 0; c < num_classes; c++) begin
              reg_expect(addr_occ(o, c), 32'd0, $sformatf("%s: OCC_%0d_%0d", quiet_what, o, c));
            end
          end
        end
      end
      for (int k = 0; k < 5; k++) begin
        reg_expect(ADDR_STAT + 12'(k), stat_model[k], {quiet_what, ": ", names[k]});
      end

      // every owner was last told XON
      if (quiet_full) begin
        for (int o = 0; o < NUM_OWNERS; o++) begin
          if (ingress_xoff[o] != 0) begin
            fail($sformatf("%s: owner %0d last stated XOFF %0h with the buffer empty", quiet_what, o,
                           ingress_xoff[o]));
          end
        end
      end
      quiet_served++;
    end
  end

  task automatic check_counters(input string what);
    quiet_full = 1'b0;
    quiet_what = what;
    quiet_posted++;
    wait (quiet_served == quiet_posted);
  endtask

  // Between checks that read every owner, eight owners in turn are read. A lost
  // credit stays until a core reset, so the last check of a run finds it.
  int           sample_start  = 0;

  function automatic logic [63:0] sample_owners();
    logic [63:0] owners;
    owners = '0;
    for (int i = 0; i < 8; i++) begin
      owners[(sample_start + 7 * i) % NUM_OWNERS] = 1'b1;
    end
    sample_start = (sample_start + 1) % NUM_OWNERS;
    return owners;
  endfunction

  task automatic check_quiet(input bit every_owner, input logic [63:0] owners, input string what);
    quiet_full = 1'b1;
    quiet_every = every_owner;
    quiet_owners = owners;
    quiet_what = what;
    quiet_posted++;
    wait (quiet_served == quiet_posted);
  endtask

  function automatic int expected_free_pairs(input longint start_count [NUM_PRIORITIES],
                                             input longint held_count [NUM_PRIORITIES]);
    int used;
    used = 0;
    for (int p = 0; p < NUM_PRIORITIES; p++) begin
      used += int'((start_count[p] + held_count[p]) / 2 - start_count[p] / 2) + 2;
    end
    return NUM_PAIRS - used;
  endfunction

  // ===========================================================================
  // Start of every run
  // ===========================================================================
  task automatic start_run();
    logic [31:0] rdata;
    for (int b = 0; b < 64; b++) begin
      pause_set_edge[b] = -1;
    end
    for (int o = 0; o < NUM_OWNERS; o++) begin
      ingress_xoff[o] = '0;
    end
    for (int k = 0; k < 5; k++) begin
      stat_model[k] = '0;
    end
    if (trace_on) begin
      $display("TRACE 1 RESET core 0");
      $display("TRACE 1 RESET pfc 0");
      $display("TRACE 1 RESET reg 0");
    end

    // release order pfc, reg, core
    #40.1;
    pfc_reset_rise(0.0);
    #3.3;
    reg_reset_rise(0.3);
    core_reset_rise(0.3);
    repeat (200) begin
      if (core_wait_ready) begin
        @(posedge clk_core);
      end
    end
    if (core_wait_ready) begin
      fail("wr_ready never rose after reset");
      finish_bench();
    end

    reg_read(ADDR_CONFIG, rdata);
    if (rdata < 2 || rdata > MAX_CLASSES) begin
      fail($sformatf("CONFIG reads %08h, outside 2 to 6 classes", rdata));
    end else begin
      num_classes = int'(rdata);
    end
    config_defaults();
    $display("classes %0d", num_classes);
  endtask

  // ===========================================================================
  // Test: workload
  // ===========================================================================
  task automatic test_workload();
    localparam int WARM_UP = 2000;
    localparam int WINDOW  = 10000;
    longint  accepted_start;
    longint  copies_start;
    longint  cells_figure;
    longint  copies_figure;
    int      xoff_beats;
    realtime start_time;
    realtime end_time;

    // every cycle offers a cell, whatever the pause requests say
    gen_fanout_min = 3;
    gen_fanout_max = 3;
    gen_honor_xoff = 1'b0;
    gen_on = 1'b1;
    wait_cycles(WARM_UP);
    accepted_start = total_accepted;
    copies_start = total_copies;
    start_time = $realtime;
    wait_cycles(WINDOW);
    cells_figure = (total_accepted - accepted_start) * 1000 / WINDOW;
    copies_figure = (total_copies - copies_start) * 1000 / WINDOW;
    end_time = $realtime;
    gen_on = 1'b0;

    $display("FIGURE cells_per_kcycle %0d", cells_figure);
    $display("FIGURE copies_per_kcycle %0d", copies_figure);
    $display("FIGURE workload_start_ns %0d", longint'(start_time));
    $display("FIGURE workload_end_ns %0d", longint'(end_time));
    if (cells_figure < CELLS_LIMIT) begin
      fail($sformatf("%0d cells per 1,000 cycles, below %0d", cells_figure, CELLS_LIMIT));
    end
    if (copies_figure < COPIES_LIMIT) begin
      fail($sformatf("%0d copies per 1,000 cycles, below %0d", copies_figure, COPIES_LIMIT));
    end
    xoff_beats = 0;
    for (int i = NUM_OWNERS; i < beat_xoff.size(); i++) begin
      if (beat_xoff[i] != 0) begin
        xoff_beats++;
      end
    end
    $display("note: %0d beats with an XOFF bit under uniform traffic", xoff_beats);

    wait_drain(5000, "workload");
    check_quiet(1'b1, '0, "workload");
  endtask

  // ===========================================================================
  // Test: latency
  // ===========================================================================
  task automatic test_latency();
    int          worst;
    int          id;
    int          fanout;
    int          latency;
    int          waited;
    int          placed;
    logic [7:0]  bitmap;
    longint      first;
    logic [31:0] header;

    worst = 0;
    for (int i = 0; i < 64; i++) begin
      fanout = 1 + (i * 5 + i / 8) % 8;
      bitmap = random_bitmap(fanout, 8'hFF);
      header = make_header(bitmap, i % NUM_PRIORITIES, random_below(NUM_OWNERS));
      id = cell_header.size();
      send_and_wait(header, "latency");
      waited = 0;
      while (cell_left.size() > id && cell_left[id] > 0 && waited < 200) begin
        @(posedge clk_core);
        waited++;
      end
      if (cell_left.size() <= id || cell_left[id] > 0) begin
        fail($sformatf("latency: cell %0d not delivered within 200 cycles", id));
        continue;
      end
      // counted to the edge that loads the first copy into its bus register
      first = cell_first_edge[id];
      latency = int'(first - 1 - cell_accept_edge[id]);
      if (latency > worst) begin
        worst = latency;
      end

      // all copies at once up to four outputs, else the lowest four first
      placed = 0;
      for (int o = 0; o < NUM_OUTPUTS; o++) begin
        if (bitmap[o]) begin
          if (placed < 4 && cell_copy_edge[8 * id + o] != first) begin
            fail($sformatf("latency: cell %0d copy for output %0d at cycle %0d, not with the first at %0d",
                           id, o, cell_copy_edge[8 * id + o], first));
          end
          if (placed >= 4 && cell_copy_edge[8 * id + o] <= first) begin
            fail($sformatf("latency: cell %0d output %0d served ahead of a lower output", id, o));
          end
          placed++;
        end
      end
      wait_cycles(3 + random_below(6));
    end

    $display("FIGURE first_copy_cycles %0d", worst);
    if (worst > LATENCY_LIMIT) begin
      fail($sformatf("first copy after %0d cycles, above %0d", worst, LATENCY_LIMIT));
    end
    wait_drain(1000, "latency");
    check_quiet(1'b1, '0, "latency");
  endtask

  // ===========================================================================
  // Test: pause
  // ===========================================================================
  // Every output is paused on priority 4 and each cell goes to one output
  // alone, so all eight readers ask for it descriptor-only and share one
  // descriptor-only grant. The destined output is released around that grant.
  // Its copy needs a request made with the level already low in the core, two
  // synchronizer edges after the pin, so the copy is loaded at edge 7 after
  // the pin change at the earliest. Successive cells fill pairs in every bank.
  task automatic release_at_skip();
    localparam int SKIP_PRIORITY = 4;
    localparam int FIRST_RESUME  = 7;
    string       what;
    int          id;
    int          output_index;
    int          waited;
    int          resume;
    int          earliest;
    longint      release_edge;
    logic [63:0] level;

    what = "release at a descriptor-only grant";
    earliest = -1;
    set_pause(priority_levels(SKIP_PRIORITY, 8'hFF), 0.3);
    wait_cycles(10);
    for (int trial = 0; trial < 64; trial++) begin
      output_index = trial % NUM_OUTPUTS;
      level = 64'd1 << (8 * output_index + SKIP_PRIORITY);
      id = cell_header.size();
      send_and_wait(make_header(8'(1 << output_index), SKIP_PRIORITY, trial % NUM_OWNERS), what);
      while (core_cycle < cell_accept_edge[id] + 1 + trial % 7) begin
        @(posedge clk_core);
      end
      set_pause(pfc_pause & ~level, 0.1 + 0.2 * (trial % 5));
      release_edge = pause_change_edge;
      waited = 0;
      while (cell_left[id] > 0 && waited < 100) begin
        @(posedge clk_core);
        waited++;
      end
      if (cell_left[id] > 0) begin
        fail($sformatf("%s: no copy for output %0d within 100 cycles of its release", what, output_index));
      end else begin
        resume = int'(cell_first_edge[id] - release_edge);
        if (earliest < 0 || resume < earliest) begin
          earliest = resume;
        end
        if (resume < FIRST_RESUME) begin
          fail($sformatf("%s: copy for output %0d loaded at edge %0d after its release, expected %0d or later",
                         what, output_index, resume, FIRST_RESUME));
        end
      end
      set_pause(pfc_pause | level, 0.3);
      wait_cycles(8);
    end
    $display("note: %s, first copy loaded at edge %0d after the release at the earliest", what, earliest);
    set_pause('0, 0.6);
    wait_drain(2000, what);
    check_quiet(1'b1, '0, what);
  endtask

  task automatic test_pause();
    int          output_index;
    int          priority_level;
    int          held_class;
    int          events;
    longint      accepted_start;
    longint      copies_start [NUM_OUTPUTS][NUM_PRIORITIES];
    longint      copies_now [NUM_OUTPUTS][NUM_PRIORITIES];
    logic [31:0] rdata;
    int          beat_mark;
    bit          every_owner_off;

    // stop time: a saturated list per event, pause changed at varied phases
    events = 96;
    gen_fanout_min = 2;
    gen_fanout_max = 2;
    for (int k = 0; k < events; k++) begin
      output_index = k % NUM_OUTPUTS;
      priority_level = (k * 3 + k / 8) % NUM_PRIORITIES;
      gen_prio_mask = 8'(1 << priority_level);
      gen_force_mask = 8'(1 << output_index);
      gen_out_mask = ~gen_force_mask;
      gen_on = 1'b1;
      wait_cycles(20 + k % 7);
      @(posedge clk_pfc);
      #(0.013 + 0.05 * (k % 25));
      apply_pause(pfc_pause | (64'd1 << (8 * output_index + priority_level)));
      wait_cycles(16);
      set_pause('0, 0.3);
      wait_cycles(6);
    end
    gen_on = 1'b0;
    gen_prio_mask = 8'hFF;
    gen_force_mask = 8'h00;
    gen_out_mask = 8'hFF;
    wait_drain(3000, "pause stop");
    $display("FIGURE pause_stop_cycles %0d", worst_pause_stop);
    if (pause_copies == 0) begin
      fail("pause: no copy was in flight at any pause change, so the stop time was not measured");
    end
    check_quiet(1'b0, sample_owners(), "pause stop");

    // long pause of one output on one priority, class share filled
    output_index = 0;
    priority_level = 3;
    held_class = prio_class_model[priority_level];
    gen_fanout_min = 3;
    gen_fanout_max = 3;
    gen_honor_xoff = 1'b1;
    set_pause(64'd1 << (8 * output_index + priority_level), 0.25);
    gen_on = 1'b1;
    every_owner_off = 1'b0;
    for (int waited = 0; waited < 30000 && !every_owner_off; waited += 50) begin
      wait_cycles(50);
      every_owner_off = 1'b1;
      for (int o = 0; o < NUM_OWNERS; o++) begin
        if (!ingress_xoff[o][held_class]) begin
          every_owner_off = 1'b0;
        end
      end
    end
    if (!every_owner_off) begin
      fail($sformatf("pause: XOFF for class %0d never reached every owner", held_class));
    end
    reg_read(ADDR_HELD + 12'(held_class), rdata);
    if (rdata + 16 < 32'(default_held_limit(num_classes)) ||
        rdata > 32'(default_held_limit(num_classes) + 64)) begin
      fail($sformatf("pause: HELD_%0d reads %0d with every owner in XOFF, limit %0d", held_class,
                     rdata, default_held_limit(num_classes)));
    end

    // the other classes keep flowing
    accepted_start = total_accepted;
    copies_start = list_copies;
    wait_cycles(2000);
    copies_now = list_copies;
    $display("note: %0d cells per 1,000 cycles accepted while class %0d is held",
             (total_accepted - accepted_start) / 2, held_class);
    for (int o = 0; o < NUM_OUTPUTS; o++) begin
      for (int p = 0; p < NUM_PRIORITIES; p++) begin
        if (prio_class_model[p] != held_class && copies_now[o][p] == copies_start[o][p]) begin
          fail($sformatf("pause: output %0d priority %0d got no copy while class %0d was held", o, p,
                         held_class));
        end
      end
    end
    if (total_accepted - accepted_start < 1000) begin
      fail($sformatf("pause: only %0d cells accepted in 2,000 cycles while class %0d was held",
                     total_accepted - accepted_start, held_class));
    end

    // release, every held copy comes out and XON reaches every owner
    gen_on = 1'b0;
    set_pause('0, 0.7);
    wait_drain(20000, "long pause");
    for (int o = 0; o < NUM_OWNERS; o++) begin
      if (ingress_xoff[o] != 0) begin
        fail($sformatf("pause: owner %0d still in XOFF %0h after the release", o, ingress_xoff[o]));
      end
    end
    check_quiet(1'b0, sample_owners(), "long pause");

    // a paused output that no cell is addressed to
    output_index = 5;
    priority_level = 6;
    held_class = prio_class_model[priority_level];
    set_pause(64'd1 << (8 * output_index + priority_level), 0.4);
    gen_out_mask = 8'hFF & ~8'(1 << output_index);
    gen_idle_pct = 30;
    beat_mark = beat_owner.size();
    gen_on = 1'b1;
    wait_cycles(4000);
    reg_read(ADDR_HELD + 12'(held_class), rdata);
    if (rdata >= 32'(default_held_limit(num_classes)) / 2) begin
      fail($sformatf("pause: HELD_%0d reads %0d behind an output that no cell is addressed to", held_class,
                     rdata));
    end
    gen_on = 1'b0;
    if (beats_since(beat_mark, -1) != 0) begin
      fail($sformatf("pause: %0d pause request beats behind an output that no cell is addressed to",
                     beats_since(beat_mark, -1)));
    end
    wait_drain(3000, "unaddressed pause");
    set_pause('0, 0.6);
    gen_out_mask = 8'hFF;
    gen_idle_pct = 0;
    wait_cycles(20);
    check_quiet(1'b1, '0, "unaddressed pause");

    release_at_skip();
  endtask

  // ===========================================================================
  // Test: reset_core
  // ===========================================================================
  // A cell waits across the reset and must be taken at edge 4 after the rise,
  // the first edge at which wr_ready is high again.
  task automatic first_cell_after_reset(input string what);
    int id;
    int waited;
    id = cell_header.size();
    waited = 0;
    while ((core_wait_ready || cell_header.size() == id) && waited < 100) begin
      @(posedge clk_core);
      waited++;
    end
    if (cell_header.size() == id) begin
      fail($sformatf("%s: no cell taken after the reset", what));
    end else if (ready_again_edge != core_rise_edge + 3 || cell_accept_edge[id] != ready_again_edge) begin
      fail($sformatf("%s: wr_ready high again at edge %0d after the rise, first cell at edge %0d", what,
                     ready_again_edge - core_rise_edge + 1, cell_accept_edge[id] - core_rise_edge + 1));
    end
  endtask

  task automatic test_reset_core();
    int          mapping [NUM_PRIORITIES];
    int          cls;
    int          waited;
    bit          owner_off;
    logic [31:0] rdata;
    longint      copies_before;

    // owner 17 in XOFF on the class of priority 2
    cls = prio_class_model[2];
    set_pause(priority_levels(2, 8'h01), 0.3);
    gen_prio_mask = 8'hFB;
    gen_owner_mask = ~(64'd1 << 17);
    gen_on = 1'b1;
    for (int i = 0; i < 50; i++) begin
      send_cell(make_header(8'h01, 2, 17));
    end
    owner_off = 1'b0;
    for (waited = 0; waited < 3000 && !owner_off; waited++) begin
      @(posedge clk_core);
      owner_off = ingress_xoff[17][cls];
    end
    if (!owner_off) begin
      fail("reset_core: owner 17 never reached XOFF");
    end
    wait_cycles(150);

    // registers away from their reset values
    for (int p = 0; p < NUM_PRIORITIES; p++) begin
      mapping[p] = (p + 3) % num_classes;
    end
    write_prio_class(mapping);
    for (int c = 0; c < num_classes; c++) begin
      reg_write(addr_xoff(c), 32'(60 + c));
      reg_write(addr_xon(c), 32'(20 + c));
      reg_write(addr_limit(c), 32'(70 + c));
      reg_write(addr_held_limit(c), 32'(300 + c));
    end

    // reset in mid-traffic with a register read in flight
    fork
      begin
        wait_cycles(3);
        reg_expect(ADDR_ID, ID_VALUE, "reset_core: ID read across the core reset");
      end
      begin
        core_reset_fall(0.23);
        wait_cycles(14);
        send_cell(make_header(8'h81, 5, 9));
        core_reset_rise(0.71);
        first_cell_after_reset("reset_core first reset");
      end
    join
    wait_cycles(300);
    if (restate_left != 0) begin
      fail($sformatf("reset_core: %0d owners not restated 300 cycles after the reset", restate_left));
    end
    if (ingress_xoff[17] != 0) begin
      fail("reset_core: owner 17 left in XOFF after the reset");
    end
    for (int p = 0; p < NUM_PRIORITIES; p++) begin
      mapping[p] = p % num_classes;
    end
    reg_expect(ADDR_PRIO_CLASS, prio_class_value(mapping), "reset_core: PRIO_CLASS after the reset");
    for (int c = 0; c < num_classes; c++) begin
      reg_expect(addr_xoff(c), 32'd48, "reset_core: XOFF after the reset");
      reg_expect(addr_xon(c), 32'd32, "reset_core: XON after the reset");
      reg_expect(addr_limit(c), LIMIT_RESET, "reset_core: LIMIT after the reset");
      reg_expect(addr_held_limit(c), 32'(default_held_limit(num_classes)),
                 "reset_core: HELD_LIMIT after the reset");
    end

    // the paused output still holds its cells, then releases them
    copies_before = total_copies;
    wait_cycles(500);
    if (total_copies == copies_before) begin
      fail("reset_core: no copy in 500 cycles after the reset");
    end
    gen_on = 1'b0;
    set_pause('0, 0.6);
    gen_prio_mask = 8'hFF;
    gen_owner_mask = '1;
    wait_drain(3000, "reset_core first");
    check_quiet(1'b1, '0, "reset_core first");

    // second reset in a burst of wide fanout with paused outputs
    gen_fanout_min = 1;
    gen_fanout_max = 8;
    gen_on = 1'b1;
    set_pause(output_levels(6) | priority_levels(0, 8'h0F), 0.8);
    wait_cycles(400);
    core_reset_fall(0.62);
    wait_cycles(5);
    send_cell(make_header(8'h3C, 0, 63));
    core_reset_rise(0.12);
    first_cell_after_reset("reset_core second reset");
    wait_cycles(400);
    set_pause('0, 0.2);
    wait_cycles(300);
    gen_on = 1'b0;
    wait_drain(5000, "reset_core second");
    if (restate_left != 0) begin
      fail($sformatf("reset_core: %0d owners not restated after the second reset", restate_left));
    end
    check_quiet(1'b1, '0, "reset_core second");
  endtask

  // ===========================================================================
  // Test: test_mode
  // ===========================================================================
  task automatic test_test_mode();
    // each reset pin reaches its domain without synchronization
    gen_fanout_min = 1;
    gen_fanout_max = 4;
    gen_on = 1'b1;
    @(posedge clk_core);
    #(0.3 * core_half);
    test_mode = 1'b1;
    wait_cycles(100);

    // wr_ready follows rst_core_n at once, so the pin changes before the falling edge
    core_reset_fall(0.35);
    wait_cycles(6);
    core_reset_rise(0.3);
    wait_cycles(200);
    if (restate_left != 0) begin
      fail($sformatf("test_mode: %0d owners not restated after the reset in test mode", restate_left));
    end

    // PFC and register resets
    @(posedge clk_core);
    pfc_reset_fall(0.2);
    wait_cycles(30);
    @(posedge clk_core);
    pfc_reset_rise(0.3);
    wait_cycles(100);
    reg_reset_fall(0.3);
    repeat (4) @(posedge clk_reg);
    reg_reset_rise(0.3);
    reg_expect(ADDR_ID, ID_VALUE, "test_mode: ID read after a register reset in test mode");
    wait_cycles(100);

    // back to functional mode
    @(posedge clk_core);
    #(0.3 * core_half);
    test_mode = 1'b0;
    gen_on = 1'b0;
    wait_drain(5000, "test_mode");
    check_quiet(1'b1, '0, "test_mode");
  endtask

  // ===========================================================================
  // Test: reset_pfc
  // ===========================================================================
  task automatic test_reset_pfc();
    longint      accepted_mark;
    longint      copies_mark;
    longint      held_back_mark;

    // clk_pfc running, output 6 paused by a level sampled before the reset
    gen_fanout_min = 1;
    gen_fanout_max = 4;
    gen_on = 1'b1;
    wait_cycles(300);
    set_pause(output_levels(6), 0.3);
    wait_cycles(200);
    @(posedge clk_core);
    pfc_reset_fall(0.37);
    accepted_mark = total_accepted;
    reg_expect(ADDR_ID, ID_VALUE, "reset_pfc: ID read during the PFC reset");
    set_pause('0, 0.7);
    wait_cycles(100);
    copies_mark = total_copies;
    wait_cycles(100);
    if (total_copies != copies_mark) begin
      fail("reset_pfc: copies sent while the PFC reset is asserted");
    end
    if (total_accepted == accepted_mark) begin
      fail("reset_pfc: no cell accepted during the PFC reset");
    end

    // levels changed in the first clk_pfc cycle after release
    @(negedge clk_pfc);
    pfc_reset_rise(0.05);
    @(negedge clk_pfc);
    apply_pause(output_levels(4));
    held_back_mark = output_copies[6];
    wait_cycles(300);
    if (output_copies[6] == held_back_mark) begin
      fail("reset_pfc: output 6 still held by a level sampled before the PFC reset");
    end
    set_pause('0, 0.6);
    wait_cycles(100);

    // clk_pfc stopped across the reset and after it
    pfc_clock_on = 1'b0;
    wait_cycles(20);
    @(posedge clk_core);
    pfc_reset_fall(0.61);
    wait_cycles(50);
    @(posedge clk_core);
    pfc_reset_rise(0.33);
    copies_mark = total_copies;
    wait_cycles(300);
    if (total_copies - copies_mark > 0) begin
      fail("reset_pfc: copies sent before clk_pfc sampled fresh levels");
    end
    set_pause(output_levels(2), 0.45);
    wait_cycles(10);
    pfc_clock_on = 1'b1;
    wait_cycles(400);
    if (total_copies == copies_mark) begin
      fail("reset_pfc: no copy after clk_pfc restarted");
    end
    gen_on = 1'b0;
    set_pause('0, 0.6);
    wait_drain(20000, "reset_pfc");
    check_quiet(1'b1, '0, "reset_pfc");
  endtask

  // ===========================================================================
  // Test: reset_reg
  // ===========================================================================
  task automatic test_reset_reg();
    int          mapping [NUM_PRIORITIES];
    logic [31:0] rdata;
    longint      copies_mark;
    longint      accepted_mark;

    gen_fanout_min = 1;
    gen_fanout_max = 4;
    gen_on = 1'b1;
    for (int p = 0; p < NUM_PRIORITIES; p++) begin
      mapping[p] = (p + 1) % num_classes;
    end
    write_prio_class(mapping);
    reg_write(addr_xoff(1), 32'd100);
    wait_cycles(50);

    // reset with a read pending, host dropping its request
    @(negedge clk_reg);
    reg_we = 1'b0;
    reg_addr = ADDR_HELD;
    reg_req = 1'b1;
    @(posedge clk_reg);
    reg_reset_fall(0.42);
    reg_req = 1'b0;
    copies_mark = total_copies;
    accepted_mark = total_accepted;
    repeat (6) @(posedge clk_reg);
    if (total_copies == copies_mark || total_accepted == accepted_mark) begin
      fail("reset_reg: cell traffic stopped during the register reset");
    end

    // request in the first register cycle after release
    reg_reset_rise(0.37);
    reg_write(addr_xon(1), 32'd20);
    reg_expect(addr_xon(1), 32'd20, "reset_reg: XON_1 written right after the reset");
    reg_expect(addr_xoff(1), 32'd100, "reset_reg: XOFF_1 kept across the register reset");
    reg_expect(ADDR_PRIO_CLASS, prio_class_value(mapping), "reset_reg: PRIO_CLASS kept");

    // reset with a write pending: either outcome, never a third value
    @(negedge clk_reg);
    reg_we = 1'b1;
    reg_addr = addr_limit(2 % num_classes);
    reg_wdata = 32'd50;
    reg_req = 1'b1;
    @(posedge clk_reg);
    reg_reset_fall(0.81);
    reg_req = 1'b0;
    repeat (4) @(posedge clk_reg);
    reg_reset_rise(0.12);
    reg_read(addr_limit(2 % num_classes), rdata);
    if (rdata != 50 && rdata != LIMIT_RESET) begin
      fail($sformatf("reset_reg: LIMIT reads %0d after a write cut by the register reset", rdata));
    end

    // idle reset, then a read at once
    repeat (3) @(posedge clk_reg);
    reg_reset_fall(0.6);
    repeat (5) @(posedge clk_reg);
    reg_reset_rise(0.93);
    reg_expect(ADDR_ID, ID_VALUE, "reset_reg: ID read right after an idle reset");

    // restore and settle
    reg_write(addr_limit(2 % num_classes), LIMIT_RESET);
    reg_write(addr_xoff(1), 32'd48);
    reg_write(addr_xon(1), 32'd32);
    config_defaults();
    for (int p = 0; p < NUM_PRIORITIES; p++) begin
      mapping[p] = p % num_classes;
    end
    write_prio_class(mapping);
    gen_on = 1'b0;
    wait_drain(3000, "reset_reg");
    check_quiet(1'b1, '0, "reset_reg");
  endtask

  // ===========================================================================
  // Test: conflicts
  // ===========================================================================
  // Until their first reservations, list 0 fills bank 0 and list 2 bank 2. A
  // cell for outputs 4 to 7 on list 0 and one for outputs 0 to 3 on list 2 are
  // passed by the readers that they do not address, and one pause change
  // releases both into one resolve cycle, where they contend for all four
  // buses. With a start bank that advances every cycle, both cells must win in
  // some of the trials, which are released in every phase modulo four.
  task automatic bus_order_rotation();
    string what;
    bit    sent;
    int    id;
    int    list_0_first;
    int    list_2_first;
    what = "bus order";
    list_0_first = 0;
    list_2_first = 0;
    for (int trial = 0; trial < 8; trial++) begin
      set_pause(priority_levels(0, 8'hF0) | priority_levels(2, 8'h0F), 0.3);
      id = cell_header.size();
      send_cell(make_header(8'hF0, 0, 60));
      send_cell(make_header(8'h0F, 2, 61));
      wait_sent(100, sent);
      wait_cycles(20);
      while (core_cycle % 4 != trial % 4) begin
        @(posedge clk_core);
      end
      set_pause('0, 0.3);
      wait_drain(300, what);
      if (cell_left[id] != 0 || cell_left[id + 1] != 0) begin
        continue;
      end
      if (cell_first_edge[id] < cell_first_edge[id + 1]) begin
        list_0_first++;
      end else if (cell_first_edge[id + 1] < cell_first_edge[id]) begin
        list_2_first++;
      end else begin
        fail($sformatf("%s: eight copies of two cells in one cycle", what));
      end
    end
    if (list_0_first == 0 || list_2_first == 0) begin
      fail($sformatf("%s: the list 0 cell went first in %0d of 8 trials, the list 2 cell in %0d", what,
                     list_0_first, list_2_first));
    end
  endtask

  // Right after reset lists 1 and 5 both hold their open and reserved pairs in
  // bank 1, and list 1 then reserves a pair in another bank. Four eight-output
  // cells keep bank 1 read in most cycles by split readers while the next cells
  // of those lists queue for its write registers, and list 1 moves on to its
  // new pair. Later rounds repeat the pattern wherever the allocator has put
  // the pairs.
  task automatic tail_passing_write();
    string what;
    bit    sent;
    what = "tail passing a waiting write";
    for (int round = 0; round < 8; round++) begin
      send_cell(make_header(8'hFF, 1, 2 * round));
      send_cell(make_header(8'hFF, 1, 2 * round + 1));
      send_cell(make_header(8'hFF, 5, 2 * round));
      send_cell(make_header(8'hFF, 5, 2 * round + 1));
      wait_sent(100, sent);
      wait_cycles((round + 1) % 8);
      send_cell(make_header(8'hFF, 5, 40 + round));
      send_cell(make_header(8'hF0, 5, 41 + round));
      for (int i = 0; i < 6; i++) begin
        send_cell(make_header(8'(8'h0F << (i % 5)), 1, 48 + i + round));
      end
      wait_sent(300, sent);
      if (!sent) begin
        fail($sformatf("%s: round %0d cells not accepted", what, round));
      end
      wait_drain(2000, what);
    end
    check_quiet(1'b0, sample_owners(), what);
  endtask

  // An eight-output cell splits the readers over two grants by the bus limit,
  // and cells on another priority follow after 0 to 6 idle cycles, so that the
  // two reader groups can read one cell at consecutive edges and the second
  // read needs the count bypass. The follower goes to output 0 alone, as the
  // protocol model's case, or to both groups, where a stale count leaves the
  // cell charged and its occupancy never returns to 0.
  task automatic bypass_spacing();
    logic [7:0] follower [4];
    string      what;
    bit         sent;
    int         owner_wide;
    int         owner_single;
    int         wide_priority;
    int         single_priority;
    follower = '{8'h01, 8'h11, 8'h81, 8'hFF};
    what = "count bypass";
    for (int order = 0; order < 2; order++) begin
      wide_priority = 1 - order;
      single_priority = order;
      for (int kind = 0; kind < 4; kind++) begin
        for (int gap = 0; gap <= 6; gap++) begin
          owner_wide = 8 + gap;
          owner_single = 24 + gap;
          send_and_wait(make_header(8'hFF, wide_priority, owner_wide), what);
          wait_cycles(gap);
          for (int i = 0; i <= kind % 3; i++) begin
            send_cell(make_header(follower[kind], single_priority, owner_single));
          end
          wait_sent(100, sent);
          wait_drain(500, $sformatf("%s, follower %02h after %0d idle cycles", what, follower[kind], gap));
          reg_expect(addr_occ(owner_wide, prio_class_model[wide_priority]), 32'd0,
                     $sformatf("%s: OCC of the eight-output cell, follower %02h after %0d idle cycles", what,
                               follower[kind], gap));
          reg_expect(addr_occ(owner_single, prio_class_model[single_priority]), 32'd0,
                     $sformatf("%s: OCC of follower %02h after %0d idle cycles", what, follower[kind], gap));
        end
      end
    end
    check_quiet(1'b0, 64'h0000_0000_7F00_7F00, what);
  endtask

  // Output 1 holds up to 240 cells on each of priorities 0 to 3, within the
  // held limit of their classes, which leaves a few pairs free. Cells for output 0 alone on priorities 4 to
  // 7 then release their pair at the edge of their own count write-back, and
  // the allocator reserves it again within a few cycles.
  task automatic release_reuse();
    localparam int HELD_PRIORITIES = 4;
    string       what;
    bit          sent;
    int          fill;
    int          held_sum [MAX_CLASSES];
    longint      start_count [NUM_PRIORITIES];
    longint      held_count [NUM_PRIORITIES];
    logic [31:0] rdata;
    what = "release and write-back at one edge";
    fill = default_held_limit(num_classes);
    if (fill > 240) begin
      fill = 240;
    end
    for (int p = 0; p < NUM_PRIORITIES; p++) begin
      start_count[p] = list_count[p];
      held_count[p] = (p < HELD_PRIORITIES) ? fill : 0;
    end
    for (int c = 0; c < MAX_CLASSES; c++) begin
      held_sum[c] = 0;
    end
    set_pause(priority_levels(0, 8'h02) | priority_levels(1, 8'h02) | priority_levels(2, 8'h02) |
              priority_levels(3, 8'h02), 0.3);
    for (int i = 0; i < fill; i++) begin
      for (int p = 0; p < HELD_PRIORITIES; p++) begin
        send_cell(make_header(8'h02, p, (4 * i + p) % NUM_OWNERS));
        held_sum[prio_class_model[p]]++;
      end
    end
    wait_sent(3000, sent);
    if (!sent) begin
      fail($sformatf("%s: held cells not accepted", what));
    end
    wait_cycles(40);
    reg_expect(ADDR_STATUS, 32'(expected_free_pairs(start_count, held_count)),
               $sformatf("%s: STATUS with the class share held", what));
    for (int c = 0; c < num_classes; c++) begin
      reg_expect(ADDR_HELD + 12'(c), 32'(held_sum[c]), $sformatf("%s: HELD_%0d", what, c));
    end

    // output 0 traffic through the few free pairs
    for (int i = 0; i < 900; i++) begin
      send_cell(make_header(8'h01, HELD_PRIORITIES + i % 4, (5 * i) % NUM_OWNERS));
    end
    wait_sent(8000, sent);
    if (!sent) begin
      fail($sformatf("%s: output 0 cells not accepted", what));
    end
    wait_cycles(100);
    reg_read(ADDR_STATUS, rdata);
    if (rdata != 32'(expected_free_pairs(start_count, held_count))) begin
      fail($sformatf("%s: STATUS %0d after the output 0 traffic, expected %0d free pairs", what, rdata,
                     expected_free_pairs(start_count, held_count)));
    end
    for (int c = 0; c < num_classes; c++) begin
      reg_expect(ADDR_HELD + 12'(c), 32'(held_sum[c]),
                 $sformatf("%s: HELD_%0d after the output 0 traffic", what, c));
    end

    set_pause('0, 0.6);
    wait_drain(10000, what);
    check_quiet(1'b1, '0, what);
  endtask

  task automatic test_conflicts();
    logic [63:0] levels;
    int          flip;
    int          worst_wait;

    bus_order_rotation();
    tail_passing_write();
    bypass_spacing();
    release_reuse();

    // one priority at full rate, fanout one to eight
    gen_prio_mask = 8'h20;
    gen_fanout_min = 1;
    gen_fanout_max = 8;
    gen_on = 1'b1;
    wait_cycles(1500);
    gen_on = 1'b0;
    wait_drain(5000, "single priority");
    check_quiet(1'b0, sample_owners(), "single priority");

    // both halves of a word back to back, readers split by partial buses
    for (int i = 0; i < 160; i++) begin
      case (i % 4)
        0: send_cell(make_header(8'h3F, 1, i % NUM_OWNERS));
        1: send_cell(make_header(8'hFC, 1, i % NUM_OWNERS));
        2: send_cell(make_header(random_bitmap(5 + random_below(4), 8'hFF), 1, i % NUM_OWNERS));
        default: send_cell(make_header(random_bitmap(1 + random_below(2), 8'hFF), 1, i % NUM_OWNERS));
      endcase
    end
    wait_drain(5000, "pairs back to back");

    // halves read several cycles apart: one reader held back, then caught up
    set_pause(priority_levels(1, 8'h80), 0.35);
    for (int i = 0; i < 120; i++) begin
      case (i % 3)
        0: send_cell(make_header(8'hC0, 1, i % NUM_OWNERS));
        1: send_cell(make_header(8'h80, 1, i % NUM_OWNERS));
        default: send_cell(make_header(8'hFF, 1, i % NUM_OWNERS));
      endcase
      if (i % 10 == 9) begin
        wait_cycles(7);
      end
    end
    wait_cycles(300);
    set_pause('0, 0.65);
    wait_drain(5000, "halves apart");
    check_quiet(1'b0, sample_owners(), "halves apart");

    // two priorities on disjoint outputs, every bus busy
    for (int i = 0; i < 400; i++) begin
      if (i % 2 == 0) begin
        send_cell(make_header(8'h0F, 1, i % NUM_OWNERS));
      end else begin
        send_cell(make_header((i % 6 == 1) ? 8'h30 : 8'hF0, 6, (i * 7) % NUM_OWNERS));
      end
    end
    wait_drain(5000, "disjoint outputs");

    // pause levels toggling under random multicast
    gen_prio_mask = 8'hFF;
    gen_fanout_min = 1;
    gen_fanout_max = 8;
    gen_empty_pct = 5;
    gen_on = 1'b1;
    for (int step = 0; step < 150; step++) begin
      levels = pfc_pause;
      for (int k = 0; k < 3; k++) begin
        flip = random_below(64);
        levels[flip] = ~levels[flip];
      end
      if (step % 25 == 24) begin
        levels = '0;
      end
      set_pause(levels, 0.1 + 0.05 * (step % 16));
      wait_cycles(5 + random_below(36));
    end
    gen_on = 1'b0;
    gen_empty_pct = 0;
    set_pause('0, 0.6);
    wait_drain(10000, "toggling pause");
    check_quiet(1'b1, '0, "toggling pause");

    // A stream whose pairs all lie in bank 0 stays one bank ahead of X, so X
    // goes first only when the order starts at bank 1.
    retried_cell_trials("retries behind bank 0", 4'b0001, 16, 12, worst_wait);
    $display("note: retries behind bank 0, longest wait of cell X %0d cycles", worst_wait);
  endtask

  // ===========================================================================
  // Test: fairness
  // ===========================================================================
  // After a core reset cells 0 to 3 of list p lie in bank p mod 4. The first
  // cells each go to one output alone, paused on p, so each of those readers
  // steps to its own cell and waits there. Any cell left of the four goes to an
  // output that is not paused and takes it at once. The levels then fall in one
  // pin change, the waiting readers ask for the bank in the same cycles, and
  // those served first come back to it for the later cells. The roles rotate
  // over the readers, so that for every pointer value the reader on cell 0
  // sits just behind the two that come back.
  task automatic bank_contention(input int priority_level, input int rotation, input int waiting,
                                 input real phase, inout int worst_spread);
    string       what;
    bit          sent;
    int          first_id;
    int          output_index;
    int          waited;
    int          spread;
    longint      first_copy_edge;
    longint      last_copy_edge;
    longint      release_edge;
    logic [63:0] levels;

    what = $sformatf("fairness: list %0d, %0d readers from output %0d", priority_level, waiting,
                     (rotation + 7) % NUM_OUTPUTS);
    levels = '0;
    for (int i = 0; i < waiting; i++) begin
      levels[8 * ((rotation + 7 + i) % NUM_OUTPUTS) + priority_level] = 1'b1;
    end
    set_pause(levels, 0.3);
    wait_cycles(10);

    first_id = cell_header.size();
    for (int i = 0; i < 4; i++) begin
      output_index = (rotation + 7 + i) % NUM_OUTPUTS;
      send_cell(make_header(8'(1 << output_index), priority_level, (8 * rotation + i) % NUM_OWNERS));
    end
    wait_sent(100, sent);
    if (!sent) begin
      fail($sformatf("%s: cells not accepted", what));
      return;
    end
    wait_cycles(60);
    for (int i = 0; i < waiting; i++) begin
      if (cell_left[first_id + i] == 0) begin
        fail($sformatf("%s: copy of cell %0d sent while its output was paused", what, i));
        return;
      end
    end

    // one pin change releases every waiting reader
    set_pause('0, phase);
    release_edge = pause_change_edge;
    waited = 0;
    while (outstanding > 0 && waited < 200) begin
      @(posedge clk_core);
      waited++;
    end
    if (outstanding > 0) begin
      fail($sformatf("%s: %0d copies missing 200 cycles after the release", what, outstanding));
      wait_drain(1000, what);
      return;
    end

    first_copy_edge = cell_first_edge[first_id];
    last_copy_edge = cell_first_edge[first_id];
    for (int i = 1; i < waiting; i++) begin
      if (cell_first_edge[first_id + i] < first_copy_edge) begin
        first_copy_edge = cell_first_edge[first_id + i];
      end
      if (cell_first_edge[first_id + i] > last_copy_edge) begin
        last_copy_edge = cell_first_edge[first_id + i];
      end
    end
    spread = int'(last_copy_edge - first_copy_edge);
    if (spread > worst_spread) begin
      worst_spread = spread;
    end
    if (spread > 2 * (waiting - 1)) begin
      fail($sformatf("%s: last copy %0d cycles after the first, bound %0d", what, spread,
                     2 * (waiting - 1)));
    end
    if (last_copy_edge - release_edge > RESUME_LIMIT + 2 * (waiting - 1)) begin
      fail($sformatf("%s: last copy loaded at edge %0d after the release, bound %0d", what,
                     last_copy_edge - release_edge, RESUME_LIMIT + 2 * (waiting - 1)));
    end
    wait_drain(500, what);
  endtask

  task automatic test_fairness();
    int worst_spread;
    worst_spread = 0;
    for (int round = 0; round < 4; round++) begin
      if (round > 0) begin
        core_reset_fall(0.2 + 0.2 * round);
        wait_cycles(6);
        core_reset_rise(0.15 + 0.25 * round);
        for (int waited = 0; waited < 100 && core_wait_ready; waited++) begin
          @(posedge clk_core);
        end
        if (core_wait_ready) begin
          fail($sformatf("fairness: wr_ready low 100 cycles after core reset %0d", round));
        end
      end
      for (int p = 0; p < NUM_PRIORITIES; p++) begin
        bank_contention(p, 2 * round + p / 4, 3 + round % 2, 0.1 + 0.1 * ((3 * round + p) % 9),
                        worst_spread);
      end
      check_quiet(round == 3, sample_owners(), $sformatf("fairness round %0d", round));
    end
    $display("note: fairness, 32 releases of 3 or 4 readers onto one bank, every bank and pointer value");
    $display("FIGURE fairness_spread_cycles %0d", worst_spread);
  endtask

  // ===========================================================================
  // Test: lossless
  // ===========================================================================
  // Cell i of the owner goes to output i alone, every output paused on its
  // priority, so each release of one output credits exactly one cell.
  task automatic lossless_exact(input int cls, input int priority_level, input int owner);
    int          limit;
    int          xoff;
    int          xon;
    int          mark;
    int          occupancy;
    int          expected_beats;
    bit          sent;
    longint      stall_mark;

    limit = 6 + cls % 3;
    xoff = limit - 2;
    // an odd XON in even classes, so the low bit of the threshold decides a release
    xon = xoff - 1 - 2 * (cls % 2);
    reg_write(addr_limit(cls), 32'(limit));
    reg_write(addr_xoff(cls), 32'(xoff));
    reg_write(addr_xon(cls), 32'(xon));
    set_pause(priority_levels(priority_level, 8'hFF), 0.3);
    wait_cycles(10);
    mark = beat_owner.size();

    // XOFF on the cell that reaches the threshold, not before
    for (int i = 0; i < limit; i++) begin
      send_and_wait(make_header(8'(1 << i), priority_level, owner), "lossless fill");
      wait_cycles(40);
      expected_beats = (i + 1 >= xoff) ? 1 : 0;
      if (beats_since(mark, -1) != expected_beats) begin
        fail($sformatf("lossless class %0d: %0d beats after %0d cells, XOFF %0d", cls,
                       beats_since(mark, -1), i + 1, xoff));
      end
    end
    if (beat_owner.size() > mark) begin
      if (beat_owner[mark] != owner || beat_xoff[mark] != 8'(1 << cls)) begin
        fail($sformatf("lossless class %0d: beat for owner %0d XOFF %0h, expected owner %0d XOFF %0h", cls,
                       beat_owner[mark], beat_xoff[mark], owner, 1 << cls));
      end
    end
    reg_expect(addr_occ(owner, cls), 32'(limit), $sformatf("lossless class %0d: OCC at the limit", cls));

    // an empty cell at the limit is consumed without charge
    send_and_wait(make_header(8'h00, priority_level, owner), "lossless empty at limit");
    wait_cycles(20);
    reg_expect(addr_occ(owner, cls), 32'(limit), $sformatf("lossless class %0d: OCC after an empty cell",
                                                             cls));

    // cells over the limit wait and wr_ready falls
    send_cell(make_header(8'h01, priority_level, owner));
    send_cell(make_header(8'h02, priority_level, owner));
    send_cell(make_header(8'h01, priority_level, owner));
    wait_cycles(60);
    stall_mark = total_stall;
    wait_cycles(40);
    if (offer_queue.size() != 0 || !offer_valid || offer_taken) begin
      fail($sformatf("lossless class %0d: expected two cells accepted over the limit and the third held",
                     cls));
    end
    if (ready_low_run < 40 || total_stall - stall_mark != 40) begin
      fail($sformatf("lossless class %0d: wr_ready not held low over the limit", cls));
    end
    reg_expect(addr_occ(owner, cls), 32'(limit), $sformatf("lossless class %0d: OCC with cells waiting",
                                                             cls));

    // release one output at a time
    mark = beat_owner.size();
    for (int o = 0; o < limit; o++) begin
      set_pause(pfc_pause & ~(64'd1 << (8 * o + priority_level)), 0.2 + 0.1 * o);
      wait_cycles(60);
      if (o == 0) begin
        occupancy = limit;
      end else begin
        occupancy = limit - 1 - o;
      end
      expected_beats = (occupancy <= xon) ? 1 : 0;
      if (beats_since(mark, -1) != expected_beats) begin
        fail($sformatf("lossless class %0d: %0d beats at occupancy %0d, XON %0d", cls, beats_since(mark, -1),
                       occupancy, xon));
      end
      if (o == 1) begin
        reg_expect(addr_occ(owner, cls), 32'(occupancy), $sformatf("lossless class %0d: OCC after release",
                                                                     cls));
      end
    end
    if (beat_owner.size() > mark) begin
      if (beat_owner[mark] != owner || beat_xoff[mark] != 0) begin
        fail($sformatf("lossless class %0d: XON beat for owner %0d XOFF %0h", cls, beat_owner[mark],
                       beat_xoff[mark]));
      end
    end
    wait_sent(100, sent);
    set_pause('0, 0.6);
    wait_drain(2000, "lossless exact");
    reg_expect(addr_occ(owner, cls), 32'd0, $sformatf("lossless class %0d: OCC after the drain", cls));
    restore_thresholds(cls);
  endtask

  // Three cells go back to back (A, B, A) with both counters one below a limit
  // of 3. The charge of A must stop the second A, and B must pass unless it is
  // the same counter.
  task automatic admission_back_to_back(input int owner_a, input int class_a, input int owner_b,
                                        input int class_b);
    bit          same;
    bit          sent;
    string       what;
    same = owner_a == owner_b && class_a == class_b;
    what = $sformatf("back-to-back admission of owner %0d class %0d and owner %0d class %0d", owner_a,
                     class_a, owner_b, class_b);
    reg_write(addr_limit(class_a), 32'd3);
    reg_write(addr_limit(class_b), 32'd3);
    set_pause(priority_levels(class_a, 8'h01) | priority_levels(class_b, 8'h01), 0.3);
    wait_cycles(10);
    for (int i = 0; i < 2; i++) begin
      send_and_wait(make_header(8'h01, class_a, owner_a), what);
      if (!same) begin
        send_and_wait(make_header(8'h01, class_b, owner_b), what);
      end
    end
    wait_cycles(20);
    send_cell(make_header(8'h01, class_a, owner_a));
    send_cell(make_header(8'h01, class_b, owner_b));
    send_cell(make_header(8'h01, class_a, owner_a));
    wait_sent(60, sent);
    wait_cycles(20);
    reg_expect(addr_occ(owner_a, class_a), 32'd3, what);
    if (!same) begin
      reg_expect(addr_occ(owner_b, class_b), 32'd3, what);
    end
    // one cell waiting leaves the skid entry free, two fill it
    if (!sent || (same && ready_low_run < 20) || (!same && ready_low_run != 0)) begin
      fail($sformatf("%s: wr_ready does not show %0d cells waiting in the write port", what, same ? 2 : 1));
    end
    set_pause('0, 0.6);
    wait_drain(1000, what);
    reg_write(addr_limit(class_a), LIMIT_RESET);
    reg_write(addr_limit(class_b), LIMIT_RESET);
    reg_expect(addr_occ(owner_a, class_a), 32'd0, what);
    reg_expect(addr_occ(owner_b, class_b), 32'd0, what);
  endtask

  // Every owner sends two cells of one class back to back behind paused
  // readers, which leaves admission no reason to wait. The second cell of each
  // owner meets the charge of the first, and the write bus must still take one
  // cell per cycle.
  task automatic same_owner_stream(input int cls);
    string  what;
    bit     sent;
    int     first_id;
    longint stall_mark;
    what = $sformatf("lossless: back-to-back cells of one owner in class %0d", cls);
    set_pause(priority_levels(cls, 8'hFF), 0.3);
    wait_cycles(10);
    stall_mark = total_stall;
    first_id = cell_header.size();
    for (int o = 0; o < NUM_OWNERS; o++) begin
      send_cell(make_header(8'(1 << (o % 8)), cls, o));
      send_cell(make_header(8'(1 << ((o + 3) % 8)), cls, o));
    end
    wait_sent(400, sent);
    if (!sent || total_stall != stall_mark) begin
      fail($sformatf("%s: wr_ready fell for %0d cycles", what, total_stall - stall_mark));
    end else if (cell_accept_edge[first_id + 2 * NUM_OWNERS - 1] - cell_accept_edge[first_id] !=
                 2 * NUM_OWNERS - 1) begin
      fail($sformatf("%s: %0d cells took %0d cycles", what, 2 * NUM_OWNERS,
                     cell_accept_edge[first_id + 2 * NUM_OWNERS - 1] - cell_accept_edge[first_id] + 1));
    end
    set_pause('0, 0.6);
    wait_drain(3000, what);
  endtask

  // Cell i goes to output i alone and every output is paused on the class's
  // priority, so releasing output 0 releases exactly one cell.
  task automatic held_limit_class(input int cls);
    int          mark;
    logic [63:0] seen;
    string       what;
    what = $sformatf("lossless: held limit of class %0d", cls);
    reg_write(addr_held_limit(cls), 32'd6);
    set_pause(priority_levels(cls, 8'hFF), 0.3);
    wait_cycles(10);
    mark = beat_owner.size();
    for (int i = 0; i < 5; i++) begin
      send_and_wait(make_header(8'(1 << i), cls, 40 + i), what);
    end
    wait_cycles(100);
    if (beats_since(mark, -1) != 0) begin
      fail($sformatf("%s: beats before the limit was reached", what));
    end
    send_and_wait(make_header(8'h20, cls, 45), what);
    wait_cycles(150);
    seen = '0;
    for (int i = mark; i < beat_owner.size(); i++) begin
      if (seen[beat_owner[i]] || beat_xoff[i] != 8'(1 << cls)) begin
        fail($sformatf("%s: beat for owner %0d XOFF %0h", what, beat_owner[i], beat_xoff[i]));
      end
      seen[beat_owner[i]] = 1'b1;
    end
    if (seen != '1) begin
      fail($sformatf("%s: XOFF reached %0d owners, not 64", what, beats_since(mark, -1)));
    end
    check_round_robin(mark, {what, " XOFF"});

    mark = beat_owner.size();
    set_pause(pfc_pause & ~(64'd1 << cls), 0.6);
    wait_cycles(150);
    seen = '0;
    for (int i = mark; i < beat_owner.size(); i++) begin
      if (seen[beat_owner[i]] || beat_xoff[i] != 0) begin
        fail($sformatf("%s: release beat for owner %0d XOFF %0h", what, beat_owner[i], beat_xoff[i]));
      end
      seen[beat_owner[i]] = 1'b1;
    end
    if (seen != '1) begin
      fail($sformatf("%s: %0d owners got XON after the first release", what, beats_since(mark, -1)));
    end
    check_round_robin(mark, {what, " XON"});
    set_pause('0, 0.4);
    wait_drain(2000, what);
    restore_thresholds(cls);
  endtask

  // Every owner fills class cls to XON + 2 on priority cls, cell i going to
  // output i alone behind paused outputs. Releasing output 0 leaves every
  // owner at XOFF, still off, and releasing output 1 brings every owner to an
  // odd XON exactly, where each owner must get one XON beat.
  task automatic xon_every_owner(input int cls);
    string       what;
    bit          sent;
    int          xon;
    int          cells;
    int          mark;
    int          waited;
    int          beats [NUM_OWNERS];

    what = $sformatf("lossless: XON of every owner in class %0d", cls);
    xon = 3 + 2 * (cls % 2);
    cells = xon + 2;
    reg_write(addr_xoff(cls), 32'(xon + 1));
    reg_write(addr_xon(cls), 32'(xon));

    // up to 448 cells of one class, above the held limit when L is over 2
    reg_write(addr_held_limit(cls), 32'h7FF);
    set_pause(priority_levels(cls, 8'hFF), 0.3);
    wait_cycles(10);
    for (int i = 0; i < cells; i++) begin
      for (int o = 0; o < NUM_OWNERS; o++) begin
        send_cell(make_header(8'(1 << i), cls, o));
      end
    end
    wait_sent(2000, sent);
    if (!sent) begin
      fail($sformatf("%s: cells not accepted", what));
    end
    wait_beats_settled();
    for (int o = 0; o < NUM_OWNERS; o++) begin
      if (!ingress_xoff[o][cls]) begin
        fail($sformatf("%s: owner %0d not in XOFF at occupancy %0d", what, o, cells));
      end
    end

    // each release credits one cell of every owner
    for (int step = 0; step < 2; step++) begin
      mark = beat_owner.size();
      set_pause(pfc_pause & ~(64'd1 << (8 * step + cls)), 0.4);
      waited = 0;
      while (expected[step][cls].size() > 0 && waited < 5000) begin
        @(posedge clk_core);
        waited++;
      end
      wait_beats_settled();
      for (int o = 0; o < NUM_OWNERS; o++) begin
        beats[o] = 0;
      end
      for (int i = mark; i < beat_owner.size(); i++) begin
        beats[beat_owner[i]]++;
        if (beat_xoff[i][cls]) begin
          fail($sformatf("%s: XOFF beat for owner %0d at occupancy %0d", what, beat_owner[i],
                         cells - 1 - step));
        end
      end
      for (int o = 0; o < NUM_OWNERS; o++) begin
        if (beats[o] != step) begin
          fail($sformatf("%s: %0d beats for owner %0d at occupancy %0d", what, beats[o], o,
                         cells - 1 - step));
        end
      end
    end
    set_pause('0, 0.6);
    wait_drain(10000, what);

    // readers past their last copy still step one cell in four cycles, and the
    // list is released behind the slowest of them
    wait_cycles(4 * cells * NUM_OWNERS);
    restore_thresholds(cls);
  endtask

  task automatic test_lossless();
    int          cls;
    int          mark;
    int          owner;
    int          xon_beat;
    int          xon_credit;
    int          delivered;
    longint      xon_edge;
    longint      copy_edges [$];
    logic [31:0] rdata;
    logic [63:0] seen;
    int          start_id;
    longint      start_count [NUM_PRIORITIES];
    longint      held_count [NUM_PRIORITIES];
    longint      admitted;
    int          free_pairs;
    logic [31:0] held;

    // exact thresholds, one class at a time
    for (int c = 0; c < num_classes; c++) begin
      lossless_exact(c, c, 20 + c);
    end
    check_quiet(1'b0, 64'h0000_0000_03F0_0000, "lossless exact");
    for (int c = 0; c < num_classes; c++) begin
      xon_every_owner(c);
    end
    check_quiet(1'b1, '0, "XON of every owner");

    // the charge loop: a charge is seen by the next cell's admission
    admission_back_to_back(21, 0, 21, 0);
    admission_back_to_back(42, 1, 42, 1);
    for (int k = 0; k < 6; k++) begin
      admission_back_to_back(21, 0, 21 ^ (1 << k), 0);
    end
    for (int c = 1; c < num_classes; c++) begin
      admission_back_to_back(42, 0, 42, c);
    end
    for (int c = 0; c < num_classes; c++) begin
      same_owner_stream(c);
    end
    check_counters("back-to-back admission");

    // stock thresholds: XOFF at 48, limit 96, XON at 32
    owner = 33;
    cls = prio_class_model[1];
    set_pause(priority_levels(1, 8'h01), 0.3);
    mark = beat_owner.size();
    start_id = cell_header.size();
    for (int i = 0; i < 47; i++) begin
      send_cell(make_header(8'h01, 1, owner));
    end
    wait_cycles(100);
    if (beats_since(mark, owner) != 0) begin
      fail("lossless: XOFF beat before the 48th cell");
    end
    send_cell(make_header(8'h01, 1, owner));
    wait_cycles(40);
    if (beats_since(mark, owner) != 1 || !ingress_xoff[owner][cls]) begin
      fail("lossless: no XOFF beat at the 48th cell");
    end
    for (int i = 0; i < int'(LIMIT_RESET) - 45; i++) begin
      send_cell(make_header(8'h01, 1, owner));
    end
    wait_cycles(100);
    if (offer_queue.size() != 0 || !offer_valid || offer_taken || ready_low_run < 40) begin
      fail($sformatf("lossless: the cell over the stock limit of %0d was not held back", LIMIT_RESET));
    end
    reg_expect(addr_occ(owner, cls), LIMIT_RESET, "lossless: OCC at the stock limit");
    mark = beat_owner.size();
    set_pause('0, 0.6);
    wait_drain(2000, "lossless stock");
    xon_beat = -1;
    for (int i = mark; i < beat_owner.size(); i++) begin
      if (beat_owner[i] == owner && xon_beat < 0) begin
        xon_beat = i;
      end
    end
    if (xon_beat < 0 || beat_xoff[xon_beat] != 0) begin
      fail("lossless: no XON beat after the release");
    end else begin
      // occupancy reaches 32 with credit LIMIT - 29 of the LIMIT + 3 cells
      xon_credit = int'(LIMIT_RESET) - 30;
      xon_edge = beat_edge[xon_beat];
      for (int id = start_id; id < cell_header.size(); id++) begin
        copy_edges.push_back(cell_copy_edge[8 * id]);
      end
      copy_edges.sort();
      if (copy_edges.size() > xon_credit &&
          (xon_edge < copy_edges[xon_credit] || xon_edge > copy_edges[xon_credit] + 24)) begin
        fail($sformatf("lossless: XON beat at cycle %0d, credit %0d at cycle %0d", xon_edge, xon_credit + 1,
                       copy_edges[xon_credit]));
      end
    end
    check_quiet(1'b0, 64'd1 << owner, "lossless stock");

    // held limit of each class: XOFF for every owner, XON on the first release
    for (int c = 0; c < num_classes; c++) begin
      held_limit_class(c);
    end
    check_quiet(1'b0, 64'h0000_3F00_0000_0000, "held limit");

    // buffer full: every level paused until admission stops
    for (int p = 0; p < NUM_PRIORITIES; p++) begin
      start_count[p] = list_count[p];
    end
    set_pause('1, 0.4);
    gen_honor_xoff = 1'b0;
    gen_fanout_min = 1;
    gen_fanout_max = 3;
    gen_on = 1'b1;
    for (int waited = 0; waited < 3000 && ready_low_run < 200; waited++) begin
      @(posedge clk_core);
    end
    gen_on = 1'b0;
    if (ready_low_run < 200) begin
      fail("lossless: wr_ready never fell with every output paused");
    end
    reg_read(ADDR_STATUS, rdata);
    if (rdata[9:0] != 0) begin
      fail($sformatf("lossless: admission stopped with %0d free pairs", rdata[9:0]));
    end

    // the last two cells taken wait in the write port
    admitted = 0;
    for (int p = 0; p < NUM_PRIORITIES; p++) begin
      held_count[p] = list_count[p] - start_count[p];
    end
    for (int k = 1; k <= 2; k++) begin
      held_count[int'(cell_header[cell_header.size() - k][10:8])]--;
    end
    for (int p = 0; p < NUM_PRIORITIES; p++) begin
      admitted += held_count[p];
    end
    free_pairs = expected_free_pairs(start_count, held_count);
    if (free_pairs > 0 || free_pairs < -NUM_PRIORITIES) begin
      fail($sformatf("lossless: %0d cells admitted at buffer full leave %0d pairs unaccounted", admitted,
                     free_pairs));
    end
    rdata = 0;
    for (int c = 0; c < num_classes; c++) begin
      reg_read(ADDR_HELD + 12'(c), held);
      rdata += held;
    end
    if (rdata != admitted) begin
      fail($sformatf("lossless: HELD counters add to %0d at buffer full, %0d cells admitted", rdata,
                     admitted));
    end
    set_pause('0, 0.6);
    gen_honor_xoff = 1'b1;
    wait_drain(20000, "buffer full");
    check_quiet(1'b0, sample_owners(), "buffer full");

    // pairs returned around a held list and taken again
    set_pause(priority_levels(0, 8'hFF) | priority_levels(1, 8'hFF), 0.3);
    gen_honor_xoff = 1'b0;
    gen_prio_mask = 8'h01;
    gen_fanout_min = 1;
    gen_fanout_max = 3;
    gen_on = 1'b1;
    wait_accepted_count(total_accepted + 700, 3000);
    gen_prio_mask = 8'h02;
    for (int waited = 0; waited < 3000 && ready_low_run < 100; waited++) begin
      @(posedge clk_core);
    end
    gen_on = 1'b0;
    set_pause(priority_levels(0, 8'hFF), 0.7);
    wait_cycles(400);
    gen_on = 1'b1;
    wait_cycles(1500);
    gen_on = 1'b0;
    wait_cycles(300);
    set_pause('0, 0.3);
    gen_prio_mask = 8'hFF;
    gen_honor_xoff = 1'b1;
    wait_drain(20000, "refill around a held list");
    check_quiet(1'b0, sample_owners(), "refill around a held list");

    // fanout one, fanout eight, then mixed with empty bitmaps
    gen_fanout_min = 1;
    gen_fanout_max = 1;
    gen_on = 1'b1;
    wait_cycles(600);
    gen_fanout_min = 8;
    gen_fanout_max = 8;
    wait_cycles(600);
    gen_fanout_min = 0;
    gen_fanout_max = 8;
    gen_empty_pct = 15;
    wait_cycles(1000);
    gen_on = 1'b0;
    gen_empty_pct = 0;
    wait_drain(10000, "fanout");
    check_quiet(1'b1, '0, "fanout");
  endtask

  // ===========================================================================
  // Test: limits
  // ===========================================================================
  // The counter stands at its limit less one with no charge pending when four
  // cells come back to back: owner ^ 1, the owner twice, then owner ^ 8. The
  // charge of the first cell of the owner must stop the second in the next
  // cycle, and the charge of owner ^ 1 just ahead must not stop the first.
  task automatic limit_of_counter(input int owner, input int cls, input int limit);
    string      what;
    bit         sent;
    int         waited;
    int         priority_level;
    logic [7:0] bitmap;

    what = $sformatf("limits: owner %0d class %0d", owner, cls);
    priority_level = cls;
    bitmap = 8'(1 << (owner % NUM_OUTPUTS));

    // limit less one, each charge settled
    for (int i = 1; i < limit; i++) begin
      send_and_wait(make_header(bitmap, priority_level, owner), what);
    end
    wait_cycles(4);

    // burst at the limit less one
    send_cell(make_header(bitmap, priority_level, owner ^ 1));
    send_cell(make_header(bitmap, priority_level, owner));
    send_cell(make_header(bitmap, priority_level, owner));
    send_cell(make_header(bitmap, priority_level, owner ^ 8));
    wait_sent(20, sent);
    wait_cycles(8);
    if (!sent) begin
      fail($sformatf("%s: a cell below the limit waits in admission", what));
    end else if (ready_low_run < 6) begin
      fail($sformatf("%s: wr_ready high after a cell over the limit and the cell behind it", what));
    end
    reg_expect(addr_occ(owner, cls), 32'(limit), {what, ": OCC after the burst"});
    if (ready_low_run < 60) begin
      fail($sformatf("%s: the cell over the limit left admission with no credit", what));
    end

    // credits let the waiting cell through
    set_pause('0, 0.3);
    waited = 0;
    while ((offers_pending() || outstanding > 0) && waited < 300) begin
      @(posedge clk_core);
      waited++;
    end
    if (outstanding > 0) begin
      fail($sformatf("%s: %0d copies missing 300 cycles after the release", what, outstanding));
    end
    wait_cycles(4);
    set_pause(priority_levels(priority_level, 8'hFF), 0.3);
    reg_expect(addr_occ(owner, cls), 32'd0, {what, ": OCC after the drain"});
  endtask

  task automatic test_limits();
    int limit;
    for (int c = 0; c < num_classes; c++) begin
      limit = 3 - c % 2;
      reg_write(addr_limit(c), 32'(limit));
      set_pause(priority_levels(c, 8'hFF), 0.3);
      wait_cycles(10);
      for (int o = 0; o < NUM_OWNERS; o++) begin
        limit_of_counter(o, c, limit);
      end
      set_pause('0, 0.6);
      restore_thresholds(c);
    end
    $display("note: limits, %0d counters taken to their limit", NUM_OWNERS * num_classes);
    check_quiet(1'b1, '0, "limits");
  endtask

  // ===========================================================================
  // Test: registers
  // ===========================================================================
  // A counter written while it counts must end between the events after the
  // acknowledge and the events after the request, with two cycles of margin.
  task automatic counter_write_race(input int counter, input logic [31:0] value, input string what);
    longint req_edge;
    longint ack_edge;
    longint final_count;
    longint low;
    longint high;
    logic [31:0] rdata;
    reg_write(ADDR_STAT + 12'(counter), value);
    req_edge = reg_req_edge;
    ack_edge = reg_ack_edge;
    wait_cycles(100);
    gen_on = 1'b0;
    wait_drain(5000, what);
    wait_beats_settled();
    final_count = history[counter][last_edge % HISTORY];
    low = final_count - history[counter][(ack_edge + 2) % HISTORY];
    high = final_count - history[counter][(req_edge - 2) % HISTORY];
    reg_read(ADDR_STAT + 12'(counter), rdata);
    if (rdata - value < low || rdata - value > high) begin
      fail($sformatf("%s: counter reads %08h after a write of %08h, expected %0d to %0d more", what,
                     rdata, value, low, high));
    end
    if (high == low) begin
      $display("note: %s saw no event around the write", what);
    end
    stat_model[counter] = rdata;
  endtask

  // A counter read a whole number of core periods after its write, with both
  // requests at the same phase of clk_core, sees exactly the events between
  // the two access cycles. An empty cell in every cycle gives one event each.
  task automatic counter_read_after_write(input int counter, input string what);
    int          core_ps;
    int          reg_ps;
    int          common;
    int          remainder;
    int          next_remainder;
    int          reg_span;
    int          core_span;
    longint      write_edge;
    longint      ack_edge;
    longint      events;
    logic [31:0] rdata;

    // common period of the two clocks
    core_ps = $rtoi(core_half * 2000.0 + 0.5);
    reg_ps = $rtoi(REG_HALF * 2000.0 + 0.5);
    common = core_ps;
    remainder = reg_ps;
    while (remainder != 0) begin
      next_remainder = common % remainder;
      common = remainder;
      remainder = next_remainder;
    end
    reg_span = core_ps / common;
    core_span = reg_ps / common;
    if (core_span > HISTORY - 64) begin
      fail($sformatf("%s: clocks of %0d and %0d ps repeat their phase only after %0d core cycles", what,
                     core_ps, reg_ps, core_span));
      return;
    end

    // write and read one common period apart
    @(posedge clk_reg);
    fork
      reg_write(ADDR_STAT + 12'(counter), '0);
    join_none
    repeat (reg_span) @(posedge clk_reg);
    if (host_served != host_posted) begin
      fail($sformatf("%s: the write took more than %0d clk_reg cycles", what, reg_span));
      return;
    end
    write_edge = reg_req_edge;
    reg_read(ADDR_STAT + 12'(counter), rdata);
    ack_edge = reg_ack_edge;

    events = history[counter][ack_edge % HISTORY] - history[counter][(write_edge - 5) % HISTORY];
    if (events != ack_edge - write_edge + 5) begin
      fail($sformatf("%s: %0d events in %0d cycles, where one per cycle is needed", what, events,
                     ack_edge - write_edge + 5));
    end else if (rdata != 32'(core_span - 1)) begin
      fail($sformatf("%s: counter reads %0d, %0d cycles after a write of 0, expected %0d", what, rdata,
                     core_span, core_span - 1));
    end
  endtask

  // Cells of one owner and class are taken in every cycle while every output
  // is paused on their priority, so each charge reaches HELD_c and OCC_o_c at
  // the same edge and nothing is credited or released. Every read counts the
  // charges held in its access cycle, which lies a fixed number of core edges
  // after the clk_reg edge that samples the request. The charges counted less
  // the core edges before that clk_reg edge must therefore be the same for
  // every read of either register. An OCC read one cycle stale gives one less.
  task automatic occupancy_read_cycle();
    localparam int OWNER    = 45;
    localparam int PRIORITY = 6;
    localparam int CELLS    = 560;
    localparam int READS    = 4;
    localparam int LEAD     = 24;
    localparam int MARGIN   = 12;
    string       what;
    string       names [2];
    bit          judged;
    int          cls;
    int          first_id;
    int          index;
    int          reads;
    int          attempts;
    int          reference_read;
    longint      reference;
    longint      charges;
    longint      base [2];
    logic [11:0] address [2];
    logic [31:0] rdata;

    what = "occupancy read cycle";
    cls = prio_class_model[PRIORITY];
    address[0] = ADDR_HELD + 12'(cls);
    address[1] = addr_occ(OWNER, cls);
    names[0] = $sformatf("HELD_%0d", cls);
    names[1] = $sformatf("OCC_%0d_%0d", OWNER, cls);
    for (int k = 0; k < 2; k++) begin
      reg_read(address[k], rdata);
      base[k] = longint'(rdata);
    end
    reg_write(addr_limit(cls), 32'd1000);
    set_pause(priority_levels(PRIORITY, 8'hFF), 0.3);
    wait_cycles(10);

    // one cell taken in every cycle, the two registers read in turn
    first_id = cell_header.size();
    for (int i = 0; i < CELLS; i++) begin
      send_cell(make_header(8'hFF, PRIORITY, OWNER));
    end
    wait_accepted_count(total_accepted + LEAD, 200);
    reads = 0;
    attempts = 0;
    reference_read = -1;
    reference = 0;
    while (reads < READS && attempts < 2 * READS) begin
      attempts++;
      repeat (2) @(posedge clk_reg);
      reg_read(address[reads % 2], rdata);
      if (!reg_sample_clear) begin
        continue;
      end

      // a charge must land in every cycle around the access
      judged = 1'b1;
      for (longint edge_number = reg_sample_edge - MARGIN; edge_number <= reg_sample_edge + MARGIN;
           edge_number++) begin
        index = first_id + int'(edge_number - cell_accept_edge[first_id]);
        if (index < first_id || index >= cell_accept_edge.size() || cell_accept_edge[index] != edge_number) begin
          fail($sformatf("%s: no cell taken at edge %0d, so the read of %s cannot be judged", what,
                         edge_number, names[reads % 2]));
          judged = 1'b0;
          break;
        end
      end

      charges = longint'(rdata) - base[reads % 2];
      if (judged && reference_read < 0) begin
        reference_read = reads % 2;
        reference = charges - reg_sample_edge;
      end else if (judged && charges - reg_sample_edge != reference) begin
        fail($sformatf("%s: %s counts %0d charges at a request sampled after core edge %0d, where %s gives %0d",
                       what, names[reads % 2], charges, reg_sample_edge, names[reference_read],
                       reference + reg_sample_edge));
      end
      reads++;
    end
    if (reads < READS) begin
      fail($sformatf("%s: %0d of %0d reads sampled clear of a core edge", what, reads, READS));
    end
    $display("note: %s, %0d reads of %s and %s judged, %0d left out at a core edge", what, reads, names[0],
             names[1], attempts - reads);

    set_pause('0, 0.6);
    wait_drain(8000, what);
    restore_thresholds(cls);
    check_quiet(1'b0, 64'd1 << OWNER, what);
  endtask

  task automatic test_registers();
    int          mapping [NUM_PRIORITIES];
    logic [31:0] rdata;
    logic [31:0] value;
    logic [31:0] saturated;
    logic [11:0] unused [$];
    int          count;
    int          cls;
    int          free_pairs;
    longint      start_count [NUM_PRIORITIES];
    longint      held_count [NUM_PRIORITIES];
    int          held_sum [MAX_CLASSES];
    bit          sent;
    logic [11:0] address;

    // reset values
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(ADDR_CONFIG, 32'(num_classes), "CONFIG");
    for (int p = 0; p < NUM_PRIORITIES; p++) begin
      mapping[p] = p % num_classes;
    end
    reg_expect(ADDR_PRIO_CLASS, prio_class_value(mapping), "PRIO_CLASS reset value");
    reg_expect(ADDR_STATUS, 32'(NUM_PAIRS - RESET_PAIRS), "STATUS reset value");
    for (int c = 0; c < num_classes; c++) begin
      reg_expect(addr_xoff(c), 32'd48, $sformatf("XOFF_%0d reset value", c));
      reg_expect(addr_xon(c), 32'd32, $sformatf("XON_%0d reset value", c));
      reg_expect(addr_limit(c), LIMIT_RESET, $sformatf("LIMIT_%0d reset value", c));
      reg_expect(addr_held_limit(c), 32'(default_held_limit(num_classes)),
                 $sformatf("HELD_LIMIT_%0d reset value", c));
      reg_expect(ADDR_HELD + 12'(c), 32'd0, $sformatf("HELD_%0d reset value", c));
    end
    check_counters("reset values");

    // unused addresses read zero and ignore writes
    for (int a = 12'h004; a < 12'h010; a++) begin
      unused.push_back(12'(a));
    end
    for (int a = 12'h010 + 4 * num_classes; a < 12'h040; a++) begin
      unused.push_back(12'(a));
    end
    for (int a = 12'h045; a < 12'h060; a++) begin
      unused.push_back(12'(a));
    end
    for (int a = 12'h060 + num_classes; a < 12'h068; a++) begin
      unused.push_back(12'(a));
    end
    unused.push_back(12'h07F);
    unused.push_back(12'h080);
    unused.push_back(12'h100);
    unused.push_back(12'h200);
    unused.push_back(12'h3FF);
    for (int o = 0; o < NUM_OWNERS; o += 9) begin
      for (int c = num_classes; c < 8; c++) begin
        unused.push_back(addr_occ(o, c));
      end
    end
    unused.push_back(12'h600);
    unused.push_back(12'h7FF);
    unused.push_back(12'h800);
    unused.push_back(12'hC02);
    unused.push_back(12'hFFF);
    foreach (unused[i]) begin
      value = random64();
      reg_write(unused[i], value);
      reg_expect(unused[i], 32'd0, "unused address");
    end

    // read/write registers, fields of 11 bits
    for (int c = 0; c < num_classes; c++) begin
      for (int k = 0; k < 4; k++) begin
        address = 12'h010 + 12'(4 * c + k);
        reg_write(address, 32'hFFFF_FFFF);
        reg_expect(address, 32'h0000_07FF, "threshold written with ones");
        value = random64();
        reg_write(address, value);
        reg_expect(address, value & 32'h7FF, "threshold written with a pattern");
      end
      restore_thresholds(c);
    end

    // priority-to-class, fields of L or more stored as L-1
    for (int trial = 0; trial < 4; trial++) begin
      value = (trial == 0) ? 32'hFFFF_FFFF : 32'(random64());
      saturated = '0;
      for (int p = 0; p < NUM_PRIORITIES; p++) begin
        saturated[3*p +: 3] = (int'(value[3*p +: 3]) >= num_classes) ? 3'(num_classes - 1) : value[3*p +: 3];
      end
      reg_write(ADDR_PRIO_CLASS, value);
      reg_expect(ADDR_PRIO_CLASS, saturated, "PRIO_CLASS with saturated fields");
    end
    write_prio_class(mapping);

    // read-only registers ignore writes
    reg_write(ADDR_ID, 32'h1234_5678);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    reg_write(ADDR_CONFIG, 32'h0000_0007);
    reg_expect(ADDR_CONFIG, 32'(num_classes), "CONFIG after a write");
    reg_write(ADDR_STATUS, 32'h0000_0000);
    reg_expect(ADDR_STATUS, 32'(NUM_PAIRS - RESET_PAIRS), "STATUS after a write");
    for (int c = 0; c < num_classes; c++) begin
      reg_write(ADDR_HELD + 12'(c), 32'h0000_0155);
      reg_expect(ADDR_HELD + 12'(c), 32'd0, "HELD after a write");
    end
    reg_write(addr_occ(7, 1), 32'h0000_0123);
    reg_expect(addr_occ(7, 1), 32'd0, "OCC after a write");

    // every OCC address: a distinct count per owner and class, all paused
    for (int p = 0; p < NUM_PRIORITIES; p++) begin
      start_count[p] = list_count[p];
      held_count[p] = 0;
    end
    for (int c = 0; c < MAX_CLASSES; c++) begin
      held_sum[c] = 0;
    end
    set_pause('1, 0.4);
    for (int o = 0; o < NUM_OWNERS; o++) begin
      for (int c = 0; c < num_classes; c++) begin
        count = 1 + (o + 3 * c) % 4;
        for (int i = 0; i < count; i++) begin
          send_cell(make_header(8'h01 << ((o + i) % 8), c, o));
        end
        held_count[c] += count;
        held_sum[c] += count;
      end
    end
    wait_sent(5000, sent);
    if (!sent) begin
      fail("occupancy map: cells not accepted with every output paused");
    end
    wait_cycles(50);
    for (int o = 0; o < NUM_OWNERS; o++) begin
      for (int c = 0; c < num_classes; c++) begin
        reg_expect(addr_occ(o, c), 32'(1 + (o + 3 * c) % 4), $sformatf("OCC_%0d_%0d", o, c));
      end
    end
    for (int c = 0; c < num_classes; c++) begin
      reg_expect(ADDR_HELD + 12'(c), 32'(held_sum[c]), $sformatf("HELD_%0d with cells held", c));
    end
    free_pairs = expected_free_pairs(start_count, held_count);
    reg_expect(ADDR_STATUS, 32'(free_pairs), "STATUS with cells held");
    set_pause('0, 0.6);
    wait_drain(5000, "occupancy map");
    check_quiet(1'b0, sample_owners(), "occupancy map");
    occupancy_read_cycle();

    // statistics against the bench, with empty cells and stalls
    gen_fanout_min = 1;
    gen_fanout_max = 5;
    gen_empty_pct = 10;
    gen_on = 1'b1;
    wait_cycles(800);
    gen_on = 1'b0;
    gen_empty_pct = 0;
    set_pause(priority_levels(4, 8'h01), 0.3);
    for (int i = 0; i < 70; i++) begin
      send_cell(make_header(8'h01, 4, 50));
    end
    wait_cycles(200);
    set_pause('0, 0.3);
    wait_drain(3000, "statistics");
    check_counters("statistics");

    // counter writes meeting counter updates
    gen_fanout_min = 3;
    gen_fanout_max = 3;
    gen_on = 1'b1;
    wait_cycles(100);
    counter_write_race(STAT_CELLS, 32'h1000_0000, "STAT_CELLS write under traffic");
    gen_on = 1'b1;
    wait_cycles(100);
    counter_write_race(STAT_COPIES, 32'h2000_0000, "STAT_COPIES write under traffic");
    gen_empty_pct = 100;
    gen_on = 1'b1;
    wait_cycles(100);
    counter_read_after_write(STAT_EMPTY, "STAT_EMPTY read after a write");
    counter_write_race(STAT_EMPTY, 32'h3000_0000, "STAT_EMPTY write under traffic");
    gen_empty_pct = 0;
    set_pause(priority_levels(4, 8'h01), 0.3);
    for (int i = 0; i < 70; i++) begin
      send_cell(make_header(8'h01, 4, 51));
    end
    gen_honor_xoff = 1'b0;
    gen_owner_mask = 64'd1 << 51;
    gen_prio_mask = 8'h10;
    gen_force_mask = 8'h01;
    gen_on = 1'b1;
    wait_cycles(200);
    fork
      begin
        wait_cycles(400);
        gen_on = 1'b0;
        set_pause('0, 0.3);
      end
      counter_write_race(STAT_STALL, 32'h4000_0000, "STAT_STALL write under stalls");
    join
    gen_owner_mask = '1;
    gen_prio_mask = 8'hFF;
    gen_force_mask = 8'h00;
    gen_honor_xoff = 1'b1;
    cls = prio_class_model[5];
    reg_write(addr_held_limit(cls), 32'd2);
    set_pause(priority_levels(5, 8'hFF), 0.3);
    send_cell(make_header(8'h01, 5, 3));
    send_cell(make_header(8'h02, 5, 4));
    fork
      begin
        wait_cycles(300);
        set_pause('0, 0.3);
      end
      counter_write_race(STAT_BEATS, 32'h5000_0000, "STAT_BEATS write under beats");
    join
    reg_write(addr_held_limit(cls), 32'(default_held_limit(num_classes)));

    // 32-bit wrap
    reg_write(ADDR_STAT + STAT_CELLS, 32'hFFFF_FFFE);
    stat_model[STAT_CELLS] = 32'hFFFF_FFFE;
    for (int i = 0; i < 3; i++) begin
      send_cell(make_header(8'h10, i, i));
    end
    wait_drain(1000, "counter wrap");
    reg_expect(ADDR_STAT + STAT_CELLS, 32'd1, "STAT_CELLS after wrapping");

    // the stored class is credited after a remap
    if (num_classes >= 2) begin
      set_pause(priority_levels(1, 8'h01), 0.3);
      for (int i = 0; i < 5; i++) begin
        send_cell(make_header(8'h01, 1, 9));
      end
      wait_cycles(60);
      reg_expect(addr_occ(9, 1), 32'd5, "OCC_9_1 before the remap");
      mapping[1] = 0;
      write_prio_class(mapping);
      for (int i = 0; i < 3; i++) begin
        send_cell(make_header(8'h01, 1, 9));
      end
      wait_cycles(60);
      reg_expect(addr_occ(9, 0), 32'd3, "OCC_9_0 after the remap");
      reg_expect(addr_occ(9, 1), 32'd5, "OCC_9_1 after the remap");
      set_pause('0, 0.3);
      wait_drain(1000, "remap");
      reg_expect(addr_occ(9, 0), 32'd0, "OCC_9_0 after the drain");
      reg_expect(addr_occ(9, 1), 32'd0, "OCC_9_1 after the drain");
      mapping[1] = 1;
      write_prio_class(mapping);
    end
    check_quiet(1'b1, '0, "registers");
  endtask

  // ===========================================================================
  // Test: workload_one_priority
  // ===========================================================================
  // Uniform multicast offered in every cycle, as in the workload run, with
  // every cell on the priorities given.
  task automatic priority_window(input logic [7:0] priorities, input string what);
    localparam int WARM_UP = 2000;
    localparam int WINDOW  = 10000;
    longint accepted_start;
    longint copies_start;
    longint cells_figure;
    longint copies_figure;

    gen_prio_mask = priorities;
    gen_fanout_min = 3;
    gen_fanout_max = 3;
    gen_honor_xoff = 1'b0;
    gen_on = 1'b1;
    wait_cycles(WARM_UP);
    accepted_start = total_accepted;
    copies_start = total_copies;
    wait_cycles(WINDOW);
    cells_figure = (total_accepted - accepted_start) * 1000 / WINDOW;
    copies_figure = (total_copies - copies_start) * 1000 / WINDOW;
    gen_on = 1'b0;

    $display("note: uniform multicast on %s", what);
    $display("FIGURE cells_per_kcycle %0d", cells_figure);
    $display("FIGURE copies_per_kcycle %0d", copies_figure);
    if (cells_figure < CELLS_LIMIT) begin
      fail($sformatf("%0d cells per 1,000 cycles on %s, below %0d", cells_figure, what, CELLS_LIMIT));
    end
    if (copies_figure < COPIES_LIMIT) begin
      fail($sformatf("%0d copies per 1,000 cycles on %s, below %0d", copies_figure, what, COPIES_LIMIT));
    end
    wait_drain(12000, what);
  endtask

  task automatic test_workload_one_priority();
    priority_window(8'h08, "priority 3 alone");
    priority_window(8'h18, "priorities 3 and 4");
    gen_prio_mask = 8'hFF;
    check_quiet(1'b1, '0, "workload_one_priority");
  endtask

  // ===========================================================================
  // Test: pause_recovery
  // ===========================================================================
  // Full uniform multicast with the ingress obeying XOFF, unlike the workload
  // run. Output 0 is paused on every priority and then released, and the rate
  // is measured over the last window at full load.
  task automatic test_pause_recovery();
    localparam int PAUSE_CYCLES = 20000;
    localparam int RUN_CYCLES   = 20000;
    localparam int WINDOW       = 10000;
    longint accepted_start;
    longint copies_start;
    longint stall_start;
    longint cells_figure;
    longint copies_figure;
    longint idle_cycles;

    gen_fanout_min = 3;
    gen_fanout_max = 3;
    gen_honor_xoff = 1'b1;
    gen_on = 1'b1;
    set_pause(output_levels(0), 0.3);
    wait_cycles(PAUSE_CYCLES);
    set_pause('0, 0.3);
    wait_cycles(RUN_CYCLES - WINDOW);

    // last window at full load
    accepted_start = total_accepted;
    copies_start = total_copies;
    stall_start = total_stall;
    wait_cycles(WINDOW);
    cells_figure = (total_accepted - accepted_start) * 1000 / WINDOW;
    copies_figure = (total_copies - copies_start) * 1000 / WINDOW;
    idle_cycles = WINDOW - (total_accepted - accepted_start) - (total_stall - stall_start);
    gen_on = 1'b0;

    $display("FIGURE cells_per_kcycle %0d", cells_figure);
    $display("FIGURE copies_per_kcycle %0d", copies_figure);
    $display("note: pause_recovery, %0d cycles of the window with no cell offered, %0d with wr_ready low",
             idle_cycles, total_stall - stall_start);
    if (cells_figure < CELLS_LIMIT) begin
      fail($sformatf("%0d cells per 1,000 cycles after the pause of output 0, below %0d", cells_figure,
                     CELLS_LIMIT));
    end
    if (copies_figure < COPIES_LIMIT) begin
      fail($sformatf("%0d copies per 1,000 cycles after the pause of output 0, below %0d", copies_figure,
                     COPIES_LIMIT));
    end
    wait_drain(20000, "pause_recovery");
    check_quiet(1'b1, '0, "pause_recovery");
  endtask

  // ===========================================================================
  // Retried cells: conflicts and bus_starvation
  // ===========================================================================
  // Reservation k of the allocator tries bank k mod 4 first, and each list
  // reserves its next pair when its half-1 cell is taken. The test counts the
  // cells that it sends to each list from reset, so it can choose which list
  // owns each reservation and thereby its bank.
  int list_sent [NUM_PRIORITIES];
  int sent_owner   = 0;
  int filler_count = 0;

  function automatic int reservation_slot();
    int reservations;
    reservations = 0;
    for (int p = 0; p < NUM_PRIORITIES; p++) begin
      reservations += list_sent[p] / 2;
    end
    return reservations % 4;
  endfunction

  task automatic send_on_list(input int list, input logic [7:0] bitmap);
    send_cell(make_header(bitmap, list, sent_owner));
    sent_owner = (sent_owner + 1) % NUM_OWNERS;
    list_sent[list]++;
  endtask

  // cells up to and including the next half-1 cell of a list
  task automatic send_to_reservation(input int list, input logic [7:0] bitmap, output int cells);
    cells = 0;
    do begin
      send_on_list(list, bitmap);
      cells++;
    end while (list_sent[list] % 2 != 0);
  endtask

  task automatic send_filler();
    logic [7:0] bitmaps [4];
    int         cells;
    bitmaps = '{8'h03, 8'h0C, 8'h30, 8'hC0};
    send_to_reservation(3, bitmaps[filler_count % 4], cells);
    filler_count++;
  endtask

  // Cell X (priority 0, outputs 4 to 7) waits in bank 1 while outputs 4 to 7
  // are paused on priority 0. A stream for outputs 0 to 3 on priority 1 owns
  // only the reservations whose slot is set in stream_slots, so its pairs lie
  // in those banks. List 3 takes the other reservations and is read out before
  // each trial. The stream readers are paused on priority 1 too, so that one
  // pause change makes both groups request in the same cycle. Both then retry
  // every four cycles, and each trial lifts the pause in another phase modulo
  // four.
  //
  // The start bank moves on by one bank between two tries of a reader, so X
  // must be first in the order, and get its copies, within four resolves. The
  // same bound holds for every copy of the stream.
  task automatic retried_cell_trials(input string what, input logic [3:0] stream_slots,
                                     input int stream_cells, input int max_trials, output int worst_wait);
    localparam int MAX_MISSES = 3;
    logic [63:0] held;
    logic [3:0]  phases_seen;
    bit          sent;
    int          cells;
    int          placed [2];
    int          stream_sent;
    int          filler_start;
    int          longest;
    bit          upper_sent;
    int          upper_id;
    int          waited;
    int          misses;
    int          worst_misses;
    int          stream_worst;
    longint      refill_start;
    longint      resume_edge;
    longint      stream_seen [4];
    longint      stream_last [4];
    longint      copy_edge;

    for (int p = 0; p < NUM_PRIORITIES; p++) begin
      list_sent[p] = int'(list_count[p]);
    end
    held = priority_levels(0, 8'hF0) | priority_levels(1, 8'h0F);
    worst_wait = 0;
    phases_seen = '0;

    // open and reserved pairs of list 0 in bank 1, of list 1 in the stream banks
    set_pause(priority_levels(0, 8'hF0), 0.3);
    placed = '{0, 0};
    while (placed[0] < 2 || placed[1] < 2) begin
      if (reservation_slot() == 1 && placed[0] < 2) begin
        send_to_reservation(0, 8'h0F, cells);
        placed[0]++;
      end else if (stream_slots[reservation_slot()] && placed[1] < 2) begin
        send_to_reservation(1, 8'h0F, cells);
        placed[1]++;
      end else begin
        send_filler();
      end
    end
    wait_sent(200, sent);
    wait_drain(2000, {what, " setup"});
    set_pause(held, 0.3);
    wait_cycles(10);

    for (int trial = 0; trial < max_trials && (trial < 4 || phases_seen != 4'hF); trial++) begin
      // X and the stream
      refill_start = core_cycle;
      filler_start = list_sent[3];
      upper_sent = 1'b0;
      stream_sent = 0;
      if (list_sent[0] % 2 == 0) begin
        send_on_list(0, 8'hF0);
        upper_sent = 1'b1;
      end
      while (!upper_sent || stream_sent < stream_cells) begin
        if (reservation_slot() == 1 && !upper_sent) begin
          send_on_list(0, 8'hF0);
          upper_sent = 1'b1;
        end else if (stream_slots[reservation_slot()] && stream_sent < stream_cells) begin
          send_to_reservation(1, 8'h0F, cells);
          stream_sent += cells;
        end else begin
          send_filler();
        end
      end
      wait_sent(4000, sent);
      if (!sent || expected[4][0].size() != 1) begin
        fail($sformatf("%s: trial %0d cells not accepted", what, trial));
        break;
      end
      upper_id = expected[4][0][0];

      // Readers 4 to 7 step through every stream and list 3 cell, one each
      // four cycles on each list, before the case stands.
      longest = (list_sent[3] - filler_start > stream_sent) ? list_sent[3] - filler_start : stream_sent;
      while (core_cycle < refill_start + 4 * (longest + 4) + 100) begin
        @(posedge clk_core);
      end
      for (int o = 0; o < NUM_OUTPUTS; o++) begin
        if (expected[o][3].size() > 0) begin
          fail($sformatf("%s: trial %0d list 3 not read out before the release", what, trial));
        end
      end

      // one pause change for both groups
      while (core_cycle % 4 != trial % 4) begin
        @(posedge clk_core);
      end
      for (int o = 0; o < 4; o++) begin
        stream_seen[o] = list_copies[o][1];
        stream_last[o] = -1;
      end
      set_pause(pfc_pause & ~held, (trial < 4) ? 0.3 : 0.7);
      resume_edge = -1;
      stream_worst = 0;
      waited = 0;
      while ((cell_left[upper_id] > 0 || expected[0][1].size() > 0) && waited < 4 * stream_sent + 1000) begin
        @(posedge clk_core);
        waited++;
        for (int o = 4; o < NUM_OUTPUTS; o++) begin
          copy_edge = cell_copy_edge[8 * upper_id + o];
          if (copy_edge >= 0 && (resume_edge < 0 || copy_edge < resume_edge)) begin
            resume_edge = copy_edge;
          end
        end
        for (int o = 0; o < 4; o++) begin
          if (list_copies[o][1] != stream_seen[o]) begin
            stream_seen[o] = list_copies[o][1];
            if (resume_edge < 0) begin
              resume_edge = last_edge;
            end
            misses = int'(last_edge - (stream_last[o] < 0 ? resume_edge : stream_last[o] + 4)) / 4;
            if (misses > stream_worst) begin
              stream_worst = misses;
            end
            stream_last[o] = last_edge;
          end
        end
      end
      if (cell_left[upper_id] > 0 || resume_edge < 0) begin
        fail($sformatf("%s: trial %0d: cell %0d for outputs 4 to 7 not delivered within %0d cycles", what,
                       trial, upper_id, waited));
        break;
      end

      // every copy of X against the first shared resolve
      phases_seen[resume_edge % 4] = 1'b1;
      worst_misses = 0;
      for (int o = 4; o < NUM_OUTPUTS; o++) begin
        copy_edge = cell_copy_edge[8 * upper_id + o];
        misses = int'(copy_edge - resume_edge) / 4;
        if (int'(copy_edge - resume_edge) > worst_wait) begin
          worst_wait = int'(copy_edge - resume_edge);
        end
        if (misses > worst_misses) begin
          worst_misses = misses;
        end
        if (misses > MAX_MISSES) begin
          fail($sformatf("%s: trial %0d: output %0d waited %0d cycles, %0d resolves missed (at most %0d)",
                         what, trial, o, copy_edge - resume_edge, misses, MAX_MISSES));
        end
      end
      if (stream_worst > MAX_MISSES) begin
        fail($sformatf("%s: trial %0d: a copy for outputs 0 to 3 missed %0d resolves (at most %0d)",
                       what, trial, stream_worst, MAX_MISSES));
      end
      $display("note: %s trial %0d, phase %0d: cell %0d missed %0d resolves, the stream at most %0d",
               what, trial, resume_edge % 4, upper_id, worst_misses, stream_worst);

      set_pause(pfc_pause | held, 0.3);
      wait_cycles(10);
    end

    if (phases_seen != 4'hF) begin
      fail($sformatf("%s: the shared resolve fell in phases %b modulo four, not in all four", what,
                     phases_seen));
    end
    set_pause('0, 0.6);
    wait_drain(5000, what);
    check_quiet(1'b1, '0, what);
  endtask

  // The stream avoids bank 1 and changes bank from pair to pair.
  task automatic test_bus_starvation();
    int worst_wait;
    retried_cell_trials("bus_starvation", 4'b1101, 150, 8, worst_wait);
    $display("FIGURE bus_wait_cycles %0d", worst_wait);
  endtask

  // ===========================================================================
  // Test: reset_pfc_paused
  // ===========================================================================
  // Output 2 is paused on priority 3 at the pin and stays paused. Cells for
  // output 1 lead reader 2 on by descriptor-only reads onto a cell for outputs
  // 1 and 2, and rst_pfc_n falls at stepped offsets around the resolve of that
  // cell and at stepped phases of clk_pfc, so that the force and the levels
  // reach the core in every order that the clocks allow. The bench cannot make
  // a synchronizer stage resolve late, because mcb_sync is part of the design,
  // so only the phase of the reset against both clocks is swept.
  realtime pfc_rise_time  = 0.0;
  realtime core_rise_time = 0.0;

  always @(posedge clk_pfc) begin
    pfc_rise_time = $realtime;
  end

  always @(posedge clk_core) begin
    core_rise_time = $realtime;
  end

  task automatic paused_train(input int owner);
    send_cell(make_header(8'h02, 3, owner));
    send_cell(make_header(8'h02, 3, owner + 1));
    send_cell(make_header(8'h06, 3, owner + 2));
    send_cell(make_header(8'h06, 3, owner + 3));
    send_cell(make_header(8'h02, 3, owner + 4));
  endtask

  task automatic test_reset_pfc_paused();
    localparam int TRIALS = 32;
    localparam int HOLD   = 12;
    logic [63:0] level;
    string       what;
    bit          sent;
    int          first_id;
    int          resolve_offset;
    int          waited;
    real         offset;
    real         core_phase;
    real         earliest;
    real         latest;
    logic [3:0]  core_quarters;
    logic [7:0]  pfc_eighths;
    longint      copies_mark;
    longint      resolve_edge;

    what = "reset_pfc_paused";
    level = 64'd1 << (8 * 2 + 3);
    earliest = 100.0;
    latest = -100.0;
    core_quarters = '0;
    pfc_eighths = '0;

    // resolve of the cell for outputs 1 and 2 with no reset
    set_pause(level, 0.3);
    wait_cycles(10);
    first_id = cell_header.size();
    paused_train(0);
    wait_sent(100, sent);
    wait_cycles(60);
    if (!sent || cell_left[first_id + 2] != 1 || cell_copy_edge[8 * (first_id + 2) + 1] < 0) begin
      fail($sformatf("%s: the calibration cell was not copied to output 1", what));
      finish_bench();
    end
    resolve_offset = int'(cell_copy_edge[8 * (first_id + 2) + 1] - 2 - cell_accept_edge[first_id]);
    $display("note: %s, resolve of the cell for outputs 1 and 2 at edge %0d after the first acceptance", what,
             resolve_offset);

    for (int trial = 0; trial < TRIALS; trial++) begin
      // reader 2 takes its held copies, then is paused again
      set_pause(pfc_pause & ~level, 0.4);
      waited = 0;
      while (expected[2][3].size() > 0 && waited < 300) begin
        @(posedge clk_core);
        waited++;
      end
      set_pause(pfc_pause | level, 0.3);
      wait_cycles(10);
      copies_mark = list_copies[2][3];

      // reset in one of eight clk_pfc phases, from about four edges before
      // the resolve to three after it
      first_id = cell_header.size();
      paused_train(8 * (trial % 7));
      while (cell_accept_edge.size() <= first_id) begin
        @(posedge clk_core);
      end
      resolve_edge = cell_accept_edge[first_id] + resolve_offset;
      while (core_cycle < resolve_edge - 5 + trial % 6) begin
        @(posedge clk_core);
      end
      @(posedge clk_pfc);
      pfc_reset_fall(2.0 * PFC_HALF * (real'(trial % 8) + 0.5) / 8.0);
      pfc_eighths[$rtoi(8.0 * ($realtime - pfc_rise_time) / (2.0 * PFC_HALF)) % 8] = 1'b1;
      core_phase = ($realtime - core_rise_time) / (2.0 * core_half);
      offset = real'(core_cycle - resolve_edge) + core_phase;
      core_quarters[$rtoi(core_phase * 4.0) % 4] = 1'b1;
      if (offset < earliest) begin
        earliest = offset;
      end
      if (offset > latest) begin
        latest = offset;
      end
      wait_cycles(HOLD);
      pfc_reset_rise(2.0 * core_half * 0.37);
      wait_cycles(40);

      if (list_copies[2][3] != copies_mark) begin
        fail($sformatf("%s: trial %0d: %0d copies for output 2 priority 3 paused at the pin, reset at %.2f",
                       what, trial, list_copies[2][3] - copies_mark, offset));
      end
    end
    $display("note: %s, %0d resets from %.2f to %.2f cycles around the resolve, quarters %b, eighths %b",
             what, TRIALS, earliest, latest, core_quarters, pfc_eighths);
    if (core_quarters != 4'hF || pfc_eighths != 8'hFF) begin
      fail($sformatf("%s: the resets met only the clk_core quarters %b and clk_pfc eighths %b", what,
                     core_quarters, pfc_eighths));
    end
    set_pause('0, 0.6);
    wait_drain(2000, what);
    check_quiet(1'b1, '0, what);
  endtask

  // ===========================================================================
  // Test: reset_core_reg_access
  // ===========================================================================
  // Checks the register port against the Moccasin-MCB Interface Specification,
  // sections 6 (Register Port), 7 (Register Map) and 8 (Reset Behaviour),
  // across a core reset. rst_core_n falls at each core edge in turn, from
  // before reg_req rises to after reg_ack has fallen, and is held for four
  // core cycles. Every offset is run for a read, of ID at even offsets and of
  // XOFF_1 at odd ones, and for a write of XOFF_1. Both sweeps are made once by
  // a host that lowers reg_req as soon as it sees reg_ack and once by a host
  // that holds it three clk_reg cycles longer. No cells are offered.
  //
  // The outcome of an access follows from the port closing before the core
  // logic enters reset. A request that rises after rst_core_n falls, or in the
  // same core cycle, is performed after the reset. An access acknowledged
  // before the fall was performed before it and is not performed again. For the
  // offsets between, either outcome is accepted. The run allows 20 clk_reg
  // cycles for reg_ack to rise and to fall, a bound of its own.
  localparam int          SWEEP_LEAD   = 2;
  localparam int          SWEEP_HOLD   = 4;
  localparam int          SWEEP_MARGIN = 4;
  localparam int          SWEEP_SETTLE = 20;
  localparam int          SWEEP_IDLE   = 2;
  localparam int          SWEEP_SPAN   = 200;
  localparam int          PORT_WAIT    = 20;
  localparam logic [31:0] XOFF_RESET   = 32'd48;

  localparam int KIND_READ_ID   = 0;
  localparam int KIND_READ_XOFF = 1;
  localparam int KIND_WRITE     = 2;

  localparam int RULE_NO_ACK = 0;
  localparam int RULE_ACKS   = 1;
  localparam int RULE_DROP   = 2;
  localparam int RULE_DATA   = 3;
  localparam int RULE_MOVED  = 4;
  localparam int RULE_EFFECT = 5;
  localparam int RULE_IDLE   = 6;
  localparam int NUM_RULES   = 7;

  // reg_rdata under reg_ack, sampled at every core edge
  bit          watch_on         = 1'b0;
  logic [31:0] watch_legal [2];
  bit          watch_high       = 1'b0;
  logic [31:0] watch_value      = '0;
  int          watch_bad        = 0;
  logic [31:0] watch_bad_value  = '0;
  int          watch_moved      = 0;
  logic [31:0] watch_moved_from = '0;
  logic [31:0] watch_moved_to   = '0;

  always @(negedge clk_core) begin : port_data_watch
    if (watch_on && reg_ack) begin
      if (watch_high && reg_rdata !== watch_value) begin
        if (watch_moved == 0) begin
          watch_moved_from = watch_value;
          watch_moved_to   = reg_rdata;
        end
        watch_moved++;
      end
      watch_value = reg_rdata;
      if (reg_rdata !== watch_legal[0] && reg_rdata !== watch_legal[1]) begin
        if (watch_bad == 0) begin
          watch_bad_value = reg_rdata;
        end
        watch_bad++;
      end
    end
    watch_high = watch_on && reg_ack;
  end

  // index of the first core edge after a time
  function automatic longint core_edge_after(input realtime at);
    longint at_ps;
    longint half_ps;
    at_ps = longint'(at * 1000.0);
    half_ps = longint'(core_half * 1000.0);
    return (at_ps + half_ps) / (2 * half_ps) + 1;
  endfunction

  // One access. The host keeps reg_req high for hold_cycles more clk_reg
  // cycles once it has seen reg_ack. As it lowers reg_req it drives random
  // fields, or the changed fields when change_fields is set.
  task automatic port_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                             input logic [31:0] legal_first, input logic [31:0] legal_second,
                             input int hold_cycles, output longint request_edge,
                             output logic [31:0] rdata, output realtime ack_time,
                             output longint ack_low_edge, output int acks, output int rules,
                             input bit change_fields = 1'b0, input bit changed_we = 1'b0,
                             input logic [11:0] changed_addr = '0, input logic [31:0] changed_wdata = '0);
    logic [63:0] spare;
    int          waited;
    bit          ack_level;
    rules = 0;
    acks = 0;
    rdata = '0;
    ack_time = -1.0;
    ack_low_edge = -1;
    watch_legal[0] = legal_first;
    watch_legal[1] = legal_second;
    watch_bad = 0;
    watch_moved = 0;
    watch_on = 1'b1;

    // request
    @(negedge clk_reg);
    if (reg_ack) begin
      rules |= 1 << RULE_IDLE;
    end
    reg_we    = write;
    reg_addr  = address;
    spare     = random64();
    reg_wdata = write ? wdata : spare[31:0];
    reg_req   = 1'b1;
    request_edge = core_cycle + 1;

    // acknowledge and hold
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (!reg_ack && waited < PORT_WAIT);
    if (!reg_ack) begin
      rules |= 1 << RULE_NO_ACK;
    end else begin
      acks = 1;
      ack_time = $realtime - REG_HALF;
      rdata = reg_rdata;
      if (rdata !== legal_first && rdata !== legal_second) begin
        rules |= 1 << RULE_DATA;
      end
      ack_level = 1'b1;
      for (int i = 0; i < hold_cycles; i++) begin
        @(negedge clk_reg);
        if (!reg_ack && ack_level) begin
          rules |= 1 << RULE_DROP;
        end
        if (reg_ack && !ack_level) begin
          acks++;
        end
        ack_level = reg_ack;
      end
    end

    // release, with new fields or the given ones
    reg_req = 1'b0;
    spare   = random64();
    if (change_fields) begin
      reg_we    = changed_we;
      reg_addr  = changed_addr;
      reg_wdata = changed_wdata;
    end else begin
      reg_addr  = spare[11:0];
      reg_wdata = spare[63:32];
      reg_we    = spare[12];
    end
    waited = 0;
    while (reg_ack && waited < PORT_WAIT) begin
      @(negedge clk_reg);
      waited++;
    end
    if (reg_ack) begin
      rules |= 1 << RULE_IDLE;
    end
    ack_low_edge = core_cycle;
  endtask

  // sweep results by rule
  int     rule_count  [NUM_RULES];
  string  rule_first  [NUM_RULES];
  int     rule_lowest [NUM_RULES];
  int     rule_highest [NUM_RULES];
  int     sweep_trials = 0;
  int     sweep_failed = 0;
  string  sweep_map [2];
  string  kind_name [3] = '{"read of ID", "read of XOFF_1", "write of XOFF_1"};

  task automatic sweep_trial(input int kind, input int hold_cycles, input int offset, output int measured,
                           output int rules);
    logic [31:0] preset_value;
    logic [31:0] write_value;
    logic [31:0] expected_first;
    logic [31:0] expected_second;
    logic [31:0] rdata;
    logic [31:0] readback;
    logic [11:0] address;
    longint      request_edge;
    longint      request_estimate;
    longint      fall_target;
    longint      ack_low_edge;
    realtime     ack_time;
    realtime     fall_time;
    int          acks;
    int          post_acks;
    int          post_rules;
    int          idle_count;
    bit          ack_level;
    bit          reset_done;
    bit          ack_before_reset;
    int          bad_count;
    int          moved_count;
    logic [31:0] moved_from;
    logic [31:0] moved_to;
    logic [31:0] bad_value;
    string       details;
    string       what;

    preset_value = 32'(200 + (sweep_trials * 7) % 800);
    write_value  = 32'(1100 + (sweep_trials * 13) % 900);
    address = (kind == KIND_READ_ID) ? ADDR_ID : addr_xoff(1);
    if (kind == KIND_READ_XOFF) begin
      port_access(1'b1, address, preset_value, 32'd0, 32'd0, 0, request_edge, rdata, ack_time, ack_low_edge,
                  acks, rules);
      if (rules != 0 || acks != 1) begin
        fail($sformatf("reset_core_reg_access: write of XOFF_1 before trial %0d failed (rules %b)",
                       sweep_trials, rules));
      end
    end
    case (kind)
      KIND_READ_ID:   begin expected_first = ID_VALUE;     expected_second = ID_VALUE;   end
      KIND_READ_XOFF: begin expected_first = preset_value; expected_second = XOFF_RESET; end
      default:        begin expected_first = 32'd0;        expected_second = 32'd0;      end
    endcase

    // the access, with rst_core_n falling offset core edges after its request
    @(negedge clk_reg);
    request_estimate = core_edge_after($realtime + SWEEP_LEAD * 2.0 * REG_HALF);
    fall_target = request_estimate + offset;
    reset_done = 1'b0;
    fall_time = 0.0;
    fork
      begin
        repeat (SWEEP_LEAD - 1) @(negedge clk_reg);
        port_access(kind == KIND_WRITE, address, write_value, expected_first, expected_second, hold_cycles,
                    request_edge, rdata, ack_time, ack_low_edge, acks, rules);
        ack_level = reg_ack;
        idle_count = 0;
        while (!reset_done || idle_count < SWEEP_IDLE) begin
          @(negedge clk_reg);
          if (reg_ack && !ack_level) begin
            acks++;
          end
          ack_level = reg_ack;
          idle_count = reset_done ? idle_count + 1 : 0;
        end
        if (reg_ack) begin
          rules |= 1 << RULE_IDLE;
        end
      end
      begin
        while (core_cycle < fall_target - 2) begin
          @(negedge clk_core);
        end
        core_reset_fall(real'(5 + random_below(90)) / 100.0);
        fall_time = $realtime;
        repeat (SWEEP_HOLD - 1) @(posedge clk_core);
        core_reset_rise(0.6);
        repeat (SWEEP_SETTLE) @(posedge clk_core);
        reset_done = 1'b1;
      end
    join
    measured = int'(core_fall_edge - request_edge);
    bad_count = watch_bad;
    bad_value = watch_bad_value;
    moved_count = watch_moved;
    moved_from = watch_moved_from;
    moved_to = watch_moved_to;
    if (acks > 1) begin
      rules |= 1 << RULE_ACKS;
    end
    if (bad_count > 0) begin
      rules |= 1 << RULE_DATA;
    end
    if (moved_count > 0) begin
      rules |= 1 << RULE_MOVED;
    end
    ack_before_reset = ack_time >= 0.0 && ack_time < fall_time;

    // the port again, and the written value
    if (kind == KIND_WRITE) begin
      port_access(1'b0, address, '0, write_value, XOFF_RESET, 0, request_edge, readback, ack_time, ack_low_edge,
                  post_acks, post_rules);
    end else begin
      port_access(1'b0, ADDR_ID, '0, ID_VALUE, ID_VALUE, 0, request_edge, readback, ack_time, ack_low_edge,
                  post_acks, post_rules);
    end
    ack_level = reg_ack;
    @(negedge clk_reg);
    if (reg_ack && !ack_level) begin
      post_acks++;
    end
    if (post_rules != 0 || post_acks != 1 || watch_bad > 0 || watch_moved > 0) begin
      rules |= 1 << RULE_IDLE;
    end

    // value against the reset
    details = "";
    if (kind == KIND_READ_XOFF && rules[RULE_NO_ACK] == 1'b0) begin
      if (ack_before_reset && rdata !== preset_value) begin
        rules |= 1 << RULE_EFFECT;
        details = $sformatf("read of %08h acknowledged before the reset, where XOFF_1 held %08h", rdata,
                            preset_value);
      end else if (measured <= 0 && rdata !== XOFF_RESET) begin
        rules |= 1 << RULE_EFFECT;
        details = $sformatf("read of %08h requested during the reset, where XOFF_1 returns to %08h", rdata,
                            XOFF_RESET);
      end
    end
    if (kind == KIND_WRITE && rules[RULE_NO_ACK] == 1'b0 && post_rules[RULE_NO_ACK] == 1'b0) begin
      if (ack_before_reset && readback !== XOFF_RESET) begin
        rules |= 1 << RULE_EFFECT;
        details = $sformatf("XOFF_1 reads %08h, not its reset value, after a write of %08h acknowledged %s",
                            readback, write_value, "before the reset");
      end else if (measured <= 0 && readback !== write_value) begin
        rules |= 1 << RULE_EFFECT;
        details = $sformatf("XOFF_1 reads %08h after a write of %08h requested in the reset", readback,
                            write_value);
      end else if (readback !== write_value && readback !== XOFF_RESET) begin
        rules |= 1 << RULE_EFFECT;
        details = $sformatf("XOFF_1 reads %08h after a write of %08h", readback, write_value);
      end
    end

    // record
    sweep_trials++;
    if (rules == 0) begin
      return;
    end
    sweep_failed++;
    what = $sformatf("%s, host hold %0d, reset at edge %0d of the request", kind_name[kind], hold_cycles,
                     measured);
    for (int rule = 0; rule < NUM_RULES; rule++) begin
      string message;
      if (rules[rule] == 1'b0) begin
        continue;
      end
      case (rule)
        RULE_NO_ACK: message = $sformatf("no reg_ack in %0d clk_reg cycles", PORT_WAIT);
        RULE_ACKS:   message = $sformatf("%0d reg_ack pulses for one reg_req", acks);
        RULE_DROP:   message = "reg_ack fell while reg_req was high";
        RULE_DATA:   message = $sformatf("reg_rdata %08h under reg_ack, expected %08h%s",
                                         bad_count > 0 ? bad_value : rdata, expected_first,
                                         expected_first == expected_second ? "" :
                                         $sformatf(" or %08h", expected_second));
        RULE_MOVED:  message = $sformatf("reg_rdata changed from %08h to %08h under reg_ack", moved_from,
                                         moved_to);
        RULE_EFFECT: message = details;
        default:     message = $sformatf("port not idle, or not usable after the reset (%0d reg_ack, rules %b)",
                                         post_acks, post_rules);
      endcase
      if (rule_count[rule] == 0) begin
        rule_first[rule] = {message, " (", what, ")"};
        rule_lowest[rule] = measured;
        rule_highest[rule] = measured;
      end
      rule_count[rule]++;
      if (measured < rule_lowest[rule]) begin
        rule_lowest[rule] = measured;
      end
      if (measured > rule_highest[rule]) begin
        rule_highest[rule] = measured;
      end
      $display("note: reset_core_reg_access: %s: %s", what, message);
    end
  endtask

  task automatic test_reset_core_reg_access();
    string       letters = "NAFDCEU";
    int          holds [2] = '{0, 3};
    int          span;
    int          lowest;
    int          highest;
    int          measured;
    string       sweep_name [2] = '{"reads", "writes"};
    int          kind;
    bit          covered [2][SWEEP_SPAN];
    longint      request_edge;
    longint      ack_low_edge;
    realtime     ack_time;
    logic [31:0] rdata;
    int          acks;
    int          rules;
    string       letter;

    for (int rule = 0; rule < NUM_RULES; rule++) begin
      rule_count[rule] = 0;
    end
    reg_rules_counted = 1'b1;
    lowest = -(SWEEP_HOLD + SWEEP_MARGIN);
    $display("note: reset_core_reg_access: map of each sweep, one letter per offset, the first rule broken:");
    $display("note:   N no reg_ack, A more than one reg_ack, F reg_ack fell under reg_req, D wrong reg_rdata,");
    $display("note:   C reg_rdata changed under reg_ack, E value against the reset, U port not idle or usable");

    foreach (holds[h]) begin
      // span of an access without a reset
      port_access(1'b0, ADDR_ID, '0, ID_VALUE, ID_VALUE, holds[h], request_edge, rdata, ack_time, ack_low_edge,
                  acks, rules);
      if (rules != 0 || acks != 1) begin
        fail($sformatf("reset_core_reg_access: read of ID with host hold %0d and no reset failed (rules %b)",
                       holds[h], rules));
        finish_bench();
      end
      span = int'(ack_low_edge - request_edge);
      highest = span + SWEEP_MARGIN;
      $display("note: reset_core_reg_access: with host hold %0d an access takes %0d core edges %s", holds[h],
               span, "from reg_req to reg_ack low");
      if (highest - lowest >= SWEEP_SPAN) begin
        fail($sformatf("reset_core_reg_access: access span %0d beyond the sweep", span));
        finish_bench();
      end

      for (int sweep = 0; sweep < 2; sweep++) begin
        sweep_map[sweep] = "";
        for (int i = 0; i < SWEEP_SPAN; i++) begin
          covered[sweep][i] = 1'b0;
        end
      end
      for (int offset = lowest; offset <= highest; offset++) begin
        for (int sweep = 0; sweep < 2; sweep++) begin
          if (sweep == 1) begin
            kind = KIND_WRITE;
          end else begin
            kind = (offset % 2 == 0) ? KIND_READ_ID : KIND_READ_XOFF;
          end
          sweep_trial(kind, holds[h], offset, measured, rules);
          if (measured >= lowest && measured <= highest) begin
            covered[sweep][measured - lowest] = 1'b1;
          end
          letter = ".";
          for (int rule = NUM_RULES - 1; rule >= 0; rule--) begin
            if (rules[rule] == 1'b1) begin
              letter = letters.substr(rule, rule);
            end
          end
          sweep_map[sweep] = {sweep_map[sweep], letter};
        end
      end
      for (int sweep = 0; sweep < 2; sweep++) begin
        $display("note: reset_core_reg_access: %s, host hold %0d, offsets %0d to %0d: %s", sweep_name[sweep],
                 holds[h], lowest, highest, sweep_map[sweep]);
        for (int offset = lowest; offset <= highest; offset++) begin
          if (!covered[sweep][offset - lowest]) begin
            fail($sformatf("reset_core_reg_access: %s with host hold %0d never met the reset at edge %0d",
                           sweep_name[sweep], holds[h], offset));
          end
        end
      end
    end
    watch_on = 1'b0;
    reg_rules_counted = 1'b0;

    $display("FIGURE accesses %0d", sweep_trials);
    $display("FIGURE failed_accesses %0d", sweep_failed);
    for (int rule = 0; rule < NUM_RULES; rule++) begin
      if (rule_count[rule] > 0) begin
        fail($sformatf("reset_core_reg_access: %0d of %0d accesses, resets at edges %0d to %0d: %s",
                       rule_count[rule], sweep_trials, rule_lowest[rule], rule_highest[rule], rule_first[rule]));
      end
    end

    reg_write(addr_xoff(1), XOFF_RESET);
    check_quiet(1'b1, '0, "reset_core_reg_access");
  endtask

  // ===========================================================================
  // Test: reset_core_reg_changing_fields
  // ===========================================================================
  // Checks the Moccasin-MCB Interface Specification, sections 6 (Register
  // Port), 7 (Register Map) and 8 (Reset Behaviour), across a core reset,
  // with a host that drives new reg_we, reg_addr and reg_wdata in the clk_reg
  // cycle in which it lowers reg_req and keeps them. The resets are swept as in
  // reset_core_reg_access. An access may be performed again after the reset,
  // but only with the fields that the host held under its request, so a
  // register ends at the written value or its reset value, and no register
  // ever takes the new fields. Every configuration register is read back
  // after each access.
  localparam logic [31:0] XON_RESET         = 32'd32;
  localparam logic [31:0] LIMIT_WRITE_VALUE = 32'd100;
  localparam logic [31:0] CHANGED_WDATA     = 32'd0;

  localparam int KIND_WRITE_LIMIT     = 0;
  localparam int KIND_WRITE_THRESHOLD = 1;
  localparam int KIND_READ_LIMIT      = 2;
  localparam int NUM_CHANGE_KINDS     = 3;

  localparam int RULE_OTHER       = 7;
  localparam int NUM_CHANGE_RULES = 8;

  int          change_count   [NUM_CHANGE_RULES];
  string       change_first   [NUM_CHANGE_RULES];
  int          change_lowest  [NUM_CHANGE_RULES];
  int          change_highest [NUM_CHANGE_RULES];
  int          change_trials  = 0;
  int          change_failed  = 0;
  string       change_kind_name [NUM_CHANGE_KINDS] = '{"write of LIMIT_0", "write of XOFF_1", "read of LIMIT_0"};
  logic [11:0] config_address [$];
  logic [31:0] config_reset   [$];

  task automatic changing_trial(input int kind, input int hold_cycles, input int offset, output int measured,
                                output int rules);
    logic [31:0] preset_value;
    logic [31:0] write_value;
    logic [31:0] expected_first;
    logic [31:0] expected_second;
    logic [31:0] rdata;
    logic [31:0] readback;
    logic [31:0] legal_first;
    logic [31:0] legal_second;
    logic [11:0] address;
    logic [11:0] changed_address;
    longint      request_edge;
    longint      request_estimate;
    longint      fall_target;
    longint      ack_low_edge;
    realtime     ack_time;
    realtime     fall_time;
    int          acks;
    int          post_acks;
    int          post_rules;
    int          idle_count;
    bit          ack_level;
    bit          reset_done;
    bit          ack_before_reset;
    int          bad_count;
    int          moved_count;
    logic [31:0] moved_from;
    logic [31:0] moved_to;
    logic [31:0] bad_value;
    string       details;
    string       other;
    string       register_name;
    string       what;

    // access and new fields by kind
    preset_value = 32'(200 + (change_trials * 7) % 800);
    case (kind)
      KIND_WRITE_LIMIT: begin
        address         = addr_limit(0);
        register_name   = "LIMIT_0";
        changed_address = addr_limit(0);
        write_value     = LIMIT_WRITE_VALUE;
        expected_first  = 32'd0;
        expected_second = 32'd0;
      end
      KIND_WRITE_THRESHOLD: begin
        address         = addr_xoff(1);
        register_name   = "XOFF_1";
        changed_address = addr_xon(1);
        write_value     = 32'(1100 + (change_trials * 13) % 900);
        expected_first  = 32'd0;
        expected_second = 32'd0;
      end
      default: begin
        address         = addr_limit(0);
        register_name   = "LIMIT_0";
        changed_address = addr_limit(0);
        write_value     = 32'd0;
        expected_first  = preset_value;
        expected_second = LIMIT_RESET;
      end
    endcase
    if (kind == KIND_READ_LIMIT) begin
      port_access(1'b1, address, preset_value, 32'd0, 32'd0, 0, request_edge, rdata, ack_time, ack_low_edge,
                  acks, rules);
      if (rules != 0 || acks != 1) begin
        fail($sformatf("reset_core_reg_changing_fields: write of LIMIT_0 before trial %0d failed (rules %b)",
                       change_trials, rules));
      end
    end

    // the access, with rst_core_n falling offset core edges after its request
    @(negedge clk_reg);
    request_estimate = core_edge_after($realtime + SWEEP_LEAD * 2.0 * REG_HALF);
    fall_target = request_estimate + offset;
    reset_done = 1'b0;
    fall_time = 0.0;
    fork
      begin
        repeat (SWEEP_LEAD - 1) @(negedge clk_reg);
        port_access(kind != KIND_READ_LIMIT, address, write_value, expected_first, expected_second, hold_cycles,
                    request_edge, rdata, ack_time, ack_low_edge, acks, rules,
                    1'b1, 1'b1, changed_address, CHANGED_WDATA);
        ack_level = reg_ack;
        idle_count = 0;
        while (!reset_done || idle_count < SWEEP_IDLE) begin
          @(negedge clk_reg);
          if (reg_ack && !ack_level) begin
            acks++;
          end
          ack_level = reg_ack;
          idle_count = reset_done ? idle_count + 1 : 0;
        end
        if (reg_ack) begin
          rules |= 1 << RULE_IDLE;
        end
      end
      begin
        while (core_cycle < fall_target - 2) begin
          @(negedge clk_core);
        end
        core_reset_fall(real'(5 + random_below(90)) / 100.0);
        fall_time = $realtime;
        repeat (SWEEP_HOLD - 1) @(posedge clk_core);
        core_reset_rise(0.6);
        repeat (SWEEP_SETTLE) @(posedge clk_core);
        reset_done = 1'b1;
      end
    join
    measured = int'(core_fall_edge - request_edge);
    bad_count = watch_bad;
    bad_value = watch_bad_value;
    moved_count = watch_moved;
    moved_from = watch_moved_from;
    moved_to = watch_moved_to;
    if (acks > 1) begin
      rules |= 1 << RULE_ACKS;
    end
    if (bad_count > 0) begin
      rules |= 1 << RULE_DATA;
    end
    if (moved_count > 0) begin
      rules |= 1 << RULE_MOVED;
    end
    ack_before_reset = ack_time >= 0.0 && ack_time < fall_time;

    // read data against the reset
    details = "";
    if (kind == KIND_READ_LIMIT && rules[RULE_NO_ACK] == 1'b0) begin
      if (ack_before_reset && rdata !== preset_value) begin
        rules |= 1 << RULE_EFFECT;
        details = $sformatf("read of %08h acknowledged before the reset, where LIMIT_0 held %08h", rdata,
                            preset_value);
      end else if (measured <= 0 && rdata !== LIMIT_RESET) begin
        rules |= 1 << RULE_EFFECT;
        details = $sformatf("read of %08h requested during the reset, where LIMIT_0 returns to %08h", rdata,
                            LIMIT_RESET);
      end
    end

    // every configuration register, through the port
    other = "";
    foreach (config_address[i]) begin
      legal_first = config_reset[i];
      legal_second = config_reset[i];
      if (config_address[i] == address && kind != KIND_READ_LIMIT) begin
        legal_first = write_value;
      end
      port_access(1'b0, config_address[i], '0, legal_first, legal_second, 0, request_edge, readback, ack_time,
                  ack_low_edge, post_acks, post_rules);
      ack_level = reg_ack;
      @(negedge clk_reg);
      if (reg_ack && !ack_level) begin
        post_acks++;
      end
      if ((post_rules & ~(1 << RULE_DATA)) != 0 || post_acks != 1 || watch_moved > 0) begin
        rules |= 1 << RULE_IDLE;
      end
      if (post_rules[RULE_NO_ACK] == 1'b1) begin
        continue;
      end
      if (config_address[i] != address || kind == KIND_READ_LIMIT) begin
        if (readback !== config_reset[i] && config_address[i] == address) begin
          rules |= 1 << RULE_EFFECT;
          details = $sformatf("%s reads %08h after the read, not its reset value %08h", register_name, readback,
                              config_reset[i]);
        end else if (readback !== config_reset[i]) begin
          rules |= 1 << RULE_OTHER;
          other = $sformatf("register %03h reads %08h, not its reset value %08h", config_address[i], readback,
                            config_reset[i]);
        end
        continue;
      end
      if (rules[RULE_NO_ACK] == 1'b1) begin
        continue;
      end
      if (ack_before_reset && readback !== config_reset[i]) begin
        rules |= 1 << RULE_EFFECT;
        details = $sformatf("%s reads %08h, not its reset value, after a write of %08h acknowledged %s",
                            register_name, readback, write_value, "before the reset");
      end else if (measured <= 0 && readback !== write_value) begin
        rules |= 1 << RULE_EFFECT;
        details = $sformatf("%s reads %08h after a write of %08h requested in the reset", register_name,
                            readback, write_value);
      end else if (readback !== write_value && readback !== config_reset[i]) begin
        rules |= 1 << RULE_EFFECT;
        details = $sformatf("%s reads %08h after a write of %08h", register_name, readback, write_value);
      end
    end

    // record
    change_trials++;
    if (rules == 0) begin
      return;
    end
    change_failed++;
    what = $sformatf("%s, host hold %0d, reset at edge %0d of the request", change_kind_name[kind], hold_cycles,
                     measured);
    for (int rule = 0; rule < NUM_CHANGE_RULES; rule++) begin
      string message;
      if (rules[rule] == 1'b0) begin
        continue;
      end
      case (rule)
        RULE_NO_ACK: message = $sformatf("no reg_ack in %0d clk_reg cycles", PORT_WAIT);
        RULE_ACKS:   message = $sformatf("%0d reg_ack pulses for one reg_req", acks);
        RULE_DROP:   message = "reg_ack fell while reg_req was high";
        RULE_DATA:   message = $sformatf("reg_rdata %08h under reg_ack, expected %08h%s",
                                         bad_count > 0 ? bad_value : rdata, expected_first,
                                         expected_first == expected_second ? "" :
                                         $sformatf(" or %08h", expected_second));
        RULE_MOVED:  message = $sformatf("reg_rdata changed from %08h to %08h under reg_ack", moved_from,
                                         moved_to);
        RULE_EFFECT: message = details;
        RULE_OTHER:  message = other;
        default:     message = "port not idle, or not usable after the reset";
      endcase
      if (change_count[rule] == 0) begin
        change_first[rule] = {message, " (", what, ")"};
        change_lowest[rule] = measured;
        change_highest[rule] = measured;
      end
      change_count[rule]++;
      if (measured < change_lowest[rule]) begin
        change_lowest[rule] = measured;
      end
      if (measured > change_highest[rule]) begin
        change_highest[rule] = measured;
      end
      $display("note: reset_core_reg_changing_fields: %s: %s", what, message);
    end
  endtask

  task automatic test_reset_core_reg_changing_fields();
    string       letters = "NAFDCEUO";
    int          holds [2] = '{0, 3};
    int          span;
    int          lowest;
    int          highest;
    int          measured;
    bit          covered [NUM_CHANGE_KINDS][SWEEP_SPAN];
    string       kind_map [NUM_CHANGE_KINDS];
    longint      request_edge;
    longint      ack_low_edge;
    realtime     ack_time;
    logic [31:0] rdata;
    int          acks;
    int          rules;
    string       letter;

    // configuration registers and their reset values
    config_address.push_back(ADDR_PRIO_CLASS);
    config_reset.push_back(prio_class_value(prio_class_model));
    for (int c = 0; c < num_classes; c++) begin
      config_address.push_back(addr_xoff(c));
      config_reset.push_back(XOFF_RESET);
      config_address.push_back(addr_xon(c));
      config_reset.push_back(XON_RESET);
      config_address.push_back(addr_limit(c));
      config_reset.push_back(LIMIT_RESET);
      config_address.push_back(addr_held_limit(c));
      config_reset.push_back(32'(default_held_limit(num_classes)));
    end

    for (int rule = 0; rule < NUM_CHANGE_RULES; rule++) begin
      change_count[rule] = 0;
    end
    reg_rules_counted = 1'b1;
    lowest = -(SWEEP_HOLD + SWEEP_MARGIN);
    $display("note: reset_core_reg_changing_fields: map of each kind, one letter per offset, the first rule broken:");
    $display("note:   N no reg_ack, A more than one reg_ack, F reg_ack fell under reg_req, D wrong reg_rdata,");
    $display("note:   C reg_rdata changed under reg_ack, E value against the reset, U port not idle or usable,");
    $display("note:   O another register changed");

    foreach (holds[h]) begin
      // span of an access without a reset
      port_access(1'b0, ADDR_ID, '0, ID_VALUE, ID_VALUE, holds[h], request_edge, rdata, ack_time, ack_low_edge,
                  acks, rules);
      if (rules != 0 || acks != 1) begin
        fail($sformatf("reset_core_reg_changing_fields: read of ID with host hold %0d and no reset failed (%b)",
                       holds[h], rules));
        finish_bench();
      end
      span = int'(ack_low_edge - request_edge);
      highest = span + SWEEP_MARGIN;
      $display("note: reset_core_reg_changing_fields: with host hold %0d an access takes %0d core edges %s",
               holds[h], span, "from reg_req to reg_ack low");
      if (highest - lowest >= SWEEP_SPAN) begin
        fail($sformatf("reset_core_reg_changing_fields: access span %0d beyond the sweep", span));
        finish_bench();
      end

      for (int kind = 0; kind < NUM_CHANGE_KINDS; kind++) begin
        kind_map[kind] = "";
        for (int i = 0; i < SWEEP_SPAN; i++) begin
          covered[kind][i] = 1'b0;
        end
      end
      for (int offset = lowest; offset <= highest; offset++) begin
        for (int kind = 0; kind < NUM_CHANGE_KINDS; kind++) begin
          changing_trial(kind, holds[h], offset, measured, rules);
          if (measured >= lowest && measured <= highest) begin
            covered[kind][measured - lowest] = 1'b1;
          end
          letter = ".";
          for (int rule = NUM_CHANGE_RULES - 1; rule >= 0; rule--) begin
            if (rules[rule] == 1'b1) begin
              letter = letters.substr(rule, rule);
            end
          end
          kind_map[kind] = {kind_map[kind], letter};
        end
      end
      for (int kind = 0; kind < NUM_CHANGE_KINDS; kind++) begin
        $display("note: reset_core_reg_changing_fields: %s, host hold %0d, offsets %0d to %0d: %s",
                 change_kind_name[kind], holds[h], lowest, highest, kind_map[kind]);
        for (int offset = lowest; offset <= highest; offset++) begin
          if (!covered[kind][offset - lowest]) begin
            fail($sformatf("reset_core_reg_changing_fields: %s with host hold %0d never met the reset at edge %0d",
                           change_kind_name[kind], holds[h], offset));
          end
        end
      end
    end
    watch_on = 1'b0;
    reg_rules_counted = 1'b0;

    $display("FIGURE accesses %0d", change_trials);
    $display("FIGURE failed_accesses %0d", change_failed);
    for (int rule = 0; rule < NUM_CHANGE_RULES; rule++) begin
      if (change_count[rule] > 0) begin
        fail($sformatf("reset_core_reg_changing_fields: %0d of %0d accesses, resets at edges %0d to %0d: %s",
                       change_count[rule], change_trials, change_lowest[rule], change_highest[rule],
                       change_first[rule]));
      end
    end
    check_quiet(1'b1, '0, "reset_core_reg_changing_fields");
  endtask

  // ===========================================================================
  // Pair step: helpers
  // ===========================================================================
  // Cell k of a list since the last core reset lies in half k mod 2 of its
  // pair, so list_sent gives the half of the next cell sent on each list.
  task automatic sync_list_sent(input string what);
    bit sent;
    wait_sent(4000, sent);
    if (!sent) begin
      fail($sformatf("%s: cells still waiting to be accepted", what));
    end
    for (int p = 0; p < NUM_PRIORITIES; p++) begin
      list_sent[p] = int'(list_count[p]);
    end
  endtask

  function automatic logic [63:0] list_level(input int list, input int output_index);
    return 64'd1 << (8 * output_index + list);
  endfunction

  task automatic send_halves(input int list, input logic [7:0] half0_bitmap, input logic [7:0] half1_bitmap);
    send_on_list(list, (list_sent[list] % 2 == 0) ? half0_bitmap : half1_bitmap);
  endtask

  // the next cell of the list goes to half 0, by a cell that the outputs in
  // the mask take at once
  task automatic align_to_half0(input int list, input logic [7:0] outputs, input string what);
    if (list_sent[list] % 2 == 1) begin
      send_on_list(list, random_bitmap(1, outputs));
      wait_list_copies(list, outputs, 300, what);
    end
  endtask

  task automatic wait_list_copies(input int list, input logic [7:0] outputs, input int limit, input string what);
    int waited;
    bit done;
    waited = 0;
    done = 1'b0;
    while (!done && waited <= limit) begin
      done = !offers_pending();
      for (int o = 0; o < NUM_OUTPUTS; o++) begin
        if (outputs[o] && expected[o][list].size() > 0) begin
          done = 1'b0;
        end
      end
      if (!done) begin
        @(posedge clk_core);
        waited++;
      end
    end
    if (!done) begin
      fail($sformatf("%s: copies of list %0d for outputs %02h missing after %0d cycles", what, list, outputs,
                     limit));
    end
  endtask

  // the index of the cell in cell_header is returned once it is taken
  task automatic send_when_taken(input int list, input logic [7:0] bitmap, output int id);
    id = cell_header.size() + offer_queue.size() + ((offer_valid && !offer_taken) ? 1 : 0);
    send_on_list(list, bitmap);
    for (int waited = 0; waited < 100 && cell_header.size() <= id; waited++) begin
      @(posedge clk_core);
    end
    if (cell_header.size() <= id) begin
      fail($sformatf("cell on list %0d not accepted within 100 cycles", list));
    end
  endtask

  // A list holds the pairs from its oldest held cell to its tail slot, and its
  // reserved pair, so the held cells of each list give HELD_c and STATUS.
  task automatic expect_held(input int held [NUM_PRIORITIES], input string what);
    longint start_count [NUM_PRIORITIES];
    longint held_count [NUM_PRIORITIES];
    int     held_sum [MAX_CLASSES];
    for (int c = 0; c < MAX_CLASSES; c++) begin
      held_sum[c] = 0;
    end
    for (int p = 0; p < NUM_PRIORITIES; p++) begin
      start_count[p] = list_count[p] - held[p];
      held_count[p] = held[p];
      held_sum[prio_class_model[p]] += held[p];
    end
    reg_expect(ADDR_STATUS, 32'(expected_free_pairs(start_count, held_count)), {what, ": STATUS"});
    for (int c = 0; c < num_classes; c++) begin
      reg_expect(ADDR_HELD + 12'(c), 32'(held_sum[c]), $sformatf("%s: HELD_%0d", what, c));
    end
  endtask

  // Readers past their last copy still step through the rest of a list, one
  // read in four cycles, and the list is released behind the slowest of them.
  task automatic wait_released();
    wait_cycles(400);
  endtask

  task automatic expect_list_held(input int list, input int cells, input string what);
    int held [NUM_PRIORITIES];
    for (int p = 0; p < NUM_PRIORITIES; p++) begin
      held[p] = (p == list) ? cells : 0;
    end
    expect_held(held, what);
  endtask

  // ===========================================================================
  // Pair step: store capacity
  // ===========================================================================
  // Every output is paused on one list and cells are offered until admission
  // stops. The other lists keep their open and reserved pairs, so the list
  // takes all 496 free pairs and exactly the cells up to the half-0 cell of
  // its last pair are admitted. A pair that never came back leaves two cells
  // fewer. Every half-1 cell goes to output 7 alone, which leaves that bitmap
  // in the half-1 descriptors of the store for the runs that follow.
  task automatic fill_store(input int list, input string what);
    int start;
    int last_index;
    int admitted;
    int cls;
    sync_list_sent(what);
    start = list_sent[list];

    // half 0 of the last of its 498 pairs: open, reserved and the 496 free
    last_index = 2 * (start / 2 + NUM_PAIRS - RESET_PAIRS + 1);
    cls = prio_class_model[list];
    set_pause(pfc_pause | priority_levels(list, 8'hFF), 0.3);
    wait_cycles(10);
    for (int i = start; i <= last_index + 4; i++) begin
      send_halves(list, random_bitmap(1 + random_below(3), 8'hFF), 8'h80);
    end
    for (int waited = 0; waited < 4000 && ready_low_run < 200; waited++) begin
      @(posedge clk_core);
    end
    if (ready_low_run < 200) begin
      fail($sformatf("%s: wr_ready never fell with every output paused on list %0d", what, list));
    end

    // the last two cells taken wait in the write port
    admitted = int'(list_count[list]) - start - 2;
    if (admitted != last_index + 1 - start) begin
      fail($sformatf("%s: %0d cells admitted on list %0d from cell %0d of the list, expected %0d", what,
                     admitted, list, start, last_index + 1 - start));
    end
    reg_expect(ADDR_STATUS, 32'd0, {what, ": STATUS with the store full"});
    for (int c = 0; c < num_classes; c++) begin
      reg_expect(ADDR_HELD + 12'(c), (c == cls) ? 32'(admitted) : 32'd0,
                 $sformatf("%s: HELD_%0d with the store full", what, c));
    end
    set_pause(pfc_pause & ~priority_levels(list, 8'hFF), 0.6);
    wait_drain(30000, what);
    wait_released();
  endtask

  // quiet counters, then the whole store filled and drained again
  task automatic no_leak(input int list, input string what);
    check_quiet(1'b1, '0, {what, " before the fill"});
    fill_store(list, what);
    check_quiet(1'b1, '0, {what, " after the fill"});
  endtask

  // ===========================================================================
  // Test: pair_step
  // ===========================================================================
  // The lagging outputs are paused on the list while the others take their
  // copies. Every half-0 cell goes to them and a half-1 cell one time in four,
  // so once released they read the list by themselves and pass most half-1
  // cells with the read of the half-0 cell. More cells arrive, with gaps,
  // while they catch up.
  task automatic lagging_outputs(input int list, input logic [7:0] lagging, input int pairs, input string what);
    logic [7:0] others;
    logic [7:0] bitmap;
    bit         sent;

    sync_list_sent(what);
    align_to_half0(list, ~lagging, what);
    set_pause(pfc_pause | priority_levels(list, lagging), 0.3);
    wait_cycles(10);
    for (int i = 0; i < 2 * pairs; i++) begin
      others = random_bitmap(1 + random_below(3), ~lagging);
      if (i % 2 == 0) begin
        bitmap = others | lagging;
      end else if (random_below(4) == 0) begin
        bitmap = others | (lagging & 8'(random64()));
      end else begin
        bitmap = others;
      end
      send_on_list(list, bitmap);
    end
    wait_list_copies(list, ~lagging, 4 * 2 * pairs + 200, what);
    wait_cycles(20);
    expect_list_held(list, 2 * pairs, {what, ", lagging outputs paused"});

    set_pause(pfc_pause & ~priority_levels(list, lagging), 0.6);
    for (int i = 0; i < pairs; i++) begin
      others = random_bitmap(1 + random_below(2), ~lagging);
      send_halves(list, others | lagging, (random_below(3) == 0) ? others | lagging : others);
      if (random_below(3) == 0) begin
        wait_sent(100, sent);
        wait_cycles(random_below(7));
      end
    end
    wait_drain(8 * 3 * pairs + 500, what);
    wait_released();
    check_quiet(1'b0, sample_owners(), what);
  endtask

  // Half-0 and half-1 cells of two lists go to disjoint sets of outputs, so a
  // reader is destined for one half of each pair or for neither. Random pause
  // changes part the readers, so that grants carry only some of them and a
  // reader is alone on a list with either half addressed to it.
  task automatic alternating_halves(input int list_a, input int list_b, input int rounds, input string what);
    logic [7:0]  half0;
    logic [7:0]  half1;
    logic [63:0] levels;
    int          flip;
    bit          sent;
    sync_list_sent(what);
    for (int round = 0; round < rounds; round++) begin
      half0 = random_bitmap(1 + random_below(3), 8'hFF);
      half1 = random_bitmap(1 + random_below(2), ~half0);
      for (int k = 0; k < 8; k++) begin
        send_halves((k % 2 == 0) ? list_a : list_b, half0, half1);
      end
      wait_sent(200, sent);
      wait_cycles(random_below(9));
      if (round % 8 == 7) begin
        set_pause('0, 0.15 + 0.1 * (round % 7));
      end else if (random_below(3) != 0) begin
        levels = pfc_pause;
        flip = random_below(NUM_OUTPUTS);
        levels ^= list_level((random_below(2) == 0) ? list_a : list_b, flip);
        set_pause(levels, 0.1 + 0.1 * random_below(8));
      end
    end
    set_pause('0, 0.6);
    wait_drain(8000, what);
    wait_released();
    check_quiet(1'b0, sample_owners(), what);
  endtask

  // Output b waits paused on a half-1 cell that it needs and output a waits
  // paused on the half-0 cell before it. Released alone, a reads the half-0
  // cell and passes the half-1 cell by a pair step. The half-0 cell is then
  // released, and the half-1 cell stays held until b has its copy.
  task automatic release_behind_half1(input int list, input int a, input int b, input string what);
    logic [7:0] others;
    int         helper;
    sync_list_sent(what);
    others = ~(8'(1 << a) | 8'(1 << b));
    helper = (a + 1) % NUM_OUTPUTS == b ? (a + 2) % NUM_OUTPUTS : (a + 1) % NUM_OUTPUTS;
    align_to_half0(list, others, what);
    set_pause(pfc_pause | list_level(list, a) | list_level(list, b), 0.3);
    wait_cycles(10);
    send_on_list(list, 8'(1 << a) | 8'(1 << helper));
    send_on_list(list, 8'(1 << b) | 8'(1 << helper));
    send_on_list(list, 8'(1 << helper));
    send_on_list(list, random_bitmap(2, others));
    wait_list_copies(list, others, 300, what);
    wait_cycles(20);
    expect_list_held(list, 4, {what, ", both paused"});

    set_pause(pfc_pause & ~list_level(list, a), 0.3);
    wait_list_copies(list, 8'(1 << a), 300, what);
    wait_cycles(30);
    expect_list_held(list, 3, {what, ", half-0 cell passed"});

    set_pause(pfc_pause & ~list_level(list, b), 0.6);
    wait_list_copies(list, 8'hFF, 300, what);
    wait_cycles(30);
    expect_list_held(list, 0, {what, ", both released"});
  endtask

  // Output p is paused and destined for the half-1 cell alone. It shares the
  // grant of the half-0 cell with the other readers, so that grant must step
  // one cell and p must wait on the half-1 cell. With every output paused the
  // grant is descriptor-only, and the reader destined for the half-0 cell
  // waits on it.
  task automatic paused_half1_reader(input int list, input int p, input bit all_paused, input string what);
    logic [7:0]  others;
    logic [7:0]  half0;
    logic [63:0] levels;
    sync_list_sent(what);
    others = ~8'(1 << p);
    align_to_half0(list, others, what);
    levels = all_paused ? priority_levels(list, 8'hFF) : list_level(list, p);
    set_pause(pfc_pause | levels, 0.3);
    wait_cycles(10);
    half0 = all_paused ? 8'(1 << ((p + 3) % NUM_OUTPUTS)) : random_bitmap(1 + random_below(3), others);
    send_on_list(list, half0);
    send_on_list(list, 8'(1 << p));
    wait_list_copies(list, all_paused ? 8'h00 : others, 300, what);
    wait_cycles(30);
    expect_list_held(list, all_paused ? 2 : 1, {what, ", paused"});
    set_pause(pfc_pause & ~levels, 0.6);
    wait_list_copies(list, 8'hFF, 300, what);
  endtask

  // The walker takes the copy of the first cell and is paused again at once,
  // so it reads the rest of the list alone, by descriptor-only grants that
  // take pair steps. No later cell goes to it, so no cell of the list may be
  // held once it has passed them, while it is still paused.
  task automatic descriptor_only_walk(input int list, input int walker, input int pairs, input string what);
    logic [7:0]  others;
    logic [63:0] level;
    sync_list_sent(what);
    others = ~8'(1 << walker);
    level = list_level(list, walker);
    align_to_half0(list, others, what);
    set_pause(pfc_pause | level, 0.3);
    wait_cycles(10);
    send_on_list(list, 8'(1 << walker) | random_bitmap(1, others));
    for (int i = 1; i < 2 * pairs; i++) begin
      send_on_list(list, random_bitmap(1 + random_below(3), others));
    end
    wait_list_copies(list, others, 4 * 2 * pairs + 200, what);
    wait_cycles(20);
    expect_list_held(list, 2 * pairs, {what, ", walker paused on the first cell"});

    set_pause(pfc_pause & ~level, 0.3);
    wait_list_copies(list, 8'(1 << walker), 100, what);
    apply_pause(pfc_pause | level);
    wait_cycles(6 * 2 * pairs + 40);
    expect_list_held(list, 0, {what, ", walker paused again past every cell"});
    set_pause(pfc_pause & ~level, 0.6);
    wait_cycles(20);
  endtask

  // Output 7 waits paused on an old cell of the list and so stays out of every
  // grant. Readers 0 to 6 can then take pair steps over half-1 cells that go
  // to output 7 alone. The index of the old cell in its list is returned.
  task automatic hold_anchor(input int list, input string what, output int anchor_index);
    sync_list_sent(what);
    set_pause(pfc_pause | list_level(list, 7), 0.3);
    wait_cycles(10);
    anchor_index = list_sent[list];
    send_on_list(list, 8'h80 | random_bitmap(1, 8'h7F));
    align_to_half0(list, 8'h7F, what);
    wait_list_copies(list, 8'h7F, 300, what);
  endtask

  task automatic release_anchor(input int list, input int anchor_index, input string what);
    wait_cycles(20);
    expect_list_held(list, int'(list_count[list]) - anchor_index, {what, ", output 7 paused on its old cell"});
    set_pause(pfc_pause & ~list_level(list, 7), 0.6);
    wait_list_copies(list, 8'hFF, 3000, what);
    wait_cycles(20);
    expect_list_held(list, 0, {what, ", output 7 released"});
  endtask

  // One visible half-0 cell, and its half-1 cell taken 1 to 6 cycles later,
  // around the read of the half-0 cell by readers 0 to 6. The half-1 cell goes
  // to output 7, and in half the trials to one of readers 0 to 6 as well. A
  // pair step is allowed only when the half-1 cell was visible at the start of
  // the read cycle. Before that its descriptor can still hold an earlier cell,
  // which the store fill ahead of this run left for output 7 alone, so a pair
  // step taken too early follows a stale next field or passes a copy that a
  // front reader needs. With readers 0 to 6 paused the grant is
  // descriptor-only.
  task automatic half1_arrival(input int list, input string what);
    logic [7:0]  half0;
    logic [7:0]  half1;
    logic [63:0] front;
    logic [6:0]  gaps_seen [2];
    int          anchor_index;
    int          first_id;
    int          second_id;
    int          gap;
    int          reader;
    hold_anchor(list, what, anchor_index);
    front = priority_levels(list, 8'h7F);
    gaps_seen = '{7'd0, 7'd0};
    reader = 0;
    for (int paused = 0; paused < 2; paused++) begin
      for (int kind = 0; kind < 2; kind++) begin
        for (int wait_count = 0; wait_count < 6; wait_count++) begin
          reader = (reader + 1) % 7;
          if (paused == 1) begin
            set_pause(pfc_pause | front, 0.3);
            wait_cycles(8);
            half0 = 8'h80;
          end else begin
            half0 = random_bitmap(1 + random_below(3), 8'h7F);
          end
          half1 = (kind == 0) ? 8'h80 : 8'h80 | 8'(1 << reader);
          send_when_taken(list, half0, first_id);
          wait_cycles(wait_count);
          send_when_taken(list, half1, second_id);
          gap = int'(cell_accept_edge[second_id] - cell_accept_edge[first_id]);
          if (gap < 7) begin
            gaps_seen[kind][gap] = 1'b1;
          end
          wait_cycles(24);
          if (paused == 1) begin
            set_pause(pfc_pause & ~front, 0.6);
          end
          wait_list_copies(list, 8'h7F, 300, what);
          wait_cycles(10);
        end
      end
    end
    if (gaps_seen[0][5:1] != 5'h1F || gaps_seen[1][5:1] != 5'h1F) begin
      fail($sformatf("%s: half-1 cells taken after the half-0 cell at gaps %b (output 7 alone) and %b (with a front reader), gaps 1 to 5 needed",
                     what, gaps_seen[0], gaps_seen[1]));
    end
    release_anchor(list, anchor_index, what);
  endtask

  // The pause level of reader r changes from 3 cycles before its half-0 cell
  // is taken to 9 cycles after, at two phases a cycle, so that it reaches the
  // core before the request, between the request and the resolve, or after
  // the resolve of the grant. The half-0 cell goes to r or not, and the half-1
  // cell to output 7 and r or to output 7 alone. Where the half-0 cell goes to
  // r, its copy comes within the first-copy limit only when the level was low
  // in the resolve cycle. The outcome must change within the sweep, and not
  // before its fifth cycle, so that the sweep reaches back before the request.
  task automatic pause_change_at_grant(input int list, input string what);
    localparam int LEAD = 3;
    logic [7:0]  half0;
    logic [7:0]  half1;
    logic [7:0]  others;
    logic [63:0] level;
    int          anchor_index;
    int          first_id;
    int          trial;
    int          reader;
    bit          rising;
    bit          on_time;
    bit          first_outcome;
    int          change_index;
    int          step;
    string       outcomes [2];
    string       change;
    hold_anchor(list, what, anchor_index);
    trial = 0;
    outcomes = '{"", ""};
    for (int kind = 0; kind < 8; kind++) begin
      rising = kind[2];
      change_index = -1;
      step = 0;
      for (int shift = 0; shift < 12; shift++) begin
        for (int phase = 0; phase < 2; phase++) begin
          reader = trial % 7;
          trial++;
          others = 8'h7F & ~8'(1 << reader);
          level = list_level(list, reader);
          if (!rising) begin
            set_pause(pfc_pause | level, 0.3);
            wait_cycles(6);
          end
          half0 = random_bitmap(1 + random_below(2), others) | (kind[0] ? 8'(1 << reader) : 8'h00);
          half1 = 8'h80 | (kind[1] ? 8'(1 << reader) : 8'h00);
          fork
            begin
              wait_cycles(LEAD);
              first_id = cell_header.size() + offer_queue.size() + ((offer_valid && !offer_taken) ? 1 : 0);
              send_on_list(list, half0);
              send_on_list(list, half1);
            end
            begin
              wait_cycles(shift);
              set_pause(rising ? pfc_pause | level : pfc_pause & ~level, 0.25 + 0.5 * phase);
            end
          join
          wait_cycles(24);
          set_pause(pfc_pause & ~level, 0.6);
          wait_list_copies(list, 8'h7F, 300, what);
          wait_cycles(8);
          if (kind[0]) begin
            on_time = cell_copy_edge[8 * first_id + reader] - 1 - cell_accept_edge[first_id] <= LATENCY_LIMIT;
            if (on_time) begin
              outcomes[rising] = {outcomes[rising], "c"};
            end else begin
              outcomes[rising] = {outcomes[rising], "-"};
            end
            if (step == 0) begin
              first_outcome = on_time;
            end else if (change_index < 0 && on_time != first_outcome) begin
              change_index = step;
            end
            step++;
          end
        end
      end
      if (kind[0]) begin
        outcomes[rising] = {outcomes[rising], " "};
        if (change_index < 8) begin
          fail($sformatf("%s: pause change kind %0d, outcome first changed at step %0d of 24 (-1 for never), 8 or later needed",
                         what, kind, change_index));
        end
      end
    end
    for (int r = 0; r < 2; r++) begin
      if (r == 1) begin
        change = "rising";
      end else begin
        change = "falling";
      end
      $display("note: %s, level %s, copy of the half-0 cell within the first-copy limit (c) or held (-): %s", what,
               change, outcomes[r]);
    end
    release_anchor(list, anchor_index, what);
  endtask

  task automatic test_pair_step();
    lagging_outputs(2, 8'h01, 100, "pair step: output 0 behind on list 2");
    lagging_outputs(5, 8'h48, 60, "pair step: outputs 3 and 6 behind on list 5");
    alternating_halves(1, 6, 48, "pair step: halves for disjoint outputs");

    release_behind_half1(0, 3, 6, "pair step: release behind a half-1 cell on list 0");
    release_behind_half1(7, 5, 1, "pair step: release behind a half-1 cell on list 7");
    for (int trial = 0; trial < 8; trial++) begin
      paused_half1_reader((3 * trial) % NUM_PRIORITIES, trial, trial % 2 == 1,
                          $sformatf("pair step: paused output %0d destined for the half-1 cell", trial));
    end
    descriptor_only_walk(4, 2, 30, "pair step: descriptor-only walk of output 2");
    descriptor_only_walk(3, 6, 30, "pair step: descriptor-only walk of output 6");
    no_leak(3, "pair step: store capacity");

    half1_arrival(2, "pair step: half-1 cell arriving at the read on list 2");
    half1_arrival(5, "pair step: half-1 cell arriving at the read on list 5");
    pause_change_at_grant(6, "pair step: pause change at the grant on list 6");
    no_leak(6, "pair step: store capacity at the end");
  endtask

  // ===========================================================================
  // Test: pair_step_rate
  // ===========================================================================
  // One output is paused on a list until the others have every copy, then
  // released, so it reads the list alone. Its reads are counted from the cell
  // it waits on, with a half-0 read also passing the half-1 cell when the
  // output is not destined for it. The copies must come at the rate that
  // those reads allow.
  task automatic catch_up(input int list, input int lagging, input int cells, input int kind,
                          output longint span, output int pair_reads, output int single_reads);
    string      what;
    logic [7:0] lag_bit;
    logic [7:0] bitmap;
    int         first_id;
    int         first_index;
    int         position;
    int         reads;
    int         first_read;
    int         last_read;
    int         first_cell;
    int         last_cell;
    longint     first_edge;
    longint     last_edge_seen;

    what = $sformatf("pair step rate: output %0d on list %0d", lagging, list);
    lag_bit = 8'(1 << lagging);
    sync_list_sent(what);
    align_to_half0(list, ~lag_bit, what);
    set_pause(pfc_pause | list_level(list, lagging), 0.3);
    wait_cycles(10);
    first_id = cell_header.size();
    first_index = list_sent[list];
    for (int i = 0; i < cells; i++) begin
      case (kind)
        0:       bitmap = lag_bit | random_bitmap(random_below(2), ~lag_bit);
        1:       bitmap = random_bitmap(1 + random_below(2), ~lag_bit) |
                          ((i % 2 == 0 || random_below(4) == 0) ? lag_bit : 8'h00);
        default: bitmap = random_bitmap(3, 8'hFF);
      endcase
      send_on_list(list, bitmap);
    end
    wait_list_copies(list, ~lag_bit, 4 * cells + 200, what);
    wait_cycles(20);

    // reads from the cell that the output waits on
    reads = 0;
    first_read = -1;
    last_read = -1;
    first_cell = -1;
    last_cell = -1;
    position = 0;
    while (position < cells) begin
      if (cell_header[first_id + position][lagging]) begin
        if (first_read < 0) begin
          first_read = reads;
          first_cell = position;
        end
        last_read = reads;
        last_cell = position;
      end
      if (first_read >= 0) begin
        reads++;
      end
      if ((first_index + position) % 2 == 0 && position + 1 < cells &&
          !cell_header[first_id + position + 1][lagging] && first_read >= 0) begin
        position += 2;
      end else begin
        position++;
      end
    end
    pair_reads = last_read - first_read;
    single_reads = last_cell - first_cell;

    set_pause(pfc_pause & ~list_level(list, lagging), 0.3);
    wait_list_copies(list, lag_bit, 8 * cells + 200, what);
    first_edge = -1;
    last_edge_seen = -1;
    for (int id = first_id; id < first_id + cells; id++) begin
      if (cell_header[id][lagging]) begin
        if (first_edge < 0 || cell_copy_edge[8 * id + lagging] < first_edge) begin
          first_edge = cell_copy_edge[8 * id + lagging];
        end
        if (cell_copy_edge[8 * id + lagging] > last_edge_seen) begin
          last_edge_seen = cell_copy_edge[8 * id + lagging];
        end
      end
    end
    span = last_edge_seen - first_edge;
    $display("note: %s, %0d cycles from the first copy to the last, %0d reads with the pair step, %0d without",
             what, span, pair_reads, single_reads);
    wait_cycles(20);
  endtask

  task automatic test_pair_step_rate();
    longint span;
    longint calibration_span;
    int     pair_reads;
    int     single_reads;
    int     period_x100;
    string  what;

    // every cell for the output, so one read per copy
    catch_up(4, 2, 64, 0, calibration_span, pair_reads, single_reads);
    period_x100 = int'(calibration_span * 100 / single_reads);
    $display("FIGURE catch_up_read_period_x100 %0d", period_x100);

    for (int kind = 1; kind <= 2; kind++) begin
      if (kind == 1) begin
        what = "half-0 cells for output 0";
      end else begin
        what = "uniform multicast for output 5";
      end
      catch_up((kind == 1) ? 3 : 6, (kind == 1) ? 0 : 5, 128, kind, span, pair_reads, single_reads);
      if (kind == 1) begin
        $display("FIGURE catch_up_cycles_half0 %0d", span);
      end else begin
        $display("FIGURE catch_up_cycles_uniform %0d", span);
      end
      if (span * 100 > longint'(period_x100) * pair_reads + 400) begin
        fail($sformatf("pair step rate, %s: last copy %0d cycles after the first, where %0d reads of %0d.%02d cycles give %0d (%0d reads without the pair step)",
                       what, span, pair_reads, period_x100 / 100, period_x100 % 100,
                       longint'(period_x100) * pair_reads / 100, single_reads));
      end
    end
    wait_drain(2000, "pair step rate");
    check_quiet(1'b1, '0, "pair step rate");
  endtask

  // ===========================================================================
  // Test: headroom_rate
  // ===========================================================================
  // Owner rate_owner sends priority-0 cells for the paused output 0 at the
  // rate of one 100 Gb/s port while its class-0 XOFF beat waits behind the
  // beats of a held limit, and every other owner sends class-0 cells for
  // outputs 2 to 7 while its last beat says XON. In the burst case the owner
  // starts with 20 cells queued, which go back to back.

  function automatic bit rate_offer(output logic [31:0] header);
    int owner;
    int priority_level;
    header = '0;
    if (!rate_started) begin
      return 1'b0;
    end
    if (rate_pending > 0 && !ingress_xoff[rate_owner][0]) begin
      rate_pending--;
      header = make_header(8'h01, 0, rate_owner);
      return 1'b1;
    end
    for (int attempt = 0; attempt < 16; attempt++) begin
      owner = random_below(NUM_OWNERS);
      if (owner == rate_owner || ingress_xoff[owner][0]) begin
        continue;
      end
      do begin
        priority_level = random_below(NUM_PRIORITIES);
      end while (prio_class_model[priority_level] != 0);
      header = make_header(random_bitmap(1 + random_below(2), 8'hFC), priority_level, owner);
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int rate_offered();
    if (offer_valid && !offer_taken && int'(offer_header[16:11]) == rate_owner && offer_header[10:8] == 3'd0 &&
        offer_header[0]) begin
      return 1;
    end
    return 0;
  endfunction

  // called by the write bus monitor once per core edge
  function automatic void rate_cycle(input longint edge_number, input bit accepted);
    if (!rate_on) begin
      return;
    end
    if (accepted && int'(offer_header[16:11]) == rate_owner && offer_header[10:8] == 3'd0 &&
        offer_header[0]) begin
      rate_occupancy++;
      if (rate_occupancy > rate_peak) begin
        rate_peak = rate_occupancy;
      end
    end

    // the run of beats starts the traffic at the beat of rate_owner
    while (rate_scan < beat_owner.size()) begin
      if (rate_scan >= rate_mark && beat_owner[rate_scan] == rate_owner) begin
        if (!rate_started) begin
          rate_started = 1'b1;
          rate_start_edge = edge_number;
          rate_beat_index = rate_scan - rate_mark;
          rate_pending = rate_backlog;
        end else if (beat_xoff[rate_scan][0] && rate_xoff_edge < 0) begin
          rate_xoff_edge = edge_number;
        end
      end
      rate_scan++;
    end
    if (!rate_started) begin
      return;
    end

    // port rate, with at most RATE_BURST cells queued or offered
    if (!ingress_xoff[rate_owner][0]) begin
      rate_credit += PORT_RATE;
      if (rate_credit >= 1.0) begin
        rate_credit -= 1.0;
        rate_pending++;
      end
      if (rate_pending + rate_offered() >= RATE_BURST) begin
        rate_credit = 0.0;
      end
    end else begin
      rate_pending = 0;
    end

    // stall: an offer waits and nothing is taken
    if (accepted || !wr_valid) begin
      rate_stall_run = 0;
    end else begin
      rate_stall_run++;
      if (rate_stall_run > rate_stall_peak) begin
        rate_stall_peak = rate_stall_run;
      end
    end
  endfunction

  task automatic read_value(input logic [11:0] address, output int value);
    logic [31:0] rdata;
    reg_read(address, rdata);
    value = int'(rdata);
  endtask

  // One trial. The beat of last_owner ends the round robin before the run,
  // so the run of 64 class-1 beats starts at the next owner.
  task automatic headroom_trial(input int owner, input int last_owner, input bit write_held, input int backlog,
                                input string what, output int peak);
    int          xoff_0;
    int          limit_0;
    int          held_limit_1;
    int          held_1;
    int          occupancy;
    int          fill;
    int          filler;
    int          senders [$];
    int          mark;
    bit          sent;
    logic [63:0] levels;

    read_value(addr_xoff(0), xoff_0);
    read_value(addr_limit(0), limit_0);
    read_value(addr_held_limit(1), held_limit_1);
    levels = (64'd1 << 0) | (64'd1 << (8 * 1 + 1));
    set_pause(levels, 0.3);
    wait_cycles(10);

    // round robin left after last_owner
    send_and_wait(make_header(8'h01, 0, last_owner), what);
    wait_cycles(20);
    mark = beat_owner.size();
    reg_write(addr_xoff(0), 32'd1);
    wait_cycles(20);
    reg_write(addr_xoff(0), 32'(xoff_0));
    wait_cycles(20);
    if (beats_since(mark, -1) != 2 || beats_since(mark, last_owner) != 2) begin
      fail($sformatf("%s: %0d beats placing the round robin after owner %0d, expected two of that owner", what,
                     beats_since(mark, -1), last_owner));
    end

    // owner one cell below XOFF of class 0
    read_value(addr_occ(owner, 0), occupancy);
    for (int i = occupancy; i < xoff_0 - 1; i++) begin
      send_cell(make_header(8'h01, 0, owner));
    end
    wait_sent(2000, sent);

    // class 1 one cell below its held limit, from fifteen owners
    for (int o = 1; senders.size() < 15; o++) begin
      filler = (owner + o) % NUM_OWNERS;
      if (filler != last_owner) begin
        senders.push_back(filler);
      end
    end
    read_value(ADDR_HELD + 12'd1, held_1);
    fill = held_limit_1 - 1 - held_1;
    for (int i = 0; i < fill; i++) begin
      send_cell(make_header(8'h02, 1, senders[i % senders.size()]));
    end
    wait_sent(4000, sent);
    wait_cycles(40);
    read_value(addr_occ(owner, 0), occupancy);
    read_value(ADDR_HELD + 12'd1, held_1);
    if (!sent || occupancy != xoff_0 - 1 || held_1 != held_limit_1 - 1 || beat_owner.size() != mark + 2) begin
      fail($sformatf("%s: setup gave OCC %0d, HELD_1 %0d and %0d beats", what, occupancy, held_1,
                     beat_owner.size() - mark - 2));
    end

    // class 1 at its held limit, and the traffic from the beat of owner on
    rate_mark = beat_owner.size();
    rate_scan = rate_mark;
    rate_owner = owner;
    rate_backlog = backlog;
    rate_started = 1'b0;
    rate_credit = 0.0;
    rate_pending = 0;
    rate_occupancy = occupancy;
    rate_peak = occupancy;
    rate_beat_index = -1;
    rate_xoff_edge = -1;
    rate_stall_run = 0;
    rate_stall_peak = 0;
    rate_on = 1'b1;
    if (write_held) begin
      reg_write(addr_held_limit(1), 32'd0);
    end else begin
      send_cell(make_header(8'h02, 1, senders[0]));
    end
    for (int count = 0; count < 400 && !rate_started; count++) begin
      @(posedge clk_core);
    end
    if (!rate_started) begin
      fail($sformatf("%s: no beat for owner %0d after class 1 reached its held limit", what, owner));
    end
    while (core_cycle < rate_start_edge + RATE_WINDOW) begin
      @(posedge clk_core);
    end
    rate_started = 1'b0;
    read_value(addr_occ(owner, 0), occupancy);
    // no copy of these cells leaves, so the count read now is its peak
    $display("note: %s: owner %0d beat %0d of the run, class-0 XOFF beat %0d cycles after it, OCC_%0d_0 peak %0d (%0d cells taken from the bus), LIMIT_0 %0d, longest bus stall %0d cycles",
             what, owner, rate_beat_index, rate_xoff_edge < 0 ? -1 : int'(rate_xoff_edge - rate_start_edge),
             owner, occupancy, rate_peak, limit_0, rate_stall_peak);
    if (occupancy >= limit_0) begin
      fail($sformatf("%s: OCC of owner %0d class 0 reached %0d, LIMIT_0 %0d, before its XOFF beat", what, owner,
                     occupancy, limit_0));
    end
    if (rate_stall_peak > STALL_BOUND) begin
      fail($sformatf("%s: the write bus took no cell for %0d cycles with class-0 cells in XON waiting for unpaused outputs",
                     what, rate_stall_peak));
    end
    if (rate_xoff_edge < 0) begin
      fail($sformatf("%s: owner %0d was never told XOFF for class 0", what, owner));
    end
    peak = occupancy;
    headroom_peak = occupancy > headroom_peak ? occupancy : headroom_peak;
    headroom_stall = rate_stall_peak > headroom_stall ? rate_stall_peak : headroom_stall;
    if (occupancy >= limit_0 || rate_stall_peak > STALL_BOUND) begin
      headroom_stopped++;
    end
    rate_on = 1'b0;

    // drain
    if (write_held) begin
      reg_write(addr_held_limit(1), 32'(held_limit_1));
    end
    set_pause('0, 0.4);
    wait_drain(6000, what);
  endtask

  task automatic test_headroom_rate();
    localparam int TRIALS = 4;
    int owner;
    int last_owner;
    int peak;
    headroom_peak = 0;
    headroom_stall = 0;
    headroom_stopped = 0;
    headroom_trial(0, NUM_OWNERS - 1, 1'b0, 0, "headroom_rate", peak);
    $display("FIGURE headroom_occ_peak %0d", headroom_peak);
    $display("FIGURE headroom_bus_stall_cycles %0d", headroom_stall);

    // random owners and round-robin positions
    for (int trial = 0; trial < TRIALS; trial++) begin
      owner = random_below(NUM_OWNERS);
      last_owner = (owner + 1 + random_below(NUM_OWNERS - 1)) % NUM_OWNERS;
      headroom_trial(owner, last_owner, trial % 2 == 1, 0,
                     $sformatf("headroom_rate trial %0d%s", trial, trial % 2 == 1 ? " (HELD_LIMIT_1 written 0)" : ""),
                     peak);
    end

    // first case with a burst queued
    headroom_trial(0, NUM_OWNERS - 1, 1'b0, RATE_BURST, "headroom_rate burst", peak);
    $display("FIGURE headroom_burst_occ_peak %0d", peak);

    $display("note: headroom_rate: %0d of %0d cases stopped the bus or met LIMIT_0, OCC peak %0d, longest stall %0d",
             headroom_stopped, TRIALS + 2, headroom_peak, headroom_stall);
    check_quiet(1'b1, '0, "headroom_rate");
  endtask

  // ===========================================================================
  // Test: held_store
  // ===========================================================================
  // Output 0 is paused on every priority while cells for it alone fill class
  // 0 and then class 1 to their held limits. The store must keep pairs for
  // every class until the class reaches its held limit.
  localparam int STORE_STALL = 100;

  int held_overshoot = 0;

  // the bus has stopped with offer_header waiting: its class must be at its
  // held limit with every owner told XOFF
  task automatic store_stall_check(input string what);
    int cls;
    int held;
    int held_limit;
    int free_pairs;
    int xon_owners;
    cls = prio_class_model[offer_header[10:8]];
    read_value(ADDR_HELD + 12'(cls), held);
    read_value(addr_held_limit(cls), held_limit);
    read_value(ADDR_STATUS, free_pairs);
    xon_owners = 0;
    for (int o = 0; o < NUM_OWNERS; o++) begin
      xon_owners += ingress_xoff[o][cls] ? 0 : 1;
    end
    $display("note: %s: bus stopped with a class-%0d cell of owner %0d waiting: HELD_%0d %0d, HELD_LIMIT %0d, %0d free pairs, %0d owners in XON",
             what, cls, offer_header[16:11], cls, held, held_limit, free_pairs, xon_owners);
    if (held < held_limit || xon_owners > 0) begin
      fail($sformatf("%s: write bus stopped with a class-%0d cell waiting while HELD_%0d is %0d of %0d, %0d free pairs, %0d owners in XON",
                     what, cls, cls, held, held_limit, free_pairs, xon_owners));
    end
  endtask

  // cells for output 0 alone on one list, one at a time from owners that are
  // in XON; stops at count cells, when every owner is in XOFF, or at a stop
  task automatic store_list(input int list, input int count, input string what, output bit stopped,
                            output int sent_count);
    int cls;
    int owner;
    int waited;
    cls = prio_class_model[list];
    stopped = 1'b0;
    sent_count = 0;
    owner = list;
    while (count < 0 || sent_count < count) begin
      for (int step = 0; step < NUM_OWNERS && ingress_xoff[owner][cls]; step++) begin
        owner = (owner + 1) % NUM_OWNERS;
      end
      if (ingress_xoff[owner][cls]) begin
        return;
      end
      send_cell(make_header(8'h01, list, owner));
      owner = (owner + 1) % NUM_OWNERS;
      waited = 0;
      while (offers_pending() && waited < STORE_STALL) begin
        @(posedge clk_core);
        waited++;
      end
      if (offers_pending()) begin
        stopped = 1'b1;
        store_stall_check(what);
        return;
      end
      sent_count++;
    end
  endtask

  task automatic store_report(input string what);
    int held [2];
    int held_limit [2];
    int free_pairs;
    int xon_owners;
    wait_cycles(150);
    for (int c = 0; c < 2; c++) begin
      read_value(ADDR_HELD + 12'(c), held[c]);
      read_value(addr_held_limit(c), held_limit[c]);
      if (held[c] - held_limit[c] > held_overshoot) begin
        held_overshoot = held[c] - held_limit[c];
      end
    end
    read_value(ADDR_STATUS, free_pairs);
    $display("note: %s: HELD_0 %0d, HELD_1 %0d (limits %0d and %0d), %0d free pairs", what, held[0], held[1],
             held_limit[0], held_limit[1], free_pairs);
    for (int c = 0; c < 2; c++) begin
      xon_owners = 0;
      for (int o = 0; o < NUM_OWNERS; o++) begin
        xon_owners += ingress_xoff[o][c] ? 0 : 1;
      end
      if (held[c] < held_limit[c] || xon_owners > 0) begin
        fail($sformatf("%s: class %0d stopped at HELD %0d of %0d with %0d owners in XON", what, c, held[c],
                       held_limit[c], xon_owners));
      end
    end
  endtask

  task automatic test_held_store();
    localparam int RANDOM_RUNS = 2;
    int          held_limit [2];
    int          counts [4];
    int          share;
    int          sent_count;
    bit          stopped;
    bit          sent;
    int          waited;
    string       what;

    if (num_classes != 2) begin
      fail($sformatf("held_store: written for two classes, the design has %0d", num_classes));
      return;
    end
    held_overshoot = 0;
    read_value(addr_held_limit(0), held_limit[0]);
    read_value(addr_held_limit(1), held_limit[1]);

    // one cell per list, copied and released
    what = "held_store";
    set_pause(output_levels(0), 0.3);
    for (int p = 0; p < NUM_PRIORITIES; p++) begin
      send_cell(make_header(8'h02, p, p));
    end
    wait_sent(100, sent);
    wait_cycles(100);

    // class 0 to its held limit on lists 0, 2, 4 and 6
    share = held_limit[0] / 4;
    counts = '{share - 1, share + 1, share - 1, held_limit[0] - 3 * share + 1};
    stopped = 1'b0;
    for (int i = 0; i < 4 && !stopped; i++) begin
      store_list(2 * i, counts[i], what, stopped, sent_count);
    end

    // class 1 part-filled on lists 1, 3 and 5, then list 7 to the end
    share = 123 * held_limit[1] / 496;
    for (int i = 0; i < 3 && !stopped; i++) begin
      store_list(2 * i + 1, share, what, stopped, sent_count);
    end
    if (!stopped) begin
      store_list(7, -1, what, stopped, sent_count);
    end
    store_report(what);

    set_pause('0, 0.4);
    wait_drain(8000, what);

    // random multicast, every cell also for the paused output 0
    for (int run = 0; run < RANDOM_RUNS; run++) begin
      what = $sformatf("held_store random run %0d", run);
      set_pause(output_levels(0), 0.3);
      wait_cycles(10);
      gen_prio_mask  = 8'hFF;
      gen_out_mask   = 8'hFE;
      gen_force_mask = 8'h01;
      gen_owner_mask = '1;
      gen_fanout_min = 0;
      gen_fanout_max = 2;
      gen_idle_pct   = 0;
      gen_honor_xoff = 1'b1;
      gen_on = 1'b1;
      stopped = 1'b0;
      waited = 0;
      for (int count = 0; count < 6000; count++) begin
        @(posedge clk_core);
        waited = (offer_valid && !offer_taken) ? waited + 1 : 0;
        if (waited >= STORE_STALL) begin
          stopped = 1'b1;
          break;
        end
        if (core_cycle % 64 == 0) begin
          sent = 1'b1;
          for (int o = 0; o < NUM_OWNERS; o++) begin
            sent &= ingress_xoff[o][1:0] == 2'b11;
          end
          if (sent) begin
            break;
          end
        end
      end
      if (stopped) begin
        store_stall_check(what);
      end
      gen_on = 1'b0;
      store_report(what);
      set_pause('0, 0.4);
      wait_drain(8000, what);
      gen_force_mask = 8'h00;
      gen_out_mask   = 8'hFF;
      gen_fanout_min = 3;
      gen_fanout_max = 3;
    end
    $display("FIGURE held_overshoot %0d", held_overshoot);
    check_quiet(1'b1, '0, "held_store");
  endtask

  // ===========================================================================
  // Test: register_response_reset
  // ===========================================================================
  // Short core resets are swept around a read of STAT_COPIES and a write of
  // HELD_LIMIT_1. An access performed after a core reset that is still low at
  // register edge 1 raises its done level after that edge, so its acknowledge
  // comes at edge 4 or later. A read acknowledged at edge 3 or earlier was
  // therefore answered by the access before the reset and must return the
  // value from before the reset.
  longint ack_reg_edge = 0;

  always @(posedge reg_ack) begin
    ack_reg_edge = reg_cycle;
  end

  // rst_core_n low for hold_cycles, falling about offset core edges after
  // the posted access
  task automatic reset_around(input int lead, input int offset, input int hold_cycles,
                              output longint fall_reg_edge);
    repeat (lead + offset) @(posedge clk_core);
    core_reset_fall(real'(5 + random_below(90)) / 100.0);
    fall_reg_edge = reg_cycle;
    repeat (hold_cycles - 1) @(posedge clk_core);
    core_reset_rise(0.6);
  endtask

  // rst_core_n low for hold_cycles, falling offset core edges after the
  // clk_reg edge that takes the request
  task automatic reset_after_request(input int offset, input int hold_cycles, output longint fall_reg_edge,
                                     output bit low_at_edge_1);
    wait (reg_req);
    @(posedge clk_reg);
    repeat (offset) @(posedge clk_core);
    core_reset_fall(real'(5 + random_below(90)) / 100.0);
    fall_reg_edge = reg_cycle;
    repeat (hold_cycles - 1) @(posedge clk_core);
    core_reset_rise(0.6);
    low_at_edge_1 = reg_cycle > fall_reg_edge;
  endtask

  task automatic settle_after_reset();
    wait_cycles(10);
    for (int count = 0; count < 400 && (core_wait_ready || restate_left > 0); count++) begin
      @(posedge clk_core);
    end
    wait_cycles(10);
  endtask

  task automatic test_register_response_reset();
    localparam int LEAD = 12;
    int          reads = 0;
    int          bad_reads = 0;
    int          early_reads = 0;
    int          early_bad = 0;
    string       early_first = "";
    int          writes = 0;
    int          undone = 0;
    int          undone_latest = -100;
    int          trial = 0;
    int          cells;
    int          held_limit;
    int          ack_edge;
    logic [31:0] copies_before;
    logic [31:0] rdata;
    logic [31:0] value;
    longint      fall_reg_edge;
    bit          low_at_edge_1;
    bit          sent;

    // reads of STAT_COPIES, lengths 3 to 21 in steps of 2, offsets 0 to 24 in steps of 2
    for (int hold_cycles = 3; hold_cycles <= 21; hold_cycles += 2) begin
      for (int offset = 0; offset <= 24; offset += 2) begin
        cells = 2 + trial % 4;
        for (int i = 0; i < cells; i++) begin
          send_cell(make_header(random_bitmap(3, 8'hFF), random_below(NUM_PRIORITIES), random_below(NUM_OWNERS)));
        end
        wait_sent(200, sent);
        wait_drain(400, "register_response_reset traffic");
        copies_before = stat_model[STAT_COPIES];
        fork
          begin
            wait_cycles(LEAD);
            reg_read(ADDR_STAT + 12'(STAT_COPIES), rdata);
          end
          reset_after_request(offset, hold_cycles, fall_reg_edge, low_at_edge_1);
        join
        ack_edge = int'(ack_reg_edge - fall_reg_edge);
        settle_after_reset();
        reads++;
        trial++;
        if (rdata !== copies_before && rdata !== 32'd0) begin
          bad_reads++;
          fail($sformatf("register_response_reset: STAT_COPIES read %08h, before the reset %08h and 0 after (reset of %0d cycles at offset %0d)",
                         rdata, copies_before, hold_cycles, offset));
        end
        if (ack_edge < 1 || ack_edge > 3 || !low_at_edge_1) begin
          continue;
        end
        early_reads++;
        if (rdata !== copies_before) begin
          early_bad++;
          if (early_first == "") begin
            early_first = $sformatf("STAT_COPIES read %08h, before the reset %08h, acknowledged at register edge %0d after rst_core_n fell (reset of %0d cycles at offset %0d)",
                                    rdata, copies_before, ack_edge, hold_cycles, offset);
          end
        end
      end
    end

    // writes of HELD_LIMIT_1 under a reset of 40 cycles
    read_value(addr_held_limit(1), held_limit);
    for (int offset = -44; offset <= 40; offset += 2) begin
      value = 32'(100 + trial % 200);
      fork
        begin
          wait_cycles(LEAD + 50);
          reg_write(addr_held_limit(1), value);
        end
        reset_around(LEAD + 50, offset, 40, fall_reg_edge);
      join
      ack_edge = int'(ack_reg_edge - fall_reg_edge);
      settle_after_reset();
      reg_read(addr_held_limit(1), rdata);
      writes++;
      trial++;
      if (rdata === value) begin
        continue;
      end
      if (rdata !== 32'(held_limit)) begin
        fail($sformatf("register_response_reset: HELD_LIMIT_1 reads %0d after a write of %0d, reset value %0d",
                       rdata, value, held_limit));
      end
      if (ack_edge <= 0) begin
        continue;
      end
      undone++;
      undone_latest = ack_edge > undone_latest ? ack_edge : undone_latest;
      if (ack_edge >= 4) begin
        fail($sformatf("register_response_reset: write of HELD_LIMIT_1 acknowledged at register edge %0d after rst_core_n fell was undone",
                       ack_edge));
      end
    end

    $display("note: register_response_reset: %0d reads and %0d writes checked, %0d reads with another value",
             reads, writes, bad_reads);
    $display("note: register_response_reset: %0d reads acknowledged by register edge 3 with rst_core_n low at edge 1, %0d without the value before the reset",
             early_reads, early_bad);
    $display("note: register_response_reset: %0d writes undone after acknowledges after the fall, latest at register edge %0d",
             undone, undone_latest);
    if (early_reads == 0) begin
      fail("register_response_reset: no read was acknowledged by register edge 3 with rst_core_n low at edge 1");
    end
    if (early_bad > 0) begin
      fail($sformatf("register_response_reset: %0d early acknowledges without the value before the reset, first: %s",
                     early_bad, early_first));
    end
    check_quiet(1'b1, '0, "register_response_reset");
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================
  // A run can chain several tests, separated by commas in +test=.
  function automatic void split_tests(input string names, output string tests [$]);
    int start;
    tests.delete();
    start = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == ",") begin
        if (i > start) begin
          tests.push_back(names.substr(start, i - 1));
        end
        start = i + 1;
      end
    end
  endfunction

  task automatic run_test(input string name);
    case (name)
      "workload":   test_workload();
      "latency":    test_latency();
      "pause":      test_pause();
      "reset_core": test_reset_core();
      "reset_pfc":  test_reset_pfc();
      "reset_reg":  test_reset_reg();
      "conflicts":  test_conflicts();
      "fairness":   test_fairness();
      "lossless":   test_lossless();
      "limits":     test_limits();
      "registers":  test_registers();
      "test_mode":  test_test_mode();
      "workload_one_priority": test_workload_one_priority();
      "pause_recovery":        test_pause_recovery();
      "bus_starvation":        test_bus_starvation();
      "reset_pfc_paused":      test_reset_pfc_paused();
      "reset_core_reg_access": test_reset_core_reg_access();
      "reset_core_reg_changing_fields": test_reset_core_reg_changing_fields();
      "pair_step":             test_pair_step();
      "pair_step_rate":        test_pair_step_rate();
      "headroom_rate":         test_headroom_rate();
      "held_store":            test_held_store();
      "register_response_reset": test_register_response_reset();
      default:      fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin : main
    longint watchdog_ns;
    int     seed;
    string  test_names [$];
    void'($value$plusargs("test=%s", test_name));
    split_tests(test_name, test_names);
    trace_on = $test$plusargs("trace");
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = mix64(64'(seed)) | 64'd1;
    end
    for (int p = 0; p < NUM_PRIORITIES; p++) begin
      list_count[p] = 0;
    end
    for (int o = 0; o < NUM_OUTPUTS; o++) begin
      output_copies[o] = 0;
      for (int p = 0; p < NUM_PRIORITIES; p++) begin
        list_copies[o][p] = 0;
      end
    end

    watchdog_ns = 150000 * test_names.size();
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    fork
      begin
        #(real'(watchdog_ns));
        fail($sformatf("watchdog: test %s still running after %0d ns", test_name, watchdog_ns));
        finish_bench();
      end
    join_none

    start_run();
    foreach (test_names[i]) begin
      run_test(test_names[i]);
    end
    finish_bench();
  end

endmodule
