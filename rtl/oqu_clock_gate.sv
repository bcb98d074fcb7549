// Clock gate for a register group, the kit's integrated cell with its test enable on scan_en.
module oqu_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  /* verilator lint_off PINCONNECTEMPTY */
  ICGx1_ASAP7_75t_L u_cell (
    .CLK (clk),
    .ENA (enable),
    .SE  (scan_en),
    .GCLK(gated_clk),
    .IQ  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
