// Cell buffer
module cfe_cell_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         write_valid,
  input  logic [127:0] write_data,
  input  logic [4:0]   write_bytes,
  input  logic         write_last,
  input  logic [1:0]   write_status,
  output logic         space_for_cell,
  output logic         space_for_close,

  output logic         cell_valid,
  input  logic         cell_ready,
  output logic [127:0] cell_data,
  output logic         cell_last,
  output logic [4:0]   cell_bytes,
  output logic [1:0]   cell_status
);

  // Seven entries and the output register make the eight cells of the buffer
  localparam int ENTRIES = 7;
  localparam int CELLS = ENTRIES + 1;
  localparam int ENTRY_WIDTH = 136;

  logic [ENTRIES-1:0][ENTRY_WIDTH-1:0] memory;
  logic [2:0]             write_pointer;
  logic [2:0]             read_pointer;
  logic [2:0]             stored;
  logic [3:0]             occupied;
  logic                   load;
  logic                   pop;
  logic                   leave;
  logic [ENTRY_WIDTH-1:0] head;

  // Keep one cell free for the closing cell
  assign space_for_cell = occupied < 4'(CELLS - 1);
  assign space_for_close = occupied < 4'(CELLS);

  // Store cells behind one clock gate an entry
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic                   entry_clk;
    logic                   entry_load;
    logic [ENTRY_WIDTH-1:0] stored_cell;

    assign entry_load = (write_valid && write_pointer == 3'(entry)) || !rst_n;

    cfe_clock_gate u_gate (
      .clk(clk),
      .enable(entry_load),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_cell <= {write_status, write_last, write_bytes, write_data};
    end

    assign memory[entry] = stored_cell;
  end

  // Move the head into the output register
  // cell_ready drives the output register's load directly, so a transfer is seen in its own cycle.
  assign load = cell_ready || !cell_valid;
  assign pop = load && stored != 3'd0;
  assign leave = cell_valid && cell_ready;
  assign head = memory[read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      occupied <= '0;
    end else begin
      if (write_valid) begin
        write_pointer <= write_pointer == 3'(ENTRIES - 1) ? 3'd0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer == 3'(ENTRIES - 1) ? 3'd0 : read_pointer + 1'b1;
      end
      stored <= stored + {2'd0, write_valid} - {2'd0, pop};
      occupied <= occupied + {3'd0, write_valid} - {3'd0, leave};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_valid <= 1'b0;
      cell_data <= '0;
      cell_last <= 1'b0;
      cell_bytes <= '0;
      cell_status <= '0;
    end else if (load) begin
      cell_valid <= pop;
      if (pop) begin
        {cell_status, cell_last, cell_bytes, cell_data} <= head;
      end
    end
  end

endmodule
