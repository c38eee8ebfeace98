// Presentation time check and merge key
module cfe_ptime_check
  import cfe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,
  input  logic [31:0]          now,
  input  logic [31:0]          max_transit,

  input  logic                 in_valid,
  input  logic [1:0]           in_port,
  input  logic                 in_tv,
  input  logic [31:0]          in_ptime,

  output logic                 out_valid,
  output logic [31:0]          out_key,
  output logic                 out_late,
  output logic                 out_early,

  output logic [PORTS-1:0]     ev_late,
  output logic [PORTS-1:0]     ev_early
);

  logic [31:0]             now_q;
  logic [31:0]             limit_q;
  logic [PORTS-1:0][31:0]  previous_key;
  logic [PORTS-1:0]        previous_valid;

  // Register the window edges
  // now_q keeps its reset, because it equals the top's registered time, and synthesis then shares one
  // register for both. limit_q loads in every cycle and a reset lasts many cycles, so it has no reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now_q <= '0;
    end else begin
      now_q <= now;
    end
  end

  always_ff @(posedge clk) begin
    limit_q <= now + max_transit;
  end

  // Compare with wrap
  logic        late;
  logic        early;
  logic        keep_previous;
  logic [31:0] key;

  assign late = in_tv && (in_ptime - now_q) >= 32'h8000_0000;
  assign early = in_tv && !late && (limit_q - in_ptime) >= 32'h8000_0000;
  // Keep a previous key only from now to now + MAX_TRANSIT, where clamped keys lie, so a key left from before a
  // pause or a time load gives way to now.
  assign keep_previous = previous_valid[in_port] && (previous_key[in_port] - now_q) <= (limit_q - now_q);

  // Clamp the key
  always_comb begin
    if (!in_tv) begin
      key = keep_previous ? previous_key[in_port] : now_q;
    end else if (late) begin
      key = now_q;
    end else if (early) begin
      key = limit_q;
    end else begin
      key = in_ptime;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_valid <= '0;
      out_valid      <= 1'b0;
      ev_late        <= '0;
      ev_early       <= '0;
    end else begin
      if (in_valid) begin
        previous_valid[in_port] <= 1'b1;
      end
      out_valid <= in_valid;
      ev_late   <= (in_valid && late) ? (PORTS'(1) << in_port) : '0;
      ev_early  <= (in_valid && early) ? (PORTS'(1) << in_port) : '0;
    end
  end

  // Hold the port keys, clocked only for a record
  logic key_clk;

  cfe_clock_gate u_key_gate (
    .clk        (clk),
    .enable     (in_valid || !rst_n),
    .test_enable(test_enable),
    .gated_clk  (key_clk)
  );

  always_ff @(posedge key_clk) begin
    if (in_valid) begin
      previous_key[in_port] <= key;
    end
  end

  // Pass the key
  always_ff @(posedge clk) begin
    out_key   <= key;
    out_late  <= late;
    out_early <= early;
  end

endmodule
