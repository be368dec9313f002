// Coded segment from seed, remainders and unary end positions, or the raw samples.
module code_generator (
  input  logic         raw,
  input  logic [1:0]   k,
  input  logic [6:0]   length,
  input  logic [127:0] samples,
  input  logic [44:0]  remainders,
  input  logic [6:0]   unary_ends [15],
  output logic [127:0] bits
);

  // UNARY FIELD
  // A residual's terminating zero can never sit below bit 7 + its index, so lower comparators are left out.
  logic [127:0] terminators;
  logic [127:0] unary_span;
  logic [6:0]   unary_start;

  assign unary_start = 7'd8 + 7'd15 * {5'd0, k};

  always_comb begin
    for (int position = 0; position < 128; position++) begin
      terminators[position] = 1'b0;
      for (int residual = 1; residual < 16; residual++) begin
        if (position >= 7 + residual) begin
          terminators[position] = terminators[position] | (unary_ends[residual-1] == 7'(position));
        end
      end
      unary_span[position] = (7'(position) >= unary_start) && (7'(position) < length);
    end
  end

  // SEGMENT
  logic [127:0] coded;

  always_comb begin
    coded = unary_span & ~terminators;
    coded[7:0] = samples[7:0];
    coded[52:8] = coded[52:8] | remainders;
  end

  assign bits = raw ? samples : coded;

endmodule
