// Alyara-CFE capture front end
module cfe_top
  import cfe_pkg::*;
(
  input  logic        rx_clk0,
  input  logic        rx_clk1,
  input  logic        rx_clk2,
  input  logic        rx_clk3,
  input  logic        rx_rst_n0,
  input  logic        rx_rst_n1,
  input  logic        rx_rst_n2,
  input  logic        rx_rst_n3,
  input  logic [15:0] rx_data0,
  input  logic [15:0] rx_data1,
  input  logic [15:0] rx_data2,
  input  logic [15:0] rx_data3,
  input  logic [1:0]  rx_ctrl0,
  input  logic [1:0]  rx_ctrl1,
  input  logic [1:0]  rx_ctrl2,
  input  logic [1:0]  rx_ctrl3,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        out_ready,
  output logic        out_valid,
  output logic [63:0] out_data,
  output logic        out_last,

  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        irq,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // Reset synchronizers
  logic core_rst_n_sync;
  logic hresetn_sync;

  cfe_reset_sync u_core_reset (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n_sync)
  );

  cfe_reset_sync u_hclk_reset (
    .clk      (hclk),
    .rst_n_in (hresetn),
    .test_mode(test_mode),
    .rst_n_out(hresetn_sync)
  );

  logic [PORTS-1:0]                          port_rst_n;
  logic [63:0]                               time_ns;
  logic [PORTS-1:0]                          cfg_req;
  logic                                      cfg_write;
  logic [7:0]                                cfg_addr;
  logic [31:0]                               cfg_wdata;
  logic [PORTS-1:0]                          cfg_ack;
  logic [PORTS-1:0][31:0]                    cfg_rdata;

  logic [PORTS-1:0]                          desc_valid;
  logic [PORTS-1:0][STREAM_INDEX_BITS-1:0]   desc_stream;
  logic [PORTS-1:0][7:0]                     desc_seq;
  logic [PORTS-1:0][31:0]                    desc_ptime;
  logic [PORTS-1:0]                          desc_tv;
  logic [PORTS-1:0][63:0]                    desc_arrival;
  logic [PORTS-1:0]                          cell_valid;
  logic [PORTS-1:0]                          cell_ready;
  logic [PORTS-1:0][CELL_BITS-1:0]           cell_data;
  logic [PORTS-1:0]                          cell_last;
  logic [PORTS-1:0][4:0]                     cell_bytes;
  logic [PORTS-1:0][1:0]                     cell_status;
  logic [PORTS-1:0][1:0]                     port_scan_out;

  // Register partition resets and time
  logic [63:0] ptp_time_ns;
  logic [27:0] ptp_time_frac;

  always_ff @(posedge core_clk) begin
    port_rst_n <= {PORTS{core_rst_n_sync}};
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      time_ns <= '0;
    end else begin
      time_ns <= ptp_time_ns;
    end
  end

  // Partitions and ingresses
  logic [PORTS-1:0]                  alloc_request;
  logic [PORTS-1:0]                  alloc_grant;
  logic [PAGE_BITS-1:0]              alloc_page;
  logic                              pool_empty;
  logic [PORTS-1:0]                  return_valid;
  logic [PORTS-1:0][PAGE_BITS-1:0]   return_page;
  logic [PORTS-1:0]                  link_valid;
  logic [PORTS-1:0][PAGE_BITS-1:0]   link_from;
  logic [PORTS-1:0][PAGE_BITS-1:0]   link_to;
  logic [PORTS-1:0]                  link_ack;
  logic [PORTS-1:0]                  req_valid;
  logic [PORTS-1:0][1:0]             req_bank;
  logic [PORTS-1:0][7:0]             req_row;
  logic [PORTS-1:0][CELL_BITS-1:0]   req_data;
  logic [PORTS-1:0]                  req_pop;
  logic [PORTS-1:0]                  msg_valid;
  logic [PORTS-1:0]                  msg_good;
  logic [PORTS-1:0][STREAM_BITS-1:0] msg_stream;
  logic [PORTS-1:0][7:0]             msg_seq;
  logic [PORTS-1:0][PAGE_BITS-1:0]   msg_page;
  logic [PORTS-1:0][2:0]             msg_pages;
  logic [PORTS-1:0][11:0]            msg_length;
  logic [PORTS-1:0]                  msg_tv;
  logic [PORTS-1:0]                  msg_ack;
  logic [PORTS-1:0]                  ev_pool_drop;

  cfe_port u_port0 (
    .rx_clk      (rx_clk0),
    .rx_rst_n    (rx_rst_n0),
    .rx_data     (rx_data0),
    .rx_ctrl     (rx_ctrl0),
    .core_clk    (core_clk),
    .core_rst_n  (port_rst_n[0]),
    .time_ns     (time_ns),
    .cfg_req     (cfg_req[0]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack[0]),
    .cfg_rdata   (cfg_rdata[0]),
    .desc_valid  (desc_valid[0]),
    .desc_stream (desc_stream[0]),
    .desc_seq    (desc_seq[0]),
    .desc_ptime  (desc_ptime[0]),
    .desc_tv     (desc_tv[0]),
    .desc_arrival(desc_arrival[0]),
    .cell_valid  (cell_valid[0]),
    .cell_ready  (cell_ready[0]),
    .cell_data   (cell_data[0]),
    .cell_last   (cell_last[0]),
    .cell_bytes  (cell_bytes[0]),
    .cell_status (cell_status[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[1:0]),
    .scan_out    (port_scan_out[0])
  );

  cfe_port u_port1 (
    .rx_clk      (rx_clk1),
    .rx_rst_n    (rx_rst_n1),
    .rx_data     (rx_data1),
    .rx_ctrl     (rx_ctrl1),
    .core_clk    (core_clk),
    .core_rst_n  (port_rst_n[1]),
    .time_ns     (time_ns),
    .cfg_req     (cfg_req[1]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack[1]),
    .cfg_rdata   (cfg_rdata[1]),
    .desc_valid  (desc_valid[1]),
    .desc_stream (desc_stream[1]),
    .desc_seq    (desc_seq[1]),
    .desc_ptime  (desc_ptime[1]),
    .desc_tv     (desc_tv[1]),
    .desc_arrival(desc_arrival[1]),
    .cell_valid  (cell_valid[1]),
    .cell_ready  (cell_ready[1]),
    .cell_data   (cell_data[1]),
    .cell_last   (cell_last[1]),
    .cell_bytes  (cell_bytes[1]),
    .cell_status (cell_status[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[3:2]),
    .scan_out    (port_scan_out[1])
  );

  cfe_port u_port2 (
    .rx_clk      (rx_clk2),
    .rx_rst_n    (rx_rst_n2),
    .rx_data     (rx_data2),
    .rx_ctrl     (rx_ctrl2),
    .core_clk    (core_clk),
    .core_rst_n  (port_rst_n[2]),
    .time_ns     (time_ns),
    .cfg_req     (cfg_req[2]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack[2]),
    .cfg_rdata   (cfg_rdata[2]),
    .desc_valid  (desc_valid[2]),
    .desc_stream (desc_stream[2]),
    .desc_seq    (desc_seq[2]),
    .desc_ptime  (desc_ptime[2]),
    .desc_tv     (desc_tv[2]),
    .desc_arrival(desc_arrival[2]),
    .cell_valid  (cell_valid[2]),
    .cell_ready  (cell_ready[2]),
    .cell_data   (cell_data[2]),
    .cell_last   (cell_last[2]),
    .cell_bytes  (cell_bytes[2]),
    .cell_status (cell_status[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[5:4]),
    .scan_out    (port_scan_out[2])
  );

  cfe_port u_port3 (
    .rx_clk      (rx_clk3),
    .rx_rst_n    (rx_rst_n3),
    .rx_data     (rx_data3),
    .rx_ctrl     (rx_ctrl3),
    .core_clk    (core_clk),
    .core_rst_n  (port_rst_n[3]),
    .time_ns     (time_ns),
    .cfg_req     (cfg_req[3]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack[3]),
    .cfg_rdata   (cfg_rdata[3]),
    .desc_valid  (desc_valid[3]),
    .desc_stream (desc_stream[3]),
    .desc_seq    (desc_seq[3]),
    .desc_ptime  (desc_ptime[3]),
    .desc_tv     (desc_tv[3]),
    .desc_arrival(desc_arrival[3]),
    .cell_valid  (cell_valid[3]),
    .cell_ready  (cell_ready[3]),
    .cell_data   (cell_data[3]),
    .cell_last   (cell_last[3]),
    .cell_bytes  (cell_bytes[3]),
    .cell_status (cell_status[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[7:6]),
    .scan_out    (port_scan_out[3])
  );

  cfe_ingress #(
    .PORT(0)
  ) u_ingress0 (
    .clk          (core_clk),
    .rst_n        (core_rst_n_sync),
    .test_enable  (scan_en),
    .desc_valid   (desc_valid[0]),
    .desc_stream  (desc_stream[0]),
    .desc_seq     (desc_seq[0]),
    .desc_ptime   (desc_ptime[0]),
    .desc_tv      (desc_tv[0]),
    .desc_arrival (desc_arrival[0]),
    .cell_valid   (cell_valid[0]),
    .cell_ready   (cell_ready[0]),
    .cell_data    (cell_data[0]),
    .cell_last    (cell_last[0]),
    .cell_bytes   (cell_bytes[0]),
    .cell_status  (cell_status[0]),
    .alloc_request(alloc_request[0]),
    .alloc_grant  (alloc_grant[0]),
    .alloc_page   (alloc_page),
    .pool_empty   (pool_empty),
    .return_valid (return_valid[0]),
    .return_page  (return_page[0]),
    .link_valid   (link_valid[0]),
    .link_from    (link_from[0]),
    .link_to      (link_to[0]),
    .link_ack     (link_ack[0]),
    .req_valid    (req_valid[0]),
    .req_bank     (req_bank[0]),
    .req_row      (req_row[0]),
    .req_data     (req_data[0]),
    .req_pop      (req_pop[0]),
    .msg_valid    (msg_valid[0]),
    .msg_good     (msg_good[0]),
    .msg_stream   (msg_stream[0]),
    .msg_seq      (msg_seq[0]),
    .msg_page     (msg_page[0]),
    .msg_pages    (msg_pages[0]),
    .msg_length   (msg_length[0]),
    .msg_tv       (msg_tv[0]),
    .msg_ack      (msg_ack[0]),
    .ev_pool_drop (ev_pool_drop[0])
  );

  cfe_ingress #(
    .PORT(1)
  ) u_ingress1 (
    .clk          (core_clk),
    .rst_n        (core_rst_n_sync),
    .test_enable  (scan_en),
    .desc_valid   (desc_valid[1]),
    .desc_stream  (desc_stream[1]),
    .desc_seq     (desc_seq[1]),
    .desc_ptime   (desc_ptime[1]),
    .desc_tv      (desc_tv[1]),
    .desc_arrival (desc_arrival[1]),
    .cell_valid   (cell_valid[1]),
    .cell_ready   (cell_ready[1]),
    .cell_data    (cell_data[1]),
    .cell_last    (cell_last[1]),
    .cell_bytes   (cell_bytes[1]),
    .cell_status  (cell_status[1]),
    .alloc_request(alloc_request[1]),
    .alloc_grant  (alloc_grant[1]),
    .alloc_page   (alloc_page),
    .pool_empty   (pool_empty),
    .return_valid (return_valid[1]),
    .return_page  (return_page[1]),
    .link_valid   (link_valid[1]),
    .link_from    (link_from[1]),
    .link_to      (link_to[1]),
    .link_ack     (link_ack[1]),
    .req_valid    (req_valid[1]),
    .req_bank     (req_bank[1]),
    .req_row      (req_row[1]),
    .req_data     (req_data[1]),
    .req_pop      (req_pop[1]),
    .msg_valid    (msg_valid[1]),
    .msg_good     (msg_good[1]),
    .msg_stream   (msg_stream[1]),
    .msg_seq      (msg_seq[1]),
    .msg_page     (msg_page[1]),
    .msg_pages    (msg_pages[1]),
    .msg_length   (msg_length[1]),
    .msg_tv       (msg_tv[1]),
    .msg_ack      (msg_ack[1]),
    .ev_pool_drop (ev_pool_drop[1])
  );

  cfe_ingress #(
    .PORT(2)
  ) u_ingress2 (
    .clk          (core_clk),
    .rst_n        (core_rst_n_sync),
    .test_enable  (scan_en),
    .desc_valid   (desc_valid[2]),
    .desc_stream  (desc_stream[2]),
    .desc_seq     (desc_seq[2]),
    .desc_ptime   (desc_ptime[2]),
    .desc_tv      (desc_tv[2]),
    .desc_arrival (desc_arrival[2]),
    .cell_valid   (cell_valid[2]),
    .cell_ready   (cell_ready[2]),
    .cell_data    (cell_data[2]),
    .cell_last    (cell_last[2]),
    .cell_bytes   (cell_bytes[2]),
    .cell_status  (cell_status[2]),
    .alloc_request(alloc_request[2]),
    .alloc_grant  (alloc_grant[2]),
    .alloc_page   (alloc_page),
    .pool_empty   (pool_empty),
    .return_valid (return_valid[2]),
    .return_page  (return_page[2]),
    .link_valid   (link_valid[2]),
    .link_from    (link_from[2]),
    .link_to      (link_to[2]),
    .link_ack     (link_ack[2]),
    .req_valid    (req_valid[2]),
    .req_bank     (req_bank[2]),
    .req_row      (req_row[2]),
    .req_data     (req_data[2]),
    .req_pop      (req_pop[2]),
    .msg_valid    (msg_valid[2]),
    .msg_good     (msg_good[2]),
    .msg_stream   (msg_stream[2]),
    .msg_seq      (msg_seq[2]),
    .msg_page     (msg_page[2]),
    .msg_pages    (msg_pages[2]),
    .msg_length   (msg_length[2]),
    .msg_tv       (msg_tv[2]),
    .msg_ack      (msg_ack[2]),
    .ev_pool_drop (ev_pool_drop[2])
  );

  cfe_ingress #(
    .PORT(3)
  ) u_ingress3 (
    .clk          (core_clk),
    .rst_n        (core_rst_n_sync),
    .test_enable  (scan_en),
    .desc_valid   (desc_valid[3]),
    .desc_stream  (desc_stream[3]),
    .desc_seq     (desc_seq[3]),
    .desc_ptime   (desc_ptime[3]),
    .desc_tv      (desc_tv[3]),
    .desc_arrival (desc_arrival[3]),
    .cell_valid   (cell_valid[3]),
    .cell_ready   (cell_ready[3]),
    .cell_data    (cell_data[3]),
    .cell_last    (cell_last[3]),
    .cell_bytes   (cell_bytes[3]),
    .cell_status  (cell_status[3]),
    .alloc_request(alloc_request[3]),
    .alloc_grant  (alloc_grant[3]),
    .alloc_page   (alloc_page),
    .pool_empty   (pool_empty),
    .return_valid (return_valid[3]),
    .return_page  (return_page[3]),
    .link_valid   (link_valid[3]),
    .link_from    (link_from[3]),
    .link_to      (link_to[3]),
    .link_ack     (link_ack[3]),
    .req_valid    (req_valid[3]),
    .req_bank     (req_bank[3]),
    .req_row      (req_row[3]),
    .req_data     (req_data[3]),
    .req_pop      (req_pop[3]),
    .msg_valid    (msg_valid[3]),
    .msg_good     (msg_good[3]),
    .msg_stream   (msg_stream[3]),
    .msg_seq      (msg_seq[3]),
    .msg_page     (msg_page[3]),
    .msg_pages    (msg_pages[3]),
    .msg_length   (msg_length[3]),
    .msg_tv       (msg_tv[3]),
    .msg_ack      (msg_ack[3]),
    .ev_pool_drop (ev_pool_drop[3])
  );

  // Crossbar and pool
  logic [BANKS-1:0]                 wr_valid;
  logic [BANKS-1:0][7:0]            wr_row;
  logic [BANKS-1:0][CELL_BITS-1:0]  wr_data;
  logic                             rd_valid;
  logic [1:0]                       rd_bank;
  logic [7:0]                       rd_row;
  logic                             rd_data_valid;
  logic [CELL_BITS-1:0]             rd_data;
  logic [PAGE_BITS-1:0]             merge_page;
  logic [PAGE_BITS-1:0]             merge_next_page;
  logic                             merge_free_valid;
  logic [PAGE_BITS-1:0]             merge_free_page;
  logic                             free_valid;
  logic [PAGE_BITS-1:0]             free_page;
  logic [2:0]                       free_count;
  logic [2:0]                       free_space;

  cfe_xbar u_xbar (
    .clk      (core_clk),
    .rst_n    (core_rst_n_sync),
    .req_valid(req_valid),
    .req_bank (req_bank),
    .req_row  (req_row),
    .req_data (req_data),
    .req_pop  (req_pop),
    .rd_valid (rd_valid),
    .rd_bank  (rd_bank),
    .wr_valid (wr_valid),
    .wr_row   (wr_row),
    .wr_data  (wr_data)
  );

  cfe_pool u_pool (
    .clk             (core_clk),
    .rst_n           (core_rst_n_sync),
    .test_enable     (scan_en),
    .alloc_request   (alloc_request),
    .alloc_grant     (alloc_grant),
    .alloc_page      (alloc_page),
    .pool_empty      (pool_empty),
    .return_valid    (return_valid),
    .return_page     (return_page),
    .link_valid      (link_valid),
    .link_from       (link_from),
    .link_to         (link_to),
    .link_ack        (link_ack),
    .wr_valid        (wr_valid),
    .wr_row          (wr_row),
    .wr_data         (wr_data),
    .rd_valid        (rd_valid),
    .rd_bank         (rd_bank),
    .rd_row          (rd_row),
    .rd_data_valid   (rd_data_valid),
    .rd_data         (rd_data),
    .merge_page      (merge_page),
    .merge_next_page (merge_next_page),
    .merge_free_valid(merge_free_valid),
    .merge_free_page (merge_free_page),
    .free_valid      (free_valid),
    .free_page       (free_page),
    .free_count      (free_count),
    .free_space      (free_space)
  );

  // Reorder and release
  logic [7:0]             reorder_timeout;
  logic [31:0]            max_transit;
  logic                   rel_valid;
  logic [1:0]             rel_port;
  logic [PAGE_BITS-1:0]   rel_page;
  logic [11:0]            rel_length;
  logic                   rel_tv;
  logic [2:0]             rel_lost;
  logic                   rel_taken;
  logic [PORTS-1:0]       ev_duplicate;
  logic [PORTS-1:0]       ev_timeout;
  logic [PORTS-1:0][7:0]  lost_add;

  cfe_reorder u_reorder (
    .clk            (core_clk),
    .rst_n          (core_rst_n_sync),
    .test_enable    (scan_en),
    .msg_valid      (msg_valid),
    .msg_good       (msg_good),
    .msg_stream     (msg_stream),
    .msg_seq        (msg_seq),
    .msg_page       (msg_page),
    .msg_pages      (msg_pages),
    .msg_length     (msg_length),
    .msg_tv         (msg_tv),
    .msg_ack        (msg_ack),
    .reorder_timeout(reorder_timeout),
    .free_valid     (free_valid),
    .free_page      (free_page),
    .free_count     (free_count),
    .free_space     (free_space),
    .rel_valid      (rel_valid),
    .rel_port       (rel_port),
    .rel_page       (rel_page),
    .rel_length     (rel_length),
    .rel_tv         (rel_tv),
    .rel_lost       (rel_lost),
    .rel_taken      (rel_taken),
    .ev_duplicate   (ev_duplicate),
    .ev_timeout     (ev_timeout),
    .lost_add       (lost_add)
  );

  logic                   check_valid;
  logic [1:0]             check_port;
  logic                   check_tv;
  logic [31:0]            check_ptime;
  logic                   key_valid;
  logic [31:0]            key;
  logic                   key_late;
  logic                   key_early;
  logic [PORTS-1:0]       ev_late;
  logic [PORTS-1:0]       ev_early;

  cfe_ptime_check u_ptime_check (
    .clk        (core_clk),
    .rst_n      (core_rst_n_sync),
    .test_enable(scan_en),
    .now        (ptp_time_ns[31:0]),
    .max_transit(max_transit),
    .in_valid   (check_valid),
    .in_port    (check_port),
    .in_tv      (check_tv),
    .in_ptime   (check_ptime),
    .out_valid  (key_valid),
    .out_key    (key),
    .out_late   (key_late),
    .out_early  (key_early),
    .ev_late    (ev_late),
    .ev_early   (ev_early)
  );

  // Merge onto the output
  logic [PORTS-1:0] ev_record;

  cfe_merge u_merge (
    .clk          (core_clk),
    .rst_n        (core_rst_n_sync),
    .test_enable  (scan_en),
    .rel_valid    (rel_valid),
    .rel_port     (rel_port),
    .rel_page     (rel_page),
    .rel_length   (rel_length),
    .rel_tv       (rel_tv),
    .rel_lost     (rel_lost),
    .rel_taken    (rel_taken),
    .check_valid  (check_valid),
    .check_port   (check_port),
    .check_tv     (check_tv),
    .check_ptime  (check_ptime),
    .in_valid     (key_valid),
    .in_key       (key),
    .in_late      (key_late),
    .in_early     (key_early),
    .rd_valid     (rd_valid),
    .rd_bank      (rd_bank),
    .rd_row       (rd_row),
    .rd_data_valid(rd_data_valid),
    .rd_data      (rd_data),
    .page         (merge_page),
    .next_page    (merge_next_page),
    .free_valid   (merge_free_valid),
    .free_page    (merge_free_page),
    .out_ready    (out_ready),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .out_last     (out_last),
    .ev_record    (ev_record)
  );

  // Time and registers
  logic        time_load;
  logic        time_step;
  logic [63:0] load_ns;
  logic [27:0] load_frac;
  logic [63:0] step_ns;
  logic [27:0] step_frac;
  logic [31:0] rate;

  cfe_ptp_time u_ptp_time (
    .core_clk (core_clk),
    .rst_n    (core_rst_n_sync),
    .rate     (rate),
    .load     (time_load),
    .load_ns  (load_ns),
    .load_frac(load_frac),
    .step     (time_step),
    .step_ns  (step_ns),
    .step_frac(step_frac),
    .time_ns  (ptp_time_ns),
    .time_frac(ptp_time_frac)
  );

  cfe_regs u_regs (
    .hclk           (hclk),
    .hresetn_sync   (hresetn_sync),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .hrdata         (hrdata),
    .irq            (irq),
    .core_clk       (core_clk),
    .core_rst_n_sync(core_rst_n_sync),
    .test_enable    (scan_en),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .time_load      (time_load),
    .time_step      (time_step),
    .load_ns        (load_ns),
    .load_frac      (load_frac),
    .step_ns        (step_ns),
    .step_frac      (step_frac),
    .rate           (rate),
    .time_ns        (ptp_time_ns),
    .time_frac      (ptp_time_frac),
    .max_transit    (max_transit),
    .reorder_timeout(reorder_timeout),
    .ev_pool_drop   (ev_pool_drop),
    .ev_duplicate   (ev_duplicate),
    .ev_timeout     (ev_timeout),
    .ev_late        (ev_late),
    .ev_early       (ev_early),
    .ev_record      (ev_record),
    .lost_add       (lost_add)
  );

endmodule
