// AHB-Lite register slave with the fab side of the job start and done handshake.
module ahb_register_file #(
  parameter int DESCRIPTOR_BITS = 97
) (
  input  logic                       clk,
  input  logic                       bus_rst_n,  // raw rst_fab_n, released synchronously
  input  logic                       rst_n,

  input  logic                       ahb_hsel,
  input  logic [11:0]                ahb_haddr,
  input  logic [1:0]                 ahb_htrans,
  input  logic                       ahb_hwrite,
  input  logic [31:0]                ahb_hwdata,
  input  logic                       ahb_hready,
  output logic                       ahb_hreadyout,
  output logic [31:0]                ahb_hrdata,
  output logic                       irq,

  input  logic                       core_reset_seen,   // synchronized level, held
  input  logic                       display_in_reset,  // synchronized level
  input  logic [1:0]                 core_job_seen,     // core still holds a job, held
  input  logic [3:0]                 core_start_count,  // Gray start counts of the core, synchronized
  input  logic [1:0]                 done_event,
  input  logic                       axi_error_event,
  input  logic                       tlast_error_event,
  input  logic [31:0]                core_last_words,   // held by the core with the encode done toggle

  output logic [1:0]                 start_toggle,
  output logic [DESCRIPTOR_BITS-1:0] encode_launch,
  output logic [DESCRIPTOR_BITS-1:0] decode_launch
);

  localparam logic [31:0] ID_VALUE = 32'h4642_4301;

  localparam logic [9:0] WORD_ID             = 10'h000;
  localparam logic [9:0] WORD_ENC_DESCRIPTOR = 10'h004;
  localparam logic [9:0] WORD_DEC_DESCRIPTOR = 10'h008;
  localparam logic [9:0] WORD_START          = 10'h00C;
  localparam logic [9:0] WORD_STATUS         = 10'h00D;
  localparam logic [9:0] WORD_IRQ_STATUS     = 10'h00E;
  localparam logic [9:0] WORD_IRQ_ENABLE     = 10'h00F;
  localparam logic [9:0] WORD_ENC_LAST_WORDS = 10'h010;

  localparam int IRQ_BITS = 7;

  // DATA PHASE
  logic       phase_valid;
  logic       phase_write;
  logic [9:0] phase_word;
  logic       next_valid;
  logic       next_write;
  logic [9:0] next_word;
  logic       write_done;

  // REGISTERS
  logic [31:0]         header_base [2];
  logic [31:0]         data_base [2];
  logic [15:0]         data_pitch [2];
  logic [6:0]          width_m1 [2];
  logic [9:0]          height_m1 [2];
  logic [31:0]         header_base_next [2];
  logic [31:0]         data_base_next [2];
  logic [15:0]         data_pitch_next [2];
  logic [6:0]          width_m1_next [2];
  logic [9:0]          height_m1_next [2];
  logic [1:0]          busy;
  logic [1:0]          pending;
  logic [1:0]          busy_next;
  logic [1:0]          pending_next;
  logic [IRQ_BITS-1:0] irq_status;
  logic [IRQ_BITS-1:0] irq_enable;
  logic [IRQ_BITS-1:0] irq_status_next;
  logic [IRQ_BITS-1:0] irq_enable_next;
  logic [IRQ_BITS-1:0] irq_events;
  logic [31:0]         last_words;
  logic [31:0]         last_words_next;

  // JOB HANDSHAKE
  logic [1:0] start_request;
  logic [1:0] start_refused;
  logic [1:0] start_accepted;
  logic [1:0] send_hold;
  logic [1:0] start_send;
  logic [1:0] job_done;
  logic [1:0] job_aborted;
  logic [1:0] orphan;

  logic [31:0] read_value;

  // ADDRESS PHASE
  // These flops run on the raw bus reset, so that a transfer in the first
  // cycle after its release is taken while the rest of the domain is still
  // in reset. Wait states cover that time.
  assign next_valid = ahb_hready ? (ahb_hsel & ahb_htrans[1]) : phase_valid;
  assign next_write = ahb_hready ? ahb_hwrite : phase_write;
  assign next_word = ahb_hready ? ahb_haddr[11:2] : phase_word;

  always_ff @(posedge clk) begin
    if (!bus_rst_n) begin
      phase_valid <= 1'b0;
      phase_write <= 1'b0;
      phase_word <= '0;
      ahb_hreadyout <= 1'b1;
      ahb_hrdata <= '0;
    end else begin
      phase_valid <= next_valid;
      phase_write <= next_write;
      phase_word <= next_word;
      ahb_hreadyout <= ~next_valid | rst_n;
      ahb_hrdata <= (next_valid & ~next_write) ? read_value : '0;
    end
  end

  assign write_done = phase_valid & phase_write & ahb_hreadyout;

  // DESCRIPTOR REGISTERS
  for (genvar direction = 0; direction < 2; direction++) begin : g_descriptor
    localparam logic [9:0] WORD_HEADER_BASE = (direction == 0) ? WORD_ENC_DESCRIPTOR : WORD_DEC_DESCRIPTOR;
    localparam logic [9:0] WORD_DATA_BASE   = WORD_HEADER_BASE + 10'd1;
    localparam logic [9:0] WORD_DATA_PITCH  = WORD_HEADER_BASE + 10'd2;
    localparam logic [9:0] WORD_SIZE        = WORD_HEADER_BASE + 10'd3;

    always_comb begin
      header_base_next[direction] = header_base[direction];
      data_base_next[direction] = data_base[direction];
      data_pitch_next[direction] = data_pitch[direction];
      width_m1_next[direction] = width_m1[direction];
      height_m1_next[direction] = height_m1[direction];
      if (write_done && phase_word == WORD_HEADER_BASE) begin
        header_base_next[direction] = ahb_hwdata;
      end
      if (write_done && phase_word == WORD_DATA_BASE) begin
        data_base_next[direction] = ahb_hwdata;
      end
      if (write_done && phase_word == WORD_DATA_PITCH) begin
        data_pitch_next[direction] = ahb_hwdata[15:0];
      end
      if (write_done && phase_word == WORD_SIZE) begin
        width_m1_next[direction] = ahb_hwdata[6:0];
        height_m1_next[direction] = ahb_hwdata[25:16];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        header_base[direction] <= '0;
        data_base[direction] <= '0;
        data_pitch[direction] <= '0;
        width_m1[direction] <= '0;
        height_m1[direction] <= '0;
      end else begin
        header_base[direction] <= header_base_next[direction];
        data_base[direction] <= data_base_next[direction];
        data_pitch[direction] <= data_pitch_next[direction];
        width_m1[direction] <= width_m1_next[direction];
        height_m1[direction] <= height_m1_next[direction];
      end
    end
  end

  // START AND DONE
  // A start is held pending while the core is seen in reset or still holds a
  // job of that direction (possible only after a fab reset), and is sent when
  // both clear. A job is aborted when the core reset is seen while it is busy,
  // or while it still runs from before a fab reset (orphan). Done events count
  // only while busy, so a done that overlaps a reset is lost rather than given
  // to a later job.
  always_comb begin
    for (int direction = 0; direction < 2; direction++) begin
      start_request[direction] = write_done & (phase_word == WORD_START) & ahb_hwdata[direction];
      start_refused[direction] = start_request[direction] & (busy[direction] | pending[direction]);
      start_accepted[direction] = start_request[direction] & ~busy[direction] & ~pending[direction];
      send_hold[direction] = core_reset_seen | core_job_seen[direction];
      start_send[direction] = (start_accepted[direction] | pending[direction]) & ~send_hold[direction];
      pending_next[direction] = (start_accepted[direction] | pending[direction]) & send_hold[direction];
      job_done[direction] = done_event[direction] & busy[direction];
      job_aborted[direction] = (busy[direction] | orphan[direction]) & core_reset_seen;
      busy_next[direction] = start_send[direction] | (busy[direction] & ~job_done[direction] & ~job_aborted[direction]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      pending <= '0;
      start_toggle <= '0;
    end else begin
      busy <= busy_next;
      pending <= pending_next;
      start_toggle <= start_toggle ^ start_send;
    end
  end

  // A job that the core still holds when the fab reset ends is an orphan
  // until its job level clears. The core reset level arrives before the job
  // level clears, because the job level is held six cycles longer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      orphan <= core_job_seen;
    end else begin
      orphan <= orphan & core_job_seen & ~core_reset_seen;
    end
  end

  // The launch registers have no reset, so that a fab reset cannot change
  // them while the core may still be taking a descriptor.
  always_ff @(posedge clk) begin
    if (start_accepted[0]) begin
      encode_launch <= {height_m1[0], width_m1[0], data_pitch[0], data_base[0], header_base[0]};
    end
    if (start_accepted[1]) begin
      decode_launch <= {height_m1[1], width_m1[1], data_pitch[1], data_base[1], header_base[1]};
    end
  end

  // INTERRUPTS
  // An event sets its bit even when a write clears it in the same cycle.
  assign irq_events = {tlast_error_event, axi_error_event, |start_refused, job_aborted, job_done};

  always_comb begin
    irq_status_next = irq_status | irq_events;
    irq_enable_next = irq_enable;
    if (write_done && phase_word == WORD_IRQ_STATUS) begin
      irq_status_next = (irq_status & ~ahb_hwdata[IRQ_BITS-1:0]) | irq_events;
    end
    if (write_done && phase_word == WORD_IRQ_ENABLE) begin
      irq_enable_next = ahb_hwdata[IRQ_BITS-1:0];
    end
  end

  assign last_words_next = job_done[0] ? core_last_words : last_words;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq_enable <= '0;
      last_words <= '0;
      irq <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      last_words <= last_words_next;
      irq <= |(irq_status & irq_enable);
    end
  end

  // READ DATA
  // Reads return the value after the current edge, so a read straight after
  // a write to the same register sees the written value.
  always_comb begin
    case (next_word)
      WORD_ID:                     read_value = ID_VALUE;
      WORD_ENC_DESCRIPTOR:         read_value = header_base_next[0];
      WORD_ENC_DESCRIPTOR + 10'd1: read_value = data_base_next[0];
      WORD_ENC_DESCRIPTOR + 10'd2: read_value = {16'd0, data_pitch_next[0]};
      WORD_ENC_DESCRIPTOR + 10'd3: read_value = {6'd0, height_m1_next[0], 9'd0, width_m1_next[0]};
      WORD_DEC_DESCRIPTOR:         read_value = header_base_next[1];
      WORD_DEC_DESCRIPTOR + 10'd1: read_value = data_base_next[1];
      WORD_DEC_DESCRIPTOR + 10'd2: read_value = {16'd0, data_pitch_next[1]};
      WORD_DEC_DESCRIPTOR + 10'd3: read_value = {6'd0, height_m1_next[1], 9'd0, width_m1_next[1]};
      WORD_STATUS:                 read_value = {20'd0, core_start_count, core_job_seen, display_in_reset, core_reset_seen, pending_next, busy_next};
      WORD_IRQ_STATUS:             read_value = {25'd0, irq_status_next};
      WORD_IRQ_ENABLE:             read_value = {25'd0, irq_enable_next};
      WORD_ENC_LAST_WORDS:         read_value = last_words_next;
      default:                     read_value = '0;
    endcase
  end

endmodule
