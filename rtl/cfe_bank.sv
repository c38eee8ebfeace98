// Pool bank
module cfe_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rd_valid,
  input  logic [7:0]   rd_row,
  input  logic         wr_valid,
  input  logic [7:0]   wr_row,
  input  logic [127:0] wr_data,
  output logic         rdata_valid,
  output logic [127:0] rdata
);

  logic         ce_q;
  logic         we_q;
  logic [7:0]   addr_q;
  logic [127:0] wdata_q;
  logic         read_pending;
  logic [63:0]  sram_lo;
  logic [63:0]  sram_hi;

  // Register the command, reads first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
    end else begin
      ce_q <= rd_valid | wr_valid;
      we_q <= !rd_valid && wr_valid;
    end
  end

  // The SRAM reads address and data only with ce_q, so they have no reset.
  always_ff @(posedge clk) begin
    addr_q  <= rd_valid ? rd_row : wr_row;
    wdata_q <= wr_data;
  end

  // Cell halves
  cfe_sram_256x64 u_sram_lo (
    .clk  (clk),
    .ce   (ce_q),
    .we   (we_q),
    .addr (addr_q),
    .wdata(wdata_q[63:0]),
    .rdata(sram_lo)
  );

  cfe_sram_256x64 u_sram_hi (
    .clk  (clk),
    .ce   (ce_q),
    .we   (we_q),
    .addr (addr_q),
    .wdata(wdata_q[127:64]),
    .rdata(sram_hi)
  );

  // Capture the SRAM output in the one cycle that it is valid.
  // The data register loads every cycle and has no reset, so it holds no
  // data between reads and only rdata_valid marks the cycle to use.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      rdata_valid  <= 1'b0;
    end else begin
      read_pending <= ce_q && !we_q;
      rdata_valid  <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    rdata <= {sram_hi, sram_lo};
  end

endmodule
