module ICGx1_ASAP7_75t_L
(
   GCLK,
   CLK,
   ENA,
   SE
);
   output GCLK;
   input  CLK;
   input  ENA;
   input  SE;

   reg enable_latch;

   // Transparent while CLK is low, as in the kit cell
   always @(CLK or ENA or SE)
      if (!CLK)
         enable_latch <= ENA | SE;

   assign GCLK = CLK & enable_latch;

endmodule
