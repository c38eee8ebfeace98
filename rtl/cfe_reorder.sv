// Per-stream reorder
module cfe_reorder
  import cfe_pkg::*;
(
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
  output logic [2:0]                        rel_lost,
  input  logic                              rel_taken,

  output logic [PORTS-1:0]                  ev_duplicate,
  output logic [PORTS-1:0]                  ev_timeout,
  output logic [PORTS-1:0][7:0]             lost_add
);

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

  logic                              read_valid;
  logic [1:0]                        read_op;
  logic [STREAM_BITS-1:0]            read_stream;
  message_t                          read_msg;

  logic                              decide_valid;
  logic [1:0]                        decide_op;
  logic [STREAM_BITS-1:0]            decide_stream;
  stream_t                           decide_state;
  logic                              decide_expired;
  message_t                          decide_msg;
  logic [7:0]                        decide_distance;
  logic [7:0]                        decide_gap;
  stream_t                           decide_next;
  logic                              decide_refresh;
  logic                              decide_hold;
  logic                              release_stall;
  logic                              pipeline_hold;

  logic [8:0]                        tick_count;

  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    logic       stream_clk;
    stream_t    state;
    logic [8:0] stamp;

    cfe_clock_gate u_gate (
      .clk        (clk),
      .enable     ((decide_valid && decide_stream == 6'(s)) || !rst_n),
      .test_enable(test_enable),
      .gated_clk  (stream_clk)
    );

    always_ff @(posedge stream_clk) begin
      if (!rst_n) begin
        state <= '0;
      end else begin
        state <= decide_next;
      end
    end

    // The stamp has no reset. It is read only to set expired, which the reset sets, and expired is
    // cleared only in the cycle that writes the stamp.
    always_ff @(posedge stream_clk) begin
      if (decide_refresh) begin
        stamp <= tick_count;
      end
    end

    assign streams[s] = state;
    assign stamps[s] = stamp;
  end

  // Mark streams in flight
  // A stream in the read or decide stage is not picked again, so every read sees the state that
  // its previous op left and no write-back needs forwarding.
  logic [STREAMS-1:0] in_flight;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      in_flight[s] = (read_valid && read_stream == 6'(s)) || (decide_valid && decide_stream == 6'(s));
    end
  end

  // Count free release slots
  // A release holds one of the merge's slots until the merge has read the record's descriptor cell, which it
  // does whatever the output does. Steps that release wait while two slots or fewer are free, so that the other
  // ports' reports go ahead of a burst of releases, and a release that finds no slot holds the decide stage.
  logic [3:0]             release_credits;
  logic                   release_room;
  logic                   urgent_valid;
  logic [5:0]             urgent_stream;

  assign release_room = release_credits > 4'd2;

  // Mark streams with a head to step
  // A committed head or a hole at the base is due at once, and an empty base once the age has run out behind a
  // commit. Only a release waits, for a free slot, except in the stream whose commit at the base waits for the
  // next pick. No slot ever holds the fourth state code, so every head that is not empty is due.
  logic [STREAMS-1:0] head_due;
  logic [STREAMS-1:0] step_due;
  logic [STREAMS-1:0] step_needed;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      logic [1:0] head;
      logic       any_committed;
      logic       head_committed;
      head = streams[s].slot[streams[s].base[1:0]];
      any_committed = 1'b0;
      for (int i = 0; i < 4; i++) begin
        any_committed = any_committed | (streams[s].slot[i] == SLOT_COMMITTED);
      end
      head_committed = head == SLOT_COMMITTED;
      head_due[s] = head != SLOT_EMPTY;
      step_due[s] = head_due[s] || (head == SLOT_EMPTY && any_committed && expired[s]);
      step_needed[s] = step_due[s]
                       && (!head_committed || release_room || (urgent_valid && urgent_stream == 6'(s)))
                       && !in_flight[s];
    end
  end

  // Pick a stream to step
  // A commit at the base is stepped in the next pick, ahead of the round robin, so streams in sequence are
  // released in the order of their reports while other streams pass holes or time out.
  logic [5:0]             step_last;
  logic [63:0]            step_after;
  logic [6:0]             step_first_after;
  logic [6:0]             step_first;
  logic                   step_any;
  logic [5:0]             step_pick;
  logic                   urgent_pick;

  assign step_after = step_needed & ~((64'd2 << step_last) - 64'd1);
  assign step_first_after = find_first(step_after);
  assign step_first = find_first(step_needed);
  assign step_any = step_first[6];
  assign urgent_pick = urgent_valid && step_needed[urgent_stream];

  always_comb begin
    if (urgent_pick) begin
      step_pick = urgent_stream;
    end else if (step_first_after[6]) begin
      step_pick = step_first_after[5:0];
    end else begin
      step_pick = step_first[5:0];
    end
  end

  // Pick a message round robin
  // Every message in flight may still free pages, and so may the free request in its register,
  // so all of them are counted against the free queue.
  logic [1:0]       msg_last;
  logic [PORTS-1:0] msg_busy;
  logic [PORTS-1:0] msg_open;
  logic             msg_any;
  logic [1:0]       msg_pick;
  logic [2:0]       frees_in_flight;
  logic             msg_allowed;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      msg_busy[p] = (read_valid && read_stream == msg_stream[p])
                    || (decide_valid && decide_stream == msg_stream[p]);
    end
  end

  // Hold a port's next report until its releasable records have left
  // A report may fill the base of its stream, and the records behind that base are released, with the holes
  // between them passed, before any later report of the port is taken. A port's reports therefore wait while one
  // of its streams has a step due and while any op of its streams is in the read or decide stage. Every due step
  // is taken without a further report, so the hold ends by itself.
  logic [PORTS-1:0] port_held;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      port_held[p] = |step_due[(2 ** STREAM_INDEX_BITS) * p +: 2 ** STREAM_INDEX_BITS]
                     || (read_valid && read_stream[5:4] == 2'(p))
                     || (decide_valid && decide_stream[5:4] == 2'(p));
    end
  end

  assign msg_open = msg_valid & ~msg_ack & ~msg_busy & ~port_held;
  assign frees_in_flight = 3'(free_valid)
                           + 3'(read_valid && read_op == OP_MSG)
                           + 3'(decide_valid && decide_op == OP_MSG);
  assign msg_allowed = free_space > frees_in_flight;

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

  // Prefer steps to messages
  logic                   pick_valid;
  logic [1:0]             pick_op;
  logic [STREAM_BITS-1:0] pick_stream;
  message_t               pick_msg;
  logic                   pick_take_msg;

  assign pick_msg.good   = msg_good[msg_pick];
  assign pick_msg.seq    = msg_seq[msg_pick];
  assign pick_msg.page   = msg_page[msg_pick];
  assign pick_msg.pages  = msg_pages[msg_pick];
  assign pick_msg.length = msg_length[msg_pick];
  assign pick_msg.tv     = msg_tv[msg_pick];

  always_comb begin
    pick_take_msg = 1'b0;
    if (step_any) begin
      pick_valid = 1'b1;
      pick_op = OP_STEP;
      pick_stream = step_pick;
    end else begin
      pick_valid = msg_any && msg_allowed;
      pick_take_msg = pick_valid;
      pick_op = OP_MSG;
      pick_stream = msg_stream[msg_pick];
    end
  end

  // Register the pick
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid  <= 1'b0;
      read_op     <= '0;
      read_stream <= '0;
      msg_ack     <= '0;
      msg_last    <= '0;
      step_last   <= '0;
    end else begin
      msg_ack <= (pick_take_msg && !pipeline_hold) ? (PORTS'(1) << msg_pick) : '0;
      if (!pipeline_hold) begin
        read_valid  <= pick_valid;
        read_op     <= pick_op;
        read_stream <= pick_stream;
        if (pick_take_msg) begin
          msg_last <= msg_pick;
        end
        if (step_any) begin
          step_last <= step_pick;
        end
      end
    end
  end

  // Hold the message that read_valid qualifies
  always_ff @(posedge clk) begin
    if (!pipeline_hold) begin
      read_msg <= pick_msg;
    end
  end

  // Read the stream state
  stream_t    read_state;
  logic       read_expired;
  logic [7:0] read_target;
  logic [7:0] read_distance;
  logic [7:0] read_gap;

  assign read_state = streams[read_stream];
  assign read_expired = expired[read_stream];
  assign read_target = read_msg.seq - 8'd3;
  assign read_distance = read_msg.seq - read_state.base;
  assign read_gap = read_target - read_state.base;

  // Advance the decide stage
  // A commit ahead of the window stays here and passes one head a cycle while the earlier stages
  // stall. Its gap to the new base counts down with each head passed, so the decide stage never
  // subtracts the base. A release without a free slot keeps its op here unchanged.
  logic head_passed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_valid  <= 1'b0;
      decide_op     <= '0;
      decide_stream <= '0;
    end else if (decide_hold) begin
      decide_op <= OP_DRAIN;
    end else if (!release_stall) begin
      decide_valid  <= read_valid;
      decide_op     <= read_op;
      decide_stream <= read_stream;
    end
  end

  // Hold the operands that decide_valid qualifies
  always_ff @(posedge clk) begin
    if (decide_hold) begin
      decide_state <= decide_next;
      if (head_passed) begin
        decide_gap <= decide_gap - 8'd1;
      end
    end else if (!release_stall) begin
      decide_state    <= read_state;
      decide_expired  <= read_expired;
      decide_msg      <= read_msg;
      decide_distance <= read_distance;
      decide_gap      <= read_gap;
    end
  end

  // Work out the operation
  logic [7:0]           target;
  logic [1:0]           head_slot;
  logic [1:0]           head;
  logic [1:0]           seq_state;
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

  assign target = decide_msg.seq - 8'd3;
  assign head_slot = decide_state.base[1:0];
  assign head = decide_state.slot[head_slot];
  assign seq_state = decide_state.slot[decide_msg.seq[1:0]];

  always_comb begin
    any_committed = 1'b0;
    for (int i = 0; i < 4; i++) begin
      any_committed = any_committed | (decide_state.slot[i] == SLOT_COMMITTED);
    end
  end

  assign restart = decide_expired && !any_committed;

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
    release_stall = 1'b0;
    if (decide_valid) begin
      case (decide_op)
        OP_MSG: begin
          if (decide_msg.good) begin
            if (restart) begin
              jump = 1'b1;
            end else if (decide_distance < 8'd4) begin
              duplicate = seq_state != SLOT_EMPTY;
              store = !duplicate;
            end else if (decide_distance[7]) begin
              duplicate = 1'b1;
            end else begin
              start_drain = 1'b1;
            end
          end else if (!restart) begin
            hole_mark = decide_distance < 8'd4 && seq_state == SLOT_EMPTY;
          end
        end
        OP_STEP: begin
          if (head == SLOT_COMMITTED) begin
            release_head = 1'b1;
          end else if (head == SLOT_HOLE) begin
            skip_head = 1'b1;
          end else begin
            timeout_skip = any_committed && decide_expired;
          end
        end
        default: begin
          if (decide_gap == 8'd0) begin
            store = 1'b1;
            end_drain = 1'b1;
          end else if (decide_gap >= 8'd4 && !any_committed) begin
            jump = 1'b1;
            end_drain = 1'b1;
          end else if (head == SLOT_COMMITTED) begin
            release_head = 1'b1;
          end else begin
            skip_head = 1'b1;
          end
        end
      endcase
    end

    // Wait for a free release slot
    if (release_head && release_credits == '0) begin
      release_head  = 1'b0;
      release_stall = 1'b1;
    end
  end

  assign head_passed = release_head || skip_head;
  assign decide_hold = start_drain || (decide_valid && decide_op == OP_DRAIN && !end_drain);
  assign pipeline_hold = decide_hold || release_stall;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_credits <= 4'(RELEASE_SLOTS);
    end else begin
      release_credits <= release_credits - 4'(release_head) + 4'(rel_taken);
    end
  end

  // Mark a commit at the base for the next pick
  // A drain holds the pick but never commits at the base, so one mark at most waits at a time.
  logic commit_at_base;

  assign commit_at_base = decide_valid && decide_op == OP_MSG
                          && ((store && decide_distance == 8'd0) || (jump && decide_msg.good));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      urgent_valid  <= 1'b0;
      urgent_stream <= '0;
    end else if (commit_at_base) begin
      urgent_valid  <= 1'b1;
      urgent_stream <= decide_stream;
    end else if (urgent_pick && !pipeline_hold) begin
      urgent_valid  <= 1'b0;
    end
  end

  // The checks of this unit are armed once the reset has been seen asserted, since before it the registers hold
  // whatever they powered up with.
  logic check_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (check_armed && rst_n && commit_at_base) begin
      assert (!urgent_valid || (urgent_pick && !pipeline_hold));
    end
    if (check_armed && rst_n && urgent_valid) begin
      assert (step_needed[urgent_stream]);
    end
    if (check_armed && rst_n) begin
      assert (!(rel_taken && release_credits == 4'(RELEASE_SLOTS)));
    end
  end

  // Check that a report finds its port settled
  // No op of the port runs ahead of a report, so no committed head or hole at the head can appear in its port
  // after it is taken. Only an age that runs out meanwhile can make a step of the port due.
  always_ff @(posedge clk) begin
    if (check_armed && rst_n && decide_valid && decide_op == OP_MSG) begin
      assert (head_due[(2 ** STREAM_INDEX_BITS) * decide_stream[5:4] +: 2 ** STREAM_INDEX_BITS] == '0);
    end
  end

  // New stream state
  always_comb begin
    decide_next = decide_state;
    lost_now = '0;
    if (jump) begin
      decide_next.base = (decide_op == OP_MSG) ? decide_msg.seq : target;
      decide_next.slot = '0;
      decide_next.slot[decide_msg.seq[1:0]] = decide_msg.good ? SLOT_COMMITTED : SLOT_HOLE;
      if (decide_op == OP_MSG) begin
        decide_next.lost = '0;
      end else begin
        lost_now = decide_gap;
        decide_next.lost = saturate_lost(decide_state.lost, decide_gap);
      end
    end else if (store) begin
      decide_next.slot[decide_msg.seq[1:0]] = SLOT_COMMITTED;
    end else if (hole_mark) begin
      decide_next.slot[decide_msg.seq[1:0]] = SLOT_HOLE;
    end else if (release_head) begin
      decide_next.slot[head_slot] = SLOT_EMPTY;
      decide_next.base = decide_state.base + 8'd1;
      decide_next.lost = '0;
    end else if (skip_head || timeout_skip) begin
      decide_next.slot[head_slot] = SLOT_EMPTY;
      decide_next.base = decide_state.base + 8'd1;
      lost_now = 8'd1;
      decide_next.lost = saturate_lost(decide_state.lost, 8'd1);
    end
  end

  assign decide_refresh = jump || store || release_head || start_drain;

  // Age streams on a tick of 256 cycles. Each stream is checked every 64
  // cycles, well before its 9-bit stamp can wrap, and expired stays set.
  // The stamp is read a cycle ahead of its compare, since the 64-to-1 read spans the unit, and a read in the
  // cycle that writes the stream's stamp is dropped.
  logic [7:0] prescale;
  logic [5:0] scan_index;
  logic [5:0] scan_stream;
  logic [8:0] scan_stamp;
  logic       scan_valid;
  logic [8:0] scan_age;

  assign scan_age = tick_count - scan_stamp;

  // The read stamp has no reset, because scan_valid qualifies it.
  always_ff @(posedge clk) begin
    scan_stamp  <= stamps[scan_index];
    scan_stream <= scan_index;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prescale   <= '0;
      tick_count <= '0;
      scan_index <= '0;
      scan_valid <= 1'b0;
      expired    <= '1;
    end else begin
      prescale   <= prescale + 8'd1;
      scan_index <= scan_index + 6'd1;
      scan_valid <= !(decide_valid && decide_refresh && decide_stream == scan_index);
      if (prescale == 8'hFF) begin
        tick_count <= tick_count + 9'd1;
      end
      if (scan_valid && scan_age > {1'b0, reorder_timeout}) begin
        expired[scan_stream] <= 1'b1;
      end
      if (decide_valid && decide_refresh) begin
        expired[decide_stream] <= 1'b0;
      end
    end
  end

  // Descriptor SRAM command
  logic                 sram_ce;
  logic                 sram_we;
  logic [7:0]           sram_addr;
  logic [31:0]          sram_wdata;
  logic [31:0]          sram_rdata;
  logic                 sram_write;

  assign sram_write = store || (jump && decide_msg.good);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
    end else begin
      sram_ce <= sram_write || release_head;
      sram_we <= sram_write;
    end
  end

  always_ff @(posedge clk) begin
    sram_addr   <= {decide_stream, sram_write ? decide_msg.seq[1:0] : head_slot};
    sram_wdata  <= {13'd0, decide_msg.tv, decide_msg.length, decide_msg.page};
  end

  // Check for overwritten commits
  // A commit to a committed slot would lose a waiting record. The stall on streams in flight
  // rules it out, and the testbench cannot steer two ops of one stream into adjacent cycles.
  always_ff @(posedge clk) begin
    if (check_armed && rst_n && sram_write) begin
      assert (seq_state != SLOT_COMMITTED);
    end
  end

  // The presentation time stays in the record's descriptor cell in the pool, where the merge reads it.
  cfe_sram_256x32 u_desc_sram (
    .clk  (clk),
    .ce   (sram_ce),
    .we   (sram_we),
    .addr (sram_addr),
    .wdata(sram_wdata),
    .rdata(sram_rdata)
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
      tag2_valid <= 1'b0;
      rel_valid  <= 1'b0;
    end else begin
      tag1_valid <= release_head;
      tag2_valid <= tag1_valid;
      rel_valid  <= tag2_valid;
    end
  end

  always_ff @(posedge clk) begin
    tag1_port  <= decide_stream[5:4];
    tag1_lost  <= decide_state.lost;
    tag2_port  <= tag1_port;
    tag2_lost  <= tag1_lost;
    rel_port   <= tag2_port;
    rel_lost   <= tag2_lost;
    rel_page   <= sram_rdata[PAGE_BITS-1:0];
    rel_length <= sram_rdata[PAGE_BITS +: 12];
    rel_tv     <= sram_rdata[PAGE_BITS + 12];
  end

  // Send page frees and events
  always_ff @(posedge clk) begin
    free_page  <= decide_msg.page;
    free_count <= decide_msg.pages;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid   <= 1'b0;
      ev_duplicate <= '0;
      ev_timeout   <= '0;
      lost_add     <= '0;
    end else begin
      free_valid   <= (duplicate || (decide_valid && decide_op == OP_MSG && !decide_msg.good)) && decide_msg.pages != 3'd0;
      ev_duplicate <= '0;
      ev_timeout   <= '0;
      lost_add     <= '0;
      ev_duplicate[decide_stream[5:4]] <= duplicate;
      ev_timeout[decide_stream[5:4]]   <= timeout_skip;
      lost_add[decide_stream[5:4]]     <= lost_now;
    end
  end

endmodule
