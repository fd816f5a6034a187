// AXI4 memory model
`timescale 1ns/1ps

module axi_memory (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [4:0]   awid,
  input  logic [33:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic [3:0]   awcache,
  input  logic [2:0]   awprot,
  input  logic         awvalid,
  output logic         awready,

  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,

  output logic [4:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready,

  input  logic [4:0]   arid,
  input  logic [33:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,
  input  logic         arvalid,
  output logic         arready,

  output logic [4:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);
  import humenne_l1d_ref_pkg::*;

  localparam int W_ORDER_DEPTH = 8;

  // Outstanding transactions
  typedef struct {
    bit [4:0] id;
    bit [27:0] line;
    bit [255:0] beat_data [2];
    bit [1:0] beat_response [2];
    int beats_sent;
    longint due;
  } read_t;

  typedef struct {
    bit [4:0] id;
    bit [27:0] line;
  } address_t;

  typedef struct {
    bit [4:0] id;
    bit [27:0] line;
    bit [255:0] beat_data [2];
    bit error;
    longint due;
  } write_t;

  // Settings, changed by the testbench
  int address_ready_percent = 70;
  int data_ready_percent = 80;
  int response_percent = 70;
  int latency_min = 4;
  int latency_max = 30;
  bit interleave = 0;
  bit stall_w = 0;
  int hold_reads = 0;
  int hold_limit = 200;
  bit withhold_reads = 0;
  int w_beat_budget = -1;
  bit checks_armed = 0;

  // Lines that answer with errors (1: both beats, 2: first beat, 3: second beat)
  int read_error_lines [bit [27:0]];
  int write_error_lines [bit [27:0]];

  // Memory and counts
  memory_image image = new();
  random_source random = new(64'd1);
  int reads = 0;
  int writes = 0;
  int failed_reads = 0;
  int failed_writes = 0;
  int line_reads [bit [27:0]];
  int line_refills_done [bit [27:0]];
  int write_ids_busy [bit [4:0]];
  longint address_writes = 0;
  longint data_beats = 0;
  longint writes_awaiting_w = 0;
  longint most_writes_awaiting_w = 0;
  int line_writes [bit [27:0]];
  int failures = 0;
  longint cycle = 0;

  read_t read_queue [$];
  address_t write_addresses [$];
  bit [255:0] write_beats [$];
  bit write_beat_last [$];
  write_t write_queue [$];
  int held_cycles = 0;
  int current_read = -1;

  // Previous cycle, for stability checks
  logic previous_arvalid = 0;
  logic previous_arready = 0;
  logic [51:0] previous_ar = 0;
  logic previous_awvalid = 0;
  logic previous_awready = 0;
  logic [51:0] previous_aw = 0;
  logic previous_wvalid = 0;
  logic previous_wready = 0;
  logic [288:0] previous_w = 0;
  logic reset_at_previous_edge = 0;
  write_t presented_write;
  bit write_presented = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 20) $display("ERROR %0.1f ns: AXI: %s", $realtime, message);
  endfunction

  // A broken rule is reported once, so that one design fault does not end the run
  int rule_failures [string];

  function automatic void fail_rule(string rule, string message);
    if (rule_failures.exists(rule)) begin
      rule_failures[rule]++;
    end else begin
      rule_failures[rule] = 1;
      fail(message);
    end
  endfunction

  function automatic void report_rules();
    foreach (rule_failures[rule])
      if (rule_failures[rule] > 1) $display("AXI: %s broken %0d times in all", rule, rule_failures[rule]);
  endfunction

  function automatic void seed(bit [63:0] value);
    random = new(value ^ 64'h00A5_1000_0000_0000);
  endfunction

  function automatic longint latency();
    return cycle + latency_min + random.below(latency_max - latency_min + 1);
  endfunction

  function automatic bit reads_outstanding();
    return read_queue.size() != 0;
  endfunction

  function automatic bit idle();
    return read_queue.size() == 0 && write_addresses.size() == 0 && write_beats.size() == 0
           && write_queue.size() == 0 && !write_presented;
  endfunction

  // Drop everything in flight
  function automatic void clear();
    read_queue.delete();
    write_addresses.delete();
    write_beats.delete();
    write_beat_last.delete();
    write_queue.delete();
    write_ids_busy.delete();
    address_writes = 0;
    data_beats = 0;
    writes_awaiting_w = 0;
    held_cycles = 0;
    current_read = -1;
  endfunction

  // Check the fixed fields of a request
  function automatic void check_request(string channel, bit [33:0] address, bit [7:0] length, bit [2:0] size,
                              bit [1:0] burst, bit [3:0] cache, bit [2:0] protection);
    if (address[5:0] != 0) fail($sformatf("%s address %h is not line aligned", channel, address));
    if (length != 1) fail($sformatf("%s len %0d, expected 1", channel, length));
    if (size != 5) fail($sformatf("%s size %0d, expected 5", channel, size));
    if (burst != 1) fail($sformatf("%s burst %0d, expected INCR", channel, burst));
    if (cache != 4'b0011) fail($sformatf("%s cache %b, expected 0011", channel, cache));
    if (protection != 0) fail($sformatf("%s prot %b, expected 000", channel, protection));
  endfunction

  // Pair write addresses with their beats
  function automatic void collect_writes();
    write_t write;
    while (write_addresses.size() != 0 && write_beats.size() >= 2) begin
      write.id = write_addresses[0].id;
      write.line = write_addresses[0].line;
      write.beat_data[0] = write_beats[0];
      write.beat_data[1] = write_beats[1];
      write.error = write_error_lines.exists(write.line);
      write.due = latency();
      if (write_beat_last[0]) fail($sformatf("WLAST on the first beat of the write to line %h", write.line));
      if (!write_beat_last[1]) fail($sformatf("no WLAST on the second beat of the write to line %h", write.line));
      void'(write_addresses.pop_front());
      void'(write_beats.pop_front());
      void'(write_beats.pop_front());
      void'(write_beat_last.pop_front());
      void'(write_beat_last.pop_front());
      write_queue.push_back(write);
    end
  endfunction

  // Choose the next R beat
  function automatic int pick_read();
    int candidates [$];
    bit release_all;
    if (withhold_reads) return -1;
    foreach (read_queue[i]) begin
      bit older_same_id = 0;
      for (int j = 0; j < i; j++) if (read_queue[j].id == read_queue[i].id) older_same_id = 1;
      if (!older_same_id && (read_queue[i].due <= cycle || hold_reads != 0)) candidates.push_back(i);
    end
    if (candidates.size() == 0) return -1;
    release_all = hold_reads == 0 || read_queue.size() >= hold_reads || held_cycles >= hold_limit;
    if (!release_all) return -1;
    if (interleave) return candidates[random.below(candidates.size())];
    if (current_read >= 0 && current_read < read_queue.size() && read_queue[current_read].beats_sent == 1)
      return current_read;
    return candidates[0];
  endfunction

  always @(posedge clk or negedge rst_n) begin
    read_t read;
    address_t address;
    int index;
    if (!rst_n) begin
      clear();
      awready <= 0;
      wready <= 0;
      bvalid <= 0;
      bid <= 0;
      bresp <= 0;
      arready <= 0;
      rvalid <= 0;
      rid <= 0;
      rdata <= 0;
      rresp <= 0;
      rlast <= 0;
      write_presented = 0;
      previous_arvalid = 0;
      previous_awvalid = 0;
      previous_wvalid = 0;
    end else begin
      cycle++;

      // Unknown control outputs
      if (checks_armed && $isunknown({arvalid, awvalid, wvalid, rready, bready}))
        fail("a control output is unknown");

      // Stable requests while waiting
      if (previous_arvalid && !previous_arready && (!arvalid || {arid, araddr, arlen, arsize, arburst} != previous_ar))
        fail("AR request changed or dropped before ARREADY");
      if (previous_awvalid && !previous_awready && (!awvalid || {awid, awaddr, awlen, awsize, awburst} != previous_aw))
        fail("AW request changed or dropped before AWREADY");
      if (previous_wvalid && !previous_wready && (!wvalid || {wdata, wstrb, wlast} != previous_w))
        fail("W beat changed or dropped before WREADY");

      // AR handshake
      if (arvalid && arready) begin
        check_request("AR", araddr, arlen, arsize, arburst, arcache, arprot);
        if ($isunknown(araddr) || $isunknown(arid)) fail("AR address or ID unknown");
        foreach (read_queue[i])
          if (read_queue[i].id == arid) fail_rule("read ID", $sformatf("AR ID %h reused while a read with that ID is outstanding", arid));
        read.id = arid;
        read.line = araddr[33:6];
        read.beats_sent = 0;
        read.due = latency();
        for (int beat = 0; beat < 2; beat++) begin
          read.beat_data[beat] = image.read_beat(read.line, beat[0]);
          read.beat_response[beat] = 2'b00;
        end
        if (read_error_lines.exists(read.line)) begin
          if (read_error_lines[read.line] != 3) read.beat_response[0] = 2'b10;
          if (read_error_lines[read.line] != 2) read.beat_response[1] = 2'b10;
          for (int beat = 0; beat < 2; beat++)
            if (read.beat_response[beat] != 0) read.beat_data[beat] = {4{random.next()}};
          failed_reads++;
        end
        reads++;
        if (line_reads.exists(read.line)) line_reads[read.line]++;
        else line_reads[read.line] = 1;
        read_queue.push_back(read);
      end

      // R handshake
      if (rvalid && rready) begin
        index = current_read;
        if (index < 0) begin
          fail("R beat accepted with no read outstanding");
        end else begin
          read_queue[index].beats_sent++;
          if (read_queue[index].beats_sent == 2) begin
            if (line_refills_done.exists(read_queue[index].line)) line_refills_done[read_queue[index].line]++;
            else line_refills_done[read_queue[index].line] = 1;
            read_queue.delete(index);
            if (current_read == index) current_read = -1;
            else if (current_read > index) current_read--;
          end else begin
            current_read = index;
          end
        end
      end

      // AW and W handshakes
      if (awvalid && awready) begin
        check_request("AW", awaddr, awlen, awsize, awburst, awcache, awprot);
        if ($isunknown(awaddr) || $isunknown(awid)) fail("AW address or ID unknown");
        if (write_ids_busy.exists(awid)) begin
          fail_rule("write ID", $sformatf("AW ID %h reused while a write with that ID is outstanding", awid));
          write_ids_busy[awid]++;
        end else begin
          write_ids_busy[awid] = 1;
        end
        address.id = awid;
        address.line = awaddr[33:6];
        write_addresses.push_back(address);
        address_writes++;
      end
      if (wvalid && wready) begin
        if (w_beat_budget > 0) w_beat_budget--;
        if (wstrb !== '1) fail($sformatf("WSTRB %h is not all ones", wstrb));
        if (data_beats >= 2 * address_writes) fail_rule("W order", "W beat before its AW handshake");
        data_beats++;
        if ($isunknown(wdata)) fail("W data unknown");
        write_beats.push_back(wdata);
        write_beat_last.push_back(wlast);
      end
      collect_writes();

      // Writes whose AW is done and whose W beats are not
      writes_awaiting_w = address_writes - data_beats / 2;
      if (writes_awaiting_w > most_writes_awaiting_w) most_writes_awaiting_w = writes_awaiting_w;
      if (checks_armed && writes_awaiting_w > W_ORDER_DEPTH)
        fail_rule("W order limit", $sformatf("%0d writes have had their AW handshake without all their W beats, the limit is %0d",
                                             writes_awaiting_w, W_ORDER_DEPTH));

      // At most one AR, one AW and one W beat every two cycles
      if (checks_armed && arvalid && arready && previous_arvalid && previous_arready)
        fail_rule("AR rate", "AR handshakes in two cycles in a row");
      if (checks_armed && awvalid && awready && previous_awvalid && previous_awready)
        fail_rule("AW rate", "AW handshakes in two cycles in a row");
      if (checks_armed && wvalid && wready && previous_wvalid && previous_wready)
        fail_rule("W rate", "W beats in two cycles in a row");

      // B handshake
      if (bvalid && bready) begin
        write_presented = 0;
        if (write_ids_busy.exists(bid) && write_ids_busy[bid] > 1) write_ids_busy[bid]--;
        else write_ids_busy.delete(bid);
      end

      previous_arvalid = arvalid;
      previous_arready = arready;
      previous_ar = {arid, araddr, arlen, arsize, arburst};
      previous_awvalid = awvalid;
      previous_awready = awready;
      previous_aw = {awid, awaddr, awlen, awsize, awburst};
      previous_wvalid = wvalid;
      previous_wready = wready;
      previous_w = {wdata, wstrb, wlast};

      // Ready outputs
      arready <= random.chance(address_ready_percent);
      awready <= random.chance(address_ready_percent);
      wready <= random.chance(data_ready_percent) && !(stall_w && reads_outstanding()) && w_beat_budget != 0;

      // Next R beat
      if (!(rvalid && !rready)) begin
        if (hold_reads != 0 && read_queue.size() != 0) held_cycles++;
        else held_cycles = 0;
        index = (hold_reads != 0 || random.chance(response_percent)) ? pick_read() : -1;
        if (index >= 0) begin
          if (hold_reads != 0 && read_queue.size() >= hold_reads) held_cycles = hold_limit;
          current_read = index;
          rvalid <= 1;
          rid <= read_queue[index].id;
          rdata <= read_queue[index].beat_data[read_queue[index].beats_sent];
          rresp <= read_queue[index].beat_response[read_queue[index].beats_sent];
          rlast <= read_queue[index].beats_sent == 1;
        end else begin
          rvalid <= 0;
          if (read_queue.size() == 0) held_cycles = 0;
        end
      end

      // Next B response; the write lands in memory when B is sent
      if (!write_presented) begin
        index = -1;
        if (write_queue.size() != 0 && random.chance(response_percent)) begin
          index = interleave ? random.below(write_queue.size()) : 0;
          for (int i = 0; i < index; i++) if (write_queue[i].id == write_queue[index].id) index = -1;
          if (index >= 0 && write_queue[index].due > cycle) index = -1;
        end
        if (index >= 0) begin
          presented_write = write_queue[index];
          write_queue.delete(index);
          write_presented = 1;
          if (presented_write.error) begin
            failed_writes++;
          end else begin
            image.write_beat(presented_write.line, 1'b0, presented_write.beat_data[0]);
            image.write_beat(presented_write.line, 1'b1, presented_write.beat_data[1]);
          end
          writes++;
          if (line_writes.exists(presented_write.line)) line_writes[presented_write.line]++;
          else line_writes[presented_write.line] = 1;
          bvalid <= 1;
          bid <= presented_write.id;
          bresp <= presented_write.error ? 2'b10 : 2'b00;
        end else begin
          bvalid <= 0;
        end
      end
    end
  end

  // No manager valid in a whole cycle of core reset
  always @(posedge clk) begin
    if (checks_armed && !rst_n && reset_at_previous_edge) begin
      if (arvalid !== 0 || awvalid !== 0 || wvalid !== 0)
        fail("ARVALID, AWVALID or WVALID is asserted during the core reset");
      if (rready !== 0 || bready !== 0)
        fail("RREADY or BREADY is asserted during the core reset");
    end
    reset_at_previous_edge <= !rst_n;
  end

endmodule
