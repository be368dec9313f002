// Top-level self-checking testbench of fbc.
module fbc_tb;
  import fbc_bench_pkg::*;

  // CLOCKS

  localparam real DISP_PERIOD_NS = 1.6835;
  localparam real FAB_PERIOD_NS = 5.0;

  real  core_period = 1.0;
  logic clk_core = 0;
  logic clk_disp = 0;
  logic clk_fab = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    core_period_ns = core_period;
    #0.37;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #0.11;
    forever #(DISP_PERIOD_NS / 2.0) clk_disp = ~clk_disp;
  end

  initial begin
    #1.93;
    forever #(FAB_PERIOD_NS / 2.0) clk_fab = ~clk_fab;
  end

  // DEVICE UNDER TEST

  logic         rst_core_n = 0;
  logic         rst_disp_n = 0;
  logic         rst_fab_n = 0;
  logic [127:0] pix_tdata;
  logic         pix_tvalid;
  logic         pix_tlast;
  logic         pix_tready;
  logic [3:0]   axi_awid;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [3:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [3:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [3:0]   axi_rid;
  logic [127:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [63:0]  disp_data;
  logic         disp_valid;
  logic         disp_ready;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         irq;
  logic [15:0]  scan_in = 0;
  logic         scan_en = 0;
  logic [15:0]  scan_out;

  fbc dut (.*);

  assign ahb_hready = ahb_hreadyout;

  // BUS MODELS

  pixel_source u_pixels (
    .clk    (clk_core),
    .rst_n  (rst_core_n),
    .tdata  (pix_tdata),
    .tvalid (pix_tvalid),
    .tlast  (pix_tlast),
    .tready (pix_tready)
  );

  axi_memory u_memory (
    .clk     (clk_core),
    .rst_n   (rst_core_n),
    .awid    (axi_awid),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .awsize  (axi_awsize),
    .awburst (axi_awburst),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wlast   (axi_wlast),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .bid     (axi_bid),
    .bresp   (axi_bresp),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .arid    (axi_arid),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .rid     (axi_rid),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready)
  );

  display_sink u_display (
    .clk   (clk_disp),
    .rst_n (rst_disp_n),
    .data  (disp_data),
    .valid (disp_valid),
    .ready (disp_ready)
  );

  ahb_master u_ahb (
    .clk    (clk_fab),
    .rst_n  (rst_fab_n),
    .hsel   (ahb_hsel),
    .haddr  (ahb_haddr),
    .htrans (ahb_htrans),
    .hwrite (ahb_hwrite),
    .hsize  (ahb_hsize),
    .hwdata (ahb_hwdata),
    .hready (ahb_hreadyout),
    .hresp  (ahb_hresp),
    .hrdata (ahb_hrdata)
  );

  // INTERRUPT MONITOR

  bit irq_forbidden = 0;
  int fab_reset_edges = 0;

  always @(posedge clk_fab) begin
    if (!rst_fab_n) begin
      fab_reset_edges++;
      if (fab_reset_edges > 3 && irq !== 1'b0)
        fail("irq not low in fab reset");
    end else begin
      fab_reset_edges = 0;
      if (checks_enabled && irq_forbidden && irq !== 1'b0)
        fail("irq raised where no event may be reported");
    end
  end

  // WATCHDOG

  string test = "workload";
  real   watchdog_ns = 80000;

  initial begin
    forever begin
      #500;
      if (now_ns() > watchdog_ns)
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test, watchdog_ns));
    end
  end

  // REGISTER ACCESS

  register_port regs = new();

  always @(posedge clk_fab) begin
    irq_level = irq;
    -> fab_edge;
  end

  // FAB RESET RELEASE
  // A release with a transfer on the same edge is driven from this process. The simulator does
  // not evaluate the netlist's logic again after a class method writes a pin, so the address-phase
  // flops would miss the release. The sequences write rst_fab_n non-blocking only, because mixing
  // the two kinds of assignment on one variable is refused.

  bit fab_release_next = 0;

  always @(posedge clk_fab)
    if (fab_release_next)
      rst_fab_n <= 1;

  // START WRITE MONITOR
  // The bus is sampled in the middle of the cycle, because at a rising edge the bench's processes
  // can already see what the master drives for the next cycle. The edge that ends a START write's
  // data phase is the one on which its start toggle leaves.

  localparam real FAB_RESET_MIN_NS = 40.0;
  localparam int  OLD_DONE_PASSES = 15;
  localparam int  OLD_DONE_LATENCY = 43;          // clk_core cycles, first pass
  localparam int  OLD_DONE_RELEASE_CYCLES = 17;   // clk_fab cycles from the START's data phase

  real start_data_end_ns = -1;
  bit  start_in_data_phase = 0;

  function automatic bit start_address_phase();
    return ahb_hreadyout && ahb_hsel && ahb_htrans[1] && ahb_hwrite && ahb_haddr == REG_START;
  endfunction

  always @(negedge clk_fab) begin
    if (ahb_hreadyout) begin
      if (start_in_data_phase)
        start_data_end_ns = now_ns() + FAB_PERIOD_NS / 2.0;
      start_in_data_phase = start_address_phase();
    end
  end

  // POWER WINDOWS

  real busy_start_ns = -1;
  real busy_end_ns = -1;
  real idle_start_ns = -1;
  real idle_end_ns = -1;

  // TEST SEQUENCES
  // The sequences live in a class because its methods are compiled once, where tasks of the
  // module would be copied into every caller.

  class bench_sequence;

    // JOBS

    task prepare_encode(surface image, placement_t place, bit queue = 1);
      if (encode_active)
        fail("encode job prepared while another runs");
      regs.write_descriptor(0, image, place);
      begin_encode(image, place);
      if (queue)
        queue_pixels(image);
    endtask

    task prepare_decode(surface image, placement_t place);
      if (decode_active)
        fail("decode job prepared while another runs");
      regs.write_descriptor(1, image, place);
      begin_decode(image, place);
      display_begin(image);
    endtask

    task start(bit [1:0] bits);
      if (bits[0]) begin
        pixel_allowance = encode_image.pixels.size();
        pixels_accepted = 0;
      end
      regs.write(REG_START, 32'(bits));
    endtask

    task close_encode(bit reported = 1);
      bit [31:0] words;
      check_encode_complete();
      if (pixel_allowance != 0 || pixel_queue.size() != 0)
        fail($sformatf("encode job %s ended with %0d pixel beats not taken", encode_image.name,
                       pixel_queue.size()));
      if (reported) begin
        regs.read(REG_ENC_LAST_WORDS, words);
        if (words != 32'(encode_image.total_words()))
          fail($sformatf("ENC_LAST_WORDS reads %0d, the job wrote %0d", words, encode_image.total_words()));
      end
      encode_active = 0;
    endtask

    task close_decode();
      check_decode_complete();
      decode_active = 0;
    endtask

    task wait_display_drained(real timeout_ns = 15000);
      real limit = now_ns() + timeout_ns;
      while (display_expected.size() > 0) begin
        @(posedge clk_disp);
        if (now_ns() > limit)
          fail($sformatf("display stream stalled with %0d entries still expected", display_expected.size()));
      end
    endtask

    task wait_encode_written(real timeout_ns = 15000);
      real limit = now_ns() + timeout_ns;
      while (!encode_complete()) begin
        @(posedge clk_core);
        if (now_ns() > limit)
          fail($sformatf("encode job %s: %0d of %0d beats written, %0d of %0d responses", encode_image.name,
                         encode_beats_written, encode_beats_expected, encode_responses, encode_bursts_expected));
      end
    endtask

    task wait_decode_written(real timeout_ns = 15000);
      real limit = now_ns() + timeout_ns;
      while (!decode_complete()) begin
        @(posedge clk_core);
        if (now_ns() > limit)
          fail($sformatf("decode job %s: %0d of %0d strips written", decode_image.name, line_strip,
                         decode_image.strips));
      end
    endtask

    // Reads IRQ_STATUS back to back until the done bit shows, which must come with the error bit.
    task wait_done_with_error(bit [31:0] done_bit, bit [31:0] error_bit, real timeout_ns = 20000);
      real       limit = now_ns() + timeout_ns;
      bit [31:0] values[$];
      forever begin
        regs.read_run(REG_IRQ_STATUS, 8, values);
        foreach (values[i]) begin
          if ((values[i] & ~(done_bit | error_bit)) != 0)
            fail($sformatf("IRQ_STATUS %08h has unexpected bits", values[i]));
          if ((values[i] & done_bit) != 0) begin
            if ((values[i] & error_bit) == 0)
              fail($sformatf("IRQ_STATUS %08h shows the job done without the error of its last response",
                             values[i]));
            regs.write(REG_IRQ_STATUS, done_bit | error_bit);
            return;
          end
        end
        if (now_ns() > limit)
          fail($sformatf("IRQ_STATUS bits %08h not seen within %0.0f ns (%s)", done_bit, timeout_ns, job_progress()));
      end
    endtask

    // TRAFFIC SETTINGS

    task use_full_speed();
      aw_ready_percent = 100;
      w_ready_percent = 100;
      ar_ready_percent = 100;
      b_latency_min = 4;
      b_latency_max = 4;
      b_gap_percent = 0;
      r_latency_min = 20;
      r_latency_max = 20;
      r_gap_percent = 0;
      header_runs = 0;
      pixel_gap_percent = 0;
      display_ready_percent = 100;
      display_on_cycles = 0;
      display_off_cycles = 0;
    endtask

    task use_random_traffic();
      aw_ready_percent = 70;
      w_ready_percent = 75;
      ar_ready_percent = 70;
      b_latency_min = 2;
      b_latency_max = 40;
      b_gap_percent = 20;
      r_latency_min = 8;
      r_latency_max = 60;
      r_gap_percent = 20;
      header_runs = 0;
      pixel_gap_percent = 25;
      display_ready_percent = 75;
      display_on_cycles = 0;
      display_off_cycles = 0;
    endtask

    // Regions of different jobs never overlap. The data base is offset within its 4 KB page.
    function placement_t place_at(surface image, int slot);
      bit [39:0] header_base = 40'h00_4012_3400 + 40'(slot) * 40'h00_0100_0000;
      bit [39:0] data_base = 40'h80_0000_0f00 + 40'(slot) * 40'h01_0000_0000;
      return make_placement(image, header_base, data_base, random_range(0, 5));
    endfunction

    // RESETS

    task power_up();
      rst_core_n = 0;
      rst_disp_n = 0;
      rst_fab_n <= 0;
      repeat (12) @(posedge clk_fab);
      @(posedge clk_disp);
      rst_disp_n <= 1;
      @(posedge clk_core);
      rst_core_n <= 1;
      @(posedge clk_fab);
      rst_fab_n <= 1;
      repeat (2) @(posedge clk_fab);
      checks_enabled = 1;
      regs.check(REG_ID, ID_VALUE, 32'hffff_ffff, "ID after power-up");
      regs.wait_status(32'h3f, 0, "STATUS after power-up");
    endtask

    // Asserts rst_core_n at a random phase, checks the fab side's view, and releases it on a
    // clk_core edge with a pixel beat offered in the first cycle after it.
    task core_reset(int display_allowance, bit [31:0] aborted_bits, surface next_pixels);
      #(core_period * random_range(1, 97) / 100.0);
      rst_core_n = 0;
      encode_active = 0;
      decode_active = 0;
      pixel_queue.delete();
      pixel_allowance = 0;
      queue_pixels(next_pixels);
      display_core_reset(display_allowance);
      line_ignore_until_ns = now_ns() + 3 * core_period;
      irq_allowed |= aborted_bits;

      regs.wait_status(32'h1f, 32'h10, "core reset seen by the fab side");
      regs.collect_irq();
      if ((irq_seen & aborted_bits) != aborted_bits)
        fail($sformatf("core reset: IRQ_STATUS shows %08h, expected aborted bits %08h", irq_seen, aborted_bits));
      irq_seen &= ~aborted_bits;
      regs.wait_ns(30);

      @(negedge clk_core);
      pixel_release_next = 1;
      @(posedge clk_core);
      rst_core_n <= 1;
      @(negedge clk_core);
      pixel_release_next = 0;
      regs.wait_status(32'h1f, 0, "core reset released");
      note("core reset done");
    endtask

    task display_reset();
      int saved_percent = display_ready_percent;
      #(DISP_PERIOD_NS * random_range(1, 97) / 100.0);
      rst_disp_n = 0;
      display_reset_begin();
      regs.wait_status(32'h20, 32'h20, "display reset seen by the fab side");
      display_ready_percent = 100;
      @(posedge clk_disp);
      rst_disp_n <= 1;
      repeat (4) @(posedge clk_disp);
      display_ready_percent = saved_percent;
      regs.wait_status(32'h20, 0, "display reset released");
      note("display reset done");
    endtask

    // Releases rst_fab_n on a clk_fab edge with first_address written in the first cycle after it.
    task fab_reset(bit [11:0] first_address, bit [31:0] first_value);
      int ticket;
      #(FAB_PERIOD_NS * random_range(1, 97) / 100.0);
      rst_fab_n <= 0;
      repeat (10) @(posedge clk_fab);
      @(negedge clk_fab);
      ahb_release_next = 1;
      fab_release_next = 1;
      ticket = ahb_issued;
      ahb_issued++;
      ahb_requests.push_back('{1'b1, first_address, first_value});
      @(posedge clk_fab);
      @(negedge clk_fab);
      ahb_release_next = 0;
      fab_release_next = 0;
      while (ahb_completed <= ticket)
        @(posedge clk_fab);
      ahb_results.delete(ticket);
      regs.check(first_address, first_value, 32'hffff_ffff, "write in the first cycle after the fab reset");
      regs.check(REG_IRQ_STATUS, 0, 32'hffff_ffff, "IRQ_STATUS after the fab reset");
      note("fab reset done");
    endtask

    // Writes START and asserts rst_fab_n offset_ns after the clk_fab edge that ends the write's
    // data phase. A negative offset puts the reset inside the data phase.
    task start_with_fab_reset(bit [1:0] bits, real offset_ns, output real reset_ns);
      int ticket = ahb_issued;
      if (bits[0]) begin
        pixel_allowance = encode_image.pixels.size();
        pixels_accepted = 0;
      end
      start_data_end_ns = -1;
      ahb_issued++;
      ahb_requests.push_back('{1'b1, REG_START, 32'(bits)});
      do
        @(negedge clk_fab);
      while (!start_address_phase());
      #(1.5 * FAB_PERIOD_NS + offset_ns);
      rst_fab_n <= 0;
      reset_ns = now_ns();
      while (ahb_completed <= ticket)
        @(fab_edge);
      ahb_results.delete(ticket);
    endtask

    // Releases rst_fab_n on the first clk_fab edge at or after release_ns, with one transfer in the
    // first cycle after it, and gives the time of that edge.
    task fab_release_transfer(real release_ns, bit write, bit [11:0] address, bit [31:0] value,
                              output bit [31:0] result, output real edge_ns);
      int ticket;
      do
        @(negedge clk_fab);
      while (now_ns() + FAB_PERIOD_NS / 2.0 < release_ns);
      ahb_release_next = 1;
      fab_release_next = 1;
      ticket = ahb_issued;
      ahb_issued++;
      ahb_requests.push_back('{write, address, value});
      @(posedge clk_fab);
      edge_ns = now_ns();
      @(negedge clk_fab);
      ahb_release_next = 0;
      fab_release_next = 0;
      while (ahb_completed <= ticket)
        @(fab_edge);
      result = ahb_results[ticket];
      ahb_results.delete(ticket);
    endtask

    // START COUNTS

    function bit [1:0] start_count(bit [31:0] status, bit decode);
      return decode ? status[11:10] : status[9:8];
    endfunction

    function bit [1:0] gray_next(bit [1:0] count);
      return {count[0], ~count[1]};
    endfunction

    // FIGURES

    function void report_decode_rate(string figure_name);
      real rate = decode_pixels / decode_span_ns;
      note($sformatf("decode: %0d pixels in %0.1f ns within strips, slowest strip %0.3f pixel/ns",
                     decode_pixels, decode_span_ns, decode_strip_rate_min));
      $display("FIGURE %s %0.3f", figure_name, rate);
      if (rate < MIN_GPIXEL_S)
        fail($sformatf("decode throughput %0.3f Gpixel/s below %0.1f", rate, MIN_GPIXEL_S));
    endfunction

    // Waits out the decode job's tail, while only the display streams from the line buffer.
    task measure_idle_window();
      regs.check(REG_STATUS, 0, 32'h3, "both coders idle");
      regs.wait_ns(100);
      idle_start_ns = now_ns();
      while (display_expected.size() > 128)
        @(posedge clk_disp);
      idle_end_ns = now_ns();
      if (idle_end_ns - idle_start_ns < 1000)
        fail($sformatf("idle window only %0.0f ns long", idle_end_ns - idle_start_ns));
    endtask

    // TESTS

    task test_workload();
      surface     image = load_surface("workload");
      placement_t first = place_at(image, 0);
      placement_t second = place_at(image, 1);
      placement_t readback = place_at(image, 2);
      real        rate;
      use_full_speed();
      regs.write(REG_IRQ_ENABLE, 32'h3);

      // SUSTAINED ENCODE
      prepare_encode(image, first);
      start(2'b01);
      regs.wait_done(32'h1);
      close_encode();
      rate = image.pixel_count() / (encode_last_response_ns - pixel_first_ns + core_period);
      note($sformatf("encode: %0d pixels from %0.1f to %0.1f ns", image.pixel_count(), pixel_first_ns,
                     encode_last_response_ns));
      $display("FIGURE encode_gpixel_s %0.3f", rate);
      if (rate < MIN_GPIXEL_S)
        fail($sformatf("encode throughput %0.3f Gpixel/s below %0.1f", rate, MIN_GPIXEL_S));

      // ENCODE AND DECODE TOGETHER
      prepare_encode(image, second);
      prepare_decode(image, readback);
      reset_decode_rate();
      busy_start_ns = now_ns();
      start(2'b11);
      regs.wait_done(32'h1);
      busy_end_ns = now_ns();
      close_encode();
      regs.wait_done(32'h2);
      close_decode();
      report_decode_rate("decode_gpixel_s");

      // IDLE TAIL
      measure_idle_window();
      wait_display_drained();
    endtask

    task test_idle();
      surface image = load_surface("flat");
      use_full_speed();
      regs.write(REG_IRQ_ENABLE, 32'h2);
      prepare_decode(image, place_at(image, 0));
      start(2'b10);
      regs.wait_done(32'h2);
      close_decode();
      measure_idle_window();
      wait_display_drained();
    endtask

    task test_roundtrip(string name, bit together, int on_cycles = 0, int off_cycles = 0);
      surface image = load_surface(name);
      use_random_traffic();
      display_on_cycles = on_cycles;
      display_off_cycles = off_cycles;
      if (together) begin
        prepare_encode(image, place_at(image, 0));
        prepare_decode(image, place_at(image, 1));
        start(2'b01);
        start(2'b10);
        regs.wait_done(32'h3);
        close_encode();
        close_decode();
      end else begin
        prepare_encode(image, place_at(image, 0));
        start(2'b01);
        regs.check(REG_STATUS, 32'h1, 32'h1, "encode busy after START");
        regs.wait_done(32'h1);
        close_encode();
        prepare_decode(image, place_at(image, 1));
        start(2'b10);
        regs.check(REG_STATUS, 32'h2, 32'h2, "decode busy after START");
        regs.wait_done(32'h2);
        close_decode();
      end
      wait_display_drained();
    endtask

    task test_gradient_odd();
      surface gradient = load_surface("gradient");
      surface odd = load_surface("odd_width");
      surface narrow = load_surface("odd_width_1");
      surface mix = load_surface("short_mix");
      surface tiny = load_surface("tiny");
      use_random_traffic();
      regs.write(REG_IRQ_ENABLE, 32'h3);
      prepare_encode(gradient, place_at(gradient, 0));
      prepare_decode(gradient, place_at(gradient, 1));
      start(2'b11);
      regs.wait_done(32'h3);
      close_encode();
      close_decode();

      // The next decode starts while the display still drains the last one.
      prepare_encode(odd, place_at(odd, 2));
      start(2'b01);
      prepare_decode(odd, place_at(odd, 3));
      start(2'b10);
      regs.wait_done(32'h3);
      close_encode();
      close_decode();
      wait_display_drained();

      // ONE BLOCK WIDE, THEN SHORT SEGMENTS
      prepare_encode(narrow, place_at(narrow, 4));
      prepare_decode(narrow, place_at(narrow, 5));
      start(2'b11);
      regs.wait_done(32'h3);
      close_encode();
      close_decode();
      prepare_encode(mix, place_at(mix, 6));
      prepare_decode(mix, place_at(mix, 7));
      start(2'b11);
      regs.wait_done(32'h3);
      close_encode();
      close_decode();

      // DECODE WAITING BEHIND A FREE STRIP
      // The first one-strip job fills line-buffer strip 0 behind the two strips of the last job. The
      // second job's strip then waits for it while strip 1 is already free. The display slows down
      // once a little more than the FIFO's worth of the last job is left, so that wait outlasts the
      // decoder's close hold-off.
      prepare_decode(tiny, place_at(tiny, 8));
      start(2'b10);
      regs.wait_done(32'h2);
      close_decode();
      prepare_decode(tiny, place_at(tiny, 9));
      start(2'b10);
      while (display_expected.size() > 2 * tiny.display.size() + 150)
        @(posedge clk_disp);
      display_ready_percent = 20;
      regs.wait_done(32'h2);
      close_decode();
      display_ready_percent = 75;
      wait_display_drained();
    endtask

    task test_reset_core();
      surface flat = load_surface("flat");
      surface tiny = load_surface("tiny");
      surface odd = load_surface("odd_width");
      surface gradient = load_surface("gradient");
      int     mark;
      use_random_traffic();
      regs.write(REG_IRQ_ENABLE, 32'h3);

      // FIRST JOBS STOPPED
      // The display is held, so the decoder stops between strips with a beat offered, and the
      // pixels stop after two strips, so the encoder stops mid-job.
      display_hold = 1;
      prepare_encode(flat, place_at(flat, 0), 0);
      for (int i = 0; i < 8 * flat.width; i++)
        pixel_queue.push_back('{flat.pixels[i], 1'b0});
      prepare_decode(flat, place_at(flat, 1));
      start(2'b11);
      while (pixels_accepted < 8 * flat.width || line_strip < 2)
        @(posedge clk_core);
      regs.wait_ns(1500);
      if (disp_valid !== 1'b1)
        fail("no display beat offered before the core reset");
      irq_forbidden = 1;
      core_reset(1, 32'hc, tiny);
      regs.wait_ns(300);
      display_hold = 0;
      regs.wait_ns(300);
      if (display_abort_allowance != 0)
        fail("the display beat offered during the core reset was not delivered");
      regs.check(REG_STATUS, 0, 32'h3f, "STATUS after the core reset");
      irq_forbidden = 0;

      // JOBS AFTER THE RESET
      prepare_encode(tiny, place_at(tiny, 2), 0);
      start(2'b01);
      regs.wait_done(32'h1);
      close_encode();
      prepare_decode(tiny, place_at(tiny, 3));
      start(2'b10);
      regs.wait_done(32'h2);
      close_decode();
      wait_display_drained();

      // JOBS IN MID-TRAFFIC AFTER ONE COMPLETED JOB EACH
      prepare_encode(odd, place_at(odd, 4));
      prepare_decode(flat, place_at(flat, 5));
      start(2'b11);
      while (pixels_accepted < 500 || line_strip < 1)
        @(posedge clk_core);
      irq_forbidden = 1;
      core_reset(6, 32'hc, tiny);
      regs.wait_ns(500);
      regs.check(REG_STATUS, 0, 32'h3f, "STATUS after the core reset");
      irq_forbidden = 0;

      prepare_encode(tiny, place_at(tiny, 6), 0);
      prepare_decode(odd, place_at(odd, 7));
      start(2'b11);
      regs.wait_done(32'h3);
      close_encode();
      close_decode();
      wait_display_drained();

      // DECODE RESET WHILE THE DISPLAY STREAMS
      // The display takes an entry every cycle and neighbouring entries of the gradient differ,
      // so an entry offered again across the reset shows as a mismatch.
      display_ready_percent = 100;
      prepare_decode(gradient, place_at(gradient, 8));
      start(2'b10);
      mark = display_taken;
      while (display_taken < mark + 300)
        @(posedge clk_disp);
      irq_forbidden = 1;
      core_reset(6, 32'h8, tiny);
      regs.wait_ns(500);
      regs.check(REG_STATUS, 0, 32'h3f, "STATUS after the core reset");
      irq_forbidden = 0;

      use_random_traffic();
      prepare_encode(tiny, place_at(tiny, 9), 0);
      prepare_decode(tiny, place_at(tiny, 10));
      start(2'b11);
      regs.wait_done(32'h3);
      close_encode();
      close_decode();
      wait_display_drained();

      test_overlapping_resets();
      test_orphan_core_reset();
    endtask

    // OVERLAPPING RESETS
    // A core reset clears the error toggle one clk_core edge after its level drops. In silicon the
    // fab side's first stage can take that change one clk_fab edge after the level, which this
    // simulator never does, and after a 15 ns core reset the receiver can then see the level on three
    // edges and the change one edge behind it. The sweep builds that picture from core resets below
    // their minimum instead. Asserted on the last clk_core edge before a clk_fab edge, a 13 ns reset
    // gives it exactly. A 10 ns reset asserted after the edge shows the level on two edges and the
    // change on the first. The 15 ns case keeps to the specification.
    task test_overlapping_resets();
      surface tiny = load_surface("tiny");
      int     lengths[3] = '{15, 13, 10};
      bit     before_fab_edge[3] = '{1, 1, 0};
      int     slot = 11;
      use_full_speed();
      foreach (lengths[i])
        for (int release_edge = -1; release_edge <= 4; release_edge++) begin
          overlapping_resets(tiny, slot, lengths[i], before_fab_edge[i], release_edge);
          slot++;
        end
    endtask

    // Leaves the error and done toggles odd with one encode job that gets an error response, asserts
    // rst_fab_n, then rst_core_n for core_cycles, and releases rst_fab_n on the clk_fab edge
    // release_edge cycles after the first one that follows the core reset's release. Neither
    // toggle change that the core reset made may be reported.
    task overlapping_resets(surface image, int slot, int core_cycles, bit before_fab_edge, int release_edge);
      real   fab_edge_ns;
      real   core_release_ns;
      real   fab_release_ns;
      string what;

      // ODD TOGGLES
      regs.write(REG_IRQ_ENABLE, 32'h3);
      irq_allowed = 32'h20;
      b_errors_left = 1;
      prepare_encode(image, place_at(image, slot));
      start(2'b01);
      regs.wait_done(32'h21);
      close_encode();
      irq_allowed = 0;
      irq_forbidden = 1;

      // FAB RESET, THEN A SHORT CORE RESET
      @(posedge clk_fab);
      rst_fab_n <= 0;
      repeat (8) @(posedge clk_fab);
      fab_edge_ns = now_ns();
      @(posedge clk_core);
      while (before_fab_edge && now_ns() + core_period_ns < fab_edge_ns + FAB_PERIOD_NS)
        @(posedge clk_core);
      rst_core_n <= 0;
      core_release_ns = now_ns() + core_cycles * core_period_ns;
      fab_release_ns = fab_edge_ns
                       + FAB_PERIOD_NS * ($ceil((core_release_ns - fab_edge_ns) / FAB_PERIOD_NS) + release_edge);
      what = $sformatf("core reset of %0d ns %s a clk_fab edge, rst_fab_n released %0.2f ns after it",
                       core_cycles, before_fab_edge ? string'("just before") : string'("just after"),
                       fab_release_ns - core_release_ns);
      if (fab_release_ns - FAB_PERIOD_NS / 2.0 < now_ns())
        fail({"overlapping resets: release planned too early, ", what});

      // RELEASES
      fork
        begin
          repeat (core_cycles) @(posedge clk_core);
          rst_core_n <= 1;
        end
        begin
          #(fab_release_ns - FAB_PERIOD_NS / 2.0 - now_ns());
          fab_release_next = 1;
          @(posedge clk_fab);
          @(negedge clk_fab);
          fab_release_next = 0;
        end
      join

      regs.wait_status(32'h1f, 0, {"STATUS after the ", what});
      regs.wait_cycles(20);
      regs.check(REG_IRQ_STATUS, 0, 32'hffff_ffff, {"IRQ_STATUS after the ", what});
      irq_forbidden = 0;
      note({"no event after the ", what});
    endtask

    // ORPHAN ENDED BY A CORE RESET
    // A START taken just before rst_fab_n leaves its job running after the release, held by pixels
    // held back or slow reads. A core reset then ends it, and the fab side must report it aborted.
    task test_orphan_core_reset();
      surface tiny = load_surface("tiny");
      use_full_speed();
      orphan_core_reset(0, tiny, 30, 15);
      orphan_core_reset(1, tiny, 31, 15);
      orphan_core_reset(0, tiny, 32, 40);
    endtask

    task orphan_core_reset(bit decode, surface image, int slot, int core_cycles);
      bit [31:0] job_bit = decode ? 32'h80 : 32'h40;
      bit [31:0] aborted_bit = decode ? 32'h8 : 32'h4;
      bit [31:0] done_bit = decode ? 32'h2 : 32'h1;
      string     what = $sformatf("%s job left running by rst_fab_n, then a core reset of %0d ns",
                                  decode ? "decode" : "encode", core_cycles);
      real       reset_ns;
      real       release_ns;
      bit [31:0] earlier;
      bit [31:0] status;
      bit [31:0] after;

      // ORPHAN
      regs.wait_status(32'hff, 0, {"idle before the ", what});
      if (decode) begin
        r_latency_min = 200;
        r_latency_max = 200;
        prepare_decode(image, place_at(image, slot));
      end else begin
        pixel_hold = 1;
        prepare_encode(image, place_at(image, slot));
      end
      regs.read(REG_STATUS, earlier);
      irq_forbidden = 1;
      start_with_fab_reset(decode ? 2'b10 : 2'b01, 7.6, reset_ns);
      fab_release_transfer(reset_ns + FAB_RESET_MIN_NS, 0, REG_STATUS, 0, status, release_ns);
      if ((status & 32'hff) != job_bit)
        fail($sformatf("%s: first STATUS read after the fab release is %08h, the job should run", what, status));

      // CORE RESET
      @(posedge clk_core);
      rst_core_n <= 0;
      if (decode) begin
        decode_active = 0;
        display_expected.delete();
      end else begin
        encode_active = 0;
        pixel_queue.delete();
        pixel_allowance = 0;
      end
      repeat (core_cycles) @(posedge clk_core);
      rst_core_n <= 1;
      pixel_hold = 0;
      r_latency_min = 20;
      r_latency_max = 20;
      regs.wait_status(32'h1f, 0, {"core reset released after the ", what});
      regs.check(REG_IRQ_STATUS, aborted_bit, 32'hffff_ffff, {"IRQ_STATUS after the ", what});
      regs.write(REG_IRQ_STATUS, aborted_bit);
      regs.read(REG_STATUS, after);
      if ((after & 32'hfc0) != 0)
        fail($sformatf("%s: STATUS %08h, job bits and start counts should be 0", what, after));
      if (start_count(status, decode) != gray_next(start_count(earlier, decode)))
        fail($sformatf("%s: start count went from %0d to %0d across the fab reset", what,
                       start_count(earlier, decode), start_count(status, decode)));
      irq_forbidden = 0;
      note($sformatf("%s: STATUS %08h after the fab reset, aborted, STATUS %08h after the core reset", what, status,
                     after));

      // DIRECTION WORKS AGAIN
      regs.write(REG_IRQ_ENABLE, 32'h3);
      if (decode)
        prepare_decode(image, place_at(image, slot));
      else
        prepare_encode(image, place_at(image, slot));
      start(decode ? 2'b10 : 2'b01);
      regs.wait_done(done_bit);
      if (decode) begin
        close_decode();
        wait_display_drained();
      end else begin
        close_encode();
      end
    endtask

    task test_reset_disp();
      surface gradient = load_surface("gradient");
      surface odd = load_surface("odd_width");
      int     mark;
      use_random_traffic();
      regs.write(REG_IRQ_ENABLE, 32'h3);

      // FIRST JOBS
      prepare_encode(gradient, place_at(gradient, 0));
      prepare_decode(gradient, place_at(gradient, 1));
      start(2'b11);
      mark = display_taken;
      while (display_taken < mark + 600)
        @(posedge clk_disp);
      display_reset();
      regs.wait_done(32'h3);
      close_encode();
      close_decode();
      while (now_ns() - display_last_ns < 1500)
        @(posedge clk_disp);
      display_resync_check(DISPLAY_LOSS_LIMIT);

      // SECOND JOBS, AFTER ONE COMPLETED JOB EACH
      prepare_encode(odd, place_at(odd, 2));
      start(2'b01);
      prepare_decode(odd, place_at(odd, 3));
      start(2'b10);
      mark = display_taken;
      while (display_taken < mark + 600)
        @(posedge clk_disp);
      display_reset();
      regs.wait_done(32'h3);
      close_encode();
      close_decode();
      while (now_ns() - display_last_ns < 1500)
        @(posedge clk_disp);
      display_resync_check(DISPLAY_LOSS_LIMIT);
    endtask

    task test_reset_fab();
      surface     gradient = load_surface("gradient");
      surface     odd = load_surface("odd_width");
      surface     tiny = load_surface("tiny");
      surface     narrow = load_surface("odd_width_1");
      placement_t later;
      real        old_end_ns;
      real        held_start_ns;
      int         mark;
      use_random_traffic();
      regs.write(REG_IRQ_ENABLE, 32'h3);

      // FIRST JOBS, ONE START EACH
      prepare_encode(gradient, place_at(gradient, 0));
      prepare_decode(gradient, place_at(gradient, 1));
      mark = display_taken;
      start(2'b11);
      while (pixels_accepted < 256 || display_taken < mark + 200)
        @(posedge clk_core);
      irq_forbidden = 1;
      fab_reset(REG_DEC_HEADER_BASE, 32'h00ab_cd00);
      regs.write(REG_IRQ_ENABLE, 32'h7f);
      wait_encode_written();
      wait_decode_written();
      close_encode(0);
      close_decode();
      wait_display_drained();
      regs.wait_ns(500);
      regs.check(REG_IRQ_STATUS, 0, 32'hffff_ffff, "IRQ_STATUS after jobs that ran across the fab reset");
      irq_forbidden = 0;

      prepare_encode(tiny, place_at(tiny, 2));
      prepare_decode(tiny, place_at(tiny, 3));
      start(2'b11);
      regs.wait_done(32'h3);
      close_encode();
      close_decode();
      wait_display_drained();

      // SECOND JOBS, TWO STARTS EACH SINCE THE FAB RESET
      regs.write(REG_IRQ_ENABLE, 32'h3);
      prepare_encode(odd, place_at(odd, 4));
      prepare_decode(gradient, place_at(gradient, 5));
      mark = display_taken;
      start(2'b11);
      while (pixels_accepted < 256 || display_taken < mark + 200)
        @(posedge clk_core);
      irq_forbidden = 1;
      fab_reset(REG_IRQ_ENABLE, 32'h7f);
      wait_encode_written();
      wait_decode_written();
      close_encode(0);
      close_decode();
      wait_display_drained();
      regs.wait_ns(500);
      regs.check(REG_IRQ_STATUS, 0, 32'hffff_ffff, "IRQ_STATUS after jobs that ran across the fab reset");
      irq_forbidden = 0;

      prepare_encode(tiny, place_at(tiny, 6));
      prepare_decode(tiny, place_at(tiny, 7));
      start(2'b11);
      regs.wait_done(32'h3);
      close_encode();
      close_decode();
      wait_display_drained();

      // START HELD BEHIND AN OLD DECODE JOB
      // The read latency grows by one cycle a pass and the job has eight latencies in series, so
      // the old job ends at each of the five clk_core phases of clk_fab in turn. Its done event
      // must not end the new job. The new job's first read can follow the old job's last write
      // no sooner than the level's synchronizer (one clk_fab cycle), its six-cycle hold, the
      // start crossing (four clk_core cycles) and the start of a stopped region (five more).
      held_start_ns = 7 * FAB_PERIOD_NS + 9 * core_period;
      for (int pass = 0; pass < 5; pass++) begin
        use_full_speed();
        r_latency_min = 100 + pass;
        r_latency_max = 100 + pass;
        prepare_decode(narrow, place_at(narrow, 8 + 2 * pass));
        start(2'b10);
        while (header_delivered[0] == 0)
          @(posedge clk_core);
        irq_forbidden = 1;
        fab_reset(REG_IRQ_ENABLE, 32'h2);
        later = place_at(narrow, 9 + 2 * pass);
        regs.write_descriptor(1, narrow, later);
        regs.write(REG_START, 32'h2);
        regs.check(REG_STATUS, 32'h8, 32'hf, "decode START held while the old job runs");
        wait_decode_written();
        close_decode();
        old_end_ns = line_last_strip_ns;
        irq_forbidden = 0;
        begin_decode(narrow, later);
        display_begin(narrow);
        regs.wait_done(32'h2);
        close_decode();
        if (read_first_ns - old_end_ns < held_start_ns)
          fail($sformatf("held decode START read %0.1f ns after the old job's last write, at least %0.1f ns expected",
                         read_first_ns - old_end_ns, held_start_ns));
        wait_display_drained();
      end

      test_start_meets_fab_reset();
      test_old_done_after_fab_release();
    endtask

    // START MEETING A FAB RESET
    // Offsets count from the edge on which the start toggle leaves: one clk_fab cycle early, inside
    // the data phase, then on either side of the core's capture, then one cycle late. The last two
    // cases hold the reset longer than a tiny job, which then ends inside it, so its job bit is
    // clear after the release and only the start count shows that it ran.
    task test_start_meets_fab_reset();
      surface tiny = load_surface("tiny");
      real    offsets[4] = '{-2.4, 1.6, 2.6, 7.6};
      use_full_speed();
      foreach (offsets[i]) begin
        start_meets_fab_reset(0, tiny, 20 + 2 * i, offsets[i]);
        start_meets_fab_reset(1, tiny, 21 + 2 * i, offsets[i]);
      end
      start_meets_fab_reset(0, tiny, 28, 7.6, 400, 0);
      start_meets_fab_reset(1, tiny, 29, 7.6, 400, 0);
    endtask

    // With held set the job is kept running past the reset, by pixels held back or slow reads. The
    // start count read before the START and in the first transfer after the release decides whether
    // the core took it. A START whose data phase the reset cut must be lost, and one whose toggle left
    // a whole clk_fab cycle before must be taken.
    task start_meets_fab_reset(bit decode, surface image, int slot, real offset_ns,
                               real low_ns = FAB_RESET_MIN_NS, bit held = 1);
      bit [31:0] job_bit = decode ? 32'h80 : 32'h40;
      bit [31:0] done_bit = decode ? 32'h2 : 32'h1;
      string     what = $sformatf("%s START with rst_fab_n %0.1f ns after its data phase for %0.0f ns",
                                  decode ? "decode" : "encode", offset_ns, low_ns);
      real       lost_window_ns = 500;
      real       reset_ns;
      real       release_ns;
      real       limit;
      bit [31:0] status;
      bit [31:0] later;
      bit [1:0]  count_before;
      bit [1:0]  count_after;
      bit        finished;
      bit        ran;

      regs.wait_status(32'hff, 0, {"idle before the ", what});
      if (decode) begin
        if (held) begin
          r_latency_min = 200;
          r_latency_max = 200;
        end
        prepare_decode(image, place_at(image, slot));
      end else begin
        pixel_hold = held;
        prepare_encode(image, place_at(image, slot));
      end
      regs.read(REG_STATUS, status);
      count_before = start_count(status, decode);
      irq_forbidden = 1;
      start_with_fab_reset(decode ? 2'b10 : 2'b01, offset_ns, reset_ns);
      fab_release_transfer(reset_ns + low_ns, 0, REG_STATUS, 0, status, release_ns);
      count_after = start_count(status, decode);
      finished = decode ? decode_complete() : encode_complete();
      regs.write(REG_IRQ_ENABLE, 32'h7f);
      pixel_hold = 0;
      r_latency_min = 20;
      r_latency_max = 20;
      ran = decode ? read_first_ns >= 0 : pixels_accepted != 0 || encode_bursts_seen != 0;
      if (start_data_end_ns < 0 || reset_ns - start_data_end_ns > offset_ns + 0.01
          || reset_ns - start_data_end_ns < offset_ns - 0.01)
        fail($sformatf("%s: rst_fab_n came %0.3f ns after the data phase", what, reset_ns - start_data_end_ns));
      if ((status & ~job_bit & 32'hff) != 0)
        fail($sformatf("%s: first STATUS read after the release is %08h", what, status));

      // START TAKEN, THE JOB RUNS ONCE WITHOUT A DONE EVENT
      if (count_after != count_before) begin
        if (count_after != gray_next(count_before))
          fail($sformatf("%s: start count went from %0d to %0d, not one step", what, count_before, count_after));
        if (offset_ns < 0)
          fail($sformatf("%s: a START cut by the reset reached the core (STATUS %08h)", what, status));
        if ((status & job_bit) == 0 && !finished)
          fail($sformatf("%s: start count advanced and job bit clear (STATUS %08h), yet the job has not ended (%s)",
                         what, status, job_progress()));
        if (decode) begin
          wait_decode_written();
          close_decode();
          wait_display_drained();
        end else begin
          wait_encode_written();
          close_encode(0);
        end
        regs.wait_status(job_bit, 0, {"core job bit after the ", what}, 200);
        regs.check(REG_ENC_LAST_WORDS, 0, 32'hffff_ffff, {"ENC_LAST_WORDS after the ", what});
        regs.check(REG_IRQ_STATUS, 0, 32'hffff_ffff, {"IRQ_STATUS after the ", what});
        regs.read(REG_STATUS, later);
        if (start_count(later, decode) != count_after)
          fail($sformatf("%s: start count moved on from %0d to %0d after the job (STATUS %08h)", what, count_after,
                         start_count(later, decode), later));
        irq_forbidden = 0;
        note($sformatf("%s: STATUS %08h, start count %0d to %0d, the job %s and completed once without a done event",
                       what, status, count_before, count_after,
                       (status & job_bit) != 0 ? string'("ran on") : string'("had ended")));
        return;
      end

      // START LOST, NO TRAFFIC, START AGAIN
      if (ran || finished)
        fail($sformatf("%s: START judged lost (start count %0d before and after), but the job ran (%s)", what,
                       count_before, job_progress()));
      if ((status & job_bit) != 0)
        fail($sformatf("%s: START judged lost (start count %0d before and after), but the job bit is set (STATUS %08h)",
                       what, count_before, status));
      if (offset_ns >= FAB_PERIOD_NS)
        fail($sformatf("%s: a START whose toggle left a clk_fab cycle before the reset was lost", what));
      if (decode) begin
        decode_active = 0;
        display_expected.delete();
      end else begin
        encode_active = 0;
        pixel_allowance = 0;
      end
      limit = now_ns() + lost_window_ns;
      while (now_ns() < limit) begin
        @(posedge clk_core);
        if (decode ? axi_arvalid : (axi_awvalid || pix_tready))
          fail($sformatf("%s: the START was lost, yet %s", what,
                         decode ? string'("AR valid rose") : string'("the encoder took pixels or wrote")));
      end
      regs.check(REG_STATUS, 0, 32'hff, {"STATUS after the lost ", what});
      regs.check(REG_IRQ_STATUS, 0, 32'hffff_ffff, {"IRQ_STATUS after the lost ", what});
      irq_forbidden = 0;
      note($sformatf("%s: STATUS %08h, start count %0d unchanged, %s and no %s came within %0.0f ns", what, status,
                     count_before, offset_ns < 0 ? string'("the write was not taken") : string'("the START was lost"),
                     decode ? string'("AR") : string'("AW or pixel beat"), lost_window_ns));

      if (decode)
        prepare_decode(image, place_at(image, slot));
      else
        prepare_encode(image, place_at(image, slot), 0);
      start(decode ? 2'b10 : 2'b01);
      regs.wait_done(done_bit);
      if (decode) begin
        close_decode();
        wait_display_drained();
      end else begin
        close_encode();
      end
    endtask

    // OLD DONE RIGHT AFTER THE FAB RELEASE
    // An encode job left running by rst_fab_n waits for its write responses, which come one clk_core
    // cycle later each pass, so its last response moves from 7.56 ns before the pin's release edge to
    // 6.44 ns after it. START is the first transfer after the release, so it launches the cleared
    // descriptor, and it is sent as soon as the old job's level has cleared. At 2.44 ns the START is
    // still sent at once and the old done change reaches the fab compare in the sixth cycle after
    // the release edge, where only the receiver's four-cycle hold after its own release drops it.
    // From 3.44 ns on the START is held pending.
    task test_old_done_after_fab_release();
      surface tiny = load_surface("tiny");
      bit     held;
      bit     sent_seen = 0;
      bit     held_seen = 0;
      use_full_speed();
      for (int pass = 0; pass < OLD_DONE_PASSES; pass++) begin
        old_done_after_fab_release(tiny, 30 + pass, OLD_DONE_LATENCY + pass, held);
        if (held && !sent_seen)
          fail("old done after the fab release: the first pass already holds the START pending");
        sent_seen |= !held;
        held_seen |= held;
      end

      // The case that needs the hold is the last pass sent at once, so the sweep must reach past it.
      if (!held_seen)
        fail("old done after the fab release: no pass held the START pending, the sweep ends too early");
    endtask

    // The release edge is a fixed number of clk_fab cycles after the START's data phase, so only the
    // response latency moves the old job's end against it. IRQ_STATUS is read back to back until the
    // new job's last write response, and no read may show the encode done before it.
    task old_done_after_fab_release(surface image, int slot, int response_cycles, output bit held);
      placement_t cleared = '{40'h0, 40'h0, 256};
      real        reset_ns;
      real        release_ns;
      real        old_end_ns;
      real        limit;
      int         taken;
      bit [31:0]  status;
      bit [31:0]  value;
      string      what;

      // OLD JOB, LEFT RUNNING
      b_latency_min = response_cycles;
      b_latency_max = response_cycles;
      prepare_encode(image, place_at(image, slot));
      irq_forbidden = 1;
      start_with_fab_reset(2'b01, 7.6, reset_ns);
      fab_release_transfer(start_data_end_ns + OLD_DONE_RELEASE_CYCLES * FAB_PERIOD_NS - 1.0, 1, REG_START,
                           32'h1, value, release_ns);
      regs.read(REG_STATUS, status);
      held = status[STATUS_ENC_PENDING];
      regs.write(REG_IRQ_ENABLE, 32'h3);
      irq_forbidden = 0;
      wait_encode_written();
      close_encode(0);
      old_end_ns = encode_last_response_ns;
      b_latency_min = 4;
      b_latency_max = 4;
      what = $sformatf("encode START first after rst_fab_n, old job's last write response %0.2f ns after the release",
                       old_end_ns - release_ns);
      if (release_ns - reset_ns < FAB_RESET_MIN_NS)
        fail($sformatf("%s: rst_fab_n low for only %0.1f ns", what, release_ns - reset_ns));

      // NEW JOB ON THE CLEARED DESCRIPTOR
      write_order.delete();
      encode_by_id = 1;
      begin_encode(image, cleared);
      queue_pixels(image);
      pixel_allowance = image.pixels.size();
      pixels_accepted = 0;
      limit = now_ns() + 2000;
      while (encode_responses < encode_bursts_expected) begin
        taken = encode_responses;
        regs.read(REG_IRQ_STATUS, value);
        if (value[IRQ_ENC_DONE])
          fail($sformatf("%s: IRQ_STATUS %08h shows the encode done with %0d of %0d write responses of the new job",
                         what, value, taken, encode_bursts_expected));
        if (value != 0)
          fail($sformatf("%s: IRQ_STATUS %08h", what, value));
        if (now_ns() > limit)
          fail($sformatf("%s: new job not finished (%s)", what, job_progress()));
      end
      regs.wait_done(32'h1);
      close_encode();
      encode_by_id = 0;
      note($sformatf("%s: START %s, done only after the new job's last response", what,
                     held ? string'("held pending") : string'("sent at once")));
    endtask

    task test_pause();
      surface image = load_surface("gradient");
      use_full_speed();
      regs.write(REG_IRQ_ENABLE, 32'h1);
      pixel_pause_beats = 4 * image.width;
      pixel_pause_ns = 2000;

      // Each pause falls between strips and outlasts the drain and the close hold-off, so every
      // resumed beat meets a stopped encoder and gets pix_tready at e+5.
      pixel_wake_expected = 5;
      prepare_encode(image, place_at(image, 0));
      start(2'b01);
      regs.wait_done(32'h1);
      close_encode();
      if (pixel_wake_worst < 0)
        fail("the pixel source never paused");
      $display("FIGURE pixel_wake_cycles %0d", pixel_wake_worst);
    endtask

    task test_header_burst();
      surface image = load_surface("gradient");
      use_full_speed();
      header_runs = 1;
      r_latency_min = 10;
      r_latency_max = 40;
      regs.write(REG_IRQ_ENABLE, 32'h2);
      prepare_decode(image, place_at(image, 0));
      reset_decode_rate();
      start(2'b10);
      regs.wait_done(32'h2);
      close_decode();
      report_decode_rate("decode_gpixel_s");
      wait_display_drained();
    endtask

    task test_start_rules();
      surface     tiny = load_surface("tiny");
      surface     narrow = load_surface("odd_width_3");
      surface     odd = load_surface("odd_width");
      placement_t later;
      use_random_traffic();
      use_irq = 0;
      regs.write(REG_IRQ_ENABLE, 32'h0);

      // REGISTER MAP
      regs.check(REG_ID, ID_VALUE, 32'hffff_ffff, "ID");
      regs.check(REG_START, 0, 32'hffff_ffff, "START reads 0");
      regs.write(12'h044, 32'hffff_ffff);
      regs.check(12'h044, 0, 32'hffff_ffff, "unmapped offset");
      regs.check(12'hffc, 0, 32'hffff_ffff, "unmapped offset");

      // PIXELS BEFORE START
      queue_pixels(odd);
      regs.wait_ns(400);
      if (pix_tready !== 1'b0)
        fail("pix_tready high before any START");

      // START WHILE BUSY AND DESCRIPTORS CHANGED DURING A JOB
      irq_allowed = 32'h10;
      prepare_encode(odd, place_at(odd, 0), 0);
      start(2'b01);
      later = place_at(tiny, 1);
      regs.write_descriptor(0, tiny, later);
      regs.write(REG_START, 32'h1);
      regs.wait_done(32'h11);
      close_encode();
      regs.check(REG_STATUS, 0, 32'h3, "STATUS after one encode job");
      begin_encode(tiny, later);
      queue_pixels(tiny);
      start(2'b01);
      regs.wait_done(32'h1);
      close_encode();

      prepare_decode(odd, place_at(odd, 2));
      start(2'b10);
      later = place_at(tiny, 3);
      regs.write_descriptor(1, tiny, later);
      regs.write(REG_START, 32'h2);
      regs.wait_done(32'h12);
      close_decode();
      regs.check(REG_STATUS, 0, 32'h3, "STATUS after one decode job");
      begin_decode(tiny, later);
      display_begin(tiny);
      start(2'b10);
      regs.wait_done(32'h2);
      close_decode();
      wait_display_drained();
      irq_allowed = 0;

      // BOTH START BITS AT ONCE
      prepare_encode(tiny, place_at(tiny, 4));
      prepare_decode(tiny, place_at(tiny, 5));
      start(2'b11);
      regs.wait_done(32'h3);
      close_encode();
      close_decode();
      wait_display_drained();

      // START DURING A CORE RESET
      #(core_period * 0.4);
      rst_core_n = 0;
      regs.wait_status(32'h1f, 32'h10, "core reset seen by the fab side");
      prepare_encode(tiny, place_at(tiny, 6));
      prepare_decode(tiny, place_at(tiny, 7));
      start(2'b11);
      regs.check(REG_STATUS, 32'h1c, 32'h1c, "START pending in core reset");
      @(posedge clk_core);
      rst_core_n <= 1;
      regs.wait_done(32'h3);
      close_encode();
      close_decode();
      wait_display_drained();
      regs.check(REG_STATUS, 0, 32'h3f, "STATUS after the pending jobs");

      // ERROR FLAGS
      // The data of a job with an error response are used as received, so the job still completes.
      irq_allowed = 32'h60;
      b_errors_left = 1;
      prepare_encode(tiny, place_at(tiny, 8), 0);
      queue_pixels(tiny, 1);
      start(2'b01);
      regs.wait_done(32'h61);
      close_encode();
      r_errors_left = 1;
      prepare_decode(tiny, place_at(tiny, 9));
      start(2'b10);
      regs.wait_done(32'h22);
      close_decode();
      wait_display_drained();
      irq_allowed = 0;
      regs.write(REG_IRQ_ENABLE, 32'h55);
      regs.check(REG_IRQ_ENABLE, 32'h55, 32'hffff_ffff, "IRQ_ENABLE read back");
      regs.write(REG_IRQ_ENABLE, 32'h0);

      // SHORT JOBS BACK TO BACK
      // Gap rates from 0 to 70% vary how the four rows of each block are spaced at the pixel port.
      for (int i = 0; i < 48; i++) begin
        surface image = i % 2 ? narrow : tiny;
        pixel_gap_percent = 10 * (i % 8);
        prepare_encode(image, place_at(image, 10 + i));
        start(2'b01);
        regs.wait_done(32'h1);
        close_encode();
      end

      // ERROR ON THE LAST RESPONSE
      // The error and the done event cross by the same kind of toggle and the error leaves first, so
      // no read may show the job done without it. Each job's error meets the sender at another phase.
      for (int i = 0; i < 8; i++) begin
        prepare_encode(tiny, place_at(tiny, 58 + i));
        b_error_last = 1;
        start(2'b01);
        wait_done_with_error(32'h1, 32'h20);
        close_encode();
      end
    endtask

    // RUN

    task finish_run();
      regs.wait_ns(300);
      regs.collect_irq();
      if (irq_seen != 0)
        fail($sformatf("IRQ_STATUS bits %08h left over at the end of the run", irq_seen));
      regs.check(REG_STATUS, 0, 32'h3f, "STATUS at the end of the run");
      if (encode_active || decode_active)
        fail("a job is still open at the end of the run");
      if (display_expected.size() != 0 || display_resync)
        fail($sformatf("%0d display entries never arrived", display_expected.size()));
      if (worst_latency >= 0) begin
        note($sformatf("worst decode latency %0d cycles at %s", worst_latency, worst_latency_where));
        $display("FIGURE decode_latency_cycles %0d", worst_latency);
        if (worst_latency > LATENCY_LIMIT)
          fail($sformatf("decode latency %0d cycles above %0d (%s)", worst_latency, LATENCY_LIMIT,
                         worst_latency_where));
      end
      if (busy_start_ns >= 0) begin
        $display("FIGURE busy_start_ns %0.1f", busy_start_ns);
        $display("FIGURE busy_end_ns %0.1f", busy_end_ns);
      end
      if (idle_start_ns >= 0) begin
        $display("FIGURE idle_start_ns %0.1f", idle_start_ns);
        $display("FIGURE idle_end_ns %0.1f", idle_end_ns);
      end
      $display("BENCH PASS");
      $finish;
    endtask

  endclass

  initial begin
    bench_sequence bench;
    int unsigned   seed;
    bench = new();
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    seed_random(test, seed);
    note($sformatf("test %s, seed %0d, clk_core period %0.3f ns", test, seed, core_period));
    case (test)
      "workload", "uniform", "flat": watchdog_ns = 80000;
      default: watchdog_ns = 60000;
    endcase

    bench.power_up();
    case (test)
      "workload":     bench.test_workload();
      "idle":         bench.test_idle();
      "flat": begin
        use_irq = 0;
        bench.test_roundtrip("flat", 0);
        bench.test_roundtrip("unary_runs", 0);
        bench.test_roundtrip("noise_low", 1);
      end
      "uniform": begin
        regs.write(REG_IRQ_ENABLE, 32'h3);
        bench.test_roundtrip("uniform", 1);
        bench.test_roundtrip("noise_mid", 0);
      end
      "raw": begin
        regs.write(REG_IRQ_ENABLE, 32'h3);
        bench.test_roundtrip("raw", 0, 24, 10);
        bench.test_roundtrip("noise_high", 1);
      end
      "gradient_odd": bench.test_gradient_odd();
      "reset_core":   bench.test_reset_core();
      "reset_disp":   bench.test_reset_disp();
      "reset_fab":    bench.test_reset_fab();
      "pause":        bench.test_pause();
      "header_burst": bench.test_header_burst();
      "start_rules":  bench.test_start_rules();
      default:        fail({"unknown test ", test});
    endcase
    bench.finish_run();
  end

endmodule
