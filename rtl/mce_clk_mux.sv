// Clock multiplexer from kit cells, clk1 when select is high

module mce_clk_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  (* keep, dont_touch = "true" *)
  INVx2_ASAP7_75t_R u_select_inv (
    .A(select),
    .Y(select_n)
  );

  // The select may only change while both clocks are low. The and-or form
  // then holds the output low through the change.
  (* keep, dont_touch = "true" *)
  AO22x2_ASAP7_75t_R u_mux (
    .A1(clk0),
    .A2(select_n),
    .B1(clk1),
    .B2(select),
    .Y(clk_out)
  );

endmodule
