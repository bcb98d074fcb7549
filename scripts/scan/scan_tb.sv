// Scan shift through every chain of a mirissa_oqu netlist
`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD_NS = 10.0;
  localparam int MARKER_AT = 8;
  localparam int MARKER_STEP = 8;
  localparam logic [7:0] MARKER = 8'b1110_1000;
  localparam int SPARE = MARKER_AT + CHAINS * MARKER_STEP + 32;
  localparam int MAX_CYCLES = 4096;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         hresetn = 1'b1;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  logic         wi_ready, pl_ready, ts_ld_ready, ts_st_valid, ts_st_last, res_valid;
  logic [127:0] ts_st_data;
  logic [95:0]  res_data;
  logic         ahb_hreadyout, ahb_hresp;
  logic [31:0]  ahb_hrdata;

  // Both clocks at the shift period, in phase
  mirissa_oqu dut (
    .clk(clk), .rst_n(rst_n), .hclk(clk), .hresetn(hresetn),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out),
    .wi_valid(1'b0), .wi_ready(wi_ready), .wi_data(72'd0),
    .pl_valid(1'b0), .pl_ready(pl_ready), .pl_idx(7'd0), .pl_data(128'd0),
    .ts_ld_valid(1'b0), .ts_ld_ready(ts_ld_ready), .ts_ld_last(1'b0), .ts_ld_data(128'd0),
    .ts_st_valid(ts_st_valid), .ts_st_ready(1'b1), .ts_st_last(ts_st_last), .ts_st_data(ts_st_data),
    .res_valid(res_valid), .res_ready(1'b1), .res_data(res_data),
    .ahb_hsel(1'b0), .ahb_haddr(12'd0), .ahb_htrans(2'd0), .ahb_hwrite(1'b0), .ahb_hsize(3'd2),
    .ahb_hwdata(32'd0), .ahb_hready(1'b1), .ahb_hreadyout(ahb_hreadyout), .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp)
  );

  always #(PERIOD_NS / 2) clk = !clk;

  // 0011 repeated, with a marker that no shift or inversion of the pattern matches. Every
  // chain gets its marker at another cycle, so crossed chains show up as wrong lengths.
  function automatic logic stream(int chain, int cycle);
    int start = MARKER_AT + chain * MARKER_STEP;

    if (cycle >= start && cycle < start + 8)
      return MARKER[7 - (cycle - start)];
    return (cycle % 4) >= 2;
  endfunction

  logic [16:0] expected [CHAINS];
  logic        observed [CHAINS][MAX_CYCLES];
  string       expected_file;
  int          longest;
  int          cycles;
  int          failures;
  int          measured;
  int          polarity;
  bit          matched;

  initial begin
    if (!$value$plusargs("expected=%s", expected_file)) begin
      $display("ERROR: no +expected=FILE");
      $display("SCAN FAIL");
      $finish;
    end
    $readmemh(expected_file, expected);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(expected[chain])) begin
        $display("ERROR: no expectation for chain %0d in %s", chain, expected_file);
        $display("SCAN FAIL");
        $finish;
      end
      if (expected[chain][15:0] > longest)
        longest = expected[chain][15:0];
    end
    cycles = longest + SPARE;

    // Bit k is captured at rising edge k and sampled after each edge
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = stream(chain, cycle);
      @(posedge clk);
      #(PERIOD_NS / 4);
      for (int chain = 0; chain < CHAINS; chain++)
        observed[chain][cycle] = scan_out[chain];
      @(negedge clk);
    end

    // A chain of length L with polarity p gives out(k) = in(k - L + 1) ^ p, and its output
    // is unknown before then, so the first match is the length.
    failures = 0;
    $display("chain  expected  measured  invert  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured = -1;
      polarity = -1;
      for (int length = 1; length <= cycles - MARKER_AT - chain * MARKER_STEP - 12 && measured < 0; length++) begin
        for (int invert = 0; invert < 2 && measured < 0; invert++) begin
          matched = 1'b1;
          for (int cycle = length; cycle <= cycles && matched; cycle++)
            if (observed[chain][cycle] !== (stream(chain, cycle - length + 1) ^ invert[0]))
              matched = 1'b0;
          if (matched) begin
            measured = length;
            polarity = invert;
          end
        end
      end

      if (measured == expected[chain][15:0] && polarity == expected[chain][16]) begin
        $display("%5d  %8d  %8d  %6d  PASS", chain, expected[chain][15:0], measured, polarity);
      end else begin
        failures++;
        if (measured < 0)
          $display("%5d  %8d  %8s  %6s  FAIL, pattern not seen at scan_out", chain, expected[chain][15:0], "-", "-");
        else
          $display("%5d  %8d  %8d  %6d  FAIL, expected %0d stages and inversion %0d", chain, expected[chain][15:0],
                   measured, polarity, expected[chain][15:0], expected[chain][16]);
      end
    end

    $display("%0d shift cycles at %0.1f ns, %0d chains failed", cycles, PERIOD_NS, failures);
    if (failures == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
