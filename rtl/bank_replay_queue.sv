// Bank replay queue

module bank_replay_queue #(
  parameter int WIDTH = 183,
  parameter int DEPTH = 4
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              push,
  input  logic [WIDTH-1:0]                  push_request,
  input  logic                              remove,
  input  logic [$clog2(DEPTH)-1:0]          remove_index,
  input  logic [DEPTH-1:0]                  mark,
  input  logic                              unmark,
  input  logic [$clog2(DEPTH)-1:0]          unmark_index,
  output logic [DEPTH-1:0]                  slot_valid,
  output logic [DEPTH-1:0]                  slot_marked,
  output logic [DEPTH-1:0][DEPTH-1:0]       slot_older,
  output logic [DEPTH-1:0][WIDTH-1:0]       slot_request,
  output logic [$clog2(DEPTH+1)-1:0]        count
);

  // Slots keep their place, and slot_older[a][b] tells that slot a arrived before slot b.
  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // Push into the lowest free slot
  logic [INDEX_BITS-1:0] free_index;

  always_comb begin
    free_index = '0;
    for (int slot = DEPTH - 1; slot >= 0; slot--) begin
      if (!slot_valid[slot]) begin
        free_index = INDEX_BITS'(slot);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_marked <= '0;
    end else begin
      for (int slot = 0; slot < DEPTH; slot++) begin
        if (remove && remove_index == INDEX_BITS'(slot)) begin
          slot_valid[slot] <= 1'b0;
        end
        if (mark[slot] && slot_valid[slot]) begin
          slot_marked[slot] <= 1'b1;
        end
        if (unmark && unmark_index == INDEX_BITS'(slot)) begin
          slot_marked[slot] <= 1'b0;
        end
        if (push && free_index == INDEX_BITS'(slot)) begin
          slot_valid[slot] <= 1'b1;
          slot_marked[slot] <= 1'b0;
        end
      end
    end
  end

  // Order a new slot behind every slot that holds an operation
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (push && free_index == INDEX_BITS'(slot)) begin
        slot_request[slot] <= push_request;
        for (int other = 0; other < DEPTH; other++) begin
          slot_older[other][slot] <= slot_valid[other];
          slot_older[slot][other] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    count = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      count = count + COUNT_BITS'(slot_valid[slot]);
    end
  end

  // Queue never overflows and removes only a held operation
  replay_queue_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    push |-> !slot_valid[free_index] && !remove);

  replay_queue_removes_valid_slot: assert property (@(posedge clk) disable iff (!rst_n)
    remove |-> slot_valid[remove_index]);

endmodule
