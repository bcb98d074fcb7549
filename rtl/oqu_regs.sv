// Register file on clk, reached from the AHB slave through the request and
// acknowledge handshake. An access is taken when the synchronized request
// rises, its address and data are copied into clk registers, and the
// acknowledge is raised with the read data and error flag held until the
// request falls. Table words go through the query table pipeline, with the
// low word read filling the read holding register and the high word write
// applying the write holding register as one 64-bit write.
module oqu_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request,
  input  logic        write,
  // Word addresses only, bits 1:0 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] address,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] write_data,
  output logic        acknowledge,
  output logic [31:0] read_data,
  output logic        error,
  input  logic        flush_request,
  output logic        flush_acknowledge,

  output logic        table_request,
  output logic        table_write,
  output logic [5:0]  table_index,
  output logic [63:0] table_write_data,
  input  logic        table_done,
  input  logic [63:0] table_read_data,

  input  logic        item_accepted,
  input  logic        stall_cycle,
  input  logic        result_sent,
  input  logic        busy,
  input  logic        tile_active,
  input  logic        load_last_error_set,
  input  logic [4:0]  free_credits,
  input  logic [2:0]  result_fifo_level,
  input  logic        clk_ready,
  output logic [23:0] clear_depth
);

  localparam logic [31:0] IDENTIFIER = 32'h4F51_0001;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_EXECUTE,
    ACCESS_TABLE
  } access_t;

  logic        request_sync;
  logic        flush_request_sync;
  logic        request_seen_low;
  logic        start;
  access_t     state;
  logic        access_write;
  logic [11:2] access_address;
  logic [31:0] access_data;
  logic        table_hit;
  logic        high_word;
  logic [31:0] register_value;
  logic        load_last_error;
  logic [31:0] item_count;
  logic [31:0] stall_count;
  logic [31:0] result_count;
  logic [31:0] read_holding;
  logic [31:0] write_holding;
  logic        write_status;
  logic        write_clear_depth;

  // Synchronizers from hclk
  oqu_sync2 #(
    .WIDTH(2)
  ) u_sync (
    .clk(clk),
    .d  ({request, flush_request}),
    .q  ({request_sync, flush_request_sync})
  );

  // After reset a request is only taken once it has been seen low, because
  // the hclk side may still hold a request from before the reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen_low <= 1'b0;
    end else if (!request_sync) begin
      request_seen_low <= 1'b1;
    end
  end

  assign start = state == ACCESS_IDLE && request_sync && request_seen_low && !acknowledge;

  // Access capture
  always_ff @(posedge clk) begin
    if (start) begin
      access_write <= write;
      access_address <= address[11:2];
      access_data <= write_data;
    end
  end

  assign table_hit = access_address[11:9] == 3'b100;
  assign high_word = access_address[2];

  // Register read
  always_comb begin
    register_value = 32'd0;
    if (!access_address[11]) begin
      case (access_address[10:2])
        9'd0: register_value = IDENTIFIER;
        9'd1: register_value = {20'd0, result_fifo_level, free_credits, 1'b0, load_last_error, tile_active, busy};
        9'd2: register_value = {8'd0, clear_depth};
        9'd3: register_value = item_count;
        9'd4: register_value = stall_count;
        9'd5: register_value = result_count;
        default: register_value = 32'd0;
      endcase
    end
  end

  assign write_status = state == ACCESS_EXECUTE && clk_ready && access_write && access_address[11:2] == 10'd1;
  assign write_clear_depth = state == ACCESS_EXECUTE && clk_ready && access_write && access_address[11:2] == 10'd2;

  // Access sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ACCESS_IDLE;
      acknowledge <= 1'b0;
      table_request <= 1'b0;
    end else begin
      table_request <= 1'b0;
      if (acknowledge && !request_sync) begin
        acknowledge <= 1'b0;
      end
      case (state)
        ACCESS_IDLE: begin
          if (start) begin
            state <= ACCESS_EXECUTE;
          end
        end

        ACCESS_EXECUTE: begin
          if (clk_ready && table_hit && (high_word == access_write)) begin
            table_request <= 1'b1;
            state <= ACCESS_TABLE;
          end else begin
            acknowledge <= 1'b1;
            state <= ACCESS_IDLE;
          end
        end

        default: begin
          if (table_done) begin
            acknowledge <= 1'b1;
            state <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  // Response data, held while the acknowledge is high. It has no reset, so
  // that rst_n never changes it under an acknowledge that hclk still sees high.
  always_ff @(posedge clk) begin
    if (state == ACCESS_EXECUTE) begin
      error <= !clk_ready;
      if (table_hit) begin
        read_data <= read_holding;
      end else begin
        read_data <= register_value;
      end
    end else if (state == ACCESS_TABLE && table_done) begin
      read_data <= table_read_data[31:0];
    end
  end

  // Table access
  assign table_write = access_write;
  assign table_index = access_address[8:3];
  assign table_write_data = {access_data, write_holding};

  // Holding registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_holding <= 32'd0;
      write_holding <= 32'd0;
    end else begin
      if (state == ACCESS_TABLE && table_done && !access_write) begin
        read_holding <= table_read_data[63:32];
      end
      if (state == ACCESS_EXECUTE && clk_ready && table_hit && access_write && !high_word) begin
        write_holding <= access_data;
      end
    end
  end

  // Configuration and status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_depth <= 24'hFF_FFFF;
      load_last_error <= 1'b0;
    end else begin
      if (write_clear_depth) begin
        clear_depth <= access_data[23:0];
      end
      if (load_last_error_set) begin
        load_last_error <= 1'b1;
      end else if (write_status && access_data[2]) begin
        load_last_error <= 1'b0;
      end
    end
  end

  // Counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_count <= 32'd0;
      stall_count <= 32'd0;
      result_count <= 32'd0;
    end else begin
      if (item_accepted) begin
        item_count <= item_count + 32'd1;
      end
      if (stall_cycle) begin
        stall_count <= stall_count + 32'd1;
      end
      if (result_sent) begin
        result_count <= result_count + 32'd1;
      end
    end
  end

  // Flush handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_acknowledge <= 1'b0;
    end else if (!flush_request_sync) begin
      flush_acknowledge <= 1'b0;
    end else if (state == ACCESS_IDLE && !acknowledge && !request_sync) begin
      flush_acknowledge <= 1'b1;
    end
  end

endmodule
