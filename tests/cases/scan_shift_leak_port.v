// Scan shift case with a leaking capture flop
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
  wire low, high, rx_clock, scan_en_n, leaking_enable;
  wire rx_chain_0, rx_chain_1, rx_chain_2, rx_chain_3, rx_chain_4;
  wire core_clock_1, core_clock_2, core_clock_3, core_deep, core_gated;
  wire core_chain_0, core_chain_1, core_chain_2, synchronized_reset_n;

  // Tie cells
  TIELOx1_ASAP7_75t_L tie_low (.L(low));
  TIEHIx1_ASAP7_75t_L tie_high (.H(high));

  // Clock the rx chain from one buffer
  BUFx4_ASAP7_75t_SL rx_clock_buffer (.A(rx_clk), .Y(rx_clock));

  // Let rx_ctrl[1] take the scan enable of one capture flop
  // That flop shifts only while rx_ctrl[1] is low and loads rx_data[1] otherwise, so the chain passes with the
  // ingress pins held at 0 and fails once they carry data.
  INVx1_ASAP7_75t_L scan_en_inverter (.A(scan_en), .Y(scan_en_n));
  NOR2x1_ASAP7_75t_L leaking_enable_gate (.A(rx_ctrl[1]), .B(scan_en_n), .Y(leaking_enable));

  // Chain 0: a rising head flop, three falling-edge capture flops and a rising word flop
  SDFHx1_ASAP7_75t_L rx_head (.D(low), .SE(scan_en), .SI(scan_in[0]), .CLK(rx_clock), .QN(rx_chain_0));
  SDFLx1_ASAP7_75t_L fall_rx_data_0 (.D(rx_data[0]), .SE(scan_en), .SI(rx_chain_0), .CLK(rx_clock), .QN(rx_chain_1));
  SDFLx1_ASAP7_75t_L fall_rx_data_1 (.D(rx_data[1]), .SE(leaking_enable), .SI(rx_chain_1), .CLK(rx_clock),
    .QN(rx_chain_2));
  SDFLx1_ASAP7_75t_L fall_rx_ctrl_0 (.D(rx_ctrl[0]), .SE(scan_en), .SI(rx_chain_2), .CLK(rx_clock), .QN(rx_chain_3));
  SDFHx1_ASAP7_75t_L rx_word_0 (.D(rx_data[2]), .SE(scan_en), .SI(rx_chain_3), .CLK(rx_clock), .QN(rx_chain_4));
  INVx1_ASAP7_75t_L rx_scan_out (.A(rx_chain_4), .Y(scan_out[0]));

  // Build a deep core clock branch beside the direct one
  BUFx2_ASAP7_75t_L core_clock_buffer_1 (.A(core_clk), .Y(core_clock_1));
  BUFx2_ASAP7_75t_L core_clock_buffer_2 (.A(core_clock_1), .Y(core_clock_2));
  BUFx2_ASAP7_75t_L core_clock_buffer_3 (.A(core_clock_2), .Y(core_clock_3));
  BUFx2_ASAP7_75t_L core_clock_buffer_4 (.A(core_clock_3), .Y(core_deep));
  ICGx1_ASAP7_75t_R core_gate (.CLK(core_deep), .ENA(cfg_req), .SE(scan_en), .GCLK(core_gated));

  // Chain 1: gated, direct and deep clock branches in turn
  SDFHx1_ASAP7_75t_R core_flop_0 (.D(cfg_write), .SE(scan_en), .SI(scan_in[1]), .CLK(core_gated), .QN(core_chain_0));
  SDFHx1_ASAP7_75t_R core_flop_1 (.D(cell_ready), .SE(scan_en), .SI(core_chain_0), .CLK(core_clk), .QN(core_chain_1));
  SDFHx1_ASAP7_75t_R core_flop_2 (.D(time_ns[0]), .SE(scan_en), .SI(core_chain_1), .CLK(core_deep), .QN(core_chain_2));
  BUFx2_ASAP7_75t_L core_scan_out (.A(core_chain_2), .Y(scan_out[1]));

  // Synchronize the core reset, off the chains
  DFFASRHQNx1_ASAP7_75t_R core_reset_sync (.D(low), .SETN(high), .RESETN(core_rst_n), .CLK(core_clk),
    .QN(synchronized_reset_n));

  // Tie the outputs
  assign cfg_ack = core_chain_1;
  assign desc_valid = synchronized_reset_n;
  assign cell_valid = low;
  assign cell_last = low;
  assign desc_tv = low;
endmodule
