// =============================================================================
// mcb_cell_writer.sv : admission, pair allocation and list tails
// =============================================================================

module mcb_cell_writer
  import mcb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // ---------------------------------------------------------------------------
  // Write port head
  // ---------------------------------------------------------------------------
  input  logic                    head_valid,
  input  logic [7:0]              head_bitmap,
  input  logic [2:0]              head_priority,
  input  logic [NUM_LISTS-1:0]    head_priority_onehot,
  input  logic [5:0]              head_owner,
  input  logic [2:0]              head_class,
  output logic                    head_consume,

  // ---------------------------------------------------------------------------
  // Accounting
  // ---------------------------------------------------------------------------
  input  logic                    admit_allow,
  output logic                    charge,

  // ---------------------------------------------------------------------------
  // Cell store staging
  // ---------------------------------------------------------------------------
  input  logic                    stage_ready,
  output logic                    admit_valid,
  output logic [1:0]              admit_bank,
  output logic [7:0]              admit_row,
  output logic [31:0]             admit_desc,
  output logic [VIS_TAG_BITS-1:0] admit_tag,

  // ---------------------------------------------------------------------------
  // Visibility
  // ---------------------------------------------------------------------------
  input  logic                    desc_done_valid [NUM_BANKS],
  input  logic [VIS_TAG_BITS-1:0] desc_done_tag   [NUM_BANKS],
  output logic [INDEX_BITS-1:0]   visible_tail    [NUM_LISTS],

  // ---------------------------------------------------------------------------
  // Releases
  // ---------------------------------------------------------------------------
  input  logic                    release_valid [NUM_BANKS],
  input  logic [INDEX_BITS-1:0]   release_cell  [NUM_BANKS],
  input  logic                    release_pair  [NUM_BANKS],

  // ---------------------------------------------------------------------------
  // Status and statistics
  // ---------------------------------------------------------------------------
  output logic [9:0]              free_pairs,
  output logic                    event_cell,
  output logic                    event_empty
);

  localparam int WORDS       = NUM_PAIRS / NUM_BANKS;
  localparam int WORD_BITS   = PAIR_BITS - 2;
  localparam int FIFO_DEPTH  = 1 << VIS_TAG_BITS;
  localparam int RESET_PAIRS = 2 * NUM_LISTS;

  function automatic logic [NUM_PAIRS-1:0] reset_free_map();
    reset_free_map = '1;
    for (int list = 0; list < NUM_LISTS; list++) begin
      reset_free_map[initial_open_pair(list)]     = 1'b0;
      reset_free_map[initial_reserved_pair(list)] = 1'b0;
    end
  endfunction

  localparam logic [NUM_PAIRS-1:0] RESET_FREE_MAP = reset_free_map();

  logic [PAIR_BITS-1:0] open_pair      [NUM_LISTS];
  logic [NUM_LISTS-1:0] tail_half;
  logic [PAIR_BITS-1:0] reserved_pair  [NUM_LISTS];
  logic [NUM_LISTS-1:0] reserved_valid;

  logic                  head_empty;
  logic [PAIR_BITS-1:0]  head_pair;
  logic                  head_half;
  logic [1:0]            head_bank;
  logic                  head_pair_ready;
  logic [INDEX_BITS-1:0] head_next;
  logic [3:0]            head_copies;
  logic                  take;

  logic [NUM_PAIRS-1:0] free_map;
  logic [WORD_BITS-1:0] candidate_word  [NUM_BANKS];
  logic [NUM_BANKS-1:0] candidate_valid;
  logic [NUM_BANKS-1:0] reserved_last;
  logic [NUM_BANKS-1:0] bank_usable;
  logic [1:0]           rotation;
  logic                 reserve_needed;
  logic [2:0]           reserve_list;
  logic                 reserve;
  logic [1:0]           reserve_bank;
  logic [PAIR_BITS-1:0] reserve_pair;
  logic [NUM_BANKS-1:0] return_valid;
  logic [2:0]           return_count;

  logic [2:0]              fifo_list      [FIFO_DEPTH];
  logic [INDEX_BITS-1:0]   fifo_next      [FIFO_DEPTH];
  logic [FIFO_DEPTH-1:0]   fifo_written;
  logic [FIFO_DEPTH-1:0]   fifo_done;
  logic [FIFO_DEPTH-1:0]   fifo_first;
  logic [FIFO_DEPTH-1:0]   fifo_second;
  logic [VIS_TAG_BITS-1:0] fifo_write;
  logic [VIS_TAG_BITS-1:0] fifo_read;
  logic [VIS_TAG_BITS-1:0] fifo_read_second;
  logic [VIS_TAG_BITS:0]   fifo_count;
  logic [VIS_TAG_BITS:0]   fifo_count_less_one;
  logic [VIS_TAG_BITS:0]   fifo_count_less_two;
  logic [VIS_TAG_BITS:0]   fifo_count_plus_one;
  logic [VIS_TAG_BITS:0]   count_kept;
  logic [VIS_TAG_BITS:0]   count_taken;
  logic                    fifo_full;
  logic                    fifo_nonempty;
  logic                    fifo_many;
  logic                    nonempty_kept;
  logic                    first_written;
  logic                    second_written;
  logic                    first_done;
  logic                    second_done;
  logic [2:0]              first_list;
  logic [INDEX_BITS-1:0]   first_next;
  logic [2:0]              second_list;
  logic [INDEX_BITS-1:0]   second_next;
  logic                    pop_first;
  logic                    pop_second;

  // ---------------------------------------------------------------------------
  // Admission
  // ---------------------------------------------------------------------------
  assign head_empty      = head_bitmap == '0;
  assign head_pair       = open_pair[head_priority];
  assign head_half       = tail_half[head_priority];
  assign head_bank       = head_pair[PAIR_BITS-1 -: 2];
  assign head_pair_ready = |(head_priority_onehot & (~tail_half | reserved_valid));

  always_comb begin
    head_copies = '0;
    for (int output_index = 0; output_index < 8; output_index++) begin
      head_copies = head_copies + 4'(head_bitmap[output_index]);
    end
  end

  always_comb begin
    if (head_half) begin
      head_next = pair_first_cell(reserved_pair[head_priority]);
    end else begin
      head_next = {head_pair, 1'b1};
    end
  end

  assign take = head_valid & ~head_empty & admit_allow & head_pair_ready & stage_ready & ~fifo_full;

  assign head_consume = head_valid & (head_empty | take);
  assign charge       = take;

  assign admit_valid = take;
  assign admit_bank  = head_bank;
  assign admit_row   = {head_pair[WORD_BITS-1:0], head_half};
  assign admit_desc  = {1'b0, head_class, head_owner, head_copies, head_bitmap, head_next};
  assign admit_tag   = fifo_write;

  // ---------------------------------------------------------------------------
  // Reservation request
  // ---------------------------------------------------------------------------
  // The lowest-numbered list without a reserved pair is served first.
  assign reserve_needed = ~&reserved_valid;

  always_comb begin
    reserve_list = '0;
    for (int list = NUM_LISTS - 1; list >= 0; list--) begin
      if (!reserved_valid[list]) begin
        reserve_list = 3'(list);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bank choice in rotation
  // ---------------------------------------------------------------------------
  // A candidate is one cycle old, so the bank that gave the last pair is
  // skipped for a cycle to avoid giving the same pair twice.
  assign bank_usable = candidate_valid & ~reserved_last;

  always_comb begin
    reserve_bank = rotation;
    for (int step = 3; step >= 0; step--) begin
      if (bank_usable[2'(rotation + 2'(step))]) begin
        reserve_bank = 2'(rotation + 2'(step));
      end
    end
  end

  assign reserve      = reserve_needed & (|bank_usable);
  assign reserve_pair = {reserve_bank, candidate_word[reserve_bank]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotation      <= '0;
      reserved_last <= '0;
    end else begin
      rotation      <= rotation + 2'(reserve);
      reserved_last <= NUM_BANKS'(reserve) << reserve_bank;
    end
  end

  // ---------------------------------------------------------------------------
  // List state update
  // ---------------------------------------------------------------------------
  for (genvar list = 0; list < NUM_LISTS; list++) begin : list_state
    logic take_here;
    logic reserve_here;

    assign take_here    = take & head_priority_onehot[list];
    assign reserve_here = reserve & (reserve_list == 3'(list));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        open_pair[list]      <= initial_open_pair(list);
        tail_half[list]      <= 1'b0;
        reserved_pair[list]  <= initial_reserved_pair(list);
        reserved_valid[list] <= 1'b1;
      end else begin
        if (take_here) begin
          tail_half[list] <= ~tail_half[list];
        end
        if (take_here && tail_half[list]) begin
          open_pair[list]      <= reserved_pair[list];
          reserved_valid[list] <= 1'b0;
        end
        if (reserve_here) begin
          reserved_pair[list]  <= reserve_pair;
          reserved_valid[list] <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Returned pairs
  // ---------------------------------------------------------------------------
  // A pair is returned when its second cell is released. Each bank decodes
  // only its own return, because release b always carries a cell of bank b.
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : pair_return
    assign return_valid[bank] = release_valid[bank] & (release_cell[bank][0] | release_pair[bank])
                                & (release_cell[bank][INDEX_BITS-1 -: 2] == 2'(bank));
  end

  assign return_count = 3'(return_valid[0]) + 3'(return_valid[1]) + 3'(return_valid[2]) + 3'(return_valid[3]);

  // ---------------------------------------------------------------------------
  // Free map and candidates
  // ---------------------------------------------------------------------------
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : free_bank
    logic [WORDS-1:0]     bank_map;
    logic [WORD_BITS-1:0] first_free;

    for (genvar word = 0; word < WORDS; word++) begin : free_bit
      localparam int PAIR = bank * WORDS + word;

      logic taken;
      logic returned;

      assign taken    = reserve & (reserve_bank == 2'(bank)) & (candidate_word[bank] == WORD_BITS'(word));
      assign returned = return_valid[bank] & (release_cell[bank][WORD_BITS:1] == WORD_BITS'(word));

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          free_map[PAIR] <= RESET_FREE_MAP[PAIR];
        end else begin
          free_map[PAIR] <= (free_map[PAIR] & ~taken) | returned;
        end
      end
    end

    assign bank_map = free_map[bank * WORDS +: WORDS];

    always_comb begin
      first_free = '0;
      for (int word = WORDS - 1; word >= 0; word--) begin
        if (bank_map[word]) begin
          first_free = WORD_BITS'(word);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        candidate_valid[bank] <= 1'b0;
      end else begin
        candidate_valid[bank] <= |bank_map;
      end
      candidate_word[bank] <= first_free;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_pairs <= 10'(NUM_PAIRS - RESET_PAIRS);
    end else begin
      free_pairs <= free_pairs - 10'(reserve) + 10'(return_count);
    end
  end

  // ---------------------------------------------------------------------------
  // Visibility FIFO
  // ---------------------------------------------------------------------------
  // A cell becomes visible in arrival order once its descriptor write lands.
  // The descriptor-done tags are also matched directly against the two read
  // positions, which saves a cycle of latency over waiting for the written
  // flag. The read position is kept both one-hot, to select the entries, and
  // binary, to match the tags.
  always_comb begin
    fifo_done   = '0;
    first_done  = 1'b0;
    second_done = 1'b0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (desc_done_valid[bank]) begin
        fifo_done[desc_done_tag[bank]] = 1'b1;
      end
      first_done  = first_done | (desc_done_valid[bank] & (desc_done_tag[bank] == fifo_read));
      second_done = second_done | (desc_done_valid[bank] & (desc_done_tag[bank] == fifo_read_second));
    end
  end

  assign fifo_second = {fifo_first[FIFO_DEPTH-2:0], fifo_first[FIFO_DEPTH-1]};

  always_comb begin
    first_list     = '0;
    first_next     = '0;
    second_list    = '0;
    second_next    = '0;
    first_written  = 1'b0;
    second_written = 1'b0;
    for (int entry = 0; entry < FIFO_DEPTH; entry++) begin
      first_list     = first_list | ({3{fifo_first[entry]}} & fifo_list[entry]);
      first_next     = first_next | ({INDEX_BITS{fifo_first[entry]}} & fifo_next[entry]);
      second_list    = second_list | ({3{fifo_second[entry]}} & fifo_list[entry]);
      second_next    = second_next | ({INDEX_BITS{fifo_second[entry]}} & fifo_next[entry]);
      first_written  = first_written | (fifo_first[entry] & fifo_written[entry]);
      second_written = second_written | (fifo_second[entry] & fifo_written[entry]);
    end
  end

  assign pop_first  = fifo_nonempty & (first_written | first_done);
  assign pop_second = fifo_many & (first_written | first_done) & (second_written | second_done);

  // Fill level
  // Every outcome is formed from the count register, so that the pops and
  // the take only select among them.
  assign fifo_full           = fifo_count[VIS_TAG_BITS];
  assign fifo_many           = fifo_count[VIS_TAG_BITS:1] != '0;
  assign fifo_count_plus_one = fifo_count + 1'b1;
  assign fifo_count_less_one = fifo_count - 1'b1;
  assign fifo_count_less_two = fifo_count - (VIS_TAG_BITS+1)'(2);

  always_comb begin
    if (pop_second) begin
      count_kept    = fifo_count_less_two;
      count_taken   = fifo_count_less_one;
      nonempty_kept = fifo_count > 2;
    end else if (pop_first) begin
      count_kept    = fifo_count_less_one;
      count_taken   = fifo_count;
      nonempty_kept = fifo_many;
    end else begin
      count_kept    = fifo_count;
      count_taken   = fifo_count_plus_one;
      nonempty_kept = fifo_nonempty;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write       <= '0;
      fifo_read        <= '0;
      fifo_read_second <= VIS_TAG_BITS'(1);
      fifo_first       <= FIFO_DEPTH'(1);
      fifo_count       <= '0;
      fifo_nonempty    <= 1'b0;
      fifo_written     <= '0;
    end else begin
      fifo_written <= (fifo_written | fifo_done) & ~(FIFO_DEPTH'(take) << fifo_write);
      if (pop_second) begin
        fifo_first       <= {fifo_first[FIFO_DEPTH-3:0], fifo_first[FIFO_DEPTH-1:FIFO_DEPTH-2]};
        fifo_read        <= fifo_read + VIS_TAG_BITS'(2);
        fifo_read_second <= fifo_read_second + VIS_TAG_BITS'(2);
      end else if (pop_first) begin
        fifo_first       <= fifo_second;
        fifo_read        <= fifo_read_second;
        fifo_read_second <= fifo_read_second + 1'b1;
      end
      if (take) begin
        fifo_write    <= fifo_write + 1'b1;
        fifo_count    <= count_taken;
        fifo_nonempty <= 1'b1;
      end else begin
        fifo_count    <= count_kept;
        fifo_nonempty <= nonempty_kept;
      end
    end
  end

  // The entry at the write position is free unless the FIFO is full, so it
  // is loaded in every cycle, which keeps the admission decision off its
  // enables. A cell that is not taken is overwritten by the next one.
  always_ff @(posedge clk) begin
    if (!fifo_full) begin
      fifo_list[fifo_write] <= head_priority;
      fifo_next[fifo_write] <= head_next;
    end
  end

  for (genvar list = 0; list < NUM_LISTS; list++) begin : visible
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        visible_tail[list] <= pair_first_cell(initial_open_pair(list));
      end else if (pop_second && second_list == 3'(list)) begin
        visible_tail[list] <= second_next;
      end else if (pop_first && first_list == 3'(list)) begin
        visible_tail[list] <= first_next;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Statistics events
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_cell  <= 1'b0;
      event_empty <= 1'b0;
    end else begin
      event_cell  <= take;
      event_empty <= head_valid & head_empty;
    end
  end

endmodule
