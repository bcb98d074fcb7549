// Popcount (stage 6) and the 16 query slots (stage 7). The marker fields
// travel beside the datapath and meet the popcount in stage 7, where a begin
// marker clears and binds its slot, the count is added to every slot in qmask,
// and an end marker sends the slot's count to the query table and clears it.
module oqu_count (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [39:0] item_marks,
  input  logic [5:0]  stage_valid,

  input  logic        test_valid,
  input  logic [15:0] test_pass,
  output logic        count_valid,

  output logic        merge_valid,
  output logic [5:0]  merge_id,
  output logic [31:0] merge_count,
  output logic [3:0]  merge_slot,
  output logic [7:0]  merge_tag
);

  localparam int SLOTS = 16;

  logic [39:0] marks [7];
  logic [4:0]  population;
  logic [4:0]  count_population;
  logic [15:0] query_mask;
  logic        begin_marker;
  logic [3:0]  begin_slot;
  logic [5:0]  begin_id;
  logic        end_marker;
  logic [3:0]  end_slot;
  logic [7:0]  tag;
  logic [31:0] slot_count [SLOTS];
  logic [5:0]  slot_binding [SLOTS];
  logic [31:0] slot_sum [SLOTS];
  logic [31:0] end_base;
  logic        end_begins;
  logic        merge_enable;
  logic        count_clk;
  logic        merge_clk;

  // Marker fields, stages 1 to 7
  assign marks[0] = item_marks;

  for (genvar k = 1; k < 7; k++) begin : g_marks
    logic marks_clk;

    oqu_clock_gate u_marks_gate (
      .clk      (clk),
      .enable   (stage_valid[k - 1]),
      .scan_en  (scan_en),
      .gated_clk(marks_clk)
    );

    logic [39:0] stage_marks;

    always_ff @(posedge marks_clk) begin
      stage_marks <= marks[k - 1];
    end

    assign marks[k] = stage_marks;
  end

  // Stage 6, popcount
  always_comb begin
    population = 5'd0;
    for (int s = 0; s < 16; s++) begin
      population = population + {4'd0, test_pass[s]};
    end
  end

  oqu_clock_gate u_count_gate (
    .clk      (clk),
    .enable   (test_valid),
    .scan_en  (scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    count_population <= population;
    {tag, end_slot, end_marker, begin_id, begin_slot, begin_marker, query_mask} <= marks[6];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= test_valid;
    end
  end

  // Stage 7, slot accumulators
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic        slot_begin;
    logic        slot_end;
    logic        slot_enable;
    logic        slot_clk;
    logic [31:0] accumulator;
    logic [5:0]  binding;

    assign slot_begin = begin_marker && begin_slot == s;
    assign slot_end = end_marker && end_slot == s;
    assign slot_sum[s] = (slot_begin ? 32'd0 : accumulator) + (query_mask[s] ? {27'd0, count_population} : 32'd0);
    assign slot_enable = !rst_n || (count_valid && (query_mask[s] || slot_begin || slot_end));

    oqu_clock_gate u_slot_gate (
      .clk      (clk),
      .enable   (slot_enable),
      .scan_en  (scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (!rst_n) begin
        accumulator <= 32'd0;
        binding <= 6'd0;
      end else begin
        accumulator <= slot_end ? 32'd0 : slot_sum[s];
        if (slot_begin) begin
          binding <= begin_id;
        end
      end
    end

    assign slot_count[s] = accumulator;
    assign slot_binding[s] = binding;
  end

  // Merge request
  assign end_begins = begin_marker && begin_slot == end_slot;
  assign end_base = end_begins ? 32'd0 : slot_count[end_slot];
  assign merge_enable = count_valid && end_marker;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= merge_enable;
    end
  end

  oqu_clock_gate u_merge_gate (
    .clk      (clk),
    .enable   (merge_enable),
    .scan_en  (scan_en),
    .gated_clk(merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_count <= end_base + (query_mask[end_slot] ? {27'd0, count_population} : 32'd0);
    merge_id <= end_begins ? begin_id : slot_binding[end_slot];
    merge_slot <= end_slot;
    merge_tag <= tag;
  end

endmodule
