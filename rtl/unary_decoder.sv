// Decoder unary stage: finds the fifteen quotients, merges the remainders and unfolds the residuals.
module unary_decoder (
  input  logic         clk,
  input  logic         advance,
  input  logic [127:0] segment,
  input  logic [119:0] unary_field,
  input  logic [119:0] chunk_zeros,      // per 8-bit chunk, bit n set for more than n zeros
  input  logic         raw,
  input  logic [1:0]   k,
  output logic [127:0] values           // seed or raw sample 0, then residuals or raw samples, 8 bits each
);

  localparam int CHUNKS = 15;            // 8-bit chunks of the unary field

  // CHUNK SUMMARIES

  // For each chunk: the run of ones in front of each of its zeros (counted from the chunk start for
  // the first one), and the ones behind its last zero.
  logic [2:0]  chunk_run   [CHUNKS][8];
  logic [2:0]  chunk_trail [CHUNKS];
  logic        chunk_open  [CHUNKS];     // chunk holds at least one zero

  always_comb begin
    for (int c = 0; c < CHUNKS; c++) begin
      int unsigned count;
      logic [2:0]  run;
      count = 0;
      run   = 3'd0;
      for (int m = 0; m < 8; m++) begin
        chunk_run[c][m] = 3'd0;
      end
      for (int l = 0; l < 8; l++) begin
        if (!unary_field[8*c + l]) begin
          chunk_run[c][count[2:0]] = run;
          count = count + 1;
          run   = 3'd0;
        end else begin
          run = run + 3'd1;
        end
      end
      chunk_trail[c] = run;
      chunk_open[c]  = chunk_zeros[8*c];
    end
  end

  // ZEROS BEFORE EACH CHUNK

  // Counts are thermometer codes saturating at 15, so a sum is an OR of ANDs.
  function automatic logic [15:1] thermometer_sum(input logic [15:1] a, input logic [15:1] b);
    logic [15:0] x;
    logic [15:0] y;
    logic [15:1] result;
    x = {a, 1'b1};
    y = {b, 1'b1};
    for (int n = 1; n <= 15; n++) begin
      result[n] = 1'b0;
      for (int j = 0; j <= n; j++) begin
        result[n] = result[n] | (x[j] & y[n-j]);
      end
    end
    return result;
  endfunction

  logic [15:1] prefix [5][CHUNKS-1];     // Kogge-Stone over chunks 0..13
  logic [15:1] zeros_before [CHUNKS];
  logic [14:0] zeros_equal  [CHUNKS];    // one-hot of zeros_before, 0..14

  always_comb begin
    for (int c = 0; c < CHUNKS - 1; c++) begin
      prefix[0][c] = {7'd0, chunk_zeros[8*c +: 8]};
    end
    for (int level = 1; level <= 4; level++) begin
      for (int c = 0; c < CHUNKS - 1; c++) begin
        if (c >= (1 << (level - 1))) begin
          prefix[level][c] = thermometer_sum(prefix[level-1][c], prefix[level-1][c - (1 << (level - 1))]);
        end else begin
          prefix[level][c] = prefix[level-1][c];
        end
      end
    end

    zeros_before[0] = '0;
    for (int c = 1; c < CHUNKS; c++) begin
      zeros_before[c] = prefix[4][c-1];
    end

    for (int c = 0; c < CHUNKS; c++) begin
      logic [16:0] at_least;
      at_least = {1'b0, zeros_before[c], 1'b1};
      for (int n = 0; n < 15; n++) begin
        zeros_equal[c][n] = at_least[n] & !at_least[n+1];
      end
    end
  end

  // RUN INTO EACH CHUNK

  // The quotient of a chunk's first zero also counts the ones since the last zero of an earlier
  // chunk, which is 8 per zero-free chunk between plus that chunk's trailing ones.
  logic [6:0] carried_run [CHUNKS];
  logic [6:0] first_quotient [CHUNKS];

  always_comb begin
    for (int c = 0; c < CHUNKS; c++) begin
      carried_run[c] = 7'(8 * c);
      for (int earlier = 0; earlier < c; earlier++) begin
        if (chunk_open[earlier]) begin
          carried_run[c] = {4'(c - 1 - earlier), chunk_trail[earlier]};
        end
      end
      first_quotient[c] = carried_run[c] + {4'd0, chunk_run[c][0]};
    end
  end

  // QUOTIENT SELECTION

  // Zero i of the field is zero m of chunk c when zeros_before[c] = i - 1 - m.
  logic [6:0] quotient [1:15];

  always_comb begin
    for (int i = 1; i <= 15; i++) begin
      quotient[i] = 7'd0;
      for (int c = 0; c < CHUNKS; c++) begin
        if (zeros_equal[c][i-1]) begin
          quotient[i] = quotient[i] | (chunk_open[c] ? first_quotient[c] : 7'd0);
        end
        for (int m = 1; m < 8; m++) begin
          if (m <= i - 1 && zeros_equal[c][i-1-m]) begin
            quotient[i] = quotient[i] | {4'd0, chunk_run[c][m]};
          end
        end
      end
    end
  end

  // REMAINDER MERGE AND UNFOLD

  // Only the low 8 bits of each residual matter, because the samples are rebuilt modulo 256.
  logic [127:0] values_next;

  always_comb begin
    values_next[7:0] = segment[7:0];
    for (int i = 1; i <= 15; i++) begin
      logic [8:0] folded;
      case (k)
        2'd0:    folded = {2'd0, quotient[i]};
        2'd1:    folded = {1'b0, quotient[i], segment[8 + (i - 1)]};
        2'd2:    folded = {quotient[i], segment[8 + 2*(i - 1) +: 2]};
        default: folded = {quotient[i][5:0], segment[8 + 3*(i - 1) +: 3]};
      endcase
      values_next[8*i +: 8] = folded[8:1] ^ {8{folded[0]}};
    end
    if (raw) begin
      values_next = segment;
    end
  end

  // STAGE REGISTER

  always_ff @(posedge clk) begin
    if (advance) begin
      values <= values_next;
    end
  end

endmodule
