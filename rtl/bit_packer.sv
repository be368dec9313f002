// Bit packer: appends segments into strip data words and sends data and header bursts.
module bit_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         job_start,
  input  logic [31:0]  desc_header_base,
  input  logic [31:0]  desc_data_base,
  input  logic [15:0]  desc_data_pitch,
  input  logic [6:0]   desc_width_m1,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]   desc_height_m1,  // the job ends with seg_job_last
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         seg_valid,
  output logic         seg_ready,
  input  logic [127:0] seg_bits,
  input  logic [7:0]   seg_length,
  input  logic         seg_raw,
  input  logic [1:0]   seg_k,
  input  logic [1:0]   seg_index,
  input  logic         seg_strip_last,
  input  logic         seg_job_last,
  input  logic         former_idle,
  input  logic         coder_idle,
  output logic         wr_addr_valid,
  input  logic         wr_addr_ready,
  output logic [39:0]  wr_addr,
  output logic [7:0]   wr_len,
  output logic [3:0]   wr_id,
  output logic         wr_data_valid,
  input  logic         wr_data_ready,
  output logic [127:0] wr_data,
  output logic         wr_data_last,
  output logic         enc_idle,
  output logic         enc_issued,
  output logic [31:0]  words_written
);

  typedef enum logic [1:0] {
    HEADER_FILL,
    HEADER_READY,
    HEADER_SENDING
  } header_state_t;

  // PACKING STATE
  logic [16:0]  strip_offset;       // bits packed in the current strip
  logic [127:0] window_low;         // partial word at strip_offset / 128
  logic [127:0] window_high;
  logic         word_pending;       // window_low is complete, window_high holds the partial word
  logic         flush_pending;
  logic         strip_open;
  logic         job_last_taken;
  logic         job_packed;
  logic [6:0]   block_count;        // wraps to 0 after block 127, while flush_pending is set
  logic         pack_parity;

  // HEADER COLLECTION
  logic [16:0]  header_offset;
  logic [29:0]  header_fields;      // R, G and B fields of the block
  logic         header_write_pending;
  logic [7:0]   header_write_address;
  logic [63:0]  header_write_data;

  // HEADER DRAIN
  header_state_t header_state;
  logic [1:0]   header_strips_pending;
  logic         drain_parity;
  logic [4:0]   drain_burst;
  logic [2:0]   drain_slot;
  logic         drain_read_valid;
  logic [1:0]   drain_read_slot;
  logic [63:0]  header_buffer [4];
  logic [39:0]  header_burst_address;
  logic [31:0]  header_strip_base;

  // DATA BURSTS
  logic         data_strip_pending; // strip packed, its last bursts not yet issued
  logic [9:0]   data_strip_words;
  logic [9:0]   data_burst_word;
  logic [39:0]  data_burst_address;
  logic [31:0]  data_strip_base;

  // ISSUE AND WRITE DATA
  logic         last_issue_header;
  logic [3:0]   order_is_header;
  logic [2:0]   order_beats_m1 [4];
  logic [1:0]   order_write_pointer;
  logic [1:0]   order_read_pointer;
  logic [2:0]   order_count;
  logic [2:0]   write_beat;
  logic         write_beat_is_word;
  logic         packer_idle;

  // WORD FIFO
  logic         fifo_push;
  logic [127:0] fifo_push_data;
  logic         fifo_pop;
  logic [127:0] fifo_head;
  logic         fifo_empty;
  logic         fifo_full;

  word_fifo #(
    .WIDTH (128),
    .DEPTH (8)
  ) u_word_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (job_start),
    .push      (fifo_push),
    .push_data (fifo_push_data),
    .pop       (fifo_pop),
    .head_data (fifo_head),
    .empty     (fifo_empty),
    .full      (fifo_full)
  );

  // SEGMENT ACCEPT
  // A word that completes while the FIFO is full waits in the window, so a push and a pop can meet
  // in one cycle without a path from the write channel to seg_ready.
  logic strip_may_open;
  logic segment_take;
  logic strip_packed;
  logic pending_push;

  assign strip_may_open = !data_strip_pending && (header_strips_pending != 2'd2);
  assign seg_ready = (!word_pending || !fifo_full) && !flush_pending && (strip_open || strip_may_open);
  assign segment_take = seg_valid && seg_ready;
  assign pending_push = word_pending && !fifo_full;

  // OFFSET LOOP AND SHIFTER
  // The shift amount comes straight from strip_offset, so the adder below is not in front of the shifter.
  logic [6:0]   bit_position;
  logic [127:0] window_base;
  logic [255:0] shifted_bits;
  logic [255:0] merged_bits;
  logic         word_crossed;
  logic         crossed_push;

  assign bit_position = strip_offset[6:0];
  assign window_base = word_pending ? window_high : window_low;
  assign shifted_bits = {128'b0, seg_bits} << bit_position;
  assign merged_bits = shifted_bits | {128'b0, window_base};
  assign word_crossed = ({1'b0, bit_position} + seg_length) > 8'd127;
  assign crossed_push = segment_take && word_crossed && !word_pending && !fifo_full;

  // The last word of a strip goes in a cycle of its own, once the FIFO has room.
  assign strip_packed = flush_pending && !word_pending && !fifo_full;
  assign fifo_push = pending_push || crossed_push || (strip_packed && (bit_position != 7'd0));
  assign fifo_push_data = (word_pending || flush_pending) ? window_low : merged_bits[127:0];

  always_ff @(posedge clk) begin
    if (!rst_n || job_start) begin
      strip_offset <= '0;
      window_low <= '0;
      window_high <= '0;
      word_pending <= 1'b0;
      flush_pending <= 1'b0;
      strip_open <= 1'b0;
      job_last_taken <= 1'b0;
      job_packed <= 1'b0;
      block_count <= '0;
      pack_parity <= 1'b0;
    end else if (strip_packed) begin
      strip_offset <= '0;
      window_low <= '0;
      flush_pending <= 1'b0;
      strip_open <= 1'b0;
      block_count <= '0;
      pack_parity <= !pack_parity;
      job_packed <= job_last_taken;
    end else if (segment_take) begin
      strip_offset <= strip_offset + 17'(seg_length);
      strip_open <= 1'b1;
      if (!word_crossed) begin
        window_low <= merged_bits[127:0];
        word_pending <= 1'b0;
      end else if (crossed_push) begin
        window_low <= merged_bits[255:128];
      end else begin
        window_low <= merged_bits[127:0];
        window_high <= merged_bits[255:128];
        word_pending <= 1'b1;
      end
      if (seg_index == 2'd3) begin
        block_count <= block_count + 1'b1;
      end
      if (seg_strip_last) begin
        flush_pending <= 1'b1;
      end
      if (seg_job_last) begin
        job_last_taken <= 1'b1;
      end
    end else if (pending_push) begin
      window_low <= window_high;
      word_pending <= 1'b0;
    end
  end

  // HEADER FIELDS
  logic [9:0] segment_field;

  assign segment_field = seg_raw ? 10'd1 : {seg_length[6:0], seg_k, 1'b0};

  always_ff @(posedge clk) begin
    if (segment_take) begin
      case (seg_index)
        2'd0: begin
          header_offset <= strip_offset;
          header_fields[9:0] <= segment_field;
        end
        2'd1: header_fields[19:10] <= segment_field;
        2'd2: header_fields[29:20] <= segment_field;
        default: begin
          header_write_data <= {segment_field, header_fields, 7'd0, header_offset};
          header_write_address <= {pack_parity, block_count};
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || job_start) begin
      header_write_pending <= 1'b0;
    end else begin
      header_write_pending <= segment_take && (seg_index == 2'd3);
    end
  end

  // HEADER TABLE
  logic [6:0]  header_beats;        // ceil(W / 2)
  logic [6:0]  remaining_beats;
  logic        drain_two_beats;
  logic        drain_last_burst;
  logic [2:0]  drain_slots_needed;
  logic [6:0]  drain_block;
  logic        drain_filling;
  logic        drain_read_issue;
  logic        drain_zero_fill;
  logic        table_enable;
  logic [7:0]  table_address;
  logic [63:0] table_read_data;

  assign header_beats = {1'b0, desc_width_m1[6:1]} + 7'd1;
  assign remaining_beats = header_beats - {drain_burst, 1'b0};
  assign drain_two_beats = (remaining_beats > 7'd1);
  assign drain_last_burst = (remaining_beats < 7'd3);
  assign drain_slots_needed = drain_two_beats ? 3'd4 : 3'd2;
  assign drain_block = {drain_burst, drain_slot[1:0]};
  assign drain_filling = (header_state == HEADER_FILL) && (header_strips_pending != 2'd0)
                         && (drain_slot != drain_slots_needed);
  assign drain_read_issue = drain_filling && (drain_block <= desc_width_m1) && !header_write_pending;
  assign drain_zero_fill = drain_filling && (drain_block > desc_width_m1);

  assign table_enable = header_write_pending || drain_read_issue;
  assign table_address = header_write_pending ? header_write_address : {drain_parity, drain_block};

  sram_256x64 u_header_table (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (table_enable),
    .write      (header_write_pending),
    .address    (table_address),
    .write_data (header_write_data),
    .read_data  (table_read_data)
  );

  // HEADER DRAIN
  logic issue_header;
  logic issue_data;
  logic write_load;
  logic write_head_is_header;
  logic write_burst_end;

  always_ff @(posedge clk) begin
    if (drain_read_valid) begin
      header_buffer[drain_read_slot] <= table_read_data;
    end
    if (drain_zero_fill) begin
      header_buffer[drain_slot[1:0]] <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || job_start) begin
      header_state <= HEADER_FILL;
      header_strips_pending <= '0;
      drain_parity <= 1'b0;
      drain_burst <= '0;
      drain_slot <= '0;
      drain_read_valid <= 1'b0;
      drain_read_slot <= '0;
      header_strip_base <= desc_header_base;
      header_burst_address <= {desc_header_base, 8'd0};
    end else begin
      drain_read_valid <= drain_read_issue;
      drain_read_slot <= drain_slot[1:0];
      header_strips_pending <= header_strips_pending + 2'(strip_packed) - 2'(issue_header && drain_last_burst);

      if (drain_read_issue || drain_zero_fill) begin
        drain_slot <= drain_slot + 1'b1;
      end

      case (header_state)
        HEADER_FILL: begin
          if ((header_strips_pending != 2'd0) && (drain_slot == drain_slots_needed)) begin
            header_state <= HEADER_READY;
          end
        end
        HEADER_READY: begin
          if (issue_header) begin
            header_state <= HEADER_SENDING;
            drain_slot <= '0;
            if (drain_last_burst) begin
              drain_burst <= '0;
              drain_parity <= !drain_parity;
              header_strip_base <= header_strip_base + 32'd4;
              header_burst_address <= {header_strip_base + 32'd4, 8'd0};
            end else begin
              drain_burst <= drain_burst + 1'b1;
              header_burst_address <= header_burst_address + 40'd32;
            end
          end
        end
        default: begin
          if (write_load && write_head_is_header && write_burst_end) begin
            header_state <= HEADER_FILL;
          end
        end
      endcase
    end
  end

  // DATA BURST SELECTION
  // A burst is full once its eighth word has started. While 16 more blocks of the strip remain, their
  // segments add at least 64 * 23 bits, so a burst is issued early once six of its words are complete.
  // This keeps the write channel busy on raw content, where the FIFO alone holds too few words.
  logic [9:0]  words_started;
  logic [9:0]  words_known;
  logic [10:0] words_available;     // negative after an early burst
  logic [10:0] words_complete_ahead;
  logic        strip_far_from_end;
  logic        data_burst_full;
  logic        data_burst_wanted;
  logic        data_strip_issued;
  logic [2:0]  data_burst_beats_m1;

  assign words_started = strip_offset[16:7] + 10'(bit_position != 7'd0);
  assign words_known = data_strip_pending ? data_strip_words : words_started;
  assign words_available = {1'b0, words_known} - {1'b0, data_burst_word};
  assign words_complete_ahead = {1'b0, strip_offset[16:7]} - {1'b0, data_burst_word};
  assign strip_far_from_end = !flush_pending && (({1'b0, block_count} + 8'd16) <= {1'b0, desc_width_m1});
  assign data_burst_full = (!words_available[10] && (words_available >= 11'd8))
                           || (!data_strip_pending && strip_far_from_end && !words_complete_ahead[10]
                               && (words_complete_ahead >= 11'd6));
  assign data_burst_wanted = data_burst_full || (data_strip_pending && (words_available != 11'd0));
  assign data_strip_issued = data_strip_pending && (words_available == 11'd0);
  assign data_burst_beats_m1 = data_burst_full ? 3'd7 : 3'(words_available - 11'd1);

  always_ff @(posedge clk) begin
    if (!rst_n || job_start) begin
      data_strip_pending <= 1'b0;
      data_strip_words <= '0;
      data_burst_word <= '0;
      data_strip_base <= desc_data_base;
      data_burst_address <= {desc_data_base, 8'd0};
    end else if (data_strip_issued) begin
      data_strip_pending <= 1'b0;
      data_burst_word <= '0;
      data_strip_base <= data_strip_base + 32'(desc_data_pitch);
      data_burst_address <= {data_strip_base + 32'(desc_data_pitch), 8'd0};
    end else begin
      if (strip_packed) begin
        data_strip_pending <= 1'b1;
        data_strip_words <= words_started;
      end
      if (issue_data) begin
        data_burst_word <= data_burst_word + 10'(data_burst_beats_m1) + 10'd1;
        data_burst_address <= data_burst_address + 40'd128;
      end
    end
  end

  // BURST ARBITER
  logic address_free;
  logic issue_allowed;
  logic pick_header;

  assign address_free = !wr_addr_valid || wr_addr_ready;
  assign issue_allowed = address_free && (order_count != 3'd4);
  assign pick_header = (header_state == HEADER_READY) && (!data_burst_wanted || !last_issue_header);
  assign issue_header = issue_allowed && pick_header;
  assign issue_data = issue_allowed && !pick_header && data_burst_wanted;

  always_ff @(posedge clk) begin
    if (!rst_n || job_start) begin
      wr_addr_valid <= 1'b0;
      wr_addr <= '0;
      wr_len <= '0;
      wr_id <= '0;
      last_issue_header <= 1'b0;
    end else if (issue_header) begin
      wr_addr_valid <= 1'b1;
      wr_addr <= header_burst_address;
      wr_len <= drain_two_beats ? 8'd1 : 8'd0;
      wr_id <= 4'd1;
      last_issue_header <= 1'b1;
    end else if (issue_data) begin
      wr_addr_valid <= 1'b1;
      wr_addr <= data_burst_address;
      wr_len <= {5'd0, data_burst_beats_m1};
      wr_id <= 4'd0;
      last_issue_header <= 1'b0;
    end else if (wr_addr_ready) begin
      wr_addr_valid <= 1'b0;
    end
  end

  // BURST ORDER
  // Write data follows the order in which bursts were chosen, one entry per burst.
  logic order_push;
  logic order_pop;
  logic [2:0] write_head_beats_m1;

  assign order_push = issue_header || issue_data;
  assign write_head_is_header = order_is_header[order_read_pointer];
  assign write_head_beats_m1 = order_beats_m1[order_read_pointer];

  always_ff @(posedge clk) begin
    if (order_push) begin
      order_is_header[order_write_pointer] <= issue_header;
      order_beats_m1[order_write_pointer] <= issue_header ? {2'd0, drain_two_beats} : data_burst_beats_m1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || job_start) begin
      order_write_pointer <= '0;
      order_read_pointer <= '0;
      order_count <= '0;
    end else begin
      if (order_push) begin
        order_write_pointer <= order_write_pointer + 1'b1;
      end
      if (order_pop) begin
        order_read_pointer <= order_read_pointer + 1'b1;
      end
      order_count <= order_count + 3'(order_push) - 3'(order_pop);
    end
  end

  // WRITE DATA
  logic write_source_ready;

  assign write_source_ready = (order_count != 3'd0) && (write_head_is_header || !fifo_empty);
  assign write_load = (!wr_data_valid || wr_data_ready) && write_source_ready;
  assign write_burst_end = (write_beat == write_head_beats_m1);
  assign order_pop = write_load && write_burst_end;
  assign fifo_pop = write_load && !write_head_is_header;

  always_ff @(posedge clk) begin
    if (write_load) begin
      if (write_head_is_header) begin
        wr_data <= write_beat[0] ? {header_buffer[3], header_buffer[2]} : {header_buffer[1], header_buffer[0]};
      end else begin
        wr_data <= fifo_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || job_start) begin
      wr_data_valid <= 1'b0;
      wr_data_last <= 1'b0;
      write_beat <= '0;
      write_beat_is_word <= 1'b0;
      words_written <= '0;
    end else begin
      if (write_load) begin
        wr_data_valid <= 1'b1;
        wr_data_last <= write_burst_end;
        write_beat_is_word <= !write_head_is_header;
        write_beat <= write_burst_end ? 3'd0 : write_beat + 1'b1;
      end else if (wr_data_ready) begin
        wr_data_valid <= 1'b0;
      end
      if (wr_data_valid && wr_data_ready && write_beat_is_word) begin
        words_written <= words_written + 1'b1;
      end
    end
  end

  // JOB STATUS
  // Idle is registered from this cycle's activity, which covers every cause of the next state change
  // inside the packer. Tile former and block encoder report their own idle the same way.
  logic packer_busy;

  assign packer_busy = seg_valid || flush_pending || word_pending || header_write_pending || drain_read_valid
                       || (header_strips_pending != 2'd0) || (header_state != HEADER_FILL)
                       || data_strip_pending || data_burst_wanted || wr_addr_valid || wr_data_valid
                       || write_source_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packer_idle <= 1'b1;
      enc_issued <= 1'b0;
    end else if (job_start) begin
      packer_idle <= 1'b0;
      enc_issued <= 1'b0;
    end else begin
      packer_idle <= !packer_busy;
      enc_issued <= job_packed && !packer_busy;
    end
  end

  assign enc_idle = packer_idle && former_idle && coder_idle;

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) segment_take |-> (seg_raw ? (seg_length == 8'd128)
                                                                       : (seg_length >= 8'd23 && seg_length <= 8'd127)));
  assert property (@(posedge clk) disable iff (!rst_n) segment_take && !strip_open |-> (seg_index == 2'd0));
  assert property (@(posedge clk) disable iff (!rst_n) segment_take && seg_job_last |-> seg_strip_last);
  assert property (@(posedge clk) disable iff (!rst_n) drain_read_issue |-> !header_write_pending);

endmodule
