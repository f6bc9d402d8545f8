module tcf_builder (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         line_reset,
  input  logic         lit,
  output logic         entry_read,
  output logic [5:0]   entry_index,
  input  logic         entry_valid,
  input  logic [27:0]  entry_data,
  input  logic         swap_armed,
  output logic         swap,
  output logic [3:0]   header_pop,
  output logic [3:0]   header_drop,
  output logic [3:0]   header_release,
  input  logic [111:0] head_entry,
  input  logic [15:0]  header_count,
  output logic [3:0]   queue_read,
  output logic [3:0]   queue_advance,
  input  logic [255:0] queue_data,
  output logic [3:0]   queue_alloc,
  output logic [7:0]   alloc_words,
  output logic [3:0]   queue_discard,
  output logic [39:0]  discard_words,
  output logic [31:0]  untaken_words,
  output logic [3:0]   queue_in_flight,
  output logic [3:0]   queue_held,
  input  logic [31:0]  queue_level,
  input  logic [3:0]   queue_arrived,
  output logic         piece_valid,
  output logic [63:0]  piece_data,
  output logic         piece_two,
  output logic         piece_first,
  output logic         piece_last,
  input  logic         piece_ready,
  input  logic         align_empty,
  input  logic         codeword_written,
  output logic         idle,
  output logic [31:0]  codeword_count,
  output logic [15:0]  range_count,
  output logic [7:0]   short_count,
  output logic         range_toggle,
  output logic         short_toggle
);
  import tcf_pkg::*;

  typedef enum logic [2:0] {
    WAIT,
    SWAP,
    FETCH,
    ENTRY,
    LOAD,
    LOOP,
    CLOSE
  } walk_t;

  typedef struct packed {
    logic        idle;
    logic [8:0]  units;
    logic        last;
    logic        half;
    logic [11:0] remaining;
    logic [15:0] port_id;
    logic [1:0]  profile;
    logic        begun;
    logic [7:0]  words;
    logic        first;
    logic        close;
  } command_t;

  typedef struct packed {
    logic [1:0]  profile;
    logic        last;
    logic        begun;
    logic        half;
    logic [11:0] remaining;
  } flight_t;

  // map walk
  walk_t      walk;
  logic       map_sent;
  logic [9:0] wait_count;
  logic [5:0] index;
  logic       end_flag;
  logic [8:0] run_left;
  logic [1:0] profile;
  logic       idle_only;
  logic [8:0] budget_units;
  logic [8:0] entry_run;
  logic [7:0] entry_budget;
  logic       entry_bad;
  logic       map_done;

  // budget loop state
  logic [8:0]  remaining_units;
  logic [8:0]  remaining_less2;
  logic [8:0]  remaining_less3;
  logic [10:0] frame_units;
  logic [11:0] frame_bytes;
  logic [8:0]  queued_units;
  logic        half;
  logic        begun;
  logic        head_valid;
  logic [15:0] head_port;
  logic        reload;
  logic        codeword_first;

  // per-profile position of the head frame
  logic [3:0]  saved_begun;
  logic [11:0] saved_bytes [0:3];
  logic [3:0]  saved_half;

  // command queue between loop and stream
  command_t   commands [0:1];
  logic [1:0] command_count;
  logic       command_write;
  logic       command_read;
  logic       command_write_index;
  logic       command_read_index;
  command_t   command_next;
  command_t   command_head;
  command_t   command_second;
  logic [1:0] command_valid;
  logic [3:0] head_untaken;
  logic [3:0] second_untaken;
  command_t   command_zero;
  command_t   command_one;
  logic [3:0] untaken_zero;
  logic [3:0] untaken_one;

  // steps taken by the stream whose header has not entered the align window
  wire  [16:0] flight_entries [0:1];
  flight_t     flight_next;
  flight_t     flight_head;
  flight_t     flight_second;
  logic [1:0]  flight_count;
  logic        flight_write_index;
  logic        flight_read_index;
  logic        flight_push;
  logic        header_accepted;
  logic [3:0]  head_flight;
  logic [3:0]  second_flight;
  logic [1:0]  flight_valid;
  flight_t     flight_zero;
  flight_t     flight_one;

  // selected profile views
  header_entry_t head_selected;
  logic [3:0]  count_selected;
  logic [7:0]  level_selected;
  logic        arrived_selected;
  logic [11:0] load_bytes;
  logic [11:0] load_length;

  // loop decision
  logic        fire;
  logic        has_frame;
  logic        remaining_is_2;
  logic        frame_fits;
  logic        queue_covers;
  logic        whole;
  logic        queue_short;
  logic [8:0]  room_less_frame;
  logic [8:0]  room_less_queue;
  logic [8:0]  queued_arrived;
  logic        case_end;
  logic        case_wait;
  logic        case_whole;
  logic        case_whole_short;
  logic        case_dry;
  logic        case_dry_short;
  logic        case_split;
  logic        case_fill_last;
  logic        case_fill_17;
  logic        case_fill;
  logic        case_short;
  logic        case_frame;
  logic        remainder;
  logic        no_payload;
  logic        done;
  logic        pop;
  logic        issue_idle;
  logic [8:0]  issue_units;
  logic [7:0]  issue_words;
  logic [8:0]  remaining_next;
  logic [8:0]  remaining_less2_next;
  logic [8:0]  remaining_less3_next;
  logic [8:0]  queued_next;
  logic [10:0] frame_units_next;
  logic [11:0] frame_bytes_next;
  logic        half_next;

  // stream
  logic        stream_active;
  logic        stream_header;
  logic [8:0]  stream_units;
  logic        stream_half;
  logic        stream_last;
  logic        stream_idle;
  logic [13:0] stream_pli;
  logic [15:0] stream_port;
  logic [1:0]  stream_profile;
  logic [1:0]  stream_bytes;
  logic        stream_first;
  logic        stream_close;
  logic        advance;
  logic        slot_valid;
  logic        slot_header;
  logic        slot_payload;
  logic        slot_two;
  logic        slot_low;
  logic        slot_final;
  logic        slot_step;
  logic [1:0]  slot_bytes;
  logic        slot_first;
  logic        slot_last;

  // read pipeline
  logic        stage1_valid;
  logic        stage1_frame_header;
  logic        stage1_step;
  logic        stage2_frame_header;
  logic        stage1_header;
  logic        stage1_payload;
  logic        stage1_two;
  logic        stage1_low;
  logic [1:0]  stage1_bytes;
  logic        stage1_first;
  logic        stage1_last;
  logic [1:0]  stage1_profile;
  logic [13:0] stage1_pli;
  logic [15:0] stage1_port;
  logic        stage1_lf;
  logic [50:0] stage1_message;
  logic [12:0] stage1_hec;
  logic        stage2_valid;
  logic        stage2_zero;
  logic        stage2_two;
  logic        stage2_low;
  logic [1:0]  stage2_bytes;
  logic        stage2_first;
  logic        stage2_last;
  logic [63:0] stage2_data;
  logic [31:0] tail_mask;
  logic [63:0] piece_mask;
  logic [63:0] piece_shifted;

  logic        live;
  logic [3:0]  position_begun;
  logic [3:0]  position_half;
  logic [11:0] position_bytes [0:3];
  logic [3:0]  sent_begun;
  logic [3:0]  sent_half;
  logic [11:0] sent_bytes [0:3];
  logic [3:0]  pop_pulse;
  logic [3:0]  discard_now;

  // map entry fields
  assign entry_run = entry_data[MAP_RUN_LSB +: 9];
  assign entry_budget = entry_data[MAP_BUDGET_LSB +: 8];
  assign entry_bad = (entry_budget == 8'd0) || (entry_budget > 8'(PAYLOAD_WORDS));
  assign map_done = end_flag || (index == 6'(MAP_LAST_INDEX));

  // profile views
  assign head_selected = head_entry[28 * profile +: 28];
  assign count_selected = header_count[4 * profile +: 4];
  assign level_selected = queue_level[8 * profile +: 8];
  assign arrived_selected = queue_arrived[profile];
  assign load_length = head_selected.length;
  assign load_bytes = saved_begun[profile] ? saved_bytes[profile] : load_length;

  // budget loop decision, every compare against registered values
  assign fire = (walk == LOOP) && !reload && (command_count != 2'd2) && !line_reset;
  assign remaining_is_2 = remaining_units == 9'd2;
  assign has_frame = head_valid && (queued_units != 9'd0);
  assign frame_fits = frame_units <= {2'b00, remaining_less2};
  assign queue_covers = {2'b00, queued_units} >= frame_units;
  assign queue_short = queued_units < remaining_less2;
  assign whole = frame_fits && queue_covers;
  assign remainder = whole ? (frame_units == {2'b00, remaining_less3}) : (queue_short && (queued_units == remaining_less3));
  assign no_payload = remainder && (whole ? (frame_units == 11'd1) : (queued_units == 9'd1));

  // one case of the rule per cycle
  assign case_end = remaining_is_2;
  assign case_wait = !remaining_is_2 && has_frame && no_payload;
  assign case_whole = !remaining_is_2 && has_frame && whole && !remainder;
  assign case_whole_short = !remaining_is_2 && has_frame && whole && remainder && !no_payload;
  assign case_dry = !remaining_is_2 && has_frame && !whole && queue_short && !remainder;
  assign case_dry_short = !remaining_is_2 && has_frame && !whole && queue_short && remainder && !no_payload;
  assign case_split = !remaining_is_2 && has_frame && !whole && !queue_short;
  assign case_fill_last = !remaining_is_2 && !has_frame && (remaining_units <= 9'd16);
  assign case_fill_17 = !remaining_is_2 && !has_frame && (remaining_units == 9'd17);
  assign case_fill = !remaining_is_2 && !has_frame && (remaining_units > 9'd17);
  assign case_short = case_whole_short || case_dry_short || case_fill_17;
  assign case_frame = case_whole || case_whole_short || case_dry || case_dry_short || case_split;

  // candidate values, all formed in parallel with the compares
  assign queued_arrived = queued_units + {7'd0, arrived_selected, 1'b0};
  assign room_less_frame = remaining_less2 - frame_units[8:0];
  assign room_less_queue = remaining_less2 - queued_units;

  assign done = case_end || case_split || case_fill_last || (case_whole && (frame_units == {2'b00, remaining_less2}));
  assign pop = case_whole;
  assign issue_idle = !case_frame;

  assign remaining_next =
      ({9{case_wait}} & remaining_less2)
    | ({9{case_whole}} & room_less_frame)
    | ({9{case_dry}} & room_less_queue)
    | ({9{case_short}} & 9'd2)
    | ({9{case_fill}} & (remaining_units - 9'd16));

  assign remaining_less2_next =
      ({9{case_wait}} & (remaining_less2 - 9'd2))
    | ({9{case_whole}} & (remaining_less2 - frame_units[8:0] - 9'd2))
    | ({9{case_dry}} & (remaining_less2 - queued_units - 9'd2))
    | ({9{case_fill}} & (remaining_units - 9'd18));

  assign remaining_less3_next =
      ({9{case_wait}} & (remaining_less3 - 9'd2))
    | ({9{case_whole}} & (remaining_less3 - frame_units[8:0] - 9'd2))
    | ({9{case_dry}} & (remaining_less3 - queued_units - 9'd2))
    | ({9{case_short}} & 9'h1FF)
    | ({9{case_fill}} & (remaining_units - 9'd19));

  assign issue_units =
      ({9{case_whole}} & frame_units[8:0])
    | ({9{case_whole_short}} & (frame_units[8:0] - 9'd1))
    | ({9{case_dry}} & queued_units)
    | ({9{case_dry_short}} & (queued_units - 9'd1))
    | ({9{case_split || case_fill_last}} & remaining_less2)
    | ({9{case_fill_17}} & 9'd13)
    | ({9{case_fill}} & 9'd14);

  assign issue_words =
      ({8{case_whole}} & 8'((10'(half) + frame_units[9:0] + 10'd1) >> 1))
    | ({8{case_whole_short}} & 8'((10'(half) + frame_units[9:0] - 10'd1) >> 1))
    | ({8{case_dry}} & 8'((10'(half) + 10'(queued_units)) >> 1))
    | ({8{case_dry_short}} & 8'((10'(half) + 10'(queued_units) - 10'd1) >> 1))
    | ({8{case_split}} & 8'((10'(half) + 10'(remaining_less2)) >> 1));

  assign queued_next =
      ({9{case_end || case_wait || case_fill_last || case_fill_17 || case_fill}} & queued_arrived)
    | ({9{case_whole}} & (queued_units + {7'd0, arrived_selected, 1'b0} - frame_units[8:0] - {8'd0, half ^ frame_units[0]}))
    | ({9{case_whole_short}} & (queued_units + {7'd0, arrived_selected, 1'b1} - frame_units[8:0]))
    | ({9{case_dry}} & {7'd0, arrived_selected, 1'b0})
    | ({9{case_dry_short}} & {7'd0, arrived_selected, 1'b1})
    | ({9{case_split}} & (queued_units + {7'd0, arrived_selected, 1'b0} - remaining_less2));

  assign frame_units_next =
      ({11{issue_idle}} & frame_units)
    | ({11{case_whole_short}} & 11'd1)
    | ({11{case_dry}} & (frame_units - 11'(queued_units)))
    | ({11{case_dry_short}} & (frame_units - 11'(queued_units) + 11'd1))
    | ({11{case_split}} & (frame_units - 11'(remaining_less2)));

  assign frame_bytes_next =
      ({12{issue_idle}} & frame_bytes)
    | ({12{case_whole_short}} & {9'd0, frame_bytes[1:0] == 2'd0, frame_bytes[1:0]})
    | ({12{case_dry}} & (frame_bytes - {1'b0, queued_units, 2'b00}))
    | ({12{case_dry_short}} & (frame_bytes - {1'b0, queued_units, 2'b00} + 12'd4))
    | ({12{case_split}} & (frame_bytes - {1'b0, remaining_less2, 2'b00}));

  assign half_next =
      (issue_idle & half)
    | (case_whole_short & (half ^ ~frame_units[0]))
    | (case_dry & (half ^ queued_units[0]))
    | (case_dry_short & (half ^ ~queued_units[0]))
    | (case_split & (half ^ remaining_less2[0]));

  assign command_next.idle = issue_idle;
  assign command_next.units = issue_units;
  assign command_next.last = pop;
  assign command_next.half = half;
  assign command_next.remaining = frame_bytes;
  assign command_next.port_id = head_port;
  assign command_next.profile = profile;
  assign command_next.begun = begun;
  assign command_next.words = issue_words;
  assign command_next.first = codeword_first;
  assign command_next.close = done;

  // map walk and loop registers
  always_ff @(posedge clk) begin
    if (reset) begin
      walk <= WAIT;
      map_sent <= 1'b0;
      wait_count <= '0;
      index <= '0;
      end_flag <= 1'b0;
      run_left <= '0;
      profile <= '0;
      idle_only <= 1'b0;
      budget_units <= '0;
      entry_read <= 1'b0;
      swap <= 1'b0;
      remaining_units <= '0;
      remaining_less2 <= '0;
      remaining_less3 <= '0;
      frame_units <= '0;
      frame_bytes <= '0;
      queued_units <= '0;
      half <= 1'b0;
      begun <= 1'b0;
      head_valid <= 1'b0;
      head_port <= '0;
      reload <= 1'b0;
      codeword_first <= 1'b0;
      range_count <= '0;
      range_toggle <= 1'b0;
      short_count <= '0;
      short_toggle <= 1'b0;
    end else begin
      swap <= 1'b0;
      reload <= 1'b0;
      if (line_reset) begin
        walk <= WAIT;
        map_sent <= 1'b0;
        wait_count <= '0;
        entry_read <= 1'b0;
      end else begin
        case (walk)
          WAIT: begin
            if (!lit) begin
              map_sent <= 1'b0;
              wait_count <= '0;
            end else if (swap_armed) begin
              walk <= SWAP;
              swap <= 1'b1;
              map_sent <= 1'b0;
              wait_count <= '0;
              index <= '0;
            end else if (map_sent && wait_count != 10'd513) begin
              wait_count <= wait_count + 10'd1;
              if (wait_count == 10'd512) begin
                short_toggle <= ~short_toggle;
                if (short_count != 8'hFF) begin
                  short_count <= short_count + 8'd1;
                end
              end
            end
          end
          SWAP: begin
            walk <= FETCH;
            entry_read <= 1'b1;
          end
          FETCH: begin
            if (entry_valid) begin
              walk <= ENTRY;
              entry_read <= 1'b0;
              end_flag <= entry_data[MAP_END_BIT];
              run_left <= entry_run;
              profile <= entry_data[MAP_PROFILE_LSB +: 2];
              idle_only <= entry_bad;
              budget_units <= entry_bad ? 9'(PAYLOAD_UNITS) : {entry_budget, 1'b0};
            end
          end
          ENTRY: begin
            if (idle_only || run_left == 9'd0) begin
              range_toggle <= ~range_toggle;
              if (range_count != 16'hFFFF) begin
                range_count <= range_count + 16'd1;
              end
            end
            if (run_left != 9'd0) begin
              walk <= LOAD;
            end else if (map_done) begin
              walk <= WAIT;
              map_sent <= 1'b1;
            end else begin
              walk <= FETCH;
              entry_read <= 1'b1;
              index <= index + 6'd1;
            end
          end
          LOAD: begin
            walk <= LOOP;
            codeword_first <= 1'b1;
            remaining_units <= budget_units;
            remaining_less2 <= budget_units - 9'd2;
            remaining_less3 <= budget_units - 9'd3;
            begun <= saved_begun[profile];
            head_valid <= !idle_only && (count_selected != 4'd0);
            head_port <= head_selected.port_id;
            frame_bytes <= load_bytes;
            frame_units <= 11'({1'b0, load_bytes[11:2]} + {10'd0, load_bytes[1:0] != 2'd0});
            half <= saved_half[profile];
            queued_units <= (level_selected == 8'd0) ? 9'd0 : {level_selected, 1'b0} - {8'd0, saved_half[profile]};
          end
          LOOP: begin
            if (fire) begin
              codeword_first <= 1'b0;
              remaining_units <= remaining_next;
              remaining_less2 <= remaining_less2_next;
              remaining_less3 <= remaining_less3_next;
              queued_units <= queued_next;
              frame_units <= frame_units_next;
              frame_bytes <= frame_bytes_next;
              half <= half_next;
              begun <= case_frame ? !case_whole : begun;
              reload <= pop;
              if (done) begin
                walk <= CLOSE;
              end
            end else begin
              queued_units <= queued_arrived;
            end
            // a fresh head after a pop, or a head that appears while the loop fills idle
            if (reload || (!head_valid && !idle_only)) begin
              head_valid <= reload ? (count_selected >= 4'd2) : (count_selected != 4'd0);
              head_port <= head_selected.port_id;
              frame_bytes <= load_length;
              frame_units <= 11'({1'b0, load_length[11:2]} + {10'd0, load_length[1:0] != 2'd0});
              half <= 1'b0;
              begun <= 1'b0;
            end
          end
          CLOSE: begin
            if (!lit) begin
              walk <= WAIT;
              map_sent <= 1'b0;
            end else if (run_left != 9'd1) begin
              walk <= LOAD;
              run_left <= run_left - 9'd1;
            end else if (map_done) begin
              walk <= WAIT;
              map_sent <= 1'b1;
            end else begin
              walk <= FETCH;
              entry_read <= 1'b1;
              index <= index + 6'd1;
            end
          end
          default: walk <= WAIT;
        endcase
      end
    end
  end

  assign entry_index = index;

  // head frame positions, allocation and pops
  assign live = (walk == LOOP) || (walk == CLOSE);

  // a line reset undoes every step whose header has not entered the align window: its header
  // entry and words return, and only a frame with a step past that point is dropped
  assign command_second = commands[!command_read_index];
  assign command_zero = commands[0];
  assign command_one = commands[1];
  assign command_valid[0] = (command_count == 2'd2) || ((command_count == 2'd1) && !command_read_index);
  assign command_valid[1] = (command_count == 2'd2) || ((command_count == 2'd1) && command_read_index);
  assign flight_valid[0] = (flight_count == 2'd2) || ((flight_count == 2'd1) && !flight_read_index);
  assign flight_valid[1] = (flight_count == 2'd2) || ((flight_count == 2'd1) && flight_read_index);

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      position_begun[q] = (live && profile == 2'(q)) ? begun : saved_begun[q];
      position_half[q] = (live && profile == 2'(q)) ? half : saved_half[q];
      position_bytes[q] = (live && profile == 2'(q)) ? frame_bytes : saved_bytes[q];
      head_untaken[q] = (command_count != 2'd0) && !command_head.idle && (command_head.profile == 2'(q));
      second_untaken[q] = (command_count == 2'd2) && !command_second.idle && (command_second.profile == 2'(q));

      head_flight[q] = (flight_count != 2'd0) && (flight_head.profile == 2'(q));
      second_flight[q] = (flight_count == 2'd2) && (flight_second.profile == 2'(q));
      untaken_zero[q] = command_valid[0] && !command_zero.idle && (command_zero.profile == 2'(q));
      untaken_one[q] = command_valid[1] && !command_one.idle && (command_one.profile == 2'(q));
      queue_in_flight[q] = (flight_valid[0] && (flight_zero.profile == 2'(q))) ||
                           (flight_valid[1] && (flight_one.profile == 2'(q)));
      queue_held[q] = stage2_valid && stage2_frame_header && stage1_valid && stage1_step && (stage1_profile == 2'(q));

      // position before the first step whose header has not entered the align window
      if (head_flight[q]) begin
        sent_begun[q] = flight_head.begun;
        sent_half[q] = flight_head.half;
        sent_bytes[q] = flight_head.remaining;
      end else if (second_flight[q]) begin
        sent_begun[q] = flight_second.begun;
        sent_half[q] = flight_second.half;
        sent_bytes[q] = flight_second.remaining;
      end else if (head_untaken[q]) begin
        sent_begun[q] = command_head.begun;
        sent_half[q] = command_head.half;
        sent_bytes[q] = command_head.remaining;
      end else if (second_untaken[q]) begin
        sent_begun[q] = command_second.begun;
        sent_half[q] = command_second.half;
        sent_bytes[q] = command_second.remaining;
      end else begin
        sent_begun[q] = position_begun[q];
        sent_half[q] = position_half[q];
        sent_bytes[q] = position_bytes[q];
      end

      discard_now[q] = line_reset && sent_begun[q];
      discard_words[10 * q +: 10] = 10'((11'(sent_bytes[q][11:2]) + 11'(sent_bytes[q][1:0] != 2'd0) + 11'(sent_half[q]) + 11'd1) >> 1);
      untaken_words[8 * q +: 8] = (untaken_zero[q] ? command_zero.words : 8'd0) + (untaken_one[q] ? command_one.words : 8'd0);
      header_release[q] = header_accepted && flight_head.last && (flight_head.profile == 2'(q));
    end
  end

  assign queue_discard = discard_now;
  assign header_pop = pop_pulse;
  assign header_drop = discard_now;

  always_ff @(posedge clk) begin
    if (reset) begin
      saved_begun <= '0;
      saved_half <= '0;
    end else if (line_reset) begin
      saved_begun <= '0;
      saved_half <= '0;
    end else if (live) begin
      saved_begun[profile] <= begun;
      saved_half[profile] <= half;
    end
  end

  always_ff @(posedge clk) begin
    if (live) begin
      saved_bytes[profile] <= frame_bytes;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pop_pulse <= '0;
      queue_alloc <= '0;
      alloc_words <= '0;
    end else begin
      pop_pulse <= '0;
      queue_alloc <= '0;
      if (fire && case_frame) begin
        pop_pulse[profile] <= pop;
        queue_alloc[profile] <= 1'b1;
        alloc_words <= issue_words;
      end
    end
  end

  // command queue
  assign command_write = fire;
  assign command_head = commands[command_read_index];

  always_ff @(posedge clk) begin
    if (command_write) begin
      commands[command_write_index] <= command_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || line_reset) begin
      command_count <= '0;
      command_write_index <= 1'b0;
      command_read_index <= 1'b0;
    end else begin
      command_count <= command_count + {1'b0, command_write} - {1'b0, command_read};
      command_write_index <= command_write_index ^ command_write;
      command_read_index <= command_read_index ^ command_read;
    end
  end

  // steps in flight. each entry has a local clock gate opened only for the write to it
  assign flight_push = command_read && !line_reset && !command_head.idle;
  assign header_accepted = advance && stage2_valid && stage2_frame_header && !line_reset;
  assign flight_next.profile = command_head.profile;
  assign flight_next.last = command_head.last;
  assign flight_next.begun = command_head.begun;
  assign flight_next.half = command_head.half;
  assign flight_next.remaining = command_head.remaining;
  assign flight_head = flight_entries[flight_read_index];
  assign flight_second = flight_entries[!flight_read_index];
  assign flight_zero = flight_entries[0];
  assign flight_one = flight_entries[1];

  for (genvar e = 0; e < 2; e++) begin : g_flight
    logic        entry_clk;
    logic [16:0] entry;

    tcf_clock_gate u_gate (
      .clk         (clk),
      .enable      (flight_push && (flight_write_index == 1'(e))),
      .test_enable (test_enable),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= flight_next;
    end

    assign flight_entries[e] = entry;
  end

  always_ff @(posedge clk) begin
    if (reset || line_reset) begin
      flight_count <= '0;
      flight_write_index <= 1'b0;
      flight_read_index <= 1'b0;
    end else begin
      flight_count <= flight_count + {1'b0, flight_push} - {1'b0, header_accepted};
      flight_write_index <= flight_write_index ^ flight_push;
      flight_read_index <= flight_read_index ^ header_accepted;
    end
  end

  // stream slots: a header, then payload or zero fill, at most two units a slot
  assign advance = piece_ready;
  assign slot_valid = stream_active;
  assign slot_header = stream_header;
  assign slot_payload = !stream_header && !stream_idle;
  assign slot_low = slot_payload && stream_half;
  assign slot_two = stream_header || (!stream_half && (stream_units >= 9'd2));
  assign slot_final = stream_header ? (stream_units == 9'd0) : (stream_units == (slot_two ? 9'd2 : 9'd1));
  assign slot_step = slot_payload && (slot_two || stream_half || (slot_final && stream_last));
  assign slot_bytes = (slot_final && !stream_header) ? stream_bytes : 2'd0;
  assign slot_first = stream_header && stream_first;
  assign slot_last = slot_final && stream_close;
  assign command_read = (command_count != 2'd0) && (!stream_active || (advance && slot_final));

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      queue_read[q] = advance && slot_valid && slot_payload && (stream_profile == 2'(q));
      queue_advance[q] = queue_read[q] && slot_step;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || line_reset) begin
      stream_active <= 1'b0;
    end else if (command_read) begin
      stream_active <= 1'b1;
    end else if (advance && slot_final) begin
      stream_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (command_read) begin
      stream_header <= 1'b1;
      stream_units <= command_head.units;
      stream_half <= command_head.half;
      stream_last <= command_head.last;
      stream_idle <= command_head.idle;
      stream_pli <= command_head.last ? {2'b00, command_head.remaining} : {3'b000, command_head.units, 2'b00};
      stream_port <= command_head.idle ? IDLE_PORT : command_head.port_id;
      stream_profile <= command_head.profile;
      stream_bytes <= command_head.last ? command_head.remaining[1:0] : 2'd0;
      stream_first <= command_head.first;
      stream_close <= command_head.close;
    end else if (advance && stream_active) begin
      stream_header <= 1'b0;
      if (!stream_header) begin
        stream_units <= stream_units - (slot_two ? 9'd2 : 9'd1);
        stream_half <= 1'b0;
      end
    end
  end

  // read pipeline: the queue word arrives one cycle after its read and is registered with the header
  assign stage1_message = header_message(stage1_pli, stage1_port, stage1_lf);

  tcf_hec u_hec (
    .message (stage1_message),
    .hec     (stage1_hec)
  );

  always_ff @(posedge clk) begin
    if (reset || line_reset) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else if (advance) begin
      stage1_valid <= slot_valid;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage1_header <= slot_header;
      stage1_frame_header <= slot_header && !stream_idle;
      stage1_step <= slot_step;
      stage2_frame_header <= stage1_frame_header;
      stage1_payload <= slot_payload;
      stage1_two <= slot_two;
      stage1_low <= slot_low;
      stage1_bytes <= slot_bytes;
      stage1_first <= slot_first;
      stage1_last <= slot_last;
      stage1_profile <= stream_profile;
      stage1_pli <= stream_pli;
      stage1_port <= stream_port;
      stage1_lf <= stream_idle || stream_last;
      stage2_zero <= !stage1_header && !stage1_payload;
      stage2_two <= stage1_two;
      stage2_low <= stage1_low;
      stage2_bytes <= stage1_bytes;
      stage2_first <= stage1_first;
      stage2_last <= stage1_last;
      stage2_data <= stage1_header ? {stage1_message, stage1_hec} : queue_data[64 * stage1_profile +: 64];
    end
  end

  // pad bytes of a frame's last unit are zero
  always_comb begin
    case (stage2_bytes)
      2'd1: tail_mask = 32'hFF00_0000;
      2'd2: tail_mask = 32'hFFFF_0000;
      2'd3: tail_mask = 32'hFFFF_FF00;
      default: tail_mask = 32'hFFFF_FFFF;
    endcase
  end

  assign piece_mask = stage2_zero ? 64'd0 : (stage2_two ? {32'hFFFF_FFFF, tail_mask} : {tail_mask, 32'hFFFF_FFFF});
  assign piece_shifted = stage2_low ? {stage2_data[31:0], 32'd0} : stage2_data;
  assign piece_valid = stage2_valid;
  assign piece_data = piece_shifted & piece_mask;
  assign piece_two = stage2_two;
  assign piece_first = stage2_first;
  assign piece_last = stage2_last;

  // status
  assign idle = (walk == WAIT) && (command_count == 2'd0) && !stream_active && !stage1_valid && !stage2_valid && align_empty;

  // the increment is kept apart from the enable, which comes late from the line FIFO's room,
  // so that synthesis does not ripple the enable through the carry chain
  (* keep *) logic [31:0] codeword_next;

  assign codeword_next = codeword_count + 32'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      codeword_count <= '0;
    end else if (codeword_written) begin
      codeword_count <= codeword_next;
    end
  end

endmodule
