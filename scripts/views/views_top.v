// Scratch top for reading back the hand-off views of mirissa_oqu
module views_top (
  input          clk,
  input          rst_n,
  input          hclk,
  input          hresetn,
  input          scan_en,
  input  [15:0]  scan_in,
  output [15:0]  scan_out,
  input          wi_valid,
  output         wi_ready,
  input  [71:0]  wi_data,
  input          pl_valid,
  output         pl_ready,
  input  [6:0]   pl_idx,
  input  [127:0] pl_data,
  input          ts_ld_valid,
  output         ts_ld_ready,
  input          ts_ld_last,
  input  [127:0] ts_ld_data,
  output         ts_st_valid,
  input          ts_st_ready,
  output         ts_st_last,
  output [127:0] ts_st_data,
  output         res_valid,
  input          res_ready,
  output [95:0]  res_data,
  input          ahb_hsel,
  input  [11:0]  ahb_haddr,
  input  [1:0]   ahb_htrans,
  input          ahb_hwrite,
  input  [2:0]   ahb_hsize,
  input  [31:0]  ahb_hwdata,
  input          ahb_hready,
  output         ahb_hreadyout,
  output [31:0]  ahb_hrdata,
  output         ahb_hresp
);

  // Core clock tree stand-in: a buffer on each clock whose delay is set to the unit's mean
  // register arrival, and one core register behind it.
  wire core_clk, core_hclk, core_clk_state, core_hclk_state;
  BUFx2_ASAP7_75t_L u_core_tree_clk (.A(clk), .Y(core_clk));
  BUFx2_ASAP7_75t_L u_core_tree_hclk (.A(hclk), .Y(core_hclk));
  DFFHQNx1_ASAP7_75t_L u_core_reg_clk (.CLK(core_clk), .D(core_clk_state), .QN(core_clk_state));
  DFFHQNx1_ASAP7_75t_L u_core_reg_hclk (.CLK(core_hclk), .D(core_hclk_state), .QN(core_hclk_state));

  mirissa_oqu u_oqu (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .wi_valid(wi_valid),
    .wi_ready(wi_ready),
    .wi_data(wi_data),
    .pl_valid(pl_valid),
    .pl_ready(pl_ready),
    .pl_idx(pl_idx),
    .pl_data(pl_data),
    .ts_ld_valid(ts_ld_valid),
    .ts_ld_ready(ts_ld_ready),
    .ts_ld_last(ts_ld_last),
    .ts_ld_data(ts_ld_data),
    .ts_st_valid(ts_st_valid),
    .ts_st_ready(ts_st_ready),
    .ts_st_last(ts_st_last),
    .ts_st_data(ts_st_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp)
  );

endmodule
