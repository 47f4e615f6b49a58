// ----------------------------------------------------------------------------
// chukar_crossbar.sv : feed bank address select and lane gather
// ----------------------------------------------------------------------------

module chukar_crossbar (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        feed_valid,
  input  logic [3:0]  feed_slot,
  input  logic [23:0] feed_index,
  output logic [3:0]  read_enable,
  output logic [31:0] read_address,
  output logic        bank_conflict,

  input  logic [95:0] bank_sample,
  output logic [95:0] lane_sample
);

  logic [1:0] term_bank    [4];
  logic [3:0] term_row     [4];
  logic [3:0] named        [4];
  logic [3:0] bank_row     [4];
  logic       conflict;
  logic [7:0] select_stage3;
  logic [7:0] select_stage4;

  for (genvar term = 0; term < 4; term++) begin : g_term
    assign term_bank[term] = feed_index[6*term +: 2];
    assign term_row[term]  = feed_index[6*term+2 +: 4];
  end

  // ---------------------------------------------------------------------------
  // Stage 2, bank addresses
  // ---------------------------------------------------------------------------

  // A bank named by several terms is read at the row of the lowest-numbered
  // one, and every lane naming it gets that sample.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int term = 0; term < 4; term++)
        named[bank][term] = term_bank[term] == 2'(bank);
      bank_row[bank] = term_row[3];
      for (int term = 2; term >= 0; term--)
        if (named[bank][term])
          bank_row[bank] = term_row[term];
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assign read_enable[bank]          = feed_valid && (|named[bank]);
    assign read_address[8*bank +: 8] = {feed_slot, bank_row[bank]};
  end

  assign conflict = (term_bank[0] == term_bank[1]) || (term_bank[0] == term_bank[2])
                 || (term_bank[0] == term_bank[3]) || (term_bank[1] == term_bank[2])
                 || (term_bank[1] == term_bank[3]) || (term_bank[2] == term_bank[3]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      bank_conflict <= 1'b0;
    else
      bank_conflict <= feed_valid && conflict;
  end

  // ---------------------------------------------------------------------------
  // Stage 4, sample select
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    select_stage3 <= {term_bank[3], term_bank[2], term_bank[1], term_bank[0]};
    select_stage4 <= select_stage3;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign lane_sample[24*lane +: 24] = bank_sample[24*select_stage4[2*lane +: 2] +: 24];
  end

endmodule
