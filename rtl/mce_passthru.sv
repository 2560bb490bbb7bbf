// West-to-east pass-through bus, two register stages

module mce_passthru #(
  parameter int WIDTH = 576
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] pass_in,
  output logic [WIDTH-1:0] pass_out
);

  logic [WIDTH-1:0] stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage <= '0;
      pass_out <= '0;
    end else begin
      stage <= pass_in;
      pass_out <= stage;
    end
  end

endmodule
