// Per-stream reorder
module cfe_reorder
  import cfe_pkg::*;
#(
  parameter int QUEUE_DEPTH = 3
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_enable,

  input  logic [PORTS-1:0]                  msg_valid,
  input  logic [PORTS-1:0]                  msg_good,
  input  logic [PORTS-1:0][STREAM_BITS-1:0] msg_stream,
  input  logic [PORTS-1:0][7:0]             msg_seq,
  input  logic [PORTS-1:0][PAGE_BITS-1:0]   msg_page,
  input  logic [PORTS-1:0][2:0]             msg_pages,
  input  logic [PORTS-1:0][11:0]            msg_length,
  input  logic [PORTS-1:0]                  msg_tv,
  input  logic [PORTS-1:0][31:0]            msg_ptime,
  output logic [PORTS-1:0]                  msg_ack,

  input  logic [7:0]                        reorder_timeout,

  output logic                              free_valid,
  output logic [PAGE_BITS-1:0]              free_page,
  output logic [2:0]                        free_count,
  input  logic [2:0]                        free_space,

  output logic                              rel_valid,
  output logic [1:0]                        rel_port,
  output logic [PAGE_BITS-1:0]              rel_page,
  output logic [11:0]                       rel_length,
  output logic                              rel_tv,
  output logic [31:0]                       rel_ptime,
  output logic [2:0]                        rel_lost,
  input  logic [PORTS-1:0]                  queue_pop,

  output logic [PORTS-1:0]                  ev_duplicate,
  output logic [PORTS-1:0]                  ev_timeout,
  output logic [PORTS-1:0][7:0]             lost_add
);

  localparam int CREDIT_BITS = $clog2(QUEUE_DEPTH + 1);

  localparam logic [1:0] SLOT_EMPTY     = 2'd0;
  localparam logic [1:0] SLOT_COMMITTED = 2'd1;
  localparam logic [1:0] SLOT_HOLE      = 2'd2;

  localparam logic [1:0] OP_MSG   = 2'd1;
  localparam logic [1:0] OP_STEP  = 2'd2;
  localparam logic [1:0] OP_DRAIN = 2'd3;

  typedef struct packed {
    logic [7:0]      base;
    logic [3:0][1:0] slot;
    logic [2:0]      lost;
  } stream_t;

  typedef struct packed {
    logic                 good;
    logic [7:0]           seq;
    logic [PAGE_BITS-1:0] page;
    logic [2:0]           pages;
    logic [11:0]          length;
    logic                 tv;
    logic [31:0]          ptime;
  } message_t;

  function automatic logic [2:0] saturate_lost(input logic [2:0] count, input logic [7:0] add);
    logic [8:0] sum;
    sum = 9'(count) + 9'(add);
    return (sum > 9'd7) ? 3'd7 : sum[2:0];
  endfunction

  function automatic logic [6:0] find_first(input logic [63:0] bits);
    logic [7:0] group_any;
    logic [2:0] group_index;
    logic [7:0] group_bits;
    logic [2:0] bit_index;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |bits[8*g +: 8];
    end
    group_index = '0;
    for (int g = 7; g >= 0; g--) begin
      if (group_any[g]) begin
        group_index = 3'(g);
      end
    end
    group_bits = bits[8*group_index +: 8];
    bit_index = '0;
    for (int i = 7; i >= 0; i--) begin
      if (group_bits[i]) begin
        bit_index = 3'(i);
      end
    end
    return {|group_any, group_index, bit_index};
  endfunction

  // Per-stream state
  stream_t [STREAMS-1:0]             streams;
  logic [STREAMS-1:0][8:0]           stamps;
  logic [STREAMS-1:0]                expired;

  logic                              r2_valid;
  logic [1:0]                        r2_op;
  logic [STREAM_BITS-1:0]            r2_stream;
  stream_t                           r2_state;
  logic                              r2_expired;
  message_t                          r2_msg;
  stream_t                           r2_next;
  logic                              r2_write;
  logic                              r2_refresh;

  logic [8:0]                        tick_count;

  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    logic       stream_clk;
    stream_t    state;
    logic [8:0] stamp;

    cfe_clock_gate u_gate (
      .clk        (clk),
      .enable     ((r2_write && r2_stream == 6'(s)) || !rst_n),
      .test_enable(test_enable),
      .gated_clk  (stream_clk)
    );

    always_ff @(posedge stream_clk) begin
      if (!rst_n) begin
        state <= '0;
        stamp <= '0;
      end else begin
        state <= r2_next;
        stamp <= tick_count;
      end
    end

    assign streams[s] = state;
    assign stamps[s] = stamp;
  end

  // Count release queue credits
  logic [PORTS-1:0][CREDIT_BITS-1:0] credit;
  logic [PORTS-1:0]      credit_room;
  logic [PORTS-1:0]      release_port;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      credit_room[p] = credit[p] > CREDIT_BITS'(r2_valid && r2_op != OP_MSG && r2_stream[5:4] == 2'(p));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= {PORTS{CREDIT_BITS'(QUEUE_DEPTH)}};
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        credit[p] <= credit[p] - CREDIT_BITS'(release_port[p]) + CREDIT_BITS'(queue_pop[p]);
      end
    end
  end

  // Mark streams with a head to step
  logic [STREAMS-1:0] step_needed;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      logic [1:0] head;
      logic       any_committed;
      head = streams[s].slot[streams[s].base[1:0]];
      any_committed = 1'b0;
      for (int i = 0; i < 4; i++) begin
        any_committed = any_committed | (streams[s].slot[i] == SLOT_COMMITTED);
      end
      step_needed[s] = ((head == SLOT_COMMITTED && credit_room[s / 16])
                        || head == SLOT_HOLE
                        || (head == SLOT_EMPTY && any_committed && expired[s]))
                       && !(r2_valid && r2_stream == 6'(s));
    end
  end

  // Pick the next operation
  logic                   draining;
  logic [STREAM_BITS-1:0] pending_stream;
  message_t               pending_msg;

  logic [5:0]             step_last;
  logic [63:0]            step_after;
  logic [6:0]             step_first_after;
  logic [6:0]             step_first;
  logic                   step_any;
  logic [5:0]             step_pick;

  assign step_after = step_needed & ~((64'd2 << step_last) - 64'd1);
  assign step_first_after = find_first(step_after);
  assign step_first = find_first(step_needed);
  assign step_any = step_first[6];
  assign step_pick = step_first_after[6] ? step_first_after[5:0] : step_first[5:0];

  logic [1:0]       msg_last;
  logic [PORTS-1:0] msg_open;
  logic             msg_any;
  logic [1:0]       msg_pick;
  logic             msg_allowed;

  assign msg_open = msg_valid & ~msg_ack;
  assign msg_allowed = !(r2_valid && r2_op == OP_MSG) && free_space >= 3'd2;

  always_comb begin
    msg_any = 1'b0;
    msg_pick = msg_last;
    for (int i = 4; i >= 1; i--) begin
      if (msg_open[2'(msg_last + 2'(i))]) begin
        msg_any = 1'b1;
        msg_pick = 2'(msg_last + 2'(i));
      end
    end
  end

  logic                   s_valid;
  logic [1:0]             s_op;
  logic [STREAM_BITS-1:0] s_stream;
  message_t               s_msg;
  stream_t                s_state;
  logic                   s_expired;
  logic                   s_take_msg;

  always_comb begin
    s_take_msg = 1'b0;
    s_msg = pending_msg;
    if (draining) begin
      s_valid = 1'b1;
      s_op = OP_DRAIN;
      s_stream = pending_stream;
    end else if (step_any) begin
      s_valid = 1'b1;
      s_op = OP_STEP;
      s_stream = step_pick;
    end else begin
      s_valid = msg_any && msg_allowed;
      s_take_msg = s_valid;
      s_op = OP_MSG;
      s_stream = msg_stream[msg_pick];
      s_msg.good = msg_good[msg_pick];
      s_msg.seq = msg_seq[msg_pick];
      s_msg.page = msg_page[msg_pick];
      s_msg.pages = msg_pages[msg_pick];
      s_msg.length = msg_length[msg_pick];
      s_msg.tv = msg_tv[msg_pick];
      s_msg.ptime = msg_ptime[msg_pick];
    end
  end

  // Read state, bypassing the write
  always_comb begin
    if (r2_write && r2_stream == s_stream) begin
      s_state = r2_next;
      s_expired = r2_expired && !r2_refresh;
    end else begin
      s_state = streams[s_stream];
      s_expired = expired[s_stream];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r2_valid   <= 1'b0;
      r2_op      <= '0;
      r2_stream  <= '0;
      r2_state   <= '0;
      r2_expired <= 1'b0;
      r2_msg     <= '0;
      msg_ack    <= '0;
      msg_last   <= '0;
      step_last  <= '0;
    end else begin
      r2_valid   <= s_valid;
      r2_op      <= s_op;
      r2_stream  <= s_stream;
      r2_state   <= s_state;
      r2_expired <= s_expired;
      r2_msg     <= s_msg;
      msg_ack    <= s_take_msg ? (PORTS'(1) << msg_pick) : '0;
      if (s_take_msg) begin
        msg_last <= msg_pick;
      end
      if (!draining && step_any) begin
        step_last <= step_pick;
      end
    end
  end

  // Work out the operation
  logic [7:0]           distance;
  logic [7:0]           target;
  logic [7:0]           drain_distance;
  logic [1:0]           head_slot;
  logic [1:0]           head;
  logic                 any_committed;
  logic                 restart;
  logic                 store;
  logic                 jump;
  logic                 release_head;
  logic                 skip_head;
  logic                 timeout_skip;
  logic                 duplicate;
  logic                 start_drain;
  logic                 end_drain;
  logic [7:0]           lost_now;
  logic                 hole_mark;

  assign distance = r2_msg.seq - r2_state.base;
  assign target = r2_msg.seq - 8'd3;
  assign drain_distance = target - r2_state.base;
  assign head_slot = r2_state.base[1:0];
  assign head = r2_state.slot[head_slot];

  always_comb begin
    any_committed = 1'b0;
    for (int i = 0; i < 4; i++) begin
      any_committed = any_committed | (r2_state.slot[i] == SLOT_COMMITTED);
    end
  end

  assign restart = r2_expired && !any_committed;

  always_comb begin
    store        = 1'b0;
    jump         = 1'b0;
    release_head = 1'b0;
    skip_head    = 1'b0;
    timeout_skip = 1'b0;
    duplicate    = 1'b0;
    start_drain  = 1'b0;
    end_drain    = 1'b0;
    hole_mark    = 1'b0;
    if (r2_valid) begin
      case (r2_op)
        OP_MSG: begin
          if (r2_msg.good) begin
            if (restart) begin
              jump = 1'b1;
            end else if (distance < 8'd4) begin
              duplicate = r2_state.slot[r2_msg.seq[1:0]] != SLOT_EMPTY;
              store = !duplicate;
            end else if (distance[7]) begin
              duplicate = 1'b1;
            end else begin
              start_drain = 1'b1;
            end
          end else if (!restart) begin
            hole_mark = distance < 8'd4 && r2_state.slot[r2_msg.seq[1:0]] == SLOT_EMPTY;
          end
        end
        OP_STEP: begin
          if (head == SLOT_COMMITTED) begin
            release_head = credit[r2_stream[5:4]] != '0;
          end else if (head == SLOT_HOLE) begin
            skip_head = 1'b1;
          end else begin
            timeout_skip = any_committed && r2_expired;
          end
        end
        default: begin
          if (draining) begin
            if (drain_distance == 8'd0) begin
              store = 1'b1;
              end_drain = 1'b1;
            end else if (drain_distance >= 8'd4 && !any_committed) begin
              jump = 1'b1;
              end_drain = 1'b1;
            end else if (head == SLOT_COMMITTED) begin
              release_head = credit[r2_stream[5:4]] != '0;
            end else begin
              skip_head = 1'b1;
            end
          end
        end
      endcase
    end
  end

  // New stream state
  always_comb begin
    r2_next = r2_state;
    lost_now = '0;
    if (jump) begin
      r2_next.base = (r2_op == OP_MSG) ? r2_msg.seq : target;
      r2_next.slot = '0;
      r2_next.slot[r2_msg.seq[1:0]] = r2_msg.good ? SLOT_COMMITTED : SLOT_HOLE;
      if (r2_op == OP_MSG) begin
        r2_next.lost = '0;
      end else begin
        lost_now = drain_distance;
        r2_next.lost = saturate_lost(r2_state.lost, drain_distance);
      end
    end else if (store) begin
      r2_next.slot[r2_msg.seq[1:0]] = SLOT_COMMITTED;
    end else if (hole_mark) begin
      r2_next.slot[r2_msg.seq[1:0]] = SLOT_HOLE;
    end else if (release_head) begin
      r2_next.slot[head_slot] = SLOT_EMPTY;
      r2_next.base = r2_state.base + 8'd1;
      r2_next.lost = '0;
    end else if (skip_head || timeout_skip) begin
      r2_next.slot[head_slot] = SLOT_EMPTY;
      r2_next.base = r2_state.base + 8'd1;
      lost_now = 8'd1;
      r2_next.lost = saturate_lost(r2_state.lost, 8'd1);
    end
  end

  assign r2_write = r2_valid && (r2_op != OP_DRAIN || draining);
  assign r2_refresh = jump || store || release_head || start_drain;

  always_comb begin
    release_port = '0;
    if (release_head) begin
      release_port[r2_stream[5:4]] = 1'b1;
    end
  end

  // Hold a fragment ahead of the window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining       <= 1'b0;
      pending_stream <= '0;
      pending_msg    <= '0;
    end else if (start_drain) begin
      draining       <= 1'b1;
      pending_stream <= r2_stream;
      pending_msg    <= r2_msg;
    end else if (end_drain) begin
      draining       <= 1'b0;
    end
  end

  // Age streams on a tick of 256 cycles. Each stream is checked every 64
  // cycles, well before its 9-bit stamp can wrap, and expired stays set.
  logic [7:0] prescale;
  logic [5:0] scan_index;
  logic [8:0] scan_age;

  assign scan_age = tick_count - stamps[scan_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prescale   <= '0;
      tick_count <= '0;
      scan_index <= '0;
      expired    <= '1;
    end else begin
      prescale   <= prescale + 8'd1;
      scan_index <= scan_index + 6'd1;
      if (prescale == 8'hFF) begin
        tick_count <= tick_count + 9'd1;
      end
      if (scan_age > {1'b0, reorder_timeout}) begin
        expired[scan_index] <= 1'b1;
      end
      if (r2_write && r2_refresh) begin
        expired[r2_stream] <= 1'b0;
      end
    end
  end

  // Descriptor SRAM command
  logic                 sram_ce;
  logic                 sram_we;
  logic [7:0]           sram_addr;
  logic [31:0]          sram_wdata0;
  logic [31:0]          sram_wdata1;
  logic [31:0]          sram_rdata0;
  logic [31:0]          sram_rdata1;
  logic                 sram_write;

  assign sram_write = store || (jump && r2_msg.good);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_ce     <= 1'b0;
      sram_we     <= 1'b0;
      sram_addr   <= '0;
      sram_wdata0 <= '0;
      sram_wdata1 <= '0;
    end else begin
      sram_ce     <= sram_write || release_head;
      sram_we     <= sram_write;
      sram_addr   <= {r2_stream, sram_write ? r2_msg.seq[1:0] : head_slot};
      sram_wdata0 <= {13'd0, r2_msg.tv, r2_msg.length, r2_msg.page};
      sram_wdata1 <= r2_msg.ptime;
    end
  end

  cfe_sram_256x32 u_desc_sram0 (
    .clk  (clk),
    .ce   (sram_ce),
    .we   (sram_we),
    .addr (sram_addr),
    .wdata(sram_wdata0),
    .rdata(sram_rdata0)
  );

  cfe_sram_256x32 u_desc_sram1 (
    .clk  (clk),
    .ce   (sram_ce),
    .we   (sram_we),
    .addr (sram_addr),
    .wdata(sram_wdata1),
    .rdata(sram_rdata1)
  );

  // Capture releases after the read
  logic       tag1_valid;
  logic [1:0] tag1_port;
  logic [2:0] tag1_lost;
  logic       tag2_valid;
  logic [1:0] tag2_port;
  logic [2:0] tag2_lost;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag1_valid <= 1'b0;
      tag1_port  <= '0;
      tag1_lost  <= '0;
      tag2_valid <= 1'b0;
      tag2_port  <= '0;
      tag2_lost  <= '0;
      rel_valid  <= 1'b0;
      rel_port   <= '0;
      rel_lost   <= '0;
      rel_page   <= '0;
      rel_length <= '0;
      rel_tv     <= 1'b0;
      rel_ptime  <= '0;
    end else begin
      tag1_valid <= release_head;
      tag1_port  <= r2_stream[5:4];
      tag1_lost  <= r2_state.lost;
      tag2_valid <= tag1_valid;
      tag2_port  <= tag1_port;
      tag2_lost  <= tag1_lost;
      rel_valid  <= tag2_valid;
      rel_port   <= tag2_port;
      rel_lost   <= tag2_lost;
      rel_page   <= sram_rdata0[PAGE_BITS-1:0];
      rel_length <= sram_rdata0[PAGE_BITS +: 12];
      rel_tv     <= sram_rdata0[PAGE_BITS + 12];
      rel_ptime  <= sram_rdata1;
    end
  end

  // Send page frees and events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid   <= 1'b0;
      free_page    <= '0;
      free_count   <= '0;
      ev_duplicate <= '0;
      ev_timeout   <= '0;
      lost_add     <= '0;
    end else begin
      free_valid   <= (duplicate || (r2_valid && r2_op == OP_MSG && !r2_msg.good)) && r2_msg.pages != 3'd0;
      free_page    <= r2_msg.page;
      free_count   <= r2_msg.pages;
      ev_duplicate <= '0;
      ev_timeout   <= '0;
      lost_add     <= '0;
      ev_duplicate[r2_stream[5:4]] <= duplicate;
      ev_timeout[r2_stream[5:4]]   <= timeout_skip;
      lost_add[r2_stream[5:4]]     <= lost_now;
    end
  end

endmodule
