// =============================================================================
// mcb_read_crossbar.sv : bus allocation and read bus registers
// =============================================================================

module mcb_read_crossbar
  import mcb_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic                             grant_valid [NUM_BANKS],
  input  logic                             grant_desc_only [NUM_BANKS],
  input  logic [2:0]                       grant_list [NUM_BANKS],
  input  logic [7:0]                       grant_row [NUM_BANKS],
  input  logic [NUM_READERS-1:0]           grant_readers [NUM_BANKS],
  input  logic [2:0]                       resolve_list [NUM_BANKS],
  input  logic [NUM_READERS-1:0]           resolve_readers [NUM_BANKS],
  input  logic [63:0]                      resolve_word [NUM_BANKS],
  input  logic [INDEX_BITS-1:0]            resolve_next [NUM_BANKS],
  input  logic [INDEX_BITS-1:0]            visible_tail [NUM_LISTS],
  input  logic [NUM_READERS*NUM_LISTS-1:0] pause_level,
  input  logic                             pause_forced,
  input  logic [CELL_BITS-1:0]             cell_rdata [NUM_BANKS],
  output logic [NUM_READERS-1:0]           reader_step,
  output logic [NUM_READERS-1:0]           reader_block,
  output logic [INDEX_BITS-1:0]            reader_next [NUM_READERS],
  output logic [NUM_BANKS-1:0]             resolve_pair_step,
  output logic [NUM_BUSES-1:0]             resolve_sent [NUM_BANKS],
  output logic [NUM_BANKS-1:0]             copy_banks,
  output logic [2:0]                       copies_sent,
  output logic                             rd0_valid,
  output logic [2:0]                       rd0_output,
  output logic [2:0]                       rd0_priority,
  output logic [CELL_BITS-1:0]             rd0_data,
  output logic                             rd1_valid,
  output logic [2:0]                       rd1_output,
  output logic [2:0]                       rd1_priority,
  output logic [CELL_BITS-1:0]             rd1_data,
  output logic                             rd2_valid,
  output logic [2:0]                       rd2_output,
  output logic [2:0]                       rd2_priority,
  output logic [CELL_BITS-1:0]             rd2_data,
  output logic                             rd3_valid,
  output logic [2:0]                       rd3_output,
  output logic [2:0]                       rd3_priority,
  output logic [CELL_BITS-1:0]             rd3_data
);

  logic [1:0]             order_start;
  logic [1:0]             order_phase;
  logic [1:0]             position [NUM_BANKS];
  logic [NUM_READERS-1:0] reading_readers [NUM_BANKS];
  logic [NUM_BANKS-1:0]   first_next;
  logic [NUM_READERS-1:0] wanted_next;
  logic [NUM_READERS-1:0] preceding_next [NUM_BANKS];
  logic [NUM_READERS-1:0] through_next [NUM_BANKS];
  logic [NUM_READERS-1:0] ahead_next [NUM_READERS];
  logic [NUM_READERS-1:0] limit_next [NUM_READERS];
  logic [NUM_LISTS-1:0]   list_next [NUM_READERS];
  logic [2*NUM_BANKS-1:0] bitmap_next [NUM_READERS];
  logic [NUM_BANKS-1:0]   pair_visible_next;

  logic [NUM_BANKS-1:0]   order_first;
  logic [NUM_READERS-1:0] wanted_readers;
  logic [NUM_READERS-1:0] preceding_readers [NUM_BANKS];
  logic [NUM_READERS-1:0] through_readers [NUM_BANKS];
  logic [NUM_READERS-1:0] ahead_readers [NUM_READERS];
  logic [NUM_READERS-1:0] limit_readers [NUM_READERS];
  logic [NUM_LISTS-1:0]   reader_list [NUM_READERS];
  logic [2*NUM_BANKS-1:0] bitmap_select [NUM_READERS];
  logic [NUM_BANKS-1:0]   pair_visible;
  logic [INDEX_BITS-1:0]  step_next [NUM_BANKS];

  logic [NUM_READERS-1:0] in_grant;
  logic [2*NUM_BANKS-1:0] bitmap_bits [NUM_READERS];
  logic [NUM_READERS-1:0] paused;
  logic [NUM_READERS-1:0] destined;
  logic [NUM_READERS-1:0] candidate;
  logic [NUM_BUSES:0]     cell_count [NUM_BANKS];
  logic [NUM_BUSES:0]     preceding_count [NUM_BANKS];
  logic [NUM_BUSES:0]     through_count [NUM_BANKS];
  logic [NUM_BUSES:0]     ahead_count [NUM_READERS];
  logic [NUM_BUSES:0]     limit_count [NUM_READERS];
  logic [NUM_BANKS-1:0]   bank_ok;
  logic [NUM_READERS-1:0] send;
  logic [NUM_READERS-1:0] bus_reader [NUM_BUSES];

  logic [NUM_BANKS-1:0]   bus_bank [NUM_BUSES];

  logic [NUM_BANKS-1:0]   copy_bank [NUM_BUSES];
  logic [NUM_READERS-1:0] copy_reader [NUM_BUSES];
  logic [NUM_BANKS-1:0]   copy_ok;
  logic [2:0]             copy_list [NUM_BANKS];
  logic [NUM_BUSES-1:0]   copy_valid;
  logic [2:0]             copy_output [NUM_BUSES];
  logic [2:0]             copy_priority [NUM_BUSES];
  logic [CELL_BITS-1:0]   copy_data [NUM_BUSES];

  logic                   rd_valid [NUM_BUSES];
  logic [2:0]             rd_output [NUM_BUSES];
  logic [2:0]             rd_priority [NUM_BUSES];
  logic [CELL_BITS-1:0]   rd_data [NUM_BUSES];

  // ---------------------------------------------------------------------------
  // Counting functions
  // ---------------------------------------------------------------------------
  // Bit k of a count is set when at least k + 1 input bits are set. Eight
  // bits are counted as two groups of four to keep the logic shallow.
  function automatic logic [3:0] quad_count(input logic [3:0] bits);
    logic [3:0] count;
    count[0] = |bits;
    count[1] = (bits[0] && bits[1]) || (bits[0] && bits[2]) || (bits[0] && bits[3]) || (bits[1] && bits[2]) || (bits[1] && bits[3]) || (bits[2] && bits[3]);
    count[2] = (bits[0] && bits[1] && bits[2]) || (bits[0] && bits[1] && bits[3]) || (bits[0] && bits[2] && bits[3]) || (bits[1] && bits[2] && bits[3]);
    count[3] = &bits;
    return count;
  endfunction

  function automatic logic [4:0] at_least(input logic [7:0] bits);
    logic [4:0] low;
    logic [4:0] high;
    logic [4:0] count;
    low = {quad_count(bits[3:0]), 1'b1};
    high = {quad_count(bits[7:4]), 1'b1};
    for (int k = 1; k <= 5; k++) begin
      count[k-1] = 1'b0;
      for (int i = 0; i <= k; i++) begin
        if (i <= 4 && k - i <= 4) begin
          count[k-1] = count[k-1] || (low[i] && high[k-i]);
        end
      end
    end
    return count;
  endfunction

  // ---------------------------------------------------------------------------
  // Bus order, set in the grant cycle
  // ---------------------------------------------------------------------------
  // The order starts at a bank that rotates every cycle, and readers follow
  // their bank's place in it and then their own index. Only banks that read
  // a cell take part, and the first of them may be served in part. All masks
  // are registered here so that the resolve cycle starts from the read data.
  // The start takes one extra step every fourth cycle. A list that missed a
  // bus retries four cycles later, and with a plain rotation it would meet
  // the same order at every retry.
  always_comb begin
    wanted_next = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      position[b] = 2'(b) - order_start;
      reading_readers[b] = (grant_valid[b] && !grant_desc_only[b]) ? grant_readers[b] : '0;
      wanted_next = wanted_next | reading_readers[b];
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      preceding_next[b] = '0;
      first_next[b] = grant_valid[b] && !grant_desc_only[b];
      for (int a = 0; a < NUM_BANKS; a++) begin
        if (position[a] < position[b]) begin
          preceding_next[b] = preceding_next[b] | reading_readers[a];
          first_next[b] = first_next[b] && !(grant_valid[a] && !grant_desc_only[a]);
        end
      end
      through_next[b] = preceding_next[b] | reading_readers[b];
    end
    for (int r = 0; r < NUM_READERS; r++) begin
      ahead_next[r] = '0;
      limit_next[r] = '0;
      list_next[r] = '0;
      bitmap_next[r] = '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (grant_readers[b][r]) begin
          ahead_next[r] = preceding_next[b] | (reading_readers[b] & ((NUM_READERS'(1) << r) - NUM_READERS'(1)));
          limit_next[r] = first_next[b] ? ahead_next[r] : through_next[b] & ~(NUM_READERS'(1) << r);
          list_next[r] = NUM_LISTS'(1) << grant_list[b];
          bitmap_next[r][2*b + int'(grant_row[b][0])] = 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pair mark, set in the read cycle
  // ---------------------------------------------------------------------------
  // A half-1 cell that is visible now has its descriptor in the array when
  // the bank reads at the end of this cycle, so one read serves both halves.
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      pair_visible_next[b] = grant_valid[b] && !grant_row[b][0]
                             && (visible_tail[grant_list[b]] != {2'(b), grant_row[b][7:1], 1'b1});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_start <= '0;
      order_phase <= '0;
      order_first <= '0;
      wanted_readers <= '0;
      pair_visible <= '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        preceding_readers[b] <= '0;
        through_readers[b] <= '0;
      end
      for (int r = 0; r < NUM_READERS; r++) begin
        ahead_readers[r] <= '0;
        limit_readers[r] <= '0;
        reader_list[r] <= '0;
        bitmap_select[r] <= '0;
      end
    end else begin
      order_start <= order_start + ((order_phase == 2'd3) ? 2'd2 : 2'd1);
      order_phase <= order_phase + 2'd1;
      order_first <= first_next;
      wanted_readers <= wanted_next;
      pair_visible <= pair_visible_next;
      for (int b = 0; b < NUM_BANKS; b++) begin
        preceding_readers[b] <= preceding_next[b];
        through_readers[b] <= through_next[b];
      end
      for (int r = 0; r < NUM_READERS; r++) begin
        ahead_readers[r] <= ahead_next[r];
        limit_readers[r] <= limit_next[r];
        reader_list[r] <= list_next[r];
        bitmap_select[r] <= bitmap_next[r];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Destined readers
  // ---------------------------------------------------------------------------
  // A reader takes part in at most one grant, so the allocation works on one
  // bit per reader, picked straight from the descriptor read words.
  always_comb begin
    in_grant = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      in_grant = in_grant | resolve_readers[b];
    end
    for (int r = 0; r < NUM_READERS; r++) begin
      paused[r] = pause_forced || |(pause_level[NUM_LISTS*r +: NUM_LISTS] & reader_list[r]);
      for (int b = 0; b < NUM_BANKS; b++) begin
        bitmap_bits[r][2*b] = resolve_word[b][DESC_BITMAP_LSB + r];
        bitmap_bits[r][2*b+1] = resolve_word[b][32 + DESC_BITMAP_LSB + r];
      end
      destined[r] = |(bitmap_select[r] & bitmap_bits[r]);
    end
    candidate = wanted_readers & ~paused & destined;
  end

  // ---------------------------------------------------------------------------
  // Bus allocation
  // ---------------------------------------------------------------------------
  // The copies of the banks in bus order take consecutive buses, so their
  // ranges never overlap and the data select needs no fit check. A bank that
  // does not fit only leaves its buses invalid. A reader gets a copy when
  // fewer than four other candidates limit it (those ahead of it in the first
  // bank, or all others up to its own bank).
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      cell_count[b] = at_least(candidate & resolve_readers[b]);
      preceding_count[b] = at_least(candidate & preceding_readers[b]);
      through_count[b] = at_least(candidate & through_readers[b]);
      bank_ok[b] = order_first[b] || !through_count[b][NUM_BUSES];
      for (int n = 0; n < NUM_BUSES; n++) begin
        bus_bank[n][b] = through_count[b][n] && !preceding_count[b][n];
      end
      resolve_sent[b] = bank_ok[b] ? cell_count[b][NUM_BUSES-1:0] : '0;
    end
    for (int r = 0; r < NUM_READERS; r++) begin
      ahead_count[r] = at_least(candidate & ahead_readers[r]);
      limit_count[r] = at_least(candidate & limit_readers[r]);
      send[r] = candidate[r] && !limit_count[r][NUM_BUSES-1];
      bus_reader[0][r] = send[r] && !ahead_count[r][0];
      for (int n = 1; n < NUM_BUSES; n++) begin
        bus_reader[n][r] = send[r] && ahead_count[r][n-1] && !ahead_count[r][n];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Reader steps
  // ---------------------------------------------------------------------------
  // A destined reader stays on its cell until it gets a copy. A paused one
  // also blocks its list against further descriptor-only reads.
  always_comb begin
    reader_step = in_grant & (~destined | send);
    reader_block = in_grant & destined & paused;
    for (int r = 0; r < NUM_READERS; r++) begin
      reader_next[r] = '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        reader_next[r] = reader_next[r] | ({INDEX_BITS{resolve_readers[b][r]}} & step_next[b]);
      end
    end
  end

  // Pair step
  // A grant steps past its half-1 cell as a whole, and only when none of its
  // readers needs that cell, paused or not, so the readers of a grant never
  // part and the half-1 copy count stays untouched.
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      resolve_pair_step[b] = pair_visible[b]
                             && !(|(resolve_readers[b] & resolve_word[b][32 + DESC_BITMAP_LSB +: NUM_READERS]));
      step_next[b] = resolve_pair_step[b] ? resolve_word[b][32 + DESC_NEXT_LSB +: INDEX_BITS] : resolve_next[b];
    end
  end

  // ---------------------------------------------------------------------------
  // Copy registers
  // ---------------------------------------------------------------------------
  // The allocation is registered at the end of the resolve cycle, and the
  // cell banks read at that edge, so the data cycle starts from flip-flops
  // on both sides of the bus multiplexers. The bus fields are decoded from
  // these registers in the data cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_ok <= '0;
      for (int n = 0; n < NUM_BUSES; n++) begin
        copy_bank[n] <= '0;
        copy_reader[n] <= '0;
      end
      for (int b = 0; b < NUM_BANKS; b++) begin
        copy_list[b] <= '0;
      end
    end else begin
      copy_ok <= bank_ok;
      for (int n = 0; n < NUM_BUSES; n++) begin
        copy_bank[n] <= bus_bank[n];
        copy_reader[n] <= bus_reader[n];
      end
      for (int b = 0; b < NUM_BANKS; b++) begin
        copy_list[b] <= resolve_list[b];
      end
    end
  end

  always_comb begin
    for (int n = 0; n < NUM_BUSES; n++) begin
      copy_valid[n] = |(copy_bank[n] & copy_ok);
      copy_output[n] = '0;
      for (int r = 0; r < NUM_READERS; r++) begin
        copy_output[n] = copy_output[n] | ({3{copy_reader[n][r]}} & 3'(r));
      end
      copy_priority[n] = '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        copy_priority[n] = copy_priority[n] | ({3{copy_bank[n][b]}} & copy_list[b]);
      end
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      copy_banks[b] = 1'b0;
      for (int n = 0; n < NUM_BUSES; n++) begin
        copy_banks[b] = copy_banks[b] | (copy_bank[n][b] & copy_ok[b]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bus data
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int n = 0; n < NUM_BUSES; n++) begin
      copy_data[n] = '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        copy_data[n] = copy_data[n] | ({CELL_BITS{copy_bank[n][b]}} & cell_rdata[b]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read bus registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int n = 0; n < NUM_BUSES; n++) begin
        rd_valid[n] <= 1'b0;
        rd_output[n] <= '0;
        rd_priority[n] <= '0;
      end
    end else begin
      for (int n = 0; n < NUM_BUSES; n++) begin
        rd_valid[n] <= copy_valid[n];
        rd_output[n] <= copy_output[n];
        rd_priority[n] <= copy_priority[n];
      end
    end
  end

  for (genvar n = 0; n < NUM_BUSES; n++) begin : bus

    logic                 data_clk;
    logic [CELL_BITS-1:0] data_register;

    mcb_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (copy_valid[n]),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_register <= copy_data[n];
    end

    assign rd_data[n] = data_register;

  end

  assign copies_sent = 3'(rd_valid[0]) + 3'(rd_valid[1]) + 3'(rd_valid[2]) + 3'(rd_valid[3]);

  assign rd0_valid = rd_valid[0];
  assign rd0_output = rd_output[0];
  assign rd0_priority = rd_priority[0];
  assign rd0_data = rd_data[0];
  assign rd1_valid = rd_valid[1];
  assign rd1_output = rd_output[1];
  assign rd1_priority = rd_priority[1];
  assign rd1_data = rd_data[1];
  assign rd2_valid = rd_valid[2];
  assign rd2_output = rd_output[2];
  assign rd2_priority = rd_priority[2];
  assign rd2_data = rd_data[2];
  assign rd3_valid = rd_valid[3];
  assign rd3_output = rd_output[3];
  assign rd3_priority = rd_priority[3];
  assign rd3_data = rd_data[3];

endmodule
