// Parent stand-in for flat timing of mirissa_oqu: the unit behind two levels of core clock tree
module parent_top (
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

  // Core clock tree: a trunk buffer and a leaf buffer on each clock
  wire core_clk_trunk, core_clk, core_hclk_trunk, core_hclk;
  BUFx12_ASAP7_75t_L u_core_trunk_clk (.A(clk), .Y(core_clk_trunk));
  BUFx12_ASAP7_75t_L u_core_leaf_clk (.A(core_clk_trunk), .Y(core_clk));
  BUFx12_ASAP7_75t_L u_core_trunk_hclk (.A(hclk), .Y(core_hclk_trunk));
  BUFx12_ASAP7_75t_L u_core_leaf_hclk (.A(core_hclk_trunk), .Y(core_hclk));

  mirissa_oqu u_oqu (
    .clk(core_clk),
    .rst_n(rst_n),
    .hclk(core_hclk),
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
