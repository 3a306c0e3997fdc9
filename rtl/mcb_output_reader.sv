// =============================================================================
// mcb_output_reader.sv : head pointers and read requests of one output
// =============================================================================

module mcb_output_reader
  import mcb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [INDEX_BITS-1:0] visible_tail [NUM_LISTS],
  input  logic [NUM_LISTS-1:0]  pause_level,
  input  logic                  pause_forced,
  input  logic [INDEX_BITS-1:0] release_pointer [NUM_LISTS],
  input  logic                  request_granted,
  input  logic                  resolve_step,
  input  logic                  resolve_block,
  input  logic [INDEX_BITS-1:0] step_next,
  output logic                  request_valid,
  output logic                  request_desc_only,
  output logic [2:0]            request_list,
  output logic [INDEX_BITS-1:0] request_cell,
  output logic [NUM_LISTS-1:0]  at_release,
  output logic [NUM_LISTS-1:0]  at_pair_release
);

  logic [INDEX_BITS-1:0] head [NUM_LISTS];
  logic [INDEX_BITS-1:0] current_head [NUM_LISTS];
  logic                  pause_forced_q;
  logic [NUM_LISTS-1:0]  paused;
  logic [NUM_LISTS-1:0]  requested_list;
  logic [NUM_LISTS-1:0]  arbitrated_list;
  logic [NUM_LISTS-1:0]  granted_list;
  logic [NUM_LISTS-1:0]  resolving_list;
  logic [NUM_LISTS-1:0]  stepping_list;
  logic                  step_taken;
  logic                  step_blocked;
  logic [INDEX_BITS-1:0] step_cell;
  logic [NUM_LISTS-1:0]  step_lands;
  logic [NUM_LISTS-1:0]  waiting;
  logic [NUM_LISTS-1:0]  blocked;
  logic [NUM_LISTS-1:0]  current_blocked;
  logic [NUM_LISTS-1:0]  in_flight;
  logic [NUM_LISTS-1:0]  ready;
  logic [NUM_LISTS-1:0]  eligible_read;
  logic [NUM_LISTS-1:0]  eligible_desc;
  logic                  read_found;
  logic [2:0]            read_list;
  logic                  desc_found;
  logic [2:0]            desc_list;
  logic                  choice_valid;
  logic [2:0]            choice_list;
  logic [NUM_LISTS-1:0]  choice_onehot;

  // ---------------------------------------------------------------------------
  // Current heads
  // ---------------------------------------------------------------------------
  // The step of a resolve is registered and lands in the head one cycle
  // later, so in that cycle the request and the release check take the
  // stepped cell from the step register.
  assign step_lands = stepping_list & {NUM_LISTS{step_taken}};

  // Both compares are formed ahead of the select, to keep the step register
  // off the compare path.
  always_comb begin
    for (int p = 0; p < NUM_LISTS; p++) begin
      current_head[p] = step_lands[p] ? step_cell : head[p];
      waiting[p] = step_lands[p] ? (step_cell != visible_tail[p]) : (head[p] != visible_tail[p]);
      at_release[p] = step_lands[p] ? (step_cell == release_pointer[p]) : (head[p] == release_pointer[p]);
      at_pair_release[p] = step_lands[p] ? (step_cell == {release_pointer[p][INDEX_BITS-1:1], 1'b1})
                                         : (head[p] == {release_pointer[p][INDEX_BITS-1:1], 1'b1});
    end
  end

  assign current_blocked = blocked | (stepping_list & {NUM_LISTS{step_blocked}});

  // ---------------------------------------------------------------------------
  // Eligibility
  // ---------------------------------------------------------------------------
  // The force is registered here so that its wire from the synchronizers
  // has a cycle of its own. The resolve takes it one cycle earlier, which is
  // safe because a reader that requests across the change only waits. The
  // register is kept, because synthesis would merge the eight readers'
  // copies into one.
  (* keep *)
  always_ff @(posedge clk) begin
    pause_forced_q <= pause_forced;
  end

  // A list is in flight from its request cycle until its resolve, and free
  // again one cycle after a request that was not granted.
  assign paused = pause_level | {NUM_LISTS{pause_forced_q}};
  assign granted_list = request_granted ? arbitrated_list : '0;
  assign in_flight = requested_list | granted_list | resolving_list;

  always_comb begin
    for (int p = 0; p < NUM_LISTS; p++) begin
      ready[p] = waiting[p] && !in_flight[p];
    end
  end

  assign eligible_read = ready & ~paused;
  assign eligible_desc = ready & paused & ~current_blocked;

  // ---------------------------------------------------------------------------
  // Request choice
  // ---------------------------------------------------------------------------
  // Priority 7 is served first, and a paused list is read for its descriptor
  // only when no unpaused list is ready.
  always_comb begin
    read_found = 1'b0;
    read_list = '0;
    desc_found = 1'b0;
    desc_list = '0;
    for (int p = 0; p < NUM_LISTS; p++) begin
      if (eligible_read[p]) begin
        read_found = 1'b1;
        read_list = 3'(p);
      end
      if (eligible_desc[p]) begin
        desc_found = 1'b1;
        desc_list = 3'(p);
      end
    end
  end

  assign choice_valid = read_found || desc_found;
  assign choice_list = read_found ? read_list : desc_list;

  always_comb begin
    choice_onehot = '0;
    choice_onehot[choice_list] = choice_valid;
  end

  // ---------------------------------------------------------------------------
  // Request register
  // ---------------------------------------------------------------------------
  // The request is registered so that the arbiter starts its cycle from
  // flip-flops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_desc_only <= 1'b0;
      request_list <= '0;
      request_cell <= '0;
      requested_list <= '0;
    end else begin
      request_valid <= choice_valid;
      request_desc_only <= !read_found;
      request_list <= choice_list;
      request_cell <= current_head[choice_list];
      requested_list <= choice_onehot;
    end
  end

  // ---------------------------------------------------------------------------
  // In-flight stages
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arbitrated_list <= '0;
      resolving_list <= '0;
      stepping_list <= '0;
    end else begin
      arbitrated_list <= requested_list;
      resolving_list <= granted_list;
      stepping_list <= resolving_list;
    end
  end

  // ---------------------------------------------------------------------------
  // Step register
  // ---------------------------------------------------------------------------
  // The step decision arrives late in the resolve cycle, so it loads only
  // these flip-flops, and the list select spreads it in the next cycle.
  always_ff @(posedge clk) begin
    step_taken <= resolve_step;
    step_blocked <= resolve_block;
    step_cell <= step_next;
  end

  // ---------------------------------------------------------------------------
  // Heads and blocked flags
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < NUM_LISTS; p++) begin
        head[p] <= pair_first_cell(initial_open_pair(p));
      end
    end else begin
      for (int p = 0; p < NUM_LISTS; p++) begin
        if (step_lands[p]) begin
          head[p] <= step_cell;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocked <= '0;
    end else begin
      blocked <= paused & current_blocked;
    end
  end

endmodule
