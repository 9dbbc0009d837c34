// Clock gate wrapper around the kit's integrated clock-gating cell.
module pss_clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire test_enable,   // scan_en, open in shift mode
  output wire gated_clk
);

  ICGx1_ASAP7_75t_R gate (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
