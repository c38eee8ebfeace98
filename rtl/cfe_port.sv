// Port partition
module cfe_port
  import cfe_pkg::STREAM_ENTRIES, cfe_pkg::STREAM_INDEX_BITS;
(
  input  logic                         rx_clk,
  input  logic                         rx_rst_n,
  input  logic [15:0]                  rx_data,
  input  logic [1:0]                   rx_ctrl,

  input  logic                         core_clk,
  input  logic                         core_rst_n,
  input  logic [63:0]                  time_ns,

  input  logic                         cfg_req,
  input  logic                         cfg_write,
  input  logic [7:0]                   cfg_addr,
  input  logic [31:0]                  cfg_wdata,
  output logic                         cfg_ack,
  output logic [31:0]                  cfg_rdata,

  output logic                         desc_valid,
  output logic [STREAM_INDEX_BITS-1:0] desc_stream,
  output logic [7:0]                   desc_seq,
  output logic [31:0]                  desc_ptime,
  output logic                         desc_tv,
  output logic [63:0]                  desc_arrival,

  output logic                         cell_valid,
  input  logic                         cell_ready,
  output logic [127:0]                 cell_data,
  output logic                         cell_last,
  output logic [4:0]                   cell_bytes,
  output logic [1:0]                   cell_status,

  input  logic                         scan_en,
  input  logic                         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]                   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]                   scan_out
);

  // Reset lengths
  // rx_rst_n and core_rst_n must each stay low for at least 32 ns. The write pointer clears only after
  // the hold has gone to the core side and back: about 5 rx_clk plus 4 core_clk cycles (19.8 ns) for an
  // rx reset, and 2 core_clk plus 5 rx_clk cycles (17.9 ns) for a core reset. 32 ns is 10 rx_clk cycles.

  logic        core_reset_n;
  logic        rx_reset_n;

  logic [31:0] rx_word;
  logic [3:0]  rx_word_control;
  logic        write_hold;
  logic        write_valid;
  logic        write_start;
  logic        write_last;
  logic        write_error;
  logic [1:0]  write_count;
  logic [31:0] write_data;

  logic        word_valid;
  logic        word_start;
  logic        word_last;
  logic        word_error;
  logic [1:0]  word_count;
  logic [31:0] word_data;
  logic        source_hold;

  logic        crc_start;
  logic        crc_enable;
  logic [2:0]  crc_bytes;
  logic        crc_good;

  logic [63:0]                          lookup_id;
  logic                                 match_hit;
  logic [STREAM_INDEX_BITS-1:0]         match_index;
  logic [15:0]                          match_format;
  logic [31:0]                          table_write_data;
  logic [STREAM_ENTRIES-1:0]            table_write_id_low;
  logic [STREAM_ENTRIES-1:0]            table_write_id_high;
  logic [STREAM_ENTRIES-1:0]            table_write_control;
  logic [STREAM_ENTRIES-1:0][63:0]      entry_id;
  logic [STREAM_ENTRIES-1:0]            entry_enable;
  logic [STREAM_ENTRIES-1:0][15:0]      entry_format;

  logic        open_ready;
  logic        descriptor_issue;
  logic [7:0]  descriptor_seq;
  logic [31:0] descriptor_ptime;
  logic        descriptor_tv;
  logic        payload_valid;
  logic [31:0] payload_data;
  logic        length_valid;
  logic [15:0] payload_length;
  logic        end_valid;
  logic        end_error;
  logic        end_abort;
  logic        end_long;
  logic        end_short;
  logic        end_check;
  logic        end_incomplete;
  logic        frame_tagged;

  logic         space_for_cell;
  logic         space_for_close;
  logic         cell_write;
  logic [127:0] cell_write_data;
  logic [4:0]   cell_write_bytes;
  logic         cell_write_last;
  logic [1:0]   cell_write_status;

  logic        count_good;
  logic        count_crc_error;
  logic        count_unknown_stream;
  logic        count_bad_format;
  logic        count_dropped;
  logic        count_truncated;
  logic        count_length_error;
  logic        count_aborted;

  // Leave the scan chains to the flow
  assign scan_out = 2'b00;

  // Register the core reset beside its pin
  always_ff @(posedge core_clk) begin
    core_reset_n <= core_rst_n;
  end

  // Synchronize the rx reset
  cfe_reset_sync u_rx_reset_sync (
    .clk(rx_clk),
    .rst_n_in(rx_rst_n),
    .test_mode(test_mode),
    .rst_n_out(rx_reset_n)
  );

  // Capture and decode the link
  cfe_rx_capture u_capture (
    .rx_clk(rx_clk),
    .rx_data(rx_data),
    .rx_ctrl(rx_ctrl),
    .word_data(rx_word),
    .word_control(rx_word_control)
  );

  cfe_xgmii_decode u_decode (
    .rx_clk(rx_clk),
    .hold(write_hold),
    .word_data(rx_word),
    .word_control(rx_word_control),
    .write_valid(write_valid),
    .write_start(write_start),
    .write_last(write_last),
    .write_error(write_error),
    .write_count(write_count),
    .write_data(write_data)
  );

  // Cross into core_clk
  cfe_async_fifo #(.WIDTH(37)) u_fifo (
    .test_enable(scan_en),
    .write_clk(rx_clk),
    .write_rst_n(rx_reset_n),
    .write_valid(write_valid),
    .write_data({write_start, write_last, write_error, write_count, write_data}),
    .write_hold(write_hold),
    .read_clk(core_clk),
    .read_rst_n(core_reset_n),
    .read_valid(word_valid),
    .read_data({word_start, word_last, word_error, word_count, word_data}),
    .write_hold_seen(source_hold)
  );

  // Parse the frame
  cfe_parser u_parser (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .word_valid(word_valid),
    .word_start(word_start),
    .word_last(word_last),
    .word_error(word_error),
    .word_count(word_count),
    .word_data(word_data),
    .source_hold(source_hold),
    .crc_start(crc_start),
    .crc_enable(crc_enable),
    .crc_bytes(crc_bytes),
    .lookup_id(lookup_id),
    .match_hit(match_hit),
    .match_format(match_format),
    .open_ready(open_ready),
    .descriptor_issue(descriptor_issue),
    .descriptor_seq(descriptor_seq),
    .descriptor_ptime(descriptor_ptime),
    .descriptor_tv(descriptor_tv),
    .payload_valid(payload_valid),
    .payload_data(payload_data),
    .length_valid(length_valid),
    .payload_length(payload_length),
    .end_valid(end_valid),
    .end_error(end_error),
    .end_abort(end_abort),
    .end_long(end_long),
    .end_short(end_short),
    .end_check(end_check),
    .end_incomplete(end_incomplete),
    .count_unknown_stream(count_unknown_stream),
    .count_bad_format(count_bad_format),
    .count_dropped(count_dropped),
    .frame_tagged(frame_tagged)
  );

  cfe_crc32 u_crc (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .start(crc_start),
    .enable(crc_enable),
    .byte_count(crc_bytes),
    .data(word_data),
    .crc_good(crc_good)
  );

  // Match the stream ID
  cfe_stream_table u_table (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .test_enable(scan_en),
    .write_data(table_write_data),
    .write_id_low(table_write_id_low),
    .write_id_high(table_write_id_high),
    .write_control(table_write_control),
    .lookup_id(lookup_id),
    .match_hit(match_hit),
    .match_index(match_index),
    .match_format(match_format),
    .entry_id(entry_id),
    .entry_enable(entry_enable),
    .entry_format(entry_format)
  );

  // Stamp and send the descriptor
  cfe_stamp u_stamp (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .time_ns(time_ns),
    .issue(descriptor_issue),
    .stream(match_index),
    .seq(descriptor_seq),
    .ptime(descriptor_ptime),
    .tv(descriptor_tv),
    .desc_valid(desc_valid),
    .desc_stream(desc_stream),
    .desc_seq(desc_seq),
    .desc_ptime(desc_ptime),
    .desc_tv(desc_tv),
    .desc_arrival(desc_arrival)
  );

  // Strip headers and pack cells
  cfe_strip u_strip (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .descriptor_issue(descriptor_issue),
    .open_ready(open_ready),
    .payload_valid(payload_valid),
    .payload_data(payload_data),
    .length_valid(length_valid),
    .payload_length(payload_length),
    .end_valid(end_valid),
    .end_error(end_error),
    .end_abort(end_abort),
    .end_long(end_long),
    .end_short(end_short),
    .end_check(end_check),
    .end_incomplete(end_incomplete),
    .crc_good(crc_good),
    .space_for_cell(space_for_cell),
    .space_for_close(space_for_close),
    .cell_write(cell_write),
    .cell_write_data(cell_write_data),
    .cell_write_bytes(cell_write_bytes),
    .cell_write_last(cell_write_last),
    .cell_write_status(cell_write_status),
    .count_good(count_good),
    .count_crc_error(count_crc_error),
    .count_length_error(count_length_error),
    .count_overflow(count_truncated),
    .count_aborted(count_aborted)
  );

  cfe_cell_buffer u_cell_buffer (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .test_enable(scan_en),
    .write_valid(cell_write),
    .write_data(cell_write_data),
    .write_bytes(cell_write_bytes),
    .write_last(cell_write_last),
    .write_status(cell_write_status),
    .space_for_cell(space_for_cell),
    .space_for_close(space_for_close),
    .cell_valid(cell_valid),
    .cell_ready(cell_ready),
    .cell_data(cell_data),
    .cell_last(cell_last),
    .cell_bytes(cell_bytes),
    .cell_status(cell_status)
  );

  // Configure and count
  cfe_port_regs u_regs (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .table_write_data(table_write_data),
    .table_write_id_low(table_write_id_low),
    .table_write_id_high(table_write_id_high),
    .table_write_control(table_write_control),
    .entry_id(entry_id),
    .entry_enable(entry_enable),
    .entry_format(entry_format),
    .count_good(count_good),
    .count_crc_error(count_crc_error),
    .count_unknown_stream(count_unknown_stream),
    .count_bad_format(count_bad_format),
    .count_overflow(count_dropped || count_truncated),
    .count_length_error(count_length_error),
    .count_aborted(count_aborted)
  );

  // Timestamp latency check
  // Only the assertion reads these registers, so synthesis removes them with it. The bound of
  // 4 rx_clk plus 6 core_clk cycles (18.45 ns) holds if desc_valid rises within 19 core edges
  // (17.88 ns) of the rx edge that captured the stream ID's last byte, counted in core edges.
  logic [15:0] check_core_edges;
  logic [15:0] check_capture_edges;
  logic [15:0] check_word_edges;
  logic [3:0]  check_word_index;
  logic [15:0] check_untagged_edges;
  logic [15:0] check_tagged_edges;
  logic [15:0] check_latency;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      check_core_edges <= '0;
    end else begin
      check_core_edges <= check_core_edges + 1'b1;
    end
  end

  // Stamp each rising capture and follow its word to the FIFO
  always_ff @(posedge rx_clk) begin
    check_capture_edges <= check_core_edges;
    check_word_edges <= check_capture_edges;
  end

  // Keep the stamps of frame words 6 and 7, which end the stream ID without and with a tag
  always_ff @(posedge rx_clk) begin
    if (!rx_reset_n) begin
      check_word_index <= '0;
    end else if (write_valid) begin
      check_word_index <= write_start ? 4'd1 : (check_word_index == 4'd15 ? 4'd15 : check_word_index + 1'b1);
      if (!write_start && check_word_index == 4'd8) begin
        check_untagged_edges <= check_word_edges;
      end
      if (!write_start && check_word_index == 4'd9) begin
        check_tagged_edges <= check_word_edges;
      end
    end
  end

  assign check_latency = check_core_edges - (frame_tagged ? check_tagged_edges : check_untagged_edges);

  // The check is armed once the core reset has been seen asserted, since before it the counters and stamps hold
  // whatever the registers powered up with.
  logic check_armed = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      check_armed <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (check_armed && core_reset_n && desc_valid) begin
      assert (check_latency <= 16'd19);
    end
  end

endmodule
