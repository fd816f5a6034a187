// AXI manager

module axi_manager
  import humenne_l1d_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       port_rst_n,

  input  logic [NUM_BANKS-1:0]       ar_valid,
  input  logic [LINE_ADDR_WIDTH-1:0] ar_line [NUM_BANKS],
  input  logic [ENTRY_BITS-1:0]      ar_entry [NUM_BANKS],
  output logic [NUM_BANKS-1:0]       ar_accept,

  input  logic [NUM_BANKS-1:0]       aw_valid,
  input  logic [LINE_ADDR_WIDTH-1:0] aw_line [NUM_BANKS],
  input  logic [ENTRY_BITS-1:0]      aw_entry [NUM_BANKS],
  output logic [NUM_BANKS-1:0]       aw_accept,

  input  logic [NUM_BANKS-1:0]       wb_valid,
  input  logic [ROW_WIDTH-1:0]       wb_data [NUM_BANKS],
  output logic [NUM_BANKS-1:0]       wb_ready,

  output logic [NUM_BANKS-1:0]       r_valid,
  output logic [ENTRY_BITS-1:0]      r_entry,
  output logic                       r_beat,
  output logic [BEAT_WIDTH-1:0]      r_data,
  output logic                       r_error,
  input  logic [NUM_BANKS-1:0]       r_room,

  output logic [NUM_BANKS-1:0]       b_valid,
  output logic [ENTRY_BITS-1:0]      b_entry,
  output logic                       b_error,

  output logic [AXI_ID_WIDTH-1:0]    axi_awid,
  output logic [ADDR_WIDTH-1:0]      axi_awaddr,
  output logic [7:0]                 axi_awlen,
  output logic [2:0]                 axi_awsize,
  output logic [1:0]                 axi_awburst,
  output logic [3:0]                 axi_awcache,
  output logic [2:0]                 axi_awprot,
  output logic                       axi_awvalid,
  input  logic                       axi_awready,

  output logic [BEAT_WIDTH-1:0]      axi_wdata,
  output logic [BEAT_WIDTH/8-1:0]    axi_wstrb,
  output logic                       axi_wlast,
  output logic                       axi_wvalid,
  input  logic                       axi_wready,

  input  logic [AXI_ID_WIDTH-1:0]    axi_bid,
  input  logic [1:0]                 axi_bresp,
  input  logic                       axi_bvalid,
  output logic                       axi_bready,

  output logic [AXI_ID_WIDTH-1:0]    axi_arid,
  output logic [ADDR_WIDTH-1:0]      axi_araddr,
  output logic [7:0]                 axi_arlen,
  output logic [2:0]                 axi_arsize,
  output logic [1:0]                 axi_arburst,
  output logic [3:0]                 axi_arcache,
  output logic [2:0]                 axi_arprot,
  output logic                       axi_arvalid,
  input  logic                       axi_arready,

  input  logic [AXI_ID_WIDTH-1:0]    axi_rid,
  input  logic [BEAT_WIDTH-1:0]      axi_rdata,
  input  logic [1:0]                 axi_rresp,
  input  logic                       axi_rlast,
  input  logic                       axi_rvalid,
  output logic                       axi_rready
);

  localparam int ORDER_DEPTH = NUM_BANKS;
  localparam int ORDER_BITS = $clog2(ORDER_DEPTH);

  function automatic logic [BANK_BITS-1:0] bank_index(input logic [NUM_BANKS-1:0] onehot);
    logic [BANK_BITS-1:0] index;
    index = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      index |= onehot[bank] ? BANK_BITS'(bank) : '0;
    end
    return index;
  endfunction

  // Fixed burst fields
  assign axi_arlen = AXI_LEN;
  assign axi_arsize = AXI_SIZE;
  assign axi_arburst = AXI_BURST;
  assign axi_arcache = AXI_CACHE;
  assign axi_arprot = AXI_PROT;
  assign axi_awlen = AXI_LEN;
  assign axi_awsize = AXI_SIZE;
  assign axi_awburst = AXI_BURST;
  assign axi_awcache = AXI_CACHE;
  assign axi_awprot = AXI_PROT;
  assign axi_wstrb = '1;

  // AR channel
  // The output register loads only when it is empty, which keeps arready off the
  // arbiter. One AR every two cycles matches the two R beats of a line.
  logic                       ar_valid_q;
  logic [NUM_BANKS-1:0]       ar_accept_q;
  logic [LINE_ADDR_WIDTH-1:0] ar_line_q;
  logic [AXI_ID_WIDTH-1:0]    ar_id_q;
  logic [NUM_BANKS-1:0]       ar_grant;

  round_robin_arbiter #(
    .WIDTH (NUM_BANKS)
  ) u_ar_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (ar_valid & ~ar_accept_q),
    .enable  (!ar_valid_q),
    .grant   (ar_grant)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_valid_q <= 1'b0;
      ar_accept_q <= '0;
    end else begin
      ar_accept_q <= ar_grant;
      if (|ar_grant) begin
        ar_valid_q <= 1'b1;
      end else if (axi_arready) begin
        ar_valid_q <= 1'b0;
      end
    end
  end

  logic [LINE_ADDR_WIDTH-1:0] ar_line_granted;
  logic [ENTRY_BITS-1:0]      ar_entry_granted;

  always_comb begin
    ar_line_granted = '0;
    ar_entry_granted = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      ar_line_granted |= ar_grant[bank] ? ar_line[bank] : '0;
      ar_entry_granted |= ar_grant[bank] ? ar_entry[bank] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (|ar_grant) begin
      ar_line_q <= ar_line_granted;
      ar_id_q <= {bank_index(ar_grant), ar_entry_granted};
    end
  end

  assign ar_accept = ar_accept_q;
  assign axi_arvalid = ar_valid_q && port_rst_n;
  assign axi_arid = ar_id_q;
  assign axi_araddr = {ar_line_q, 6'b0};

  // AW channel
  // A new AW is taken only while fewer than eight writes wait for W beats. A write
  // leaves the W order queue with its fourth row, so the write whose last beat is
  // still held in the W output register is counted as well.
  logic                       aw_valid_q;
  logic [NUM_BANKS-1:0]       aw_accept_q;
  logic [LINE_ADDR_WIDTH-1:0] aw_line_q;
  logic [AXI_ID_WIDTH-1:0]    aw_id_q;
  logic [NUM_BANKS-1:0]       aw_grant;
  logic [ORDER_BITS:0]        order_count;
  logic                       w_last_held;
  logic [ORDER_BITS:0]        writes_open;

  assign writes_open = order_count + (ORDER_BITS + 1)'(w_last_held);

  round_robin_arbiter #(
    .WIDTH (NUM_BANKS)
  ) u_aw_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (aw_valid & ~aw_accept_q),
    .enable  (!aw_valid_q && (writes_open < (ORDER_BITS + 1)'(ORDER_DEPTH))),
    .grant   (aw_grant)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_valid_q <= 1'b0;
      aw_accept_q <= '0;
    end else begin
      aw_accept_q <= aw_grant;
      if (|aw_grant) begin
        aw_valid_q <= 1'b1;
      end else if (axi_awready) begin
        aw_valid_q <= 1'b0;
      end
    end
  end

  logic [LINE_ADDR_WIDTH-1:0] aw_line_granted;
  logic [ENTRY_BITS-1:0]      aw_entry_granted;

  always_comb begin
    aw_line_granted = '0;
    aw_entry_granted = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      aw_line_granted |= aw_grant[bank] ? aw_line[bank] : '0;
      aw_entry_granted |= aw_grant[bank] ? aw_entry[bank] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (|aw_grant) begin
      aw_line_q <= aw_line_granted;
      aw_id_q <= {bank_index(aw_grant), aw_entry_granted};
    end
  end

  assign aw_accept = aw_accept_q;
  assign axi_awvalid = aw_valid_q && port_rst_n;
  assign axi_awid = aw_id_q;
  assign axi_awaddr = {aw_line_q, 6'b0};

  // W order queue
  logic [BANK_BITS-1:0]  order_bank [ORDER_DEPTH];
  logic [ORDER_BITS-1:0] order_read;
  logic [ORDER_BITS-1:0] order_write;
  logic                  order_push;
  logic                  order_pop;
  logic [NUM_BANKS-1:0]  head_onehot;

  logic [ORDER_BITS:0]   order_count_kept;

  // axi_awready selects between two finished counts, so the port reaches the count through one mux.
  assign order_push = aw_valid_q && axi_awready;
  assign order_count_kept = order_count - (ORDER_BITS + 1)'(order_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_read <= '0;
      order_write <= '0;
      order_count <= '0;
    end else begin
      if (order_push) begin
        order_write <= order_write + 1'b1;
      end
      if (order_pop) begin
        order_read <= order_read + 1'b1;
      end
      order_count <= order_push ? order_count_kept + 1'b1 : order_count_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (order_push) begin
      order_bank[order_write] <= aw_id_q[AXI_ID_WIDTH-1 -: BANK_BITS];
    end
  end

  // Keep the head bank decoded in a register
  // The row transfer starts at wb_valid from across the die and cannot also wait
  // for a multiplexer and a decoder here.
  logic [NUM_BANKS-1:0]  head_onehot_q;
  logic [NUM_BANKS-1:0]  pushed_onehot;
  logic [NUM_BANKS-1:0]  next_onehot;
  logic [NUM_BANKS-1:0]  kept_onehot;
  logic [ORDER_BITS-1:0] order_next;

  assign order_next = order_read + 1'b1;
  assign pushed_onehot = order_push ? NUM_BANKS'(1) << aw_id_q[AXI_ID_WIDTH-1 -: BANK_BITS] : '0;
  assign next_onehot = (order_count > (ORDER_BITS + 1)'(1)) ? NUM_BANKS'(1) << order_bank[order_next] : pushed_onehot;
  assign kept_onehot = (order_count != '0) ? head_onehot_q : pushed_onehot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_onehot_q <= '0;
    end else begin
      head_onehot_q <= order_pop ? next_onehot : kept_onehot;
    end
  end

  assign head_onehot = head_onehot_q;

  // Victim rows into W beats
  // Row 2k waits in a staging register and row 2k+1 completes the beat. An odd row is
  // taken only while the W output register is empty, which keeps wready off the enables.
  // Both data registers follow the head bank's row until the transfer, which leaves
  // wb_valid on the control flops alone.
  logic [1:0]            row_q;
  logic [ROW_WIDTH-1:0]  row_low_q;
  logic                  w_valid_q;
  logic                  w_last_q;
  logic [BEAT_WIDTH-1:0] w_data_q;
  logic                  row_open;
  logic                  row_transfer;
  logic [ROW_WIDTH-1:0]  row_data;

  assign row_open = !row_q[0] || !w_valid_q;
  assign wb_ready = row_open ? head_onehot : '0;
  assign row_transfer = |(wb_valid & wb_ready);
  assign order_pop = row_transfer && (row_q == 2'd3);

  always_comb begin
    row_data = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      row_data |= head_onehot[bank] ? wb_data[bank] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_q <= '0;
      w_valid_q <= 1'b0;
      w_last_q <= 1'b0;
    end else begin
      if (row_transfer) begin
        row_q <= row_q + 1'b1;
      end
      if (row_transfer && row_q[0]) begin
        w_valid_q <= 1'b1;
        w_last_q <= row_q[1];
      end else if (axi_wready) begin
        w_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!row_q[0]) begin
      row_low_q <= row_data;
    end
    if (row_q[0] && !w_valid_q) begin
      w_data_q <= {row_data, row_low_q};
    end
  end

  assign w_last_held = w_valid_q && w_last_q;
  assign axi_wvalid = w_valid_q && port_rst_n;
  assign axi_wlast = w_last_q;
  assign axi_wdata = w_data_q;

  // R input buffer
  // Two entries let rready come from a register at the full beat rate.
  logic                    r_entry_valid [2];
  logic [AXI_ID_WIDTH-1:0] r_id_q [2];
  logic [BEAT_WIDTH-1:0]   r_data_q [2];
  logic                    r_error_q [2];
  logic                    r_last_q [2];
  logic                    r_read;
  logic                    r_write;
  logic                    r_ready_q;
  logic                    r_push;
  logic                    r_pop;
  logic [1:0]              r_count;
  logic [1:0]              r_count_next;
  logic [BANK_BITS-1:0]    r_bank;

  assign r_push = axi_rvalid && r_ready_q;
  assign r_count = {1'b0, r_entry_valid[0]} + {1'b0, r_entry_valid[1]};
  assign r_count_next = r_count + {1'b0, r_push} - {1'b0, r_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_entry_valid[0] <= 1'b0;
      r_entry_valid[1] <= 1'b0;
      r_read <= 1'b0;
      r_write <= 1'b0;
      r_ready_q <= 1'b0;
    end else begin
      if (r_push) begin
        r_entry_valid[r_write] <= 1'b1;
        r_write <= !r_write;
      end
      if (r_pop) begin
        r_entry_valid[r_read] <= 1'b0;
        r_read <= !r_read;
      end
      r_ready_q <= r_count_next < 2'd2;
    end
  end

  // Write the entry that r_write points at in every cycle that rready is high, whether or not a beat
  // arrives. While r_ready_q is high at most one entry is valid, so r_write points at a free entry,
  // and the enables of the wide registers start at flops instead of at axi_rvalid.
  always_ff @(posedge clk) begin
    if (r_ready_q) begin
      r_id_q[r_write] <= axi_rid;
      r_data_q[r_write] <= axi_rdata;
      r_error_q[r_write] <= axi_rresp != 2'b00;
      r_last_q[r_write] <= axi_rlast;
    end
  end

  assign axi_rready = r_ready_q && port_rst_n;

  // R to the banks
  // A refill has exactly two beats, and rlast marks the second.
  assign r_bank = r_id_q[r_read][AXI_ID_WIDTH-1 -: BANK_BITS];

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_r_valid
    assign r_valid[bank] = r_entry_valid[r_read] && (r_bank == BANK_BITS'(bank)) && r_room[bank];
  end

  assign r_pop = |r_valid;
  assign r_entry = r_id_q[r_read][ENTRY_BITS-1:0];
  assign r_beat = r_last_q[r_read];
  assign r_data = r_data_q[r_read];
  assign r_error = r_error_q[r_read];

  // B to the banks
  logic                  b_ready_q;
  logic [NUM_BANKS-1:0]  b_valid_q;
  logic [ENTRY_BITS-1:0] b_entry_q;
  logic                  b_error_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_ready_q <= 1'b0;
      b_valid_q <= '0;
    end else begin
      b_ready_q <= 1'b1;
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        b_valid_q[bank] <= axi_bvalid && b_ready_q && (axi_bid[AXI_ID_WIDTH-1 -: BANK_BITS] == BANK_BITS'(bank));
      end
    end
  end

  always_ff @(posedge clk) begin
    b_entry_q <= axi_bid[ENTRY_BITS-1:0];
    b_error_q <= axi_bresp != 2'b00;
  end

  assign axi_bready = b_ready_q && port_rst_n;
  assign b_valid = b_valid_q;
  assign b_entry = b_entry_q;
  assign b_error = b_error_q;

  // Check the queues and the grants
  assert property (@(posedge clk) disable iff (!rst_n) order_push |-> (order_count < (ORDER_BITS + 1)'(ORDER_DEPTH)) || order_pop);
  assert property (@(posedge clk) disable iff (!rst_n) writes_open <= (ORDER_BITS + 1)'(ORDER_DEPTH));
  assert property (@(posedge clk) disable iff (!rst_n) order_pop |-> order_count != '0);
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(r_valid));
  assert property (@(posedge clk) disable iff (!rst_n) head_onehot == ((order_count != '0) ? NUM_BANKS'(1) << order_bank[order_read] : '0));
  assert property (@(posedge clk) disable iff (!rst_n) (ar_grant & ar_accept_q) == '0);
  assert property (@(posedge clk) disable iff (!rst_n) (aw_grant & aw_accept_q) == '0);

endmodule
