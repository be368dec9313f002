// Block encoder: residuals, k choice and Golomb-Rice segment generation per component block.
module block_encoder #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         comp_valid,
  output logic         comp_ready,
  input  logic [127:0] comp_samples,
  input  logic [1:0]   comp_index,
  input  logic         comp_block_last,
  input  logic         comp_job_last,
  output logic         seg_valid,
  input  logic         seg_ready,
  output logic [127:0] seg_bits,
  output logic [7:0]   seg_length,
  output logic         seg_raw,
  output logic [1:0]   seg_k,
  output logic [1:0]   seg_index,
  output logic         seg_strip_last,
  output logic         seg_job_last,
  output logic         coder_idle
);

  // Below 16 lanes each component takes two passes over its samples.
  localparam int PASSES = (LANES >= 16) ? 1 : 2;

  // PIPELINE CONTROL
  // Every stage moves together, so a stall from the packer holds the whole pipeline.
  logic advance;
  logic pass_index;
  logic last_pass;

  assign advance = !seg_valid || seg_ready;
  assign last_pass = (PASSES == 1) || pass_index;
  assign comp_ready = advance && last_pass;

  always_ff @(posedge clk) begin
    if (!rst_n || PASSES == 1) begin
      pass_index <= 1'b0;
    end else if (advance && comp_valid) begin
      pass_index <= !pass_index;
    end
  end

  // RESIDUALS
  logic [9:0] lane_folded [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [7:0] sample;
    logic [7:0] up;
    logic [7:0] left;
    logic [7:0] up_left;
    logic       use_up;
    logic       use_left;
    logic       active;
    logic [9:0] folded;

    always_comb begin
      sample = '0;
      up = '0;
      left = '0;
      up_left = '0;
      use_up = 1'b0;
      use_left = 1'b0;
      active = 1'b0;
      for (int pass = 0; pass < PASSES; pass++) begin
        if (pass_index == pass[0]) begin
          for (int index = 1; index < 16; index++) begin
            if (index == pass * LANES + lane) begin
              active = 1'b1;
              sample = comp_samples[8*index +: 8];
              up = comp_samples[8*((index >= 4) ? index - 4 : 0) +: 8];
              left = comp_samples[8*((index % 4 != 0) ? index - 1 : 0) +: 8];
              up_left = comp_samples[8*((index >= 5) ? index - 5 : 0) +: 8];
              use_up = (index >= 4);
              use_left = (index % 4 != 0);
            end
          end
        end
      end
    end

    residual_folder u_residual_folder (
      .sample   (sample),
      .up       (up),
      .left     (left),
      .up_left  (up_left),
      .use_up   (use_up),
      .use_left (use_left),
      .folded   (folded)
    );

    assign lane_folded[lane] = folded & {10{active}};
  end

  logic [9:0]   residual_folded [LANES];
  logic         residual_valid;
  logic         residual_pass;
  logic [127:0] residual_samples;
  logic [1:0]   residual_index;
  logic         residual_strip_last;
  logic         residual_job_last;

  always_ff @(posedge clk) begin
    if (advance) begin
      residual_folded <= lane_folded;
      residual_pass <= pass_index;
      residual_samples <= comp_samples;
      residual_index <= comp_index;
      residual_strip_last <= comp_block_last;
      residual_job_last <= comp_job_last;
    end
  end

  // BIT-PLANE COUNTS
  // Sum over i of (u_i >> k) equals the sum over bit planes b >= k of count_b << (b - k).
  logic [4:0]   plane_sum [10];
  logic [3:0]   plane_count [10];
  logic [9:0]   count_folded [1:15];
  logic         count_valid;
  logic [127:0] count_samples;
  logic [1:0]   count_index;
  logic         count_strip_last;
  logic         count_job_last;

  always_comb begin
    for (int plane = 0; plane < 10; plane++) begin
      plane_sum[plane] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        plane_sum[plane] = plane_sum[plane] + 5'(residual_folded[lane][plane]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int plane = 0; plane < 10; plane++) begin
        if (residual_pass) begin
          plane_count[plane] <= plane_count[plane] + plane_sum[plane][3:0];
        end else begin
          plane_count[plane] <= plane_sum[plane][3:0];
        end
      end
      for (int pass = 0; pass < PASSES; pass++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (residual_pass == pass[0] && pass * LANES + lane >= 1 && pass * LANES + lane < 16) begin
            count_folded[pass*LANES+lane] <= residual_folded[lane];
          end
        end
      end
      count_samples <= residual_samples;
      count_index <= residual_index;
      count_strip_last <= residual_strip_last;
      count_job_last <= residual_job_last;
    end
  end

  // LENGTH SUMS
  // L(k) = 8 + 15k + sum(q + 1), held saturated at 128 since any such length means raw.
  logic [14:0]  length_total [4];
  logic [7:0]   sum_length [4];
  logic [9:0]   sum_folded [1:15];
  logic         sum_valid;
  logic [127:0] sum_samples;
  logic [1:0]   sum_index;
  logic         sum_strip_last;
  logic         sum_job_last;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      length_total[k] = 15'(23 + 15 * k);
      for (int plane = k; plane < 10; plane++) begin
        length_total[k] = length_total[k] + (15'(plane_count[plane]) << (plane - k));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int k = 0; k < 4; k++) begin
        sum_length[k] <= (length_total[k] >= 15'd128) ? 8'd128 : length_total[k][7:0];
      end
      sum_folded <= count_folded;
      sum_samples <= count_samples;
      sum_index <= count_index;
      sum_strip_last <= count_strip_last;
      sum_job_last <= count_job_last;
    end
  end

  // K CHOICE
  logic [1:0]   best_k;
  logic         best_raw;
  logic [6:0]   best_length;
  logic [6:0]   step [15];
  logic [44:0]  remainder_field;
  logic [1:0]   choice_k;
  logic         choice_raw;
  logic [6:0]   choice_length;
  logic [6:0]   choice_step [15];
  logic [44:0]  choice_remainders;
  logic         choice_valid;
  logic [127:0] choice_samples;
  logic [1:0]   choice_index;
  logic         choice_strip_last;
  logic         choice_job_last;

  always_comb begin
    if (sum_length[0] <= sum_length[1] && sum_length[0] <= sum_length[2] && sum_length[0] <= sum_length[3]) begin
      best_k = 2'd0;
    end else if (sum_length[1] <= sum_length[2] && sum_length[1] <= sum_length[3]) begin
      best_k = 2'd1;
    end else if (sum_length[2] <= sum_length[3]) begin
      best_k = 2'd2;
    end else begin
      best_k = 2'd3;
    end
    best_raw = sum_length[0][7] && sum_length[1][7] && sum_length[2][7] && sum_length[3][7];
    best_length = sum_length[best_k][6:0];
  end

  // Quotients are kept modulo 128, which is exact whenever the segment is coded.
  always_comb begin
    for (int residual = 1; residual < 16; residual++) begin
      step[residual-1] = sum_folded[residual][{2'd0, best_k} +: 7] + 7'd1;
    end
    step[0] = step[0] + 7'd7 + 7'd15 * {5'd0, best_k};
    remainder_field = '0;
    for (int residual = 1; residual < 16; residual++) begin
      case (best_k)
        2'd1: remainder_field[residual-1] = sum_folded[residual][0];
        2'd2: remainder_field[2*(residual-1) +: 2] = sum_folded[residual][1:0];
        2'd3: remainder_field[3*(residual-1) +: 3] = sum_folded[residual][2:0];
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      choice_k <= best_raw ? 2'd0 : best_k;
      choice_raw <= best_raw;
      choice_length <= best_raw ? 7'd0 : best_length;
      choice_step <= step;
      choice_remainders <= remainder_field;
      choice_samples <= sum_samples;
      choice_index <= sum_index;
      choice_strip_last <= sum_strip_last;
      choice_job_last <= sum_job_last;
    end
  end

  // UNARY POSITIONS
  // Prefix sums of the steps give the bit position of each residual's terminating zero.
  logic [6:0]   prefix [5][15];
  logic [1:0]   position_k;
  logic         position_raw;
  logic [6:0]   position_length;
  logic [6:0]   position_ends [15];
  logic [44:0]  position_remainders;
  logic         position_valid;
  logic [127:0] position_samples;
  logic [1:0]   position_index;
  logic         position_strip_last;
  logic         position_job_last;

  always_comb begin
    prefix[0] = choice_step;
    for (int level = 0; level < 4; level++) begin
      for (int residual = 0; residual < 15; residual++) begin
        if (residual >= (1 << level)) begin
          prefix[level+1][residual] = prefix[level][residual] + prefix[level][residual-(1<<level)];
        end else begin
          prefix[level+1][residual] = prefix[level][residual];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      position_k <= choice_k;
      position_raw <= choice_raw;
      position_length <= choice_length;
      position_ends <= prefix[4];
      position_remainders <= choice_remainders;
      position_samples <= choice_samples;
      position_index <= choice_index;
      position_strip_last <= choice_strip_last;
      position_job_last <= choice_job_last;
    end
  end

  // CODE GENERATION
  logic [127:0] generated_bits;

  code_generator u_code_generator (
    .raw        (position_raw),
    .k          (position_k),
    .length     (position_length),
    .samples    (position_samples),
    .remainders (position_remainders),
    .unary_ends (position_ends),
    .bits       (generated_bits)
  );

  always_ff @(posedge clk) begin
    if (advance) begin
      seg_bits <= generated_bits;
      seg_length <= position_raw ? 8'd128 : {1'b0, position_length};
      seg_raw <= position_raw;
      seg_k <= position_k;
      seg_index <= position_index;
      seg_strip_last <= position_strip_last;
      seg_job_last <= position_job_last;
    end
  end

  // STAGE VALIDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      residual_valid <= 1'b0;
      count_valid <= 1'b0;
      sum_valid <= 1'b0;
      choice_valid <= 1'b0;
      position_valid <= 1'b0;
      seg_valid <= 1'b0;
    end else if (advance) begin
      residual_valid <= comp_valid;
      count_valid <= residual_valid && ((PASSES == 1) || residual_pass);
      sum_valid <= count_valid;
      choice_valid <= sum_valid;
      position_valid <= choice_valid;
      seg_valid <= position_valid;
    end
  end

  // IDLE
  // Registered from this cycle's state and input, which covers every cause of the next state change.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coder_idle <= 1'b1;
    end else begin
      coder_idle <= !(comp_valid || pass_index || residual_valid || count_valid || sum_valid
                      || choice_valid || position_valid || seg_valid);
    end
  end

endmodule
