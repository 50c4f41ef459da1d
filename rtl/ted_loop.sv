// ============================================================================
// ted_loop.sv  PI loop filter and timing-phase output register
// ============================================================================

module ted_loop (
  input  logic        clk_core,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        atan_valid,
  input  logic [15:0] atan_phase,
  input  logic        atan_zero,
  input  logic [4:0]  atan_kp,
  input  logic [4:0]  atan_ki,
  input  logic        upstream_busy,
  output logic        tp_valid,
  output logic [23:0] tp_phase,
  output logic        zero_det,
  output logic        back_busy
);

  logic        clk_loop;
  logic        term_valid;
  logic        term_zero;
  logic        term_freeze;
  logic [15:0] error;
  logic [31:0] error_wide;
  logic [4:0]  shift_p;
  logic [4:0]  shift_i;
  logic [31:0] term_p;
  logic [31:0] term_i;
  logic [31:0] integ;
  logic [31:0] integ_next;

  // Unit clock gate
  ted_clock_gate u_gate (
    .clk         (clk_core),
    .enable      (atan_valid | term_valid | tp_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (clk_loop)
  );

  // A spectrum that carries KI = 31 is frozen. It still gives its word, but
  // the integrator and the phase keep their values.
  localparam logic [4:0] KI_FROZEN = 5'd31;

  // Error and gain terms
  assign error      = -atan_phase;
  assign error_wide = {{16{error[15]}}, error};
  assign shift_p    = 5'd16 - atan_kp;
  assign shift_i    = 5'd16 - atan_ki;

  always_ff @(posedge clk_loop) begin
    if (rst) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= atan_valid;
    end
  end

  always_ff @(posedge clk_loop) begin
    term_p      <= error_wide << shift_p;
    term_i      <= error_wide << shift_i;
    term_zero   <= atan_zero;
    term_freeze <= atan_ki == KI_FROZEN;
  end

  // Integrator and output word
  assign integ_next = integ + term_i;

  always_ff @(posedge clk_loop) begin
    if (rst) begin
      integ    <= '0;
      tp_valid <= 1'b0;
      tp_phase <= '0;
      zero_det <= 1'b0;
    end else begin
      tp_valid <= term_valid;
      zero_det <= term_valid & term_zero;
      if (term_valid && !term_freeze) begin
        integ    <= integ_next;
        tp_phase <= 24'((integ + term_i + term_p) >> 8);
      end
    end
  end

  assign back_busy = upstream_busy | term_valid | tp_valid;

  // Spacing check
  always_ff @(posedge clk_loop) begin
    if (!rst) begin
      assert (!(atan_valid && term_valid))
        else $error("ted_loop: new spectrum while busy");
    end
  end

endmodule
