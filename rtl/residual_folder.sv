// Prediction residual of one sample, sign-folded to an unsigned value.
module residual_folder (
  input  logic [7:0] sample,
  input  logic [7:0] up,
  input  logic [7:0] left,
  input  logic [7:0] up_left,
  input  logic       use_up,
  input  logic       use_left,
  output logic [9:0] folded
);

  logic [9:0] up_term;
  logic [9:0] left_term;
  logic [9:0] corner_term;
  logic [9:0] residual;

  assign up_term = use_up ? {2'b0, up} : 10'd0;
  assign left_term = use_left ? {2'b0, left} : 10'd0;
  assign corner_term = (use_up && use_left) ? {2'b0, up_left} : 10'd0;
  assign residual = {2'b0, sample} - up_term - left_term + corner_term;

  // 0, -1, 1, -2 map to 0, 1, 2, 3
  assign folded = {residual[8:0], 1'b0} ^ {10{residual[9]}};

endmodule
