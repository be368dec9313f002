// Synchronized level from another domain, held for a few cycles after it clears.
module level_receiver #(
  parameter int WIDTH       = 1,
  parameter int HOLD_CYCLES = 4,
  parameter bit ACTIVE_LOW  = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] level,      // from the sending domain
  output logic [WIDTH-1:0] level_seen  // asserted, or cleared for less than HOLD_CYCLES
);

  localparam int COUNT_BITS = $clog2(HOLD_CYCLES + 1);

  logic [WIDTH-1:0] level_synced;
  logic [WIDTH-1:0] level_asserted;

  synchronizer #(
    .WIDTH (WIDTH)
  ) u_synchronizer (
    .clk (clk),
    .in  (level),
    .out (level_synced)
  );

  assign level_asserted = ACTIVE_LOW ? ~level_synced : level_synced;

  // HOLD COUNTERS
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_hold
    logic [COUNT_BITS-1:0] hold_count;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hold_count <= '0;
      end else if (level_asserted[bit_index]) begin
        hold_count <= COUNT_BITS'(HOLD_CYCLES);
      end else if (hold_count != '0) begin
        hold_count <= hold_count - 1'b1;
      end
    end

    assign level_seen[bit_index] = level_asserted[bit_index] | (hold_count != '0);
  end

endmodule
