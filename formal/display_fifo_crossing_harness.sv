// Display FIFO crossing under reset, both clocks from one time base, for formal proof.
//
// One solver step is one clock event: the next rising edge of clk_core, of clk_disp, or of
// both at once. A counter holds the time from the next clk_core edge to the next clk_disp
// edge in quarter picoseconds, so the edge order is the exact one of the two periods for the
// relative phase that the solver picks at the start. Every phase on the grid can be picked,
// and the quarter-picosecond grid gives every edge order that a real phase gives, since both
// periods are whole half picoseconds. The script turns the gated clocks below into enables
// of the step clock.
module display_fifo_crossing_harness #(
  parameter int CORE_PERIOD      = 4000,  // quarter picoseconds: 4000 at 1.0 GHz, 3636 at 1.1 GHz
  parameter int DISP_PERIOD      = 6734,  // 1683.5 ps
  parameter int CORE_RESET_EDGES = 15,    // rst_core_n low, clk_core edges seen in reset, at least
  parameter int DISP_RESET_EDGES = 8,     // rst_disp_n low, clk_disp edges seen in reset, at least
  parameter bit METASTABLE       = 1'b1,  // a first stage may take a change one edge late
  parameter int PROGRESS_LIMIT   = 8,     // free clk_disp edges with entries waiting and no beat
  parameter int CORE_HELD_EDGES  = 13,    // rst_core_n low this long has cleared both sides
  parameter int DISP_HELD_EDGES  = 6,     // rst_disp_n low this long has cleared both sides
  parameter bit CHECK_RESETS     = 1'b1,  // property groups
  parameter bit CHECK_BEATS      = 1'b1,
  parameter bit CHECK_PROGRESS   = 1'b1,  // progress and storage port, with the reset group
  parameter bit IGNORE_CORE_LEVEL = 1'b0, // check: the read side never sees the core reset level
  parameter bit LEVEL_TWO_LATE   = 1'b0   // check: a level first stage may be two edges late
) (
  input logic       clk,                 // one step per clock event

  // free choices, new in every step, for the coming event
  input logic [1:0] init_kind,           // 0 power-on, 1 running, 2 held in reset
  input logic [7:0] init_pointer,
  input logic [1:0] init_held,           // held start: bit 0 core reset low, bit 1 display
  input logic       core_fall,           // rst_core_n falls after the coming event
  input logic       core_rise,           // rst_core_n rises at the coming clk_core edge
  input logic       disp_fall,
  input logic       disp_rise,
  input logic       lb_available,        // the line buffer has a full strip
  input logic       disp_ready,
  input logic       data_bit,
  input logic       pick,                // track the entry written at the coming edge
  input logic [7:0] write_late,          // per bit: the first stage takes the older value
  input logic [7:0] read_late,
  input logic [1:0] core_level_late,     // 0 on time, 1 one edge late, 2 two edges late
  input logic [1:0] disp_level_late
);

  // TIME BASE
  // phase is the time from the next clk_core edge to the next clk_disp edge.
  localparam int PHASE_BITS = 15;

  logic signed [PHASE_BITS-1:0] phase;
  logic                         core_event;   // the coming event has a clk_core edge
  logic                         disp_event;   // the coming event has a clk_disp edge
  logic                         started = 1'b0;

  assign core_event = phase >= 0;
  assign disp_event = phase <= 0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (core_event && disp_event) begin
      phase <= phase + PHASE_BITS'(DISP_PERIOD - CORE_PERIOD);
    end else if (core_event) begin
      phase <= phase - PHASE_BITS'(CORE_PERIOD);
    end else begin
      phase <= phase + PHASE_BITS'(DISP_PERIOD);
    end
  end

  // Latch-gated clocks, which the script turns into enables of the step clock
  logic core_enable;
  logic disp_enable;
  logic clk_core;
  logic clk_disp;

  always_latch begin
    if (!clk) begin
      core_enable = core_event;
      disp_enable = disp_event;
    end
  end

  assign clk_core = clk & core_enable;
  assign clk_disp = clk & disp_enable;

  // RESETS
  // core_rst_n and disp_rst_n are the reset synchronizer outputs. Each falls at any time
  // between two events and rises at an edge of its own clock, after the minimum number of
  // own edges in reset (the edge that releases is one of them).
  logic       core_rst_n;
  logic       disp_rst_n;
  logic [4:0] core_low_edges;
  logic [4:0] disp_low_edges;

  function automatic logic [4:0] count_up(logic [4:0] count);
    return (count == 5'd31) ? count : count + 5'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      core_low_edges <= '0;
      if (core_fall) begin
        core_rst_n <= 1'b0;
      end
    end else if (core_event) begin
      core_low_edges <= count_up(core_low_edges);
      if (core_rise && count_up(core_low_edges) >= 5'(CORE_RESET_EDGES)) begin
        core_rst_n <= 1'b1;
      end
    end
    if (disp_rst_n) begin
      disp_low_edges <= '0;
      if (disp_fall) begin
        disp_rst_n <= 1'b0;
      end
    end else if (disp_event) begin
      disp_low_edges <= count_up(disp_low_edges);
      if (disp_rise && count_up(disp_low_edges) >= 5'(DISP_RESET_EDGES)) begin
        disp_rst_n <= 1'b1;
      end
    end
  end

  // LINE BUFFER READOUT
  // As in the line buffer: a word is read when fifo_full is low and no word was read in the
  // cycle before, and its two entries are written two and three cycles later.
  logic        issued;
  logic        capture_valid;
  logic        upper_valid;
  logic        fifo_write;
  logic        issue;
  logic [63:0] fifo_data;
  logic        fifo_full;

  assign issue     = lb_available && !issued && !fifo_full;
  assign fifo_data = {63'd0, data_bit};

  always_ff @(posedge clk) begin
    if (core_event) begin
      if (!core_rst_n) begin
        issued        <= 1'b0;
        capture_valid <= 1'b0;
        upper_valid   <= 1'b0;
        fifo_write    <= 1'b0;
      end else begin
        issued        <= issue;
        capture_valid <= issue;
        upper_valid   <= capture_valid;
        fifo_write    <= capture_valid || upper_valid;
      end
    end
  end

  // DESIGN
  logic [63:0] disp_data;
  logic        disp_valid;

  display_fifo u_fifo (
    .clk_core   (clk_core),
    .core_rst_n (core_rst_n),
    .scan_en    (1'b0),
    .fifo_write (fifo_write),
    .fifo_data  (fifo_data),
    .fifo_full  (fifo_full),
    .clk_disp   (clk_disp),
    .disp_rst_n (disp_rst_n),
    .disp_data  (disp_data),
    .disp_valid (disp_valid),
    .disp_ready (disp_ready)
  );

  // FIRST STAGE CAPTURE
  // The script cuts the first stage of each of the four synchronizers, and the assumptions
  // below give it what the flop takes. Every crossing path is bounded by one clk_core period
  // B, so a first stage at edge e takes the value its source had at some time in [e - B, e).
  // That window holds exactly one clk_core edge, so a clk_disp first stage takes each Gray
  // bit from before or after the last clk_core edge before e. The window holds at most one
  // clk_disp edge and starts at the last clk_core edge, so a clk_core first stage takes each
  // bit as it is or as it was at the last clk_core edge. Each bit chooses alone. The reset
  // levels may be taken as they were at the receiver's previous edge, the rule of section
  // Crossings, which for the core level into clk_disp is wider than the window.
  logic [7:0] write_gray_before;      // write_gray before the last clk_core edge
  logic [7:0] read_gray_at_core;      // read_gray at the last clk_core edge
  logic [1:0] core_level_at_disp;     // core_rst_n at the last two clk_disp edges
  logic [1:0] disp_level_at_core;     // disp_rst_n at the last two clk_core edges

  always_ff @(posedge clk) begin
    if (core_event) begin
      write_gray_before  <= u_fifo.write_gray;
      read_gray_at_core  <= u_fifo.read_gray;
      disp_level_at_core <= {disp_level_at_core[0], disp_rst_n};
    end
    if (disp_event) begin
      core_level_at_disp <= {core_level_at_disp[0], core_rst_n};
    end
  end

  function automatic logic level_taken(logic now, logic [1:0] earlier, logic [1:0] late);
    if (!METASTABLE || late == 2'd0) begin
      return now;
    end else if (LEVEL_TWO_LATE && late == 2'd2) begin
      return earlier[1];
    end else begin
      return earlier[0];
    end
  endfunction

  logic [7:0] write_capture;
  logic [7:0] read_capture;
  logic       core_level_capture;
  logic       disp_level_capture;

  assign write_capture = METASTABLE ? (write_late & write_gray_before) | (~write_late & u_fifo.write_gray)
                                    : u_fifo.write_gray;
  assign read_capture  = METASTABLE ? (read_late & read_gray_at_core) | (~read_late & u_fifo.read_gray)
                                    : u_fifo.read_gray;
  assign core_level_capture = IGNORE_CORE_LEVEL ? 1'b1
                              : level_taken(core_rst_n, core_level_at_disp, core_level_late);
  assign disp_level_capture = level_taken(disp_rst_n, disp_level_at_core, disp_level_late);

  logic [7:0] write_stage1;
  logic [7:0] read_stage1;
  logic       core_level_stage1;
  logic       disp_level_stage1;

  always_ff @(posedge clk) begin
    write_stage1      <= disp_event ? write_capture : u_fifo.u_write_pointer_sync.stage1;
    read_stage1       <= core_event ? read_capture : u_fifo.u_read_pointer_sync.stage1;
    core_level_stage1 <= disp_event ? core_level_capture : u_fifo.u_core_reset_level.stage1;
    disp_level_stage1 <= core_event ? disp_level_capture : u_fifo.u_disp_reset_level.stage1;
  end

  always_comb begin
    assume (!clk);
    if (started) begin
      assume (u_fifo.u_write_pointer_sync.stage1 == write_stage1);
      assume (u_fifo.u_read_pointer_sync.stage1 == read_stage1);
      assume (u_fifo.u_core_reset_level.stage1 == core_level_stage1);
      assume (u_fifo.u_disp_reset_level.stage1 == disp_level_stage1);
    end
  end

  // START
  // At power-on both resets are low and the design flops are unknown. Two kinds of reachable
  // state shorten the depth that a run needs. Running: both sides out of reset, every pointer
  // at the same value, nothing in flight, as traffic without resets leaves it; any pointer
  // value gives wrap-around within a few writes. Held: one or both resets low long enough
  // that both sides are cleared, CORE_HELD_EDGES or DISP_HELD_EDGES edges or more and short
  // of the minimum, so a release may come at once; the property HELD below shows that every
  // reset from a running state gets there.
  function automatic logic [7:0] to_gray(logic [7:0] value);
    return value ^ (value >> 1);
  endfunction

  logic power_on;
  logic held_start;
  logic cleared;          // every pointer of both sides and in flight is 0

  assign power_on   = init_kind == 2'd0;
  assign held_start = init_kind == 2'd2 && init_held != 2'b00;

  assign cleared = u_fifo.write_pointer == '0 && u_fifo.write_gray == '0
                   && u_fifo.read_pointer_core == '0 && u_fifo.fifo_full
                   && u_fifo.u_read_pointer_sync.stage1 == '0
                   && u_fifo.u_read_pointer_sync.stage2 == '0
                   && u_fifo.u_write_pointer_sync.stage1 == '0
                   && u_fifo.u_write_pointer_sync.stage2 == '0
                   && u_fifo.write_pointer_disp == '0 && u_fifo.next_pointer == '0
                   && u_fifo.read_gray == '0 && u_fifo.fetch_pointer == '0
                   && !u_fifo.landing_valid && !u_fifo.spare_valid
                   && write_gray_before == '0 && read_gray_at_core == '0;

  always_comb begin
    if (!started) begin
      assume (phase > -PHASE_BITS'(CORE_PERIOD) && phase < PHASE_BITS'(DISP_PERIOD));
      assume (init_kind != 2'd3 && (init_kind != 2'd2 || init_held != 2'b00));
      assume (!issued && !capture_valid && !upper_valid && !fifo_write);
      if (power_on) begin
        assume (!core_rst_n && !disp_rst_n && core_low_edges == '0 && disp_low_edges == '0);
      end else if (held_start) begin
        assume (core_rst_n == !init_held[0] && disp_rst_n == !init_held[1]);
        assume (cleared);
        if (init_held[0]) begin
          assume (core_low_edges >= 5'(CORE_HELD_EDGES) && core_low_edges < 5'(CORE_RESET_EDGES));
          assume (!u_fifo.u_core_reset_level.stage1 && !u_fifo.u_core_reset_level.stage2);
          assume (core_level_at_disp == 2'b00);
        end else begin
          assume (core_low_edges == '0);
          assume (u_fifo.u_core_reset_level.stage1 && u_fifo.u_core_reset_level.stage2);
          assume (core_level_at_disp == 2'b11);
        end
        if (init_held[1]) begin
          assume (disp_low_edges >= 5'(DISP_HELD_EDGES) && disp_low_edges < 5'(DISP_RESET_EDGES));
          assume (!u_fifo.u_disp_reset_level.stage1 && !u_fifo.u_disp_reset_level.stage2);
          assume (disp_level_at_core == 2'b00);
          assume (!disp_valid);
        end else begin
          assume (disp_low_edges == '0);
          assume (u_fifo.u_disp_reset_level.stage1 && u_fifo.u_disp_reset_level.stage2);
          assume (disp_level_at_core == 2'b11);
        end
      end else begin
        assume (core_rst_n && disp_rst_n);
        assume (u_fifo.write_pointer == init_pointer);
        assume (u_fifo.write_gray == to_gray(init_pointer));
        assume (u_fifo.read_pointer_core == init_pointer);
        assume (!u_fifo.fifo_full);
        assume (u_fifo.u_disp_reset_level.stage1 && u_fifo.u_disp_reset_level.stage2);
        assume (u_fifo.u_read_pointer_sync.stage1 == to_gray(init_pointer));
        assume (u_fifo.u_read_pointer_sync.stage2 == to_gray(init_pointer));
        assume (u_fifo.u_core_reset_level.stage1 && u_fifo.u_core_reset_level.stage2);
        assume (u_fifo.u_write_pointer_sync.stage1 == to_gray(init_pointer));
        assume (u_fifo.u_write_pointer_sync.stage2 == to_gray(init_pointer));
        assume (u_fifo.write_pointer_disp == init_pointer);
        assume (u_fifo.next_pointer == init_pointer);
        assume (u_fifo.read_gray == to_gray(init_pointer));
        assume (u_fifo.fetch_pointer == init_pointer);
        assume (!u_fifo.landing_valid && !u_fifo.spare_valid && !disp_valid);
        assume (write_gray_before == to_gray(init_pointer));
        assume (read_gray_at_core == to_gray(init_pointer));
        assume (core_level_at_disp == 2'b11 && disp_level_at_core == 2'b11);
      end
    end
  end

  // SCOREBOARD
  // Each side's reset state is what its pointers were cleared by at its last edge. An
  // interval of write-side reset and one of read-side reset overlap when both sides are in
  // reset at once. Write-side epochs are numbered by age, 0 for the one that starts at the
  // last write-side reset; the read side works on the epoch of the last write-side reset
  // that overlapped its own (paired_age). The k-th beat of a read-side epoch must be the
  // k-th entry written in its write-side epoch. One entry, picked freely, is tracked with
  // its data at the storage address that the storage model watches.
  logic       write_reset_now;   // the coming clk_core edge clears the write side
  logic       read_reset_now;    // the coming clk_disp edge clears the read side
  logic       accepted;          // the coming clk_core edge writes an entry
  logic       write_resetting;
  logic       read_resetting;
  logic       write_overlap;     // this write-side reset has overlapped a read-side reset
  logic       read_overlap;
  logic [1:0] paired_age;
  logic [7:0] written;           // entries written in the present write-side epoch
  logic [7:0] written_before;    // entries written in the epoch before
  logic [7:0] delivered;         // beats in the present read-side epoch
  logic       tracked;
  logic [7:0] tracked_index;
  logic       tracked_data;
  logic [1:0] tracked_age;

  assign write_reset_now = !core_rst_n || !u_fifo.disp_released;
  assign read_reset_now  = !disp_rst_n || !u_fifo.core_released;
  assign accepted        = core_event && !write_reset_now && fifo_write && u_fifo.disp_released;

  logic write_entry;
  logic write_exit;
  logic read_entry;
  logic read_exit;
  logic write_resetting_next;
  logic read_resetting_next;
  logic both_resetting_next;

  assign write_entry = core_event && write_reset_now && !write_resetting;
  assign write_exit  = core_event && !write_reset_now && write_resetting;
  assign read_entry  = disp_event && read_reset_now && !read_resetting;
  assign read_exit   = disp_event && !read_reset_now && read_resetting;
  assign write_resetting_next = core_event ? write_reset_now : write_resetting;
  assign read_resetting_next  = disp_event ? read_reset_now : read_resetting;
  assign both_resetting_next  = write_resetting_next && read_resetting_next;

  function automatic logic [1:0] age_up(logic [1:0] age);
    return (age == 2'd3) ? age : age + 2'd1;
  endfunction

  // A beat is a clk_disp edge with the output free before it and valid after it
  logic beat_edge;
  logic new_beat;
  logic [7:0] available;

  assign new_beat  = started && beat_edge && disp_valid;
  assign available = ((paired_age == 2'd0) ? written : written_before) - delivered;

  always_ff @(posedge clk) begin
    beat_edge <= disp_event && (!disp_valid || disp_ready);
    if (!started && power_on) begin
      write_resetting <= 1'b1;
      read_resetting  <= 1'b1;
      write_overlap   <= 1'b1;
      read_overlap    <= 1'b1;
      paired_age      <= 2'd0;
      written         <= 8'd0;
      delivered       <= 8'd0;
      tracked         <= 1'b0;
    end else if (!started && held_start) begin
      write_resetting <= 1'b1;
      read_resetting  <= 1'b1;
      write_overlap   <= 1'b1;
      read_overlap    <= 1'b1;
      paired_age      <= 2'd0;
      written         <= 8'd0;
      delivered       <= 8'd0;
      tracked         <= 1'b0;
    end else if (!started) begin
      write_resetting <= 1'b0;
      read_resetting  <= 1'b0;
      write_overlap   <= 1'b1;
      read_overlap    <= 1'b1;
      paired_age      <= 2'd0;
      written         <= init_pointer;
      delivered       <= init_pointer;
      tracked         <= 1'b0;
    end else begin
      write_resetting <= write_resetting_next;
      read_resetting  <= read_resetting_next;
      if (both_resetting_next) begin
        paired_age    <= 2'd0;
        write_overlap <= 1'b1;
        read_overlap  <= 1'b1;
      end else begin
        if (write_entry) begin
          paired_age    <= age_up(paired_age);
          write_overlap <= 1'b0;
        end
        if (read_entry) begin
          read_overlap <= 1'b0;
        end
      end
      if (write_entry) begin
        written_before <= written;
      end
      if (core_event && write_reset_now) begin
        written <= 8'd0;
      end else if (accepted) begin
        written <= written + 8'd1;
      end
      if (disp_event && read_reset_now) begin
        delivered <= 8'd0;
      end else if (new_beat) begin
        delivered <= delivered + 8'd1;
      end
      // The tracked entry
      if (accepted && pick && !tracked && written[6:0] == u_fifo.u_storage.watched_address) begin
        tracked       <= 1'b1;
        tracked_index <= written;
        tracked_data  <= data_bit;
        tracked_age   <= 2'd0;
      end else if (tracked) begin
        if (new_beat && tracked_age == paired_age && tracked_index == delivered) begin
          tracked <= 1'b0;
        end else if (write_entry) begin
          tracked_age <= age_up(tracked_age);
          tracked     <= tracked_age == 2'd0;
        end
      end
    end
  end

  // PROGRESS
  // With both sides running on one epoch and written entries not yet delivered, every
  // PROGRESS_LIMIT clk_disp edges with the output free hold a beat.
  logic       quiet;
  logic [4:0] progress_wait;

  assign quiet = core_rst_n && disp_rst_n && !write_resetting && !read_resetting
                 && paired_age == 2'd0 && written != delivered;

  always_ff @(posedge clk) begin
    if (!started || !quiet || new_beat) begin
      progress_wait <= '0;
    end else if (disp_event && (!disp_valid || disp_ready)) begin
      progress_wait <= count_up(progress_wait);
    end
  end

  // PROPERTIES
  always_comb begin
    if (started) begin
      if (CHECK_RESETS) begin
        // Each reset reaches the other side while that side is still in its own reset
        if (write_exit) begin
          assert (write_overlap);
        end
        if (read_exit) begin
          assert (read_overlap);
        end
        // HELD: a reset held this long has cleared both sides
        if ((!core_rst_n && core_low_edges >= 5'(CORE_HELD_EDGES)
             || !disp_rst_n && disp_low_edges >= 5'(DISP_HELD_EDGES))) begin
          assert (cleared);
        end
      end
      // A beat was written since the reset that its epoch started at, and is in order
      if (CHECK_BEATS && new_beat) begin
        assert (paired_age <= 2'd1);
        assert (available != 8'd0 && available <= 8'd130);
        if (tracked && tracked_age == paired_age && tracked_index == delivered) begin
          assert (disp_data[0] == tracked_data);
        end
      end
      if (CHECK_RESETS && CHECK_PROGRESS) begin
        assert (progress_wait <= 5'(PROGRESS_LIMIT));
      end
      // No write and read of one storage address at the same instant
      if (CHECK_RESETS && CHECK_PROGRESS && core_event && disp_event && u_fifo.storage_write && u_fifo.fetch_enable) begin
        assert (u_fifo.write_pointer[6:0] != u_fifo.fetch_pointer[6:0]);
      end
    end
  end

  // REACHABILITY
  // Resets that fall with entries waiting and clear both sides, a first beat after each kind
  // of release, the review's race, wrap-around, the tracked entry checked, and each first
  // stage taking a change late.
  logic       episode_core;
  logic       episode_disp;
  logic       episode_both;
  logic       episode_traffic;      // a reset fell with written entries not yet delivered
  logic       episode_write_reset;  // the write side went into reset after the start
  logic       episode_read_reset;
  logic [1:0] start_held;           // which resets a held start had low
  logic       race_seen;            // the core level late while a cleared pointer bit is on time
  logic       wrapped;
  logic [7:0] write_gray_changed;

  assign write_gray_changed = write_gray_before ^ u_fifo.write_gray;

  always_ff @(posedge clk) begin
    if (!started) begin
      episode_core        <= 1'b0;
      episode_disp        <= 1'b0;
      episode_both        <= 1'b0;
      episode_traffic     <= 1'b0;
      episode_write_reset <= 1'b0;
      episode_read_reset  <= 1'b0;
      start_held          <= held_start ? init_held : 2'b00;
      race_seen           <= 1'b0;
      wrapped             <= 1'b0;
    end else begin
      if (write_entry) episode_write_reset <= 1'b1;
      if (read_entry) episode_read_reset <= 1'b1;
      if (!core_rst_n) episode_core <= 1'b1;
      if (!disp_rst_n) episode_disp <= 1'b1;
      if (!core_rst_n && !disp_rst_n) episode_both <= 1'b1;
      if ((core_fall && core_rst_n || disp_fall && disp_rst_n) && written != delivered
          && !write_resetting && !read_resetting) begin
        episode_traffic <= 1'b1;
      end
      if (disp_event && !core_rst_n && core_level_capture && write_gray_before != 8'd0
          && u_fifo.write_gray == 8'd0 && |(write_gray_changed & ~write_late)) begin
        race_seen <= 1'b1;
      end
      if (new_beat && delivered == 8'd255) wrapped <= 1'b1;
    end
  end

  logic cleared_mid_traffic;

  assign cleared_mid_traffic = episode_traffic && episode_write_reset && episode_read_reset;

  always_comb begin
    if (started) begin
      cover (cleared_mid_traffic && episode_core && !episode_disp);
      cover (cleared_mid_traffic && episode_disp && !episode_core);
      cover (cleared_mid_traffic && episode_both);
      cover (new_beat && start_held == 2'b01);
      cover (new_beat && start_held == 2'b10);
      cover (new_beat && start_held == 2'b11);
      cover (race_seen);
      cover (new_beat && wrapped);
      cover (new_beat && tracked && tracked_age == paired_age && tracked_index == delivered);
      cover (disp_event && |(write_late & write_gray_changed));
      cover (core_event && |(read_late & (read_gray_at_core ^ u_fifo.read_gray)));
      cover (disp_event && core_level_late != 2'd0 && core_level_at_disp[0] != core_rst_n);
      cover (core_event && disp_level_late != 2'd0 && disp_level_at_core[0] != disp_rst_n);
    end
  end

endmodule

// Storage for the proof in place of the macro wrapper, with the same ports and clocking. It
// keeps bit 0 of one entry, at an address that the solver picks at the start, and a read of
// any other address gives a free value. The other 63 bits take the same path as bit 0.
module regfile_128x64 (
  input  logic        write_clk,
  input  logic        scan_en,
  input  logic        write,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_clk,
  input  logic        read,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  logic [6:0] watched_address;   // free at the start, never changes
  logic       watched_bit;
  logic       other_bit;         // undriven, so free in every step
  logic       data_bit;

  always_ff @(posedge write_clk) begin
    watched_address <= watched_address;
    if (write && !scan_en && write_address == watched_address) begin
      watched_bit <= write_data[0];
    end
  end

  always_ff @(posedge read_clk) begin
    if (read && !scan_en) begin
      data_bit <= (read_address == watched_address) ? watched_bit : other_bit;
    end
  end

  assign read_data = {63'd0, data_bit};

endmodule
