// ============================================================================
// formal_clock.v
// Clock of the proofs, one edge per solver step
// ============================================================================

module formal_clock;

  reg clk = 1'b0;

  always @($global_clock)
    clk <= !clk;

  `PAIR u_pair (.clk(clk));

endmodule
