// Bad clock, hold and reset case for cfe_top
module cfe_top (
  rx_clk0, rx_clk1, rx_clk2, rx_clk3, rx_rst_n0, rx_rst_n1, rx_rst_n2, rx_rst_n3,
  rx_data0, rx_data1, rx_data2, rx_data3, rx_ctrl0, rx_ctrl1, rx_ctrl2, rx_ctrl3,
  core_clk, core_rst_n, out_ready, hclk, hresetn, hsel, haddr, htrans,
  hwrite, hsize, hwdata, hready, scan_en, test_mode, scan_in, out_valid,
  out_data, out_last, hreadyout, hresp, hrdata, irq, scan_out);
  input rx_clk0;
  input rx_clk1;
  input rx_clk2;
  input rx_clk3;
  input rx_rst_n0;
  input rx_rst_n1;
  input rx_rst_n2;
  input rx_rst_n3;
  input [15:0] rx_data0;
  input [15:0] rx_data1;
  input [15:0] rx_data2;
  input [15:0] rx_data3;
  input [1:0] rx_ctrl0;
  input [1:0] rx_ctrl1;
  input [1:0] rx_ctrl2;
  input [1:0] rx_ctrl3;
  input core_clk;
  input core_rst_n;
  input out_ready;
  input hclk;
  input hresetn;
  input hsel;
  input [11:0] haddr;
  input [1:0] htrans;
  input hwrite;
  input [2:0] hsize;
  input [31:0] hwdata;
  input hready;
  input scan_en;
  input test_mode;
  input [9:0] scan_in;
  output out_valid;
  output [63:0] out_data;
  output out_last;
  output hreadyout;
  output hresp;
  output [31:0] hrdata;
  output irq;
  output [9:0] scan_out;
  wire low, high, launch, capture, toggle, late1, late2, late3, late4, late5, late6;
  wire [63:0] sram_data;

  // Tie the handshake outputs
  TIELOx1_ASAP7_75t_L tie_low (.L(low));
  TIEHIx1_ASAP7_75t_L tie_high (.H(high));
  assign out_last = low;
  assign hreadyout = high;
  assign hresp = low;
  assign irq = low;

  // Clock the capture flop six buffers after the launch flop, so hold fails and skew passes 80 ps
  BUFx2_ASAP7_75t_L late_1 (.A(core_clk), .Y(late1));
  BUFx2_ASAP7_75t_L late_2 (.A(late1), .Y(late2));
  BUFx2_ASAP7_75t_L late_3 (.A(late2), .Y(late3));
  BUFx2_ASAP7_75t_L late_4 (.A(late3), .Y(late4));
  BUFx2_ASAP7_75t_L late_5 (.A(late4), .Y(late5));
  BUFx2_ASAP7_75t_L late_6 (.A(late5), .Y(late6));
  DFFHQNx1_ASAP7_75t_L launch_flop (.D(out_ready), .CLK(core_clk), .QN(launch));
  DFFHQNx1_ASAP7_75t_L capture_flop (.D(launch), .CLK(late6), .QN(capture));
  assign out_data[0] = capture;

  // Drive out_valid from a flop that no reset reaches
  DFFHQNx1_ASAP7_75t_L valid_flop (.D(toggle), .CLK(core_clk), .QN(toggle));
  assign out_valid = toggle;

  // Clock one SRAM from the root
  fakeram_256x64 sram (.clk(core_clk), .ce_in(low), .we_in(low), .addr_in(8'h00), .wd_in(64'h0), .rd_out(sram_data));

  // Place the four partitions
  cfe_port u_port0 (.rx_clk(rx_clk0), .rx_rst_n(rx_rst_n0), .rx_data(rx_data0), .rx_ctrl(rx_ctrl0),
    .core_clk(core_clk), .core_rst_n(core_rst_n), .cfg_req(low), .cell_ready(low),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in[1:0]), .scan_out(scan_out[1:0]));
  cfe_port u_port1 (.rx_clk(rx_clk1), .rx_rst_n(rx_rst_n1), .rx_data(rx_data1), .rx_ctrl(rx_ctrl1),
    .core_clk(core_clk), .core_rst_n(core_rst_n), .cfg_req(low), .cell_ready(low),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in[3:2]), .scan_out(scan_out[3:2]));
  cfe_port u_port2 (.rx_clk(rx_clk2), .rx_rst_n(rx_rst_n2), .rx_data(rx_data2), .rx_ctrl(rx_ctrl2),
    .core_clk(core_clk), .core_rst_n(core_rst_n), .cfg_req(low), .cell_ready(low),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in[5:4]), .scan_out(scan_out[5:4]));
  cfe_port u_port3 (.rx_clk(rx_clk3), .rx_rst_n(rx_rst_n3), .rx_data(rx_data3), .rx_ctrl(rx_ctrl3),
    .core_clk(core_clk), .core_rst_n(core_rst_n), .cfg_req(low), .cell_ready(low),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in[7:6]), .scan_out(scan_out[7:6]));
  assign scan_out[8] = low;
  assign scan_out[9] = low;
endmodule
