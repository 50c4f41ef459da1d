// ============================================================================
// ted.sv : timing error detector top level
// ============================================================================

module ted #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sp_valid,
  input  logic         sp_first,
  input  logic [511:0] sp_data,
  output logic         tp_valid,
  output logic [23:0]  tp_phase,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  input  logic         scan_mode,
  // Scan chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]   scan_out
);

  assign scan_out = 9'd0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic rst;
  logic apb_rst;

  ted_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst       (rst)
  );

  ted_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_n     (presetn),
    .scan_mode (scan_mode),
    .rst       (apb_rst)
  );

  // ==========================================================================
  // Control
  // ==========================================================================

  logic        clk_core;

  logic        shadow_enable;
  logic        shadow_freeze;
  logic [6:0]  shadow_start;
  logic [6:0]  shadow_size;
  logic [4:0]  shadow_kp;
  logic [4:0]  shadow_ki;
  logic        commit_start;
  logic        commit_busy;
  logic        snapshot_start;
  logic        snapshot_idle;
  logic        snapshot_ready;
  logic        core_in_reset;

  logic        cfg_enable;
  logic [6:0]  cfg_start;
  logic [6:0]  cfg_size;
  logic [4:0]  cfg_kp;
  logic [4:0]  cfg_ki;
  logic        handshake_busy;

  logic [3:0]  status_ring_max;
  logic [31:0] status_spectra;
  logic [15:0] status_dropped;
  logic [15:0] status_zero;
  logic [23:0] status_phase;

  logic        hold_enable;
  logic        hold_freeze;
  logic [3:0]  hold_ring_max;
  logic [31:0] hold_spectra;
  logic [15:0] hold_dropped;
  logic [15:0] hold_zero;
  logic [23:0] hold_phase;

  logic        burst_active;
  logic        burst_dropped;
  logic        front_busy;
  logic [3:0]  ring_level;
  logic        back_busy;
  logic        zero_det;

  ted_apb #(.LANES(LANES)) u_apb (
    .pclk           (pclk),
    .apb_rst        (apb_rst),
    .scan_en        (scan_en),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .shadow_enable  (shadow_enable),
    .shadow_freeze  (shadow_freeze),
    .shadow_start   (shadow_start),
    .shadow_size    (shadow_size),
    .shadow_kp      (shadow_kp),
    .shadow_ki      (shadow_ki),
    .commit_start   (commit_start),
    .commit_busy    (commit_busy),
    .snapshot_start (snapshot_start),
    .snapshot_idle  (snapshot_idle),
    .snapshot_ready (snapshot_ready),
    .core_in_reset  (core_in_reset),
    .hold_enable    (hold_enable),
    .hold_freeze    (hold_freeze),
    .hold_ring_max  (hold_ring_max),
    .hold_spectra   (hold_spectra),
    .hold_dropped   (hold_dropped),
    .hold_zero      (hold_zero),
    .hold_phase     (hold_phase)
  );

  ted_cdc u_cdc (
    .clk             (clk),
    .rst             (rst),
    .pclk            (pclk),
    .apb_rst         (apb_rst),
    .scan_en         (scan_en),
    .shadow_enable   (shadow_enable),
    .shadow_freeze   (shadow_freeze),
    .shadow_start    (shadow_start),
    .shadow_size     (shadow_size),
    .shadow_kp       (shadow_kp),
    .shadow_ki       (shadow_ki),
    .commit_start    (commit_start),
    .commit_busy     (commit_busy),
    .snapshot_start  (snapshot_start),
    .snapshot_idle   (snapshot_idle),
    .snapshot_ready  (snapshot_ready),
    .core_in_reset   (core_in_reset),
    .cfg_enable      (cfg_enable),
    .cfg_start       (cfg_start),
    .cfg_size        (cfg_size),
    .cfg_kp          (cfg_kp),
    .cfg_ki          (cfg_ki),
    .handshake_busy  (handshake_busy),
    .status_ring_max (status_ring_max),
    .status_spectra  (status_spectra),
    .status_dropped  (status_dropped),
    .status_zero     (status_zero),
    .status_phase    (status_phase),
    .hold_enable     (hold_enable),
    .hold_freeze     (hold_freeze),
    .hold_ring_max   (hold_ring_max),
    .hold_spectra    (hold_spectra),
    .hold_dropped    (hold_dropped),
    .hold_zero       (hold_zero),
    .hold_phase      (hold_phase)
  );

  ted_ctrl u_ctrl (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .clk_core        (clk_core),
    .sp_valid        (sp_valid),
    .cfg_enable      (cfg_enable),
    .burst_active    (burst_active),
    .front_busy      (front_busy),
    .back_busy       (back_busy),
    .handshake_busy  (handshake_busy),
    .burst_dropped   (burst_dropped),
    .ring_level      (ring_level),
    .zero_det        (zero_det),
    .tp_valid        (tp_valid),
    .tp_phase        (tp_phase),
    .status_ring_max (status_ring_max),
    .status_spectra  (status_spectra),
    .status_dropped  (status_dropped),
    .status_zero     (status_zero),
    .status_phase    (status_phase)
  );

  // ==========================================================================
  // Front end
  // ==========================================================================

  logic [511:0]         capture_data;
  logic                 write_valid;
  logic [3:0]           write_beat;
  logic [6:0]           desc_start;
  logic [6:0]           desc_size;
  logic [4:0]           desc_kp;
  logic [4:0]           desc_ki;

  logic                 lane_valid;
  logic                 lane_first;
  logic                 lane_last;
  logic [LANES-1:0]     lane_inside;
  logic [LANES*16-1:0]  lane_ax;
  logic [LANES*16-1:0]  lane_ay;
  logic [LANES*16-1:0]  lane_bx;
  logic [LANES*16-1:0]  lane_by;
  logic [4:0]           lane_kp;
  logic [4:0]           lane_ki;

  ted_capture u_capture (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .cfg_enable    (cfg_enable),
    .cfg_start     (cfg_start),
    .cfg_size      (cfg_size),
    .cfg_kp        (cfg_kp),
    .cfg_ki        (cfg_ki),
    .sp_valid      (sp_valid),
    .sp_first      (sp_first),
    .sp_data       (sp_data),
    .capture_data  (capture_data),
    .write_valid   (write_valid),
    .write_beat    (write_beat),
    .desc_start    (desc_start),
    .desc_size     (desc_size),
    .desc_kp       (desc_kp),
    .desc_ki       (desc_ki),
    .burst_active  (burst_active),
    .burst_dropped (burst_dropped)
  );

  logic                 read_a;
  logic [2:0]           read_a_word;
  logic                 read_b;
  logic [5:0]           read_b_addr;
  logic                 release_valid;
  logic [2:0]           release_slot;
  logic [2:0]           slot_select;
  logic [3:0]           slot_offset;
  logic [6:0]           slot_size;
  logic [4:0]           slot_kp;
  logic [4:0]           slot_ki;
  logic [2:0]           write_slot;
  logic [255:0]         rdata_ax;
  logic [255:0]         rdata_ay;
  logic [255:0]         rdata_bx;
  logic [255:0]         rdata_by;

  // The slot keeps only the start within its first word
  ted_ring u_ring (
    .clk_core      (clk_core),
    .rst           (rst),
    .scan_en       (scan_en),
    .capture_data  (capture_data),
    .write_valid   (write_valid),
    .write_beat    (write_beat),
    .burst_dropped (burst_dropped),
    .desc_offset   (desc_start[3:0]),
    .desc_size     (desc_size),
    .desc_kp       (desc_kp),
    .desc_ki       (desc_ki),
    .read_a        (read_a),
    .read_a_word   (read_a_word),
    .read_b        (read_b),
    .read_b_addr   (read_b_addr),
    .release_valid (release_valid),
    .release_slot  (release_slot),
    .slot_select   (slot_select),
    .slot_offset   (slot_offset),
    .slot_size     (slot_size),
    .slot_kp       (slot_kp),
    .slot_ki       (slot_ki),
    .write_slot    (write_slot),
    .ring_level    (ring_level),
    .rdata_ax      (rdata_ax),
    .rdata_ay      (rdata_ay),
    .rdata_bx      (rdata_bx),
    .rdata_by      (rdata_by)
  );

  ted_fetch #(.LANES(LANES)) u_fetch (
    .clk_core      (clk_core),
    .rst           (rst),
    .scan_en       (scan_en),
    .write_valid   (write_valid),
    .write_beat    (write_beat),
    .burst_dropped (burst_dropped),
    .desc_start    (desc_start),
    .desc_size     (desc_size),
    .write_slot    (write_slot),
    .ring_level    (ring_level),
    .slot_offset   (slot_offset),
    .slot_size     (slot_size),
    .slot_kp       (slot_kp),
    .slot_ki       (slot_ki),
    .rdata_ax      (rdata_ax),
    .rdata_ay      (rdata_ay),
    .rdata_bx      (rdata_bx),
    .rdata_by      (rdata_by),
    .read_a        (read_a),
    .read_a_word   (read_a_word),
    .read_b        (read_b),
    .read_b_addr   (read_b_addr),
    .slot_select   (slot_select),
    .release_valid (release_valid),
    .release_slot  (release_slot),
    .lane_valid    (lane_valid),
    .lane_first    (lane_first),
    .lane_last     (lane_last),
    .lane_inside     (lane_inside),
    .lane_ax       (lane_ax),
    .lane_ay       (lane_ay),
    .lane_bx       (lane_bx),
    .lane_by       (lane_by),
    .lane_kp       (lane_kp),
    .lane_ki       (lane_ki),
    .front_busy    (front_busy)
  );

  // ==========================================================================
  // Back end
  // ==========================================================================

  logic [LANES*17-1:0] lane_xx_re;
  logic [LANES*17-1:0] lane_xx_im;
  logic [LANES*17-1:0] lane_xy_re;
  logic [LANES*17-1:0] lane_xy_im;
  logic [LANES*17-1:0] lane_yx_re;
  logic [LANES*17-1:0] lane_yx_im;
  logic [LANES*17-1:0] lane_yy_re;
  logic [LANES*17-1:0] lane_yy_im;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    ted_lane u_lane (
      .clk_core   (clk_core),
      .rst        (rst),
      .scan_en    (scan_en),
      .lane_valid (lane_valid),
      .lane_inside  (lane_inside[l]),
      .lane_ax    (lane_ax[16*l +: 16]),
      .lane_ay    (lane_ay[16*l +: 16]),
      .lane_bx    (lane_bx[16*l +: 16]),
      .lane_by    (lane_by[16*l +: 16]),
      .xx_re      (lane_xx_re[17*l +: 17]),
      .xx_im      (lane_xx_im[17*l +: 17]),
      .xy_re      (lane_xy_re[17*l +: 17]),
      .xy_im      (lane_xy_im[17*l +: 17]),
      .yx_re      (lane_yx_re[17*l +: 17]),
      .yx_im      (lane_yx_im[17*l +: 17]),
      .yy_re      (lane_yy_re[17*l +: 17]),
      .yy_im      (lane_yy_im[17*l +: 17])
    );
  end

  logic        round_valid;
  logic [17:0] round_xx_re;
  logic [17:0] round_xx_im;
  logic [17:0] round_xy_re;
  logic [17:0] round_xy_im;
  logic [17:0] round_yx_re;
  logic [17:0] round_yx_im;
  logic [17:0] round_yy_re;
  logic [17:0] round_yy_im;
  logic [4:0]  round_kp;
  logic [4:0]  round_ki;
  logic        accum_busy;

  ted_accum #(.LANES(LANES)) u_accum (
    .clk_core    (clk_core),
    .rst         (rst),
    .scan_en     (scan_en),
    .lane_valid  (lane_valid),
    .lane_first  (lane_first),
    .lane_last   (lane_last),
    .lane_kp     (lane_kp),
    .lane_ki     (lane_ki),
    .lane_xx_re  (lane_xx_re),
    .lane_xx_im  (lane_xx_im),
    .lane_xy_re  (lane_xy_re),
    .lane_xy_im  (lane_xy_im),
    .lane_yx_re  (lane_yx_re),
    .lane_yx_im  (lane_yx_im),
    .lane_yy_re  (lane_yy_re),
    .lane_yy_im  (lane_yy_im),
    .round_valid (round_valid),
    .round_xx_re (round_xx_re),
    .round_xx_im (round_xx_im),
    .round_xy_re (round_xy_re),
    .round_xy_im (round_xy_im),
    .round_yx_re (round_yx_re),
    .round_yx_im (round_yx_im),
    .round_yy_re (round_yy_re),
    .round_yy_im (round_yy_im),
    .round_kp    (round_kp),
    .round_ki    (round_ki),
    .busy        (accum_busy)
  );

  logic        det_valid;
  logic [37:0] det_re;
  logic [37:0] det_im;
  logic [4:0]  det_kp;
  logic [4:0]  det_ki;
  logic        det_busy;

  ted_det u_det (
    .clk_core      (clk_core),
    .rst           (rst),
    .scan_en       (scan_en),
    .round_valid   (round_valid),
    .round_xx_re   (round_xx_re),
    .round_xx_im   (round_xx_im),
    .round_xy_re   (round_xy_re),
    .round_xy_im   (round_xy_im),
    .round_yx_re   (round_yx_re),
    .round_yx_im   (round_yx_im),
    .round_yy_re   (round_yy_re),
    .round_yy_im   (round_yy_im),
    .round_kp      (round_kp),
    .round_ki      (round_ki),
    .upstream_busy (accum_busy),
    .det_valid     (det_valid),
    .det_re        (det_re),
    .det_im        (det_im),
    .det_kp        (det_kp),
    .det_ki        (det_ki),
    .busy          (det_busy)
  );

  logic        norm_valid;
  logic [15:0] norm_x;
  logic [15:0] norm_y;
  logic        norm_zero;
  logic [4:0]  norm_kp;
  logic [4:0]  norm_ki;
  logic        norm_busy;

  ted_norm u_norm (
    .clk_core      (clk_core),
    .rst           (rst),
    .scan_en       (scan_en),
    .det_valid     (det_valid),
    .det_re        (det_re),
    .det_im        (det_im),
    .det_kp        (det_kp),
    .det_ki        (det_ki),
    .upstream_busy (det_busy),
    .norm_valid    (norm_valid),
    .norm_x        (norm_x),
    .norm_y        (norm_y),
    .norm_zero     (norm_zero),
    .norm_kp       (norm_kp),
    .norm_ki       (norm_ki),
    .busy          (norm_busy)
  );

  logic        atan_valid;
  logic [15:0] atan_phase;
  logic        atan_zero;
  logic [4:0]  atan_kp;
  logic [4:0]  atan_ki;
  logic        atan_busy;

  ted_atan u_atan (
    .clk_core      (clk_core),
    .rst           (rst),
    .scan_en       (scan_en),
    .norm_valid    (norm_valid),
    .norm_x        (norm_x),
    .norm_y        (norm_y),
    .norm_zero     (norm_zero),
    .norm_kp       (norm_kp),
    .norm_ki       (norm_ki),
    .upstream_busy (norm_busy),
    .atan_valid    (atan_valid),
    .atan_phase    (atan_phase),
    .atan_zero     (atan_zero),
    .atan_kp       (atan_kp),
    .atan_ki       (atan_ki),
    .busy          (atan_busy)
  );

  ted_loop u_loop (
    .clk_core      (clk_core),
    .rst           (rst),
    .scan_en       (scan_en),
    .atan_valid    (atan_valid),
    .atan_phase    (atan_phase),
    .atan_zero     (atan_zero),
    .atan_kp       (atan_kp),
    .atan_ki       (atan_ki),
    .upstream_busy (atan_busy),
    .tp_valid      (tp_valid),
    .tp_phase      (tp_phase),
    .zero_det      (zero_det),
    .back_busy     (back_busy)
  );

endmodule
