// Gated flop as an enable flop
// The gate's output carries its enable here. The flop becomes a flop of the global
// step that holds its value while the enable is low.
(* techmap_celltype = "$dff" *)
module gated_flop #(
  parameter WIDTH = 1,
  parameter CLK_POLARITY = 1'b1
) (
  input              CLK,
  input  [WIDTH-1:0] D,
  output [WIDTH-1:0] Q
);
  wire _TECHMAP_FAIL_ = !CLK_POLARITY;

  \$ff #(
    .WIDTH(WIDTH)
  ) _TECHMAP_REPLACE_ (
    .D(CLK ? D : Q),
    .Q(Q)
  );
endmodule
