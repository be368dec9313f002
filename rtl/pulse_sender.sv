// Sends single-cycle pulses as toggle changes spaced for a slower receiving clock.
module pulse_sender #(
  parameter int WIDTH          = 1,
  parameter int SPACING_CYCLES = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] pulse,
  output logic [WIDTH-1:0] toggle
);

  localparam int COUNT_BITS = $clog2(SPACING_CYCLES);

  // PER SOURCE
  // Pulses that arrive while a change is still settling are merged into one
  // change, which is enough for the sticky status bits they feed.
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_source
    logic                  waiting;
    logic                  send;
    logic [COUNT_BITS-1:0] spacing_count;

    assign send = (waiting | pulse[bit_index]) & (spacing_count == '0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        waiting <= 1'b0;
        spacing_count <= '0;
        toggle[bit_index] <= 1'b0;
      end else begin
        waiting <= (waiting | pulse[bit_index]) & ~send;
        if (send) begin
          spacing_count <= COUNT_BITS'(SPACING_CYCLES - 1);
        end else if (spacing_count != '0) begin
          spacing_count <= spacing_count - 1'b1;
        end
        toggle[bit_index] <= toggle[bit_index] ^ send;
      end
    end
  end

endmodule
