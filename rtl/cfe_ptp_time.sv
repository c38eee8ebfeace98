// gPTP time counter
module cfe_ptp_time (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic [31:0] rate,
  input  logic        load,
  input  logic [63:0] load_ns,
  input  logic [27:0] load_frac,
  input  logic        step,
  input  logic [63:0] step_ns,
  input  logic [27:0] step_frac,
  output logic [63:0] time_ns,
  output logic [27:0] time_frac
);

  // The rate is an unsigned fixed-point number of nanoseconds with 4 integer and 28 fraction bits
  // (ufixed 3 downto -28 in "FPGA: Numeri a virgola fissa (prima parte)", on the sfixed and ufixed types).
  // The fraction runs one cycle ahead of the nanoseconds. Its carry and the integer part of the rate wait
  // in increment_q, and a load or step waits in offset_q, so the 64-bit add never follows the 28-bit add
  // in one cycle.
  logic [27:0] frac_q;
  logic [4:0]  increment_q;
  logic [63:0] offset_q;
  logic        replace_q;
  logic [63:0] ns_q;
  logic [27:0] frac_out_q;

  logic [27:0] step_frac_term;
  logic [28:0] frac_save;
  logic [28:0] frac_carry;
  logic [29:0] frac_sum;
  logic [4:0]  increment_next;
  logic [63:0] offset_next;
  logic [63:0] ns_base;
  logic [63:0] ns_term;
  logic [63:0] ns_save;
  logic [62:0] ns_majority;
  logic [63:0] ns_carry;
  logic [63:0] ns_sum;

  // Both sums reduce their three terms to two before the add, because synthesis maps a plain two-input
  // add onto a prefix adder but a three-input add onto a ripple chain.

  // Add rate and step fraction
  assign step_frac_term = step ? step_frac : 28'd0;
  assign frac_save = {1'b0, frac_q ^ rate[27:0] ^ step_frac_term};
  assign frac_carry = {(frac_q & rate[27:0]) | (frac_q & step_frac_term) | (rate[27:0] & step_frac_term), 1'b0};
  assign frac_sum = {1'b0, frac_save} + {1'b0, frac_carry};

  // Queue integer part and carry
  assign increment_next = {1'b0, rate[31:28]} + {3'b000, frac_sum[29:28]};

  // Queue load or step nanoseconds
  always_comb begin
    if (load) begin
      offset_next = load_ns;
    end else if (step) begin
      offset_next = step_ns;
    end else begin
      offset_next = 64'd0;
    end
  end

  // Add queued terms to nanoseconds
  assign ns_base = replace_q ? 64'd0 : ns_q;
  assign ns_term = {59'd0, increment_q};
  assign ns_save = ns_base ^ offset_q ^ ns_term;
  assign ns_majority = (ns_base[62:0] & offset_q[62:0])
                     | (ns_base[62:0] & ns_term[62:0])
                     | (offset_q[62:0] & ns_term[62:0]);
  assign ns_carry = {ns_majority, 1'b0};
  assign ns_sum = ns_save + ns_carry;

  // Advance fraction stage
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      frac_q <= 28'd0;
      increment_q <= 5'd0;
      offset_q <= 64'd0;
      replace_q <= 1'b0;
    end else if (load) begin
      frac_q <= load_frac;
      increment_q <= 5'd0;
      offset_q <= offset_next;
      replace_q <= 1'b1;
    end else begin
      frac_q <= frac_sum[27:0];
      increment_q <= increment_next;
      offset_q <= offset_next;
      replace_q <= 1'b0;
    end
  end

  // Advance nanosecond stage
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ns_q <= 64'd0;
      frac_out_q <= 28'd0;
    end else begin
      ns_q <= ns_sum;
      frac_out_q <= frac_q;
    end
  end

  assign time_ns = ns_q;
  assign time_frac = frac_out_q;

endmodule
