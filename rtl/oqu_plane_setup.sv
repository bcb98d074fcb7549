// Plane setup, stages 1 and 2. The depth at the block's corner pixel is
// z0 + 4 bx dzdx + 4 by dzdy, a sum of eight shifted operands kept 40 bits
// wide so that it never wraps. Stage 1 reduces them to four carry-save rows
// right behind the plane macro read, and stage 2 finishes the sum.
module oqu_plane_setup (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               read_valid,
  input  logic [6:0]         read_blk,
  input  logic [15:0]        read_cov,
  input  logic [99:0]        record,

  output logic               record_valid,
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
  logic [39:0]        x_term [4];
  logic [39:0]        y_term [3];
  logic [39:0]        level_one [4];
  logic [39:0]        level_two [4];
  logic [39:0]        row [4];
  logic [39:0]        level_three [2];
  logic [39:0]        level_four [2];
  logic [6:0]         record_blk;
  logic [15:0]        record_cov;
  logic [2:0]         record_function;
  logic               record_depth_write;
  logic signed [31:0] record_dzdx;
  logic signed [31:0] record_dzdy;
  logic               record_clk;
  logic               setup_clk;

  assign z0 = record[31:0];
  assign dzdx = record[63:32];
  assign dzdy = record[95:64];
  assign block_x = read_blk[3:0];
  assign block_y = read_blk[6:4];

  // Stage 1, slopes shifted to the corner pixel
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      x_term[k] = block_x[k] ? 40'(dzdx) << (k + 2) : 40'd0;
    end
    for (int k = 0; k < 3; k++) begin
      y_term[k] = block_y[k] ? 40'(dzdy) << (k + 2) : 40'd0;
    end
  end

  // Eight operands to four rows
  oqu_carry_save_adder u_level_one_a (
    .a    (40'(z0)),
    .b    (x_term[0]),
    .c    (x_term[1]),
    .sum  (level_one[0]),
    .carry(level_one[1])
  );

  oqu_carry_save_adder u_level_one_b (
    .a    (x_term[2]),
    .b    (x_term[3]),
    .c    (y_term[0]),
    .sum  (level_one[2]),
    .carry(level_one[3])
  );

  oqu_carry_save_adder u_level_two_a (
    .a    (level_one[0]),
    .b    (level_one[1]),
    .c    (level_one[2]),
    .sum  (level_two[0]),
    .carry(level_two[1])
  );

  oqu_carry_save_adder u_level_two_b (
    .a    (level_one[3]),
    .b    (y_term[1]),
    .c    (y_term[2]),
    .sum  (level_two[2]),
    .carry(level_two[3])
  );

  // Stage 1 register
  oqu_clock_gate u_record_gate (
    .clk      (clk),
    .enable   (read_valid),
    .scan_en  (scan_en),
    .gated_clk(record_clk)
  );

  always_ff @(posedge record_clk) begin
    for (int k = 0; k < 4; k++) begin
      row[k] <= level_two[k];
    end
    record_blk <= read_blk;
    record_cov <= read_cov;
    record_function <= record[98:96];
    record_depth_write <= record[99];
    record_dzdx <= dzdx;
    record_dzdy <= dzdy;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      setup_valid <= 1'b0;
    end else begin
      record_valid <= read_valid;
      setup_valid <= record_valid;
    end
  end

  // Stage 2, four rows to the base depth
  oqu_carry_save_adder u_level_three (
    .a    (row[0]),
    .b    (row[1]),
    .c    (row[2]),
    .sum  (level_three[0]),
    .carry(level_three[1])
  );

  oqu_carry_save_adder u_level_four (
    .a    (level_three[0]),
    .b    (level_three[1]),
    .c    (row[3]),
    .sum  (level_four[0]),
    .carry(level_four[1])
  );

  oqu_clock_gate u_setup_gate (
    .clk      (clk),
    .enable   (record_valid),
    .scan_en  (scan_en),
    .gated_clk(setup_clk)
  );

  always_ff @(posedge setup_clk) begin
    setup_blk <= record_blk;
    setup_cov <= record_cov;
    setup_function <= record_function;
    setup_depth_write <= record_depth_write;
    setup_base <= level_four[0] + level_four[1];
    setup_dzdx <= record_dzdx;
    setup_dzdx3 <= 34'(record_dzdx) + (34'(record_dzdx) <<< 1);
    setup_dzdy <= record_dzdy;
    setup_dzdy3 <= 34'(record_dzdy) + (34'(record_dzdy) <<< 1);
  end

endmodule
