// ============================================================================
// wcb_csr.sv  Registers, configuration and status crossings
// ============================================================================

module wcb_csr (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        csr_req,
  input  logic        csr_we,
  input  logic [5:0]  csr_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] csr_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] csr_rdata,
  output logic        csr_ack,

  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        core_cfg_valid,
  output logic        core_enable,
  output logic        core_combine,
  output logic [3:0]  core_axi_id,
  output logic [7:0]  core_timeout,
  input  logic        st_idle,
  input  logic        st_none_free,
  input  logic [7:0]  st_slots_used,
  input  logic        ev_drop,
  input  logic        ev_bresp_err,
  input  logic        ev_line
);

  localparam logic [5:0]  ADDR_CTRL         = 6'h00;
  localparam logic [5:0]  ADDR_TIMEOUT      = 6'h01;
  localparam logic [5:0]  ADDR_STATUS       = 6'h02;
  localparam logic [5:0]  ADDR_DROPPED      = 6'h03;
  localparam logic [5:0]  ADDR_BRESP_ERRORS = 6'h04;
  localparam logic [5:0]  ADDR_LINES        = 6'h05;
  localparam logic [5:0]  ADDR_ID           = 6'h06;
  localparam logic [31:0] BLOCK_ID          = 32'h5743_4201;
  localparam logic [7:0]  TIMEOUT_DEFAULT   = 8'h20;

  // configuration bundle {CTRL[7:0], TIMEOUT[7:0]}
  typedef struct packed {
    logic [3:0] axi_id;
    logic       combine;
    logic       enable;
    logic [7:0] timeout;
  } config_t;

  // status bundle, core to cfg
  typedef struct packed {
    logic        idle;
    logic        none_free;
    logic [7:0]  slots_used;
    logic [15:0] dropped;
    logic [15:0] bresp_errors;
    logic [31:0] lines;
  } status_t;

  // Packed concatenations in field order: Icarus reads no named struct patterns
  localparam config_t CONFIG_DEFAULT = {
    4'd0,
    1'b1,
    1'b1,
    TIMEOUT_DEFAULT
  };

  // cfg_clk domain
  config_t     regs_q;
  logic        host_busy_q;
  logic        ack_q;
  logic [31:0] rdata_q;
  logic [31:0] read_value;
  logic        accept;
  logic        config_write;
  logic        write_wait_q;
  logic        write_sent_q;

  logic        config_req_q;
  config_t     config_bundle_q;
  logic        config_dirty_q;
  logic        config_ack_sync;
  logic        reload_sync;
  logic        config_start;
  logic        config_done;

  logic        status_req_sync;
  logic        status_ack_q;
  status_t     status_q;
  logic        status_capture;

  // core_clk domain
  logic        config_req_sync;
  logic        config_ack_core_q;
  logic        config_capture;
  logic        config_valid_q;
  logic        reload_q;
  config_t     shadow_q;

  logic [15:0] dropped_q;
  logic [15:0] bresp_errors_q;
  logic [31:0] lines_q;

  logic        status_ack_sync;
  logic        status_req_core_q;
  logic        status_start;
  status_t     status_bundle_core_q;

  // ==========================================================================
  // cfg_clk domain
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Host port
  // --------------------------------------------------------------------------

  assign accept       = csr_req & ~host_busy_q;
  assign config_write = accept & csr_we & (csr_addr == ADDR_CTRL | csr_addr == ADDR_TIMEOUT);

  always_comb begin
    case (csr_addr)
      ADDR_CTRL:         read_value = {24'd0, regs_q.axi_id, 2'b00, regs_q.combine, regs_q.enable};
      ADDR_TIMEOUT:      read_value = {24'd0, regs_q.timeout};
      ADDR_STATUS:       read_value = {16'd0, status_q.slots_used, 6'd0, status_q.none_free, status_q.idle};
      ADDR_DROPPED:      read_value = {16'd0, status_q.dropped};
      ADDR_BRESP_ERRORS: read_value = {16'd0, status_q.bresp_errors};
      ADDR_LINES:        read_value = status_q.lines;
      ADDR_ID:           read_value = BLOCK_ID;
      default:           read_value = 32'd0;
    endcase
  end

  // A CTRL or TIMEOUT write is acknowledged once a transfer started after it
  // has landed in the core. Every other access is acknowledged next cycle.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      host_busy_q  <= 1'b0;
      ack_q        <= 1'b0;
      write_wait_q <= 1'b0;
      write_sent_q <= 1'b0;
    end else begin
      ack_q <= (accept & ~config_write) | (write_wait_q & write_sent_q & config_done);
      if (accept) begin
        host_busy_q <= 1'b1;
      end else if (~csr_req & ~write_wait_q) begin
        host_busy_q <= 1'b0;
      end
      if (config_write) begin
        write_wait_q <= 1'b1;
      end else if (write_sent_q & config_done) begin
        write_wait_q <= 1'b0;
      end
      if (write_wait_q & config_start) begin
        write_sent_q <= 1'b1;
      end else if (write_sent_q & config_done) begin
        write_sent_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (accept & ~csr_we) begin
      rdata_q <= read_value;
    end
  end

  assign csr_ack   = ack_q;
  assign csr_rdata = rdata_q;

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      regs_q <= CONFIG_DEFAULT;
    end else if (config_write) begin
      if (csr_addr == ADDR_CTRL) begin
        regs_q.axi_id  <= csr_wdata[7:4];
        regs_q.combine <= csr_wdata[1];
        regs_q.enable  <= csr_wdata[0];
      end else begin
        regs_q.timeout <= csr_wdata[7:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Configuration transfer, cfg side
  // --------------------------------------------------------------------------

  wcb_sync u_config_ack_sync (
    .clk (cfg_clk),
    .d   (config_ack_core_q),
    .q   (config_ack_sync)
  );

  wcb_sync u_reload_sync (
    .clk (cfg_clk),
    .d   (reload_q),
    .q   (reload_sync)
  );

  // A transfer starts only while the synchronized ack is low, so a reset of
  // either side never leaves the bundle changing under a capture. The start
  // waits out the cycle of a register write, because the bundle is loaded
  // from the registers.
  assign config_start = ~config_req_q & ~config_ack_sync & (config_dirty_q | reload_sync) & ~config_write;
  assign config_done  = config_req_q & config_ack_sync;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      config_req_q   <= 1'b0;
      config_dirty_q <= 1'b1;
    end else begin
      if (config_start) begin
        config_req_q <= 1'b1;
      end else if (config_done) begin
        config_req_q <= 1'b0;
      end
      if (config_write) begin
        config_dirty_q <= 1'b1;
      end else if (config_start) begin
        config_dirty_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (config_start) begin
      config_bundle_q <= regs_q;
    end
  end

  // --------------------------------------------------------------------------
  // Status transfer, cfg side
  // --------------------------------------------------------------------------

  wcb_sync u_status_req_sync (
    .clk (cfg_clk),
    .d   (status_req_core_q),
    .q   (status_req_sync)
  );

  assign status_capture = status_req_sync & ~status_ack_q;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      status_ack_q <= 1'b0;
    end else if (status_capture) begin
      status_ack_q <= 1'b1;
    end else if (~status_req_sync) begin
      status_ack_q <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      status_q <= '0;
    end else if (status_capture) begin
      status_q <= status_bundle_core_q;
    end
  end

  // ==========================================================================
  // core_clk domain
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Configuration transfer, core side
  // --------------------------------------------------------------------------

  wcb_sync u_config_req_sync (
    .clk (core_clk),
    .d   (config_req_q),
    .q   (config_req_sync)
  );

  assign config_capture = config_req_sync & ~config_ack_core_q;

  // The reload request is held from reset until any transfer lands, so the
  // cfg side resends the full register set after a core reset.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      config_ack_core_q <= 1'b0;
      config_valid_q    <= 1'b0;
      reload_q          <= 1'b1;
    end else if (config_capture) begin
      config_ack_core_q <= 1'b1;
      config_valid_q    <= 1'b1;
      reload_q          <= 1'b0;
    end else if (~config_req_sync) begin
      config_ack_core_q <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      shadow_q <= CONFIG_DEFAULT;
    end else if (config_capture) begin
      shadow_q <= config_bundle_q;
    end
  end

  assign core_cfg_valid = config_valid_q;
  assign core_enable    = shadow_q.enable;
  assign core_combine   = shadow_q.combine;
  assign core_axi_id    = shadow_q.axi_id;
  assign core_timeout   = shadow_q.timeout;

  // --------------------------------------------------------------------------
  // Event counters
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      dropped_q <= '0;
    end else if (ev_drop & ~&dropped_q) begin
      dropped_q <= dropped_q + 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      bresp_errors_q <= '0;
    end else if (ev_bresp_err & ~&bresp_errors_q) begin
      bresp_errors_q <= bresp_errors_q + 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      lines_q <= '0;
    end else if (ev_line) begin
      lines_q <= lines_q + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Status transfer, core side
  // --------------------------------------------------------------------------

  wcb_sync u_status_ack_sync (
    .clk (core_clk),
    .d   (status_ack_q),
    .q   (status_ack_sync)
  );

  // The bundle is never loaded in reset, because the cfg side may still be
  // capturing the previous one for two of its cycles.
  assign status_start = ~status_req_core_q & ~status_ack_sync & core_rst_n;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      status_req_core_q <= 1'b0;
    end else if (status_start) begin
      status_req_core_q <= 1'b1;
    end else if (status_ack_sync) begin
      status_req_core_q <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (status_start) begin
      status_bundle_core_q <= {
        st_idle,
        st_none_free,
        st_slots_used,
        dropped_q,
        bresp_errors_q,
        lines_q
      };
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst_n) begin
      assert (!(config_start && config_ack_sync));
      assert (!(config_start && config_req_q));
      assert (!(ack_q && !csr_req));
      assert (!(status_capture && status_ack_q));
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst_n) begin
      assert (!(status_start && status_ack_sync));
      assert (!(config_capture && config_ack_core_q));
    end
  end

endmodule
