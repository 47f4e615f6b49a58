// ----------------------------------------------------------------------------
// chukar_bfn_tb.sv : self-checking top-level testbench
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module chukar_bfn_tb;

  // --------------------------------------------------------------------------
  // Case records
  // --------------------------------------------------------------------------

  localparam logic [3:0] STIM_HEADER  = 4'h0;
  localparam logic [3:0] STIM_BEAT    = 4'h1;
  localparam logic [3:0] STIM_IDLE    = 4'h2;
  localparam logic [3:0] STIM_RESET   = 4'h3;
  localparam logic [3:0] STIM_DRAIN   = 4'h4;
  localparam logic [3:0] STIM_STALL   = 4'h5;
  localparam logic [3:0] STIM_MEASURE = 4'h6;
  localparam logic [3:0] STIM_MODE    = 4'h7;
  localparam logic [3:0] STIM_END     = 4'hf;

  localparam logic [3:0] EXP_HEADER      = 4'h0;
  localparam logic [3:0] EXP_BEAM        = 4'h1;
  localparam logic [3:0] EXP_STATUS_WORD = 4'h2;
  localparam logic [3:0] EXP_STATUS_INFO = 4'h3;
  localparam logic [3:0] EXP_FRAME       = 4'h4;
  localparam logic [3:0] EXP_FRAME_WORD  = 4'h5;
  localparam logic [3:0] EXP_SEGMENT_END = 4'h6;
  localparam logic [3:0] EXP_END         = 4'hf;

  localparam int INPUT_RUN     = 0;
  localparam int INPUT_FULL    = 1;
  localparam int INPUT_RANDOM  = 2;
  localparam int OUTPUT_RUN    = 0;
  localparam int OUTPUT_READY  = 1;
  localparam int OUTPUT_RANDOM = 2;
  localparam int OUTPUT_PULSES = 3;

  localparam int STIMULUS_DEPTH = 1 << 15;
  localparam int EXPECTED_DEPTH = 1 << 14;
  localparam int BEAM_DEPTH     = 1 << 13;
  localparam int STATUS_DEPTH   = 512;
  localparam int FRAME_DEPTH    = 1024;
  localparam int SEGMENT_DEPTH  = 128;

  localparam int POWER_ON_RESET  = 8;
  localparam int WATCHDOG_QUIET  = 6000;
  localparam int WATCHDOG_TOTAL  = 400000;
  localparam int TAIL_CYCLES     = 200;
  localparam real MINIMUM_GROUPS = 0.97;

  logic [63:0] stimulus [STIMULUS_DEPTH];
  logic [63:0] expected [EXPECTED_DEPTH];

  // expected results by reset segment
  logic [38:0] expected_beam [BEAM_DEPTH];
  logic [31:0] status_upper [STATUS_DEPTH][5];
  int          status_frames [STATUS_DEPTH];
  int          status_swap_frames [STATUS_DEPTH];
  int          frame_beams_end [FRAME_DEPTH];
  logic [31:0] frame_words [FRAME_DEPTH][4];
  int          segment_beam_base [SEGMENT_DEPTH];
  int          segment_beam_count [SEGMENT_DEPTH];
  int          segment_status_base [SEGMENT_DEPTH];
  int          segment_status_count [SEGMENT_DEPTH];
  int          segment_frame_base [SEGMENT_DEPTH];
  int          segment_frame_count [SEGMENT_DEPTH];
  int          segments;
  int          stimulus_records;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  logic        clk;
  logic        rst_n;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        feed_in_valid;
  logic        feed_in_ready;
  logic        feed_in_type;
  logic        feed_in_last;
  logic [31:0] feed_in_data;
  logic        beam_out_valid;
  logic        beam_out_ready;
  logic        beam_out_type;
  logic        beam_out_last;
  logic [5:0]  beam_out_beam;
  logic [31:0] beam_out_data;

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

  // --------------------------------------------------------------------------
  // Run settings and state
  // --------------------------------------------------------------------------

  string test_name;
  string input_name;
  string output_name;
  int    seed;
  bit    verbose;
  real   period_ns;
  int    run_input_mode;
  int    run_output_mode;
  int    input_mode;
  int    output_mode;
  logic [31:0] random_state;

  int  cycle;
  bit  failed;
  bit  finishing;
  int  tail;
  int  quiet;

  // input commands
  int  command;
  bit  command_started;
  int  wait_count;
  bit  force_no_gap;
  logic        drive_valid;
  logic        drive_type;
  logic        drive_last;
  logic [31:0] drive_data;
  bit          drive_marker;

  // reset
  int  reset_count;
  int  guard_from;
  int  guard_until;
  int  ready_check_cycle;
  int  resets;

  // output
  int  stall_count;
  int  low_burst;
  int  pulse_wait;
  int  high_run;
  bit  hold_pending;
  logic [39:0] held_beat;

  // segment progress
  int  segment;
  int  segment_beams;
  int  segment_statuses;
  int  segment_headers;
  int  header_beams [STATUS_DEPTH];
  int  status_beat;
  logic [31:0] status_words [5];

  // measurement
  bit  measure_armed;
  bit  measure_strict;
  bit  measure_running;
  int  measure_segment;
  int  measure_start;
  int  measure_end;
  int  measure_groups;
  int  measure_first_cycle;
  real measure_first_ns;

  // counts at the ports
  int  beats_in;
  int  beams_out;
  int  statuses_out;

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic bit in_range(logic [15:0] low, logic [15:0] high, logic [15:0] value);
    logic [15:0] span;
    logic [15:0] offset;
    span = high - low;
    offset = value - low;
    return offset <= span;
  endfunction

  function automatic string rails(logic [31:0] data);
    return $sformatf("I %0d Q %0d", $signed(data[31:16]), $signed(data[15:0]));
  endfunction

  task automatic fail(string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("test %s, cycle %0d, reset segment %0d, time %0t", test_name, cycle, segment, $time);
      $display("BENCH FAIL %s", reason);
      $finish;
    end
  endtask

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------

  task automatic load_cases();
    string path;
    int index;
    int beams;
    int statuses;
    int frames;
    logic [63:0] entry;

    stimulus[0] = '1;
    expected[0] = '1;
    path = {"tests/cases/", test_name, "_stimulus.hex"};
    $readmemh(path, stimulus);
    path = {"tests/cases/", test_name, "_expected.hex"};
    $readmemh(path, expected);

    // stimulus header and end
    if (stimulus[0][63:60] != STIM_HEADER || stimulus[0][31:0] < 2 || stimulus[0][31:0] > STIMULUS_DEPTH) begin
      fail($sformatf("stimulus file of test %s missing or unreadable", test_name));
      return;
    end
    stimulus_records = stimulus[0][31:0];
    if (stimulus[stimulus_records - 1][63:60] != STIM_END) begin
      fail("stimulus file does not end with its end record");
      return;
    end
    if (expected[0][63:60] != EXP_HEADER || expected[0][31:0] < 2 || expected[0][31:0] > EXPECTED_DEPTH) begin
      fail($sformatf("expected file of test %s missing or unreadable", test_name));
      return;
    end

    // expected results by segment
    beams = 0;
    statuses = 0;
    frames = 0;
    segments = 0;
    segment_beam_base[0] = 0;
    segment_status_base[0] = 0;
    segment_frame_base[0] = 0;
    segment_beam_count[0] = 0;
    segment_status_count[0] = 0;
    segment_frame_count[0] = 0;
    for (index = 1; index < expected[0][31:0]; index++) begin
      entry = expected[index];
      case (entry[63:60])
        EXP_BEAM: begin
          if (beams >= BEAM_DEPTH) begin
            fail("expected beams exceed the bench memory");
            return;
          end
          expected_beam[beams] = entry[38:0];
          beams++;
          segment_beam_count[segments]++;
        end
        EXP_STATUS_WORD: begin
          if (statuses >= STATUS_DEPTH) begin
            fail("expected status packets exceed the bench memory");
            return;
          end
          status_upper[statuses][entry[34:32]] = entry[31:0];
        end
        EXP_STATUS_INFO: begin
          status_frames[statuses] = int'(entry[15:0]);
          status_swap_frames[statuses] = int'(entry[31:16]);
          statuses++;
          segment_status_count[segments]++;
        end
        EXP_FRAME: begin
          if (frames >= FRAME_DEPTH) begin
            fail("expected frames exceed the bench memory");
            return;
          end
          frame_beams_end[frames] = int'(entry[51:32]);
          frames++;
          segment_frame_count[segments]++;
        end
        EXP_FRAME_WORD: begin
          frame_words[frames - 1][entry[33:32]] = entry[31:0];
        end
        EXP_SEGMENT_END: begin
          segments++;
          if (segments >= SEGMENT_DEPTH) begin
            fail("reset segments exceed the bench memory");
            return;
          end
          segment_beam_base[segments] = beams;
          segment_status_base[segments] = statuses;
          segment_frame_base[segments] = frames;
          segment_beam_count[segments] = 0;
          segment_status_count[segments] = 0;
          segment_frame_count[segments] = 0;
        end
        EXP_END: begin
          if (index != expected[0][31:0] - 1) begin
            fail("expected file has records after its end");
            return;
          end
        end
        default: begin
          fail($sformatf("expected file record %0d has an unknown kind", index));
          return;
        end
      endcase
    end
    if (expected[expected[0][31:0] - 1][63:60] != EXP_END) begin
      fail("expected file does not end with its end record");
      return;
    end
    $display("test %s: %0d stimulus records, %0d beam samples, %0d status packets, %0d reset segments",
             test_name, stimulus_records, beams, statuses, segments);
  endtask

  // --------------------------------------------------------------------------
  // Stream policies
  // --------------------------------------------------------------------------

  function automatic int input_gap();
    if (input_mode == INPUT_FULL) begin
      return 0;
    end
    if (chance(70)) begin
      return 0;
    end
    if (chance(90)) begin
      return 1 + int'(next_random() % 3);
    end
    return 10 + int'(next_random() % 30);
  endfunction

  // One-cycle pulses, pairs of pulses one cycle apart and short bursts
  function automatic logic output_ready();
    if (stall_count > 0) begin
      stall_count--;
      return 1'b0;
    end
    case (output_mode)
      OUTPUT_RANDOM: begin
        if (low_burst > 0) begin
          low_burst--;
          return 1'b0;
        end
        if (chance(3)) begin
          low_burst = 5 + int'(next_random() % 26);
          return 1'b0;
        end
        return chance(60);
      end
      OUTPUT_PULSES: begin
        if (pulse_wait > 0) begin
          pulse_wait--;
          return 1'b0;
        end
        if (high_run > 0) begin
          high_run--;
          return 1'b1;
        end
        pulse_wait = 1 + int'(next_random() % 3);
        if (chance(10)) begin
          high_run = 1 + int'(next_random() % 4);
        end
        return 1'b1;
      end
      default: begin
        return 1'b1;
      end
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Input commands
  // --------------------------------------------------------------------------

  task automatic offer_next_beat();
    // Holds the next beat offered through reset, so that it is taken in the
    // first cycle in which feed_in_ready is high again.
    logic [63:0] entry;
    entry = stimulus[command];
    if (entry[63:60] == STIM_BEAT) begin
      drive_valid = 1'b1;
      drive_type = entry[33];
      drive_last = entry[32];
      drive_data = entry[31:0];
      drive_marker = entry[34];
    end
  endtask

  task automatic assert_reset(int cycles);
    if (verbose) begin
      $display("cycle %0d: reset for %0d cycles, %0d beam samples of the segment out", cycle, cycles, segment_beams);
    end
    reset_count = cycles;
    rst_n = 1'b0;
    guard_from = cycle + 1;
    guard_until = WATCHDOG_TOTAL + 1;
    resets++;

    // What came out so far was compared in order, so it is a prefix of the
    // expected output. The rest of the segment is lost with the reset.
    segment++;
    if (segment >= segments) begin
      fail("more resets in the stimulus than reset segments in the expected file");
      return;
    end
    segment_beams = 0;
    segment_statuses = 0;
    segment_headers = 0;
    status_beat = 0;
    hold_pending = 1'b0;
  endtask

  task automatic drive_input();
    logic [63:0] entry;
    logic [31:0] junk;
    int steps;

    junk = next_random();
    drive_valid = 1'b0;
    drive_marker = 1'b0;
    drive_type = junk[0];
    drive_last = junk[1];
    drive_data = next_random();

    if (reset_count > 0) begin
      offer_next_beat();
      return;
    end

    for (steps = 0; steps < 1000; steps++) begin
      if (command >= stimulus_records) begin
        fail("stimulus ran past its end record");
        return;
      end
      entry = stimulus[command];
      case (entry[63:60])
        STIM_BEAT: begin
          if (!command_started) begin
            command_started = 1'b1;
            wait_count = force_no_gap ? 0 : input_gap();
            force_no_gap = 1'b0;
          end
          if (wait_count > 0) begin
            wait_count--;
            return;
          end
          drive_valid = 1'b1;
          drive_type = entry[33];
          drive_last = entry[32];
          drive_data = entry[31:0];
          drive_marker = entry[34];
          if (feed_in_ready) begin
            command++;
            command_started = 1'b0;
          end
          return;
        end
        STIM_IDLE: begin
          if (!command_started) begin
            command_started = 1'b1;
            wait_count = int'(entry[31:0]);
          end
          wait_count--;
          if (wait_count <= 0) begin
            command++;
            command_started = 1'b0;
          end
          return;
        end
        STIM_RESET: begin
          command++;
          command_started = 1'b0;
          assert_reset(int'(entry[31:0]));
          offer_next_beat();
          return;
        end
        STIM_DRAIN: begin
          if (segment_beams < int'(entry[19:0]) || segment_statuses < int'(entry[59:40]) || status_beat != 0) begin
            return;
          end
          command++;
        end
        STIM_STALL: begin
          stall_count = int'(entry[31:0]);
          command++;
        end
        STIM_MEASURE: begin
          measure_armed = 1'b1;
          measure_strict = entry[58];
          measure_segment = segment;
          measure_start = int'(entry[57:40]);
          measure_end = int'(entry[39:20]);
          measure_groups = int'(entry[19:0]);
          command++;
        end
        STIM_MODE: begin
          input_mode = entry[7:4] == 4'd0 ? run_input_mode : int'(entry[7:4]);
          output_mode = entry[3:0] == 4'd0 ? run_output_mode : int'(entry[3:0]);
          command++;
        end
        STIM_END: begin
          finishing = 1'b1;
          return;
        end
        default: begin
          fail($sformatf("stimulus record %0d has an unknown kind", command));
          return;
        end
      endcase
    end
    fail("stimulus has too many zero-length records in a row");
  endtask

  // --------------------------------------------------------------------------
  // Output checks
  // --------------------------------------------------------------------------

  task automatic check_status();
    int index;
    int status_index;
    int header;
    int first_frame;
    int frame;
    int finished;
    int previous;
    int occupancy_limit;
    logic [31:0] lower [4];
    logic [31:0] upper [5];
    string where;

    index = segment_statuses;
    if (index >= segment_status_count[segment]) begin
      fail("status packet that no executed STATUS header requested");
      return;
    end
    if (index >= segment_headers) begin
      fail($sformatf("status packet %0d sent before its STATUS header was accepted", index));
      return;
    end
    status_index = segment_status_base[segment] + index;
    header = header_beams[index];
    for (int word = 0; word < 5; word++) begin
      upper[word] = status_upper[status_index][word];
    end
    where = $sformatf("status packet %0d of the segment", index);

    // Frames whose last beam left before the header was accepted give the
    // lower bound. A frame with an empty list counts only once a later
    // frame has finished.
    for (int word = 0; word < 4; word++) begin
      lower[word] = '0;
    end
    first_frame = segment_frame_base[segment];
    finished = 0;
    previous = 0;
    for (frame = 0; frame < segment_frame_count[segment] && frame < status_frames[status_index]; frame++) begin
      if (frame_beams_end[first_frame + frame] > header) begin
        break;
      end
      if (frame_beams_end[first_frame + frame] > previous) begin
        finished = frame + 1;
        for (int word = 0; word < 4; word++) begin
          lower[word] = frame_words[first_frame + frame][word];
        end
      end
      previous = frame_beams_end[first_frame + frame];
    end

    // exact counters
    if (status_words[0][31:16] != upper[0][31:16]) begin
      fail($sformatf("%s: frames accepted %0d, expected %0d", where, status_words[0][31:16], upper[0][31:16]));
      return;
    end
    if (status_words[1][31:16] != upper[1][31:16]) begin
      fail($sformatf("%s: frames dropped %0d, expected %0d", where, status_words[1][31:16], upper[1][31:16]));
      return;
    end
    if (status_words[1][15:0] != upper[1][15:0]) begin
      fail($sformatf("%s: malformed packets %0d, expected %0d", where, status_words[1][15:0], upper[1][15:0]));
      return;
    end

    // counters bounded by pipeline progress
    if (!in_range(lower[0][15:0], upper[0][15:0], status_words[0][15:0])) begin
      fail($sformatf("%s: frames issued %0d outside %0d to %0d", where, status_words[0][15:0],
                     lower[0][15:0], upper[0][15:0]));
      return;
    end
    if (!in_range(lower[2][31:16], upper[2][31:16], status_words[2][31:16])) begin
      fail($sformatf("%s: bank conflicts %0d outside %0d to %0d", where, status_words[2][31:16],
                     lower[2][31:16], upper[2][31:16]));
      return;
    end
    if (!in_range(lower[2][15:0], upper[2][15:0], status_words[2][15:0])) begin
      fail($sformatf("%s: forced cluster ends %0d outside %0d to %0d", where, status_words[2][15:0],
                     lower[2][15:0], upper[2][15:0]));
      return;
    end
    if (!in_range(lower[3][31:16], upper[3][31:16], status_words[3][31:16])) begin
      fail($sformatf("%s: accumulator saturations %0d outside %0d to %0d", where, status_words[3][31:16],
                     lower[3][31:16], upper[3][31:16]));
      return;
    end
    if (!in_range(lower[3][15:0], upper[3][15:0], status_words[3][15:0])) begin
      fail($sformatf("%s: output saturations %0d outside %0d to %0d", where, status_words[3][15:0],
                     lower[3][15:0], upper[3][15:0]));
      return;
    end

    // flags and occupancy
    if (status_words[4][31:10] != '0 || status_words[4][7:5] != '0) begin
      fail($sformatf("%s: reserved bits of word 4 set (%08h)", where, status_words[4]));
      return;
    end
    if (status_words[4][8] != upper[4][8]) begin
      fail($sformatf("%s: active bank %0d, expected %0d", where, status_words[4][8], upper[4][8]));
      return;
    end
    if (status_words[4][9] && (status_swap_frames[status_index] == 'hffff || status_swap_frames[status_index] <= finished)) begin
      fail($sformatf("%s: swap pending set with no frame of the old bank left", where));
      return;
    end

    // A finished frame has had its last read, so its slot is free. One more
    // slot is allowed for a frame that the header itself broke.
    occupancy_limit = status_frames[status_index] - finished + 1;
    if (occupancy_limit > 16) begin
      occupancy_limit = 16;
    end
    if (int'(status_words[4][4:0]) > occupancy_limit) begin
      fail($sformatf("%s: occupancy %0d above %0d", where, status_words[4][4:0], occupancy_limit));
      return;
    end
  endtask

  task automatic take_output();
    logic [38:0] beat;
    logic [38:0] want;
    int index;

    if (verbose) begin
      $display("cycle %0d: output type %0d last %0d beam %0d data %08h", cycle, beam_out_type, beam_out_last,
               beam_out_beam, beam_out_data);
    end
    if (!beam_out_type) begin
      if (status_beat != 0) begin
        fail($sformatf("beam sample inside a status packet, after beat %0d", status_beat - 1));
        return;
      end
      if (segment_beams >= segment_beam_count[segment]) begin
        fail($sformatf("beam sample %0d beyond the %0d expected (beam %0d, %s)", segment_beams,
                       segment_beam_count[segment], beam_out_beam, rails(beam_out_data)));
        return;
      end
      index = segment_beam_base[segment] + segment_beams;
      beat = {beam_out_last, beam_out_beam, beam_out_data};
      want = expected_beam[index];
      if (beat !== want) begin
        fail($sformatf("beam sample %0d: seen beam %0d last %0d %s, expected beam %0d last %0d %s",
                       segment_beams, beat[37:32], beat[38], rails(beat[31:0]), want[37:32], want[38],
                       rails(want[31:0])));
        return;
      end

      // sustained rate
      if (measure_armed && segment == measure_segment) begin
        if (segment_beams == measure_start) begin
          measure_running = 1'b1;
          measure_first_cycle = cycle;
          measure_first_ns = $realtime;
        end
        if (segment_beams == measure_end && measure_running) begin
          finish_measure();
        end
      end
      segment_beams++;
      beams_out++;
    end else begin
      if (beam_out_beam != 6'd0) begin
        fail($sformatf("status beat %0d with beam number %0d", status_beat, beam_out_beam));
        return;
      end
      if (beam_out_last != (status_beat == 4)) begin
        fail($sformatf("status beat %0d with last %0d", status_beat, beam_out_last));
        return;
      end
      status_words[status_beat] = beam_out_data;
      status_beat++;
      if (status_beat == 5) begin
        if (verbose) begin
          $display("cycle %0d: status %08h %08h %08h %08h %08h", cycle, status_words[0], status_words[1],
                   status_words[2], status_words[3], status_words[4]);
        end
        check_status();
        status_beat = 0;
        segment_statuses++;
        statuses_out++;
      end
    end
  endtask

  task automatic finish_measure();
    int cycles;
    int beams;
    real groups_per_cycle;

    measure_running = 1'b0;
    measure_armed = 1'b0;
    cycles = cycle - measure_first_cycle;
    beams = measure_end - measure_start;
    if (measure_strict) begin
      $display("sustained: %0d beam samples in %0d cycles", beams, cycles);
      if (cycles != beams) begin
        fail($sformatf("one-word clusters gave %0d beam samples in %0d cycles, not one a cycle", beams, cycles));
      end
      return;
    end
    groups_per_cycle = real'(measure_groups) / real'(cycles);
    $display("FIGURE window_start_ns %.1f", measure_first_ns);
    $display("FIGURE window_end_ns %.1f", $realtime);
    $display("FIGURE groups_per_cycle %.3f", groups_per_cycle);
    $display("workload: %0d groups in %0d cycles", measure_groups, cycles);
    if (groups_per_cycle < MINIMUM_GROUPS) begin
      fail($sformatf("groups per cycle %.3f below %.2f", groups_per_cycle, MINIMUM_GROUPS));
    end
  endtask

  // --------------------------------------------------------------------------
  // One cycle
  // --------------------------------------------------------------------------
  //
  // Everything is sampled and driven at the falling edge. A transfer takes
  // place at the next rising edge when valid and ready are both high.

  task automatic step();
    bit in_reset;
    bit input_transfer;
    bit output_transfer;
    logic output_ready_next;

    cycle++;

    // reset: no transfer from assertion until two cycles after release
    if (cycle >= guard_from && cycle <= guard_until) begin
      if (feed_in_ready) begin
        fail("feed_in_ready high during reset or within two cycles of its release");
        return;
      end
      if (beam_out_valid) begin
        fail("beam_out_valid high during reset or within two cycles of its release");
        return;
      end
    end
    if (cycle == ready_check_cycle && !feed_in_ready) begin
      fail("feed_in_ready still low in the third cycle after reset release");
      return;
    end

    // output beat held until accepted
    if (hold_pending) begin
      if (!beam_out_valid || {beam_out_type, beam_out_last, beam_out_beam, beam_out_data} !== held_beat) begin
        fail("output beat changed or withdrawn before it was accepted");
        return;
      end
    end

    // reset release
    if (reset_count > 0) begin
      reset_count--;
      if (reset_count == 0) begin
        rst_n = 1'b1;
        guard_until = cycle + 2;
        ready_check_cycle = cycle + 3;
        force_no_gap = 1'b1;
      end
    end

    // input side
    if (!finishing) begin
      drive_input();
    end else begin
      drive_valid = 1'b0;
      drive_marker = 1'b0;
      drive_data = next_random();
    end
    if (failed) begin
      return;
    end
    in_reset = reset_count > 0;
    input_transfer = drive_valid && feed_in_ready && !in_reset;

    // output side
    output_ready_next = output_ready();
    output_transfer = beam_out_valid && output_ready_next && !in_reset;
    hold_pending = beam_out_valid && !output_ready_next && !in_reset;
    held_beat = {beam_out_type, beam_out_last, beam_out_beam, beam_out_data};

    // a STATUS header notes the beams already out
    if (input_transfer) begin
      beats_in++;
      if (drive_marker) begin
        if (segment_headers >= STATUS_DEPTH) begin
          fail("STATUS headers exceed the bench memory");
          return;
        end
        header_beams[segment_headers] = segment_beams;
        segment_headers++;
      end
    end
    if (output_transfer) begin
      take_output();
      if (failed) begin
        return;
      end
    end

    feed_in_valid = drive_valid;
    feed_in_type = drive_type;
    feed_in_last = drive_last;
    feed_in_data = drive_data;
    beam_out_ready = output_ready_next;

    // watchdog
    if (input_transfer || output_transfer) begin
      quiet = 0;
    end else begin
      quiet++;
    end
    if (quiet > WATCHDOG_QUIET || cycle > WATCHDOG_TOTAL) begin
      fail($sformatf("watchdog: stimulus record %0d, %0d of %0d beam samples and %0d of %0d status packets out",
                     command, segment_beams, segment_beam_count[segment], segment_statuses,
                     segment_status_count[segment]));
      return;
    end

    // end of the run
    if (finishing && segment_beams == segment_beam_count[segment]
        && segment_statuses == segment_status_count[segment] && status_beat == 0) begin
      tail++;
      if (tail > TAIL_CYCLES) begin
        finish_run();
      end
    end
  endtask

  task automatic finish_run();
    if (segment != segments - 1) begin
      fail($sformatf("run ended in reset segment %0d of %0d", segment, segments));
      return;
    end
    if (measure_armed) begin
      fail("measurement window never closed");
      return;
    end
    $display("ports: %0d input beats, %0d beam samples, %0d status packets, %0d resets after power-on",
             beats_in, beams_out, statuses_out, resets);
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Clock and main loop
  // --------------------------------------------------------------------------

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 7.27;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 8'd0;
    feed_in_valid = 1'b0;
    feed_in_type = 1'b0;
    feed_in_last = 1'b0;
    feed_in_data = 32'd0;
    beam_out_ready = 1'b0;

    failed = 1'b0;
    finishing = 1'b0;
    tail = 0;
    quiet = 0;
    cycle = 0;
    command = 1;
    command_started = 1'b0;
    wait_count = 0;
    force_no_gap = 1'b0;
    drive_valid = 1'b0;
    drive_type = 1'b0;
    drive_last = 1'b0;
    drive_data = 32'd0;
    drive_marker = 1'b0;
    stall_count = 0;
    low_burst = 0;
    pulse_wait = 0;
    high_run = 0;
    hold_pending = 1'b0;
    held_beat = '0;
    segment = 0;
    segment_beams = 0;
    segment_statuses = 0;
    segment_headers = 0;
    status_beat = 0;
    measure_armed = 1'b0;
    measure_strict = 1'b0;
    measure_running = 1'b0;
    measure_segment = 0;
    measure_start = 0;
    measure_end = 0;
    measure_groups = 0;
    measure_first_cycle = 0;
    measure_first_ns = 0.0;
    beats_in = 0;
    beams_out = 0;
    statuses_out = 0;
    resets = 0;
    segments = 0;
    stimulus_records = 0;

    // Power-on reset. Outputs are judged from the third cycle on, once the
    // reset has reached every flip-flop from any start state.
    reset_count = POWER_ON_RESET;
    guard_from = 3;
    guard_until = WATCHDOG_TOTAL + 1;
    ready_check_cycle = 0;

    // run settings
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("input=%s", input_name)) begin
      input_name = "full";
    end
    if (!$value$plusargs("output=%s", output_name)) begin
      output_name = "ready";
    end
    random_state = 32'h9e3779b9 ^ (32'(seed) * 32'h85ebca6b);
    if (random_state == 32'd0) begin
      random_state = 32'h1;
    end
    case (input_name)
      "full":   run_input_mode = INPUT_FULL;
      "random": run_input_mode = INPUT_RANDOM;
      default: begin
        run_input_mode = INPUT_FULL;
        fail($sformatf("unknown input policy %s", input_name));
      end
    endcase
    case (output_name)
      "ready":  run_output_mode = OUTPUT_READY;
      "random": run_output_mode = OUTPUT_RANDOM;
      "pulses": run_output_mode = OUTPUT_PULSES;
      default: begin
        run_output_mode = OUTPUT_READY;
        fail($sformatf("unknown output policy %s", output_name));
      end
    endcase
    input_mode = run_input_mode;
    output_mode = run_output_mode;
    $display("test %s, input %s, output %s, seed %0d, period %.3f ns", test_name, input_name, output_name,
             seed, period_ns);

    if (!failed) begin
      load_cases();
    end
    while (!failed) begin
      @(negedge clk);
      step();
    end
  end

endmodule
