// AHB-Lite register block
module cfe_regs
  import cfe_pkg::*;
(
  input  logic         hclk,
  input  logic         hresetn_sync,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,
  output logic         irq,

  input  logic         core_clk,
  input  logic         core_rst_n_sync,
  input  logic         test_enable,

  output logic [3:0]   cfg_req,
  output logic         cfg_write,
  output logic [7:0]   cfg_addr,
  output logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_ack,
  input  logic [127:0] cfg_rdata,

  output logic         time_load,
  output logic         time_step,
  output logic [63:0]  load_ns,
  output logic [27:0]  load_frac,
  output logic [63:0]  step_ns,
  output logic [27:0]  step_frac,
  output logic [31:0]  rate,
  input  logic [63:0]  time_ns,
  input  logic [27:0]  time_frac,

  output logic [31:0]  max_transit,
  output logic [7:0]   reorder_timeout,

  input  logic [3:0]   ev_pool_drop,
  input  logic [3:0]   ev_duplicate,
  input  logic [3:0]   ev_timeout,
  input  logic [3:0]   ev_late,
  input  logic [3:0]   ev_early,
  input  logic [3:0]   ev_record,
  input  logic [31:0]  lost_add
);

  localparam int COUNTERS = 7;

  // Word offsets of the top registers
  localparam logic [4:0] WORD_INFO = 5'h00;
  localparam logic [4:0] WORD_IRQ_STATUS = 5'h02;
  localparam logic [4:0] WORD_IRQ_ENABLE = 5'h03;
  localparam logic [4:0] WORD_TIME_NS_LO = 5'h04;
  localparam logic [4:0] WORD_TIME_NS_HI = 5'h05;
  localparam logic [4:0] WORD_TIME_FRAC = 5'h06;
  localparam logic [4:0] WORD_LOAD_NS_LO = 5'h08;
  localparam logic [4:0] WORD_LOAD_NS_HI = 5'h09;
  localparam logic [4:0] WORD_LOAD_FRAC = 5'h0A;
  localparam logic [4:0] WORD_TIME_CMD = 5'h0B;
  localparam logic [4:0] WORD_STEP_NS_LO = 5'h0C;
  localparam logic [4:0] WORD_STEP_NS_HI = 5'h0D;
  localparam logic [4:0] WORD_STEP_FRAC = 5'h0E;
  localparam logic [4:0] WORD_RATE = 5'h0F;
  localparam logic [4:0] WORD_MAX_TRANSIT = 5'h10;
  localparam logic [4:0] WORD_REORDER_TIMEOUT = 5'h11;

  localparam logic [31:0] INFO_VALUE = {16'h1722, 8'(PORTS), 8'(STREAM_ENTRIES)};

  // Synchronize core status into hclk
  logic ack_c;
  logic irq_c;
  logic ack_h;
  logic core_ready_h;
  logic irq_h;

  cfe_sync #(.WIDTH(3)) u_sync_to_hclk (
    .clk(hclk),
    .async_in({ack_c, core_rst_n_sync, irq_c}),
    .sync_out({ack_h, core_ready_h, irq_h})
  );

  // AHB transfer state
  typedef enum logic [1:0] {
    AHB_IDLE,
    AHB_WAIT,
    AHB_REQUEST,
    AHB_ERROR
  } ahb_state_t;

  ahb_state_t   ahb_state_q;
  logic         hreadyout_q;
  logic         hresp_q;
  logic [31:0]  hrdata_q;
  logic         irq_q;
  logic [11:2]  ahb_addr_q;
  logic         ahb_write_q;
  logic         request_h;
  logic [31:0]  read_data_c;

  logic ahb_select;
  logic ahb_bad;
  logic bridge_idle;
  logic bridge_launch;

  assign ahb_select = hsel && htrans[1] && hready;
  assign ahb_bad = (hsize != 3'd2) || (haddr[1:0] != 2'd0) || !core_ready_h;
  assign bridge_idle = !request_h && !ack_h;
  assign bridge_launch = (ahb_state_q == AHB_WAIT) && core_ready_h && bridge_idle;

  // Run AHB data phase
  always_ff @(posedge hclk) begin
    if (!hresetn_sync) begin
      ahb_state_q <= AHB_IDLE;
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
      hrdata_q <= 32'd0;
      request_h <= 1'b0;
    end else begin
      case (ahb_state_q)
        AHB_IDLE: begin
          if (ahb_select) begin
            hreadyout_q <= 1'b0;
            hresp_q <= ahb_bad;
            if (ahb_bad) begin
              ahb_state_q <= AHB_ERROR;
            end else begin
              ahb_state_q <= AHB_WAIT;
            end
          end else begin
            hreadyout_q <= 1'b1;
            hresp_q <= 1'b0;
          end
        end

        AHB_WAIT: begin
          if (!core_ready_h) begin
            hresp_q <= 1'b1;
            ahb_state_q <= AHB_ERROR;
          end else if (bridge_idle) begin
            request_h <= 1'b1;
            ahb_state_q <= AHB_REQUEST;
          end
        end

        AHB_REQUEST: begin
          if (ack_h) begin
            request_h <= 1'b0;
            hrdata_q <= read_data_c;
            hreadyout_q <= 1'b1;
            ahb_state_q <= AHB_IDLE;
          end else if (!core_ready_h) begin
            request_h <= 1'b0;
            hresp_q <= 1'b1;
            ahb_state_q <= AHB_ERROR;
          end
        end

        default: begin
          hreadyout_q <= 1'b1;
          ahb_state_q <= AHB_IDLE;
        end
      endcase
    end
  end

  // Capture the address phase
  always_ff @(posedge hclk) begin
    if (ahb_state_q == AHB_IDLE && ahb_select) begin
      ahb_addr_q <= haddr[11:2];
      ahb_write_q <= hwrite;
    end
  end

  // Hold bridge request fields
  // These registers have no reset, so that an hresetn in mid-transfer cannot change a request that the
  // core side may still be reading. They load only while the bridge is idle.
  logic [11:2] bridge_addr;
  logic        bridge_write;
  logic [31:0] bridge_wdata;

  always_ff @(posedge hclk) begin
    if (bridge_launch) begin
      bridge_addr <= ahb_addr_q;
      bridge_write <= ahb_write_q;
      bridge_wdata <= hwdata;
    end
  end

  // Register interrupt
  always_ff @(posedge hclk) begin
    if (!hresetn_sync) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= irq_h;
    end
  end

  assign hreadyout = hreadyout_q;
  assign hresp = hresp_q;
  assign hrdata = hrdata_q;
  assign irq = irq_q;

  // Synchronize request into core_clk
  logic request_c;

  cfe_sync #(.WIDTH(1)) u_sync_to_core (
    .clk(core_clk),
    .async_in(request_h),
    .sync_out(request_c)
  );

  // Core access state
  typedef enum logic [2:0] {
    CORE_IDLE,
    CORE_SELECT,
    CORE_ACCESS,
    CORE_FORWARD,
    CORE_DONE
  } core_state_t;

  core_state_t core_state_q;
  logic [11:2] core_addr_q;
  logic        core_write_q;
  logic [31:0] core_wdata_q;
  logic [3:0]  cfg_req_q;

  logic        in_window;
  logic        in_top;
  logic        in_counters;
  logic [3:0]  port_select;
  logic        port_ack;
  logic [31:0] port_rdata;
  logic [31:0] top_read;
  logic        top_access;
  logic        top_write;
  logic        top_read_strobe;

  assign in_window = core_addr_q[11:10] == 2'b01;
  assign in_top = core_addr_q[11:7] == 5'b00000;
  assign in_counters = core_addr_q[11:7] == 5'b00001;
  assign port_select = 4'b0001 << core_addr_q[9:8];
  assign port_ack = |(cfg_ack & port_select);
  assign port_rdata = cfg_rdata[32 * core_addr_q[9:8] +: 32];
  assign top_access = (core_state_q == CORE_ACCESS) && !in_window;
  assign top_write = top_access && core_write_q && in_top;
  assign top_read_strobe = top_access && !core_write_q && in_top;

  // Step core access
  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      core_state_q <= CORE_IDLE;
      ack_c <= 1'b0;
      cfg_req_q <= 4'd0;
    end else begin
      case (core_state_q)
        CORE_IDLE: begin
          if (request_c) begin
            core_state_q <= CORE_SELECT;
          end
        end

        CORE_SELECT: begin
          core_state_q <= CORE_ACCESS;
        end

        CORE_ACCESS: begin
          if (in_window) begin
            cfg_req_q <= port_select;
            core_state_q <= CORE_FORWARD;
          end else begin
            ack_c <= 1'b1;
            core_state_q <= CORE_DONE;
          end
        end

        CORE_FORWARD: begin
          cfg_req_q <= 4'd0;
          if (port_ack) begin
            ack_c <= 1'b1;
            core_state_q <= CORE_DONE;
          end
        end

        default: begin
          if (!request_c) begin
            ack_c <= 1'b0;
            core_state_q <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // Capture request and answer
  // The captured request and the answer have no reset, because each is written before it is read. The
  // answer also holds through a core reset until hclk has seen the acknowledge drop.
  always_ff @(posedge core_clk) begin
    if (core_state_q == CORE_IDLE && request_c) begin
      core_addr_q <= bridge_addr;
      core_write_q <= bridge_write;
      core_wdata_q <= bridge_wdata;
    end
  end

  always_ff @(posedge core_clk) begin
    if (top_access) begin
      read_data_c <= top_read;
    end else if (core_state_q == CORE_FORWARD && port_ack) begin
      read_data_c <= port_rdata;
    end
  end

  assign cfg_req = cfg_req_q;
  assign cfg_write = core_write_q;
  assign cfg_addr = {core_addr_q[7:2], 2'b00};
  assign cfg_wdata = core_wdata_q;

  // Top registers
  logic [5:0]  irq_status_q;
  logic [5:0]  irq_enable_q;
  logic [31:0] snapshot_ns_hi_q;
  logic [27:0] snapshot_frac_q;
  logic [63:0] load_ns_q;
  logic [27:0] load_frac_q;
  logic [63:0] step_ns_q;
  logic [27:0] step_frac_q;
  logic [31:0] rate_q;
  logic [31:0] max_transit_q;
  logic [7:0]  reorder_timeout_q;
  logic        time_load_q;
  logic        time_step_q;
  logic        irq_core_q;

  logic [4:0]  word;
  logic [5:0]  irq_set;
  logic [5:0]  irq_clear;

  assign word = core_addr_q[6:2];

  assign irq_set[0] = |ev_pool_drop;
  assign irq_set[1] = |lost_add;
  assign irq_set[2] = |ev_timeout;
  assign irq_set[3] = |ev_late;
  assign irq_set[4] = |ev_early;
  assign irq_set[5] = |ev_duplicate;
  assign irq_clear = (top_write && word == WORD_IRQ_STATUS) ? core_wdata_q[5:0] : 6'd0;

  // Step status, interrupt and time commands
  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      irq_status_q <= 6'd0;
      time_load_q <= 1'b0;
      time_step_q <= 1'b0;
      irq_core_q <= 1'b0;
    end else begin
      irq_status_q <= (irq_status_q & ~irq_clear) | irq_set;
      irq_core_q <= |(irq_status_q & irq_enable_q);
      time_load_q <= 1'b0;
      time_step_q <= 1'b0;
      if (top_write && word == WORD_TIME_CMD) begin
        time_load_q <= core_wdata_q[0];
        time_step_q <= core_wdata_q[1];
      end
    end
  end

  // Write configuration and snapshot registers
  // Every write and the TIME_NS_LO read that loads the snapshot come with top_access, which opens their gate.
  logic config_clk;

  cfe_clock_gate u_config_gate (
    .clk        (core_clk),
    .enable     (top_access || !core_rst_n_sync),
    .test_enable(test_enable),
    .gated_clk  (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!core_rst_n_sync) begin
      irq_enable_q <= 6'd0;
      snapshot_ns_hi_q <= 32'd0;
      snapshot_frac_q <= 28'd0;
      load_ns_q <= 64'd0;
      load_frac_q <= 28'd0;
      step_ns_q <= 64'd0;
      step_frac_q <= 28'd0;
      rate_q <= 32'h0F0F_0F0F;
      max_transit_q <= 32'd2_000_000;
      reorder_timeout_q <= 8'd83;
    end else begin
      if (top_read_strobe && word == WORD_TIME_NS_LO) begin
        snapshot_ns_hi_q <= time_ns[63:32];
        snapshot_frac_q <= time_frac;
      end

      if (top_write) begin
        case (word)
          WORD_IRQ_ENABLE: irq_enable_q <= core_wdata_q[5:0];
          WORD_LOAD_NS_LO: load_ns_q[31:0] <= core_wdata_q;
          WORD_LOAD_NS_HI: load_ns_q[63:32] <= core_wdata_q;
          WORD_LOAD_FRAC: load_frac_q <= core_wdata_q[27:0];
          WORD_STEP_NS_LO: step_ns_q[31:0] <= core_wdata_q;
          WORD_STEP_NS_HI: step_ns_q[63:32] <= core_wdata_q;
          WORD_STEP_FRAC: step_frac_q <= core_wdata_q[27:0];
          WORD_RATE: rate_q <= core_wdata_q;
          WORD_MAX_TRANSIT: max_transit_q <= core_wdata_q;
          WORD_REORDER_TIMEOUT: reorder_timeout_q <= core_wdata_q[7:0];
          default: begin
          end
        endcase
      end
    end
  end

  assign irq_c = irq_core_q;
  assign time_load = time_load_q;
  assign time_step = time_step_q;
  assign load_ns = load_ns_q;
  assign load_frac = load_frac_q;
  assign step_ns = step_ns_q;
  assign step_frac = step_frac_q;
  assign rate = rate_q;
  assign max_transit = max_transit_q;
  assign reorder_timeout = reorder_timeout_q;

  // Port counters
  logic [31:0] counter_q [PORTS][COUNTERS];
  logic [7:0]  counter_add [PORTS][COUNTERS];

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      counter_add[p][0] = {7'd0, ev_pool_drop[p]};
      counter_add[p][1] = lost_add[8 * p +: 8];
      counter_add[p][2] = {7'd0, ev_duplicate[p]};
      counter_add[p][3] = {7'd0, ev_timeout[p]};
      counter_add[p][4] = {7'd0, ev_late[p]};
      counter_add[p][5] = {7'd0, ev_early[p]};
      counter_add[p][6] = {7'd0, ev_record[p]};
    end
  end

  // Count port events, each port's counters clocked only in a cycle that adds to one of them
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic port_clk;
    logic port_event;

    always_comb begin
      port_event = 1'b0;
      for (int k = 0; k < COUNTERS; k++) begin
        port_event = port_event || counter_add[p][k] != 8'd0;
      end
    end

    cfe_clock_gate u_gate (
      .clk        (core_clk),
      .enable     (port_event || !core_rst_n_sync),
      .test_enable(test_enable),
      .gated_clk  (port_clk)
    );

    for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
      logic [31:0] count;

      always_ff @(posedge port_clk) begin
        if (!core_rst_n_sync) begin
          count <= 32'd0;
        end else begin
          count <= count + {24'd0, counter_add[p][k]};
        end
      end

      assign counter_q[p][k] = count;
    end
  end

  // Select counter a cycle ahead
  // The counter select takes its own cycle because the address fans out to every counter bit. The
  // register loads in every cycle and is read only after it has loaded from the captured address, so it
  // has no reset.
  logic [31:0] counter_read_q;

  always_ff @(posedge core_clk) begin
    if (core_addr_q[4:2] == 3'd7) begin
      counter_read_q <= 32'd0;
    end else begin
      counter_read_q <= counter_q[core_addr_q[6:5]][core_addr_q[4:2]];
    end
  end

  // Select top read data
  always_comb begin
    top_read = 32'd0;
    if (in_top) begin
      case (word)
        WORD_INFO: top_read = INFO_VALUE;
        WORD_IRQ_STATUS: top_read = {26'd0, irq_status_q};
        WORD_IRQ_ENABLE: top_read = {26'd0, irq_enable_q};
        WORD_TIME_NS_LO: top_read = time_ns[31:0];
        WORD_TIME_NS_HI: top_read = snapshot_ns_hi_q;
        WORD_TIME_FRAC: top_read = {4'd0, snapshot_frac_q};
        WORD_LOAD_NS_LO: top_read = load_ns_q[31:0];
        WORD_LOAD_NS_HI: top_read = load_ns_q[63:32];
        WORD_LOAD_FRAC: top_read = {4'd0, load_frac_q};
        WORD_STEP_NS_LO: top_read = step_ns_q[31:0];
        WORD_STEP_NS_HI: top_read = step_ns_q[63:32];
        WORD_STEP_FRAC: top_read = {4'd0, step_frac_q};
        WORD_RATE: top_read = rate_q;
        WORD_MAX_TRANSIT: top_read = max_transit_q;
        WORD_REORDER_TIMEOUT: top_read = {24'd0, reorder_timeout_q};
        default: top_read = 32'd0;
      endcase
    end else if (in_counters) begin
      top_read = counter_read_q;
    end
  end

endmodule
