// ============================================================================
// tie_models.v  Models of the ASAP7 tie cells
// ============================================================================

module TIEHIx1_ASAP7_75t_L (
  output H
);

  assign H = 1'b1;

endmodule

module TIELOx1_ASAP7_75t_L (
  output L
);

  assign L = 1'b0;

endmodule
