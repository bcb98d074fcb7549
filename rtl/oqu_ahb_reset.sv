// Reset of the hclk domain: immediate release, assertion only after three low hclk edges.
module oqu_ahb_reset (
  input  logic hclk,
  input  logic hresetn,
  output logic reset_n_out
);

  logic delayed_hresetn;

  // The delayed copy only keeps the domain out of reset across short low pulses,
  // so its flops carry no reset of their own.
  oqu_sync2 #(
    .WIDTH(1)
  ) u_delay (
    .clk(hclk),
    .d  (hresetn),
    .q  (delayed_hresetn)
  );

  assign reset_n_out = hresetn | delayed_hresetn;

endmodule
