// ----------------------------------------------------------------------------
// chukar_bfn.sv : feed-cluster multibeam combiner, top level
// ----------------------------------------------------------------------------

module chukar_bfn (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        feed_in_valid,
  output logic        feed_in_ready,
  input  logic        feed_in_type,
  input  logic        feed_in_last,
  input  logic [31:0] feed_in_data,
  output logic        beam_out_valid,
  input  logic        beam_out_ready,
  output logic        beam_out_type,
  output logic        beam_out_last,
  output logic [5:0]  beam_out_beam,
  output logic [31:0] beam_out_data
);

  // Scan chains are stitched by the flow, which also connects scan_in
  assign scan_out = 8'd0;

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------

  logic rst_n_sync;

  chukar_reset_sync reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (rst_n_sync)
  );

  // ---------------------------------------------------------------------------
  // Ingest
  // ---------------------------------------------------------------------------

  logic [3:0]   feed_write_enable;
  logic [7:0]   feed_write_address;
  logic [23:0]  feed_write_data;
  logic         weight_write;
  logic         weight_write_bank;
  logic [7:0]   weight_write_address;
  logic [127:0] weight_word;
  logic [8:0]   length_a;
  logic [8:0]   length_b;
  logic [4:0]   shift_a;
  logic [4:0]   shift_b;
  logic [15:0]  slot_full;
  logic [15:0]  slot_bank;
  logic         release_empty;
  logic [3:0]   release_empty_slot;
  logic         release_last;
  logic [3:0]   release_last_slot;
  logic         frame_issued;
  logic         forced_end;
  logic         bank_conflict;
  logic         acc_saturated;
  logic         out_saturated;
  logic         status_request;
  logic         status_done;
  logic [127:0] status_counters;
  logic [4:0]   status_occupancy;
  logic         status_active_bank;
  logic         status_swap_pending;

  chukar_ingest ingest (
    .clk                  (clk),
    .rst_n                (rst_n_sync),
    .scan_en              (scan_en),
    .feed_in_valid        (feed_in_valid),
    .feed_in_ready        (feed_in_ready),
    .feed_in_type         (feed_in_type),
    .feed_in_last         (feed_in_last),
    .feed_in_data         (feed_in_data),
    .feed_write_enable    (feed_write_enable),
    .feed_write_address   (feed_write_address),
    .feed_write_data      (feed_write_data),
    .weight_write         (weight_write),
    .weight_write_bank    (weight_write_bank),
    .weight_write_address (weight_write_address),
    .weight_word          (weight_word),
    .length_a             (length_a),
    .length_b             (length_b),
    .shift_a              (shift_a),
    .shift_b              (shift_b),
    .slot_full            (slot_full),
    .slot_bank            (slot_bank),
    .release_empty        (release_empty),
    .release_empty_slot   (release_empty_slot),
    .release_last         (release_last),
    .release_last_slot    (release_last_slot),
    .frame_issued         (frame_issued),
    .forced_end           (forced_end),
    .bank_conflict        (bank_conflict),
    .acc_saturated        (acc_saturated),
    .out_saturated        (out_saturated),
    .status_request       (status_request),
    .status_done          (status_done),
    .status_counters      (status_counters),
    .status_occupancy     (status_occupancy),
    .status_active_bank   (status_active_bank),
    .status_swap_pending  (status_swap_pending)
  );

  // ---------------------------------------------------------------------------
  // Weight-list sequencer
  // ---------------------------------------------------------------------------

  logic        fifo_read;
  logic        feed_valid;
  logic [3:0]  feed_slot;
  logic [23:0] feed_index;
  logic [47:0] lane_weight_i;
  logic [47:0] lane_weight_q;
  logic        lane_enable;
  logic        group_valid;
  logic        group_first;
  logic        group_end;
  logic        group_list_end;
  logic [5:0]  group_beam;
  logic [4:0]  group_shift;

  chukar_weight_seq weight_seq (
    .clk                  (clk),
    .rst_n                (rst_n_sync),
    .scan_en              (scan_en),
    .slot_full            (slot_full),
    .slot_bank            (slot_bank),
    .length_a             (length_a),
    .length_b             (length_b),
    .shift_a              (shift_a),
    .shift_b              (shift_b),
    .release_empty        (release_empty),
    .release_empty_slot   (release_empty_slot),
    .release_last         (release_last),
    .release_last_slot    (release_last_slot),
    .frame_issued         (frame_issued),
    .forced_end           (forced_end),
    .weight_write         (weight_write),
    .weight_write_bank    (weight_write_bank),
    .weight_write_address (weight_write_address),
    .weight_word          (weight_word),
    .fifo_read            (fifo_read),
    .feed_valid           (feed_valid),
    .feed_slot            (feed_slot),
    .feed_index           (feed_index),
    .lane_weight_i        (lane_weight_i),
    .lane_weight_q        (lane_weight_q),
    .lane_enable          (lane_enable),
    .group_valid          (group_valid),
    .group_first          (group_first),
    .group_end            (group_end),
    .group_list_end       (group_list_end),
    .group_beam           (group_beam),
    .group_shift          (group_shift)
  );

  // ---------------------------------------------------------------------------
  // Crossbar and feed buffer
  // ---------------------------------------------------------------------------

  logic [3:0]  read_enable;
  logic [31:0] read_address;
  logic [95:0] bank_sample;
  logic [95:0] lane_sample;

  chukar_crossbar crossbar (
    .clk           (clk),
    .rst_n         (rst_n_sync),
    .feed_valid    (feed_valid),
    .feed_slot     (feed_slot),
    .feed_index    (feed_index),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .bank_conflict (bank_conflict),
    .bank_sample   (bank_sample),
    .lane_sample   (lane_sample)
  );

  chukar_feed_buffer feed_buffer (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (feed_write_enable),
    .write_address (feed_write_address),
    .write_data    (feed_write_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .bank_sample   (bank_sample)
  );

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  logic        lane_clk;
  logic [99:0] products_i;
  logic [99:0] products_q;

  chukar_clock_gate lane_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    chukar_lane multiply_lane (
      .clk       (lane_clk),
      .sample_i  (lane_sample[24*lane+12 +: 12]),
      .sample_q  (lane_sample[24*lane +: 12]),
      .weight_i  (lane_weight_i[12*lane +: 12]),
      .weight_q  (lane_weight_q[12*lane +: 12]),
      .product_i (products_i[25*lane +: 25]),
      .product_q (products_q[25*lane +: 25])
    );
  end

  // ---------------------------------------------------------------------------
  // Adder tree and accumulator
  // ---------------------------------------------------------------------------

  logic        tree_clk;
  logic        result_valid;
  logic [5:0]  result_beam;
  logic        result_last;
  logic [31:0] result_data;

  chukar_clock_gate tree_gate (
    .clk         (clk),
    .enable      (group_valid),
    .test_enable (scan_en),
    .gated_clk   (tree_clk)
  );

  chukar_accumulator beam_accumulator (
    .clk            (clk),
    .tree_clk       (tree_clk),
    .rst_n          (rst_n_sync),
    .group_valid    (group_valid),
    .group_first    (group_first),
    .group_end      (group_end),
    .group_list_end (group_list_end),
    .group_beam     (group_beam),
    .group_shift    (group_shift),
    .products_i     (products_i),
    .products_q     (products_q),
    .result_valid   (result_valid),
    .result_beam    (result_beam),
    .result_last    (result_last),
    .result_data    (result_data),
    .acc_saturated  (acc_saturated),
    .out_saturated  (out_saturated)
  );

  // ---------------------------------------------------------------------------
  // Output
  // ---------------------------------------------------------------------------

  chukar_output output_stage (
    .clk                 (clk),
    .rst_n               (rst_n_sync),
    .scan_en             (scan_en),
    .result_valid        (result_valid),
    .result_beam         (result_beam),
    .result_last         (result_last),
    .result_data         (result_data),
    .status_request      (status_request),
    .status_counters     (status_counters),
    .status_occupancy    (status_occupancy),
    .status_active_bank  (status_active_bank),
    .status_swap_pending (status_swap_pending),
    .status_done         (status_done),
    .fifo_read           (fifo_read),
    .beam_out_valid      (beam_out_valid),
    .beam_out_ready      (beam_out_ready),
    .beam_out_type       (beam_out_type),
    .beam_out_last       (beam_out_last),
    .beam_out_beam       (beam_out_beam),
    .beam_out_data       (beam_out_data)
  );

endmodule
