// =============================================================================
// ted_ref_pkg.sv  Bit-exact reference of the detector arithmetic
// =============================================================================

package ted_ref_pkg;

  // ---------------------------------------------------------------------------
  // Types and constants
  // ---------------------------------------------------------------------------

  typedef logic [8191:0] spectrum_t;

  typedef struct packed {
    logic       enable;
    logic       freeze;
    logic [6:0] start;
    logic [6:0] size;
    logic [4:0] kp;
    logic [4:0] ki;
  } config_t;

  typedef struct {
    longint sum_re [4];
    longint sum_im [4];
    longint round_re [4];
    longint round_im [4];
    longint det_re;
    longint det_im;
    int     shift;
    int     x0;
    int     y0;
    logic [15:0] phase;
    bit     zero;
  } detail_t;

  localparam config_t RESET_CONFIG = '{enable: 1'b0, freeze: 1'b0, start: 7'd0, size: 7'd64, kp: 5'd2, ki: 5'd6};

  localparam int ANGLE [16] = '{131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
                                652, 326, 163, 81, 41, 20, 10, 5};

  // ---------------------------------------------------------------------------
  // Bins
  // ---------------------------------------------------------------------------

  // Polarization 0 is X, 1 is Y. Part 0 is I, 1 is Q.
  function automatic int bin_part(spectrum_t spectrum, int polarization, int bin, int part);
    logic [7:0] value;
    int position;
    position = 512 * (bin / 16) + 256 * polarization + 16 * (bin % 16) + 8 * part;
    value = spectrum[position +: 8];
    return int'($signed(value));
  endfunction

  // ---------------------------------------------------------------------------
  // Fixed-width helpers
  // ---------------------------------------------------------------------------

  function automatic int wrap18(int value);
    logic [17:0] bits;
    bits = value[17:0];
    return int'($signed(bits));
  endfunction

  function automatic int wrap20(int value);
    logic [19:0] bits;
    bits = value[19:0];
    return int'({12'd0, bits});
  endfunction

  // Redundant sign bits below bit 37 of a 38-bit value
  function automatic int redundant_signs(longint value);
    logic [37:0] bits;
    int count;
    bits = value[37:0];
    count = 0;
    for (int b = 36; b >= 0; b--) begin
      if (bits[b] != bits[37]) break;
      count++;
    end
    return count;
  endfunction

  // ---------------------------------------------------------------------------
  // Arctangent
  // ---------------------------------------------------------------------------

  function automatic logic [15:0] cordic_phase(int x0, int y0);
    int x;
    int y;
    int z;
    int x_next;
    int y_next;

    // quadrant fold
    if (x0 < 0) begin
      x = wrap18(-x0);
      y = wrap18(-y0);
      z = 1 << 19;
    end else begin
      x = x0;
      y = y0;
      z = 0;
    end

    // micro-rotations
    for (int i = 0; i < 16; i++) begin
      if (y >= 0) begin
        x_next = x + (y >>> i);
        y_next = y - (x >>> i);
        z = z + ANGLE[i];
      end else begin
        x_next = x - (y >>> i);
        y_next = y + (x >>> i);
        z = z - ANGLE[i];
      end
      x = wrap18(x_next);
      y = wrap18(y_next);
      z = wrap20(z);
    end

    return 16'((z + 8) >> 4);
  endfunction

  // ---------------------------------------------------------------------------
  // Determinant to phase
  // ---------------------------------------------------------------------------

  function automatic void normalize(longint det_re, longint det_im, output int shift,
                                    output int x0, output int y0);
    logic [37:0] shifted_re;
    logic [37:0] shifted_im;
    int shift_re;
    int shift_im;
    shift_re = redundant_signs(det_re);
    shift_im = redundant_signs(det_im);
    shift = (shift_re < shift_im) ? shift_re : shift_im;
    shifted_re = det_re[37:0] << shift;
    shifted_im = det_im[37:0] << shift;
    x0 = int'($signed(shifted_re[37:22]));
    y0 = int'($signed(shifted_im[37:22]));
  endfunction

  function automatic logic [15:0] det_phase(longint det_re, longint det_im);
    int shift;
    int x0;
    int y0;
    if (det_re == 0 && det_im == 0) return 16'd0;
    normalize(det_re, det_im, shift, x0, y0);
    return cordic_phase(x0, y0);
  endfunction

  // ---------------------------------------------------------------------------
  // Window sums, rounding and determinant
  // ---------------------------------------------------------------------------

  // Entry order: XX, XY, YX, YY
  function automatic detail_t spectrum_detail(spectrum_t spectrum, int start, int size);
    detail_t detail;
    int a_i;
    int a_q;
    int b_i;
    int b_q;
    int entry;
    longint first_re;
    longint first_im;
    longint second_re;
    longint second_im;

    for (int e = 0; e < 4; e++) begin
      detail.sum_re[e] = 0;
      detail.sum_im[e] = 0;
    end

    // products and sums
    for (int k = start; k < start + size; k++) begin
      for (int p = 0; p < 2; p++) begin
        for (int q = 0; q < 2; q++) begin
          entry = 2 * p + q;
          a_i = bin_part(spectrum, p, k, 0);
          a_q = bin_part(spectrum, p, k, 1);
          b_i = bin_part(spectrum, q, k + 128, 0);
          b_q = bin_part(spectrum, q, k + 128, 1);
          detail.sum_re[entry] += longint'(a_i * b_i + a_q * b_q);
          detail.sum_im[entry] += longint'(a_q * b_i - a_i * b_q);
        end
      end
    end

    // rounding
    for (int e = 0; e < 4; e++) begin
      detail.round_re[e] = (detail.sum_re[e] + 16) >>> 5;
      detail.round_im[e] = (detail.sum_im[e] + 16) >>> 5;
    end

    // determinant
    first_re = detail.round_re[0] * detail.round_re[3] - detail.round_im[0] * detail.round_im[3];
    first_im = detail.round_re[0] * detail.round_im[3] + detail.round_im[0] * detail.round_re[3];
    second_re = detail.round_re[1] * detail.round_re[2] - detail.round_im[1] * detail.round_im[2];
    second_im = detail.round_re[1] * detail.round_im[2] + detail.round_im[1] * detail.round_re[2];
    detail.det_re = first_re - second_re;
    detail.det_im = first_im - second_im;

    // phase
    detail.zero = (detail.det_re == 0 && detail.det_im == 0);
    if (detail.zero) begin
      detail.shift = 0;
      detail.x0 = 0;
      detail.y0 = 0;
      detail.phase = 16'd0;
    end else begin
      normalize(detail.det_re, detail.det_im, detail.shift, detail.x0, detail.y0);
      detail.phase = cordic_phase(detail.x0, detail.y0);
    end
    return detail;
  endfunction

  // ---------------------------------------------------------------------------
  // Loop filter
  // ---------------------------------------------------------------------------

  function automatic logic [31:0] gain_term(logic [15:0] error, int gain);
    logic [31:0] extended;
    extended = {{16{error[15]}}, error};
    return extended << (16 - gain);
  endfunction

  // Updates the integrator and returns the timing-phase word
  function automatic logic [23:0] loop_step(logic [15:0] phase, int kp, int ki,
                                            inout logic [31:0] integrator);
    logic [15:0] error;
    logic [31:0] word;
    error = -phase;
    integrator = integrator + gain_term(error, ki);
    word = integrator + gain_term(error, kp);
    return word[31:8];
  endfunction

  // A frozen spectrum repeats the last word and leaves the integrator alone
  function automatic logic [23:0] loop_word(logic [15:0] phase, config_t value, logic [23:0] last_word,
                                            inout logic [31:0] integrator);
    if (value.freeze) begin
      return last_word;
    end
    return loop_step(phase, int'(value.kp), int'(value.ki), integrator);
  endfunction

endpackage
