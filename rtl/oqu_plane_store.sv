// Plane store, stages 0 and 1. Records are written into the two macros from a
// write register, one edge after acceptance, and the item's read is captured
// one edge after the item's acceptance. A record accepted with the item thus
// lands on the edge of the read, so stage 0 matches the item's plane against
// the write register and stage 1 takes that record from the previous-write copy.
module oqu_plane_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         init_busy,
  input  logic         pl_valid,
  output logic         pl_ready,
  input  logic [6:0]   pl_idx,
  input  logic [127:0] pl_data,

  input  logic         item_valid,
  input  logic [6:0]   item_blk,
  input  logic [15:0]  item_cov,
  input  logic [6:0]   item_plane,

  output logic         read_valid,
  output logic [6:0]   read_blk,
  output logic [15:0]  read_cov,
  output logic [99:0]  record
);

  logic         accept;
  logic         write_valid;
  logic [6:0]   write_index;
  logic [127:0] write_data;
  logic [99:0]  previous_data;
  logic         read_bypass;
  // Record bits 127:100 are stored but never used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] macro_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         write_clk;
  logic         previous_clk;
  logic         read_clk;

  // Record port
  assign accept = pl_valid && pl_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pl_ready <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      pl_ready <= !init_busy;
      write_valid <= accept;
    end
  end

  oqu_clock_gate u_write_gate (
    .clk      (clk),
    .enable   (accept),
    .scan_en  (scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_index <= pl_idx;
    write_data <= pl_data;
  end

  // Copy of the previous write
  oqu_clock_gate u_previous_gate (
    .clk      (clk),
    .enable   (write_valid),
    .scan_en  (scan_en),
    .gated_clk(previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    previous_data <= write_data[99:0];
  end

  // Plane macros
  oqu_regfile_128x64 u_plane_low (
    .clk          (clk),
    .read_enable  (item_valid),
    .read_address (item_plane),
    .read_data    (macro_data[63:0]),
    .write_enable (write_valid),
    .write_address(write_index),
    .write_data   (write_data[63:0]),
    .write_mask   ({64{1'b1}})
  );

  oqu_regfile_128x64 u_plane_high (
    .clk          (clk),
    .read_enable  (item_valid),
    .read_address (item_plane),
    .read_data    (macro_data[127:64]),
    .write_enable (write_valid),
    .write_address(write_index),
    .write_data   (write_data[127:64]),
    .write_mask   ({64{1'b1}})
  );

  // Stage 0 to 1
  oqu_clock_gate u_read_gate (
    .clk      (clk),
    .enable   (item_valid),
    .scan_en  (scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_bypass <= write_valid && write_index == item_plane;
    read_blk <= item_blk;
    read_cov <= item_cov;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= item_valid;
    end
  end

  // Stage 1
  assign record = read_bypass ? previous_data : macro_data[99:0];

endmodule
