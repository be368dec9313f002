`timescale 1ns/1ps
// Port trace for comparing two runs of fbc_tb: the handshake of every port at each rising edge of
// its clock, with the payload shown only while it is valid.
module port_trace;

  always @(posedge fbc_tb.clk_core)
    $display("CORE %0.5f rst=%b pix=%b%b%b %s aw=%b%b %s w=%b%b %s b=%b%b %s ar=%b%b %s r=%b%b %s", $realtime,
             fbc_tb.rst_core_n, fbc_tb.pix_tvalid, fbc_tb.pix_tready, fbc_tb.pix_tlast,
             fbc_tb.pix_tvalid ? $sformatf("%h", fbc_tb.pix_tdata) : "-",
             fbc_tb.axi_awvalid, fbc_tb.axi_awready,
             fbc_tb.axi_awvalid ? $sformatf("%h/%h/%h", fbc_tb.axi_awid, fbc_tb.axi_awaddr, fbc_tb.axi_awlen) : "-",
             fbc_tb.axi_wvalid, fbc_tb.axi_wready,
             fbc_tb.axi_wvalid ? $sformatf("%h/%b", fbc_tb.axi_wdata, fbc_tb.axi_wlast) : "-",
             fbc_tb.axi_bvalid, fbc_tb.axi_bready,
             fbc_tb.axi_bvalid ? $sformatf("%h/%h", fbc_tb.axi_bid, fbc_tb.axi_bresp) : "-",
             fbc_tb.axi_arvalid, fbc_tb.axi_arready,
             fbc_tb.axi_arvalid ? $sformatf("%h/%h/%h", fbc_tb.axi_arid, fbc_tb.axi_araddr, fbc_tb.axi_arlen) : "-",
             fbc_tb.axi_rvalid, fbc_tb.axi_rready,
             fbc_tb.axi_rvalid ? $sformatf("%h/%h/%b/%h", fbc_tb.axi_rid, fbc_tb.axi_rresp, fbc_tb.axi_rlast, fbc_tb.axi_rdata) : "-");

  always @(posedge fbc_tb.clk_disp)
    $display("DISP %0.5f rst=%b %b%b %s", $realtime, fbc_tb.rst_disp_n, fbc_tb.disp_valid, fbc_tb.disp_ready,
             fbc_tb.disp_valid ? $sformatf("%h", fbc_tb.disp_data) : "-");

  always @(posedge fbc_tb.clk_fab)
    $display("FAB %0.5f rst=%b sel=%b %h %h %b %h rdy=%b resp=%b %h irq=%b", $realtime, fbc_tb.rst_fab_n,
             fbc_tb.ahb_hsel, fbc_tb.ahb_haddr, fbc_tb.ahb_htrans, fbc_tb.ahb_hwrite, fbc_tb.ahb_hwdata,
             fbc_tb.ahb_hreadyout, fbc_tb.ahb_hresp, fbc_tb.ahb_hrdata, fbc_tb.irq);

endmodule

bind fbc_tb port_trace port_trace_probe();
