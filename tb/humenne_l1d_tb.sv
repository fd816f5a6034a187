// Humenne-L1D testbench
`timescale 1ns/1ps

module humenne_l1d_tb;
  import humenne_l1d_ref_pkg::*;

  // Limits of the specification
  localparam int LOAD_HIT_CYCLES = 6;
  localparam int STORE_HIT_CYCLES = 7;
  localparam int LOAD_HIT_LIMIT = 7;
  localparam int REG_CORE_ACCESS_LIMIT = 8;
  localparam int FIRST_READY_EDGE = 34;
  localparam int REG_FIRST_ACCESS_CYCLES = 2;
  localparam int MISS_ENTRIES = 4;
  localparam real MIN_RESET_NS = 20.0;
  localparam int W_ORDER_DEPTH = 8;

  // Least rates taken as one a cycle
  // With four requests queued behind misses and no miss entry free, every
  // request could wait, and the interface lets the bank hold them all until
  // a queued request replays.
  localparam real CHAIN_RATE = 0.99;
  localparam real HIT_RATE = 0.99;
  localparam real FULL_REPLAY_QUEUE_HIT_RATE = 0.0;

  // Clocks and resets
  real core_period_ns = 0.909;
  real core_high_ns = 0.454;
  logic clk_core = 0;
  logic clk_reg = 0;
  logic rst_core_n = 0;
  logic rst_reg_n = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 0.909;
    core_high_ns = $floor(core_period_ns * 500.0) / 1000.0;
    forever begin
      #(core_period_ns - core_high_ns) clk_core = 1;
      #(core_high_ns) clk_core = 0;
    end
  end

  // The register clock starts out of phase and drifts against the core clock
  initial begin
    #1.37;
    forever begin
      clk_reg = 1;
      #2.5 clk_reg = 0;
      #2.5;
    end
  end

  // Core ports
  logic req_valid [NUM_CORES];
  logic req_ready [NUM_CORES];
  logic [33:0] req_addr [NUM_CORES];
  logic [3:0] req_op [NUM_CORES];
  logic [7:0] req_be [NUM_CORES];
  logic [63:0] req_wdata [NUM_CORES];
  logic [63:0] req_cmpdata [NUM_CORES];
  logic [5:0] req_tag [NUM_CORES];
  logic rsp_valid [NUM_CORES];
  logic [63:0] rsp_data [NUM_CORES];
  logic [5:0] rsp_tag [NUM_CORES];
  logic rsp_error [NUM_CORES];

  // AXI4
  logic [4:0] axi_awid;
  logic [33:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic [2:0] axi_awsize;
  logic [1:0] axi_awburst;
  logic [3:0] axi_awcache;
  logic [2:0] axi_awprot;
  logic axi_awvalid;
  logic axi_awready;
  logic [255:0] axi_wdata;
  logic [31:0] axi_wstrb;
  logic axi_wlast;
  logic axi_wvalid;
  logic axi_wready;
  logic [4:0] axi_bid;
  logic [1:0] axi_bresp;
  logic axi_bvalid;
  logic axi_bready;
  logic [4:0] axi_arid;
  logic [33:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic [3:0] axi_arcache;
  logic [2:0] axi_arprot;
  logic axi_arvalid;
  logic axi_arready;
  logic [4:0] axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rlast;
  logic axi_rvalid;
  logic axi_rready;

  // Register port and scan
  logic reg_req = 0;
  logic reg_write = 0;
  logic [7:0] reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 0;
  logic [16:0] scan_in = 0;
  logic [16:0] scan_out;

`define HUMENNE_CORE_PORTS(n) \
    .core``n``_req_valid (req_valid[n]), \
    .core``n``_req_ready (req_ready[n]), \
    .core``n``_req_addr (req_addr[n]), \
    .core``n``_req_op (req_op[n]), \
    .core``n``_req_be (req_be[n]), \
    .core``n``_req_wdata (req_wdata[n]), \
    .core``n``_req_cmpdata (req_cmpdata[n]), \
    .core``n``_req_tag (req_tag[n]), \
    .core``n``_rsp_valid (rsp_valid[n]), \
    .core``n``_rsp_data (rsp_data[n]), \
    .core``n``_rsp_tag (rsp_tag[n]), \
    .core``n``_rsp_error (rsp_error[n]),

  humenne_l1d dut (
    .clk_core (clk_core),
    .clk_reg (clk_reg),
    .rst_core_n (rst_core_n),
    .rst_reg_n (rst_reg_n),
    `HUMENNE_CORE_PORTS(0)
    `HUMENNE_CORE_PORTS(1)
    `HUMENNE_CORE_PORTS(2)
    `HUMENNE_CORE_PORTS(3)
    `HUMENNE_CORE_PORTS(4)
    `HUMENNE_CORE_PORTS(5)
    `HUMENNE_CORE_PORTS(6)
    `HUMENNE_CORE_PORTS(7)
    .axi_awid (axi_awid),
    .axi_awaddr (axi_awaddr),
    .axi_awlen (axi_awlen),
    .axi_awsize (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_awcache (axi_awcache),
    .axi_awprot (axi_awprot),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata (axi_wdata),
    .axi_wstrb (axi_wstrb),
    .axi_wlast (axi_wlast),
    .axi_wvalid (axi_wvalid),
    .axi_wready (axi_wready),
    .axi_bid (axi_bid),
    .axi_bresp (axi_bresp),
    .axi_bvalid (axi_bvalid),
    .axi_bready (axi_bready),
    .axi_arid (axi_arid),
    .axi_araddr (axi_araddr),
    .axi_arlen (axi_arlen),
    .axi_arsize (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arcache (axi_arcache),
    .axi_arprot (axi_arprot),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rid (axi_rid),
    .axi_rdata (axi_rdata),
    .axi_rresp (axi_rresp),
    .axi_rlast (axi_rlast),
    .axi_rvalid (axi_rvalid),
    .axi_rready (axi_rready),
    .reg_req (reg_req),
    .reg_write (reg_write),
    .reg_addr (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out (scan_out)
  );

`undef HUMENNE_CORE_PORTS

  axi_memory axi (
    .clk (clk_core),
    .rst_n (rst_core_n),
    .awid (axi_awid),
    .awaddr (axi_awaddr),
    .awlen (axi_awlen),
    .awsize (axi_awsize),
    .awburst (axi_awburst),
    .awcache (axi_awcache),
    .awprot (axi_awprot),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .wdata (axi_wdata),
    .wstrb (axi_wstrb),
    .wlast (axi_wlast),
    .wvalid (axi_wvalid),
    .wready (axi_wready),
    .bid (axi_bid),
    .bresp (axi_bresp),
    .bvalid (axi_bvalid),
    .bready (axi_bready),
    .arid (axi_arid),
    .araddr (axi_araddr),
    .arlen (axi_arlen),
    .arsize (axi_arsize),
    .arburst (axi_arburst),
    .arcache (axi_arcache),
    .arprot (axi_arprot),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .rid (axi_rid),
    .rdata (axi_rdata),
    .rresp (axi_rresp),
    .rlast (axi_rlast),
    .rvalid (axi_rvalid),
    .rready (axi_rready)
  );

  // Bench state
  humenne_l1d_ref model = new();
  random_source random = new(64'd1);
  string test_name = "workload";
  int seed = 1;
  longint cycle = 0;
  longint last_progress = 0;
  longint cycle_limit = 400000;
  int stall_limit = 20000;
  bit checks_armed = 0;
  bit finished = 0;

  // Core drivers
  request_t stimulus [NUM_CORES][$];
  request_t presented [NUM_CORES];
  bit [63:0] tags_busy [NUM_CORES];
  int tag_pointer [NUM_CORES];
  int accepted [NUM_CORES];
  int load_responses = 0;
  int ready_low_cycles = 0;
  bit withdrawn [NUM_CORES];
  bit [5:0] withdrawn_tag [NUM_CORES];
  int withdraw_percent = 0;
  longint first_ready_cycle = -1;
  longint reset_release_cycle = 0;

  // Traffic generator
  int traffic_mode = 0;
  int traffic_percent = 60;
  int shared_percent = 10;
  int split_percent = 15;
  int reserved_percent = 3;
  int max_outstanding = 48;
  bit [27:0] traffic_lines [$];
  bit [27:0] split_lines [$];
  bit [27:0] shared_lines [$];
  bit [27:0] workload_lines [NUM_BANKS][$];
  int workload_step [NUM_CORES];

  // Register checks
  bit reg_checks_armed = 0;
  bit reg_reset_at_previous_edge = 1;
  bit core_reset_at_previous_edge = 1;
  bit reg_ack_at_previous_edge = 0;

  // reg_rdata is free in the register reset and in the first cycle after the
  // register domain leaves it, two edges after rst_reg_n rises
  localparam int REG_RESET_RELEASE_EDGES = 2;
  int reg_edges_out_of_reset = 0;

  function void fail(string message);
    model.fail(message);
  endfunction

  // A broken port rule is reported once, so that one design fault does not end the run
  int rule_failures [string];

  function automatic void fail_rule(string rule, string message);
    if (rule_failures.exists(rule)) begin
      rule_failures[rule]++;
    end else begin
      rule_failures[rule] = 1;
      fail(message);
    end
  endfunction

  function void note(string message);
    $display("%0.1f ns: %s", $realtime, message);
  endfunction

  // Initial values, so that no bench state starts unknown
  initial begin
    for (int core = 0; core < NUM_CORES; core++) begin
      req_valid[core] = 0;
      req_addr[core] = 0;
      req_op[core] = 0;
      req_be[core] = 0;
      req_wdata[core] = 0;
      req_cmpdata[core] = 0;
      req_tag[core] = 0;
      tags_busy[core] = 0;
      withdrawn[core] = 0;
      withdrawn_tag[core] = 0;
      tag_pointer[core] = 0;
      accepted[core] = 0;
      workload_step[core] = 0;
    end
  end

  // Addresses of the test lines
  function automatic bit [27:0] line_at(bit [19:0] tag, bit [4:0] set, bit [2:0] bank);
    return {tag, set, bank};
  endfunction

  function automatic bit [33:0] word_address(bit [27:0] line, int word, bit half = 0);
    return {line, 3'(word), half, 2'b00};
  endfunction

  // Word of a line written only by one core
  function automatic int owned_word(bit [27:0] line, int core);
    return (core + line[2:0] + line[6:3]) & 7;
  endfunction

  function automatic request_t operation(bit [3:0] op, bit [33:0] address, bit [63:0] wdata = 0,
                                         bit [7:0] be = 8'hFF, bit [63:0] cmpdata = 0);
    request_t request;
    request.op = op;
    request.address = address;
    request.be = be;
    request.wdata = wdata;
    request.cmpdata = cmpdata;
    request.mask = '1;
    request.record = 0;
    request.exact = 1;
    return request;
  endfunction

  // Random operation on a word that only this core writes
  function automatic request_t owned_operation(int core, bit [27:0] line);
    request_t request;
    bit [30:0] word;
    bit [63:0] current;
    bit [3:0] op;
    bit half;
    int choice;
    word = {line, 3'(owned_word(line, core))};
    current = model.image.read(word);
    half = 1'(random.next());
    choice = random.below(100);
    if (choice < reserved_percent) op = random.chance(50) ? OP_RESERVED14 : OP_RESERVED15;
    else if (choice < 40) op = OP_LOAD;
    else if (choice < 62) op = OP_STORE;
    else op = 4'(OP_ADD32 + random.below(12));
    request = operation(op, {word, half, 2'(random.below(4))}, random.next(), 8'(random.next()),
                        random.next());
    if (random.chance(15)) request.be = 8'hFF;

    // Give compare-swap and min or max a fair chance of either outcome
    if (op == OP_CAS64 && random.chance(60)) request.cmpdata = current;
    if (op == OP_CAS32 && random.chance(60)) request.cmpdata[31:0] = half ? current[63:32] : current[31:0];
    if (op inside {OP_SMIN64, OP_SMAX64, OP_UMIN64, OP_UMAX64} && random.chance(30))
      request.wdata = current ^ (64'h1 << random.below(64));
    if (op inside {OP_SMIN32, OP_SMAX32, OP_UMIN32, OP_UMAX32} && random.chance(30))
      request.wdata[31:0] = (half ? current[63:32] : current[31:0]) ^ (32'h1 << random.below(32));
    return request;
  endfunction

  // Random operation on a half word: the lower half of word k belongs to core k and
  // the upper half to core k+1, so loads are compared on the own half alone
  function automatic request_t split_operation(int core, bit [27:0] line);
    request_t request;
    int word;
    bit half;
    bit [31:0] current;
    int choice;
    half = 1'(random.next());
    word = half ? (core + 7) & 7 : core;
    current = half ? 32'(model.image.read({line, 3'(word)}) >> 32) : 32'(model.image.read({line, 3'(word)}));
    choice = random.below(100);
    if (choice < 30) begin
      request = operation(OP_LOAD, word_address(line, word, half));
      request.mask = half ? 64'hFFFF_FFFF_0000_0000 : 64'h0000_0000_FFFF_FFFF;
    end else if (choice < 50) begin
      request = operation(OP_STORE, word_address(line, word, half), random.next(),
                          half ? {4'(random.next()), 4'h0} : {4'h0, 4'(random.next())});
    end else begin
      request = operation(4'(OP_ADD32 + 2 * random.below(6)), word_address(line, word, half),
                          random.next(), 8'hFF, random.next());
      if (random.chance(50)) request.cmpdata[31:0] = current;
    end
    return request;
  endfunction

  function automatic request_t traffic_request(int core);
    request_t request;
    int pick;
    if (traffic_mode == 2) begin
      pick = (core + workload_step[core]) % NUM_BANKS;
      workload_step[core]++;
      request = operation(OP_LOAD, word_address(workload_lines[pick][random.below(workload_lines[pick].size())],
                                                random.below(8)));
      return request;
    end
    if (shared_lines.size() != 0 && random.chance(shared_percent)) begin
      return operation(OP_LOAD, word_address(shared_lines[random.below(shared_lines.size())],
                                             random.below(8), 1'(random.next())));
    end
    if (split_lines.size() != 0 && random.chance(split_percent))
      return split_operation(core, split_lines[random.below(split_lines.size())]);
    return owned_operation(core, traffic_lines[random.below(traffic_lines.size())]);
  endfunction

  // Pick a tag that is free, rotating so that a tag is not reused at once
  function automatic int free_tag(int core);
    for (int step = 0; step < 64; step++) begin
      int tag = (tag_pointer[core] + step) & 63;
      if (!tags_busy[core][tag]) begin
        tag_pointer[core] = (tag + 1) & 63;
        return tag;
      end
    end
    return -1;
  endfunction

  function automatic bit next_request(int core, output request_t request);
    if (stimulus[core].size() != 0) begin
      request = stimulus[core].pop_front();
      return 1;
    end
    if (traffic_mode != 0 && model.pending(core) < max_outstanding && random.chance(traffic_percent)) begin
      request = traffic_request(core);
      return 1;
    end
    return 0;
  endfunction

  // Core driver and response monitor
  always @(posedge clk_core or negedge rst_core_n) begin
    request_t request;
    int tag;
    bit [3:0] op;
    if (!rst_core_n) begin
      for (int core = 0; core < NUM_CORES; core++) begin
        req_valid[core] <= 0;
        tags_busy[core] = 0;
        withdrawn[core] = 0;
      end
      model.drop_all();
      last_progress = cycle;
    end else begin
      for (int core = 0; core < NUM_CORES; core++) begin

        // Response
        if (checks_armed && $isunknown(rsp_valid[core]))
          fail($sformatf("core %0d: rsp_valid is unknown", core));
        if (rsp_valid[core] === 1) begin
          if (checks_armed && $isunknown({rsp_data[core], rsp_tag[core], rsp_error[core]}))
            fail($sformatf("core %0d: response tag, data or error unknown", core));
          if (!tags_busy[core][rsp_tag[core]])
            fail($sformatf("core %0d: response with tag %0d, which is not outstanding", core, rsp_tag[core]));
          else begin
            op = 0;
            for (int i = 0; i < model.outstanding[core].size(); i++) begin
              if (model.outstanding[core][i].tag == rsp_tag[core]) op = model.outstanding[core][i].request.op;
            end
            if (op == OP_LOAD) load_responses++;
            model.respond(core, rsp_tag[core], rsp_data[core], rsp_error[core], cycle);
            tags_busy[core][rsp_tag[core]] = 0;
            last_progress = cycle;
          end
        end

        // Acceptance
        if (checks_armed && $isunknown(req_ready[core]))
          fail($sformatf("core %0d: req_ready is unknown", core));
        if (req_ready[core] === 1 && first_ready_cycle < 0) first_ready_cycle = cycle;
        if (req_valid[core] && req_ready[core] === 1) begin
          model.accept(core, req_tag[core], presented[core], cycle);
          accepted[core]++;
        end

        if (traffic_mode == 2 && req_ready[core] !== 1) ready_low_cycles++;

        // A request that is not taken may be withdrawn and offered again later
        if (req_valid[core] && req_ready[core] !== 1) begin
          if (traffic_mode == 1 && withdraw_percent != 0 && random.chance(withdraw_percent)) begin
            withdrawn[core] = 1;
            withdrawn_tag[core] = req_tag[core];
            req_valid[core] <= 0;
            req_addr[core] <= 34'(random.next());
            req_wdata[core] <= random.next();
          end
        end else if (withdrawn[core]) begin
          withdrawn[core] = 0;
          req_valid[core] <= 1;
          req_addr[core] <= presented[core].address;
          req_op[core] <= presented[core].op;
          req_be[core] <= presented[core].be;
          req_wdata[core] <= presented[core].wdata;
          req_cmpdata[core] <= presented[core].cmpdata;
          req_tag[core] <= withdrawn_tag[core];
        end else begin
          tag = free_tag(core);
          if (tag >= 0 && next_request(core, request)) begin
            presented[core] = request;
            tags_busy[core][tag] = 1;
            req_valid[core] <= 1;
            req_addr[core] <= request.address;
            req_op[core] <= request.op;
            req_be[core] <= request.be;
            req_wdata[core] <= request.wdata;
            req_cmpdata[core] <= request.cmpdata;
            req_tag[core] <= 6'(tag);
          end else begin
            req_valid[core] <= 0;
            req_addr[core] <= 34'(random.next());
            req_op[core] <= 4'(random.next());
            req_wdata[core] <= random.next();
            req_tag[core] <= 6'(random.next());
          end
        end
      end

      // Watchdog
      if (model.pending_all() == 0) last_progress = cycle;
      if (cycle - last_progress > stall_limit) begin
        fail($sformatf("no response for %0d cycles with %0d requests outstanding", stall_limit, model.pending_all()));
        model.report_outstanding();
        finish_run();
      end
      if (cycle > cycle_limit) begin
        fail($sformatf("watchdog: the run passed %0d cycles", cycle_limit));
        finish_run();
      end
      if (model.failures + axi.failures > 40) finish_run();
    end
  end

  always @(posedge clk_core) cycle <= cycle + 1;

  // No ready in a whole cycle of core reset
  always @(posedge clk_core) begin
    if (checks_armed && !rst_core_n && core_reset_at_previous_edge) begin
      for (int core = 0; core < NUM_CORES; core++) begin
        if (req_ready[core] !== 0) fail($sformatf("core %0d: req_ready during the core reset", core));
      end
    end
    core_reset_at_previous_edge <= !rst_core_n;
  end

  // Register port monitor
  always @(posedge clk_reg) begin
    if (reg_checks_armed) begin
      if ($isunknown(reg_ack)) fail("reg_ack is unknown");
      if (!rst_reg_n && reg_reset_at_previous_edge && reg_ack !== 0) fail("reg_ack during the register reset");
      if (rst_reg_n && !reg_reset_at_previous_edge && reg_ack === 1 && reg_req !== 1)
        fail("reg_ack without a register request");
      if (reg_ack === 1 && $isunknown(reg_rdata)) fail("reg_rdata is unknown at reg_ack");

      // Data only in a read's acknowledge, and one acknowledge cycle
      if (reg_ack === 1 && reg_write === 1 && reg_rdata !== 0)
        fail_rule("write data", $sformatf("reg_rdata is %h in the acknowledge of a write to %h, expected 0", reg_rdata, reg_addr));
      if (reg_ack !== 1 && reg_rdata !== 0 && reg_edges_out_of_reset > REG_RESET_RELEASE_EDGES + 1)
        fail_rule("idle data", $sformatf("reg_rdata is %h outside an acknowledge", reg_rdata));
      if (reg_ack === 1 && reg_ack_at_previous_edge) fail_rule("one ack", "reg_ack high in two cycles in a row");
    end
    reg_reset_at_previous_edge <= !rst_reg_n;
    reg_ack_at_previous_edge <= reg_ack === 1;
    reg_edges_out_of_reset <= rst_reg_n ? reg_edges_out_of_reset + 1 : 0;
  end

  // Register master; tasks hand it one access at a time
  bit reg_command = 0;
  bit trace_registers = 0;
  bit reg_command_write = 0;
  bit [7:0] reg_command_address = 0;
  bit [31:0] reg_command_data = 0;
  bit reg_active = 0;
  int reg_waited = 0;
  bit reg_done = 0;
  bit reg_done_acked = 0;
  bit [31:0] reg_done_data = 0;
  int reg_done_cycles = 0;

  // A register reset drops the request, as the master is reset with the register domain
  always @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      reg_req <= 0;
      if (reg_active || reg_command) begin
        reg_done_acked = 0;
        reg_done = 1;
      end
      reg_active = 0;
      reg_command = 0;
    end else if (reg_active) begin
      reg_waited++;
      if (reg_ack === 1) begin
        reg_req <= 0;
        reg_addr <= 8'(random.next());
        reg_wdata <= 32'(random.next());
        reg_active = 0;
        reg_done_acked = 1;
        reg_done_data = reg_rdata;
        reg_done_cycles = reg_waited - 1;
        reg_done = 1;
        if (trace_registers)
          note($sformatf("register %s %h: data %h, ack after %0d cycles", reg_command_write ? "write" : "read",
                         reg_command_address, reg_command_write ? reg_command_data : reg_rdata, reg_waited - 1));
      end else if (reg_waited > 200) begin
        fail($sformatf("register access to %h not acknowledged in 200 cycles", reg_command_address));
        reg_req <= 0;
        reg_active = 0;
        reg_done_acked = 0;
        reg_done = 1;
      end
    end else if (reg_command) begin
      reg_command = 0;
      reg_active = 1;
      reg_waited = 0;
      reg_req <= 1;
      reg_write <= reg_command_write;
      reg_addr <= reg_command_address;
      reg_wdata <= reg_command_data;
    end
  end

  // Cycles count from the first edge that samples the request to the edge that sees the ack
  task automatic reg_access(input bit write, input bit [7:0] address, input bit [31:0] data,
                            output bit [31:0] rdata, output bit acked, output int cycles);
    acked = 0;
    rdata = 0;
    cycles = 0;
    if (!rst_reg_n) return;
    reg_done = 0;
    reg_command_write = write;
    reg_command_address = address;
    reg_command_data = data;
    reg_command = 1;
    wait (reg_done == 1);
    acked = reg_done_acked;
    rdata = reg_done_data;
    cycles = reg_done_cycles;
  endtask

  task automatic reg_read(input bit [7:0] address, output bit [31:0] data);
    bit acked;
    int cycles;
    reg_access(0, address, 0, data, acked, cycles);
    if (!acked && rst_reg_n) fail($sformatf("register read of %h not acknowledged", address));
  endtask

  task automatic reg_write_word(input bit [7:0] address, input bit [31:0] data);
    bit [31:0] unused;
    bit acked;
    int cycles;
    reg_access(1, address, data, unused, acked, cycles);
    if (!acked && rst_reg_n) fail($sformatf("register write of %h not acknowledged", address));
  endtask

  task automatic reg_expect(input bit [7:0] address, input bit [31:0] expected, input string what);
    bit [31:0] data;
    reg_read(address, data);
    if (data !== expected) fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
  endtask

  // Waiting
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
    @(negedge clk_core);
  endtask

  function automatic bit bench_busy();
    for (int core = 0; core < NUM_CORES; core++) begin
      if (stimulus[core].size() != 0 || req_valid[core]) return 1;
    end
    return model.pending_all() != 0 || !axi.idle();
  endfunction

  task automatic wait_idle(string what, int limit = 60000);
    int waited = 0;
    while (bench_busy() && waited < limit) begin
      @(negedge clk_core);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%s: not idle after %0d cycles", what, limit));
      model.report_outstanding();
    end
    wait_cycles(12);
  endtask

  task automatic wait_ready(string what);
    int waited = 0;
    bit all_ready = 0;
    while (!all_ready && waited < 2000) begin
      @(negedge clk_core);
      waited++;
      all_ready = 1;
      for (int core = 0; core < NUM_CORES; core++) if (req_ready[core] !== 1) all_ready = 0;
    end
    if (!all_ready) fail($sformatf("%s: req_ready did not rise", what));
  endtask

  task automatic issue(int core, request_t request);
    stimulus[core].push_back(request);
  endtask

  task automatic traffic(int mode, int cycles);
    traffic_mode = mode;
    wait_cycles(cycles);
    traffic_mode = 0;
  endtask

  // Resets; the cores and the AXI memory are reset with the core domain
  task automatic core_reset(real length_ns, bit first_access = 0);
    rst_core_n = 0;
    if (first_access) begin
      traffic_mode = 0;
      for (int core = 0; core < NUM_CORES; core++) begin
        bit [27:0] line = traffic_lines[core];
        stimulus[core].delete();
        issue(core, core[0] ? operation(OP_STORE, word_address(line, owned_word(line, core)), 64'hF157_0000 + core)
                            : operation(OP_LOAD, word_address(line, core)));
        accepted[core] = 0;
      end
    end
    #(length_ns);
    rst_core_n = 1;
    model.image.copy_all(axi.image);
    reset_release_cycle = cycle;
    first_ready_cycle = -1;
  endtask

  // First accesses wait from the first cycle after the reset
  task automatic check_first_access(string what);
    wait_idle(what);
    $display("FIGURE first_ready_edge %0d", first_ready_cycle - reset_release_cycle - 1);
    if (first_ready_cycle - reset_release_cycle - 1 != FIRST_READY_EDGE)
      fail($sformatf("%s: req_ready first high after edge %0d, expected %0d", what,
                     first_ready_cycle - reset_release_cycle - 1, FIRST_READY_EDGE));
    for (int core = 0; core < NUM_CORES; core++) begin
      if (accepted[core] == 0) fail($sformatf("%s: core %0d had no request accepted", what, core));
    end
  endtask

  task automatic reg_reset(real length_ns);
    rst_reg_n = 0;
    #(length_ns);
    rst_reg_n = 1;
  endtask

  // Flush through the register port
  task automatic flush(string what, int limit = 4000);
    bit [31:0] data;
    int polls = 0;
    reg_write_word(REG_FLUSH, 1);
    do begin
      reg_read(REG_FLUSH, data);
      polls++;
    end while (data[1:0] != 2'b10 && polls < limit);
    if (data[1:0] != 2'b10) fail($sformatf("%s: flush did not finish (FLUSH reads %h)", what, data));
  endtask

  // Memory after a flush equals the reference image
  task automatic compare_memory(string what);
    bit [30:0] words [$];
    int mismatches = 0;
    foreach (model.image.words[word]) words.push_back(word);
    foreach (axi.image.words[word]) if (!model.image.words.exists(word)) words.push_back(word);
    foreach (words[i]) begin
      if (model.image.read(words[i]) !== axi.image.read(words[i])) begin
        mismatches++;
        if (mismatches <= 8)
          fail($sformatf("%s: memory word %h (line %h) holds %h, expected %h", what, {words[i], 3'b0},
                         words[i][30:3], axi.image.read(words[i]), model.image.read(words[i])));
      end
    end
    note($sformatf("%s: memory compared, %0d words, %0d mismatches", what, words.size(), mismatches));
  endtask

  task automatic flush_and_compare(string what);
    wait_idle(what);
    flush(what);
    wait_idle(what);
    compare_memory(what);
  endtask

  // Line pools
  task automatic clear_pools();
    traffic_lines.delete();
    split_lines.delete();
    shared_lines.delete();
  endtask

  // Lines on a few sets of every bank, more tags than ways
  task automatic build_pools(int sets, int tags, int split_tags, int shared, bit [19:0] base);
    clear_pools();
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int set = 0; set < sets; set++) begin
        for (int tag = 0; tag < tags; tag++)
          traffic_lines.push_back(line_at(base + 20'(tag), 5'(set * 3 + bank), 3'(bank)));
        for (int tag = 0; tag < split_tags; tag++)
          split_lines.push_back(line_at(base + 20'h40 + 20'(tag), 5'(set * 3 + bank), 3'(bank)));
      end
      for (int line = 0; line < shared; line++)
        shared_lines.push_back(line_at(base + 20'h80, 5'(line + 20), 3'(bank)));
    end
  endtask

  // Each core loads every line of a list once
  task automatic preload(bit [27:0] lines [$]);
    foreach (lines[i]) issue(i % NUM_CORES, operation(OP_LOAD, word_address(lines[i], 0)));
    wait_idle("preload");
  endtask

  task automatic check_counters(string what, bit [31:0] parity_errors);
    reg_expect(REG_PARITY_ERRORS, parity_errors, {what, ": PARITY_ERRORS"});
    reg_expect(REG_AXI_READ_ERRORS, axi.failed_reads, {what, ": AXI_READ_ERRORS"});
    reg_expect(REG_AXI_WRITE_ERRORS, axi.failed_writes, {what, ": AXI_WRITE_ERRORS"});
  endtask

  // Latency of one request on an idle cache
  task automatic measure(int core, request_t request, output int cycles);
    request.record = 1;
    model.observed.delete();
    issue(core, request);
    wait_idle("latency");
    cycles = -1;
    if (model.observed.size() == 1)
      cycles = int'(model.observed[0].response_cycle - model.observed[0].accept_cycle);
    else
      fail("latency: no single response recorded");
    model.observed.delete();
  endtask

  // Tests

  task automatic test_workload();
    bit [27:0] all_lines [$];
    int start_count;
    longint start_cycle;
    real rate;

    // Preload eight sets in every bank
    note("workload: preload");
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int set = 0; set < 8; set++) begin
        workload_lines[bank].push_back(line_at(20'h00100, 5'(set), 3'(bank)));
        all_lines.push_back(line_at(20'h00100, 5'(set), 3'(bank)));
      end
    end
    preload(all_lines);

    // Conflict-free loads: core c takes bank c + k in its k-th request
    note("workload: conflict-free loads");
    for (int core = 0; core < NUM_CORES; core++) workload_step[core] = 0;
    traffic_mode = 2;
    traffic_percent = 100;
    wait_cycles(200);
    start_count = load_responses;
    start_cycle = cycle;
    ready_low_cycles = 0;
    wait_cycles(3000);
    rate = real'(load_responses - start_count) / real'(cycle - start_cycle);
    if (ready_low_cycles != 0) fail($sformatf("workload: req_ready fell in %0d core cycles of the conflict-free load stream", ready_low_cycles));
    traffic_mode = 0;
    $display("FIGURE loads_per_cycle %.3f", rate);
    if (rate < 7.99) fail($sformatf("workload: %.3f loads a cycle, the goal is 7.99", rate));
    wait_idle("workload loads");

    // Mixed traffic on every bank
    note("workload: mixed traffic");
    build_pools(4, 2, 1, 2, 20'h00100);
    traffic_percent = 70;
    $display("FIGURE workload_start_ns %0d", longint'($realtime));
    traffic(1, 6000);
    wait_idle("workload mixed");
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
  endtask

  task automatic test_random();
    note($sformatf("random: seed %0d, interleaved R %0d, W stalled behind R %0d", seed, axi.interleave, axi.stall_w));
    withdraw_percent = 10;

    // Heavy set conflicts, then a wider spread
    for (int phase = 0; phase < 3; phase++) begin
      case (phase)
        0: build_pools(2, 3, 1, 1, 20'h00200 + 20'(seed));
        1: build_pools(6, 2, 1, 2, 20'h00300 + 20'(seed));
        default: build_pools(1, 4, 2, 1, 20'h00400 + 20'(seed));
      endcase
      traffic_percent = 30 + 20 * phase;
      note($sformatf("random: phase %0d, %0d lines", phase, traffic_lines.size() + split_lines.size()));
      fork
        traffic(1, 9000);
        begin
          // Counters stay at zero under clean traffic
          repeat (3) begin
            reg_expect(REG_PARITY_ERRORS, 0, "random");
            reg_expect(REG_AXI_READ_ERRORS, 0, "random");
            reg_expect(REG_ID, ID_VALUE, "random");
          end
        end
      join
      wait_idle("random");
      if (phase == 1) flush_and_compare("random phase 1");
    end
  endtask

  // C1: a store to the clean LRU line and a miss in its set back to back
  task automatic case_store_then_miss(int gap, bit [19:0] base);
    bit [27:0] victim = line_at(base, 5, 2);
    bit [27:0] other = line_at(base + 1, 5, 2);
    bit [27:0] newcomer = line_at(base + 2, 5, 2);
    flush("case 1");
    issue(0, operation(OP_LOAD, word_address(victim, 0)));
    wait_idle("case 1");
    issue(0, operation(OP_LOAD, word_address(other, 0)));
    wait_idle("case 1");
    issue(1, operation(OP_STORE, word_address(victim, 1), 64'hC1C1_0000_0000_0000 + base));
    if (gap > 0) wait_cycles(gap);
    issue(2, operation(OP_LOAD, word_address(newcomer, 2)));
    wait_idle("case 1");
    issue(1, operation(OP_LOAD, word_address(victim, 1)));
    issue(3, operation(OP_LOAD, word_address(other, 3)));
    wait_idle("case 1");
  endtask

  // C2: load, store and load to three sets, then evict the store's line
  task automatic case_buffer_order(int order, bit [19:0] base);
    bit [27:0] first = line_at(base, 1, 4);
    bit [27:0] stored = line_at(base, 2, 4);
    bit [27:0] third = line_at(base, 3, 4);
    int writes_before;
    flush("case 2");
    preload('{first, stored, third});
    writes_before = axi.line_writes.exists(stored) ? axi.line_writes[stored] : 0;
    if (order == 0) begin
      issue(0, operation(OP_LOAD, word_address(first, 0)));
      issue(0, operation(OP_STORE, word_address(stored, owned_word(stored, 0)), 64'hC2C2_0000_0000_0000 + base));
      issue(0, operation(OP_LOAD, word_address(third, 0)));
    end else begin
      issue(1, operation(OP_LOAD, word_address(first, 0)));
      wait_cycles(1);
      issue(2, operation(OP_STORE, word_address(stored, owned_word(stored, 2)), 64'hC2C3_0000_0000_0000 + base));
      wait_cycles(1);
      issue(3, operation(OP_LOAD, word_address(third, 0)));
    end
    wait_idle("case 2");

    // Two new lines push both ways of the set out
    issue(5, operation(OP_LOAD, word_address(line_at(base + 1, 2, 4), 0)));
    wait_idle("case 2");
    issue(6, operation(OP_LOAD, word_address(line_at(base + 2, 2, 4), 0)));
    wait_idle("case 2");
    if ((axi.line_writes.exists(stored) ? axi.line_writes[stored] : 0) != writes_before + 1)
      fail($sformatf("case 2: the stored line %h was not written back once on eviction", stored));
    for (int word = 0; word < 8; word++) begin
      if (axi.image.read({stored, 3'(word)}) !== model.image.read({stored, 3'(word)}))
        fail($sformatf("case 2: written-back word %0d of line %h is %h, expected %h", word, stored,
                       axi.image.read({stored, 3'(word)}), model.image.read({stored, 3'(word)})));
    end
  endtask

  // C3: a load right behind a missing store, swept over the refill's end
  task automatic case_load_behind_refill(bit [19:0] base);
    axi.latency_min = 12;
    axi.latency_max = 12;
    axi.address_ready_percent = 100;
    axi.response_percent = 100;
    for (int delay = 1; delay <= 36; delay++) begin
      bit [27:0] line = line_at(base + 20'(delay), 5'(delay), 6);
      issue(3, operation(OP_STORE, word_address(line, 5), 64'hC3C3_0000_0000_0000 + 64'(delay)));
      wait_cycles(delay);
      issue(3, operation(OP_LOAD, word_address(line, 5)));
      issue(4, operation(OP_LOAD, word_address(line, 4)));
      wait_idle("case 3");
    end

    // From another core, issued once the refill has arrived
    for (int delay = 0; delay <= 6; delay++) begin
      bit [27:0] line = line_at(base + 20'h40 + 20'(delay), 5'(delay), 6);
      int waited = 0;
      issue(3, operation(OP_STORE, word_address(line, 2), 64'hC3C4_0000_0000_0000 + 64'(delay)));
      while (!axi.line_refills_done.exists(line) && waited < 2000) begin
        @(negedge clk_core);
        waited++;
      end
      if (delay > 0) wait_cycles(delay);
      issue(4, operation(OP_LOAD, word_address(line, 2)));
      wait_idle("case 3");
    end
    axi.latency_min = 4;
    axi.latency_max = 30;
    axi.address_ready_percent = 70;
    axi.response_percent = 70;
  endtask

  task automatic test_latency();
    bit [27:0] line = line_at(20'h00500, 3, 1);
    int cycles;
    int load_cycles;
    bit [31:0] data;
    bit acked;
    int reg_cycles;

    // Hit latency
    note("latency: hits");
    issue(0, operation(OP_LOAD, word_address(line, 0)));
    wait_idle("latency");
    measure(0, operation(OP_LOAD, word_address(line, 0)), load_cycles);
    $display("FIGURE load_hit_cycles %0d", load_cycles);
    if (load_cycles > LOAD_HIT_LIMIT) fail($sformatf("load hit takes %0d cycles, the limit is %0d", load_cycles, LOAD_HIT_LIMIT));
    if (load_cycles != LOAD_HIT_CYCLES) fail($sformatf("load hit takes %0d cycles, the specification gives %0d", load_cycles, LOAD_HIT_CYCLES));
    for (int core = 0; core < NUM_CORES; core++) begin
      measure(core, operation(OP_LOAD, word_address(line, core)), cycles);
      if (cycles != load_cycles) fail($sformatf("core %0d: load hit takes %0d cycles", core, cycles));
    end
    measure(1, operation(OP_STORE, word_address(line, owned_word(line, 1)), 64'h1234), cycles);
    $display("FIGURE store_hit_cycles %0d", cycles);
    if (cycles != STORE_HIT_CYCLES) fail($sformatf("store hit takes %0d cycles, the specification gives %0d", cycles, STORE_HIT_CYCLES));
    for (int op = OP_ADD32; op <= OP_CAS64; op++) begin
      measure(2, operation(4'(op), word_address(line, owned_word(line, 2)), 64'h77), cycles);
      if (cycles != STORE_HIT_CYCLES) fail($sformatf("%s hit takes %0d cycles, the specification gives %0d", op_name(4'(op)), cycles, STORE_HIT_CYCLES));
    end

    // Register access times
    note("latency: register port");
    reg_access(0, REG_ID, 0, data, acked, reg_cycles);
    $display("FIGURE reg_access_cycles %0d", reg_cycles);
    if (!acked || data !== ID_VALUE) fail($sformatf("ID reads %h (ack %0d)", data, acked));
    if (reg_cycles != 1) fail($sformatf("a clk_reg register answers after %0d cycles, the specification gives 1", reg_cycles));
    reg_access(0, REG_PARITY_ERRORS, 0, data, acked, reg_cycles);
    $display("FIGURE reg_core_access_cycles %0d", reg_cycles);
    if (reg_cycles > REG_CORE_ACCESS_LIMIT) fail($sformatf("a clk_core register answers after %0d cycles, the limit is %0d", reg_cycles, REG_CORE_ACCESS_LIMIT));

    // Sweep the gap between accesses over the handshake's phases
    begin
      int slowest = 0;
      for (int access = 0; access < 32; access++) begin
        repeat (access % 8) @(posedge clk_reg);
        reg_access(access[0], access[1] ? REG_AXI_READ_ERRORS : REG_PARITY_ERRORS, 0, data, acked, reg_cycles);
        if (!acked || (!access[0] && data !== 0))
          fail($sformatf("clk_core register access %0d: ack %0d data %h", access, acked, data));
        if (reg_cycles > slowest) slowest = reg_cycles;
        if (reg_cycles > REG_CORE_ACCESS_LIMIT)
          fail($sformatf("clk_core register access %0d answers after %0d cycles, the limit is %0d", access, reg_cycles,
                         REG_CORE_ACCESS_LIMIT));
      end
      note($sformatf("latency: 32 clk_core register accesses, the slowest after %0d cycles", slowest));
    end

    // Register map
    reg_expect(REG_CONFIG, 0, "map");
    reg_write_word(REG_CONFIG, 32'hFFFF_FFFE);
    reg_expect(REG_CONFIG, 0, "map: CONFIG keeps only PARITY_INJECT");
    reg_write_word(REG_ID, 0);
    reg_expect(REG_ID, ID_VALUE, "map: ID is read-only");
    reg_expect(8'h03, ID_VALUE, "map: address bits 1 and 0 are ignored");
    for (int address = 32; address < 256; address += 36) begin
      reg_write_word(8'(address), 32'hFFFF_FFFF);
      reg_expect(8'(address), 0, "map: unmapped address");
    end
    reg_expect(REG_STATUS, 0, "map: STATUS");
    reg_expect(REG_FLUSH, 0, "map: FLUSH before any flush");
    check_counters("map", 0);
    reg_expect(REG_PARITY_INFO, 0, "map: PARITY_INFO");
  endtask

  // Random traffic broken by a long core reset
  task automatic test_core_reset();
    bit [31:0] data;
    bit acked;
    int reg_cycles;

    build_pools(3, 3, 1, 1, 20'h00900);
    note("core reset: traffic");
    traffic_percent = 60;
    traffic(1, 3000);

    // Reset in mid-traffic, then the first access in the first cycle that ready allows
    note("core reset: reset in mid-traffic");
    traffic_mode = 1;
    fork
      core_reset(300.3, 1);
      begin
        #60;
        reg_read(REG_STATUS, data);
        if (data[0] !== 1) fail($sformatf("STATUS.CORE_IN_RESET is 0 during the core reset (STATUS %h)", data));
        reg_access(0, REG_PARITY_ERRORS, 0, data, acked, reg_cycles);
        if (!acked || data !== 0) fail($sformatf("clk_core register read in core reset: ack %0d data %h", acked, data));
        if (reg_cycles != 1) fail($sformatf("clk_core register in core reset answers after %0d cycles, the specification gives 1", reg_cycles));
        reg_expect(REG_STATUS, 3, "core reset: ACCESS_DROPPED");
        reg_expect(REG_STATUS, 1, "core reset: STATUS read clears ACCESS_DROPPED");
      end
    join
    note("core reset: first access after the reset");
    check_first_access("core reset");
    reg_expect(REG_STATUS, 0, "core reset: STATUS after the reset");
    check_counters("core reset", 0);

    // Traffic again, then a short reset while it runs
    traffic(1, 3000);
    traffic_mode = 1;
    core_reset(45.1);
    wait_cycles(1500);
    traffic_mode = 0;
    wait_idle("core reset");
  endtask

  // Register reset under cache traffic
  task automatic test_reg_reset();
    bit [31:0] data;
    bit acked;
    int reg_cycles;
    bit [27:0] low = line_at(20'h00A80, 9, 5);
    bit [27:0] high = line_at(20'h00A81, 9, 5);

    build_pools(3, 3, 1, 1, 20'h00A00);
    traffic_percent = 60;
    note("register reset: reset under traffic");
    fork
      traffic(1, 6000);
      begin
        wait_cycles(1000);
        repeat (4) begin
          fork
            begin
              repeat (4) begin
                reg_read(REG_AXI_READ_ERRORS, data);
                reg_read(REG_ID, data);
              end
            end
            begin
              #(113.7);
              reg_reset(61.3);
            end
          join

          // Register access in the first cycle after the reset
          reg_access(0, REG_ID, 0, data, acked, reg_cycles);
          if (!acked || data !== ID_VALUE) fail($sformatf("first access after the register reset: ack %0d ID %h", acked, data));
          $display("FIGURE reg_first_access_cycles %0d", reg_cycles);
          if (reg_cycles != REG_FIRST_ACCESS_CYCLES)
            fail($sformatf("first access after the register reset answered after %0d cycles, expected %0d", reg_cycles, REG_FIRST_ACCESS_CYCLES));
          reg_expect(REG_CONFIG, 0, "register reset: CONFIG");
          reg_expect(REG_STATUS, 0, "register reset: STATUS");
          reg_expect(REG_FLUSH, 0, "register reset: no flush");
          wait_cycles(300);
        end
      end
    join
    wait_idle("register reset");

    // CONFIG returns to 0 in the core too: no parity is injected after the reset
    note("register reset: CONFIG reaches the core");
    flush("register reset");
    preload('{low});
    preload('{high});
    reg_write_word(REG_CONFIG, 1);
    reg_expect(REG_CONFIG, 1, "register reset: CONFIG written");
    wait_cycles(1);
    fork
      reg_reset(27.9);
      begin
        wait(!rst_reg_n);
        wait(rst_reg_n);
        reg_expect(REG_CONFIG, 0, "register reset: CONFIG after the reset");
      end
    join
    repeat (20) @(posedge clk_reg);
    issue(0, operation(OP_LOAD, word_address(low, 2)));
    wait_idle("register reset");
    issue(0, operation(OP_STORE, word_address(high, owned_word(high, 0)), 64'h5AFE));
    wait_idle("register reset");
    issue(0, operation(OP_LOAD, word_address(low, 3)));
    issue(0, operation(OP_LOAD, word_address(high, 3)));
    wait_idle("register reset");
    check_counters("register reset", 0);

    // A flush that a register reset interrupts still ends
    note("register reset: during a flush");
    traffic(1, 2000);
    wait_idle("register reset");
    reg_write_word(REG_FLUSH, 1);
    reg_reset(33.3);
    do reg_read(REG_FLUSH, data); while (data[0] === 1);
    if (data[1] !== 1) fail($sformatf("register reset: the flush did not go on through the reset (FLUSH %h)", data));

    // A register reset after a flush starts no second flush, so cached lines still hit
    note("register reset: no flush after a flush");
    for (int round = 0; round < 3; round++) begin
      int reads_before;
      for (int i = 0; i < 8; i++) issue(i, operation(OP_LOAD, word_address(traffic_lines[i * 3 + round], i)));
      wait_idle("register reset");
      reads_before = axi.reads;
      reg_reset(MIN_RESET_NS + 10.0 * round);
      repeat (30) @(posedge clk_reg);
      for (int i = 0; i < 8; i++) issue(i, operation(OP_LOAD, word_address(traffic_lines[i * 3 + round], 7 - i)));
      wait_idle("register reset");
      if (axi.reads != reads_before) fail($sformatf("register reset after a flush: %0d lines were read again", axi.reads - reads_before));
      flush("register reset");
    end
  endtask

  // Minimum resets from a random state and across a register transfer
  task automatic min_reset(int kind, real offset_ns);
    case (kind)
      0: core_reset(MIN_RESET_NS);
      1: reg_reset(MIN_RESET_NS);
      2: fork core_reset(MIN_RESET_NS); reg_reset(MIN_RESET_NS); join
      default: fork core_reset(MIN_RESET_NS); begin #(offset_ns); reg_reset(MIN_RESET_NS); end join
    endcase
  endtask

  task automatic recover_check(string what, bit core_was_reset);
    bit [31:0] data;
    bit acked;
    int reg_cycles;
    reg_access(0, REG_ID, 0, data, acked, reg_cycles);
    if (!acked || data !== ID_VALUE) fail($sformatf("%s: ID reads %h (ack %0d)", what, data, acked));
    reg_expect(REG_FLUSH, 0, {what, ": FLUSH shows no flush"});
    reg_read(REG_STATUS, data);
    if (data[0] !== 0) fail($sformatf("%s: STATUS reads %h", what, data));
    reg_expect(REG_STATUS, 0, {what, ": STATUS"});
    reg_expect(REG_AXI_READ_ERRORS, 0, {what, ": AXI_READ_ERRORS"});
    reg_expect(REG_CONFIG, 0, {what, ": CONFIG"});
    if (core_was_reset) wait_ready(what);
  endtask

  task automatic test_reset_min();
    bit [31:0] data;
    bit acked;
    int reg_cycles;
    int access_cycles;
    string kinds [4] = '{"core", "register", "both", "both staggered"};
    build_pools(3, 3, 1, 1, 20'h00B00);
    traffic_percent = 50;

    // Each kind of reset in mid-traffic
    for (int kind = 0; kind < 4; kind++) begin
      note($sformatf("reset min: %s reset in mid-traffic", kinds[kind]));
      traffic(1, 1500 + random.below(500));
      traffic_mode = 1;
      #(random.below(1000) / 1000.0);
      min_reset(kind, 7.3);
      wait_cycles(60);
      traffic_mode = 0;
      wait_idle("minimum reset");
      recover_check($sformatf("after the %s reset", kinds[kind]), kind != 1);
    end

    // Length of one clk_core register access
    reg_access(0, REG_AXI_READ_ERRORS, 0, data, acked, access_cycles);

    // Reset started in each cycle of a register transfer
    for (int kind = 0; kind < 3; kind++) begin
      note($sformatf("reset min: %s reset across a register access of %0d cycles", kinds[kind], access_cycles));
      for (int step = 0; step <= access_cycles + 1; step++) begin
        traffic_mode = 1;
        fork
          begin
            reg_access(step[0], step[0] ? REG_CONFIG : REG_AXI_READ_ERRORS, 0, data, acked, reg_cycles);
            if (acked && data !== 0) fail($sformatf("minimum reset step %0d: register data %h", step, data));
          end
          begin
            @(posedge clk_reg);
            repeat (step) @(posedge clk_reg);
            #(0.3 + random.below(4000) / 1000.0);
            min_reset(kind, 0.0);
          end
        join
        wait_cycles(40);
        traffic_mode = 0;
        wait_idle("minimum reset sweep");
        recover_check($sformatf("%s reset at step %0d of a register access", kinds[kind], step), kind != 1);
      end
    end

    // The first access after a minimum reset of both
    note("reset min: first access after both resets");
    traffic(1, 1000);
    traffic_mode = 1;
    fork
      core_reset(MIN_RESET_NS, 1);
      reg_reset(MIN_RESET_NS);
    join
    check_first_access("minimum reset");
  endtask

  task automatic test_flush();
    bit [31:0] data;
    int answered [bit [30:0]];
    build_pools(5, 3, 0, 1, 20'h00C00);
    withdraw_percent = 20;
    traffic_percent = 60;
    for (int round = 0; round < 3; round++) begin
      note($sformatf("flush: flush %0d under traffic", round));
      fork
        traffic(1, 3000);
        begin
          wait_cycles(1500);
          axi.data_ready_percent = round == 0 ? 10 : 80;
          reg_write_word(REG_FLUSH, 1);
          answered = model.answered_writes;
          reg_read(REG_FLUSH, data);
          if (round == 0 && data[1:0] !== 2'b01) fail($sformatf("flush: FLUSH reads %h right after a slow flush starts", data));
          do reg_read(REG_FLUSH, data); while (data[0] === 1);
          if (data[1:0] !== 2'b10) fail($sformatf("flush: FLUSH reads %h after the flush", data));
          model.check_answered(axi.image, answered, "flush: a write answered before the flush started");
          axi.data_ready_percent = 80;
        end
      join
      wait_idle("flush");
    end

    // After a quiet flush every line misses
    note("flush: quiet flush");
    flush_and_compare("flush");
    begin
      int reads_before = axi.reads;
      for (int i = 0; i < 16; i++) issue(i % NUM_CORES, operation(OP_LOAD, word_address(traffic_lines[i * 5], 1)));
      wait_idle("flush");
      if (axi.reads - reads_before != 16) fail($sformatf("flush: %0d refills for 16 lines after the flush", axi.reads - reads_before));
    end
  endtask

  // Errors: refill errors, write errors and parity
  // The probe line is the partner, which hits, or a third line of the set, which misses. Slow misses
  // to other sets of the bank hold the lowest miss entries, so a missing probe takes entry busy_entries.
  task automatic parity_case(bit dirty, bit [27:0] line, bit [27:0] partner, bit [27:0] probe_line,
                             int busy_entries, int expected_count);
    int probe_reads;
    int writes_before;
    flush("parity");
    preload('{line});
    preload('{partner});

    // Inject into one tag write that comes after its own tag read
    reg_write_word(REG_CONFIG, 1);
    repeat (12) @(posedge clk_reg);
    if (dirty) issue(0, operation(OP_STORE, word_address(line, owned_word(line, 0)), 64'hBAD0_0000 + line));
    else issue(0, operation(OP_LOAD, word_address(line, 4)));
    wait_idle("parity");
    reg_write_word(REG_CONFIG, 0);
    repeat (12) @(posedge clk_reg);

    // The next access fails parity and loses the set
    model.observed.delete();
    probe_reads = axi.line_reads.exists(probe_line) ? axi.line_reads[probe_line] : 0;
    writes_before = axi.writes;
    axi.latency_min = 80;
    axi.latency_max = 80;
    for (int entry = 0; entry < busy_entries; entry++)
      issue(4, operation(OP_LOAD, word_address(line_at(20'h00DF0 + 20'(entry), 5'(line[7:3] + 1 + entry), line[2:0]), 0)));
    if (busy_entries > 0) wait_cycles(12 + 2 * busy_entries);
    begin
      request_t probe = operation(OP_LOAD, word_address(probe_line, 6));
      probe.exact = 0;
      probe.record = 1;
      issue(1, probe);
    end
    wait_idle("parity");
    axi.latency_min = 4;
    axi.latency_max = 30;
    if (model.observed.size() != 1 || model.observed[0].error !== 1 || model.observed[0].data !== 0)
      fail($sformatf("parity: the access after injection did not return an error response (line %h)", probe_line));
    model.observed.delete();

    // A miss with bad parity gives up its entry, so it neither refills nor writes back
    if ((axi.line_reads.exists(probe_line) ? axi.line_reads[probe_line] : 0) != probe_reads)
      fail($sformatf("parity: line %h was refilled after its access failed parity", probe_line));
    if (axi.writes != writes_before)
      fail($sformatf("parity: %0d write-backs after the parity error, expected none", axi.writes - writes_before));
    if (dirty) model.image.copy_line(axi.image, line);
    reg_expect(REG_PARITY_ERRORS, expected_count, "parity: PARITY_ERRORS");
    reg_expect(REG_PARITY_INFO, {dirty, set_of(line_address(line)), bank_of(line_address(line)), 1'b1},
               "parity: PARITY_INFO");

    // Both ways were invalidated, so both lines are read again
    begin
      int reads_before = axi.reads;
      issue(2, operation(OP_LOAD, word_address(line, owned_word(line, 0))));
      issue(3, operation(OP_LOAD, word_address(partner, 1)));
      wait_idle("parity");
      if (axi.reads - reads_before != 2) fail($sformatf("parity: %0d refills after the set was invalidated, expected 2", axi.reads - reads_before));
    end
  endtask

  task automatic test_errors();
    bit [31:0] data;
    bit [27:0] lines [$];

    // Refill errors: both beats, the first or the second
    note("errors: refill errors");
    axi.latency_min = 16;
    for (int kind = 1; kind <= 3; kind++) begin
      for (int count = 1; count <= 4; count++) begin
        bit [27:0] line = line_at(20'h00D00 + 20'(kind), 5'(count), 3'(kind + count));
        axi.read_error_lines[line] = kind;
        model.read_error_lines[line] = kind;
        for (int op = 0; op < count; op++)
          issue(op, operation(op == 0 ? OP_LOAD : op == 1 ? OP_STORE : OP_ADD64, word_address(line, owned_word(line, op)), 64'h0E));
        wait_idle("refill error");
        reg_expect(REG_AXI_READ_ERRORS, axi.failed_reads, "errors: AXI_READ_ERRORS");
      end
    end
    axi.latency_min = 4;
    if (axi.failed_reads != 12) fail($sformatf("errors: %0d failed refills, expected 12", axi.failed_reads));
    reg_write_word(REG_AXI_READ_ERRORS, 0);
    reg_expect(REG_AXI_READ_ERRORS, 0, "errors: AXI_READ_ERRORS cleared");
    axi.failed_reads = 0;

    // Write errors through an eviction and through a flush
    note("errors: write errors");
    begin
      bit [27:0] lost = line_at(20'h00D10, 7, 2);
      bit [27:0] flushed = line_at(20'h00D11, 8, 2);
      axi.write_error_lines[lost] = 1;
      axi.write_error_lines[flushed] = 1;
      issue(0, operation(OP_STORE, word_address(lost, owned_word(lost, 0)), 64'hDEAD));
      issue(1, operation(OP_STORE, word_address(flushed, owned_word(flushed, 1)), 64'hBEEF));
      wait_idle("write error");
      issue(2, operation(OP_LOAD, word_address(line_at(20'h00D12, 7, 2), 0)));
      wait_idle("write error");
      issue(2, operation(OP_LOAD, word_address(line_at(20'h00D13, 7, 2), 0)));
      wait_idle("write error");
      if (axi.failed_writes != 1) fail($sformatf("errors: %0d write errors after the eviction, expected 1", axi.failed_writes));
      reg_expect(REG_AXI_WRITE_ERRORS, 1, "errors: AXI_WRITE_ERRORS after the eviction");
      flush("write error");
      reg_expect(REG_AXI_WRITE_ERRORS, 2, "errors: AXI_WRITE_ERRORS after the flush");
      model.image.copy_line(axi.image, lost);
      model.image.copy_line(axi.image, flushed);
      axi.write_error_lines.delete();
      issue(3, operation(OP_LOAD, word_address(lost, owned_word(lost, 0))));
      issue(4, operation(OP_LOAD, word_address(flushed, owned_word(flushed, 1))));
      wait_idle("write error");
      reg_write_word(REG_AXI_WRITE_ERRORS, 0);
      reg_expect(REG_AXI_WRITE_ERRORS, 0, "errors: AXI_WRITE_ERRORS cleared");
      axi.failed_writes = 0;
    end

    // Random traffic with failing lines among the others
    note("errors: random traffic with failing lines");
    build_pools(3, 3, 0, 1, 20'h00E00);
    for (int i = 0; i < traffic_lines.size(); i += 7) begin
      axi.read_error_lines[traffic_lines[i]] = 1 + i % 3;
      model.read_error_lines[traffic_lines[i]] = 1;
    end
    traffic_percent = 50;
    traffic(1, 4000);
    wait_idle("errors");
    check_counters("errors after traffic", 0);
    axi.read_error_lines.delete();
    model.read_error_lines.delete();

    // Parity injection
    note("errors: parity injection on a dirty line");
    parity_case(1, line_at(20'h00D20, 11, 3), line_at(20'h00D21, 11, 3), line_at(20'h00D21, 11, 3), 0, 1);

    // Registers kept in clk_core survive a register reset
    note("errors: error registers through a register reset");
    reg_reset(MIN_RESET_NS);
    reg_expect(REG_PARITY_ERRORS, 1, "errors: PARITY_ERRORS kept through a register reset");
    reg_expect(REG_PARITY_INFO, {1'b1, 5'd11, 3'd3, 1'b1}, "errors: PARITY_INFO kept through a register reset");
    reg_write_word(REG_PARITY_ERRORS, 1);
    reg_write_word(REG_PARITY_INFO, 0);
    reg_expect(REG_PARITY_INFO, 0, "errors: PARITY_INFO cleared");
    note("errors: parity injection on a clean line");
    parity_case(0, line_at(20'h00D22, 12, 6), line_at(20'h00D23, 12, 6), line_at(20'h00D23, 12, 6), 0, 1);
    reg_write_word(REG_PARITY_ERRORS, 0);
    reg_expect(REG_PARITY_ERRORS, 0, "errors: PARITY_ERRORS cleared");
    reg_write_word(REG_PARITY_INFO, 0);

    // A miss that fails parity, in every miss entry of every bank
    note("errors: parity injection under a miss");
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
        bit [19:0] base = 20'h00D40 + 20'(entry * 4);
        parity_case(0, line_at(base, 14, 3'(bank)), line_at(base + 1, 14, 3'(bank)), line_at(base + 2, 14, 3'(bank)),
                    entry, 1);
        reg_write_word(REG_PARITY_ERRORS, 0);
        reg_write_word(REG_PARITY_INFO, 0);
      end
    end

    // CONFIG written during a core reset reaches the core when the reset ends
    note("errors: CONFIG written during a core reset");
    begin
      bit [27:0] line = line_at(20'h00D30, 13, 7);
      fork
        core_reset(200.7);
        begin
          #40;
          reg_write_word(REG_CONFIG, 1);
        end
      join
      wait_ready("errors");
      model.observed.delete();
      for (int round = 0; round < 2; round++) begin
        request_t probe = operation(OP_LOAD, word_address(line, 0));
        probe.exact = 0;
        probe.record = 1;
        issue(0, probe);
        wait_idle("errors");
        if (round == 0) begin
          reg_write_word(REG_CONFIG, 0);
          repeat (12) @(posedge clk_reg);
        end
      end
      if (model.observed.size() != 2 || (model.observed[0].error !== 1 && model.observed[1].error !== 1))
        fail("errors: CONFIG written in the core reset did not inject parity after it");
      reg_read(REG_PARITY_ERRORS, data);
      if (data == 0) fail("errors: no parity error counted after CONFIG was sent again");
      model.observed.delete();
      reg_write_word(REG_PARITY_ERRORS, 0);
      reg_write_word(REG_PARITY_INFO, 0);
    end
  endtask

  // R1 and R7: refill beats back to back and interleaved under store traffic
  task automatic test_review_refill();
    bit [27:0] hot [$];
    note("review refill: back-to-back and interleaved R beats to one bank (R1)");
    for (int round = 0; round < 8; round++) begin
      int bank = round % NUM_BANKS;
      bit [27:0] misses [$];
      flush("refill");
      hot.delete();
      for (int set = 0; set < 4; set++) hot.push_back(line_at(20'h00F00, 5'(set), 3'(bank)));
      preload(hot);

      // Dirty victims in half of the rounds
      for (int set = 8; set < 12; set++) begin
        bit [27:0] old = line_at(20'h00F10, 5'(set), 3'(bank));
        bit [27:0] older = line_at(20'h00F11, 5'(set), 3'(bank));
        misses.push_back(line_at(20'h00F20 + 20'(round), 5'(set), 3'(bank)));
        if (round[0]) begin
          issue(set - 8, operation(OP_STORE, word_address(old, owned_word(old, set - 8)), 64'(round)));
          issue(set - 8, operation(OP_STORE, word_address(older, owned_word(older, set - 8)), 64'(round)));
        end
      end
      wait_idle("refill");
      axi.hold_reads = 4;
      axi.interleave = round[1];
      axi.stall_w = round[2];

      // Four misses, each with followers, against stores to the hot lines
      fork
        begin
          foreach (misses[i]) begin
            issue(i, operation(OP_STORE, word_address(misses[i], owned_word(misses[i], i)), 64'hAB00 + i));
            issue(i, operation(OP_LOAD, word_address(misses[i], 7 - i)));
            issue(i, operation(OP_ADD64, word_address(misses[i], owned_word(misses[i], i)), 64'h1));
          end
        end
        begin
          for (int step = 0; step < 60; step++) begin
            for (int core = 4; core < NUM_CORES; core++) begin
              bit [27:0] line = hot[(core + step) % 4];
              issue(core, operation(step[0] ? OP_STORE : OP_ADD32, word_address(line, owned_word(line, core), step[1]),
                                    64'(step * 3 + core)));
            end
          end
        end
      join
      wait_idle("refill");
      axi.hold_reads = 0;
    end
    axi.interleave = 0;
    axi.stall_w = 0;

    // R7: W stalled behind R with dirty victims in every bank
    note("review refill: W held until every R beat is accepted (R7)");
    axi.stall_w = 1;
    axi.interleave = 1;
    build_pools(1, 4, 0, 0, 20'h00F40);
    traffic_percent = 80;
    split_percent = 0;
    shared_percent = 0;
    traffic(1, 4000);
    wait_idle("refill");
    axi.stall_w = 0;
    axi.interleave = 0;
    split_percent = 15;
    shared_percent = 10;
  endtask

  // R4: atomic chains of each length and their followers; the lines are private to the case
  task automatic chain_case(int length, int follower, int target, bit [27:0] line);
    int core = (length + follower + target) % NUM_CORES;
    int word = random.below(8);
    int other;
    bit [3:0] follower_op;
    for (int i = 0; i < length; i++) begin
      issue(core, operation(4'(OP_ADD32 + random.below(12)), word_address(line, word, 1'(random.next())),
                            random.next(), 8'hFF, model.image.read({line, 3'(word)})));
    end

    // Same word, the other word of the row, or another row
    case (target)
      0: other = word;
      1: other = word ^ 1;
      default: other = word ^ 2;
    endcase
    case (follower)
      0: follower_op = OP_LOAD;
      1: follower_op = OP_STORE;
      default: follower_op = OP_ADD64;
    endcase
    issue(core, operation(follower_op, word_address(line, other), random.next(), 8'(random.next())));
    issue(core, operation(OP_LOAD, word_address(line, word)));
    issue(core, operation(OP_LOAD, word_address(line, other)));
  endtask

  // P1: five operations on one missing line fill the replay queue
  task automatic case_full_queue();
    bit [27:0] line = line_at(20'h00001, 5, 0);
    for (int variant = 0; variant < 2; variant++) begin
      flush("P1");
      for (int i = 0; i < 5; i++) begin
        if (variant == 0) begin
          issue(i, operation(OP_LOAD, word_address(line, i)));
          wait_cycles(1);
        end else begin
          issue(5, operation(i == 2 ? OP_STORE : OP_LOAD, word_address(line, i == 2 ? owned_word(line, 5) : i), 64'h9191));
        end
      end
      wait_idle("P1");
    end
  endtask

  // P2: a load queued behind a second miss in its set keeps its place when the line misses again
  task automatic case_stale_cause();
    bit [27:0] first = line_at(20'h00001, 5, 0);
    bit [27:0] second = line_at(20'h00002, 5, 0);
    for (int delay = 0; delay <= 3; delay++) begin
      int waited = 0;
      flush("P2");
      issue(0, operation(OP_LOAD, word_address(first, 0)));
      wait_cycles(1);
      issue(2, operation(OP_LOAD, word_address(second, 0)));
      wait_cycles(1);
      issue(1, operation(OP_LOAD, word_address(second, 0)));
      while (model.pending(0) != 0 && waited < 4000) begin
        @(negedge clk_core);
        waited++;
      end
      if (delay > 0) wait_cycles(delay);
      issue(1, operation(OP_STORE, word_address(second, 0), 64'h1111_2222_3333_4444 + 64'(delay)));
      wait_idle("P2");
    end
  endtask

  // P3: a refill's tag write among a stream of stores to clean lines of other sets
  task automatic case_refill_among_stores();
    bit [27:0] refilled = line_at(20'h00001, 6, 0);
    bit [27:0] clean [$];
    for (int set = 7; set < 27; set++) begin
      clean.push_back(line_at(20'h00011, 5'(set), 0));
      clean.push_back(line_at(20'h00012, 5'(set), 0));
    end
    axi.latency_min = 12;
    axi.latency_max = 12;
    axi.address_ready_percent = 100;
    axi.response_percent = 100;
    for (int start = 0; start <= 20; start += 2) begin
      int reads_before;
      int writes_before [$];
      flush("P3");
      foreach (clean[i]) issue(i % NUM_CORES, operation(OP_LOAD, word_address(clean[i], 0)));
      wait_idle("P3");
      reads_before = axi.line_reads.exists(refilled) ? axi.line_reads[refilled] : 0;
      for (int i = 0; i < 30; i++) writes_before.push_back(axi.line_writes.exists(clean[i]) ? axi.line_writes[clean[i]] : 0);
      issue(0, operation(OP_LOAD, word_address(refilled, 1)));
      wait_cycles(1 + start);
      for (int i = 0; i < 30; i++) begin
        issue(1, operation(OP_STORE, word_address(clean[i], owned_word(clean[i], 1)), 64'hD3D3_0000 + 64'(start * 64 + i)));
        issue(1, operation(OP_LOAD, word_address(clean[30 + i % 10], 2)));
      end
      wait_idle("P3");
      issue(2, operation(OP_LOAD, word_address(refilled, 3)));
      wait_idle("P3");
      if (axi.line_reads[refilled] != reads_before + 1)
        fail($sformatf("P3: line %h was read %0d times, expected once", refilled, axi.line_reads[refilled] - reads_before));
      flush("P3");
      for (int i = 0; i < 30; i++)
        if ((axi.line_writes.exists(clean[i]) ? axi.line_writes[clean[i]] : 0) != writes_before[i] + 1)
          fail($sformatf("P3: stored line %h was not written back once by the flush", clean[i]));
      compare_memory("P3");
    end
    axi.latency_min = 4;
    axi.latency_max = 30;
    axi.address_ready_percent = 70;
    axi.response_percent = 70;
  endtask

  // P3 with parity: two parity invalidates back to back around a refill
  task automatic case_parity_pair();
    bit [27:0] refilled = line_at(20'h00001, 6, 0);
    bit [27:0] stored [2];
    bit [27:0] probed [2];
    bit [31:0] data;
    for (int delay = 0; delay <= 16; delay += 4) begin
      flush("P3 parity");
      for (int i = 0; i < 2; i++) begin
        stored[i] = line_at(20'h00021, 5'(8 + i), 0);
        probed[i] = line_at(20'h00022, 5'(8 + i), 0);
        preload('{stored[i]});
        preload('{probed[i]});
      end
      reg_write_word(REG_PARITY_ERRORS, 0);
      reg_write_word(REG_CONFIG, 1);
      repeat (12) @(posedge clk_reg);
      for (int i = 0; i < 2; i++) issue(0, operation(OP_STORE, word_address(stored[i], 0), 64'hBAD1 + i));
      wait_idle("P3 parity");
      reg_write_word(REG_CONFIG, 0);
      repeat (12) @(posedge clk_reg);

      // Both loads fail parity; the stores are lost with their sets
      issue(3, operation(OP_LOAD, word_address(refilled, 0)));
      wait_cycles(delay + 1);
      for (int i = 0; i < 2; i++) begin
        request_t probe = operation(OP_LOAD, word_address(probed[i], 1));
        probe.exact = 0;
        probe.record = 1;
        issue(1 + i, probe);
      end
      model.observed.delete();
      wait_idle("P3 parity");
      foreach (model.observed[i])
        if (model.observed[i].error !== 1) fail($sformatf("P3 parity: load %h did not fail parity", model.observed[i].request.address));
      model.observed.delete();
      for (int i = 0; i < 2; i++) model.image.copy_line(axi.image, stored[i]);
      reg_read(REG_PARITY_ERRORS, data);
      if (data != 2) fail($sformatf("P3 parity: PARITY_ERRORS reads %0d, expected 2", data));
      issue(4, operation(OP_LOAD, word_address(refilled, 2)));
      for (int i = 0; i < 2; i++) issue(5, operation(OP_LOAD, word_address(stored[i], 0)));
      wait_idle("P3 parity");
    end
    reg_write_word(REG_PARITY_ERRORS, 0);
    reg_write_word(REG_PARITY_INFO, 0);
  endtask

  // P4: an operation that misses during its own line's replay
  task automatic case_replay_miss();
    bit [27:0] line = line_at(20'h00003, 5, 0);
    bit [63:0] old_word;
    bit [63:0] stored_value;
    bit store_failed;
    for (int round = 0; round < 3; round++) begin
      flush("P4");
      old_word = model.image.read({line, 3'd0});
      stored_value = 64'h4444_0000 + 64'(round);
      reg_write_word(REG_CONFIG, 1);
      repeat (12) @(posedge clk_reg);
      model.observed.delete();
      for (int core = 0; core < 3; core++) begin
        request_t request = operation(core == 0 ? OP_STORE : OP_LOAD, word_address(line, 0), stored_value);
        request.exact = 0;
        request.record = 1;
        issue(core, request);
        if (round > 0) wait_cycles(round);
      end
      wait_idle("P4");
      reg_write_word(REG_CONFIG, 0);
      repeat (12) @(posedge clk_reg);
      if (model.observed.size() != 3) fail($sformatf("P4: %0d of 3 responses", model.observed.size()));
      store_failed = 1;
      foreach (model.observed[i])
        if (model.observed[i].request.op == OP_STORE) store_failed = model.observed[i].error;
      note($sformatf("P4 round %0d: store error %0d, load errors %0d and %0d", round, store_failed,
                     model.observed.size() > 1 ? model.observed[1].error : 1'bx,
                     model.observed.size() > 2 ? model.observed[2].error : 1'bx));
      foreach (model.observed[i]) begin
        if (model.observed[i].request.op == OP_LOAD && !model.observed[i].error
            && model.observed[i].data !== (store_failed ? old_word : stored_value))
          fail($sformatf("P4: load after a store that %s returned %h", store_failed ? "failed" : "succeeded",
                         model.observed[i].data));
      end
      model.observed.delete();

      // Clear the set's parity, then take the memory as it is
      begin
        request_t probe = operation(OP_LOAD, word_address(line_at(20'h00004, 5, 0), 0));
        probe.exact = 0;
        issue(3, probe);
      end
      wait_idle("P4");
      flush("P4");
      model.image.copy_line(axi.image, line);
      for (int i = 0; i < 4; i++) issue(4, operation(OP_LOAD, word_address(line_at(20'h00005 + 20'(i), 5'(i), 0), 0)));
      wait_idle("P4");
    end
    reg_write_word(REG_PARITY_ERRORS, 0);
    reg_write_word(REG_PARITY_INFO, 0);
  endtask

  task automatic test_review_pipeline();
    note("review pipeline: atomic chains of length 1 to 8 (R4)");
    for (int pass = 0; pass < 3; pass++) begin
      flush("hazards");
      for (int length = 1; length <= 8; length++) begin
        for (int follower = 0; follower < 3; follower++) begin
          for (int target = 0; target < 3; target++) begin
            bit [27:0] line = line_at(20'h01000 + 20'(pass), 5'(length * 3 + target), 3'(follower * 3 + target));
            if (pass != 2) preload('{line});
            chain_case(length, follower, target, line);
            if (pass == 0) wait_idle("chain");
          end
        end
      end
      wait_idle("chains");
    end

    // R2: a miss followed by a store to its victim line, and by a second miss in the set
    note("review pipeline: followers of a miss (R2)");
    for (int gap = 0; gap < 3; gap++) begin
      for (int follower = 0; follower < 3; follower++) begin
        bit [19:0] base = 20'h01100 + 20'(gap * 16 + follower * 4);
        bit [27:0] victim = line_at(base, 5, 3);
        bit [27:0] other = line_at(base + 1, 5, 3);
        bit [27:0] missing = line_at(base + 2, 5, 3);
        bit [27:0] second = line_at(base + 3, 5, 3);
        flush("R2");
        issue(0, operation(OP_LOAD, word_address(victim, 0)));
        wait_idle("R2");
        issue(0, operation(OP_LOAD, word_address(other, 0)));
        wait_idle("R2");
        issue(1, operation(OP_LOAD, word_address(missing, 1)));
        if (gap > 0) wait_cycles(gap);
        case (follower)
          0: issue(2, operation(OP_STORE, word_address(victim, owned_word(victim, 2)), 64'hE2E2_0000 + base));
          1: issue(2, operation(OP_LOAD, word_address(second, 2)));
          default: begin
            issue(2, operation(OP_STORE, word_address(victim, owned_word(victim, 2)), 64'hE2E3_0000 + base));
            issue(3, operation(OP_STORE, word_address(second, owned_word(second, 3)), 64'hE2E4_0000 + base));
          end
        endcase
        wait_idle("R2");
        for (int core = 0; core < 4; core++) begin
          issue(core, operation(OP_LOAD, word_address(victim, owned_word(victim, core))));
          issue(core, operation(OP_LOAD, word_address(second, owned_word(second, core))));
        end
        wait_idle("R2");
        flush_and_compare("R2");
      end
    end


    // Cases C1 to C3
    note("review pipeline: C1, a store to the clean LRU line and a miss in its set");
    case_store_then_miss(0, 20'h00600);
    case_store_then_miss(1, 20'h00610);
    case_store_then_miss(2, 20'h00620);
    note("review pipeline: C2, load, store and load to three sets, then eviction");
    case_buffer_order(0, 20'h00700);
    case_buffer_order(1, 20'h00710);
    note("review pipeline: C3, a load right behind a missing store");
    case_load_behind_refill(20'h00800);

    // Model-checking counterexamples
    note("review pipeline: P1, five operations on one missing line");
    case_full_queue();
    note("review pipeline: P2, a queued load and a later store to its line");
    case_stale_cause();
    note("review pipeline: P3, a refill among stores to clean lines");
    case_refill_among_stores();
    note("review pipeline: P3, two parity invalidates around a refill");
    case_parity_pair();
    note("review pipeline: P4, a miss during its own line's replay");
    case_replay_miss();
  endtask

  // R3: every bank answers one core at once
  task automatic test_review_queues();
    bit [63:0] total;
    bit [63:0] start_value;
    observation_t adds [$];
    note("review queues: eight banks answer core 0 together (R3)");
    for (int round = 0; round < 6; round++) begin
      flush("storm");
      axi.hold_reads = 8;
      axi.response_percent = 100;
      fork
        for (int bank = 0; bank < NUM_BANKS; bank++) begin
          bit [27:0] line = line_at(20'h01300 + 20'(round), 5'(bank + round), 3'(bank));
          for (int i = 0; i < 5; i++)
            issue(0, operation(i == 2 ? OP_STORE : i == 4 ? OP_ADD64 : OP_LOAD,
                               word_address(line, i == 2 || i == 4 ? owned_word(line, 0) : i), 64'(i + bank)));
        end
        begin
          wait_cycles(20);
          for (int step = 0; step < 40; step++) begin
            for (int core = 1; core < NUM_CORES; core++)
              issue(core, operation(OP_LOAD, word_address(line_at(20'h01300 + 20'(round), 5'(core + round), 3'(core)), step & 7)));
          end
        end
      join
      wait_idle("storm");
      axi.hold_reads = 0;
      axi.response_percent = 70;
    end

    // ADD64 from every core on one word
    note("review queues: ADD64 from every core on one word");
    for (int round = 0; round < 3; round++) begin
      bit [27:0] line = line_at(20'h01400, 5'(round), 3'(round + 2));
      bit [30:0] word = {line, 3'd3};
      if (round == 1) preload('{line});
      start_value = 64'(round) << 40;
      issue(0, operation(OP_STORE, {word, 3'b0}, start_value));
      wait_idle("ADD64");
      if (round == 2) flush("ADD64");
      model.observed.delete();
      for (int core = 0; core < NUM_CORES; core++) begin
        for (int i = 0; i < 6; i++) begin
          request_t add = operation(OP_ADD64, {word, 3'b0}, 64'(1 + core * 16 + i * 256));
          add.exact = 0;
          add.record = 1;
          issue(core, add);
        end
      end
      wait_idle("ADD64");

      // Old values chain into the final sum in some order
      adds = model.observed;
      model.observed.delete();
      for (int i = 1; i < adds.size(); i++) begin
        for (int j = i; j > 0 && adds[j].data < adds[j - 1].data; j--) begin
          observation_t swap = adds[j];
          adds[j] = adds[j - 1];
          adds[j - 1] = swap;
        end
      end
      if (adds.size() != 6 * NUM_CORES) fail($sformatf("ADD64 on one word: %0d responses recorded", adds.size()));
      total = start_value;
      foreach (adds[i]) begin
        if (adds[i].error || adds[i].data !== total)
          fail($sformatf("ADD64 on one word: returned old values are not partial sums (%0d: %h, expected %h)", i, adds[i].data, total));
        total = total + adds[i].request.wdata;
      end
      model.image.write(word, total);
      for (int core = 0; core < NUM_CORES; core++) issue(core, operation(OP_LOAD, {word, 3'b0}));
      wait_idle("ADD64");
    end

    // Two stores to one word in one cycle, and byte stores from every core
    note("review queues: stores to one word in one cycle");
    for (int round = 0; round < 4; round++) begin
      bit [27:0] line = line_at(20'h01500, 5'(round), 3'(round));
      bit [30:0] word = {line, 3'd6};
      bit [63:0] value;
      preload('{line});
      model.observed.delete();
      for (int core = 0; core < 2; core++) begin
        request_t store = operation(OP_STORE, {word, 3'b0}, 64'hA000_0000 + 64'(core * 16 + round));
        store.exact = 0;
        issue(core + round, store);
      end
      wait_idle("stores");
      for (int core = 0; core < NUM_CORES; core++) begin
        request_t load = operation(OP_LOAD, {word, 3'b0});
        load.exact = 0;
        load.record = 1;
        issue(core, load);
      end
      wait_idle("stores");
      value = model.observed[0].data;
      if (value != 64'hA000_0000 + 64'(round) && value != 64'hA000_0010 + 64'(round))
        fail($sformatf("two stores in one cycle left %h", value));
      foreach (model.observed[i])
        if (model.observed[i].data !== value) fail("loads after two stores disagree");
      model.observed.delete();
      model.image.write(word, value);

      // Each core writes its own byte
      for (int core = 0; core < NUM_CORES; core++)
        issue(core, operation(OP_STORE, {word, 3'b0}, {8{8'(8'h10 * core + round)}}, 8'(1 << core)));
      wait_idle("stores");
      issue(round, operation(OP_LOAD, {word, 3'b0}));
      wait_idle("stores");
    end

    // R6 and C4: a store to the other way during a miss, then that way is evicted
    note("review queues: a store to the other way during a miss (R6, C4)");
    for (int gap = 0; gap < 4; gap++) begin
      bit [19:0] base = 20'h01200 + 20'(gap * 8);
      bit [27:0] first = line_at(base, 9, 1);
      bit [27:0] stored = line_at(base + 1, 9, 1);
      bit [27:0] missing = line_at(base + 2, 9, 1);
      int writes_before;
      flush("R6");
      issue(0, operation(OP_LOAD, word_address(first, 0)));
      wait_idle("R6");
      issue(0, operation(OP_LOAD, word_address(stored, 0)));
      wait_idle("R6");
      writes_before = axi.line_writes.exists(stored) ? axi.line_writes[stored] : 0;
      axi.latency_min = 24;
      issue(1, operation(OP_LOAD, word_address(missing, 0)));
      wait_cycles(gap * 3 + 1);
      issue(2, operation(OP_STORE, word_address(stored, owned_word(stored, 2)), 64'hE6E6_0000 + base));
      wait_idle("R6");
      axi.latency_min = 4;

      // Two more lines push both ways out
      issue(3, operation(OP_LOAD, word_address(line_at(base + 3, 9, 1), 0)));
      wait_idle("R6");
      issue(3, operation(OP_LOAD, word_address(line_at(base + 4, 9, 1), 0)));
      wait_idle("R6");
      if ((axi.line_writes.exists(stored) ? axi.line_writes[stored] : 0) != writes_before + 1)
        fail($sformatf("R6: line %h stored during a miss was not written back once when evicted", stored));
      for (int word = 0; word < 8; word++) begin
        if (axi.image.read({stored, 3'(word)}) !== model.image.read({stored, 3'(word)}))
          fail($sformatf("R6: written-back word %0d of line %h is %h, expected %h", word, stored,
                         axi.image.read({stored, 3'(word)}), model.image.read({stored, 3'(word)})));
      end
    end

    // LRU order, seen through the line that each miss evicts
    note("review queues: a hit to way 0 makes way 1 the victim");
    flush("LRU");
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      bit [27:0] first = line_at(20'h01600, 17, 3'(bank));
      bit [27:0] second = line_at(20'h01601, 17, 3'(bank));
      bit [27:0] third = line_at(20'h01602, 17, 3'(bank));
      bit [27:0] order [$] = '{first, second, first, third, first, second, first};
      int first_reads;
      int second_reads;

      // Fill way 0, then way 1, and hit way 0 while LRU points at it
      foreach (order[step]) begin
        issue(bank, operation(OP_LOAD, word_address(order[step], step)));
        wait_idle("LRU");
      end

      // Only the second line was evicted, and only once
      first_reads = axi.line_reads.exists(first) ? axi.line_reads[first] : 0;
      second_reads = axi.line_reads.exists(second) ? axi.line_reads[second] : 0;
      if (first_reads != 1 || second_reads != 2)
        fail($sformatf("LRU: bank %0d read line %h %0d times and line %h %0d times, expected 1 and 2",
                       bank, first, first_reads, second, second_reads));
    end
  endtask

  // Register writes acknowledged with zero data
  task automatic write_ack(bit [7:0] address, bit [31:0] data, string what);
    bit [31:0] rdata;
    bit acked;
    int cycles;
    reg_access(1, address, data, rdata, acked, cycles);
    if (!acked) fail($sformatf("write ack data: the write to %s was not acknowledged", what));
    else if (rdata !== 0) fail($sformatf("write ack data: the write to %s (%h) was acknowledged with reg_rdata %h, expected 0",
                                         what, address, rdata));
    else note($sformatf("write ack data: %s written, ack after %0d cycles with reg_rdata 0", what, cycles));
  endtask

  task automatic test_write_ack_data();
    bit [31:0] data;
    bit [27:0] lost [3];

    // Three write-backs answered with an error
    note("write ack data: three write errors");
    for (int i = 0; i < 3; i++) begin
      lost[i] = line_at(20'h01700 + 20'(i), 5'(4 + i), 3'(2 + i));
      axi.write_error_lines[lost[i]] = 1;
      issue(i, operation(OP_STORE, word_address(lost[i], owned_word(lost[i], i)), 64'hACE0 + 64'(i)));
    end
    wait_idle("write ack data");
    flush("write ack data");
    foreach (lost[i]) model.image.copy_line(axi.image, lost[i]);
    axi.write_error_lines.delete();
    reg_expect(REG_AXI_WRITE_ERRORS, 3, "write ack data: AXI_WRITE_ERRORS after three errors");
    write_ack(REG_AXI_WRITE_ERRORS, 0, "AXI_WRITE_ERRORS at 3");
    reg_expect(REG_AXI_WRITE_ERRORS, 0, "write ack data: AXI_WRITE_ERRORS cleared");
    axi.failed_writes = 0;

    // FLUSH with DONE set, written with 0 and then with 1
    reg_expect(REG_FLUSH, 2, "write ack data: FLUSH after the flush");
    write_ack(REG_FLUSH, 0, "FLUSH with DONE set");
    write_ack(REG_FLUSH, 1, "FLUSH with DONE set, starting a flush");
    do reg_read(REG_FLUSH, data); while (data[0] === 1);
    if (data[1:0] !== 2'b10) fail($sformatf("write ack data: FLUSH reads %h after the flush", data));
    wait_idle("write ack data");

    // One parity error
    note("write ack data: one parity error");
    parity_case(0, line_at(20'h01710, 12, 4), line_at(20'h01711, 12, 4), line_at(20'h01711, 12, 4), 0, 1);
    write_ack(REG_PARITY_ERRORS, 0, "PARITY_ERRORS at 1");
    reg_expect(REG_PARITY_ERRORS, 0, "write ack data: PARITY_ERRORS cleared");
    write_ack(REG_PARITY_INFO, 0, "PARITY_INFO with VALID set");
    reg_expect(REG_PARITY_INFO, 0, "write ack data: PARITY_INFO cleared");

    // One failed refill
    note("write ack data: one failed refill");
    begin
      bit [27:0] line = line_at(20'h01720, 13, 5);
      axi.read_error_lines[line] = 1;
      model.read_error_lines[line] = 1;
      issue(5, operation(OP_LOAD, word_address(line, 0)));
      wait_idle("write ack data");
      axi.read_error_lines.delete();
      model.read_error_lines.delete();
    end
    reg_expect(REG_AXI_READ_ERRORS, 1, "write ack data: AXI_READ_ERRORS after one failed refill");
    write_ack(REG_AXI_READ_ERRORS, 0, "AXI_READ_ERRORS at 1");
    reg_expect(REG_AXI_READ_ERRORS, 0, "write ack data: AXI_READ_ERRORS cleared");
    axi.failed_reads = 0;

    // Registers kept in clk_reg and unmapped addresses
    note("write ack data: registers kept in clk_reg and unmapped addresses");
    write_ack(REG_ID, 32'hFFFF_FFFF, "ID");
    write_ack(REG_CONFIG, 1, "CONFIG at 0");
    reg_expect(REG_CONFIG, 1, "write ack data: CONFIG written");
    write_ack(REG_CONFIG, 0, "CONFIG at 1");
    write_ack(REG_STATUS, 32'hFFFF_FFFF, "STATUS");
    for (int address = 32; address < 256; address += 60) write_ack(8'(address), 32'hFFFF_FFFF, "an unmapped address");
    repeat (12) @(posedge clk_reg);

    // Writes answered during a core reset
    note("write ack data: writes during a core reset");
    fork
      core_reset(200.7);
      begin
        #40;
        write_ack(REG_PARITY_ERRORS, 0, "PARITY_ERRORS during a core reset");
        write_ack(REG_FLUSH, 0, "FLUSH during a core reset");
      end
    join
    wait_ready("write ack data");
    reg_expect(REG_STATUS, 2, "write ack data: ACCESS_DROPPED after the core reset");
    reg_expect(REG_STATUS, 0, "write ack data: STATUS read clears ACCESS_DROPPED");
    check_counters("write ack data", 0);
  endtask

  // Atomic chains on resident words; every response is checked against the model
  localparam int CHAIN_LENGTH = 400;

  // Responses a cycle over the span of the recorded responses
  function automatic real response_rate();
    longint first = -1;
    longint last = -1;
    foreach (model.observed[i]) begin
      if (first < 0 || model.observed[i].response_cycle < first) first = model.observed[i].response_cycle;
      if (model.observed[i].response_cycle > last) last = model.observed[i].response_cycle;
    end
    if (model.observed.size() < 2) return 0.0;
    return real'(model.observed.size()) / real'(last - first + 1);
  endfunction

  // Atomic on one word, with a compare value that matches about half the time
  function automatic request_t chain_operation(bit [3:0] op, bit [30:0] word, bit half, inout bit [63:0] value);
    request_t request;
    bit [63:0] result;
    bit error;
    request = operation(op, {word, half, 2'b00}, random.next() & 64'h0000_FFFF_0000_FFFF, 8'hFF, random.next());
    if (random.chance(50)) request.cmpdata = half ? {32'h0, value[63:32]} : value;
    request.record = 1;
    execute(op, half, 8'hFF, value, request.wdata, request.cmpdata, value, result, error);
    return request;
  endfunction

  task automatic chain_single(string what, bit [27:0] line, int word, bit [3:0] ops [$], int halves);
    bit [30:0] address = {line, 3'(word)};
    bit [63:0] value;
    real rate;
    preload('{line});
    value = model.image.read(address);
    model.observed.delete();
    for (int i = 0; i < CHAIN_LENGTH; i++) begin
      bit half = halves == 2 ? 1'(random.next()) : 1'(halves);
      issue(0, chain_operation(ops[random.below(ops.size())], address, half, value));
    end
    wait_idle(what);
    rate = response_rate();
    note($sformatf("atomic chain: %s, %0d atomics at %.3f a cycle", what, model.observed.size(), rate));
    if (rate < CHAIN_RATE) fail($sformatf("atomic chain: %s runs at %.3f atomics a cycle, the requirement is one a cycle (at least %.2f)",
                                          what, rate, CHAIN_RATE));
    model.observed.delete();
  endtask

  task automatic test_atomic_chain();
    bit [3:0] every_atomic [$];
    bit [27:0] line = line_at(20'h01800, 9, 1);
    real rate;
    for (int op = OP_ADD32; op <= OP_CAS64; op++) every_atomic.push_back(4'(op));

    // One core, one word
    note("atomic chain: core 0 on one word");
    chain_single("ADD64", line, 3, '{OP_ADD64}, 0);
    chain_single("CAS64", line, 4, '{OP_CAS64}, 0);
    chain_single("UMAX64", line, 5, '{OP_UMAX64}, 0);
    chain_single("ADD32 on the low half", line, 6, '{OP_ADD32}, 0);
    chain_single("SMIN32 on the high half", line, 7, '{OP_SMIN32}, 1);
    chain_single("every opcode and both widths", line, 2, every_atomic, 2);

    // Eight cores on one word; the old values are the partial sums in the order served
    note("atomic chain: eight cores on one word");
    begin
      bit [30:0] word = {line, 3'd1};
      bit [63:0] total = model.image.read(word);
      observation_t adds [$];
      model.observed.delete();
      for (int i = 0; i < CHAIN_LENGTH / NUM_CORES; i++) begin
        for (int core = 0; core < NUM_CORES; core++) begin
          request_t add = operation(OP_ADD64, {word, 3'b0}, 64'(1 + core * 16 + i * 256));
          add.exact = 0;
          add.record = 1;
          issue(core, add);
        end
      end
      wait_idle("eight cores on one word");
      rate = response_rate();
      note($sformatf("atomic chain: eight cores on one word, %0d atomics at %.3f a cycle", model.observed.size(), rate));
      if (rate < CHAIN_RATE)
        fail($sformatf("atomic chain: eight cores on one word run at %.3f atomics a cycle, the requirement is one a cycle (at least %.2f)",
                       rate, CHAIN_RATE));
      adds = model.observed;
      model.observed.delete();
      for (int i = 1; i < adds.size(); i++) begin
        for (int j = i; j > 0 && adds[j].data < adds[j - 1].data; j--) begin
          observation_t swap = adds[j];
          adds[j] = adds[j - 1];
          adds[j - 1] = swap;
        end
      end
      if (adds.size() != CHAIN_LENGTH) fail($sformatf("atomic chain: %0d of %0d responses recorded", adds.size(), CHAIN_LENGTH));
      foreach (adds[i]) begin
        if (adds[i].error || adds[i].data !== total) begin
          fail($sformatf("atomic chain: old values on one word are not partial sums (%0d: %h, expected %h)", i, adds[i].data, total));
          break;
        end
        total = total + adds[i].request.wdata;
      end
      model.image.write(word, total);
      issue(0, operation(OP_LOAD, {word, 3'b0}));
      wait_idle("eight cores on one word");
    end

    // Each core on a word of its own bank
    note("atomic chain: eight cores, each on its own bank");
    begin
      bit [27:0] lines [$];
      bit [63:0] values [NUM_CORES];
      for (int bank = 0; bank < NUM_BANKS; bank++) lines.push_back(line_at(20'h01801, 10, 3'(bank)));
      preload(lines);
      model.observed.delete();
      for (int core = 0; core < NUM_CORES; core++) values[core] = model.image.read({lines[core], 3'd5});
      for (int i = 0; i < CHAIN_LENGTH; i++) begin
        for (int core = 0; core < NUM_CORES; core++)
          issue(core, chain_operation(OP_ADD64, {lines[core], 3'd5}, 0, values[core]));
      end
      wait_idle("eight banks");
      rate = response_rate();
      note($sformatf("atomic chain: eight banks, %0d atomics at %.3f a cycle", model.observed.size(), rate));
      if (rate < CHAIN_RATE * NUM_BANKS)
        fail($sformatf("atomic chain: eight banks run at %.3f atomics a cycle, the requirement is eight a cycle (at least %.2f)",
                       rate, CHAIN_RATE * NUM_BANKS));
      model.observed.delete();
    end
  endtask

  // Writes that wait for W: dirty victims in every bank, and W held after a few beats
  task automatic test_w_order();
    axi.address_ready_percent = 100;
    for (int beats = 0; beats < 4; beats++) begin
      bit [19:0] base = 20'h01900 + 20'(beats * 4);
      note($sformatf("W order: 32 dirty victims, W held after %0d beats", beats));
      flush("W order");

      // Two dirty lines in each of four sets of every bank
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        for (int set = 8; set < 12; set++) begin
          for (int way = 0; way < 2; way++) begin
            bit [27:0] line = line_at(base + 20'(way), 5'(set), 3'(bank));
            issue(bank, operation(OP_STORE, word_address(line, owned_word(line, bank)), 64'hD0D0_0000 + 64'(set * 4 + way)));
          end
        end
      end
      wait_idle("W order");

      // A third line in each set evicts one of them
      axi.most_writes_awaiting_w = axi.writes_awaiting_w;
      axi.w_beat_budget = beats;
      for (int bank = 0; bank < NUM_BANKS; bank++)
        for (int set = 8; set < 12; set++)
          issue(bank, operation(OP_LOAD, word_address(line_at(base + 20'd2, 5'(set), 3'(bank)), set & 7)));
      wait_cycles(400);
      note($sformatf("W order: at most %0d writes had their AW handshake without all their W beats",
                     axi.most_writes_awaiting_w));
      if (axi.most_writes_awaiting_w > W_ORDER_DEPTH)
        fail($sformatf("W order: %0d writes had their AW handshake without all their W beats (W held after %0d beats), the limit is %0d",
                       axi.most_writes_awaiting_w, beats, W_ORDER_DEPTH));
      axi.w_beat_budget = -1;
      wait_idle("W order");
    end
    axi.address_ready_percent = 70;
  endtask

  // Hits to resident lines while misses of the same bank wait for R
  localparam int HIT_STREAM_CYCLES = 500;
  localparam int HIT_BANK = 5;

  task automatic hits_case(string what, int misses, int waiting, int followers, real required, bit [19:0] base);
    bit [27:0] resident [$];
    int start;
    int taken;
    real rate;
    for (int set = 20; set < 24; set++) resident.push_back(line_at(20'h01A00, 5'(set), 3'(HIT_BANK)));
    preload(resident);
    axi.address_ready_percent = 100;
    axi.withhold_reads = 1;

    // Misses to other sets, misses that wait for an entry, and loads to the first missing line
    for (int i = 0; i < misses; i++) issue(1 + i, operation(OP_LOAD, word_address(line_at(base, 5'(i), 3'(HIT_BANK)), i)));
    for (int i = 0; i < waiting; i++) issue(5 + i % 3, operation(OP_LOAD, word_address(line_at(base, 5'(4 + i), 3'(HIT_BANK)), i)));
    for (int i = 0; i < followers; i++) issue(2 + i, operation(OP_LOAD, word_address(line_at(base, 0, 3'(HIT_BANK)), 1 + i)));
    wait_cycles(60);

    // Core 0 streams loads to the resident lines
    start = accepted[0];
    for (int i = 0; i < HIT_STREAM_CYCLES + 20; i++) issue(0, operation(OP_LOAD, word_address(resident[i % 4], i % 8)));
    wait_cycles(HIT_STREAM_CYCLES);
    taken = accepted[0] - start;
    rate = real'(taken) / real'(HIT_STREAM_CYCLES);
    note($sformatf("hits under misses: %s, %0d hits taken in %0d cycles, %.3f a cycle", what, taken, HIT_STREAM_CYCLES, rate));
    if (rate < required)
      fail($sformatf("hits under misses: %s, hits taken at %.3f a cycle, the requirement is %.2f", what, rate, required));
    if (!axi.reads_outstanding() || model.pending(1) == 0)
      fail($sformatf("hits under misses: %s, the misses did not wait through the stream", what));

    // R again
    axi.withhold_reads = 0;
    wait_idle("hits under misses");
    axi.address_ready_percent = 70;
  endtask

  task automatic test_hits_under_misses();
    for (int k = 1; k <= 4; k++) hits_case($sformatf("%0d misses", k), k, 0, 0, HIT_RATE, 20'h01A10 + 20'(k));
    hits_case("four misses and a fifth waiting", 4, 1, 0, HIT_RATE, 20'h01A20);
    for (int k = 2; k <= 4; k++)
      hits_case($sformatf("one miss and %0d loads to its line", k - 1), 1, 0, k - 1, HIT_RATE, 20'h01A20 + 20'(k));
    hits_case("one miss and four loads to its line", 1, 0, 4, HIT_RATE, 20'h01A30);
    note($sformatf("hits under misses: four queued and no miss entry free, required rate %.2f", FULL_REPLAY_QUEUE_HIT_RATE));
    hits_case("four misses and four waiting", 4, 4, 0, FULL_REPLAY_QUEUE_HIT_RATE, 20'h01A31);
  endtask

  // Hits of one bank answered while the other banks replay to the same core
  // The replays take most of the core's response port, so the responses of
  // the hit bank back up, and the bank must stop taking hits until it has room.
  localparam int BACKLOG_STREAM = 160;
  localparam int BACKLOG_WAIT = 12;

  task automatic backlog_case(int hit_bank, bit [19:0] base);
    bit [27:0] resident [$];
    longint longest = 0;
    for (int set = 24; set < 28; set++) resident.push_back(line_at(20'h01B00, 5'(set), 3'(hit_bank)));
    preload(resident);
    axi.address_ready_percent = 100;
    axi.withhold_reads = 1;

    // Two misses in every other bank, each with a load behind it
    for (int miss = 0; miss < 2; miss++) begin
      for (int follower = 0; follower < 2; follower++) begin
        for (int bank = 0; bank < NUM_BANKS; bank++) begin
          if (bank != hit_bank)
            issue(0, operation(OP_LOAD, word_address(line_at(base, 5'(miss), 3'(bank)), follower)));
        end
      end
    end

    // Stream hits from the same core and release R into the stream
    model.observed.delete();
    for (int i = 0; i < BACKLOG_STREAM; i++) begin
      request_t load = operation(OP_LOAD, word_address(resident[i % 4], i % 8));
      load.record = 1;
      issue(0, load);
    end
    wait_cycles(40);
    axi.withhold_reads = 0;
    wait_idle("response backlog", 4000);
    axi.address_ready_percent = 70;

    // Check that the hits waited behind the replays
    foreach (model.observed[i])
      if (model.observed[i].response_cycle - model.observed[i].accept_cycle > longest)
        longest = model.observed[i].response_cycle - model.observed[i].accept_cycle;
    note($sformatf("response backlog: bank %0d, %0d hits, the longest answered after %0d cycles",
                   hit_bank, model.observed.size(), longest));
    if (model.observed.size() != BACKLOG_STREAM)
      fail($sformatf("response backlog: bank %0d, %0d of %0d hits answered", hit_bank, model.observed.size(), BACKLOG_STREAM));
    if (longest < LOAD_HIT_CYCLES + BACKLOG_WAIT)
      fail($sformatf("response backlog: bank %0d, no hit waited %0d cycles for the replays", hit_bank, BACKLOG_WAIT));
    model.observed.delete();
  endtask

  task automatic test_response_backlog();
    for (int bank = 0; bank < NUM_BANKS; bank++) backlog_case(bank, 20'h01B10 + 20'(bank));
  endtask

  // Run

  task automatic finish_run();
    int total;
    if (finished) return;
    finished = 1;
    total = model.failures + axi.failures;
    axi.report_rules();
    foreach (rule_failures[rule])
      if (rule_failures[rule] > 1) $display("register port: %s rule broken %0d times in all", rule, rule_failures[rule]);
    $display("FIGURE cycles %0d", cycle);
    note($sformatf("%0d requests, %0d responses, %0d error responses, %0d refills, %0d write-backs",
                   model.requests, model.responses, model.error_responses, axi.reads, axi.writes));
    begin
      string counts = "";
      for (int op = 0; op < 16; op++) counts = {counts, $sformatf(" %s %0d", op_name(4'(op)), model.op_count[op])};
      note({"operations:", counts});
    end
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d checks failed in test %s", total, test_name);
    $finish;
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "random": test_random();
      "latency": test_latency();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "reset_min": test_reset_min();
      "flush": test_flush();
      "errors": test_errors();
      "review_refill": test_review_refill();
      "review_pipeline": test_review_pipeline();
      "review_queues": test_review_queues();
      "write_ack_data": test_write_ack_data();
      "atomic_chain": test_atomic_chain();
      "w_order": test_w_order();
      "hits_under_misses": test_hits_under_misses();
      "response_backlog": test_response_backlog();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random = new(64'(seed));
    axi.seed(64'(seed));
    if ($test$plusargs("interleave")) axi.interleave = 1;
    if ($test$plusargs("wstall")) axi.stall_w = 1;
    if ($test$plusargs("trace_registers")) trace_registers = 1;
    note($sformatf("test %s, seed %0d, clk_core %.3f ns", test_name, seed, core_period_ns));

    // Power-on reset of both domains
    #40.3;
    rst_core_n = 1;
    #1.4;
    rst_reg_n = 1;
    reset_release_cycle = cycle;
    wait_ready("power-on reset");
    checks_armed = 1;
    axi.checks_armed = 1;
    reg_checks_armed = 1;
    note("reset done");

    // Tests named in +test, separated by commas, run one after another
    begin
      int start = 0;
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name[i] == ",") begin
          if (start != 0 || i != test_name.len()) note($sformatf("test %s", test_name.substr(start, i - 1)));
          run_test(test_name.substr(start, i - 1));
          start = i + 1;
        end
      end
    end

    // Memory agrees at the end
    note("final flush");
    traffic_mode = 0;
    flush_and_compare("final");
    model.report_outstanding();
    finish_run();
  end

endmodule
