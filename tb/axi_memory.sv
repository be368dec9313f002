// AXI4 slave memory that checks encoder writes and serves decoder reads.
module axi_memory
  import fbc_bench_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         awvalid,
  output logic         awready = 0,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready = 0,
  output logic [3:0]   bid = 0,
  output logic [1:0]   bresp = 0,
  output logic         bvalid = 0,
  input  logic         bready,
  input  logic [3:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arvalid,
  output logic         arready = 0,
  output logic [3:0]   rid = 0,
  output logic [127:0] rdata = 0,
  output logic [1:0]   rresp = 0,
  output logic         rlast = 0,
  output logic         rvalid = 0,
  input  logic         rready
);

  typedef struct {
    bit [39:0] address;
    bit [3:0]  id;
    int        beats;
    int        beat;
    int        strip;
    int        index;
    bit        header;
    real       ready_ns;
  } burst_t;

  burst_t write_bursts[$];
  burst_t responses[$];
  burst_t header_reads[$];
  burst_t data_reads[$];

  int  reset_edges = 0;
  bit  ready_unrequested = 0;
  bit  aw_stalled = 0;
  bit  w_stalled = 0;
  bit  ar_stalled = 0;
  bit [56:0]  aw_held = 0;
  bit [144:0] w_held = 0;
  bit [56:0]  ar_held = 0;
  bit  r_from_header = 0;
  bit  header_in_run = 0;
  int  header_delay = -1;
  bit  response_held = 0;

  wire [56:0]  aw_payload = {awid, awaddr, awlen, awsize, awburst};
  wire [144:0] w_payload = {wdata, wstrb, wlast};
  wire [56:0]  ar_payload = {arid, araddr, arlen, arsize, arburst};

  random_stream write_random = new("axi_memory.write");
  random_stream response_random = new("axi_memory.response");
  random_stream address_random = new("axi_memory.read_address");
  random_stream read_random = new("axi_memory.read_data");

  // A latency of at least one cycle keeps an entry from being offered on the edge that queues it.
  function automatic real ready_after(random_stream random, int low, int high);
    if (low < 1)
      fail($sformatf("memory latency of %0d cycles, at least 1 needed", low));
    return now_ns() + core_period_ns * random.range(low, high);
  endfunction

  function automatic bit last_beat_held();
    burst_t request = data_reads[0];
    return now_ns() + 0.001 < r_last_from_ns && request.strip == decode_image.strips - 1
           && request.index + request.beat == decode_image.strip_words[request.strip] - 1;
  endfunction

  // CORE RESET
  // The interconnect shares rst_core_n, so every transaction in flight is dropped.

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_edges++;
      if (reset_edges > 3 && (awvalid || wvalid || arvalid || bready || rready))
        fail($sformatf("AXI port not idle in core reset: awvalid %b wvalid %b arvalid %b bready %b rready %b",
                       awvalid, wvalid, arvalid, bready, rready));
    end else begin
      reset_edges = 0;
    end
  end

  // WRITE ADDRESS AND DATA

  always @(posedge clk) begin
    if (!rst_n) begin
      awready <= 0;
      wready <= 0;
      aw_stalled <= 0;
      w_stalled <= 0;
      write_bursts.delete();
    end else begin
      burst_t request;

      if (aw_stalled && (!awvalid || aw_payload != aw_held))
        fail("AW request dropped or changed before it was accepted");
      if (awvalid && awready) begin
        request.address = awaddr;
        request.id = awid;
        request.beats = check_write_request(awid, awaddr, awlen, awsize, awburst);
        request.beat = 0;
        write_bursts.push_back(request);
      end
      aw_stalled <= awvalid && !awready;
      aw_held <= aw_payload;
      awready <= write_random.chance(aw_ready_percent);

      if (w_stalled && (!wvalid || w_payload != w_held))
        fail("W beat dropped or changed before it was accepted");
      if (wvalid && wready) begin
        request = write_bursts[0];
        check_write_beat(request.address + 40'(request.beat) * 16, wdata, wstrb);
        if (wlast != (request.beat == request.beats - 1))
          fail($sformatf("WLAST %b on beat %0d of a %0d-beat burst at %010h", wlast, request.beat,
                         request.beats, request.address));
        request.beat++;
        if (request.beat == request.beats) begin
          void'(write_bursts.pop_front());
          request.ready_ns = ready_after(write_random, b_latency_min, b_latency_max);
          responses.push_back(request);
        end else begin
          write_bursts[0] = request;
        end
      end
      w_stalled <= wvalid && !wready;
      w_held <= w_payload;
      wready <= write_bursts.size() > 0 && write_random.chance(w_ready_percent);
    end
  end

  // WRITE RESPONSE

  always @(posedge clk) begin
    if (!rst_n) begin
      bvalid <= 0;
      responses.delete();
    end else begin
      if (bvalid && bready) begin
        void'(responses.pop_front());
        encode_responses++;
        encode_last_response_ns = now_ns();
      end
      response_held = encode_responses == encode_bursts_expected - 1 && now_ns() + 0.001 < b_last_from_ns;
      if (bvalid && !bready) begin
        bvalid <= 1;
      end else if (responses.size() > 0 && responses[0].ready_ns <= now_ns() + 0.001 && !response_held
                   && !response_random.chance(b_gap_percent)) begin
        bvalid <= 1;
        bid <= responses[0].id;
        bresp <= 2'b00;
        if (b_errors_left > 0) begin
          bresp <= 2'b10;
          b_errors_left--;
        end
        if (b_error_last && encode_responses == encode_bursts_expected - 1) begin
          bresp <= 2'b10;
          b_error_last = 0;
        end
      end else begin
        bvalid <= 0;
      end
    end
  end

  // READ ADDRESS AND DATA
  // One process, so that a request is checked against the beats taken before its edge, whatever
  // order the simulator takes the processes of that edge in. Beats of the two IDs interleave at
  // random. With header_runs set, a header burst waits a random number of data beats and then
  // goes out in one run.

  always @(posedge clk) begin
    if (!rst_n) begin
      arready <= 0;
      ar_stalled <= 0;
      rvalid <= 0;
      header_in_run = 0;
      header_delay = -1;
      ready_unrequested = 0;
      header_reads.delete();
      data_reads.delete();
    end else begin
      burst_t       request;
      read_target_t target;
      bit           data_ready;
      bit           header_ready;
      bit           pick_header;
      bit           pick_data;
      bit           requested;

      // ADDRESS
      if (ar_stalled && (!arvalid || ar_payload != ar_held))
        fail("AR request dropped or changed before it was accepted");
      if (arvalid && arready) begin
        target = check_read_request(arid, araddr, arlen, arsize, arburst);
        request.address = araddr;
        request.id = arid;
        request.beats = target.beats;
        request.strip = target.strip;
        request.index = target.index;
        request.header = target.header;
        request.beat = 0;
        request.ready_ns = ready_after(address_random, r_latency_min, r_latency_max);
        if (request.header)
          header_reads.push_back(request);
        else
          data_reads.push_back(request);
      end
      ar_stalled <= arvalid && !arready;
      ar_held <= ar_payload;
      arready <= address_random.chance(ar_ready_percent);

      // READY WITHOUT A REQUEST
      // The block takes only beats of its own read bursts, so rready may lead a burst's request by
      // the AR slice's cycle and no more.
      requested = arvalid || header_reads.size() > 0 || data_reads.size() > 0;
      if (checks_enabled && ready_unrequested && !requested)
        fail("axi_rready high with no read burst requested in that cycle or the next");
      ready_unrequested = rready && !requested;
      if (requested)
        decoder_busy_ns = now_ns();
      if (arvalid)
        check_decoder_wake();

      if (rvalid && rready) begin
        if (r_from_header) begin
          request = header_reads[0];
          record_read_beat(1, request.strip, request.index + request.beat);
          header_beat_taken();
          request.beat++;
          if (request.beat == request.beats) begin
            void'(header_reads.pop_front());
            header_in_run = 0;
            header_delay = -1;
          end else begin
            header_reads[0] = request;
          end
        end else begin
          request = data_reads[0];
          record_read_beat(0, request.strip, request.index + request.beat);
          request.beat++;
          if (request.beat == request.beats)
            void'(data_reads.pop_front());
          else
            data_reads[0] = request;
          if (header_delay > 0)
            header_delay--;
        end
      end

      if (rvalid && !rready) begin
        rvalid <= 1;
      end else begin
        data_ready = data_reads.size() > 0 && data_reads[0].ready_ns <= now_ns() + 0.001 && !last_beat_held();
        header_ready = header_reads.size() > 0 && header_reads[0].ready_ns <= now_ns() + 0.001;
        pick_header = 0;
        pick_data = 0;
        if (header_runs) begin
          if (header_ready && header_delay < 0)
            header_delay = read_random.range(0, 24);
          if (header_in_run)
            pick_header = 1;
          else if (read_random.chance(r_gap_percent))
            ;
          else if (header_ready && (!data_ready || header_delay == 0))
            pick_header = 1;
          else if (data_ready)
            pick_data = 1;
          if (pick_header)
            header_in_run = 1;
        end else if (!read_random.chance(r_gap_percent)) begin
          if (header_ready && data_ready)
            pick_header = read_random.chance(50);
          else
            pick_header = header_ready;
          pick_data = data_ready && !pick_header;
        end

        if (pick_header || pick_data) begin
          request = pick_header ? header_reads[0] : data_reads[0];
          rvalid <= 1;
          rid <= request.id;
          rdata <= read_beat(request.address + 40'(request.beat) * 16);
          rresp <= 2'b00;
          if (r_errors_left > 0) begin
            rresp <= 2'b10;
            r_errors_left--;
          end
          rlast <= request.beat == request.beats - 1;
          r_from_header = pick_header;
        end else begin
          rvalid <= 0;
        end
      end
    end
  end

endmodule
