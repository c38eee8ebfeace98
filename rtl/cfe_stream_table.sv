// Stream table
module cfe_stream_table
  import cfe_pkg::STREAM_ENTRIES, cfe_pkg::STREAM_INDEX_BITS;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     test_enable,

  input  logic [31:0]                              write_data,
  input  logic [STREAM_ENTRIES-1:0]                write_id_low,
  input  logic [STREAM_ENTRIES-1:0]                write_id_high,
  input  logic [STREAM_ENTRIES-1:0]                write_control,

  input  logic [63:0]                              lookup_id,
  output logic                                     match_hit,
  output logic [STREAM_INDEX_BITS-1:0]             match_index,
  output logic [15:0]                              match_format,

  output logic [STREAM_ENTRIES-1:0][63:0]          entry_id,
  output logic [STREAM_ENTRIES-1:0]                entry_enable,
  output logic [STREAM_ENTRIES-1:0][15:0]          entry_format
);

  logic [STREAM_ENTRIES-1:0]         hit;
  logic [STREAM_ENTRIES-1:0]         first_hit;
  logic [STREAM_INDEX_BITS-1:0]      first_index;

  // Keep each entry behind its own clock gate
  // The ID halves load only while the entry is disabled, so a match never sees half of a new ID.
  for (genvar entry = 0; entry < STREAM_ENTRIES; entry++) begin : g_entry
    logic        entry_clk;
    logic        load_low;
    logic        load_high;
    logic        load;
    logic [63:0] id;
    logic        enable;
    logic [15:0] format;

    assign load_low = write_id_low[entry] && !entry_enable[entry];
    assign load_high = write_id_high[entry] && !entry_enable[entry];
    assign load = load_low || load_high || write_control[entry] || !rst_n;

    cfe_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        id <= '0;
        enable <= 1'b0;
        format <= '0;
      end else begin
        if (load_low) begin
          id[31:0] <= write_data;
        end
        if (load_high) begin
          id[63:32] <= write_data;
        end
        if (write_control[entry]) begin
          enable <= write_data[31];
          format <= write_data[15:0];
        end
      end
    end

    assign entry_id[entry] = id;
    assign entry_enable[entry] = enable;
    assign entry_format[entry] = format;

    // Compare the ID
    assign hit[entry] = entry_enable[entry] && entry_id[entry] == lookup_id;
  end

  // Pick the lowest matching entry
  always_comb begin
    for (int entry = 0; entry < STREAM_ENTRIES; entry++) begin
      first_hit[entry] = hit[entry] && !(|(hit & ((STREAM_ENTRIES'(1) << entry) - 1'b1)));
    end
  end

  always_comb begin
    first_index = '0;
    for (int entry = 0; entry < STREAM_ENTRIES; entry++) begin
      first_index = first_index | ({STREAM_INDEX_BITS{first_hit[entry]}} & STREAM_INDEX_BITS'(entry));
    end
  end

  // Register the match
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_hit <= 1'b0;
      match_index <= '0;
    end else begin
      match_hit <= |hit;
      match_index <= first_index;
    end
  end

  assign match_format = entry_format[match_index];

endmodule
