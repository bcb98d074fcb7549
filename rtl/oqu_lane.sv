// One sample position of the block, stages 3 to 5. The lane adds its pixel
// offsets to the base depth, floors and saturates the sum to 24 bits and
// compares it with the stored depth. For an item one, two or three places
// ahead on the same word, the stored value is that item's resolved sample,
// taken from the write register (into stage 5 or 4) or its previous copy.
module oqu_lane (
  input  logic               clk,
  input  logic               scan_en,

  input  logic               setup_valid,
  input  logic signed [39:0] base,
  input  logic signed [39:0] x_offset,
  input  logic signed [39:0] y_offset,

  input  logic               evaluate_valid,
  input  logic [23:0]        read_data,
  input  logic               forward_two,
  input  logic               forward_three,

  input  logic               clamp_valid,
  input  logic               forward_one,
  input  logic               covered,
  input  logic [2:0]         compare_function,
  input  logic               depth_write,

  input  logic               test_valid,
  output logic [23:0]        word,
  output logic               pass,
  output logic               write
);

  logic [39:0]        partial_sum;
  logic [39:0]        partial_carry;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [39:0]        sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [31:0] evaluated;
  logic [23:0]        clamped;
  logic [23:0]        depth;
  logic [23:0]        stored_read;
  logic [23:0]        stored;
  logic               less;
  logic               equal;
  logic               greater;
  logic               compare;
  logic               sample_pass;
  logic [23:0]        previous_word;
  logic               evaluate_clk;
  logic               clamp_clk;
  logic               test_clk;
  logic               previous_clk;

  // Stage 3, evaluate
  oqu_carry_save_adder u_offsets (
    .a    (base),
    .b    (x_offset),
    .c    (y_offset),
    .sum  (partial_sum),
    .carry(partial_carry)
  );

  assign sum = partial_sum + partial_carry;

  oqu_clock_gate u_evaluate_gate (
    .clk      (clk),
    .enable   (setup_valid),
    .scan_en  (scan_en),
    .gated_clk(evaluate_clk)
  );

  // The fraction bits only matter as carries, so the register keeps the floor.
  always_ff @(posedge evaluate_clk) begin
    evaluated <= sum[39:8];
  end

  // Stage 4, clamp and read
  assign clamped = evaluated[31] ? 24'd0 : evaluated[30:24] != 7'd0 ? 24'hFF_FFFF : evaluated[23:0];

  oqu_clock_gate u_clamp_gate (
    .clk      (clk),
    .enable   (evaluate_valid),
    .scan_en  (scan_en),
    .gated_clk(clamp_clk)
  );

  always_ff @(posedge clamp_clk) begin
    depth <= clamped;
    if (forward_two) begin
      stored_read <= word;
    end else if (forward_three) begin
      stored_read <= previous_word;
    end else begin
      stored_read <= read_data;
    end
  end

  // Stage 5, test and the one-cycle loop
  assign stored = forward_one ? word : stored_read;
  assign less = depth < stored;
  assign equal = depth == stored;
  assign greater = !less && !equal;
  assign compare = (compare_function[0] && less) || (compare_function[1] && equal) || (compare_function[2] && greater);
  assign sample_pass = covered && compare;

  oqu_clock_gate u_test_gate (
    .clk      (clk),
    .enable   (clamp_valid),
    .scan_en  (scan_en),
    .gated_clk(test_clk)
  );

  always_ff @(posedge test_clk) begin
    word <= sample_pass && depth_write ? depth : stored;
    pass <= sample_pass;
    write <= sample_pass && depth_write;
  end

  // Copy of the previous write
  oqu_clock_gate u_previous_gate (
    .clk      (clk),
    .enable   (test_valid),
    .scan_en  (scan_en),
    .gated_clk(previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    previous_word <= word;
  end

endmodule
