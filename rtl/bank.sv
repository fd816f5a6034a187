// Cache bank

module bank
  import humenne_l1d_pkg::*;
#(
  parameter int BANK_ID = 0
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       cfg_parity_inject,
  input  logic                       flush_start,
  output logic                       flush_busy,
  output logic                       init_done,
  input  logic                       in_valid,
  input  logic [CORE_BITS-1:0]       in_core,
  input  logic [ADDR_WIDTH-1:0]      in_addr,
  input  logic [OP_WIDTH-1:0]        in_op,
  input  logic [BE_WIDTH-1:0]        in_be,
  input  logic [WORD_WIDTH-1:0]      in_wdata,
  input  logic [WORD_WIDTH-1:0]      in_cmpdata,
  input  logic [REQ_TAG_WIDTH-1:0]   in_tag,
  output logic                       in_ready,
  output logic                       rsp_valid,
  output logic [CORE_BITS-1:0]       rsp_core,
  output logic [WORD_WIDTH-1:0]      rsp_data,
  output logic [REQ_TAG_WIDTH-1:0]   rsp_tag,
  output logic                       rsp_error,
  input  logic                       rsp_pop,
  output logic                       ar_valid,
  output logic [LINE_ADDR_WIDTH-1:0] ar_line,
  output logic [ENTRY_BITS-1:0]      ar_entry,
  input  logic                       ar_accept,
  output logic                       aw_valid,
  output logic [LINE_ADDR_WIDTH-1:0] aw_line,
  output logic [ENTRY_BITS-1:0]      aw_entry,
  input  logic                       aw_accept,
  output logic                       wb_valid,
  output logic [ROW_WIDTH-1:0]       wb_data,
  input  logic                       wb_ready,
  input  logic                       r_valid,
  input  logic [ENTRY_BITS-1:0]      r_entry,
  input  logic                       r_beat,
  input  logic [BEAT_WIDTH-1:0]      r_data,
  input  logic                       r_error,
  output logic                       r_room,
  input  logic                       b_valid,
  input  logic [ENTRY_BITS-1:0]      b_entry,
  input  logic                       b_error,
  output logic                       parity_error,
  output logic [SET_BITS-1:0]        parity_set,
  output logic                       parity_dirty_lost,
  output logic                       axi_read_error,
  output logic                       axi_write_error
);

  localparam logic [BANK_BITS-1:0] BANK_NUMBER = BANK_BITS'(BANK_ID);
  localparam int LINE_KEY_BITS = TAG_WIDTH + SET_BITS;
  localparam int RESPONSE_DEPTH = 5;
  localparam int REPLAY_DEPTH = 4;
  localparam int SLOT_BITS = $clog2(REPLAY_DEPTH);
  localparam int RESPONSE_BITS = CORE_BITS + REQ_TAG_WIDTH + WORD_WIDTH + 1;
  localparam int ROW_LSB = ADDR_ROW_LSB;
  localparam int ROW_MSB = ADDR_BANK_LSB - 1;

  // Request as it travels through the bank
  typedef struct packed {
    logic [CORE_BITS-1:0]     core;
    logic [ADDR_WIDTH-1:0]    addr;
    logic [OP_WIDTH-1:0]      op;
    logic [BE_WIDTH-1:0]      be;
    logic [WORD_WIDTH-1:0]    wdata;
    logic [WORD_WIDTH-1:0]    cmpdata;
    logic [REQ_TAG_WIDTH-1:0] tag;
  } request_t;

  localparam int REQUEST_BITS = $bits(request_t);

  // Operation kinds
  localparam logic [2:0] KIND_REQUEST = 3'd0;
  localparam logic [2:0] KIND_REPLAY = 3'd1;
  localparam logic [2:0] KIND_PRIMARY = 3'd2;
  localparam logic [2:0] KIND_REFILL_TAG = 3'd3;
  localparam logic [2:0] KIND_FLUSH_TAG = 3'd4;
  localparam logic [2:0] KIND_VICTIM_READ = 3'd5;

  typedef struct packed {
    logic [2:0]            kind;
    request_t              request;
    logic [SLOT_BITS-1:0]  slot;
    logic                  refill_error;
    logic                  way;
  } operation_t;

  // Miss entry states
  localparam logic [2:0] ENTRY_FREE = 3'd0;
  localparam logic [2:0] ENTRY_VICTIM_WAIT = 3'd1;
  localparam logic [2:0] ENTRY_VICTIM_READ = 3'd2;
  localparam logic [2:0] ENTRY_AR_WAIT = 3'd3;
  localparam logic [2:0] ENTRY_REFILL = 3'd4;
  localparam logic [2:0] ENTRY_DATA_DONE = 3'd5;
  localparam logic [2:0] ENTRY_REPLAY = 3'd6;
  localparam logic [2:0] ENTRY_B_WAIT = 3'd7;

  // Sequencer states
  localparam logic [3:0] MAIN_SWEEP = 4'd0;
  localparam logic [3:0] MAIN_RUN = 4'd1;
  localparam logic [3:0] MAIN_DRAIN = 4'd2;
  localparam logic [3:0] MAIN_REFILL_TAG = 4'd3;
  localparam logic [3:0] MAIN_PRIMARY = 4'd4;
  localparam logic [3:0] MAIN_QUEUED = 4'd5;
  localparam logic [3:0] MAIN_FLUSH_TAG = 4'd6;
  localparam logic [3:0] MAIN_FLUSH_WAIT = 4'd7;
  localparam logic [3:0] MAIN_FLUSH_WAY = 4'd8;
  localparam logic [3:0] MAIN_FLUSH_END = 4'd9;

  function automatic logic writes_memory(input logic [OP_WIDTH-1:0] op);
    return (op == OP_STORE) || op_is_atomic(op);
  endfunction

  // Input buffer

  request_t   incoming;
  request_t   buffer_request [2];
  logic [1:0] buffer_count;
  logic [1:0] buffer_after_pop;
  logic       buffer_pop;
  logic       arrival;
  logic       in_ready_q;

  assign incoming.core = in_core;
  assign incoming.addr = in_addr;
  assign incoming.op = in_op;
  assign incoming.be = in_be;
  assign incoming.wdata = in_wdata;
  assign incoming.cmpdata = in_cmpdata;
  assign incoming.tag = in_tag;

  assign in_ready = in_ready_q;
  assign arrival = in_valid && in_ready_q;
  assign buffer_after_pop = buffer_count - 2'(buffer_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_count <= 2'd0;
    end else begin
      buffer_count <= buffer_after_pop + 2'(arrival);
    end
  end

  // Write the free slots whether or not a request arrives
  // An empty slot may take anything, and leaving in_valid and in_ready out of the enable keeps the
  // crossbar loop off the enables of the whole buffer. A request arrives only while in_ready_q is
  // high, and then at most one request is buffered, so slot 0 takes the incoming request when the
  // buffer is empty or its only request leaves, and slot 1 when its one request stays. The enables
  // take the count flops and the pop through one gate, not through the count after the pop.
  always_ff @(posedge clk) begin
    if (buffer_count == 2'd0 || buffer_pop) begin
      buffer_request[0] <= (buffer_count == 2'd2) ? buffer_request[1] : incoming;
    end
    if (buffer_count == 2'd1 && !buffer_pop) begin
      buffer_request[1] <= incoming;
    end
  end

  // Replay queue

  logic                                      queue_push;
  logic                                      queue_remove;
  logic [SLOT_BITS-1:0]                      queue_remove_index;
  logic [REPLAY_DEPTH-1:0]                   queue_mark;
  logic                                      queue_unmark;
  logic [SLOT_BITS-1:0]                      queue_unmark_index;
  logic [REPLAY_DEPTH-1:0]                   slot_valid;
  logic [REPLAY_DEPTH-1:0]                   slot_marked;
  logic [REPLAY_DEPTH-1:0][REPLAY_DEPTH-1:0] slot_older;
  logic [REPLAY_DEPTH-1:0][REQUEST_BITS-1:0] slot_bits;
  logic [2:0]                                queue_count;
  request_t                                  slot_request [REPLAY_DEPTH];
  logic [LINE_KEY_BITS-1:0]                  slot_line [REPLAY_DEPTH];
  logic [SET_BITS-1:0]                       slot_set [REPLAY_DEPTH];
  request_t                                  queue_push_request;

  bank_replay_queue #(
    .WIDTH (REQUEST_BITS),
    .DEPTH (REPLAY_DEPTH)
  ) u_replay_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .push         (queue_push),
    .push_request (queue_push_request),
    .remove       (queue_remove),
    .remove_index (queue_remove_index),
    .mark         (queue_mark),
    .unmark       (queue_unmark),
    .unmark_index (queue_unmark_index),
    .slot_valid   (slot_valid),
    .slot_marked  (slot_marked),
    .slot_older   (slot_older),
    .slot_request (slot_bits),
    .count        (queue_count)
  );

  always_comb begin
    for (int slot = 0; slot < REPLAY_DEPTH; slot++) begin
      slot_request[slot] = slot_bits[slot];
      slot_line[slot] = slot_request[slot].addr[ADDR_WIDTH-1:ADDR_SET_LSB];
      slot_set[slot] = slot_request[slot].addr[ADDR_TAG_LSB-1:ADDR_SET_LSB];
    end
  end

  // Miss entries

  logic [2:0]            entry_state [NUM_MISS_ENTRIES];
  logic                  entry_new [NUM_MISS_ENTRIES];
  request_t              entry_request [NUM_MISS_ENTRIES];
  logic                  entry_way [NUM_MISS_ENTRIES];
  logic [TAG_WIDTH-1:0]  entry_victim_tag [NUM_MISS_ENTRIES];
  logic                  entry_victim_valid [NUM_MISS_ENTRIES];
  logic                  entry_beats [NUM_MISS_ENTRIES];
  logic                  entry_error [NUM_MISS_ENTRIES];
  logic                  entry_writeback [NUM_MISS_ENTRIES];

  logic [NUM_MISS_ENTRIES-1:0] entry_locking;
  logic [NUM_MISS_ENTRIES-1:0] entry_free;
  logic [NUM_MISS_ENTRIES-1:0] entry_data_done;
  logic [NUM_MISS_ENTRIES-1:0] entry_victim_waiting;
  logic [NUM_MISS_ENTRIES-1:0] entry_ar_waiting;
  logic [LINE_KEY_BITS-1:0]    entry_line [NUM_MISS_ENTRIES];
  logic [LINE_KEY_BITS-1:0]    entry_victim_line [NUM_MISS_ENTRIES];
  logic [SET_BITS-1:0]         entry_set [NUM_MISS_ENTRIES];

  // A new entry waits one cycle, so a parity error found with its miss can still cancel it.
  always_comb begin
    for (int entry = 0; entry < NUM_MISS_ENTRIES; entry++) begin
      entry_locking[entry] = (entry_state[entry] != ENTRY_FREE) && (entry_state[entry] != ENTRY_B_WAIT);
      entry_free[entry] = entry_state[entry] == ENTRY_FREE;
      entry_data_done[entry] = entry_state[entry] == ENTRY_DATA_DONE;
      entry_victim_waiting[entry] = (entry_state[entry] == ENTRY_VICTIM_WAIT) && !entry_new[entry];
      entry_ar_waiting[entry] = (entry_state[entry] == ENTRY_AR_WAIT) && !entry_new[entry];
      entry_line[entry] = entry_request[entry].addr[ADDR_WIDTH-1:ADDR_SET_LSB];
      entry_set[entry] = entry_request[entry].addr[ADDR_TAG_LSB-1:ADDR_SET_LSB];
      entry_victim_line[entry] = {entry_victim_tag[entry], entry_set[entry]};
    end
  end

  // Pick the lowest entry of each kind
  logic                  free_any;
  logic [ENTRY_BITS-1:0] free_pick;
  logic                  data_done_any;
  logic [ENTRY_BITS-1:0] data_done_pick;
  logic                  victim_wait_any;
  logic [ENTRY_BITS-1:0] victim_wait_pick;

  always_comb begin
    free_any = 1'b0;
    free_pick = '0;
    data_done_any = 1'b0;
    data_done_pick = '0;
    victim_wait_any = 1'b0;
    victim_wait_pick = '0;
    for (int entry = NUM_MISS_ENTRIES - 1; entry >= 0; entry--) begin
      if (entry_free[entry]) begin
        free_any = 1'b1;
        free_pick = ENTRY_BITS'(entry);
      end
      if (entry_data_done[entry]) begin
        data_done_any = 1'b1;
        data_done_pick = ENTRY_BITS'(entry);
      end
      if (entry_victim_waiting[entry]) begin
        victim_wait_any = 1'b1;
        victim_wait_pick = ENTRY_BITS'(entry);
      end
    end
  end

  // Hold a read behind a write-back of the same line
  // AXI does not order a read behind a write, so the B response must come first. Each entry is
  // compared on its own, so the compare does not wait for the pick below.
  logic [NUM_MISS_ENTRIES-1:0] entry_read_blocked;
  logic [NUM_MISS_ENTRIES-1:0] entry_read_ready;

  always_comb begin
    for (int entry = 0; entry < NUM_MISS_ENTRIES; entry++) begin
      entry_read_blocked[entry] = 1'b0;
      for (int other = 0; other < NUM_MISS_ENTRIES; other++) begin
        if (entry_writeback[other] && entry_victim_line[other] == entry_line[entry]) begin
          entry_read_blocked[entry] = 1'b1;
        end
      end
      entry_read_ready[entry] = entry_ar_waiting[entry] && !entry_read_blocked[entry];
    end
  end

  // Pick a read to send, starting the search at a rotating entry
  logic [ENTRY_BITS-1:0] ar_start;
  logic                  ar_ready_any;
  logic [ENTRY_BITS-1:0] ar_pick;

  always_comb begin
    ar_ready_any = 1'b0;
    ar_pick = ar_start;
    for (int step = NUM_MISS_ENTRIES - 1; step >= 0; step--) begin
      if (entry_read_ready[ar_start + ENTRY_BITS'(step)]) begin
        ar_ready_any = 1'b1;
        ar_pick = ar_start + ENTRY_BITS'(step);
      end
    end
  end

  // Sequencer state

  logic [3:0]            main_state;
  logic [SET_BITS-1:0]   sweep_set;
  logic [ENTRY_BITS-1:0] replay_entry;
  logic                  replay_inflight;
  logic                  init_done_q;

  logic                  readout_active;
  logic [1:0]            readout_row;
  logic [SET_BITS-1:0]   readout_set;
  logic                  readout_way;
  logic [TAG_WIDTH-1:0]  readout_tag;

  logic                  flush_pending;
  logic [SET_BITS-1:0]   flush_set;
  logic [1:0]            flush_dirty;
  logic [TAG_WIDTH-1:0]  flush_way_tag [2];
  logic [ENTRY_BITS-1:0] flush_id;
  logic [NUM_MISS_ENTRIES-1:0] flush_id_busy;

  assign init_done = init_done_q;
  assign flush_busy = flush_pending;

  // Order of queued operations
  logic [REPLAY_DEPTH-1:0] slot_oldest_of_line;
  logic [REPLAY_DEPTH-1:0] slot_set_busy;
  logic [REPLAY_DEPTH-1:0] slot_eligible;
  logic [REPLAY_DEPTH-1:0] slot_marked_oldest;
  logic                    eligible_any;
  logic [SLOT_BITS-1:0]    eligible_pick;
  logic                    marked_any;
  logic [SLOT_BITS-1:0]    marked_pick;
  logic [SLOT_BITS-1:0]    queue_pick;

  always_comb begin
    for (int slot = 0; slot < REPLAY_DEPTH; slot++) begin
      slot_oldest_of_line[slot] = 1'b1;
      slot_marked_oldest[slot] = slot_valid[slot] && slot_marked[slot];
      slot_set_busy[slot] = 1'b0;
      for (int other = 0; other < REPLAY_DEPTH; other++) begin
        if (slot_valid[other] && slot_older[other][slot] && slot_line[other] == slot_line[slot]) begin
          slot_oldest_of_line[slot] = 1'b0;
        end
        if (slot_valid[other] && slot_marked[other] && slot_older[other][slot]) begin
          slot_marked_oldest[slot] = 1'b0;
        end
      end
      for (int entry = 0; entry < NUM_MISS_ENTRIES; entry++) begin
        if (entry_locking[entry] && entry_set[entry] == slot_set[slot]) begin
          slot_set_busy[slot] = 1'b1;
        end
      end
    end
  end

  // A queued operation replays on its own once it is the oldest of its line and its set has no miss.
  // The choice is registered to keep it off the tag-stage path. It can be one cycle old, so an operation
  // may replay into a set that has just become busy, which only sends it back to its slot.
  logic [REPLAY_DEPTH-1:0] slot_eligible_next;

  always_comb begin
    for (int slot = 0; slot < REPLAY_DEPTH; slot++) begin
      slot_eligible_next[slot] = slot_valid[slot] && !slot_marked[slot] && slot_oldest_of_line[slot]
                                 && !slot_set_busy[slot] && free_any;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_eligible <= '0;
    end else begin
      slot_eligible <= slot_eligible_next;
    end
  end

  always_comb begin
    eligible_any = 1'b0;
    eligible_pick = '0;
    marked_any = 1'b0;
    marked_pick = '0;
    for (int slot = REPLAY_DEPTH - 1; slot >= 0; slot--) begin
      if (slot_eligible[slot] && slot_valid[slot] && !slot_marked[slot]) begin
        eligible_any = 1'b1;
        eligible_pick = SLOT_BITS'(slot);
      end
      if (slot_marked_oldest[slot]) begin
        marked_any = 1'b1;
        marked_pick = SLOT_BITS'(slot);
      end
    end
  end

  assign queue_pick = (main_state == MAIN_QUEUED) ? marked_pick : eligible_pick;

  // Tag stage

  operation_t          tag_stage_operation;
  logic                tag_stage_valid;
  logic                tag_stage_from_buffer;
  logic                tag_stage_exempt;
  logic                tag_stage_request_kind;
  logic                tag_stage_needs_tag;
  logic                tag_stage_needs_data;
  logic                tag_stage_follower;
  logic                tag_stage_fire;
  logic [SET_BITS-1:0] tag_stage_set;

  // Choose the operation for the tag stage
  always_comb begin
    tag_stage_valid = 1'b0;
    tag_stage_from_buffer = 1'b0;
    tag_stage_operation.kind = KIND_REQUEST;
    tag_stage_operation.request = buffer_request[0];
    tag_stage_operation.slot = queue_pick;
    tag_stage_exempt = 1'b0;
    tag_stage_operation.refill_error = entry_error[replay_entry];
    tag_stage_operation.way = entry_way[replay_entry];
    if (readout_active) begin
      tag_stage_valid = 1'b1;
      tag_stage_operation.kind = KIND_VICTIM_READ;
      tag_stage_operation.request.addr = {readout_tag, readout_set, BANK_NUMBER, readout_row, 4'b0000};
      tag_stage_operation.way = readout_way;
    end else if (main_state == MAIN_REFILL_TAG) begin
      tag_stage_valid = 1'b1;
      tag_stage_operation.kind = KIND_REFILL_TAG;
      tag_stage_operation.request = entry_request[replay_entry];
    end else if (main_state == MAIN_PRIMARY) begin
      tag_stage_valid = 1'b1;
      tag_stage_operation.kind = KIND_PRIMARY;
      tag_stage_operation.request = entry_request[replay_entry];
      tag_stage_exempt = 1'b1;
    end else if (main_state == MAIN_QUEUED) begin
      tag_stage_valid = marked_any && !replay_inflight;
      tag_stage_operation.kind = KIND_REPLAY;
      tag_stage_operation.request = slot_request[queue_pick];
      tag_stage_exempt = 1'b1;
    end else if (main_state == MAIN_FLUSH_TAG) begin
      tag_stage_valid = 1'b1;
      tag_stage_operation.kind = KIND_FLUSH_TAG;
      tag_stage_operation.request.addr = {{TAG_WIDTH{1'b0}}, flush_set, BANK_NUMBER, 6'b000000};
      tag_stage_operation.refill_error = 1'b0;
    end else if (main_state == MAIN_RUN && eligible_any && !replay_inflight) begin
      tag_stage_valid = 1'b1;
      tag_stage_operation.kind = KIND_REPLAY;
      tag_stage_operation.request = slot_request[queue_pick];
      tag_stage_operation.refill_error = 1'b0;
    end else if (main_state == MAIN_RUN && buffer_count != 2'd0) begin
      tag_stage_valid = 1'b1;
      tag_stage_from_buffer = 1'b1;
      tag_stage_operation.refill_error = 1'b0;
    end
  end

  operation_t          data_stage_operation;
  logic                data_stage_valid;
  logic                data_stage_bypass;
  logic                data_stage_kept;
  logic                data_stage_follower;
  logic                data_stage_needs_data;
  logic                data_stage_request_kind;
  logic                data_stage_needs_tag;
  logic [SET_BITS-1:0] data_stage_set;
  logic                data_stage_locked;
  logic                data_stage_set_busy;
  logic                data_stage_queue_match;

  assign tag_stage_set = tag_stage_operation.request.addr[ADDR_TAG_LSB-1:ADDR_SET_LSB];
  assign tag_stage_request_kind = tag_stage_valid && (tag_stage_operation.kind == KIND_REQUEST
                                  || tag_stage_operation.kind == KIND_REPLAY || tag_stage_operation.kind == KIND_PRIMARY);
  assign tag_stage_needs_tag = tag_stage_request_kind || (tag_stage_valid && (tag_stage_operation.kind == KIND_REFILL_TAG
                               || tag_stage_operation.kind == KIND_FLUSH_TAG));

  // Follow an atomic on the same word through the hold register
  assign tag_stage_follower = tag_stage_request_kind && !tag_stage_operation.refill_error
                              && op_is_atomic(tag_stage_operation.request.op)
                              && data_stage_request_kind && !data_stage_operation.refill_error
                              && op_is_atomic(data_stage_operation.request.op)
                              && (tag_stage_operation.request.addr[ADDR_WIDTH-1:ADDR_WORD_BIT]
                                  == data_stage_operation.request.addr[ADDR_WIDTH-1:ADDR_WORD_BIT]);

  assign tag_stage_needs_data = (tag_stage_request_kind && !tag_stage_follower && !tag_stage_operation.refill_error)
                                || (tag_stage_valid && tag_stage_operation.kind == KIND_VICTIM_READ);

  // Hold the tag stage for the data macro and the tag write buffer
  logic                row_stage_execute;
  logic                refill_pending;
  logic                tag_buffer_valid;
  logic                tag_buffer_must;
  logic [SET_BITS-1:0] tag_buffer_set;
  logic                hold_port;
  logic                hold_row;
  logic                hold_tag;
  logic                hold_response;
  logic                hold_queue;
  logic                response_room_q;

  // A store or atomic in the row stage writes the macro in the next cycle, and refill rows go first.
  assign hold_port = tag_stage_needs_data && (row_stage_execute || refill_pending);

  // A store or atomic in the data stage has not written its row yet.
  assign hold_row = tag_stage_needs_data && data_stage_request_kind && !data_stage_operation.refill_error
                    && writes_memory(data_stage_operation.request.op)
                    && (tag_stage_operation.request.addr[ADDR_WIDTH-1:ROW_LSB]
                        == data_stage_operation.request.addr[ADDR_WIDTH-1:ROW_LSB]);

  // Leave the tag port free to drain a buffered must word that another set's must word could meet.
  assign hold_tag = tag_stage_needs_tag && tag_buffer_valid && tag_buffer_must
                    && data_stage_needs_tag && (data_stage_set != tag_buffer_set);

  // An operation that will push a response needs a free response slot.
  assign hold_response = tag_stage_request_kind && !response_room_q;

  assign tag_stage_fire = tag_stage_valid && !hold_port && !hold_row && !hold_tag && !hold_response && !hold_queue;
  assign buffer_pop = tag_stage_fire && tag_stage_from_buffer;

  // Tag macro and tag write buffer

  logic                      sweeping;

  logic                      tag_drain;
  logic                      tag_ce;
  logic                      tag_we;
  logic [SET_BITS-1:0]       tag_addr;
  logic [TAG_WORD_WIDTH-1:0] tag_wdata;
  logic [TAG_WORD_WIDTH-1:0] tag_rdata;
  logic [TAG_WORD_WIDTH-1:0] tag_buffer_word;

  // Give the port to the tag stage whenever it holds an operation that reads the tag, even if the
  // operation waits for another reason, so the address does not wait for the data-macro holds.
  // A read of a waiting operation is discarded, and hold_tag still frees the port for the drain.
  logic tag_port_use;
  logic tag_port_read;

  // Read the tag word of the input buffer's head once while it waits
  // The head stays the same until it leaves, and the macro's word changes only when the macro is
  // written, so the word of a waiting head is read once and kept in a register until the head
  // leaves or the macro is written. The port stays with the tag stage while the kept word stands in
  // for a read, so the drains of the tag write buffer wait as they do for a read.
  logic                      tag_skip;
  logic                      read_held_q;
  logic                      keep_valid_q;
  logic                      word_ready;
  logic [TAG_WORD_WIDTH-1:0] tag_keep_word;

  assign sweeping = main_state == MAIN_SWEEP;
  assign tag_port_use = tag_stage_needs_tag && !hold_tag;
  assign word_ready = read_held_q || keep_valid_q;
  assign tag_skip = word_ready && tag_stage_from_buffer && tag_port_use;
  assign tag_port_read = tag_port_use && !tag_skip;
  assign tag_drain = tag_buffer_valid && !tag_port_use && !sweeping;
  assign tag_ce = sweeping || tag_port_read || tag_drain;
  assign tag_we = sweeping || tag_drain;
  assign tag_wdata = sweeping ? '0 : tag_buffer_word;

  always_comb begin
    if (sweeping) begin
      tag_addr = sweep_set;
    end else if (tag_port_use) begin
      tag_addr = tag_stage_set;
    end else begin
      tag_addr = tag_buffer_set;
    end
  end

  // The word read for a waiting head is in tag_rdata in the next cycle, and stays kept until the
  // head leaves (the pop) or the macro is written.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_held_q <= 1'b0;
      keep_valid_q <= 1'b0;
    end else begin
      read_held_q <= tag_port_read && tag_stage_from_buffer && !tag_stage_fire;
      keep_valid_q <= word_ready && !buffer_pop && !tag_we;
    end
  end

  always_ff @(posedge clk) begin
    if (read_held_q) begin
      tag_keep_word <= tag_rdata;
    end
  end

  tag_sram u_tag_sram (
    .clk   (clk),
    .ce    (tag_ce),
    .we    (tag_we),
    .addr  (tag_addr),
    .wdata (tag_wdata),
    .rdata (tag_rdata)
  );

  // Data stage

  logic [TAG_WORD_WIDTH-1:0] tag_word;
  logic                      way0_valid;
  logic                      way0_dirty;
  logic [TAG_WIDTH-1:0]      way0_tag;
  logic                      way1_valid;
  logic                      way1_dirty;
  logic [TAG_WIDTH-1:0]      way1_tag;
  logic                      word_lru;
  logic                      parity_good;
  logic [TAG_WIDTH-1:0]      address_tag;
  logic [LINE_KEY_BITS-1:0]  address_line;
  logic                      hit0;
  logic                      hit1;
  logic                      hit_any;
  logic                      hit_way;

  assign data_stage_request_kind = data_stage_valid && (data_stage_operation.kind == KIND_REQUEST
                                   || data_stage_operation.kind == KIND_REPLAY || data_stage_operation.kind == KIND_PRIMARY);
  assign data_stage_needs_tag = data_stage_request_kind || (data_stage_valid && (data_stage_operation.kind == KIND_REFILL_TAG
                                || data_stage_operation.kind == KIND_FLUSH_TAG));
  assign data_stage_set = data_stage_operation.request.addr[ADDR_TAG_LSB-1:ADDR_SET_LSB];
  assign address_tag = data_stage_operation.request.addr[ADDR_WIDTH-1:ADDR_TAG_LSB];
  assign address_line = data_stage_operation.request.addr[ADDR_WIDTH-1:ADDR_SET_LSB];

  // Take the buffered tag word when the tag stage saw its set there
  assign tag_word = data_stage_bypass ? tag_buffer_word : (data_stage_kept ? tag_keep_word : tag_rdata);
  assign way0_valid = tag_word[TW_VALID];
  assign way0_dirty = tag_word[TW_DIRTY];
  assign way0_tag = tag_word[TW_TAG_LSB +: TAG_WIDTH];
  assign way1_valid = tag_word[TW_WAY1_LSB + TW_VALID];
  assign way1_dirty = tag_word[TW_WAY1_LSB + TW_DIRTY];
  assign way1_tag = tag_word[TW_WAY1_LSB + TW_TAG_LSB +: TAG_WIDTH];
  assign word_lru = tag_word[TW_LRU];
  assign parity_good = !(^tag_word[TW_PARITY:0]);
  assign hit0 = way0_valid && (way0_tag == address_tag);
  assign hit1 = way1_valid && (way1_tag == address_tag);
  assign hit_any = hit0 || hit1;
  assign hit_way = hit1;

  // Decide what the data-stage operation does
  // Parity only gates the last choices, so allocation and queueing do not wait for it.
  logic data_stage_new_request;
  logic data_stage_replay;
  logic data_stage_primary;
  logic data_stage_writer;
  logic data_stage_wait;
  logic data_stage_active;
  logic data_stage_refill_failed;
  logic data_stage_miss;
  logic data_stage_allocate;
  logic data_stage_stays;
  logic data_stage_parity_fail;
  logic data_stage_hit;
  logic data_stage_execute;
  logic data_stage_load;
  logic data_stage_error_response;

  assign data_stage_new_request = data_stage_valid && data_stage_operation.kind == KIND_REQUEST;
  assign data_stage_replay = data_stage_valid && data_stage_operation.kind == KIND_REPLAY;
  assign data_stage_primary = data_stage_valid && data_stage_operation.kind == KIND_PRIMARY;
  assign data_stage_writer = writes_memory(data_stage_operation.request.op);

  // A follower whose leader did not execute has no row, so it waits like a locked operation.
  assign data_stage_wait = data_stage_request_kind && (data_stage_locked || (data_stage_new_request && data_stage_queue_match)
                           || (data_stage_follower && !row_stage_execute));
  assign data_stage_active = data_stage_request_kind && !data_stage_wait && !data_stage_operation.refill_error;
  assign data_stage_refill_failed = data_stage_request_kind && !data_stage_wait && data_stage_operation.refill_error;
  assign data_stage_miss = data_stage_active && !hit_any;
  assign data_stage_allocate = data_stage_miss && free_any && !data_stage_set_busy;

  // Prepare each entry's allocation before the hit result arrives
  logic [NUM_MISS_ENTRIES-1:0] allocation_ready;
  logic [NUM_MISS_ENTRIES-1:0] allocate_into;

  always_comb begin
    for (int entry = 0; entry < NUM_MISS_ENTRIES; entry++) begin
      allocation_ready[entry] = data_stage_active && entry_free[entry] && free_pick == ENTRY_BITS'(entry)
                                && !data_stage_set_busy;
      allocate_into[entry] = allocation_ready[entry] && !hit_any;
    end
  end
  assign data_stage_stays = data_stage_wait || (data_stage_miss && !data_stage_allocate);
  assign data_stage_parity_fail = data_stage_active && (hit_any || data_stage_allocate) && !parity_good;
  assign data_stage_hit = data_stage_active && hit_any && parity_good;
  assign data_stage_execute = data_stage_hit && data_stage_writer;
  assign data_stage_load = data_stage_hit && !data_stage_writer;
  assign data_stage_error_response = data_stage_refill_failed || data_stage_parity_fail;

  // Hold a new request while the replay queue may have no entry left for it
  // The request ahead can still join the queue in this cycle. Both tests start at flops and compare by
  // set, which covers every reason to wait, so they stay off the tag macro address and the data stage.
  request_t            head_request;
  logic [SET_BITS-1:0] head_set;
  logic [2:0]          free_count;
  logic                head_may_wait;
  logic                data_stage_may_wait;
  logic                queue_short;

  assign head_request = buffer_request[0];
  assign head_set = head_request.addr[ADDR_TAG_LSB-1:ADDR_SET_LSB];

  always_comb begin
    free_count = '0;
    for (int entry = 0; entry < NUM_MISS_ENTRIES; entry++) begin
      free_count = free_count + 3'(entry_free[entry]);
    end
  end

  always_comb begin
    head_may_wait = free_count == 3'd0 || (free_count == 3'd1 && data_stage_request_kind)
                    || (data_stage_request_kind && data_stage_set == head_set)
                    || (op_is_atomic(head_request.op) && data_stage_request_kind
                        && op_is_atomic(data_stage_operation.request.op));
    for (int entry = 0; entry < NUM_MISS_ENTRIES; entry++) begin
      if (entry_locking[entry] && entry_set[entry] == head_set) begin
        head_may_wait = 1'b1;
      end
    end
    for (int slot = 0; slot < REPLAY_DEPTH; slot++) begin
      if (slot_valid[slot] && slot_set[slot] == head_set) begin
        head_may_wait = 1'b1;
      end
    end
  end

  assign data_stage_may_wait = data_stage_new_request && (data_stage_locked || data_stage_queue_match
                               || data_stage_set_busy || (data_stage_follower && !row_stage_execute) || !free_any);
  assign queue_short = queue_count == 3'(REPLAY_DEPTH) || (queue_count == 3'(REPLAY_DEPTH - 1) && data_stage_may_wait);
  assign hold_queue = tag_stage_from_buffer && head_may_wait && queue_short;

  // Choose the victim way of a miss
  logic                 victim_way;
  logic                 victim_valid;
  logic                 victim_dirty;
  logic [TAG_WIDTH-1:0] victim_tag;

  always_comb begin
    if (!way0_valid) begin
      victim_way = 1'b0;
    end else if (!way1_valid) begin
      victim_way = 1'b1;
    end else begin
      victim_way = word_lru;
    end
    victim_valid = victim_way ? way1_valid : way0_valid;
    victim_dirty = victim_valid && (victim_way ? way1_dirty : way0_dirty);
    victim_tag = victim_way ? way1_tag : way0_tag;
  end


  // Compare with locked lines and queued operations
  // The compare is made here against the entries and the queue as they stand after this cycle, which
  // includes what the data-stage operation adds, so the data stage only reads the registered result.
  logic [LINE_KEY_BITS-1:0] tag_stage_line;
  logic                     locked_next;
  logic                     set_busy_next;
  logic                     queue_match_next;
  logic                     victim_match;

  assign tag_stage_line = tag_stage_operation.request.addr[ADDR_WIDTH-1:ADDR_SET_LSB];
  assign victim_match = victim_valid && {victim_tag, data_stage_set} == tag_stage_line;

  always_comb begin
    locked_next = 1'b0;
    set_busy_next = 1'b0;
    for (int entry = 0; entry < NUM_MISS_ENTRIES; entry++) begin
      if (entry_locking[entry] && !(tag_stage_exempt && replay_entry == ENTRY_BITS'(entry))) begin
        if (entry_line[entry] == tag_stage_line) begin
          locked_next = 1'b1;
        end
        if (entry_victim_valid[entry] && entry_victim_line[entry] == tag_stage_line) begin
          locked_next = 1'b1;
        end
      end
      if (entry_locking[entry] && entry_set[entry] == tag_stage_set) begin
        set_busy_next = 1'b1;
      end
    end
    if (data_stage_allocate && (address_line == tag_stage_line || victim_match)) begin
      locked_next = 1'b1;
    end
    if (data_stage_allocate && data_stage_set == tag_stage_set) begin
      set_busy_next = 1'b1;
    end
    queue_match_next = queue_push && address_line == tag_stage_line;
    for (int slot = 0; slot < REPLAY_DEPTH; slot++) begin
      if (slot_valid[slot] && !(queue_remove && queue_remove_index == SLOT_BITS'(slot))
          && slot_line[slot] == tag_stage_line) begin
        queue_match_next = 1'b1;
      end
    end
  end

  // Form the tag word the data stage writes
  logic                      new_tag_write;
  logic                      new_tag_must;
  logic [TAG_WORD_WIDTH-1:0] new_tag_word;
  logic                      parity_event;
  logic                      dirty_lost;
  logic [1:0]                flush_dirty_found;
  logic                      hit_dirty;
  logic                      hit_must;
  logic                      lru_changes;
  logic [TAG_WORD_WIDTH-1:0] hit_word;
  logic [TAG_WORD_WIDTH-1:0] invalid_word;
  logic [TW_PARITY-1:0]      refill_fields;
  logic                      refill_way;
  logic [TW_WAY_WIDTH-1:0]   refill_way_fields;
  logic                      other_way_parity;

  assign hit_dirty = hit_way ? way1_dirty : way0_dirty;
  assign hit_must = data_stage_writer && !hit_dirty;
  assign lru_changes = word_lru == hit_way;

  // Set LRU and dirty of a hit
  always_comb begin
    hit_word = tag_word;
    hit_word[TW_LRU] = !hit_way;
    hit_word[TW_PARITY] = tag_word[TW_PARITY] ^ hit_must ^ cfg_parity_inject;
    if (hit_must) begin
      hit_word[TW_DIRTY + (hit_way ? TW_WAY1_LSB : 0)] = 1'b1;
    end
  end

  assign invalid_word = {word_lru, 1'b0, {TW_PARITY{1'b0}}};

  // Write the refilled way and keep the other
  // A bad word is counted, and its other way is dropped, so the parity of the kept way is formed beside the check.
  assign refill_way = data_stage_operation.way;
  assign refill_way_fields = {address_tag, 1'b0, !data_stage_operation.refill_error};
  assign other_way_parity = refill_way ? ^tag_word[TW_WAY_WIDTH-1:0] : ^tag_word[TW_PARITY-1:TW_WAY_WIDTH];

  always_comb begin
    refill_fields = parity_good ? tag_word[TW_PARITY-1:0] : '0;
    if (refill_way) begin
      refill_fields[TW_WAY1_LSB +: TW_WAY_WIDTH] = refill_way_fields;
    end else begin
      refill_fields[0 +: TW_WAY_WIDTH] = refill_way_fields;
    end
  end

  always_comb begin
    new_tag_write = 1'b0;
    new_tag_must = 1'b0;
    new_tag_word = hit_word;
    parity_event = 1'b0;
    dirty_lost = 1'b0;
    flush_dirty_found = 2'b00;
    if (data_stage_active && hit_any) begin
      // Update a hit, or invalidate its set on bad parity
      new_tag_write = !parity_good || hit_must || lru_changes;
      new_tag_must = !parity_good || hit_must;
      new_tag_word = parity_good ? hit_word : invalid_word;
    end else if (data_stage_parity_fail) begin
      // Invalidate the set of a miss with bad parity
      new_tag_write = 1'b1;
      new_tag_must = 1'b1;
      new_tag_word = invalid_word;
    end else if (data_stage_valid && data_stage_operation.kind == KIND_REFILL_TAG) begin
      new_tag_write = 1'b1;
      new_tag_must = 1'b1;
      new_tag_word = {!refill_way, (parity_good && other_way_parity) ^ (^refill_way_fields) ^ cfg_parity_inject, refill_fields};
    end else if (data_stage_valid && data_stage_operation.kind == KIND_FLUSH_TAG) begin
      // Invalidate a flushed set
      new_tag_write = 1'b1;
      new_tag_must = 1'b1;
      new_tag_word = {1'b0, cfg_parity_inject, {TW_PARITY{1'b0}}};
      if (parity_good) begin
        flush_dirty_found = {way1_valid && way1_dirty, way0_valid && way0_dirty};
      end
    end

    // Count a parity error
    if (data_stage_parity_fail) begin
      parity_event = 1'b1;
      dirty_lost = (way0_valid && way0_dirty) || (way1_valid && way1_dirty);
    end else if (data_stage_valid && data_stage_operation.kind == KIND_REFILL_TAG) begin
      parity_event = !parity_good;
      dirty_lost = refill_way ? (way0_valid && way0_dirty) : (way1_valid && way1_dirty);
    end else if (data_stage_valid && data_stage_operation.kind == KIND_FLUSH_TAG) begin
      parity_event = !parity_good;
      dirty_lost = (way0_valid && way0_dirty) || (way1_valid && way1_dirty);
    end
  end

  // Merge the new word into the tag write buffer
  logic buffer_kept;
  logic buffer_same_set;
  logic new_tag_accept;
  logic bypass_next;

  assign buffer_kept = tag_buffer_valid && !tag_drain;
  assign buffer_same_set = tag_buffer_valid && (tag_buffer_set == data_stage_set);
  assign new_tag_accept = new_tag_write && (new_tag_must || !buffer_kept || buffer_same_set);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_buffer_valid <= 1'b0;
      tag_buffer_must <= 1'b0;
    end else if (new_tag_accept) begin
      tag_buffer_valid <= 1'b1;
      tag_buffer_must <= new_tag_must || (buffer_kept && buffer_same_set && tag_buffer_must);
    end else if (tag_drain) begin
      tag_buffer_valid <= 1'b0;
      tag_buffer_must <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (new_tag_accept) begin
      tag_buffer_set <= data_stage_set;
      tag_buffer_word <= new_tag_word;
    end
  end

  // Bypass select for the tag stage, from the buffer as it stands after this cycle
  assign bypass_next = new_tag_accept ? (data_stage_set == tag_stage_set) : (tag_buffer_valid && tag_buffer_set == tag_stage_set);

  // Advance the tag stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_stage_valid <= 1'b0;
      data_stage_needs_data <= 1'b0;
      data_stage_follower <= 1'b0;
    end else begin
      data_stage_valid <= tag_stage_fire;
      data_stage_needs_data <= tag_stage_fire && tag_stage_needs_data;
      data_stage_follower <= tag_stage_fire && tag_stage_follower;
    end
  end

  always_ff @(posedge clk) begin
    if (tag_stage_fire) begin
      data_stage_operation <= tag_stage_operation;
      data_stage_bypass <= bypass_next;
      data_stage_kept <= tag_skip;
      data_stage_locked <= locked_next;
      data_stage_set_busy <= set_busy_next;
      data_stage_queue_match <= queue_match_next;
    end
  end

  // Data macro

  logic                       sram_read;
  logic                       sram_write_execute;
  logic                       sram_write_refill;
  logic                       sram_ce;
  logic                       sram_we;
  logic [DATA_ADDR_WIDTH-1:0] sram_addr;
  logic [ROW_WIDTH-1:0]       sram_wdata;
  logic [ROW_WIDTH-1:0]       sram_rdata;
  logic                       read_way;

  logic                       execute_stage_valid;
  logic                       execute_stage_follower;
  request_t                   execute_stage_request;
  logic                       execute_stage_way;
  logic                       row_stage_follower;
  logic                       chain_continues;
  logic [ROW_WIDTH-1:0]       merged_row;
  logic [WORD_WIDTH-1:0]      new_word;

  logic                       refill_write_valid;
  logic [ENTRY_BITS-1:0]      refill_write_entry;
  logic                       refill_write_beat;
  logic                       refill_write_row;
  logic [ROW_WIDTH-1:0]       refill_write_data;

  // The chain goes on when the row stage holds a follower that executes.
  assign chain_continues = execute_stage_valid && row_stage_execute && row_stage_follower;

  assign sram_read = data_stage_valid && data_stage_needs_data;
  assign sram_write_execute = execute_stage_valid && !chain_continues;
  assign sram_write_refill = refill_write_valid;
  assign sram_ce = sram_read || sram_write_execute || sram_write_refill;
  assign sram_we = sram_write_execute || sram_write_refill;
  assign read_way = (data_stage_operation.kind == KIND_VICTIM_READ) ? data_stage_operation.way : hit_way;

  always_comb begin
    if (sram_read) begin
      sram_addr = {data_stage_set, read_way, data_stage_operation.request.addr[ROW_MSB:ROW_LSB]};
    end else if (sram_write_execute) begin
      sram_addr = {execute_stage_request.addr[ADDR_TAG_LSB-1:ADDR_SET_LSB], execute_stage_way,
                   execute_stage_request.addr[ROW_MSB:ROW_LSB]};
    end else begin
      sram_addr = {entry_set[refill_write_entry], entry_way[refill_write_entry], refill_write_beat, refill_write_row};
    end
  end

  // Select write data by the refill flop alone, so the merged row meets one multiplexer
  assign sram_wdata = sram_write_refill ? refill_write_data : merged_row;

  data_sram u_data_sram (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  // Row stage

  logic                  row_stage_push;
  logic                  row_stage_error;
  logic                  row_stage_capture;
  request_t              row_stage_request;
  logic                  row_stage_way;
  logic [ROW_WIDTH-1:0]  row_register;
  logic [WORD_WIDTH-1:0] load_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_stage_push <= 1'b0;
      row_stage_error <= 1'b0;
      row_stage_execute <= 1'b0;
      row_stage_follower <= 1'b0;
      row_stage_capture <= 1'b0;
    end else begin
      row_stage_push <= data_stage_load || data_stage_error_response;
      row_stage_error <= data_stage_error_response || (data_stage_load && op_is_reserved(data_stage_operation.request.op));
      row_stage_execute <= data_stage_execute;
      row_stage_follower <= data_stage_execute && data_stage_follower;
      row_stage_capture <= data_stage_valid && data_stage_operation.kind == KIND_VICTIM_READ;
    end
  end

  always_ff @(posedge clk) begin
    if (data_stage_valid) begin
      row_stage_request <= data_stage_operation.request;
      row_stage_way <= hit_way;
    end
  end

  // Capture the row with the addressed word in the low half
  // A follower read no row, so the leader's result is kept instead. The row register then also serves
  // as the hold register of a chain, which keeps the operand select out of the execute stage.
  // Only the execute stage reads the register, in the cycle after row_stage_execute, and a chain
  // continues only with row_stage_execute high, so a gate of its own clocks the register in those
  // cycles alone.
  logic row_clock;

  clock_gate u_row_gate (
    .clk     (clk),
    .enable  (row_stage_execute),
    .test_en (scan_en),
    .gclk    (row_clock)
  );

  always_ff @(posedge row_clock) begin
    if (chain_continues) begin
      row_register <= {row_register[127:64], new_word};
    end else if (row_stage_request.addr[ADDR_WORD_BIT]) begin
      row_register <= {sram_rdata[63:0], sram_rdata[127:64]};
    end else begin
      row_register <= sram_rdata;
    end
  end

  assign load_word = row_stage_request.addr[ADDR_WORD_BIT] ? sram_rdata[127:64] : sram_rdata[63:0];

  // Execute stage

  logic                  execute_stage_store;
  logic [WORD_WIDTH-1:0] old_word;
  logic [WORD_WIDTH-1:0] other_word;
  logic [WORD_WIDTH-1:0] atomic_word;
  logic [WORD_WIDTH-1:0] atomic_result;
  logic [WORD_WIDTH-1:0] store_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      execute_stage_valid <= 1'b0;
      execute_stage_follower <= 1'b0;
    end else begin
      execute_stage_valid <= row_stage_execute;
      execute_stage_follower <= row_stage_follower;
    end
  end

  always_ff @(posedge clk) begin
    if (row_stage_execute) begin
      execute_stage_request <= row_stage_request;
      execute_stage_way <= row_stage_way;
      execute_stage_store <= row_stage_request.op == OP_STORE;
    end
  end

  assign old_word = row_register[63:0];
  assign other_word = row_register[127:64];

  atomic_unit u_atomic_unit (
    .op       (execute_stage_request.op),
    .half     (execute_stage_request.addr[ADDR_HALF_BIT]),
    .old_word (old_word),
    .wdata    (execute_stage_request.wdata),
    .cmpdata  (execute_stage_request.cmpdata),
    .new_word (atomic_word),
    .result   (atomic_result)
  );

  // Merge store bytes
  always_comb begin
    for (int byte_index = 0; byte_index < BE_WIDTH; byte_index++) begin
      store_word[8*byte_index +: 8] = execute_stage_request.be[byte_index] ? execute_stage_request.wdata[8*byte_index +: 8]
                                                                            : old_word[8*byte_index +: 8];
    end
  end

  assign new_word = execute_stage_store ? store_word : atomic_word;
  assign merged_row = execute_stage_request.addr[ADDR_WORD_BIT] ? {new_word, other_word} : {other_word, new_word};

  // Response queue

  logic [RESPONSE_BITS-1:0] execute_response;
  logic [RESPONSE_BITS-1:0] row_response;
  logic [RESPONSE_BITS-1:0] head_response;
  logic [2:0]               response_count;

  assign execute_response = {execute_stage_request.core, execute_stage_request.tag,
                             execute_stage_store ? {WORD_WIDTH{1'b0}} : atomic_result, 1'b0};
  assign row_response = {row_stage_request.core, row_stage_request.tag,
                         row_stage_error ? {WORD_WIDTH{1'b0}} : load_word, row_stage_error};

  // The execute stage holds the older operation, so it pushes first.
  bank_response_queue #(
    .WIDTH (RESPONSE_BITS),
    .DEPTH (RESPONSE_DEPTH)
  ) u_response_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .first_valid  (execute_stage_valid),
    .first_data   (execute_response),
    .second_valid (row_stage_push),
    .second_data  (row_response),
    .pop          (rsp_pop),
    .head_valid   (rsp_valid),
    .head_data    (head_response),
    .count        (response_count)
  );

  assign rsp_core = head_response[RESPONSE_BITS-1 -: CORE_BITS];
  assign rsp_tag = head_response[WORD_WIDTH+1 +: REQ_TAG_WIDTH];
  assign rsp_data = head_response[1 +: WORD_WIDTH];
  assign rsp_error = head_response[0];

  // Refill buffer

  logic refill_claim;
  logic refill_empty;
  logic beat_done;
  logic beat_error;

  // Claim the macro for a refill row when the execute stage will not write in the next cycle
  assign refill_claim = refill_pending && !row_stage_execute;

  bank_refill_buffer u_refill_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .r_valid     (r_valid),
    .r_entry     (r_entry),
    .r_beat      (r_beat),
    .r_data      (r_data),
    .r_error     (r_error),
    .r_room      (r_room),
    .claim       (refill_claim),
    .pending     (refill_pending),
    .empty       (refill_empty),
    .write_valid (refill_write_valid),
    .write_entry (refill_write_entry),
    .write_beat  (refill_write_beat),
    .write_row   (refill_write_row),
    .write_data  (refill_write_data),
    .beat_done   (beat_done),
    .beat_error  (beat_error)
  );

  // Victim buffer

  logic                       readout_start_entry;
  logic                       readout_start_flush;
  logic                       readout_start;
  logic                       victim_free;
  logic                       victim_filled;
  logic [ENTRY_BITS-1:0]      victim_owner;
  logic                       victim_owner_flush;
  logic                       start_way;
  logic [TAG_WIDTH-1:0]       start_tag;
  logic [SET_BITS-1:0]        start_set;
  logic [LINE_ADDR_WIDTH-1:0] start_line;
  logic [ENTRY_BITS-1:0]      start_entry;

  assign readout_start_entry = !readout_active && victim_free && main_state == MAIN_RUN && victim_wait_any;
  assign readout_start_flush = !readout_active && victim_free && main_state == MAIN_FLUSH_WAY && flush_dirty != 2'b00
                               && !flush_id_busy[flush_id];
  assign readout_start = readout_start_entry || readout_start_flush;

  always_comb begin
    if (readout_start_flush) begin
      start_way = !flush_dirty[0];
      start_tag = flush_dirty[0] ? flush_way_tag[0] : flush_way_tag[1];
      start_set = flush_set;
      start_entry = flush_id;
    end else begin
      start_way = entry_way[victim_wait_pick];
      start_tag = entry_victim_tag[victim_wait_pick];
      start_set = entry_set[victim_wait_pick];
      start_entry = victim_wait_pick;
    end
    start_line = {start_tag, start_set, BANK_NUMBER};
  end

  bank_victim_buffer u_victim_buffer (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (readout_start),
    .start_line   (start_line),
    .start_entry  (start_entry),
    .start_flush  (readout_start_flush),
    .capture      (row_stage_capture),
    .capture_data (sram_rdata),
    .free         (victim_free),
    .filled       (victim_filled),
    .owner_entry  (victim_owner),
    .owner_flush  (victim_owner_flush),
    .aw_valid     (aw_valid),
    .aw_line      (aw_line),
    .aw_entry     (aw_entry),
    .aw_accept    (aw_accept),
    .wb_valid     (wb_valid),
    .wb_data      (wb_data),
    .wb_ready     (wb_ready)
  );

  // Issue the four victim reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readout_active <= 1'b0;
      readout_row <= 2'd0;
    end else if (readout_start) begin
      readout_active <= 1'b1;
      readout_row <= 2'd0;
    end else if (tag_stage_fire && tag_stage_operation.kind == KIND_VICTIM_READ) begin
      readout_row <= readout_row + 2'd1;
      if (readout_row == 2'd3) begin
        readout_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (readout_start) begin
      readout_set <= start_set;
      readout_way <= start_way;
      readout_tag <= start_tag;
    end
  end

  // Read requests

  logic ar_load;

  assign ar_load = (!ar_valid || ar_accept) && ar_ready_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_valid <= 1'b0;
      ar_start <= '0;
    end else begin
      if (ar_load) begin
        ar_valid <= 1'b1;
      end else if (ar_accept) begin
        ar_valid <= 1'b0;
      end
      if (ar_load) begin
        ar_start <= ar_pick + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ar_load) begin
      ar_line <= entry_request[ar_pick].addr[ADDR_WIDTH-1:ADDR_BANK_LSB];
      ar_entry <= ar_pick;
    end
  end

  // Sequencer

  logic                    pipeline_empty;
  logic                    drained;
  logic                    flush_idle;
  logic                    replay_done;
  logic [REPLAY_DEPTH-1:0] line_slots;

  assign pipeline_empty = !data_stage_valid && !row_stage_push && !row_stage_execute && !row_stage_capture
                          && !execute_stage_valid;
  assign drained = !in_ready_q && pipeline_empty && !readout_active && !replay_inflight;
  assign flush_idle = drained && buffer_count == 2'd0 && (entry_free == {NUM_MISS_ENTRIES{1'b1}}) && queue_count == 3'd0
                      && victim_free && refill_empty;
  assign replay_done = main_state == MAIN_QUEUED && !marked_any && !replay_inflight;

  always_comb begin
    for (int slot = 0; slot < REPLAY_DEPTH; slot++) begin
      line_slots[slot] = slot_valid[slot] && slot_line[slot] == entry_line[replay_entry];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_state <= MAIN_SWEEP;
      sweep_set <= '0;
      init_done_q <= 1'b0;
      replay_entry <= '0;
      flush_pending <= 1'b0;
      flush_set <= '0;
      flush_dirty <= 2'b00;
    end else begin
      if (flush_start) begin
        flush_pending <= 1'b1;
      end
      case (main_state)
        MAIN_SWEEP: begin
          // Write an invalid word to every set
          sweep_set <= sweep_set + 1'b1;
          if (sweep_set == SET_BITS'(NUM_SETS - 1)) begin
            main_state <= MAIN_RUN;
            init_done_q <= 1'b1;
          end
        end
        MAIN_RUN: begin
          if (data_done_any) begin
            main_state <= MAIN_DRAIN;
            replay_entry <= data_done_pick;
          end else if (flush_pending && flush_idle) begin
            main_state <= MAIN_FLUSH_TAG;
            flush_set <= '0;
          end
        end
        MAIN_DRAIN: begin
          // Empty the pipeline before the refill's tag write
          if (drained) begin
            main_state <= MAIN_REFILL_TAG;
          end
        end
        MAIN_REFILL_TAG: begin
          if (tag_stage_fire && tag_stage_operation.kind == KIND_REFILL_TAG) begin
            main_state <= MAIN_PRIMARY;
          end
        end
        MAIN_PRIMARY: begin
          if (tag_stage_fire && tag_stage_operation.kind == KIND_PRIMARY) begin
            main_state <= MAIN_QUEUED;
          end
        end
        MAIN_QUEUED: begin
          // Replay the line's queued operations in arrival order
          if (replay_done) begin
            main_state <= MAIN_RUN;
          end
        end
        MAIN_FLUSH_TAG: begin
          if (tag_stage_fire && tag_stage_operation.kind == KIND_FLUSH_TAG) begin
            main_state <= MAIN_FLUSH_WAIT;
          end
        end
        MAIN_FLUSH_WAIT: begin
          main_state <= MAIN_FLUSH_WAY;
          flush_dirty <= flush_dirty_found;
        end
        MAIN_FLUSH_WAY: begin
          // Write back each dirty way, then go to the next set
          if (readout_start_flush) begin
            if (flush_dirty[0]) begin
              flush_dirty[0] <= 1'b0;
            end else begin
              flush_dirty[1] <= 1'b0;
            end
          end else if (flush_dirty == 2'b00) begin
            if (flush_set == SET_BITS'(NUM_SETS - 1)) begin
              main_state <= MAIN_FLUSH_END;
            end else begin
              flush_set <= flush_set + 1'b1;
              main_state <= MAIN_FLUSH_TAG;
            end
          end
        end
        MAIN_FLUSH_END: begin
          // Wait for the last write-back and every B response
          if (!readout_active && victim_free && flush_id_busy == '0) begin
            main_state <= MAIN_RUN;
            flush_pending <= 1'b0;
          end
        end
        default: begin
          main_state <= MAIN_RUN;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (main_state == MAIN_FLUSH_WAIT) begin
      flush_way_tag[0] <= way0_tag;
      flush_way_tag[1] <= way1_tag;
    end
  end

  // Hand out flush write IDs in turn
  // The flush borrows the miss entries' IDs, which are idle because every miss has finished, and
  // holds each one from its readout until its B response, so no write ID is ever outstanding twice.
  logic flush_b;

  assign flush_b = b_valid && flush_id_busy[b_entry];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_id <= '0;
      flush_id_busy <= '0;
    end else begin
      if (readout_start_flush) begin
        flush_id <= flush_id + 1'b1;
      end
      for (int entry = 0; entry < NUM_MISS_ENTRIES; entry++) begin
        if (flush_b && b_entry == ENTRY_BITS'(entry)) begin
          flush_id_busy[entry] <= 1'b0;
        end
        if (readout_start_flush && flush_id == ENTRY_BITS'(entry)) begin
          flush_id_busy[entry] <= 1'b1;
        end
      end
    end
  end

  // Track the one queued replay in flight
  assign queue_unmark = tag_stage_fire && tag_stage_operation.kind == KIND_REPLAY && main_state == MAIN_QUEUED;
  assign queue_unmark_index = tag_stage_operation.slot;
  assign queue_mark = (main_state == MAIN_DRAIN && drained) ? line_slots : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_inflight <= 1'b0;
    end else if (tag_stage_fire && tag_stage_operation.kind == KIND_REPLAY) begin
      replay_inflight <= 1'b1;
    end else if (data_stage_replay) begin
      replay_inflight <= 1'b0;
    end
  end

  // Push into and remove from the queue in the data stage
  assign queue_push = data_stage_new_request && data_stage_stays;
  assign queue_push_request = data_stage_operation.request;
  assign queue_remove = data_stage_replay && !data_stage_stays;
  assign queue_remove_index = data_stage_operation.slot;

  // Miss entry updates

  logic                  allocation_cancel;
  logic [ENTRY_BITS-1:0] allocation_entry;
  logic                  b_for_entry;

  assign b_for_entry = b_valid && !flush_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocation_cancel <= 1'b0;
    end else begin
      allocation_cancel <= data_stage_allocate && !parity_good;
    end
  end

  always_ff @(posedge clk) begin
    if (data_stage_allocate) begin
      allocation_entry <= free_pick;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int entry = 0; entry < NUM_MISS_ENTRIES; entry++) begin
        entry_state[entry] <= ENTRY_FREE;
        entry_new[entry] <= 1'b0;
        entry_beats[entry] <= 1'b0;
        entry_error[entry] <= 1'b0;
        entry_writeback[entry] <= 1'b0;
      end
    end else begin
      for (int entry = 0; entry < NUM_MISS_ENTRIES; entry++) begin
        // Cancel a new entry whose miss found bad parity
        entry_new[entry] <= 1'b0;
        if (entry_new[entry] && allocation_cancel && allocation_entry == ENTRY_BITS'(entry)) begin
          entry_state[entry] <= ENTRY_FREE;
        end

        // Read the dirty victim out
        if (readout_start_entry && victim_wait_pick == ENTRY_BITS'(entry)) begin
          entry_state[entry] <= ENTRY_VICTIM_READ;
          entry_writeback[entry] <= 1'b1;
        end
        if (victim_filled && !victim_owner_flush && victim_owner == ENTRY_BITS'(entry)) begin
          entry_state[entry] <= ENTRY_AR_WAIT;
        end

        // Send the read
        if (ar_load && ar_pick == ENTRY_BITS'(entry)) begin
          entry_state[entry] <= ENTRY_REFILL;
        end

        // Count written beats
        if (beat_done && refill_write_entry == ENTRY_BITS'(entry)) begin
          entry_beats[entry] <= 1'b1;
          entry_error[entry] <= entry_error[entry] || beat_error;
          if (entry_beats[entry]) begin
            entry_state[entry] <= ENTRY_DATA_DONE;
          end
        end

        // Replay, then release after the last queued operation
        if (main_state == MAIN_RUN && data_done_any && data_done_pick == ENTRY_BITS'(entry)) begin
          entry_state[entry] <= ENTRY_REPLAY;
        end
        if (b_for_entry && b_entry == ENTRY_BITS'(entry)) begin
          entry_writeback[entry] <= 1'b0;
          if (entry_state[entry] == ENTRY_B_WAIT) begin
            entry_state[entry] <= ENTRY_FREE;
          end
        end
        if (replay_done && replay_entry == ENTRY_BITS'(entry)) begin
          if (entry_writeback[entry] && !(b_for_entry && b_entry == ENTRY_BITS'(entry))) begin
            entry_state[entry] <= ENTRY_B_WAIT;
          end else begin
            entry_state[entry] <= ENTRY_FREE;
          end
        end

        // Allocate a miss
        // Only a free entry is allocated, so this comes last and the late hit result meets the flop directly.
        if (allocate_into[entry]) begin
          entry_state[entry] <= victim_dirty ? ENTRY_VICTIM_WAIT : ENTRY_AR_WAIT;
          entry_new[entry] <= 1'b1;
          entry_beats[entry] <= 1'b0;
          entry_error[entry] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < NUM_MISS_ENTRIES; entry++) begin
      if (allocate_into[entry]) begin
        entry_request[entry] <= data_stage_operation.request;
        entry_way[entry] <= victim_way;
        entry_victim_tag[entry] <= victim_tag;
        entry_victim_valid[entry] <= victim_valid;
      end
    end
  end

  // Error events

  logic refill_failed_now;

  assign refill_failed_now = beat_done && entry_beats[refill_write_entry] && (entry_error[refill_write_entry] || beat_error);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_error <= 1'b0;
      parity_dirty_lost <= 1'b0;
      axi_read_error <= 1'b0;
      axi_write_error <= 1'b0;
    end else begin
      parity_error <= parity_event;
      parity_dirty_lost <= parity_event && dirty_lost;
      axi_read_error <= refill_failed_now;
      axi_write_error <= b_valid && b_error;
    end
  end

  always_ff @(posedge clk) begin
    if (parity_event) begin
      parity_set <= data_stage_set;
    end
  end

  // Admission

  // Take a request whenever the input buffer will have room for it
  // An arrival is assumed whenever in_ready is high, so the request crossbar does not reach this logic.
  logic [1:0] buffer_next_bound;
  logic       in_ready_next;

  assign buffer_next_bound = buffer_after_pop + 2'(in_ready_q);
  assign in_ready_next = init_done_q && main_state == MAIN_RUN && !flush_pending && !flush_start && !readout_active
                         && !data_done_any && buffer_next_bound <= 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready_q <= 1'b0;
    end else begin
      in_ready_q <= in_ready_next;
    end
  end

  // Count a response slot for every operation past the tag stage that has not pushed yet
  // An operation that waits or takes a miss entry leaves the pipeline without a response, so its
  // slot is free again, and its replay takes one again in the tag stage. The room flop assumes that
  // the tag stage takes an operation whenever it is high, and the pop of this cycle selects between
  // two finished sums, to keep the response grant loop short.
  logic [3:0] response_pending;
  logic [3:0] response_need;

  assign response_pending = 4'(response_count) + 4'(data_stage_request_kind) + 4'(row_stage_push)
                            + 4'(row_stage_execute) + 4'(execute_stage_valid);
  assign response_need = response_pending + 4'(response_room_q) + 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_room_q <= 1'b0;
    end else if (rsp_pop) begin
      response_room_q <= response_need <= 4'(RESPONSE_DEPTH + 1);
    end else begin
      response_room_q <= response_need <= 4'(RESPONSE_DEPTH);
    end
  end

  // Assertions

  // Tag write buffer never loses a must word
  tag_buffer_keeps_must: assert property (@(posedge clk) disable iff (!rst_n)
    !(new_tag_write && new_tag_must && buffer_kept && tag_buffer_must && !buffer_same_set));

  tag_buffer_accepts_must: assert property (@(posedge clk) disable iff (!rst_n)
    new_tag_write && new_tag_must |-> new_tag_accept);

  // At most one miss per set
  for (genvar first = 0; first < NUM_MISS_ENTRIES; first++) begin : g_one_miss
    for (genvar second = first + 1; second < NUM_MISS_ENTRIES; second++) begin : g_pair
      one_miss_per_set: assert property (@(posedge clk) disable iff (!rst_n)
        !(entry_locking[first] && entry_locking[second] && entry_set[first] == entry_set[second]));
    end
  end

  // One data macro access per cycle, and no used read of a row whose write is still to come
  logic [DATA_ADDR_WIDTH-1:0] row_stage_row;

  assign row_stage_row = {row_stage_request.addr[ADDR_TAG_LSB-1:ADDR_SET_LSB], row_stage_way,
                          row_stage_request.addr[ROW_MSB:ROW_LSB]};

  data_port_single_access: assert property (@(posedge clk) disable iff (!rst_n)
    32'(sram_read) + 32'(sram_write_execute) + 32'(sram_write_refill) <= 1);

  data_read_not_stale: assert property (@(posedge clk) disable iff (!rst_n)
    sram_read && row_stage_execute && (data_stage_hit || data_stage_operation.kind == KIND_VICTIM_READ)
    |-> sram_addr != row_stage_row);

  // Every response has a slot, and a request that waits has a replay queue entry
  response_slots_hold: assert property (@(posedge clk) disable iff (!rst_n)
    32'(response_pending) <= RESPONSE_DEPTH);

  replay_entry_free: assert property (@(posedge clk) disable iff (!rst_n)
    queue_push |-> 32'(queue_count) < REPLAY_DEPTH);

  // A kept tag word belongs to a head that is still in the input buffer
  kept_word_has_head: assert property (@(posedge clk) disable iff (!rst_n)
    word_ready |-> buffer_count != 2'd0);

  // Input buffer never overflows
  input_buffer_has_room: assert property (@(posedge clk) disable iff (!rst_n)
    arrival |-> buffer_after_pop < 2'd2);

  // A primary replay never waits, since its line was just written
  primary_completes: assert property (@(posedge clk) disable iff (!rst_n)
    data_stage_primary |-> !data_stage_stays);

  // Beats arrive only for a read in flight
  beat_for_refill: assert property (@(posedge clk) disable iff (!rst_n)
    r_valid |-> entry_state[r_entry] == ENTRY_REFILL);

  // No AXI ID of the bank is outstanding twice
  logic [NUM_MISS_ENTRIES-1:0] write_id_outstanding;
  logic [NUM_MISS_ENTRIES-1:0] read_id_outstanding;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_id_outstanding <= '0;
      read_id_outstanding <= '0;
    end else begin
      for (int entry = 0; entry < NUM_MISS_ENTRIES; entry++) begin
        if (b_valid && b_entry == ENTRY_BITS'(entry)) begin
          write_id_outstanding[entry] <= 1'b0;
        end
        if (aw_accept && aw_entry == ENTRY_BITS'(entry)) begin
          write_id_outstanding[entry] <= 1'b1;
        end
        if (r_valid && r_beat && r_entry == ENTRY_BITS'(entry)) begin
          read_id_outstanding[entry] <= 1'b0;
        end
        if (ar_accept && ar_entry == ENTRY_BITS'(entry)) begin
          read_id_outstanding[entry] <= 1'b1;
        end
      end
    end
  end

  write_id_unique: assert property (@(posedge clk) disable iff (!rst_n)
    aw_valid |-> !write_id_outstanding[aw_entry]);

  read_id_unique: assert property (@(posedge clk) disable iff (!rst_n)
    ar_valid |-> !read_id_outstanding[ar_entry]);

  b_for_outstanding_write: assert property (@(posedge clk) disable iff (!rst_n)
    b_valid |-> write_id_outstanding[b_entry]);

  // A flush write-back takes only an idle ID
  flush_id_idle: assert property (@(posedge clk) disable iff (!rst_n)
    readout_start_flush |-> entry_free[flush_id] && !entry_writeback[flush_id]);

  // A follower of a chain executes right behind its leader
  follower_has_leader: assert property (@(posedge clk) disable iff (!rst_n)
    execute_stage_valid && execute_stage_follower |-> $past(chain_continues));

endmodule
