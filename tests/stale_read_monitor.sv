// Stale read monitor
`timescale 1ns/1ps

module stale_read_monitor
  import humenne_l1d_pkg::*;
#(
  parameter int BANK_ID = 0,
  parameter int REPORTED = 4
) (
  input logic                       clk,
  input logic                       rst_n,
  input logic                       tag_ce,
  input logic                       tag_we,
  input logic [SET_BITS-1:0]        tag_addr,
  input logic                       tag_needed,
  input logic                       tag_bypass,
  input logic                       tag_kept,
  input logic [SET_BITS-1:0]        tag_set,
  input logic                       sram_ce,
  input logic                       sram_we,
  input logic [DATA_ADDR_WIDTH-1:0] sram_addr,
  input logic                       data_way,
  input logic                       push,
  input logic                       push_error,
  input logic                       capture,
  input logic                       execute,
  input logic                       follower,
  input logic [DATA_ADDR_WIDTH-1:0] row
);

  // Way bit of a data macro address, above the two row bits
  localparam int WAY_BIT = 2;

  longint edges = 0;
  longint tag_idle = 0;
  longint data_idle = 0;
  longint tag_uses = 0;
  longint tag_stale = 0;
  longint data_uses = 0;
  longint data_stale = 0;

  logic                       tag_read = 1'b0;
  bit                         tag_fresh [NUM_SETS];
  logic [SET_BITS-1:0]        tag_read_set;
  logic                       data_read = 1'b0;
  logic [DATA_ADDR_WIDTH-1:0] data_read_row;
  logic                       victim_way;

  always @(posedge clk) begin
    logic [DATA_ADDR_WIDTH-1:0] used_row;

    edges++;
    if (tag_ce !== 1'b1) tag_idle++;
    if (sram_ce !== 1'b1) data_idle++;

    // Check a tag word taken from the macro
    // A kept word stands for the last read of its set, which no write to that set may follow
    if (rst_n === 1'b1 && tag_needed === 1'b1 && tag_bypass !== 1'b1 && tag_kept === 1'b1) begin
      tag_uses++;
      if (!tag_fresh[tag_set]) begin
        tag_stale++;
        if (tag_stale <= REPORTED)
          $error("stale_read_monitor: bank %0d uses a kept tag word of set %0d, written since its last read", BANK_ID,
                 tag_set);
      end
    end else if (rst_n === 1'b1 && tag_needed === 1'b1 && tag_bypass !== 1'b1) begin
      tag_uses++;
      if (!tag_read || tag_read_set !== tag_set) begin
        tag_stale++;
        if (tag_stale <= REPORTED)
          $error("stale_read_monitor: bank %0d uses tag read data of set %0d, last edge %s", BANK_ID, tag_set,
                 tag_read ? $sformatf("read set %0d", tag_read_set) : "read nothing");
      end
    end

    // Check a row taken from the macro
    // The row stage keeps the hit way, so a victim read's way is taken from the data stage.
    if (rst_n === 1'b1 && ((push === 1'b1 && push_error !== 1'b1) || capture === 1'b1
                           || (execute === 1'b1 && follower !== 1'b1))) begin
      used_row = row;
      if (capture === 1'b1) used_row[WAY_BIT] = victim_way;
      data_uses++;
      if (!data_read || data_read_row !== used_row) begin
        data_stale++;
        if (data_stale <= REPORTED)
          $error("stale_read_monitor: bank %0d uses data read data of row %0d, last edge %s", BANK_ID, used_row,
                 data_read ? $sformatf("read row %0d", data_read_row) : "read nothing");
      end
    end

    // Record what the macros did at this edge
    tag_read = tag_ce === 1'b1 && tag_we === 1'b0;
    tag_read_set = tag_addr;
    if (tag_ce === 1'b1 && !$isunknown(tag_addr)) tag_fresh[tag_addr] = tag_we === 1'b0;
    data_read = sram_ce === 1'b1 && sram_we === 1'b0;
    data_read_row = sram_addr;
    victim_way = data_way;
  end

  final $display("stale_read_monitor: bank %0d edges %0d tag_idle %0d data_idle %0d tag_uses %0d tag_stale %0d data_uses %0d data_stale %0d",
                 BANK_ID, edges, tag_idle, data_idle, tag_uses, tag_stale, data_uses, data_stale);

endmodule

bind bank stale_read_monitor #(.BANK_ID(BANK_ID)) u_stale_read_monitor (
  .clk        (clk),
  .rst_n      (rst_n),
  .tag_ce     (tag_ce),
  .tag_we     (tag_we),
  .tag_addr   (tag_addr),
  .tag_needed (data_stage_needs_tag),
  .tag_bypass (data_stage_bypass),
  .tag_kept   (data_stage_kept),
  .tag_set    (data_stage_set),
  .sram_ce    (sram_ce),
  .sram_we    (sram_we),
  .sram_addr  (sram_addr),
  .data_way   (data_stage_operation.way),
  .push       (row_stage_push),
  .push_error (row_stage_error),
  .capture    (row_stage_capture),
  .execute    (row_stage_execute),
  .follower   (row_stage_follower),
  .row        (row_stage_row)
);
