// =============================================================================
// mcb_regs.sv : register map, thresholds and statistics
// =============================================================================

module mcb_regs #(
  parameter int NUM_CLASSES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        access_valid,
  input  logic        access_we,
  input  logic [11:0] access_addr,
  input  logic [31:0] access_wdata,
  output logic [31:0] access_rdata,
  output logic [2:0]  prio_class      [8],
  output logic [10:0] xoff_threshold  [NUM_CLASSES],
  output logic [10:0] xon_threshold   [NUM_CLASSES],
  output logic [10:0] occupancy_limit [NUM_CLASSES],
  output logic [10:0] held_limit      [NUM_CLASSES],
  input  logic [9:0]  free_pairs,
  input  logic [10:0] held            [NUM_CLASSES],
  output logic [5:0]  occupancy_owner,
  output logic [2:0]  occupancy_class,
  input  logic [10:0] occupancy_value,
  input  logic        event_cell,
  input  logic [2:0]  event_copies,
  input  logic        event_empty,
  input  logic        event_stall,
  input  logic        event_beat
);

  // ---------------------------------------------------------------------------
  // Addresses and reset values
  // ---------------------------------------------------------------------------
  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CONFIG     = 12'h001;
  localparam logic [11:0] ADDR_PRIO_CLASS = 12'h002;
  localparam logic [11:0] ADDR_STATUS     = 12'h003;
  localparam logic [11:0] ADDR_CLASS_BASE = 12'h010;
  localparam logic [11:0] ADDR_STAT_BASE  = 12'h040;
  localparam logic [11:0] ADDR_HELD_BASE  = 12'h060;
  localparam logic [2:0]  ADDR_OCC_PAGE   = 3'b010;

  localparam logic [31:0] BLOCK_ID        = 32'h4D43_4201;
  localparam logic [10:0] XOFF_RESET      = 11'd48;
  localparam logic [10:0] XON_RESET       = 11'd32;
  localparam logic [10:0] LIMIT_RESET     = 11'd96;
  localparam logic [10:0] HELD_RESET      = 11'((((1024 - 40) / NUM_CLASSES - 72) / 8) * 8);
  localparam logic [2:0]  LAST_CLASS      = 3'(NUM_CLASSES - 1);

  localparam int NUM_STATS   = 5;
  localparam int STAT_CELLS  = 0;
  localparam int STAT_COPIES = 1;
  localparam int STAT_EMPTY  = 2;
  localparam int STAT_STALL  = 3;
  localparam int STAT_BEATS  = 4;

  // ---------------------------------------------------------------------------
  // Write decode
  // ---------------------------------------------------------------------------
  logic write_access;
  logic prio_class_write;
  logic xoff_write       [NUM_CLASSES];
  logic xon_write        [NUM_CLASSES];
  logic limit_write      [NUM_CLASSES];
  logic held_limit_write [NUM_CLASSES];
  logic stat_write       [NUM_STATS];

  assign write_access     = access_valid & access_we;
  assign prio_class_write = write_access & (access_addr == ADDR_PRIO_CLASS);

  for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_class_decode
    assign xoff_write[c]       = write_access & (access_addr == ADDR_CLASS_BASE + 12'(4 * c));
    assign xon_write[c]        = write_access & (access_addr == ADDR_CLASS_BASE + 12'(4 * c + 1));
    assign limit_write[c]      = write_access & (access_addr == ADDR_CLASS_BASE + 12'(4 * c + 2));
    assign held_limit_write[c] = write_access & (access_addr == ADDR_CLASS_BASE + 12'(4 * c + 3));
  end

  for (genvar s = 0; s < NUM_STATS; s++) begin : g_stat_decode
    assign stat_write[s] = write_access & (access_addr == ADDR_STAT_BASE + 12'(s));
  end

  // ---------------------------------------------------------------------------
  // Priority to class map
  // ---------------------------------------------------------------------------
  // Each configuration register is clocked only by its own write, and reset
  // opens the gate because the registers reset synchronously.
  logic prio_class_clk;

  mcb_clock_gate u_prio_class_gate (
    .clk         (clk),
    .enable      (prio_class_write | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (prio_class_clk)
  );

  for (genvar p = 0; p < 8; p++) begin : g_prio_class
    logic [2:0] field;

    assign field = access_wdata[3*p +: 3];

    always_ff @(posedge prio_class_clk) begin
      if (!rst_n) begin
        prio_class[p] <= 3'(p % NUM_CLASSES);
      end else if (field > LAST_CLASS) begin
        prio_class[p] <= LAST_CLASS;
      end else begin
        prio_class[p] <= field;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Class thresholds
  // ---------------------------------------------------------------------------
  for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_class
    logic        xoff_clk;
    logic        xon_clk;
    logic        limit_clk;
    logic        held_limit_clk;
    logic [10:0] xoff_value;
    logic [10:0] xon_value;
    logic [10:0] limit_value;
    logic [10:0] held_limit_value;

    mcb_clock_gate u_xoff_gate (
      .clk         (clk),
      .enable      (xoff_write[c] | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (xoff_clk)
    );

    mcb_clock_gate u_xon_gate (
      .clk         (clk),
      .enable      (xon_write[c] | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (xon_clk)
    );

    mcb_clock_gate u_limit_gate (
      .clk         (clk),
      .enable      (limit_write[c] | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (limit_clk)
    );

    mcb_clock_gate u_held_limit_gate (
      .clk         (clk),
      .enable      (held_limit_write[c] | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (held_limit_clk)
    );

    always_ff @(posedge xoff_clk) begin
      if (!rst_n) begin
        xoff_value <= XOFF_RESET;
      end else begin
        xoff_value <= access_wdata[10:0];
      end
    end

    always_ff @(posedge xon_clk) begin
      if (!rst_n) begin
        xon_value <= XON_RESET;
      end else begin
        xon_value <= access_wdata[10:0];
      end
    end

    always_ff @(posedge limit_clk) begin
      if (!rst_n) begin
        limit_value <= LIMIT_RESET;
      end else begin
        limit_value <= access_wdata[10:0];
      end
    end

    always_ff @(posedge held_limit_clk) begin
      if (!rst_n) begin
        held_limit_value <= HELD_RESET;
      end else begin
        held_limit_value <= access_wdata[10:0];
      end
    end

    assign xoff_threshold[c]  = xoff_value;
    assign xon_threshold[c]   = xon_value;
    assign occupancy_limit[c] = limit_value;
    assign held_limit[c]      = held_limit_value;
  end

  // ---------------------------------------------------------------------------
  // Statistics
  // ---------------------------------------------------------------------------
  logic [31:0] stat_count [NUM_STATS];
  logic [2:0]  stat_step  [NUM_STATS];

  assign stat_step[STAT_CELLS]  = {2'b00, event_cell};
  assign stat_step[STAT_COPIES] = event_copies;
  assign stat_step[STAT_EMPTY]  = {2'b00, event_empty};
  assign stat_step[STAT_STALL]  = {2'b00, event_stall};
  assign stat_step[STAT_BEATS]  = {2'b00, event_beat};

  // A write replaces the count and the event of that cycle is lost.
  for (genvar s = 0; s < NUM_STATS; s++) begin : g_stat
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stat_count[s] <= '0;
      end else if (stat_write[s]) begin
        stat_count[s] <= access_wdata;
      end else begin
        stat_count[s] <= stat_count[s] + 32'(stat_step[s]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Occupancy readback
  // ---------------------------------------------------------------------------
  logic occupancy_select;

  assign occupancy_owner  = access_addr[8:3];
  assign occupancy_class  = access_addr[2:0];
  assign occupancy_select = (access_addr[11:9] == ADDR_OCC_PAGE) & (occupancy_class <= LAST_CLASS);

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------
  // The registers of this block and the occupancy counter, registered in the
  // accounting, are each selected and registered in the access cycle, and
  // the port takes the final choice one cycle later. Both load only on
  // access_valid, because the address comes from clk_reg and is stable only
  // once the synchronized request has started the access.
  logic [23:0] prio_class_word;
  logic [31:0] register_word;
  logic [31:0] register_word_q;
  logic        occupancy_read;

  for (genvar p = 0; p < 8; p++) begin : g_prio_class_word
    assign prio_class_word[3*p +: 3] = prio_class[p];
  end

  always_comb begin
    register_word = '0;

    if (access_addr == ADDR_ID) begin
      register_word = BLOCK_ID;
    end

    if (access_addr == ADDR_CONFIG) begin
      register_word = 32'(NUM_CLASSES);
    end

    if (access_addr == ADDR_PRIO_CLASS) begin
      register_word = {8'd0, prio_class_word};
    end

    if (access_addr == ADDR_STATUS) begin
      register_word = {22'd0, free_pairs};
    end

    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (access_addr == ADDR_CLASS_BASE + 12'(4 * c)) begin
        register_word = {21'd0, xoff_threshold[c]};
      end
      if (access_addr == ADDR_CLASS_BASE + 12'(4 * c + 1)) begin
        register_word = {21'd0, xon_threshold[c]};
      end
      if (access_addr == ADDR_CLASS_BASE + 12'(4 * c + 2)) begin
        register_word = {21'd0, occupancy_limit[c]};
      end
      if (access_addr == ADDR_CLASS_BASE + 12'(4 * c + 3)) begin
        register_word = {21'd0, held_limit[c]};
      end
      if (access_addr == ADDR_HELD_BASE + 12'(c)) begin
        register_word = {21'd0, held[c]};
      end
    end

    for (int s = 0; s < NUM_STATS; s++) begin
      if (access_addr == ADDR_STAT_BASE + 12'(s)) begin
        register_word = stat_count[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      register_word_q <= register_word;
      occupancy_read  <= occupancy_select;
    end
  end

  assign access_rdata = occupancy_read ? {21'd0, occupancy_value} : register_word_q;

endmodule
