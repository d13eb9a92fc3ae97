module ICGx1_ASAP7_75t_L (
  input CLK,
  input ENA,
  input SE,
  output GCLK
);

  // behaviour of the kit's integrated clock gate for local simulation only
  reg latched_enable;

  /* verilator lint_off LATCH */
  always @(*) begin
    if (!CLK)
      latched_enable = ENA | SE;
  end
  /* verilator lint_on LATCH */

  assign GCLK = CLK & latched_enable;

endmodule

module ICGx2_ASAP7_75t_L (
  input CLK,
  input ENA,
  input SE,
  output GCLK
);

  reg latched_enable;

  /* verilator lint_off LATCH */
  always @(*) begin
    if (!CLK)
      latched_enable = ENA | SE;
  end
  /* verilator lint_on LATCH */

  assign GCLK = CLK & latched_enable;

endmodule

module ICGx8DC_ASAP7_75t_L (
  input CLK,
  input ENA,
  input SE,
  output GCLK
);

  reg latched_enable;

  /* verilator lint_off LATCH */
  always @(*) begin
    if (!CLK)
      latched_enable = ENA | SE;
  end
  /* verilator lint_on LATCH */

  assign GCLK = CLK & latched_enable;

endmodule
