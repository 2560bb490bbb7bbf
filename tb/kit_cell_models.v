// Zero-delay models of the kit clock gate and latch, for simulators that ignore the timing checks of the kit models
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;

  reg enable;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;
endmodule

module DLLx1_ASAP7_75t_R (Q, D, CLK);
  output Q;
  input D, CLK;

  reg state;

  always @(CLK or D)
    if (!CLK)
      state = D;

  assign Q = state;
endmodule
