// =============================================================================
// mcb_list_retire.sv : in-order release of cells and owner credit
// =============================================================================

module mcb_list_retire
  import mcb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  resolve_valid [NUM_BANKS],
  input  logic                  resolve_desc_only [NUM_BANKS],
  input  logic [7:0]            resolve_row [NUM_BANKS],
  input  logic [2:0]            resolve_list [NUM_BANKS],
  input  logic [31:0]           resolve_desc [NUM_BANKS],
  input  logic [INDEX_BITS-1:0] resolve_next [NUM_BANKS],
  input  logic [63:0]           resolve_word [NUM_BANKS],
  input  logic [NUM_BANKS-1:0]  resolve_pair_step,
  input  logic [3:0]            written_count [NUM_BANKS],
  input  logic [NUM_BANKS-1:0]  copy_banks,
  input  logic [NUM_LISTS-1:0]  at_release [NUM_READERS],
  input  logic [NUM_LISTS-1:0]  at_pair_release [NUM_READERS],
  output logic [INDEX_BITS-1:0] release_pointer [NUM_LISTS],
  output logic                  release_valid [NUM_BANKS],
  output logic [INDEX_BITS-1:0] release_cell [NUM_BANKS],
  output logic [2:0]            release_class [NUM_BANKS],
  output logic                  release_pair [NUM_BANKS],
  output logic [2:0]            release_pair_class [NUM_BANKS],
  output logic                  credit_valid [NUM_BANKS],
  output logic [5:0]            credit_owner [NUM_BANKS],
  output logic [2:0]            credit_class [NUM_BANKS]
);

  logic                   check_valid [NUM_BANKS];
  logic [7:0]             check_row [NUM_BANKS];
  logic [2:0]             check_list [NUM_BANKS];
  logic [INDEX_BITS-1:0]  check_next [NUM_BANKS];
  logic [2:0]             check_class [NUM_BANKS];
  logic [INDEX_BITS-1:0]  check_cell [NUM_BANKS];
  logic                   check_pair [NUM_BANKS];
  logic [INDEX_BITS-1:0]  check_pair_next [NUM_BANKS];
  logic [2:0]             check_pair_class [NUM_BANKS];
  logic [NUM_READERS-1:0] waiting [NUM_BANKS];
  logic [NUM_READERS-1:0] pair_waiting [NUM_BANKS];
  logic                   release_now [NUM_BANKS];
  logic                   pair_now [NUM_BANKS];
  logic [INDEX_BITS-1:0]  release_next [NUM_BANKS];
  logic [NUM_LISTS-1:0]   list_release;
  logic [INDEX_BITS-1:0]  list_next [NUM_LISTS];
  logic                   sent_valid [NUM_BANKS];
  logic [5:0]             sent_owner [NUM_BANKS];

  // ---------------------------------------------------------------------------
  // Release check, one cycle after the resolve
  // ---------------------------------------------------------------------------
  // The check runs on the readers' current heads, which already hold the
  // steps of the resolve cycle, so it stays off the resolve path.
  // Heads never stand behind the release pointer, and the last head to leave
  // a cell lands on its successor, so no release is missed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        check_valid[b] <= 1'b0;
      end
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        check_valid[b] <= resolve_valid[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      check_row[b] <= resolve_row[b];
      check_list[b] <= resolve_list[b];
      check_next[b] <= resolve_next[b];
      check_class[b] <= resolve_desc[b][DESC_CLASS_LSB +: 3];
      check_pair[b] <= resolve_pair_step[b];
      check_pair_next[b] <= resolve_word[b][32 + DESC_NEXT_LSB +: INDEX_BITS];
      check_pair_class[b] <= resolve_word[b][32 + DESC_CLASS_LSB +: 3];
    end
  end

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      check_cell[b] = {2'(b), check_row[b]};
      for (int r = 0; r < NUM_READERS; r++) begin
        waiting[b][r] = at_release[r][check_list[b]];
        pair_waiting[b][r] = at_pair_release[r][check_list[b]];
      end
      release_now[b] = check_valid[b] && (check_cell[b] == release_pointer[check_list[b]]) && !(|waiting[b]);
      pair_now[b] = release_now[b] && check_pair[b] && !(|pair_waiting[b]);
      release_next[b] = pair_now[b] ? check_pair_next[b] : check_next[b];
    end
  end

  // ---------------------------------------------------------------------------
  // Release pointers
  // ---------------------------------------------------------------------------
  // Only the cell at the pointer can be released, so each list sees at most
  // one release per cycle, of one cell or of both halves of its pair. The
  // half-1 cell of a pair step is never granted again, so it leaves with its
  // half-0 cell unless a head still stands on it.
  always_comb begin
    for (int p = 0; p < NUM_LISTS; p++) begin
      list_release[p] = 1'b0;
      list_next[p] = '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (release_now[b] && (check_list[b] == 3'(p))) begin
          list_release[p] = 1'b1;
          list_next[p] = list_next[p] | release_next[b];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < NUM_LISTS; p++) begin
        release_pointer[p] <= pair_first_cell(initial_open_pair(p));
      end
    end else begin
      for (int p = 0; p < NUM_LISTS; p++) begin
        if (list_release[p]) begin
          release_pointer[p] <= list_next[p];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Release registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        release_valid[b] <= 1'b0;
        release_pair[b] <= 1'b0;
      end
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        release_valid[b] <= release_now[b];
        release_pair[b] <= pair_now[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      release_cell[b] <= check_cell[b];
      release_class[b] <= check_class[b];
      release_pair_class[b] <= check_pair_class[b];
    end
  end

  // ---------------------------------------------------------------------------
  // Credit
  // ---------------------------------------------------------------------------
  // The write-back that takes the count to zero credits the owner, so a cell
  // held only by list order no longer counts against its ingress port. The
  // copies sent settle late in the resolve cycle, so the credit is decided in
  // the next cycle from the registered count and the copy registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        sent_valid[b] <= 1'b0;
        credit_valid[b] <= 1'b0;
      end
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        sent_valid[b] <= resolve_valid[b] && !resolve_desc_only[b];
        credit_valid[b] <= sent_valid[b] && copy_banks[b] && (written_count[b] == 4'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      sent_owner[b] <= resolve_desc[b][DESC_OWNER_LSB +: 6];
      credit_owner[b] <= sent_owner[b];
      credit_class[b] <= check_class[b];
    end
  end

endmodule
