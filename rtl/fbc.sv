// Frame-buffer compression codec for one display pipe.
module fbc #(
  parameter int LANES = 16
) (
  input  logic         clk_core,
  input  logic         clk_disp,
  input  logic         clk_fab,
  input  logic         rst_core_n,
  input  logic         rst_disp_n,
  // The AHB address phase uses rst_fab_n directly, because it is released synchronously to clk_fab
  /* verilator lint_off SYNCASYNCNET */
  input  logic         rst_fab_n,
  /* verilator lint_on SYNCASYNCNET */

  // Pixel input
  input  logic [127:0] pix_tdata,
  input  logic         pix_tvalid,
  input  logic         pix_tlast,
  output logic         pix_tready,

  // AXI4 master
  output logic [3:0]   axi_awid,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [127:0] axi_wdata,
  output logic [15:0]  axi_wstrb,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic [3:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  output logic [3:0]   axi_arid,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  input  logic [3:0]   axi_rid,
  input  logic [127:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready,

  // Display port
  output logic [63:0]  disp_data,
  output logic         disp_valid,
  input  logic         disp_ready,

  // AHB-Lite slave
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  output logic         irq,

  // Scan
  input  logic [15:0]  scan_in,
  input  logic         scan_en,
  output logic [15:0]  scan_out
);

  // RESETS
  logic core_rst_n;
  logic disp_rst_n;
  logic fab_rst_n;

  reset_synchronizer u_core_reset_sync (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .sync_rst_n (core_rst_n)
  );

  reset_synchronizer u_disp_reset_sync (
    .clk        (clk_disp),
    .rst_n      (rst_disp_n),
    .sync_rst_n (disp_rst_n)
  );

  reset_synchronizer u_fab_reset_sync (
    .clk        (clk_fab),
    .rst_n      (rst_fab_n),
    .sync_rst_n (fab_rst_n)
  );

  // SCAN
  // The chains are stitched in the layout, which connects scan_in and drives scan_out
  logic unused_scan_in;
  assign unused_scan_in = ^scan_in;
  assign scan_out       = '0;

  // CONTROL
  logic        enc_job_start;
  logic        enc_active;
  logic [31:0] enc_desc_header_base;
  logic [31:0] enc_desc_data_base;
  logic [15:0] enc_desc_data_pitch;
  logic [6:0]  enc_desc_width_m1;
  logic [9:0]  enc_desc_height_m1;
  logic        dec_job_start;
  logic        dec_active;
  logic [31:0] dec_desc_header_base;
  logic [31:0] dec_desc_data_base;
  logic [15:0] dec_desc_data_pitch;
  logic [6:0]  dec_desc_width_m1;
  logic [9:0]  dec_desc_height_m1;
  logic        enc_issued;
  logic        enc_idle;
  logic [31:0] enc_words_written;
  logic        dec_written;
  logic        dec_idle;
  logic        writes_outstanding_zero;
  logic        reads_outstanding_zero;
  logic        beat_waiting;
  logic [1:0]  lb_strip_free;
  logic        axi_error;
  logic        tlast_error;
  logic        encoder_clock_enable;
  logic        decoder_clock_enable;
  logic        encoder_running;
  logic        decoder_running;

  control u_control (
    .clk_fab                 (clk_fab),
    .rst_fab_n               (rst_fab_n),
    .fab_rst_n               (fab_rst_n),
    .ahb_hsel                (ahb_hsel),
    .ahb_haddr               (ahb_haddr),
    .ahb_htrans              (ahb_htrans),
    .ahb_hwrite              (ahb_hwrite),
    .ahb_hsize               (ahb_hsize),
    .ahb_hwdata              (ahb_hwdata),
    .ahb_hready              (ahb_hready),
    .ahb_hreadyout           (ahb_hreadyout),
    .ahb_hresp               (ahb_hresp),
    .ahb_hrdata              (ahb_hrdata),
    .irq                     (irq),
    .clk_core                (clk_core),
    .core_rst_n              (core_rst_n),
    .scan_en                 (scan_en),
    .disp_rst_n              (disp_rst_n),
    .enc_job_start           (enc_job_start),
    .enc_active              (enc_active),
    .enc_desc_header_base    (enc_desc_header_base),
    .enc_desc_data_base      (enc_desc_data_base),
    .enc_desc_data_pitch     (enc_desc_data_pitch),
    .enc_desc_width_m1       (enc_desc_width_m1),
    .enc_desc_height_m1      (enc_desc_height_m1),
    .dec_job_start           (dec_job_start),
    .dec_active              (dec_active),
    .dec_desc_header_base    (dec_desc_header_base),
    .dec_desc_data_base      (dec_desc_data_base),
    .dec_desc_data_pitch     (dec_desc_data_pitch),
    .dec_desc_width_m1       (dec_desc_width_m1),
    .dec_desc_height_m1      (dec_desc_height_m1),
    .enc_issued              (enc_issued),
    .enc_idle                (enc_idle),
    .writes_outstanding_zero (writes_outstanding_zero),
    .enc_words_written       (enc_words_written),
    .dec_written             (dec_written),
    .dec_idle                (dec_idle),
    .reads_outstanding_zero  (reads_outstanding_zero),
    .beat_waiting            (beat_waiting),
    .lb_strip_free           (lb_strip_free),
    .axi_error               (axi_error),
    .tlast_error             (tlast_error),
    .encoder_clock_enable    (encoder_clock_enable),
    .decoder_clock_enable    (decoder_clock_enable),
    .encoder_running         (encoder_running),
    .decoder_running         (decoder_running)
  );

  // Nothing outside the control needs the decoder's job state
  logic unused_decoder_status;
  assign unused_decoder_status = dec_active ^ decoder_running;

  // REGIONAL CLOCK GATES
  logic encoder_clk;
  logic decoder_clk;

  clock_gate u_encoder_clock_gate (
    .clk         (clk_core),
    .enable      (encoder_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (encoder_clk)
  );

  clock_gate u_decoder_clock_gate (
    .clk         (clk_core),
    .enable      (decoder_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (decoder_clk)
  );

  // PIXEL PORT
  logic [7:0]   block_columns;
  logic [10:0]  block_rows;
  logic [17:0]  block_count;
  logic [19:0]  job_beats;
  logic         beat_valid;
  logic         beat_ready;
  logic [127:0] beat_data;
  logic         beat_last;
  logic         encoder_accept;
  logic         former_beat_valid;

  // Four beats per block
  assign block_columns = {1'b0, enc_desc_width_m1} + 8'd1;
  assign block_rows    = {1'b0, enc_desc_height_m1} + 11'd1;
  assign block_count   = 18'(block_columns) * 18'(block_rows);
  assign job_beats     = {block_count, 2'b00};

  // The encoder region is clocked for two cycles before encoder_running rises. The
  // tile former sees a beat only when the pixel port counts it as taken, so that no
  // beat is taken twice across a wake.
  assign encoder_accept    = encoder_running && enc_active;
  assign former_beat_valid = beat_valid && encoder_accept;

  pixel_port u_pixel_port (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .pix_tdata     (pix_tdata),
    .pix_tvalid    (pix_tvalid),
    .pix_tlast     (pix_tlast),
    .pix_tready    (pix_tready),
    .job_start     (enc_job_start),
    .job_beats     (job_beats),
    .accept_enable (encoder_accept),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_last     (beat_last),
    .beat_ready    (beat_ready),
    .beat_waiting  (beat_waiting),
    .tlast_error   (tlast_error)
  );

  // ENCODER REGION
  logic         comp_valid;
  logic         comp_ready;
  logic [127:0] comp_samples;
  logic [1:0]   comp_index;
  logic         comp_block_last;
  logic         comp_job_last;
  logic         former_idle;
  logic         seg_valid;
  logic         seg_ready;
  logic [127:0] seg_bits;
  logic [7:0]   seg_length;
  logic         seg_raw;
  logic [1:0]   seg_k;
  logic [1:0]   seg_index;
  logic         seg_strip_last;
  logic         seg_job_last;
  logic         coder_idle;
  logic         wr_addr_valid;
  logic         wr_addr_ready;
  logic [39:0]  wr_addr;
  logic [7:0]   wr_len;
  logic [3:0]   wr_id;
  logic         wr_data_valid;
  logic         wr_data_ready;
  logic [127:0] wr_data;
  logic         wr_data_last;

  tile_former u_tile_former (
    .clk             (encoder_clk),
    .rst_n           (core_rst_n),
    .job_start       (enc_job_start),
    .desc_width_m1   (enc_desc_width_m1),
    .desc_height_m1  (enc_desc_height_m1),
    .beat_valid      (former_beat_valid),
    .beat_ready      (beat_ready),
    .beat_data       (beat_data),
    .beat_last       (beat_last),
    .comp_valid      (comp_valid),
    .comp_ready      (comp_ready),
    .comp_samples    (comp_samples),
    .comp_index      (comp_index),
    .comp_block_last (comp_block_last),
    .comp_job_last   (comp_job_last),
    .former_idle     (former_idle)
  );

  block_encoder #(
    .LANES (LANES)
  ) u_block_encoder (
    .clk             (encoder_clk),
    .rst_n           (core_rst_n),
    .comp_valid      (comp_valid),
    .comp_ready      (comp_ready),
    .comp_samples    (comp_samples),
    .comp_index      (comp_index),
    .comp_block_last (comp_block_last),
    .comp_job_last   (comp_job_last),
    .seg_valid       (seg_valid),
    .seg_ready       (seg_ready),
    .seg_bits        (seg_bits),
    .seg_length      (seg_length),
    .seg_raw         (seg_raw),
    .seg_k           (seg_k),
    .seg_index       (seg_index),
    .seg_strip_last  (seg_strip_last),
    .seg_job_last    (seg_job_last),
    .coder_idle      (coder_idle)
  );

  bit_packer u_bit_packer (
    .clk              (encoder_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .job_start        (enc_job_start),
    .desc_header_base (enc_desc_header_base),
    .desc_data_base   (enc_desc_data_base),
    .desc_data_pitch  (enc_desc_data_pitch),
    .desc_width_m1    (enc_desc_width_m1),
    .desc_height_m1   (enc_desc_height_m1),
    .seg_valid        (seg_valid),
    .seg_ready        (seg_ready),
    .seg_bits         (seg_bits),
    .seg_length       (seg_length),
    .seg_raw          (seg_raw),
    .seg_k            (seg_k),
    .seg_index        (seg_index),
    .seg_strip_last   (seg_strip_last),
    .seg_job_last     (seg_job_last),
    .former_idle      (former_idle),
    .coder_idle       (coder_idle),
    .wr_addr_valid    (wr_addr_valid),
    .wr_addr_ready    (wr_addr_ready),
    .wr_addr          (wr_addr),
    .wr_len           (wr_len),
    .wr_id            (wr_id),
    .wr_data_valid    (wr_data_valid),
    .wr_data_ready    (wr_data_ready),
    .wr_data          (wr_data),
    .wr_data_last     (wr_data_last),
    .enc_idle         (enc_idle),
    .enc_issued       (enc_issued),
    .words_written    (enc_words_written)
  );

  // DECODER REGION
  logic         rd_addr_valid;
  logic         rd_addr_ready;
  logic [39:0]  rd_addr;
  logic [7:0]   rd_len;
  logic [3:0]   rd_id;
  logic         rbeat_valid;
  logic         rbeat_ready;
  logic [127:0] rbeat_data;
  logic [3:0]   rbeat_id;
  logic         rbeat_last;
  logic [1:0]   rbeat_request;
  logic         lb_write;
  logic         lb_strip;
  logic [6:0]   lb_block;
  logic         lb_pair;
  logic [127:0] lb_upper_data;
  logic [127:0] lb_lower_data;
  logic         lb_strip_done;
  logic [6:0]   lb_strip_width_m1;

  block_decoder u_block_decoder (
    .clk               (decoder_clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .job_start         (dec_job_start),
    .desc_header_base  (dec_desc_header_base),
    .desc_data_base    (dec_desc_data_base),
    .desc_data_pitch   (dec_desc_data_pitch),
    .desc_width_m1     (dec_desc_width_m1),
    .desc_height_m1    (dec_desc_height_m1),
    .rd_addr_valid     (rd_addr_valid),
    .rd_addr_ready     (rd_addr_ready),
    .rd_addr           (rd_addr),
    .rd_len            (rd_len),
    .rd_id             (rd_id),
    .rbeat_valid       (rbeat_valid),
    .rbeat_ready       (rbeat_ready),
    .rbeat_data        (rbeat_data),
    .rbeat_id          (rbeat_id),
    .rbeat_last        (rbeat_last),
    .rbeat_request     (rbeat_request),
    .lb_write          (lb_write),
    .lb_strip          (lb_strip),
    .lb_block          (lb_block),
    .lb_pair           (lb_pair),
    .lb_upper_data     (lb_upper_data),
    .lb_lower_data     (lb_lower_data),
    .lb_strip_done     (lb_strip_done),
    .lb_strip_width_m1 (lb_strip_width_m1),
    .lb_strip_free     (lb_strip_free),
    .dec_idle          (dec_idle),
    .dec_written       (dec_written)
  );

  // AXI4 MASTER
  axi_master u_axi_master (
    .clk                     (clk_core),
    .rst_n                   (core_rst_n),
    .scan_en                 (scan_en),
    .wr_addr_valid           (wr_addr_valid),
    .wr_addr_ready           (wr_addr_ready),
    .wr_addr                 (wr_addr),
    .wr_len                  (wr_len),
    .wr_id                   (wr_id),
    .wr_data_valid           (wr_data_valid),
    .wr_data_ready           (wr_data_ready),
    .wr_data                 (wr_data),
    .wr_data_last            (wr_data_last),
    .rd_addr_valid           (rd_addr_valid),
    .rd_addr_ready           (rd_addr_ready),
    .rd_addr                 (rd_addr),
    .rd_len                  (rd_len),
    .rd_id                   (rd_id),
    .rbeat_valid             (rbeat_valid),
    .rbeat_ready             (rbeat_ready),
    .rbeat_data              (rbeat_data),
    .rbeat_id                (rbeat_id),
    .rbeat_last              (rbeat_last),
    .rbeat_request           (rbeat_request),
    .writes_outstanding_zero (writes_outstanding_zero),
    .reads_outstanding_zero  (reads_outstanding_zero),
    .axi_error               (axi_error),
    .axi_awid                (axi_awid),
    .axi_awaddr              (axi_awaddr),
    .axi_awlen               (axi_awlen),
    .axi_awsize              (axi_awsize),
    .axi_awburst             (axi_awburst),
    .axi_awvalid             (axi_awvalid),
    .axi_awready             (axi_awready),
    .axi_wdata               (axi_wdata),
    .axi_wstrb               (axi_wstrb),
    .axi_wlast               (axi_wlast),
    .axi_wvalid              (axi_wvalid),
    .axi_wready              (axi_wready),
    .axi_bid                 (axi_bid),
    .axi_bresp               (axi_bresp),
    .axi_bvalid              (axi_bvalid),
    .axi_bready              (axi_bready),
    .axi_arid                (axi_arid),
    .axi_araddr              (axi_araddr),
    .axi_arlen               (axi_arlen),
    .axi_arsize              (axi_arsize),
    .axi_arburst             (axi_arburst),
    .axi_arvalid             (axi_arvalid),
    .axi_arready             (axi_arready),
    .axi_rid                 (axi_rid),
    .axi_rdata               (axi_rdata),
    .axi_rresp               (axi_rresp),
    .axi_rlast               (axi_rlast),
    .axi_rvalid              (axi_rvalid),
    .axi_rready              (axi_rready)
  );

  // LINE BUFFER AND DISPLAY FIFO
  logic        fifo_write;
  logic [63:0] fifo_data;
  logic        fifo_full;

  line_buffer u_line_buffer (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .lb_write          (lb_write),
    .lb_strip          (lb_strip),
    .lb_block          (lb_block),
    .lb_pair           (lb_pair),
    .lb_upper_data     (lb_upper_data),
    .lb_lower_data     (lb_lower_data),
    .lb_strip_done     (lb_strip_done),
    .lb_strip_width_m1 (lb_strip_width_m1),
    .lb_strip_free     (lb_strip_free),
    .fifo_write        (fifo_write),
    .fifo_data         (fifo_data),
    .fifo_full         (fifo_full)
  );

  display_fifo u_display_fifo (
    .clk_core   (clk_core),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .fifo_write (fifo_write),
    .fifo_data  (fifo_data),
    .fifo_full  (fifo_full),
    .clk_disp   (clk_disp),
    .disp_rst_n (disp_rst_n),
    .disp_data  (disp_data),
    .disp_valid (disp_valid),
    .disp_ready (disp_ready)
  );

endmodule
