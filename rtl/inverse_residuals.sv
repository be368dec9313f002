// Decoder inverse stage: rebuilds the sixteen samples of a component block from seed and residuals.
module inverse_residuals (
  input  logic [127:0] values,          // seed or raw sample 0, then residuals or raw samples
  input  logic         raw,
  output logic [127:0] samples
);

  // Each sample is the seed plus every residual above and to the left of it, so rows are summed
  // first and the row sums then added down the columns, all modulo 256.
  logic [7:0] row_sum [4][4];
  logic [7:0] block_sum [4][4];

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 4; c++) begin
        if (c == 0) begin
          row_sum[r][c] = values[8*(4*r) +: 8];
        end else begin
          row_sum[r][c] = row_sum[r][c-1] + values[8*(4*r + c) +: 8];
        end
        if (r == 0) begin
          block_sum[r][c] = row_sum[r][c];
        end else begin
          block_sum[r][c] = block_sum[r-1][c] + row_sum[r][c];
        end
      end
    end

    for (int i = 0; i < 16; i++) begin
      samples[8*i +: 8] = raw ? values[8*i +: 8] : block_sum[i / 4][i % 4];
    end
  end

endmodule
