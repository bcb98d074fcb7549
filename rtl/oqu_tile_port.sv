// Tile load, clear and store on the depth macros. Beat n belongs to block
// n div 3 and macro pair n mod 3. A load writes each beat into its pair one
// edge after taking it, and a clear writes a whole block per cycle. A store
// reads one pair per beat and issues a read only when the output register and
// the skid register behind it have room for the data.
module oqu_tile_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         tile_start,
  input  logic [1:0]   tile_op,
  output logic         tile_done,

  input  logic         ts_ld_valid,
  output logic         ts_ld_ready,
  input  logic         ts_ld_last,
  input  logic [127:0] ts_ld_data,

  output logic         ts_st_valid,
  input  logic         ts_st_ready,
  output logic         ts_st_last,
  output logic [127:0] ts_st_data,

  output logic         load_last_error_set,

  output logic         tile_write_valid,
  output logic [6:0]   tile_write_block,
  output logic [2:0]   tile_write_pairs,
  output logic         tile_write_clear,
  output logic [127:0] tile_write_data,
  output logic         tile_read_active,
  output logic [6:0]   tile_read_block,
  output logic [1:0]   tile_read_pair,
  input  logic [127:0] tile_read_data
);

  localparam logic [1:0] LOAD = 2'd1;
  localparam logic [1:0] CLEAR = 2'd2;
  localparam logic [1:0] STORE = 2'd3;

  logic [1:0]   operation;
  logic [6:0]   block;
  logic [1:0]   pair;
  logic         final_beat;
  logic         advance;
  logic         command_end;
  logic         load_beat;
  logic         tile_read_valid;
  logic         read_pending;
  logic         read_last;
  logic         skid_valid;
  logic         skid_last;
  logic [127:0] skid_data;
  logic         output_free;
  logic         output_load;
  logic         skid_load;
  logic [1:0]   occupancy;
  logic         write_clk;
  logic         output_clk;
  logic         skid_clk;

  // Beat position
  assign final_beat = block == 7'd127 && (pair == 2'd2 || operation == CLEAR);
  assign load_beat = ts_ld_valid && ts_ld_ready;
  assign advance = load_beat || tile_read_valid || operation == CLEAR;

  always_ff @(posedge clk) begin
    if (tile_start) begin
      block <= 7'd0;
      pair <= 2'd0;
    end else if (advance) begin
      if (pair == 2'd2 || operation == CLEAR) begin
        block <= block + 7'd1;
        pair <= 2'd0;
      end else begin
        pair <= pair + 2'd1;
      end
    end
  end

  // Command state
  assign command_end = (load_beat && final_beat)
                    || (operation == CLEAR && final_beat)
                    || (ts_st_valid && ts_st_ready && ts_st_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operation <= 2'd0;
      ts_ld_ready <= 1'b0;
      tile_read_active <= 1'b0;
      tile_done <= 1'b0;
    end else begin
      if (tile_start) begin
        operation <= tile_op;
      end else if (command_end) begin
        operation <= 2'd0;
      end
      ts_ld_ready <= (tile_start && tile_op == LOAD) || (ts_ld_ready && !(load_beat && final_beat));
      tile_read_active <= (tile_start && tile_op == STORE) || (tile_read_active && !(tile_read_valid && final_beat));
      tile_done <= command_end;
    end
  end

  // Load error
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_last_error_set <= 1'b0;
    end else begin
      load_last_error_set <= load_beat && ts_ld_last != final_beat;
    end
  end

  // Write port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_write_valid <= 1'b0;
    end else begin
      tile_write_valid <= load_beat || operation == CLEAR;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      tile_write_block <= block;
      tile_write_clear <= operation == CLEAR;
      tile_write_pairs <= operation == CLEAR ? 3'b111 : 3'b001 << pair;
    end
  end

  oqu_clock_gate u_write_gate (
    .clk      (clk),
    .enable   (load_beat),
    .scan_en  (scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    tile_write_data <= ts_ld_data;
  end

  // Store reads, at most two beats held or in flight. The macros read the
  // current block in every cycle of the store, and only a read issued here is
  // kept, so ts_st_ready does not reach the macro pins.
  assign occupancy = {1'b0, ts_st_valid} + {1'b0, skid_valid} + {1'b0, read_pending};
  assign output_free = !ts_st_valid || ts_st_ready;
  assign tile_read_valid = tile_read_active && (occupancy < 2'd2 || (occupancy == 2'd2 && ts_st_valid && ts_st_ready));
  assign tile_read_block = block;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= tile_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (tile_read_valid) begin
      tile_read_pair <= pair;
      read_last <= final_beat;
    end
  end

  // Store output and skid registers. Reads are issued only with room for two
  // beats, so the skid register is empty whenever read data arrives.
  assign output_load = output_free && (skid_valid || read_pending);
  assign skid_load = read_pending && !output_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ts_st_valid <= 1'b0;
      ts_st_last <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (output_free) begin
        ts_st_valid <= skid_valid || read_pending;
      end
      if (output_load) begin
        ts_st_last <= skid_valid ? skid_last : read_last;
      end
      skid_valid <= skid_load || (skid_valid && !output_free);
    end
  end

  oqu_clock_gate u_output_gate (
    .clk      (clk),
    .enable   (output_load),
    .scan_en  (scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    ts_st_data <= skid_valid ? skid_data : tile_read_data;
  end

  oqu_clock_gate u_skid_gate (
    .clk      (clk),
    .enable   (skid_load),
    .scan_en  (scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= tile_read_data;
    skid_last <= read_last;
  end

  skid_empty_for_read : assert property (
    @(posedge clk) disable iff (!rst_n) !(read_pending && skid_valid)
  );

endmodule
