// Register interface, job handshake across clocks and regional gate control.
module control (
  // fab side
  input  logic        clk_fab,
  input  logic        rst_fab_n,   // raw pin, released synchronously
  input  logic        fab_rst_n,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        irq,

  // core side, always-on clock
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        disp_rst_n,  // display domain reset, crossed here for STATUS
  output logic        enc_job_start,
  output logic        enc_active,
  output logic [31:0] enc_desc_header_base,
  output logic [31:0] enc_desc_data_base,
  output logic [15:0] enc_desc_data_pitch,
  output logic [6:0]  enc_desc_width_m1,
  output logic [9:0]  enc_desc_height_m1,
  output logic        dec_job_start,
  output logic        dec_active,
  output logic [31:0] dec_desc_header_base,
  output logic [31:0] dec_desc_data_base,
  output logic [15:0] dec_desc_data_pitch,
  output logic [6:0]  dec_desc_width_m1,
  output logic [9:0]  dec_desc_height_m1,
  input  logic        enc_issued,
  input  logic        enc_idle,
  input  logic        writes_outstanding_zero,
  input  logic [31:0] enc_words_written,
  input  logic        dec_written,
  input  logic        dec_idle,
  input  logic        reads_outstanding_zero,
  input  logic        beat_waiting,
  input  logic [1:0]  lb_strip_free,
  input  logic        axi_error,
  input  logic        tlast_error,
  output logic        encoder_clock_enable,
  output logic        decoder_clock_enable,
  output logic        encoder_running,
  output logic        decoder_running
);

  localparam int DESCRIPTOR_BITS = 97;

  // FAB SIDE SIGNALS
  logic                       core_reset_seen_fab;
  logic                       display_reset_synced_n;
  logic [1:0]                 core_job_seen_fab;
  logic [3:0]                 start_count_fab;
  logic [3:0]                 fab_events;
  logic [1:0]                 start_toggle;
  logic [DESCRIPTOR_BITS-1:0] encode_launch;
  logic [DESCRIPTOR_BITS-1:0] decode_launch;

  // CORE SIDE SIGNALS
  logic                       fab_reset_seen_core;
  logic [1:0]                 start_event;
  logic [1:0]                 job_accepted;
  logic [3:0]                 start_count;      // Gray, two bits a direction
  logic [1:0]                 done_toggle;
  logic [1:0]                 error_toggle;
  logic                       encode_start_waiting;
  logic                       decode_start_waiting;
  logic                       encode_job_finished;
  logic [DESCRIPTOR_BITS-1:0] encode_descriptor;
  logic [DESCRIPTOR_BITS-1:0] decode_descriptor;
  logic [31:0]                core_last_words;  // held with the encode done toggle
  logic [1:0]                 strip_free_previous;
  logic                       encoder_wake;
  logic                       encoder_idle;
  logic                       decoder_wake;
  logic                       decoder_idle;

  // no error responses
  assign ahb_hresp = 1'b0;

  // FAB CROSSINGS IN
  level_receiver #(
    .WIDTH      (1),
    .ACTIVE_LOW (1'b1)
  ) u_core_reset_fab (
    .clk        (clk_fab),
    .rst_n      (fab_rst_n),
    .level      (core_rst_n),
    .level_seen (core_reset_seen_fab)
  );

  synchronizer #(
    .WIDTH (1)
  ) u_display_reset_fab (
    .clk (clk_fab),
    .in  (disp_rst_n),
    .out (display_reset_synced_n)
  );

  // Held for six cycles, so that the done event of a job, which follows its
  // level by up to two fab cycles, is taken before a waiting start is sent.
  level_receiver #(
    .WIDTH       (2),
    .HOLD_CYCLES (6)
  ) u_core_job_fab (
    .clk        (clk_fab),
    .rst_n      (fab_rst_n),
    .level      (job_accepted),
    .level_seen (core_job_seen_fab)
  );

  // Gray counts, so each pair changes one bit at a time
  synchronizer #(
    .WIDTH (4)
  ) u_start_count_fab (
    .clk (clk_fab),
    .in  (start_count),
    .out (start_count_fab)
  );

  toggle_receiver #(
    .WIDTH (4)
  ) u_fab_event_receiver (
    .clk             (clk_fab),
    .rst_n           (fab_rst_n),
    .toggle          ({error_toggle, done_toggle}),
    .peer_reset_seen (core_reset_seen_fab),
    .event_pulse     (fab_events)
  );

  // REGISTERS
  ahb_register_file #(
    .DESCRIPTOR_BITS (DESCRIPTOR_BITS)
  ) u_register_file (
    .clk               (clk_fab),
    .bus_rst_n         (rst_fab_n),
    .rst_n             (fab_rst_n),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hrdata        (ahb_hrdata),
    .irq               (irq),
    .core_reset_seen   (core_reset_seen_fab),
    .display_in_reset  (~display_reset_synced_n),
    .core_job_seen     (core_job_seen_fab),
    .core_start_count  (start_count_fab),
    .done_event        (fab_events[1:0]),
    .axi_error_event   (fab_events[2]),
    .tlast_error_event (fab_events[3]),
    .core_last_words   (core_last_words),
    .start_toggle      (start_toggle),
    .encode_launch     (encode_launch),
    .decode_launch     (decode_launch)
  );

  // CORE CROSSINGS IN
  level_receiver #(
    .WIDTH      (1),
    .ACTIVE_LOW (1'b1)
  ) u_fab_reset_core (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .level      (fab_rst_n),
    .level_seen (fab_reset_seen_core)
  );

  toggle_receiver #(
    .WIDTH (2)
  ) u_start_receiver (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .toggle          (start_toggle),
    .peer_reset_seen (fab_reset_seen_core),
    .event_pulse     (start_event)
  );

  // JOB SEQUENCERS
  job_sequencer #(
    .DESCRIPTOR_BITS (DESCRIPTOR_BITS)
  ) u_encode_sequencer (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .start_event       (start_event[0]),
    .launch_descriptor (encode_launch),
    .region_running    (encoder_running),
    .unit_finished     (enc_issued & writes_outstanding_zero),
    .job_start         (enc_job_start),
    .active            (enc_active),
    .descriptor        (encode_descriptor),
    .job_accepted      (job_accepted[0]),
    .start_waiting     (encode_start_waiting),
    .job_finished      (encode_job_finished),
    .done_toggle       (done_toggle[0])
  );

  job_sequencer #(
    .DESCRIPTOR_BITS (DESCRIPTOR_BITS)
  ) u_decode_sequencer (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .start_event       (start_event[1]),
    .launch_descriptor (decode_launch),
    .region_running    (decoder_running),
    .unit_finished     (dec_written),
    .job_start         (dec_job_start),
    .active            (dec_active),
    .descriptor        (decode_descriptor),
    .job_accepted      (job_accepted[1]),
    .start_waiting     (decode_start_waiting),
    .job_finished      (),
    .done_toggle       (done_toggle[1])
  );

  assign {enc_desc_height_m1, enc_desc_width_m1, enc_desc_data_pitch, enc_desc_data_base, enc_desc_header_base} = encode_descriptor;
  assign {dec_desc_height_m1, dec_desc_width_m1, dec_desc_data_pitch, dec_desc_data_base, dec_desc_header_base} = decode_descriptor;

  // START COUNTS
  // Each start event that the core takes advances its direction's count. Only
  // the core reset clears it, so software can tell after rst_fab_n whether a
  // START written just before that reset reached the core.
  always_ff @(posedge clk_core) begin
    for (int direction = 0; direction < 2; direction++) begin
      if (!core_rst_n) begin
        start_count[2*direction +: 2] <= 2'b00;
      end else if (start_event[direction]) begin
        start_count[2*direction +: 2] <= {start_count[2*direction], ~start_count[2*direction + 1]};
      end
    end
  end

  // LAST WORD COUNT
  // No reset, so that a core reset cannot change the count while the fab
  // side may be taking it with the done event.
  always_ff @(posedge clk_core) begin
    if (encode_job_finished) begin
      core_last_words <= enc_words_written;
    end
  end

  // ERROR EVENTS
  pulse_sender #(
    .WIDTH          (2),
    .SPACING_CYCLES (16)
  ) u_error_sender (
    .clk    (clk_core),
    .rst_n  (core_rst_n),
    .pulse  ({tlast_error, axi_error}),
    .toggle (error_toggle)
  );

  // GATE REQUESTS
  // A region reports idle from its own flops, which hold still while it is
  // stopped. A waiting start keeps its region open, and the close hold-off
  // covers the pulse itself, after which the unit's idle shows the new job.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      strip_free_previous <= '0;
    end else begin
      strip_free_previous <= lb_strip_free;
    end
  end

  assign encoder_wake = start_event[0] | encode_start_waiting | (beat_waiting & enc_active);
  assign encoder_idle = enc_idle & writes_outstanding_zero;
  assign decoder_wake = start_event[1] | decode_start_waiting | (dec_active & |(lb_strip_free & ~strip_free_previous));
  assign decoder_idle = dec_idle & reads_outstanding_zero;

  // REGIONAL GATES
  gate_controller #(
    .HOLD_CYCLES (4)
  ) u_encoder_gate (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .wake         (encoder_wake),
    .idle         (encoder_idle),
    .clock_enable (encoder_clock_enable),
    .running      (encoder_running)
  );

  gate_controller #(
    .HOLD_CYCLES (4)
  ) u_decoder_gate (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .wake         (decoder_wake),
    .idle         (decoder_idle),
    .clock_enable (decoder_clock_enable),
    .running      (decoder_running)
  );

endmodule
