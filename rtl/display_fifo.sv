// Two-clock display FIFO from the line buffer to the display port.
module display_fifo (
  // Write side
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        fifo_write,
  input  logic [63:0] fifo_data,
  output logic        fifo_full,

  // Read side
  input  logic        clk_disp,
  input  logic        disp_rst_n,
  output logic [63:0] disp_data,
  output logic        disp_valid,
  input  logic        disp_ready
);

  // Room for the line buffer's words already in flight when fifo_full is sampled
  localparam logic [7:0] FULL_LEVEL = 8'd124;

  function automatic logic [7:0] to_gray(input logic [7:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [7:0] from_gray(input logic [7:0] value);
    logic [7:0] result;
    result[7] = value[7];
    for (int i = 6; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // CROSSINGS
  logic       disp_released;  // display side out of reset, seen in clk_core
  logic       core_released;  // core side out of reset, seen in clk_disp
  logic [7:0] write_gray;
  logic [7:0] write_gray_disp;
  logic [7:0] read_gray;
  logic [7:0] read_gray_core;

  synchronizer #(
    .WIDTH (1)
  ) u_disp_reset_level (
    .clk (clk_core),
    .in  (disp_rst_n),
    .out (disp_released)
  );

  synchronizer #(
    .WIDTH (8)
  ) u_read_pointer_sync (
    .clk (clk_core),
    .in  (read_gray),
    .out (read_gray_core)
  );

  synchronizer #(
    .WIDTH (1)
  ) u_core_reset_level (
    .clk (clk_disp),
    .in  (core_rst_n),
    .out (core_released)
  );

  synchronizer #(
    .WIDTH (8)
  ) u_write_pointer_sync (
    .clk (clk_disp),
    .in  (write_gray),
    .out (write_gray_disp)
  );

  // WRITE SIDE
  // The synchronized pointer gets one more stage than the peer's reset level, so the level is
  // always seen first when the peer clears its pointer in a reset.
  logic [7:0] write_pointer;
  logic [7:0] read_pointer_core;
  logic [7:0] used;
  logic       storage_write;

  assign storage_write = fifo_write && disp_released;
  assign used          = write_pointer - read_pointer_core;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n || !disp_released) begin
      write_pointer     <= '0;
      write_gray        <= '0;
      read_pointer_core <= '0;
      fifo_full         <= 1'b1;
    end else begin
      if (storage_write) begin
        write_pointer <= write_pointer + 8'd1;
        write_gray    <= to_gray(write_pointer + 8'd1);
      end
      read_pointer_core <= from_gray(read_gray_core);
      fifo_full         <= used >= FULL_LEVEL;
    end
  end

  // STORAGE
  logic [7:0]  fetch_pointer;
  logic [7:0]  write_pointer_disp;
  logic        fetch_enable;
  logic [63:0] read_data;

  assign fetch_enable = (fetch_pointer != write_pointer_disp) && core_released && disp_rst_n;

  regfile_128x64 u_storage (
    .write_clk     (clk_core),
    .scan_en       (scan_en),
    .write         (storage_write),
    .write_address (write_pointer[6:0]),
    .write_data    (fifo_data),
    .read_clk      (clk_disp),
    .read          (fetch_enable),
    .read_address  (fetch_pointer[6:0]),
    .read_data     (read_data)
  );

  // READ SIDE
  // Entries are read ahead into the output register and one spare register. An entry that
  // lands while both are occupied is dropped and read again, so disp_ready loads only flops.
  logic [7:0]  next_pointer;     // next entry for the output or spare register
  logic [7:0]  landing_pointer;
  logic        landing_valid;    // read_data holds entry landing_pointer
  logic        spare_valid;
  logic [63:0] spare_data;
  logic        head_free;
  logic        stalled;
  logic        landing_match;
  logic        to_head;
  logic        to_spare;
  logic        lost;

  assign head_free     = !disp_valid || disp_ready;
  assign stalled       = !head_free;
  assign landing_match = landing_valid && (landing_pointer == next_pointer);
  assign to_head       = landing_match && head_free && !spare_valid;
  assign to_spare      = landing_match && (head_free ? spare_valid : !spare_valid);
  assign lost          = landing_match && stalled && spare_valid;

  always_ff @(posedge clk_disp) begin
    if (!disp_rst_n) begin
      disp_valid <= 1'b0;
    end else if (!core_released) begin
      // An offered beat stays until it is taken
      disp_valid <= stalled;
    end else if (head_free) begin
      disp_valid <= spare_valid || landing_match;
    end
  end

  always_ff @(posedge clk_disp) begin
    if (!disp_rst_n || !core_released) begin
      write_pointer_disp <= '0;
      next_pointer       <= '0;
      read_gray          <= '0;
      fetch_pointer      <= '0;
      landing_pointer    <= '0;
      landing_valid      <= 1'b0;
      spare_valid        <= 1'b0;
    end else begin
      write_pointer_disp <= from_gray(write_gray_disp);
      landing_valid      <= fetch_enable;
      landing_pointer    <= fetch_pointer;
      if (to_head || to_spare) begin
        next_pointer <= next_pointer + 8'd1;
        read_gray    <= to_gray(next_pointer + 8'd1);
      end
      if (head_free && spare_valid) begin
        spare_valid <= to_spare;
      end else if (to_spare) begin
        spare_valid <= 1'b1;
      end
      if (lost) begin
        fetch_pointer <= next_pointer;
      end else if (fetch_enable && !(stalled && (spare_valid || landing_match))) begin
        fetch_pointer <= fetch_pointer + 8'd1;
      end
    end
  end

  always_ff @(posedge clk_disp) begin
    if (core_released && head_free && (spare_valid || landing_match)) begin
      disp_data <= spare_valid ? spare_data : read_data;
    end
    if (to_spare) begin
      spare_data <= read_data;
    end
  end

  // The line buffer never writes into a full FIFO
  always_ff @(posedge clk_core) begin
    if (core_rst_n && disp_released) begin
      assert (!(storage_write && used == 8'd128));
    end
  end

endmodule
