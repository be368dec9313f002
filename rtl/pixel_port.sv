// Pixel stream input port with a registered ready, a skid entry and the job's beat count.
module pixel_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // AXI4-Stream slave
  input  logic [127:0] pix_tdata,
  input  logic         pix_tvalid,
  input  logic         pix_tlast,
  output logic         pix_tready,

  // Job
  input  logic         job_start,
  input  logic [19:0]  job_beats,      // up to 4 * 128 * 1024
  input  logic         accept_enable,

  // Beats to the tile former
  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic         beat_last,
  input  logic         beat_ready,

  output logic         beat_waiting,
  output logic         tlast_error
);

  logic [19:0]  beats_left;   // beats the job still expects at the pins
  logic         skid_valid;
  logic [127:0] skid_data;
  logic         skid_last;

  logic         accepted;
  logic         taken;
  logic         head_free;
  logic         final_beat;
  logic         more_than_one;
  logic         any_left;
  logic         skid_valid_next;
  logic         head_valid_next;
  logic         expecting_next;

  assign accepted      = pix_tvalid && pix_tready;
  assign taken         = beat_valid && beat_ready && accept_enable;
  assign head_free     = !beat_valid || taken;
  assign any_left      = beats_left != '0;
  assign more_than_one = beats_left[19:1] != '0;
  assign final_beat    = any_left && !more_than_one;

  always_comb begin
    if (skid_valid) begin
      skid_valid_next = !head_free;
    end else begin
      skid_valid_next = accepted && !head_free;
    end
  end

  assign head_valid_next = head_free ? (skid_valid || accepted) : 1'b1;

  always_comb begin
    if (job_start) begin
      expecting_next = 1'b1;
    end else if (accepted) begin
      expecting_next = more_than_one;
    end else begin
      expecting_next = any_left;
    end
  end

  // BEAT COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_left <= '0;
    end else if (job_start) begin
      beats_left <= job_beats;
    end else if (accepted) begin
      beats_left <= beats_left - 20'd1;
    end
  end

  // HANDSHAKE AND STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pix_tready   <= 1'b0;
      beat_valid   <= 1'b0;
      skid_valid   <= 1'b0;
      beat_waiting <= 1'b0;
      tlast_error  <= 1'b0;
    end else begin
      pix_tready   <= accept_enable && expecting_next && !skid_valid_next;
      beat_valid   <= head_valid_next;
      skid_valid   <= skid_valid_next;
      beat_waiting <= head_valid_next || skid_valid_next || (pix_tvalid && any_left);
      tlast_error  <= accepted && (pix_tlast != final_beat);
    end
  end

  // DATA CLOCK
  // Both data registers are clocked only while a beat is offered or held
  logic data_clock_enable;
  logic data_clk;

  assign data_clock_enable = pix_tvalid || skid_valid;

  clock_gate u_data_clock_gate (
    .clk         (clk),
    .enable      (data_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // The job's last beat is marked by the count, whatever tlast says
  always_ff @(posedge data_clk) begin
    if (head_free && (skid_valid || pix_tvalid)) begin
      beat_data <= skid_valid ? skid_data : pix_tdata;
      beat_last <= skid_valid ? skid_last : final_beat;
    end
    if (!skid_valid && pix_tvalid) begin
      skid_data <= pix_tdata;
      skid_last <= final_beat;
    end
  end

  // A new job starts only after the last one has left the port
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(job_start && (any_left || beat_valid || skid_valid)));
      assert (!(accepted && !any_left));
    end
  end

endmodule
