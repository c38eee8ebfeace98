// Pool bank
module cfe_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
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
  logic         wdata_clk;
  logic         rdata_clk;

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
    addr_q <= rd_valid ? rd_row : wr_row;
  end

  // Load the write data only for a write
  // The SRAM takes wdata_q only with we_q, which follows wr_valid, so the register holds between writes.
  cfe_clock_gate u_wdata_gate (
    .clk        (clk),
    .enable     (wr_valid || !rst_n),
    .test_enable(test_enable),
    .gated_clk  (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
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

  // Capture the SRAM output in the one cycle that it is valid
  // The data register loads only with read_pending and has no reset, so rdata_valid marks the cycle to use.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      rdata_valid  <= 1'b0;
    end else begin
      read_pending <= ce_q && !we_q;
      rdata_valid  <= read_pending;
    end
  end

  cfe_clock_gate u_rdata_gate (
    .clk        (clk),
    .enable     (read_pending || !rst_n),
    .test_enable(test_enable),
    .gated_clk  (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata <= {sram_hi, sram_lo};
  end

endmodule
