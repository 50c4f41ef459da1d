// ============================================================================
// ted_apb.sv : APB slave and configuration registers
// ============================================================================

module ted_apb #(
  parameter int LANES = 4
) (
  input  logic        pclk,
  input  logic        apb_rst,
  input  logic        scan_en,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  // Bits outside the register fields are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Shadow configuration
  output logic        shadow_enable,
  output logic        shadow_freeze,
  output logic [6:0]  shadow_start,
  output logic [6:0]  shadow_size,
  output logic [4:0]  shadow_kp,
  output logic [4:0]  shadow_ki,

  // Handshake ends
  output logic        commit_start,
  input  logic        commit_busy,
  output logic        snapshot_start,
  input  logic        snapshot_idle,
  input  logic        snapshot_ready,
  input  logic        core_in_reset,

  // Snapshot from the core
  input  logic        hold_enable,
  input  logic        hold_freeze,
  input  logic [3:0]  hold_ring_max,
  input  logic [31:0] hold_spectra,
  input  logic [15:0] hold_dropped,
  input  logic [15:0] hold_zero,
  input  logic [23:0] hold_phase
);

  // ==========================================================================
  // Address decode
  // ==========================================================================

  localparam logic [11:0] ADDR_ID      = 12'h000;
  localparam logic [11:0] ADDR_CTRL    = 12'h004;
  localparam logic [11:0] ADDR_WINDOW  = 12'h008;
  localparam logic [11:0] ADDR_GAIN    = 12'h00C;
  localparam logic [11:0] ADDR_COMMIT  = 12'h010;
  localparam logic [11:0] ADDR_STATUS  = 12'h014;
  localparam logic [11:0] ADDR_SPECTRA = 12'h018;
  localparam logic [11:0] ADDR_EVENTS  = 12'h01C;
  localparam logic [11:0] ADDR_PHASE   = 12'h020;

  localparam logic [7:0] LANE_COUNT = 8'(LANES);

  logic access;
  logic write;
  logic read;

  logic sel_id;
  logic sel_ctrl;
  logic sel_window;
  logic sel_gain;
  logic sel_commit;
  logic sel_status;
  logic sel_spectra;
  logic sel_events;
  logic sel_phase;
  logic mapped;

  assign access = apb_psel & apb_penable & !apb_rst;
  assign write  = access & apb_pwrite;
  assign read   = access & !apb_pwrite;

  assign sel_id      = apb_paddr == ADDR_ID;
  assign sel_ctrl    = apb_paddr == ADDR_CTRL;
  assign sel_window  = apb_paddr == ADDR_WINDOW;
  assign sel_gain    = apb_paddr == ADDR_GAIN;
  assign sel_commit  = apb_paddr == ADDR_COMMIT;
  assign sel_status  = apb_paddr == ADDR_STATUS;
  assign sel_spectra = apb_paddr == ADDR_SPECTRA;
  assign sel_events  = apb_paddr == ADDR_EVENTS;
  assign sel_phase   = apb_paddr == ADDR_PHASE;

  assign mapped = sel_id | sel_ctrl | sel_window | sel_gain | sel_commit
                | sel_status | sel_spectra | sel_events | sel_phase;

  // ==========================================================================
  // Wait and error
  // ==========================================================================

  logic       config_write;
  logic       status_read;
  logic       core_read;
  logic [7:0] window_end;
  logic       shadow_legal;
  logic       snapshot_captured;
  logic       wait_state;
  logic       error;
  logic       done;

  assign config_write = write & (sel_ctrl | sel_window | sel_gain | sel_commit);
  assign status_read  = read & sel_status;
  assign core_read    = read & (sel_status | sel_spectra | sel_events | sel_phase);

  assign window_end   = {1'b0, shadow_start} + {1'b0, shadow_size};
  assign shadow_legal = (shadow_size != 7'd0)
                      & (shadow_size <= 7'd64)
                      & (window_end <= 8'd128)
                      & (shadow_kp <= 5'd16)
                      & (shadow_ki <= 5'd16);

  // A core read fails at once while the core is in reset, so it never waits
  // on a snapshot that cannot come.
  assign wait_state = (config_write & commit_busy)
                    | (status_read & !core_in_reset & !snapshot_captured);

  assign error = !mapped
               | (write & sel_commit & (core_in_reset | !shadow_legal))
               | (core_read & core_in_reset);

  assign done = access & !wait_state;

  assign apb_pready  = done;
  assign apb_pslverr = done & error;

  // ==========================================================================
  // Shadow registers
  // ==========================================================================

  logic shadow_load;
  logic shadow_clk;

  assign shadow_load = done & write & (sel_ctrl | sel_window | sel_gain);

  ted_clock_gate u_shadow_gate (
    .clk         (pclk),
    .enable      (shadow_load | apb_rst),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (apb_rst) begin
      shadow_enable <= 1'b0;
      shadow_freeze <= 1'b0;
      shadow_start  <= 7'd0;
      shadow_size   <= 7'd64;
      shadow_kp     <= 5'd2;
      shadow_ki     <= 5'd6;
    end else if (shadow_load) begin
      if (sel_ctrl) begin
        shadow_enable <= apb_pwdata[0];
        shadow_freeze <= apb_pwdata[1];
      end
      if (sel_window) begin
        shadow_start <= apb_pwdata[6:0];
        shadow_size  <= apb_pwdata[22:16];
      end
      if (sel_gain) begin
        shadow_kp <= apb_pwdata[4:0];
        shadow_ki <= apb_pwdata[12:8];
      end
    end
  end

  // ==========================================================================
  // Commit and snapshot requests
  // ==========================================================================

  assign commit_start   = done & write & sel_commit & !error;
  assign snapshot_start = status_read & !core_in_reset & !snapshot_captured & snapshot_idle;

  // Captured snapshot completes the waiting STATUS read in the next cycle
  always_ff @(posedge pclk) begin
    if (apb_rst | core_in_reset) begin
      snapshot_captured <= 1'b0;
    end else if (snapshot_ready) begin
      snapshot_captured <= 1'b1;
    end else if (status_read) begin
      snapshot_captured <= 1'b0;
    end
  end

  // ==========================================================================
  // Snapshot copy
  // ==========================================================================

  logic        copy_clk;
  logic        copy_enable;
  logic        copy_freeze;
  logic [3:0]  copy_ring_max;
  logic [31:0] copy_spectra;
  logic [15:0] copy_dropped;
  logic [15:0] copy_zero;
  logic [23:0] copy_phase;

  ted_clock_gate u_copy_gate (
    .clk         (pclk),
    .enable      (snapshot_ready | apb_rst),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  // The core holds its snapshot still from its acknowledge until the request
  // falls, so snapshot_ready qualifies every bit of it.
  always_ff @(posedge copy_clk) begin
    if (apb_rst) begin
      copy_enable   <= 1'b0;
      copy_freeze   <= 1'b0;
      copy_ring_max <= 4'd0;
      copy_spectra  <= 32'd0;
      copy_dropped  <= 16'd0;
      copy_zero     <= 16'd0;
      copy_phase    <= 24'd0;
    end else if (snapshot_ready) begin
      copy_enable   <= hold_enable;
      copy_freeze   <= hold_freeze;
      copy_ring_max <= hold_ring_max;
      copy_spectra  <= hold_spectra;
      copy_dropped  <= hold_dropped;
      copy_zero     <= hold_zero;
      copy_phase    <= hold_phase;
    end
  end

  // ==========================================================================
  // Core reset flag
  // ==========================================================================

  logic core_reset_seen;

  always_ff @(posedge pclk) begin
    if (apb_rst) begin
      core_reset_seen <= 1'b0;
    end else if (core_in_reset) begin
      core_reset_seen <= 1'b1;
    end else if (done & write & sel_status & apb_pwdata[1]) begin
      core_reset_seen <= 1'b0;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [7:0]  version;
  logic [31:0] read_data;

  ted_version #(.VERSION(8'h02)) u_version (
    .version (version)
  );

  always_comb begin
    read_data = 32'd0;
    if (sel_id) begin
      read_data = {16'h7ED0, version, LANE_COUNT};
    end
    if (sel_ctrl) begin
      read_data[0] = shadow_enable;
      read_data[1] = shadow_freeze;
    end
    if (sel_window) begin
      read_data[6:0]   = shadow_start;
      read_data[22:16] = shadow_size;
    end
    if (sel_gain) begin
      read_data[4:0]  = shadow_kp;
      read_data[12:8] = shadow_ki;
    end
    if (sel_commit) begin
      read_data[0] = commit_busy;
    end
    if (sel_status) begin
      read_data[0]    = copy_enable;
      read_data[1]    = core_reset_seen;
      read_data[2]    = commit_busy;
      read_data[3]    = copy_freeze;
      read_data[11:8] = copy_ring_max;
    end
    if (sel_spectra) begin
      read_data = copy_spectra;
    end
    if (sel_events) begin
      read_data = {copy_zero, copy_dropped};
    end
    if (sel_phase) begin
      read_data[23:0] = copy_phase;
    end
  end

  assign apb_prdata = (done & read & !error) ? read_data : 32'd0;

endmodule
