// =============================================================================
// ted_tb.sv  Self-checking top-level testbench of ted
// =============================================================================

`timescale 1ns / 1ps

module ted_tb;

  import ted_ref_pkg::*;

  // ---------------------------------------------------------------------------
  // Register map and limits
  // ---------------------------------------------------------------------------

  localparam logic [11:0] ADDR_ID      = 12'h000;
  localparam logic [11:0] ADDR_CTRL    = 12'h004;
  localparam logic [11:0] ADDR_WINDOW  = 12'h008;
  localparam logic [11:0] ADDR_GAIN    = 12'h00C;
  localparam logic [11:0] ADDR_COMMIT  = 12'h010;
  localparam logic [11:0] ADDR_STATUS  = 12'h014;
  localparam logic [11:0] ADDR_SPECTRA = 12'h018;
  localparam logic [11:0] ADDR_EVENTS  = 12'h01C;
  localparam logic [11:0] ADDR_PHASE   = 12'h020;

  localparam logic [23:0] ID_PART_VERSION = 24'h7ED002;

  localparam int STALL_CYCLES   = 150;
  localparam int APB_WAIT_LIMIT = 400;
  localparam int FLUSH_CYCLES   = 8;
  localparam int RESET_EDGES    = 4;
  localparam int ERROR_LIMIT    = 30;
  localparam int HYPOTHESIS_CAP = 64;

  localparam real PCLK_HALF_NS  = 5.0;
  localparam real RESET_MIN_NS  = 30.0;

  // read outcomes accepted by reg_read
  localparam int EXPECT_OKAY  = 0;
  localparam int EXPECT_ERROR = 1;
  localparam int EXPECT_ANY   = 2;

  // ---------------------------------------------------------------------------
  // Ports and design
  // ---------------------------------------------------------------------------

  logic         clk         = 1'b0;
  logic         rst_n       = 1'b0;
  logic         sp_valid    = 1'b0;
  logic         sp_first    = 1'b0;
  logic [511:0] sp_data     = '0;
  logic         tp_valid;
  logic [23:0]  tp_phase;
  logic         pclk        = 1'b0;
  logic         presetn     = 1'b0;
  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [11:0]  apb_paddr   = '0;
  logic [31:0]  apb_pwdata  = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en     = 1'b0;
  logic         scan_mode   = 1'b0;
  logic [8:0]   scan_in     = '0;
  logic [8:0]   scan_out;

  ted dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .sp_valid    (sp_valid),
    .sp_first    (sp_first),
    .sp_data     (sp_data),
    .tp_valid    (tp_valid),
    .tp_phase    (tp_phase),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Run state
  // ---------------------------------------------------------------------------

  string  test_name = "workload";
  int     seed = 1;
  real    clk_period = 0.941;
  int     lanes = 4;
  real    latency_limit = 54.0;
  int     error_count = 0;
  bit     check_outputs = 1'b0;
  bit     power_up_done = 1'b0;
  longint edge_count = 0;
  int     commit_count = 0;
  int     core_reset_count = 0;
  int     apb_reset_count = 0;
  int     latency_max = 0;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  initial begin : core_clock
    int  period_ps;
    real high_ns;
    real low_ns;
    void'($value$plusargs("period_ns=%f", clk_period));
    period_ps = int'(clk_period * 1000.0);
    high_ns = real'(period_ps / 2) / 1000.0;
    low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    #0.3;
    forever begin
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
      #(low_ns);
    end
  end

  // The APB clock starts at an odd offset, so the two clocks never keep a fixed phase.
  initial begin : apb_clock
    #1.37;
    forever begin
      pclk = 1'b1;
      #(PCLK_HALF_NS);
      pclk = 1'b0;
      #(PCLK_HALF_NS);
    end
  end

  // ---------------------------------------------------------------------------
  // Error reporting
  // ---------------------------------------------------------------------------

  function automatic void report_error(string message);
    error_count++;
    if (error_count <= ERROR_LIMIT) begin
      $display("ERROR %0.3f ns edge %0d: %s", $realtime, edge_count, message);
    end
  endfunction

  task automatic finish_run();
    $display("summary: %0d spectra accepted, %0d commits, %0d core resets, %0d APB resets, latency max %0d",
             entries.size(), commit_count, core_reset_count, apb_reset_count, latency_max);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  endtask

  always @(negedge clk) begin
    if (error_count > ERROR_LIMIT) begin
      finish_run();
    end
  end

  function automatic int larger(int a, int b);
    return (a > b) ? a : b;
  endfunction

  // ---------------------------------------------------------------------------
  // Configuration epochs
  // ---------------------------------------------------------------------------

  // Every configuration that the core can hold gets an epoch, in the order the core
  // can apply them. A spectrum accepted at an edge may use any epoch from
  // epoch_low (surely applied) to epoch_high (possibly applied) at that edge.
  config_t epoch_config [$];
  int      epoch_low = 0;
  int      epoch_high = 0;
  int      last_commit_epoch = -1;
  config_t shadow = RESET_CONFIG;

  function automatic int add_epoch(config_t value);
    epoch_config.push_back(value);
    return epoch_config.size() - 1;
  endfunction

  function automatic void confirm_commits();
    if (last_commit_epoch > epoch_low) begin
      epoch_low = last_commit_epoch;
    end
  endfunction

  function automatic bit config_legal(config_t value);
    return value.size >= 1 && value.size <= 64 && int'(value.start) + int'(value.size) <= 128
           && value.kp <= 16 && value.ki <= 16;
  endfunction

  function automatic config_t make_config(bit enable, int start, int size, int kp, int ki, bit freeze = 1'b0);
    config_t value;
    value.enable = enable;
    value.freeze = freeze;
    value.start = 7'(start);
    value.size = 7'(size);
    value.kp = 5'(kp);
    value.ki = 5'(ki);
    return value;
  endfunction

  // ---------------------------------------------------------------------------
  // Expected spectra and scoreboard
  // ---------------------------------------------------------------------------

  typedef struct {
    spectrum_t data;
    int        epoch_low;
    int        epoch_high;
    longint    first_edge;
    longint    last_edge;
    longint    delivered_edge;
    int        latency;
    bit        stall_reported;
  } entry_t;

  typedef struct {
    int          index;
    int          epoch;
    logic [31:0] integrator;
    logic [23:0] word;
    int          delivered;
    int          zeros;
  } hypothesis_t;

  entry_t      entries [$];
  hypothesis_t hypotheses [$];
  logic [23:0] observed_words [$];
  longint      observed_edges [$];
  int          reset_epoch = 0;

  function automatic void restart_scoreboard(int index, int epoch);
    hypothesis_t fresh;
    fresh.index = index;
    fresh.epoch = epoch;
    fresh.integrator = 32'd0;
    fresh.word = 24'd0;
    fresh.delivered = 0;
    fresh.zeros = 0;
    hypotheses.delete();
    hypotheses.push_back(fresh);
  endfunction

  // Epoch a hypothesis moves to when the entry was never accepted, or -1
  function automatic int skip_epoch(int index, int floor);
    if (entries[index].stall_reported) begin
      return floor;
    end
    for (int e = larger(floor, entries[index].epoch_low); e <= entries[index].epoch_high; e++) begin
      if (!epoch_config[e].enable) begin
        return e;
      end
    end
    return -1;
  endfunction

  function automatic bit same_hypothesis(hypothesis_t a, hypothesis_t b);
    return a.index == b.index && a.epoch == b.epoch && a.integrator == b.integrator && a.word == b.word
           && a.delivered == b.delivered && a.zeros == b.zeros;
  endfunction

  function automatic void match_word(logic [23:0] word);
    hypothesis_t next [$];
    hypothesis_t kept [$];
    int          next_latency [$];
    bit          in_limit;
    hypothesis_t candidate;
    detail_t     detail;
    logic [31:0] integrator;
    logic [23:0] expected;
    string       first_miss;
    bit          duplicate;
    int          index;
    int          floor;
    int          skip;

    first_miss = "";
    foreach (hypotheses[h]) begin
      index = hypotheses[h].index;
      floor = hypotheses[h].epoch;
      while (index < entries.size()) begin
        for (int e = larger(floor, entries[index].epoch_low); e <= entries[index].epoch_high; e++) begin
          if (!epoch_config[e].enable) begin
            continue;
          end
          detail = spectrum_detail(entries[index].data, int'(epoch_config[e].start), int'(epoch_config[e].size));
          integrator = hypotheses[h].integrator;
          expected = loop_word(detail.phase, epoch_config[e], hypotheses[h].word, integrator);
          if (expected == word) begin
            candidate = hypotheses[h];
            candidate.index = index + 1;
            candidate.epoch = e;
            candidate.integrator = integrator;
            candidate.word = expected;
            candidate.delivered++;
            candidate.zeros += int'(detail.zero);
            duplicate = 1'b0;
            foreach (next[n]) begin
              if (same_hypothesis(next[n], candidate)) begin
                duplicate = 1'b1;
              end
            end
            if (!duplicate) begin
              next.push_back(candidate);
              next_latency.push_back(int'(edge_count - entries[index].last_edge));
            end
          end else if (first_miss == "") begin
            first_miss = $sformatf("spectrum %0d (beat 15 at edge %0d) expects %h: phase %h zero %0d, s=%0d W=%0d KP=%0d KI=%0d FREEZE=%0d",
                                   index, entries[index].last_edge, expected, detail.phase, detail.zero,
                                   epoch_config[e].start, epoch_config[e].size, epoch_config[e].kp, epoch_config[e].ki,
                                   epoch_config[e].freeze);
          end
        end
        skip = skip_epoch(index, floor);
        if (skip < 0) begin
          break;
        end
        floor = skip;
        index++;
      end
    end

    // Frozen spectra repeat the last word, so where acceptance is uncertain
    // one word can match several spectra. A match past the latency limit is
    // then dropped if another one lies within it.
    if (next.size() > 0) begin
      in_limit = 1'b0;
      foreach (next_latency[n]) begin
        if (real'(next_latency[n]) <= latency_limit) begin
          in_limit = 1'b1;
        end
      end
      if (!in_limit) begin
        report_error($sformatf("spectrum %0d latency %0d cycles exceeds %0.1f", next[0].index - 1, next_latency[0],
                               latency_limit));
      end
      foreach (next[n]) begin
        if ((in_limit && real'(next_latency[n]) > latency_limit) || kept.size() >= HYPOTHESIS_CAP) begin
          continue;
        end
        kept.push_back(next[n]);
        entries[next[n].index - 1].delivered_edge = edge_count;
        entries[next[n].index - 1].latency = next_latency[n];
        latency_max = larger(latency_max, next_latency[n]);
      end
      hypotheses = kept;
      return;
    end

    // On a miss the first expectation is taken as delivered, so that checking goes on.
    if (first_miss == "") begin
      report_error($sformatf("unexpected tp_valid, tp_phase %h, no spectrum outstanding", word));
      return;
    end
    report_error($sformatf("tp_phase %h wrong: %s", word, first_miss));
    index = hypotheses[0].index;
    floor = hypotheses[0].epoch;
    while (index < entries.size()) begin
      for (int e = larger(floor, entries[index].epoch_low); e <= entries[index].epoch_high; e++) begin
        if (epoch_config[e].enable) begin
          detail = spectrum_detail(entries[index].data, int'(epoch_config[e].start), int'(epoch_config[e].size));
          integrator = hypotheses[0].integrator;
          hypotheses[0].word = loop_word(detail.phase, epoch_config[e], hypotheses[0].word, integrator);
          hypotheses[0].integrator = integrator;
          hypotheses[0].index = index + 1;
          hypotheses[0].epoch = e;
          hypotheses[0].delivered++;
          hypotheses[0].zeros += int'(detail.zero);
          entries[index].delivered_edge = edge_count;
          candidate = hypotheses[0];
          hypotheses.delete();
          hypotheses.push_back(candidate);
          return;
        end
      end
      skip = skip_epoch(index, floor);
      if (skip < 0) begin
        break;
      end
      floor = skip;
      index++;
    end
  endfunction

  // A spectrum that must have been accepted and is overdue is reported once.
  function automatic void stall_check();
    int index;
    int floor;
    int skip;
    if (hypotheses.size() != 1) begin
      return;
    end
    index = hypotheses[0].index;
    floor = hypotheses[0].epoch;
    while (index < entries.size()) begin
      if (edge_count - entries[index].last_edge <= STALL_CYCLES) begin
        return;
      end
      skip = skip_epoch(index, floor);
      if (skip < 0) begin
        report_error($sformatf("spectrum %0d (beat 15 at edge %0d) not delivered after %0d cycles",
                               index, entries[index].last_edge, STALL_CYCLES));
        entries[index].stall_reported = 1'b1;
        return;
      end
      floor = skip;
      index++;
    end
  endfunction

  // True when some hypothesis has every accepted spectrum accounted for
  function automatic bit all_delivered();
    int index;
    int floor;
    int skip;
    foreach (hypotheses[h]) begin
      index = hypotheses[h].index;
      floor = hypotheses[h].epoch;
      while (index < entries.size()) begin
        skip = skip_epoch(index, floor);
        if (skip < 0) begin
          break;
        end
        floor = skip;
        index++;
      end
      if (index >= entries.size()) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ---------------------------------------------------------------------------
  // Output monitor
  // ---------------------------------------------------------------------------

  // At power-up the flops hold whatever they started with until the
  // synchronized reset reaches them at the fourth clk edge after rst_n
  // falls, so tp_valid is read from that edge on.
  always @(negedge clk) begin
    if (power_up_done || edge_count >= RESET_EDGES) begin
      if (tp_valid === 1'b1) begin
        observed_words.push_back(tp_phase);
        observed_edges.push_back(edge_count);
        match_word(tp_phase);
      end else if (tp_valid !== 1'b0 && check_outputs) begin
        report_error($sformatf("tp_valid is %b", tp_valid));
      end
    end
    stall_check();
  end

  // ---------------------------------------------------------------------------
  // Framing model
  // ---------------------------------------------------------------------------

  bit        frame_active = 1'b0;
  bit        frame_sure = 1'b0;
  int        frame_beat = 0;
  spectrum_t frame_data;
  int        frame_low = 0;
  int        frame_high = 0;
  longint    frame_first_edge = 0;
  int        drops_low = 0;
  int        drops_high = 0;
  int        bursts_since_reset = 0;

  function automatic void frame_drop();
    if (frame_active) begin
      drops_high++;
      if (frame_sure) begin
        drops_low++;
      end
    end
    frame_active = 1'b0;
  endfunction

  function automatic void frame_step();
    entry_t entry;
    bit     may_enable;
    bit     may_disable;

    if (!rst_n) begin
      frame_active = 1'b0;
      return;
    end

    if (sp_valid && sp_first) begin
      frame_drop();
      may_enable = 1'b0;
      may_disable = 1'b0;
      for (int e = epoch_low; e <= epoch_high; e++) begin
        if (epoch_config[e].enable) begin
          may_enable = 1'b1;
        end else begin
          may_disable = 1'b1;
        end
      end
      if (may_enable) begin
        frame_active = 1'b1;
        frame_sure = !may_disable;
        frame_beat = 0;
        frame_data[511:0] = sp_data;
        frame_low = epoch_low;
        frame_high = epoch_high;
        frame_first_edge = edge_count;
        bursts_since_reset++;
      end
    end else if (sp_valid) begin
      if (frame_active) begin
        frame_beat++;
        frame_data[512 * frame_beat +: 512] = sp_data;
        if (frame_beat == 15) begin
          entry.data = frame_data;
          entry.epoch_low = frame_low;
          entry.epoch_high = frame_high;
          entry.first_edge = frame_first_edge;
          entry.last_edge = edge_count;
          entry.delivered_edge = -1;
          entry.latency = -1;
          entry.stall_reported = 1'b0;
          entries.push_back(entry);
          frame_active = 1'b0;
        end
      end
    end else begin
      frame_drop();
    end
  endfunction

  always @(posedge clk) begin
    edge_count = edge_count + 1;
    frame_step();
  end

  // ---------------------------------------------------------------------------
  // Reset bookkeeping
  // ---------------------------------------------------------------------------

  // CORE_RESET as the bench expects it: -1 unknown, else its value
  int core_reset_flag = -1;

  // A core reset returns the active configuration to its reset value at once in
  // the model. Spectra still in flight may come out for a few cycles, until the
  // synchronized reset acts, and are then forgotten.
  always begin
    @(negedge rst_n);
    if (power_up_done) begin
      reset_epoch = add_epoch(RESET_CONFIG);
      epoch_low = reset_epoch;
      epoch_high = reset_epoch;
      last_commit_epoch = -1;
      frame_active = 1'b0;
      drops_low = 0;
      drops_high = 0;
      bursts_since_reset = 0;
      core_reset_count++;
      if (presetn) begin
        core_reset_flag = 1;
      end
      repeat (FLUSH_CYCLES) @(posedge clk);
      restart_scoreboard(entries.size(), reset_epoch);
      observed_words.delete();
      observed_edges.delete();
    end
  end

  always begin
    @(negedge presetn);
    if (power_up_done) begin
      last_commit_epoch = -1;
      shadow = RESET_CONFIG;
      apb_reset_count++;
      core_reset_flag = 0;
    end
  end

  // ---------------------------------------------------------------------------
  // Spectrum bus driver
  // ---------------------------------------------------------------------------

  task automatic drive(bit valid, bit first, logic [511:0] data);
    @(negedge clk);
    sp_valid = valid;
    sp_first = first;
    sp_data = data;
  endtask

  task automatic send_beats(spectrum_t data, int count);
    for (int beat = 0; beat < count; beat++) begin
      drive(1'b1, beat == 0, data[512 * beat +: 512]);
    end
  endtask

  task automatic send_spectrum(spectrum_t data);
    send_beats(data, 16);
  endtask

  // Idle cycles hold the data bus unless noise is asked for
  task automatic send_idle(int cycles, bit noise = 1'b0);
    logic [511:0] data;
    for (int c = 0; c < cycles; c++) begin
      data = sp_data;
      if (noise) begin
        for (int w = 0; w < 16; w++) begin
          data[32 * w +: 32] = $urandom();
        end
      end
      drive(1'b0, noise && ($urandom_range(0, 3) == 0), data);
    end
  endtask

  task automatic send_stray(int count);
    logic [511:0] data;
    for (int c = 0; c < count; c++) begin
      for (int w = 0; w < 16; w++) begin
        data[32 * w +: 32] = $urandom();
      end
      drive(1'b1, 1'b0, data);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Spectrum data
  // ---------------------------------------------------------------------------

  localparam int KIND_UNIFORM = 0;
  localparam int KIND_EXTREME = 1;
  localparam int KIND_SMALL   = 2;
  localparam int KIND_ZERO    = 3;
  localparam int KIND_SPARSE  = 4;

  function automatic spectrum_t random_spectrum(int kind);
    spectrum_t   spectrum;
    logic [7:0]  extremes [4] = '{8'h80, 8'h7F, 8'h81, 8'h00};
    for (int w = 0; w < 256; w++) begin
      spectrum[32 * w +: 32] = $urandom();
    end
    case (kind)
      KIND_EXTREME: begin
        for (int b = 0; b < 1024; b++) begin
          spectrum[8 * b +: 8] = extremes[$urandom_range(0, 3)];
        end
      end
      KIND_SMALL: begin
        for (int b = 0; b < 1024; b++) begin
          spectrum[8 * b +: 8] = 8'($signed($urandom_range(0, 4)) - 2);
        end
      end
      KIND_ZERO: begin
        for (int beat = 0; beat < 16; beat++) begin
          spectrum[512 * beat + 256 +: 256] = spectrum[512 * beat +: 256];
        end
      end
      KIND_SPARSE: begin
        for (int b = 0; b < 1024; b++) begin
          if ($urandom_range(0, 15) != 0) begin
            spectrum[8 * b +: 8] = 8'd0;
          end
        end
      end
      default: begin
      end
    endcase
    return spectrum;
  endfunction

  function automatic int random_kind();
    int draw;
    draw = $urandom_range(0, 19);
    if (draw < 10) return KIND_UNIFORM;
    if (draw < 13) return KIND_EXTREME;
    if (draw < 16) return KIND_SMALL;
    if (draw < 18) return KIND_ZERO;
    return KIND_SPARSE;
  endfunction

  // Polarization 0 is X, 1 is Y
  function automatic void set_bin(inout spectrum_t spectrum, input int polarization, input int bin,
                                  input int value_i, input int value_q);
    int position;
    position = 512 * (bin / 16) + 256 * polarization + 16 * (bin % 16);
    spectrum[position +: 8] = 8'(value_i);
    spectrum[position + 8 +: 8] = 8'(value_q);
  endfunction

  // ---------------------------------------------------------------------------
  // Spectra with chosen window sums
  // ---------------------------------------------------------------------------

  function automatic int divide_nearest(int numerator, int denominator);
    return (numerator >= 0) ? (numerator + denominator / 2) / denominator
                            : -((-numerator + denominator / 2) / denominator);
  endfunction

  // The 64-pair window from start is filled in bin pairs (k, k+1). Both bins of a
  // pair carry the same X values and opposite Y values, so C_XY and C_YX cancel
  // and R_XX and R_YY are set apart. A pair adds 2 * a * conj(b) to its entry,
  // which makes R the sum of the pair terms over 16. Pairs 0 to 30 use b = 127
  // and pair 31 uses b = 1, which reaches any R up to 31,250 per part.
  function automatic void set_entry(inout spectrum_t spectrum, input int start, input int polarization,
                                    input int round_re, input int round_im);
    int coarse [2];
    int fine [2];
    int share [2];
    int pair_start;
    coarse[0] = divide_nearest(16 * round_re, 127);
    coarse[1] = divide_nearest(16 * round_im, 127);
    fine[0] = 16 * round_re - 127 * coarse[0];
    fine[1] = 16 * round_im - 127 * coarse[1];
    if (coarse[0] > 31 * 127 || coarse[0] < -31 * 127 || coarse[1] > 31 * 127 || coarse[1] < -31 * 127) begin
      report_error($sformatf("bench: R = (%0d, %0d) out of reach of the bin pairs", round_re, round_im));
    end
    for (int m = 0; m < 32; m++) begin
      pair_start = start + 2 * m;
      for (int part = 0; part < 2; part++) begin
        share[part] = coarse[part] / 31;
        if (m < ((coarse[part] % 31 < 0) ? -(coarse[part] % 31) : coarse[part] % 31)) begin
          share[part] += (coarse[part] < 0) ? -1 : 1;
        end
        if (m == 31) begin
          share[part] = fine[part];
        end
      end
      set_bin(spectrum, polarization, pair_start, share[0], share[1]);
      set_bin(spectrum, polarization, pair_start + 128, (m == 31) ? 1 : 127, 0);
      if (polarization == 0) begin
        set_bin(spectrum, 0, pair_start + 1, share[0], share[1]);
        set_bin(spectrum, 0, pair_start + 129, (m == 31) ? 1 : 127, 0);
      end else begin
        set_bin(spectrum, 1, pair_start + 1, -share[0], -share[1]);
        set_bin(spectrum, 1, pair_start + 129, (m == 31) ? -1 : -127, 0);
      end
    end
  endfunction

  // Full-scale window: X(k) = (-128, -128) and Y = (127, 127) in both halves
  // with alternating sign, so R_YY = 64516 and R_XX = 2 * X(k) * conj(X(k+128)).
  function automatic void set_full_scale(inout spectrum_t spectrum, input int start, input int second_i,
                                         input int second_q);
    int sign;
    for (int k = start; k < start + 64; k++) begin
      sign = ((k - start) % 2 == 0) ? 1 : -1;
      set_bin(spectrum, 0, k, -128, -128);
      set_bin(spectrum, 0, k + 128, second_i, second_q);
      set_bin(spectrum, 1, k, 127 * sign, 127 * sign);
      set_bin(spectrum, 1, k + 128, 127 * sign, 127 * sign);
    end
  endfunction

  // Window sums whose determinant needs the given normalization shift (6 to 36).
  // The imaginary part sets the shift when imag is set. The other part is
  // 2^(1 + variant) times smaller for variants 0 to 2, zero for 3 and equal for 4.
  // D = R_XX * R_YY, with R_YY real up to 2^14 for shifts of 8 and more and
  // R_YY = c(1 - j) for the largest determinants.
  function automatic void shift_sums(input int shift, input bit imag, input bit negative, input int variant,
                                     output int xx_re, output int xx_im, output int yy_re, output int yy_im);
    int top;
    int scale;
    int big;
    int delta;
    top = 36 - shift;
    if (top <= 28) begin
      scale = (top > 14) ? top - 14 : 0;
      yy_re = 1 << scale;
      yy_im = 0;
      if (top == 0) begin
        big = negative ? -2 : 1;
      end else begin
        big = (negative ? -3 : 3) <<< (top - 1 - scale);
      end
      xx_re = big;
      case (variant)
        3:       xx_im = 0;
        4:       xx_im = big;
        default: xx_im = big >>> (1 + variant);
      endcase
    end else begin
      big = (top == 29) ? 20000 : 24000;
      yy_re = (top == 29) ? 20000 : 31000;
      yy_im = -yy_re;
      if (negative) begin
        big = -big;
      end
      delta = (variant >= 3) ? 0 : big >>> (2 + variant);
      xx_re = big;
      xx_im = big + delta;
    end

    // times j, which swaps the roles of the parts
    if (imag) begin
      big = xx_re;
      xx_re = -xx_im;
      xx_im = big;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // APB master
  // ---------------------------------------------------------------------------

  // A transfer starts at a pclk falling edge (the current one when at_once is set),
  // samples pready 1 ns before each rising edge and ends after the completing edge.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output bit error_flag, input bit at_once = 1'b0);
    int waits;
    if (!at_once) begin
      @(negedge pclk);
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? write_data : $urandom();
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      #(PCLK_HALF_NS - 1.0);
      if (apb_pready === 1'b1) begin
        break;
      end
      if (apb_pready !== 1'b0) begin
        report_error($sformatf("apb_pready is %b at address %h", apb_pready, address));
      end
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        report_error($sformatf("APB %s at %h waits more than %0d cycles", write ? "write" : "read", address, APB_WAIT_LIMIT));
        break;
      end
      @(negedge pclk);
    end
    read_data = apb_prdata;
    error_flag = (apb_pslverr === 1'b1);
    if (apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1) begin
      report_error($sformatf("apb_pslverr is %b at address %h", apb_pslverr, address));
    end
    @(posedge pclk);
    #0.5;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  function automatic bit waits_on_commit(logic [11:0] address);
    return address == ADDR_CTRL || address == ADDR_WINDOW || address == ADDR_GAIN || address == ADDR_COMMIT;
  endfunction

  // Register write with the bench's own bookkeeping of shadows and commits
  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input int expect_mode = EXPECT_OKAY,
                           input bit at_once = 1'b0);
    logic [31:0] read_data;
    bit          error_flag;
    config_t     committed;
    int          epoch;
    committed = shadow;
    apb_transfer(1'b1, address, data, read_data, error_flag, at_once);

    if (expect_mode == EXPECT_OKAY && error_flag) begin
      report_error($sformatf("write %h to %h: unexpected pslverr", data, address));
    end
    if (expect_mode == EXPECT_ERROR && !error_flag) begin
      report_error($sformatf("write %h to %h: pslverr expected", data, address));
    end

    // A completed shadow or commit write has waited for every earlier commit
    if (waits_on_commit(address) && !error_flag) begin
      confirm_commits();
    end

    case (address)
      ADDR_CTRL: begin
        shadow.enable = data[0];
        shadow.freeze = data[1];
      end
      ADDR_WINDOW: begin
        shadow.start = data[6:0];
        shadow.size = data[22:16];
      end
      ADDR_GAIN: begin
        shadow.kp = data[4:0];
        shadow.ki = data[12:8];
      end
      ADDR_COMMIT: begin
        if (!error_flag) begin
          if (!config_legal(committed)) begin
            report_error($sformatf("commit of illegal s=%0d W=%0d KP=%0d KI=%0d FREEZE=%0d completed without pslverr",
                                   committed.start, committed.size, committed.kp, committed.ki, committed.freeze));
          end
          epoch = add_epoch(committed);
          epoch_high = epoch;
          last_commit_epoch = epoch;
          commit_count++;
        end
      end
      ADDR_STATUS: begin
        if (!error_flag && data[1] && presetn) begin
          core_reset_flag = 0;
        end
      end
      default: begin
      end
    endcase
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data, input int expect_mode = EXPECT_OKAY,
                          input bit at_once = 1'b0);
    bit error_flag;
    apb_transfer(1'b0, address, 32'd0, data, error_flag, at_once);
    if (expect_mode == EXPECT_OKAY && error_flag) begin
      report_error($sformatf("read of %h: unexpected pslverr", address));
    end
    if (expect_mode == EXPECT_ERROR && !error_flag) begin
      report_error($sformatf("read of %h: pslverr expected, read %h", address, data));
    end
    if (error_flag && data !== 32'd0) begin
      report_error($sformatf("read of %h with pslverr returns %h, not 0", address, data));
    end
    if (error_flag) begin
      data = 32'hFFFF_FFFF;
      return;
    end
    if (address == ADDR_COMMIT && data[0] == 1'b0) begin
      confirm_commits();
    end
    if (address == ADDR_STATUS && data[2] == 1'b0) begin
      confirm_commits();
    end
  endtask

  // Read that only returns whether pslverr came back
  task automatic reg_read_flag(input logic [11:0] address, output logic [31:0] data, output bit error_flag,
                               input bit at_once = 1'b0);
    apb_transfer(1'b0, address, 32'd0, data, error_flag, at_once);
    if (error_flag && data !== 32'd0) begin
      report_error($sformatf("read of %h with pslverr returns %h, not 0", address, data));
    end
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) begin
      report_error($sformatf("%s: read %h from %h, expected %h", what, data, address, expected));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Configuration helpers
  // ---------------------------------------------------------------------------

  function automatic logic [31:0] ctrl_word(config_t value);
    return {30'd0, value.freeze, value.enable};
  endfunction

  function automatic logic [31:0] window_word(config_t value);
    return {9'd0, value.size, 9'd0, value.start};
  endfunction

  function automatic logic [31:0] gain_word(config_t value);
    return {19'd0, value.ki, 3'd0, value.kp};
  endfunction

  task automatic write_shadows(config_t value);
    reg_write(ADDR_CTRL, ctrl_word(value));
    reg_write(ADDR_WINDOW, window_word(value));
    reg_write(ADDR_GAIN, gain_word(value));
  endtask

  task automatic commit_config(config_t value, int expect_mode = EXPECT_OKAY);
    write_shadows(value);
    reg_write(ADDR_COMMIT, $urandom(), expect_mode);
  endtask

  // Polls COMMIT until the core has taken every commit
  task automatic wait_commit();
    logic [31:0] data;
    for (int poll = 0; poll < 100; poll++) begin
      reg_read(ADDR_COMMIT, data);
      if (data[0] == 1'b0) begin
        return;
      end
    end
    report_error("commit still pending after 100 polls");
  endtask

  task automatic commit_and_wait(config_t value);
    commit_config(value);
    wait_commit();
  endtask

  // ---------------------------------------------------------------------------
  // Status checks
  // ---------------------------------------------------------------------------

  // Checks every status field after the traffic has drained
  task automatic check_status(string where);
    logic [31:0] status;
    logic [31:0] spectra;
    logic [31:0] events;
    logic [31:0] phase;
    bit          zeros_match;
    reg_read(ADDR_STATUS, status);
    reg_read(ADDR_SPECTRA, spectra);
    reg_read(ADDR_EVENTS, events);
    reg_read(ADDR_PHASE, phase);

    if (epoch_low == epoch_high && status[0] !== epoch_config[epoch_low].enable) begin
      report_error($sformatf("%s: STATUS.ENABLE %b, active enable %b", where, status[0], epoch_config[epoch_low].enable));
    end
    if (epoch_low == epoch_high && status[3] !== epoch_config[epoch_low].freeze) begin
      report_error($sformatf("%s: STATUS.FREEZE %b, active freeze %b", where, status[3], epoch_config[epoch_low].freeze));
    end
    if (core_reset_flag >= 0 && status[1] !== core_reset_flag[0]) begin
      report_error($sformatf("%s: STATUS.CORE_RESET %b, expected %0d", where, status[1], core_reset_flag));
    end
    if (status[2] !== 1'b0) begin
      report_error($sformatf("%s: STATUS.COMMIT_PENDING set with no commit outstanding", where));
    end
    if (status[11:8] > 4'd8) begin
      report_error($sformatf("%s: STATUS.RING_MAX %0d above 8", where, status[11:8]));
    end
    if (bursts_since_reset == 0 && status[11:8] != 4'd0) begin
      report_error($sformatf("%s: STATUS.RING_MAX %0d with no burst since the core reset", where, status[11:8]));
    end
    if (hypotheses.size() == 1 && hypotheses[0].delivered > 0 && status[11:8] == 4'd0) begin
      report_error($sformatf("%s: STATUS.RING_MAX 0 after %0d spectra", where, hypotheses[0].delivered));
    end
    if (status[31:12] !== 20'd0 || status[7:4] !== 4'd0) begin
      report_error($sformatf("%s: STATUS unused bits set, %h", where, status));
    end

    if (spectra !== observed_words.size()) begin
      report_error($sformatf("%s: SPECTRA %0d, %0d timing words seen since the core reset", where, spectra, observed_words.size()));
    end
    if (observed_words.size() > 0 && phase !== {8'd0, observed_words[$]}) begin
      report_error($sformatf("%s: PHASE %h, last tp_phase %h", where, phase, observed_words[$]));
    end
    if (observed_words.size() == 0 && phase !== 32'd0) begin
      report_error($sformatf("%s: PHASE %h with no timing word since the core reset", where, phase));
    end
    if (int'(events[15:0]) < drops_low || int'(events[15:0]) > drops_high) begin
      report_error($sformatf("%s: EVENTS dropped %0d, expected %0d to %0d", where, events[15:0], drops_low, drops_high));
    end
    zeros_match = 1'b0;
    foreach (hypotheses[h]) begin
      if (int'(events[31:16]) == hypotheses[h].zeros) begin
        zeros_match = 1'b1;
      end
    end
    if (!zeros_match) begin
      report_error($sformatf("%s: EVENTS zero determinants %0d, expected %0d", where, events[31:16], hypotheses[0].zeros));
    end
  endtask

  // STATUS.ENABLE and STATUS.FREEZE once a commit has been taken
  task automatic expect_active(config_t value, string where);
    logic [31:0] status;
    wait_commit();
    reg_read(ADDR_STATUS, status);
    if (status[0] !== value.enable || status[3] !== value.freeze) begin
      report_error($sformatf("%s: STATUS %h, active enable %b freeze %b", where, status, value.enable, value.freeze));
    end
  endtask

  // Every word from first_word on must repeat the word before it, which is 0
  // when no word has come since the core reset.
  function automatic void check_held(int first_word, string where);
    logic [23:0] held;
    held = (first_word > 0) ? observed_words[first_word - 1] : 24'd0;
    for (int n = first_word; n < observed_words.size(); n++) begin
      if (observed_words[n] !== held) begin
        report_error($sformatf("%s: frozen word %0d is %h, held word %h", where, n - first_word, observed_words[n], held));
        return;
      end
    end
  endfunction

  // One snapshot must hold together while spectra arrive
  task automatic check_snapshot(string where);
    logic [31:0] status;
    logic [31:0] spectra;
    logic [31:0] phase;
    int          count_before;
    int          count_after;
    count_before = observed_words.size();
    reg_read(ADDR_STATUS, status);
    count_after = observed_words.size();
    reg_read(ADDR_SPECTRA, spectra);
    reg_read(ADDR_PHASE, phase);
    if (int'(spectra) < count_before || int'(spectra) > count_after) begin
      report_error($sformatf("%s: SPECTRA %0d outside %0d to %0d seen during the STATUS read", where, spectra,
                             count_before, count_after));
    end else if (spectra > 0 && phase !== {8'd0, observed_words[spectra - 1]}) begin
      report_error($sformatf("%s: PHASE %h does not belong to word %0d (%h) of the same snapshot", where, phase,
                             spectra, observed_words[spectra - 1]));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run control
  // ---------------------------------------------------------------------------

  task automatic wait_edges(int count);
    repeat (count) @(negedge clk);
  endtask

  // Waits until every accepted spectrum is accounted for, then a little longer
  task automatic drain(string where);
    longint start;
    start = edge_count;
    while (!all_delivered() && edge_count - start < 2 * STALL_CYCLES) begin
      @(negedge clk);
    end
    if (!all_delivered()) begin
      report_error($sformatf("%s: %0d spectra accepted, %0d delivered", where, entries.size(), hypotheses[0].delivered));
    end
    wait_edges(20);
  endtask

  // Latency of a 64-pair window as built: a fixed 25 cycles and the lane run,
  // one more when the first lane cycle needs two second-half words.
  function automatic int built_latency(int start);
    return 25 + (64 + lanes - 1) / lanes + ((start % 16 > 16 - lanes) ? 1 : 0);
  endfunction

  // Every spectrum from first_index, all with 64-pair windows at start, has the
  // latency as built, whether it followed idle or another spectrum.
  function automatic void check_latency(int first_index, int start, string where);
    for (int n = first_index; n < entries.size(); n++) begin
      if (entries[n].delivered_edge >= 0 && entries[n].latency != built_latency(start)) begin
        report_error($sformatf("%s: spectrum %0d latency %0d cycles, %0d as built", where, n, entries[n].latency,
                               built_latency(start)));
      end
    end
  endfunction

  task automatic power_up();
    logic [31:0] id;
    rst_n = 1'b0;
    presetn = 1'b0;
    epoch_config.delete();
    reset_epoch = add_epoch(RESET_CONFIG);
    epoch_low = 0;
    epoch_high = 0;
    restart_scoreboard(0, 0);
    #(RESET_MIN_NS + 17.0);
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    power_up_done = 1'b1;
    wait_edges(10);
    check_outputs = 1'b1;
    reg_read(ADDR_ID, id);
    if (id[31:8] !== ID_PART_VERSION) begin
      report_error($sformatf("ID %h, expected %hxx", id, ID_PART_VERSION));
    end
    lanes = int'(id[7:0]);
    if (lanes < 3 || lanes > 6) begin
      report_error($sformatf("ID reports %0d lanes", lanes));
      lanes = 4;
    end
    latency_limit = 38.0 + 64.0 / real'(lanes);

    // CORE_RESET after power-up depends on the order of the two resets
    if (test_name != "apb") begin
      reg_write(ADDR_STATUS, 32'h0000_0002);
      core_reset_flag = 0;
    end
  endtask

  // Pulses one reset port low for the given time, starting at a random phase
  task automatic pulse_core_reset(real width_ns);
    #($urandom_range(0, 999) / 100.0);
    rst_n = 1'b0;
    #(width_ns);
    rst_n = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Run: workload
  // ---------------------------------------------------------------------------

  // The window starts at s mod 16 = 13, where the first lane cycle needs two
  // second-half words, so the latency figure is the largest over starts.
  task automatic run_workload();
    config_t     setting = make_config(1, 61, 64, 2, 6);
    int          first_index;
    int          count;
    real         start_ns;
    real         cycles_per_spectrum;
    logic [31:0] id;
    logic [31:0] status;

    commit_and_wait(setting);
    send_idle(16);
    first_index = entries.size();
    start_ns = $realtime;
    repeat (96) begin
      send_spectrum(random_spectrum(KIND_UNIFORM));
    end
    send_idle(1);
    drain("workload");
    check_latency(first_index, 61, "workload");
    $display("FIGURE workload_start_ns %0.1f", start_ns);
    $display("FIGURE workload_end_ns %0.1f", $realtime);

    count = entries.size() - first_index;
    if (count != 96 || entries[entries.size() - 1].delivered_edge < 0 || entries[first_index].delivered_edge < 0) begin
      report_error($sformatf("workload: %0d of 96 spectra accepted or not all delivered", count));
      cycles_per_spectrum = 0.0;
    end else begin
      cycles_per_spectrum = real'(entries[entries.size() - 1].delivered_edge - entries[first_index].delivered_edge)
                            / real'(count - 1);
    end
    reg_read(ADDR_ID, id);
    check_status("workload end");
    reg_read(ADDR_STATUS, status);
    $display("FIGURE cycles_per_spectrum %0.2f", cycles_per_spectrum);
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE lanes %0d", id[7:0]);
    $display("FIGURE ring_max %0d", status[11:8]);
  endtask

  // ---------------------------------------------------------------------------
  // Run: tracking
  // ---------------------------------------------------------------------------

  task automatic run_tracking();
    commit_and_wait(make_config(1, 48, 32, 2, 6));
    send_idle(64);
    $display("FIGURE tracking_start_ns %0.1f", $realtime);
    repeat (24) begin
      send_spectrum(random_spectrum(KIND_UNIFORM));
      send_idle(240);
    end
    $display("FIGURE tracking_end_ns %0.1f", $realtime);
    drain("tracking");
    if (hypotheses[0].delivered != 24) begin
      report_error($sformatf("tracking: %0d of 24 spectra delivered", hypotheses[0].delivered));
    end
    check_status("tracking end");
  endtask

  // ---------------------------------------------------------------------------
  // Run: idle
  // ---------------------------------------------------------------------------

  task automatic run_idle();
    logic [31:0] data;
    commit_and_wait(make_config(1, 0, 64, 2, 6));
    check_status("idle start");
    send_idle(200);
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    send_idle(4000);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    expect_read(ADDR_ID, {ID_PART_VERSION, 8'(lanes)}, "idle");
    reg_write(ADDR_WINDOW, window_word(make_config(1, 32, 16, 2, 6)));
    expect_read(ADDR_WINDOW, window_word(make_config(1, 32, 16, 2, 6)), "idle");
    check_status("idle end");
    commit_and_wait(make_config(0, 0, 64, 2, 6));
    send_idle(500);

    // bursts with the enable bit clear are ignored
    send_spectrum(random_spectrum(KIND_UNIFORM));
    send_beats(random_spectrum(KIND_UNIFORM), 5);
    send_idle(200);
    if (observed_words.size() != 0) begin
      report_error($sformatf("idle: %0d timing words with no spectrum accepted", observed_words.size()));
    end
    check_status("idle after disable");
  endtask

  // ---------------------------------------------------------------------------
  // Run: acquisition
  // ---------------------------------------------------------------------------

  task automatic run_acquisition();
    config_t     settings [4];
    int          first_index;
    logic [31:0] status;
    settings[0] = make_config(1, 0, 64, 2, 6);
    settings[1] = make_config(1, 64, 64, 4, 8);
    settings[2] = make_config(1, 13, 40, 1, 5);
    settings[3] = make_config(1, 110, 17, 0, 16);
    foreach (settings[r]) begin
      commit_and_wait(settings[r]);
      send_idle(300);
      first_index = entries.size();
      repeat (8) begin
        send_spectrum(random_spectrum(random_kind()));
      end
      send_idle(1);
      drain("acquisition");
      if (entries.size() - first_index != 8) begin
        report_error($sformatf("acquisition: %0d of 8 bursts accepted", entries.size() - first_index));
      end
      for (int n = first_index; n < entries.size(); n++) begin
        if (entries[n].delivered_edge < 0) begin
          report_error($sformatf("acquisition: spectrum %0d of the burst not delivered", n - first_index));
        end
      end
      reg_read(ADDR_STATUS, status);
      $display("acquisition %0d: s=%0d W=%0d ring high-water mark %0d", r, settings[r].start, settings[r].size, status[11:8]);
    end
    check_status("acquisition end");
  endtask

  // ---------------------------------------------------------------------------
  // Run: windows
  // ---------------------------------------------------------------------------

  task automatic check_illegal(config_t value, string what);
    logic [31:0] data;
    commit_config(value, EXPECT_ERROR);
    reg_read(ADDR_COMMIT, data);
    if (data[0] !== 1'b0) begin
      report_error($sformatf("illegal commit (%s) left a commit pending", what));
    end
    expect_read(ADDR_WINDOW, window_word(value), "shadow after illegal commit");
    expect_read(ADDR_GAIN, gain_word(value), "shadow after illegal commit");

    // the active configuration must still be the old one
    send_spectrum(random_spectrum(KIND_UNIFORM));
    send_idle(1);
    drain(what);
  endtask

  task automatic run_windows();
    int        sizes [13] = '{1, 2, 3, 4, 5, 7, 13, 16, 31, 33, 47, 63, 64};
    int        start;
    int        size;
    config_t   value;
    spectrum_t spectrum;
    detail_t   detail;
    int        xx_re;
    int        xx_im;
    int        yy_re;
    int        yy_im;

    // every start residue, with sizes that leave partial lane cycles
    for (int r = 0; r < 32; r++) begin
      start = 16 * ((r * 5) % 8) + (r % 16);
      size = sizes[r % 13];
      if (start + size > 128) begin
        start = 128 - size;
      end
      commit_and_wait(make_config(1, start, size, r % 17, (r * 7) % 17));
      send_spectrum(random_spectrum(random_kind()));
      send_spectrum(random_spectrum(KIND_UNIFORM));
      send_idle(1);
      drain($sformatf("window s=%0d W=%0d", start, size));
    end

    // edges of the legal range
    for (int c = 0; c < 10; c++) begin
      case (c)
        0: value = make_config(1, 0, 1, 2, 6);
        1: value = make_config(1, 0, 64, 2, 6);
        2: value = make_config(1, 64, 64, 16, 16);
        3: value = make_config(1, 127, 1, 0, 0);
        4: value = make_config(1, 13, 64, 2, 6);
        5: value = make_config(1, 14, 64, 2, 6);
        6: value = make_config(1, 15, 64, 2, 6);
        7: value = make_config(1, 125, 3, 5, 9);
        8: value = make_config(1, 63, 65 - 1, 16, 0);
        default: value = make_config(1, 120, 8, 0, 16);
      endcase
      commit_and_wait(value);
      send_spectrum(random_spectrum(KIND_EXTREME));
      send_spectrum(random_spectrum(KIND_UNIFORM));
      send_spectrum(random_spectrum(KIND_SMALL));
      send_idle(1);
      drain($sformatf("window s=%0d W=%0d", value.start, value.size));
    end

    // directed determinants D = (-1, 0) and (0, -1), with noise outside the window
    commit_and_wait(make_config(1, 20, 2, 2, 6));
    spectrum = random_spectrum(KIND_UNIFORM);
    for (int k = 20; k < 22; k++) begin
      for (int p = 0; p < 2; p++) begin
        set_bin(spectrum, p, k, 0, 0);
        set_bin(spectrum, p, k + 128, 0, 0);
      end
    end
    set_bin(spectrum, 0, 20, 4, 0);
    set_bin(spectrum, 0, 148, 8, 0);
    set_bin(spectrum, 1, 21, 4, 0);
    set_bin(spectrum, 1, 149, -8, 0);
    send_spectrum(spectrum);
    set_bin(spectrum, 1, 149, 0, 8);
    send_spectrum(spectrum);
    send_idle(1);
    drain("directed determinants");

    // Every normalization shift, set by either part, with noise outside the window.
    // Shifts below 5 cannot occur, because 8-bit bins keep |D| below 2^32.
    commit_and_wait(make_config(1, 29, 64, 3, 7));
    for (int shift = 5; shift <= 37; shift++) begin
      for (int c = 0; c < 4; c++) begin
        spectrum = random_spectrum(KIND_UNIFORM);
        if (shift == 5) begin
          case (c)
            0:       set_full_scale(spectrum, 29, -128, -128);
            1:       set_full_scale(spectrum, 29, -128, 127);
            2:       set_full_scale(spectrum, 29, 127, 127);
            default: set_full_scale(spectrum, 29, 127, -128);
          endcase
        end else if (shift == 37) begin
          set_entry(spectrum, 29, 0, (c == 1) ? 0 : -1, (c == 0) ? 0 : -1);
          set_entry(spectrum, 29, 1, (c == 3) ? 0 : 1, 0);
        end else begin
          shift_sums(shift, c[0], c[1], shift % 5, xx_re, xx_im, yy_re, yy_im);
          set_entry(spectrum, 29, 0, xx_re, xx_im);
          set_entry(spectrum, 29, 1, yy_re, yy_im);
        end
        detail = spectrum_detail(spectrum, 29, 64);
        if (!detail.zero && (detail.shift != shift
                             || redundant_signs((c[0] && shift != 37) ? detail.det_im : detail.det_re) != shift)) begin
          report_error($sformatf("bench: spectrum for shift %0d case %0d gives D = (%0d, %0d), shift %0d", shift, c,
                                 detail.det_re, detail.det_im, detail.shift));
        end
        send_spectrum(spectrum);
      end
    end
    send_idle(1);
    drain("normalization shifts");

    // illegal commits change nothing
    check_illegal(make_config(1, 0, 0, 2, 6), "W=0");
    check_illegal(make_config(1, 0, 65, 2, 6), "W=65");
    check_illegal(make_config(1, 0, 127, 2, 6), "W=127");
    check_illegal(make_config(1, 100, 29, 2, 6), "s+W=129");
    check_illegal(make_config(1, 127, 2, 2, 6), "s=127 W=2");
    check_illegal(make_config(1, 0, 64, 17, 6), "KP=17");
    check_illegal(make_config(1, 0, 64, 2, 17), "KI=17");
    check_illegal(make_config(1, 0, 64, 31, 31), "KP=KI=31");
    check_illegal(make_config(1, 0, 64, 2, 17, 1'b1), "KI=17 with FREEZE");
    check_illegal(make_config(1, 0, 64, 2, 31, 1'b1), "KI=31 with FREEZE");
    check_illegal(make_config(0, 0, 65, 2, 6), "W=65 with enable 0");
    commit_and_wait(make_config(1, 3, 5, 1, 1));
    send_spectrum(random_spectrum(KIND_UNIFORM));
    send_idle(1);
    drain("after illegal commits");
    check_status("windows end");
  endtask

  // ---------------------------------------------------------------------------
  // Run: apb
  // ---------------------------------------------------------------------------

  task automatic run_apb();
    logic [31:0] data;
    logic [11:0] unmapped [6] = '{12'h024, 12'h028, 12'h100, 12'h800, 12'hFFC, 12'h006};
    logic [31:0] ctrl_patterns [6] = '{32'h0000_0001, 32'h0000_0002, 32'h0000_0003, 32'hFFFF_FFFC, 32'h5555_5555,
                                       32'h0000_0000};
    config_t     value;
    int          first_index;
    int          commits;
    bit          error_flag;
    bit          traffic_done;

    // reset values
    expect_read(ADDR_ID, {ID_PART_VERSION, 8'(lanes)}, "ID");
    expect_read(ADDR_CTRL, 32'h0000_0000, "CTRL reset");
    expect_read(ADDR_WINDOW, 32'h0040_0000, "WINDOW reset");
    expect_read(ADDR_GAIN, 32'h0000_0602, "GAIN reset");
    expect_read(ADDR_COMMIT, 32'h0000_0000, "COMMIT reset");
    reg_read(ADDR_STATUS, data);
    if (data[0] !== 1'b0 || data[2] !== 1'b0 || data[3] !== 1'b0 || data[11:8] !== 4'd0 || data[31:12] !== 20'd0
        || data[7:4] !== 4'd0) begin
      report_error($sformatf("STATUS after reset %h", data));
    end
    expect_read(ADDR_SPECTRA, 32'd0, "SPECTRA reset");
    expect_read(ADDR_EVENTS, 32'd0, "EVENTS reset");
    expect_read(ADDR_PHASE, 32'd0, "PHASE reset");

    // CORE_RESET is write-one-to-clear
    reg_write(ADDR_STATUS, 32'hFFFF_FFFD);
    reg_read(ADDR_STATUS, data);
    reg_write(ADDR_STATUS, 32'h0000_0002);
    core_reset_flag = 0;
    expect_read(ADDR_STATUS, 32'h0000_0000, "STATUS after clearing CORE_RESET");

    // read and write masks, ID is read-only
    reg_write(ADDR_CTRL, 32'hFFFF_FFFF);
    reg_write(ADDR_WINDOW, 32'hFFFF_FFFF);
    reg_write(ADDR_GAIN, 32'hFFFF_FFFF);
    expect_read(ADDR_CTRL, 32'h0000_0003, "CTRL mask");
    expect_read(ADDR_WINDOW, 32'h007F_007F, "WINDOW mask");
    expect_read(ADDR_GAIN, 32'h0000_1F1F, "GAIN mask");
    reg_write(ADDR_CTRL, 32'hFFFF_FFFE);
    reg_write(ADDR_WINDOW, 32'h1234_5678);
    reg_write(ADDR_GAIN, 32'hA5A5_0A0A);
    expect_read(ADDR_CTRL, 32'h0000_0002, "CTRL pattern");
    expect_read(ADDR_WINDOW, 32'h0034_0078, "WINDOW pattern");
    expect_read(ADDR_GAIN, 32'h0000_0A0A, "GAIN pattern");
    reg_write(ADDR_ID, 32'h0000_0000, EXPECT_ANY);
    expect_read(ADDR_ID, {ID_PART_VERSION, 8'(lanes)}, "ID after write");

    // CTRL bits 0 and 1, alone and together
    foreach (ctrl_patterns[p]) begin
      reg_write(ADDR_CTRL, ctrl_patterns[p]);
      expect_read(ADDR_CTRL, ctrl_patterns[p] & 32'h0000_0003, "CTRL read-back");
    end
    reg_write(ADDR_CTRL, 32'hFFFF_FFFE);

    // unmapped addresses
    foreach (unmapped[u]) begin
      reg_read(unmapped[u], data, EXPECT_ERROR);
      reg_write(unmapped[u], 32'hFFFF_FFFF, EXPECT_ERROR);
    end
    expect_read(ADDR_CTRL, 32'h0000_0002, "CTRL after unmapped writes");
    expect_read(ADDR_WINDOW, 32'h0034_0078, "WINDOW after unmapped writes");
    expect_read(ADDR_GAIN, 32'h0000_0A0A, "GAIN after unmapped writes");

    // commit from reset with no traffic, then a shadow write, then spectra
    reg_write(ADDR_WINDOW, window_word(make_config(1, 32, 48, 3, 9)));
    reg_write(ADDR_GAIN, gain_word(make_config(1, 32, 48, 3, 9)));
    reg_write(ADDR_CTRL, 32'h0000_0001);
    reg_write(ADDR_COMMIT, 32'h0000_0000);
    reg_write(ADDR_GAIN, gain_word(make_config(1, 32, 48, 3, 9)));
    if (epoch_low != epoch_high) begin
      report_error("shadow write after a commit completed before the commit was taken");
    end
    send_idle(30);
    repeat (3) begin
      send_spectrum(random_spectrum(KIND_UNIFORM));
    end
    send_idle(1);
    drain("commit from reset");

    // commit enable 0 on a dark line, then a shadow write
    send_idle(100);
    commit_config(make_config(0, 32, 48, 3, 9));
    reg_write(ADDR_CTRL, 32'h0000_0000);
    reg_read(ADDR_STATUS, data);
    if (data[0] !== 1'b0) begin
      report_error("STATUS.ENABLE still set after committing enable 0");
    end
    send_spectrum(random_spectrum(KIND_UNIFORM));
    send_idle(100);
    commit_and_wait(make_config(1, 0, 64, 2, 6));

    // commits at full load, one configuration per spectrum
    first_index = entries.size();
    fork
      begin
        repeat (80) begin
          send_spectrum(random_spectrum(random_kind()));
        end
        send_idle(1);
      end
      begin
        for (int c = 0; c < 12; c++) begin
          case (c % 6)
            0: value = make_config(1, 64, 64, 2, 6);
            1: value = make_config(1, 0, 64, 5, 3);
            2: value = make_config(1, 13, 50, 16, 16);
            3: value = make_config(1, 127, 1, 0, 0);
            4: value = make_config(1, 61, 64, 8, 12);
            default: value = make_config(1, 2, 17, 3, 1);
          endcase
          commit_config(value);
          check_snapshot($sformatf("snapshot %0d", c));
          wait_edges($urandom_range(20, 120));
        end
      end
    join
    drain("commits at full load");
    if (entries.size() - first_index != 80) begin
      report_error($sformatf("commits at full load: %0d of 80 accepted", entries.size() - first_index));
    end

    // STATUS.FREEZE follows the commits on a dark line
    commit_and_wait(make_config(0, 0, 64, 2, 6, 1'b1));
    expect_active(make_config(0, 0, 64, 2, 6, 1'b1), "freeze on a dark line");
    expect_read(ADDR_CTRL, 32'h0000_0002, "CTRL after a freeze commit");
    commit_and_wait(make_config(1, 0, 64, 2, 6, 1'b1));
    expect_active(make_config(1, 0, 64, 2, 6, 1'b1), "freeze with enable");
    commit_and_wait(make_config(1, 0, 64, 2, 6));
    expect_active(make_config(1, 0, 64, 2, 6), "unfreeze");

    // Freeze and unfreeze commits against back-to-back 64-pair spectra. Each
    // commit changes the window and gains as well, so that every spectrum
    // shows which set it took.
    first_index = entries.size();
    traffic_done = 1'b0;
    commits = 0;
    fork
      begin
        repeat (200) begin
          send_spectrum(random_spectrum(random_kind()));
        end
        send_idle(1);
        traffic_done = 1'b1;
      end
      begin
        wait_edges(50);
        while (!traffic_done) begin
          value = make_config(1, (commits * 23) % 65, 64, commits % 5, (commits * 7) % 17, commits % 2 == 0);
          commit_config(value);
          if (commits % 3 == 0) begin
            expect_active(value, $sformatf("freeze commit %0d at full load", commits));
          end else begin
            check_snapshot($sformatf("freeze snapshot %0d", commits));
          end
          commits++;
          wait_edges($urandom_range(10, 90));
        end
      end
    join
    drain("freeze commits at full load");
    if (entries.size() - first_index != 200) begin
      report_error($sformatf("freeze commits at full load: %0d of 200 accepted", entries.size() - first_index));
    end
    $display("apb: %0d freeze and unfreeze commits over 200 back-to-back spectra", commits);
    commit_and_wait(make_config(1, 0, 64, 2, 6));

    // snapshot coherence while spectra arrive
    fork
      begin
        repeat (40) begin
          send_spectrum(random_spectrum(random_kind()));
          send_idle($urandom_range(0, 3));
        end
        send_idle(1);
      end
      begin
        repeat (10) begin
          check_snapshot("snapshot under load");
        end
      end
    join
    drain("snapshots");
    wait_commit();
    check_status("apb end");
  endtask

  // ---------------------------------------------------------------------------
  // Run: reset_core
  // ---------------------------------------------------------------------------

  // Accesses in the first APB cycle after a core reset ends
  task automatic access_after_core_reset();
    logic [31:0] data;
    bit          error_flag;
    apb_transfer(1'b0, ADDR_ID, 32'd0, data, error_flag, 1'b1);
    if (error_flag || data !== {ID_PART_VERSION, 8'(lanes)}) begin
      report_error($sformatf("ID read right after core reset: %h pslverr %b", data, error_flag));
    end
    reg_read_flag(ADDR_STATUS, data, error_flag);
    if (!error_flag && data[1] !== 1'b1) begin
      report_error($sformatf("STATUS right after core reset %h without CORE_RESET", data));
    end
    if (!error_flag && (data[0] !== 1'b0 || data[3] !== 1'b0)) begin
      report_error($sformatf("STATUS right after core reset %h, active set not at its reset values", data));
    end
  endtask

  // Core reset of minimum width started at a pclk falling edge, so that an access
  // can start in the first APB cycle after it ends
  task automatic core_reset_at_pclk(real width_ns);
    @(negedge pclk);
    #($urandom_range(0, 400) / 100.0);
    rst_n = 1'b0;
    #(width_ns);
    @(negedge pclk);
    rst_n = 1'b1;
  endtask

  task automatic traffic_burst_set(int count);
    repeat (count) begin
      send_spectrum(random_spectrum(random_kind()));
      send_idle($urandom_range(0, 1) * $urandom_range(0, 12));
    end
    send_idle(1);
  endtask

  task automatic run_reset_core();
    logic [31:0] data;
    bit          error_flag;
    int          applied;
    int          wiped;
    int          errors_seen;
    int          first_word;
    config_t     value;
    spectrum_t   spectrum;

    // mid-traffic after an odd and then an even number of commits
    for (int round = 0; round < 4; round++) begin
      repeat ((round == 2) ? 2 : 1) begin
        commit_config(make_config(1, $urandom_range(0, 64), 64, $urandom_range(0, 16), $urandom_range(0, 16)));
      end
      wait_commit();
      fork
        traffic_burst_set(12);
        begin
          wait_edges(60 + 37 * round);
          core_reset_at_pclk(RESET_MIN_NS);
          access_after_core_reset();
        end
      join
      send_idle(100);
      check_status($sformatf("core reset round %0d", round));
      reg_write(ADDR_STATUS, 32'h0000_0002);
    end

    // Core reset in mid-traffic with the loop frozen. The shadow set keeps
    // FREEZE, so committing it again freezes the loop on the reset word 0, and
    // the next running spectrum starts from a cleared integrator.
    commit_and_wait(make_config(1, 20, 64, 0, 3));
    traffic_burst_set(4);
    drain("before the frozen core reset");
    value = make_config(1, 20, 64, 0, 3, 1'b1);
    commit_and_wait(value);
    expect_active(value, "before the frozen core reset");
    fork
      traffic_burst_set(12);
      begin
        wait_edges(90);
        core_reset_at_pclk(RESET_MIN_NS);
        access_after_core_reset();
      end
    join
    send_idle(100);
    check_status("core reset with the loop frozen");
    reg_write(ADDR_STATUS, 32'h0000_0002);
    expect_read(ADDR_CTRL, 32'h0000_0003, "CTRL after the frozen core reset");
    reg_write(ADDR_COMMIT, 32'd0);
    expect_active(value, "frozen shadow set committed after the core reset");
    first_word = observed_words.size();
    traffic_burst_set(4);
    drain("frozen after the core reset");
    check_held(first_word, "frozen after the core reset");
    if (first_word != 0 || observed_words.size() != 4) begin
      report_error($sformatf("frozen after the core reset: words %0d to %0d since the reset", first_word,
                             observed_words.size()));
    end
    commit_and_wait(make_config(1, 20, 64, 0, 3));
    traffic_burst_set(3);
    drain("running after the frozen core reset");
    check_status("running after the frozen core reset");

    // a core register read waiting when the core reset arrives
    commit_and_wait(make_config(1, 0, 64, 2, 6));
    errors_seen = 0;
    for (int offset = 0; offset < 12; offset++) begin
      fork
        begin
          reg_read_flag(ADDR_STATUS, data, error_flag);
          if (error_flag) begin
            errors_seen++;
          end
        end
        begin
          @(negedge pclk);
          #(5.0 + 2.5 * offset);
          rst_n = 1'b0;
          #(RESET_MIN_NS);
          rst_n = 1'b1;
        end
      join
      send_idle(100);
      reg_write(ADDR_STATUS, 32'h0000_0002);
    end
    if (errors_seen == 0) begin
      report_error("no STATUS read waiting at a core reset completed with pslverr");
    end
    $display("reset_core: %0d of 12 STATUS reads met by a core reset ended with pslverr", errors_seen);

    // core registers during a core reset
    rst_n = 1'b0;
    #(60.0);
    reg_read(ADDR_STATUS, data, EXPECT_ERROR);
    reg_read(ADDR_SPECTRA, data, EXPECT_ERROR);
    reg_read(ADDR_EVENTS, data, EXPECT_ERROR);
    reg_read(ADDR_PHASE, data, EXPECT_ERROR);
    expect_read(ADDR_ID, {ID_PART_VERSION, 8'(lanes)}, "ID during core reset");

    // a commit written while the core is seen in reset
    write_shadows(make_config(1, 40, 20, 4, 4));
    reg_write(ADDR_COMMIT, 32'd0, EXPECT_ERROR);
    expect_read(ADDR_COMMIT, 32'd0, "COMMIT after a refused commit");
    @(negedge clk);
    rst_n = 1'b1;
    send_idle(60);
    reg_read(ADDR_STATUS, data);
    if (data[0] !== 1'b0 || data[2] !== 1'b0) begin
      report_error($sformatf("STATUS %h after a commit refused in core reset", data));
    end
    send_spectrum(random_spectrum(KIND_UNIFORM));
    send_idle(100);
    check_status("refused commit");
    reg_write(ADDR_STATUS, 32'h0000_0002);

    // an untaken commit stays pending through the core reset and is applied after it
    value = make_config(1, 37, 23, 3, 9);
    write_shadows(value);
    fork
      reg_write(ADDR_COMMIT, 32'd0, EXPECT_OKAY, 1'b0);
      begin
        @(negedge pclk);
        #(PCLK_HALF_NS + 2.5);
        rst_n = 1'b0;
        #(RESET_MIN_NS + 10.0);
        rst_n = 1'b1;
      end
    join
    wait_commit();
    reg_read(ADDR_STATUS, data);
    if (data[0] !== 1'b1) begin
      report_error("commit written as the core reset began was not applied after it");
    end
    repeat (3) begin
      send_spectrum(random_spectrum(KIND_UNIFORM));
    end
    send_idle(1);
    drain("commit pending through core reset");
    reg_write(ADDR_STATUS, 32'h0000_0002);

    // a commit just before the core reset is either wiped or applied whole
    applied = 0;
    wiped = 0;
    for (int offset = 0; offset < 10; offset++) begin
      commit_and_wait(make_config(0, 0, 64, 2, 6));
      value = make_config(1, $urandom_range(0, 60), $urandom_range(1, 64), $urandom_range(0, 16), $urandom_range(0, 16));
      if (value.start + value.size > 128) begin
        value.size = 7'(128 - value.start);
      end
      write_shadows(value);
      reg_write(ADDR_COMMIT, 32'd0);
      #(offset * 3.1);
      rst_n = 1'b0;
      #(RESET_MIN_NS);
      rst_n = 1'b1;
      send_idle(40);
      wait_commit();
      reg_read(ADDR_STATUS, data);
      if (data[0] === 1'b1) begin
        applied++;
        epoch_high = add_epoch(value);
        epoch_low = epoch_high;
      end else begin
        wiped++;
      end
      send_spectrum(random_spectrum(KIND_UNIFORM));
      send_idle(1);
      drain("commit at core reset");
      reg_write(ADDR_STATUS, 32'h0000_0002);
    end
    $display("reset_core: commits at a core reset: %0d applied after it, %0d cleared by it", applied, wiped);

    // A core reset while a zero-determinant result passes through the loop filter.
    // Nothing of it may be counted after the reset.
    for (int offset = 0; offset < 12; offset++) begin
      commit_and_wait(make_config(1, 7, 64, 2, 6));
      send_spectrum(random_spectrum(KIND_ZERO));
      wait_edges(built_latency(7) - 8 + offset);
      rst_n = 1'b0;
      #(RESET_MIN_NS);
      rst_n = 1'b1;
      send_idle(100);
      check_status($sformatf("core reset at a zero determinant, offset %0d", offset));
      reg_write(ADDR_STATUS, 32'h0000_0002);
    end

    // dark line, then the integrator must start from zero
    commit_and_wait(make_config(0, 0, 64, 2, 6));
    core_reset_at_pclk(RESET_MIN_NS);
    access_after_core_reset();
    commit_and_wait(make_config(1, 5, 64, 1, 0));
    send_spectrum(random_spectrum(KIND_UNIFORM));
    send_idle(1);
    drain("integrator after reset");
    check_status("reset_core end");
  endtask

  // ---------------------------------------------------------------------------
  // Run: reset_apb
  // ---------------------------------------------------------------------------

  task automatic apb_reset_at_pclk(real width_ns);
    @(negedge pclk);
    presetn = 1'b0;
    #(width_ns);
    @(negedge pclk);
    presetn = 1'b1;
  endtask

  task automatic check_apb_reset_values(string where);
    logic [31:0] data;
    logic [31:0] id;
    bit          error_flag;
    apb_transfer(1'b0, ADDR_ID, 32'd0, id, error_flag, 1'b1);
    if (error_flag || id !== {ID_PART_VERSION, 8'(lanes)}) begin
      report_error($sformatf("%s: ID read in the first cycle after APB reset: %h pslverr %b", where, id, error_flag));
    end
    expect_read(ADDR_CTRL, 32'h0000_0000, where);
    expect_read(ADDR_WINDOW, 32'h0040_0000, where);
    expect_read(ADDR_GAIN, 32'h0000_0602, where);
    expect_read(ADDR_COMMIT, 32'h0000_0000, where);
    reg_read(ADDR_STATUS, data);
    if (data[1] !== 1'b0 || data[2] !== 1'b0) begin
      report_error($sformatf("%s: STATUS %h after APB reset", where, data));
    end
  endtask

  task automatic run_reset_apb();
    logic [31:0] data;
    bit          error_flag;
    config_t     value;
    int          old_epoch;
    int          taken;
    int          first_word;

    // mid-traffic after an odd and an even number of commits
    for (int round = 0; round < 4; round++) begin
      repeat ((round == 2) ? 2 : 1) begin
        commit_config(make_config(1, $urandom_range(0, 64), 64, $urandom_range(0, 16), $urandom_range(0, 16)));
      end
      wait_commit();
      fork
        traffic_burst_set(12);
        begin
          wait_edges(50 + 41 * round);
          apb_reset_at_pclk(RESET_MIN_NS);
          check_apb_reset_values($sformatf("APB reset round %0d", round));
        end
      join
      drain($sformatf("APB reset round %0d", round));
      check_status($sformatf("APB reset round %0d", round));
    end

    // a commit met by the APB reset is taken whole or dropped
    for (int offset = 0; offset < 6; offset++) begin
      write_shadows(make_config(1, 10 * offset, 64, offset, 16 - offset));
      fork
        traffic_burst_set(6);
        begin
          wait_edges(20);
          reg_write(ADDR_COMMIT, 32'd0);
          #(offset * 1.7);
          presetn = 1'b0;
          #(RESET_MIN_NS);
          @(negedge pclk);
          presetn = 1'b1;
          check_apb_reset_values("APB reset at a commit");
        end
      join
      drain("APB reset at a commit");
      commit_and_wait(make_config(1, 64 - offset, 64, 2, 6));
      traffic_burst_set(2);
      drain("commit after APB reset");
    end

    // An APB reset from three pclk cycles before a COMMIT completes to two after
    // it. The commit may be taken whole or dropped, never taken with the reset
    // shadow values. It sets the enable bit and a new window, so that the
    // STATUS snapshot and the spectra afterwards show which one happened.
    taken = 0;
    for (int step = 0; step < 19; step++) begin
      commit_and_wait(make_config(0, 100 - 5 * step, 28, 16 - step % 17, step % 17));
      old_epoch = epoch_low;
      value = make_config(1, 3 * step, 64 - step, (step * 5) % 17, (step * 3 + 1) % 17);
      write_shadows(value);
      fork
        begin
          repeat (4) @(negedge pclk);
          reg_write(ADDR_COMMIT, 32'd0, EXPECT_OKAY, 1'b1);
        end
        begin
          @(negedge pclk);
          #(45.0 - 27.5 + 2.5 * step);
          presetn = 1'b0;
          #(RESET_MIN_NS);
          @(negedge pclk);
          presetn = 1'b1;
        end
      join
      check_apb_reset_values("APB reset next to a commit");
      // The outcome comes from the snapshot, because the bench's own record of the
      // commit already holds the reset shadow values when presetn fell before the write.
      reg_read(ADDR_STATUS, data);
      if (data[0] === 1'b1) begin
        taken++;
        epoch_low = add_epoch(value);
      end else begin
        epoch_low = old_epoch;
      end
      epoch_high = epoch_low;
      last_commit_epoch = -1;
      first_word = observed_words.size();
      repeat (2) begin
        send_spectrum(random_spectrum(KIND_UNIFORM));
      end
      send_idle(1);
      drain("APB reset next to a commit");
      if (observed_words.size() - first_word != 2 * int'(data[0] === 1'b1)) begin
        report_error($sformatf("APB reset next to a commit, step %0d: ENABLE %b, %0d timing words", step, data[0],
                               observed_words.size() - first_word));
      end
    end
    $display("reset_apb: commits next to an APB reset: %0d of 19 taken", taken);

    // APB resets with the loop frozen and traffic running. The shadow set
    // returns to its reset values, while the active set stays frozen until the
    // next commit. The first access after the second reset is a STATUS read.
    commit_and_wait(make_config(1, 33, 64, 0, 2));
    traffic_burst_set(3);
    drain("before the frozen APB reset");
    value = make_config(1, 33, 64, 0, 2, 1'b1);
    commit_and_wait(value);
    first_word = observed_words.size();
    for (int round = 0; round < 2; round++) begin
      fork
        traffic_burst_set(10);
        begin
          wait_edges(70 + 23 * round);
          apb_reset_at_pclk(RESET_MIN_NS);
          if (round == 0) begin
            check_apb_reset_values("APB reset with the loop frozen");
          end else begin
            apb_transfer(1'b0, ADDR_STATUS, 32'd0, data, error_flag, 1'b1);
            if (error_flag || data[0] !== 1'b1 || data[1] !== 1'b0 || data[2] !== 1'b0 || data[3] !== 1'b1) begin
              report_error($sformatf("STATUS read in the first cycle after an APB reset with the loop frozen: %h pslverr %b",
                                     data, error_flag));
            end
            expect_read(ADDR_CTRL, 32'h0000_0000, "CTRL after an APB reset with the loop frozen");
          end
          expect_active(value, "APB reset with the loop frozen");
        end
      join
      drain("APB reset with the loop frozen");
      check_held(first_word, "APB reset with the loop frozen");
      check_status("APB reset with the loop frozen");
    end
    commit_and_wait(make_config(1, 33, 64, 0, 2));
    traffic_burst_set(3);
    drain("running after the frozen APB reset");
    if (observed_words.size() > 0 && observed_words[$] == observed_words[first_word - 1]) begin
      report_error("the loop still holds its word after the commit that ends the freeze");
    end
    check_status("running after the frozen APB reset");

    // a shadow write in the first cycle after the APB reset, then a commit
    @(negedge pclk);
    presetn = 1'b0;
    #(RESET_MIN_NS);
    @(negedge pclk);
    presetn = 1'b1;
    reg_write(ADDR_WINDOW, window_word(make_config(1, 7, 9, 2, 6)), EXPECT_OKAY, 1'b1);
    expect_read(ADDR_WINDOW, window_word(make_config(1, 7, 9, 2, 6)), "WINDOW written right after APB reset");
    commit_config(make_config(1, 7, 9, 2, 6));
    traffic_burst_set(3);
    drain("commit right after APB reset");

    // APB reset on a dark line
    commit_and_wait(make_config(0, 7, 9, 2, 6));
    apb_reset_at_pclk(RESET_MIN_NS);
    check_apb_reset_values("APB reset on a dark line");
    send_spectrum(random_spectrum(KIND_UNIFORM));
    send_idle(100);
    check_status("reset_apb end");
  endtask

  // ---------------------------------------------------------------------------
  // Run: framing
  // ---------------------------------------------------------------------------

  task automatic run_framing();
    int        starts [3] = '{0, 13, 64};
    int        baseline;
    int        first_index;
    int        worst;
    spectrum_t good;

    foreach (starts[i]) begin
      commit_and_wait(make_config(1, starts[i], 64, 2, 6));

      // clean reference latency for this window
      first_index = entries.size();
      repeat (3) begin
        send_spectrum(random_spectrum(KIND_UNIFORM));
      end
      send_idle(80);
      send_spectrum(random_spectrum(KIND_UNIFORM));
      send_idle(1);
      drain("framing baseline");
      check_latency(first_index, starts[i], "framing baseline");
      baseline = 0;
      for (int n = first_index; n < entries.size(); n++) begin
        baseline = larger(baseline, entries[n].latency);
      end

      // cut and restarted bursts at every beat, next to good ones
      first_index = entries.size();
      for (int beat = 1; beat < 16; beat++) begin
        send_spectrum(random_spectrum(KIND_UNIFORM));
        send_beats(random_spectrum(KIND_UNIFORM), beat);
        send_idle(beat % 3);
        send_spectrum(random_spectrum(KIND_UNIFORM));
        send_beats(random_spectrum(KIND_UNIFORM), beat);
        send_spectrum(random_spectrum(KIND_UNIFORM));
        send_stray(beat % 4);
        send_spectrum(random_spectrum(KIND_UNIFORM));
        send_idle((beat * 7) % 17);
      end
      send_idle(1);
      drain("framing");
      worst = 0;
      for (int n = first_index; n < entries.size(); n++) begin
        worst = larger(worst, entries[n].latency);
      end
      $display("framing s=%0d: clean latency %0d, latency next to bad bursts %0d", starts[i], baseline, worst);
      if (worst > baseline) begin
        report_error($sformatf("framing s=%0d: latency %0d next to bad bursts, %0d clean", starts[i], worst, baseline));
      end
      $display("FIGURE framing_latency_s%0d %0d", starts[i], worst);
      check_status($sformatf("framing s=%0d", starts[i]));
    end

    // with the enable bit clear, bursts and cuts are neither accepted nor counted
    commit_and_wait(make_config(0, 0, 64, 2, 6));
    send_spectrum(random_spectrum(KIND_UNIFORM));
    send_beats(random_spectrum(KIND_UNIFORM), 7);
    send_idle(3);
    send_beats(random_spectrum(KIND_UNIFORM), 9);
    send_spectrum(random_spectrum(KIND_UNIFORM));
    send_idle(100);
    check_status("framing with enable clear");
  endtask

  // ---------------------------------------------------------------------------
  // Run: review
  // ---------------------------------------------------------------------------

  // Configurations of a commit race. The two differ in window and gains, so that
  // a spectrum shows which one it took.
  function automatic config_t race_config(int step, bit enable);
    return make_config(enable, (17 * step) % 64, 64 - 16 * (step % 4), step % 17, (3 * step + 5) % 17);
  endfunction

  // Commits new_value over old_value against a train of bursts. The sp_first of
  // the middle burst is sampled about offset cycles after the COMMIT write
  // completes, and the other bursts follow back to back. Returns the number of
  // timing words that the train gave.
  task automatic commit_burst_race(config_t old_value, config_t new_value, int offset, int preceding, int following,
                                   output int words);
    int words_before;
    commit_and_wait(old_value);
    write_shadows(new_value);
    send_idle(20);
    words_before = observed_words.size();
    fork
      begin
        repeat (6) @(negedge pclk);
        reg_write(ADDR_COMMIT, 32'd0, EXPECT_OKAY, 1'b1);
      end
      begin
        @(negedge pclk);
        #(50.0 + 3.0 * PCLK_HALF_NS + (offset - 1 - 16 * preceding) * clk_period);
        repeat (preceding + 1 + following) begin
          send_spectrum(random_spectrum(KIND_UNIFORM));
        end
        send_idle(1);
      end
    join
    wait_commit();
    send_idle(100);
    words = observed_words.size() - words_before;
  endtask

  // Races a freeze (or unfreeze) commit against four back-to-back bursts as
  // commit_burst_race does, and tells whether the middle burst was frozen. A
  // frozen word repeats the one before it, and the gains keep KP at 4 or less,
  // so that a running word cannot repeat by chance.
  task automatic freeze_race(int step, bit freeze, int offset, output bit middle_frozen);
    config_t     old_value;
    config_t     new_value;
    int          words;
    int          first;
    logic [23:0] train [5];
    old_value = make_config(1, (13 * step) % 65, 64, step % 5, (3 * step) % 9, !freeze);
    new_value = make_config(1, (29 * step + 7) % 65, 64, (step + 2) % 5, (5 * step + 1) % 9, freeze);
    commit_burst_race(old_value, new_value, offset, 2, 1, words);
    middle_frozen = 1'b0;
    if (words != 4) begin
      report_error($sformatf("freeze race at offset %0d: %0d of 4 timing words", offset, words));
      return;
    end
    first = observed_words.size() - 4;
    train[0] = (first > 0) ? observed_words[first - 1] : 24'd0;
    for (int n = 0; n < 4; n++) begin
      train[n + 1] = observed_words[first + n];
    end
    middle_frozen = (train[3] == train[2]);
    if ((train[1] == train[0]) != !freeze || (train[2] == train[1]) != !freeze) begin
      report_error($sformatf("freeze race at offset %0d: the bursts before the commit %s", offset,
                             freeze ? "were frozen" : "were not frozen"));
    end
    if ((train[4] == train[3]) != freeze) begin
      report_error($sformatf("freeze race at offset %0d: the burst after the commit %s", offset,
                             freeze ? "was not frozen" : "was still frozen"));
    end
  endtask

  // Runs of frozen spectra with KP = 0 and KI = 0, so that every error would
  // move the word by its full size. A run starts with a zero determinant and
  // keeps the built latency. The loop then runs again from the held integrator,
  // mostly with KI = 16 or 15, the legal gains nearest the frozen code.
  task automatic frozen_runs();
    int lengths [4] = '{1, 2, 9, 24};
    int ki_after [4] = '{16, 15, 0, 16};
    int first_index;
    int first_word;
    foreach (lengths[r]) begin
      commit_and_wait(make_config(1, 61, 64, 0, 0));
      repeat (3) begin
        send_spectrum(random_spectrum(KIND_UNIFORM));
      end
      send_idle(1);
      drain("before a frozen run");
      commit_and_wait(make_config(1, 61, 64, 0, 0, 1'b1));

      first_index = entries.size();
      first_word = observed_words.size();
      send_spectrum(random_spectrum(KIND_ZERO));
      repeat (lengths[r] - 1) begin
        send_spectrum(random_spectrum(($urandom_range(0, 1) == 0) ? KIND_EXTREME : random_kind()));
      end
      send_idle(1);
      drain($sformatf("frozen run of %0d", lengths[r]));
      if (observed_words.size() - first_word != lengths[r]) begin
        report_error($sformatf("frozen run: %0d timing words for %0d spectra", observed_words.size() - first_word,
                               lengths[r]));
      end
      check_held(first_word, $sformatf("frozen run of %0d", lengths[r]));
      check_latency(first_index, 61, "frozen run");
      check_status($sformatf("frozen run of %0d", lengths[r]));

      commit_and_wait(make_config(1, 61, 64, 0, ki_after[r]));
      repeat (3) begin
        send_spectrum(random_spectrum(KIND_UNIFORM));
      end
      send_idle(1);
      drain("after a frozen run");
    end
  endtask

  task automatic run_review();
    int          wide_sizes [6] = '{64, 64, 64, 16, 1, 32};
    int          narrow_sizes [6] = '{16, 32, 1, 64, 64, 1};
    int          take_offset;
    int          last_accepted;
    int          words;
    int          first_index;
    int          gaps [3] = '{40, 150, 400};
    int          starts [4] = '{0, 3, 15, 7};
    int          sizes [4] = '{64, 9, 1, 16};
    bit          middle_frozen;
    bit          applied;
    int          first_applied;
    int          last_missed;

    // narrower window committed between back-to-back spectra
    foreach (wide_sizes[c]) begin
      commit_and_wait(make_config(1, 11 * c, wide_sizes[c], 2, 6));
      fork
        begin
          repeat (12) begin
            send_spectrum(random_spectrum(KIND_UNIFORM));
          end
          send_idle(1);
        end
        begin
          wait_edges(40);
          commit_config(make_config(1, 64 - 9 * c, narrow_sizes[c], 3, 7));
          commit_config(make_config(1, 7 * c, wide_sizes[c], 2, 6));
          commit_config(make_config(1, 64, narrow_sizes[c], 4, 5));
        end
      join
      drain($sformatf("W %0d to %0d", wide_sizes[c], narrow_sizes[c]));
    end

    // Enable set and cleared at each beat of a burst. The delay from the COMMIT write
    // to the core taking it is first found by committing enable 1 against bursts at
    // growing offsets. A burst accepted by a setting commit must take the new window
    // and gains, even when the commit is taken one or two cycles before its sp_first.
    // A burst accepted before a clearing commit must keep the old ones, wherever in
    // the burst the commit is taken. Both are run after idle and at full load.
    take_offset = -1;
    for (int offset = -2; offset < 48 && take_offset < 0; offset++) begin
      commit_burst_race(race_config(offset + 2, 1'b0), race_config(offset + 3, 1'b1), offset, 0, 0, words);
      if (words > 0) begin
        take_offset = offset;
      end
    end
    if (take_offset < 0) begin
      report_error("no burst after a COMMIT write was accepted");
      take_offset = 0;
    end
    for (int offset = take_offset - 3; offset < take_offset + 4; offset++) begin
      commit_burst_race(race_config(offset + 40, 1'b0), race_config(offset + 41, 1'b1), offset, 0, 0, words);
      if (offset >= take_offset + 2 && words != 1) begin
        report_error($sformatf("burst %0d cycles after a commit setting the enable bit was not accepted", offset));
      end
    end
    last_accepted = -100;
    for (int offset = take_offset - 19; offset < take_offset + 6; offset++) begin
      commit_burst_race(race_config(offset + 80, 1'b1), race_config(offset + 81, 1'b0), offset, 0, 0, words);
      if (words > 0) begin
        last_accepted = offset;
      end
    end
    $display("review: commit taken about %0d cycles after its COMMIT write; with enable cleared, last burst accepted at offset %0d",
             take_offset, last_accepted);
    if (last_accepted < take_offset - 2) begin
      report_error($sformatf("bursts met by a cleared enable were lost: last accepted at offset %0d, commit taken at %0d",
                             last_accepted, take_offset));
    end
    if (last_accepted >= take_offset + 5) begin
      report_error("bursts after the commit clearing the enable bit were accepted");
    end
    for (int offset = take_offset - 17; offset < take_offset + 3; offset++) begin
      commit_burst_race(race_config(offset + 120, 1'b0), race_config(offset + 121, 1'b1), offset, 2, 1, words);
      commit_burst_race(race_config(offset + 160, 1'b1), race_config(offset + 161, 1'b0), offset, 2, 1, words);
      if (words < 2) begin
        report_error($sformatf("full load, offset %0d: bursts before a commit clearing the enable bit were lost", offset));
      end
    end
    drain("enable cleared at every beat");

    // A freeze, then an unfreeze, taken at each edge around the sp_first of a
    // burst at full load. A burst whose beat 0 follows the take changes, the
    // bursts before it do not, and no spectrum is split.
    for (int unfreeze = 0; unfreeze < 2; unfreeze++) begin
      first_applied = 100;
      last_missed = -100;
      for (int offset = take_offset - 4; offset < take_offset + 4; offset++) begin
        freeze_race(offset + 200 + 10 * unfreeze, !unfreeze, offset, middle_frozen);
        applied = (middle_frozen == !unfreeze);
        if (applied && offset < first_applied) begin
          first_applied = offset;
        end
        if (!applied) begin
          last_missed = offset;
        end
        if (offset >= take_offset + 2 && !applied) begin
          report_error($sformatf("%s commit at offset %0d did not apply to the burst after it",
                                 unfreeze ? "unfreeze" : "freeze", offset));
        end
        if (offset <= take_offset - 2 && applied) begin
          report_error($sformatf("%s commit at offset %0d applied to a burst accepted before it",
                                 unfreeze ? "unfreeze" : "freeze", offset));
        end
      end
      $display("review: %s commit first applied to the middle burst at offset %0d, last missed it at %0d",
               unfreeze ? "unfreeze" : "freeze", first_applied, last_missed);
    end
    drain("freeze at every edge");

    frozen_runs();

    // first beat after an idle gap, with new data and a low start
    foreach (starts[s]) begin
      commit_and_wait(make_config(1, starts[s], sizes[s], 2, 6));
      first_index = entries.size();
      foreach (gaps[g]) begin
        send_idle(gaps[g]);
        send_spectrum(random_spectrum(KIND_UNIFORM));
        send_idle(1);
      end
      drain($sformatf("idle gap s=%0d", starts[s]));
      if (sizes[s] == 64) begin
        check_latency(first_index, starts[s], "idle gap");
      end
    end
    check_status("review end");
  endtask

  // ---------------------------------------------------------------------------
  // Run: model
  // ---------------------------------------------------------------------------

  logic [511:0] model_beats [0:511];
  logic [31:0]  model_expect [0:32];

  task automatic run_model();
    config_t   value;
    spectrum_t spectrum;
    int        first_word;
    bit        loaded;

    foreach (model_beats[i]) begin
      model_beats[i] = {16{32'hDEAD_BEEF}};
    end
    foreach (model_expect[i]) begin
      model_expect[i] = 32'hDEAD_BEEF;
    end
    $readmemh("tests/cases/model_spectra.memh", model_beats);
    $readmemh("tests/cases/model_expect.memh", model_expect);
    loaded = 1'b1;
    foreach (model_beats[i]) begin
      if (model_beats[i] === {16{32'hDEAD_BEEF}}) begin
        loaded = 1'b0;
      end
    end
    foreach (model_expect[i]) begin
      if (model_expect[i] === 32'hDEAD_BEEF) begin
        loaded = 1'b0;
      end
    end
    if (!loaded) begin
      report_error("tests/cases/model_spectra.memh or model_expect.memh missing or short");
      return;
    end

    value = make_config(1, int'(model_expect[0][6:0]), int'(model_expect[0][14:8]),
                        int'(model_expect[0][20:16]), int'(model_expect[0][28:24]));
    $display("model: s=%0d W=%0d KP=%0d KI=%0d", value.start, value.size, value.kp, value.ki);
    commit_and_wait(value);
    first_word = observed_words.size();
    for (int n = 0; n < 32; n++) begin
      for (int b = 0; b < 16; b++) begin
        spectrum[512 * b +: 512] = model_beats[16 * n + b];
      end
      send_spectrum(spectrum);
      send_idle(n % 3 == 0 ? 0 : n % 7);
    end
    send_idle(1);
    drain("model");
    if (observed_words.size() - first_word != 32) begin
      report_error($sformatf("model: %0d of 32 timing words", observed_words.size() - first_word));
      return;
    end
    for (int n = 0; n < 32; n++) begin
      if ({8'd0, observed_words[first_word + n]} !== model_expect[n + 1]) begin
        report_error($sformatf("model: word %0d tp_phase %h, model %h", n, observed_words[first_word + n],
                               model_expect[n + 1][23:0]));
      end
    end
    check_status("model end");
  endtask

  // ---------------------------------------------------------------------------
  // Run: random
  // ---------------------------------------------------------------------------

  function automatic config_t random_config();
    config_t value;
    int      size;
    size = ($urandom_range(0, 2) == 0) ? 64 : $urandom_range(1, 64);
    value = make_config($urandom_range(0, 9) != 0, 0, size, $urandom_range(0, 16), $urandom_range(0, 16),
                        $urandom_range(0, 2) == 0);
    value.start = 7'($urandom_range(0, 128 - size));
    return value;
  endfunction

  task automatic run_random();
    bit      traffic_done;
    config_t value;
    int      choice;
    int      frozen_commits;

    commit_and_wait(make_config(1, 0, 64, 2, 6));
    traffic_done = 1'b0;
    frozen_commits = 0;
    fork
      begin
        for (int n = 0; n < 220; n++) begin
          choice = $urandom_range(0, 19);
          if (choice < 15) begin
            send_spectrum(random_spectrum(random_kind()));
          end else if (choice < 17) begin
            send_beats(random_spectrum(KIND_UNIFORM), $urandom_range(1, 15));
          end else if (choice < 19) begin
            send_stray($urandom_range(1, 5));
          end else begin
            send_idle($urandom_range(20, 200), 1'b1);
          end
          if ($urandom_range(0, 1) == 0) begin
            send_idle($urandom_range(0, 20), $urandom_range(0, 1));
          end
        end
        send_idle(1);
        traffic_done = 1'b1;
      end
      begin
        while (!traffic_done) begin
          choice = $urandom_range(0, 9);
          if (choice < 6) begin
            value = random_config();
            commit_config(value);
            frozen_commits += int'(value.freeze);
          end else if (choice < 7) begin
            value = random_config();
            value.size = 7'd0;
            commit_config(value, EXPECT_ERROR);
          end else begin
            check_snapshot("random");
          end
          wait_edges($urandom_range(10, 300));
        end
      end
    join
    drain("random");
    wait_commit();
    $display("random: %0d commits, %0d of them with FREEZE", commit_count, frozen_commits);
    check_status("random end");
  endtask

  // ---------------------------------------------------------------------------
  // Reference self-check
  // ---------------------------------------------------------------------------

  // Directed arctangent cases. D = (2^33, 2^33) gives 0x2001 rather than the ideal
  // 0x2000, because the sixteen micro-rotations leave z at 131084.
  task automatic check_reference();
    longint      cases_re [4] = '{-64'sd1, 64'sd0, 64'sd1 <<< 33, -(64'sd1 <<< 34)};
    longint      cases_im [4] = '{64'sd0, -64'sd1, 64'sd1 <<< 33, 64'sd0};
    logic [15:0] cases_phase [4] = '{16'h8000, 16'hC000, 16'h2001, 16'h8000};
    foreach (cases_re[c]) begin
      if (det_phase(cases_re[c], cases_im[c]) !== cases_phase[c]) begin
        report_error($sformatf("reference: D=(%0d,%0d) gives %h, expected %h", cases_re[c], cases_im[c],
                               det_phase(cases_re[c], cases_im[c]), cases_phase[c]));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Main sequence
  // ---------------------------------------------------------------------------

  localparam string RUN_NAMES [12] = '{"workload", "tracking", "idle", "acquisition", "windows", "apb", "reset_core",
                                        "reset_apb", "framing", "review", "model", "random"};

  bit run_ready = 1'b0;
  bit run_done = 1'b0;

  initial begin : main
    bit known;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("test %s seed %0d", test_name, seed);
    check_reference();
    power_up();

    known = 1'b0;
    foreach (RUN_NAMES[n]) begin
      if (RUN_NAMES[n] == test_name) begin
        known = 1'b1;
      end
    end
    if (!known) begin
      report_error($sformatf("unknown test %s", test_name));
      run_done = 1'b1;
    end
    run_ready = 1'b1;
    wait (run_done);

    send_idle(50);
    finish_run();
  end

  // ---------------------------------------------------------------------------
  // Run processes
  // ---------------------------------------------------------------------------

  // Each run is a process of its own. With every run inlined into one
  // process, Verilator emits a single coroutine that the C++ compiler takes
  // far too long to build.
  initial begin : process_workload
    wait (run_ready);
    if (test_name == "workload") begin
      run_workload();
      run_done = 1'b1;
    end
  end

  initial begin : process_tracking
    wait (run_ready);
    if (test_name == "tracking") begin
      run_tracking();
      run_done = 1'b1;
    end
  end

  initial begin : process_idle
    wait (run_ready);
    if (test_name == "idle") begin
      run_idle();
      run_done = 1'b1;
    end
  end

  initial begin : process_acquisition
    wait (run_ready);
    if (test_name == "acquisition") begin
      run_acquisition();
      run_done = 1'b1;
    end
  end

  initial begin : process_windows
    wait (run_ready);
    if (test_name == "windows") begin
      run_windows();
      run_done = 1'b1;
    end
  end

  initial begin : process_apb
    wait (run_ready);
    if (test_name == "apb") begin
      run_apb();
      run_done = 1'b1;
    end
  end

  initial begin : process_reset_core
    wait (run_ready);
    if (test_name == "reset_core") begin
      run_reset_core();
      run_done = 1'b1;
    end
  end

  initial begin : process_reset_apb
    wait (run_ready);
    if (test_name == "reset_apb") begin
      run_reset_apb();
      run_done = 1'b1;
    end
  end

  initial begin : process_framing
    wait (run_ready);
    if (test_name == "framing") begin
      run_framing();
      run_done = 1'b1;
    end
  end

  initial begin : process_review
    wait (run_ready);
    if (test_name == "review") begin
      run_review();
      run_done = 1'b1;
    end
  end

  initial begin : process_model
    wait (run_ready);
    if (test_name == "model") begin
      run_model();
      run_done = 1'b1;
    end
  end

  initial begin : process_random
    wait (run_ready);
    if (test_name == "random") begin
      run_random();
      run_done = 1'b1;
    end
  end

  // Watchdog
  initial begin : watchdog
    #(200_000.0);
    report_error("watchdog: run did not finish in 200 us");
    finish_run();
  end

endmodule
