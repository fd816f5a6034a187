// Humenne-L1D top level

module humenne_l1d
  import humenne_l1d_pkg::*;
(
  input  logic         clk_core,
  input  logic         clk_reg,
  input  logic         rst_core_n,
  input  logic         rst_reg_n,

  input  logic         core0_req_valid,
  output logic         core0_req_ready,
  input  logic [33:0]  core0_req_addr,
  input  logic [3:0]   core0_req_op,
  input  logic [7:0]   core0_req_be,
  input  logic [63:0]  core0_req_wdata,
  input  logic [63:0]  core0_req_cmpdata,
  input  logic [5:0]   core0_req_tag,
  output logic         core0_rsp_valid,
  output logic [63:0]  core0_rsp_data,
  output logic [5:0]   core0_rsp_tag,
  output logic         core0_rsp_error,

  input  logic         core1_req_valid,
  output logic         core1_req_ready,
  input  logic [33:0]  core1_req_addr,
  input  logic [3:0]   core1_req_op,
  input  logic [7:0]   core1_req_be,
  input  logic [63:0]  core1_req_wdata,
  input  logic [63:0]  core1_req_cmpdata,
  input  logic [5:0]   core1_req_tag,
  output logic         core1_rsp_valid,
  output logic [63:0]  core1_rsp_data,
  output logic [5:0]   core1_rsp_tag,
  output logic         core1_rsp_error,

  input  logic         core2_req_valid,
  output logic         core2_req_ready,
  input  logic [33:0]  core2_req_addr,
  input  logic [3:0]   core2_req_op,
  input  logic [7:0]   core2_req_be,
  input  logic [63:0]  core2_req_wdata,
  input  logic [63:0]  core2_req_cmpdata,
  input  logic [5:0]   core2_req_tag,
  output logic         core2_rsp_valid,
  output logic [63:0]  core2_rsp_data,
  output logic [5:0]   core2_rsp_tag,
  output logic         core2_rsp_error,

  input  logic         core3_req_valid,
  output logic         core3_req_ready,
  input  logic [33:0]  core3_req_addr,
  input  logic [3:0]   core3_req_op,
  input  logic [7:0]   core3_req_be,
  input  logic [63:0]  core3_req_wdata,
  input  logic [63:0]  core3_req_cmpdata,
  input  logic [5:0]   core3_req_tag,
  output logic         core3_rsp_valid,
  output logic [63:0]  core3_rsp_data,
  output logic [5:0]   core3_rsp_tag,
  output logic         core3_rsp_error,

  input  logic         core4_req_valid,
  output logic         core4_req_ready,
  input  logic [33:0]  core4_req_addr,
  input  logic [3:0]   core4_req_op,
  input  logic [7:0]   core4_req_be,
  input  logic [63:0]  core4_req_wdata,
  input  logic [63:0]  core4_req_cmpdata,
  input  logic [5:0]   core4_req_tag,
  output logic         core4_rsp_valid,
  output logic [63:0]  core4_rsp_data,
  output logic [5:0]   core4_rsp_tag,
  output logic         core4_rsp_error,

  input  logic         core5_req_valid,
  output logic         core5_req_ready,
  input  logic [33:0]  core5_req_addr,
  input  logic [3:0]   core5_req_op,
  input  logic [7:0]   core5_req_be,
  input  logic [63:0]  core5_req_wdata,
  input  logic [63:0]  core5_req_cmpdata,
  input  logic [5:0]   core5_req_tag,
  output logic         core5_rsp_valid,
  output logic [63:0]  core5_rsp_data,
  output logic [5:0]   core5_rsp_tag,
  output logic         core5_rsp_error,

  input  logic         core6_req_valid,
  output logic         core6_req_ready,
  input  logic [33:0]  core6_req_addr,
  input  logic [3:0]   core6_req_op,
  input  logic [7:0]   core6_req_be,
  input  logic [63:0]  core6_req_wdata,
  input  logic [63:0]  core6_req_cmpdata,
  input  logic [5:0]   core6_req_tag,
  output logic         core6_rsp_valid,
  output logic [63:0]  core6_rsp_data,
  output logic [5:0]   core6_rsp_tag,
  output logic         core6_rsp_error,

  input  logic         core7_req_valid,
  output logic         core7_req_ready,
  input  logic [33:0]  core7_req_addr,
  input  logic [3:0]   core7_req_op,
  input  logic [7:0]   core7_req_be,
  input  logic [63:0]  core7_req_wdata,
  input  logic [63:0]  core7_req_cmpdata,
  input  logic [5:0]   core7_req_tag,
  output logic         core7_rsp_valid,
  output logic [63:0]  core7_rsp_data,
  output logic [5:0]   core7_rsp_tag,
  output logic         core7_rsp_error,

  output logic [4:0]   axi_awid,
  output logic [33:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic [3:0]   axi_awcache,
  output logic [2:0]   axi_awprot,
  output logic         axi_awvalid,
  input  logic         axi_awready,

  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,

  input  logic [4:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready,

  output logic [4:0]   axi_arid,
  output logic [33:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic [3:0]   axi_arcache,
  output logic [2:0]   axi_arprot,
  output logic         axi_arvalid,
  input  logic         axi_arready,

  input  logic [4:0]   axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0]  scan_out
);

  // Reset synchronizers
  logic core_rst_n;
  logic reg_rst_n;
  logic core_rst_in_reg_n;
  logic reg_rst_in_core_n;
  logic port_rst_n;

  reset_sync u_core_reset (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .rst_sync_n  (core_rst_n)
  );

  reset_sync u_reg_reset (
    .clk         (clk_reg),
    .rst_async_n (rst_reg_n),
    .rst_sync_n  (reg_rst_n)
  );

  reset_sync u_core_reset_in_reg (
    .clk         (clk_reg),
    .rst_async_n (rst_core_n),
    .rst_sync_n  (core_rst_in_reg_n)
  );

  reset_sync u_reg_reset_in_core (
    .clk         (clk_core),
    .rst_async_n (rst_reg_n),
    .rst_sync_n  (reg_rst_in_core_n)
  );

  // Give the port gates a synchronizer of their own, so that the outputs do
  // not wait behind the buffer tree of the reset that every register gets.
  reset_sync u_port_reset (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .rst_sync_n  (port_rst_n)
  );

  // Core port heads
  logic [NUM_CORES-1:0]     head_valid;
  logic [NUM_BANKS-1:0]     head_request [NUM_CORES];
  logic [ADDR_WIDTH-1:0]    head_addr [NUM_CORES];
  logic [OP_WIDTH-1:0]      head_op [NUM_CORES];
  logic [BE_WIDTH-1:0]      head_be [NUM_CORES];
  logic [WORD_WIDTH-1:0]    head_wdata [NUM_CORES];
  logic [WORD_WIDTH-1:0]    head_cmpdata [NUM_CORES];
  logic [REQ_TAG_WIDTH-1:0] head_tag [NUM_CORES];
  logic [NUM_CORES-1:0]     head_pop;

  // Responses to the core ports
  logic [NUM_CORES-1:0]     core_rsp_valid;
  logic [WORD_WIDTH-1:0]    core_rsp_data [NUM_CORES];
  logic [REQ_TAG_WIDTH-1:0] core_rsp_tag [NUM_CORES];
  logic [NUM_CORES-1:0]     core_rsp_error;

  // Bank requests
  logic [NUM_BANKS-1:0]     bank_in_valid;
  logic [NUM_BANKS-1:0]     bank_in_ready;
  logic [CORE_BITS-1:0]     bank_in_core [NUM_BANKS];
  logic [ADDR_WIDTH-1:0]    bank_in_addr [NUM_BANKS];
  logic [OP_WIDTH-1:0]      bank_in_op [NUM_BANKS];
  logic [BE_WIDTH-1:0]      bank_in_be [NUM_BANKS];
  logic [WORD_WIDTH-1:0]    bank_in_wdata [NUM_BANKS];
  logic [WORD_WIDTH-1:0]    bank_in_cmpdata [NUM_BANKS];
  logic [REQ_TAG_WIDTH-1:0] bank_in_tag [NUM_BANKS];

  // Bank responses
  logic [NUM_BANKS-1:0]     bank_rsp_valid;
  logic [CORE_BITS-1:0]     bank_rsp_core [NUM_BANKS];
  logic [WORD_WIDTH-1:0]    bank_rsp_data [NUM_BANKS];
  logic [REQ_TAG_WIDTH-1:0] bank_rsp_tag [NUM_BANKS];
  logic [NUM_BANKS-1:0]     bank_rsp_error;
  logic [NUM_BANKS-1:0]     bank_rsp_pop;

  // Bank memory traffic
  logic [NUM_BANKS-1:0]       ar_valid;
  logic [LINE_ADDR_WIDTH-1:0] ar_line [NUM_BANKS];
  logic [ENTRY_BITS-1:0]      ar_entry [NUM_BANKS];
  logic [NUM_BANKS-1:0]       ar_accept;
  logic [NUM_BANKS-1:0]       aw_valid;
  logic [LINE_ADDR_WIDTH-1:0] aw_line [NUM_BANKS];
  logic [ENTRY_BITS-1:0]      aw_entry [NUM_BANKS];
  logic [NUM_BANKS-1:0]       aw_accept;
  logic [NUM_BANKS-1:0]       wb_valid;
  logic [ROW_WIDTH-1:0]       wb_data [NUM_BANKS];
  logic [NUM_BANKS-1:0]       wb_ready;
  logic [NUM_BANKS-1:0]       r_valid;
  logic [ENTRY_BITS-1:0]      r_entry;
  logic                       r_beat;
  logic [BEAT_WIDTH-1:0]      r_data;
  logic                       r_error;
  logic [NUM_BANKS-1:0]       r_room;
  logic [NUM_BANKS-1:0]       b_valid;
  logic [ENTRY_BITS-1:0]      b_entry;
  logic                       b_error;

  // Bank status and events
  logic                 cfg_parity_inject;
  logic                 flush_start;
  logic                 flush_active;
  logic [NUM_BANKS-1:0] flush_busy;
  logic [NUM_BANKS-1:0] init_done;
  logic [NUM_BANKS-1:0] parity_error;
  logic [SET_BITS-1:0]  parity_set [NUM_BANKS];
  logic [NUM_BANKS-1:0] parity_dirty_lost;
  logic [NUM_BANKS-1:0] axi_read_error;
  logic [NUM_BANKS-1:0] axi_write_error;

  // Hold the core ports until every bank has swept its tags and while a flush runs
  logic init_done_all;
  logic core_stall;
  assign init_done_all = &init_done;
  assign core_stall = !init_done_all || flush_active;

  // Core ports
  core_port u_core0 (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .port_rst_n   (port_rst_n),
    .stall        (core_stall),
    .req_valid    (core0_req_valid),
    .req_ready    (core0_req_ready),
    .req_addr     (core0_req_addr),
    .req_op       (core0_req_op),
    .req_be       (core0_req_be),
    .req_wdata    (core0_req_wdata),
    .req_cmpdata  (core0_req_cmpdata),
    .req_tag      (core0_req_tag),
    .rsp_valid    (core0_rsp_valid),
    .rsp_data     (core0_rsp_data),
    .rsp_tag      (core0_rsp_tag),
    .rsp_error    (core0_rsp_error),
    .head_valid   (head_valid[0]),
    .head_request (head_request[0]),
    .head_addr    (head_addr[0]),
    .head_op      (head_op[0]),
    .head_be      (head_be[0]),
    .head_wdata   (head_wdata[0]),
    .head_cmpdata (head_cmpdata[0]),
    .head_tag     (head_tag[0]),
    .head_pop     (head_pop[0]),
    .rsp_in_valid (core_rsp_valid[0]),
    .rsp_in_data  (core_rsp_data[0]),
    .rsp_in_tag   (core_rsp_tag[0]),
    .rsp_in_error (core_rsp_error[0])
  );

  core_port u_core1 (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .port_rst_n   (port_rst_n),
    .stall        (core_stall),
    .req_valid    (core1_req_valid),
    .req_ready    (core1_req_ready),
    .req_addr     (core1_req_addr),
    .req_op       (core1_req_op),
    .req_be       (core1_req_be),
    .req_wdata    (core1_req_wdata),
    .req_cmpdata  (core1_req_cmpdata),
    .req_tag      (core1_req_tag),
    .rsp_valid    (core1_rsp_valid),
    .rsp_data     (core1_rsp_data),
    .rsp_tag      (core1_rsp_tag),
    .rsp_error    (core1_rsp_error),
    .head_valid   (head_valid[1]),
    .head_request (head_request[1]),
    .head_addr    (head_addr[1]),
    .head_op      (head_op[1]),
    .head_be      (head_be[1]),
    .head_wdata   (head_wdata[1]),
    .head_cmpdata (head_cmpdata[1]),
    .head_tag     (head_tag[1]),
    .head_pop     (head_pop[1]),
    .rsp_in_valid (core_rsp_valid[1]),
    .rsp_in_data  (core_rsp_data[1]),
    .rsp_in_tag   (core_rsp_tag[1]),
    .rsp_in_error (core_rsp_error[1])
  );

  core_port u_core2 (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .port_rst_n   (port_rst_n),
    .stall        (core_stall),
    .req_valid    (core2_req_valid),
    .req_ready    (core2_req_ready),
    .req_addr     (core2_req_addr),
    .req_op       (core2_req_op),
    .req_be       (core2_req_be),
    .req_wdata    (core2_req_wdata),
    .req_cmpdata  (core2_req_cmpdata),
    .req_tag      (core2_req_tag),
    .rsp_valid    (core2_rsp_valid),
    .rsp_data     (core2_rsp_data),
    .rsp_tag      (core2_rsp_tag),
    .rsp_error    (core2_rsp_error),
    .head_valid   (head_valid[2]),
    .head_request (head_request[2]),
    .head_addr    (head_addr[2]),
    .head_op      (head_op[2]),
    .head_be      (head_be[2]),
    .head_wdata   (head_wdata[2]),
    .head_cmpdata (head_cmpdata[2]),
    .head_tag     (head_tag[2]),
    .head_pop     (head_pop[2]),
    .rsp_in_valid (core_rsp_valid[2]),
    .rsp_in_data  (core_rsp_data[2]),
    .rsp_in_tag   (core_rsp_tag[2]),
    .rsp_in_error (core_rsp_error[2])
  );

  core_port u_core3 (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .port_rst_n   (port_rst_n),
    .stall        (core_stall),
    .req_valid    (core3_req_valid),
    .req_ready    (core3_req_ready),
    .req_addr     (core3_req_addr),
    .req_op       (core3_req_op),
    .req_be       (core3_req_be),
    .req_wdata    (core3_req_wdata),
    .req_cmpdata  (core3_req_cmpdata),
    .req_tag      (core3_req_tag),
    .rsp_valid    (core3_rsp_valid),
    .rsp_data     (core3_rsp_data),
    .rsp_tag      (core3_rsp_tag),
    .rsp_error    (core3_rsp_error),
    .head_valid   (head_valid[3]),
    .head_request (head_request[3]),
    .head_addr    (head_addr[3]),
    .head_op      (head_op[3]),
    .head_be      (head_be[3]),
    .head_wdata   (head_wdata[3]),
    .head_cmpdata (head_cmpdata[3]),
    .head_tag     (head_tag[3]),
    .head_pop     (head_pop[3]),
    .rsp_in_valid (core_rsp_valid[3]),
    .rsp_in_data  (core_rsp_data[3]),
    .rsp_in_tag   (core_rsp_tag[3]),
    .rsp_in_error (core_rsp_error[3])
  );

  core_port u_core4 (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .port_rst_n   (port_rst_n),
    .stall        (core_stall),
    .req_valid    (core4_req_valid),
    .req_ready    (core4_req_ready),
    .req_addr     (core4_req_addr),
    .req_op       (core4_req_op),
    .req_be       (core4_req_be),
    .req_wdata    (core4_req_wdata),
    .req_cmpdata  (core4_req_cmpdata),
    .req_tag      (core4_req_tag),
    .rsp_valid    (core4_rsp_valid),
    .rsp_data     (core4_rsp_data),
    .rsp_tag      (core4_rsp_tag),
    .rsp_error    (core4_rsp_error),
    .head_valid   (head_valid[4]),
    .head_request (head_request[4]),
    .head_addr    (head_addr[4]),
    .head_op      (head_op[4]),
    .head_be      (head_be[4]),
    .head_wdata   (head_wdata[4]),
    .head_cmpdata (head_cmpdata[4]),
    .head_tag     (head_tag[4]),
    .head_pop     (head_pop[4]),
    .rsp_in_valid (core_rsp_valid[4]),
    .rsp_in_data  (core_rsp_data[4]),
    .rsp_in_tag   (core_rsp_tag[4]),
    .rsp_in_error (core_rsp_error[4])
  );

  core_port u_core5 (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .port_rst_n   (port_rst_n),
    .stall        (core_stall),
    .req_valid    (core5_req_valid),
    .req_ready    (core5_req_ready),
    .req_addr     (core5_req_addr),
    .req_op       (core5_req_op),
    .req_be       (core5_req_be),
    .req_wdata    (core5_req_wdata),
    .req_cmpdata  (core5_req_cmpdata),
    .req_tag      (core5_req_tag),
    .rsp_valid    (core5_rsp_valid),
    .rsp_data     (core5_rsp_data),
    .rsp_tag      (core5_rsp_tag),
    .rsp_error    (core5_rsp_error),
    .head_valid   (head_valid[5]),
    .head_request (head_request[5]),
    .head_addr    (head_addr[5]),
    .head_op      (head_op[5]),
    .head_be      (head_be[5]),
    .head_wdata   (head_wdata[5]),
    .head_cmpdata (head_cmpdata[5]),
    .head_tag     (head_tag[5]),
    .head_pop     (head_pop[5]),
    .rsp_in_valid (core_rsp_valid[5]),
    .rsp_in_data  (core_rsp_data[5]),
    .rsp_in_tag   (core_rsp_tag[5]),
    .rsp_in_error (core_rsp_error[5])
  );

  core_port u_core6 (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .port_rst_n   (port_rst_n),
    .stall        (core_stall),
    .req_valid    (core6_req_valid),
    .req_ready    (core6_req_ready),
    .req_addr     (core6_req_addr),
    .req_op       (core6_req_op),
    .req_be       (core6_req_be),
    .req_wdata    (core6_req_wdata),
    .req_cmpdata  (core6_req_cmpdata),
    .req_tag      (core6_req_tag),
    .rsp_valid    (core6_rsp_valid),
    .rsp_data     (core6_rsp_data),
    .rsp_tag      (core6_rsp_tag),
    .rsp_error    (core6_rsp_error),
    .head_valid   (head_valid[6]),
    .head_request (head_request[6]),
    .head_addr    (head_addr[6]),
    .head_op      (head_op[6]),
    .head_be      (head_be[6]),
    .head_wdata   (head_wdata[6]),
    .head_cmpdata (head_cmpdata[6]),
    .head_tag     (head_tag[6]),
    .head_pop     (head_pop[6]),
    .rsp_in_valid (core_rsp_valid[6]),
    .rsp_in_data  (core_rsp_data[6]),
    .rsp_in_tag   (core_rsp_tag[6]),
    .rsp_in_error (core_rsp_error[6])
  );

  core_port u_core7 (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .port_rst_n   (port_rst_n),
    .stall        (core_stall),
    .req_valid    (core7_req_valid),
    .req_ready    (core7_req_ready),
    .req_addr     (core7_req_addr),
    .req_op       (core7_req_op),
    .req_be       (core7_req_be),
    .req_wdata    (core7_req_wdata),
    .req_cmpdata  (core7_req_cmpdata),
    .req_tag      (core7_req_tag),
    .rsp_valid    (core7_rsp_valid),
    .rsp_data     (core7_rsp_data),
    .rsp_tag      (core7_rsp_tag),
    .rsp_error    (core7_rsp_error),
    .head_valid   (head_valid[7]),
    .head_request (head_request[7]),
    .head_addr    (head_addr[7]),
    .head_op      (head_op[7]),
    .head_be      (head_be[7]),
    .head_wdata   (head_wdata[7]),
    .head_cmpdata (head_cmpdata[7]),
    .head_tag     (head_tag[7]),
    .head_pop     (head_pop[7]),
    .rsp_in_valid (core_rsp_valid[7]),
    .rsp_in_data  (core_rsp_data[7]),
    .rsp_in_tag   (core_rsp_tag[7]),
    .rsp_in_error (core_rsp_error[7])
  );

  // Request crossbar
  req_xbar u_req_xbar (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .head_valid      (head_valid),
    .head_request    (head_request),
    .head_addr       (head_addr),
    .head_op         (head_op),
    .head_be         (head_be),
    .head_wdata      (head_wdata),
    .head_cmpdata    (head_cmpdata),
    .head_tag        (head_tag),
    .head_pop        (head_pop),
    .bank_in_ready   (bank_in_ready),
    .bank_in_valid   (bank_in_valid),
    .bank_in_core    (bank_in_core),
    .bank_in_addr    (bank_in_addr),
    .bank_in_op      (bank_in_op),
    .bank_in_be      (bank_in_be),
    .bank_in_wdata   (bank_in_wdata),
    .bank_in_cmpdata (bank_in_cmpdata),
    .bank_in_tag     (bank_in_tag)
  );

  // Banks
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    bank #(
      .BANK_ID (bank)
    ) u_bank (
      .clk               (clk_core),
      .rst_n             (core_rst_n),
      .scan_en           (scan_en),
      .cfg_parity_inject (cfg_parity_inject),
      .flush_start       (flush_start),
      .flush_busy        (flush_busy[bank]),
      .init_done         (init_done[bank]),
      .in_valid          (bank_in_valid[bank]),
      .in_core           (bank_in_core[bank]),
      .in_addr           (bank_in_addr[bank]),
      .in_op             (bank_in_op[bank]),
      .in_be             (bank_in_be[bank]),
      .in_wdata          (bank_in_wdata[bank]),
      .in_cmpdata        (bank_in_cmpdata[bank]),
      .in_tag            (bank_in_tag[bank]),
      .in_ready          (bank_in_ready[bank]),
      .rsp_valid         (bank_rsp_valid[bank]),
      .rsp_core          (bank_rsp_core[bank]),
      .rsp_data          (bank_rsp_data[bank]),
      .rsp_tag           (bank_rsp_tag[bank]),
      .rsp_error         (bank_rsp_error[bank]),
      .rsp_pop           (bank_rsp_pop[bank]),
      .ar_valid          (ar_valid[bank]),
      .ar_line           (ar_line[bank]),
      .ar_entry          (ar_entry[bank]),
      .ar_accept         (ar_accept[bank]),
      .aw_valid          (aw_valid[bank]),
      .aw_line           (aw_line[bank]),
      .aw_entry          (aw_entry[bank]),
      .aw_accept         (aw_accept[bank]),
      .wb_valid          (wb_valid[bank]),
      .wb_data           (wb_data[bank]),
      .wb_ready          (wb_ready[bank]),
      .r_valid           (r_valid[bank]),
      .r_entry           (r_entry),
      .r_beat            (r_beat),
      .r_data            (r_data),
      .r_error           (r_error),
      .r_room            (r_room[bank]),
      .b_valid           (b_valid[bank]),
      .b_entry           (b_entry),
      .b_error           (b_error),
      .parity_error      (parity_error[bank]),
      .parity_set        (parity_set[bank]),
      .parity_dirty_lost (parity_dirty_lost[bank]),
      .axi_read_error    (axi_read_error[bank]),
      .axi_write_error   (axi_write_error[bank])
    );
  end

  // Response crossbar
  rsp_xbar u_rsp_xbar (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .bank_rsp_valid (bank_rsp_valid),
    .bank_rsp_core  (bank_rsp_core),
    .bank_rsp_data  (bank_rsp_data),
    .bank_rsp_tag   (bank_rsp_tag),
    .bank_rsp_error (bank_rsp_error),
    .bank_rsp_pop   (bank_rsp_pop),
    .core_rsp_valid (core_rsp_valid),
    .core_rsp_data  (core_rsp_data),
    .core_rsp_tag   (core_rsp_tag),
    .core_rsp_error (core_rsp_error)
  );

  // AXI manager
  axi_manager u_axi_manager (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .port_rst_n  (port_rst_n),
    .ar_valid    (ar_valid),
    .ar_line     (ar_line),
    .ar_entry    (ar_entry),
    .ar_accept   (ar_accept),
    .aw_valid    (aw_valid),
    .aw_line     (aw_line),
    .aw_entry    (aw_entry),
    .aw_accept   (aw_accept),
    .wb_valid    (wb_valid),
    .wb_data     (wb_data),
    .wb_ready    (wb_ready),
    .r_valid     (r_valid),
    .r_entry     (r_entry),
    .r_beat      (r_beat),
    .r_data      (r_data),
    .r_error     (r_error),
    .r_room      (r_room),
    .b_valid     (b_valid),
    .b_entry     (b_entry),
    .b_error     (b_error),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_awcache (axi_awcache),
    .axi_awprot  (axi_awprot),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arcache (axi_arcache),
    .axi_arprot  (axi_arprot),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready)
  );

  // Register block
  reg_block u_reg_block (
    .clk_reg           (clk_reg),
    .reg_rst_n         (reg_rst_n),
    .core_rst_in_reg_n (core_rst_in_reg_n),
    .clk_core          (clk_core),
    .core_rst_n        (core_rst_n),
    .reg_rst_in_core_n (reg_rst_in_core_n),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .cfg_parity_inject (cfg_parity_inject),
    .flush_start       (flush_start),
    .flush_active      (flush_active),
    .flush_busy_any    (|flush_busy),
    .init_done_all     (init_done_all),
    .parity_error      (parity_error),
    .parity_set        (parity_set),
    .parity_dirty_lost (parity_dirty_lost),
    .axi_read_error    (axi_read_error),
    .axi_write_error   (axi_write_error)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
