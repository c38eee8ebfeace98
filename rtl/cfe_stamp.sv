// Descriptor stamp
module cfe_stamp
  import cfe_pkg::STREAM_INDEX_BITS;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [63:0]                  time_ns,

  input  logic                         issue,
  input  logic [STREAM_INDEX_BITS-1:0] stream,
  input  logic [7:0]                   seq,
  input  logic [31:0]                  ptime,
  input  logic                         tv,

  output logic                         desc_valid,
  output logic [STREAM_INDEX_BITS-1:0] desc_stream,
  output logic [7:0]                   desc_seq,
  output logic [31:0]                  desc_ptime,
  output logic                         desc_tv,
  output logic [63:0]                  desc_arrival
);

  logic [63:0] time_sample;

  // Register time at the pin
  always_ff @(posedge clk) begin
    time_sample <= time_ns;
  end

  // Launch the descriptor in the cycle after the FIFO read of the format word
  // desc_arrival is the time_ns value that the pin register sampled one edge before desc_valid rises.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
      desc_stream <= '0;
      desc_seq <= '0;
      desc_ptime <= '0;
      desc_tv <= 1'b0;
      desc_arrival <= '0;
    end else begin
      desc_valid <= issue;
      if (issue) begin
        desc_stream <= stream;
        desc_seq <= seq;
        desc_ptime <= ptime;
        desc_tv <= tv;
        desc_arrival <= time_sample;
      end
    end
  end

endmodule
