// Flop and clock gate model check
module cfe_scan_cells_tb;
  logic clk = 1'b0;
  logic d = 1'b0;
  logic se = 1'b0;
  logic si = 1'b0;
  logic ena = 1'b0;
  logic setn = 1'b1;
  logic resetn = 1'b1;
  int errors = 0;

  // Cells under test, one output vector and one name list per group
  `include "scan_shift_cells.svh"

  // Compare every output of a group with its expected value
  `define EXPECT(group, value, after) \
    for (int i = 0; i < $bits(group); i++) begin \
      if (group[i] !== (value)) begin \
        errors++; \
        if (errors <= 10) begin \
          $display("scan_shift: cell models: %s gives %b after %s, expected %b", group``_name[i], group[i], after, \
                   value); \
        end \
      end \
    end

  logic rise_mux;
  logic rise_data;
  logic fall_mux;
  logic fall_data;
  logic gate_open;

  initial begin
    for (int step = 0; step < 64; step++) begin
      // Change the inputs while the clock is low
      {d, se, si, ena} = 4'($urandom);
      #2;
      `EXPECT(gate, 1'b0, "a low phase")

      // Check the rising edge
      rise_mux = se ? si : d;
      rise_data = d;
      gate_open = ena | se;
      clk = 1'b1;
      #1;
      `EXPECT(rise_scan, !rise_mux, "a rising edge")
      `EXPECT(rise_flop, !rise_data, "a rising edge")
      `EXPECT(rise_flop_true, rise_data, "a rising edge")
      `EXPECT(set_reset, !rise_data, "a rising edge")
      `EXPECT(gate, gate_open, "a rising edge")
      if (step > 0) begin
        `EXPECT(fall_scan, !fall_mux, "a rising edge")
        `EXPECT(fall_flop, !fall_data, "a rising edge")
        `EXPECT(fall_flop_true, fall_data, "a rising edge")
      end

      // Change the inputs while the clock is high, which the gate must not pass
      {d, se, si, ena} = 4'($urandom);
      #2;
      `EXPECT(gate, gate_open, "an input change while high")
      `EXPECT(rise_scan, !rise_mux, "an input change while high")

      // Check the falling edge
      fall_mux = se ? si : d;
      fall_data = d;
      clk = 1'b0;
      #1;
      `EXPECT(fall_scan, !fall_mux, "a falling edge")
      `EXPECT(fall_flop, !fall_data, "a falling edge")
      `EXPECT(fall_flop_true, fall_data, "a falling edge")
      `EXPECT(rise_scan, !rise_mux, "a falling edge")
      `EXPECT(set_reset, !rise_data, "a falling edge")
    end

    // Reset and set without a clock edge
    resetn = 1'b0;
    #1;
    `EXPECT(set_reset, 1'b1, "RESETN low")
    resetn = 1'b1;
    d = 1'b1;
    #1;
    `EXPECT(set_reset, 1'b1, "RESETN released")
    setn = 1'b0;
    #1;
    `EXPECT(set_reset, 1'b0, "SETN low")
    setn = 1'b1;
    d = 1'b0;
    #1;
    `EXPECT(set_reset, 1'b0, "SETN released")
    clk = 1'b1;
    #1;
    `EXPECT(set_reset, 1'b1, "a rising edge after SETN")

    $display("RESULT %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end
endmodule
