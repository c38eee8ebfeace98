// Frame parser
module cfe_parser (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        word_valid,
  input  logic        word_start,
  input  logic        word_last,
  input  logic        word_error,
  input  logic [1:0]  word_count,
  input  logic [31:0] word_data,
  input  logic        source_hold,

  output logic        crc_start,
  output logic        crc_enable,
  output logic [2:0]  crc_bytes,

  output logic [63:0] lookup_id,
  input  logic        match_hit,
  input  logic [15:0] match_format,

  input  logic        open_ready,
  output logic        descriptor_issue,
  output logic [7:0]  descriptor_seq,
  output logic [31:0] descriptor_ptime,
  output logic        descriptor_tv,

  output logic        payload_valid,
  output logic [31:0] payload_data,
  output logic        length_valid,
  output logic [15:0] payload_length,

  output logic        end_valid,
  output logic        end_error,
  output logic        end_abort,
  output logic        end_long,
  output logic        end_short,
  output logic        end_check,
  output logic        end_incomplete,

  output logic        count_unknown_stream,
  output logic        count_bad_format,
  output logic        count_dropped,
  output logic        frame_tagged
);

  localparam logic [1:0] PHASE_IDLE = 2'd0;
  localparam logic [1:0] PHASE_PREAMBLE = 2'd1;
  localparam logic [1:0] PHASE_FRAME = 2'd2;

  localparam logic [15:0] TYPE_VLAN = 16'h8100;
  localparam logic [15:0] TYPE_AVTP = 16'h22F0;
  localparam logic [7:0]  SUBTYPE_CVF = 8'h03;

  // Frame word of bytes 1,520 to 1,523, where a frame of more than 1,522 bytes shows
  localparam logic [8:0] LAST_LONG_WORD = 9'd380;

  // Header bytes ahead of the payload plus the FCS, without a tag
  localparam logic [16:0] FRAME_OVERHEAD = 17'd42;

  logic [1:0]  phase;
  logic [8:0]  frame_word;
  logic        candidate;
  logic        decided;
  logic [2:0]  avtp_word;
  logic        length_known;
  logic [16:0] frame_need;
  logic [15:0] previous_high;
  logic [15:0] id_top;
  logic [31:0] id_middle;
  logic [15:0] ptime_top;
  logic [7:0]  sequence_number;
  logic        timestamp_valid;

  logic        frame_word_valid;
  logic        preamble_word;
  logic [15:0] ether_type;
  logic        avtp_first;
  logic        avtp_header;
  logic        descriptor_word;
  logic        length_word;
  logic        payload_word;
  logic        word_end;
  logic        too_long;
  logic        start_in_frame;
  logic        abort;
  logic        format_good;
  logic [10:0] frame_bytes;

  // Name the fields of the current word
  assign frame_word_valid = word_valid && !word_start && phase == PHASE_FRAME;
  assign preamble_word = word_valid && !word_start && phase == PHASE_PREAMBLE;
  assign ether_type = {word_data[7:0], word_data[15:8]};
  assign avtp_first = frame_word_valid && !word_last
                      && ((frame_word == 9'd3 && ether_type != TYPE_VLAN) || (frame_word == 9'd4 && frame_tagged));
  assign avtp_header = frame_word_valid && candidate;
  assign descriptor_word = avtp_header && avtp_word == 3'd4 && !word_last && !word_error;
  assign length_word = avtp_header && avtp_word == 3'd5 && !word_last && !word_error;
  assign payload_word = avtp_header && avtp_word == 3'd7;
  assign frame_bytes = {frame_word, word_count};

  // Find the end of the frame
  assign word_end = (frame_word_valid || preamble_word) && (word_last || word_error);
  assign too_long = frame_word_valid && frame_word == LAST_LONG_WORD && (!word_last || word_count == 2'd3);
  assign start_in_frame = word_valid && word_start && phase != PHASE_IDLE;
  assign abort = source_hold && phase != PHASE_IDLE;

  // Drive the CRC
  assign crc_start = word_valid && word_start;
  assign crc_enable = frame_word_valid && (!word_last || word_count != 2'd0);
  assign crc_bytes = word_last ? {1'b0, word_count} : 3'd4;

  // Present the stream ID while its last word is read
  assign lookup_id = {id_top, id_middle, word_data[7:0], word_data[15:8]};

  // Decide on the descriptor
  assign format_good = {word_data[23:16], word_data[31:24]} == match_format;
  assign descriptor_issue = descriptor_word && match_hit && format_good && open_ready;
  assign descriptor_seq = sequence_number;
  assign descriptor_ptime = {ptime_top, word_data[7:0], word_data[15:8]};
  assign descriptor_tv = timestamp_valid;

  // Track the frame
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      phase <= PHASE_IDLE;
    end else if (word_valid && word_start) begin
      phase <= PHASE_PREAMBLE;
    end else if (word_end || too_long) begin
      phase <= PHASE_IDLE;
    end else if (preamble_word) begin
      phase <= PHASE_FRAME;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || (word_valid && word_start)) begin
      frame_word <= '0;
      frame_tagged <= 1'b0;
      candidate <= 1'b0;
      decided <= 1'b0;
      length_known <= 1'b0;
      avtp_word <= '0;
    end else if (frame_word_valid) begin
      if (frame_word != '1) begin
        frame_word <= frame_word + 1'b1;
      end

      // Detect one VLAN tag
      if (frame_word == 9'd3 && !word_last && ether_type == TYPE_VLAN) begin
        frame_tagged <= 1'b1;
      end

      // Check EtherType, subtype and sv
      if (avtp_first) begin
        candidate <= ether_type == TYPE_AVTP && word_data[23:16] == SUBTYPE_CVF && word_data[31];
        avtp_word <= 3'd1;
      end else if (candidate && avtp_word != 3'd7) begin
        avtp_word <= avtp_word + 1'b1;
      end

      if (descriptor_word) begin
        decided <= 1'b1;
      end

      if (length_word) begin
        length_known <= 1'b1;
      end
    end
  end

  // Hold header fields
  always_ff @(posedge clk) begin
    if (frame_word_valid) begin
      previous_high <= word_data[31:16];
      if (avtp_first) begin
        timestamp_valid <= word_data[24];
      end
      if (avtp_header && avtp_word == 3'd1) begin
        sequence_number <= word_data[7:0];
        id_top <= {word_data[23:16], word_data[31:24]};
      end
      if (avtp_header && avtp_word == 3'd2) begin
        id_middle <= {word_data[7:0], word_data[15:8], word_data[23:16], word_data[31:24]};
      end
      if (avtp_header && avtp_word == 3'd3) begin
        ptime_top <= {word_data[23:16], word_data[31:24]};
      end
      if (length_word) begin
        frame_need <= FRAME_OVERHEAD + {14'd0, frame_tagged, 2'd0} + {1'b0, word_data[23:16], word_data[31:24]};
      end
    end
  end

  // Pass payload and length to the strip
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      payload_valid <= 1'b0;
      length_valid <= 1'b0;
    end else begin
      payload_valid <= payload_word;
      length_valid <= length_word;
    end
  end

  always_ff @(posedge clk) begin
    payload_data <= {word_data[15:0], previous_high};
    payload_length <= {word_data[23:16], word_data[31:24]};
  end

  // Report the end of the frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_valid <= 1'b0;
      end_error <= 1'b0;
      end_abort <= 1'b0;
      end_long <= 1'b0;
      end_short <= 1'b0;
      end_check <= 1'b0;
      end_incomplete <= 1'b0;
    end else begin
      end_valid <= start_in_frame || word_end || too_long || abort;
      end_error <= start_in_frame || ((word_end || too_long) && word_error);
      end_abort <= abort;
      end_long <= too_long;
      end_short <= !length_known || {6'd0, frame_bytes} < frame_need;
      end_check <= word_end && !word_error && !too_long;
      end_incomplete <= candidate && !decided;
    end
  end

  // Count frames without a descriptor
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_unknown_stream <= 1'b0;
      count_bad_format <= 1'b0;
      count_dropped <= 1'b0;
    end else begin
      count_unknown_stream <= descriptor_word && !match_hit;
      count_bad_format <= descriptor_word && match_hit && !format_good;
      count_dropped <= descriptor_word && match_hit && format_good && !open_ready;
    end
  end

endmodule
