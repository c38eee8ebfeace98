// XGMII word decode
module cfe_xgmii_decode (
  input  logic        rx_clk,
  input  logic        hold,
  input  logic [31:0] word_data,
  input  logic [3:0]  word_control,
  output logic        write_valid,
  output logic        write_start,
  output logic        write_last,
  output logic        write_error,
  output logic [1:0]  write_count,
  output logic [31:0] write_data
);

  localparam logic [7:0] CODE_START = 8'hFB;
  localparam logic [7:0] CODE_TERMINATE = 8'hFD;

  logic       in_frame;
  logic [3:0] lane_terminate;
  logic [1:0] control_lane;
  logic       has_control;
  logic       start_word;

  // Classify lanes
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_terminate[lane] = word_control[lane] && word_data[8*lane +: 8] == CODE_TERMINATE;
    end
  end

  assign start_word = word_control[0] && word_data[7:0] == CODE_START;
  assign has_control = |word_control;

  // Find the first control lane
  always_comb begin
    casez (word_control)
      4'b???1: control_lane = 2'd0;
      4'b??10: control_lane = 2'd1;
      4'b?100: control_lane = 2'd2;
      default: control_lane = 2'd3;
    endcase
  end

  // Mark the word for the FIFO
  assign write_valid = !hold && (start_word || in_frame);
  assign write_start = start_word;
  assign write_last = !start_word && has_control;
  assign write_error = !start_word && has_control && !lane_terminate[control_lane];
  assign write_count = control_lane;
  assign write_data = word_data;

  // Track the frame
  always_ff @(posedge rx_clk) begin
    if (hold) begin
      in_frame <= 1'b0;
    end else if (start_word) begin
      in_frame <= 1'b1;
    end else if (has_control) begin
      in_frame <= 1'b0;
    end
  end

endmodule
