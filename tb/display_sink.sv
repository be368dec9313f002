// Display port sink with ready patterns and an in-order check of every entry.
module display_sink
  import fbc_bench_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] data,
  input  logic        valid,
  output logic        ready = 0
);

  int        reset_edges = 0;
  bit        stalled = 0;
  bit [63:0] held = 0;
  int        phase = 0;

  random_stream random = new("display_sink");

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_edges++;
      if (reset_edges > 3 && valid)
        fail("disp_valid high in display reset");
      stalled = 0;
    end else begin
      reset_edges = 0;
      if (checks_enabled && stalled && (!valid || data != held))
        fail($sformatf("offered display beat %016h dropped or changed before disp_ready took it", held));
      if (checks_enabled && valid && ready)
        display_beat(data);
      stalled = valid && !ready;
      held = data;
    end

    // READY PATTERN
    phase++;
    if (display_on_cycles > 0 && phase >= display_on_cycles + display_off_cycles)
      phase = 0;
    if (display_hold)
      ready <= 0;
    else if (display_on_cycles > 0)
      ready <= phase < display_on_cycles;
    else
      ready <= random.chance(display_ready_percent);
  end

endmodule
