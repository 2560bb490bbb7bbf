// Clock delay line of kit hold buffers

module mce_delay_line #(
  parameter int CELLS = 10
) (
  input  logic clk_in,
  output logic clk_out
);

  logic [CELLS:0] tap;

  assign tap[0] = clk_in;

  for (genvar i = 0; i < CELLS; i++) begin : g_cell
    (* keep, dont_touch = "true" *)
    HB4xp67_ASAP7_75t_R u_buf (
      .A(tap[i]),
      .Y(tap[i+1])
    );
  end

  assign clk_out = tap[CELLS];

endmodule
