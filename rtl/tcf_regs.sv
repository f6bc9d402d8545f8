module tcf_regs #(
  parameter int FIFO_DEPTH = 8
) (
  input  logic             clk,
  input  logic             reset,

  input  logic             request,
  input  logic             request_write,
  input  logic [9:0]       request_address,
  input  logic [31:0]      request_wdata,
  output logic             acknowledge,
  output logic [31:0]      read_data,

  output logic [3:0]       lit,
  output logic [3:0]       write_bank,
  output logic [3:0]       map_request,
  output logic             access_write,
  output logic [5:0]       access_entry,
  output logic [27:0]      access_data,
  input  logic [3:0]       map_done,
  input  logic [3:0][27:0] map_rdata,

  input  logic [3:0]       running,
  input  logic [3:0]       active_bank,
  input  logic [3:0]       armed,
  input  logic [3:0]       started,
  input  logic [3:0][15:0] frame_count,
  input  logic [3:0][31:0] sdu_count,
  input  logic [3:0][31:0] codeword_count,
  input  logic [3:0][31:0] map_error_count,
  input  logic [3:0][15:0] drop_count,
  input  logic [3:0]       map_range_event,
  input  logic [3:0]       map_long_event,
  input  logic [3:0]       map_short_event,
  input  logic [3:0]       sdu_drop_event
);

  localparam logic [31:0] ID_VALUE = 32'h5443_4601;
  localparam logic [31:0] PARAMS_VALUE = {8'd0, 8'd64, 8'd4, 8'(FIFO_DEPTH)};

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    MAP_ACCESS,
    ACKNOWLEDGE
  } access_state_t;

  access_state_t state;
  logic          request_sync;

  logic [9:0]    access_address;
  logic [31:0]   access_wdata;

  logic          select_global;
  logic          select_port;
  logic          select_map;
  logic [1:0]    port_index;
  logic [2:0]    port_register;
  logic [3:0]    port_select;
  logic [3:0]    map_select;

  logic [31:0]   scratch;
  logic [3:0][3:0] flags;
  logic [31:0]   register_value;
  logic [3:0][31:0] port_value;

  // no reset, so that a handshake keeps its request level across a core reset
  tcf_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (request),
    .q     (request_sync)
  );

  // address decode from the held access
  assign select_global = (access_address[9:6] == 4'h0);
  assign select_port   = (access_address[9:5] == 5'b00010);
  assign select_map    = (access_address[9:8] == 2'b01);
  assign port_index    = select_map ? access_address[7:6] : access_address[4:3];
  assign port_register = access_address[2:0];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      port_select[p] = select_port && (port_index == 2'(p));
      map_select[p]  = select_map && (port_index == 2'(p));
    end
  end

  // map access fields keep the access_ names that the crossing constraints match
  assign access_entry = access_address[5:0];
  assign access_data  = access_wdata[27:0];

  // access sequence. A core reset ends every access but an acknowledged one, whose acknowledge
  // and read data stay until the request falls, because reg_clk may still be sampling them
  always_ff @(posedge clk) begin
    if (reset) begin
      map_request <= '0;
      if (state != ACKNOWLEDGE || !request_sync) begin
        state       <= IDLE;
        acknowledge <= 1'b0;
      end
    end else begin
      map_request <= '0;
      case (state)
        IDLE: begin
          if (request_sync) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (select_map) begin
            map_request <= map_select;
            state       <= MAP_ACCESS;
          end else if (request_sync) begin
            acknowledge <= 1'b1;
            state       <= ACKNOWLEDGE;
          end else begin
            state <= IDLE;
          end
        end
        MAP_ACCESS: begin
          if (|map_done) begin
            if (request_sync) begin
              acknowledge <= 1'b1;
              state       <= ACKNOWLEDGE;
            end else begin
              state <= IDLE;
            end
          end
        end
        ACKNOWLEDGE: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            state       <= IDLE;
          end
        end
      endcase
    end
  end

  // held access
  always_ff @(posedge clk) begin
    if (reset) begin
      access_write   <= 1'b0;
      access_address <= '0;
      access_wdata   <= '0;
    end else if (state == IDLE && request_sync) begin
      access_write   <= request_write;
      access_address <= request_address;
      access_wdata   <= request_wdata;
    end
  end

  // configuration writes
  always_ff @(posedge clk) begin
    if (reset) begin
      scratch    <= '0;
      lit        <= '0;
      write_bank <= '0;
    end else if (state == DECODE && access_write) begin
      if (select_global && access_address[5:0] == 6'd2) begin
        scratch <= access_wdata;
      end
      for (int p = 0; p < 4; p++) begin
        if (port_select[p] && port_register == 3'd0) begin
          lit[p]        <= access_wdata[0];
          write_bank[p] <= access_wdata[1];
        end
      end
    end
  end

  // write-one-to-clear flags
  always_ff @(posedge clk) begin
    if (reset) begin
      flags <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        logic [3:0] clear;
        logic [3:0] events;
        clear  = (state == DECODE && access_write && port_select[p] && port_register == 3'd2) ? access_wdata[3:0] : 4'h0;
        events = {sdu_drop_event[p], map_short_event[p], map_long_event[p], map_range_event[p]};
        flags[p] <= (flags[p] & ~clear) | events;
      end
    end
  end

  // read multiplexer
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      case (port_register)
        3'd0:    port_value[p] = {30'd0, write_bank[p], lit[p]};
        3'd1:    port_value[p] = {frame_count[p], 12'd0, started[p], armed[p], active_bank[p], running[p]};
        3'd2:    port_value[p] = {28'd0, flags[p]};
        3'd3:    port_value[p] = sdu_count[p];
        3'd4:    port_value[p] = codeword_count[p];
        3'd5:    port_value[p] = map_error_count[p];
        3'd6:    port_value[p] = {16'd0, drop_count[p]};
        default: port_value[p] = 32'd0;
      endcase
    end
  end

  always_comb begin
    register_value = 32'd0;
    if (select_global) begin
      case (access_address[5:0])
        6'd0:    register_value = ID_VALUE;
        6'd1:    register_value = PARAMS_VALUE;
        6'd2:    register_value = scratch;
        default: register_value = 32'd0;
      endcase
    end
    for (int p = 0; p < 4; p++) begin
      if (port_select[p]) begin
        register_value = port_value[p];
      end
    end
  end

  // read data has no reset and changes only in an access, never under a raised acknowledge
  always_ff @(posedge clk) begin
    if (state == DECODE && !access_write) begin
      read_data <= register_value;
    end else if (state == MAP_ACCESS && !access_write) begin
      for (int p = 0; p < 4; p++) begin
        if (map_done[p]) begin
          read_data <= {4'd0, map_rdata[p]};
        end
      end
    end
  end

endmodule
