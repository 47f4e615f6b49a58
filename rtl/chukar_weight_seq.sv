// ----------------------------------------------------------------------------
// chukar_weight_seq.sv : weight-list sequencer and word pipeline
// ----------------------------------------------------------------------------

module chukar_weight_seq (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [15:0]  slot_full,
  input  logic [15:0]  slot_bank,
  input  logic [8:0]   length_a,
  input  logic [8:0]   length_b,
  input  logic [4:0]   shift_a,
  input  logic [4:0]   shift_b,
  output logic         release_empty,
  output logic [3:0]   release_empty_slot,
  output logic         release_last,
  output logic [3:0]   release_last_slot,
  output logic         frame_issued,
  output logic         forced_end,

  input  logic         weight_write,
  input  logic         weight_write_bank,
  input  logic [7:0]   weight_write_address,
  input  logic [127:0] weight_word,

  input  logic         fifo_read,

  output logic         feed_valid,
  output logic [3:0]   feed_slot,
  output logic [23:0]  feed_index,

  output logic [47:0]  lane_weight_i,
  output logic [47:0]  lane_weight_q,
  output logic         lane_enable,

  output logic         group_valid,
  output logic         group_first,
  output logic         group_end,
  output logic         group_list_end,
  output logic [5:0]   group_beam,
  output logic [4:0]   group_shift
);

  // ---------------------------------------------------------------------------
  // Next frame lookup
  // ---------------------------------------------------------------------------

  // The head registers describe the slot after the current frame one cycle
  // ahead of use, so the issue decision reads only local flops. Both the
  // slot at the issue pointer and the one after it are looked up, and a
  // load selects the second.
  logic [3:0] next_slot;
  logic [3:0] after_slot;
  logic       load;

  logic       near_bank;
  logic       far_bank;
  logic [8:0] near_length;
  logic [8:0] far_length;
  logic [4:0] near_shift;
  logic [4:0] far_shift;
  logic [8:0] lookup_length;

  logic       head_full;
  logic       head_bank;
  logic [4:0] head_shift;
  logic [7:0] head_last_address;
  logic       head_empty;
  logic       head_single;

  assign after_slot    = next_slot + 4'd1;
  assign near_bank     = slot_bank[next_slot];
  assign far_bank      = slot_bank[after_slot];
  assign near_length   = near_bank ? length_b : length_a;
  assign far_length    = far_bank ? length_b : length_a;
  assign near_shift    = near_bank ? shift_b : shift_a;
  assign far_shift     = far_bank ? shift_b : shift_a;
  assign lookup_length = load ? far_length : near_length;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_full         <= 1'b0;
      head_bank         <= 1'b0;
      head_shift        <= 5'd0;
      head_last_address <= 8'd0;
      head_empty        <= 1'b0;
      head_single       <= 1'b0;
    end
    else begin
      head_full         <= load ? slot_full[after_slot] : slot_full[next_slot];
      head_bank         <= load ? far_bank : near_bank;
      head_shift        <= load ? far_shift : near_shift;
      head_last_address <= lookup_length[7:0] - 8'd1;
      head_empty        <= lookup_length == 9'd0;
      head_single       <= lookup_length == 9'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Issue decision
  // ---------------------------------------------------------------------------

  logic       busy;
  logic [7:0] word_address;
  logic [7:0] last_address;
  logic       at_last;
  logic [3:0] frame_slot;
  logic       frame_bank;
  logic [4:0] frame_shift;
  logic [4:0] credits;
  logic       issue;
  logic       frame_done;
  logic       credit_return;

  // Credits in use never exceed 16, so bit 4 alone marks them all taken
  assign issue      = busy && !credits[4];
  assign frame_done = issue && at_last;
  assign load       = (!busy || frame_done) && head_full;

  // Bank, length and shift are latched when a frame is loaded, which is at
  // most one cycle ahead of its first issue. Its bank's control register
  // cannot change from the frame's completion until its slot is freed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy         <= 1'b0;
      word_address <= 8'd0;
      last_address <= 8'd0;
      at_last      <= 1'b0;
      next_slot    <= 4'd0;
      frame_slot   <= 4'd0;
      frame_bank   <= 1'b0;
      frame_shift  <= 5'd0;
    end
    else if (load) begin
      busy         <= !head_empty;
      word_address <= 8'd0;
      last_address <= head_last_address;
      at_last      <= head_single;
      next_slot    <= after_slot;
      frame_slot   <= next_slot;
      frame_bank   <= head_bank;
      frame_shift  <= head_shift;
    end
    else if (issue) begin
      busy         <= !at_last;
      word_address <= word_address + 8'd1;
      at_last      <= (word_address + 8'd1) == last_address;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits            <= 5'd0;
      frame_issued       <= 1'b0;
      release_empty      <= 1'b0;
      release_empty_slot <= 4'd0;
    end
    else begin
      credits            <= credits + {4'd0, issue} - {4'd0, credit_return} - {4'd0, fifo_read};
      frame_issued       <= load;
      release_empty      <= load && head_empty;
      release_empty_slot <= next_slot;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 0, weight SRAM inputs
  // ---------------------------------------------------------------------------

  // Writes go to the shadow bank and reads to a frame's bank. A WEIGHT that
  // could meet a read of its bank is held at the ingest after a SWAP.
  logic [3:0]  ram_enable;
  logic [3:0]  ram_write;
  logic [7:0]  ram_address [4];
  logic [63:0] ram_data    [4];
  logic [63:0] capture     [4];

  for (genvar macro = 0; macro < 4; macro++) begin : g_weight_ram
    localparam logic MACRO_BANK = 1'(macro / 2);
    localparam int   HALF       = macro % 2;

    logic write_here;
    logic read_here;

    assign write_here = weight_write && (weight_write_bank == MACRO_BANK);
    assign read_here  = issue && (frame_bank == MACRO_BANK);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ram_enable[macro] <= 1'b0;
        ram_write[macro]  <= 1'b0;
      end
      else begin
        ram_enable[macro] <= write_here || read_here;
        ram_write[macro]  <= write_here;
      end
    end

    always_ff @(posedge clk) begin
      ram_address[macro] <= write_here ? weight_write_address : word_address;
    end

    chukar_sram_1p weight_ram (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (ram_enable[macro]),
      .write      (ram_write[macro]),
      .address    (ram_address[macro]),
      .write_data (weight_word[64*HALF +: 64]),
      .read_data  (ram_data[macro])
    );

    // Stage 1 capture, straight from the macro output
    always_ff @(posedge clk) begin
      capture[macro] <= ram_data[macro];
    end
  end

  // ---------------------------------------------------------------------------
  // Word tags, stages 0 to 2
  // ---------------------------------------------------------------------------

  logic       stage0_valid;
  logic       stage0_bank;
  logic       stage0_list_end;
  logic [3:0] stage0_slot;
  logic [4:0] stage0_shift;
  logic       stage1_valid;
  logic       stage1_bank;
  logic       stage1_list_end;
  logic [3:0] stage1_slot;
  logic [4:0] stage1_shift;
  logic       stage2_valid;
  logic       stage2_bank;
  logic       stage2_list_end;
  logic [3:0] stage2_slot;
  logic [4:0] stage2_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage0_valid    <= 1'b0;
      stage0_bank     <= 1'b0;
      stage0_list_end <= 1'b0;
      stage1_valid    <= 1'b0;
      stage1_bank     <= 1'b0;
      stage1_list_end <= 1'b0;
      stage2_valid    <= 1'b0;
      stage2_bank     <= 1'b0;
      stage2_list_end <= 1'b0;
    end
    else begin
      stage0_valid    <= issue;
      stage0_bank     <= frame_bank;
      stage0_list_end <= at_last;
      stage1_valid    <= stage0_valid;
      stage1_bank     <= stage0_bank;
      stage1_list_end <= stage0_list_end;
      stage2_valid    <= stage1_valid;
      stage2_bank     <= stage1_bank;
      stage2_list_end <= stage1_list_end;
    end
  end

  always_ff @(posedge clk) begin
    stage0_slot  <= frame_slot;
    stage0_shift <= frame_shift;
    stage1_slot  <= stage0_slot;
    stage1_shift <= stage0_shift;
    stage2_slot  <= stage1_slot;
    stage2_shift <= stage1_shift;
  end

  // ---------------------------------------------------------------------------
  // Stage 2, bank select and cluster flags
  // ---------------------------------------------------------------------------

  logic [127:0] word;
  logic         stage2_end;
  logic         next_first;

  // The frame's own bank bit picks the capture registers, so a swap never
  // reaches a word already issued.
  assign word          = stage2_bank ? {capture[3], capture[2]} : {capture[1], capture[0]};
  assign stage2_end    = word[126] || stage2_list_end;
  assign credit_return = stage2_valid && !stage2_end;

  assign feed_valid = stage2_valid;
  assign feed_slot  = stage2_slot;

  for (genvar term = 0; term < 4; term++) begin : g_feed_index
    assign feed_index[6*term +: 6] = word[30*term+24 +: 6];
  end

  // Every list ends with a forced or flagged cluster end, so the word after
  // an end is always a frame's first word or a cluster's first word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_first <= 1'b1;
      forced_end <= 1'b0;
    end
    else begin
      if (stage2_valid)
        next_first <= stage2_end;
      forced_end <= stage2_valid && stage2_list_end && !word[126];
    end
  end

  // ---------------------------------------------------------------------------
  // Weight delay registers, stages 3 and 4
  // ---------------------------------------------------------------------------

  logic        stage3_valid;
  logic        delay3_clk;
  logic        delay4_clk;
  logic [47:0] delay3_weight_i;
  logic [47:0] delay3_weight_q;

  chukar_clock_gate delay3_gate (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (delay3_clk)
  );

  chukar_clock_gate delay4_gate (
    .clk         (clk),
    .enable      (stage3_valid),
    .test_enable (scan_en),
    .gated_clk   (delay4_clk)
  );

  always_ff @(posedge delay3_clk) begin
    for (int term = 0; term < 4; term++) begin
      delay3_weight_i[12*term +: 12] <= word[30*term+12 +: 12];
      delay3_weight_q[12*term +: 12] <= word[30*term +: 12];
    end
  end

  always_ff @(posedge delay4_clk) begin
    lane_weight_i <= delay3_weight_i;
    lane_weight_q <= delay3_weight_q;
  end

  // ---------------------------------------------------------------------------
  // Group tags, stages 3 to 7
  // ---------------------------------------------------------------------------

  // Tag fields: first, end, list end, beam, shift
  localparam int TAG_BITS = 14;

  logic [7:3]          tag_valid;
  logic [TAG_BITS-1:0] tag [3:7];

  assign stage3_valid = tag_valid[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid    <= 5'd0;
      release_last <= 1'b0;
    end
    else begin
      tag_valid    <= {tag_valid[6:3], stage2_valid};
      release_last <= stage2_valid && stage2_list_end;
    end
  end

  always_ff @(posedge clk) begin
    tag[3]            <= {next_first, stage2_end, stage2_list_end, word[125:120], stage2_shift};
    tag[4]            <= tag[3];
    tag[5]            <= tag[4];
    tag[6]            <= tag[5];
    tag[7]            <= tag[6];
    release_last_slot <= stage2_slot;
  end

  assign lane_enable    = tag_valid[4] || tag_valid[5] || tag_valid[6];
  assign group_valid    = tag_valid[7];
  assign group_first    = tag[7][13];
  assign group_end      = tag[7][12];
  assign group_list_end = tag[7][11];
  assign group_beam     = tag[7][10:5];
  assign group_shift    = tag[7][4:0];

endmodule
