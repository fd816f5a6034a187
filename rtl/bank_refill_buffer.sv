// Bank refill buffer

module bank_refill_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         r_valid,
  input  logic [1:0]   r_entry,
  input  logic         r_beat,
  input  logic [255:0] r_data,
  input  logic         r_error,
  output logic         r_room,
  input  logic         claim,
  output logic         pending,
  output logic         empty,
  output logic         write_valid,
  output logic [1:0]   write_entry,
  output logic         write_beat,
  output logic         write_row,
  output logic [127:0] write_data,
  output logic         beat_done,
  output logic         beat_error
);

  // Two beat slots make a full line, used in arrival order.
  logic [1:0]   slot_valid;
  logic [1:0]   slot_entry [2];
  logic         slot_beat [2];
  logic         slot_error [2];
  logic [255:0] slot_data [2];
  logic         head;
  logic         tail;
  logic         claim_row;
  logic         write_slot;

  // Accept a beat into the tail slot
  logic arrival;
  assign arrival = r_valid;

  // Store each beat behind its own clock gate
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic         slot_clock;
    logic [1:0]   stored_entry;
    logic         stored_beat;
    logic         stored_error;
    logic [255:0] stored_data;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (arrival && (tail == 1'(slot))),
      .test_en (scan_en),
      .gclk    (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      stored_entry <= r_entry;
      stored_beat <= r_beat;
      stored_error <= r_error;
      stored_data <= r_data;
    end

    assign slot_entry[slot] = stored_entry;
    assign slot_beat[slot] = stored_beat;
    assign slot_error[slot] = stored_error;
    assign slot_data[slot] = stored_data;
  end

  // Claim rows of the head slot, one per write cycle
  assign pending = slot_valid[head];

  // Free a slot when its second row is written
  logic free_now;
  assign free_now = write_valid && write_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 2'b00;
      head <= 1'b0;
      tail <= 1'b0;
      claim_row <= 1'b0;
      write_valid <= 1'b0;
      write_slot <= 1'b0;
      write_row <= 1'b0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (free_now && write_slot == 1'(slot)) begin
          slot_valid[slot] <= 1'b0;
        end
        if (arrival && tail == 1'(slot)) begin
          slot_valid[slot] <= 1'b1;
        end
      end
      if (arrival) begin
        tail <= !tail;
      end
      write_valid <= claim;
      if (claim) begin
        write_slot <= head;
        write_row <= claim_row;
        claim_row <= !claim_row;
        if (claim_row) begin
          head <= !head;
        end
      end
    end
  end

  // Room for one more beat after this cycle
  logic [1:0] valid_count_next;

  always_comb begin
    valid_count_next = 2'(slot_valid[0]) + 2'(slot_valid[1]) + 2'(arrival) - 2'(free_now);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_room <= 1'b0;
    end else begin
      r_room <= valid_count_next < 2'd2;
    end
  end

  // Row for the data macro
  assign write_entry = slot_entry[write_slot];
  assign write_beat = slot_beat[write_slot];
  assign write_data = write_row ? slot_data[write_slot][255:128] : slot_data[write_slot][127:0];
  assign beat_done = free_now;
  assign beat_error = slot_error[write_slot];
  assign empty = (slot_valid == 2'b00) && !write_valid;

  // Beats come only while there is room
  refill_beat_has_room: assert property (@(posedge clk) disable iff (!rst_n)
    r_valid |-> r_room && !slot_valid[tail]);

  refill_claim_has_row: assert property (@(posedge clk) disable iff (!rst_n)
    claim |-> pending);

endmodule
