// Two-entry register slice with registered valid, data and ready on both sides.
module skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_enable,    // holds in_ready low

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             out_free;
  logic             in_accept;
  logic             skid_valid_next;

  assign out_free  = !out_valid || out_ready;
  assign in_accept = in_valid && in_ready;

  always_comb begin
    if (skid_valid) begin
      skid_valid_next = !out_free;
    end else begin
      skid_valid_next = in_accept && !out_free;
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= skid_valid || in_accept;
      end
      skid_valid <= skid_valid_next;
      in_ready   <= in_enable && !skid_valid_next;
    end
  end

  // DATA CLOCK
  // The data registers see clock edges only while a beat is offered or held,
  // so that an idle port draws no clock power. Their own enables stay below.
  logic data_clock_enable;
  logic data_clk;

  assign data_clock_enable = in_valid || skid_valid;

  clock_gate u_data_clock_gate (
    .clk         (clk),
    .enable      (data_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // DATA
  always_ff @(posedge data_clk) begin
    if (out_free && (skid_valid || in_valid)) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
    if (!skid_valid && in_valid) begin
      skid_data <= in_data;
    end
  end

  // in_ready is low whenever the skid entry holds a beat
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(skid_valid && in_accept));
    end
  end

endmodule
