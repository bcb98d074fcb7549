// Depth test, stages 3 to 6, with the six depth macros and the lane array.
// The read is captured at the end of stage 3 and the write lands at the end of
// stage 6, so the three items ahead may hold a newer copy of the word. Stage 3
// matches the block against them and the lanes forward the resolved word. The
// tile commands share the macro ports once the pipeline has drained.
module oqu_depth_test #(
  parameter int LANES = 16
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               setup_valid,
  input  logic [6:0]         setup_blk,
  input  logic [15:0]        setup_cov,
  input  logic [2:0]         setup_function,
  input  logic               setup_depth_write,
  input  logic signed [39:0] setup_base,
  input  logic signed [31:0] setup_dzdx,
  input  logic signed [33:0] setup_dzdx3,
  input  logic signed [31:0] setup_dzdy,
  input  logic signed [33:0] setup_dzdy3,

  output logic               evaluate_valid,
  output logic               clamp_valid,
  output logic               test_valid,
  output logic [LANES-1:0]   test_pass,

  input  logic [23:0]        clear_depth,
  input  logic               tile_write_valid,
  input  logic [6:0]         tile_write_block,
  input  logic [2:0]         tile_write_pairs,
  input  logic               tile_write_clear,
  input  logic [127:0]       tile_write_data,
  input  logic               tile_read_active,
  input  logic [6:0]         tile_read_block,
  input  logic [1:0]         tile_read_pair,
  output logic [127:0]       tile_read_data
);

  localparam int WORD_BITS = 24 * LANES;
  localparam int MACROS = WORD_BITS / 64;

  logic [6:0]           evaluate_blk;
  logic [15:0]          evaluate_cov;
  logic [2:0]           evaluate_function;
  logic                 evaluate_depth_write;
  logic                 evaluate_forward_one;
  logic                 evaluate_forward_two;
  logic                 evaluate_forward_three;
  logic [6:0]           clamp_blk;
  logic [15:0]          clamp_cov;
  logic [2:0]           clamp_function;
  logic                 clamp_depth_write;
  logic                 clamp_forward_one;
  logic [6:0]           test_blk;
  logic [LANES-1:0]     test_write;
  logic [WORD_BITS-1:0] test_word;
  logic [WORD_BITS-1:0] read_word;
  logic [WORD_BITS-1:0] block_mask;
  logic [WORD_BITS-1:0] clear_word;
  logic                 block_write;
  logic                 read_enable;
  logic [6:0]           read_address;
  logic [6:0]           write_address;
  logic                 evaluate_clk;
  logic                 clamp_clk;
  logic                 test_clk;
  logic signed [39:0]   x_offset [4];
  logic signed [39:0]   y_offset [4];

  // Stage 3, item ahead on the same word
  oqu_clock_gate u_evaluate_gate (
    .clk      (clk),
    .enable   (setup_valid),
    .scan_en  (scan_en),
    .gated_clk(evaluate_clk)
  );

  always_ff @(posedge evaluate_clk) begin
    evaluate_blk <= setup_blk;
    evaluate_cov <= setup_cov;
    evaluate_function <= setup_function;
    evaluate_depth_write <= setup_depth_write;
    evaluate_forward_one <= evaluate_valid && evaluate_blk == setup_blk;
    evaluate_forward_two <= clamp_valid && clamp_blk == setup_blk;
    evaluate_forward_three <= test_valid && test_blk == setup_blk;
  end

  // Stage 4
  oqu_clock_gate u_clamp_gate (
    .clk      (clk),
    .enable   (evaluate_valid),
    .scan_en  (scan_en),
    .gated_clk(clamp_clk)
  );

  always_ff @(posedge clamp_clk) begin
    clamp_blk <= evaluate_blk;
    clamp_cov <= evaluate_cov;
    clamp_function <= evaluate_function;
    clamp_depth_write <= evaluate_depth_write;
    clamp_forward_one <= evaluate_forward_one;
  end

  // Stage 5
  oqu_clock_gate u_test_gate (
    .clk      (clk),
    .enable   (clamp_valid),
    .scan_en  (scan_en),
    .gated_clk(test_clk)
  );

  always_ff @(posedge test_clk) begin
    test_blk <= clamp_blk;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evaluate_valid <= 1'b0;
      clamp_valid <= 1'b0;
      test_valid <= 1'b0;
    end else begin
      evaluate_valid <= setup_valid;
      clamp_valid <= evaluate_valid;
      test_valid <= clamp_valid;
    end
  end

  // Lane offsets, sample s at pixel (s mod 4, s div 4) of the block
  assign x_offset[0] = 40'sd0;
  assign x_offset[1] = 40'(setup_dzdx);
  assign x_offset[2] = 40'(setup_dzdx) <<< 1;
  assign x_offset[3] = 40'(setup_dzdx3);
  assign y_offset[0] = 40'sd0;
  assign y_offset[1] = 40'(setup_dzdy);
  assign y_offset[2] = 40'(setup_dzdy) <<< 1;
  assign y_offset[3] = 40'(setup_dzdy3);

  // Lane array
  for (genvar s = 0; s < LANES; s++) begin : g_lane
    oqu_lane u_lane (
      .clk             (clk),
      .scan_en         (scan_en),
      .setup_valid     (setup_valid),
      .base            (setup_base),
      .x_offset        (x_offset[s % 4]),
      .y_offset        (y_offset[s / 4]),
      .evaluate_valid  (evaluate_valid),
      .read_data       (read_word[24 * s +: 24]),
      .forward_two     (evaluate_forward_two),
      .forward_three   (evaluate_forward_three),
      .clamp_valid     (clamp_valid),
      .forward_one     (clamp_forward_one),
      .covered         (clamp_cov[s]),
      .compare_function(clamp_function),
      .depth_write     (clamp_depth_write),
      .test_valid      (test_valid),
      .word            (test_word[24 * s +: 24]),
      .pass            (test_pass[s]),
      .write           (test_write[s])
    );

    assign block_mask[24 * s +: 24] = {24{test_write[s]}};
    assign clear_word[24 * s +: 24] = clear_depth;
  end

  // Depth macro ports, shared with the tile commands
  assign block_write = test_valid && test_write != '0;
  assign read_enable = setup_valid || tile_read_active;
  assign read_address = tile_read_active ? tile_read_block : setup_blk;
  assign write_address = tile_write_valid ? tile_write_block : test_blk;

  for (genvar k = 0; k < MACROS; k++) begin : g_macro
    logic [63:0] write_data;
    logic [63:0] write_mask;
    logic        write_enable;

    assign write_data = !tile_write_valid ? test_word[64 * k +: 64]
                      : tile_write_clear ? clear_word[64 * k +: 64]
                      : tile_write_data[64 * (k % 2) +: 64];
    assign write_mask = tile_write_valid ? {64{1'b1}} : block_mask[64 * k +: 64];
    assign write_enable = block_write || (tile_write_valid && tile_write_pairs[k / 2]);

    oqu_regfile_128x64 u_depth (
      .clk          (clk),
      .read_enable  (read_enable),
      .read_address (read_address),
      .read_data    (read_word[64 * k +: 64]),
      .write_enable (write_enable),
      .write_address(write_address),
      .write_data   (write_data),
      .write_mask   (write_mask)
    );
  end

  // Store beat from the macro pair that was read
  assign tile_read_data = tile_read_pair == 2'd0 ? read_word[127:0]
                        : tile_read_pair == 2'd1 ? read_word[255:128]
                        : read_word[383:256];

  // Tile commands wait for the pipeline to drain
  macro_port_shared : assert property (
    @(posedge clk) disable iff (!rst_n) !(setup_valid && tile_read_active) && !(block_write && tile_write_valid)
  );

endmodule
