module padl_sram_clock_gate (
  input  wire clk,
  input  wire en,
  input  wire test_en,
  output wire gclk
);

  // one register-file clock pin; a strong SLVT gate keeps the pin's slew and
  // the macros' clock lead
  ICGx5_ASAP7_75t_SL u_icg (
    .CLK(clk),
    .ENA(en),
    .SE(test_en),
    .GCLK(gclk)
  );

endmodule
