module tcf_line_out (
  input  logic        clk,
  input  logic        reset,

  input  logic        fifo_hold,
  input  logic        fifo_empty,
  input  logic [63:0] fifo_data,
  input  logic        fifo_first,
  input  logic        fifo_last,
  output logic        fifo_read,

  output logic [63:0] enc_data,
  output logic        enc_valid,
  output logic        enc_first,
  output logic        enc_last,
  input  logic        enc_ready,
  input  logic        enc_frame,

  output logic        frame_toggle
);

  logic load;
  logic valid;

  assign load = !valid || enc_ready;
  assign fifo_read = load;

  // encoder registers
  always_ff @(posedge clk) begin
    if (reset || fifo_hold) begin
      valid     <= 1'b0;
      enc_first <= 1'b0;
      enc_last  <= 1'b0;
    end else if (load) begin
      valid     <= !fifo_empty;
      enc_first <= fifo_first && !fifo_empty;
      enc_last  <= fifo_last && !fifo_empty;
    end
  end

  // gated by the synchronized line reset, which asserts asynchronously, so that enc_valid is
  // low at the first edge of a reset as well
  assign enc_valid = valid && !reset;

  // the data register follows the FIFO head whenever it may change, so enc_ready reaches its
  // enables through one gate; the word is only used together with enc_valid
  always_ff @(posedge clk) begin
    if (load) begin
      enc_data <= fifo_data;
    end
  end

  // frame strobe toggle
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_toggle <= 1'b0;
    end else if (enc_frame) begin
      frame_toggle <= !frame_toggle;
    end
  end

endmodule
