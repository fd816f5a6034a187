// Core port

module core_port
  import humenne_l1d_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     port_rst_n,
  input  logic                     stall,

  input  logic                     req_valid,
  output logic                     req_ready,
  input  logic [ADDR_WIDTH-1:0]    req_addr,
  input  logic [OP_WIDTH-1:0]      req_op,
  input  logic [BE_WIDTH-1:0]      req_be,
  input  logic [WORD_WIDTH-1:0]    req_wdata,
  input  logic [WORD_WIDTH-1:0]    req_cmpdata,
  input  logic [REQ_TAG_WIDTH-1:0] req_tag,

  output logic                     rsp_valid,
  output logic [WORD_WIDTH-1:0]    rsp_data,
  output logic [REQ_TAG_WIDTH-1:0] rsp_tag,
  output logic                     rsp_error,

  output logic                     head_valid,
  output logic [NUM_BANKS-1:0]     head_request,
  output logic [ADDR_WIDTH-1:0]    head_addr,
  output logic [OP_WIDTH-1:0]      head_op,
  output logic [BE_WIDTH-1:0]      head_be,
  output logic [WORD_WIDTH-1:0]    head_wdata,
  output logic [WORD_WIDTH-1:0]    head_cmpdata,
  output logic [REQ_TAG_WIDTH-1:0] head_tag,
  input  logic                     head_pop,

  input  logic                     rsp_in_valid,
  input  logic [WORD_WIDTH-1:0]    rsp_in_data,
  input  logic [REQ_TAG_WIDTH-1:0] rsp_in_tag,
  input  logic                     rsp_in_error
);

  function automatic logic [NUM_BANKS-1:0] bank_onehot(input logic [BANK_BITS-1:0] bank);
    return NUM_BANKS'(1) << bank;
  endfunction

  // Skid buffer
  logic                     entry_valid [2];
  logic [ADDR_WIDTH-1:0]    entry_addr [2];
  logic [OP_WIDTH-1:0]      entry_op [2];
  logic [BE_WIDTH-1:0]      entry_be [2];
  logic [WORD_WIDTH-1:0]    entry_wdata [2];
  logic [WORD_WIDTH-1:0]    entry_cmpdata [2];
  logic [REQ_TAG_WIDTH-1:0] entry_tag [2];
  logic                     read_pointer;
  logic                     write_pointer;
  logic                     ready_q;

  logic push;
  logic [1:0] count;
  logic [1:0] count_next;
  assign push = req_valid && ready_q;
  assign count = {1'b0, entry_valid[0]} + {1'b0, entry_valid[1]};
  assign count_next = count + {1'b0, push} - {1'b0, head_pop};

  // Track entries and ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid[0] <= 1'b0;
      entry_valid[1] <= 1'b0;
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      if (push) begin
        entry_valid[write_pointer] <= 1'b1;
        write_pointer <= !write_pointer;
      end
      if (head_pop) begin
        entry_valid[read_pointer] <= 1'b0;
        read_pointer <= !read_pointer;
      end
      ready_q <= (count_next < 2'd2) && !stall;
    end
  end

  // Capture request data
  always_ff @(posedge clk) begin
    if (push) begin
      entry_addr[write_pointer] <= req_addr;
      entry_op[write_pointer] <= req_op;
      entry_be[write_pointer] <= req_be;
      entry_wdata[write_pointer] <= req_wdata;
      entry_cmpdata[write_pointer] <= req_cmpdata;
      entry_tag[write_pointer] <= req_tag;
    end
  end

  // Keep the head's bank request decoded in a register
  // The grant loop through the request crossbar closes in one cycle. It starts at
  // this flop, and head_pop only selects between values prepared ahead.
  logic [NUM_BANKS-1:0] head_request_q;
  logic [NUM_BANKS-1:0] incoming_request;
  logic [NUM_BANKS-1:0] second_request;
  logic [NUM_BANKS-1:0] kept_request;
  logic                 second_pointer;

  assign second_pointer = !read_pointer;
  assign incoming_request = push ? bank_onehot(req_addr[ADDR_BANK_LSB +: BANK_BITS]) : '0;
  assign second_request = entry_valid[second_pointer] ? bank_onehot(entry_addr[second_pointer][ADDR_BANK_LSB +: BANK_BITS]) : incoming_request;
  assign kept_request = head_valid ? head_request_q : incoming_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_request_q <= '0;
    end else begin
      head_request_q <= head_pop ? second_request : kept_request;
    end
  end

  assign head_request = head_request_q;

  // Drop ready at once when reset asserts
  assign req_ready = ready_q && port_rst_n;

  // Present the head
  assign head_valid = entry_valid[read_pointer];
  assign head_addr = entry_addr[read_pointer];
  assign head_op = entry_op[read_pointer];
  assign head_be = entry_be[read_pointer];
  assign head_wdata = entry_wdata[read_pointer];
  assign head_cmpdata = entry_cmpdata[read_pointer];
  assign head_tag = entry_tag[read_pointer];

  // Register the response
  logic rsp_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= rsp_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    rsp_data <= rsp_in_data;
    rsp_tag <= rsp_in_tag;
    rsp_error <= rsp_in_error;
  end

  assign rsp_valid = rsp_valid_q && port_rst_n;

  // Check the buffer
  assert property (@(posedge clk) disable iff (!rst_n) head_pop |-> head_valid);
  assert property (@(posedge clk) disable iff (!rst_n) push |-> count < 2'd2);
  assert property (@(posedge clk) disable iff (!rst_n) head_request == (head_valid ? bank_onehot(head_addr[ADDR_BANK_LSB +: BANK_BITS]) : '0));

endmodule
