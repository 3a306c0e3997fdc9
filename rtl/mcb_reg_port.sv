// =============================================================================
// mcb_reg_port.sv : register port handshake across clk_reg and clk_core
// =============================================================================

module mcb_reg_port (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        access_valid,
  output logic        access_we,
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  // ---------------------------------------------------------------------------
  // Register domain reset
  // ---------------------------------------------------------------------------
  logic reg_port_enable;
  logic reg_rst_n;

  mcb_reset_sync u_reg_reset (
    .clk         (clk_reg),
    .rst_in_n    (rst_reg_n),
    .test_mode   (test_mode),
    .port_enable (reg_port_enable),
    .rst_n       (reg_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Request capture
  // ---------------------------------------------------------------------------
  logic        request_level;
  logic        request_we;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;
  logic        done_level;
  logic        done_seen;
  logic        request_start;
  logic        request_done;
  logic        ack_state;

  mcb_sync u_done_sync (
    .clk (clk_reg),
    .d   (done_level),
    .q   (done_seen)
  );

  // A new request waits until the core side has dropped the previous done.
  assign request_start = reg_req & ~request_level & ~ack_state & ~done_seen;
  assign request_done  = request_level & done_seen;

  always_ff @(posedge clk_reg) begin
    if (!reg_rst_n) begin
      request_level <= 1'b0;
      request_we    <= 1'b0;
      request_addr  <= '0;
      request_wdata <= '0;
    end else if (request_start) begin
      request_level <= 1'b1;
      request_we    <= reg_we;
      request_addr  <= reg_addr;
      request_wdata <= reg_wdata;
    end else if (request_done) begin
      request_level <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Acknowledge and read data
  // ---------------------------------------------------------------------------
  logic [31:0] response_data;

  // The acknowledge state is a register, and the port enable masks it after
  // the register, so reg_ack falls at the edge where stage 2 of the reset
  // synchronizer asserts rather than one edge later.
  always_ff @(posedge clk_reg) begin
    if (!reg_rst_n) begin
      ack_state <= 1'b0;
    end else begin
      ack_state <= reg_port_enable & (request_done | (ack_state & reg_req));
    end
  end

  assign reg_ack = ack_state & reg_port_enable;

  always_ff @(posedge clk_reg) begin
    if (!reg_rst_n) begin
      reg_rdata <= '0;
    end else if (request_done) begin
      reg_rdata <= response_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------------
  logic register_ready;
  logic request_seen;
  logic access_start;
  logic access_pending;
  logic access_served;
  logic access_reading;
  logic response_shown;

  /* verilator lint_off PINCONNECTEMPTY */
  mcb_reset_sync u_reg_reset_core (
    .clk         (clk_core),
    .rst_in_n    (rst_reg_n),
    .test_mode   (test_mode),
    .port_enable (register_ready),
    .rst_n       ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  mcb_sync u_request_sync (
    .clk (clk_core),
    .d   (request_level),
    .q   (request_seen)
  );

  assign access_start = request_seen & ~access_served;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      access_pending <= 1'b0;
      access_served  <= 1'b0;
      access_reading <= 1'b0;
      done_level     <= 1'b0;
    end else begin
      access_pending <= access_start;
      access_served  <= request_seen & (access_served | access_start);
      access_reading <= access_valid;
      done_level     <= request_seen & (done_level | access_reading);
    end
  end

  // An access is dropped while the register domain is in reset, because its
  // request will be withdrawn. Address, write data and read data are held
  // stable for the whole handshake and cross as qualified data.
  assign access_valid = access_pending & register_ready;
  assign access_we    = request_we;
  assign access_addr  = request_addr;
  assign access_wdata = request_wdata;

  // A core reset can cut a done level that the register side has already
  // sampled, and the access then starts again after the reset. The response
  // keeps the data of the first done level until the request falls, because
  // the register side may be loading it. Neither register has a reset, since
  // the core reset must not disturb them, and the shown flag clears with the
  // request.
  always_ff @(posedge clk_core) begin
    response_shown <= request_seen & (response_shown | done_level);
  end

  // The read data arrive one cycle after the access, from the pipeline
  // registers of the read multiplexer.
  always_ff @(posedge clk_core) begin
    if (access_reading && !response_shown) begin
      response_data <= access_we ? '0 : access_rdata;
    end
  end

endmodule
