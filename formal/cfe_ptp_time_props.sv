// gPTP time counter properties
module cfe_ptp_time_props (
  input logic        core_clk,
  input logic        rst_n,
  input logic [31:0] rate,
  input logic        load,
  input logic [63:0] load_ns,
  input logic [27:0] load_frac,
  input logic        step,
  input logic [63:0] step_ns,
  input logic [27:0] step_frac
);

  logic [63:0] time_ns;
  logic [27:0] time_frac;

  cfe_ptp_time dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .rate(rate),
    .load(load),
    .load_ns(load_ns),
    .load_frac(load_frac),
    .step(step),
    .step_ns(step_ns),
    .step_frac(step_frac),
    .time_ns(time_ns),
    .time_frac(time_frac)
  );

  // Reference time as one 92-bit fixed-point number
  logic [91:0] reference_q;
  logic [91:0] reference_out_q;
  logic [91:0] reference_next;
  logic [91:0] observed;

  assign observed = {time_ns, time_frac};

  always_comb begin
    if (load) begin
      reference_next = {load_ns, load_frac};
    end else if (step) begin
      reference_next = reference_q + {60'd0, rate} + {step_ns, step_frac};
    end else begin
      reference_next = reference_q + {60'd0, rate};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      reference_q <= 92'd0;
      reference_out_q <= 92'd0;
    end else begin
      reference_q <= reference_next;
      reference_out_q <= reference_q;
    end
  end

  // Track two cycles of history
  logic [1:0]  valid_q = 2'b00;
  logic [1:0]  running_q;
  logic [1:0]  load_q;
  logic [1:0]  step_q;
  logic [91:0] load_value_q [2];
  logic [91:0] step_value_q [2];
  logic [31:0] rate_q [2];
  logic [91:0] observed_q;

  always_ff @(posedge core_clk) begin
    valid_q <= {valid_q[0], 1'b1};
    running_q <= {running_q[0], rst_n};
    load_q <= {load_q[0], load};
    step_q <= {step_q[0], step};
    load_value_q[0] <= {load_ns, load_frac};
    load_value_q[1] <= load_value_q[0];
    step_value_q[0] <= {step_ns, step_frac};
    step_value_q[1] <= step_value_q[0];
    rate_q[0] <= rate;
    rate_q[1] <= rate_q[0];
    observed_q <= observed;
  end

  // Start from reset
  always_comb begin
    if (!valid_q[0]) begin
      assume (!rst_n);
    end
  end

  // Check against the reference
  always_comb begin
    if (valid_q[0]) begin
      assert (observed == reference_out_q);
    end
  end

  // Check each command two cycles on
  always_comb begin
    if (valid_q[1] && running_q == 2'b11) begin
      if (load_q[1]) begin
        assert (observed == load_value_q[1]);
      end else if (step_q[1]) begin
        assert (observed == observed_q + {60'd0, rate_q[1]} + step_value_q[1]);
      end else begin
        assert (observed == observed_q + {60'd0, rate_q[1]});
      end
    end
  end

  // Reach a step whose fraction carries two
  logic [29:0] step_frac_total;

  assign step_frac_total = {2'b00, observed_q[27:0]} + {2'b00, rate_q[1][27:0]} + {2'b00, step_value_q[1][27:0]};

  always_comb begin
    cover (valid_q[1] && running_q == 2'b11 && step_q[1] && !load_q[1] && step_frac_total[29]);
  end

  // Check reset
  always_comb begin
    if (valid_q[0] && !running_q[0]) begin
      assert (observed == 92'd0);
    end
  end

endmodule
