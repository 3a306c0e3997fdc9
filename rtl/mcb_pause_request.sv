// =============================================================================
// mcb_pause_request.sv : per-owner XOFF restatement beats
// =============================================================================

module mcb_pause_request #(
  parameter int NUM_CLASSES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [NUM_CLASSES-1:0] xoff [64],
  input  logic [63:0]            xoff_change,
  output logic                   pr_valid,
  output logic [5:0]             pr_owner,
  output logic [NUM_CLASSES-1:0] pr_xoff,
  output logic                   event_beat
);

  // ---------------------------------------------------------------------------
  // Change flags
  // ---------------------------------------------------------------------------
  logic [63:0] change;
  logic [63:0] grant;

  // Every flag comes out of reset set, so the first 64 beats restate every
  // owner to the ingress side. A change in the cycle of a beat keeps the flag.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      change <= '1;
    end else begin
      change <= (change & ~grant) | xoff_change;
    end
  end

  // ---------------------------------------------------------------------------
  // Round-robin choice
  // ---------------------------------------------------------------------------
  // The pointer is the owner of the last beat, and the mask of the owners
  // after it is decoded from that at the start of the cycle. It resets to
  // owner 63, so the first search starts at owner 0. The two lowest-set
  // searches run side by side to keep them off one serial path. The pointer
  // is a plain register, not a state machine to re-encode: with 64 grant
  // bits as its inputs, state machine extraction in an optimizing read of
  // this RTL had not ended after 110 minutes (row D12 of the design review).
  (* fsm_encoding = "none" *) logic [5:0] last_owner;
  logic [63:0] after_last;
  logic [63:0] change_after;
  logic [63:0] grant_after;
  logic [63:0] grant_first;
  logic        beat;
  logic [5:0]  owner;

  always_comb begin
    for (int o = 0; o < 64; o++) begin
      after_last[o] = 6'(o) > last_owner;
    end
  end

  assign change_after = change & after_last;
  assign grant_after  = change_after & (~change_after + 64'd1);
  assign grant_first  = change & (~change + 64'd1);
  assign grant        = (change_after != '0) ? grant_after : grant_first;
  assign beat         = change != '0;

  always_comb begin
    owner = '0;
    for (int o = 0; o < 64; o++) begin
      if (grant[o]) begin
        owner = owner | 6'(o);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_owner <= '1;
    end else if (beat) begin
      last_owner <= owner;
    end
  end

  // ---------------------------------------------------------------------------
  // Beat register
  // ---------------------------------------------------------------------------
  logic [NUM_CLASSES-1:0] granted_xoff;

  always_comb begin
    granted_xoff = '0;
    for (int o = 0; o < 64; o++) begin
      if (grant[o]) begin
        granted_xoff = granted_xoff | xoff[o];
      end
    end
  end

  // Owner and XOFF bits read 0 between beats.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pr_valid <= 1'b0;
      pr_owner <= '0;
      pr_xoff  <= '0;
    end else begin
      pr_valid <= beat;
      pr_owner <= owner;
      pr_xoff  <= granted_xoff;
    end
  end

  assign event_beat = pr_valid;

endmodule
