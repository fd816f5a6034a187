// Atomic unit

module atomic_unit
  import humenne_l1d_pkg::*;
(
  input  logic [OP_WIDTH-1:0]   op,
  input  logic                  half,
  input  logic [WORD_WIDTH-1:0] old_word,
  input  logic [WORD_WIDTH-1:0] wdata,
  input  logic [WORD_WIDTH-1:0] cmpdata,
  output logic [WORD_WIDTH-1:0] new_word,
  output logic [WORD_WIDTH-1:0] result
);

  // Select the 32-bit operand
  logic [31:0] old_half;
  assign old_half = half ? old_word[63:32] : old_word[31:0];

  // Add both widths
  logic [63:0] sum_word;
  logic [31:0] sum_half;
  assign sum_word = old_word + wdata;
  assign sum_half = old_half + wdata[31:0];

  // Compare both widths
  logic below_signed_word;
  logic below_unsigned_word;
  logic below_signed_half;
  logic below_unsigned_half;
  logic equal_word;
  logic equal_half;
  assign below_signed_word = $signed(wdata) < $signed(old_word);
  assign below_unsigned_word = wdata < old_word;
  assign below_signed_half = $signed(wdata[31:0]) < $signed(old_half);
  assign below_unsigned_half = wdata[31:0] < old_half;
  assign equal_word = old_word == cmpdata;
  assign equal_half = old_half == cmpdata[31:0];

  // Decide whether the request operand is written
  // A maximum also takes an equal operand, which leaves the same value.
  logic take;
  always_comb begin
    case (op)
      OP_SMIN32: take = below_signed_half;
      OP_SMIN64: take = below_signed_word;
      OP_UMIN32: take = below_unsigned_half;
      OP_UMIN64: take = below_unsigned_word;
      OP_SMAX32: take = !below_signed_half;
      OP_SMAX64: take = !below_signed_word;
      OP_UMAX32: take = !below_unsigned_half;
      OP_UMAX64: take = !below_unsigned_word;
      OP_CAS32:  take = equal_half;
      OP_CAS64:  take = equal_word;
      default:   take = 1'b0;
    endcase
  end

  // Form the new half
  logic [31:0] new_half;
  always_comb begin
    if (op == OP_ADD32) begin
      new_half = sum_half;
    end else if (take) begin
      new_half = wdata[31:0];
    end else begin
      new_half = old_half;
    end
  end

  // Form the new word
  logic wide;
  assign wide = op[0];

  always_comb begin
    if (op == OP_ADD64) begin
      new_word = sum_word;
    end else if (wide) begin
      new_word = take ? wdata : old_word;
    end else if (half) begin
      new_word = {new_half, old_word[31:0]};
    end else begin
      new_word = {old_word[63:32], new_half};
    end
  end

  // Select the response data
  always_comb begin
    if (op == OP_LOAD) begin
      result = old_word;
    end else if (op_is_atomic(op) && wide) begin
      result = old_word;
    end else if (op_is_atomic(op)) begin
      result = {32'b0, old_half};
    end else begin
      result = '0;
    end
  end

endmodule
