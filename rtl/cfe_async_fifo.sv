// Ingress clock-crossing FIFO
module cfe_async_fifo #(
  parameter int WIDTH = 37
) (
  input  logic             test_enable,

  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_hold,

  input  logic             read_clk,
  input  logic             read_rst_n,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  output logic             write_hold_seen
);

  localparam int DEPTH = 16;
  localparam int ADDRESS_BITS = 4;

  function automatic logic [ADDRESS_BITS:0] binary_to_gray(input logic [ADDRESS_BITS:0] value);
    return value ^ (value >> 1);
  endfunction

  logic [DEPTH-1:0][WIDTH-1:0] memory;
  logic [ADDRESS_BITS:0] write_pointer;
  logic [ADDRESS_BITS:0] write_gray;
  logic [ADDRESS_BITS:0] read_gray_seen;
  logic                  write_clear;
  logic                  write_enable;
  logic                  full;
  logic                  read_reset;
  logic                  read_reset_seen;
  logic                  read_hold;
  logic                  read_hold_seen;
  logic [ADDRESS_BITS:0] read_pointer;
  logic [ADDRESS_BITS:0] read_gray;
  logic [ADDRESS_BITS:0] write_gray_seen;
  logic                  read_clear;
  logic                  read_enable;

  // Cross the pointers and hold flags
  cfe_sync #(.WIDTH(ADDRESS_BITS + 1)) u_read_gray_sync (
    .clk(write_clk),
    .async_in(read_gray),
    .sync_out(read_gray_seen)
  );

  cfe_sync u_read_reset_sync (
    .clk(write_clk),
    .async_in(read_reset),
    .sync_out(read_reset_seen)
  );

  cfe_sync u_read_hold_sync (
    .clk(write_clk),
    .async_in(read_hold),
    .sync_out(read_hold_seen)
  );

  cfe_sync #(.WIDTH(ADDRESS_BITS + 1)) u_write_gray_sync (
    .clk(read_clk),
    .async_in(write_gray),
    .sync_out(write_gray_seen)
  );

  cfe_sync u_write_hold_sync (
    .clk(read_clk),
    .async_in(write_hold),
    .sync_out(write_hold_seen)
  );

  // Hold the write side while either side is in reset
  // The pointer clears one cycle into the hold and only once the read side holds too. The delay alone
  // already covers the read side's stop (three core cycles) if its hold flag is still set from before.
  always_ff @(posedge write_clk) begin
    write_hold <= !write_rst_n || read_reset_seen;
    write_clear <= write_hold && read_hold_seen && (!write_rst_n || read_reset_seen);
  end

  // Write a word
  assign full = write_gray == {~read_gray_seen[ADDRESS_BITS:ADDRESS_BITS-1], read_gray_seen[ADDRESS_BITS-2:0]};
  assign write_enable = write_valid && !write_hold && !full;

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_pointer <= write_pointer + 1'b1;
      write_gray <= binary_to_gray(write_pointer + 1'b1);
    end
  end

  // Store words behind one clock gate an entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic             load;
    logic [WIDTH-1:0] stored;

    assign load = (write_enable && write_pointer[ADDRESS_BITS-1:0] == entry) || !write_rst_n;

    cfe_clock_gate u_gate (
      .clk(write_clk),
      .enable(load),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= write_data;
    end

    assign memory[entry] = stored;
  end

  // Hold the read side while either side is in reset
  always_ff @(posedge read_clk) begin
    read_reset <= !read_rst_n;
    read_hold <= !read_rst_n || write_hold_seen;
  end

  // Clear the read pointer only once the write side has stopped
  assign read_clear = read_hold && write_hold_seen;
  assign read_enable = read_rst_n && !read_hold && !write_hold_seen && read_gray != write_gray_seen;

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read_enable) begin
      read_pointer <= read_pointer + 1'b1;
      read_gray <= binary_to_gray(read_pointer + 1'b1);
    end
  end

  // Read a word
  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_enable;
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_enable) begin
      read_data <= memory[read_pointer[ADDRESS_BITS-1:0]];
    end
  end

endmodule
