module tcf_port #(
  parameter int FIFO_DEPTH = 6
) (
  input  logic        core_clk,
  input  logic        line_clk,
  input  logic        core_reset,
  input  logic        line_reset,
  input  logic        line_reset_core,
  input  logic        scan_en,

  input  logic        ing_valid,
  input  logic [63:0] ing_data,
  input  logic [29:0] ing_side,
  output logic        ing_ready,

  output logic [63:0] enc_data,
  output logic        enc_valid,
  output logic        enc_first,
  output logic        enc_last,
  input  logic        enc_ready,
  input  logic        enc_frame,

  input  logic        lit,
  input  logic        write_bank,
  input  logic        map_request,
  input  logic        map_write,
  input  logic [5:0]  map_entry,
  input  logic [27:0] map_wdata,
  output logic        map_done,
  output logic [27:0] map_rdata,

  output logic        running,
  output logic        active_bank,
  output logic        armed,
  output logic        started,
  output logic [15:0] frame_count,
  output logic [31:0] sdu_count,
  output logic [31:0] codeword_count,
  output logic [31:0] map_error_count,
  output logic [15:0] drop_count,
  output logic        map_range_event,
  output logic        map_long_event,
  output logic        map_short_event,
  output logic        sdu_drop_event
);

  logic ingress_clk;
  logic builder_clk;
  logic ingress_enable;
  logic builder_enable;
  logic port_line_reset;

  // ingress input and wake
  logic        accept;
  logic        word_valid;
  logic [63:0] word_data;
  logic [29:0] word_side;
  logic        wake;
  logic        ingress_busy;

  // ingress to queues and header stores
  logic [3:0][7:0] queue_free;
  logic [3:0][3:0] header_free;
  logic [3:0]      queue_write;
  logic [63:0]     queue_data;
  logic [3:0]      header_write;
  logic [27:0]     header_entry;

  // builder to queues and header stores
  logic [3:0]         header_pop;
  logic [3:0]         header_drop;
  logic [3:0]         header_release;
  logic [3:0][27:0]   head_entry;
  logic [3:0][3:0]    header_count;
  logic [3:0]         queue_read;
  logic [3:0]         queue_advance;
  logic [3:0][63:0]   queue_data_out;
  logic [3:0]         queue_alloc;
  logic [7:0]         alloc_words;
  logic [3:0]         queue_discard;
  logic [3:0][9:0]    discard_words;
  logic [3:0][7:0]    untaken_words;
  logic [3:0]         queue_in_flight;
  logic [3:0]         queue_held;
  logic [3:0]         queue_discarding;
  logic [3:0][7:0]    queue_level;
  logic [3:0]         queue_arrived;

  // builder to map
  logic        entry_read;
  logic [5:0]  entry_index;
  logic        entry_valid;
  logic [27:0] entry_data;
  logic        swap;
  logic        builder_idle;

  // builder to align
  logic        piece_valid;
  logic [63:0] piece_data;
  logic        piece_two;
  logic        piece_first;
  logic        piece_last;
  logic        piece_ready;
  logic        align_empty;
  logic        codeword_written;

  // align to line FIFO
  logic        fifo_room;
  logic        fifo_write;
  logic [63:0] fifo_data;
  logic        fifo_first;
  logic        fifo_last;

  // line FIFO to line output
  logic        fifo_read;
  logic        fifo_empty;
  logic        fifo_hold;
  logic [63:0] fifo_read_data;
  logic        fifo_read_first;
  logic        fifo_read_last;
  logic        frame_toggle;

  // counters and events
  logic [31:0] sdu_total;
  logic [31:0] codeword_total;
  logic [15:0] range_count;
  logic [7:0]  short_count;
  logic [7:0]  long_count;
  logic        range_toggle;
  logic        short_toggle;
  logic        range_seen;
  logic        short_seen;

  // port copy of the line reset, so the top synchronizer drives only this register and the
  // map's strobe mask of each port, and not every port's flush and clear logic. it moves both
  // edges of a line reset one core_clk cycle later.
  // keep stops flat synthesis from merging the four port copies into one
  (* keep *) always_ff @(posedge core_clk) begin
    if (core_reset) begin
      port_line_reset <= 1'b1;
    end else begin
      port_line_reset <= line_reset_core;
    end
  end

  // read copies of the statistics counters, so that each counter's increment logic stays
  // beside it and only a register-to-register path reaches the register block. a read
  // returns the count one core_clk cycle old
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      sdu_count      <= '0;
      codeword_count <= '0;
    end else begin
      sdu_count      <= sdu_total;
      codeword_count <= codeword_total;
    end
  end

  // regional gates
  assign ingress_enable = wake || ingress_busy;

  // a discard left by a line reset keeps the builder region clocked on an unlit port,
  // so the rest of a dropped frame leaves the queue as it arrives
  always_ff @(posedge core_clk) begin
    builder_enable <= running || core_reset || port_line_reset || (|queue_discarding);
  end

  tcf_clock_gate u_ingress_gate (
    .clk         (core_clk),
    .enable      (ingress_enable),
    .test_enable (scan_en),
    .gclk        (ingress_clk)
  );

  tcf_clock_gate u_builder_gate (
    .clk         (core_clk),
    .enable      (builder_enable),
    .test_enable (scan_en),
    .gclk        (builder_clk)
  );

  // ingress
  tcf_ingress_input u_ingress_input (
    .clk        (core_clk),
    .reset      (core_reset),
    .ing_valid  (ing_valid),
    .ing_data   (ing_data),
    .ing_side   (ing_side),
    .ing_ready  (ing_ready),
    .accept     (accept),
    .word_valid (word_valid),
    .word_data  (word_data),
    .word_side  (word_side),
    .wake       (wake)
  );

  tcf_ingress u_ingress (
    .clk          (ingress_clk),
    .reset        (core_reset),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .word_side    (word_side),
    .accept       (accept),
    .busy         (ingress_busy),
    .queue_free   (queue_free),
    .header_free  (header_free),
    .queue_write  (queue_write),
    .queue_data   (queue_data),
    .header_write (header_write),
    .header_entry (header_entry),
    .sdu_count    (sdu_total),
    .drop_count   (drop_count),
    .drop_event   (sdu_drop_event)
  );

  // header stores and profile queues
  for (genvar q = 0; q < 4; q++) begin : g_profile
    tcf_header_fifo u_header_fifo (
      .write_clk    (ingress_clk),
      .read_clk     (builder_clk),
      .reset        (core_reset),
      .test_enable  (scan_en),
      .write_enable (header_write[q]),
      .write_entry  (header_entry),
      .write_free   (header_free[q]),
      .read_pop     (header_pop[q]),
      .read_drop    (header_drop[q]),
      .read_release (header_release[q]),
      .flush        (port_line_reset),
      .head_entry   (head_entry[q]),
      .read_count   (header_count[q])
    );

    tcf_queue u_queue (
      .write_clk     (ingress_clk),
      .read_clk      (builder_clk),
      .reset         (core_reset),
      .write_enable  (queue_write[q]),
      .write_data    (queue_data),
      .write_free    (queue_free[q]),
      .read_enable   (queue_read[q]),
      .read_advance  (queue_advance[q]),
      .read_data     (queue_data_out[q]),
      .alloc_enable  (queue_alloc[q]),
      .alloc_words   (alloc_words),
      .discard_load  (queue_discard[q]),
      .discard_words (discard_words[q]),
      .flush         (port_line_reset),
      .untaken_words (untaken_words[q]),
      .in_flight     (queue_in_flight[q]),
      .held          (queue_held[q]),
      .level         (queue_level[q]),
      .arrived       (queue_arrived[q]),
      .discarding    (queue_discarding[q])
    );
  end

  // profile map, lit flag and swap arm
  tcf_map u_map (
    .clk             (core_clk),
    .reset           (core_reset),
    .line_reset      (port_line_reset),
    .line_reset_core (line_reset_core),
    .lit             (lit),
    .write_bank      (write_bank),
    .builder_idle    (builder_idle),
    .running         (running),
    .frame_toggle    (frame_toggle),
    .armed           (armed),
    .swap            (swap),
    .active_bank     (active_bank),
    .started         (started),
    .frame_count     (frame_count),
    .long_count      (long_count),
    .long_event      (map_long_event),
    .entry_read      (entry_read),
    .entry_index     (entry_index),
    .entry_valid     (entry_valid),
    .entry_data      (entry_data),
    .host_request    (map_request),
    .host_write      (map_write),
    .host_entry      (map_entry),
    .host_wdata      (map_wdata),
    .host_done       (map_done),
    .host_rdata      (map_rdata)
  );

  // codeword builder and align window
  tcf_builder u_builder (
    .clk              (builder_clk),
    .reset            (core_reset),
    .test_enable      (scan_en),
    .line_reset       (port_line_reset),
    .lit              (lit),
    .entry_read       (entry_read),
    .entry_index      (entry_index),
    .entry_valid      (entry_valid),
    .entry_data       (entry_data),
    .swap_armed       (armed),
    .swap             (swap),
    .header_pop       (header_pop),
    .header_drop      (header_drop),
    .header_release   (header_release),
    .head_entry       (head_entry),
    .header_count     (header_count),
    .queue_read       (queue_read),
    .queue_advance    (queue_advance),
    .queue_data       (queue_data_out),
    .queue_alloc      (queue_alloc),
    .alloc_words      (alloc_words),
    .queue_discard    (queue_discard),
    .discard_words    (discard_words),
    .untaken_words    (untaken_words),
    .queue_in_flight  (queue_in_flight),
    .queue_held       (queue_held),
    .queue_level      (queue_level),
    .queue_arrived    (queue_arrived),
    .piece_valid      (piece_valid),
    .piece_data       (piece_data),
    .piece_two        (piece_two),
    .piece_first      (piece_first),
    .piece_last       (piece_last),
    .piece_ready      (piece_ready),
    .align_empty      (align_empty),
    .codeword_written (codeword_written),
    .idle             (builder_idle),
    .codeword_count   (codeword_total),
    .range_count      (range_count),
    .short_count      (short_count),
    .range_toggle     (range_toggle),
    .short_toggle     (short_toggle)
  );

  tcf_align u_align (
    .clk              (builder_clk),
    .reset            (core_reset),
    .flush            (port_line_reset),
    .piece_valid      (piece_valid),
    .piece_data       (piece_data),
    .piece_two        (piece_two),
    .piece_first      (piece_first),
    .piece_last       (piece_last),
    .piece_ready      (piece_ready),
    .fifo_room        (fifo_room),
    .fifo_write       (fifo_write),
    .fifo_data        (fifo_data),
    .fifo_first       (fifo_first),
    .fifo_last        (fifo_last),
    .empty            (align_empty),
    .codeword_written (codeword_written)
  );

  // line side
  tcf_line_fifo #(
    .FIFO_DEPTH (FIFO_DEPTH)
  ) u_line_fifo (
    .write_clk   (builder_clk),
    .write_reset (core_reset || port_line_reset),
    .test_enable (scan_en),
    .write_valid (fifo_write),
    .write_ready (fifo_room),
    .write_data  (fifo_data),
    .write_first (fifo_first),
    .write_last  (fifo_last),
    .read_clk    (line_clk),
    .read_reset  (line_reset),
    .read_enable (fifo_read),
    .read_empty  (fifo_empty),
    .read_hold   (fifo_hold),
    .read_data   (fifo_read_data),
    .read_first  (fifo_read_first),
    .read_last   (fifo_read_last)
  );

  tcf_line_out u_line_out (
    .clk          (line_clk),
    .reset        (line_reset),
    .fifo_hold    (fifo_hold),
    .fifo_empty   (fifo_empty),
    .fifo_data    (fifo_read_data),
    .fifo_first   (fifo_read_first),
    .fifo_last    (fifo_read_last),
    .fifo_read    (fifo_read),
    .enc_data     (enc_data),
    .enc_valid    (enc_valid),
    .enc_first    (enc_first),
    .enc_last     (enc_last),
    .enc_ready    (enc_ready),
    .enc_frame    (enc_frame),
    .frame_toggle (frame_toggle)
  );

  // builder events
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      range_seen      <= 1'b0;
      short_seen      <= 1'b0;
      map_range_event <= 1'b0;
      map_short_event <= 1'b0;
    end else begin
      range_seen      <= range_toggle;
      short_seen      <= short_toggle;
      map_range_event <= range_toggle != range_seen;
      map_short_event <= short_toggle != short_seen;
    end
  end

  assign map_error_count = {short_count, long_count, range_count};

endmodule
