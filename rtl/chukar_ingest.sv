// ----------------------------------------------------------------------------
// chukar_ingest.sv : stream decoder, frame slots, control and status
// ----------------------------------------------------------------------------

module chukar_ingest (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         feed_in_valid,
  output logic         feed_in_ready,
  input  logic         feed_in_type,
  input  logic         feed_in_last,
  input  logic [31:0]  feed_in_data,

  output logic [3:0]   feed_write_enable,
  output logic [7:0]   feed_write_address,
  output logic [23:0]  feed_write_data,

  output logic         weight_write,
  output logic         weight_write_bank,
  output logic [7:0]   weight_write_address,
  output logic [127:0] weight_word,

  output logic [8:0]   length_a,
  output logic [8:0]   length_b,
  output logic [4:0]   shift_a,
  output logic [4:0]   shift_b,

  output logic [15:0]  slot_full,
  output logic [15:0]  slot_bank,
  input  logic         release_empty,
  input  logic [3:0]   release_empty_slot,
  input  logic         release_last,
  input  logic [3:0]   release_last_slot,

  input  logic         frame_issued,
  input  logic         forced_end,
  input  logic         bank_conflict,
  input  logic         acc_saturated,
  input  logic         out_saturated,

  output logic         status_request,
  input  logic         status_done,
  output logic [127:0] status_counters,
  output logic [4:0]   status_occupancy,
  output logic         status_active_bank,
  output logic         status_swap_pending
);

  localparam logic [1:0] MODE_IDLE    = 2'd0;
  localparam logic [1:0] MODE_FRAME   = 2'd1;
  localparam logic [1:0] MODE_PACKET  = 2'd2;
  localparam logic [1:0] MODE_DISCARD = 2'd3;

  localparam logic [3:0] OP_WEIGHT  = 4'd1;
  localparam logic [3:0] OP_CONTROL = 4'd2;
  localparam logic [3:0] OP_SWAP    = 4'd3;
  localparam logic [3:0] OP_STATUS  = 4'd4;

  // ---------------------------------------------------------------------------
  // Input and skid registers
  // ---------------------------------------------------------------------------

  logic        input_valid;
  logic        input_type;
  logic        input_last;
  logic [31:0] input_data;
  logic        skid_valid;
  logic        skid_type;
  logic        skid_last;
  logic [31:0] skid_data;
  logic        accept;
  logic        take;
  logic        input_load;

  // The ready flop cannot see a beat before it is accepted, so a beat that
  // has to wait stays in the input register and the one after it, if any,
  // is caught in the skid register while ready falls.
  assign accept     = feed_in_valid && feed_in_ready;
  assign input_load = !input_valid || take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_in_ready <= 1'b0;
      input_valid   <= 1'b0;
      input_type    <= 1'b0;
      input_last    <= 1'b0;
      skid_valid    <= 1'b0;
      skid_type     <= 1'b0;
      skid_last     <= 1'b0;
    end
    else begin
      feed_in_ready <= input_load;
      skid_valid    <= (skid_valid || accept) && input_valid && !take;
      if (input_load) begin
        input_valid <= skid_valid || accept;
        input_type  <= skid_valid ? skid_type : feed_in_type;
        input_last  <= skid_valid ? skid_last : feed_in_last;
      end
      if (!skid_valid) begin
        skid_type <= feed_in_type;
        skid_last <= feed_in_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (input_load)
      input_data <= skid_valid ? skid_data : feed_in_data;
    if (!skid_valid)
      skid_data <= feed_in_data;
  end

  // ---------------------------------------------------------------------------
  // Beat classification
  // ---------------------------------------------------------------------------

  logic [1:0] mode;
  logic       discard_type;
  logic [5:0] beat_count;
  logic [3:0] opcode;

  logic       continues_frame;
  logic       continues_packet;
  logic       discards;
  logic       starts_new;
  logic       starts_frame;
  logic       header;
  logic       frame_beat;
  logic [5:0] feed_number;
  logic       frame_final;
  logic       frame_error;
  logic       frame_broken;
  logic       packet_broken;
  logic       payload_final;
  logic       payload_error;
  logic       weight_done;

  logic       op_weight;
  logic       op_control;
  logic       op_swap;
  logic       op_status;
  logic       op_single;
  logic       control_bad;
  logic       header_error;

  assign opcode = input_data[31:28];

  assign continues_frame  = (mode == MODE_FRAME) && !input_type;
  assign continues_packet = (mode == MODE_PACKET) && input_type;
  assign discards         = (mode == MODE_DISCARD) && (input_type == discard_type);
  assign starts_new       = !(continues_frame || continues_packet || discards);
  assign starts_frame     = starts_new && !input_type;
  assign header           = starts_new && input_type;

  // Frame beats
  assign frame_beat    = starts_frame || continues_frame;
  assign feed_number   = continues_frame ? beat_count : 6'd0;
  assign frame_final   = continues_frame && (beat_count == 6'd63);
  assign frame_error   = frame_beat && (input_last != frame_final);
  assign frame_broken  = (mode == MODE_FRAME) && input_type;

  // WEIGHT payload beats
  assign packet_broken = (mode == MODE_PACKET) && !input_type;
  assign payload_final = beat_count[1:0] == 2'd3;
  assign payload_error = continues_packet && (input_last != payload_final);
  assign weight_done   = continues_packet && input_last && payload_final;

  // Headers
  assign op_weight    = opcode == OP_WEIGHT;
  assign op_control   = opcode == OP_CONTROL;
  assign op_swap      = opcode == OP_SWAP;
  assign op_status    = opcode == OP_STATUS;
  assign op_single    = op_control || op_swap || op_status;
  assign control_bad  = (input_data[8:0] > 9'd256) || (input_data[20:16] > 5'd16);
  assign header_error = header && (op_weight ? input_last : (!op_single || !input_last || (op_control && control_bad)));

  // ---------------------------------------------------------------------------
  // Stalls
  // ---------------------------------------------------------------------------

  logic [3:0]  write_slot;
  logic        write_slot_free;
  logic [15:0] slot_busy;
  logic        active_bank;
  logic        swap_pending;
  logic        status_pending;
  logic        stall;

  assign stall = (starts_frame && !write_slot_free)
              || (header && (op_weight || op_control || op_swap) && swap_pending)
              || (header && op_status && status_pending);
  assign take  = input_valid && !stall;

  // ---------------------------------------------------------------------------
  // Decoder state
  // ---------------------------------------------------------------------------

  logic [1:0] mode_next;

  always_comb begin
    if (input_last)
      mode_next = MODE_IDLE;
    else if (discards)
      mode_next = MODE_DISCARD;
    else if (frame_beat)
      mode_next = frame_final ? MODE_DISCARD : MODE_FRAME;
    else if (continues_packet)
      mode_next = payload_final ? MODE_DISCARD : MODE_PACKET;
    else
      mode_next = op_weight ? MODE_PACKET : MODE_DISCARD;
  end

  // The discard type is loaded on every beat: it only matters once
  // discarding starts, and it then holds the type of the breaking beat.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode         <= MODE_IDLE;
      discard_type <= 1'b0;
      beat_count   <= 6'd0;
    end
    else if (take) begin
      mode         <= mode_next;
      discard_type <= input_type;
      beat_count   <= starts_new ? {5'd0, starts_frame} : beat_count + 6'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Feed write pipeline
  // ---------------------------------------------------------------------------

  logic feed_write;
  logic complete;
  logic complete_write;

  assign feed_write = take && frame_beat && !frame_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_write_enable <= 4'd0;
      complete_write    <= 1'b0;
    end
    else begin
      feed_write_enable <= {4{feed_write}} & (4'd1 << feed_number[1:0]);
      complete_write    <= complete;
    end
  end

  always_ff @(posedge clk) begin
    if (feed_write) begin
      feed_write_address <= {write_slot, feed_number[5:2]};
      feed_write_data    <= input_data[23:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Frame slots
  // ---------------------------------------------------------------------------

  logic        claim;
  logic        abandon;
  logic [15:0] write_select;
  logic [15:0] written_select;
  logic [15:0] release_select;
  logic [15:0] slot_busy_next;
  logic [15:0] slot_full_next;
  logic [15:0] slot_bank_next;
  logic        active_next;
  logic        swap_exec;
  logic [3:0]  after_slot;

  assign claim    = take && starts_frame && !input_last;
  assign complete = take && frame_beat && input_last && frame_final;
  assign abandon  = take && (frame_broken || (continues_frame && frame_error));

  assign write_select   = 16'd1 << write_slot;
  assign written_select = {16{complete_write}} & (16'd1 << feed_write_address[7:4]);
  assign release_select = ({16{release_empty}} & (16'd1 << release_empty_slot))
                        | ({16{release_last}} & (16'd1 << release_last_slot));

  assign slot_busy_next = (slot_busy | ({16{claim}} & write_select)) & ~({16{abandon}} & write_select) & ~release_select;
  assign slot_full_next = (slot_full | written_select) & ~release_select;
  assign slot_bank_next = complete ? ((slot_bank & ~write_select) | ({16{active_bank}} & write_select)) : slot_bank;

  assign after_slot  = write_slot + 4'd1;
  assign swap_exec   = take && header && op_swap && input_last;
  assign active_next = active_bank ^ swap_exec;

  // The bank bit is given when beat 64 is decoded, in stream order with
  // SWAP, and the slot turns full one edge later, when that beat is written.
  //
  // A swap stays pending while any full slot holds a frame of the old bank.
  // A slot is freed only after its last read, so this also covers the
  // frame's words still ahead of the feed address stage.
  //
  // The free flag of the next slot to claim is kept in a register, to keep
  // the slot lookup off the decode path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot      <= 4'd0;
      write_slot_free <= 1'b1;
      slot_busy       <= 16'd0;
      slot_full       <= 16'd0;
      slot_bank       <= 16'd0;
      active_bank     <= 1'b0;
      swap_pending    <= 1'b0;
    end
    else begin
      write_slot      <= complete ? after_slot : write_slot;
      write_slot_free <= complete ? !slot_busy_next[after_slot] : !slot_busy_next[write_slot];
      slot_busy       <= slot_busy_next;
      slot_full       <= slot_full_next;
      slot_bank       <= slot_bank_next;
      active_bank     <= active_next;
      swap_pending    <= |(slot_full_next & (slot_bank_next ^ {16{active_next}}));
    end
  end

  // ---------------------------------------------------------------------------
  // Control registers
  // ---------------------------------------------------------------------------

  logic control_write;

  assign control_write = take && header && op_control && input_last && !control_bad;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      length_a <= 9'd0;
      length_b <= 9'd0;
      shift_a  <= 5'd0;
      shift_b  <= 5'd0;
    end
    else if (control_write) begin
      if (active_bank) begin
        length_a <= input_data[8:0];
        shift_a  <= input_data[20:16];
      end
      else begin
        length_b <= input_data[8:0];
        shift_b  <= input_data[20:16];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Weight word assembly
  // ---------------------------------------------------------------------------

  // The word register drives the weight SRAM inputs directly. The next
  // WEIGHT can change it no earlier than the edge at which the SRAM takes
  // the previous word. Each beat's slice is written by a case item, since
  // the Yosys front end kept only the first slice of an indexed part-select
  // write here.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_write      <= 1'b0;
      weight_write_bank <= 1'b0;
    end
    else begin
      weight_write      <= take && weight_done;
      weight_write_bank <= !active_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (take && header && op_weight)
      weight_write_address <= input_data[7:0];
    if (take && continues_packet) begin
      case (beat_count[1:0])
        2'd0:    weight_word[31:0]   <= input_data;
        2'd1:    weight_word[63:32]  <= input_data;
        2'd2:    weight_word[95:64]  <= input_data;
        default: weight_word[127:96] <= input_data;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Status request
  // ---------------------------------------------------------------------------

  logic status_exec;
  logic snapshot;

  // The snapshot is taken one edge after the STATUS executes, so it holds
  // every event up to and including that beat's own, such as the drop of a
  // frame that the header broke. The request waits for it.
  assign status_exec    = take && header && op_status && input_last;
  assign status_request = status_pending && !snapshot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_pending <= 1'b0;
      snapshot       <= 1'b0;
    end
    else begin
      status_pending <= status_exec || (status_pending && !status_done);
      snapshot       <= status_exec;
    end
  end

  // ---------------------------------------------------------------------------
  // Status counters and snapshot
  // ---------------------------------------------------------------------------

  // Counter order matches the status words, low half first
  logic [7:0]  counter_event;
  logic [15:0] counter       [8];
  logic        counter_enable;
  logic        counter_clk;
  logic [4:0]  occupancy;

  assign counter_event[0] = frame_issued;
  assign counter_event[1] = complete;
  assign counter_event[2] = take && (packet_broken || payload_error || header_error);
  assign counter_event[3] = take && (frame_broken || frame_error);
  assign counter_event[4] = forced_end;
  assign counter_event[5] = bank_conflict;
  assign counter_event[6] = out_saturated;
  assign counter_event[7] = acc_saturated;

  assign counter_enable = (|counter_event) || snapshot;

  chukar_clock_gate counter_gate (
    .clk         (clk),
    .enable      (counter_enable),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  always_ff @(posedge counter_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 8; index++)
        counter[index] <= 16'd0;
    end
    else begin
      for (int index = 0; index < 8; index++)
        if (counter_event[index])
          counter[index] <= counter[index] + 16'd1;
    end
  end

  always_comb begin
    occupancy = 5'd0;
    for (int slot = 0; slot < 16; slot++)
      occupancy = occupancy + {4'd0, slot_busy[slot]};
  end

  always_ff @(posedge counter_clk) begin
    if (snapshot) begin
      for (int index = 0; index < 8; index++)
        status_counters[16*index +: 16] <= counter[index];
      status_occupancy    <= occupancy;
      status_active_bank  <= active_bank;
      status_swap_pending <= swap_pending;
    end
  end

endmodule
