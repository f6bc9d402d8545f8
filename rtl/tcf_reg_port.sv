module tcf_reg_port (
  input  logic        clk,
  input  logic        reset,

  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  logic acknowledge_sync;
  logic acknowledged;
  logic request_start;

  tcf_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk   (clk),
    .reset (reset),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // a new request waits until the previous handshake has fully ended on both sides
  assign request_start = cfg_req && !request && !acknowledge_sync && !acknowledged;

  // request towards core_clk
  always_ff @(posedge clk) begin
    if (reset) begin
      request <= 1'b0;
    end else if (request_start) begin
      request <= 1'b1;
    end else if (!cfg_req) begin
      request <= 1'b0;
    end
  end

  // no reset here, because the core side may still sample the access after a reg reset
  always_ff @(posedge clk) begin
    if (request_start) begin
      request_write   <= cfg_we;
      request_address <= cfg_addr[11:2];
      request_wdata   <= cfg_wdata;
    end
  end

  // acknowledge and read data towards the host
  always_ff @(posedge clk) begin
    if (reset) begin
      acknowledged <= 1'b0;
    end else begin
      acknowledged <= acknowledge_sync && (acknowledged || request);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_rdata <= '0;
    end else if (acknowledge_sync && request && !acknowledged) begin
      cfg_rdata <= read_data;
    end
  end

  // gated by the synchronized reg reset, which asserts asynchronously, so that cfg_ack is low
  // at the first edge of a reset as well
  assign cfg_ack = acknowledged && !reset;

endmodule
