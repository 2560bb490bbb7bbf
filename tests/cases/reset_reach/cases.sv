// Small designs for scripts/check_reset_reach.py

// rst_n resets both flops and enters its synchronizer
module reach_good (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  input  logic d,
  output logic q
);
  logic meta;
  logic sync;
  logic rst_reg;
  logic rst;
  logic [1:0] count;

  always_ff @(posedge clk) begin
    meta <= rst_n;
    sync <= meta;
    rst_reg <= ~sync;
  end

  // asserted at once, released by the synchronizer; scan_mode bypasses the register
  assign rst = ~rst_n | (~scan_mode & rst_reg);

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      q <= 1'b0;
    end else begin
      count <= count + {1'b0, d};
      q <= count[1];
    end
  end
endmodule

// the accept decision of two flops from the raw reset, one of which it does not reset
module reach_split (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  input  logic valid,
  output logic ready
);
  logic rst;
  logic state;

  assign rst = ~rst_n;

  always_ff @(posedge clk) begin
    ready <= ~state & valid & ~rst;
    if (~state & valid & ~rst) begin
      state <= 1'b1;
    end else if (state) begin
      state <= 1'b0;
    end
  end
endmodule

// the raw reset in the enable of a register that it does not reset
module reach_hold (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_mode,
  input  logic       valid,
  input  logic [3:0] d,
  output logic [3:0] q
);
  always_ff @(posedge clk) begin
    if (valid & rst_n) begin
      q <= d;
    end
  end
endmodule

// the raw reset reaches a flop only in scan_mode, which the case analysis holds at 0
module reach_held (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  input  logic d,
  output logic q
);
  always_ff @(posedge clk) begin
    q <= scan_mode ? rst_n : d;
  end
endmodule
