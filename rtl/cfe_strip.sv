// Header strip and cell packing
module cfe_strip
  import cfe_pkg::STATUS_GOOD, cfe_pkg::STATUS_FRAME_ERROR, cfe_pkg::STATUS_LENGTH_ERROR, cfe_pkg::STATUS_OVERFLOW;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         descriptor_issue,
  output logic         open_ready,
  input  logic         payload_valid,
  input  logic [31:0]  payload_data,
  input  logic         length_valid,
  input  logic [15:0]  payload_length,

  input  logic         end_valid,
  input  logic         end_error,
  input  logic         end_abort,
  input  logic         end_long,
  input  logic         end_short,
  input  logic         end_check,
  input  logic         end_incomplete,
  input  logic         crc_good,

  input  logic         space_for_cell,
  input  logic         space_for_close,
  output logic         cell_write,
  output logic [127:0] cell_write_data,
  output logic [4:0]   cell_write_bytes,
  output logic         cell_write_last,
  output logic [1:0]   cell_write_status,

  output logic         count_good,
  output logic         count_crc_error,
  output logic         count_length_error,
  output logic         count_overflow,
  output logic         count_aborted
);

  logic         fragment_open;
  logic         overflowed;
  logic         close_pending;
  logic [1:0]   pending_status;
  logic [15:0]  remaining;
  logic [127:0] cell_contents;
  logic [4:0]   cell_bytes;
  logic         cell_full;

  logic         closed_valid;
  logic         closed_error;
  logic         closed_abort;
  logic         closed_long;
  logic         closed_short;
  logic         closed_check;
  logic         closed_incomplete;

  logic [2:0]   keep_bytes;
  logic [31:0]  kept_data;
  logic         pack;
  logic [4:0]   base_bytes;
  logic [4:0]   packed_bytes;
  logic         closing;
  logic         frame_bad;
  logic [1:0]   close_status;
  logic         write_close;
  logic         write_pending;
  logic         flush_cell;
  logic         drop_cell;

  // Delay the end by one cycle to meet the CRC result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closed_valid <= 1'b0;
    end else begin
      closed_valid <= end_valid;
    end
  end

  always_ff @(posedge clk) begin
    closed_error <= end_error;
    closed_abort <= end_abort;
    closed_long <= end_long;
    closed_short <= end_short;
    closed_check <= end_check;
    closed_incomplete <= end_incomplete;
  end

  // Keep only the stated payload length
  assign keep_bytes = remaining > 16'd3 ? 3'd4 : remaining[2:0];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      kept_data[8*i +: 8] = i < keep_bytes ? payload_data[8*i +: 8] : 8'd0;
    end
  end

  assign pack = payload_valid && fragment_open && !overflowed && !drop_cell && remaining != 16'd0;

  // Close the fragment
  assign closing = closed_valid && fragment_open;
  assign frame_bad = closed_error || closed_abort || (closed_check && !crc_good);

  always_comb begin
    if (frame_bad) begin
      close_status = STATUS_FRAME_ERROR;
    end else if (overflowed) begin
      close_status = STATUS_OVERFLOW;
    end else if (closed_long || closed_short) begin
      close_status = STATUS_LENGTH_ERROR;
    end else begin
      close_status = STATUS_GOOD;
    end
  end

  // Choose the cell to write
  // A full cell that meets the close goes out as the closing cell, so the close never waits behind it.
  assign write_close = closing && space_for_close;
  assign write_pending = close_pending && space_for_close;
  assign drop_cell = cell_full && !closing && !space_for_cell;
  assign flush_cell = write_close || write_pending || (cell_full && !closing);
  assign base_bytes = flush_cell ? 5'd0 : cell_bytes;
  assign packed_bytes = base_bytes + {2'd0, keep_bytes};

  assign cell_write = write_close || write_pending || (cell_full && !closing && space_for_cell);
  assign cell_write_data = cell_contents;
  assign cell_write_last = write_close || write_pending;
  assign cell_write_bytes = cell_write_last ? cell_bytes : 5'd16;
  assign cell_write_status = close_pending ? pending_status : close_status;

  // Refuse a new fragment while a close waits for space
  assign open_ready = !close_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fragment_open <= 1'b0;
      overflowed <= 1'b0;
      close_pending <= 1'b0;
      pending_status <= STATUS_GOOD;
      remaining <= '0;
      cell_contents <= '0;
      cell_bytes <= '0;
      cell_full <= 1'b0;
    end else begin
      // Open on a descriptor
      if (descriptor_issue) begin
        fragment_open <= 1'b1;
        overflowed <= 1'b0;
      end

      if (length_valid) begin
        remaining <= payload_length;
      end

      // Empty the cell once written or dropped
      if (flush_cell) begin
        cell_contents <= '0;
        cell_bytes <= '0;
        cell_full <= 1'b0;
      end

      // Pack four bytes at their place in the cell
      // Write each word slot with a constant select, because Yosys reads a variable select target
      // as a shift by a negative amount, which Verilator gets wrong in the Verilog that Yosys writes.
      if (pack) begin
        for (int word = 0; word < 4; word++) begin
          if (base_bytes[3:2] == 2'(word)) begin
            cell_contents[32*word +: 32] <= kept_data;
          end
        end
        cell_bytes <= packed_bytes;
        remaining <= remaining - {13'd0, keep_bytes};
        cell_full <= packed_bytes == 5'd16 && remaining != {13'd0, keep_bytes};
      end

      if (drop_cell) begin
        overflowed <= 1'b1;
      end

      // Hold the close until the buffer has room
      if (closing) begin
        fragment_open <= 1'b0;
        cell_full <= 1'b0;
        if (!space_for_close) begin
          close_pending <= 1'b1;
          pending_status <= close_status;
        end
      end

      if (write_pending) begin
        close_pending <= 1'b0;
      end
    end
  end

  // Count every closed frame once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_good <= 1'b0;
      count_crc_error <= 1'b0;
      count_length_error <= 1'b0;
      count_overflow <= 1'b0;
      count_aborted <= 1'b0;
    end else begin
      count_good <= closing && close_status == STATUS_GOOD;
      count_crc_error <= closed_valid && !closed_abort && frame_bad && (fragment_open || !closed_long);
      count_length_error <= closed_valid && !frame_bad
                            && (fragment_open ? close_status == STATUS_LENGTH_ERROR : closed_incomplete);
      count_overflow <= closing && close_status == STATUS_OVERFLOW;
      count_aborted <= closing && closed_abort;
    end
  end

endmodule
