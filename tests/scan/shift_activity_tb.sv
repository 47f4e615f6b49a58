// ----------------------------------------------------------------------------
// shift_activity_tb.sv : switching activity of a scan shift window
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module shift_activity_tb;

  localparam int CHAINS         = 8;
  localparam int HALF_PERIOD_NS = 10;

  logic                clk = 1'b0;
  logic                rst_n;
  logic                scan_en;
  logic                scan_mode;
  logic [CHAINS-1:0]   scan_in;
  wire  [CHAINS-1:0]   scan_out;

  // Chain lengths, fill and window lengths, the netlist's instance, its SRAM
  // enables and the scan flip-flop outputs, written by the runner
  `include "shift_activity_design.svh"

  localparam int CYCLES = FILL + WINDOW;

  always #(HALF_PERIOD_NS) clk = ~clk;

  // SRAM enables while shifting
  int men_errors = 0;

  always @(posedge clk) begin
    if (scan_en && sram_men != '0) begin
      if (men_errors < 10) $display("FAIL: SRAM enable high while shifting, enables %b at %0t", sram_men, $time);
      men_errors++;
    end
  end

  // Shift
  logic [CHAINS-1:0] shifted_in [CYCLES];
  logic [31:0]       lfsr [CHAINS];
  int                bit_errors [CHAINS];
  int                checked [CHAINS];
  int                total_errors;
  string             dump_file;
  realtime           window_start;
  logic [FLOPS-1:0]  previous_q;
  longint            flop_toggles = 0;

  initial begin
    if (!$value$plusargs("dump=%s", dump_file)) $fatal(1, "no +dump=FILE given");
    for (int c = 0; c < CHAINS; c++) begin
      lfsr[c] = 32'h1 + 32'h9e37_79b9 * (c + 1);
      bit_errors[c] = 0;
      checked[c] = 0;
    end
    $timeformat(-9, 0, " ns", 0);
    scan_mode = 1'b1;
    scan_en   = 1'b0;
    scan_in   = '0;
    rst_n     = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    scan_en = 1'b1;

    // The dump opens on the falling edge that ends the fill and closes on
    // the falling edge WINDOW cycles later, so that it holds whole cycles.
    for (int n = 0; n < CYCLES; n++) begin
      if (n > 0) @(negedge clk);
      if (n == FILL) begin
        $dumpfile(dump_file);
        $dumpvars(0, dut);
        window_start = $realtime;
      end
      if (n > FILL) flop_toggles += $countones(scan_q ^ previous_q);
      previous_q = scan_q;
      for (int c = 0; c < CHAINS; c++) begin
        if (n >= LENGTH[c]) begin
          checked[c]++;
          if (scan_out[c] !== shifted_in[n - LENGTH[c]][c]) begin
            if (bit_errors[c] < 5) begin
              $display("FAIL: chain %0d bit %0d: scan_out %b, shifted in %b", c, n - LENGTH[c],
                       scan_out[c], shifted_in[n - LENGTH[c]][c]);
            end
            bit_errors[c]++;
          end
        end
        lfsr[c] = {lfsr[c][30:0], lfsr[c][31] ^ lfsr[c][21] ^ lfsr[c][1] ^ lfsr[c][0]};
        shifted_in[n][c] = lfsr[c][0];
      end
      scan_in = shifted_in[n];
    end
    @(negedge clk);
    flop_toggles += $countones(scan_q ^ previous_q);

    total_errors = men_errors;
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d  length %0d  bits checked %0d  errors %0d", c, LENGTH[c], checked[c], bit_errors[c]);
      total_errors += bit_errors[c];
      if (checked[c] <= LENGTH[c]) total_errors++;
    end
    $display("SRAM enables checked %0d, high while shifting %0d", MEN_COUNT, men_errors);
    $display("window  %0d cycles from %0.1f to %0.1f ns, %0d scan flip-flops", WINDOW, window_start, $realtime,
             FLOPS);
    $display("toggles  scan flip-flop outputs %0d, %0.4f per flip-flop per cycle", flop_toggles,
             real'(flop_toggles) / (real'(FLOPS) * real'(WINDOW)));
    if (total_errors == 0) $display("SHIFT ACTIVITY PASS");
    else $display("SHIFT ACTIVITY FAIL");
    $finish;
  end

endmodule
