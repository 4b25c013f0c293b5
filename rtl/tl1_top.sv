module tl1_top #(
  parameter int BANKS_PER_PARTITION = 4
) (
  input  logic           clk,
  input  logic           ctrl_clk,
  input  logic           rst_n,
  input  logic           ctrl_rst_n,

  // quad requests
  input  logic [3:0]     req_valid,
  output logic [3:0]     req_ready,
  input  logic [511:0]   req_line_addr,
  input  logic [15:0]    req_line_valid,
  input  logic [447:0]   req_texel_sel,

  // texel returns
  output logic [3:0]     ret_valid,
  output logic [2047:0]  ret_texel,

  // miss requests
  output logic           miss_valid,
  input  logic           miss_ready,
  output logic [31:0]    miss_line_addr,

  // fills
  input  logic           fill_valid,
  input  logic [511:0]   fill_data,
  output logic           fill_credit,

  // control port
  input  logic           axi_awvalid,
  output logic           axi_awready,
  input  logic [11:0]    axi_awaddr,
  input  logic           axi_wvalid,
  output logic           axi_wready,
  input  logic [31:0]    axi_wdata,
  input  logic [3:0]     axi_wstrb,
  output logic           axi_bvalid,
  input  logic           axi_bready,
  output logic [1:0]     axi_bresp,
  input  logic           axi_arvalid,
  output logic           axi_arready,
  input  logic [11:0]    axi_araddr,
  output logic           axi_rvalid,
  input  logic           axi_rready,
  output logic [31:0]    axi_rdata,
  output logic [1:0]     axi_rresp,

  // scan
  input  logic           scan_en,
  input  logic [39:0]    scan_in,
  output logic [39:0]    scan_out
);

endmodule
