// AXI4 master port registers, response handling and outstanding counts.
module axi_master (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Write requests from the bit packer
  input  logic         wr_addr_valid,
  output logic         wr_addr_ready,
  input  logic [39:0]  wr_addr,
  input  logic [7:0]   wr_len,
  input  logic [3:0]   wr_id,
  input  logic         wr_data_valid,
  output logic         wr_data_ready,
  input  logic [127:0] wr_data,
  input  logic         wr_data_last,

  // Read requests from the block decoder
  input  logic         rd_addr_valid,
  output logic         rd_addr_ready,
  input  logic [39:0]  rd_addr,
  input  logic [7:0]   rd_len,
  input  logic [3:0]   rd_id,

  // Read data to the block decoder
  output logic         rbeat_valid,
  input  logic         rbeat_ready,
  output logic [127:0] rbeat_data,
  output logic [3:0]   rbeat_id,
  output logic         rbeat_last,
  input  logic [1:0]   rbeat_request,  // bit 1 after a data beat is accepted, bit 0 otherwise

  // Status
  output logic         writes_outstanding_zero,
  output logic         reads_outstanding_zero,
  output logic         axi_error,

  // AXI4 write address
  output logic [3:0]   axi_awid,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_awvalid,
  input  logic         axi_awready,

  // AXI4 write data
  output logic [127:0] axi_wdata,
  output logic [15:0]  axi_wstrb,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,

  // AXI4 write response
  input  logic [3:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready,

  // AXI4 read address
  output logic [3:0]   axi_arid,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic         axi_arvalid,
  input  logic         axi_arready,

  // AXI4 read data
  input  logic [3:0]   axi_rid,
  input  logic [127:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready
);

  localparam logic [2:0] SIZE_16_BYTES = 3'd4;
  localparam logic [1:0] BURST_INCR    = 2'b01;
  localparam logic [7:0] BURST_LIMIT   = 8'd250;  // outstanding bursts per direction

  logic [7:0] write_bursts;
  logic [7:0] read_bursts;
  logic       write_enable;
  logic       read_enable;

  // FIXED ATTRIBUTES
  assign axi_awsize  = SIZE_16_BYTES;
  assign axi_awburst = BURST_INCR;
  assign axi_arsize  = SIZE_16_BYTES;
  assign axi_arburst = BURST_INCR;
  assign axi_wstrb   = '1;

  // WRITE ADDRESS
  assign write_enable = write_bursts < BURST_LIMIT;

  skid_buffer #(
    .WIDTH (52)
  ) u_write_address (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (wr_addr_valid),
    .in_ready  (wr_addr_ready),
    .in_data   ({wr_id, wr_len, wr_addr}),
    .in_enable (write_enable),
    .out_valid (axi_awvalid),
    .out_data  ({axi_awid, axi_awlen, axi_awaddr}),
    .out_ready (axi_awready)
  );

  // WRITE DATA
  skid_buffer #(
    .WIDTH (129)
  ) u_write_data (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (wr_data_valid),
    .in_ready  (wr_data_ready),
    .in_data   ({wr_data_last, wr_data}),
    .in_enable (1'b1),
    .out_valid (axi_wvalid),
    .out_data  ({axi_wlast, axi_wdata}),
    .out_ready (axi_wready)
  );

  // READ ADDRESS
  assign read_enable = read_bursts < BURST_LIMIT;

  skid_buffer #(
    .WIDTH (52)
  ) u_read_address (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (rd_addr_valid),
    .in_ready  (rd_addr_ready),
    .in_data   ({rd_id, rd_len, rd_addr}),
    .in_enable (read_enable),
    .out_valid (axi_arvalid),
    .out_data  ({axi_arid, axi_arlen, axi_araddr}),
    .out_ready (axi_arready)
  );

  // READ DATA
  // Single port register, rready set a cycle ahead from the decoder's request
  localparam logic [3:0] READ_DATA_ID = 4'd0;

  logic read_accept;
  logic read_held;
  logic read_chained;

  assign read_accept  = axi_rvalid && axi_rready;
  assign read_held    = rbeat_valid && !rbeat_ready;
  assign read_chained = axi_rready ? (rbeat_request[1] && (axi_rid == READ_DATA_ID)) : rbeat_request[0];

  // axi_rvalid selects directly here, apart from the wide data enable, to keep its path short
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rbeat_valid <= 1'b0;
      axi_rready  <= 1'b0;
    end else if (axi_rvalid) begin
      rbeat_valid <= axi_rready || read_held;
      axi_rready  <= read_chained;
    end else begin
      rbeat_valid <= read_held;
      axi_rready  <= rbeat_request[0];
    end
  end

  always_ff @(posedge clk) begin
    if (read_accept) begin
      rbeat_id   <= axi_rid;
      rbeat_last <= axi_rlast;
      rbeat_data <= axi_rdata;
    end
  end

  // RESPONSE CAPTURE
  logic b_done;
  logic b_error;
  logic r_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_bready <= 1'b0;
      b_done     <= 1'b0;
      b_error    <= 1'b0;
      r_error    <= 1'b0;
      axi_error  <= 1'b0;
    end else begin
      axi_bready <= 1'b1;
      b_done     <= axi_bvalid && axi_bready;
      b_error    <= axi_bvalid && axi_bready && (axi_bresp != 2'b00);
      r_error    <= axi_rvalid && axi_rready && (axi_rresp != 2'b00);
      axi_error  <= b_error || r_error;
    end
  end

  // Every write burst gets one response whatever its ID
  logic unused_bid;
  assign unused_bid = ^axi_bid;

  // OUTSTANDING BURSTS
  logic write_issue;
  logic read_issue;
  logic read_retire;

  assign write_issue = wr_addr_valid && wr_addr_ready;
  assign read_issue  = rd_addr_valid && rd_addr_ready;
  assign read_retire = rbeat_valid && rbeat_ready && rbeat_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_bursts            <= '0;
      read_bursts             <= '0;
      writes_outstanding_zero <= 1'b1;
      reads_outstanding_zero  <= 1'b1;
    end else begin
      case ({write_issue, b_done})
        2'b10: begin
          write_bursts            <= write_bursts + 8'd1;
          writes_outstanding_zero <= 1'b0;
        end
        2'b01: begin
          write_bursts            <= write_bursts - 8'd1;
          writes_outstanding_zero <= (write_bursts == 8'd1);
        end
        default: begin
        end
      endcase
      case ({read_issue, read_retire})
        2'b10: begin
          read_bursts            <= read_bursts + 8'd1;
          reads_outstanding_zero <= 1'b0;
        end
        2'b01: begin
          read_bursts            <= read_bursts - 8'd1;
          reads_outstanding_zero <= (read_bursts == 8'd1);
        end
        default: begin
        end
      endcase
    end
  end

  // A response never arrives without a burst in flight
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(b_done && write_bursts == 8'd0 && !write_issue));
      assert (!(read_retire && read_bursts == 8'd0 && !read_issue));
      assert (!(read_accept && rbeat_valid && !rbeat_ready))
        else $error("R beat accepted while the port register holds one");
    end
  end

endmodule
