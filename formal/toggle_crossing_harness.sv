// Toggle crossing under reset, seen from the receiving clock, for formal proof.
module toggle_crossing_harness #(
  parameter int EDGE_GAP_MIN = 1,     // receiver cycles from one sender edge to the next
  parameter int EDGE_GAP_MAX = 1,
  parameter int PEER_RESET   = 3,     // sender reset low time in receiver cycles, at least
  parameter int OWN_RESET    = 8,     // receiver reset low time, at least
  parameter int RELEASE_GAP  = 0,     // receiver reset released this long after the sender's, at least
  parameter int FLIP_SPACING = 1,     // receiver cycles between real flips, at least
  parameter int QUIET_CYCLES = 0,     // both resets high this long before a flip that must arrive
  parameter bit METASTABLE   = 1'b1,  // a first stage may take a change one edge late
  parameter bit UNDELAYED    = 1'b0,  // receiver without the two delay flops
  parameter bit UNHELD       = 1'b0,  // receiver without the hold after its own release
  parameter int RELEASE_CYCLES = 4    // hold after the receiver's own release
) (
  input logic clk,

  // free choices, new in every receiver cycle
  input logic sender_edge,          // a sender clock edge falls in this receiver cycle
  input logic flip_request,         // the sender makes a real event at that edge
  input logic reset_before_edge,    // a reset asserted in this cycle comes before the edge
  input logic sender_rst_n_next,
  input logic receiver_rst_n_next,
  input logic toggle_taken_late,
  input logic level_taken_late
);

  localparam int LATENCY_MIN = UNDELAYED ? 3 : 5;
  localparam int LATENCY_MAX = LATENCY_MIN + 1;
  localparam int COUNT_BITS  = 8;
  localparam logic [COUNT_BITS-1:0] COUNT_TOP = '1;

  // SENDER
  logic sender_rst_n = 1'b0;   // synchronized sender reset, the peer level
  logic receiver_rst_n = 1'b0;
  logic toggle;
  logic toggle_previous;
  logic sender_rst_n_previous;
  logic reset_at_edge;
  logic real_flip;

  // A release comes with a sender edge, which still sees the reset
  assign reset_at_edge = ~sender_rst_n | (~sender_rst_n_next & reset_before_edge);
  assign real_flip = sender_edge & ~reset_at_edge & flip_request;

  always_ff @(posedge clk) begin
    sender_rst_n <= sender_rst_n_next;
    receiver_rst_n <= receiver_rst_n_next;
    toggle_previous <= toggle;
    sender_rst_n_previous <= sender_rst_n;
    if (sender_edge) begin
      if (reset_at_edge) begin
        toggle <= 1'b0;
      end else if (flip_request) begin
        toggle <= ~toggle;
      end
    end
  end

  // GAPS AND RESET LENGTHS
  logic [COUNT_BITS-1:0] edge_gap = '0;
  logic [COUNT_BITS-1:0] flip_gap = '0;
  logic [COUNT_BITS-1:0] peer_low_cycles = '0;
  logic [COUNT_BITS-1:0] own_low_cycles = '0;
  logic [COUNT_BITS-1:0] peer_release_age = COUNT_TOP;
  logic [COUNT_BITS-1:0] quiet_cycles = '0;

  function automatic logic [COUNT_BITS-1:0] count_up(logic [COUNT_BITS-1:0] count);
    return (count == COUNT_TOP) ? count : count + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    edge_gap <= sender_edge ? COUNT_BITS'(1) : count_up(edge_gap);
    flip_gap <= real_flip ? COUNT_BITS'(1) : count_up(flip_gap);
    peer_low_cycles <= sender_rst_n ? '0 : count_up(peer_low_cycles);
    own_low_cycles <= receiver_rst_n ? '0 : count_up(own_low_cycles);
    peer_release_age <= (!sender_rst_n && sender_rst_n_next) ? '0 : count_up(peer_release_age);
    quiet_cycles <= (sender_rst_n && receiver_rst_n) ? count_up(quiet_cycles) : '0;
  end

  // ASSUMPTIONS
  // A zero gap count means no edge or flip has happened yet.
  always_comb begin
    if (sender_edge && edge_gap != '0) begin
      assume (edge_gap >= EDGE_GAP_MIN);
    end
    if (edge_gap >= EDGE_GAP_MAX) begin
      assume (sender_edge);
    end
    if (real_flip && flip_gap != '0) begin
      assume (flip_gap >= FLIP_SPACING);
    end
    if (!sender_rst_n && sender_rst_n_next) begin
      assume (sender_edge && peer_low_cycles + 1 >= PEER_RESET);
    end
    if (!receiver_rst_n && receiver_rst_n_next) begin
      assume (own_low_cycles + 1 >= OWN_RESET);
      assume (peer_release_age + 1 >= RELEASE_GAP);
    end
  end

  // FIRST STAGE CAPTURE
  // Each synchronizer's first stage may take a change one receiver edge late,
  // and the toggle and level choices are independent. The synchronizers
  // themselves are the RTL ones.
  logic toggle_in;
  logic level_in;

  assign toggle_in = (METASTABLE && toggle_taken_late) ? toggle_previous : toggle;
  assign level_in = (METASTABLE && level_taken_late) ? sender_rst_n_previous : sender_rst_n;

  // RECEIVER
  logic peer_reset_seen;
  logic event_pulse;

  level_receiver #(
    .WIDTH      (1),
    .ACTIVE_LOW (1'b1)
  ) u_peer_reset (
    .clk        (clk),
    .rst_n      (receiver_rst_n),
    .level      (level_in),
    .level_seen (peer_reset_seen)
  );

  if (UNDELAYED) begin : g_undelayed
    undelayed_toggle_receiver u_receiver (
      .clk             (clk),
      .rst_n           (receiver_rst_n),
      .toggle          (toggle_in),
      .peer_reset_seen (peer_reset_seen),
      .event_pulse     (event_pulse)
    );
  end else if (UNHELD) begin : g_unheld
    unheld_toggle_receiver u_receiver (
      .clk             (clk),
      .rst_n           (receiver_rst_n),
      .toggle          (toggle_in),
      .peer_reset_seen (peer_reset_seen),
      .event_pulse     (event_pulse)
    );
  end else begin : g_receiver
    toggle_receiver #(
      .WIDTH          (1),
      .RELEASE_CYCLES (RELEASE_CYCLES)
    ) u_receiver (
      .clk             (clk),
      .rst_n           (receiver_rst_n),
      .toggle          (toggle_in),
      .peer_reset_seen (peer_reset_seen),
      .event_pulse     (event_pulse)
    );
  end

  // FLIP TRACKING
  // Bit i of pending is a real flip made i cycles ago and not yet reported.
  // An event takes the oldest one inside the latency window. A flip is quiet
  // when neither reset was low from QUIET_CYCLES before it until now.
  logic [LATENCY_MAX:1] pending = '0;
  logic [LATENCY_MAX:1] quiet = '0;
  logic [LATENCY_MAX:1] taken;
  logic                 matched;
  logic                 lost;

  always_comb begin
    taken = '0;
    matched = 1'b0;
    for (int age = LATENCY_MAX; age >= LATENCY_MIN; age--) begin
      if (event_pulse && pending[age] && !matched) begin
        taken[age] = 1'b1;
        matched = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    pending <= {pending[LATENCY_MAX-1:1] & ~taken[LATENCY_MAX-1:1], real_flip};
    quiet <= {quiet[LATENCY_MAX-1:1], quiet_cycles >= QUIET_CYCLES} & {LATENCY_MAX{sender_rst_n & receiver_rst_n}};
  end

  assign lost = pending[LATENCY_MAX] & quiet[LATENCY_MAX] & sender_rst_n & receiver_rst_n & ~taken[LATENCY_MAX];

  // PROPERTIES
  always_comb begin
    assert (!event_pulse || matched);   // every event belongs to its own real flip
    assert (!lost);                     // every quiet flip is reported
  end

  // REACHABILITY
  // The race of the review case: a sender reset clears a set toggle, the
  // toggle's first stage takes the change and the level's first stage
  // misses it.
  logic reset_race;

  assign reset_race = receiver_rst_n && toggle_previous && !toggle && !toggle_taken_late
                      && sender_rst_n_previous && !sender_rst_n && level_taken_late;

  always_comb begin
    cover (|(taken & quiet));
    cover (reset_race);
  end

endmodule

// Toggle receiver without the two delay flops, for the check that the proof
// fails on it.
module undelayed_toggle_receiver (
  input  logic clk,
  input  logic rst_n,
  input  logic toggle,
  input  logic peer_reset_seen,
  output logic event_pulse
);

  logic toggle_synced;
  logic toggle_seen;

  synchronizer #(
    .WIDTH (1)
  ) u_synchronizer (
    .clk (clk),
    .in  (toggle),
    .out (toggle_synced)
  );

  always_ff @(posedge clk) begin
    toggle_seen <= toggle_synced;
  end

  assign event_pulse = (toggle_synced ^ toggle_seen) & rst_n & ~peer_reset_seen;

endmodule

// Toggle receiver as it was before the hold after its own release, for the
// check that the proof fails on it with overlapping resets.
module unheld_toggle_receiver (
  input  logic clk,
  input  logic rst_n,
  input  logic toggle,
  input  logic peer_reset_seen,
  output logic event_pulse
);

  logic toggle_synced;
  logic toggle_delayed;
  logic toggle_late;
  logic toggle_seen;

  synchronizer #(
    .WIDTH (1)
  ) u_synchronizer (
    .clk (clk),
    .in  (toggle),
    .out (toggle_synced)
  );

  always_ff @(posedge clk) begin
    toggle_delayed <= toggle_synced;
    toggle_late <= toggle_delayed;
    toggle_seen <= toggle_late;
  end

  assign event_pulse = (toggle_late ^ toggle_seen) & rst_n & ~peer_reset_seen;

endmodule
