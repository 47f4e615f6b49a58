// ----------------------------------------------------------------------------
// reset_xcheck_tb.sv : four-state reset and first frame check
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam real HALF_PERIOD_NS = 3.635;
  localparam int  RESET_CYCLES   = 4;
  localparam int  SYNC_CYCLES    = 2;
  localparam int  WATCH_CYCLES   = 200;
  localparam int  BEAM_WAIT      = 100;
  localparam int  READY_WAIT     = 50;
  localparam int  DRAIN_CYCLES   = 50;
  localparam int  MESSAGE_LIMIT  = 10;

  // Test word and sample
  localparam logic [7:0]  WEIGHT_ADDRESS = 8'd0;
  localparam logic [5:0]  BEAM_NUMBER    = 6'd5;
  localparam logic [11:0] WEIGHT_I       = 12'sd3;
  localparam logic [11:0] WEIGHT_Q       = -12'sd2;
  localparam logic [11:0] FEED0_I        = 12'sd300;
  localparam logic [11:0] FEED0_Q        = -12'sd125;
  localparam logic [31:0] EXPECTED_BEAM  = {16'sd650, -16'sd975};

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        rst_n;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;
  logic        feed_in_valid;
  wire         feed_in_ready;
  logic        feed_in_type;
  logic        feed_in_last;
  logic [31:0] feed_in_data;
  wire         beam_out_valid;
  logic        beam_out_ready;
  wire         beam_out_type;
  wire         beam_out_last;
  wire  [5:0]  beam_out_beam;
  wire  [31:0] beam_out_data;

  chukar_bfn dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .feed_in_valid  (feed_in_valid),
    .feed_in_ready  (feed_in_ready),
    .feed_in_type   (feed_in_type),
    .feed_in_last   (feed_in_last),
    .feed_in_data   (feed_in_data),
    .beam_out_valid (beam_out_valid),
    .beam_out_ready (beam_out_ready),
    .beam_out_type  (beam_out_type),
    .beam_out_last  (beam_out_last),
    .beam_out_beam  (beam_out_beam),
    .beam_out_data  (beam_out_data)
  );

  always #(HALF_PERIOD_NS) clk = ~clk;

  // --------------------------------------------------------------------------
  // Failure record
  // --------------------------------------------------------------------------

  int    errors = 0;
  string first_reason = "";

  task automatic fail(input string reason);
    if (errors < MESSAGE_LIMIT)
      $display("error at %0t: %s", $realtime, reason);
    if (errors == 0)
      first_reason = reason;
    errors++;
  endtask

  // Icarus 13 reports a concatenation of a net and a variable as unknown in
  // $isunknown even when every bit is known, so the reduction is used.
  function automatic bit unknown(input logic [63:0] bits);
    return (^bits) === 1'bx;
  endfunction

  // --------------------------------------------------------------------------
  // Output sampling
  // --------------------------------------------------------------------------

  // Outputs are sampled at the falling edge, half a cycle after the rising
  // edge that launched them. Sample n follows rising edge n, so samples 1 to
  // RESET_CYCLES + SYNC_CYCLES fall inside the window with no transfer.
  int sample = 0;
  int release_sample = RESET_CYCLES + SYNC_CYCLES;
  bit watching = 1'b1;
  int beams = 0;
  int status_beats = 0;
  int first_beam_sample = 0;

  always @(negedge clk) begin
    if (watching) begin
      sample++;

      if (unknown({feed_in_ready, beam_out_valid, beam_out_type, beam_out_last}))
        fail($sformatf("unknown control output at sample %0d: feed_in_ready %b beam_out_valid %b beam_out_type %b beam_out_last %b",
                       sample, feed_in_ready, beam_out_valid, beam_out_type, beam_out_last));

      if (sample <= release_sample && (feed_in_ready !== 1'b0 || beam_out_valid !== 1'b0))
        fail($sformatf("feed_in_ready or beam_out_valid not low at sample %0d, reset window ends at %0d: feed_in_ready %b beam_out_valid %b",
                       sample, release_sample, feed_in_ready, beam_out_valid));

      if (sample == release_sample + 1 && feed_in_ready !== 1'b1)
        fail($sformatf("feed_in_ready %b in the third cycle after release", feed_in_ready));

      // beam_out_ready is held high, so every valid sample is one transfer
      if (beam_out_valid === 1'b1) begin
        if (beam_out_type !== 1'b0) begin
          status_beats++;
          fail($sformatf("status beat at sample %0d with no STATUS sent", sample));
        end
        else begin
          beams++;
          if (beams == 1)
            first_beam_sample = sample;
          if (unknown({beam_out_beam, beam_out_data}))
            fail($sformatf("beam sample with unknown bits: beam %b data %h", beam_out_beam, beam_out_data));
          else if (beam_out_beam !== BEAM_NUMBER || beam_out_data !== EXPECTED_BEAM || beam_out_last !== 1'b1)
            fail($sformatf("beam sample beam %0d last %b data %h, expected beam %0d last 1 data %h",
                           beam_out_beam, beam_out_last, beam_out_data, BEAM_NUMBER, EXPECTED_BEAM));
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Input stream
  // --------------------------------------------------------------------------

  int beats_sent = 0;

  // A beat is driven at a falling edge and is taken at the next rising edge
  // if feed_in_ready is high at the falling edge before it.
  task automatic send_beat(input logic beat_type, input logic beat_last, input logic [31:0] beat_data);
    int waited;
    bit taken;
    feed_in_valid = 1'b1;
    feed_in_type  = beat_type;
    feed_in_last  = beat_last;
    feed_in_data  = beat_data;
    waited = 0;
    taken  = 1'b0;
    while (!taken && waited < READY_WAIT) begin
      taken = feed_in_ready === 1'b1;
      @(negedge clk);
      waited++;
    end
    if (!taken)
      fail($sformatf("beat %0d not taken within %0d cycles", beats_sent, READY_WAIT));
    beats_sent++;
    feed_in_valid = 1'b0;
    feed_in_type  = 1'b0;
    feed_in_last  = 1'b0;
    feed_in_data  = 32'd0;
  endtask

  // One term on feed 0, zero weights on feeds 1 to 3 in their own banks
  function automatic logic [127:0] test_word();
    logic [127:0] word;
    word = '0;
    word[29:24]   = 6'd0;
    word[23:12]   = WEIGHT_I;
    word[11:0]    = WEIGHT_Q;
    for (int term = 1; term < 4; term++)
      word[30*term+24 +: 6] = 6'(term);
    word[125:120] = BEAM_NUMBER;
    word[126]     = 1'b1;
    return word;
  endfunction

  function automatic logic [31:0] feed_sample(input int feed);
    if (feed == 0)
      return {8'd0, FEED0_I, FEED0_Q};
    return {8'd0, 12'(17 * feed - 500), 12'(250 - 11 * feed)};
  endfunction

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  logic [127:0] word;
  int           frame_sample;
  int           end_sample;

  initial begin
    $timeformat(-9, 3, " ns", 0);

    // Reset, minimum length
    rst_n          = 1'b0;
    scan_en        = 1'b0;
    scan_mode      = 1'b0;
    scan_in        = 8'd0;
    feed_in_valid  = 1'b0;
    feed_in_type   = 1'b0;
    feed_in_last   = 1'b0;
    feed_in_data   = 32'd0;
    beam_out_ready = 1'b1;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;

    // Shadow bank B: one word, length 1, shift 0, then swap
    word = test_word();
    send_beat(1'b1, 1'b0, {4'd1, 20'd0, WEIGHT_ADDRESS});
    for (int part = 0; part < 4; part++)
      send_beat(1'b1, part == 3, word[32*part +: 32]);
    send_beat(1'b1, 1'b1, {4'd2, 7'd0, 5'd0, 7'd0, 9'd1});
    send_beat(1'b1, 1'b1, {4'd3, 28'd0});

    // One frame
    for (int feed = 0; feed < 64; feed++)
      send_beat(1'b0, feed == 63, feed_sample(feed));
    frame_sample = sample;

    // First beam, then drain to the end of the watch window. The waits
    // follow the sampling process, which alone advances the sample count.
    wait (beams > 0 || sample >= frame_sample + BEAM_WAIT);
    if (beams == 0)
      fail($sformatf("no beam sample within %0d cycles of the frame's last beat", BEAM_WAIT));
    end_sample = RESET_CYCLES + WATCH_CYCLES;
    if (sample + DRAIN_CYCLES > end_sample)
      end_sample = sample + DRAIN_CYCLES;
    wait (sample >= end_sample);
    watching = 1'b0;

    if (beams > 1)
      fail($sformatf("%0d beam samples for a one-word list", beams));

    $display("samples %0d, beats sent %0d, frame done at sample %0d, first beam at sample %0d, beams %0d, status beats %0d, errors %0d",
             sample, beats_sent, frame_sample, first_beam_sample, beams, status_beats, errors);
    if (errors == 0)
      $display("RESET XCHECK PASS");
    else
      $display("RESET XCHECK FAIL %s", first_reason);
    $finish;
  end

endmodule
