// ============================================================================
// ted_accum.sv  Lane adder tree, window sums and rounding
// ============================================================================

module ted_accum #(
  parameter int LANES = 4
) (
  input  logic                  clk_core,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  lane_valid,
  input  logic                  lane_first,
  input  logic                  lane_last,
  input  logic [4:0]            lane_kp,
  input  logic [4:0]            lane_ki,
  input  logic [LANES*17-1:0]   lane_xx_re,
  input  logic [LANES*17-1:0]   lane_xx_im,
  input  logic [LANES*17-1:0]   lane_xy_re,
  input  logic [LANES*17-1:0]   lane_xy_im,
  input  logic [LANES*17-1:0]   lane_yx_re,
  input  logic [LANES*17-1:0]   lane_yx_im,
  input  logic [LANES*17-1:0]   lane_yy_re,
  input  logic [LANES*17-1:0]   lane_yy_im,
  output logic                  round_valid,
  output logic [17:0]           round_xx_re,
  output logic [17:0]           round_xx_im,
  output logic [17:0]           round_xy_re,
  output logic [17:0]           round_xy_im,
  output logic [17:0]           round_yx_re,
  output logic [17:0]           round_yx_im,
  output logic [17:0]           round_yy_re,
  output logic [17:0]           round_yy_im,
  output logic [4:0]            round_kp,
  output logic [4:0]            round_ki,
  output logic                  busy
);

  localparam int TREE_W = 17 + $clog2(LANES);

  logic                     clk_accum;
  logic                     mul_valid;
  logic                     mul_first;
  logic                     mul_last;
  logic                     tree_valid;
  logic                     tree_first;
  logic                     tree_last;
  logic                     in_window;
  logic                     acc_done;
  logic [4:0]               window_kp;
  logic [4:0]               window_ki;
  logic [LANES*17-1:0]      part_bus [8];

  // Unit clock gate
  ted_clock_gate u_gate (
    .clk         (clk_core),
    .enable      (lane_valid | mul_valid | tree_valid | acc_done | round_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (clk_accum)
  );

  // Valid and framing pipeline
  always_ff @(posedge clk_accum) begin
    if (rst) begin
      mul_valid   <= 1'b0;
      tree_valid  <= 1'b0;
      in_window   <= 1'b0;
      acc_done    <= 1'b0;
      round_valid <= 1'b0;
    end else begin
      mul_valid   <= lane_valid;
      tree_valid  <= mul_valid;
      acc_done    <= tree_valid & tree_last;
      round_valid <= acc_done;
      if (tree_valid) begin
        in_window <= ~tree_last;
      end
    end
  end

  always_ff @(posedge clk_accum) begin
    mul_first  <= lane_first;
    mul_last   <= lane_last;
    tree_first <= mul_first;
    tree_last  <= mul_last;
  end

  // Descriptor gains
  // The gains are copied at the last lane cycle and held until the next
  // spectrum's last cycle, which is at least nine cycles later.
  always_ff @(posedge clk_accum) begin
    if (lane_valid & lane_first) begin
      window_kp <= lane_kp;
      window_ki <= lane_ki;
    end
    if (lane_valid & lane_last) begin
      round_kp <= lane_first ? lane_kp : window_kp;
      round_ki <= lane_first ? lane_ki : window_ki;
    end
  end

  // Lane adder tree, window accumulators and rounding
  // One generate block for each entry, so that each entry's registers keep
  // a name of their own through synthesis (g_entry[E].tree_sum and so on)
  // and the netlist's registers match the RTL's by name.
  assign part_bus[0] = lane_xx_re;
  assign part_bus[1] = lane_xx_im;
  assign part_bus[2] = lane_xy_re;
  assign part_bus[3] = lane_xy_im;
  assign part_bus[4] = lane_yx_re;
  assign part_bus[5] = lane_yx_im;
  assign part_bus[6] = lane_yy_re;
  assign part_bus[7] = lane_yy_im;

  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic signed [TREE_W-1:0] tree_next;
    logic signed [TREE_W-1:0] tree_sum;
    logic signed [22:0]       acc;
    logic [17:0]              round_part;

    always_comb begin
      tree_next = '0;
      for (int l = 0; l < LANES; l++) begin
        tree_next = tree_next + TREE_W'($signed(part_bus[e][17*l +: 17]));
      end
    end

    always_ff @(posedge clk_accum) begin
      tree_sum <= tree_next;
    end

    // Window accumulator
    always_ff @(posedge clk_accum) begin
      if (tree_valid) begin
        acc <= (tree_first ? 23'sd0 : acc) + 23'(tree_sum);
      end
    end

    // Rounding to 18 bits
    always_ff @(posedge clk_accum) begin
      if (acc_done) begin
        round_part <= 18'((24'(acc) + 24'sd16) >>> 5);
      end
    end
  end

  assign round_xx_re = g_entry[0].round_part;
  assign round_xx_im = g_entry[1].round_part;
  assign round_xy_re = g_entry[2].round_part;
  assign round_xy_im = g_entry[3].round_part;
  assign round_yx_re = g_entry[4].round_part;
  assign round_yx_im = g_entry[5].round_part;
  assign round_yy_re = g_entry[6].round_part;
  assign round_yy_im = g_entry[7].round_part;

  assign busy = lane_valid | mul_valid | tree_valid | in_window | acc_done | round_valid;

  // Window framing check
  always_ff @(posedge clk_accum) begin
    if (!rst && tree_valid) begin
      assert (tree_first != in_window)
        else $error("ted_accum: lane cycle outside a window or window restarted");
    end
  end

endmodule
