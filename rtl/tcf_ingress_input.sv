module tcf_ingress_input (
  input  logic        clk,
  input  logic        reset,

  input  logic        ing_valid,
  input  logic [63:0] ing_data,
  input  logic [29:0] ing_side,
  output logic        ing_ready,

  input  logic        accept,
  output logic        word_valid,
  output logic [63:0] word_data,
  output logic [29:0] word_side,
  output logic        wake
);

  logic ready;

  // port registers
  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= ing_valid && ready;
    end
  end

  always_ff @(posedge clk) begin
    if (ready) begin
      word_data <= ing_data;
      word_side <= ing_side;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
    end else begin
      ready <= accept;
    end
  end

  // gated by the synchronized core reset, which asserts asynchronously, so that ing_ready is
  // low at the first edge of a reset as well
  assign ing_ready = ready && !reset;

  // wake enable of the ingress gate, set through the reset so the region sees it
  always_ff @(posedge clk) begin
    wake <= ing_valid || reset;
  end

endmodule
