// Query table with its merge queue, merge pipeline and result FIFO. A merge
// leaves the queue only when the result FIFO has room for it, reads its entry,
// adds the count in the cycle the read data arrives and writes the sum back
// from the write register. A later merge on the same entry takes the total
// from the write register or from the copy of the previous write, because the
// macro has not been written yet. AHB table accesses use the same pipeline
// with priority over merges, and the 64 entries are cleared after reset.
module oqu_query_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        merge_valid,
  input  logic [5:0]  merge_id,
  input  logic [31:0] merge_count,
  input  logic [3:0]  merge_slot,
  input  logic [7:0]  merge_tag,
  output logic        credit_return,
  output logic        init_busy,

  input  logic        table_request,
  input  logic        table_write,
  input  logic [5:0]  table_index,
  input  logic [63:0] table_write_data,
  output logic        table_done,
  output logic [63:0] table_read_data,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [95:0] res_data,
  output logic [2:0]  result_fifo_level,
  output logic        result_sent
);

  localparam int QUEUE_DEPTH = 16;
  localparam int FIFO_DEPTH = 4;

  // Merge queue
  logic [QUEUE_DEPTH-1:0][5:0]  queue_id;
  logic [QUEUE_DEPTH-1:0][31:0] queue_count;
  logic [QUEUE_DEPTH-1:0][3:0]  queue_slot;
  logic [QUEUE_DEPTH-1:0][7:0]  queue_tag;
  logic [4:0]  queue_head;
  logic [4:0]  queue_tail;
  logic        queue_empty;

  // Issue
  logic        access_pending;
  logic [2:0]  results_reserved;
  logic        issue_table;
  logic        issue_merge;
  logic [5:0]  issue_id;
  logic [5:0]  init_index;

  // Read stage
  logic        read_clk;
  logic        read_merge;
  logic        read_table;
  logic        read_table_write;
  logic [5:0]  read_id;
  logic [31:0] read_count;
  logic [3:0]  read_slot;
  logic [7:0]  read_tag;
  logic [63:0] entry_data;
  logic [63:0] stored_total;
  logic        low_carry;
  logic [31:0] low_sum;
  logic [32:0] high_incremented;
  logic [63:0] new_total;
  logic        new_wrap;

  // Write stage and the copy of the previous write
  logic        write_clk;
  logic        previous_clk;
  logic        write_merge;
  logic        write_table;
  logic        write_store;
  logic [5:0]  write_id;
  logic [63:0] write_total;
  logic        write_wrap;
  logic [3:0]  write_slot;
  logic [7:0]  write_tag;
  logic        previous_store;
  logic [5:0]  previous_id;
  logic [63:0] previous_total;

  // Result FIFO
  logic [FIFO_DEPTH-1:1][95:0] result_entry;
  logic [FIFO_DEPTH-1:0] result_valid;
  logic [FIFO_DEPTH-1:0] shifted_valid;
  logic [FIFO_DEPTH-1:0] result_load;
  logic        result_pop;
  logic [95:0] new_result;
  logic [12:0] sequence_number;

  // Queue places
  for (genvar place = 0; place < QUEUE_DEPTH; place++) begin : g_queue
    logic        place_clk;
    logic        place_enable;
    logic [5:0]  place_id;
    logic [31:0] place_count;
    logic [3:0]  place_slot;
    logic [7:0]  place_tag;

    assign place_enable = merge_valid && queue_tail[3:0] == place;

    oqu_clock_gate u_place_gate (
      .clk      (clk),
      .enable   (place_enable),
      .scan_en  (scan_en),
      .gated_clk(place_clk)
    );

    always_ff @(posedge place_clk) begin
      place_id <= merge_id;
      place_count <= merge_count;
      place_slot <= merge_slot;
      place_tag <= merge_tag;
    end

    assign queue_id[place] = place_id;
    assign queue_count[place] = place_count;
    assign queue_slot[place] = place_slot;
    assign queue_tag[place] = place_tag;
  end

  assign queue_empty = queue_head == queue_tail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= 5'd0;
      queue_tail <= 5'd0;
    end else begin
      if (merge_valid) begin
        queue_tail <= queue_tail + 5'd1;
      end
      if (issue_merge) begin
        queue_head <= queue_head + 5'd1;
      end
    end
  end

  // Issue, table access first
  assign issue_table = access_pending && !init_busy;
  assign issue_merge = !access_pending && !init_busy && !queue_empty && results_reserved != 3'd4;
  assign issue_id = access_pending ? table_index : queue_id[queue_head[3:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
      credit_return <= 1'b0;
      results_reserved <= 3'd0;
    end else begin
      if (table_request) begin
        access_pending <= 1'b1;
      end else if (issue_table) begin
        access_pending <= 1'b0;
      end
      credit_return <= issue_merge;
      if (issue_merge && !result_pop) begin
        results_reserved <= results_reserved + 3'd1;
      end else if (!issue_merge && result_pop) begin
        results_reserved <= results_reserved - 3'd1;
      end
    end
  end

  // Initialization
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_busy <= 1'b1;
      init_index <= 6'd0;
    end else if (init_busy) begin
      init_index <= init_index + 6'd1;
      if (init_index == 6'd63) begin
        init_busy <= 1'b0;
      end
    end
  end

  // Table macro
  oqu_regfile_64x64 u_table (
    .clk          (clk),
    .read_enable  (issue_table || issue_merge),
    .read_address (issue_id),
    .read_data    (entry_data),
    .write_enable (write_store || init_busy),
    .write_address(init_busy ? init_index : write_id),
    .write_data   (init_busy ? 64'd0 : write_total),
    .write_mask   ({64{1'b1}})
  );

  // Read stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_merge <= 1'b0;
      read_table <= 1'b0;
    end else begin
      read_merge <= issue_merge;
      read_table <= issue_table;
    end
  end

  oqu_clock_gate u_read_gate (
    .clk      (clk),
    .enable   (issue_table || issue_merge),
    .scan_en  (scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_id <= issue_id;
    read_table_write <= access_pending && table_write;
    read_count <= access_pending ? 32'd0 : queue_count[queue_head[3:0]];
    read_slot <= queue_slot[queue_head[3:0]];
    read_tag <= queue_tag[queue_head[3:0]];
  end

  // The entry read on the edge that writes the previous total returns
  // undefined data, so the copy of that write is used instead.
  always_comb begin
    stored_total = entry_data;
    if (previous_store && previous_id == read_id) begin
      stored_total = previous_total;
    end
    if (write_store && write_id == read_id) begin
      stored_total = write_total;
    end
  end

  // The count is 32 bits, so the high word only needs an increment. It is
  // formed beside the low addition and selected by the low carry.
  assign {low_carry, low_sum} = {1'b0, stored_total[31:0]} + {1'b0, read_count};
  assign high_incremented = {1'b0, stored_total[63:32]} + 33'd1;
  assign new_wrap = low_carry && high_incremented[32];

  always_comb begin
    if (read_table_write) begin
      new_total = table_write_data;
    end else if (low_carry) begin
      new_total = {high_incremented[31:0], low_sum};
    end else begin
      new_total = {stored_total[63:32], low_sum};
    end
  end

  // Write stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_merge <= 1'b0;
      write_table <= 1'b0;
      write_store <= 1'b0;
      previous_store <= 1'b0;
    end else begin
      write_merge <= read_merge;
      write_table <= read_table;
      write_store <= read_merge || (read_table && read_table_write);
      previous_store <= write_store;
    end
  end

  oqu_clock_gate u_write_gate (
    .clk      (clk),
    .enable   (read_merge || read_table),
    .scan_en  (scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_id <= read_id;
    write_total <= new_total;
    write_wrap <= new_wrap;
    write_slot <= read_slot;
    write_tag <= read_tag;
  end

  oqu_clock_gate u_previous_gate (
    .clk      (clk),
    .enable   (write_store),
    .scan_en  (scan_en),
    .gated_clk(previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    previous_id <= write_id;
    previous_total <= write_total;
  end

  assign table_done = write_table;
  assign table_read_data = write_total;

  // Result FIFO, head in entry 0
  assign result_pop = result_valid[0] && res_ready;
  assign shifted_valid = result_pop ? {1'b0, result_valid[FIFO_DEPTH-1:1]} : result_valid;

  always_comb begin
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      if (i == 0) begin
        result_load[i] = write_merge && !shifted_valid[0];
      end else begin
        result_load[i] = write_merge && !shifted_valid[i] && shifted_valid[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= '0;
      sequence_number <= 13'd0;
      result_sent <= 1'b0;
    end else begin
      result_valid <= shifted_valid | result_load;
      result_sent <= result_pop;
      if (write_merge) begin
        sequence_number <= sequence_number + 13'd1;
      end
    end
  end

  assign new_result = {sequence_number, write_wrap, write_slot, write_id, write_tag, write_total};

  // The head entry drives res_data, so it stays on the ungated clock.
  always_ff @(posedge clk) begin
    if (result_load[0]) begin
      res_data <= new_result;
    end else if (result_pop && result_valid[1]) begin
      res_data <= result_entry[1];
    end
  end

  for (genvar place = 1; place < FIFO_DEPTH; place++) begin : g_result
    logic        place_clk;
    logic        place_enable;
    logic [95:0] place_next;
    logic [95:0] place_entry;

    if (place == FIFO_DEPTH - 1) begin : g_last
      assign place_enable = result_load[place];
      assign place_next = new_result;
    end else begin : g_shift
      assign place_enable = result_load[place] || (result_pop && result_valid[place+1]);
      assign place_next = result_load[place] ? new_result : result_entry[place+1];
    end

    oqu_clock_gate u_place_gate (
      .clk      (clk),
      .enable   (place_enable),
      .scan_en  (scan_en),
      .gated_clk(place_clk)
    );

    always_ff @(posedge place_clk) begin
      place_entry <= place_next;
    end

    assign result_entry[place] = place_entry;
  end

  assign res_valid = result_valid[0];
  assign result_fifo_level = {result_valid[3], result_valid[1] && !result_valid[3], (result_valid[0] && !result_valid[1]) || (result_valid[2] && !result_valid[3])};

  // Credits and reservations keep both queues from overflowing.
  always @(posedge clk) begin
    if (rst_n) begin
      queue_has_place : assert (!(merge_valid && queue_head == (queue_tail ^ 5'b10000)));
      result_has_place : assert (!(write_merge && shifted_valid[FIFO_DEPTH-1]));
    end
  end

endmodule
