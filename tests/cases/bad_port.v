// Bad capture, Vt mix and scan case for cfe_port
module cfe_port (rx_clk, rx_rst_n, rx_data, rx_ctrl,
  core_clk, core_rst_n, time_ns, cfg_req, cfg_write, cfg_addr, cfg_wdata, cell_ready,
  cfg_ack, cfg_rdata, desc_valid, desc_stream, desc_seq, desc_ptime, desc_tv, desc_arrival,
  cell_valid, cell_data, cell_last, cell_bytes, cell_status,
  scan_en, test_mode, scan_in, scan_out);
  input rx_clk;
  input rx_rst_n;
  input [15:0] rx_data;
  input [1:0] rx_ctrl;
  input core_clk;
  input core_rst_n;
  input [63:0] time_ns;
  input cfg_req;
  input cfg_write;
  input [7:0] cfg_addr;
  input [31:0] cfg_wdata;
  input cell_ready;
  input scan_en;
  input test_mode;
  input [1:0] scan_in;
  output cfg_ack;
  output [31:0] cfg_rdata;
  output desc_valid;
  output [3:0] desc_stream;
  output [7:0] desc_seq;
  output [31:0] desc_ptime;
  output desc_tv;
  output [63:0] desc_arrival;
  output cell_valid;
  output [127:0] cell_data;
  output cell_last;
  output [4:0] cell_bytes;
  output [1:0] cell_status;
  output [1:0] scan_out;
  wire clock, low, rx_chain, detour1, detour2, detour3, detour4, detour5, detour6, late5;

  // Clock the capture flops from one buffer
  BUFx4_ASAP7_75t_SL clock_buffer (.A(rx_clk), .Y(clock));

  // Delay rx_data[5] through six buffers, far past the 40 ps spread
  BUFx2_ASAP7_75t_SL detour_1 (.A(rx_data[5]), .Y(detour1));
  BUFx2_ASAP7_75t_SL detour_2 (.A(detour1), .Y(detour2));
  BUFx2_ASAP7_75t_SL detour_3 (.A(detour2), .Y(detour3));
  BUFx2_ASAP7_75t_SL detour_4 (.A(detour3), .Y(detour4));
  BUFx2_ASAP7_75t_SL detour_5 (.A(detour4), .Y(detour5));
  BUFx2_ASAP7_75t_SL detour_6 (.A(detour5), .Y(detour6));
  assign late5 = detour6;

  // Capture each input on both edges, with flops outside every scan chain
  DFFHQNx1_ASAP7_75t_SL rise_rx_data_0 (.D(rx_data[0]), .CLK(clock), .QN());
  DFFLQNx1_ASAP7_75t_SL fall_rx_data_0 (.D(rx_data[0]), .CLK(clock), .QN());
  DFFHQNx1_ASAP7_75t_SL rise_rx_data_1 (.D(rx_data[1]), .CLK(clock), .QN());
  DFFLQNx1_ASAP7_75t_SL fall_rx_data_1 (.D(rx_data[1]), .CLK(clock), .QN());
  DFFHQNx1_ASAP7_75t_SL rise_rx_data_2 (.D(rx_data[2]), .CLK(clock), .QN());
  DFFLQNx1_ASAP7_75t_SL fall_rx_data_2 (.D(rx_data[2]), .CLK(clock), .QN());
  DFFHQNx1_ASAP7_75t_SL rise_rx_data_3 (.D(rx_data[3]), .CLK(clock), .QN());
  DFFLQNx1_ASAP7_75t_SL fall_rx_data_3 (.D(rx_data[3]), .CLK(clock), .QN());
  DFFHQNx1_ASAP7_75t_SL rise_rx_data_4 (.D(rx_data[4]), .CLK(clock), .QN());
  DFFLQNx1_ASAP7_75t_SL fall_rx_data_4 (.D(rx_data[4]), .CLK(clock), .QN());
  DFFHQNx1_ASAP7_75t_SL rise_rx_data_5 (.D(late5), .CLK(clock), .QN());
  DFFLQNx1_ASAP7_75t_SL fall_rx_data_5 (.D(late5), .CLK(clock), .QN());
  DFFHQNx1_ASAP7_75t_SL rise_rx_data_6 (.D(rx_data[6]), .CLK(clock), .QN());
  DFFLQNx1_ASAP7_75t_SL fall_rx_data_6 (.D(rx_data[6]), .CLK(clock), .QN());
  DFFHQNx1_ASAP7_75t_SL rise_rx_data_7 (.D(rx_data[7]), .CLK(clock), .QN());
  DFFLQNx1_ASAP7_75t_SL fall_rx_data_7 (.D(rx_data[7]), .CLK(clock), .QN());
  DFFHQNx1_ASAP7_75t_SL rise_rx_data_8 (.D(rx_data[8]), .CLK(clock), .QN());
  DFFLQNx1_ASAP7_75t_SL fall_rx_data_8 (.D(rx_data[8]), .CLK(clock), .QN());
  DFFHQNx1_ASAP7_75t_SL rise_rx_data_9 (.D(rx_data[9]), .CLK(clock), .QN());
  DFFLQNx1_ASAP7_75t_SL fall_rx_data_9 (.D(rx_data[9]), .CLK(clock), .QN());
  DFFHQNx1_ASAP7_75t_SL rise_rx_data_10 (.D(rx_data[10]), .CLK(clock), .QN());
  DFFLQNx1_ASAP7_75t_SL fall_rx_data_10 (.D(rx_data[10]), .CLK(clock), .QN());
  DFFHQNx1_ASAP7_75t_SL rise_rx_data_11 (.D(rx_data[11]), .CLK(clock), .QN());
  DFFLQNx1_ASAP7_75t_SL fall_rx_data_11 (.D(rx_data[11]), .CLK(clock), .QN());
  DFFHQNx1_ASAP7_75t_SL rise_rx_data_12 (.D(rx_data[12]), .CLK(clock), .QN());
  DFFLQNx1_ASAP7_75t_SL fall_rx_data_12 (.D(rx_data[12]), .CLK(clock), .QN());
  DFFHQNx1_ASAP7_75t_SL rise_rx_data_13 (.D(rx_data[13]), .CLK(clock), .QN());
  DFFLQNx1_ASAP7_75t_SL fall_rx_data_13 (.D(rx_data[13]), .CLK(clock), .QN());
  DFFHQNx1_ASAP7_75t_SL rise_rx_data_14 (.D(rx_data[14]), .CLK(clock), .QN());
  DFFLQNx1_ASAP7_75t_SL fall_rx_data_14 (.D(rx_data[14]), .CLK(clock), .QN());
  DFFHQNx1_ASAP7_75t_SL rise_rx_data_15 (.D(rx_data[15]), .CLK(clock), .QN());
  DFFLQNx1_ASAP7_75t_SL fall_rx_data_15 (.D(rx_data[15]), .CLK(clock), .QN());
  DFFHQNx1_ASAP7_75t_SL rise_rx_ctrl_0 (.D(rx_ctrl[0]), .CLK(clock), .QN());
  DFFLQNx1_ASAP7_75t_SL fall_rx_ctrl_0 (.D(rx_ctrl[0]), .CLK(clock), .QN());
  DFFHQNx1_ASAP7_75t_SL rise_rx_ctrl_1 (.D(rx_ctrl[1]), .CLK(clock), .QN());
  DFFLQNx1_ASAP7_75t_SL fall_rx_ctrl_1 (.D(rx_ctrl[1]), .CLK(clock), .QN());

  // Chain one flop on scan_in[0] and leave the core chain open
  SDFHx1_ASAP7_75t_L rx_scan (.D(low), .SE(scan_en), .SI(scan_in[0]), .CLK(clock), .QN(scan_out[0]));
  TIELOx1_ASAP7_75t_L tie_low (.L(low));
  assign scan_out[1] = low;

  // Register the configuration request on the core clock
  DFFHQNx1_ASAP7_75t_L core_flop (.D(cfg_req), .CLK(core_clk), .QN(cfg_ack));
  assign desc_valid = low;
  assign cell_valid = low;
  assign cell_last = low;
endmodule
