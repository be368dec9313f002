// Two-strip line buffer: block-order writes from the decoder, raster readout to the display FIFO.
module line_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Row pairs from the block decoder
  input  logic         lb_write,
  input  logic         lb_strip,
  input  logic [6:0]   lb_block,
  input  logic         lb_pair,
  input  logic [127:0] lb_upper_data,
  input  logic [127:0] lb_lower_data,
  input  logic         lb_strip_done,
  input  logic [6:0]   lb_strip_width_m1,
  output logic [1:0]   lb_strip_free,

  // Entries to the display FIFO
  output logic         fifo_write,
  output logic [63:0]  fifo_data,
  input  logic         fifo_full
);

  // STRIP STATE
  logic [1:0] strip_full;
  logic [6:0] strip_width_m1 [2];
  logic       read_strip;     // oldest full strip
  logic [1:0] full_count;

  // READOUT STATE
  logic [6:0] read_block;
  logic [1:0] read_line;
  logic       issued;         // a word was read in the last cycle
  logic       issue;
  logic       row_end;
  logic       strip_end;
  logic       push;

  assign lb_strip_free = ~strip_full;

  assign issue     = (full_count != 2'd0) && !issued && !fifo_full;
  assign row_end   = read_block == strip_width_m1[read_strip];
  assign strip_end = row_end && (read_line == 2'd3);
  assign push      = lb_write && lb_strip_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strip_full <= 2'b00;
      full_count <= 2'd0;
      read_strip <= 1'b0;
      read_block <= '0;
      read_line  <= '0;
      issued     <= 1'b0;
    end else begin
      issued <= issue;

      // Raster walk over the oldest full strip
      if (issue) begin
        if (row_end) begin
          read_block <= '0;
          read_line  <= read_line + 2'd1;
        end else begin
          read_block <= read_block + 7'd1;
        end
      end

      // Fill and free
      if (push) begin
        strip_full[lb_strip] <= 1'b1;
      end
      if (issue && strip_end) begin
        strip_full[read_strip] <= 1'b0;
      end

      case ({push, issue && strip_end})
        2'b10: full_count <= full_count + 2'd1;
        2'b01: full_count <= full_count - 2'd1;
        default: begin
        end
      endcase

      // The strip filled alone becomes the oldest, otherwise the order moves on at a free
      if (push && (full_count == (issue && strip_end ? 2'd1 : 2'd0))) begin
        read_strip <= lb_strip;
      end else if (issue && strip_end) begin
        read_strip <= !read_strip;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      strip_width_m1[lb_strip] <= lb_strip_width_m1;
    end
  end

  // MACRO ACCESS
  logic [127:0] read_data [4];   // strip 0 upper, strip 0 lower, strip 1 upper, strip 1 lower
  logic [3:0]   write_macro;
  logic [3:0]   read_macro;
  logic [7:0]   write_address;
  logic [7:0]   read_address;
  logic [1:0]   capture_select;
  logic         capture_valid;

  assign write_address = {lb_pair, lb_block};
  assign read_address  = {read_line[0], read_block};

  always_comb begin
    write_macro = '0;
    read_macro  = '0;
    write_macro[{lb_strip, 1'b0}] = lb_write;
    write_macro[{lb_strip, 1'b1}] = lb_write;
    read_macro[{read_strip, read_line[1]}] = issue;
  end

  sram_256x128 u_strip0_upper (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (write_macro[0] || read_macro[0]),
    .write      (write_macro[0]),
    .address    (write_macro[0] ? write_address : read_address),
    .write_data (lb_upper_data),
    .read_data  (read_data[0])
  );

  sram_256x128 u_strip0_lower (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (write_macro[1] || read_macro[1]),
    .write      (write_macro[1]),
    .address    (write_macro[1] ? write_address : read_address),
    .write_data (lb_lower_data),
    .read_data  (read_data[1])
  );

  sram_256x128 u_strip1_upper (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (write_macro[2] || read_macro[2]),
    .write      (write_macro[2]),
    .address    (write_macro[2] ? write_address : read_address),
    .write_data (lb_upper_data),
    .read_data  (read_data[2])
  );

  sram_256x128 u_strip1_lower (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (write_macro[3] || read_macro[3]),
    .write      (write_macro[3]),
    .address    (write_macro[3] ? write_address : read_address),
    .write_data (lb_lower_data),
    .read_data  (read_data[3])
  );

  // The decoder writes only a free strip and the readout reads only a full one
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((write_macro & read_macro) == 4'b0000);
      assert (!(lb_write && strip_full[lb_strip]));
    end
  end

  // FIFO ENTRIES
  logic [127:0] word;
  logic [63:0]  upper_half;
  logic         upper_valid;

  assign word = read_data[capture_select];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      upper_valid   <= 1'b0;
      fifo_write    <= 1'b0;
    end else begin
      capture_valid <= issue;
      upper_valid   <= capture_valid;
      fifo_write    <= capture_valid || upper_valid;
    end
  end

  // Pixels 0 and 1 go first, pixels 2 and 3 a cycle later
  always_ff @(posedge clk) begin
    if (issue) begin
      capture_select <= {read_strip, read_line[1]};
    end
    if (capture_valid) begin
      fifo_data  <= word[63:0];
      upper_half <= word[127:64];
    end else if (upper_valid) begin
      fifo_data <= upper_half;
    end
  end

endmodule
