// Receive capture
module cfe_rx_capture (
  input  logic        rx_clk,
  input  logic [15:0] rx_data,
  input  logic [1:0]  rx_ctrl,
  output logic [31:0] word_data,
  output logic [3:0]  word_control
);

  logic [15:0] rise_data;
  logic [1:0]  rise_control;
  logic [15:0] fall_data;
  logic [1:0]  fall_control;

  // Capture lanes 0 and 1 on the rising edge
  always_ff @(posedge rx_clk) begin
    rise_data <= rx_data;
    rise_control <= rx_ctrl;
  end

  // Capture lanes 2 and 3 on the falling edge
  always_ff @(negedge rx_clk) begin
    fall_data <= rx_data;
    fall_control <= rx_ctrl;
  end

  // Assemble the word
  always_ff @(posedge rx_clk) begin
    word_data <= {fall_data, rise_data};
    word_control <= {fall_control, rise_control};
  end

endmodule
