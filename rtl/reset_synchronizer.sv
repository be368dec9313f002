// Reset synchronizer: asserted asynchronously, released after two clock edges.
module reset_synchronizer (
  input  logic clk,
  input  logic rst_n,
  output logic sync_rst_n
);

  logic stage1;
  logic stage2;

  // These two flops are the only ones with an asynchronous clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign sync_rst_n = stage2;

endmodule
