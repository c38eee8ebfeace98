// Four-way merge by presentation time
module cfe_merge
  import cfe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  input  logic                 rel_valid,
  input  logic [1:0]           rel_port,
  input  logic [PAGE_BITS-1:0] rel_page,
  input  logic [11:0]          rel_length,
  input  logic                 rel_tv,
  input  logic [2:0]           rel_lost,
  output logic                 rel_taken,

  output logic                 check_valid,
  output logic [1:0]           check_port,
  output logic                 check_tv,
  output logic [31:0]          check_ptime,

  input  logic                 in_valid,
  input  logic [31:0]          in_key,
  input  logic                 in_late,
  input  logic                 in_early,

  output logic                 rd_valid,
  output logic [1:0]           rd_bank,
  output logic [7:0]           rd_row,
  input  logic                 rd_data_valid,
  input  logic [CELL_BITS-1:0] rd_data,
  output logic [PAGE_BITS-1:0] page,
  input  logic [PAGE_BITS-1:0] next_page,
  output logic                 free_valid,
  output logic [PAGE_BITS-1:0] free_page,

  input  logic                 out_ready,
  output logic                 out_valid,
  output logic [63:0]          out_data,
  output logic                 out_last,

  output logic [PORTS-1:0]     ev_record
);

  // A refill takes about five cycles from the pop that makes room to its entry's arrival, in which records of two
  // words can leave twice, so each front holds four entries.
  localparam int QUEUE_DEPTH = 4;
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam int SLOT_BITS = $clog2(RELEASE_SLOTS);
  localparam int BUFFER_CELLS = 6;
  localparam int OVERLAY_BITS = 12 + 1 + 1 + 3;

  typedef struct packed {
    logic [31:0]          key;
    logic [PAGE_BITS-1:0] page;
    logic [11:0]          length;
    logic                 late;
    logic                 early;
    logic [2:0]           lost;
  } entry_t;

  typedef struct packed {
    logic [1:0]           port;
    logic [PAGE_BITS-1:0] page;
    logic [11:0]          length;
    logic                 tv;
    logic [2:0]           lost;
  } release_t;

  typedef struct packed {
    logic                    valid;
    logic                    link;
    logic [1:0]              port;
    logic [PAGE_BITS-1:0]    page;
    logic                    one_read;
    logic [OVERLAY_BITS-1:0] attrs;
  } list_tag_t;

  // Release buffer
  // A released record waits here until the merge has read the presentation time from its descriptor cell, the
  // time check has set its key, and the record has entered its queue. Its slot then returns to the reorder unit.
  // The records pass the peek, the check and their queue in release order.
  typedef struct packed {
    logic [31:0] key;
    logic        late;
    logic        early;
  } keyed_t;

  release_t [RELEASE_SLOTS-1:0] releases;
  keyed_t [RELEASE_SLOTS-1:0]   keys;
  logic [SLOT_BITS-1:0]         release_write;
  logic [SLOT_BITS-1:0]         release_peek;
  logic [SLOT_BITS-1:0]         release_check;
  logic [SLOT_BITS-1:0]         release_fill;
  logic [SLOT_BITS-1:0]         release_read;
  logic [SLOT_BITS:0]           release_held;
  logic [SLOT_BITS:0]           release_waiting;
  logic [SLOT_BITS:0]           release_ready;
  logic                         peek_issue;
  logic                         peek_return;
  logic                         place;

  for (genvar e = 0; e < RELEASE_SLOTS; e++) begin : g_release
    logic     entry_clk;
    logic     key_clk;
    release_t entry;
    keyed_t   keyed;

    cfe_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     ((rel_valid && release_write == SLOT_BITS'(e)) || !rst_n),
      .test_enable(test_enable),
      .gated_clk  (entry_clk)
    );

    cfe_clock_gate u_key_gate (
      .clk        (clk),
      .enable     ((in_valid && release_fill == SLOT_BITS'(e)) || !rst_n),
      .test_enable(test_enable),
      .gated_clk  (key_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {rel_port, rel_page, rel_length, rel_tv, rel_lost};
    end

    always_ff @(posedge key_clk) begin
      keyed <= {in_key, in_late, in_early};
    end

    assign releases[e] = entry;
    assign keys[e] = keyed;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_write   <= '0;
      release_peek    <= '0;
      release_check   <= '0;
      release_fill    <= '0;
      release_read    <= '0;
      release_held    <= '0;
      release_waiting <= '0;
      release_ready   <= '0;
      rel_taken       <= 1'b0;
    end else begin
      release_write   <= release_write + SLOT_BITS'(rel_valid);
      release_peek    <= release_peek + SLOT_BITS'(peek_issue);
      release_check   <= release_check + SLOT_BITS'(peek_return);
      release_fill    <= release_fill + SLOT_BITS'(in_valid);
      release_read    <= release_read + SLOT_BITS'(place);
      release_held    <= release_held + (SLOT_BITS + 1)'(rel_valid) - (SLOT_BITS + 1)'(place);
      release_waiting <= release_waiting + (SLOT_BITS + 1)'(rel_valid) - (SLOT_BITS + 1)'(peek_issue);
      release_ready   <= release_ready + (SLOT_BITS + 1)'(in_valid) - (SLOT_BITS + 1)'(place);
      rel_taken       <= place;
    end
  end

  // Tag pool reads until their data returns
  // The pool returns each read three cycles after rd_valid, in order.
  logic       rd_peek;
  logic [2:0] return_trail;
  logic [2:0] return_peek_trail;
  logic       cell_return;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_trail      <= '0;
      return_peek_trail <= '0;
    end else begin
      return_trail      <= {return_trail[1:0], rd_valid};
      return_peek_trail <= {return_peek_trail[1:0], rd_valid && rd_peek};
    end
  end

  assign peek_return = return_peek_trail[2];
  assign cell_return = return_trail[2] && !return_peek_trail[2];

  // Pass the presentation time to the time check
  // The descriptor cell holds the presentation time in its top 32 bits.
  logic check_clk;

  cfe_clock_gate u_check_gate (
    .clk        (clk),
    .enable     (peek_return || !rst_n),
    .test_enable(test_enable),
    .gated_clk  (check_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= peek_return;
    end
  end

  always_ff @(posedge check_clk) begin
    check_port  <= releases[release_check].port;
    check_tv    <= releases[release_check].tv;
    check_ptime <= rd_data[127:96];
  end

  // Release queues
  // Each port's queue is a front of QUEUE_DEPTH entries in flops, which the heads are merged from, and a list
  // in the queue SRAM behind it. Every record holds its first page until the merge has read it, so the list
  // entries are kept by first page, in two rows: the key, and the link to the next entry with the record's
  // length and flags. The link row is written once the next entry arrives, so the tail's length and flags
  // wait in flops. A record enters the front only while its port's list is empty and no refill is on its way.
  entry_t [PORTS-1:0][QUEUE_DEPTH-1:0] queue;
  logic [PORTS-1:0][COUNT_BITS-1:0]    queue_count;
  logic [PORTS-1:0]                    push;
  logic [PORTS-1:0]                    pop;
  logic [PORTS-1:0]                    settled;
  release_t                            head_release;
  keyed_t                              head_keyed;
  entry_t                              head_entry;
  logic [1:0]                          head_port;
  logic                                head_ready;
  logic [PORTS-1:0]                    enter;
  logic                                append;

  assign head_release = releases[release_read];
  assign head_keyed = keys[release_read];
  assign head_port = head_release.port;
  assign head_ready = release_ready != '0;
  assign head_entry.key    = head_keyed.key;
  assign head_entry.page   = head_release.page;
  assign head_entry.length = head_release.length;
  assign head_entry.late   = head_keyed.late;
  assign head_entry.early  = head_keyed.early;
  assign head_entry.lost   = head_release.lost;

  logic [PORTS-1:0][PAGE_BITS:0]        list_count;
  logic [PORTS-1:0][PAGE_BITS-1:0]      list_head;
  logic [PORTS-1:0][PAGE_BITS-1:0]      list_tail;
  logic [PORTS-1:0][OVERLAY_BITS-1:0]   tail_attrs;
  logic [PORTS-1:0][1:0]                refill_pending;

  // Queue SRAM command
  logic                    list_ce;
  logic                    list_we;
  logic [7:0]              list_addr;
  logic [31:0]             list_wdata;
  logic [31:0]             list_rdata;
  list_tag_t               command_tag;
  list_tag_t               return_tag;
  logic                    link_write;
  logic [PAGE_BITS-1:0]    link_page;
  logic [PAGE_BITS-1:0]    link_next;
  logic [OVERLAY_BITS-1:0] link_attrs;
  logic                    second_read;
  logic [1:0]              second_port;
  logic [PAGE_BITS-1:0]    second_page;
  logic                    link_return;
  logic                    key_return;
  logic [PAGE_BITS-1:0]    return_next;

  assign link_return = return_tag.valid && return_tag.link;
  assign key_return = return_tag.valid && !return_tag.link;
  assign return_next = list_rdata[OVERLAY_BITS +: PAGE_BITS];

  // Pick a list to refill its front round robin
  // A refill reads the link row and then the key row, or only the key row of a list's last entry. The head
  // that a returning link row gives is used at once, so one list can start a refill every second cycle.
  logic [PORTS-1:0]     refill_room;
  logic                 refill_free;
  logic                 refill_any;
  logic                 refill_start;
  logic [1:0]           refill_pick;
  logic [1:0]           refill_last;
  logic [PAGE_BITS-1:0] refill_head;
  logic                 refill_two;

  always_comb begin
    for (int q = 0; q < PORTS; q++) begin
      refill_room[q] = list_count[q] != '0
                       && (3'(queue_count[q]) + 3'(refill_pending[q])) < 3'(QUEUE_DEPTH);
    end
    refill_any = 1'b0;
    refill_pick = refill_last;
    for (int i = 4; i >= 1; i--) begin
      if (refill_room[2'(refill_last + 2'(i))]) begin
        refill_any = 1'b1;
        refill_pick = 2'(refill_last + 2'(i));
      end
    end
  end

  assign refill_free = !second_read && !link_write;
  assign refill_start = refill_any && refill_free;
  assign refill_head = (link_return && return_tag.port == refill_pick) ? return_next : list_head[refill_pick];
  assign refill_two = list_count[refill_pick] != (PAGE_BITS + 1)'(1);

  // Place the record at the head of the release buffer
  // A refill goes ahead of an append, and an append takes the queue SRAM for two cycles.
  always_comb begin
    for (int q = 0; q < PORTS; q++) begin
      enter[q] = head_ready && head_port == 2'(q) && list_count[q] == '0 && refill_pending[q] == '0
                 && queue_count[q] != COUNT_BITS'(QUEUE_DEPTH);
    end
  end

  assign append = head_ready && !(|enter) && !refill_start && !second_read && !link_write;
  assign place = (|enter) || append;

  // Issue one command a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_ce           <= 1'b0;
      list_we           <= 1'b0;
      command_tag.valid <= 1'b0;
      return_tag.valid  <= 1'b0;
      link_write        <= 1'b0;
      second_read       <= 1'b0;
    end else begin
      list_ce           <= append || link_write || refill_start || second_read;
      list_we           <= append || link_write;
      command_tag.valid <= refill_start || second_read;
      return_tag.valid  <= command_tag.valid;
      link_write        <= append && list_count[head_port] != '0;
      second_read       <= refill_start && refill_two;
    end
  end

  // The SRAM reads address, data and tag only with list_ce, so they have no reset.
  always_ff @(posedge clk) begin
    if (append) begin
      list_addr  <= {head_entry.page, 2'b00};
      list_wdata <= head_entry.key;
    end else if (link_write) begin
      list_addr  <= {link_page, 2'b01};
      list_wdata <= 32'({link_next, link_attrs});
    end else if (refill_start) begin
      list_addr  <= {refill_head, 1'b0, refill_two};
    end else begin
      list_addr  <= {second_page, 2'b00};
    end
    if (append) begin
      link_page  <= list_tail[head_port];
      link_next  <= head_entry.page;
      link_attrs <= tail_attrs[head_port];
    end
    if (refill_start) begin
      second_port <= refill_pick;
      second_page <= refill_head;
    end
    command_tag.link     <= refill_start && refill_two;
    command_tag.port     <= refill_start ? refill_pick : second_port;
    command_tag.page     <= refill_start ? refill_head : second_page;
    command_tag.one_read <= refill_start && !refill_two;
    command_tag.attrs    <= tail_attrs[refill_pick];
    return_tag.link      <= command_tag.link;
    return_tag.port      <= command_tag.port;
    return_tag.page      <= command_tag.page;
    return_tag.one_read  <= command_tag.one_read;
    return_tag.attrs     <= command_tag.attrs;
  end

  cfe_sram_256x32 u_queue_sram (
    .clk  (clk),
    .ce   (list_ce),
    .we   (list_we),
    .addr (list_addr),
    .wdata(list_wdata),
    .rdata(list_rdata)
  );

  // Step the lists
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_count     <= '0;
      refill_pending <= '0;
      refill_last    <= '0;
    end else begin
      if (refill_start) begin
        refill_last <= refill_pick;
      end
      for (int q = 0; q < PORTS; q++) begin
        list_count[q] <= list_count[q] + (PAGE_BITS + 1)'(append && head_port == 2'(q))
                         - (PAGE_BITS + 1)'(refill_start && refill_pick == 2'(q));
        refill_pending[q] <= refill_pending[q] + 2'(refill_start && refill_pick == 2'(q))
                             - 2'(key_return && return_tag.port == 2'(q));
      end
    end
  end

  // List heads, tails and the tail's fields have no reset, because list_count qualifies them.
  always_ff @(posedge clk) begin
    for (int q = 0; q < PORTS; q++) begin
      if (append && head_port == 2'(q)) begin
        list_tail[q]  <= head_entry.page;
        tail_attrs[q] <= {head_entry.length, head_entry.late, head_entry.early, head_entry.lost};
      end
      if (append && head_port == 2'(q) && list_count[q] == '0) begin
        list_head[q] <= head_entry.page;
      end else if (link_return && return_tag.port == 2'(q)) begin
        list_head[q] <= return_next;
      end
    end
  end

  // Rebuild the refilled entry
  logic [OVERLAY_BITS-1:0] fetched_attrs;
  entry_t                  refill_entry;
  logic [OVERLAY_BITS-1:0] refill_attrs;

  always_ff @(posedge clk) begin
    if (link_return) begin
      fetched_attrs <= list_rdata[OVERLAY_BITS-1:0];
    end
  end

  assign refill_attrs = return_tag.one_read ? return_tag.attrs : fetched_attrs;
  assign refill_entry.key    = list_rdata;
  assign refill_entry.page   = return_tag.page;
  assign refill_entry.length = refill_attrs[OVERLAY_BITS-1 -: 12];
  assign refill_entry.late   = refill_attrs[4];
  assign refill_entry.early  = refill_attrs[3];
  assign refill_entry.lost   = refill_attrs[2:0];

  // Check the queues
  // The checks are armed once the reset has been seen asserted, since before it the registers hold whatever
  // they powered up with.
  logic check_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (check_armed && rst_n) begin
      assert (!(rel_valid && release_held == (SLOT_BITS + 1)'(RELEASE_SLOTS)));
      assert (rd_data_valid == return_trail[2]);
      assert (!(in_valid && release_fill == release_check));
      assert (!(append && (link_write || second_read)));
      for (int q = 0; q < PORTS; q++) begin
        assert (!(append && head_port == 2'(q) && list_count[q] == (PAGE_BITS + 1)'(PAGES)));
        assert (!(append && head_port == 2'(q) && list_count[q] == '0 && link_return && return_tag.port == 2'(q)));
        assert (!(enter[q] && key_return && return_tag.port == 2'(q)));
      end
    end
  end

  // Queue entries have no reset, because queue_count and settled qualify every read of them.
  for (genvar q = 0; q < PORTS; q++) begin : g_queue
    entry_t push_entry;
    logic   refill_push;

    // A front takes its own refill, and otherwise the record at the head of the release buffer
    assign refill_push = key_return && return_tag.port == 2'(q);
    assign push[q] = enter[q] || refill_push;
    assign push_entry = refill_push ? refill_entry : head_entry;

    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
      logic   entry_clk;
      logic   load_push;
      logic   shift;
      entry_t entry;

      assign shift = pop[q];
      assign load_push = push[q] && (queue_count[q] - COUNT_BITS'(pop[q])) == COUNT_BITS'(i);

      cfe_clock_gate u_gate (
        .clk        (clk),
        .enable     (shift || load_push || !rst_n),
        .test_enable(test_enable),
        .gated_clk  (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        if (load_push || i == QUEUE_DEPTH - 1) begin
          entry <= push_entry;
        end else begin
          entry <= queue[q][(i + 1) % QUEUE_DEPTH];
        end
      end

      assign queue[q][i] = entry;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_count[q] <= '0;
        settled[q]     <= 1'b0;
      end else begin
        queue_count[q] <= queue_count[q] + COUNT_BITS'(push[q]) - COUNT_BITS'(pop[q]);
        settled[q]     <= (queue_count[q] + COUNT_BITS'(push[q]) - COUNT_BITS'(pop[q])) != '0
                          && !(push[q] && (queue_count[q] - COUNT_BITS'(pop[q])) == '0);
      end
    end
  end

  // Keep the order matrix for the heads after this cycle's pop. Bit [a][b]
  // (a < b) is set when head a goes first, and a head pushed into an empty
  // queue waits one cycle (settled) until its bits are computed.
  function automatic logic goes_first(input logic [31:0] lower, input logic [31:0] upper);
    return (upper - lower) < 32'h8000_0000;
  endfunction

  logic [PORTS-1:0][PORTS-1:0] order;
  logic [PORTS-1:0][PORTS-1:0] order_next;

  always_comb begin
    order_next = '0;
    for (int a = 0; a < PORTS; a++) begin
      for (int b = a + 1; b < PORTS; b++) begin
        if (pop[a]) begin
          order_next[a][b] = goes_first(queue[a][1].key, queue[b][0].key);
        end else if (pop[b]) begin
          order_next[a][b] = goes_first(queue[a][0].key, queue[b][1].key);
        end else begin
          order_next[a][b] = goes_first(queue[a][0].key, queue[b][0].key);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order <= '0;
    end else begin
      order <= order_next;
    end
  end

  // Select the earliest head
  logic [PORTS-1:0] candidate;
  logic [PORTS-1:0] winner;
  logic             take;
  logic [1:0]       pick;
  logic             engine_ready;

  always_comb begin
    for (int q = 0; q < PORTS; q++) begin
      candidate[q] = queue_count[q] != '0 && settled[q];
    end
    for (int q = 0; q < PORTS; q++) begin
      winner[q] = candidate[q];
      for (int j = 0; j < PORTS; j++) begin
        if (j < q) begin
          winner[q] = winner[q] && (!candidate[j] || !order[j][q]);
        end else if (j > q) begin
          winner[q] = winner[q] && (!candidate[j] || order[q][j]);
        end
      end
    end
    pick = '0;
    for (int q = PORTS - 1; q >= 0; q--) begin
      if (candidate[q]) begin
        pick = 2'(q);
      end
    end
    for (int q = PORTS - 1; q >= 0; q--) begin
      if (winner[q]) begin
        pick = 2'(q);
      end
    end
  end

  // Wait for a head that is on its way
  // A port whose list holds records has a valid head even while its front is empty or its refilled head is not
  // yet settled, so no other head is taken until that head can be compared.
  logic [PORTS-1:0] hidden;

  always_comb begin
    for (int q = 0; q < PORTS; q++) begin
      hidden[q] = !candidate[q] && (list_count[q] != '0 || refill_pending[q] != '0);
    end
  end

  assign take = engine_ready && |candidate && !(|hidden);
  assign pop = take ? (PORTS'(1) << pick) : '0;

  // Read engine
  logic [PAGE_BITS-1:0] record_page;
  logic [11:0]          record_length;
  logic                 record_late;
  logic                 record_early;
  logic [2:0]           record_lost;
  logic                 active;
  logic [6:0]           cell_number;
  logic [6:0]           last_cell;
  logic                 final_two;
  logic [OVERLAY_BITS-1:0] overlay;
  logic [2:0]           final_bytes;
  logic [PAGE_BITS-1:0] next_page_q;
  logic                 buffer_room;
  logic                 issue;
  logic                 issue_last;

  assign record_page   = queue[pick][0].page;
  assign record_length = queue[pick][0].length;
  assign record_late   = queue[pick][0].late;
  assign record_early  = queue[pick][0].early;
  assign record_lost   = queue[pick][0].lost;
  assign issue_last = issue && cell_number == last_cell;
  assign engine_ready = !active || issue_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active      <= 1'b0;
      cell_number <= '0;
    end else begin
      if (take) begin
        active      <= 1'b1;
        cell_number <= '0;
      end else if (issue_last) begin
        active <= 1'b0;
      end else if (issue) begin
        cell_number <= cell_number + 7'd1;
      end
    end
  end

  // Hold the record that active qualifies
  always_ff @(posedge clk) begin
    next_page_q <= next_page;
    if (take) begin
      page        <= record_page;
      last_cell   <= 7'((record_length + 12'd15) >> 4);
      final_two   <= ((record_length + 12'd7) & 12'd8) == 12'd0;
      overlay     <= {record_length, record_late, record_early, record_lost};
      final_bytes <= record_length[2:0];
    end else if (issue && !issue_last && cell_number[3:0] == 4'd15) begin
      page <= next_page_q;
    end
  end

  // Free a page two cycles after its last read has issued, so the read
  // reaches the bank before any new owner can write the page.
  logic                 free_early;
  logic [PAGE_BITS-1:0] free_early_page;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid   <= 1'b0;
      rd_peek    <= 1'b0;
      free_early <= 1'b0;
      free_valid <= 1'b0;
      ev_record  <= '0;
    end else begin
      rd_valid   <= issue || peek_issue;
      rd_peek    <= peek_issue;
      free_early <= issue_last || (issue && cell_number[3:0] == 4'd15);
      free_valid <= free_early;
      ev_record  <= rel_valid ? (PORTS'(1) << rel_port) : '0;
    end
  end

  always_ff @(posedge clk) begin
    rd_bank         <= peek_issue ? 2'd0 : cell_number[1:0];
    rd_row          <= peek_issue ? {releases[release_peek].page, 2'b00} : {page, cell_number[3:2]};
    free_early_page <= page;
    free_page       <= free_early_page;
  end

  // Reserve a buffer entry for each read, because the SRAM output is
  // valid for one cycle only and must be captured then.
  typedef struct packed {
    logic                    header;
    logic                    last;
    logic                    two_words;
    logic [OVERLAY_BITS-1:0] overlay;
    logic [2:0]              final_bytes;
  } meta_t;

  logic [BUFFER_CELLS-1:0][CELL_BITS-1:0] buffer_data;
  meta_t [BUFFER_CELLS-1:0]               buffer_meta;
  logic [BUFFER_CELLS-1:0]                buffer_filled;
  logic [2:0]                             reserve_index;
  logic [2:0]                             fill_index;
  logic [2:0]                             read_index;
  logic [2:0]                             reserved;
  meta_t                                  issue_meta;
  logic                                   entry_done;
  logic                                   word_push;

  assign buffer_room = reserved != 3'(BUFFER_CELLS);

  // Share the pool's read port with the peeks
  // A peek goes ahead of the engine only while five cells or more are reserved, so the delay never
  // leaves the output without a word.
  logic engine_want;

  assign engine_want = active && buffer_room;
  assign peek_issue = release_waiting != '0 && !(engine_want && reserved < 3'd5);
  assign issue = engine_want && !peek_issue;

  assign issue_meta.header      = cell_number == 7'd0;
  assign issue_meta.last        = cell_number == last_cell;
  assign issue_meta.two_words   = cell_number != last_cell || final_two;
  assign issue_meta.overlay     = overlay;
  assign issue_meta.final_bytes = final_bytes;

  // Buffer entries have no reset, because reserved and buffer_filled qualify every read of them.
  for (genvar e = 0; e < BUFFER_CELLS; e++) begin : g_buffer
    logic                 data_clk;
    logic                 meta_clk;
    logic [CELL_BITS-1:0] data;
    meta_t                meta;

    cfe_clock_gate u_data_gate (
      .clk        (clk),
      .enable     ((cell_return && fill_index == 3'(e)) || !rst_n),
      .test_enable(test_enable),
      .gated_clk  (data_clk)
    );

    cfe_clock_gate u_meta_gate (
      .clk        (clk),
      .enable     ((issue && reserve_index == 3'(e)) || !rst_n),
      .test_enable(test_enable),
      .gated_clk  (meta_clk)
    );

    always_ff @(posedge data_clk) begin
      data <= rd_data;
    end

    always_ff @(posedge meta_clk) begin
      meta <= issue_meta;
    end

    assign buffer_data[e] = data;
    assign buffer_meta[e] = meta;
  end

  function automatic logic [2:0] next_index(input logic [2:0] index);
    return (index == 3'(BUFFER_CELLS - 1)) ? 3'd0 : index + 3'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserve_index <= '0;
      fill_index    <= '0;
      read_index    <= '0;
      reserved      <= '0;
      buffer_filled <= '0;
    end else begin
      if (issue) begin
        reserve_index <= next_index(reserve_index);
      end
      if (cell_return) begin
        fill_index <= next_index(fill_index);
        buffer_filled[fill_index] <= 1'b1;
      end
      if (word_push && entry_done) begin
        read_index <= next_index(read_index);
        buffer_filled[read_index] <= 1'b0;
      end
      reserved <= reserved + 3'(issue) - 3'(word_push && entry_done);
    end
  end

  // Cut cells into words
  logic [CELL_BITS-1:0] cell_data;
  meta_t                cell_meta;
  logic                 half;
  logic [63:0]          word;
  logic                 word_last;
  logic [63:0]          byte_mask;
  logic                 skid_room;

  assign cell_data = buffer_data[read_index];
  assign cell_meta = buffer_meta[read_index];
  assign entry_done = half || !cell_meta.two_words;
  assign word_last = cell_meta.last && entry_done;
  assign word_push = buffer_filled[read_index] && skid_room;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      byte_mask[8*i +: 8] = (cell_meta.final_bytes == 3'd0 || 3'(i) < cell_meta.final_bytes) ? 8'hFF : 8'h00;
    end
    if (!half) begin
      word = cell_data[63:0];
    end else if (cell_meta.header) begin
      word = {cell_data[127:96], cell_meta.overlay[16:5], cell_data[83:69], cell_meta.overlay[4:0]};
    end else begin
      word = cell_data[127:64];
    end
    if (word_last && !cell_meta.header) begin
      word = word & byte_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half <= 1'b0;
    end else if (word_push) begin
      half <= !entry_done;
    end
  end

  // Output skid
  // The last flags keep their reset, because out_last loads from them even while the skid is empty.
  logic [1:0][63:0] skid_word;
  logic [1:0]       skid_last;
  logic             skid_write;
  logic             skid_read;
  logic [1:0]       skid_count;
  logic             out_load;
  logic             skid_pop;

  assign skid_room = skid_count != 2'd2;
  assign out_load = out_ready || !out_valid;
  assign skid_pop = out_load && skid_count != 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_last  <= '0;
      skid_write <= 1'b0;
      skid_read  <= 1'b0;
      skid_count <= '0;
    end else begin
      if (word_push) begin
        skid_last[skid_write] <= word_last;
        skid_write <= !skid_write;
      end
      if (skid_pop) begin
        skid_read <= !skid_read;
      end
      skid_count <= skid_count + 2'(word_push) - 2'(skid_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (word_push) begin
      skid_word[skid_write] <= word;
    end
  end

  // Output register
  // out_data has no reset, because out_valid qualifies every word.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last  <= 1'b0;
    end else if (out_load) begin
      out_valid <= skid_count != 2'd0;
      out_last  <= skid_last[skid_read];
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_data <= skid_word[skid_read];
    end
  end

endmodule
