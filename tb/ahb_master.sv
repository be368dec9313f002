// AHB-Lite master that serves the register port's requests one transfer at a time.
module ahb_master
  import fbc_bench_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic        hsel = 0,
  output logic [11:0] haddr = 0,
  output logic [1:0]  htrans = 0,
  output logic        hwrite = 0,
  output logic [2:0]  hsize = 0,
  output logic [31:0] hwdata = 0,
  input  logic        hready,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  localparam int WAIT_LIMIT = 400;

  // Drives the address phase at once, so it must start just after a rising edge.
  task automatic transfer_now(input ahb_request_t request, output bit [31:0] result);
    int waits = 0;
    hsel <= 1;
    haddr <= request.address;
    htrans <= 2'b10;
    hwrite <= request.write;
    hsize <= 3'b010;
    do begin
      @(posedge clk);
      waits++;
      if (waits > WAIT_LIMIT)
        fail($sformatf("AHB address phase at %03h not taken after %0d cycles", request.address, WAIT_LIMIT));
    end while (!hready);

    hsel <= 0;
    htrans <= 2'b00;
    hwrite <= 0;
    if (request.write)
      hwdata <= request.value;
    waits = 0;
    do begin
      @(posedge clk);
      waits++;
      if (waits > WAIT_LIMIT)
        fail($sformatf("AHB data phase at %03h not finished after %0d cycles", request.address, WAIT_LIMIT));
    end while (!hready);
    if (hresp)
      fail($sformatf("AHB %s at %03h answered with HRESP ERROR", request.write ? "write" : "read",
                     request.address));
    result = hrdata;
  endtask

  initial begin
    bit [31:0] result;
    forever begin
      @(posedge clk);
      while (ahb_requests.size() > 0 && (rst_n || ahb_release_next)) begin
        transfer_now(ahb_requests[0], result);
        void'(ahb_requests.pop_front());
        ahb_results[ahb_completed] = result;
        ahb_completed++;
      end
    end
  end

endmodule
