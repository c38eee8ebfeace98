// Port registers
module cfe_port_regs
  import cfe_pkg::STREAM_ENTRIES, cfe_pkg::STREAM_INDEX_BITS;
(
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic                            cfg_req,
  input  logic                            cfg_write,
  input  logic [7:0]                      cfg_addr,
  input  logic [31:0]                     cfg_wdata,
  output logic                            cfg_ack,
  output logic [31:0]                     cfg_rdata,

  output logic [31:0]                     table_write_data,
  output logic [STREAM_ENTRIES-1:0]       table_write_id_low,
  output logic [STREAM_ENTRIES-1:0]       table_write_id_high,
  output logic [STREAM_ENTRIES-1:0]       table_write_control,
  input  logic [STREAM_ENTRIES-1:0][63:0] entry_id,
  input  logic [STREAM_ENTRIES-1:0]       entry_enable,
  input  logic [STREAM_ENTRIES-1:0][15:0] entry_format,

  input  logic                            count_good,
  input  logic                            count_crc_error,
  input  logic                            count_unknown_stream,
  input  logic                            count_bad_format,
  input  logic                            count_overflow,
  input  logic                            count_length_error,
  input  logic                            count_aborted
);

  localparam int COUNTERS = 7;

  localparam logic [1:0] REGION_ID_LOW = 2'd0;
  localparam logic [1:0] REGION_ID_HIGH = 2'd1;
  localparam logic [1:0] REGION_CONTROL = 2'd2;
  localparam logic [1:0] REGION_COUNTER = 2'd3;

  logic                  request;
  logic                  write;
  logic [7:0]            address;
  logic [31:0]           write_data;
  logic [1:0]            region;
  logic [3:0]            slot;
  logic                  aligned;
  logic                  entry_mapped;
  logic                  counter_mapped;
  logic                  write_strobe;
  logic [31:0]           read_value;
  logic [COUNTERS-1:0]   event_pulse;
  logic [COUNTERS-1:0][31:0] counter;
  logic [63:0]           selected_id;
  logic [15:0]           selected_format;
  logic                  selected_enable;

  // Register the request at the pins
  always_ff @(posedge clk) begin
    request <= cfg_req;
    write <= cfg_write;
    address <= cfg_addr;
    write_data <= cfg_wdata;
  end

  // Decode the address
  assign region = address[7:6];
  assign slot = address[5:2];
  assign aligned = address[1:0] == 2'd0;
  assign entry_mapped = {1'b0, slot} < 5'(STREAM_ENTRIES);
  assign counter_mapped = {1'b0, slot} < 5'(COUNTERS);
  assign write_strobe = rst_n && request && write && aligned && entry_mapped;

  // Write the stream table
  assign table_write_data = write_data;

  always_comb begin
    for (int entry = 0; entry < STREAM_ENTRIES; entry++) begin
      table_write_id_low[entry] = write_strobe && region == REGION_ID_LOW && slot == 4'(entry);
      table_write_id_high[entry] = write_strobe && region == REGION_ID_HIGH && slot == 4'(entry);
      table_write_control[entry] = write_strobe && region == REGION_CONTROL && slot == 4'(entry);
    end
  end

  // Select the read value
  assign selected_id = entry_id[slot[STREAM_INDEX_BITS-1:0]];
  assign selected_format = entry_format[slot[STREAM_INDEX_BITS-1:0]];
  assign selected_enable = entry_enable[slot[STREAM_INDEX_BITS-1:0]];

  always_comb begin
    read_value = '0;
    case (region)
      REGION_ID_LOW: read_value = selected_id[31:0];
      REGION_ID_HIGH: read_value = selected_id[63:32];
      REGION_CONTROL: read_value = {selected_enable, 15'd0, selected_format};
      default: read_value = counter_mapped ? counter[slot[2:0]] : 32'd0;
    endcase
    if (!aligned || (region != REGION_COUNTER && !entry_mapped)) begin
      read_value = '0;
    end
  end

  // Answer two cycles after the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack <= request;
      cfg_rdata <= request && !write ? read_value : 32'd0;
    end
  end

  // Count events
  assign event_pulse = {count_aborted, count_length_error, count_overflow, count_bad_format,
                        count_unknown_stream, count_crc_error, count_good};

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic [31:0] value;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        value <= '0;
      end else if (event_pulse[index]) begin
        value <= value + 1'b1;
      end
    end

    assign counter[index] = value;
  end

endmodule
