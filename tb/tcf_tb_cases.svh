  // Added tests of the bench. The bench passes every test name that it does not know to
  // test_added, which runs the test of that name or fails on a name that it does not know.

  function automatic logic [27:0] all_profiles_entry(int index);
    return entry(1, index, FULL, index == PROFILES - 1);
  endfunction

  // a 64-word sdu of profile q after its header store or queue has been full and has drained
  task automatic room_round(int p, int q, int count, int length, output int cycles, output int low);
    int start;
    int waited;
    ctrl_write(p, 1'b0, 1'b1);
    for (int i = 0; i < count; i++)
      void'(offer_random(p, q, length));
    wait_accepted(p, 2000);
    ctrl_write(p, 1'b1, 1'b1);
    strobe(p);
    wait_drained(1 << p, 8 * FULL);
    wait_core(2000);

    start = offer_q[p].size();
    void'(offer_random(p, q, 512));
    mark_burst(p, start);
    low = 0;
    waited = 0;
    while ((offer_q[p].size() > 0 || cur_valid[p]) && waited < 400) begin
      @(posedge core_clk);
      if (ing_valid[p] && !ing_ready[p])
        low++;
      waited++;
    end
    wait_core(1);
    cycles = int'(burst_end[p] - burst_begin[p]);

    strobe(p);
    wait_drained(1 << p, 8 * FULL);
    wait_quiet(1 << p, 300, 8 * FULL);
  endtask

  task automatic test_ingress_room();
    int store_cycles [PORTS];
    int store_low [PORTS];
    int queue_cycles [PORTS];
    int queue_low [PORTS];
    string store_text;
    string queue_text;
    for (int p = 0; p < PORTS; p++) begin
      logic [27:0] map [$];
      for (int i = 0; i < PROFILES; i++)
        map.push_back(all_profiles_entry(i));
      setup_port(p, map, map, 1'b0);
    end

    // eight 8-byte sdus fill the header store, 128 words fill the queue
    fork
      begin
        for (int i = 0; i < PORTS; i++)
          fork
            automatic int p = i;
            begin
              room_round(p, p, 8, 8, store_cycles[p], store_low[p]);
              room_round(p, (p + 2) % PROFILES, 1, 1024, queue_cycles[p], queue_low[p]);
            end
          join_none
        wait fork;
      end
    join

    store_text = "";
    queue_text = "";
    for (int p = 0; p < PORTS; p++) begin
      note($sformatf("port %0d: 64 words in %0d and %0d core cycles after a full header store and a full queue drained",
                     p, store_cycles[p], queue_cycles[p]));
      if (store_cycles[p] != 64 || store_low[p] != 0)
        store_text = {store_text, $sformatf(" port %0d: %0d cycles, ing_ready low in %0d;", p, store_cycles[p], store_low[p])};
      if (queue_cycles[p] != 64 || queue_low[p] != 0)
        queue_text = {queue_text, $sformatf(" port %0d: %0d cycles, ing_ready low in %0d;", p, queue_cycles[p], queue_low[p])};
    end
    if (store_text != "")
      fail($sformatf("64-word SDU after its profile's full header store drained while the ingress was idle:%s expected 64 cycles",
                     store_text));
    if (queue_text != "")
      fail($sformatf("64-word SDU after its profile's full queue drained while the ingress was idle:%s expected 64 cycles",
                     queue_text));
    for (int p = 0; p < PORTS; p++)
      check_counters(p);
  endtask

  // one register access whose request leads a core reset by lead_ns
  task automatic access_over_reset(bit write, logic [11:0] address, logic [31:0] wdata, real lead_ns,
                                   output logic [31:0] rdata, output int ack_phase);
    int reset_phase;
    int count;
    bit ack_low;
    bit rose_in_reset;
    while (reg_lock)
      @(negedge reg_clk);
    reg_lock = 1'b1;
    @(negedge reg_clk);
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = wdata;
    cfg_req = 1'b1;
    reset_phase = 0;
    rose_in_reset = 1'b0;
    ack_phase = -1;
    rdata = 'x;
    fork
      begin
        #(lead_ns);
        core_rst_n = 1'b0;
        reset_phase = 1;
        on_core_reset();
        ack_low = !cfg_ack;
        repeat (40) begin
          @(posedge core_clk);
          if (!cfg_ack)
            ack_low = 1'b1;
          else if (ack_low)
            rose_in_reset = 1'b1;
        end
        #0.1;
        core_rst_n = 1'b1;
        reset_phase = 2;
      end
      begin
        // cfg_ack and cfg_rdata change on the rising reg_clk edge
        count = 0;
        while (!cfg_ack && count < 400) begin
          @(posedge reg_clk);
          #0.01;
          count++;
        end
        if (cfg_ack) begin
          ack_phase = core_rst_n ? reset_phase : 1;
          rdata = cfg_rdata;
        end
        @(negedge reg_clk);
        cfg_req = 1'b0;
        count = 0;
        while (cfg_ack && count < 400) begin
          @(negedge reg_clk);
          count++;
        end
      end
    join
    if (rose_in_reset && ack_phase >= 0)
      ack_phase = 1;
    reg_lock = 1'b0;
  endtask

  task automatic test_reset_access();
    real leads [$];
    string names [3] = '{"read of CTRL of port 1", "read of ID", "write of SCRATCH"};
    int trials [3];
    int in_reset [3];
    int unanswered [3];
    int wrong [3];
    string first_unanswered [3];
    string first_wrong [3];
    for (real lead = 1.07; lead < 20.0; lead += 3.0)
      leads.push_back(lead);
    for (real lead = 20.07; lead < 38.5; lead += 0.4)
      leads.push_back(lead);
    for (real lead = 39.07; lead < 60.0; lead += 4.0)
      leads.push_back(lead);
    for (int c = 0; c < 3; c++) begin
      trials[c] = 0;
      in_reset[c] = 0;
      unanswered[c] = 0;
      wrong[c] = 0;
      first_unanswered[c] = "";
      first_wrong[c] = "";
    end

    foreach (leads[i])
      for (int c = 0; c < 3; c++) begin
        logic [31:0] value;
        logic [31:0] after;
        logic [31:0] written;
        int phase;
        bit good;
        string where;
        ctrl_write(1, 1'b0, 1'b1);
        written = $urandom | 32'h1;
        case (c)
          0: access_over_reset(1'b0, port_reg(1, R_CTRL), $urandom, leads[i], value, phase);
          1: access_over_reset(1'b0, 12'h000, $urandom, leads[i], value, phase);
          default: access_over_reset(1'b1, 12'h008, written, leads[i], value, phase);
        endcase
        trials[c]++;
        where = $sformatf("request %0.2f ns before core_rst_n fell", leads[i]);
        if (phase < 0) begin
          unanswered[c]++;
          if (first_unanswered[c] == "")
            first_unanswered[c] = {where, ": no cfg_ack"};
          continue;
        end
        // an access performed before the reset may be acknowledged during it, with the data of
        // before the reset, which the checks below hold it to
        if (phase == 1)
          in_reset[c]++;
        case (c)
          0: good = (value === 32'h2) || (phase == 2 && value === 32'h0);
          1: good = (value === 32'h5443_4601);
          default: begin
            reg_read(12'h008, after);
            good = (after === 32'h0) || (phase == 2 && after === written);
            value = after;
          end
        endcase
        if (!good) begin
          string when;
          string what;
          when = "after the reset";
          if (phase == 0)
            when = "before the reset";
          else if (phase == 1)
            when = "during the reset";
          what = "cfg_rdata";
          if (c == 2)
            what = "SCRATCH then reads";
          wrong[c]++;
          if (first_wrong[c] == "")
            first_wrong[c] = $sformatf("%s, acknowledged %s: %s %08h", where, when, what, value);
        end
      end

    for (int c = 0; c < 3; c++) begin
      note($sformatf("%s meeting a core reset: %0d trials, %0d acknowledged during the reset, %0d unanswered, %0d with wrong data",
                     names[c], trials[c], in_reset[c], unanswered[c], wrong[c]));
      if (unanswered[c] > 0)
        fail($sformatf("%s meeting a core reset: no cfg_ack in %0d of %0d trials, first at %s",
                       names[c], unanswered[c], trials[c], first_unanswered[c]));
      if (wrong[c] > 0)
        fail($sformatf("%s meeting a core reset: data that the reset changed in %0d of %0d trials, first at %s",
                       names[c], wrong[c], trials[c], first_wrong[c]));
    end
    reg_expect(12'h000, 32'h5443_4601, 32'hFFFF_FFFF, "ID after the core resets");
  endtask

  // ing_ready at every core_clk edge of a core reset, the first one included
  task automatic test_reset_ready();
    real phases [$];
    int high [PORTS];
    int first [PORTS];
    int offered [PORTS];
    int edges;
    bit stop;
    string text;
    for (real phase = 0.03; phase < 0.87; phase += 0.06)
      phases.push_back(phase);
    for (int p = 0; p < PORTS; p++) begin
      high[p] = 0;
      first[p] = 0;
      offered[p] = 0;
    end
    edges = 0;
    stop = 1'b0;

    fork
      begin
        int since_fall;
        since_fall = 0;
        while (!stop) begin
          @(posedge core_clk);
          if (!core_rst_n) begin
            edges++;
            for (int p = 0; p < PORTS; p++)
              if (ing_ready[p] !== 1'b0) begin
                high[p]++;
                if (since_fall == 0)
                  first[p]++;
                if (ing_valid[p])
                  offered[p]++;
              end
            since_fall++;
          end else
            since_fall = 0;
        end
      end
      begin
        for (int round = 0; round < 2; round++)
          foreach (phases[i]) begin
            for (int p = 0; p < PORTS; p++)
              void'(offer_random(p, (p + round) % PROFILES, 400));
            wait_core(8 + i % 5);
            @(posedge core_clk);
            #(phases[i]);
            for (int p = 0; p < PORTS; p++)
              if (!(ing_valid[p] && ing_ready[p]))
                fail($sformatf("bench: port %0d not transferring when the core reset falls", p));
            // the checker drops the word only after the first edge, so it stays offered there
            core_rst_n = 1'b0;
            @(posedge core_clk);
            on_core_reset();
            repeat (39) @(posedge core_clk);
            #0.1;
            core_rst_n = 1'b1;
            wait_core(30);
          end
        stop = 1'b1;
      end
    join

    text = "";
    for (int p = 0; p < PORTS; p++)
      if (high[p] > 0)
        text = {text, $sformatf(" port %0d at %0d edges (%0d the first after the fall, %0d with a word offered);",
                                p, high[p], first[p], offered[p])};
    note($sformatf("%0d core resets, %0d core_clk edges with core_rst_n low", 2 * phases.size(), edges));
    if (text != "")
      fail($sformatf("ing_ready 1 at core_clk edges during a core reset:%s expected 0 at every edge", text));

    // the ports still carry whole sdus
    for (int p = 0; p < PORTS; p++) begin
      logic [27:0] map [$];
      map = '{entry(1, p, FULL, 1)};
      setup_port(p, map, map, 1'b1);
      for (int i = 0; i < 4; i++)
        void'(offer_random(p, p, $urandom_range(300, 1)));
      strobe(p);
    end
    wait_drained(4'hF, 8 * FULL);
    wait_quiet(4'hF, 300, 8 * FULL);
    for (int p = 0; p < PORTS; p++)
      check_counters(p);
  endtask

  // line resets, stepped over the line_clk period, with the swap armed on ports 0 and 1 and not on 2 and 3
  task automatic test_line_reset_arm();
    real phases [$];
    logic [31:0] earlier [PORTS];
    logic [31:0] flags;
    logic [31:0] count;
    logic [31:0] status;
    logic [7:0] long_count [PORTS];
    int long_seen [PORTS];
    int arm_seen [PORTS];
    string long_text;
    string arm_text;
    int read_trials;
    int read_seen;
    string read_text;
    for (real phase = 0.03; phase < 1.28; phase += 0.05)
      phases.push_back(phase);
    for (int p = 0; p < PORTS; p++) begin
      logic [27:0] map [$];
      map = (p < 2) ? '{entry(3, p, FULL, 1)} : '{entry(1, p, 4, 1)};
      setup_port(p, map, map, 1'b1);
      reg_read(port_reg(p, R_MAP_ERROR), count);
      long_count[p] = count[23:16];
      long_seen[p] = 0;
      arm_seen[p] = 0;
    end
    long_text = "";
    arm_text = "";

    foreach (phases[t]) begin
      // ports 1 and 3 see one more strobe, while unlit, so the ports differ in the parity of strobes since the line reset
      ctrl_write(1, 1'b0, 1'b1);
      ctrl_write(3, 1'b0, 1'b1);
      strobe(1);
      strobe(3);
      wait_line(12);
      ctrl_write(1, 1'b1, 1'b1);
      ctrl_write(3, 1'b1, 1'b1);

      for (int p = 0; p < PORTS; p++)
        strobe(p);
      wait_line(40);
      for (int p = 2; p < PORTS; p++) begin
        status_read(p, earlier[p]);
        if (earlier[p][2:0] !== 3'b001 && earlier[p][2:0] !== 3'b011)
          fail($sformatf("bench: port %0d STATUS %08h before the line reset, expected running and not armed", p, earlier[p]));
      end
      strobe(0);
      strobe(1);
      wait_line(20);
      for (int p = 0; p < 2; p++) begin
        status_read(p, earlier[p]);
        if (earlier[p][2] !== 1'b1 || earlier[p][0] !== 1'b1)
          fail($sformatf("bench: port %0d STATUS %08h before the line reset, expected running and armed", p, earlier[p]));
      end

      line_reset_pulse(20 + t % 11, 0, phases[t]);
      wait_line(20);
      for (int p = 0; p < PORTS; p++) begin
        reg_read(port_reg(p, R_FLAGS), flags);
        reg_read(port_reg(p, R_MAP_ERROR), count);
        status_read(p, status);
        if (flags[1] || count[23:16] != long_count[p]) begin
          long_seen[p]++;
          long_text = {long_text, $sformatf(" port %0d at %0.2f ns (FLAGS %h, LONG %0d to %0d);", p, phases[t], flags[3:0],
                                            long_count[p], count[23:16])};
        end
        if (status[2] || status[31:16] != earlier[p][31:16]) begin
          arm_seen[p]++;
          arm_text = {arm_text, $sformatf(" port %0d at %0.2f ns (STATUS %08h, %08h before);", p, phases[t], status, earlier[p])};
        end
        if (flags[1])
          reg_write(port_reg(p, R_FLAGS), 32'h2);
        long_count[p] = count[23:16];
      end
    end

    // a STATUS read of port 3, not armed, stepped across the start of the line reset, which falls 0.1 to 0.6 ns
    // before a line_clk edge
    read_trials = 0;
    read_seen = 0;
    read_text = "";
    for (real lead = 13.03; lead < 19.0; lead += 0.1) begin
      realtime line_rise;
      real line_period;
      real fall;
      real ahead;
      strobe(3);
      wait_line(40);
      while (reg_lock)
        @(negedge reg_clk);
      reg_lock = 1'b1;
      @(posedge line_clk);
      line_rise = $realtime;
      @(posedge line_clk);
      line_period = $realtime - line_rise;
      line_rise = $realtime;
      do begin
        @(negedge reg_clk);
        fall = $realtime + REG_PERIOD + lead;
        ahead = line_rise + line_period * $ceil((fall - line_rise) / line_period) - fall;
      end while (!(ahead >= 0.1 && ahead <= 0.6));
      fork
        reg_handshake(1'b0, port_reg(3, R_STATUS), 32'h0, status);
        begin
          @(negedge reg_clk);
          #(lead);
          line_rst_n = 1'b0;
          on_line_reset(0);
          repeat (20) @(posedge line_clk);
          #0.1;
          line_rst_n = 1'b1;
        end
      join
      reg_lock = 1'b0;
      read_trials++;
      if (status[2] || !status[0]) begin
        read_seen++;
        read_text = {read_text, $sformatf(" %0.2f ns (STATUS %08h);", lead, status)};
      end
      wait_line(20);
    end

    for (int p = 0; p < PORTS; p++)
      note($sformatf("port %0d: %0d line resets, MAP_LONG after %0d, an arm or a swap after %0d", p, phases.size(),
                     long_seen[p], arm_seen[p]));
    note($sformatf("port 3: ARMED 1 in %0d of %0d STATUS reads meeting a line reset", read_seen, read_trials));
    if (long_text != "")
      fail($sformatf("line reset with no strobe set FLAGS.MAP_LONG or counted MAP_ERROR_COUNT.LONG, line_rst_n falling after a line_clk edge by:%s",
                     long_text));
    if (arm_text != "")
      fail($sformatf("line reset left the swap armed or made a swap with no strobe, line_rst_n falling after a line_clk edge by:%s",
                     arm_text));
    if (read_text != "")
      fail($sformatf("port 3, not armed, shows ARMED 1 or RUNNING 0 in a STATUS read meeting a line reset, read raised before line_rst_n fell by:%s",
                     read_text));
  endtask

  // waits for a line_clk falling edge whose successor comes phase_ns to phase_ns + 0.35 after a rising reg_clk edge
  task automatic line_edge_at(real phase_ns);
    real next;
    real offset;
    do begin
      @(negedge line_clk);
      next = $realtime + LINE_PERIOD;
      offset = next - REG_PERIOD / 2.0 - REG_PERIOD * $floor((next - REG_PERIOD / 2.0) / REG_PERIOD);
    end while (!(offset >= phase_ns && offset < phase_ns + 0.35));
  endtask

  // two strobes arm the swap, LIT is cleared lead_ns after the first, then STATUS is read back to back
  task automatic arm_trial(real phase_ns, int lead_ns, output int stopped_at, output logic [31:0] stopped_status);
    realtime start;
    logic [31:0] status;
    logic [31:0] unused;
    line_edge_at(phase_ns);
    #0.1;
    strobe(0);
    @(negedge line_clk);
    start = $realtime;
    wait_line(80);
    strobe(0);
    #(start + lead_ns - $realtime);

    while (reg_lock)
      @(negedge reg_clk);
    reg_lock = 1'b1;
    reg_handshake(1'b1, port_reg(0, R_CTRL), 32'h2, unused);
    ctrl_model[0] = 2'b10;
    stopped_at = -1;
    stopped_status = '0;
    for (int reads = 0; reads < 12; reads++) begin
      reg_handshake(1'b0, port_reg(0, R_STATUS), 32'h0, status);
      if (!status[0] && stopped_at < 0) begin
        stopped_at = reads;
        stopped_status = status;
      end
      if (!status[0] && status[2])
        stopped_status = status;
      if (stopped_at >= 0 && reads > stopped_at)
        break;
    end
    reg_lock = 1'b0;
    ctrl_write(0, 1'b1, 1'b1);
    wait_line(20);
  endtask

  task automatic test_arm_clear();
    logic [27:0] map [$];
    logic [31:0] status;
    int index [$];
    int crossings [$];
    int hits;
    int trials;
    int stopped;
    string first;
    map = '{entry(2, 0, FULL, 1)};
    setup_port(0, map, map, 1'b1);
    hits = 0;
    trials = 0;
    first = "";

    // coarse pass: which read is the first to see RUNNING 0, for writes from before to after the first codeword ends
    for (int lead = 120; lead <= 380; lead += 10) begin
      arm_trial(0.0, lead, stopped, status);
      trials++;
      index.push_back(stopped);
      if (stopped < 0)
        fail($sformatf("port 0 RUNNING still 1 after LIT was cleared %0d ns after the first strobe", lead));
      else if (status[2]) begin
        hits++;
        if (first == "")
          first = $sformatf("STATUS %08h, LIT cleared %0d ns after the first strobe", status, lead);
      end
    end
    for (int i = 0; i + 1 < index.size(); i++)
      if (index[i + 1] >= 0 && index[i + 1] < index[i])
        crossings.push_back(120 + 10 * i);
    if (crossings.size() == 0)
      fail("bench: no STATUS read moved across the fall of RUNNING");

    // fine pass: the reg_clk phase of the strobes stepped so that the read moves across the fall
    foreach (crossings[c]) begin
      int lead;
      lead = crossings[c] + 10;
      note($sformatf("port 0: a STATUS read meets the fall of RUNNING with LIT cleared %0d to %0d ns after the first strobe",
                     crossings[c], lead));
      for (real phase = 0.0; phase < REG_PERIOD; phase += 0.25) begin
        arm_trial(phase, lead, stopped, status);
        trials++;
        if (stopped >= 0 && status[2]) begin
          hits++;
          if (first == "")
            first = $sformatf("STATUS %08h, LIT cleared %0d ns after the first strobe, strobe %0.1f ns after a reg_clk edge",
                              status, lead, phase);
        end
      end
    end

    note($sformatf("port 0: ARMED 1 with RUNNING 0 in %0d of %0d trials", hits, trials));
    if (hits > 0)
      fail($sformatf("port 0 STATUS shows ARMED 1 with RUNNING 0 in %0d of %0d trials, first %s", hits, trials, first));
  endtask

  // enc_valid at every line_clk edge of a line reset and cfg_ack at every reg_clk edge of a reg
  // reset, the first ones included
  task automatic test_reset_outputs();
    real line_phases [$];
    real reg_phases [$];
    int valid_high [PORTS];
    int valid_first [PORTS];
    int line_edges;
    int ack_high;
    int ack_first;
    int reg_edges;
    bit stop;
    string text;
    for (int i = 0; i < 13; i++) begin
      line_phases.push_back(0.03 + 0.1 * i);
      reg_phases.push_back(0.25 + 0.75 * i);
    end
    for (int p = 0; p < PORTS; p++) begin
      logic [27:0] map [$];
      map = '{entry(1, p, FULL, 1)};
      setup_port(p, map, map, 1'b1);
      valid_high[p] = 0;
      valid_first[p] = 0;
    end
    line_edges = 0;
    ack_high = 0;
    ack_first = 0;
    reg_edges = 0;
    stop = 1'b0;

    fork
      begin
        int since_fall;
        since_fall = 0;
        while (!stop) begin
          @(posedge line_clk);
          if (!line_rst_n) begin
            line_edges++;
            for (int p = 0; p < PORTS; p++)
              if (enc_valid[p] !== 1'b0) begin
                valid_high[p]++;
                if (since_fall == 0)
                  valid_first[p]++;
              end
            since_fall++;
          end else
            since_fall = 0;
        end
      end
      begin
        int since_fall;
        since_fall = 0;
        while (!stop) begin
          @(posedge reg_clk);
          if (!reg_rst_n) begin
            reg_edges++;
            if (cfg_ack !== 1'b0) begin
              ack_high++;
              if (since_fall == 0)
                ack_first++;
            end
            since_fall++;
          end else
            since_fall = 0;
        end
      end
      begin
        // line resets inside an idle codeword on every port
        foreach (line_phases[i]) begin
          int started [PORTS];
          for (int p = 0; p < PORTS; p++) begin
            started[p] = cw_started[p] + 1;
            strobe(p);
          end
          for (int p = 0; p < PORTS; p++)
            wait_words(p, started[p], 24, 400);
          @(posedge line_clk);
          #(line_phases[i]);
          for (int p = 0; p < PORTS; p++)
            if (!(enc_valid[p] && enc_ready[p]))
              fail($sformatf("bench: port %0d not offering a word when the line reset falls", p));
          line_rst_n = 1'b0;
          on_line_reset(0);
          repeat (12) @(posedge line_clk);
          #0.1;
          line_rst_n = 1'b1;
          wait_line(300);
        end

        // reg resets while a read of SCRATCH is acknowledged and cfg_req is still high
        foreach (reg_phases[i]) begin
          logic [31:0] value;
          int count;
          value = $urandom;
          reg_write(12'h008, value);
          while (reg_lock)
            @(negedge reg_clk);
          reg_lock = 1'b1;
          @(negedge reg_clk);
          cfg_we = 1'b0;
          cfg_addr = 12'h008;
          cfg_wdata = $urandom;
          cfg_req = 1'b1;
          count = 0;
          do begin
            @(negedge reg_clk);
            count++;
          end while (!cfg_ack && count < 200);
          if (!cfg_ack)
            fail("bench: no cfg_ack for the read of SCRATCH before the reg reset");
          else if (cfg_rdata !== value)
            fail($sformatf("read of SCRATCH before the reg reset returns %08h, %08h written", cfg_rdata, value));
          @(posedge reg_clk);
          #(reg_phases[i]);
          if (!cfg_ack)
            fail("bench: cfg_ack low when the reg reset falls");
          reg_rst_n = 1'b0;

          // the host lowers cfg_req during the reset, after its first edge
          @(posedge reg_clk);
          #1.0;
          cfg_req = 1'b0;
          repeat (5) @(posedge reg_clk);
          #0.1;
          reg_rst_n = 1'b1;
          reg_lock = 1'b0;
          reg_expect(12'h008, value, 32'hFFFF_FFFF, $sformatf("SCRATCH after a reg reset %0.2f ns after a reg_clk edge",
                                                             reg_phases[i]));
          reg_expect(12'h000, 32'h5443_4601, 32'hFFFF_FFFF, "ID after a reg reset");
        end
        stop = 1'b1;
      end
    join

    note($sformatf("%0d line resets, %0d line_clk edges with line_rst_n low", line_phases.size(), line_edges));
    note($sformatf("%0d reg resets, %0d reg_clk edges with reg_rst_n low", reg_phases.size(), reg_edges));
    text = "";
    for (int p = 0; p < PORTS; p++)
      if (valid_high[p] > 0)
        text = {text, $sformatf(" port %0d at %0d edges (%0d the first after the fall);", p, valid_high[p], valid_first[p])};
    if (text != "")
      fail($sformatf("enc_valid 1 at line_clk edges during a line reset:%s expected 0 at every edge", text));
    if (ack_high > 0)
      fail($sformatf("cfg_ack 1 at %0d reg_clk edges during a reg reset (%0d the first after the fall), expected 0 at every edge",
                     ack_high, ack_first));

    // the ports still carry whole sdus
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < 4; i++)
        void'(offer_random(p, p, $urandom_range(300, 1)));
      strobe(p);
    end
    wait_drained(4'hF, 8 * FULL);
    wait_quiet(4'hF, 300, 8 * FULL);
    for (int p = 0; p < PORTS; p++)
      check_counters(p);
  endtask

  // line resets placed by the frame that the coming encoder transfer leaves cut; cut_reach is what
  // the line fifo, the alignment window and the encoder port register hold beyond the line
  int cut_reach;
  int cut_budget [PROFILES];
  int cut_next_pid = 1;
  int cut_id_of [int];
  int cut_log_pid [PORTS][$];
  bit cut_log_last [PORTS][$];
  int cut_log_pli [PORTS][$];
  bit cut_logging;
  bit cut_guard;
  int cut_errors;
  int cut_later [$];

  // every data frame of the port, in line order
  task automatic cut_logger(int p);
    int seen;
    seen = data_frames[p];
    while (cut_logging) begin
      @(posedge line_clk);
      #0.05;
      if (data_frames[p] != seen) begin
        if (data_frames[p] != seen + 1)
          fail($sformatf("bench: port %0d frame log missed %0d frames", p, data_frames[p] - seen - 1));
        cut_log_pid[p].push_back(int'(cw_header[p][47:32]));
        cut_log_last[p].push_back(cw_header[p][13]);
        cut_log_pli[p].push_back(int'(cw_header[p][63:50]));
        seen = data_frames[p];
      end
      // one lost sdu puts every later frame out of step with the reassembler, so it stops at the
      // first error of a round and the frame log alone judges the rest
      if (cut_guard && errors > cut_errors && reassembly_on[p]) begin
        reassembly_on[p] = 1'b0;
        note($sformatf("port %0d reassembly stopped until the end of the round", p));
      end
    end
  endtask

  function automatic int cut_new(int q, int length);
    int id;
    id = new_sdu(q, length, 16'(cut_next_pid));
    cut_id_of[cut_next_pid] = id;
    cut_next_pid++;
    return id;
  endfunction

  function automatic int cut_sdu(int p, int q, int length);
    int id;
    id = cut_new(q, length);
    offer_sdu(p, id);
    return id;
  endfunction

  function automatic void cut_offer(int p, int q, int count, int shortest, int longest, ref int ids [$]);
    for (int i = 0; i < count; i++)
      ids.push_back(cut_sdu(p, q, $urandom_range(longest, shortest)));
  endfunction

  function automatic int cut_index(int ids [$], int id);
    foreach (ids[i])
      if (ids[i] == id)
        return i;
    return -1;
  endfunction

  task automatic cut_setup(int p, logic [27:0] map [$]);
    ctrl_write(p, 1'b0, 1'b1);
    wait_running(p, 1'b0, 20);
    setup_port(p, map, map, 1'b0);
    for (int q = 0; q < PROFILES; q++)
      cut_budget[q] = 0;
    foreach (map[e])
      cut_budget[map[e][17:16]] = int'(map[e][7:0]);
  endtask

  task automatic cut_start(int p);
    wait_core(300);
    ctrl_write(p, 1'b1, 1'b1);
    strobe_period[p] = map_words(p, 1'b1) + 64;
    strobe_countdown[p] = 1;
  endtask

  function automatic byte unsigned coming_byte(int p, int base, int index);
    if (index < base)
      return cw_bytes[p][index];
    return enc_held[p][63 - 8 * (index - base) -: 8];
  endfunction

  // the frame cut at the line once the coming transfer is taken, and the payload bytes of the
  // frames of its sdu that complete in that transfer
  function automatic bit coming_cut(int p, output int line, output int start, output logic [31:0] head,
                                    output int completed);
    int base;
    int size;
    logic [31:0] heads [$];
    line = 0;
    start = 0;
    head = '0;
    completed = 0;
    if (!enc_fire[p] || (!enc_held[p][64] && !cw_open[p]))
      return 1'b0;
    base = enc_held[p][64] ? 0 : 8 * cw_words[p];
    line = base + 8;
    start = enc_held[p][64] ? 0 : cw_offset[p];
    while (line - start >= 4) begin
      for (int b = 0; b < 4; b++)
        head[31 - 8 * b -: 8] = coming_byte(p, base, start + b);
      size = 8 + (int'(head[31:18]) + 3) / 4 * 4;
      if (start + size > line) begin
        foreach (heads[i])
          if (heads[i][15:0] == head[15:0])
            completed += int'(heads[i][31:18]);
        return 1'b1;
      end
      heads.push_back(head);
      start += size;
    end
    return 1'b0;
  endfunction

  // cut kinds: 0 the first header word of a codeword, 1 half a header, 2 the payload of a fragment
  // that ends its codeword, 3 any payload, each with low to high bytes of the frame beyond the line
  task automatic cut_reset(int p, int kind, int low, int high, bit mixed, int ids [$], string what,
                           output int mark, output int cut, input int stall_cycles = 0);
    int line;
    int start;
    logic [31:0] head;
    int completed;
    int id;
    int q;
    int size;
    int beyond;
    int index;
    int sent;
    int rest;
    int position;
    int extra;
    int allowance;
    int allowed [PROFILES];
    int lost [PROFILES];
    string text [PROFILES];
    int period;
    int serial;
    int count;
    int logged;
    bit found;
    period = map_words(p, 1'b1) + 64;
    cut_errors = errors;
    cut_guard = 1'b1;
    count = 0;
    found = 1'b0;
    id = -1;
    q = 0;
    size = 0;
    beyond = 0;
    while (!found && count < 20 * period) begin
      @(negedge line_clk);
      #0.05;
      count++;
      if (!coming_cut(p, line, start, head, completed) || head[15:0] == 16'hFFFF || !cut_id_of.exists(int'(head[15:0])))
        continue;
      id = cut_id_of[int'(head[15:0])];
      q = int'(sdus[id].profile);
      size = 8 + (int'(head[31:18]) + 3) / 4 * 4;
      beyond = start + size - line;
      if (beyond < low || beyond > high || (mixed && 8 * cut_budget[q] - line < cut_reach))
        continue;
      case (kind)
        0: found = (line == 8 && start == 0);
        1: found = (line - start == 4);
        2: found = (line - start >= 8 && start + size == 8 * cut_budget[q]);
        default: found = (line - start >= 8);
      endcase
      if (found) begin
        index = -1;
        foreach (exp_q[p][q][i])
          if (index < 0 && exp_q[p][q][i] == id)
            index = i;
        sent = (index == 0 ? part_sent[p][q] : 0) + completed;
        rest = int'(sdus[id].length) - sent - int'(head[31:18]);
        if (kind == 2 && rest <= 0)
          found = 1'b0;
      end
    end
    mark = cut_log_pid[p].size();
    cut = -1;
    if (!found) begin
      fail($sformatf("bench: port %0d never reached a line reset %s", p, what));
      cut_later.delete();
      wait_drained(1 << p, 40 * period);
      strobe_period[p] = 0;
      wait_quiet(1 << p, 300, 4 * period);
      cut_guard = 1'b0;
      return;
    end

    // a profile may lose the rest of its partly sent sdu, and the cut profile also the later sdus
    // whose frames can start within reach of the line
    position = start + size + (rest > 0 ? 8 + (rest + 3) / 4 * 4 : 0);
    extra = 0;
    if (index >= 0)
      for (int i = index + 1; i < exp_q[p][q].size() && position < line + cut_reach; i++) begin
        extra++;
        position += 8 + (int'(sdus[exp_q[p][q][i]].length) + 3) / 4 * 4;
      end
    for (int k = 0; k < PROFILES; k++)
      allowed[k] = (k == q) ? 1 + extra : (part_sent[p][k] > 0 ? 1 : 0);
    // a cut sdu of which no frame has been received counts as a whole sdu to the checker, so it takes one skip
    allowance = extra + (sent == 0 ? 1 : 0);
    cut = cut_index(ids, id);
    note($sformatf("port %0d line reset %s: SDU %0d (profile %0d, %0d bytes) cut at byte %0d of a %0d-byte frame, %0d later SDUs within reach, allowance %0d",
                   p, what, cut, q, sdus[id].length, line - start, size, extra, allowance));

    strobe_period[p] = 0;
    strobe_req[p] = 0;

    // the encoder holds the line at the cut while the builder fills the line fifo and stops. it
    // is ready again after the reset, so the drain below ends within its map periods
    if (stall_cycles > 0) begin
      ready_mode[p] = 2;
      wait_line(stall_cycles);
    end
    line_reset_pulse($urandom_range(30, 20), allowance, 0.75);
    if (stall_cycles > 0)
      ready_mode[p] = 0;
    foreach (cut_later[i])
      offer_sdu(p, cut_later[i]);
    cut_later.delete();
    mark = cut_log_pid[p].size();
    serial = reset_serial[p];
    wait_line(8);
    strobe(p);
    strobe_period[p] = period;
    strobe_countdown[p] = period;

    // drain until no data frame has come for three map periods, and after an error start the
    // checker afresh
    logged = cut_log_pid[p].size();
    count = 0;
    while (count < 3 * period && (!reassembly_on[p] || port_busy(p))) begin
      @(negedge line_clk);
      count = (cut_log_pid[p].size() == logged) ? count + 1 : 0;
      logged = cut_log_pid[p].size();
    end
    if (reassembly_on[p])
      wait_drained(1 << p, 8);
    strobe_period[p] = 0;
    wait_quiet(1 << p, 300, 4 * period);
    if (!reassembly_on[p]) begin
      for (int k = 0; k < PROFILES; k++) begin
        exp_q[p][k].delete();
        part_sent[p][k] = 0;
        skip_open[p][k] = 1'b0;
      end
      skip_allow[p] = 0;
      reassembly_on[p] = 1'b1;
    end
    cut_guard = 1'b0;

    // loss of each profile from the frame log
    for (int k = 0; k < PROFILES; k++) begin
      lost[k] = 0;
      text[k] = "";
    end
    foreach (ids[i]) begin
      int pid;
      bit earlier;
      bit after;
      bit seen;
      if (!accept_serial.exists(ids[i]) || accept_serial[ids[i]] >= serial)
        continue;
      pid = int'(sdus[ids[i]].pid);
      earlier = 1'b0;
      after = 1'b0;
      seen = 1'b0;
      foreach (cut_log_pid[p][k])
        if (cut_log_pid[p][k] == pid) begin
          if (k < mark)
            earlier |= cut_log_last[p][k];
          else begin
            seen = 1'b1;
            after |= cut_log_last[p][k];
          end
        end
      if (earlier)
        continue;
      if (ids[i] == id && seen)
        fail($sformatf("port %0d line reset %s: SDU %0d, cut by the reset, reaches the line after it", p, what, i));
      if (!after) begin
        lost[sdus[ids[i]].profile]++;
        text[sdus[ids[i]].profile] = {text[sdus[ids[i]].profile], $sformatf(" %0d", i)};
      end
    end
    for (int k = 0; k < PROFILES; k++)
      if (lost[k] > allowed[k])
        fail($sformatf("port %0d line reset %s: profile %0d lost SDUs%s, at most %0d allowed", p, what, k, text[k], allowed[k]));
  endtask

  // the last frame of a codeword and the first step of the next codeword, which is of another
  // profile, with the line held until the builder stops. the builder stops with the header that
  // starts cut_reach - 4 bytes past the line waiting to enter the window, so a gap of 4 leaves
  // both steps undone and a gap of 12 only the second
  task automatic step_pair_round(int p, int first, int second, int gap, string what);
    int ids [$];
    int mark;
    int cut;
    cut_setup(p, '{entry(1, first, 60), entry(1, second, 60, 1)});

    // a line reset of the idle port first, so that the round's first step takes the first of the
    // two step records
    line_reset_pulse(20, 0);
    wait_line(8);

    ids.push_back(cut_sdu(p, first, 4));
    ids.push_back(cut_sdu(p, first, 448));
    ids.push_back(cut_sdu(p, first, 4));
    ids.push_back(cut_sdu(p, second, 900));
    ids.push_back(cut_sdu(p, second, 40));

    // later sdus of both profiles, offered once the reset has ended
    cut_later.push_back(cut_new(second, 60));
    cut_later.push_back(cut_new(first, 20));
    cut_start(p);
    cut_reset(p, 3, cut_reach - gap, cut_reach - gap, 1'b0, ids, what, mark, cut, 24);
    if (cut != 1)
      fail($sformatf("bench: port %0d line reset %s cuts SDU %0d, expected SDU 1", p, what, cut));
  endtask

  task automatic test_line_reset_decided();
    logic [31:0] value;
    int ids [$];
    int mark;
    int cut;
    int q;
    int first;
    reg_read(12'h004, value);
    cut_reach = 8 * (int'(value[7:0]) + 3);
    cut_logging = 1'b1;
    cut_guard = 1'b0;
    for (int i = 0; i < PORTS; i++)
      fork
        automatic int p = i;
        cut_logger(p);
      join_none

    // the first header word on the line, then the reset
    q = $urandom_range(PROFILES - 1);
    cut_setup(0, '{entry(2, q, FULL, 1)});
    ids.delete();
    ids.push_back(cut_sdu(0, q, 460));
    ids.push_back(cut_sdu(0, q, 273));
    ids.push_back(cut_sdu(0, q, 387));
    ids.push_back(cut_sdu(0, q, 319));
    cut_offer(0, q, 8, 200, 500, ids);
    wait_core(300);
    ctrl_write(0, 1'b1, 1'b1);
    strobe(0);
    cut_reset(0, 0, 0, 4096, 1'b0, ids, "after the first header word", mark, cut);
    if (cut != 0)
      fail($sformatf("bench: port 0 first header word on the line is not that of SDU 0 but of SDU %0d", cut));
    first = -1;
    if (cut_log_pid[0].size() > mark && cut_id_of.exists(cut_log_pid[0][mark]))
      first = cut_index(ids, cut_id_of[cut_log_pid[0][mark]]);
    if (first < 0)
      fail("port 0 sends none of the SDUs first after a line reset after the first header word, expected SDU 1 whole");
    else if (first != 1 || !cut_log_last[0][mark] || cut_log_pli[0][mark] != 273)
      fail($sformatf("port 0 first frame after a line reset after the first header word is SDU %0d (PLI %0d LF %0d), expected SDU 1 whole (PLI 273 LF 1)",
                     first, cut_log_pli[0][mark], cut_log_last[0][mark]));

    // half a header on the line
    cut_setup(1, '{entry(3, 1, FULL, 1)});
    ids.delete();
    cut_offer(1, 1, 10, 200, 1000, ids);
    cut_start(1);
    cut_reset(1, 1, cut_reach + 16, 4096, 1'b0, ids, "inside a header of a large SDU", mark, cut);
    cut_setup(2, '{entry(2, 3, 150, 1)});
    ids.delete();
    cut_offer(2, 3, 40, 1, 100, ids);
    cut_start(2);
    cut_reset(2, 1, 0, 4096, 1'b0, ids, "inside a header of a small SDU", mark, cut);

    // a fragment on the line whose tail the walk has placed in the next codeword
    cut_setup(1, '{entry(4, 3, 100, 1)});
    ids.delete();
    cut_offer(1, 3, 12, 300, 900, ids);
    cut_start(1);
    cut_reset(1, 2, cut_reach + 16, cut_reach + 64, 1'b0, ids, "inside a fragment with its tail decided", mark, cut);

    // two profiles in one map, the next codeword's steps decided while the last fragment of the
    // codeword before is on the line
    cut_setup(2, '{entry(1, 1, 60), entry(1, 2, 90, 1)});
    ids.delete();
    for (int i = 0; i < 5; i++) begin
      cut_offer(2, 2, 3, 20, 90, ids);
      cut_offer(2, 1, 1, 500, 1000, ids);
    end
    cut_start(2);
    cut_reset(2, 2, cut_reach + 16, cut_reach + 64, 1'b1, ids, "near the end of a codeword of two profiles", mark, cut);
    cut_setup(3, '{entry(1, 2, 60), entry(1, 3, 90, 1)});
    ids.delete();
    for (int i = 0; i < 5; i++) begin
      cut_offer(3, 3, 3, 20, 90, ids);
      cut_offer(3, 2, 1, 500, 1000, ids);
    end
    cut_start(3);
    cut_reset(3, 2, 200, 280, 1'b1, ids, "well inside a codeword of two profiles", mark, cut);

    // small and large sdus of two profiles, and sdus longer than the queue
    cut_setup(0, '{entry(1, 2, 60), entry(1, 1, 200, 1)});
    ids.delete();
    for (int i = 0; i < 4; i++) begin
      cut_offer(0, 2, 4, 1, 60, ids);
      cut_offer(0, 1, 1, 300, 1200, ids);
    end
    cut_start(0);
    cut_reset(0, 3, 0, 4096, 1'b1, ids, "inside a frame of two profiles", mark, cut);
    cut_setup(3, '{entry(2, 0, FULL, 1)});
    ids.delete();
    cut_offer(3, 0, 5, 1100, 3000, ids);
    cut_start(3);
    cut_reset(3, 3, cut_reach + 16, 4096, 1'b0, ids, "inside an SDU longer than the queue", mark, cut);

    // encoder stalls, and the line held at the cut until the builder stops behind a full fifo
    cut_setup(2, '{entry(2, 1, 150, 1)});
    ids.delete();
    cut_offer(2, 1, 40, 1, 100, ids);
    ready_mode[2] = 1;
    ready_pct[2] = 50;
    cut_start(2);
    cut_reset(2, 3, 0, 4096, 1'b0, ids, "inside a small SDU with encoder stalls", mark, cut, 24);

    // a codeword's short last frame and the next codeword's first step. the later of two step
    // records is matched to each profile by its own compare, so profiles 3 and 0 both take it
    step_pair_round(3, 0, 3, 4, "with two steps of two profiles in flight");
    step_pair_round(3, 3, 0, 4, "with two steps in flight, the later of profile 0");
    step_pair_round(3, 1, 2, 12, "with one step in flight and an earlier one of another profile in the window");

    cut_logging = 1'b0;
    for (int p = 0; p < PORTS; p++)
      check_counters(p);
  endtask

  task automatic test_added_all();
    string names [] = '{"ingress_room", "reset_access", "reset_ready", "line_reset_arm", "arm_clear",
                        "reset_outputs", "line_reset_decided"};
    foreach (names[i]) begin
      if (i > 0) begin
        reset_checker_state();
        reset_all();
      end
      note($sformatf("test %s", names[i]));
      test_added(names[i]);
    end
  endtask

  task automatic test_added(string name);
    case (name)
      "ingress_room": test_ingress_room();
      "reset_access": test_reset_access();
      "reset_ready": test_reset_ready();
      "line_reset_arm": test_line_reset_arm();
      "arm_clear": test_arm_clear();
      "reset_outputs": test_reset_outputs();
      "line_reset_decided": test_line_reset_decided();
      "added": test_added_all();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask
