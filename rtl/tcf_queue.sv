module tcf_queue (
  input  logic        write_clk,
  input  logic        read_clk,
  input  logic        reset,
  input  logic        write_enable,
  input  logic [63:0] write_data,
  output logic [7:0]  write_free,
  input  logic        read_enable,
  input  logic        read_advance,
  output logic [63:0] read_data,
  input  logic        alloc_enable,
  input  logic [7:0]  alloc_words,
  input  logic        discard_load,
  input  logic [9:0]  discard_words,
  input  logic        flush,
  input  logic [7:0]  untaken_words,
  input  logic        in_flight,
  input  logic        held,
  output logic [7:0]  level,
  output logic        arrived,
  output logic        discarding
);

  logic [7:0] write_pointer;
  logic [7:0] write_pointer_next;
  logic [7:0] write_seen;
  logic [7:0] alloc_pointer;
  logic [7:0] alloc_pointer_next;
  logic [7:0] alloc_pointer_step;
  logic [7:0] read_pointer;
  logic [7:0] read_pointer_next;
  logic [9:0] discard;
  logic [9:0] discard_next;
  logic       skip;

  tcf_sram_2p_128x64 u_sram (
    .wclk  (write_clk),
    .we    (write_enable),
    .waddr (write_pointer[6:0]),
    .wdata (write_data),
    .rclk  (read_clk),
    .re    (read_enable),
    .raddr (read_pointer[6:0]),
    .rdata (read_data)
  );

  // write side
  assign write_pointer_next = write_pointer + {7'd0, write_enable};

  always_ff @(posedge write_clk) begin
    if (reset) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer_next;
    end
  end

  // free count from both pointers as they stand, not registered on the ingress gate, because
  // that gate may be stopped while the builder empties the queue. a word read for a step whose
  // header is not yet in the align window stays held, since a line reset reads it again
  assign write_free = 8'd128 - (write_pointer - read_pointer) - {7'd0, held};

  // discard of a dropped frame, one word a cycle as the words arrive
  assign skip = (discard != 10'd0) && (alloc_pointer != write_pointer);
  assign discard_next = discard_load ? discard_words : discard - {9'd0, skip};
  assign discarding = discard != 10'd0;

  // allocation and read pointers. a flush returns the words of every step whose header has not
  // entered the align window: from the first such step in flight, else those not yet taken
  assign alloc_pointer_step = alloc_pointer + (alloc_enable ? alloc_words : 8'd0) + {7'd0, skip};
  assign alloc_pointer_next = !flush ? alloc_pointer_step :
                              in_flight ? read_pointer - {7'd0, held} : alloc_pointer_step - untaken_words;
  assign read_pointer_next = flush ? alloc_pointer_next : read_pointer + {7'd0, read_advance} + {7'd0, skip};

  // level and arrived are stale at the first edge after the builder gate opens, and level is 0
  // through a flush. The builder waits for a swap then and reads them only several edges later,
  // so this is harmless
  always_ff @(posedge read_clk) begin
    if (reset) begin
      alloc_pointer <= '0;
      read_pointer <= '0;
      write_seen <= '0;
      discard <= '0;
      level <= '0;
      arrived <= 1'b0;
    end else begin
      alloc_pointer <= alloc_pointer_next;
      read_pointer <= read_pointer_next;
      write_seen <= write_pointer;
      discard <= discard_next;
      level <= (flush || (discard - {9'd0, skip} != 10'd0)) ? 8'd0 : write_pointer - alloc_pointer_step;
      arrived <= (write_pointer != write_seen) && (discard == 10'd0) && !discard_load;
    end
  end

endmodule
