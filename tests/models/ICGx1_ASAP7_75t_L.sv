// ============================================================================
// ICGx1_ASAP7_75t_L.sv  Behavioural model of the ASAP7 clock gate
// ============================================================================

// The latch is open while CLK is low, and the gated clock is CLK AND the latch
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic latched;

  always_latch begin
    if (!CLK) begin
      latched = ENA | SE;
    end
  end

  assign GCLK = CLK & latched;

endmodule
