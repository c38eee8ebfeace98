// Ingress to bank crossbar
module cfe_xbar
  import cfe_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic [PORTS-1:0]                req_valid,
  input  logic [PORTS-1:0][1:0]           req_bank,
  input  logic [PORTS-1:0][7:0]           req_row,
  input  logic [PORTS-1:0][CELL_BITS-1:0] req_data,
  output logic [PORTS-1:0]                req_pop,

  input  logic                            rd_valid,
  input  logic [1:0]                      rd_bank,

  output logic [BANKS-1:0]                wr_valid,
  output logic [BANKS-1:0][7:0]           wr_row,
  output logic [BANKS-1:0][CELL_BITS-1:0] wr_data
);

  logic [BANKS-1:0][PORTS-1:0] grant;
  logic [BANKS-1:0][PORTS-1:0] grant_q;
  logic [BANKS-1:0][1:0]       last_port;

  // A port pops the cycle after its registered grant, so its head is
  // hidden from every arbiter in that cycle to avoid a second grant.
  always_comb begin
    req_pop = '0;
    for (int b = 0; b < BANKS; b++) begin
      req_pop = req_pop | grant_q[b];
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [PORTS-1:0] request;
    logic             any;
    logic [1:0]       pick;

    // Collect requests, yielding to reads
    always_comb begin
      for (int p = 0; p < PORTS; p++) begin
        request[p] = req_valid[p] && !req_pop[p] && req_bank[p] == 2'(b)
                     && !(rd_valid && rd_bank == 2'(b));
      end
    end

    // Arbitrate round robin
    always_comb begin
      any = 1'b0;
      pick = last_port[b];
      for (int i = 4; i >= 1; i--) begin
        if (request[2'(last_port[b] + 2'(i))]) begin
          any = 1'b1;
          pick = 2'(last_port[b] + 2'(i));
        end
      end
      grant[b] = any ? (PORTS'(1) << pick) : '0;
    end

    // Steer the granted request
    always_comb begin
      wr_valid[b] = any;
      wr_row[b] = '0;
      wr_data[b] = '0;
      for (int p = 0; p < PORTS; p++) begin
        wr_row[b] = wr_row[b] | (req_row[p] & {8{grant[b][p]}});
        wr_data[b] = wr_data[b] | (req_data[p] & {CELL_BITS{grant[b][p]}});
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        grant_q[b]   <= '0;
        last_port[b] <= '0;
      end else begin
        grant_q[b] <= grant[b];
        if (any) begin
          last_port[b] <= pick;
        end
      end
    end
  end

endmodule
