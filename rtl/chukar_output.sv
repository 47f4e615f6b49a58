// ----------------------------------------------------------------------------
// chukar_output.sv : result FIFO, status packet and output register
// ----------------------------------------------------------------------------

module chukar_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         result_valid,
  input  logic [5:0]   result_beam,
  input  logic         result_last,
  input  logic [31:0]  result_data,

  input  logic         status_request,
  input  logic [127:0] status_counters,
  input  logic [4:0]   status_occupancy,
  input  logic         status_active_bank,
  input  logic         status_swap_pending,
  output logic         status_done,
  output logic         fifo_read,

  output logic         beam_out_valid,
  input  logic         beam_out_ready,
  output logic         beam_out_type,
  output logic         beam_out_last,
  output logic [5:0]   beam_out_beam,
  output logic [31:0]  beam_out_data
);

  // ---------------------------------------------------------------------------
  // Result FIFO
  // ---------------------------------------------------------------------------

  // Credits at the sequencer keep the FIFO within its 16 entries, so it has
  // no full flag.
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [4:0]  count;
  logic [15:0] write_select;
  logic        read_fifo;

  // Entry fields: last, beam, data
  logic [38:0] entry_word [16];
  logic [38:0] head_word;

  assign write_select = {16{result_valid}} & (16'd1 << write_pointer);

  for (genvar entry = 0; entry < 16; entry++) begin : g_entry
    logic        entry_clk;
    logic [38:0] entry_value;

    chukar_clock_gate entry_gate (
      .clk         (clk),
      .enable      (write_select[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_value <= {result_last, result_beam, result_data};
    end

    assign entry_word[entry] = entry_value;
  end

  assign head_word = entry_word[read_pointer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer  <= 4'd0;
      count         <= 5'd0;
      fifo_read     <= 1'b0;
    end
    else begin
      write_pointer <= write_pointer + {3'd0, result_valid};
      read_pointer  <= read_pointer + {3'd0, read_fifo};
      count         <= count + {4'd0, result_valid} - {4'd0, read_fifo};
      fifo_read     <= read_fifo;
    end
  end

  // ---------------------------------------------------------------------------
  // Status packet
  // ---------------------------------------------------------------------------

  logic        status_active;
  logic        status_hold;
  logic [2:0]  status_beat;
  logic [31:0] status_word;

  always_comb begin
    case (status_beat)
      3'd0:    status_word = status_counters[31:0];
      3'd1:    status_word = status_counters[63:32];
      3'd2:    status_word = status_counters[95:64];
      3'd3:    status_word = status_counters[127:96];
      default: status_word = {22'd0, status_swap_pending, status_active_bank, 3'd0, status_occupancy};
    endcase
  end

  // ---------------------------------------------------------------------------
  // Arbiter and output register
  // ---------------------------------------------------------------------------

  // beam_out_ready acts in the cycle it is sampled. It drives the output
  // register enable, the FIFO read and the status beat directly, because a
  // registered copy would repeat or drop beats.
  logic output_free;
  logic output_load;
  logic fifo_waiting;
  logic status_turn;
  logic load_status;

  // A status packet goes whole as soon as the register is free. The request
  // stays high until the ingest has seen the done pulse, so the hold flag
  // keeps the same request from being served twice.
  assign output_free  = !beam_out_valid || beam_out_ready;
  assign fifo_waiting = count != 5'd0;
  assign status_turn  = status_active || (status_request && !status_hold);
  assign output_load  = output_free && (status_turn || fifo_waiting);
  assign load_status  = output_free && status_turn;
  assign read_fifo    = output_free && !status_turn && fifo_waiting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_active <= 1'b0;
      status_hold   <= 1'b0;
      status_beat   <= 3'd0;
      status_done   <= 1'b0;
    end
    else begin
      status_hold <= load_status || (status_hold && status_request);
      status_done <= beam_out_valid && beam_out_ready && beam_out_type && beam_out_last;
      if (load_status) begin
        status_active <= status_beat != 3'd4;
        status_beat   <= (status_beat == 3'd4) ? 3'd0 : status_beat + 3'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_out_valid <= 1'b0;
      beam_out_type  <= 1'b0;
      beam_out_last  <= 1'b0;
      beam_out_beam  <= 6'd0;
    end
    else begin
      if (output_free)
        beam_out_valid <= status_turn || fifo_waiting;
      if (output_load) begin
        beam_out_type <= status_turn;
        beam_out_last <= status_turn ? (status_beat == 3'd4) : head_word[38];
        beam_out_beam <= status_turn ? 6'd0 : head_word[37:32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (output_load)
      beam_out_data <= status_turn ? status_word : head_word[31:0];
  end

endmodule
