// AXI4-Stream pixel source standing in for the writeback engine.
module pixel_source
  import fbc_bench_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  output logic [127:0] tdata = 0,
  output logic         tvalid = 0,
  output logic         tlast = 0,
  input  logic         tready
);

  int  reset_edges = 0;
  int  beats_since_pause = 0;
  real pause_until_ns = 0;
  bit  resuming = 0;
  int  wake_cycles = 0;

  random_stream random = new("pixel_source");

  task automatic offer();
    bit resume = pause_until_ns > 0 && now_ns() >= pause_until_ns;
    if (pixel_queue.size() > 0 && !pixel_hold && now_ns() >= pause_until_ns && !random.chance(pixel_gap_percent)) begin
      tvalid <= 1;
      tdata <= pixel_queue[0].data;
      tlast <= pixel_queue[0].last;
      if (resume) begin
        resuming = 1;
        wake_cycles = 0;
        pause_until_ns = 0;
      end
    end else begin
      tvalid <= 0;
    end
  endtask

  always @(posedge clk) begin
    int rise;
    if (!rst_n && !pixel_release_next) begin
      reset_edges++;
      if (reset_edges > 3 && tready)
        fail("pix_tready high in core reset");
      tvalid <= 0;
      tlast <= 0;
      resuming = 0;
      pause_until_ns = 0;
      beats_since_pause = 0;
    end else if (!rst_n) begin
      // The core reset ends on this edge, so the next beat is offered in the first cycle after it.
      offer();
    end else begin
      reset_edges = 0;
      if (tvalid && tready) begin
        if (pixel_allowance <= 0)
          fail("pixel beat accepted with no encode job expecting it");
        if (pixel_queue.size() == 0)
          fail("pixel beat accepted with none offered");
        if (pixels_accepted >= encode_image.pixels.size() || tdata != encode_image.pixels[pixels_accepted])
          fail($sformatf("pixel beat %0d taken is not beat %0d of %s", pixels_accepted, pixels_accepted,
                         encode_image.name));
        // pix_tready rose on the edge before this one, counted from the edge that first sampled the beat.
        if (resuming) begin
          rise = wake_cycles > 0 ? wake_cycles - 1 : 0;
          if (rise > pixel_wake_worst)
            pixel_wake_worst = rise;
          if (rise > WAKE_LIMIT)
            fail($sformatf("pix_tready rose %0d cycles after the resumed beat was first sampled, limit %0d", rise,
                           WAKE_LIMIT));
          if (pixel_wake_expected >= 0 && rise != pixel_wake_expected)
            fail($sformatf("pix_tready rose %0d cycles after the resumed beat was first sampled, expected %0d",
                           rise, pixel_wake_expected));
          resuming = 0;
        end
        pixel_allowance--;
        void'(pixel_queue.pop_front());
        if (pixels_accepted == 0)
          pixel_first_ns = now_ns();
        pixels_accepted++;
        pixel_last_ns = now_ns();
        beats_since_pause++;
        if (pixel_pause_beats > 0 && beats_since_pause == pixel_pause_beats && pixel_queue.size() > 0) begin
          pause_until_ns = now_ns() + pixel_pause_ns;
          beats_since_pause = 0;
        end
      end else if (tvalid && resuming) begin
        wake_cycles++;
      end

      if (tvalid && !tready)
        tvalid <= 1;
      else
        offer();
    end
  end

endmodule
