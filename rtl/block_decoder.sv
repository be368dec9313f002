// Block decoder: fetches headers and strip data, decodes one component segment per cycle into the line buffer.
module block_decoder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         job_start,
  input  logic [31:0]  desc_header_base,
  input  logic [31:0]  desc_data_base,
  input  logic [15:0]  desc_data_pitch,
  input  logic [6:0]   desc_width_m1,
  input  logic [9:0]   desc_height_m1,

  output logic         rd_addr_valid,
  input  logic         rd_addr_ready,
  output logic [39:0]  rd_addr,
  output logic [7:0]   rd_len,
  output logic [3:0]   rd_id,

  input  logic         rbeat_valid,
  output logic         rbeat_ready,
  input  logic [127:0] rbeat_data,
  input  logic [3:0]   rbeat_id,
  input  logic         rbeat_last,
  output logic [1:0]   rbeat_request,

  output logic         lb_write,
  output logic         lb_strip,
  output logic [6:0]   lb_block,
  output logic         lb_pair,
  output logic [127:0] lb_upper_data,
  output logic [127:0] lb_lower_data,
  output logic         lb_strip_done,
  output logic [6:0]   lb_strip_width_m1,
  input  logic [1:0]   lb_strip_free,

  output logic         dec_idle,
  output logic         dec_written
);

  localparam logic [3:0] DATA_ID   = 4'd0;
  localparam logic [3:0] HEADER_ID = 4'd1;

  typedef enum logic [2:0] {
    FETCH_IDLE,
    FETCH_HEADERS,      // header bursts of the fetch strip
    FETCH_COUNT,        // word count from the strip's last header
    FETCH_STRIP_WAIT,   // line-buffer strip still full
    FETCH_DATA,         // data bursts of the fetch strip
    FETCH_DRAIN,        // data beats still to be taken by the aligner
    FETCH_DONE
  } fetch_state_t;

  // Beats are counted as they are taken, so rbeat_last is not needed.
  logic unused_inputs;
  assign unused_inputs = rbeat_last;

  // FETCH SEQUENCE

  fetch_state_t fetch_state;
  logic [9:0]   fetch_strip;
  logic [31:0]  header_strip_base;          // 256-byte units
  logic [31:0]  data_strip_base;
  logic [6:0]   header_to_request;          // beats not yet requested
  logic [1:0]   header_burst;
  logic [6:0]   header_to_receive;
  logic [5:0]   header_write_beat;
  logic [17:0]  strip_words;
  logic [17:0]  data_to_request;
  logic [13:0]  data_burst;
  logic [17:0]  data_to_receive;            // beats not yet taken by the aligner
  logic [1:0]   strip_in_use;               // line-buffer strip requested and not yet written
  logic [63:0]  last_header;

  logic [6:0]   header_beats;
  assign header_beats = {1'b0, desc_width_m1[6:1]} + 7'd1;

  logic         fetch_last_strip;
  logic         strip_ready;
  assign fetch_last_strip = (fetch_strip == desc_height_m1);

  // The line buffer shows a strip full only from the cycle after lb_strip_done, so the strip stays
  // in use here until then and is not taken again on a stale free flag.
  assign strip_ready = lb_strip_free[fetch_strip[0]] && !strip_in_use[fetch_strip[0]];

  // Read request register
  logic         request_header;
  logic         request_data;
  logic         request_take;
  logic [17:0]  request_left;
  logic [7:0]   request_length;

  assign request_header = (fetch_state == FETCH_HEADERS) && (header_to_request != 7'd0);
  assign request_data   = (fetch_state == FETCH_DATA) && (data_to_request != 18'd0);
  assign request_take   = (request_header || request_data) && (!rd_addr_valid || rd_addr_ready);
  assign request_left   = request_header ? {11'd0, header_to_request} : data_to_request;
  assign request_length = (request_left > 18'd16) ? 8'd15 : 8'(request_left - 18'd1);

  // Word count from the last header: offset plus the four segment lengths, raw counting 128. The
  // lengths are summed in the cycle after the header is written, ahead of FETCH_COUNT.
  logic [9:0]   last_lengths;
  logic [2:0]   tail_words;

  always_ff @(posedge clk) begin
    logic [9:0] sum;
    sum = 10'd0;
    for (int c = 0; c < 4; c++) begin
      if (last_header[24 + 10*c]) begin
        sum = sum + 10'd128;
      end else begin
        sum = sum + {3'd0, last_header[24 + 10*c + 3 +: 7]};
      end
    end
    last_lengths <= sum;
  end

  assign tail_words = 3'(({3'd0, last_header[6:0]} + last_lengths + 10'd127) >> 7);

  // Driven in the sections below
  logic         upper_pending;
  logic         header_accept;
  logic         data_pop;
  logic         strip_written;              // last write of a strip goes to the line buffer
  logic         written_parity;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_state       <= FETCH_IDLE;
      fetch_strip       <= '0;
      header_strip_base <= '0;
      data_strip_base   <= '0;
      header_to_request <= '0;
      header_burst      <= '0;
      header_to_receive <= '0;
      header_write_beat <= '0;
      strip_words       <= '0;
      data_to_request   <= '0;
      data_burst        <= '0;
      data_to_receive   <= '0;
      strip_in_use      <= '0;
      rd_addr_valid     <= 1'b0;
      rd_addr           <= '0;
      rd_len            <= '0;
      rd_id             <= '0;
    end else begin

      // Read request register
      if (request_take) begin
        rd_addr_valid <= 1'b1;
        rd_len        <= request_length;
        if (request_header) begin
          rd_addr           <= {header_strip_base + {30'd0, header_burst}, 8'h00};
          rd_id             <= HEADER_ID;
          header_to_request <= header_to_request - 7'(request_length + 8'd1);
          header_burst      <= header_burst + 2'd1;
        end else begin
          rd_addr         <= {data_strip_base + {18'd0, data_burst}, 8'h00};
          rd_id           <= DATA_ID;
          data_to_request <= data_to_request - {10'd0, request_length} - 18'd1;
          data_burst      <= data_burst + 14'd1;
        end
      end else if (rd_addr_ready) begin
        rd_addr_valid <= 1'b0;
      end

      // Received beats
      if (header_accept) begin
        header_to_receive <= header_to_receive - 7'd1;
        header_write_beat <= header_write_beat + 6'd1;
      end
      if (data_pop) begin
        data_to_receive <= data_to_receive - 18'd1;
        assert (data_to_receive != 18'd0)
          else $error("data beat taken beyond the word count of the strip's last header");
      end

      if (strip_written) begin
        strip_in_use[written_parity] <= 1'b0;
      end

      // Strip sequence
      case (fetch_state)
        FETCH_HEADERS: begin
          if (header_to_request == 7'd0 && header_to_receive == 7'd0 && !upper_pending) begin
            fetch_state <= FETCH_COUNT;
          end
        end
        FETCH_COUNT: begin
          strip_words <= {1'b0, last_header[23:7]} + {15'd0, tail_words};
          fetch_state <= FETCH_STRIP_WAIT;
        end
        FETCH_STRIP_WAIT: begin
          if (strip_ready) begin
            strip_in_use[fetch_strip[0]] <= 1'b1;
            data_to_request <= strip_words;
            data_to_receive <= strip_words;
            data_burst      <= '0;
            fetch_state     <= FETCH_DATA;
          end
        end
        FETCH_DATA: begin
          if (request_take && (data_to_request <= 18'd16)) begin
            fetch_state <= FETCH_DRAIN;
          end
        end
        FETCH_DRAIN: begin
          if (data_to_receive == 18'd0) begin
            if (fetch_last_strip) begin
              fetch_state <= FETCH_DONE;
            end else begin
              fetch_strip       <= fetch_strip + 10'd1;
              header_strip_base <= header_strip_base + 32'd4;
              data_strip_base   <= data_strip_base + {16'd0, desc_data_pitch};
              header_to_request <= header_beats;
              header_to_receive <= header_beats;
              header_burst      <= '0;
              header_write_beat <= '0;
              fetch_state       <= FETCH_HEADERS;
            end
          end
        end
        default: begin
        end
      endcase

      if (job_start) begin
        fetch_strip       <= '0;
        header_strip_base <= desc_header_base;
        data_strip_base   <= desc_data_base;
        header_to_request <= header_beats;
        header_to_receive <= header_beats;
        header_burst      <= '0;
        header_write_beat <= '0;
        data_to_request   <= '0;
        data_to_receive   <= '0;
        strip_in_use      <= '0;
        fetch_state       <= FETCH_HEADERS;
      end
    end
  end

  // HEADER TABLE

  // One single-port macro holds two strips of headers. Reads for decode win over header writes,
  // and a header beat is taken only when its lower half can be written at once, with the upper
  // half following from a holding register.
  logic         table_read;
  logic [63:0]  upper_header;
  logic [6:0]   upper_block;
  logic         write_upper;
  logic         table_enable;
  logic [7:0]   table_address;
  logic [63:0]  table_write_data;
  logic [63:0]  table_read_data;
  logic [23:0]  unused_offset;
  logic [6:0]   read_block;
  logic [9:0]   sequence_strip;
  logic [6:0]   write_block;

  assign write_upper   = upper_pending && !table_read;
  assign header_accept = rbeat_valid && (rbeat_id == HEADER_ID) && (fetch_state == FETCH_HEADERS)
                         && (header_to_receive != 7'd0) && !upper_pending && !table_read;

  assign write_block      = write_upper ? upper_block : {header_write_beat, 1'b0};
  assign table_enable     = table_read || write_upper || header_accept;
  assign table_write_data = write_upper ? upper_header : rbeat_data[63:0];

  always_comb begin
    if (table_read) begin
      table_address = {sequence_strip[0], read_block};
    end else begin
      table_address = {fetch_strip[0], write_block};
    end
  end

  // Decode needs no block offsets, and the word count is taken from the write data.
  assign unused_offset = table_read_data[23:0];

  sram_256x64 u_header_table (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (table_enable),
    .write      (!table_read),
    .address    (table_address),
    .write_data (table_write_data),
    .read_data  (table_read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper_pending <= 1'b0;
    end else if (header_accept) begin
      upper_pending <= 1'b1;
    end else if (write_upper) begin
      upper_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (header_accept) begin
      upper_header <= rbeat_data[127:64];
      upper_block  <= {header_write_beat, 1'b1};
    end
    if ((header_accept || write_upper) && (write_block == desc_width_m1)) begin
      last_header <= table_write_data;
    end
  end

  // SEGMENT SEQUENCE

  // Header queue: the block being split into segments and the next one
  logic         sequence_active;
  logic         read_pending;               // block header read last cycle
  logic         read_done;                  // every header of the strip read
  logic [6:0]   pending_block;
  logic [1:0]   queue_valid;
  logic [39:0]  queue_fields [2];           // header bits 63:24
  logic [6:0]   queue_block  [2];
  logic [1:0]   head_component;

  // Segment plan: the offset loop runs at its tail and entry 0 is the segment being aligned. The
  // beat flags of the entries tell the R port a cycle ahead when the aligner will want a new beat.
  typedef struct packed {
    logic [7:0] length;
    logic       raw;
    logic [1:0] k;
    logic [1:0] component;
    logic [6:0] block;
    logic       parity;
    logic       strip_last;
    logic       job_last;
    logic [6:0] position;                   // start within the previous beat
    logic       takes_beat;                 // ends at or beyond the beat boundary
    logic       needs_beat;                 // reads the port beat
  } segment_t;

  localparam int PLAN_DEPTH = 3;

  segment_t                plan [PLAN_DEPTH];
  logic [PLAN_DEPTH-1:0]   plan_valid;
  logic [6:0]              tail_position;
  segment_t                incoming;
  logic [7:0]              incoming_end;
  logic                    plan_load;

  logic         previous_valid;
  logic [127:0] previous_beat;

  logic [1:0]   queue_used;
  logic         sequence_start;
  logic         queue_pop;
  logic [9:0]   head_field;

  assign queue_used = {1'b0, queue_valid[0]} + {1'b0, queue_valid[1]} + {1'b0, read_pending};
  assign table_read = sequence_active && !read_done && (queue_used < 2'd2);

  assign sequence_start = !sequence_active && (sequence_strip == fetch_strip)
                          && ((fetch_state == FETCH_DATA) || (fetch_state == FETCH_DRAIN));

  // Offset loop
  assign head_field = queue_fields[0][10*head_component +: 10];

  always_comb begin
    incoming.raw        = head_field[0];
    incoming.k          = head_field[0] ? 2'd0 : head_field[2:1];
    incoming.length     = head_field[0] ? 8'd128 : {1'b0, head_field[9:3]};
    incoming.component  = head_component;
    incoming.block      = queue_block[0];
    incoming.parity     = sequence_strip[0];
    incoming.strip_last = (head_component == 2'd3) && (queue_block[0] == desc_width_m1);
    incoming.job_last   = incoming.strip_last && (sequence_strip == desc_height_m1);
    incoming.position   = tail_position;
    incoming_end        = {1'b0, tail_position} + incoming.length;
    incoming.needs_beat = incoming_end[7] && (incoming_end[6:0] != 7'd0);
    incoming.takes_beat = incoming_end[7] && ((incoming_end[6:0] != 7'd0) || !incoming.strip_last);
  end

  // Window control
  logic         port_has_data;
  logic         load_wanted;
  logic         data_wanted;
  logic         go;

  assign port_has_data = rbeat_valid && (rbeat_id == DATA_ID);

  // A segment that ends exactly at the beat boundary goes without the port beat and takes it only
  // if it is there. Otherwise the next beat is loaded on its own, as is the first beat of a strip.
  assign load_wanted = !previous_valid && sequence_active && (data_to_receive != 18'd0);
  assign data_wanted = previous_valid ? (plan_valid[0] && plan[0].takes_beat) : load_wanted;
  assign go          = plan_valid[0] && previous_valid && (!plan[0].needs_beat || port_has_data);
  assign data_pop    = data_wanted && port_has_data;

  always_comb begin
    rbeat_ready = 1'b0;
    if (rbeat_id == HEADER_ID) begin
      rbeat_ready = (fetch_state == FETCH_HEADERS) && (header_to_receive != 7'd0)
                    && !upper_pending && !table_read;
    end else if (rbeat_id == DATA_ID) begin
      rbeat_ready = data_wanted;
    end
  end

  assign plan_load = queue_valid[0] && (!plan_valid[PLAN_DEPTH-1] || go);
  assign queue_pop = plan_load && (head_component == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_active <= 1'b0;
      sequence_strip  <= '0;
      read_pending    <= 1'b0;
      read_done       <= 1'b0;
      read_block      <= '0;
      queue_valid     <= '0;
      head_component  <= '0;
      plan_valid      <= '0;
      tail_position   <= '0;
      previous_valid  <= 1'b0;
    end else begin

      // Header reads
      read_pending <= table_read;
      if (table_read) begin
        pending_block <= read_block;
        read_block    <= read_block + 7'd1;
        if (read_block == desc_width_m1) begin
          read_done <= 1'b1;
        end
      end

      // Queue: pop the finished block, then append the header read last cycle
      begin
        logic [1:0]  valid_next;
        logic [39:0] fields_next [2];
        logic [6:0]  block_next  [2];
        valid_next  = queue_valid;
        fields_next = queue_fields;
        block_next  = queue_block;
        if (queue_pop) begin
          valid_next     = {1'b0, queue_valid[1]};
          fields_next[0] = queue_fields[1];
          block_next[0]  = queue_block[1];
        end
        if (read_pending) begin
          if (!valid_next[0]) begin
            valid_next[0]  = 1'b1;
            fields_next[0] = table_read_data[63:24];
            block_next[0]  = pending_block;
          end else begin
            valid_next[1]  = 1'b1;
            fields_next[1] = table_read_data[63:24];
            block_next[1]  = pending_block;
          end
        end
        queue_valid  <= valid_next;
        queue_fields <= fields_next;
        queue_block  <= block_next;
      end

      // Plan shift and append
      begin
        logic [PLAN_DEPTH-1:0] kept;
        kept = go ? {1'b0, plan_valid[PLAN_DEPTH-1:1]} : plan_valid;
        for (int i = 0; i < PLAN_DEPTH; i++) begin
          if (kept[i]) begin
            plan[i] <= go ? plan[(i + 1) % PLAN_DEPTH] : plan[i];
          end else if (plan_load && ((i == 0) || kept[(i + PLAN_DEPTH - 1) % PLAN_DEPTH])) begin
            plan[i] <= incoming;
          end
        end
        plan_valid <= kept | (plan_load ? ~kept & {kept[PLAN_DEPTH-2:0], 1'b1} : '0);
      end

      if (plan_load) begin
        tail_position  <= incoming.strip_last ? 7'd0 : incoming_end[6:0];
        head_component <= head_component + 2'd1;
      end

      // Beat window
      if (go) begin
        if (plan[0].strip_last) begin
          previous_valid <= 1'b0;
        end else if (plan[0].takes_beat) begin
          previous_valid <= port_has_data;
        end
      end else if (data_pop) begin
        previous_valid <= 1'b1;
      end

      // Strip boundaries
      if (go && plan[0].strip_last) begin
        sequence_active <= 1'b0;
        sequence_strip  <= sequence_strip + 10'd1;
      end else if (sequence_start) begin
        sequence_active <= 1'b1;
        read_block      <= '0;
        read_done       <= 1'b0;
        head_component  <= '0;
      end

      if (job_start) begin
        sequence_active <= 1'b0;
        sequence_strip  <= '0;
        read_done       <= 1'b0;
        queue_valid     <= '0;
        plan_valid      <= '0;
        tail_position   <= '0;
        previous_valid  <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (data_pop) begin
      previous_beat <= rbeat_data;
    end
  end

  // R PORT REQUEST

  // The AXI master loads its rready flop from bit 1 when a data beat is accepted in this cycle and
  // from bit 0 otherwise. A data beat is asked for only if the port register will be free next
  // cycle and the aligner takes the beat on arrival, and a header beat only into an empty register.
  logic [1:0]   next_valid;                 // plan entries 0 and 1 of the next cycle
  logic         next_previous_valid;
  logic         next_load;
  logic [1:0]   next_takes;
  logic         next_pops;                  // a data beat in the port register is taken
  logic         next_wants;                 // a beat accepted then is taken on arrival
  logic         next_wants_more;            // the same, after that pop
  logic         port_held;
  logic         header_wanted;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      next_valid[i] = go ? plan_valid[i + 1] : plan_valid[i];
      next_takes[i] = next_valid[i] && (go ? plan[i + 1].takes_beat : plan[i].takes_beat);
    end

    if (previous_valid) begin
      next_previous_valid = !(go && (plan[0].strip_last || (plan[0].takes_beat && !port_has_data)));
      next_load           = go && !plan[0].strip_last && plan[0].takes_beat && !port_has_data;
    end else begin
      next_previous_valid = data_pop;
      next_load           = load_wanted && !port_has_data;
    end

    if (next_previous_valid) begin
      next_pops       = next_takes[0];
      next_wants      = next_takes[0] || next_takes[1];
      next_wants_more = next_takes[1];
    end else begin
      next_pops       = next_load;
      next_wants      = next_load;
      next_wants_more = next_takes[0];
    end
  end

  assign port_held     = rbeat_valid && !rbeat_ready;
  assign header_wanted = (fetch_state == FETCH_HEADERS) && (header_to_receive != 7'd0)
                         && !((header_to_receive == 7'd1) && header_accept);

  assign rbeat_request[1] = next_pops && next_wants_more;

  always_comb begin
    if (port_held) begin
      rbeat_request[0] = (rbeat_id == DATA_ID) && next_pops && next_wants_more;
    end else begin
      rbeat_request[0] = next_wants || header_wanted;
    end
  end

  // DECODE PIPELINE

  // Alignment
  logic         align_valid;
  logic         align_raw;
  logic [1:0]   align_k;
  logic [1:0]   align_component;
  logic [6:0]   align_block;
  logic         align_parity;
  logic         align_strip_last;
  logic         align_job_last;
  logic [127:0] align_segment;
  logic [119:0] align_field;
  logic [119:0] align_chunk_zeros;

  segment_aligner u_segment_aligner (
    .clk           (clk),
    .advance       (go),
    .previous_beat (previous_beat),
    .port_beat     (rbeat_data),
    .position      (plan[0].position),
    .length        (plan[0].length),
    .k             (plan[0].k),
    .segment       (align_segment),
    .unary_field   (align_field),
    .chunk_zeros   (align_chunk_zeros)
  );

  // Unary decode
  logic         unary_valid;
  logic         unary_raw;
  logic [1:0]   unary_component;
  logic [6:0]   unary_block;
  logic         unary_parity;
  logic         unary_strip_last;
  logic         unary_job_last;
  logic [127:0] unary_values;

  unary_decoder u_unary_decoder (
    .clk         (clk),
    .advance     (align_valid),
    .segment     (align_segment),
    .unary_field (align_field),
    .chunk_zeros (align_chunk_zeros),
    .raw         (align_raw),
    .k           (align_k),
    .values      (unary_values)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_valid <= 1'b0;
      unary_valid <= 1'b0;
    end else begin
      align_valid <= go && !job_start;
      unary_valid <= align_valid && !job_start;
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      align_raw        <= plan[0].raw;
      align_k          <= plan[0].k;
      align_component  <= plan[0].component;
      align_block      <= plan[0].block;
      align_parity     <= plan[0].parity;
      align_strip_last <= plan[0].strip_last;
      align_job_last   <= plan[0].job_last;
    end
    if (align_valid) begin
      unary_raw        <= align_raw;
      unary_component  <= align_component;
      unary_block      <= align_block;
      unary_parity     <= align_parity;
      unary_strip_last <= align_strip_last;
      unary_job_last   <= align_job_last;
    end
  end

  // Inverse residuals
  logic [127:0] component_samples;

  inverse_residuals u_inverse_residuals (
    .values  (unary_values),
    .raw     (unary_raw),
    .samples (component_samples)
  );

  // LINE-BUFFER WRITE

  // R, G and B wait here for A, whose samples go straight into the first write.
  logic [127:0] stored_samples [3];
  logic [255:0] second_rows;                // rows 1 and 3
  logic         second_pending;
  logic         second_strip_last;
  logic         second_job_last;
  logic         lb_job_last;
  logic         block_ready;

  assign block_ready = unary_valid && (unary_component == 2'd3);

  function automatic logic [127:0] pixel_row(input logic [127:0] red, input logic [127:0] green,
                                             input logic [127:0] blue, input logic [127:0] alpha,
                                             input int row);
    logic [127:0] result;
    for (int j = 0; j < 4; j++) begin
      result[32*j +: 32] = {alpha[8*(4*row + j) +: 8], blue[8*(4*row + j) +: 8],
                            green[8*(4*row + j) +: 8], red[8*(4*row + j) +: 8]};
    end
    return result;
  endfunction

  always_ff @(posedge clk) begin
    if (unary_valid && (unary_component != 2'd3)) begin
      stored_samples[unary_component] <= component_samples;
    end
    if (block_ready) begin
      lb_upper_data <= pixel_row(stored_samples[0], stored_samples[1], stored_samples[2], component_samples, 0);
      lb_lower_data <= pixel_row(stored_samples[0], stored_samples[1], stored_samples[2], component_samples, 2);
      second_rows   <= {pixel_row(stored_samples[0], stored_samples[1], stored_samples[2], component_samples, 3),
                        pixel_row(stored_samples[0], stored_samples[1], stored_samples[2], component_samples, 1)};
      lb_block      <= unary_block;
      lb_strip      <= unary_parity;
      second_strip_last <= unary_strip_last;
      second_job_last   <= unary_job_last;
    end else if (second_pending) begin
      lb_upper_data <= second_rows[127:0];
      lb_lower_data <= second_rows[255:128];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lb_write       <= 1'b0;
      lb_pair        <= 1'b0;
      lb_strip_done  <= 1'b0;
      lb_job_last    <= 1'b0;
      second_pending <= 1'b0;
      dec_written    <= 1'b0;
    end else begin
      lb_write      <= block_ready || second_pending;
      lb_pair       <= !block_ready && second_pending;
      lb_strip_done <= !block_ready && second_pending && second_strip_last;
      lb_job_last   <= !block_ready && second_pending && second_job_last;
      second_pending <= block_ready;
      if (job_start) begin
        dec_written <= 1'b0;
      end else if (lb_strip_done && lb_job_last) begin
        dec_written <= 1'b1;
      end
    end
  end

  assign strip_written  = lb_strip_done;
  assign written_parity = lb_strip;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lb_strip_width_m1 <= '0;
    end else if (job_start) begin
      lb_strip_width_m1 <= desc_width_m1;
    end
  end

  // IDLE

  // The region clock may stop while this is high, so it is low whenever any state can still move.
  logic fetch_busy;

  always_comb begin
    case (fetch_state)
      FETCH_IDLE, FETCH_DONE: fetch_busy = 1'b0;
      FETCH_STRIP_WAIT:       fetch_busy = strip_ready;
      default:                fetch_busy = 1'b1;
    endcase
  end

  assign dec_idle = !(job_start || fetch_busy || rd_addr_valid || upper_pending || read_pending
                      || sequence_active || (plan_valid != '0) || align_valid || unary_valid
                      || lb_write || second_pending);

endmodule
