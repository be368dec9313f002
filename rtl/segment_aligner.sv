// Decoder alignment stage: cuts one component segment out of the previous beat and the R port beat.
module segment_aligner (
  input  logic         clk,
  input  logic         advance,
  input  logic [127:0] previous_beat,
  input  logic [127:0] port_beat,
  input  logic [6:0]   position,       // segment start within previous_beat
  input  logic [7:0]   length,         // 23..128
  input  logic [1:0]   k,
  output logic [127:0] segment,        // zero above length
  output logic [119:0] unary_field,    // segment from bit 8 + 15k on
  output logic [119:0] chunk_zeros     // per 8-bit chunk of the field, bit n set for more than n zeros
);

  // SHIFT AND MASK

  logic [255:0] window;
  logic [127:0] shifted;
  logic [127:0] length_mask;
  logic [127:0] masked;

  assign window  = {port_beat, previous_beat};
  assign shifted = window[{1'b0, position} +: 128];

  // Bits above the segment are cleared so that no unknown port data reaches the unary decode
  always_comb begin
    for (int i = 0; i < 128; i++) begin
      length_mask[i] = (i < length);
    end
  end

  assign masked = shifted & length_mask;

  // UNARY FIELD START

  logic [119:0] field_next;

  always_comb begin
    case (k)
      2'd0:    field_next = masked[127:8];
      2'd1:    field_next = {15'd0, masked[127:23]};
      2'd2:    field_next = {30'd0, masked[127:38]};
      default: field_next = {45'd0, masked[127:53]};
    endcase
  end

  // ZERO COUNTS PER CHUNK

  // Counted here rather than in the unary stage, which has the longer path.
  logic [119:0] chunk_zeros_next;

  always_comb begin
    for (int c = 0; c < 15; c++) begin
      int unsigned count;
      count = 0;
      for (int l = 0; l < 8; l++) begin
        count = count + {31'd0, !field_next[8*c + l]};
      end
      for (int n = 0; n < 8; n++) begin
        chunk_zeros_next[8*c + n] = (count > n);
      end
    end
  end

  // STAGE REGISTER

  always_ff @(posedge clk) begin
    if (advance) begin
      segment     <= masked;
      unary_field <= field_next;
      chunk_zeros <= chunk_zeros_next;
    end
  end

endmodule
