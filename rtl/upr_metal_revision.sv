// Metal revision of the top
//
// Each bit has a tie-high and a tie-low cell side by side, and its output is
// wired to one of them. A change of metal and vias alone moves the output to
// the other cell, so the revision can be raised with a metal-only change. The
// base layers hold both cells of every bit whatever the value.

module upr_metal_revision #(
  parameter logic [3:0] REVISION = 4'h0
) (
  output logic [3:0] revision
);

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_bit
    logic high;
    logic low;

    TIEHIx1_ASAP7_75t_L tie_high (.H (high));
    TIELOx1_ASAP7_75t_L tie_low  (.L (low));

    assign revision[bit_index] = REVISION[bit_index] ? high : low;
  end

endmodule
