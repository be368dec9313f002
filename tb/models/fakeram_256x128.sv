// Behavioural model of the fakeram_256x128 macro that also reports each access to the testbench.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [0:255];

  // An unknown enable, write or address corrupts the array, as the kit's model does.
  always @(posedge clk) begin
    if (ce_in !== 1'b0 && (ce_in !== 1'b1 || ^{we_in, addr_in} === 1'bx)) begin
      for (int i = 0; i < 256; i++)
        memory[i] <= 'x;
      rd_out <= 'x;
    end else if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
      fbc_bench_pkg::line_buffer_write($sformatf("%m"), addr_in);
    end else if (ce_in) begin
      rd_out <= memory[addr_in];
      fbc_bench_pkg::line_buffer_read($sformatf("%m"), addr_in);
    end
  end

endmodule
