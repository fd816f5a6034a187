// Request crossbar

module req_xbar
  import humenne_l1d_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic [NUM_CORES-1:0]     head_valid,
  input  logic [NUM_BANKS-1:0]     head_request [NUM_CORES],
  input  logic [ADDR_WIDTH-1:0]    head_addr [NUM_CORES],
  input  logic [OP_WIDTH-1:0]      head_op [NUM_CORES],
  input  logic [BE_WIDTH-1:0]      head_be [NUM_CORES],
  input  logic [WORD_WIDTH-1:0]    head_wdata [NUM_CORES],
  input  logic [WORD_WIDTH-1:0]    head_cmpdata [NUM_CORES],
  input  logic [REQ_TAG_WIDTH-1:0] head_tag [NUM_CORES],
  output logic [NUM_CORES-1:0]     head_pop,

  input  logic [NUM_BANKS-1:0]     bank_in_ready,
  output logic [NUM_BANKS-1:0]     bank_in_valid,
  output logic [CORE_BITS-1:0]     bank_in_core [NUM_BANKS],
  output logic [ADDR_WIDTH-1:0]    bank_in_addr [NUM_BANKS],
  output logic [OP_WIDTH-1:0]      bank_in_op [NUM_BANKS],
  output logic [BE_WIDTH-1:0]      bank_in_be [NUM_BANKS],
  output logic [WORD_WIDTH-1:0]    bank_in_wdata [NUM_BANKS],
  output logic [WORD_WIDTH-1:0]    bank_in_cmpdata [NUM_BANKS],
  output logic [REQ_TAG_WIDTH-1:0] bank_in_tag [NUM_BANKS]
);

  logic [NUM_CORES-1:0] grant [NUM_BANKS];

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank

    // Collect requests for this bank
    logic [NUM_CORES-1:0] request;
    for (genvar core = 0; core < NUM_CORES; core++) begin : g_request
      assign request[core] = head_request[core][bank];
    end

    // Arbitrate round robin
    logic [NUM_CORES-1:0] pick;
    round_robin_arbiter #(
      .WIDTH (NUM_CORES)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (request),
      .enable  (bank_in_ready[bank]),
      .grant   (pick)
    );
    assign grant[bank] = pick;
    assign bank_in_valid[bank] = |pick;

    // Select the granted head
    always_comb begin
      bank_in_core[bank] = '0;
      bank_in_addr[bank] = '0;
      bank_in_op[bank] = '0;
      bank_in_be[bank] = '0;
      bank_in_wdata[bank] = '0;
      bank_in_cmpdata[bank] = '0;
      bank_in_tag[bank] = '0;
      for (int core = 0; core < NUM_CORES; core++) begin
        bank_in_core[bank] |= pick[core] ? CORE_BITS'(core) : '0;
        bank_in_addr[bank] |= pick[core] ? head_addr[core] : '0;
        bank_in_op[bank] |= pick[core] ? head_op[core] : '0;
        bank_in_be[bank] |= pick[core] ? head_be[core] : '0;
        bank_in_wdata[bank] |= pick[core] ? head_wdata[core] : '0;
        bank_in_cmpdata[bank] |= pick[core] ? head_cmpdata[core] : '0;
        bank_in_tag[bank] |= pick[core] ? head_tag[core] : '0;
      end
    end

  end

  // Pop every granted head
  always_comb begin
    head_pop = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      head_pop |= grant[bank];
    end
  end

  // Check that no head is granted twice
  for (genvar core = 0; core < NUM_CORES; core++) begin : g_check
    logic [NUM_BANKS-1:0] column;
    for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_column
      assign column[bank] = grant[bank][core];
    end
    assert property (@(posedge clk) disable iff (!rst_n) $onehot0(column));
    assert property (@(posedge clk) disable iff (!rst_n) head_pop[core] |-> head_valid[core]);
  end

endmodule
