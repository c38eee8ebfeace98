// Pool ingress for one port
module cfe_ingress
  import cfe_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_enable,

  input  logic                         desc_valid,
  input  logic [STREAM_INDEX_BITS-1:0] desc_stream,
  input  logic [7:0]                   desc_seq,
  input  logic [31:0]                  desc_ptime,
  input  logic                         desc_tv,
  input  logic [63:0]                  desc_arrival,

  input  logic                         cell_valid,
  output logic                         cell_ready,
  input  logic [CELL_BITS-1:0]         cell_data,
  input  logic                         cell_last,
  input  logic [4:0]                   cell_bytes,
  input  logic [1:0]                   cell_status,

  output logic                         alloc_request,
  input  logic                         alloc_grant,
  input  logic [PAGE_BITS-1:0]         alloc_page,
  input  logic                         pool_empty,
  output logic                         return_valid,
  output logic [PAGE_BITS-1:0]         return_page,
  output logic                         link_valid,
  output logic [PAGE_BITS-1:0]         link_from,
  output logic [PAGE_BITS-1:0]         link_to,
  input  logic                         link_ack,

  output logic                         req_valid,
  output logic [1:0]                   req_bank,
  output logic [7:0]                   req_row,
  output logic [CELL_BITS-1:0]         req_data,
  input  logic                         req_pop,

  output logic                         msg_valid,
  output logic                         msg_good,
  output logic [STREAM_BITS-1:0]       msg_stream,
  output logic [7:0]                   msg_seq,
  output logic [PAGE_BITS-1:0]         msg_page,
  output logic [2:0]                   msg_pages,
  output logic [11:0]                  msg_length,
  output logic                         msg_tv,
  input  logic                         msg_ack,

  output logic                         ev_pool_drop
);

  localparam int CONTEXTS = 9;
  localparam int REQUEST_BITS = 2 + 8 + CELL_BITS;
  localparam logic [2:0] MAX_EXTRA_PAGES = 3'd6;

  typedef struct packed {
    logic [STREAM_INDEX_BITS-1:0] stream;
    logic [7:0]                   seq;
    logic                         tv;
    logic [PAGE_BITS-1:0]         page;
    logic                         has_page;
  } context_t;

  // Descriptor register
  logic                         desc_pending;
  logic                         desc_write;
  logic [STREAM_INDEX_BITS-1:0] desc_stream_q;
  logic [7:0]                   desc_seq_q;
  logic [31:0]                  desc_ptime_q;
  logic                         desc_tv_q;
  logic [63:0]                  desc_arrival_q;
  logic                         desc_clk;

  cfe_clock_gate u_desc_gate (
    .clk        (clk),
    .enable     (desc_valid || !rst_n),
    .test_enable(test_enable),
    .gated_clk  (desc_clk)
  );

  // The fields are read only while desc_pending is set, so they have no reset.
  always_ff @(posedge desc_clk) begin
    desc_stream_q  <= desc_stream;
    desc_seq_q     <= desc_seq;
    desc_ptime_q   <= desc_ptime;
    desc_tv_q      <= desc_tv;
    desc_arrival_q <= desc_arrival;
  end

  // Spare page
  // The ingress asks for a page only when a descriptor waits or the next cell of a live fragment starts a page,
  // so every page that no record or open fragment holds stays in the pool for any port. The descriptor or cell
  // waits for the grant while the pool has a page, and goes on without one, dropping its fragment, once the pool
  // is empty. A spare that is no longer wanted goes back to the pool.
  logic                         spare_valid;
  logic                         spare_next;
  logic [PAGE_BITS-1:0]         spare_page;
  logic                         page_wanted;
  logic                         page_take;
  logic                         page_missing;

  assign alloc_request = page_wanted && !spare_valid && !alloc_grant;
  assign page_missing = !spare_valid && !alloc_grant && pool_empty;
  assign spare_next = alloc_grant || (spare_valid && !page_take && page_wanted);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid  <= 1'b0;
      return_valid <= 1'b0;
    end else begin
      spare_valid  <= spare_next;
      return_valid <= spare_valid && !page_take && !page_wanted;
    end
  end

  // The spare is read only while spare_valid is set, so it has no reset.
  always_ff @(posedge clk) begin
    if (alloc_grant) begin
      spare_page <= alloc_page;
    end
    return_page <= spare_page;
  end

  // Open fragment contexts
  context_t [CONTEXTS-1:0] contexts;
  context_t                context_head;
  context_t                context_new;
  logic [3:0]              context_write;
  logic [3:0]              context_read;
  logic [3:0]              context_count;
  logic                    context_push;
  logic                    context_pop;

  assign context_new.stream   = desc_stream_q;
  assign context_new.seq      = desc_seq_q;
  assign context_new.tv       = desc_tv_q;
  assign context_new.page     = spare_page;
  assign context_new.has_page = spare_valid;

  // A context is read only between its push and its pop, so the entries have no reset.
  for (genvar e = 0; e < CONTEXTS; e++) begin : g_context
    logic     entry_clk;
    context_t entry;

    cfe_clock_gate u_gate (
      .clk        (clk),
      .enable     ((context_push && context_write == 4'(e)) || !rst_n),
      .test_enable(test_enable),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= context_new;
    end

    assign contexts[e] = entry;
  end

  assign context_head = contexts[context_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_write <= '0;
      context_read  <= '0;
      context_count <= '0;
    end else begin
      if (context_push) begin
        context_write <= (context_write == 4'(CONTEXTS - 1)) ? '0 : context_write + 4'd1;
      end
      if (context_pop) begin
        context_read <= (context_read == 4'(CONTEXTS - 1)) ? '0 : context_read + 4'd1;
      end
      context_count <= context_count + 4'(context_push) - 4'(context_pop);
    end
  end

  // Crossbar request skid
  logic [REQUEST_BITS-1:0] skid0;
  logic [REQUEST_BITS-1:0] skid1;
  logic [1:0]              skid_count;
  logic [1:0]              skid_count_next;
  logic                    skid_push;
  logic [REQUEST_BITS-1:0] skid_data;
  logic                    skid0_clk;
  logic                    skid1_clk;
  logic                    skid0_load;
  logic                    skid1_load;

  assign skid_count_next = skid_count + 2'(skid_push) - 2'(req_pop);
  assign skid0_load = req_pop || (skid_push && skid_count == 2'd0);
  assign skid1_load = skid_push && (skid_count - 2'(req_pop)) == 2'd1;

  cfe_clock_gate u_skid0_gate (
    .clk        (clk),
    .enable     (skid0_load || !rst_n),
    .test_enable(test_enable),
    .gated_clk  (skid0_clk)
  );

  cfe_clock_gate u_skid1_gate (
    .clk        (clk),
    .enable     (skid1_load || !rst_n),
    .test_enable(test_enable),
    .gated_clk  (skid1_clk)
  );

  // Load the skid entries, which skid_count qualifies
  always_ff @(posedge skid0_clk) begin
    skid0 <= (req_pop && skid_count == 2'd2) ? skid1 : skid_data;
  end

  always_ff @(posedge skid1_clk) begin
    skid1 <= skid_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= '0;
    end else begin
      skid_count <= skid_count_next;
    end
  end

  assign req_valid = skid_count != 2'd0;
  assign {req_bank, req_row, req_data} = skid0;

  // Running fragment state
  logic [6:0]           cell_index;
  logic [PAGE_BITS-1:0] current_page;
  logic [2:0]           extra_pages;
  logic [11:0]          length;
  logic                 dropped;

  logic                 transfer;
  logic                 need_page;
  logic                 fragment_dropped;
  logic                 page_ok;
  logic                 drop_now;
  logic                 cell_write;
  logic [PAGE_BITS-1:0] cell_page;
  logic [11:0]          length_next;
  logic                 close;
  logic                 close_good;
  logic [2:0]           close_pages;

  assign transfer         = cell_valid && cell_ready;
  assign need_page        = cell_index[3:0] == 4'd0;
  assign fragment_dropped = dropped || !context_head.has_page;
  assign page_ok          = spare_valid && extra_pages != MAX_EXTRA_PAGES;
  assign drop_now         = fragment_dropped || (need_page && !page_ok);
  assign cell_write       = transfer && !drop_now;
  assign length_next      = length + 12'(cell_bytes);
  assign close            = transfer && cell_last;
  assign close_good       = cell_status == STATUS_GOOD && !drop_now;
  assign close_pages      = context_head.has_page ? 3'd1 + extra_pages + 3'(need_page && !drop_now) : 3'd0;

  always_comb begin
    if (need_page) begin
      cell_page = spare_page;
    end else if (cell_index == 7'd1) begin
      cell_page = context_head.page;
    end else begin
      cell_page = current_page;
    end
  end

  // Want a page for a waiting descriptor or the next page of a live fragment
  logic page_ahead;

  assign page_ahead = cell_index[3:0] == 4'd0 && !fragment_dropped && extra_pages != MAX_EXTRA_PAGES;
  assign page_wanted = desc_valid || desc_pending || page_ahead;

  // Choose the write of the cycle
  assign desc_write = desc_pending && (skid_count != 2'd2 || req_pop) && (spare_valid || page_missing);
  assign page_take = (desc_write && spare_valid) || (transfer && need_page && !drop_now);
  assign context_push = desc_write;
  assign context_pop = close;
  assign skid_push = (desc_write && spare_valid) || cell_write;

  always_comb begin
    if (desc_write) begin
      skid_data = {2'd0, spare_page, 2'd0,
                   desc_ptime_q, 12'd0, desc_seq_q, 2'(PORT), desc_stream_q, desc_tv_q, 5'd0,
                   desc_arrival_q};
    end else begin
      skid_data = {cell_index[1:0], cell_page, cell_index[3:2], cell_data};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_index   <= 7'd1;
      extra_pages  <= '0;
      length       <= '0;
      dropped      <= 1'b0;
    end else if (close) begin
      cell_index   <= 7'd1;
      extra_pages  <= '0;
      length       <= '0;
      dropped      <= 1'b0;
    end else if (transfer) begin
      cell_index <= cell_index + 7'd1;
      length     <= length_next;
      dropped    <= drop_now;
      if (need_page && !drop_now) begin
        extra_pages <= extra_pages + 3'd1;
      end
    end
  end

  // Follow the page of the open fragment
  always_ff @(posedge clk) begin
    if (transfer && !cell_last) begin
      if (need_page && !drop_now) begin
        current_page <= spare_page;
      end else if (cell_index == 7'd1) begin
        current_page <= context_head.page;
      end
    end
  end

  // Request a link per added page
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
    end else if (transfer && need_page && !drop_now) begin
      link_valid <= 1'b1;
    end else if (link_ack) begin
      link_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer && need_page && !drop_now) begin
      link_from <= current_page;
      link_to   <= spare_page;
    end
  end

  // Hold the close message until the fragment's writes and link have left.
  // Otherwise the merge could read a cell before it is written, or a freed
  // page could be rewritten by a write still waiting in the skid.
  logic       msg_pending;
  logic [1:0] msg_barrier;

  assign msg_valid = msg_pending && msg_barrier == 2'd0 && !link_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      msg_pending  <= 1'b0;
      msg_barrier  <= '0;
      msg_stream   <= '0;
      ev_pool_drop <= 1'b0;
    end else begin
      ev_pool_drop <= close && !close_good;
      if (close) begin
        msg_pending <= 1'b1;
        msg_barrier <= skid_count_next;
        msg_stream  <= {2'(PORT), context_head.stream};
      end else begin
        if (msg_ack) begin
          msg_pending <= 1'b0;
        end
        if (req_pop && msg_barrier != 2'd0) begin
          msg_barrier <= msg_barrier - 2'd1;
        end
      end
    end
  end

  // Hold the message fields
  // msg_stream keeps its reset, because the reorder unit loads it into its read stage in every cycle,
  // and an unknown stream number there would spread into the port events of a four-state simulation.
  always_ff @(posedge clk) begin
    if (close) begin
      msg_good   <= close_good;
      msg_seq    <= context_head.seq;
      msg_page   <= context_head.page;
      msg_pages  <= close_pages;
      msg_length <= length_next;
      msg_tv     <= context_head.tv;
    end
  end

  // Drop cell_ready while a descriptor waits, so the descriptor cell
  // gets the next skid slot and every context exists before its cells.
  logic desc_pending_next;
  logic msg_pending_next;
  logic link_valid_next;
  logic [3:0] next_cell_low;

  assign desc_pending_next = desc_valid || (desc_pending && !desc_write);
  assign msg_pending_next = close || (msg_pending && !msg_ack);
  assign link_valid_next = (transfer && need_page && !drop_now) || (link_valid && !link_ack);
  assign next_cell_low = close ? 4'd1 : (transfer ? cell_index[3:0] + 4'd1 : cell_index[3:0]);

  // Hold a cell that starts a page until its grant arrives, unless the pool is empty
  logic live_next;
  logic page_wait_next;

  assign live_next = !(transfer ? drop_now : fragment_dropped)
                     && (extra_pages + 3'(transfer && need_page && !drop_now)) != MAX_EXTRA_PAGES;
  assign page_wait_next = next_cell_low == 4'd0 && live_next && !spare_next && !pool_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_pending <= 1'b0;
      cell_ready   <= 1'b0;
    end else begin
      desc_pending <= desc_pending_next;
      cell_ready   <= !desc_pending_next && skid_count_next != 2'd2 && !msg_pending_next
                      && !(link_valid_next && next_cell_low == 4'd0) && !page_wait_next;
    end
  end

endmodule
