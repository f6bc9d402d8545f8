module tcf_header_fifo (
  input  logic        write_clk,
  input  logic        read_clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        write_enable,
  input  logic [27:0] write_entry,
  output logic [3:0]  write_free,
  input  logic        read_pop,
  input  logic        read_drop,
  input  logic        read_release,
  input  logic        flush,
  output logic [27:0] head_entry,
  output logic [3:0]  read_count
);

  wire  [27:0] entries [0:7];
  logic [3:0]  write_pointer;
  logic [3:0]  write_pointer_next;
  logic [3:0]  read_pointer;
  logic [3:0]  read_pointer_next;
  logic [3:0]  read_pointer_step;
  logic [3:0]  release_pointer;
  logic [3:0]  release_pointer_next;
  logic [2:0]  head_index;

  // write side
  assign write_pointer_next = write_pointer + {3'd0, write_enable};

  // each entry has a clock gate of its own, opened only for the write to it, so the entries
  // load without a hold multiplexer and draw no clock power between writes
  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic        entry_clk;
    logic [27:0] entry;

    tcf_clock_gate u_gate (
      .clk         (write_clk),
      .enable      (write_enable && (write_pointer[2:0] == 3'(e))),
      .test_enable (test_enable),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= write_entry;
    end

    assign entries[e] = entry;
  end

  always_ff @(posedge write_clk) begin
    if (reset) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer_next;
    end
  end

  // free count from both pointers as they stand, not registered on the ingress gate, because
  // that gate may be stopped while the builder empties the store. a popped entry is released
  // only when the builder starts to send its last step, so a line reset can still return to it
  assign write_free = 4'd8 - (write_pointer - release_pointer);

  // read side
  assign release_pointer_next = release_pointer + {3'd0, read_release} + {3'd0, read_drop};
  assign read_pointer_step = read_pointer + {3'd0, read_pop || read_drop};
  assign read_pointer_next = flush ? release_pointer_next : read_pointer_step;

  // a pop shows the following entry in its own cycle. a drop does not, since it comes only
  // with a line reset, when the head is not read, and this keeps the reset off the head mux
  assign head_index = read_pointer[2:0] + {2'd0, read_pop};
  assign head_entry = entries[head_index];

  // read_count is stale at the first edge after the builder gate opens and after a flush. The
  // builder waits for a swap then and reads the count only several edges later, so this is
  // harmless
  always_ff @(posedge read_clk) begin
    if (reset) begin
      read_pointer <= '0;
      release_pointer <= '0;
      read_count <= '0;
    end else begin
      read_pointer <= read_pointer_next;
      release_pointer <= release_pointer_next;
      read_count <= write_pointer - read_pointer_step;
    end
  end

endmodule
