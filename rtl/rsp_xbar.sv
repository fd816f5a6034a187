// Response crossbar

module rsp_xbar
  import humenne_l1d_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic [NUM_BANKS-1:0]     bank_rsp_valid,
  input  logic [CORE_BITS-1:0]     bank_rsp_core [NUM_BANKS],
  input  logic [WORD_WIDTH-1:0]    bank_rsp_data [NUM_BANKS],
  input  logic [REQ_TAG_WIDTH-1:0] bank_rsp_tag [NUM_BANKS],
  input  logic [NUM_BANKS-1:0]     bank_rsp_error,
  output logic [NUM_BANKS-1:0]     bank_rsp_pop,

  output logic [NUM_CORES-1:0]     core_rsp_valid,
  output logic [WORD_WIDTH-1:0]    core_rsp_data [NUM_CORES],
  output logic [REQ_TAG_WIDTH-1:0] core_rsp_tag [NUM_CORES],
  output logic [NUM_CORES-1:0]     core_rsp_error
);

  logic [NUM_BANKS-1:0] grant [NUM_CORES];

  for (genvar core = 0; core < NUM_CORES; core++) begin : g_core

    // Collect responses for this core
    logic [NUM_BANKS-1:0] request;
    for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_request
      assign request[bank] = bank_rsp_valid[bank] && (bank_rsp_core[bank] == CORE_BITS'(core));
    end

    // Arbitrate round robin
    logic [NUM_BANKS-1:0] pick;
    round_robin_arbiter #(
      .WIDTH (NUM_BANKS)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (request),
      .enable  (1'b1),
      .grant   (pick)
    );
    assign grant[core] = pick;
    assign core_rsp_valid[core] = |pick;

    // Select the granted response
    always_comb begin
      core_rsp_data[core] = '0;
      core_rsp_tag[core] = '0;
      core_rsp_error[core] = 1'b0;
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        core_rsp_data[core] |= pick[bank] ? bank_rsp_data[bank] : '0;
        core_rsp_tag[core] |= pick[bank] ? bank_rsp_tag[bank] : '0;
        core_rsp_error[core] |= pick[bank] && bank_rsp_error[bank];
      end
    end

  end

  // Pop every granted response
  always_comb begin
    bank_rsp_pop = '0;
    for (int core = 0; core < NUM_CORES; core++) begin
      bank_rsp_pop |= grant[core];
    end
  end

  // Check that no response goes to two cores
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_check
    logic [NUM_CORES-1:0] column;
    for (genvar core = 0; core < NUM_CORES; core++) begin : g_column
      assign column[core] = grant[core][bank];
    end
    assert property (@(posedge clk) disable iff (!rst_n) $onehot0(column));
  end

endmodule
