// Receiving end of a toggle crossing that turns each toggle change into a one-cycle event.
module toggle_receiver #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] toggle,           // from the sending domain
  input  logic             peer_reset_seen,  // sending domain in reset, held
  output logic [WIDTH-1:0] event_pulse
);

  logic [WIDTH-1:0] toggle_synced;
  logic [WIDTH-1:0] toggle_delayed;
  logic [WIDTH-1:0] toggle_late;
  logic [WIDTH-1:0] toggle_seen;
  logic             accept;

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

  assign accept = rst_n & ~peer_reset_seen;
  assign event_pulse = (toggle_late ^ toggle_seen) & {WIDTH{accept}};

endmodule
