// Four-state check that no control output of mirissa_oqu is unknown after reset
`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_NS = 1.0;
  localparam real HCLK_NS = 2.5;
  localparam int RESET_CYCLES = 8;
  localparam int INIT_LIMIT = 400;
  localparam int IDLE_CYCLES = 200;
  localparam int AHB_LIMIT = 400;
  localparam int REPORT_LIMIT = 20;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;

  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  logic         wi_valid = 1'b0;
  logic         wi_ready;
  logic [71:0]  wi_data = '0;

  logic         pl_valid = 1'b0;
  logic         pl_ready;
  logic [6:0]   pl_idx = '0;
  logic [127:0] pl_data = '0;

  logic         ts_ld_valid = 1'b0;
  logic         ts_ld_ready;
  logic         ts_ld_last = 1'b0;
  logic [127:0] ts_ld_data = '0;

  logic         ts_st_valid;
  logic         ts_st_ready = 1'b1;
  logic         ts_st_last;
  logic [127:0] ts_st_data;

  logic         res_valid;
  logic         res_ready = 1'b1;
  logic [95:0]  res_data;

  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'd0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;

  // One slave on the bus
  assign ahb_hready = ahb_hreadyout;

  mirissa_oqu dut (.*);

  always #(CLK_NS / 2) clk = !clk;

  initial begin
    #(0.3 * HCLK_NS);
    forever #(HCLK_NS / 2) hclk = !hclk;
  end

  // Output checks
  int  errors = 0;
  int  samples = 0;
  bit  checking = 1'b0;
  bit  hrdata_due = 1'b0;

  task automatic expect_known(string name, logic [127:0] value, int width = 1);
    string bits;

    if ($isunknown(value)) begin
      errors++;
      if (errors <= REPORT_LIMIT) begin
        bits = "";
        for (int index = width - 1; index >= 0; index--)
          bits = {bits, $isunknown(value[index]) ? "x" : (value[index] ? "1" : "0")};
        $display("ERROR %0.3f ns: %s unknown (%s)", $realtime, name, bits);
      end
    end
  endtask

  task automatic check_outputs;
    samples++;
    expect_known("wi_ready", wi_ready);
    expect_known("pl_ready", pl_ready);
    expect_known("ts_ld_ready", ts_ld_ready);
    expect_known("ts_st_valid", ts_st_valid);
    expect_known("ts_st_last", ts_st_last);
    expect_known("res_valid", res_valid);
    expect_known("ahb_hreadyout", ahb_hreadyout);
    expect_known("ahb_hresp", ahb_hresp);
    expect_known("scan_out", scan_out, 16);
    if (ts_st_valid === 1'b1)
      expect_known("ts_st_data", ts_st_data, 128);
    if (res_valid === 1'b1)
      expect_known("res_data", res_data, 96);
  endtask

  always @(negedge clk)
    if (checking)
      check_outputs();

  always @(negedge hclk)
    if (checking)
      check_outputs();

  // Read data is qualified by hreadyout in a read's data phase
  always @(posedge hclk)
    if (hrdata_due && ahb_hreadyout === 1'b1)
      expect_known("ahb_hrdata", ahb_hrdata, 32);

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
    int waited;

    @(posedge hclk);
    #(0.1 * HCLK_NS);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'd2;
    ahb_haddr = address;
    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
    end while (ahb_hreadyout !== 1'b1 && waited < AHB_LIMIT);

    #(0.1 * HCLK_NS);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'd0;
    hrdata_due = 1'b1;
    do begin
      @(posedge hclk);
      waited++;
    end while (ahb_hreadyout !== 1'b1 && waited < AHB_LIMIT);
    data = ahb_hrdata;
    #(0.1 * HCLK_NS);
    hrdata_due = 1'b0;

    if (waited >= AHB_LIMIT) begin
      errors++;
      $display("ERROR %0.3f ns: AHB read of 0x%03h not completed in %0d hclk cycles", $realtime, address, AHB_LIMIT);
    end else begin
      $display("AHB read 0x%03h: %h, hresp %b", address, data, ahb_hresp);
    end
  endtask

  int          init_cycles;
  logic [31:0] read_data;
  // Identifier that the ID register must read: revision 1's unless +xcheck_id=HEX names another
  logic [31:0] expected_id;
  initial if (!$value$plusargs("xcheck_id=%h", expected_id)) expected_id = 32'h4F51_0001;

  initial begin
    if ($test$plusargs("rst_n_unknown"))
      rst_n = 1'bx;

    // Both resets low for several cycles of their own clocks
    fork
      repeat (RESET_CYCLES) @(posedge clk);
      repeat (RESET_CYCLES) @(posedge hclk);
    join
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk);
    if (!$test$plusargs("rst_n_unknown"))
      rst_n = 1'b1;
    checking = 1'b1;
    $display("resets released at %0.3f ns", $realtime);

    // Query table initialization ends when wi_ready rises
    init_cycles = 0;
    while (wi_ready !== 1'b1 && init_cycles < INIT_LIMIT) begin
      @(posedge clk);
      init_cycles++;
    end
    if (wi_ready !== 1'b1) begin
      errors++;
      $display("ERROR %0.3f ns: wi_ready not high %0d clk cycles after reset", $realtime, INIT_LIMIT);
    end else begin
      $display("initialization ended %0d clk cycles after rst_n rose", init_cycles);
    end

    repeat (IDLE_CYCLES) @(posedge clk);

    // Register and query table reads
    ahb_read(12'h000, read_data);
    if (read_data !== expected_id) begin
      errors++;
      $display("ERROR: identifier read as %h, expected %h", read_data, expected_id);
    end
    ahb_read(12'h004, read_data);
    ahb_read(12'h800, read_data);
    ahb_read(12'h804, read_data);

    repeat (20) @(posedge clk);
    $display("%0d output samples, %0d errors", samples, errors);
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule
