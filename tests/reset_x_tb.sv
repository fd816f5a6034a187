// Reset from an unknown state
`timescale 1ns/1ps

module reset_x_tb;

  localparam int NUM_CORES = 8;
  localparam real RESET_NS = 20.0;
  localparam real BEFORE_RESET_NS = 17.3;
  localparam int SETTLE_CYCLES = 3;
  localparam int IDLE_CYCLES = 400;
  localparam int RESPONSE_TIMEOUT_CYCLES = 2000;
  localparam int FLUSH_POLL_LIMIT = 200;
  localparam int MAX_REPORTS = 20;

  // Clocks
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;

  always begin
    #0.455 clk_core = 1'b1;
    #0.454 clk_core = 1'b0;
  end

  initial begin
    #1.37;
    forever begin
      clk_reg = 1'b1;
      #2.5 clk_reg = 1'b0;
      #2.5;
    end
  end

  // Core ports
  logic        req_valid [NUM_CORES];
  logic        req_ready [NUM_CORES];
  logic [33:0] req_addr [NUM_CORES];
  logic [3:0]  req_op [NUM_CORES];
  logic [7:0]  req_be [NUM_CORES];
  logic [63:0] req_wdata [NUM_CORES];
  logic [63:0] req_cmpdata [NUM_CORES];
  logic [5:0]  req_tag [NUM_CORES];
  logic        rsp_valid [NUM_CORES];
  logic [63:0] rsp_data [NUM_CORES];
  logic [5:0]  rsp_tag [NUM_CORES];
  logic        rsp_error [NUM_CORES];

  // AXI4
  logic [4:0]   axi_awid;
  logic [33:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic [3:0]   axi_awcache;
  logic [2:0]   axi_awprot;
  logic         axi_awvalid;
  logic         axi_awready = 1'b1;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready = 1'b1;
  logic [4:0]   axi_bid = 'x;
  logic [1:0]   axi_bresp = 'x;
  logic         axi_bvalid = 1'b0;
  logic         axi_bready;
  logic [4:0]   axi_arid;
  logic [33:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic         axi_arvalid;
  logic         axi_arready = 1'b1;
  logic [4:0]   axi_rid = 'x;
  logic [255:0] axi_rdata = 'x;
  logic [1:0]   axi_rresp = 'x;
  logic         axi_rlast = 'x;
  logic         axi_rvalid = 1'b0;
  logic         axi_rready;

  // Register port, scan and resets
  logic        rst_core_n = 1'b1;
  logic        rst_reg_n = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_write = 'x;
  logic [7:0]  reg_addr = 'x;
  logic [31:0] reg_wdata = 'x;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

`define RESET_X_CORE(n) \
    .core``n``_req_valid   (req_valid[n]), \
    .core``n``_req_ready   (req_ready[n]), \
    .core``n``_req_addr    (req_addr[n]), \
    .core``n``_req_op      (req_op[n]), \
    .core``n``_req_be      (req_be[n]), \
    .core``n``_req_wdata   (req_wdata[n]), \
    .core``n``_req_cmpdata (req_cmpdata[n]), \
    .core``n``_req_tag     (req_tag[n]), \
    .core``n``_rsp_valid   (rsp_valid[n]), \
    .core``n``_rsp_data    (rsp_data[n]), \
    .core``n``_rsp_tag     (rsp_tag[n]), \
    .core``n``_rsp_error   (rsp_error[n]),

  humenne_l1d dut (
    .clk_core    (clk_core),
    .clk_reg     (clk_reg),
    .rst_core_n  (rst_core_n),
    .rst_reg_n   (rst_reg_n),
    `RESET_X_CORE(0)
    `RESET_X_CORE(1)
    `RESET_X_CORE(2)
    `RESET_X_CORE(3)
    `RESET_X_CORE(4)
    `RESET_X_CORE(5)
    `RESET_X_CORE(6)
    `RESET_X_CORE(7)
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
    .axi_rready  (axi_rready),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Count and report unknown outputs
  int failures = 0;
  int core_samples = 0;
  int reg_samples = 0;
  bit core_checking = 1'b0;
  bit reg_checking = 1'b0;

  function automatic void unknown(string name, logic [255:0] value);
    failures++;
    if (failures <= MAX_REPORTS) begin
      $display("reset_x: %t: %s is unknown (%h)", $realtime, name, value);
    end
  endfunction

  // Check the core clock outputs in the middle of each cycle
  always @(negedge clk_core) begin
    if (core_checking) begin
      core_samples++;
      for (int core = 0; core < NUM_CORES; core++) begin
        if ($isunknown(req_ready[core])) unknown($sformatf("core%0d_req_ready", core), req_ready[core]);
        if ($isunknown(rsp_valid[core])) unknown($sformatf("core%0d_rsp_valid", core), rsp_valid[core]);
        if (rsp_valid[core] === 1'b1 && $isunknown({rsp_tag[core], rsp_error[core]})) begin
          unknown($sformatf("core%0d_rsp_tag or rsp_error", core), {rsp_tag[core], rsp_error[core]});
        end
      end
      if ($isunknown(axi_arvalid)) unknown("axi_arvalid", axi_arvalid);
      if ($isunknown(axi_awvalid)) unknown("axi_awvalid", axi_awvalid);
      if ($isunknown(axi_wvalid)) unknown("axi_wvalid", axi_wvalid);
      if ($isunknown(axi_rready)) unknown("axi_rready", axi_rready);
      if ($isunknown(axi_bready)) unknown("axi_bready", axi_bready);
      if (axi_arvalid === 1'b1 && $isunknown({axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_arcache, axi_arprot})) begin
        unknown("axi_ar address or attributes", {axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_arcache, axi_arprot});
      end
      if (axi_awvalid === 1'b1 && $isunknown({axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst, axi_awcache, axi_awprot})) begin
        unknown("axi_aw address or attributes", {axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst, axi_awcache, axi_awprot});
      end
      if (axi_wvalid === 1'b1 && $isunknown({axi_wlast, axi_wstrb})) unknown("axi_wlast or axi_wstrb", {axi_wlast, axi_wstrb});
    end
  end

  // Check the register port in the middle of each register cycle
  always @(negedge clk_reg) begin
    if (reg_checking) begin
      reg_samples++;
      if ($isunknown(reg_ack)) unknown("reg_ack", reg_ack);
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) unknown("reg_rdata", reg_rdata);
    end
  end

  // Answer reads with two known beats
  // Each responder works at the falling edge: it first completes the transfer
  // that the last rising edge took, then drives the next cycle, and only then
  // notes new addresses, so that no beat goes out in the cycle of its address.
  int read_queue[$];
  int read_beat = 0;
  int reads_done = 0;
  bit read_taken = 1'b0;

  always @(negedge clk_core) begin
    if (read_taken) begin
      if (read_beat == 1) begin
        void'(read_queue.pop_front());
        reads_done++;
      end
      read_beat = read_beat ^ 1;
    end
    if (read_queue.size() > 0) begin
      axi_rvalid = 1'b1;
      axi_rid = 5'(read_queue[0]);
      axi_rdata = {8{24'h5a5a00, 3'(read_beat), 5'(read_queue[0])}};
      axi_rresp = 2'b00;
      axi_rlast = 1'(read_beat);
    end else begin
      axi_rvalid = 1'b0;
      axi_rid = 'x;
      axi_rdata = 'x;
      axi_rresp = 'x;
      axi_rlast = 'x;
    end
    read_taken = axi_rvalid && axi_rready === 1'b1;
    if (axi_arvalid === 1'b1 && axi_arready) begin
      read_queue.push_back(axi_arid);
    end
  end

  // Take writes and answer each burst
  int write_queue[$];
  int response_queue[$];
  int writes_done = 0;
  bit response_taken = 1'b0;

  always @(negedge clk_core) begin
    if (response_taken) begin
      void'(response_queue.pop_front());
      writes_done++;
    end
    if (response_queue.size() > 0) begin
      axi_bvalid = 1'b1;
      axi_bid = 5'(response_queue[0]);
      axi_bresp = 2'b00;
    end else begin
      axi_bvalid = 1'b0;
      axi_bid = 'x;
      axi_bresp = 'x;
    end
    response_taken = axi_bvalid && axi_bready === 1'b1;
    if (axi_awvalid === 1'b1 && axi_awready) begin
      write_queue.push_back(axi_awid);
    end
    if (axi_wvalid === 1'b1 && axi_wready && axi_wlast === 1'b1) begin
      if (write_queue.size() == 0) begin
        failures++;
        $display("reset_x: %t: last write beat without an address", $realtime);
      end else begin
        response_queue.push_back(write_queue.pop_front());
      end
    end
  end

  // Count responses per core
  int responses [NUM_CORES];

  always @(negedge clk_core) begin
    for (int core = 0; core < NUM_CORES; core++) begin
      if (rsp_valid[core] === 1'b1) begin
        responses[core]++;
      end
    end
  end

  // Idle every core port with an unknown payload
  initial begin
    for (int core = 0; core < NUM_CORES; core++) begin
      req_valid[core] = 1'b0;
      req_addr[core] = 'x;
      req_op[core] = 'x;
      req_be[core] = 'x;
      req_wdata[core] = 'x;
      req_cmpdata[core] = 'x;
      req_tag[core] = 'x;
      responses[core] = 0;
    end
  end

  // Send one request and wait for its response
  task automatic request(int core, logic [3:0] op, logic [33:0] addr, logic [63:0] wdata, logic [63:0] cmpdata);
    int earlier = responses[core];
    int waited = 0;
    @(negedge clk_core);
    req_valid[core] = 1'b1;
    req_addr[core] = addr;
    req_op[core] = op;
    req_be[core] = 8'hff;
    req_wdata[core] = wdata;
    req_cmpdata[core] = cmpdata;
    req_tag[core] = 6'(core + 8 * op);
    while (req_ready[core] !== 1'b1) begin
      @(negedge clk_core);
    end
    @(negedge clk_core);
    req_valid[core] = 1'b0;
    req_addr[core] = 'x;
    req_op[core] = 'x;
    req_be[core] = 'x;
    req_wdata[core] = 'x;
    req_cmpdata[core] = 'x;
    req_tag[core] = 'x;
    while (responses[core] == earlier && waited < RESPONSE_TIMEOUT_CYCLES) begin
      @(negedge clk_core);
      waited++;
    end
    if (responses[core] == earlier) begin
      failures++;
      $display("reset_x: core %0d got no response to op %0d at %h", core, op, addr);
    end else begin
      $display("reset_x: core %0d op %0d at %h answered after %0d cycles", core, op, addr, waited);
    end
  endtask

  // Access one register
  task automatic register_access(logic write, logic [7:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    int waited = 0;
    @(negedge clk_reg);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    @(negedge clk_reg);
    while (reg_ack !== 1'b1 && waited < 100) begin
      @(negedge clk_reg);
      waited++;
    end
    rdata = reg_rdata;
    if (reg_ack !== 1'b1) begin
      failures++;
      $display("reset_x: register %h was not acknowledged", addr);
    end
    reg_req = 1'b0;
    reg_write = 'x;
    reg_addr = 'x;
    reg_wdata = 'x;
    @(negedge clk_reg);
  endtask

  // Reset, idle and a few requests
  initial begin
    logic [31:0] value;
    int ready_cycles;
    int polls;

    // Hold the design's assertions until the reset has acted
    // They are meant for a reset design, and before the reset every state
    // register is unknown on purpose.
    $timeformat(-9, 3, " ns", 0);
    $assertoff(0, dut);
    $display("reset_x: running %0.1f ns from an unknown state before the reset", BEFORE_RESET_NS);
    #(BEFORE_RESET_NS);

    // Assert both resets for their minimum length
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;

    // Start checking a few edges into the reset
    // Every port must be closed, and so known, while its logic is in reset,
    // so the check does not wait for the release.
    fork
      begin
        repeat (SETTLE_CYCLES) @(posedge clk_core);
        core_checking = 1'b1;
      end
      begin
        repeat (SETTLE_CYCLES) @(posedge clk_reg);
        reg_checking = 1'b1;
      end
    join_none
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    $display("reset_x: both resets released at %t after %0.1f ns", $realtime, RESET_NS);
    $asserton(0, dut);

    // Idle and note when the ports open
    ready_cycles = -1;
    for (int cycle = 1; cycle <= IDLE_CYCLES; cycle++) begin
      @(posedge clk_core);
      #0.1;
      if (ready_cycles < 0 && req_ready[0] === 1'b1) begin
        ready_cycles = cycle;
      end
    end
    if (ready_cycles < 0) begin
      failures++;
      $display("reset_x: core0_req_ready did not rise within %0d cycles", IDLE_CYCLES);
    end else begin
      $display("reset_x: core0_req_ready rose at core clock edge %0d after the release", ready_cycles);
    end
    $display("reset_x: %0d idle cycles done, %0d unknown samples so far", IDLE_CYCLES, failures);

    // Miss, store, atomic chain and hit
    fork
      request(0, 4'd0, 34'h0_0000_0040, 64'h0, 64'h0);
      request(1, 4'd1, 34'h0_0000_0848, 64'h0123_4567_89ab_cdef, 64'h0);
      request(2, 4'd3, 34'h0_0000_01c0, 64'h5, 64'h0);
      request(4, 4'd12, 34'h0_0000_11c4, 64'h7, 64'h0);
    join
    request(7, 4'd0, 34'h0_0000_0040, 64'h0, 64'h0);
    request(3, 4'd15, 34'h0_0000_0280, 64'h0, 64'h0);

    // Flush and wait for it to end
    register_access(1'b1, 8'h08, 32'h1, value);
    polls = 0;
    do begin
      register_access(1'b0, 8'h08, 32'h0, value);
      polls++;
    end while (value[0] !== 1'b0 && polls < FLUSH_POLL_LIMIT);
    if (value !== 32'h2) begin
      failures++;
      $display("reset_x: FLUSH reads %h after %0d polls", value, polls);
    end else begin
      $display("reset_x: flush ended after %0d polls, %0d reads and %0d writes on AXI", polls, reads_done, writes_done);
    end

    // Read every register
    for (int addr = 0; addr < 8'h20; addr += 4) begin
      register_access(1'b0, 8'(addr), 32'h0, value);
      $display("reset_x: register %h reads %h", addr, value);
    end

    // Miss again after the flush
    request(5, 4'd0, 34'h0_0000_0848, 64'h0, 64'h0);
    repeat (50) @(posedge clk_core);

    $display("reset_x: %0d core and %0d register samples checked", core_samples, reg_samples);
    if (failures == 0) begin
      $display("RESET-X PASS");
    end else begin
      $error("reset_x: %0d unknown outputs or failed steps", failures);
      $display("RESET-X FAIL");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #100000;
    $error("reset_x: watchdog expired");
    $display("RESET-X FAIL");
    $finish;
  end

endmodule
