// Work item port and stage 0. The pipeline behind the item register never
// stalls, so wi_ready is the only back-pressure point, and it is registered
// from what the next cycle allows: credits, tile command and initialization.
// A tile command waits here until every earlier item has written its depth,
// then starts the tile port and keeps wi_ready low until the port finishes.
module oqu_issue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        wi_valid,
  output logic        wi_ready,
  input  logic [71:0] wi_data,

  input  logic        init_busy,
  input  logic        credit_return,
  output logic        clk_ready,

  input  logic        pipe_drained,
  input  logic        tile_done,
  output logic        tile_start,
  output logic [1:0]  tile_op,
  output logic        tile_active,

  output logic        item_valid,
  output logic [6:0]  item_blk,
  output logic [15:0] item_cov,
  output logic [6:0]  item_plane,
  output logic [39:0] item_marks,

  output logic        item_accepted,
  output logic        stall_cycle,
  output logic [4:0]  free_credits
);

  localparam logic [4:0] CREDITS = 5'd16;

  logic       accept;
  logic       accept_block;
  logic       accept_tile;
  logic       take_credit;
  logic [4:0] credits_next;
  logic       tile_active_next;
  logic       tile_waiting;
  logic       item_clk;

  // Acceptance
  assign accept = wi_valid && wi_ready;
  assign accept_block = accept && wi_data[63:62] == 2'd0;
  assign accept_tile = accept && wi_data[63:62] != 2'd0;
  assign take_credit = accept_block && wi_data[57];

  // Credits and ready
  assign credits_next = free_credits - {4'd0, take_credit} + {4'd0, credit_return};
  assign tile_active_next = accept_tile || (tile_active && !tile_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wi_ready <= 1'b0;
      clk_ready <= 1'b0;
      free_credits <= CREDITS;
      tile_active <= 1'b0;
    end else begin
      wi_ready <= !init_busy && !tile_active_next && credits_next != 5'd0;
      clk_ready <= !init_busy;
      free_credits <= credits_next;
      tile_active <= tile_active_next;
    end
  end

  // Tile command
  assign tile_start = tile_waiting && pipe_drained;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_waiting <= 1'b0;
    end else begin
      tile_waiting <= accept_tile || (tile_waiting && !pipe_drained);
    end
  end

  always_ff @(posedge clk) begin
    if (accept_tile) begin
      tile_op <= wi_data[63:62];
    end
  end

  // Item register
  oqu_clock_gate u_item_gate (
    .clk      (clk),
    .enable   (accept_block),
    .scan_en  (scan_en),
    .gated_clk(item_clk)
  );

  always_ff @(posedge item_clk) begin
    item_blk <= wi_data[6:0];
    item_cov <= wi_data[22:7];
    item_plane <= wi_data[29:23];
    item_marks <= {wi_data[71:64], wi_data[61:30]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_valid <= 1'b0;
    end else begin
      item_valid <= accept_block;
    end
  end

  // Status pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_accepted <= 1'b0;
      stall_cycle <= 1'b0;
    end else begin
      item_accepted <= accept;
      stall_cycle <= wi_valid && !wi_ready && clk_ready;
    end
  end

endmodule
