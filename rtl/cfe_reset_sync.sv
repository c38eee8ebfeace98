// Reset synchronizer
module cfe_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  (* keep *) logic stage1;
  (* keep *) logic stage2;

  // Assert asynchronously, release on the second edge
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Follow the pin in test mode, so scan controls every reset
  assign rst_n_out = test_mode ? rst_n_in : stage2;

endmodule
