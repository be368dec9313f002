// Tile former: collects four block rows into a pixel block and sends its four component blocks.
module tile_former (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         job_start,
  input  logic [6:0]   desc_width_m1,
  input  logic [9:0]   desc_height_m1,
  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [127:0] beat_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         beat_last,       // checked by the pixel port
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         comp_valid,
  input  logic         comp_ready,
  output logic [127:0] comp_samples,
  output logic [1:0]   comp_index,
  output logic         comp_block_last,
  output logic         comp_job_last,
  output logic         former_idle
);

  // BLOCK BUFFERS
  logic [127:0] block_rows [2][4];
  logic [1:0]   buffer_full;
  logic [1:0]   buffer_strip_last;
  logic [1:0]   buffer_job_last;

  // WRITE SIDE
  logic       write_buffer;
  logic [1:0] write_row;
  logic [6:0] block_column;
  logic [9:0] strip_row;
  logic       beat_take;
  logic       block_filled;
  logic       filled_strip_last;
  logic       filled_job_last;

  assign beat_ready = !buffer_full[write_buffer];
  assign beat_take = beat_valid && beat_ready;
  assign block_filled = beat_take && (write_row == 2'd3);
  assign filled_strip_last = (block_column == desc_width_m1);
  assign filled_job_last = filled_strip_last && (strip_row == desc_height_m1);

  always_ff @(posedge clk) begin
    if (beat_take) begin
      block_rows[write_buffer][write_row] <= beat_data;
    end
    if (block_filled) begin
      buffer_strip_last[write_buffer] <= filled_strip_last;
      buffer_job_last[write_buffer] <= filled_job_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || job_start) begin
      write_buffer <= 1'b0;
      write_row <= '0;
      block_column <= '0;
      strip_row <= '0;
    end else if (beat_take) begin
      write_row <= write_row + 1'b1;
      if (block_filled) begin
        write_buffer <= !write_buffer;
        if (filled_strip_last) begin
          block_column <= '0;
          strip_row <= strip_row + 1'b1;
        end else begin
          block_column <= block_column + 1'b1;
        end
      end
    end
  end

  // READ SIDE
  logic         read_buffer;
  logic [1:0]   read_component;
  logic         output_load;
  logic         block_drained;
  logic [127:0] component_samples;

  assign output_load = buffer_full[read_buffer] && (!comp_valid || comp_ready);
  assign block_drained = output_load && (read_component == 2'd3);

  // Sample i = 4 * row + column sits at byte (4 * column + component) of row beat
  always_comb begin
    for (int row = 0; row < 4; row++) begin
      for (int column = 0; column < 4; column++) begin
        component_samples[8*(4*row+column) +: 8] = block_rows[read_buffer][row][32*column + 8*read_component +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      comp_samples <= component_samples;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || job_start) begin
      read_buffer <= 1'b0;
      read_component <= '0;
      comp_valid <= 1'b0;
      comp_index <= '0;
      comp_block_last <= 1'b0;
      comp_job_last <= 1'b0;
    end else if (output_load) begin
      read_component <= read_component + 1'b1;
      comp_valid <= 1'b1;
      comp_index <= read_component;
      comp_block_last <= block_drained && buffer_strip_last[read_buffer];
      comp_job_last <= block_drained && buffer_job_last[read_buffer];
      if (block_drained) begin
        read_buffer <= !read_buffer;
      end
    end else if (comp_ready) begin
      comp_valid <= 1'b0;
    end
  end

  // BUFFER STATE
  always_ff @(posedge clk) begin
    if (!rst_n || job_start) begin
      buffer_full <= '0;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (block_filled && write_buffer == buffer[0]) begin
          buffer_full[buffer] <= 1'b1;
        end else if (block_drained && read_buffer == buffer[0]) begin
          buffer_full[buffer] <= 1'b0;
        end
      end
    end
  end

  // IDLE
  // A partly filled block counts as idle, because the pixel port wakes the encoder for the next row.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      former_idle <= 1'b1;
    end else begin
      former_idle <= !(block_filled || (buffer_full != 2'b00) || comp_valid);
    end
  end

endmodule
