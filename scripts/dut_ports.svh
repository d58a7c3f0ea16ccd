// Every port of both levels, so that one bench connects either level by name. The bench sets SCAN_CHAINS first.
logic core_clk;
logic cfg_clk;
logic rx_clk;
logic rx_clk0;
logic rx_clk1;
logic rx_clk2;
logic rx_clk3;

logic core_rst_n;
logic cfg_rst_n;
logic rx_rst_n;
logic rx_rst_n0;
logic rx_rst_n1;
logic rx_rst_n2;
logic rx_rst_n3;

logic [63:0] phy_data;
logic [63:0] phy_data0;
logic [63:0] phy_data1;
logic [63:0] phy_data2;
logic [63:0] phy_data3;
logic ctl_enable;
logic ctl_bit_reverse;
logic ctl_clear;
logic sysref;

logic [7:0] axi_awaddr;
logic axi_awvalid;
logic [31:0] axi_wdata;
logic [3:0] axi_wstrb;
logic axi_wvalid;
logic axi_bready;
logic [7:0] axi_araddr;
logic axi_arvalid;
logic axi_rready;

logic scan_en;
logic test_mode;
logic [SCAN_CHAINS-1:0] scan_in;
wire [SCAN_CHAINS-1:0] scan_out;

wire [39:0] lane_data;
wire lane_valid;
wire lane_frame_start;
wire lane_frame_half;
wire sts_lock;
wire [23:0] sts_corrected;
wire [15:0] sts_failed;
wire [7:0] sts_slips;
wire [7:0] sts_lock_losses;

wire [159:0] out_data;
wire out_valid;
wire out_frame_start;
wire axi_awready;
wire axi_wready;
wire [1:0] axi_bresp;
wire axi_bvalid;
wire axi_arready;
wire [31:0] axi_rdata;
wire [1:0] axi_rresp;
wire axi_rvalid;

// all inputs low, clocks and resets included
task automatic clear_inputs();
  {core_clk, cfg_clk, rx_clk, rx_clk0, rx_clk1, rx_clk2, rx_clk3} = '0;
  {core_rst_n, cfg_rst_n, rx_rst_n, rx_rst_n0, rx_rst_n1, rx_rst_n2, rx_rst_n3} = '0;
  {phy_data, phy_data0, phy_data1, phy_data2, phy_data3} = '0;
  {ctl_enable, ctl_bit_reverse, ctl_clear, sysref} = '0;
  {axi_awaddr, axi_awvalid, axi_wdata, axi_wstrb, axi_wvalid, axi_bready, axi_araddr, axi_arvalid, axi_rready} = '0;
  {scan_en, test_mode, scan_in} = '0;
endtask
