// Core-side state of one job direction, from the start event to the done toggle.
module job_sequencer #(
  parameter int DESCRIPTOR_BITS = 97
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       start_event,        // from the start toggle receiver
  input  logic [DESCRIPTOR_BITS-1:0] launch_descriptor,  // fab launch registers, held
  input  logic                       region_running,
  input  logic                       unit_finished,      // done condition of the unit

  output logic                       job_start,
  output logic                       active,
  output logic [DESCRIPTOR_BITS-1:0] descriptor,
  output logic                       job_accepted,       // start event seen, no done yet
  output logic                       start_waiting,      // accepted, start pulse not yet issued
  output logic                       job_finished,       // done toggle changes with this
  output logic                       done_toggle
);

  logic issue;
  logic descriptor_load;
  logic job_done;

  assign start_waiting = job_accepted & ~active;
  assign issue = start_waiting & region_running;

  // The unit takes job_start on the edge that ends the pulse, so its done
  // condition still shows the previous job during the pulse.
  assign job_done = active & ~job_start & unit_finished;

  // DESCRIPTOR
  // The launch registers have been stable since the start toggle left the
  // fab side. They are taken one cycle after the event, from a flop, because
  // the load enable drives every descriptor bit. The start pulse comes no
  // earlier than that.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      descriptor_load <= 1'b0;
    end else begin
      descriptor_load <= start_event;
    end
  end

  // The descriptor is clocked only to load it and while the reset clears it
  logic descriptor_clock_enable;
  logic descriptor_clk;

  assign descriptor_clock_enable = descriptor_load | ~rst_n;

  clock_gate u_descriptor_clock_gate (
    .clk         (clk),
    .enable      (descriptor_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    if (!rst_n) begin
      descriptor <= '0;
    end else if (descriptor_load) begin
      descriptor <= launch_descriptor;
    end
  end

  // JOB STATE
  // The done toggle follows one cycle after the job ends, from a flop, so that
  // the unit's done inputs see little load. A job that outlives a fab reset
  // still toggles done. The fab side ignores that event, because it holds any
  // new start until the job is over.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_accepted <= 1'b0;
      active <= 1'b0;
      job_start <= 1'b0;
      job_finished <= 1'b0;
      done_toggle <= 1'b0;
    end else begin
      job_accepted <= start_event | (job_accepted & ~job_done);
      active <= issue | (active & ~job_done);
      job_start <= issue;
      job_finished <= job_done;
      done_toggle <= done_toggle ^ job_finished;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(start_event && job_accepted));
    end
  end

endmodule
