module tcf_map (
  input  logic        clk,
  input  logic        reset,
  input  logic        line_reset,
  input  logic        line_reset_core,

  input  logic        lit,
  input  logic        write_bank,
  input  logic        builder_idle,
  output logic        running,

  input  logic        frame_toggle,
  output logic        armed,
  input  logic        swap,
  output logic        active_bank,
  output logic        started,
  output logic [15:0] frame_count,
  output logic [7:0]  long_count,
  output logic        long_event,

  input  logic        entry_read,
  input  logic [5:0]  entry_index,
  output logic        entry_valid,
  output logic [27:0] entry_data,

  input  logic        host_request,
  input  logic        host_write,
  input  logic [5:0]  host_entry,
  input  logic [27:0] host_wdata,
  output logic        host_done,
  output logic [27:0] host_rdata
);

  logic        running_next;
  logic        frame_toggle_sync;
  logic        frame_toggle_delayed;
  logic        frame_toggle_seen;
  logic        strobe_blocked;
  logic        strobe;

  logic        host_pending;
  logic        host_bank;
  logic        host_read_bank;
  logic        entry_bank;
  logic        builder_access;

  logic [1:0]  bank_ce;
  logic [1:0]  bank_we;
  logic [5:0]  bank_addr [2];
  logic [27:0] bank_rdata [2];

  // effective lit flag
  assign running_next = lit || (running && !builder_idle);

  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
    end else begin
      running <= running_next;
    end
  end

  // frame strobe
  tcf_sync #(
    .WIDTH (1)
  ) u_frame_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (frame_toggle),
    .q     (frame_toggle_sync)
  );

  // one stage more on the toggle than on the synchronized line reset, so that the clear of the
  // toggle by a line reset is masked from its first cycle with a stage to spare. The port copy
  // of the line reset holds the mask until that change has passed
  always_ff @(posedge clk) begin
    frame_toggle_delayed <= frame_toggle_sync;
  end

  // the seen copy follows the toggle while strobes are ignored, so a toggle cleared by a
  // line reset or left over from before a core reset never counts as a strobe
  assign strobe_blocked = reset || line_reset_core || line_reset || !running;
  assign strobe = !strobe_blocked && (frame_toggle_delayed != frame_toggle_seen);

  always_ff @(posedge clk) begin
    frame_toggle_seen <= frame_toggle_delayed;
  end

  // swap arm, cleared at the edge at which RUNNING falls
  always_ff @(posedge clk) begin
    if (strobe_blocked || !running_next) begin
      armed <= 1'b0;
    end else if (swap) begin
      armed <= strobe;
    end else if (strobe) begin
      armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      long_count <= '0;
      long_event <= 1'b0;
    end else begin
      long_event <= strobe && armed && !swap;
      if (strobe && armed && !swap && long_count != 8'hFF) begin
        long_count <= long_count + 8'd1;
      end
    end
  end

  // banks and frame count
  always_ff @(posedge clk) begin
    if (reset) begin
      active_bank <= 1'b0;
      started     <= 1'b0;
      frame_count <= '0;
    end else begin
      if (swap) begin
        active_bank <= !active_bank;
        frame_count <= frame_count + 16'd1;
        started     <= 1'b1;
      end else if (lit && !running) begin
        started <= 1'b0;
      end
    end
  end

  // builder reads
  assign builder_access = running && entry_read && !entry_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= builder_access;
    end
  end

  always_ff @(posedge clk) begin
    if (builder_access) begin
      entry_bank <= active_bank;
    end
  end

  assign entry_data = bank_rdata[entry_bank];

  // the host reaches the shadow bank while the port runs and the selected bank otherwise,
  // so it never meets a builder read, which is made only while running and to the active bank
  assign host_bank = running ? !active_bank : write_bank;

  always_ff @(posedge clk) begin
    if (reset) begin
      host_pending <= 1'b0;
      host_done    <= 1'b0;
    end else begin
      host_pending <= host_request;
      host_done    <= host_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (host_pending) begin
      host_read_bank <= host_bank;
    end
  end

  assign host_rdata = bank_rdata[host_read_bank];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_ce[b]   = 1'b0;
      bank_we[b]   = 1'b0;
      bank_addr[b] = entry_index;
      if (builder_access && active_bank == 1'(b)) begin
        bank_ce[b] = 1'b1;
      end
      if (host_pending && host_bank == 1'(b)) begin
        bank_ce[b]   = 1'b1;
        bank_we[b]   = host_write;
        bank_addr[b] = host_entry;
      end
    end
  end

  tcf_sram_1p_64x28 u_bank0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (host_wdata),
    .rdata (bank_rdata[0])
  );

  tcf_sram_1p_64x28 u_bank1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (host_wdata),
    .rdata (bank_rdata[1])
  );

endmodule
