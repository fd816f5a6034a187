// Register block

module reg_block
  import humenne_l1d_pkg::*;
(
  input  logic                      clk_reg,
  input  logic                      reg_rst_n,
  input  logic                      core_rst_in_reg_n,

  input  logic                      clk_core,
  input  logic                      core_rst_n,
  input  logic                      reg_rst_in_core_n,

  input  logic                      reg_req,
  input  logic                      reg_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [REG_ADDR_WIDTH-1:0] reg_addr,
  input  logic [REG_DATA_WIDTH-1:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                      reg_ack,
  output logic [REG_DATA_WIDTH-1:0] reg_rdata,

  output logic                      cfg_parity_inject,
  output logic                      flush_start,
  output logic                      flush_active,
  input  logic                      flush_busy_any,
  input  logic                      init_done_all,
  input  logic [NUM_BANKS-1:0]      parity_error,
  input  logic [SET_BITS-1:0]       parity_set [NUM_BANKS],
  input  logic [NUM_BANKS-1:0]      parity_dirty_lost,
  input  logic [NUM_BANKS-1:0]      axi_read_error,
  input  logic [NUM_BANKS-1:0]      axi_write_error
);

  // Word addresses
  localparam int WORD_ADDR_WIDTH = REG_ADDR_WIDTH - 2;
  localparam logic [WORD_ADDR_WIDTH-1:0] WORD_ID = REG_ID[REG_ADDR_WIDTH-1:2];
  localparam logic [WORD_ADDR_WIDTH-1:0] WORD_CONFIG = REG_CONFIG[REG_ADDR_WIDTH-1:2];
  localparam logic [WORD_ADDR_WIDTH-1:0] WORD_FLUSH = REG_FLUSH[REG_ADDR_WIDTH-1:2];
  localparam logic [WORD_ADDR_WIDTH-1:0] WORD_STATUS = REG_STATUS[REG_ADDR_WIDTH-1:2];
  localparam logic [WORD_ADDR_WIDTH-1:0] WORD_PARITY_ERRORS = REG_PARITY_ERRORS[REG_ADDR_WIDTH-1:2];
  localparam logic [WORD_ADDR_WIDTH-1:0] WORD_AXI_READ_ERRORS = REG_AXI_READ_ERRORS[REG_ADDR_WIDTH-1:2];
  localparam logic [WORD_ADDR_WIDTH-1:0] WORD_AXI_WRITE_ERRORS = REG_AXI_WRITE_ERRORS[REG_ADDR_WIDTH-1:2];
  localparam logic [WORD_ADDR_WIDTH-1:0] WORD_PARITY_INFO = REG_PARITY_INFO[REG_ADDR_WIDTH-1:2];

  // Handshake between the clocks
  logic                       hs_req_q;
  logic                       hs_user_q;
  logic [WORD_ADDR_WIDTH-1:0] hs_addr_q;
  logic                       hs_write_q;
  logic                       hs_data_q;
  logic                       hs_ack_q;
  logic [REG_DATA_WIDTH-1:0]  hs_rdata_q;
  logic                       hs_ack_sync;
  logic                       hs_req_sync;
  logic                       core_reset_sync_n;
  logic                       reg_reset_sync_n;
  logic                       reg_hs_rst_n;
  logic                       core_hs_rst_n;

  // Synchronize the other domain's reset for use as data
  // A reset synchronizer asserts its output at any point of the cycle, so flops
  // that it does not clear, and flops that must clear at one edge, take it
  // through these. They have no reset, so that they go on following the other
  // domain while this one is in reset.
  sync_cell #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk   (clk_reg),
    .rst_n (1'b1),
    .d     (core_rst_in_reg_n),
    .q     (core_reset_sync_n)
  );

  sync_cell #(
    .WIDTH (1)
  ) u_reg_reset_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (reg_rst_in_core_n),
    .q     (reg_reset_sync_n)
  );

  assign reg_hs_rst_n = reg_rst_n && core_rst_in_reg_n;
  assign core_hs_rst_n = core_rst_n && reg_reset_sync_n;

  sync_cell #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk   (clk_reg),
    .rst_n (reg_hs_rst_n),
    .d     (hs_ack_q),
    .q     (hs_ack_sync)
  );

  sync_cell #(
    .WIDTH (1)
  ) u_req_sync (
    .clk   (clk_core),
    .rst_n (core_hs_rst_n),
    .d     (hs_req_q),
    .q     (hs_req_sync)
  );

  // Register clock side

  logic                      ack_q;
  logic [REG_DATA_WIDTH-1:0] rdata_q;
  logic                      access_q;
  logic                      config_q;
  logic                      config_dirty_q;
  logic                      dropped_q;
  logic                      core_in_reset;

  assign core_in_reset = !core_reset_sync_n;

  // Decode the access
  logic [WORD_ADDR_WIDTH-1:0] word;
  logic                       core_register;
  assign word = reg_addr[REG_ADDR_WIDTH-1:2];
  assign core_register = word == WORD_FLUSH
                      || word == WORD_PARITY_ERRORS
                      || word == WORD_AXI_READ_ERRORS
                      || word == WORD_AXI_WRITE_ERRORS
                      || word == WORD_PARITY_INFO;

  logic start;
  logic local_done;
  logic user_waits;
  logic drop;
  assign start = reg_req && !ack_q && !access_q;
  assign local_done = start && !core_register;
  assign user_waits = (start && core_register) || access_q;
  assign drop = user_waits && core_in_reset;

  // Share the handshake
  // A pending configuration goes first to keep writes in order at the core side.
  logic channel_idle;
  logic send_config;
  logic send_user;
  logic hs_done;
  logic user_done;
  assign channel_idle = !hs_req_q && !hs_ack_sync;
  assign send_config = channel_idle && config_dirty_q && !core_in_reset;
  assign send_user = channel_idle && !config_dirty_q && user_waits && !core_in_reset;
  assign hs_done = hs_req_q && hs_ack_sync;
  assign user_done = hs_done && hs_user_q;

  always_ff @(posedge clk_reg) begin
    if (!reg_hs_rst_n) begin
      hs_req_q <= 1'b0;
      hs_user_q <= 1'b0;
    end else if (send_config) begin
      hs_req_q <= 1'b1;
      hs_user_q <= 1'b0;
    end else if (send_user) begin
      hs_req_q <= 1'b1;
      hs_user_q <= 1'b1;
    end else if (hs_done) begin
      hs_req_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (send_config) begin
      hs_addr_q <= WORD_CONFIG;
      hs_write_q <= 1'b1;
      hs_data_q <= config_q;
    end else if (send_user) begin
      hs_addr_q <= word;
      hs_write_q <= reg_write;
      hs_data_q <= reg_wdata[0];
    end
  end

  // Read the local registers
  logic [REG_DATA_WIDTH-1:0] local_value;
  always_comb begin
    case (word)
      WORD_ID:     local_value = ID_VALUE;
      WORD_CONFIG: local_value = REG_DATA_WIDTH'(config_q);
      WORD_STATUS: local_value = REG_DATA_WIDTH'({dropped_q, core_in_reset});
      default:             local_value = '0;
    endcase
  end

  // Acknowledge
  logic ack_next;
  assign ack_next = local_done || drop || user_done;

  always_ff @(posedge clk_reg) begin
    if (!reg_rst_n) begin
      ack_q <= 1'b0;
      access_q <= 1'b0;
    end else begin
      ack_q <= ack_next;
      if (ack_next) begin
        access_q <= 1'b0;
      end else if (user_waits) begin
        access_q <= 1'b1;
      end
    end
  end

  // Capture read data
  // The core side holds its read data stable while its acknowledge is high.
  always_ff @(posedge clk_reg) begin
    if (local_done && !reg_write) begin
      rdata_q <= local_value;
    end else if (user_done && !hs_write_q && !drop) begin
      rdata_q <= hs_rdata_q;
    end else begin
      rdata_q <= '0;
    end
  end

  assign reg_ack = ack_q && reg_rst_n;
  assign reg_rdata = rdata_q;

  // Update configuration and status
  logic config_write;
  logic status_read;
  assign config_write = local_done && reg_write && word == WORD_CONFIG;
  assign status_read = local_done && !reg_write && word == WORD_STATUS;

  always_ff @(posedge clk_reg) begin
    if (!reg_rst_n) begin
      config_q <= 1'b0;
      config_dirty_q <= 1'b1;
      dropped_q <= 1'b0;
    end else begin
      if (config_write) begin
        config_q <= reg_wdata[0];
      end
      if (config_write || core_in_reset) begin
        config_dirty_q <= 1'b1;
      end else if (send_config) begin
        config_dirty_q <= 1'b0;
      end
      if (drop) begin
        dropped_q <= 1'b1;
      end else if (status_read) begin
        dropped_q <= 1'b0;
      end
    end
  end

  // Core clock side

  // Take one access for each request
  logic take;
  logic take_write;
  logic take_read;
  assign take = hs_req_sync && !hs_ack_q;
  assign take_write = take && hs_write_q;
  assign take_read = take && !hs_write_q;

  always_ff @(posedge clk_core) begin
    if (!core_hs_rst_n) begin
      hs_ack_q <= 1'b0;
    end else if (take) begin
      hs_ack_q <= 1'b1;
    end else if (!hs_req_sync) begin
      hs_ack_q <= 1'b0;
    end
  end

  logic clear_parity_errors;
  logic clear_read_errors;
  logic clear_write_errors;
  logic clear_parity_info;
  logic flush_write;
  assign clear_parity_errors = take_write && hs_addr_q == WORD_PARITY_ERRORS;
  assign clear_read_errors = take_write && hs_addr_q == WORD_AXI_READ_ERRORS;
  assign clear_write_errors = take_write && hs_addr_q == WORD_AXI_WRITE_ERRORS;
  assign clear_parity_info = take_write && hs_addr_q == WORD_PARITY_INFO;
  assign flush_write = take_write && hs_addr_q == WORD_FLUSH && hs_data_q;

  // Keep the configuration copy
  logic parity_inject_q;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      parity_inject_q <= 1'b0;
    end else if (take_write && hs_addr_q == WORD_CONFIG) begin
      parity_inject_q <= hs_data_q;
    end
  end

  assign cfg_parity_inject = parity_inject_q;

  // Run a flush
  // The start waits for the reset sweep. The banks raise flush_busy in the cycle after
  // the start, and it arrives here one cycle later. The end is looked for only from the
  // third cycle after the start.
  logic       flush_active_q;
  logic       flush_pending_q;
  logic       flush_start_q;
  logic [1:0] flush_guard_q;
  logic       flush_busy_q;
  logic       flush_done_q;
  logic       flush_accept;
  logic       flush_issue;
  logic       flush_end;
  assign flush_accept = flush_write && !flush_active_q;
  assign flush_issue = flush_pending_q && init_done_all;
  assign flush_end = flush_active_q && !flush_pending_q && flush_guard_q == 2'd0 && !flush_busy_q;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      flush_active_q <= 1'b0;
      flush_pending_q <= 1'b0;
      flush_start_q <= 1'b0;
      flush_guard_q <= 2'd0;
      flush_busy_q <= 1'b0;
    end else begin
      flush_busy_q <= flush_busy_any;
      flush_start_q <= flush_issue;
      if (flush_accept) begin
        flush_active_q <= 1'b1;
      end else if (flush_end) begin
        flush_active_q <= 1'b0;
      end
      if (flush_accept) begin
        flush_pending_q <= 1'b1;
      end else if (flush_issue) begin
        flush_pending_q <= 1'b0;
      end
      if (flush_issue) begin
        flush_guard_q <= 2'd3;
      end else if (flush_guard_q != 2'd0) begin
        flush_guard_q <= flush_guard_q - 2'd1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      flush_done_q <= 1'b0;
    end else if (flush_accept) begin
      flush_done_q <= 1'b0;
    end else if (flush_end) begin
      flush_done_q <= 1'b1;
    end
  end

  assign flush_start = flush_start_q;
  assign flush_active = flush_active_q;

  // Register the error events
  // The pulses come from across the die and are registered before they are counted.
  logic [NUM_BANKS-1:0] parity_error_q;
  logic [SET_BITS-1:0]  parity_set_q [NUM_BANKS];
  logic [NUM_BANKS-1:0] dirty_lost_q;
  logic [NUM_BANKS-1:0] read_error_q;
  logic [NUM_BANKS-1:0] write_error_q;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      parity_error_q <= '0;
      dirty_lost_q <= '0;
      read_error_q <= '0;
      write_error_q <= '0;
    end else begin
      parity_error_q <= parity_error;
      dirty_lost_q <= parity_dirty_lost;
      read_error_q <= axi_read_error;
      write_error_q <= axi_write_error;
    end
  end

  always_ff @(posedge clk_core) begin
    parity_set_q <= parity_set;
  end

  // Count the error events
  logic [31:0] parity_count_q;
  logic [31:0] read_count_q;
  logic [31:0] write_count_q;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      parity_count_q <= '0;
      read_count_q <= '0;
      write_count_q <= '0;
    end else begin
      parity_count_q <= saturating_add(clear_parity_errors ? '0 : parity_count_q, ones(parity_error_q));
      read_count_q <= saturating_add(clear_read_errors ? '0 : read_count_q, ones(read_error_q));
      write_count_q <= saturating_add(clear_write_errors ? '0 : write_count_q, ones(write_error_q));
    end
  end

  // Record the last parity error
  // Of several banks in one cycle, the lowest is recorded.
  logic                 info_valid_q;
  logic [BANK_BITS-1:0] info_bank_q;
  logic [SET_BITS-1:0]  info_set_q;
  logic                 info_dirty_lost_q;
  logic [BANK_BITS-1:0] first_bank;

  always_comb begin
    first_bank = '0;
    for (int bank = NUM_BANKS - 1; bank >= 0; bank--) begin
      if (parity_error_q[bank]) begin
        first_bank = BANK_BITS'(bank);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      info_valid_q <= 1'b0;
      info_dirty_lost_q <= 1'b0;
    end else begin
      if (|parity_error_q) begin
        info_valid_q <= 1'b1;
      end else if (clear_parity_info) begin
        info_valid_q <= 1'b0;
      end
      if (|dirty_lost_q) begin
        info_dirty_lost_q <= 1'b1;
      end else if (clear_parity_info) begin
        info_dirty_lost_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (|parity_error_q) begin
      info_bank_q <= first_bank;
      info_set_q <= parity_set_q[first_bank];
    end else if (clear_parity_info) begin
      info_bank_q <= '0;
      info_set_q <= '0;
    end
  end

  // Read the error place as 0 until an error has set it, since it has no reset
  logic [SET_BITS+BANK_BITS-1:0] info_place;
  assign info_place = info_valid_q ? {info_set_q, info_bank_q} : '0;

  // Read the core registers
  always_ff @(posedge clk_core) begin
    if (take_read) begin
      case (hs_addr_q)
        WORD_FLUSH:            hs_rdata_q <= REG_DATA_WIDTH'({flush_done_q, flush_active_q});
        WORD_PARITY_ERRORS:    hs_rdata_q <= parity_count_q;
        WORD_AXI_READ_ERRORS:  hs_rdata_q <= read_count_q;
        WORD_AXI_WRITE_ERRORS: hs_rdata_q <= write_count_q;
        WORD_PARITY_INFO:      hs_rdata_q <= REG_DATA_WIDTH'({info_dirty_lost_q, info_place, info_valid_q});
        default:                       hs_rdata_q <= '0;
      endcase
    end
  end

  // Check the handshake
  assert property (@(posedge clk_reg) disable iff (!reg_rst_n) ack_q |=> !ack_q);
  assert property (@(posedge clk_reg) disable iff (!reg_hs_rst_n) (send_config || send_user) |-> !hs_req_q);
  assert property (@(posedge clk_core) disable iff (!core_rst_n) flush_start_q |=> !flush_start_q);

  function automatic logic [3:0] ones(input logic [NUM_BANKS-1:0] events);
    logic [3:0] total;
    total = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      total += 4'(events[bank]);
    end
    return total;
  endfunction

  function automatic logic [31:0] saturating_add(input logic [31:0] count, input logic [3:0] increment);
    logic [32:0] sum;
    sum = {1'b0, count} + 33'(increment);
    return sum[32] ? '1 : sum[31:0];
  endfunction

endmodule
