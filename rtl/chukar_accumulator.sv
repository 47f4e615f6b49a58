// ----------------------------------------------------------------------------
// chukar_accumulator.sv : adder tree, saturating accumulator and rounding
// ----------------------------------------------------------------------------

module chukar_accumulator (
  input  logic        clk,
  input  logic        tree_clk,
  input  logic        rst_n,
  input  logic        group_valid,
  input  logic        group_first,
  input  logic        group_end,
  input  logic        group_list_end,
  input  logic [5:0]  group_beam,
  input  logic [4:0]  group_shift,
  input  logic [99:0] products_i,
  input  logic [99:0] products_q,
  output logic        result_valid,
  output logic [5:0]  result_beam,
  output logic        result_last,
  output logic [31:0] result_data,
  output logic        acc_saturated,
  output logic        out_saturated
);

  // Rail 0 is I, rail 1 is Q
  logic        [99:0] products    [2];
  logic signed [26:0] tree_sum    [2];
  logic signed [31:0] accumulator [2];
  logic        [1:0]  overflow;
  logic        [15:0] beam_value  [2];
  logic        [1:0]  saturated;

  logic       tree_valid;
  logic       tree_first;
  logic       tree_end;
  logic       tree_list_end;
  logic [5:0] tree_beam;
  logic [4:0] tree_shift;

  logic       cluster_done;
  logic       cluster_last;
  logic [5:0] cluster_beam;
  logic [4:0] cluster_shift;

  assign products[0] = products_i;
  assign products[1] = products_q;

  // ---- Stage 7, adder tree -------------------------------------------------

  always_ff @(posedge tree_clk) begin
    tree_first    <= group_first;
    tree_end      <= group_end;
    tree_list_end <= group_list_end;
    tree_beam     <= group_beam;
    tree_shift    <= group_shift;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      tree_valid <= 1'b0;
    else
      tree_valid <= group_valid;
  end

  for (genvar rail = 0; rail < 2; rail++) begin : g_tree
    logic signed [24:0] term [4];

    for (genvar lane = 0; lane < 4; lane++) begin : g_term
      assign term[lane] = products[rail][25*lane +: 25];
    end

    always_ff @(posedge tree_clk) begin
      tree_sum[rail] <= (27'(term[0]) + 27'(term[1])) + (27'(term[2]) + 27'(term[3]));
    end
  end

  // ---- Stage 8, accumulator ------------------------------------------------

  // The accumulator is a one-cycle loop. The wrapped sum and the limit are
  // both formed ahead of the select, so only the overflow flag is late.
  for (genvar rail = 0; rail < 2; rail++) begin : g_accumulate
    logic signed [31:0] addend;
    logic signed [31:0] total;
    logic signed [31:0] limit;

    assign addend         = 32'(tree_sum[rail]);
    assign total          = accumulator[rail] + addend;
    assign limit          = {accumulator[rail][31], {31{~accumulator[rail][31]}}};
    assign overflow[rail] = (accumulator[rail][31] == addend[31]) && (total[31] != accumulator[rail][31]);

    always_ff @(posedge clk) begin
      if (tree_valid) begin
        if (tree_first)
          accumulator[rail] <= addend;
        else if (overflow[rail])
          accumulator[rail] <= limit;
        else
          accumulator[rail] <= total;
      end
    end
  end

  always_ff @(posedge clk) begin
    cluster_last  <= tree_list_end;
    cluster_beam  <= tree_beam;
    cluster_shift <= tree_shift;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cluster_done  <= 1'b0;
      acc_saturated <= 1'b0;
    end
    else begin
      cluster_done  <= tree_valid && tree_end;
      acc_saturated <= tree_valid && !tree_first && (overflow != 2'b00);
    end
  end

  // ---- Stage 9, rounding and output saturation -----------------------------

  // Sixteen zero bits are appended before the shift, so bit 15 of the shifted
  // value is the half bit. Only the low half takes the increment, to keep the
  // carry short. A carry out of it comes only from minus one, whose upper half
  // is all ones, so the range check needs no full-width sum.
  for (genvar rail = 0; rail < 2; rail++) begin : g_round
    logic signed [47:0] extended;
    logic signed [47:0] scaled;
    logic        [31:0] quotient;
    logic               increment;
    logic        [16:0] rounded;
    logic               upper_ones;
    logic               upper_zero;
    logic               in_range;

    assign extended         = {accumulator[rail], 16'h0000};
    assign scaled           = extended >>> cluster_shift;
    assign quotient         = scaled[47:16];
    assign increment        = scaled[15] && ((scaled[14:0] != 15'h0000) || quotient[0]);
    assign rounded          = {1'b0, quotient[15:0]} + 17'(increment);
    assign upper_ones       = quotient[31:16] == 16'hffff;
    assign upper_zero       = quotient[31:16] == 16'h0000;
    assign in_range         = (rounded[16] || rounded[15]) ? upper_ones : upper_zero;
    assign saturated[rail]  = !in_range;
    assign beam_value[rail] = in_range ? rounded[15:0] : {quotient[31], {15{!quotient[31]}}};
  end

  always_ff @(posedge clk) begin
    result_data <= {beam_value[0], beam_value[1]};
    result_beam <= cluster_beam;
    result_last <= cluster_last;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid  <= 1'b0;
      out_saturated <= 1'b0;
    end
    else begin
      result_valid  <= cluster_done;
      out_saturated <= cluster_done && (saturated != 2'b00);
    end
  end

endmodule
