// Clock gate model of the reset X check
//
// The same function as the kit's integrated clock gate: a latch that is open while CLK is low
// takes ENA or SE, and GCLK is CLK while the latch holds one. Where the latch holds an unknown
// value, as an unknown enable leaves it, GCLK stays low: the gated flops see no edge and keep
// their value, since real flops need not see one either. A flop behind a gate whose enable has
// never been known is therefore unknown until a known enable lets an edge through.

`timescale 1ns/1ps

module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg latched;

  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0) begin
      latched = ENA | SE;
    end else if (CLK !== 1'b1) begin
      latched = 1'bx;
    end
  end

  assign GCLK = (latched === 1'b1) ? CLK : 1'b0;

endmodule
