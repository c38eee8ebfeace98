// Frame check sequence
module cfe_crc32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        enable,
  input  logic [2:0]  byte_count,
  input  logic [31:0] data,
  output logic        crc_good
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;
  localparam logic [31:0] RESIDUE = 32'hDEBB20E3;

  // Build the XOR terms of each state bit over {data, state}
  function automatic logic [2047:0] update_terms(input int bits);
    logic [2047:0]     flat;
    logic [63:0]       terms [32];
    logic [63:0]       feedback;
    for (int i = 0; i < 32; i++) begin
      terms[i] = 64'd1 << i;
    end
    for (int b = 0; b < bits; b++) begin
      feedback = terms[0] ^ (64'd1 << (32 + b));
      for (int i = 0; i < 31; i++) begin
        terms[i] = terms[i + 1] ^ (POLYNOMIAL[i] ? feedback : 64'd0);
      end
      terms[31] = POLYNOMIAL[31] ? feedback : 64'd0;
    end
    for (int i = 0; i < 32; i++) begin
      flat[64*i +: 64] = terms[i];
    end
    return flat;
  endfunction

  localparam logic [2047:0] TERMS_1 = update_terms(8);
  localparam logic [2047:0] TERMS_2 = update_terms(16);
  localparam logic [2047:0] TERMS_3 = update_terms(24);
  localparam logic [2047:0] TERMS_4 = update_terms(32);

  logic [31:0] state;
  logic [31:0] next_1;
  logic [31:0] next_2;
  logic [31:0] next_3;
  logic [31:0] next_4;
  logic [31:0] next_state;

  // Update by one to four bytes
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      next_1[i] = ^(TERMS_1[64*i +: 64] & {data, state});
      next_2[i] = ^(TERMS_2[64*i +: 64] & {data, state});
      next_3[i] = ^(TERMS_3[64*i +: 64] & {data, state});
      next_4[i] = ^(TERMS_4[64*i +: 64] & {data, state});
    end
  end

  always_comb begin
    case (byte_count)
      3'd1: next_state = next_1;
      3'd2: next_state = next_2;
      3'd3: next_state = next_3;
      default: next_state = next_4;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      state <= '1;
    end else if (enable) begin
      state <= next_state;
    end
  end

  // Compare with the residue a cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_good <= 1'b0;
    end else begin
      crc_good <= state == RESIDUE;
    end
  end

endmodule
