// Clock gate cell, kept whole until its flops are found
(* blackbox *)
module ICGx1_ASAP7_75t_R (input ENA, input SE, input CLK, output GCLK);
endmodule
