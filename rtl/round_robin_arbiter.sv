// Round-robin arbiter

module round_robin_arbiter #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             enable,
  output logic [WIDTH-1:0] grant
);

  // Requesters above the last grant
  logic [WIDTH-1:0] above_q;

  // Pick the lowest request above the last grant, else the lowest overall
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] pick_masked;
  logic [WIDTH-1:0] pick_any;
  assign masked = request & above_q;
  assign pick_masked = masked & (~masked + WIDTH'(1));
  assign pick_any = request & (~request + WIDTH'(1));
  assign grant = !enable ? '0 : (|masked) ? pick_masked : pick_any;

  // Move the pointer past the granted requester
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_q <= '0;
    end else if (|grant) begin
      above_q <= ~(grant | (grant - WIDTH'(1)));
    end
  end

  // Check the grant
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(grant));
  assert property (@(posedge clk) disable iff (!rst_n) (grant & ~request) == '0);

endmodule
