// Shift-mode testbench that passes patterns through all 16 scan chains of the placed or routed netlist.
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MARGIN = 32;          // shifts beyond the longest chain in each pattern
  localparam int SHOWN = 5;            // wrong bits printed for each chain

  // SCAN CLOCK
  // In shift mode the scan clock (100 MHz) drives all three clock pins.

  logic scan_clk = 0;

  always #5 scan_clk = ~scan_clk;

  // DEVICE UNDER TEST
  // Resets are held inactive and every functional input is idle.

  logic         rst_core_n = 1;
  logic         rst_disp_n = 1;
  logic         rst_fab_n = 1;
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
  logic         scan_en = 1;
  logic [15:0]  scan_out;

  fbc dut (
    .clk_core (scan_clk),
    .clk_disp (scan_clk),
    .clk_fab  (scan_clk),
    .*
  );

  // CHAIN DESCRIPTION
  // The chain tracer passes each chain's flop count and whether the chain
  // inverts, as +lengthN and +invertN.

  int length [CHAINS];
  bit invert [CHAINS];
  int longest = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), value))
        $fatal(1, "chain %0d has no +length or +invert", chain);
      invert[chain] = value[0];
      if (length[chain] > longest)
        longest = length[chain];
    end
  end

  // PATTERNS
  // A random pattern, then all ones, all zeros and alternating bits, each one
  // longer than the longest chain, and a random tail that carries the last
  // pattern out.

  typedef enum {RANDOM, ONES, ZEROS, ALTERNATING, TAIL} pattern_t;

  function automatic logic [CHAINS-1:0] word(pattern_t pattern, int index);
    case (pattern)
      ONES:        return '1;
      ZEROS:       return '0;
      ALTERNATING: return index[0] ? 16'haaaa : 16'h5555;
      default:     return CHAINS'($urandom);
    endcase
  endfunction

  // SHIFT AND COMPARE
  // Words go in at the falling edge. After shift k, the output of a chain of
  // length L shows the word shifted in at k - L, inverted if the chain inverts.
  // Before that it shows the unknown start state, so the first known output
  // gives the chain's latency.

  logic [CHAINS-1:0] history [$];
  int latency [CHAINS];
  int mismatches [CHAINS];
  int compared [CHAINS];

  task automatic compare(int shifts);
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic expected;
      if (latency[chain] < 0 && !$isunknown(scan_out[chain]))
        latency[chain] = shifts;
      if (shifts >= length[chain]) begin
        expected = history[shifts - length[chain]][chain] ^ invert[chain];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          if (mismatches[chain] < SHOWN)
            $display("chain %0d shift %0d: scan_out is %b, expected %b", chain, shifts,
                     scan_out[chain], expected);
          mismatches[chain]++;
        end
      end
    end
  endtask

  initial begin
    int shifts;
    int span;
    shifts = 0;
    latency = '{default: -1};
    mismatches = '{default: 0};
    compared = '{default: 0};
    #1;

    for (int pattern = RANDOM; pattern <= TAIL; pattern++) begin
      span = pattern == TAIL ? longest : longest + MARGIN;
      for (int index = 0; index < span; index++) begin
        if (shifts > 0) begin
          @(negedge scan_clk);
          compare(shifts);
        end
        scan_in = word(pattern_t'(pattern), index);
        history.push_back(scan_in);
        @(posedge scan_clk);
        shifts++;
      end
    end
    @(negedge scan_clk);
    compare(shifts);

    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %0d latency %s mismatches %0d of %0d", chain,
               latency[chain] < 0 ? "none" : $sformatf("%0d", latency[chain]),
               mismatches[chain], compared[chain]);
    $display("shift done");
    $finish;
  end

endmodule
