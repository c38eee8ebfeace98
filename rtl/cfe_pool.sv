// Cell pool
module cfe_pool
  import cfe_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_enable,

  input  logic [PORTS-1:0]           alloc_request,
  output logic [PORTS-1:0]           alloc_grant,
  output logic [PAGE_BITS-1:0]       alloc_page,
  output logic                       pool_empty,
  input  logic [PORTS-1:0]           return_valid,
  input  logic [PORTS-1:0][PAGE_BITS-1:0] return_page,

  input  logic [PORTS-1:0]           link_valid,
  input  logic [PORTS-1:0][PAGE_BITS-1:0] link_from,
  input  logic [PORTS-1:0][PAGE_BITS-1:0] link_to,
  output logic [PORTS-1:0]           link_ack,

  input  logic [BANKS-1:0]           wr_valid,
  input  logic [BANKS-1:0][7:0]      wr_row,
  input  logic [BANKS-1:0][CELL_BITS-1:0] wr_data,

  input  logic                       rd_valid,
  input  logic [1:0]                 rd_bank,
  input  logic [7:0]                 rd_row,
  output logic                       rd_data_valid,
  output logic [CELL_BITS-1:0]       rd_data,

  input  logic [PAGE_BITS-1:0]       merge_page,
  output logic [PAGE_BITS-1:0]       merge_next_page,
  input  logic                       merge_free_valid,
  input  logic [PAGE_BITS-1:0]       merge_free_page,

  input  logic                       free_valid,
  input  logic [PAGE_BITS-1:0]       free_page,
  input  logic [2:0]                 free_count,
  output logic [2:0]                 free_space
);

  localparam int FREE_QUEUE = 4;

  logic [PAGES-1:0]                 free_map;
  logic [PAGES-1:0][PAGE_BITS-1:0]  link_table;
  logic [BANKS-1:0]                 bank_rdata_valid;
  logic [BANKS-1:0][CELL_BITS-1:0]  bank_rdata;

  // Banks
  cfe_bank u_bank0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_enable(test_enable),
    .rd_valid   (rd_valid && rd_bank == 2'd0),
    .rd_row     (rd_row),
    .wr_valid   (wr_valid[0]),
    .wr_row     (wr_row[0]),
    .wr_data    (wr_data[0]),
    .rdata_valid(bank_rdata_valid[0]),
    .rdata      (bank_rdata[0])
  );

  cfe_bank u_bank1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_enable(test_enable),
    .rd_valid   (rd_valid && rd_bank == 2'd1),
    .rd_row     (rd_row),
    .wr_valid   (wr_valid[1]),
    .wr_row     (wr_row[1]),
    .wr_data    (wr_data[1]),
    .rdata_valid(bank_rdata_valid[1]),
    .rdata      (bank_rdata[1])
  );

  cfe_bank u_bank2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_enable(test_enable),
    .rd_valid   (rd_valid && rd_bank == 2'd2),
    .rd_row     (rd_row),
    .wr_valid   (wr_valid[2]),
    .wr_row     (wr_row[2]),
    .wr_data    (wr_data[2]),
    .rdata_valid(bank_rdata_valid[2]),
    .rdata      (bank_rdata[2])
  );

  cfe_bank u_bank3 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_enable(test_enable),
    .rd_valid   (rd_valid && rd_bank == 2'd3),
    .rd_row     (rd_row),
    .wr_valid   (wr_valid[3]),
    .wr_row     (wr_row[3]),
    .wr_data    (wr_data[3]),
    .rdata_valid(bank_rdata_valid[3]),
    .rdata      (bank_rdata[3])
  );

  // Select the returning read
  always_comb begin
    rd_data_valid = |bank_rdata_valid;
    rd_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      rd_data = rd_data | (bank_rdata[b] & {CELL_BITS{bank_rdata_valid[b]}});
    end
  end

  // Find the lowest free page
  logic [7:0]           group_any;
  logic [2:0]           group_index;
  logic [7:0]           group_bits;
  logic [2:0]           bit_index;
  logic                 page_available;
  logic [PAGE_BITS-1:0] first_free;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |free_map[8*g +: 8];
    end
    group_index = '0;
    for (int g = 7; g >= 0; g--) begin
      if (group_any[g]) begin
        group_index = 3'(g);
      end
    end
    group_bits = free_map[8*group_index +: 8];
    bit_index = '0;
    for (int i = 7; i >= 0; i--) begin
      if (group_bits[i]) begin
        bit_index = 3'(i);
      end
    end
    page_available = |group_any;
    first_free = {group_index, bit_index};
  end

  // Grant pages round robin
  logic [1:0]        alloc_last;
  logic              alloc_any;
  logic [1:0]        alloc_pick;

  always_comb begin
    alloc_any = 1'b0;
    alloc_pick = alloc_last;
    for (int i = 4; i >= 1; i--) begin
      if (alloc_request[2'(alloc_last + 2'(i))]) begin
        alloc_any = 1'b1;
        alloc_pick = 2'(alloc_last + 2'(i));
      end
    end
  end

  logic alloc_fire;
  assign alloc_fire = alloc_any && page_available;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_grant <= '0;
      alloc_last  <= '0;
    end else begin
      alloc_grant <= alloc_fire ? (PORTS'(1) << alloc_pick) : '0;
      if (alloc_fire) begin
        alloc_last <= alloc_pick;
      end
    end
  end

  // Offer the lowest free page with each grant
  always_ff @(posedge clk) begin
    alloc_page <= first_free;
  end

  // Page free walker
  logic [FREE_QUEUE-1:0][PAGE_BITS+2:0] free_queue;
  logic [2:0]                           free_queue_count;
  logic                                 walk_active;
  logic [PAGE_BITS-1:0]                 walk_page;
  logic [2:0]                           walk_left;
  logic                                 walk_load;
  logic                                 walk_done;

  assign walk_done = walk_active && walk_left == 3'd1;
  assign walk_load = (!walk_active || walk_done) && free_queue_count != 0;
  assign free_space = 3'(FREE_QUEUE) - free_queue_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_queue_count <= '0;
      walk_active      <= 1'b0;
    end else begin
      free_queue_count <= free_queue_count + 3'(free_valid) - 3'(walk_load);
      if (walk_load) begin
        walk_active <= 1'b1;
      end else if (walk_active) begin
        walk_active <= !walk_done;
      end
    end
  end

  // Shift the request queue
  // The entries and the walk have no reset, because free_queue_count and walk_active qualify them.
  always_ff @(posedge clk) begin
    for (int i = 0; i < FREE_QUEUE; i++) begin
      if (walk_load) begin
        free_queue[i] <= (i == FREE_QUEUE - 1) ? '0 : free_queue[i+1];
      end
    end
    if (free_valid) begin
      free_queue[3'(free_queue_count - 3'(walk_load))] <= {free_page, free_count};
    end
  end

  // Step one page a cycle
  always_ff @(posedge clk) begin
    if (walk_load) begin
      walk_page <= free_queue[0][PAGE_BITS+2:3];
      walk_left <= free_queue[0][2:0];
    end else if (walk_active) begin
      walk_page <= link_table[walk_page];
      walk_left <= walk_left - 3'd1;
    end
  end

  // Free bitmap
  logic [PAGES-1:0] free_set;
  logic [PAGES-1:0] free_clear;

  always_comb begin
    free_set = '0;
    if (merge_free_valid) begin
      free_set[merge_free_page] = 1'b1;
    end
    if (walk_active) begin
      free_set[walk_page] = 1'b1;
    end
    for (int p = 0; p < PORTS; p++) begin
      if (return_valid[p]) begin
        free_set[return_page[p]] = 1'b1;
      end
    end
    free_clear = '0;
    if (alloc_fire) begin
      free_clear[first_free] = 1'b1;
    end
  end

  // Flag an empty map for the ingresses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map   <= '1;
      pool_empty <= 1'b0;
    end else begin
      free_map   <= (free_map & ~free_clear) | free_set;
      pool_empty <= ((free_map & ~free_clear) | free_set) == '0;
    end
  end

  // Link table
  logic [1:0] link_last;
  logic       link_any;
  logic [1:0] link_pick;
  logic [PORTS-1:0] link_pending;

  assign link_pending = link_valid & ~link_ack;

  always_comb begin
    link_any = 1'b0;
    link_pick = link_last;
    for (int i = 4; i >= 1; i--) begin
      if (link_pending[2'(link_last + 2'(i))]) begin
        link_any = 1'b1;
        link_pick = 2'(link_last + 2'(i));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_ack  <= '0;
      link_last <= '0;
    end else begin
      link_ack <= link_any ? (PORTS'(1) << link_pick) : '0;
      if (link_any) begin
        link_last <= link_pick;
      end
    end
  end

  // A page's link is written when the ingress adds the next page, before the close message that lets
  // the walker or the merge follow it, so the table has no reset.
  logic link_table_clk;

  cfe_clock_gate u_link_table_gate (
    .clk        (clk),
    .enable     (link_any || !rst_n),
    .test_enable(test_enable),
    .gated_clk  (link_table_clk)
  );

  always_ff @(posedge link_table_clk) begin
    if (link_any) begin
      link_table[link_from[link_pick]] <= link_to[link_pick];
    end
  end

  assign merge_next_page = link_table[merge_page];

endmodule
