// Register block alone: write acknowledge data and resets inside an access
`timescale 1ns/1ps

module reg_block_tb;
  import humenne_l1d_pkg::*;

  logic clk_core = 0;
  logic clk_reg = 0;
  always #0.4545 clk_core = !clk_core;
  initial begin #1.37; forever begin clk_reg = 1; #2.5 clk_reg = 0; #2.5; end end

  logic rst_core_n = 0;
  logic rst_reg_n = 0;
  logic core_rst_n, reg_rst_n, core_rst_in_reg_n, reg_rst_in_core_n;
  reset_sync u_a (.clk(clk_core), .rst_async_n(rst_core_n), .rst_sync_n(core_rst_n));
  reset_sync u_b (.clk(clk_reg), .rst_async_n(rst_reg_n), .rst_sync_n(reg_rst_n));
  reset_sync u_c (.clk(clk_reg), .rst_async_n(rst_core_n), .rst_sync_n(core_rst_in_reg_n));
  reset_sync u_d (.clk(clk_core), .rst_async_n(rst_reg_n), .rst_sync_n(reg_rst_in_core_n));

  logic reg_req = 0, reg_write = 0;
  logic [7:0] reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [NUM_BANKS-1:0] parity_error = 0, dirty_lost = 0, read_error = 0, write_error = 0;
  logic [SET_BITS-1:0] parity_set [NUM_BANKS];
  logic cfg_parity_inject, flush_start, flush_active;
  initial foreach (parity_set[b]) parity_set[b] = SET_BITS'(b + 3);

  reg_block u_reg (
    .clk_reg, .reg_rst_n, .core_rst_in_reg_n, .clk_core, .core_rst_n, .reg_rst_in_core_n,
    .reg_req, .reg_write, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata,
    .cfg_parity_inject, .flush_start, .flush_active, .flush_busy_any(1'b0), .init_done_all(1'b1),
    .parity_error, .parity_set, .parity_dirty_lost(dirty_lost), .axi_read_error(read_error),
    .axi_write_error(write_error)
  );

  int failures = 0;
  int acks = 0;
  always @(posedge clk_reg) if (reg_ack === 1) acks++;

  task automatic fail(string text);
    failures++;
    $display("FAIL %t: %s", $realtime, text);
  endtask

  // Access with reg_req held until reg_ack; the next access may start in the following cycle
  task automatic access(bit write, bit [7:0] address, bit [31:0] data, output bit [31:0] rdata, output int cycles);
    @(negedge clk_reg);
    reg_req = 1; reg_write = write; reg_addr = address; reg_wdata = data;
    cycles = 0;
    do begin @(posedge clk_reg); #0.01; cycles++; end while (reg_ack !== 1 && cycles < 100);
    rdata = reg_rdata;
    if (reg_ack !== 1) fail($sformatf("no ack for %s %h", write ? "write" : "read", address));
    @(negedge clk_reg);
    reg_req = 0;
  endtask

  task automatic pulse(ref logic [NUM_BANKS-1:0] events, input int count);
    repeat (count) begin
      @(negedge clk_core); events = 8'h01;
      @(negedge clk_core); events = 8'h00;
    end
    repeat (4) @(negedge clk_core);
  endtask

  task automatic write_ack_data(bit [7:0] address, string name);
    bit [31:0] rdata;
    int cycles;
    access(0, address, 0, rdata, cycles);
    $display("read  %-16s %h (ack in cycle %0d)", name, rdata, cycles);
    access(1, address, 32'h1, rdata, cycles);
    $display("write %-16s ack data %h (ack in cycle %0d)", name, rdata, cycles);
    if (rdata !== 0) fail($sformatf("write %s acknowledged with data %h", name, rdata));
  endtask

  // Core reset that starts while an access waits, with chosen flops missing the first edge
  task automatic core_reset_in_access(int keep, real offset);
    bit [31:0] rdata;
    int cycles;
    int acks_before;
    bit [31:0] status;
    fork
      begin
        @(negedge clk_reg);
        reg_req = 1; reg_write = 0; reg_addr = REG_PARITY_ERRORS; reg_wdata = 0;
      end
      begin
        wait (u_reg.access_q === 1);
        acks_before = acks;
        @(negedge clk_reg);
        #(offset);
        rst_core_n = 0;
        // Emulate the edge after the assertion: the listed flops keep their value
        @(posedge clk_reg);
        if (keep[0]) force u_reg.access_q = 1'b1;
        if (keep[1]) force u_reg.hs_req_q = u_reg.hs_req_q;
        if (keep[2]) force u_reg.u_ack_sync.q = u_reg.u_ack_sync.q;
        if (keep[3]) force u_reg.hs_user_q = u_reg.hs_user_q;
        #0.01;
        release u_reg.access_q; release u_reg.hs_req_q; release u_reg.u_ack_sync.q; release u_reg.hs_user_q;
      end
    join
    // Master: end of access at the first ack, next access (CONFIG write) in the following cycle
    // A synchronous master samples reg_ack at the rising edge
    do @(posedge clk_reg); while (reg_ack !== 1);
    #0.01;
    reg_req = 1; reg_write = 1; reg_addr = REG_CONFIG; reg_wdata = 32'h1;
    do @(posedge clk_reg); while (reg_ack !== 1);
    #0.01;
    reg_req = 0;
    repeat (3) @(posedge clk_reg);
    #0.01;
    access(0, REG_CONFIG, 0, rdata, cycles);
    if (rdata !== 1) fail($sformatf("keep %b offset %.1f: CONFIG reads %h after an acknowledged write", keep, offset, rdata));
    access(0, REG_STATUS, 0, status, cycles);
    if (status[1] !== 1) fail($sformatf("keep %b offset %.1f: STATUS %h has no ACCESS_DROPPED", keep, offset, status));
    @(posedge clk_reg);
    #0.01;
    if (acks - acks_before != 4) fail($sformatf("keep %b offset %.1f: %0d acks for 4 accesses", keep, offset, acks - acks_before));
    access(1, REG_CONFIG, 0, rdata, cycles);
    #13 rst_core_n = 1;
    repeat (12) @(posedge clk_reg);
  endtask

  // Register reset after the core side took a write, with the request synchronizer missing the first edge
  int takes = 0;
  always @(posedge clk_core) if (u_reg.clear_write_errors === 1) takes++;

  task automatic reg_reset_in_write(real offset);
    int takes_before;
    takes_before = takes;
    fork
      begin
        @(negedge clk_reg);
        reg_req = 1; reg_write = 1; reg_addr = REG_AXI_WRITE_ERRORS; reg_wdata = 0;
      end
      begin
        wait (u_reg.hs_ack_q === 1);
        @(negedge clk_core);
        #(offset);
        rst_reg_n = 0;
        @(posedge clk_core);
        force u_reg.u_req_sync.q = u_reg.u_req_sync.q;
        #0.01;
        release u_reg.u_req_sync.q;
      end
    join
    #20;
    reg_req = 0;
    rst_reg_n = 1;
    repeat (12) @(posedge clk_reg);
    if (takes - takes_before != 1) fail($sformatf("offset %.2f: %0d writes taken on the core side for one write", offset, takes - takes_before));
  endtask

  initial begin
    bit [31:0] rdata;
    int cycles;
    #20.3 rst_core_n = 1; rst_reg_n = 1;
    repeat (10) @(posedge clk_reg);

    $display("write acknowledge data");
    pulse(write_error, 3);
    write_ack_data(REG_AXI_WRITE_ERRORS, "AXI_WRITE_ERRORS");
    pulse(read_error, 1);
    write_ack_data(REG_AXI_READ_ERRORS, "AXI_READ_ERRORS");
    pulse(parity_error, 1);
    write_ack_data(REG_PARITY_ERRORS, "PARITY_ERRORS");
    write_ack_data(REG_PARITY_INFO, "PARITY_INFO");
    access(1, REG_FLUSH, 1, rdata, cycles);
    repeat (20) @(posedge clk_reg);
    write_ack_data(REG_FLUSH, "FLUSH");
    access(0, REG_AXI_WRITE_ERRORS, 0, rdata, cycles);
    if (rdata !== 0) fail($sformatf("AXI_WRITE_ERRORS %h after the clear", rdata));

    $display("core reset inside a pending access");
    for (int keep = 0; keep < 16; keep++) begin
      for (int step = 0; step < 5; step++) core_reset_in_access(keep, 0.3 + step);
    end

    $display("register reset after a write was taken");
    for (int step = 0; step < 6; step++) reg_reset_in_write(0.1 + 0.15 * step);

    $display("%0d failures", failures);
    if (failures == 0) $display("REG BLOCK PASS");
    else $display("REG BLOCK FAIL");
    $finish;
  end
endmodule
