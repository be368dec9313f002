// Display FIFO storage wrapper around the two-clock fakeregfile_128x64.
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

  // Macro access is blocked during scan shift
  logic write_enable;
  logic read_enable;
  assign write_enable = write & ~scan_en;
  assign read_enable  = read & ~scan_en;

  fakeregfile_128x64 u_macro (
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
