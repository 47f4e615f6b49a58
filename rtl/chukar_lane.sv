// ----------------------------------------------------------------------------
// chukar_lane.sv : complex multiply lane
// ----------------------------------------------------------------------------

module chukar_lane (
  input  logic        clk,
  input  logic [11:0] sample_i,
  input  logic [11:0] sample_q,
  input  logic [11:0] weight_i,
  input  logic [11:0] weight_q,
  output logic [24:0] product_i,
  output logic [24:0] product_q
);

  logic signed [11:0] sample_i_held;
  logic signed [11:0] sample_q_held;
  logic signed [11:0] weight_i_held;
  logic signed [11:0] weight_q_held;

  logic signed [23:0] partial_ii;
  logic signed [23:0] partial_qq;
  logic signed [23:0] partial_iq;
  logic signed [23:0] partial_qi;

  // Stage 4, input registers
  always_ff @(posedge clk) begin
    sample_i_held <= sample_i;
    sample_q_held <= sample_q;
    weight_i_held <= weight_i;
    weight_q_held <= weight_q;
  end

  // Stage 5, partial products
  always_ff @(posedge clk) begin
    partial_ii <= weight_i_held * sample_i_held;
    partial_qq <= weight_q_held * sample_q_held;
    partial_iq <= weight_i_held * sample_q_held;
    partial_qi <= weight_q_held * sample_i_held;
  end

  // Stage 6, complex combine
  always_ff @(posedge clk) begin
    product_i <= 25'(partial_ii) - 25'(partial_qq);
    product_q <= 25'(partial_iq) + 25'(partial_qi);
  end

endmodule
