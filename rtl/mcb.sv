// =============================================================================
// mcb.sv : multicast cell buffer top level
// =============================================================================

module mcb
  import mcb_pkg::*;
#(
  localparam int NUM_CLASSES = 2
) (
  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  input  logic                   clk_core,
  input  logic                   rst_core_n,
  input  logic                   clk_pfc,
  input  logic                   rst_pfc_n,
  input  logic                   clk_reg,
  input  logic                   rst_reg_n,

  // ---------------------------------------------------------------------------
  // Cell write bus
  // ---------------------------------------------------------------------------
  input  logic                   wr_valid,
  output logic                   wr_ready,
  input  logic [31:0]            wr_header,
  input  logic [255:0]           wr_data,

  // ---------------------------------------------------------------------------
  // Read buses
  // ---------------------------------------------------------------------------
  output logic                   rd0_valid,
  output logic [2:0]             rd0_output,
  output logic [2:0]             rd0_priority,
  output logic [255:0]           rd0_data,
  output logic                   rd1_valid,
  output logic [2:0]             rd1_output,
  output logic [2:0]             rd1_priority,
  output logic [255:0]           rd1_data,
  output logic                   rd2_valid,
  output logic [2:0]             rd2_output,
  output logic [2:0]             rd2_priority,
  output logic [255:0]           rd2_data,
  output logic                   rd3_valid,
  output logic [2:0]             rd3_output,
  output logic [2:0]             rd3_priority,
  output logic [255:0]           rd3_data,

  // ---------------------------------------------------------------------------
  // Pause request and pause levels
  // ---------------------------------------------------------------------------
  output logic                   pr_valid,
  output logic [5:0]             pr_owner,
  output logic [NUM_CLASSES-1:0] pr_xoff,
  input  logic [63:0]            pfc_pause,

  // ---------------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------------
  input  logic                   reg_req,
  input  logic                   reg_we,
  input  logic [11:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------
  input  logic                   scan_en,
  input  logic                   test_mode,
  // Scan chains are stitched after synthesis. Until then scan_in has no load
  // and scan_out is tied low.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [17:0]            scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [17:0]            scan_out
);

  // ---------------------------------------------------------------------------
  // Core reset
  // ---------------------------------------------------------------------------
  logic core_port_enable;
  logic core_rst_n;

  mcb_reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_core_reset (
    .clk         (clk_core),
    .rst_in_n    (rst_core_n),
    .test_mode   (test_mode),
    .port_enable (core_port_enable),
    .rst_n       (core_rst_n)
  );

  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Pause levels
  // ---------------------------------------------------------------------------
  logic [NUM_READERS*NUM_LISTS-1:0] pause_level;
  logic                             pause_forced;

  mcb_pause_sync u_pause_sync (
    .clk_pfc      (clk_pfc),
    .rst_pfc_n    (rst_pfc_n),
    .clk_core     (clk_core),
    .test_mode    (test_mode),
    .pfc_pause    (pfc_pause),
    .pause_level  (pause_level),
    .pause_forced (pause_forced)
  );

  // ---------------------------------------------------------------------------
  // Register port and registers
  // ---------------------------------------------------------------------------
  logic                  access_valid;
  logic                  access_we;
  logic [11:0]           access_addr;
  logic [31:0]           access_wdata;
  logic [31:0]           access_rdata;
  logic [2:0]            prio_class      [NUM_LISTS];
  logic [COUNT_BITS-1:0] xoff_threshold  [NUM_CLASSES];
  logic [COUNT_BITS-1:0] xon_threshold   [NUM_CLASSES];
  logic [COUNT_BITS-1:0] occupancy_limit [NUM_CLASSES];
  logic [COUNT_BITS-1:0] held_limit      [NUM_CLASSES];
  logic [9:0]            free_pairs;
  logic [COUNT_BITS-1:0] held            [NUM_CLASSES];
  logic [5:0]            occupancy_owner;
  logic [2:0]            occupancy_class;
  logic [COUNT_BITS-1:0] occupancy_value;
  logic                  event_cell;
  logic [2:0]            copies_sent;
  logic                  event_empty;
  logic                  event_stall;
  logic                  event_beat;

  mcb_reg_port u_reg_port (
    .clk_reg      (clk_reg),
    .rst_reg_n    (rst_reg_n),
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_n),
    .test_mode    (test_mode),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .access_valid (access_valid),
    .access_we    (access_we),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata)
  );

  mcb_regs #(
    .NUM_CLASSES (NUM_CLASSES)
  ) u_regs (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .test_enable     (scan_en),
    .access_valid    (access_valid),
    .access_we       (access_we),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .access_rdata    (access_rdata),
    .prio_class      (prio_class),
    .xoff_threshold  (xoff_threshold),
    .xon_threshold   (xon_threshold),
    .occupancy_limit (occupancy_limit),
    .held_limit      (held_limit),
    .free_pairs      (free_pairs),
    .held            (held),
    .occupancy_owner (occupancy_owner),
    .occupancy_class (occupancy_class),
    .occupancy_value (occupancy_value),
    .event_cell      (event_cell),
    .event_copies    (copies_sent),
    .event_empty     (event_empty),
    .event_stall     (event_stall),
    .event_beat      (event_beat)
  );

  // ---------------------------------------------------------------------------
  // Write port
  // ---------------------------------------------------------------------------
  logic                  head_valid;
  logic [7:0]            head_bitmap;
  logic [2:0]            head_priority;
  logic [NUM_LISTS-1:0]  head_priority_onehot;
  logic [5:0]            head_owner;
  logic [NUM_OWNERS-1:0] head_owner_onehot;
  logic [2:0]            head_class;
  logic [CELL_BITS-1:0]  head_data;
  logic                  head_consume;

  mcb_write_port u_write_port (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .port_enable          (core_port_enable),
    .test_enable          (scan_en),
    .wr_valid             (wr_valid),
    .wr_ready             (wr_ready),
    .wr_header            (wr_header),
    .wr_data              (wr_data),
    .prio_class           (prio_class),
    .head_valid           (head_valid),
    .head_bitmap          (head_bitmap),
    .head_priority        (head_priority),
    .head_priority_onehot (head_priority_onehot),
    .head_owner           (head_owner),
    .head_owner_onehot    (head_owner_onehot),
    .head_class           (head_class),
    .head_data            (head_data),
    .head_consume         (head_consume),
    .event_stall          (event_stall)
  );

  // ---------------------------------------------------------------------------
  // Headroom accounting and pause request
  // ---------------------------------------------------------------------------
  logic                   admit_allow;
  logic                   charge;
  logic                   credit_valid       [NUM_BANKS];
  logic [5:0]             credit_owner       [NUM_BANKS];
  logic [2:0]             credit_class       [NUM_BANKS];
  logic                   release_valid      [NUM_BANKS];
  logic [INDEX_BITS-1:0]  release_cell       [NUM_BANKS];
  logic [2:0]             release_class      [NUM_BANKS];
  logic                   release_pair       [NUM_BANKS];
  logic [2:0]             release_pair_class [NUM_BANKS];
  logic [NUM_CLASSES-1:0] xoff               [NUM_OWNERS];
  logic [NUM_OWNERS-1:0]  xoff_change;

  mcb_accounting #(
    .NUM_CLASSES (NUM_CLASSES)
  ) u_accounting (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .xoff_threshold     (xoff_threshold),
    .xon_threshold      (xon_threshold),
    .occupancy_limit    (occupancy_limit),
    .held_limit         (held_limit),
    .head_owner_onehot  (head_owner_onehot),
    .head_class         (head_class),
    .admit_allow        (admit_allow),
    .charge             (charge),
    .credit_valid       (credit_valid),
    .credit_owner       (credit_owner),
    .credit_class       (credit_class),
    .release_valid      (release_valid),
    .release_class      (release_class),
    .release_pair       (release_pair),
    .release_pair_class (release_pair_class),
    .xoff               (xoff),
    .xoff_change        (xoff_change),
    .held               (held),
    .occupancy_owner    (occupancy_owner),
    .occupancy_class    (occupancy_class),
    .occupancy_load     (access_valid),
    .occupancy_value    (occupancy_value)
  );

  mcb_pause_request #(
    .NUM_CLASSES (NUM_CLASSES)
  ) u_pause_request (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .xoff        (xoff),
    .xoff_change (xoff_change),
    .pr_valid    (pr_valid),
    .pr_owner    (pr_owner),
    .pr_xoff     (pr_xoff),
    .event_beat  (event_beat)
  );

  // ---------------------------------------------------------------------------
  // Cell writer
  // ---------------------------------------------------------------------------
  logic                    stage_ready;
  logic                    admit_valid;
  logic [1:0]              admit_bank;
  logic [7:0]              admit_row;
  logic [31:0]             admit_desc;
  logic [VIS_TAG_BITS-1:0] admit_tag;
  logic                    desc_done_valid [NUM_BANKS];
  logic [VIS_TAG_BITS-1:0] desc_done_tag   [NUM_BANKS];
  logic [INDEX_BITS-1:0]   visible_tail    [NUM_LISTS];

  mcb_cell_writer u_cell_writer (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .head_valid           (head_valid),
    .head_bitmap          (head_bitmap),
    .head_priority        (head_priority),
    .head_priority_onehot (head_priority_onehot),
    .head_owner           (head_owner),
    .head_class           (head_class),
    .head_consume         (head_consume),
    .admit_allow          (admit_allow),
    .charge               (charge),
    .stage_ready          (stage_ready),
    .admit_valid          (admit_valid),
    .admit_bank           (admit_bank),
    .admit_row            (admit_row),
    .admit_desc           (admit_desc),
    .admit_tag            (admit_tag),
    .desc_done_valid      (desc_done_valid),
    .desc_done_tag        (desc_done_tag),
    .visible_tail         (visible_tail),
    .release_valid        (release_valid),
    .release_cell         (release_cell),
    .release_pair         (release_pair),
    .free_pairs           (free_pairs),
    .event_cell           (event_cell),
    .event_empty          (event_empty)
  );

  // ---------------------------------------------------------------------------
  // Cell store
  // ---------------------------------------------------------------------------
  logic                    grant_valid       [NUM_BANKS];
  logic                    grant_desc_only   [NUM_BANKS];
  logic [7:0]              grant_row         [NUM_BANKS];
  logic                    resolve_valid     [NUM_BANKS];
  logic                    resolve_desc_only [NUM_BANKS];
  logic [7:0]              resolve_row       [NUM_BANKS];
  logic [CELL_BITS-1:0]    cell_rdata        [NUM_BANKS];
  logic                    desc_new_valid    [NUM_BANKS];
  logic [6:0]              desc_new_word     [NUM_BANKS];
  logic                    desc_new_half     [NUM_BANKS];
  logic [31:0]             desc_new_data     [NUM_BANKS];
  logic [VIS_TAG_BITS-1:0] desc_new_tag      [NUM_BANKS];

  mcb_cell_store u_cell_store (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .test_enable     (scan_en),
    .admit_valid     (admit_valid),
    .admit_bank      (admit_bank),
    .admit_row       (admit_row),
    .admit_desc      (admit_desc),
    .admit_tag       (admit_tag),
    .admit_data      (head_data),
    .stage_ready     (stage_ready),
    .read_valid      (resolve_valid),
    .read_desc_only  (resolve_desc_only),
    .read_row        (resolve_row),
    .cell_rdata      (cell_rdata),
    .desc_new_valid  (desc_new_valid),
    .desc_new_word   (desc_new_word),
    .desc_new_half   (desc_new_half),
    .desc_new_data   (desc_new_data),
    .desc_new_tag    (desc_new_tag)
  );

  // ---------------------------------------------------------------------------
  // Read pipeline nets
  // ---------------------------------------------------------------------------
  logic [NUM_READERS-1:0] request_valid;
  logic [NUM_READERS-1:0] request_desc_only;
  logic [2:0]             request_list      [NUM_READERS];
  logic [INDEX_BITS-1:0]  request_cell      [NUM_READERS];
  logic [NUM_READERS-1:0] request_granted;
  logic [NUM_LISTS-1:0]   at_release        [NUM_READERS];
  logic [NUM_LISTS-1:0]   at_pair_release   [NUM_READERS];
  logic [NUM_BANKS-1:0]   resolve_pair_step;
  logic [NUM_READERS-1:0] reader_step;
  logic [NUM_READERS-1:0] reader_block;
  logic [INDEX_BITS-1:0]  reader_next       [NUM_READERS];
  logic [INDEX_BITS-1:0]  release_pointer   [NUM_LISTS];
  logic [2:0]             grant_list        [NUM_BANKS];
  logic [NUM_READERS-1:0] grant_readers     [NUM_BANKS];
  logic [2:0]             resolve_list      [NUM_BANKS];
  logic [NUM_READERS-1:0] resolve_readers   [NUM_BANKS];
  logic [63:0]            resolve_word      [NUM_BANKS];
  logic [31:0]            resolve_desc      [NUM_BANKS];
  logic [INDEX_BITS-1:0]  resolve_next      [NUM_BANKS];
  logic [NUM_BUSES-1:0]   resolve_sent      [NUM_BANKS];
  logic [3:0]             written_count     [NUM_BANKS];
  logic [NUM_BANKS-1:0]   copy_banks;

  // ---------------------------------------------------------------------------
  // Output readers
  // ---------------------------------------------------------------------------
  for (genvar reader = 0; reader < NUM_READERS; reader++) begin : u_reader
    mcb_output_reader u_output_reader (
      .clk               (clk_core),
      .rst_n             (core_rst_n),
      .visible_tail      (visible_tail),
      .pause_level       (pause_level[NUM_LISTS*reader +: NUM_LISTS]),
      .pause_forced      (pause_forced),
      .release_pointer   (release_pointer),
      .request_granted   (request_granted[reader]),
      .resolve_step      (reader_step[reader]),
      .resolve_block     (reader_block[reader]),
      .step_next         (reader_next[reader]),
      .request_valid     (request_valid[reader]),
      .request_desc_only (request_desc_only[reader]),
      .request_list      (request_list[reader]),
      .request_cell      (request_cell[reader]),
      .at_release        (at_release[reader]),
      .at_pair_release   (at_pair_release[reader])
    );
  end

  // ---------------------------------------------------------------------------
  // Bank arbiter
  // ---------------------------------------------------------------------------
  mcb_bank_arbiter u_arbiter (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .request_valid     (request_valid),
    .request_desc_only (request_desc_only),
    .request_list      (request_list),
    .request_cell      (request_cell),
    .request_granted   (request_granted),
    .grant_valid       (grant_valid),
    .grant_desc_only   (grant_desc_only),
    .grant_row         (grant_row),
    .grant_list        (grant_list),
    .grant_readers     (grant_readers),
    .resolve_valid     (resolve_valid),
    .resolve_desc_only (resolve_desc_only),
    .resolve_row       (resolve_row),
    .resolve_list      (resolve_list),
    .resolve_readers   (resolve_readers)
  );

  // ---------------------------------------------------------------------------
  // Descriptor store
  // ---------------------------------------------------------------------------
  mcb_desc_store u_desc_store (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .grant_valid       (grant_valid),
    .grant_desc_only   (grant_desc_only),
    .grant_row         (grant_row),
    .resolve_valid     (resolve_valid),
    .resolve_desc_only (resolve_desc_only),
    .resolve_row       (resolve_row),
    .resolve_sent      (resolve_sent),
    .desc_new_valid    (desc_new_valid),
    .desc_new_word     (desc_new_word),
    .desc_new_half     (desc_new_half),
    .desc_new_data     (desc_new_data),
    .desc_new_tag      (desc_new_tag),
    .resolve_word      (resolve_word),
    .resolve_desc      (resolve_desc),
    .resolve_next      (resolve_next),
    .written_count     (written_count),
    .desc_done_valid   (desc_done_valid),
    .desc_done_tag     (desc_done_tag)
  );

  // ---------------------------------------------------------------------------
  // Read crossbar
  // ---------------------------------------------------------------------------
  mcb_read_crossbar u_crossbar (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .grant_valid       (grant_valid),
    .grant_desc_only   (grant_desc_only),
    .grant_list        (grant_list),
    .grant_row         (grant_row),
    .grant_readers     (grant_readers),
    .resolve_list      (resolve_list),
    .resolve_readers   (resolve_readers),
    .resolve_word      (resolve_word),
    .resolve_next      (resolve_next),
    .visible_tail      (visible_tail),
    .pause_level       (pause_level),
    .pause_forced      (pause_forced),
    .cell_rdata        (cell_rdata),
    .reader_step       (reader_step),
    .reader_block      (reader_block),
    .reader_next       (reader_next),
    .resolve_pair_step (resolve_pair_step),
    .resolve_sent      (resolve_sent),
    .copy_banks        (copy_banks),
    .copies_sent       (copies_sent),
    .rd0_valid         (rd0_valid),
    .rd0_output        (rd0_output),
    .rd0_priority      (rd0_priority),
    .rd0_data          (rd0_data),
    .rd1_valid         (rd1_valid),
    .rd1_output        (rd1_output),
    .rd1_priority      (rd1_priority),
    .rd1_data          (rd1_data),
    .rd2_valid         (rd2_valid),
    .rd2_output        (rd2_output),
    .rd2_priority      (rd2_priority),
    .rd2_data          (rd2_data),
    .rd3_valid         (rd3_valid),
    .rd3_output        (rd3_output),
    .rd3_priority      (rd3_priority),
    .rd3_data          (rd3_data)
  );

  // ---------------------------------------------------------------------------
  // List retire
  // ---------------------------------------------------------------------------
  mcb_list_retire u_list_retire (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .resolve_valid      (resolve_valid),
    .resolve_desc_only  (resolve_desc_only),
    .resolve_row        (resolve_row),
    .resolve_list       (resolve_list),
    .resolve_desc       (resolve_desc),
    .resolve_next       (resolve_next),
    .resolve_word       (resolve_word),
    .resolve_pair_step  (resolve_pair_step),
    .written_count      (written_count),
    .copy_banks         (copy_banks),
    .at_release         (at_release),
    .at_pair_release    (at_pair_release),
    .release_pointer    (release_pointer),
    .release_valid      (release_valid),
    .release_cell       (release_cell),
    .release_class      (release_class),
    .release_pair       (release_pair),
    .release_pair_class (release_pair_class),
    .credit_valid       (credit_valid),
    .credit_owner       (credit_owner),
    .credit_class       (credit_class)
  );

endmodule
