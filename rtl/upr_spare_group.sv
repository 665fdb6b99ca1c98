// Spare cell group for metal-only changes
//
// Unused cells of the kinds that small fixes need, which the layout flow places
// next to the logic that may need them. Every input is tied low through one of
// two tie cells, each serving at most 15 inputs, and every logic output is left
// open, so that a later change of metal and vias alone can give a cell a
// function. The flip-flops take the core clock, so that the clock tree carries
// their load from the base layout on; the layout flow swaps them to scan
// flip-flops and stitches them into the scan chains like every other flip-flop.
// All cells are LVT, as are the design's flip-flops.

module upr_spare_group (
  input logic clk
);

  logic tie_logic;
  logic tie_misc;

  TIELOx1_ASAP7_75t_L tie_low_logic (.L (tie_logic));
  TIELOx1_ASAP7_75t_L tie_low_misc  (.L (tie_misc));

  // Fourteen inputs on the first tie cell
  NAND2x1_ASAP7_75t_L nand2_0 (.A (tie_logic), .B (tie_logic), .Y ());
  NAND2x1_ASAP7_75t_L nand2_1 (.A (tie_logic), .B (tie_logic), .Y ());
  NOR2x1_ASAP7_75t_L  nor2_0  (.A (tie_logic), .B (tie_logic), .Y ());
  NOR2x1_ASAP7_75t_L  nor2_1  (.A (tie_logic), .B (tie_logic), .Y ());
  INVx1_ASAP7_75t_L   inv_0   (.A (tie_logic), .Y ());
  INVx1_ASAP7_75t_L   inv_1   (.A (tie_logic), .Y ());
  AOI22x1_ASAP7_75t_L aoi22_0 (.A1 (tie_logic), .A2 (tie_logic), .B1 (tie_logic), .B2 (tie_logic), .Y ());

  // Thirteen inputs on the second, with the flip-flops' data two more
  OAI22x1_ASAP7_75t_L oai22_0 (.A1 (tie_misc), .A2 (tie_misc), .B1 (tie_misc), .B2 (tie_misc), .Y ());
  AO22x1_ASAP7_75t_L  ao22_0  (.A1 (tie_misc), .A2 (tie_misc), .B1 (tie_misc), .B2 (tie_misc), .Y ());
  XOR2x2_ASAP7_75t_L  xor2_0  (.A (tie_misc), .B (tie_misc), .Y ());
  XNOR2x2_ASAP7_75t_L xnor2_0 (.A (tie_misc), .B (tie_misc), .Y ());
  BUFx2_ASAP7_75t_L   buf_0   (.A (tie_misc), .Y ());

  // Flip-flops, data tied low, on the core clock
  DFFHQNx1_ASAP7_75t_L flop_0 (.CLK (clk), .D (tie_misc), .QN ());
  DFFHQNx1_ASAP7_75t_L flop_1 (.CLK (clk), .D (tie_misc), .QN ());

endmodule
