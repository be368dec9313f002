// Receiving end of a toggle crossing that turns each toggle change into a one-cycle event.
module toggle_receiver #(
  parameter int WIDTH          = 1,
  parameter int RELEASE_CYCLES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] toggle,           // from the sending domain
  input  logic             peer_reset_seen,  // sending domain in reset, held
  output logic [WIDTH-1:0] event_pulse
);

  logic [WIDTH-1:0]          toggle_synced;
  logic [WIDTH-1:0]          toggle_delayed;
  logic [WIDTH-1:0]          toggle_late;
  logic [WIDTH-1:0]          toggle_seen;
  logic [RELEASE_CYCLES-1:0] release_delay;
  logic                      accept;

  synchronizer #(
    .WIDTH (WIDTH)
  ) u_synchronizer (
    .clk (clk),
    .in  (toggle),
    .out (toggle_synced)
  );

  // DELAY AND SEEN COPY
  // The two delay stages let the peer reset level, synchronized beside the
  // toggle, arrive before a toggle that the peer reset has changed. The seen
  // copy follows the delayed toggle every cycle and changes are dropped while
  // either reset is seen, which is the same as reloading it during a reset.
  always_ff @(posedge clk) begin
    toggle_delayed <= toggle_synced;
    toggle_late <= toggle_delayed;
    toggle_seen <= toggle_late;
  end

  // RELEASE HOLD
  // Changes are also dropped for RELEASE_CYCLES after the own reset ends. A
  // peer reset that ended while this side was in reset can still have a
  // change in the delay stages, and its level may already have cleared.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_delay <= '0;
    end else begin
      release_delay <= (release_delay << 1) | RELEASE_CYCLES'(1);
    end
  end

  assign accept = rst_n & release_delay[RELEASE_CYCLES-1] & ~peer_reset_seen;
  assign event_pulse = (toggle_late ^ toggle_seen) & {WIDTH{accept}};

endmodule
