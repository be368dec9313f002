// Four-state check that no control output of fbc is unknown once the resets have acted.
module reset_x_check;

  // CLOCKS

  logic clk_core = 0;
  logic clk_disp = 0;
  logic clk_fab = 0;

  initial begin
    #0.37;
    forever #0.5 clk_core = ~clk_core;
  end

  initial begin
    #0.11;
    forever #0.842 clk_disp = ~clk_disp;
  end

  initial begin
    #1.93;
    forever #2.5 clk_fab = ~clk_fab;
  end

  // DEVICE UNDER TEST
  // Every register starts unknown. Inputs are idle and known, and the resets start unknown too.

  logic         rst_core_n;
  logic         rst_disp_n;
  logic         rst_fab_n;
  logic [127:0] pix_tdata = 0;
  logic         pix_tvalid = 0;
  logic         pix_tlast = 0;
  logic         pix_tready;
  logic [3:0]   axi_awid;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_awvalid;
  logic         axi_awready = 0;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready = 0;
  logic [3:0]   axi_bid = 0;
  logic [1:0]   axi_bresp = 0;
  logic         axi_bvalid = 0;
  logic         axi_bready;
  logic [3:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_arvalid;
  logic         axi_arready = 0;
  logic [3:0]   axi_rid = 0;
  logic [127:0] axi_rdata = 0;
  logic [1:0]   axi_rresp = 0;
  logic         axi_rlast = 0;
  logic         axi_rvalid = 0;
  logic         axi_rready;
  logic [63:0]  disp_data;
  logic         disp_valid;
  logic         disp_ready = 1;
  logic         ahb_hsel = 0;
  logic [11:0]  ahb_haddr = 0;
  logic [1:0]   ahb_htrans = 0;
  logic         ahb_hwrite = 0;
  logic [2:0]   ahb_hsize = 0;
  logic [31:0]  ahb_hwdata = 0;
  logic         ahb_hready = 1;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         irq;
  logic [15:0]  scan_in = 0;
  logic         scan_en = 0;
  logic [15:0]  scan_out;

  fbc dut (.*);

  // CHECKS
  // Each domain's outputs are judged from the fourth edge of its clock in reset onwards.

  int  core_edges = 0;
  int  disp_edges = 0;
  int  fab_edges = 0;
  int  errors = 0;
  bit  running = 1;

  task automatic judge(string name, logic value);
    if ($isunknown(value)) begin
      if (errors < 20)
        $display("RESET X FAIL %s is %b at %0.3f ns", name, value, $realtime);
      errors++;
    end
  endtask

  always @(posedge clk_core) begin
    if (rst_core_n === 1'b0 || core_edges > 0)
      core_edges++;
    if (running && core_edges > 3) begin
      judge("pix_tready", pix_tready);
      judge("axi_awvalid", axi_awvalid);
      judge("axi_wvalid", axi_wvalid);
      judge("axi_bready", axi_bready);
      judge("axi_arvalid", axi_arvalid);
      judge("axi_rready", axi_rready);
    end
  end

  always @(posedge clk_disp) begin
    if (rst_disp_n === 1'b0 || disp_edges > 0)
      disp_edges++;
    if (running && disp_edges > 3)
      judge("disp_valid", disp_valid);
  end

  always @(posedge clk_fab) begin
    if (rst_fab_n === 1'b0 || fab_edges > 0)
      fab_edges++;
    if (running && fab_edges > 3) begin
      judge("ahb_hreadyout", ahb_hreadyout);
      judge("ahb_hresp", ahb_hresp);
      judge("irq", irq);
    end
  end

  // SEQUENCE
  // The resets are held for 12 clk_fab cycles, which covers eight cycles of every clock.

  initial begin
    #0.2;
    rst_core_n = 0;
    rst_disp_n = 0;
    rst_fab_n = 0;
    repeat (12) @(posedge clk_fab);
    @(posedge clk_disp);
    rst_disp_n <= 1;
    @(posedge clk_core);
    rst_core_n <= 1;
    @(posedge clk_fab);
    rst_fab_n <= 1;
    repeat (40) @(posedge clk_fab);
    running = 0;
    if (errors > 0) begin
      $display("RESET X FAIL %0d unknown samples of control outputs", errors);
      $error("control outputs unknown after reset");
    end else begin
      $display("RESET X PASS");
    end
    $finish;
  end

endmodule
