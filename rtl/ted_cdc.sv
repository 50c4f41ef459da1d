// ============================================================================
// ted_cdc.sv : commit, snapshot and reset clock crossings
// ============================================================================

module ted_cdc (
  input  logic        clk,
  input  logic        rst,
  input  logic        pclk,
  input  logic        apb_rst,
  input  logic        scan_en,

  // APB side
  input  logic        shadow_enable,
  input  logic        shadow_freeze,
  input  logic [6:0]  shadow_start,
  input  logic [6:0]  shadow_size,
  input  logic [4:0]  shadow_kp,
  input  logic [4:0]  shadow_ki,
  input  logic        commit_start,
  output logic        commit_busy,
  input  logic        snapshot_start,
  output logic        snapshot_idle,
  output logic        snapshot_ready,
  output logic        core_in_reset,

  // Active configuration
  output logic        cfg_enable,
  output logic [6:0]  cfg_start,
  output logic [6:0]  cfg_size,
  output logic [4:0]  cfg_kp,
  output logic [4:0]  cfg_ki,
  output logic        handshake_busy,

  // Live status
  input  logic [3:0]  status_ring_max,
  input  logic [31:0] status_spectra,
  input  logic [15:0] status_dropped,
  input  logic [15:0] status_zero,
  input  logic [23:0] status_phase,

  // Snapshot held for the APB side
  output logic        hold_enable,
  output logic        hold_freeze,
  output logic [3:0]  hold_ring_max,
  output logic [31:0] hold_spectra,
  output logic [15:0] hold_dropped,
  output logic [15:0] hold_zero,
  output logic [23:0] hold_phase
);

  // ==========================================================================
  // Reset crossings
  // ==========================================================================

  // Each side tracks the far reset at all times, so these chains are never
  // cleared.
  logic apb_in_reset;

  ted_sync #(.WIDTH(1)) u_apb_reset_cross (
    .clk (clk),
    .rst (1'b0),
    .d   (apb_rst),
    .q   (apb_in_reset)
  );

  ted_sync #(.WIDTH(1)) u_core_reset_cross (
    .clk (pclk),
    .rst (1'b0),
    .d   (rst),
    .q   (core_in_reset)
  );

  // ==========================================================================
  // Handshake synchronizers
  // ==========================================================================

  logic commit_request;
  logic commit_request_core;
  logic commit_ack;
  logic commit_ack_apb;
  logic snapshot_request;
  logic snapshot_request_core;
  logic snapshot_ack;
  logic snapshot_ack_apb;

  ted_sync #(.WIDTH(1)) u_commit_request_sync (
    .clk (clk),
    .rst (rst),
    .d   (commit_request),
    .q   (commit_request_core)
  );

  ted_sync #(.WIDTH(1)) u_commit_ack_sync (
    .clk (pclk),
    .rst (apb_rst),
    .d   (commit_ack),
    .q   (commit_ack_apb)
  );

  ted_sync #(.WIDTH(1)) u_snapshot_request_sync (
    .clk (clk),
    .rst (rst),
    .d   (snapshot_request),
    .q   (snapshot_request_core)
  );

  ted_sync #(.WIDTH(1)) u_snapshot_ack_sync (
    .clk (pclk),
    .rst (apb_rst),
    .d   (snapshot_ack),
    .q   (snapshot_ack_apb)
  );

  // ==========================================================================
  // Commit, APB end
  // ==========================================================================

  // A wanted commit stays wanted across a core reset and is requested again
  // once the core is out of reset and its acknowledge has been seen low.
  logic commit_wanted;
  logic commit_apb_wait;

  always_ff @(posedge pclk) begin
    if (apb_rst) begin
      commit_wanted   <= 1'b0;
      commit_request  <= 1'b0;
      commit_apb_wait <= 1'b1;
    end else begin
      if (commit_start) begin
        commit_wanted <= 1'b1;
      end
      if (core_in_reset) begin
        commit_request  <= 1'b0;
        commit_apb_wait <= 1'b1;
      end else if (commit_apb_wait) begin
        if (!commit_ack_apb) begin
          commit_apb_wait <= 1'b0;
        end
      end else if (commit_request) begin
        if (commit_ack_apb) begin
          commit_request <= 1'b0;
          commit_wanted  <= 1'b0;
        end
      end else if ((commit_wanted | commit_start) & !commit_ack_apb) begin
        commit_request <= 1'b1;
      end
    end
  end

  assign commit_busy = commit_wanted | commit_request | commit_ack_apb;

  // ==========================================================================
  // Commit, core end
  // ==========================================================================

  logic commit_core_wait;
  logic commit_take;

  assign commit_take = commit_request_core & !commit_ack & !commit_core_wait & !apb_in_reset;

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_ack       <= 1'b0;
      commit_core_wait <= 1'b1;
    end else if (apb_in_reset) begin
      commit_ack       <= 1'b0;
      commit_core_wait <= 1'b1;
    end else if (commit_core_wait) begin
      if (!commit_request_core) begin
        commit_core_wait <= 1'b0;
      end
    end else if (commit_take) begin
      commit_ack <= 1'b1;
    end else if (commit_ack & !commit_request_core) begin
      commit_ack <= 1'b0;
    end
  end

  // Active configuration, taken from the held shadow registers. A frozen
  // loop is coded as KI = 31, a gain that the commit never accepts, so the
  // descriptor carries it to the loop filter with no extra bit.
  localparam logic [4:0] KI_FROZEN = 5'd31;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_enable <= 1'b0;
      cfg_start  <= 7'd0;
      cfg_size   <= 7'd64;
      cfg_kp     <= 5'd2;
      cfg_ki     <= 5'd6;
    end else if (commit_take) begin
      cfg_enable <= shadow_enable;
      cfg_start  <= shadow_start;
      cfg_size   <= shadow_size;
      cfg_kp     <= shadow_kp;
      cfg_ki     <= shadow_freeze ? KI_FROZEN : shadow_ki;
    end
  end

  // ==========================================================================
  // Snapshot, APB end
  // ==========================================================================

  logic snapshot_apb_wait;

  always_ff @(posedge pclk) begin
    if (apb_rst) begin
      snapshot_request  <= 1'b0;
      snapshot_apb_wait <= 1'b1;
    end else if (core_in_reset) begin
      snapshot_request  <= 1'b0;
      snapshot_apb_wait <= 1'b1;
    end else if (snapshot_apb_wait) begin
      if (!snapshot_ack_apb) begin
        snapshot_apb_wait <= 1'b0;
      end
    end else if (snapshot_request) begin
      if (snapshot_ack_apb) begin
        snapshot_request <= 1'b0;
      end
    end else if (snapshot_start) begin
      snapshot_request <= 1'b1;
    end
  end

  assign snapshot_idle  = !snapshot_request & !snapshot_apb_wait & !snapshot_ack_apb;
  assign snapshot_ready = snapshot_request & snapshot_ack_apb & !snapshot_apb_wait & !core_in_reset;

  // ==========================================================================
  // Snapshot, core end
  // ==========================================================================

  logic snapshot_core_wait;
  logic snapshot_take;

  assign snapshot_take = snapshot_request_core & !snapshot_ack & !snapshot_core_wait & !apb_in_reset;

  always_ff @(posedge clk) begin
    if (rst) begin
      snapshot_ack       <= 1'b0;
      snapshot_core_wait <= 1'b1;
    end else if (apb_in_reset) begin
      snapshot_ack       <= 1'b0;
      snapshot_core_wait <= 1'b1;
    end else if (snapshot_core_wait) begin
      if (!snapshot_request_core) begin
        snapshot_core_wait <= 1'b0;
      end
    end else if (snapshot_take) begin
      snapshot_ack <= 1'b1;
    end else if (snapshot_ack & !snapshot_request_core) begin
      snapshot_ack <= 1'b0;
    end
  end

  assign handshake_busy = commit_request_core | commit_ack | snapshot_request_core | snapshot_ack;

  // Holding register, gated so that it only clocks when taking a snapshot.
  // It is left alone by a core reset, which keeps it still for a read that
  // is already in flight.
  logic hold_clk;

  ted_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (snapshot_take | rst),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (snapshot_take) begin
      hold_enable   <= cfg_enable;
      hold_freeze   <= cfg_ki == KI_FROZEN;
      hold_ring_max <= status_ring_max;
      hold_spectra  <= status_spectra;
      hold_dropped  <= status_dropped;
      hold_zero     <= status_zero;
      hold_phase    <= status_phase;
    end
  end

endmodule
