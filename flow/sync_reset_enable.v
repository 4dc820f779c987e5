// a synchronous reset that overrides the enable becomes an enable that also opens for the reset, so clockgate can take the register
(* techmap_celltype = "$sdffe" *)
module sdffe_as_sdffce #(
  parameter WIDTH = 0,
  parameter CLK_POLARITY = 1'b1,
  parameter SRST_POLARITY = 1'b1,
  parameter SRST_VALUE = 0,
  parameter EN_POLARITY = 1'b1
) (
  input CLK,
  input SRST,
  input EN,
  input [WIDTH-1:0] D,
  output [WIDTH-1:0] Q
);
  wire reset = SRST_POLARITY ? SRST : !SRST;
  wire enable = (EN_POLARITY ? EN : !EN) || reset;

  $sdffce #(
    .WIDTH(WIDTH),
    .CLK_POLARITY(CLK_POLARITY),
    .SRST_POLARITY(1'b1),
    .SRST_VALUE(SRST_VALUE),
    .EN_POLARITY(1'b1)
  ) _TECHMAP_REPLACE_ (
    .CLK(CLK),
    .SRST(reset),
    .EN(enable),
    .D(D),
    .Q(Q)
  );
endmodule
