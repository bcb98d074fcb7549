// Stage 2, the block's plane setup. The depth at the block's corner pixel
// (4 bx, 4 by) is z0 + 4 bx dzdx + 4 by dzdy, formed by shift and add from
// the block coordinate bits as one eight-operand sum, 40 bits wide so that
// it never wraps. The lane offsets are the multiples 1 to 3 of each slope.
module oqu_plane_setup (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               record_valid,
  input  logic [6:0]         record_blk,
  input  logic [15:0]        record_cov,
  input  logic [99:0]        record,

  output logic               setup_valid,
  output logic [6:0]         setup_blk,
  output logic [15:0]        setup_cov,
  output logic [2:0]         setup_function,
  output logic               setup_depth_write,
  output logic signed [39:0] setup_base,
  output logic signed [31:0] setup_dzdx,
  output logic signed [33:0] setup_dzdx3,
  output logic signed [31:0] setup_dzdy,
  output logic signed [33:0] setup_dzdy3
);

  logic signed [31:0] z0;
  logic signed [31:0] dzdx;
  logic signed [31:0] dzdy;
  logic [3:0]         block_x;
  logic [2:0]         block_y;
  logic signed [39:0] x_term [4];
  logic signed [39:0] y_term [3];
  logic signed [39:0] base;
  logic               setup_clk;

  assign z0 = record[31:0];
  assign dzdx = record[63:32];
  assign dzdy = record[95:64];
  assign block_x = record_blk[3:0];
  assign block_y = record_blk[6:4];

  // Shifted slopes for the corner pixel
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      x_term[k] = block_x[k] ? 40'(dzdx) <<< (k + 2) : 40'sd0;
    end
    for (int k = 0; k < 3; k++) begin
      y_term[k] = block_y[k] ? 40'(dzdy) <<< (k + 2) : 40'sd0;
    end
  end

  assign base = 40'(z0) + x_term[0] + x_term[1] + x_term[2] + x_term[3] + y_term[0] + y_term[1] + y_term[2];

  // Stage 2 register
  oqu_clock_gate u_setup_gate (
    .clk      (clk),
    .enable   (record_valid),
    .scan_en  (scan_en),
    .gated_clk(setup_clk)
  );

  always_ff @(posedge setup_clk) begin
    setup_blk <= record_blk;
    setup_cov <= record_cov;
    setup_function <= record[98:96];
    setup_depth_write <= record[99];
    setup_base <= base;
    setup_dzdx <= dzdx;
    setup_dzdx3 <= 34'(dzdx) + (34'(dzdx) <<< 1);
    setup_dzdy <= dzdy;
    setup_dzdy3 <= 34'(dzdy) + (34'(dzdy) <<< 1);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      setup_valid <= 1'b0;
    end else begin
      setup_valid <= record_valid;
    end
  end

endmodule
