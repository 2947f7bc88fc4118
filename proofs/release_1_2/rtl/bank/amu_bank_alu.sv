// Atomic ALU

module amu_bank_alu (
  input  logic [63:0] read_word,
  input  logic [63:0] near_word,
  input  logic [63:0] far_word,
  input  logic        from_near,
  input  logic        from_far,
  input  logic        is_add,
  input  logic        is_swap,
  input  logic        wide,
  input  logic        half,
  input  logic [63:0] addend,
  input  logic [63:0] store,
  output logic [63:0] original,
  output logic [63:0] result,
  output logic        equal,
  output logic        zero_low,
  output logic        zero_high
);

  logic [63:0] old_word;
  logic [32:0] sum_low;
  logic [31:0] sum_high;
  logic        carry;
  logic        equal_low;
  logic        equal_high;
  logic        write_low;
  logic        write_high;
  logic        replace;
  logic [63:0] kept;
  logic [63:0] difference;
  logic [63:0] carry_chain;

  // Select operand
  always_comb begin
    if (from_near) begin
      old_word = near_word;
    end else if (from_far) begin
      old_word = far_word;
    end else begin
      old_word = read_word;
    end
  end

  // Add with the carry cut at bit 32 for a 32-bit operation
  assign sum_low  = {1'b0, old_word[31:0]} + {1'b0, addend[31:0]};
  assign carry    = sum_low[32] & wide;
  assign sum_high = old_word[63:32] + addend[63:32] + {31'd0, carry};

  // Compare
  assign equal_low  = old_word[31:0] == addend[31:0];
  assign equal_high = old_word[63:32] == addend[63:32];

  always_comb begin
    if (wide) begin
      equal = equal_low & equal_high;
    end else if (half) begin
      equal = equal_high;
    end else begin
      equal = equal_low;
    end
  end

  // Build new word
  // An operation that is neither an add nor a swap is a CAS.
  assign write_low  = wide | ~half;
  assign write_high = wide | half;
  assign replace    = is_swap | equal;
  assign kept[31:0]  = (replace & write_low) ? store[31:0] : old_word[31:0];
  assign kept[63:32] = (replace & write_high) ? store[63:32] : old_word[63:32];
  assign result      = is_add ? {sum_high, sum_low[31:0]} : kept;

  // Test for zero without waiting for the sum
  // A sum is zero exactly when every bit of a ^ b equals the carry that a zero sum below would give,
  // which is a | b of the bit below. This keeps release detection off the carry chain.
  assign difference  = old_word ^ addend;
  assign carry_chain = {old_word[62:32] | addend[62:32], carry, old_word[30:0] | addend[30:0], 1'b0};
  // Test the swap value and the old word apart so that the compare only steers the last mux.
  assign zero_low    = is_add ? (difference[31:0] == carry_chain[31:0])
                       : ((replace & write_low) ? (store[31:0] == '0) : (old_word[31:0] == '0));
  assign zero_high   = is_add ? (difference[63:32] == carry_chain[63:32])
                       : ((replace & write_high) ? (store[63:32] == '0) : (old_word[63:32] == '0));

  // Return original value
  always_comb begin
    if (wide) begin
      original = old_word;
    end else if (half) begin
      original = {32'd0, old_word[63:32]};
    end else begin
      original = {32'd0, old_word[31:0]};
    end
  end

endmodule
