// Bank victim buffer

module bank_victim_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [27:0]  start_line,
  input  logic [1:0]   start_entry,
  input  logic         start_flush,
  input  logic         capture,
  input  logic [127:0] capture_data,
  output logic         free,
  output logic         filled,
  output logic [1:0]   owner_entry,
  output logic         owner_flush,
  output logic         aw_valid,
  output logic [27:0]  aw_line,
  output logic [1:0]   aw_entry,
  input  logic         aw_accept,
  output logic         wb_valid,
  output logic [127:0] wb_data,
  input  logic         wb_ready
);

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_FILL = 2'd1;
  localparam logic [1:0] STATE_ADDRESS = 2'd2;
  localparam logic [1:0] STATE_STREAM = 2'd3;

  logic [1:0] state;
  logic [1:0] row_count;

  // Rows shift toward row 0, which drives the W path, so neither side needs a multiplexer.
  logic [127:0] rows [4];
  logic         shift;
  logic         transfer;
  logic         buffer_clock;

  assign transfer = wb_valid && wb_ready;
  assign shift = capture || transfer;

  clock_gate u_gate (
    .clk     (clk),
    .enable  (shift),
    .test_en (scan_en),
    .gclk    (buffer_clock)
  );

  always_ff @(posedge buffer_clock) begin
    rows[0] <= rows[1];
    rows[1] <= rows[2];
    rows[2] <= rows[3];
    rows[3] <= capture_data;
  end

  assign wb_data = rows[0];

  // Keep the owner of the buffer
  always_ff @(posedge clk) begin
    if (start) begin
      aw_line <= start_line;
      aw_entry <= start_entry;
      owner_flush <= start_flush;
    end
  end

  assign owner_entry = aw_entry;

  // Fill, address, stream
  assign filled = capture && (row_count == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      row_count <= 2'd0;
      aw_valid <= 1'b0;
      wb_valid <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_FILL;
            row_count <= 2'd0;
          end
        end
        STATE_FILL: begin
          if (capture) begin
            row_count <= row_count + 2'd1;
            if (row_count == 2'd3) begin
              state <= STATE_ADDRESS;
              aw_valid <= 1'b1;
            end
          end
        end
        STATE_ADDRESS: begin
          if (aw_accept) begin
            state <= STATE_STREAM;
            aw_valid <= 1'b0;
            wb_valid <= 1'b1;
            row_count <= 2'd0;
          end
        end
        default: begin
          if (transfer) begin
            row_count <= row_count + 2'd1;
            if (row_count == 2'd3) begin
              state <= STATE_IDLE;
              wb_valid <= 1'b0;
            end
          end
        end
      endcase
    end
  end

  assign free = state == STATE_IDLE;

  // Captures and starts only in their states
  victim_capture_while_filling: assert property (@(posedge clk) disable iff (!rst_n)
    capture |-> state == STATE_FILL);

  victim_start_while_idle: assert property (@(posedge clk) disable iff (!rst_n)
    start |-> state == STATE_IDLE);

  victim_accept_while_addressing: assert property (@(posedge clk) disable iff (!rst_n)
    aw_accept |-> state == STATE_ADDRESS);

endmodule
