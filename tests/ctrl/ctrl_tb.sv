// ============================================================================
// ctrl_tb.sv : unit testbench of the APB registers and crossings
// ============================================================================

`timescale 1ns / 1ps

module ctrl_tb;

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = 12'd0;
  logic [31:0] apb_pwdata = 32'd0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  always begin
    #0.470 clk = 1'b1;
    #0.471 clk = 1'b0;
  end

  always begin
    #5.0 pclk = 1'b1;
    #5.0 pclk = 1'b0;
  end

  // Live status: every field follows one counter, so a torn snapshot shows
  logic [31:0] count = 32'd0;

  always @(posedge clk) begin
    count <= count + 32'd1;
  end

  function automatic logic [31:0] events_of(input logic [31:0] value);
    return {value[15:0] + 16'h1234, ~value[15:0]};
  endfunction

  function automatic logic [31:0] phase_of(input logic [31:0] value);
    return {8'd0, value[7:0], value[15:0]};
  endfunction

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        rst;
  logic        apb_rst;
  logic        shadow_enable;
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
  logic        hold_enable;
  logic [3:0]  hold_ring_max;
  logic [31:0] hold_spectra;
  logic [15:0] hold_dropped;
  logic [15:0] hold_zero;
  logic [23:0] hold_phase;
  logic [31:0] live_events;
  logic [31:0] live_phase;

  assign live_events = events_of(count);
  assign live_phase  = phase_of(count);

  ted_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst       (rst)
  );

  ted_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n     (presetn),
    .scan_mode (scan_mode),
    .rst       (apb_rst)
  );

  ted_apb #(.LANES(4)) u_apb (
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
    .status_ring_max (count[3:0]),
    .status_spectra  (count),
    .status_dropped  (live_events[15:0]),
    .status_zero     (live_events[31:16]),
    .status_phase    (live_phase[23:0]),
    .hold_enable     (hold_enable),
    .hold_ring_max   (hold_ring_max),
    .hold_spectra    (hold_spectra),
    .hold_dropped    (hold_dropped),
    .hold_zero       (hold_zero),
    .hold_phase      (hold_phase)
  );

  // ==========================================================================
  // Checks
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

  localparam int WAIT_LIMIT = 200;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // ==========================================================================
  // APB master
  // ==========================================================================

  logic [31:0] read_data;
  logic        error;
  int          waits;

  // One transfer. A transfer that waits longer than WAIT_LIMIT counts as a hang.
  task automatic transfer(input bit is_write, input logic [11:0] address, input logic [31:0] data);
    @(posedge pclk);
    #1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = is_write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(negedge pclk);
      if (apb_pready) begin
        read_data = apb_prdata;
        error     = apb_pslverr;
        break;
      end
      waits++;
      if (waits > WAIT_LIMIT) begin
        read_data = 32'hDEADBEEF;
        error     = 1'b1;
        check(1'b0, $sformatf("transfer to 0x%03h hangs", address));
        break;
      end
    end
    @(posedge pclk);
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    transfer(1'b1, address, data);
  endtask

  task automatic read(input logic [11:0] address);
    transfer(1'b0, address, 32'd0);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input string what);
    read(address);
    check(!error && read_data == value,
          $sformatf("%s: read 0x%08h error %0d, expected 0x%08h", what, read_data, error, value));
  endtask

  task automatic set_shadow(input bit enable, input int start, input int size, input int kp, input int ki);
    write(ADDR_CTRL, {31'd0, enable});
    write(ADDR_WINDOW, {9'd0, 7'(size), 9'd0, 7'(start)});
    write(ADDR_GAIN, {19'd0, 5'(ki), 3'd0, 5'(kp)});
  endtask

  function automatic bit active_is(input bit enable, input int start, input int size, input int kp, input int ki);
    return cfg_enable == enable && cfg_start == 7'(start) && cfg_size == 7'(size)
        && cfg_kp == 5'(kp) && cfg_ki == 5'(ki);
  endfunction

  task automatic wait_commit_done(input string what);
    int polls;
    polls = 0;
    do begin
      read(ADDR_COMMIT);
      polls++;
    end while (read_data[0] && polls < 50);
    check(read_data == 32'd0 && !error, $sformatf("%s: commit completes", what));
  endtask

  task automatic pclk_cycles(input int cycles);
    repeat (cycles) @(posedge pclk);
  endtask

  // Port resets at the minimum width, at an arbitrary phase
  task automatic pulse_rst_n();
    rst_n = 1'b0;
    #30.0;
    rst_n = 1'b1;
  endtask

  task automatic pulse_presetn();
    presetn = 1'b0;
    #30.0;
    presetn = 1'b1;
  endtask

  task automatic wait_core_ready();
    wait (!rst);
    @(posedge pclk);
    wait (!core_in_reset);
    @(posedge pclk);
  endtask

  // Snapshot read and coherence check of all four status registers
  task automatic check_snapshot(input string what);
    logic [31:0] status;
    logic [31:0] spectra;
    read(ADDR_STATUS);
    status = read_data;
    check(!error && waits > 0, $sformatf("%s: STATUS read waits for the snapshot", what));
    read(ADDR_SPECTRA);
    spectra = read_data;
    check(!error && status[11:8] == spectra[3:0], $sformatf("%s: RING_MAX coherent", what));
    check(status[0] == cfg_enable, $sformatf("%s: ENABLE matches", what));
    expect_read(ADDR_EVENTS, events_of(spectra), $sformatf("%s: EVENTS coherent", what));
    expect_read(ADDR_PHASE, phase_of(spectra), $sformatf("%s: PHASE coherent", what));
    pclk_cycles(5);
    expect_read(ADDR_SPECTRA, spectra, $sformatf("%s: SPECTRA stable", what));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [31:0] first_spectra;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    #200000.0;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

  initial begin
    // Power-up reset
    #17.3;
    rst_n   = 1'b1;
    #4.1;
    presetn = 1'b1;
    wait (!apb_rst);
    wait_core_ready();

    // Reset values
    expect_read(ADDR_ID,     32'h7ED0_0204, "ID");
    expect_read(ADDR_CTRL,   32'h0000_0000, "CTRL reset");
    expect_read(ADDR_WINDOW, 32'h0040_0000, "WINDOW reset");
    expect_read(ADDR_GAIN,   32'h0000_0602, "GAIN reset");
    expect_read(ADDR_COMMIT, 32'h0000_0000, "COMMIT reset");
    check(active_is(0, 0, 64, 2, 6), "active configuration reset");

    // Field masks
    write(ADDR_CTRL, 32'hFFFF_FFFF);
    check(!error && waits == 0, "CTRL write completes at once");
    expect_read(ADDR_CTRL, 32'h0000_0003, "CTRL mask");
    write(ADDR_WINDOW, 32'hFFFF_FFFF);
    expect_read(ADDR_WINDOW, 32'h007F_007F, "WINDOW mask");
    write(ADDR_GAIN, 32'hFFFF_FFFF);
    expect_read(ADDR_GAIN, 32'h0000_1F1F, "GAIN mask");
    write(ADDR_ID, 32'h0);
    check(!error, "ID write ignored without error");
    expect_read(ADDR_ID, 32'h7ED0_0204, "ID read only");

    // Unmapped addresses
    read(12'h024);
    check(error && read_data == 0, "read 0x024 fails");
    read(12'h002);
    check(error && read_data == 0, "read 0x002 fails");
    read(12'hFFC);
    check(error && read_data == 0, "read 0xFFC fails");
    write(12'h104, 32'h0);
    check(error, "write 0x104 fails");
    write(12'h00D, 32'h0);
    check(error, "write 0x00D fails");
    expect_read(ADDR_GAIN, 32'h0000_1F1F, "unmapped write changes nothing");

    // Commit from reset with no traffic
    set_shadow(1, 10, 32, 4, 8);
    write(ADDR_COMMIT, 32'h0);
    check(!error && waits == 0, "COMMIT completes at once");
    read(ADDR_COMMIT);
    check(read_data == 1, "COMMIT pending after write");
    wait_commit_done("first commit");
    check(active_is(1, 10, 32, 4, 8), "first commit applied");
    check_snapshot("after first commit");
    check(u_apb.copy_enable == 1'b1, "snapshot ENABLE set");

    // Commit enable 0 on a dark line, then a shadow write
    write(ADDR_CTRL, 32'h0);
    write(ADDR_COMMIT, 32'h0);
    check(!error, "COMMIT enable 0");
    write(ADDR_CTRL, 32'h1);
    check(!error && waits > 0, "shadow write waits for the commit");
    check(active_is(0, 10, 32, 4, 8), "enable 0 committed");
    expect_read(ADDR_CTRL, 32'h0000_0001, "shadow write after commit");
    wait_commit_done("enable 0 commit");

    // Illegal windows and gains
    set_shadow(1, 0, 0, 2, 6);
    write(ADDR_COMMIT, 32'h0);
    check(error, "SIZE 0 rejected");
    set_shadow(1, 0, 65, 2, 6);
    write(ADDR_COMMIT, 32'h0);
    check(error, "SIZE 65 rejected");
    set_shadow(1, 100, 29, 2, 6);
    write(ADDR_COMMIT, 32'h0);
    check(error, "START+SIZE 129 rejected");
    set_shadow(1, 127, 127, 2, 6);
    write(ADDR_COMMIT, 32'h0);
    check(error, "START 127 SIZE 127 rejected");
    set_shadow(1, 0, 64, 17, 6);
    write(ADDR_COMMIT, 32'h0);
    check(error, "KP 17 rejected");
    set_shadow(1, 0, 64, 2, 17);
    write(ADDR_COMMIT, 32'h0);
    check(error, "KI 17 rejected");
    expect_read(ADDR_COMMIT, 32'h0, "rejected commit not pending");
    pclk_cycles(10);
    check(active_is(0, 10, 32, 4, 8), "rejected commits change nothing");
    set_shadow(1, 64, 64, 16, 16);
    write(ADDR_COMMIT, 32'h0);
    check(!error, "START 64 SIZE 64 KP 16 KI 16 accepted");
    wait_commit_done("limit commit");
    check(active_is(1, 64, 64, 16, 16), "limit commit applied");

    // Snapshot coherence and stability
    check_snapshot("snapshot");
    first_spectra = read_data;
    check_snapshot("second snapshot");
    check(read_data != first_spectra, "second snapshot is newer");

    // ========================================================================
    // Core reset alone
    // ========================================================================

    // In the middle of a commit that the core has taken, after one commit
    set_shadow(1, 3, 5, 1, 1);
    fork
      write(ADDR_COMMIT, 32'h0);
      begin
        @(posedge pclk);
        @(posedge pclk);
        #7.0;
        pulse_rst_n();
      end
    join
    check(!error, "commit before a core reset accepted");
    wait_core_ready();
    wait_commit_done("commit around a core reset");
    check(active_is(0, 0, 64, 2, 6) || active_is(1, 3, 5, 1, 1),
          "core reset leaves defaults or the whole commit");
    read(ADDR_STATUS);
    check(!error && read_data[1], "CORE_RESET set");
    write(ADDR_STATUS, 32'h0);
    read(ADDR_STATUS);
    check(read_data[1], "CORE_RESET kept by a write of 0");
    write(ADDR_STATUS, 32'h2);
    read(ADDR_STATUS);
    check(!read_data[1], "CORE_RESET cleared by a write of 1");

    // Two commits taken, then a core reset: no phantom commit afterwards
    set_shadow(1, 7, 9, 3, 4);
    write(ADDR_COMMIT, 32'h0);
    wait_commit_done("commit one of two");
    write(ADDR_COMMIT, 32'h0);
    wait_commit_done("commit two of two");
    check(active_is(1, 7, 9, 3, 4), "two commits applied");
    pulse_rst_n();
    wait_core_ready();
    expect_read(ADDR_COMMIT, 32'h0, "no commit pending after core reset");
    pclk_cycles(10);
    check(active_is(0, 0, 64, 2, 6), "core reset restores defaults, no phantom commit");
    expect_read(ADDR_WINDOW, 32'h0009_0007, "core reset keeps shadow registers");

    // Commit meeting a core reset: pending through it, applied after it
    set_shadow(1, 20, 40, 5, 9);
    fork
      write(ADDR_COMMIT, 32'h0);
      begin
        @(posedge pclk);
        #2.0;
        pulse_rst_n();
      end
    join
    check(!error, "commit meeting a core reset accepted");
    check(commit_busy, "commit pending during core reset");
    wait (core_in_reset);
    #1;
    check(rst && commit_busy && active_is(0, 0, 64, 2, 6), "commit waits for the core reset to end");
    expect_read(ADDR_COMMIT, 32'h1, "COMMIT reads pending during core reset");
    wait_core_ready();
    wait_commit_done("commit after core reset");
    check(active_is(1, 20, 40, 5, 9), "commit applied after core reset");

    // COMMIT and core reads while the APB side sees the core reset
    set_shadow(0, 1, 2, 3, 4);
    rst_n = 1'b0;
    wait (core_in_reset);
    write(ADDR_COMMIT, 32'h0);
    check(error, "COMMIT during core reset fails");
    expect_read(ADDR_COMMIT, 32'h0, "failed COMMIT leaves nothing pending");
    read(ADDR_STATUS);
    check(error && read_data == 0, "STATUS during core reset fails");
    read(ADDR_SPECTRA);
    check(error && read_data == 0, "SPECTRA during core reset fails");
    read(ADDR_EVENTS);
    check(error && read_data == 0, "EVENTS during core reset fails");
    read(ADDR_PHASE);
    check(error && read_data == 0, "PHASE during core reset fails");
    expect_read(ADDR_GAIN, 32'h0000_0403, "GAIN readable during core reset");
    #30.0;
    rst_n = 1'b1;

    // Access in the first cycle after the core reset ends
    wait (!rst);
    @(posedge pclk);
    wait (!core_in_reset);
    #1;
    check(!core_in_reset, "core reset seen released");
    apb_psel    = 1'b1;
    apb_pwrite  = 1'b0;
    apb_paddr   = ADDR_STATUS;
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(negedge pclk);
      if (apb_pready) begin
        break;
      end
      waits++;
      if (waits > WAIT_LIMIT) begin
        break;
      end
    end
    check(!apb_pslverr && waits > 0 && waits < WAIT_LIMIT, "STATUS read in the first cycle after core reset");
    @(posedge pclk);
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    check(active_is(0, 0, 64, 2, 6), "failed COMMIT changed nothing");
    write(ADDR_COMMIT, 32'h0);
    check(!error, "COMMIT after core reset");
    wait_commit_done("commit after core reset");
    check(active_is(0, 1, 2, 3, 4), "commit after core reset applied");

    // STATUS read waiting when a core reset arrives
    fork
      read(ADDR_STATUS);
      begin
        @(posedge pclk);
        @(posedge pclk);
        #3.0;
        pulse_rst_n();
      end
    join
    check(error && read_data == 0, "STATUS read meeting a core reset fails");
    wait_core_ready();
    check_snapshot("after core reset in a snapshot");

    // Core reset later in a snapshot, either outcome but no hang
    for (int delay = 0; delay < 6; delay++) begin
      fork
        read(ADDR_STATUS);
        begin
          @(posedge pclk);
          @(posedge pclk);
          repeat (delay) @(posedge pclk);
          #6.3;
          pulse_rst_n();
        end
      join
      check(error ? read_data == 0 : read_data[11:8] == hold_ring_max,
            $sformatf("STATUS read with core reset at %0d", delay));
      wait_core_ready();
      check_snapshot($sformatf("after core reset at %0d", delay));
    end

    // ========================================================================
    // APB reset alone
    // ========================================================================

    // No commit pending: the core keeps its configuration
    set_shadow(1, 11, 12, 13, 14);
    write(ADDR_COMMIT, 32'h0);
    wait_commit_done("commit before APB reset");
    pulse_presetn();
    wait (!apb_rst);
    pclk_cycles(10);
    check(active_is(1, 11, 12, 13, 14), "APB reset keeps the active configuration");
    expect_read(ADDR_WINDOW, 32'h0040_0000, "APB reset restores WINDOW");
    expect_read(ADDR_GAIN, 32'h0000_0602, "APB reset restores GAIN");
    expect_read(ADDR_CTRL, 32'h0, "APB reset restores CTRL");

    // In the middle of a commit
    for (int delay = 0; delay < 4; delay++) begin
      set_shadow(1, 30 + delay, 8, 2, 2);
      fork
        write(ADDR_COMMIT, 32'h0);
        begin
          @(posedge pclk);
          @(posedge pclk);
          repeat (delay) @(posedge pclk);
          #1.5;
          pulse_presetn();
        end
      join
      wait (!apb_rst);
      pclk_cycles(3);
      check(active_is(1, 30 + delay, 8, 2, 2) || active_is(1, 11, 12, 13, 14),
            $sformatf("APB reset at %0d leaves a whole configuration", delay));
      expect_read(ADDR_WINDOW, 32'h0040_0000, "shadow reset after APB reset");
      wait_commit_done("commit state after APB reset");
      set_shadow(1, 11, 12, 13, 14);
      write(ADDR_COMMIT, 32'h0);
      wait_commit_done("commit after APB reset");
      check(active_is(1, 11, 12, 13, 14), "commit after APB reset applied");
    end

    // In the middle of a snapshot; the master drops the transfer with it
    for (int delay = 0; delay < 4; delay++) begin
      fork
        begin
          read(ADDR_STATUS);
        end
        begin
          @(posedge pclk);
          @(posedge pclk);
          repeat (delay) @(posedge pclk);
          #2.5;
          presetn = 1'b0;
        end
      join_any
      disable fork;
      wait (apb_rst);
      #1;
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
      #30.0;
      presetn = 1'b1;
      wait (!apb_rst);
      check_snapshot($sformatf("after APB reset in a snapshot at %0d", delay));
    end

    // Access in the first cycle after the APB reset ends
    pulse_presetn();
    fork
      read(ADDR_ID);
      begin
        wait (apb_rst);
        wait (!apb_rst);
      end
    join
    check(!error && read_data == 32'h7ED0_0204 && waits > 0, "ID read completes right after APB reset");
    pulse_presetn();
    wait (apb_rst);
    @(negedge apb_rst);
    #1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b1;
    apb_paddr   = ADDR_GAIN;
    apb_pwdata  = 32'h0000_0A05;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    @(negedge pclk);
    check(apb_pready && !apb_pslverr, "GAIN write in the first cycle after APB reset");
    @(posedge pclk);
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    expect_read(ADDR_GAIN, 32'h0000_0A05, "GAIN written right after APB reset");
    write(ADDR_COMMIT, 32'h0);
    wait_commit_done("commit right after APB reset");
    check(active_is(0, 0, 64, 5, 10), "commit right after APB reset applied");

    // Transfer held during APB reset waits
    presetn = 1'b0;
    wait (apb_rst);
    fork
      read(ADDR_ID);
      begin
        pclk_cycles(2);
        check(!apb_pready, "no transfer accepted during APB reset");
        presetn = 1'b1;
      end
    join
    check(!error && read_data == 32'h7ED0_0204, "transfer completes after APB reset");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
