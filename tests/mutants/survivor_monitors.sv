// Monitors of the mutant survivors
`timescale 1ns/1ps

// Mutant 8: refill slot 0 loads at the falling edge
module refill_slot_monitor #(
  parameter int BANK_ID = 0,
  parameter int WATCHED_BANK = 5
) (
  input logic         clk,
  input logic         enable,
  input logic [1:0]   r_entry,
  input logic         r_beat,
  input logic         r_error,
  input logic [255:0] r_data,
  input logic         write_valid,
  input logic         write_slot
);

  if (BANK_ID == WATCHED_BANK) begin : g_watched
    longint beats = 0;
    longint changed = 0;
    longint written = 0;
    logic loading = 1'b0;
    logic [260:0] at_fall;

    // Keep what the slot would load at the falling edge
    always @(negedge clk) begin
      loading = enable === 1'b1;
      at_fall = {enable, r_entry, r_beat, r_error, r_data};
    end

    // Compare it with what it loads at the rising edge
    always @(posedge clk) begin
      if (loading) begin
        beats++;
        if ({enable, r_entry, r_beat, r_error, r_data} !== at_fall) begin
          changed++;
          $error("monitor 8: bank %0d slot 0 inputs changed between the falling and the rising edge", BANK_ID);
        end
        if (write_valid !== 1'b0 && write_slot !== 1'b1) begin
          written++;
          $error("monitor 8: bank %0d slot 0 written to the macro in its arrival cycle", BANK_ID);
        end
      end
      loading = 1'b0;
    end

    final $display("survivor_monitor 8: beats %0d forbidden %0d changed_before_edge %0d written_on_arrival %0d",
                   beats, changed + written, changed, written);
  end

endmodule

// Mutant 10: slot 1 of the replay queue against an older slot 0 of its line
module replay_order_monitor #(
  parameter int BANK_ID = 0,
  parameter int WATCHED_BANK = 2,
  parameter int LINE_BITS = 25
) (
  input logic                 clk,
  input logic                 rst_n,
  input logic                 push,
  input logic [1:0]           free_index,
  input logic                 remove,
  input logic [1:0]           remove_index,
  input logic [3:0]           slot_valid,
  input logic [3:0]           slot_marked,
  input logic [3:0]           slot_eligible,
  input logic [LINE_BITS-1:0] slot0_line,
  input logic [LINE_BITS-1:0] slot1_line,
  input logic                 fire,
  input logic [2:0]           kind,
  input logic [1:0]           pick,
  input logic [2:0]           replay_kind
);

  if (BANK_ID == WATCHED_BANK) begin : g_watched
    longint behind = 0;
    longint eligible = 0;
    longint issued = 0;
    longint left = 0;
    longint pushes = 0;
    longint arrival [4] = '{default: 0};

    // Track the true order of arrival, which the mutant corrupts in the queue
    always @(posedge clk) begin
      logic slot0_older;
      slot0_older = rst_n && slot_valid[0] && slot_valid[1] && slot0_line == slot1_line && arrival[0] < arrival[1];
      if (slot0_older) begin
        behind++;
        if (slot_eligible[1] && !slot_marked[1]) eligible++;
        if (fire && kind == replay_kind && pick == 2'd1) begin
          issued++;
          $error("monitor 10: bank %0d slot 1 issued while an older slot 0 of its line waits", BANK_ID);
        end
        if (remove && remove_index == 2'd1) begin
          left++;
          $error("monitor 10: bank %0d slot 1 left the queue while an older slot 0 of its line waits", BANK_ID);
        end
      end
      if (rst_n && push) begin
        pushes++;
        arrival[free_index] = pushes;
      end
    end

    final $display("survivor_monitor 10: behind_slot0 %0d eligible_behind %0d forbidden %0d issued_behind %0d left_behind %0d",
                   behind, eligible, issued + left, issued, left);
  end

endmodule

// Mutant 27: readout_row only matters while readout_active is high
module readout_row_monitor #(
  parameter int BANK_ID = 0,
  parameter int WATCHED_BANK = 3
) (
  input logic       clk,
  input logic       rst_n,
  input logic       readout_start,
  input logic       readout_active,
  input logic [1:0] readout_row,
  input logic       valid,
  input logic       fire,
  input logic [2:0] kind,
  input logic [2:0] victim_kind
);

  if (BANK_ID == WATCHED_BANK) begin : g_watched
    longint victims = 0;
    longint rows = 0;
    longint idle_nonzero = 0;
    longint inactive_reads = 0;
    longint wrong_rows = 0;
    logic [1:0] expected_row = 2'd0;

    // Count readouts and check each row read against its own count
    always @(posedge clk) begin
      if (rst_n) begin
        if (!readout_active && readout_row != 2'd0) idle_nonzero++;
        if (valid && kind == victim_kind && !readout_active) begin
          inactive_reads++;
          $error("monitor 27: bank %0d readout_row read while readout_active is low", BANK_ID);
        end
        if (fire && kind == victim_kind && readout_active) begin
          rows++;
          if (readout_row !== expected_row) begin
            wrong_rows++;
            $error("monitor 27: bank %0d read row %0d of a victim, expected %0d", BANK_ID, readout_row, expected_row);
          end
          expected_row++;
        end
        if (readout_start) begin
          victims++;
          expected_row = 2'd0;
        end
      end
    end

    final $display("survivor_monitor 27: victims %0d rows %0d idle_row_nonzero %0d forbidden %0d read_inactive %0d wrong_row %0d",
                   victims, rows, idle_nonzero, inactive_reads + wrong_rows, inactive_reads, wrong_rows);
  end

endmodule

// Mutant 93: wb_valid outside the stream state
module write_back_monitor #(
  parameter int BANK_ID = 0,
  parameter int WATCHED_BANK = 2
) (
  input logic       clk,
  input logic       rst_n,
  input logic [1:0] state,
  input logic [1:0] stream_state,
  input logic       aw_accept,
  input logic       wb_valid,
  input logic       wb_ready
);

  if (BANK_ID == WATCHED_BANK) begin : g_watched
    longint write_backs = 0;
    longint rows = 0;
    longint valid_outside = 0;
    longint ready_outside = 0;

    // Count write-backs and the cycles of wb_valid outside the stream state
    always @(posedge clk) begin
      if (rst_n) begin
        if (aw_accept) write_backs++;
        if (wb_valid && wb_ready && state == stream_state) rows++;
        if (wb_valid && state != stream_state) begin
          valid_outside++;
          if (wb_ready !== 1'b0) begin
            ready_outside++;
            $error("monitor 93: bank %0d wb_ready high while wb_valid is high outside the stream state", BANK_ID);
          end
        end
      end
    end

    final $display("survivor_monitor 93: write_backs %0d rows %0d valid_outside_stream %0d forbidden %0d ready_outside_stream %0d",
                   write_backs, rows, valid_outside, ready_outside, ready_outside);
  end

endmodule

// Mutant 110: entry_error is used only after its entry was allocated
module entry_error_monitor #(
  parameter int BANK_ID = 0,
  parameter int WATCHED_BANK = 4
) (
  input logic       clk,
  input logic       rst_n,
  input logic [3:0] allocate,
  input logic       beat_done,
  input logic       beat_error,
  input logic [1:0] write_entry,
  input logic [3:0] entry_error,
  input logic       fire,
  input logic [2:0] kind,
  input logic [2:0] victim_kind,
  input logic       from_entry,
  input logic [1:0] replay_entry
);

  if (BANK_ID == WATCHED_BANK) begin : g_watched
    longint allocations = 0;
    longint uses = 0;
    longint stale = 0;
    longint used_stale = 0;
    logic [3:0] expected = '0;

    // Keep entry_error as a reset to 0 would leave it, and compare it where it is read
    always @(posedge clk) begin
      if (rst_n !== 1'b1) begin
        expected = '0;
      end else begin
        if (entry_error !== expected) stale++;
        if (fire && from_entry && kind != victim_kind) begin
          uses++;
          if (entry_error[replay_entry] !== expected[replay_entry]) begin
            used_stale++;
            $error("monitor 110: bank %0d replay of entry %0d used an error bit that its allocation did not set", BANK_ID, replay_entry);
          end
        end
        if (beat_done) begin
          uses++;
          if (entry_error[write_entry] !== expected[write_entry]) begin
            used_stale++;
            $error("monitor 110: bank %0d refill beat of entry %0d used an error bit that its allocation did not set", BANK_ID, write_entry);
          end
          expected[write_entry] = expected[write_entry] || beat_error;
        end
        for (int entry = 0; entry < 4; entry++) begin
          if (allocate[entry]) begin
            allocations++;
            expected[entry] = 1'b0;
          end
        end
      end
    end

    final $display("survivor_monitor 110: allocations %0d uses %0d stale_cycles %0d forbidden %0d used_stale %0d",
                   allocations, uses, stale, used_stale, used_stale);
  end

endmodule

// Bind into every bank, where only the watched one counts
bind bank refill_slot_monitor #(.BANK_ID(BANK_ID)) u_refill_slot_monitor (
  .clk         (clk),
  .enable      (u_refill_buffer.g_slot[0].u_gate.enable),
  .r_entry     (r_entry),
  .r_beat      (r_beat),
  .r_error     (r_error),
  .r_data      (r_data),
  .write_valid (u_refill_buffer.write_valid),
  .write_slot  (u_refill_buffer.write_slot)
);

bind bank replay_order_monitor #(.BANK_ID(BANK_ID), .LINE_BITS(LINE_KEY_BITS)) u_replay_order_monitor (
  .clk           (clk),
  .rst_n         (rst_n),
  .push          (queue_push),
  .free_index    (u_replay_queue.free_index),
  .remove        (queue_remove),
  .remove_index  (queue_remove_index),
  .slot_valid    (slot_valid),
  .slot_marked   (slot_marked),
  .slot_eligible (slot_eligible),
  .slot0_line    (slot_line[0]),
  .slot1_line    (slot_line[1]),
  .fire          (tag_stage_fire),
  .kind          (tag_stage_operation.kind),
  .pick          (queue_pick),
  .replay_kind   (KIND_REPLAY)
);

bind bank readout_row_monitor #(.BANK_ID(BANK_ID)) u_readout_row_monitor (
  .clk            (clk),
  .rst_n          (rst_n),
  .readout_start  (readout_start),
  .readout_active (readout_active),
  .readout_row    (readout_row),
  .valid          (tag_stage_valid),
  .fire           (tag_stage_fire),
  .kind           (tag_stage_operation.kind),
  .victim_kind    (KIND_VICTIM_READ)
);

bind bank write_back_monitor #(.BANK_ID(BANK_ID)) u_write_back_monitor (
  .clk          (clk),
  .rst_n        (rst_n),
  .state        (u_victim_buffer.state),
  .stream_state (u_victim_buffer.STATE_STREAM),
  .aw_accept    (aw_accept),
  .wb_valid     (wb_valid),
  .wb_ready     (wb_ready)
);

bind bank entry_error_monitor #(.BANK_ID(BANK_ID)) u_entry_error_monitor (
  .clk          (clk),
  .rst_n        (rst_n),
  .allocate     (allocate_into),
  .beat_done    (beat_done),
  .beat_error   (beat_error),
  .write_entry  (refill_write_entry),
  .entry_error  ({entry_error[3], entry_error[2], entry_error[1], entry_error[0]}),
  .fire         (tag_stage_fire),
  .kind         (tag_stage_operation.kind),
  .victim_kind  (KIND_VICTIM_READ),
  .from_entry   (main_state == MAIN_REFILL_TAG || main_state == MAIN_PRIMARY || main_state == MAIN_QUEUED),
  .replay_entry (replay_entry)
);
