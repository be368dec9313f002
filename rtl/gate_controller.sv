// Enable flop of one regional clock gate, with its wake latency and close hold-off.
module gate_controller #(
  parameter int HOLD_CYCLES = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic wake,          // open request
  input  logic idle,          // region has nothing to do
  output logic clock_enable,  // to the clock gate, no logic in between
  output logic running        // enable high for the wake latency
);

  localparam int COUNT_BITS = $clog2(HOLD_CYCLES);

  logic                  wake_held;
  logic                  close_request;
  logic                  quiet;
  logic [COUNT_BITS-1:0] quiet_count;
  logic                  enable_next;
  logic                  enable_previous;

  // ENABLE
  // Both terms come from flops of this module, because the enable reaches the
  // gate early in the clock tree and has only part of a cycle to get there.
  assign enable_next = wake_held | (clock_enable & ~close_request);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clock_enable <= 1'b1;
      enable_previous <= 1'b1;
      running <= 1'b0;
    end else begin
      clock_enable <= enable_next;
      enable_previous <= clock_enable;
      running <= enable_next & clock_enable & enable_previous;
    end
  end

  // WAKE AND CLOSE
  // A close needs HOLD_CYCLES idle cycles in a row. The count starts at the
  // core reset release with the enable at 1, so the region is clocked for at
  // least HOLD_CYCLES cycles after reset and a stopped region sees its reset.
  assign quiet = idle & ~wake & clock_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake_held <= 1'b0;
      quiet_count <= '0;
      close_request <= 1'b0;
    end else begin
      wake_held <= wake;
      if (!quiet) begin
        quiet_count <= '0;
      end else if (quiet_count != COUNT_BITS'(HOLD_CYCLES - 1)) begin
        quiet_count <= quiet_count + 1'b1;
      end
      close_request <= quiet & (quiet_count == COUNT_BITS'(HOLD_CYCLES - 1));
    end
  end

endmodule
