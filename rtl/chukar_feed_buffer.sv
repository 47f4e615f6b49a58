// ----------------------------------------------------------------------------
// chukar_feed_buffer.sv : four feed banks of sixteen frame slots
// ----------------------------------------------------------------------------

module chukar_feed_buffer (
  input  logic        clk,
  input  logic        scan_en,

  input  logic [3:0]  write_enable,
  input  logic [7:0]  write_address,
  input  logic [23:0] write_data,

  input  logic [3:0]  read_enable,
  input  logic [31:0] read_address,
  output logic [95:0] bank_sample
);

  // Sample bits 31 to 24 are ignored at the input, so they are neither
  // stored nor captured.
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [31:0] read_data;

    chukar_sram_2p feed_ram (
      .clk           (clk),
      .scan_en       (scan_en),
      .write_enable  (write_enable[bank]),
      .write_address (write_address),
      .write_data    ({8'd0, write_data}),
      .read_enable   (read_enable[bank]),
      .read_address  (read_address[8*bank +: 8]),
      .read_data     (read_data)
    );

    // Stage 3 capture, straight from the macro output
    always_ff @(posedge clk) begin
      bank_sample[24*bank +: 24] <= read_data[23:0];
    end
  end

endmodule
