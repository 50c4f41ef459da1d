// ============================================================================
// ted_version.sv : ID.VERSION bits from paired tie cells
// ============================================================================

// Each bit has a high and a low tie cell, and only the one that gives the
// bit's value drives it. The other is kept with its output open, so that a
// new version moves one connection a bit in metal. The cells are
// instantiated because synthesis would otherwise fold a constant into the
// read logic, where no metal change could reach it.
module ted_version #(
  parameter logic [7:0] VERSION = 8'h02
) (
  output logic [7:0] version
);

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
    logic high;
    logic low;

    (* keep *) TIEHIx1_ASAP7_75t_L u_high (.H(high));
    (* keep *) TIELOx1_ASAP7_75t_L u_low  (.L(low));

    assign version[bit_index] = VERSION[bit_index] ? high : low;
  end

endmodule
