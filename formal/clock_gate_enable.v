// Clock gate as its enable
// The flops behind the gate take this as their enable, so the output carries no clock.
module ICGx1_ASAP7_75t_R (input ENA, input SE, input CLK, output GCLK);
  assign GCLK = ENA | SE;
endmodule
