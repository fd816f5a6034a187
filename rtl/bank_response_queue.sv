// Bank response queue

module bank_response_queue #(
  parameter int WIDTH = 74,
  parameter int DEPTH = 5
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         first_valid,
  input  logic [WIDTH-1:0]             first_data,
  input  logic                         second_valid,
  input  logic [WIDTH-1:0]             second_data,
  input  logic                         pop,
  output logic                         head_valid,
  output logic [WIDTH-1:0]             head_data,
  output logic [$clog2(DEPTH+1)-1:0]   count
);

  // The head is a register of its own, so the queue output is a flop.
  // Pushes always go into the ring, and the head takes the oldest item when it is free.
  // This keeps the late pop signal to the select of the head register.
  // The ring has a power-of-two size, and each pointer carries one more bit than it needs, so the
  // occupancy is their difference and the pop only enables an increment.
  localparam int RING = DEPTH - 1;
  localparam int POINTER_BITS = $clog2(RING);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]        ring [RING];
  logic [POINTER_BITS:0]   read_pointer;
  logic [POINTER_BITS:0]   write_pointer;
  logic [POINTER_BITS:0]   ring_count;

  assign ring_count = write_pointer - read_pointer;

  // Write the pushes in order
  logic [POINTER_BITS-1:0] second_pointer;
  logic [1:0]              push_count;

  assign second_pointer = write_pointer[POINTER_BITS-1:0] + POINTER_BITS'(first_valid);
  assign push_count = 2'(first_valid) + 2'(second_valid);

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < RING; slot++) begin
      if (first_valid && write_pointer[POINTER_BITS-1:0] == POINTER_BITS'(slot)) begin
        ring[slot] <= first_data;
      end else if (second_valid && second_pointer == POINTER_BITS'(slot)) begin
        ring[slot] <= second_data;
      end
    end
  end

  // Find the oldest item for the head
  logic             ring_empty;
  logic [WIDTH-1:0] oldest;
  logic             oldest_valid;

  assign ring_empty = ring_count == '0;
  assign oldest_valid = !ring_empty || first_valid || second_valid;

  always_comb begin
    if (!ring_empty) begin
      oldest = ring[read_pointer[POINTER_BITS-1:0]];
    end else if (first_valid) begin
      oldest = first_data;
    end else begin
      oldest = second_data;
    end
  end

  // Load the head when it is free
  logic keep_head;
  logic load_head;

  assign keep_head = head_valid && !pop;
  assign load_head = !keep_head && oldest_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= keep_head || oldest_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!keep_head) begin
      head_data <= oldest;
    end
  end

  // Move the ring pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
    end else begin
      if (load_head) begin
        read_pointer <= read_pointer + 1'b1;
      end
      write_pointer <= write_pointer + (POINTER_BITS + 1)'(push_count);
    end
  end

  assign count = COUNT_BITS'(head_valid) + COUNT_BITS'(ring_count);

  // Queue never overflows
  response_queue_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    32'(keep_head || oldest_valid) + 32'(ring_count) + 32'(push_count) - 32'(load_head) <= DEPTH);

  // A push never overwrites an item still waiting in the ring
  response_ring_no_overwrite: assert property (@(posedge clk) disable iff (!rst_n)
    32'(ring_count) + 32'(push_count) <= RING + 32'(load_head && !ring_empty));

endmodule
