// Top-level self-checking testbench of fbc.
module fbc_tb;
  timeunit 1ns;
  timeprecision 10fs;

  import fbc_bench_pkg::*;

  // CLOCKS
  // Every half period is a whole number of 10 fs steps, so each clock runs at exactly its period,
  // clk_core at 0.909 ns with two halves of 454.5 ps. The phases put the edges of the three clocks
  // on different fractions of a picosecond, so no two clocks ever share a time step.

  localparam real DISP_PERIOD_NS = 1.6835;
  localparam real FAB_PERIOD_NS = 5.0;
  localparam real STEPS_PER_NS = 1.0e5;           // 10 fs steps
  localparam real CORE_PHASE_NS = 0.37;           // edges on 0.00 and 0.50 ps
  localparam real DISP_PHASE_NS = 0.11006;        // edges on 0.06, 0.31, 0.56 and 0.81 ps
  localparam real FAB_PHASE_NS = 1.93013;         // edges on 0.13 ps

  real  core_period = 1.0;
  logic clk_core = 0;
  logic clk_disp = 0;
  logic clk_fab = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    core_period_ns = core_period;
    if (!whole_steps(core_period / 2.0))
      fail($sformatf("clk_core period %0.6f ns is not two whole halves of 10 fs steps", core_period));
    #(CORE_PHASE_NS);
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #(DISP_PHASE_NS);
    forever #(DISP_PERIOD_NS / 2.0) clk_disp = ~clk_disp;
  end

  initial begin
    #(FAB_PHASE_NS);
    forever #(FAB_PERIOD_NS / 2.0) clk_fab = ~clk_fab;
  end

  function automatic longint steps(real time_ns);
    return longint'(time_ns * STEPS_PER_NS);
  endfunction

  function automatic bit whole_steps(real time_ns);
    return time_ns * STEPS_PER_NS - real'(steps(time_ns)) < 1.0e-6
           && real'(steps(time_ns)) - time_ns * STEPS_PER_NS < 1.0e-6;
  endfunction

  function automatic bit edge_at(longint time_steps, real phase_ns, real half_ns);
    return time_steps >= steps(phase_ns) && (time_steps - steps(phase_ns)) % steps(half_ns) == 0;
  endfunction

  // A sequence's own delay must not end on a clock edge, where the processes of that clock act, so
  // the end moves on by 10 fs while it meets one.
  function automatic real off_edges(real delay_ns);
    longint target = steps(now_ns() + delay_ns);
    while (edge_at(target, CORE_PHASE_NS, core_period / 2.0) || edge_at(target, DISP_PHASE_NS, DISP_PERIOD_NS / 2.0)
           || edge_at(target, FAB_PHASE_NS, FAB_PERIOD_NS / 2.0))
      target++;
    return real'(target) / STEPS_PER_NS - now_ns();
  endfunction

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

  // RESET LENGTHS
  // Every reset must stay low for its minimum time. Only the overlapping-reset sweep goes below
  // the core reset's minimum on purpose, and it says so in core_reset_short.

  localparam real CORE_RESET_MIN_NS = 15.0;
  localparam real DISP_RESET_MIN_NS = 13.5;
  localparam real FAB_RESET_MIN_NS = 40.0;

  bit  core_reset_short = 0;
  real core_reset_from_ns = 0;
  real disp_reset_from_ns = 0;
  real fab_reset_from_ns = 0;

  function automatic void check_reset_length(string name, real from_ns, real minimum_ns);
    if (now_ns() - from_ns < minimum_ns - 0.001)
      fail($sformatf("%s low for %0.3f ns, its minimum is %0.1f ns", name, now_ns() - from_ns, minimum_ns));
  endfunction

  always @(negedge rst_core_n) core_reset_from_ns = now_ns();
  always @(negedge rst_disp_n) disp_reset_from_ns = now_ns();
  always @(negedge rst_fab_n) fab_reset_from_ns = now_ns();

  always @(posedge rst_core_n)
    if (!core_reset_short)
      check_reset_length("rst_core_n", core_reset_from_ns, CORE_RESET_MIN_NS);

  always @(posedge rst_disp_n)
    check_reset_length("rst_disp_n", disp_reset_from_ns, DISP_RESET_MIN_NS);

  always @(posedge rst_fab_n)
    check_reset_length("rst_fab_n", fab_reset_from_ns, FAB_RESET_MIN_NS);

  // The core's reset level reaches the other domains from the pin's falling edge to the second
  // clk_core edge after its release, when the reset synchronizer lets go.
  bit core_level_low = 0;
  int core_level_edges = 0;

  always @(posedge clk_fab)
    if (core_level_low)
      core_level_edges++;

  // WATCHDOG

  string test = "workload";
  real   watchdog_least_ns = -1;                  // least time left to the deadline, for the record

  initial begin
    forever begin
      #500;
      if (now_ns() > watchdog_ns)
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test, watchdog_ns));
      if (watchdog_least_ns < 0 || watchdog_ns - now_ns() < watchdog_least_ns)
        watchdog_least_ns = watchdog_ns - now_ns();
    end
  end

  // REGISTER ACCESS

  register_port regs = new();

  real fab_rise_ns = 0;
  real core_rise_ns = 0;
  real core_step_ns = 1.0;                        // measured

  always @(posedge clk_core) begin
    core_step_ns = now_ns() - core_rise_ns;
    if (core_rise_ns > 0 && (core_step_ns - core_period > 1.0e-6 || core_period - core_step_ns > 1.0e-6))
      fail($sformatf("clk_core period measured %0.6f ns, %0.6f ns expected", core_step_ns, core_period));
    core_rise_ns = now_ns();
  end

  // A sequence that waits for a falling clk_core edge counts it here (next_core_fall), once the
  // monitors have judged what the rising edge before it recorded.
  int  core_falls = 0;
  real core_fall_ns = -1;

  always @(negedge clk_core) begin
    judge_edge();
    core_fall_ns = now_ns();
    core_falls++;
  end

  always @(posedge clk_fab)
    fab_rise_ns = now_ns();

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

  localparam real OLD_DONE_FIRST_NS = -8.0;       // old job's last response against the fab release edge
  localparam real OLD_DONE_LAST_NS = 6.0;
  localparam int  OLD_DONE_RELEASE_CYCLES = 17;   // clk_fab cycles from the START's data phase

  real start_data_end_ns = -1;
  bit  start_in_data_phase = 0;

  function automatic bit start_address_phase();
    return ahb_hreadyout && ahb_hsel && ahb_htrans[1] && ahb_hwrite && ahb_haddr == REG_START;
  endfunction

  // The register port and the sequences resume on the falling edge that this monitor counts
  // (next_fab_edge), after the START monitor and the irq sample, so they never share a time step
  // with the AHB master, which acts on the rising edge.
  always @(negedge clk_fab) begin
    if (ahb_hreadyout) begin
      if (start_in_data_phase)
        start_data_end_ns = now_ns() + FAB_PERIOD_NS / 2.0;
      start_in_data_phase = start_address_phase();
    end
    irq_level = irq;
    fab_fall_ns = now_ns();
    fab_falls++;
  end

  // POWER WINDOWS

  real busy_start_ns = -1;
  real busy_end_ns = -1;
  real idle_start_ns = -1;
  real idle_end_ns = -1;

  // TEST SEQUENCES
  // The sequences live in a class because its methods are compiled once, where tasks of the
  // module would be copied into every caller.
  //
  // The bus models and the memory models act on rising edges. A sequence reads what they record
  // after a falling edge, and on a rising edge of a clock it drives pins non-blocking and touches
  // nothing else that a process of that clock uses, so that no value it reads or writes depends on
  // the order of the processes of one edge.

  class bench_sequence;

    random_stream random = new("sequence");

    task next_core_fall();
      int mark = core_falls;
      wait (core_falls != mark);
      if (now_ns() != core_fall_ns)
        fail("a wait for a falling clk_core edge ended off the edge");
    endtask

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
        @(negedge clk_disp);
        if (now_ns() > limit)
          fail($sformatf("display stream stalled with %0d entries still expected", display_expected.size()));
      end
    endtask

    task wait_encode_written(real timeout_ns = 15000);
      real limit = now_ns() + timeout_ns;
      while (!encode_complete()) begin
        next_core_fall();
        if (now_ns() > limit)
          fail($sformatf("encode job %s: %0d of %0d beats written, %0d of %0d responses", encode_image.name,
                         encode_beats_written, encode_beats_expected, encode_responses, encode_bursts_expected));
      end
    endtask

    task wait_decode_written(real timeout_ns = 15000);
      real limit = now_ns() + timeout_ns;
      while (!decode_complete()) begin
        next_core_fall();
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
      return make_placement(image, header_base, data_base, random.range(0, 5));
    endfunction

    // RESETS
    // A reset part's longest expected time: two STATUS waits of up to 2 us and a few accesses.

    localparam real RESET_PART_NS = 5000;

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
      next_fab_edge();
      checks_enabled = 1;
      regs.check(REG_ID, ID_VALUE, 32'hffff_ffff, "ID after power-up");
      regs.wait_status(32'h3f, 0, "STATUS after power-up");
    endtask

    // Whole clk_core cycles that cover low_ns
    function int core_cycles_covering(real low_ns);
      return int'($ceil(low_ns / core_period - 0.001));
    endfunction

    // Asserts rst_core_n at a random phase, checks the fab side's view, and releases it on a
    // clk_core edge with a pixel beat offered in the first cycle after it.
    task core_reset(int display_allowance, bit [31:0] aborted_bits, surface next_pixels);
      allow_ns(RESET_PART_NS);
      @(posedge clk_core);
      #(off_edges(core_period * random.range(1, 97) / 100.0));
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

      next_core_fall();
      pixel_release_next = 1;
      @(posedge clk_core);
      rst_core_n <= 1;
      next_core_fall();
      pixel_release_next = 0;
      regs.wait_status(32'h1f, 0, "core reset released");
      note("core reset done");
    endtask

    task display_reset();
      int saved_percent = display_ready_percent;
      allow_ns(RESET_PART_NS);
      @(posedge clk_disp);
      #(off_edges(DISP_PERIOD_NS * random.range(1, 97) / 100.0));
      rst_disp_n = 0;
      display_reset_begin();
      regs.wait_status(32'h20, 32'h20, "display reset seen by the fab side");
      display_ready_percent = 100;
      @(posedge clk_disp);
      rst_disp_n <= 1;
      repeat (4) @(posedge clk_disp);
      @(negedge clk_disp);
      display_ready_percent = saved_percent;
      regs.wait_status(32'h20, 0, "display reset released");
      note("display reset done");
    endtask

    // Releases rst_fab_n on a clk_fab edge with first_address written in the first cycle after it.
    task fab_reset(bit [11:0] first_address, bit [31:0] first_value);
      int ticket;
      allow_ns(RESET_PART_NS);
      @(posedge clk_fab);
      #(off_edges(FAB_PERIOD_NS * random.range(1, 97) / 100.0));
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
        next_fab_edge();
      ahb_results.delete(ticket);
      regs.check(first_address, first_value, 32'hffff_ffff, "write in the first cycle after the fab reset");
      regs.check(REG_IRQ_STATUS, 0, 32'hffff_ffff, "IRQ_STATUS after the fab reset");
      note("fab reset done");
    endtask

    // Writes START and asserts rst_fab_n offset_ns after the clk_fab edge that ends the write's
    // data phase, or with core_edges set, offset_ns after that many clk_core edges from it. A negative
    // offset puts the reset inside the data phase.
    task start_with_fab_reset(bit [1:0] bits, real offset_ns, output real reset_ns, input int core_edges = 0);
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
      if (core_edges > 0) begin
        repeat (2) @(posedge clk_fab);
        repeat (core_edges) @(posedge clk_core);
        #(off_edges(offset_ns));
      end else begin
        #(off_edges(1.5 * FAB_PERIOD_NS + offset_ns));
      end
      rst_fab_n <= 0;
      reset_ns = now_ns();
      while (ahb_completed <= ticket)
        next_fab_edge();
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
        next_fab_edge();
      result = ahb_results[ticket];
      ahb_results.delete(ticket);
    endtask

    // CLOCK PHASES

    // Time from the last clk_fab edge at or before time_ns
    function real fab_phase_ns(real time_ns);
      real offset = time_ns - fab_rise_ns;
      return offset - FAB_PERIOD_NS * $floor(offset / FAB_PERIOD_NS);
    endfunction

    // Slice of its clk_fab cycle that time_ns falls in. Sweeps cut the clk_fab cycle into one slice for
    // each clk_core cycle it holds, five at 1.0 ns and six at 0.909 ns.
    function int fab_slice(real time_ns, int slices);
      return int'($floor(fab_phase_ns(time_ns) * slices / FAB_PERIOD_NS));
    endfunction

    // The first clk_core edge at or after from_ns that falls in the given slice of its clk_fab cycle
    function real core_edge_in_slice(real from_ns, int slice, int slices);
      real edge_ns = core_rise_ns + core_step_ns * $ceil((from_ns - core_rise_ns) / core_step_ns - 0.001);
      for (int i = 0; i < 64 && fab_slice(edge_ns, slices) != slice; i++)
        edge_ns += core_step_ns;
      return edge_ns;
    endfunction

    // The first slice that the mask lacks, -1 for none
    function int missing_slice(bit [7:0] seen, int slices);
      for (int slice = 0; slice < slices; slice++)
        if (!seen[slice])
          return slice;
      return -1;
    endfunction

    // Read latency step of the held-START sweep: the smallest that, at the nominal periods, moves the
    // old job's end into a new slice on each of its first passes. It is 1 at 1.0 ns and 3 at 0.909 ns,
    // where a step of 1 would put every other end into the same two slices.
    function int held_latency_step(int latencies, int slices);
      real slice_ns = FAB_PERIOD_NS / slices;
      real phase;
      bit [7:0] hit;
      for (int step = 1; step <= 16; step++) begin
        hit = 0;
        for (int pass = 0; pass < slices; pass++) begin
          phase = pass * step * latencies * core_period + slice_ns / 2.0;
          phase -= FAB_PERIOD_NS * $floor(phase / FAB_PERIOD_NS);
          hit |= 8'(1 << int'($floor(phase / slice_ns)));
        end
        if (hit == 8'((1 << slices) - 1))
          return step;
      end
      fail($sformatf("no read latency step spreads the held-START sweep over %0d slices", slices));
      return 1;
    endfunction

    // START COUNTS

    function bit [1:0] start_count(bit [31:0] status, bit decode);
      return decode ? status[11:10] : status[9:8];
    endfunction

    function bit [1:0] gray_next(bit [1:0] count);
      return {count[0], ~count[1]};
    endfunction

    // FIGURES

    function void report_decode_rate(string figure_name, real bound = MIN_GPIXEL_S);
      real rate = decode_pixels / decode_span_ns;
      note($sformatf("decode: %0d pixels in %0.1f ns within strips, slowest strip %0.3f pixel/ns, %0d header beats inside",
                     decode_pixels, decode_span_ns, decode_strip_rate_min, headers_in_window));
      $display("FIGURE %s %0.3f", figure_name, rate);
      if (rate < bound)
        fail($sformatf("%s: decode throughput %0.3f Gpixel/s below %0.3f", figure_name, rate, bound));
    endfunction

    // SUSTAINED THROUGHPUT
    // One encode job of eight back-to-back strips of 128 blocks at full speed: every AW and W
    // beat taken at once, B after 4 cycles, a pixel beat offered in every cycle. The window runs
    // from the clk_core edge that accepts the job's first pixel beat to the edge that accepts its
    // last one, plus one cycle, so it holds eight strip periods with the header bursts of the
    // strips before, which leave between data bursts. The packer's buffers hold a few dozen
    // beats of a 4,096-beat job, so a write port that falls behind holds the pixel port back
    // within the window. The last strip's header bursts leave after it and are only reported.
    task measure_encode(string name, string figure_name, real bound, int slot);
      surface image = load_surface(name);
      real    window_ns;
      real    rate;
      use_full_speed();
      prepare_encode(image, place_at(image, slot));
      start(2'b01);
      regs.wait_done(32'h1);
      close_encode();
      if (image.strips < 8 || image.width != 128)
        fail($sformatf("%s: %0d strips of %0d blocks, the sustained rate needs 8 of 128", name, image.strips,
                       image.width));
      window_ns = pixel_last_ns - pixel_first_ns + core_period;
      rate = image.pixel_count() / window_ns;
      note($sformatf("encode %s: %0d pixel beats from %0.1f to %0.1f ns, %0d W beats, the last %0.0f cycles after the last pixel beat",
                     name, image.pixels.size(), pixel_first_ns, pixel_last_ns, encode_beats_expected,
                     (encode_last_write_ns - pixel_last_ns) / core_period));
      $display("FIGURE %s %0.3f", figure_name, rate);
      if (rate < bound)
        fail($sformatf("%s: encode throughput %0.3f Gpixel/s below %0.3f", figure_name, rate, bound));
    endtask

    // One decode job at full speed, except that each read burst, header bursts among them, is
    // served after a random 1 to 8 cycles, and a header burst goes out in one run. The decoder
    // asks for the next strip's headers at the current strip's last data beat, so they arrive at
    // a random point of its last blocks (flat content, where the last beat holds five segments)
    // or just after them. The rate within a strip runs from its first completed block (both
    // line-buffer writes) to its last one (line-buffer monitor), and a header beat taken between
    // the two counts as inside. The rate is the pixels of all strips over their summed windows.
    task measure_decode(string name, string figure_name, real bound, int slot, int headers_inside);
      surface image = load_surface(name);
      use_full_speed();
      header_runs = 1;
      r_latency_min = 1;
      r_latency_max = 8;
      prepare_decode(image, place_at(image, slot));
      reset_decode_rate();
      start(2'b10);
      regs.wait_done(32'h2);
      close_decode();
      report_decode_rate(figure_name, bound);
      if (headers_in_window < headers_inside)
        fail($sformatf("%s: %0d header beats taken inside a strip's window, at least %0d expected", figure_name,
                       headers_in_window, headers_inside));
      wait_display_drained(40000);
    endtask

    // Waits out the decode job's tail, while only the display streams from the line buffer.
    task measure_idle_window();
      regs.check(REG_STATUS, 0, 32'h3, "both coders idle");
      regs.wait_ns(100);
      idle_start_ns = now_ns();
      while (display_expected.size() > 128)
        @(negedge clk_disp);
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
      note($sformatf("encode: %0d pixels from %0.1f to %0.1f ns (last pixel beat %0.1f ns, last W beat %0.1f ns)",
                     image.pixel_count(), pixel_first_ns, encode_last_response_ns, pixel_last_ns,
                     encode_last_write_ns));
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

    // DISPLAY STALLED WITH THE FIFO FULL
    // The display takes nothing for 2 us of a decode job, so the line buffer and the display FIFO
    // fill and the FIFO's write side waits full. Every entry must then come out once and in order.
    task display_stall(surface image, int slot);
      use_full_speed();
      display_hold = 1;
      prepare_decode(image, place_at(image, slot));
      start(2'b10);
      regs.wait_ns(2000);
      display_hold = 0;
      regs.wait_done(32'h2);
      close_decode();
      wait_display_drained();
    endtask

    task test_gradient_odd();
      surface gradient = load_surface("gradient");
      surface odd = load_surface("odd_width");
      surface narrow = load_surface("odd_width_1");
      surface mix = load_surface("short_mix");
      surface tiny = load_surface("tiny");
      surface long_segments = load_surface("segment_101");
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
      // 101-BIT SEGMENTS
      // Each ends on another bit of its word and is followed by eight ones (section 101-bit
      // segments of model/make_cases.py).
      prepare_encode(long_segments, place_at(long_segments, 10));
      prepare_decode(long_segments, place_at(long_segments, 11));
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
        @(negedge clk_disp);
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
        next_core_fall();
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
        next_core_fall();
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
        @(negedge clk_disp);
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
    // their minimum instead, sized by the clk_fab edges that see the level. Asserted on the last
    // clk_core edge before a clk_fab edge, the longest reset whose level lasts at most three clk_fab
    // periods gives it exactly (13 ns at 1.0 ns, 12.7 ns at 0.909 ns). A reset of two clk_fab periods
    // asserted after the edge shows the level on two edges and the change on the first. The case at
    // the specification's 15 ns minimum shows the level on four edges.
    task test_overlapping_resets();
      surface tiny = load_surface("tiny");
      int     cycles[3];
      bit     before_fab_edge[3] = '{1, 1, 0};
      bit     below_minimum[3] = '{0, 1, 1};
      int     level_edges[3] = '{4, 3, 2};
      int     slot = 11;
      cycles[0] = core_cycles_covering(CORE_RESET_MIN_NS);
      cycles[1] = int'($floor(3 * FAB_PERIOD_NS / core_period + 0.001)) - 2;
      cycles[2] = int'($floor(2 * FAB_PERIOD_NS / core_period + 0.001));
      use_full_speed();
      foreach (cycles[i]) begin
        core_reset_short = below_minimum[i];
        for (int release_edge = -1; release_edge <= 4; release_edge++) begin
          overlapping_resets(tiny, slot, cycles[i], before_fab_edge[i], release_edge, level_edges[i]);
          slot++;
        end
      end
      core_reset_short = 0;
    endtask

    // Leaves the error and done toggles odd with one encode job that gets an error response, asserts
    // rst_fab_n, then rst_core_n for core_cycles, and releases rst_fab_n on the clk_fab edge
    // release_edge cycles after the first one that follows the core reset's release. Neither
    // toggle change that the core reset made may be reported.
    task overlapping_resets(surface image, int slot, int core_cycles, bit before_fab_edge, int release_edge,
                            int level_edges);
      real   fab_edge_ns;
      real   core_release_ns;
      real   fab_release_ns;
      string what;
      allow_ns(RESET_PART_NS);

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
      core_level_edges = 0;
      core_level_low = 1;
      core_release_ns = now_ns() + core_cycles * core_period_ns;
      fab_release_ns = fab_edge_ns
                       + FAB_PERIOD_NS * ($ceil((core_release_ns - fab_edge_ns) / FAB_PERIOD_NS) + release_edge);
      what = $sformatf("core reset of %0.1f ns %s a clk_fab edge, rst_fab_n released %0.2f ns after it",
                       core_cycles * core_period_ns, before_fab_edge ? string'("just before") : string'("just after"),
                       fab_release_ns - core_release_ns);
      if (fab_release_ns - FAB_PERIOD_NS / 2.0 < now_ns())
        fail({"overlapping resets: release planned too early, ", what});

      // RELEASES
      fork
        begin
          repeat (core_cycles) @(posedge clk_core);
          rst_core_n <= 1;
          repeat (2) @(posedge clk_core);
          core_level_low = 0;
        end
        begin
          #(fab_release_ns - FAB_PERIOD_NS / 2.0 - now_ns());
          fab_release_next = 1;
          @(posedge clk_fab);
          @(negedge clk_fab);
          fab_release_next = 0;
        end
      join
      if (core_level_edges != level_edges)
        fail($sformatf("overlapping resets: the core reset level spanned %0d clk_fab edges, the case needs %0d (%s)",
                       core_level_edges, level_edges, what));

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
      orphan_core_reset(0, tiny, 30, CORE_RESET_MIN_NS);
      orphan_core_reset(1, tiny, 31, CORE_RESET_MIN_NS);
      orphan_core_reset(0, tiny, 32, 40.0);
    endtask

    task orphan_core_reset(bit decode, surface image, int slot, real low_ns);
      bit [31:0] job_bit = decode ? 32'h80 : 32'h40;
      bit [31:0] aborted_bit = decode ? 32'h8 : 32'h4;
      bit [31:0] done_bit = decode ? 32'h2 : 32'h1;
      string     what = $sformatf("%s job left running by rst_fab_n, then a core reset of %0.0f ns",
                                  decode ? "decode" : "encode", low_ns);
      real       reset_ns;
      real       release_ns;
      bit [31:0] earlier;
      bit [31:0] status;
      bit [31:0] after;
      allow_ns(2 * RESET_PART_NS + low_ns);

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
      next_core_fall();
      if (decode) begin
        decode_active = 0;
        display_expected.delete();
      end else begin
        encode_active = 0;
        pixel_queue.delete();
        pixel_allowance = 0;
      end
      repeat (core_cycles_covering(low_ns)) @(posedge clk_core);
      rst_core_n <= 1;
      next_core_fall();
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
        @(negedge clk_disp);
      display_reset();
      regs.wait_done(32'h3);
      close_encode();
      close_decode();
      allow_ns(2000);
      while (now_ns() - display_last_ns < 1500)
        @(negedge clk_disp);
      display_resync_check(DISPLAY_LOSS_LIMIT);

      // SECOND JOBS, AFTER ONE COMPLETED JOB EACH
      prepare_encode(odd, place_at(odd, 2));
      start(2'b01);
      prepare_decode(odd, place_at(odd, 3));
      start(2'b10);
      mark = display_taken;
      while (display_taken < mark + 600)
        @(negedge clk_disp);
      display_reset();
      regs.wait_done(32'h3);
      close_encode();
      close_decode();
      allow_ns(2000);
      while (now_ns() - display_last_ns < 1500)
        @(negedge clk_disp);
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
      int         slices;
      bit [7:0]   slices_seen;
      int         step;
      int         target;
      int         tail_cycles = 0;
      real        old_start_ns;
      real        longest_ns = 0;
      real        last_beat_ns;
      real        end_edge_ns;
      int         mark;
      use_random_traffic();
      regs.write(REG_IRQ_ENABLE, 32'h3);

      // FIRST JOBS, ONE START EACH
      prepare_encode(gradient, place_at(gradient, 0));
      prepare_decode(gradient, place_at(gradient, 1));
      mark = display_taken;
      start(2'b11);
      while (pixels_accepted < 256 || display_taken < mark + 200)
        next_core_fall();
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
        next_core_fall();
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
      // The old job's done event must not end the new job, wherever it ends in the clk_fab cycle. The
      // new job's first read can follow the old job's last write no sooner than the level's
      // synchronizer (one clk_fab cycle), its six-cycle hold, the start crossing (four clk_core
      // cycles) and the start of a stopped region (five more).
      //
      // The old job has eight read latencies in series, so one more cycle of latency moves its end
      // eight clk_core cycles against clk_fab. One pass for each slice grows the latency by the step.
      // The phase of clk_core at each START moves the ends by up to a cycle, so each slice still
      // missing then gets a pass that holds the last data beat back to end the job on an edge in it.
      // The time from that beat to the end is measured again on every pass. A held pass ends on its
      // aim unless that time changed since the pass before, and then the next pass aims with the new
      // one, so each missing slice takes at most two held passes and the sweep at most three passes
      // for each slice.
      held_start_ns = 7 * FAB_PERIOD_NS + 9 * core_period;
      slices = int'($ceil(FAB_PERIOD_NS / core_period - 0.001));
      step = held_latency_step(2 * narrow.strips, slices);
      slices_seen = 0;
      for (int pass = 0; pass < 3 * slices; pass++) begin
        target = pass < slices ? -1 : missing_slice(slices_seen, slices);
        if (pass >= slices && target < 0)
          break;
        use_full_speed();
        r_latency_min = 100 + (target < 0 ? step * pass : 0);
        r_latency_max = r_latency_min;
        prepare_decode(narrow, place_at(narrow, pass < 5 ? 8 + 2 * pass : 40 + 2 * pass));
        start(2'b10);
        old_start_ns = start_data_end_ns;
        if (target >= 0) begin
          end_edge_ns = core_edge_in_slice(old_start_ns + longest_ns + 2 * FAB_PERIOD_NS, target, slices);
          r_last_from_ns = end_edge_ns - (tail_cycles + 1) * core_step_ns - 0.0005;
        end
        while (header_delivered[0] == 0)
          next_core_fall();
        irq_forbidden = 1;
        fab_reset(REG_IRQ_ENABLE, 32'h2);
        later = place_at(narrow, pass < 5 ? 9 + 2 * pass : 41 + 2 * pass);
        regs.write_descriptor(1, narrow, later);
        regs.write(REG_START, 32'h2);
        regs.check(REG_STATUS, 32'h8, 32'hf, "decode START held while the old job runs");
        wait_decode_written();
        last_beat_ns = data_beat_ns[(narrow.strips - 1) * 1024 + narrow.strip_words[narrow.strips - 1] - 1];
        close_decode();
        old_end_ns = line_last_strip_ns;
        r_last_from_ns = -1;
        tail_cycles = $rtoi((old_end_ns - last_beat_ns) / core_step_ns + 0.5);
        if (old_end_ns - old_start_ns > longest_ns)
          longest_ns = old_end_ns - old_start_ns;
        if (target >= 0 && (old_end_ns < end_edge_ns - core_step_ns - 0.01 || old_end_ns > end_edge_ns + core_step_ns + 0.01))
          fail($sformatf("START held behind an old decode job: the old job ended at %0.3f ns, its held last beat should end it within a clk_core cycle of %0.3f ns",
                         old_end_ns, end_edge_ns));
        irq_forbidden = 0;
        begin_decode(narrow, later);
        display_begin(narrow);
        regs.wait_done(32'h2);
        close_decode();
        if (read_first_ns - old_end_ns < held_start_ns)
          fail($sformatf("held decode START read %0.1f ns after the old job's last write, at least %0.1f ns expected",
                         read_first_ns - old_end_ns, held_start_ns));
        slices_seen |= 8'(1 << fab_slice(old_end_ns, slices));
        note($sformatf("decode START held behind an old job with read latency %0d%s, which ended %0.2f ns into a clk_fab cycle",
                       r_latency_min, target < 0 ? string'("") : string'(" and its last beat held"),
                       fab_phase_ns(old_end_ns)));
        wait_display_drained();
      end
      if (slices_seen != (1 << slices) - 1)
        fail($sformatf("START held behind an old decode job: the old job ended in slices %b of %0d in the clk_fab cycle, the sweep ends too early",
                       slices_seen, slices));

      test_start_meets_fab_reset();
      test_old_done_after_fab_release();
    endtask

    // START MEETING A FAB RESET
    // Offsets count from the edge on which the start toggle leaves: one clk_fab cycle early, inside
    // the data phase, then 0.16 ns after the second and the third clk_core edge that follow it, on
    // either side of the core's capture (1.6 and 2.6 ns at 1.0 ns), then one cycle late. The core
    // drops the change if it sees the fab reset level before the toggle reaches its compare, so the
    // third clk_core edge decides, wherever it falls in the clk_fab cycle. The last two cases hold
    // the reset longer than a tiny job, which then ends inside it, so its job bit is clear after the
    // release and only the start count shows that it ran.
    task test_start_meets_fab_reset();
      surface tiny = load_surface("tiny");
      real    offsets[4] = '{-2.4, 0.16, 0.16, 7.6};
      int     core_edges[4] = '{0, 2, 3, 0};
      bit     taken;
      bit     lost_seen[2] = '{0, 0};
      bit     taken_seen[2] = '{0, 0};
      use_full_speed();
      foreach (offsets[i])
        for (int decode = 0; decode < 2; decode++) begin
          start_meets_fab_reset(decode, tiny, 20 + 2 * i + decode, offsets[i], core_edges[i], FAB_RESET_MIN_NS, 1,
                                taken);
          if (core_edges[i] > 0) begin
            lost_seen[decode] |= !taken;
            taken_seen[decode] |= taken;
          end
        end
      start_meets_fab_reset(0, tiny, 28, 7.6, 0, 400, 0, taken);
      start_meets_fab_reset(1, tiny, 29, 7.6, 0, 400, 0, taken);

      // The two cases at the core's capture must fall on either side of it.
      foreach (lost_seen[decode])
        if (!lost_seen[decode] || !taken_seen[decode])
          fail($sformatf("START meeting a fab reset: every %s START reset at the core's capture was %s, the offsets miss it",
                         decode ? string'("decode") : string'("encode"),
                         lost_seen[decode] ? string'("lost") : string'("taken")));
    endtask

    // With held set the job is kept running past the reset, by pixels held back or slow reads. The
    // start count read before the START and in the first transfer after the release decides whether
    // the core took it. A START whose data phase the reset cut must be lost, and one whose toggle left
    // a whole clk_fab cycle before must be taken.
    task start_meets_fab_reset(bit decode, surface image, int slot, real offset_ns, int core_edges, real low_ns,
                               bit held, output bit taken);
      bit [31:0] job_bit = decode ? 32'h80 : 32'h40;
      bit [31:0] done_bit = decode ? 32'h2 : 32'h1;
      string     what = core_edges > 0
                        ? $sformatf("%s START with rst_fab_n %0.2f ns after clk_core edge %0d past its data phase for %0.0f ns",
                                    decode ? "decode" : "encode", offset_ns, core_edges, low_ns)
                        : $sformatf("%s START with rst_fab_n %0.1f ns after its data phase for %0.0f ns",
                                    decode ? "decode" : "encode", offset_ns, low_ns);
      real       lost_window_ns = 500;
      real       after_ns;
      real       reset_ns;
      real       release_ns;
      real       limit;
      bit [31:0] status;
      bit [31:0] later;
      bit [1:0]  count_before;
      bit [1:0]  count_after;
      bit        finished;
      bit        ran;
      allow_ns(RESET_PART_NS + low_ns + lost_window_ns);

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
      start_with_fab_reset(decode ? 2'b10 : 2'b01, offset_ns, reset_ns, core_edges);
      after_ns = reset_ns - start_data_end_ns;
      fab_release_transfer(reset_ns + low_ns, 0, REG_STATUS, 0, status, release_ns);
      count_after = start_count(status, decode);
      finished = decode ? decode_complete() : encode_complete();
      regs.write(REG_IRQ_ENABLE, 32'h7f);
      pixel_hold = 0;
      r_latency_min = 20;
      r_latency_max = 20;
      ran = decode ? read_first_ns >= 0 : pixels_accepted != 0 || encode_bursts_seen != 0;
      if (start_data_end_ns < 0 || after_ns > offset_ns + core_edges * core_period + 0.01
          || after_ns < offset_ns + (core_edges > 0 ? core_edges - 1 : 0) * core_period - 0.01)
        fail($sformatf("%s: rst_fab_n came %0.3f ns after the data phase", what, after_ns));
      if (core_edges > 0)
        what = $sformatf("%s (%0.2f ns)", what, after_ns);
      taken = count_after != count_before;
      if ((status & ~job_bit & 32'hff) != 0)
        fail($sformatf("%s: first STATUS read after the release is %08h", what, status));

      // START TAKEN, THE JOB RUNS ONCE WITHOUT A DONE EVENT
      if (count_after != count_before) begin
        if (count_after != gray_next(count_before))
          fail($sformatf("%s: start count went from %0d to %0d, not one step", what, count_before, count_after));
        if (after_ns < 0)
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
      if (after_ns >= FAB_PERIOD_NS)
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
                     count_before, after_ns < 0 ? string'("the write was not taken") : string'("the START was lost"),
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
    // An encode job left running by rst_fab_n waits for its last write response, which each pass
    // holds back one clk_core cycle more. It is taken at the first clk_core edge from 8 ns before the
    // pin's release edge, and the passes go on until 6 ns after it: 15 passes from 7.56 ns before to
    // 6.44 ns after at 1.0 ns, 17 at 0.909 ns. START is the first transfer after the release, so it
    // launches the cleared descriptor, and it is sent as soon as the old job's level has cleared. At
    // 1.0 ns the last pass that sends it at once is at 2.44 ns, where the old done change reaches the
    // fab compare in the sixth cycle after the release edge and only the receiver's four-cycle hold
    // after its own release drops it. From 3.44 ns on the START is held pending.
    task test_old_done_after_fab_release();
      surface tiny = load_surface("tiny");
      int     passes = int'($ceil((OLD_DONE_LAST_NS - OLD_DONE_FIRST_NS) / core_period - 0.001)) + 1;
      bit     held;
      bit     sent_seen = 0;
      bit     held_seen = 0;
      use_full_speed();
      for (int pass = 0; pass < passes; pass++) begin
        old_done_after_fab_release(tiny, 30 + pass, OLD_DONE_FIRST_NS + pass * core_period, held);
        if (held && !sent_seen)
          fail("old done after the fab release: the first pass already holds the START pending");
        sent_seen |= !held;
        held_seen |= held;
      end

      // The case that needs the hold is the last pass sent at once, so the sweep must reach past it.
      if (!held_seen)
        fail("old done after the fab release: no pass held the START pending, the sweep ends too early");
    endtask

    // The release edge is a fixed number of clk_fab cycles after the START's data phase, and the old
    // job's last response is held back to point_ns against it. IRQ_STATUS is read back to back until
    // the new job's last write response, and no read may show the encode done before it.
    task old_done_after_fab_release(surface image, int slot, real point_ns, output bit held);
      placement_t cleared = '{40'h0, 40'h0, 256};
      real        reset_ns;
      real        release_ns;
      real        release_edge_ns;
      real        old_end_ns;
      real        limit;
      int         taken;
      bit [31:0]  status;
      bit [31:0]  value;
      string      what;
      allow_ns(RESET_PART_NS);

      // OLD JOB, LEFT RUNNING
      // A response is taken one clk_core edge after the memory offers it.
      prepare_encode(image, place_at(image, slot));
      irq_forbidden = 1;
      start_with_fab_reset(2'b01, 7.6, reset_ns);
      release_edge_ns = start_data_end_ns + OLD_DONE_RELEASE_CYCLES * FAB_PERIOD_NS;
      b_last_from_ns = release_edge_ns + point_ns - core_period;
      fab_release_transfer(release_edge_ns - 1.0, 1, REG_START, 32'h1, value, release_ns);
      regs.read(REG_STATUS, status);
      held = status[STATUS_ENC_PENDING];
      regs.write(REG_IRQ_ENABLE, 32'h3);
      irq_forbidden = 0;
      wait_encode_written();
      close_encode(0);
      old_end_ns = encode_last_response_ns;
      b_last_from_ns = -1;
      what = $sformatf("encode START first after rst_fab_n, old job's last write response %0.2f ns after the release",
                       old_end_ns - release_ns);
      if (release_ns - reset_ns < FAB_RESET_MIN_NS)
        fail($sformatf("%s: rst_fab_n low for only %0.1f ns", what, release_ns - reset_ns));
      if (old_end_ns - release_ns < point_ns - 0.01 || old_end_ns - release_ns > point_ns + core_period + 0.01)
        fail($sformatf("%s: the pass holds it to %0.2f ns, so it should come within a clk_core cycle of that",
                       what, point_ns));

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
      allow_ns(encode_budget_ns(image) + pixel_pause_ns * image.strips);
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
      int         slices;
      bit [7:0]   slices_seen;
      int         jobs;
      int         target;
      int         gap_percent;
      real        end_edge_ns;
      use_random_traffic();
      gap_percent = b_gap_percent;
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
      #(off_edges(core_period * 0.4));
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
      // no read may show the job done without it. Each job's random response latency moves the error
      // against clk_fab. After eight jobs, each slice of the clk_fab cycle that no error has come in
      // gets a job whose last response is held back to a clk_core edge in that slice. A random gap
      // on B would take it one edge late, so that job has none.
      slices = int'($ceil(FAB_PERIOD_NS / core_period - 0.001));
      slices_seen = 0;
      jobs = 0;
      for (int i = 0; i < 8 + slices; i++) begin
        target = i < 8 ? -1 : missing_slice(slices_seen, slices);
        if (i >= 8 && target < 0)
          break;
        prepare_encode(tiny, place_at(tiny, 58 + i));
        b_error_last = 1;
        start(2'b01);
        if (target >= 0) begin
          end_edge_ns = core_edge_in_slice(start_data_end_ns + 400, target, slices);
          b_last_from_ns = end_edge_ns - core_step_ns - 0.0005;
          b_gap_percent = 0;
        end
        wait_done_with_error(32'h1, 32'h20);
        close_encode();
        b_last_from_ns = -1;
        b_gap_percent = gap_percent;
        if (target >= 0 && (encode_last_response_ns < end_edge_ns - 0.01 || encode_last_response_ns > end_edge_ns + 0.01))
          fail($sformatf("error on the last response: the last response came at %0.3f ns, held to %0.3f ns",
                         encode_last_response_ns, end_edge_ns));
        slices_seen |= 8'(1 << fab_slice(encode_last_response_ns, slices));
        jobs++;
      end
      if (slices_seen != (1 << slices) - 1)
        fail($sformatf("error on the last response: the errors came in slices %b of %0d in the clk_fab cycle, the jobs end too early",
                       slices_seen, slices));
      note($sformatf("error on the last response: %0d jobs met all %0d slices of the clk_fab cycle", jobs, slices));
    endtask

    // RUN

    task finish_run();
      regs.wait_ns(300);
      note($sformatf("watchdog deadline %0.0f ns, at least %0.0f ns left at each check", watchdog_ns,
                     watchdog_least_ns));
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
    disp_period_ns = DISP_PERIOD_NS;
    note($sformatf("test %s, seed %0d, clk_core period %0.3f ns", test, seed, core_period));

    bench.power_up();
    case (test)
      "workload":     bench.test_workload();
      "idle":         bench.test_idle();
      "flat": begin
        use_irq = 0;
        bench.test_roundtrip("flat", 0);
        bench.test_roundtrip("unary_runs", 0);
        bench.test_roundtrip("noise_low", 1);
        bench.measure_encode("rate_flat", "encode_flat_gpixel_s", SUSTAINED_GPIXEL_S, 2);
        bench.measure_decode("rate_flat", "decode_flat_gpixel_s", SUSTAINED_GPIXEL_S, 3, 1);
      end
      "uniform": begin
        regs.write(REG_IRQ_ENABLE, 32'h3);
        bench.test_roundtrip("uniform", 1);
        bench.test_roundtrip("noise_mid", 0);
        bench.measure_encode("rate_2to1", "encode_2to1_gpixel_s", SUSTAINED_GPIXEL_S, 2);
        bench.measure_decode("rate_2to1", "decode_2to1_gpixel_s", SUSTAINED_GPIXEL_S, 3, 0);
      end
      "raw": begin
        regs.write(REG_IRQ_ENABLE, 32'h3);
        bench.test_roundtrip("raw", 0, 24, 10);
        bench.test_roundtrip("noise_high", 1);
        bench.display_stall(load_surface("gradient"), 4);
        bench.measure_encode("rate_random", "encode_random_gpixel_s", RANDOM_GPIXEL_S, 2);
        bench.measure_encode("rate_raw", "encode_raw_gpixel_s", RAW_SHARE * AXI_RAW_PIXELS / core_period, 3);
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
