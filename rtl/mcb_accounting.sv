// =============================================================================
// mcb_accounting.sv : per-owner headroom accounting and XOFF state
// =============================================================================

module mcb_accounting
  import mcb_pkg::*;
#(
  parameter int NUM_CLASSES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // ---------------------------------------------------------------------------
  // Thresholds
  // ---------------------------------------------------------------------------
  input  logic [COUNT_BITS-1:0]  xoff_threshold  [NUM_CLASSES],
  input  logic [COUNT_BITS-1:0]  xon_threshold   [NUM_CLASSES],
  input  logic [COUNT_BITS-1:0]  occupancy_limit [NUM_CLASSES],
  input  logic [COUNT_BITS-1:0]  held_limit      [NUM_CLASSES],

  // ---------------------------------------------------------------------------
  // Admission
  // ---------------------------------------------------------------------------
  input  logic [NUM_OWNERS-1:0]  head_owner_onehot,
  input  logic [2:0]             head_class,
  output logic                   admit_allow,
  input  logic                   charge,

  // ---------------------------------------------------------------------------
  // Credits and releases
  // ---------------------------------------------------------------------------
  input  logic                   credit_valid  [NUM_BANKS],
  input  logic [5:0]             credit_owner  [NUM_BANKS],
  input  logic [2:0]             credit_class  [NUM_BANKS],
  input  logic                   release_valid [NUM_BANKS],
  input  logic [2:0]             release_class [NUM_BANKS],
  input  logic                   release_pair [NUM_BANKS],
  input  logic [2:0]             release_pair_class [NUM_BANKS],

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------
  output logic [NUM_CLASSES-1:0] xoff [NUM_OWNERS],
  output logic [NUM_OWNERS-1:0]  xoff_change,
  output logic [COUNT_BITS-1:0]  held [NUM_CLASSES],
  input  logic [5:0]             occupancy_owner,
  input  logic [2:0]             occupancy_class,
  input  logic                   occupancy_load,
  output logic [COUNT_BITS-1:0]  occupancy_value
);

  localparam int GROUP_SIZE = 8;
  localparam int GROUPS     = NUM_OWNERS / GROUP_SIZE;

  logic [COUNT_BITS-1:0]  occupancy [NUM_OWNERS][NUM_CLASSES];
  logic [NUM_CLASSES-1:0] at_limit  [NUM_OWNERS];
  logic [NUM_CLASSES-1:0] xoff_next [NUM_OWNERS];

  logic [GROUPS-1:0]      credit_group_onehot_q [NUM_BANKS][NUM_CLASSES];
  logic [GROUP_SIZE-1:0]  credit_member_onehot_q [NUM_BANKS];
  logic [GROUPS-1:0]      charge_group_onehot_q [NUM_CLASSES];
  logic [GROUP_SIZE-1:0]  charge_member_onehot_q;
  logic [NUM_CLASSES-1:0] charge_class_onehot_q;
  logic [GROUPS-1:0]      head_group_onehot;
  logic [GROUP_SIZE-1:0]  head_member_onehot;

  logic [NUM_CLASSES-1:0] head_class_onehot;
  logic [NUM_CLASSES-1:0] owner_at_limit;

  logic [COUNT_BITS-1:0]  xoff_copy [NUM_CLASSES];
  logic [COUNT_BITS-1:0]  xon_copy  [NUM_CLASSES];
  logic [COUNT_BITS-1:0]  limit_less_two [NUM_CLASSES];
  logic [NUM_CLASSES-1:0] limit_is_zero;
  logic [NUM_CLASSES-1:0] limit_is_one;
  logic [NUM_CLASSES-1:0] held_full;

  // ---------------------------------------------------------------------------
  // Credit registers
  // ---------------------------------------------------------------------------
  // Credits are registered once more in decoded form, which takes the owner
  // decode off the counter inputs. Occupancy then errs high for that cycle,
  // never low. The owner is split into a group of eight, decoded with the
  // class and the valid, and a member within the group, so that no register
  // drives more than sixteen counters. An invalid credit decodes to no group.
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
        if (!rst_n) begin
          credit_group_onehot_q[bank][class_index] <= '0;
        end else if (credit_valid[bank] && credit_class[bank] == 3'(class_index)) begin
          credit_group_onehot_q[bank][class_index] <= GROUPS'(1) << credit_owner[bank][5:3];
        end else begin
          credit_group_onehot_q[bank][class_index] <= '0;
        end
      end
      credit_member_onehot_q[bank] <= GROUP_SIZE'(1) << credit_owner[bank][2:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Charge register
  // ---------------------------------------------------------------------------
  // The counters take each charge one cycle late from here, which keeps the
  // admission decision off the counter inputs. The owner is split as for the
  // credits, and the group carries the valid.
  assign head_class_onehot = NUM_CLASSES'(1) << head_class;

  always_comb begin
    head_group_onehot  = '0;
    head_member_onehot = '0;
    for (int owner = 0; owner < NUM_OWNERS; owner++) begin
      head_group_onehot[owner / GROUP_SIZE]  = head_group_onehot[owner / GROUP_SIZE] | head_owner_onehot[owner];
      head_member_onehot[owner % GROUP_SIZE] = head_member_onehot[owner % GROUP_SIZE] | head_owner_onehot[owner];
    end
  end

  always_ff @(posedge clk) begin
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      if (!rst_n) begin
        charge_group_onehot_q[class_index] <= '0;
      end else begin
        charge_group_onehot_q[class_index] <= (charge && head_class_onehot[class_index]) ? head_group_onehot : '0;
      end
    end
    if (!rst_n) begin
      charge_class_onehot_q <= '0;
    end else begin
      charge_class_onehot_q <= charge ? head_class_onehot : '0;
    end
    charge_member_onehot_q <= head_member_onehot;
  end

  // ---------------------------------------------------------------------------
  // Class limits
  // ---------------------------------------------------------------------------
  // Each counter compares its occupancy with the limit less two, through one
  // subtractor, and reads the limit, the limit less one and the limit less
  // two from the difference. The limit less two is registered, which keeps
  // the borrow chain off the counters, and stops at 0; a limit of 0 or 1 is
  // registered as a flag. A new limit acts one cycle later.
  always_ff @(posedge clk) begin
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      limit_is_zero[class_index] <= occupancy_limit[class_index] == '0;
      limit_is_one[class_index]  <= occupancy_limit[class_index] == COUNT_BITS'(1);
      if (occupancy_limit[class_index] <= COUNT_BITS'(1)) begin
        limit_less_two[class_index] <= '0;
      end else begin
        limit_less_two[class_index] <= occupancy_limit[class_index] - COUNT_BITS'(2);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // XOFF and XON thresholds
  // ---------------------------------------------------------------------------
  // The compares of every counter start from these copies, because the
  // configuration registers are placed far from the counters and their wire
  // did not fit in the compare cycle. A new threshold acts one cycle later.
  always_ff @(posedge clk) begin
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      xoff_copy[class_index] <= xoff_threshold[class_index];
      xon_copy[class_index]  <= xon_threshold[class_index];
    end
  end

  // ---------------------------------------------------------------------------
  // Admission check
  // ---------------------------------------------------------------------------
  always_comb begin
    owner_at_limit = '0;
    for (int owner = 0; owner < NUM_OWNERS; owner++) begin
      owner_at_limit = owner_at_limit | ({NUM_CLASSES{head_owner_onehot[owner]}} & at_limit[owner]);
    end
  end

  assign admit_allow = ~owner_at_limit[head_class[$clog2(NUM_CLASSES)-1:0]];

  // ---------------------------------------------------------------------------
  // Occupancy counters
  // ---------------------------------------------------------------------------
  for (genvar owner = 0; owner < NUM_OWNERS; owner++) begin : owner_slice
    for (genvar class_index = 0; class_index < NUM_CLASSES; class_index++) begin : class_slice
      logic [NUM_BANKS-1:0]  credit_hit;
      logic [2:0]            credit_count;
      logic                  pending_hit;
      logic [3:0]            step;
      logic [COUNT_BITS-1:0] updated;
      logic                  charged_now;
      logic [COUNT_BITS:0]   margin;
      logic                  margin_at_least_0;
      logic                  margin_at_least_1;
      logic                  margin_at_least_2;
      logic                  at_or_above_limit;
      logic                  at_or_above_limit_less_one;
      logic                  at_or_above_limit_less_two;
      logic                  reaches_limit;
      logic                  reaches_limit_less_one;
      logic                  above_xoff;
      logic                  above_xon;

      for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : credit_match
        assign credit_hit[bank] = credit_group_onehot_q[bank][class_index][owner / GROUP_SIZE] & credit_member_onehot_q[bank][owner % GROUP_SIZE];
      end

      assign pending_hit  = charge_group_onehot_q[class_index][owner / GROUP_SIZE] & charge_member_onehot_q[owner % GROUP_SIZE];
      assign credit_count = 3'(credit_hit[0]) + 3'(credit_hit[1]) + 3'(credit_hit[2]) + 3'(credit_hit[3]);
      assign step         = 4'(pending_hit) - 4'(credit_count);
      assign updated      = occupancy[owner][class_index] + {{(COUNT_BITS-4){step[3]}}, step};
      assign charged_now  = charge & head_owner_onehot[owner] & head_class_onehot[class_index];

      // The limit flag compares the registered occupancy with the pending
      // charge counted in and the credits of this edge left out, so that the
      // credit registers drive only the adder. The pending charge selects
      // between the compares with the limit and with the limit less one, and
      // a charge made now between those with the limit less one and less two.
      // The flag thereby errs high for one cycle after a credit, never low.
      // The margin is the occupancy less the limit less two, with a borrow
      // bit. A limit of 1 has 0 as its limit less two, so that the margin is
      // the occupancy and the limit is met from a margin of 1.
      assign margin                     = {1'b0, occupancy[owner][class_index]} - {1'b0, limit_less_two[class_index]};
      assign margin_at_least_0          = ~margin[COUNT_BITS];
      assign margin_at_least_1          = margin_at_least_0 & (|margin[COUNT_BITS-1:0]);
      assign margin_at_least_2          = margin_at_least_0 & (|margin[COUNT_BITS-1:1]);
      assign at_or_above_limit          = limit_is_zero[class_index]
                                        | (limit_is_one[class_index] ? margin_at_least_1 : margin_at_least_2);
      assign at_or_above_limit_less_one = limit_is_zero[class_index] | limit_is_one[class_index] | margin_at_least_1;
      assign at_or_above_limit_less_two = margin_at_least_0;
      assign reaches_limit              = pending_hit ? at_or_above_limit_less_one : at_or_above_limit;
      assign reaches_limit_less_one     = pending_hit ? at_or_above_limit_less_two : at_or_above_limit_less_one;

      // The counter takes a charge one edge late, so the limit flag of the
      // counter charged now is set one cell early, and the next cell sees that
      // charge.
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          occupancy[owner][class_index] <= '0;
          at_limit[owner][class_index]  <= 1'b0;
        end else begin
          occupancy[owner][class_index] <= updated;
          at_limit[owner][class_index]  <= reaches_limit | (charged_now & reaches_limit_less_one);
        end
      end

      // XOFF hysteresis
      assign above_xoff = occupancy[owner][class_index] >= xoff_copy[class_index];
      assign above_xon  = occupancy[owner][class_index] > xon_copy[class_index];
      always_comb begin
        if (above_xoff | held_full[class_index]) begin
          xoff_next[owner][class_index] = 1'b1;
        end else if (!above_xon) begin
          xoff_next[owner][class_index] = 1'b0;
        end else begin
          xoff_next[owner][class_index] = xoff[owner][class_index];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        xoff[owner]        <= '0;
        xoff_change[owner] <= 1'b0;
      end else begin
        xoff[owner]        <= xoff_next[owner];
        xoff_change[owner] <= |(xoff_next[owner] ^ xoff[owner]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Held cells per class
  // ---------------------------------------------------------------------------
  for (genvar class_index = 0; class_index < NUM_CLASSES; class_index++) begin : held_slice
    logic [2*NUM_BANKS-1:0] release_hit;
    logic [3:0]             release_count;

    for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : release_match
      assign release_hit[2*bank]   = release_valid[bank] & (release_class[bank] == 3'(class_index));
      assign release_hit[2*bank+1] = release_pair[bank] & (release_pair_class[bank] == 3'(class_index));
    end

    always_comb begin
      release_count = '0;
      for (int hit = 0; hit < 2 * NUM_BANKS; hit++) begin
        release_count = release_count + 4'(release_hit[hit]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held[class_index]      <= '0;
        held_full[class_index] <= 1'b0;
      end else begin
        held[class_index]      <= held[class_index] + COUNT_BITS'(charge_class_onehot_q[class_index]) - COUNT_BITS'(release_count);
        held_full[class_index] <= held[class_index] >= held_limit[class_index];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Occupancy readback
  // ---------------------------------------------------------------------------
  // The selected counter is registered beside the counters, and the register
  // port takes it one cycle after the access. The owner and class come from
  // the clk_reg address, so the register loads only in the access cycle.
  always_ff @(posedge clk) begin
    if (occupancy_load) begin
      occupancy_value <= '0;
      for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
        if (occupancy_class == 3'(class_index)) begin
          occupancy_value <= occupancy[occupancy_owner][class_index];
        end
      end
    end
  end

endmodule
