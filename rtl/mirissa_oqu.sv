// Occlusion query and visibility counter unit, the hard macro top.
module mirissa_oqu #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,

  input  logic         wi_valid,
  output logic         wi_ready,
  input  logic [71:0]  wi_data,

  input  logic         pl_valid,
  output logic         pl_ready,
  input  logic [6:0]   pl_idx,
  input  logic [127:0] pl_data,

  input  logic         ts_ld_valid,
  output logic         ts_ld_ready,
  input  logic         ts_ld_last,
  input  logic [127:0] ts_ld_data,

  output logic         ts_st_valid,
  input  logic         ts_st_ready,
  output logic         ts_st_last,
  output logic [127:0] ts_st_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [95:0]  res_data,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp
);

  localparam int COUNT_LATENCY = 8;

  // Reset and readiness
  logic               clk_rst_n;
  logic               init_busy;
  logic               clk_ready;

  // Stage valids
  logic               item_valid;
  logic               read_valid;
  logic               record_valid;
  logic               setup_valid;
  logic               evaluate_valid;
  logic               clamp_valid;
  logic               test_valid;
  logic               count_valid;
  logic               pipe_drained;
  logic               busy;

  // Stage 0 to 3
  logic [6:0]         item_blk;
  logic [15:0]        item_cov;
  logic [6:0]         item_plane;
  logic [39:0]        item_marks;
  logic [6:0]         read_blk;
  logic [15:0]        read_cov;
  logic [99:0]        record;
  logic [6:0]         setup_blk;
  logic [15:0]        setup_cov;
  logic [2:0]         setup_function;
  logic               setup_depth_write;
  logic signed [39:0] setup_base;
  logic signed [31:0] setup_dzdx;
  logic signed [33:0] setup_dzdx3;
  logic signed [31:0] setup_dzdy;
  logic signed [33:0] setup_dzdy3;
  logic [LANES-1:0]   test_pass;

  // Tile commands
  logic               tile_start;
  logic [1:0]         tile_op;
  logic               tile_done;
  logic               tile_active;
  logic               tile_write_valid;
  logic [6:0]         tile_write_block;
  logic [2:0]         tile_write_pairs;
  logic               tile_write_clear;
  logic [127:0]       tile_write_data;
  logic               tile_read_active;
  logic [6:0]         tile_read_block;
  logic [1:0]         tile_read_pair;
  logic [127:0]       tile_read_data;
  logic               load_last_error_set;

  // Queries and registers
  logic               credit_return;
  logic [4:0]         free_credits;
  logic               merge_valid;
  logic [5:0]         merge_id;
  logic [31:0]        merge_count;
  logic [3:0]         merge_slot;
  logic [7:0]         merge_tag;
  logic               table_request;
  logic               table_write;
  logic [5:0]         table_index;
  logic [63:0]        table_write_data;
  logic               table_done;
  logic [63:0]        table_read_data;
  logic [2:0]         result_fifo_level;
  logic               result_sent;
  logic               item_accepted;
  logic               stall_cycle;
  logic [23:0]        clear_depth;

  // Bus crossing
  logic               access_request;
  logic               access_write;
  logic [11:0]        access_address;
  logic [31:0]        access_write_data;
  logic               access_acknowledge;
  logic [31:0]        access_read_data;
  logic               access_error;
  logic               flush_request;
  logic               flush_acknowledge;

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  oqu_sync2 #(
    .WIDTH(1)
  ) u_reset_sync (
    .clk(clk),
    .d  (rst_n),
    .q  (clk_rst_n)
  );

  // Pipeline
  oqu_issue u_issue (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .scan_en      (scan_en),
    .wi_valid     (wi_valid),
    .wi_ready     (wi_ready),
    .wi_data      (wi_data),
    .init_busy    (init_busy),
    .credit_return(credit_return),
    .clk_ready    (clk_ready),
    .pipe_drained (pipe_drained),
    .tile_done    (tile_done),
    .tile_start   (tile_start),
    .tile_op      (tile_op),
    .tile_active  (tile_active),
    .item_valid   (item_valid),
    .item_blk     (item_blk),
    .item_cov     (item_cov),
    .item_plane   (item_plane),
    .item_marks   (item_marks),
    .item_accepted(item_accepted),
    .stall_cycle  (stall_cycle),
    .free_credits (free_credits)
  );

  oqu_plane_store u_plane_store (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .scan_en     (scan_en),
    .init_busy   (init_busy),
    .pl_valid    (pl_valid),
    .pl_ready    (pl_ready),
    .pl_idx      (pl_idx),
    .pl_data     (pl_data),
    .item_valid  (item_valid),
    .item_blk    (item_blk),
    .item_cov    (item_cov),
    .item_plane  (item_plane),
    .read_valid  (read_valid),
    .read_blk    (read_blk),
    .read_cov    (read_cov),
    .record      (record)
  );

  oqu_plane_setup u_plane_setup (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .scan_en          (scan_en),
    .read_valid       (read_valid),
    .read_blk         (read_blk),
    .read_cov         (read_cov),
    .record           (record),
    .record_valid     (record_valid),
    .setup_valid      (setup_valid),
    .setup_blk        (setup_blk),
    .setup_cov        (setup_cov),
    .setup_function   (setup_function),
    .setup_depth_write(setup_depth_write),
    .setup_base       (setup_base),
    .setup_dzdx       (setup_dzdx),
    .setup_dzdx3      (setup_dzdx3),
    .setup_dzdy       (setup_dzdy),
    .setup_dzdy3      (setup_dzdy3)
  );

  oqu_depth_test #(
    .LANES(LANES)
  ) u_depth_test (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .scan_en          (scan_en),
    .setup_valid      (setup_valid),
    .setup_blk        (setup_blk),
    .setup_cov        (setup_cov),
    .setup_function   (setup_function),
    .setup_depth_write(setup_depth_write),
    .setup_base       (setup_base),
    .setup_dzdx       (setup_dzdx),
    .setup_dzdx3      (setup_dzdx3),
    .setup_dzdy       (setup_dzdy),
    .setup_dzdy3      (setup_dzdy3),
    .evaluate_valid   (evaluate_valid),
    .clamp_valid      (clamp_valid),
    .test_valid       (test_valid),
    .test_pass        (test_pass),
    .clear_depth      (clear_depth),
    .tile_write_valid (tile_write_valid),
    .tile_write_block (tile_write_block),
    .tile_write_pairs (tile_write_pairs),
    .tile_write_clear (tile_write_clear),
    .tile_write_data  (tile_write_data),
    .tile_read_active (tile_read_active),
    .tile_read_block  (tile_read_block),
    .tile_read_pair   (tile_read_pair),
    .tile_read_data   (tile_read_data)
  );

  oqu_tile_port u_tile_port (
    .clk                (clk),
    .rst_n              (clk_rst_n),
    .scan_en            (scan_en),
    .tile_start         (tile_start),
    .tile_op            (tile_op),
    .tile_done          (tile_done),
    .ts_ld_valid        (ts_ld_valid),
    .ts_ld_ready        (ts_ld_ready),
    .ts_ld_last         (ts_ld_last),
    .ts_ld_data         (ts_ld_data),
    .ts_st_valid        (ts_st_valid),
    .ts_st_ready        (ts_st_ready),
    .ts_st_last         (ts_st_last),
    .ts_st_data         (ts_st_data),
    .load_last_error_set(load_last_error_set),
    .tile_write_valid   (tile_write_valid),
    .tile_write_block   (tile_write_block),
    .tile_write_pairs   (tile_write_pairs),
    .tile_write_clear   (tile_write_clear),
    .tile_write_data    (tile_write_data),
    .tile_read_active   (tile_read_active),
    .tile_read_block    (tile_read_block),
    .tile_read_pair     (tile_read_pair),
    .tile_read_data     (tile_read_data)
  );

  oqu_count u_count (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .scan_en    (scan_en),
    .item_marks (item_marks),
    .stage_valid({clamp_valid, evaluate_valid, setup_valid, record_valid, read_valid, item_valid}),
    .test_valid (test_valid),
    .test_pass  (test_pass),
    .count_valid(count_valid),
    .merge_valid(merge_valid),
    .merge_id   (merge_id),
    .merge_count(merge_count),
    .merge_slot (merge_slot),
    .merge_tag  (merge_tag)
  );

  // Drain and status
  assign pipe_drained = !(item_valid || read_valid || record_valid || setup_valid || evaluate_valid || clamp_valid || test_valid);
  assign busy = !pipe_drained || count_valid || tile_active;

  // Query table, registers and AHB
  oqu_query_table u_query_table (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .scan_en          (scan_en),
    .merge_valid      (merge_valid),
    .merge_id         (merge_id),
    .merge_count      (merge_count),
    .merge_slot       (merge_slot),
    .merge_tag        (merge_tag),
    .credit_return    (credit_return),
    .init_busy        (init_busy),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_index      (table_index),
    .table_write_data (table_write_data),
    .table_done       (table_done),
    .table_read_data  (table_read_data),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_data         (res_data),
    .result_fifo_level(result_fifo_level),
    .result_sent      (result_sent)
  );

  oqu_regs u_regs (
    .clk                (clk),
    .rst_n              (clk_rst_n),
    .request            (access_request),
    .write              (access_write),
    .address            (access_address),
    .write_data         (access_write_data),
    .acknowledge        (access_acknowledge),
    .read_data          (access_read_data),
    .error              (access_error),
    .flush_request      (flush_request),
    .flush_acknowledge  (flush_acknowledge),
    .table_request      (table_request),
    .table_write        (table_write),
    .table_index        (table_index),
    .table_write_data   (table_write_data),
    .table_done         (table_done),
    .table_read_data    (table_read_data),
    .item_accepted      (item_accepted),
    .stall_cycle        (stall_cycle),
    .result_sent        (result_sent),
    .busy               (busy),
    .tile_active        (tile_active),
    .load_last_error_set(load_last_error_set),
    .free_credits       (free_credits),
    .result_fifo_level  (result_fifo_level),
    .clk_ready          (clk_ready),
    .clear_depth        (clear_depth)
  );

  oqu_ahb_slave u_ahb_slave (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hresp        (ahb_hresp),
    .request          (access_request),
    .write            (access_write),
    .address          (access_address),
    .write_data       (access_write_data),
    .acknowledge      (access_acknowledge),
    .read_data        (access_read_data),
    .error            (access_error),
    .flush_request    (flush_request),
    .flush_acknowledge(flush_acknowledge),
    .clk_ready        (clk_ready)
  );

  // Every accepted block reaches the slot accumulators exactly COUNT_LATENCY
  // edges after acceptance, and nothing else does. An item taken on the edge
  // that starts a reset is dropped, and clk_ready stays low for longer than
  // the latency after any reset, so it masks that case.
  logic accept_block;

  assign accept_block = wi_valid && wi_ready && wi_data[63:62] == 2'd0;

  block_reaches_count : assert property (
    @(posedge clk) disable iff (!clk_rst_n) !clk_ready || count_valid == $past(accept_block, COUNT_LATENCY)
  );

endmodule
