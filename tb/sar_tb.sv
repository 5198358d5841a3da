`timescale 1ns / 1ps

module sar_tb;
  import sar_tb_pkg::*;

  localparam int CH = 4;
  localparam int ROWS = sar_pkg::QP_COUNT;
  localparam int STREAMS = 2 * CH;

  // reset and alignment figures of the specification
  localparam int CORE_RESET_CYCLES = 48;
  localparam int APB_RESET_CYCLES = 7;
  localparam int RESET_ENTRY_CYCLES = 12;
  localparam int RESET_EXIT_CYCLES = 24;

  localparam int MAX_ERRORS = 25;
  localparam int STALL_CYCLES = 2000;

  // A CONTROL write reaches the register 27 to 35 core cycles after the bus
  // access starts, so packets are offered from 16 to 39 cycles after the start,
  // one cycle apart over the channels and steps.
  localparam int ENABLE_FIRST = 16;
  localparam int ENABLE_STEPS = 6;

  // report latency and rate limits
  localparam int FLUSH_DONE_CYCLES = 200;
  localparam int PACE_SLACK = 8;

  // flush behind frames paced by link_tx
  localparam int FLUSH_PACE = 40;
  localparam int FLUSH_PACED_FRAMES = 60;
  localparam int FLUSH_PACED_FILL = 4;
  localparam int FLUSH_PACED_AT = 12;
  localparam int FLUSH_PACED_AHEAD = 12;

  // channel disabled with a backlog
  localparam int DISABLE_ROWS = 4;
  localparam int DISABLE_BACKLOG = 24;
  localparam int DISABLE_PIECES_AT = 5;
  localparam int DISABLE_HOLD = 200;
  localparam int DISABLE_CYCLES = 20000;
  localparam int DISABLE_TAKE_CYCLES = 1000;
  localparam int DISABLE_SETTLE_CYCLES = 2000;
  localparam int DISABLE_RECORD_CYCLES = 200;
  localparam int DISABLE_RESUME_CYCLES = 500;

  // closed stagings a channel holds behind a held link_tx when its send queue is full
  localparam int HELD_LEAST = 5;
  localparam int HELD_MOST = 10;

  // ports

  logic clk_core = 0;
  logic pclk = 0;
  logic rst_core_n = 0;
  logic presetn = 0;
  logic div_align = 0;

  logic [CH*128-1:0] link_rx_data = '0;
  logic [CH-1:0] link_rx_valid = '0;
  logic [CH-1:0] link_rx_sop = '0;
  logic [CH-1:0] link_rx_eop = '0;
  logic [CH*4-1:0] link_rx_empty = '0;
  logic [CH-1:0] link_rx_error = '0;
  wire [CH-1:0] link_rx_ready;

  wire [CH*128-1:0] link_tx_data;
  wire [CH-1:0] link_tx_valid;
  wire [CH-1:0] link_tx_sop;
  wire [CH-1:0] link_tx_eop;
  wire [CH*4-1:0] link_tx_empty;
  logic [CH-1:0] link_tx_ready = '0;

  logic [CH*256-1:0] mac_rx_data = '0;
  logic [CH-1:0] mac_rx_valid = '0;
  logic [CH-1:0] mac_rx_sop = '0;
  logic [CH-1:0] mac_rx_eop = '0;
  logic [CH*5-1:0] mac_rx_empty = '0;
  logic [CH-1:0] mac_rx_error = '0;
  wire [CH-1:0] mac_rx_ready;

  wire [CH*256-1:0] mac_tx_data;
  wire [CH-1:0] mac_tx_valid;
  wire [CH-1:0] mac_tx_sop;
  wire [CH-1:0] mac_tx_eop;
  wire [CH*5-1:0] mac_tx_empty;
  logic [CH-1:0] mac_tx_ready = '0;

  logic [CH*96-1:0] qp_in_record = '0;
  logic [CH-1:0] qp_in_valid = '0;
  wire [CH-1:0] qp_in_ready;
  wire [CH*96-1:0] qp_out_record;
  wire [CH-1:0] qp_out_valid;
  logic [CH-1:0] qp_out_ready = '0;

  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  logic scan_mode = 0;
  logic scan_en = 0;
  logic [19:0] scan_in = '0;
  wire [19:0] scan_out;

  ananas_sar dut (
    .clk_core     (clk_core),
    .pclk         (pclk),
    .rst_core_n   (rst_core_n),
    .presetn      (presetn),
    .div_align    (div_align),
    .link_rx_data (link_rx_data),
    .link_rx_valid(link_rx_valid),
    .link_rx_sop  (link_rx_sop),
    .link_rx_eop  (link_rx_eop),
    .link_rx_empty(link_rx_empty),
    .link_rx_error(link_rx_error),
    .link_rx_ready(link_rx_ready),
    .link_tx_data (link_tx_data),
    .link_tx_valid(link_tx_valid),
    .link_tx_sop  (link_tx_sop),
    .link_tx_eop  (link_tx_eop),
    .link_tx_empty(link_tx_empty),
    .link_tx_ready(link_tx_ready),
    .mac_rx_data  (mac_rx_data),
    .mac_rx_valid (mac_rx_valid),
    .mac_rx_sop   (mac_rx_sop),
    .mac_rx_eop   (mac_rx_eop),
    .mac_rx_empty (mac_rx_empty),
    .mac_rx_error (mac_rx_error),
    .mac_rx_ready (mac_rx_ready),
    .mac_tx_data  (mac_tx_data),
    .mac_tx_valid (mac_tx_valid),
    .mac_tx_sop   (mac_tx_sop),
    .mac_tx_eop   (mac_tx_eop),
    .mac_tx_empty (mac_tx_empty),
    .mac_tx_ready (mac_tx_ready),
    .qp_in_record (qp_in_record),
    .qp_in_valid  (qp_in_valid),
    .qp_in_ready  (qp_in_ready),
    .qp_out_record(qp_out_record),
    .qp_out_valid (qp_out_valid),
    .qp_out_ready (qp_out_ready),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // bench state

  sar_model model = new;

  real period_ns = 0.9411765;
  string test_name = "workload";
  int seed = 1;
  int unsigned cycle;
  int unsigned watchdog_cycles = 400000;

  int phase;
  int realign_skew;
  logic clk_div2 = 0;
  logic clk_div4 = 0;
  bit aligned;
  bit realigning;
  bit realign_known;
  int unsigned realign_at;
  int realign_old;
  bit div2_idle;
  bit div4_idle;
  int div2_changed_at = -8;
  int div4_changed_at = -8;
  bit spacing_armed;
  int unsigned core_reset_age;
  bit discard_outputs;
  bit inputs_held;

  bit counter_checked[COUNTERS];

  // drivers
  packet link_rx_current[CH];
  int link_rx_offset[CH];
  bit link_rx_fire[CH];
  packet mac_rx_current[CH];
  int mac_rx_offset[CH];
  bit mac_rx_fire[CH];
  int unsigned mac_rx_start_cycle[CH];
  int unsigned mac_rx_end_cycle[CH];
  bit qp_in_fire[CH];
  int unsigned qp_in_accepted[CH];
  int rx_bubble_percent;
  bit mac_rx_paced;
  real mac_rx_next_start[CH];
  real mac_rx_shift[CH];
  int bubble_every;
  int unsigned mac_rx_frames[CH];
  bit mac_rx_bubble_due[CH];
  int tx_ready_percent = 100;
  int link_tx_ready_percent = 100;
  bit [CH-1:0] qp_out_blocked;
  bit [CH-1:0] link_tx_blocked;
  int link_tx_pace[CH];
  bit [CH-1:0] link_tx_credit;
  int unsigned link_tx_credit_at[CH];
  int unsigned link_rx_words[CH];
  int unsigned mac_rx_beats[CH];

  // monitors and scoreboards
  bytes_t link_tx_buffer[CH];
  bit link_tx_open[CH];
  bytes_t mac_tx_buffer[CH];
  bit mac_tx_open[CH];
  bit [95:0] qp_out_seen[CH][$];
  int unsigned link_tx_packets[CH];
  int unsigned mac_tx_frames[CH];
  bit qp_out_lenient;

  // outputs kept aside until a case knows what to expect of them
  bit [CH-1:0] collecting;
  packet link_tx_collected[CH][$];
  int unsigned link_tx_start[CH];
  int unsigned mac_tx_start[CH];
  int unsigned delivered_at[STREAMS][$];
  longint delivered_offered[STREAMS][$];
  int delivered_row[STREAMS][$];
  packet delivered_source[STREAMS][$];
  int unsigned last_progress;

  // core cycles in which the block refused an offered word, or sent none
  // inside a packet while the bench was ready
  int unsigned rx_held[STREAMS];
  int unsigned rx_first_held[STREAMS];
  int unsigned tx_gaps[STREAMS];
  int unsigned tx_first_gap[STREAMS];
  bit measuring;

  // previous samples for the protocol and alignment checks
  logic [CH*256+CH*3+CH*5+CH-1:0] div2_signature;
  logic [CH*96+CH+CH-1:0] div4_signature;
  bit [CH-1:0] link_tx_stalled;
  bit [CH-1:0] mac_tx_stalled;
  bit [CH-1:0] qp_out_stalled;
  logic [127+6:0] link_tx_held[CH];
  logic [255+7:0] mac_tx_held[CH];
  logic [95:0] qp_out_held[CH];

  // reporting

  function automatic void error(string text);
    model.error(text);
  endfunction

  function automatic void note(string text);
    $display("%t %s", $realtime, text);
  endfunction

  // clocks

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      clk_core = 1;
      #(period_ns / 2.0);
      clk_core = 0;
      #(period_ns / 2.0);
    end
  end

  initial begin
    #3.217;
    forever begin
      pclk = 1;
      #5.0;
      pclk = 0;
      #5.0;
    end
  end

  initial begin : watchdog
    forever begin
      @(posedge clk_core);
      if (cycle > watchdog_cycles) begin
        $display("BENCH FAIL watchdog at cycle %0d in test %s (%0d errors)", cycle, test_name, model.errors);
        $finish;
      end
    end
  end

  // planted for the spacing check: qp_in_ready is seen inverted from the given
  // cycle until the block drives it again at its next clk_div4 edge
  initial begin : plant_glitch
    int unsigned at;
    logic [CH-1:0] inverted;
    if ($value$plusargs("glitch_at=%d", at)) begin
      wait (cycle == at);
      #(period_ns * 0.3);
      inverted = ~qp_in_ready;
      force qp_in_ready = inverted;
      @(posedge clk_core);
      #(period_ns * 0.3);
      release qp_in_ready;
    end
  end

`ifdef SAR_TB_CLOCK_PINS
  // Minimum divided periods at the divider's outputs and at the clock pins
  // of every partition. The references name nets of the RTL, which a
  // netlist need not keep, and sign-off allows no reference inside the
  // design, so these checks are built only with +define+SAR_TB_CLOCK_PINS.
  real pin_rose_at[10];
  bit pin_rose[10];
  string pin_names[10] = '{"clk_div2", "clk_div4", "u_channel_0.clk_div2", "u_channel_0.clk_div4",
                           "u_channel_1.clk_div2", "u_channel_1.clk_div4", "u_channel_2.clk_div2",
                           "u_channel_2.clk_div4", "u_channel_3.clk_div2", "u_channel_3.clk_div4"};

  function automatic void pin_rise(int pin);
    int least = (pin % 2) ? 4 : 2;
    real apart = ($realtime - pin_rose_at[pin]) / period_ns;
    if (pin_rose[pin] && apart < real'(least) - 0.01)
      error($sformatf("%s rose %0.1f core periods after its last rising edge, at least %0d required",
                      pin_names[pin], apart, least));
    pin_rose[pin] = 1;
    pin_rose_at[pin] = $realtime;
  endfunction

  always @(posedge dut.clk_div2) pin_rise(0);
  always @(posedge dut.clk_div4) pin_rise(1);
  always @(posedge dut.u_channel_0.clk_div2) pin_rise(2);
  always @(posedge dut.u_channel_0.clk_div4) pin_rise(3);
  always @(posedge dut.u_channel_1.clk_div2) pin_rise(4);
  always @(posedge dut.u_channel_1.clk_div4) pin_rise(5);
  always @(posedge dut.u_channel_2.clk_div2) pin_rise(6);
  always @(posedge dut.u_channel_2.clk_div4) pin_rise(7);
  always @(posedge dut.u_channel_3.clk_div2) pin_rise(8);
  always @(posedge dut.u_channel_3.clk_div4) pin_rise(9);

  // planted: an extra clk_div4 rise in the low half of its period
  initial begin : plant_short_period
    int unsigned at;
    if ($value$plusargs("short_div4_at=%d", at)) begin
      wait (cycle == at);
      do begin
        @(posedge clk_core);
        #(period_ns * 0.5);
      end while (phase != 2);
      force dut.clk_div4 = 1'b1;
      #(period_ns);
      release dut.clk_div4;
    end
  end
`endif

  // core engine: inputs change at 0.2 of a core period after the edge and
  // transfers are decided at 0.7, so no sample races an edge

  initial begin : engine
    forever begin
      @(posedge clk_core);
      cycle++;
      advance_divider();
      if (!rst_core_n)
        core_reset_age++;
      else
        core_reset_age = 0;

      #(period_ns * 0.2);
      for (int c = 0; c < CH; c++) begin
        drive_link_rx(c);
        if (link_tx_pace[c] > 0 && !link_tx_credit[c] && cycle - link_tx_credit_at[c] >= link_tx_pace[c]) begin
          link_tx_credit[c] = 1;
          link_tx_credit_at[c] = cycle;
        end
        link_tx_ready[c] = ($urandom_range(99) < tx_ready_percent) && ($urandom_range(99) < link_tx_ready_percent) &&
                           !link_tx_blocked[c] && (link_tx_pace[c] == 0 || link_tx_credit[c]);
      end
      if (phase == 0 || phase == 2)
        for (int c = 0; c < CH; c++) begin
          drive_mac_rx(c);
          mac_tx_ready[c] = ($urandom_range(99) < tx_ready_percent) && !div2_idle;
        end
      if (phase == 0)
        for (int c = 0; c < CH; c++) begin
          drive_qp_in(c);
          qp_out_ready[c] = ($urandom_range(99) < tx_ready_percent) && !qp_out_blocked[c] && !div4_idle;
        end
      div2_idle = 0;
      div4_idle = 0;

      #(period_ns * 0.5);
      for (int c = 0; c < CH; c++) begin
        link_rx_fire[c] = link_rx_valid[c] && link_rx_ready[c];
        if (link_rx_fire[c])
          link_rx_words[c]++;
        sample_link_tx(c);
      end
      if (phase == 1 || phase == 3)
        for (int c = 0; c < CH; c++) begin
          mac_rx_fire[c] = mac_rx_valid[c] && mac_rx_ready[c];
          if (mac_rx_fire[c])
            mac_rx_beats[c]++;
          if (mac_rx_fire[c] && mac_rx_sop[c]) begin
            mac_rx_start_cycle[c] = cycle;
            mac_rx_current[c].taken_at = cycle;
          end
          if (mac_rx_fire[c] && mac_rx_eop[c]) begin
            mac_rx_end_cycle[c] = cycle;
            mac_rx_current[c].ended_at = cycle;
          end
          sample_mac_tx(c);
        end
      if (phase == 3)
        for (int c = 0; c < CH; c++) begin
          qp_in_fire[c] = qp_in_valid[c] && qp_in_ready[c];
          if (qp_in_fire[c])
            qp_in_accepted[c]++;
          sample_qp_out(c);
        end
      if ((link_rx_valid & link_rx_ready) || (link_tx_valid & link_tx_ready) || (mac_rx_valid & mac_rx_ready) ||
          (mac_tx_valid & mac_tx_ready) || (qp_in_valid & qp_in_ready) || (qp_out_valid & qp_out_ready))
        last_progress = cycle;
      count_losses();
      check_reset_quiet();
      check_divided_edges();
    end
  end

  // bench divider: the core cycle that starts on the edge sampling div_align
  // takes phase 0, otherwise the phase counts up. realign_skew plants a
  // model that is off by that many phases after a pulse out of reset.
  //
  // After a realigning pulse sampled at E the divided ports may still move on
  // the old edges at E + 1 and E + 2, so nothing is offered on them in that
  // time. clk_div4's first new edge is E + 8 when the old alignment had one
  // at E + 1 or E + 2, else E + 4.
  function automatic void advance_divider();
    if (div_align) begin
      if (!aligned || phase != 3) begin
        realigning = 1;
        realign_known = aligned;
        realign_at = cycle;
        realign_old = (phase + 1) % 4;
        div2_idle = 1;
        div4_idle = !aligned || realign_old >= 2;
      end
      phase = (aligned && rst_core_n) ? realign_skew : 0;
      aligned = 1;
    end else begin
      phase = (phase + 1) % 4;
    end
    clk_div2 = (phase == 0 || phase == 2);
    clk_div4 = (phase == 0 || phase == 1);
  endfunction

  // drivers

  function automatic void drive_link_rx(int c);
    int remaining;
    bit bubble = 0;
    if (link_rx_fire[c]) begin
      link_rx_fire[c] = 0;
      link_rx_offset[c] += 16;
      if (link_rx_offset[c] >= link_rx_current[c].data.size())
        link_rx_current[c] = null;
      bubble = ($urandom_range(99) < rx_bubble_percent);
    end
    if (link_rx_current[c] == null && model.link_rx_queue[c].size() > 0 && !inputs_held && !bubble) begin
      link_rx_current[c] = model.link_rx_queue[c].pop_front();
      link_rx_offset[c] = 0;
    end
    if (link_rx_current[c] == null || bubble) begin
      link_rx_valid[c] = 0;
      link_rx_sop[c] = 0;
      link_rx_eop[c] = 0;
      link_rx_error[c] = 0;
      link_rx_empty[c*4 +: 4] = '0;
      return;
    end
    remaining = link_rx_current[c].data.size() - link_rx_offset[c];
    link_rx_valid[c] = 1;
    link_rx_sop[c] = (link_rx_offset[c] == 0);
    link_rx_eop[c] = (remaining <= 16);
    link_rx_empty[c*4 +: 4] = (remaining <= 16) ? 4'(16 - remaining) : 4'd0;
    link_rx_error[c] = (remaining <= 16) && link_rx_current[c].error;
    link_rx_data[c*128 +: 128] = link_rx_current[c].word(link_rx_offset[c], 16)[255:128];
  endfunction

  function automatic void drive_mac_rx(int c);
    int remaining;
    bit bubble = 0;
    if (mac_rx_fire[c]) begin
      mac_rx_fire[c] = 0;
      mac_rx_offset[c] += 32;
      if (mac_rx_offset[c] >= mac_rx_current[c].data.size())
        mac_rx_current[c] = null;
      bubble = ($urandom_range(99) < rx_bubble_percent);

      // planted: the second beat of every bubble_every-th frame waits one
      // clk_div2 cycle and the schedule moves with it, as if the wire had
      // lost the beat
      if (mac_rx_current[c] != null && mac_rx_bubble_due[c]) begin
        mac_rx_bubble_due[c] = 0;
        bubble = 1;
        mac_rx_next_start[c] += 2.0;
        mac_rx_shift[c] += 2.0;
      end
    end
    if (div2_idle)
      bubble = 1;
    if (mac_rx_current[c] == null && model.mac_rx_queue[c].size() > 0 && !inputs_held && !bubble &&
        (!mac_rx_paced || real'(cycle) >= mac_rx_next_start[c])) begin
      mac_rx_current[c] = model.mac_rx_queue[c].pop_front();
      mac_rx_offset[c] = 0;
      mac_rx_frames[c]++;
      if (bubble_every > 0 && mac_rx_frames[c] % bubble_every == 0)
        mac_rx_bubble_due[c] = 1;
      if (mac_rx_next_start[c] < real'(cycle) - 4.0) begin
        mac_rx_shift[c] += real'(cycle) - mac_rx_next_start[c];
        mac_rx_next_start[c] = real'(cycle);
      end
      mac_rx_current[c].scheduled = mac_rx_next_start[c];
      mac_rx_current[c].slip = mac_rx_shift[c];
      mac_rx_next_start[c] += real'(mac_rx_current[c].data.size() + 24) / (12.5 * period_ns);
    end
    if (mac_rx_current[c] == null || bubble) begin
      mac_rx_valid[c] = 0;
      mac_rx_sop[c] = 0;
      mac_rx_eop[c] = 0;
      mac_rx_error[c] = 0;
      mac_rx_empty[c*5 +: 5] = '0;
      return;
    end
    remaining = mac_rx_current[c].data.size() - mac_rx_offset[c];
    mac_rx_valid[c] = 1;
    mac_rx_sop[c] = (mac_rx_offset[c] == 0);
    mac_rx_eop[c] = (remaining <= 32);
    mac_rx_empty[c*5 +: 5] = (remaining <= 32) ? 5'(32 - remaining) : 5'd0;
    mac_rx_error[c] = (remaining <= 32) && mac_rx_current[c].error;
    mac_rx_data[c*256 +: 256] = mac_rx_current[c].word(mac_rx_offset[c], 32);
  endfunction

  function automatic void drive_qp_in(int c);
    if (qp_in_fire[c]) begin
      qp_in_fire[c] = 0;
      void'(model.qp_in_queue[c].pop_front());
    end
    if (model.qp_in_queue[c].size() > 0 && !inputs_held && !div4_idle) begin
      qp_in_valid[c] = 1;
      qp_in_record[c*96 +: 96] = model.qp_in_queue[c][0];
    end else begin
      qp_in_valid[c] = 0;
      qp_in_record[c*96 +: 96] = '0;
    end
  endfunction

  // monitors

  function automatic string describe(bytes_t data);
    return $sformatf("%0d bytes, head %s", data.size(), hex_string(data, 0, 64));
  endfunction

  // bytes from skip on are not compared, only the length
  function automatic int first_difference(bytes_t a, bytes_t b, int skip = -1);
    int n = (a.size() < b.size()) ? a.size() : b.size();
    if (skip >= 0 && skip < n)
      n = skip;
    for (int i = 0; i < n; i++)
      if (a[i] != b[i])
        return i;
    if (a.size() != b.size())
      return n;
    return -1;
  endfunction

  function automatic void drop_front(string port, int c);
    if (port == "link_tx")
      void'(model.link_tx_expect[c].pop_front());
    else
      void'(model.mac_tx_expect[c].pop_front());
  endfunction

  function automatic void compare_packet(string port, int c, bytes_t seen, int unsigned started);
    packet p;
    int at;
    while ((port == "link_tx" ? model.link_tx_expect[c].size() : model.mac_tx_expect[c].size()) > 0) begin
      p = (port == "link_tx") ? model.link_tx_expect[c][0] : model.mac_tx_expect[c][0];
      at = first_difference(p.data, seen, p.skip_from);
      if (at < 0) begin
        drop_front(port, c);
        if (p.stream >= 0) begin
          delivered_at[p.stream].push_back(started);
          delivered_source[p.stream].push_back(p.source);
          delivered_offered[p.stream].push_back(p.offered);
          delivered_row[p.stream].push_back(p.row);
        end
        return;
      end
      if (!p.optional) begin
        drop_front(port, c);
        error($sformatf("%s channel %0d: %s differs at byte %0d (seen %0d bytes, expected %0d)\n  seen     %s\n  expected %s",
                        port, c, p.label, at, seen.size(), p.data.size(),
                        hex_string(seen, (at / 16) * 16, 48), hex_string(p.data, (at / 16) * 16, 48)));
        return;
      end
      drop_front(port, c);
    end
    error($sformatf("%s channel %0d: unexpected packet, %s", port, c, describe(seen)));
  endfunction

  function automatic void sample_link_tx(int c);
    logic [127:0] word = link_tx_data[c*128 +: 128];
    int count;
    logic [127+6:0] now = {word, link_tx_sop[c], link_tx_eop[c], link_tx_empty[c*4 +: 4]};

    if (rst_core_n && !discard_outputs && link_tx_stalled[c] && (!link_tx_valid[c] || now != link_tx_held[c]))
      error($sformatf("link_tx channel %0d: valid or data changed before the transfer", c));
    link_tx_stalled[c] = link_tx_valid[c] && !link_tx_ready[c];
    link_tx_held[c] = now;
    if (!(link_tx_valid[c] && link_tx_ready[c]))
      return;
    if (discard_outputs || !rst_core_n) begin
      link_tx_open[c] = 0;
      link_tx_buffer[c].delete();
      return;
    end

    if (link_tx_sop[c]) begin
      if (link_tx_open[c])
        error($sformatf("link_tx channel %0d: sop inside a packet", c));
      link_tx_buffer[c].delete();
      link_tx_open[c] = 1;
      link_tx_start[c] = cycle;
    end else if (!link_tx_open[c]) begin
      error($sformatf("link_tx channel %0d: word without sop", c));
      return;
    end
    count = link_tx_eop[c] ? 16 - int'(link_tx_empty[c*4 +: 4]) : 16;
    for (int i = 0; i < count; i++)
      link_tx_buffer[c].push_back(word[127-8*i -: 8]);
    if (link_tx_eop[c]) begin
      link_tx_open[c] = 0;
      link_tx_packets[c]++;
      link_tx_credit[c] = 0;
      if (collecting[c]) begin
        packet p = new;
        p.data = link_tx_buffer[c];
        p.taken_at = link_tx_start[c];
        link_tx_collected[c].push_back(p);
      end else begin
        compare_packet("link_tx", c, link_tx_buffer[c], link_tx_start[c]);
      end
    end
  endfunction

  function automatic void sample_mac_tx(int c);
    logic [255:0] word = mac_tx_data[c*256 +: 256];
    int count;
    logic [255+7:0] now = {word, mac_tx_sop[c], mac_tx_eop[c], mac_tx_empty[c*5 +: 5]};

    if (rst_core_n && !discard_outputs && mac_tx_stalled[c] && (!mac_tx_valid[c] || now != mac_tx_held[c]))
      error($sformatf("mac_tx channel %0d: valid or data changed before the transfer", c));
    mac_tx_stalled[c] = mac_tx_valid[c] && !mac_tx_ready[c];
    mac_tx_held[c] = now;
    if (!(mac_tx_valid[c] && mac_tx_ready[c]))
      return;
    if (discard_outputs || !rst_core_n) begin
      mac_tx_open[c] = 0;
      mac_tx_buffer[c].delete();
      return;
    end

    if (mac_tx_sop[c]) begin
      if (mac_tx_open[c])
        error($sformatf("mac_tx channel %0d: sop inside a frame", c));
      mac_tx_buffer[c].delete();
      mac_tx_open[c] = 1;
      mac_tx_start[c] = cycle;
    end else if (!mac_tx_open[c]) begin
      error($sformatf("mac_tx channel %0d: beat without sop", c));
      return;
    end
    count = mac_tx_eop[c] ? 32 - int'(mac_tx_empty[c*5 +: 5]) : 32;
    for (int i = 0; i < count; i++)
      mac_tx_buffer[c].push_back(word[255-8*i -: 8]);
    if (mac_tx_eop[c]) begin
      mac_tx_open[c] = 0;
      mac_tx_frames[c]++;
      compare_packet("mac_tx", c, mac_tx_buffer[c], mac_tx_start[c]);
    end
  endfunction

  function automatic void sample_qp_out(int c);
    bit [95:0] value = qp_out_record[c*96 +: 96];
    bit found = 0;
    int row;

    if (rst_core_n && !discard_outputs && qp_out_stalled[c] && (!qp_out_valid[c] || value != qp_out_held[c]))
      error($sformatf("qp_out channel %0d: valid or record changed before the transfer", c));
    qp_out_stalled[c] = qp_out_valid[c] && !qp_out_ready[c];
    qp_out_held[c] = value;
    if (!(qp_out_valid[c] && qp_out_ready[c]) || discard_outputs || !rst_core_n)
      return;

    qp_out_seen[c].push_back(value);
    row = int'(value[91:87]);
    if (collecting[c])
      return;

    // a flush is done only after every closed staging of its row has left
    if (value[95:92] == OUT_FLUSH_DONE) begin
      for (int i = model.link_tx_expect[c].size() - 1; i >= 0; i--)
        if (model.link_tx_expect[c][i].row == row) begin
          if (model.link_tx_expect[c][i].optional)
            model.link_tx_expect[c].delete(i);
          else
            error($sformatf("qp_out channel %0d: FLUSH_DONE for row %0d before its staging %s left",
                            c, row, model.link_tx_expect[c][i].label));
        end
    end

    foreach (model.qp_out_expect[c][i])
      if (model.qp_out_expect[c][i].value == value) begin
        model.qp_out_expect[c].delete(i);
        found = 1;
        break;
      end
    if (!found && !qp_out_lenient)
      error($sformatf("qp_out channel %0d: unexpected record %024x (%s)", c, value, record_text(value)));
  endfunction

  // port checks: quiet in reset, divided outputs change only on the bench's divided edges

  function automatic void check_reset_quiet();
    if (rst_core_n || core_reset_age < RESET_ENTRY_CYCLES)
      return;
    if (link_rx_ready != 0 || mac_rx_ready != 0 || qp_in_ready != 0)
      error($sformatf("ready in core reset: link_rx %b mac_rx %b qp_in %b", link_rx_ready, mac_rx_ready, qp_in_ready));
    if (link_tx_valid != 0 || mac_tx_valid != 0 || qp_out_valid != 0)
      error($sformatf("valid in core reset: link_tx %b mac_tx %b qp_out %b", link_tx_valid, mac_tx_valid, qp_out_valid));
  endfunction

  // The spacing of output changes holds in reset and across a realignment
  // too: two clk_div2 edges closer than two core periods, or two clk_div4
  // edges closer than four, show as outputs changing too soon. It is judged
  // from the point where the first core reset has held RESET_ENTRY_CYCLES,
  // because until then the divider counter, which has no reset, and the
  // divided registers run from their power-up state.
  function automatic void check_divided_edges();
    logic [CH*256+CH*3+CH*5+CH-1:0] div2_now = {mac_tx_data, mac_tx_valid, mac_tx_sop, mac_tx_eop, mac_tx_empty, mac_rx_ready};
    logic [CH*96+CH+CH-1:0] div4_now = {qp_out_record, qp_out_valid, qp_in_ready};
    int since = int'(cycle) - int'(realign_at);
    bit checking = aligned;
    bit div2_edge = (phase == 0 || phase == 2);
    bit div4_edge = (phase == 0);
    string when = "";

    // the edges that the specification allows in the cycles after a pulse
    if (realigning && since <= 8) begin
      when = $sformatf(", %0d core cycles after a realigning div_align", since);
      if (!realign_known) begin
        checking = 0;
      end else if (since <= 2) begin
        div2_edge = ((realign_old + since) % 2 == 0);
        div4_edge = ((realign_old + since) % 4 == 0);
      end else if (since == 3) begin
        div2_edge = 0;
        div4_edge = 0;
      end else if (since == 4) begin
        div4_edge = (realign_old < 2);
      end
    end
    if (checking && !div2_edge && div2_now != div2_signature)
      error($sformatf("clk_div2 outputs changed in core phase %0d%s: the bench divider is not aligned with the block's", phase, when));
    if (checking && !div4_edge && div4_now != div4_signature)
      error($sformatf("clk_div4 outputs changed in core phase %0d%s: the bench divider is not aligned with the block's", phase, when));
    if (core_reset_age >= RESET_ENTRY_CYCLES)
      spacing_armed = 1;
    if (div2_now != div2_signature) begin
      if (spacing_armed && int'(cycle) - div2_changed_at < 2)
        error($sformatf("clk_div2 outputs changed %0d core cycle after their last change: a clk_div2 period below 2 core periods",
                        int'(cycle) - div2_changed_at));
      div2_changed_at = cycle;
    end
    if (div4_now != div4_signature) begin
      if (spacing_armed && int'(cycle) - div4_changed_at < 4)
        error($sformatf("clk_div4 outputs changed %0d core cycles after their last change: a clk_div4 period below 4 core periods",
                        int'(cycle) - div4_changed_at));
      div4_changed_at = cycle;
    end
    div2_signature = div2_now;
    div4_signature = div4_now;
  endfunction

  // port accounting of the workload, per stream
  function automatic void count_losses();
    if (!measuring)
      return;
    for (int c = 0; c < CH; c++) begin
      if (link_rx_valid[c] && !link_rx_ready[c])
        count_held(2 * c, 1);
      if (link_tx_open[c] && !link_tx_valid[c] && link_tx_ready[c])
        count_gap(2 * c + 1, 1);
      if (phase == 1 || phase == 3) begin
        if (mac_rx_valid[c] && !mac_rx_ready[c])
          count_held(2 * c + 1, 2);
        if (mac_tx_open[c] && !mac_tx_valid[c] && mac_tx_ready[c])
          count_gap(2 * c, 2);
      end
    end
  endfunction

  function automatic void count_held(int st, int cycles);
    if (rx_held[st] == 0)
      rx_first_held[st] = cycle;
    rx_held[st] += cycles;
  endfunction

  function automatic void count_gap(int st, int cycles);
    if (tx_gaps[st] == 0)
      tx_first_gap[st] = cycle;
    tx_gaps[st] += cycles;
  endfunction

  // core cycles by which a paced frame was taken after its place on the
  // wire: the schedule's own moves count, and the start at the first
  // clk_div2 edge at or after the scheduled time does not
  function automatic real lateness(packet p);
    int unsigned drive = int'($ceil(p.scheduled));
    if (drive % 2 != (p.taken_at - 1) % 2)
      drive++;
    return real'(p.taken_at) - real'(drive + 1) + p.slip;
  endfunction

  // test steps run at 0.1 of a core period, ahead of the drivers

  task automatic step(int n = 1);
    repeat (n) @(posedge clk_core);
    #(period_ns * 0.1);
  endtask

  task automatic step_to_phase(int target);
    do
      step();
    while (phase != target);
  endtask

  // apb master: drives 1 ns after the pclk edge and samples 1 ns before the next

  bit apb_busy;

  event apb_start;
  event apb_finish;
  bit apb_request_write;
  bit apb_request_at_once;
  bit [11:0] apb_request_address;
  bit [31:0] apb_request_wdata;
  bit [31:0] apb_result_data;
  bit apb_result_slverr;
  bit apb_result_done;
  int unsigned apb_done_cycle;

  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit slverr, output bit done,
                            input bit at_once = 0);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_wdata = wdata;
    apb_request_at_once = at_once;
    -> apb_start;
    @(apb_finish);
    rdata = apb_result_data;
    slverr = apb_result_slverr;
    done = apb_result_done;
  endtask

  // one copy of the bus sequence serves every access
  initial begin : apb_server
    forever begin
      @(apb_start);
      apb_sequence(apb_request_write, apb_request_address, apb_request_wdata, apb_result_data,
                   apb_result_slverr, apb_result_done, apb_request_at_once);
      -> apb_finish;
    end
  end

  task automatic apb_sequence(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                              output bit [31:0] rdata, output bit slverr, output bit done,
                              input bit at_once);
    int waited = 0;
    done = 0;
    rdata = '0;
    slverr = 0;
    if (!at_once) begin
      @(posedge pclk);
      #1.0;
    end
    if (!presetn)
      return;
    apb_busy = 1;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge pclk);
    #1.0;
    if (!presetn) begin
      apb_psel = 0;
      apb_busy = 0;
      return;
    end
    apb_penable = 1;
    forever begin
      #8.0;
      if (!presetn)
        break;
      if (apb_pready) begin
        rdata = apb_prdata;
        slverr = apb_pslverr;
        done = 1;
        apb_done_cycle = cycle;
        @(posedge pclk);
        #1.0;
        break;
      end
      if (++waited > 400) begin
        error($sformatf("apb: no pready within 400 pclk cycles at address %03x", address));
        break;
      end
      @(posedge pclk);
      #1.0;
    end
    apb_psel = 0;
    apb_penable = 0;
    apb_busy = 0;
  endtask

  task automatic apb_write(bit [11:0] address, bit [31:0] value);
    bit [31:0] rdata;
    bit slverr;
    bit done;
    apb_access(1, address, value, rdata, slverr, done);
    if (!done || slverr)
      error($sformatf("apb write %03x = %08x: done %0d pslverr %0d", address, value, done, slverr));
  endtask

  task automatic apb_read(bit [11:0] address, output bit [31:0] value);
    bit slverr;
    bit done;
    apb_access(0, address, '0, value, slverr, done);
    if (!done || slverr)
      error($sformatf("apb read %03x: done %0d pslverr %0d", address, done, slverr));
  endtask

  task automatic apb_expect(bit [11:0] address, bit [31:0] expected, string what);
    bit [31:0] value;
    apb_read(address, value);
    if (value !== expected)
      error($sformatf("register %03x (%s): read %08x, expected %08x", address, what, value, expected));
  endtask

  task automatic wait_records();
    int guard = 0;
    while (model.qp_in_queue[0].size() + model.qp_in_queue[1].size() + model.qp_in_queue[2].size() + model.qp_in_queue[3].size() > 0) begin
      step();
      if (++guard > 20000) begin
        error("qp_in records not accepted");
        return;
      end
    end
    step(24);
  endtask

  // configuration

  task automatic configure();
    model.cfg.src_mac = {$urandom, $urandom};
    model.cfg.src_ip = $urandom;
    model.cfg.ttl = 8'($urandom);
    model.cfg.tos = 8'($urandom);
    model.cfg.slid = 16'($urandom);
    model.cfg.vl = 4'($urandom);
    apb_write(A_CONTROL, 32'h0);
    apb_write(A_SRC_MAC_HI, {16'd0, model.cfg.src_mac[47:32]});
    apb_write(A_SRC_MAC_LO, model.cfg.src_mac[31:0]);
    apb_write(A_SRC_IP, model.cfg.src_ip);
    apb_write(A_IP_CONFIG, {16'd0, model.cfg.tos, model.cfg.ttl});
    apb_write(A_IB_CONFIG, {12'd0, model.cfg.vl, model.cfg.slid});
    apb_write(A_CONTROL, 32'hF);
  endtask

  function automatic void clear_expectations();
    for (int c = 0; c < CH; c++) begin
      model.link_rx_queue[c].delete();
      model.mac_rx_queue[c].delete();
      model.qp_in_queue[c].delete();
      link_rx_current[c] = null;
      mac_rx_current[c] = null;
      link_rx_fire[c] = 0;
      mac_rx_fire[c] = 0;
      qp_in_fire[c] = 0;
      link_rx_valid[c] = 0;
      mac_rx_valid[c] = 0;
      qp_in_valid[c] = 0;
      model.link_tx_expect[c].delete();
      model.mac_tx_expect[c].delete();
      model.qp_out_expect[c].delete();
      link_tx_open[c] = 0;
      mac_tx_open[c] = 0;
      qp_out_seen[c].delete();
      for (int k = 0; k < COUNTERS; k++)
        model.expected_count[c][k] = 0;
      for (int r = 0; r < ROWS; r++) begin
        model.rows[c][r].valid = 0;
        model.stage_open[c][r] = 0;
        model.stage_data[c][r].delete();
      end
    end
    link_tx_stalled = '0;
    mac_tx_stalled = '0;
    qp_out_stalled = '0;
  endfunction

  // reset with a div_align pulse at the given phase of the old alignment
  task automatic core_reset(int cycles, int pulse_phase, bit with_apb = 1);
    rst_core_n = 0;
    if (with_apb)
      presetn = 0;
    discard_outputs = 1;
    inputs_held = 1;
    step(4);
    clear_expectations();
    step_to_phase(pulse_phase);
    div_align = 1;
    step();
    div_align = 0;
    while (core_reset_age < cycles)
      step();
    rst_core_n = 1;
    if (with_apb)
      presetn = 1;
    discard_outputs = 0;
    inputs_held = 0;
  endtask

  task automatic wait_ready();
    int guard = 0;
    while (!(&link_rx_ready && &mac_rx_ready && &qp_in_ready)) begin
      step();
      if (++guard > 2000) begin
        error($sformatf("readys not up after reset: link_rx %b mac_rx %b qp_in %b", link_rx_ready, mac_rx_ready, qp_in_ready));
        return;
      end
    end
  endtask

  bit [31:0] pool_free_idle;

  task automatic bring_up(bit load_all = 1, bit set_registers = 1);
    core_reset(80, $urandom_range(3));
    wait_ready();
    apb_expect(A_ID, ID_VALUE, "ID");
    if (set_registers)
      configure();
    if (load_all)
      for (int c = 0; c < CH; c++)
        for (int r = 0; r < ROWS; r++) begin
          model.random_row(c, r);
          model.load_row(c, r);
        end
    wait_records();
    step(64);
    apb_read(A_POOL_FREE, pool_free_idle);
    if (pool_free_idle != 128)
      error($sformatf("POOL_FREE %0d when idle after reset, expected 128", pool_free_idle));
  endtask

  // draining and final checks

  function automatic bit inputs_idle();
    for (int c = 0; c < CH; c++)
      if (model.link_rx_queue[c].size() || model.mac_rx_queue[c].size() || model.qp_in_queue[c].size() ||
          link_rx_current[c] != null || mac_rx_current[c] != null || qp_in_valid[c])
        return 0;
    return 1;
  endfunction

  // a missing output is reported once every input has left and no port has
  // moved for STALL_CYCLES, long before the guard, to keep a failing run short
  task automatic drain(int limit = 20000, int settle = 200);
    int guard = 0;
    last_progress = cycle;
    while (!(inputs_idle() && model.outputs_done())) begin
      step();
      guard++;
      if (guard > limit || inputs_idle() && cycle - last_progress > STALL_CYCLES) begin
        model.report_missing();
        return;
      end
    end
    step(settle);
    model.report_missing();
  endtask

  task automatic check_counters();
    bit [31:0] value;
    for (int c = 0; c < CH; c++)
      for (int k = 0; k < COUNTERS; k++)
        if (counter_checked[k]) begin
          apb_read(counter_address(c, k), value);
          if (value != 32'(model.expected_count[c][k]))
            error($sformatf("counter channel %0d event %0d: %0d, expected %0d", c, k, value, model.expected_count[c][k]));
        end
  endtask

  task automatic check_pool_idle();
    bit [31:0] value;
    step(64);
    apb_read(A_POOL_FREE, value);
    if (value != pool_free_idle)
      error($sformatf("POOL_FREE %0d after the traffic drained, %0d when idle after reset", value, pool_free_idle));
    apb_read(A_STATUS, value);
    if (value[1])
      error("STATUS.double_release set");
  endtask

  task automatic clear_counters();
    for (int c = 0; c < CH; c++)
      for (int k = 0; k < COUNTERS; k++) begin
        apb_write(counter_address(c, k), 32'h0);
        model.expected_count[c][k] = 0;
      end
  endtask

  // workload

  task automatic test_workload();
    int sizes[8] = '{64, 129, 1024, 4096, 4096, 64, 129, 256};
    int counts[8] = '{144, 96, 19, 6, 6, 96, 64, 48};
    real lowest = 1.0e9;
    string lowest_case = "";
    real bytes_per_cycle = 12.5 * period_ns;

    watchdog_cycles = 200000;
    bring_up();
    mac_rx_paced = 1;
    measuring = 1;

    // below 4 KB a message is one piece at either mtu, so only 4 KB runs at
    // both. The last three sizes give each stream a single queue pair, so
    // that its fragments follow each other on mac_rx.
    for (int s = 0; s < 8; s++) begin
      int size = sizes[s];
      int count = counts[s];
      bit mtu_4k = (s == 4);
      bit pair = (s < 5);
      int messages = pair ? 2 * count : count;
      string pairs = "two queue pairs";
      int ra = 2 * s % ROWS;
      int rb = ra + 1;

      for (int c = 0; c < CH; c++) begin
        model.rows[c][ra].mtu_4k = mtu_4k;
        model.rows[c][rb].mtu_4k = mtu_4k;
        model.load_row(c, ra);
        model.load_row(c, rb);
      end
      wait_records();
      for (int st = 0; st < STREAMS; st++) begin
        delivered_at[st].delete();
        delivered_offered[st].delete();
        delivered_row[st].delete();
        delivered_source[st].delete();
        rx_held[st] = 0;
        tx_gaps[st] = 0;
      end

      if (!pair)
        pairs = "one queue pair";
      for (int c = 0; c < CH; c++) begin
        if (pair) begin
          for (int i = 0; i < count; i++) begin
            model.ib_message(c, ra, size, 2 * i, 2 * c);
            model.ib_message(c, rb, size, 2 * i + 1, 2 * c);
          end
          model.roce_pair(c, ra, rb, size, count, 0, 2 * c + 1);
        end else begin
          for (int i = 0; i < count; i++) begin
            model.ib_message(c, ra, size, i, 2 * c);
            model.roce_message(c, ra, size, i, 2 * c + 1);
          end
        end
      end
      drain(40000, 100);

      // The window runs from the third message of a stream to the last one
      // of the same queue pair, because the first message meets an empty
      // pipeline and the two pairs leave the sender with different
      // latencies. link_rx is offered back to back, so the segmenter's rate
      // is the wire time offered over the time between the first delivered
      // words. mac_rx is paced, so the reassembler's rate is the wire time
      // offered over that time and the cycles by which the stream fell
      // behind its places on the wire. Its delivery times are not used,
      // because the bank rotation puts up to 8 core cycles into each one.
      for (int st = 0; st < STREAMS; st++) begin
        int n = delivered_at[st].size();
        int first = 2;
        int last;
        real span;
        real behind;
        real timed;
        real percent;
        string from = "link_rx";
        string to = "mac_tx";
        if (st % 2) begin
          from = "mac_rx";
          to = "link_tx";
        end
        if (n != messages) begin
          error($sformatf("stream %0d at %0d bytes, mtu %0d: %0d messages delivered of %0d",
                          st, size, mtu_4k ? 4096 : 1024, n, messages));
          continue;
        end
        last = n - 1;
        while (delivered_row[st][last] != delivered_row[st][first])
          last--;
        span = real'(delivered_offered[st][last] - delivered_offered[st][first]) / bytes_per_cycle;
        timed = 100.0 * span / real'(delivered_at[st][last] - delivered_at[st][first]);
        if (st % 2) begin
          behind = lateness(delivered_source[st][last]) - lateness(delivered_source[st][first]);
          percent = 100.0 * span / (span + behind);
        end else begin
          behind = 0.0;
          percent = timed;
        end
        note($sformatf("rate channel %0d %s to %s, %0d bytes at mtu %0d, %s: %0.1f %%", st / 2, from, to, size,
                       mtu_4k ? 4096 : 1024, pairs, percent));
        note($sformatf("  %0.1f cycles behind in %0.1f, %0.2f %% by delivery times; %0d cycles held on %s (first %0d), %0d idle inside %s packets (first %0d)",
                       behind, span, timed, rx_held[st], from, rx_first_held[st], tx_gaps[st], to, tx_first_gap[st]));
        if (percent < lowest) begin
          lowest = percent;
          lowest_case = $sformatf("channel %0d stream %0d, %0d bytes, mtu %0d, %s", st / 2, st % 2, size,
                                  mtu_4k ? 4096 : 1024, pairs);
        end
      end
    end

    check_counters();
    check_pool_idle();
    note($sformatf("lowest rate %0.1f %% (%s)", lowest, lowest_case));
    $display("FIGURE line_rate_pct %0.1f", lowest);
  endtask

  // resets

  task automatic reload_after_reset();
    for (int c = 0; c < CH; c++)
      for (int r = 0; r < 2; r++) begin
        model.random_row(c, r);
        model.load_row(c, r);
      end
  endtask

  task automatic check_unknown_counts();
    bit [31:0] value;
    for (int c = 0; c < CH; c++) begin
      apb_read(counter_address(c, K_UNKNOWN), value);
      if (value != 32'(model.expected_count[c][K_UNKNOWN]))
        error($sformatf("unknown counter channel %0d: %0d, expected %0d", c, value, model.expected_count[c][K_UNKNOWN]));
    end
  endtask

  // an apb access in the first pclk cycle after the reset; an error
  // response is allowed only while the core may still be in reset
  task automatic apb_first_access(bit core_was_reset);
    bit [31:0] value;
    bit slverr;
    bit done;
    apb_access(0, A_ID, '0, value, slverr, done, 1);
    if (!done)
      error("apb access after reset did not complete");
    else if (slverr && !core_was_reset)
      error("apb access after an apb reset answered pslverr");
    else if (!slverr && value != ID_VALUE)
      error($sformatf("apb read of ID after reset gave %08x", value));
  endtask

  task automatic test_resets();
    int iterations = 12;
    void'($value$plusargs("iterations=%d", iterations));
    watchdog_cycles = 60000 + iterations * 4000;
    bring_up(0);
    reload_after_reset();
    wait_records();

    for (int it = 0; it < iterations; it++) begin
      int kind = it % 3;
      int assert_phase = (it / 3) % 4;
      int extra = (assert_phase + kind + seed) % 4;
      int pulse_phase = $urandom_range(3);
      string kinds[3] = '{"rst_core_n", "presetn", "both"};

      rx_bubble_percent = $urandom_range(1) ? 0 : 20;
      tx_ready_percent = $urandom_range(1) ? 100 : 70;
      model.burst(3);
      step($urandom_range(40, 500));
      step_to_phase(assert_phase);
      note($sformatf("reset %0d: %s asserted in phase %0d, %0d cycles over the minimum", it, kinds[kind], assert_phase, extra));

      if (kind == 1) begin
        // apb alone: traffic must go on untouched
        fork
          begin
            bit [31:0] value;
            bit slverr;
            bit done;
            apb_access(0, A_SRC_IP, '0, value, slverr, done);
          end
          begin
            presetn = 0;
            repeat (APB_RESET_CYCLES + extra) @(posedge pclk);
            #1.0;
            presetn = 1;
            apb_first_access(0);
          end
        join
        drain();
        apb_expect(A_SRC_IP, model.cfg.src_ip, "SRC_IP kept over an apb reset");
      end else begin
        rst_core_n = 0;
        if (kind == 2)
          presetn = 0;
        discard_outputs = 1;
        inputs_held = 1;
        step(4);
        clear_expectations();

        // waiting at the ports for the first cycle after the reset
        for (int c = 0; c < CH; c++) begin
          model.unknown_traffic(c);
          for (int r = 0; r < 2; r++) begin
            model.random_row(c, r);
            model.load_row(c, r);
          end
        end

        fork
          begin
            bit [31:0] value;
            bit slverr;
            bit done;
            step(RESET_ENTRY_CYCLES);
            if (kind == 0) begin
              apb_access(0, A_ID, '0, value, slverr, done);
              if (done && !slverr)
                error("apb access completed without pslverr while the core was in reset");
            end
          end
          begin
            step_to_phase(pulse_phase);
            div_align = 1;
            step();
            div_align = 0;
            while (core_reset_age < CORE_RESET_CYCLES + extra)
              step();
            rst_core_n = 1;
            discard_outputs = 0;
            inputs_held = 0;
            if (kind == 0)
              apb_first_access(1);
          end
          begin
            if (kind == 2) begin
              repeat (APB_RESET_CYCLES + extra) @(posedge pclk);
              #1.0;
              presetn = 1;
              apb_first_access(1);
            end
          end
        join
        wait_records();
        configure();
        drain();
        check_unknown_counts();
        apb_expect(A_STATUS, 32'h0, "STATUS after a core reset");
        model.burst(2);
        drain();
      end
      rx_bubble_percent = 0;
      tx_ready_percent = 100;
    end
    check_pool_idle();
  endtask

  // review cases

  task automatic test_review();
    string part = "all";
    void'($value$plusargs("part=%s", part));
    watchdog_cycles = 600000;
    bring_up();
    if (part == "all" || part == "align")
      review_align();
    if (part == "align_reset")
      review_align_reset();
    if (part == "all" || part == "realign")
      review_realign();
    if (part == "all" || part == "segmenter")
      review_segmenter();
    if (part == "all" || part == "reassembler")
      review_reassembler();
    if (part == "all" || part == "space")
      review_no_space();
    if (part == "all" || part == "flush")
      review_flush();
    if (part == "all" || part == "apb")
      review_apb();
    if (part == "all" || part == "ports")
      review_ports();
  endtask

  // r2, r8: div_align at every phase in and out of reset
  task automatic review_align();
    bit [31:0] status;
    for (int p = 0; p < 4; p++) begin
      note($sformatf("align: pulse in reset at bench phase %0d", p));
      core_reset(CORE_RESET_CYCLES, p, 0);
      wait_ready();
      configure();
      for (int c = 0; c < CH; c++)
        for (int r = 0; r < 2; r++) begin
          model.random_row(c, r);
          model.load_row(c, r);
        end
      wait_records();
      apb_expect(A_STATUS, 32'h0, "STATUS after alignment in reset");
      model.burst(2);
      drain();
    end
    for (int p = 0; p < 4; p++) begin
      bit agrees;
      step_to_phase(p);
      agrees = (p == 3);
      note($sformatf("align: pulse out of reset at bench phase %0d (%s)", p, pulse_kind(agrees)));
      div_align = 1;
      step();
      div_align = 0;
      step(40);
      apb_read(A_STATUS, status);
      if (status[0] != !agrees)
        error($sformatf("STATUS.realigned %0d after a pulse at phase %0d", status[0], p));
      apb_write(A_STATUS, 32'h1);
      apb_expect(A_STATUS, 32'h0, "STATUS after clearing");
      model.burst(2);
      drain();
    end
    review_align_reset();
  endtask

  function automatic string pulse_kind(bit agrees);
    if (agrees)
      return "agrees";
    return "realigns";
  endfunction

  task automatic pulse_align();
    div_align = 1;
    step();
    div_align = 0;
  endtask

  // c5: a pulse at each phase in the cycles around the fall of rst_core_n,
  // then a load at another phase in reset
  task automatic review_align_reset();
    int offsets[9] = '{-3, -2, -1, 0, 1, 2, 3, 4, 6};
    for (int p = 0; p < 4; p++) begin
      foreach (offsets[k]) begin
        int offset = offsets[k];
        int later = (p + 1 + k) % 4;
        note($sformatf("align: pulse at bench phase %0d, %0d core cycles from the fall of rst_core_n, then at phase %0d",
                       p, offset, later));

        // the pulse in the cycle that is offsets[k] cycles from the fall
        if (offset < 0) begin
          step_to_phase(p);
          pulse_align();
          if (-offset > 1)
            step(-offset - 1);
          rst_core_n = 0;
        end else begin
          step_to_phase(((p - offset) % 4 + 4) % 4);
          rst_core_n = 0;
          if (offset > 0)
            step(offset);
          pulse_align();
        end
        discard_outputs = 1;
        inputs_held = 1;

        step(12);
        step_to_phase(later);
        pulse_align();
        clear_expectations();
        while (core_reset_age < CORE_RESET_CYCLES)
          step();
        rst_core_n = 1;
        discard_outputs = 0;
        inputs_held = 0;
        wait_ready();
        apb_expect(A_STATUS, 32'h0, "STATUS after pulses in reset entry");
      end

      configure();
      for (int c = 0; c < CH; c++)
        for (int r = 0; r < 2; r++) begin
          model.random_row(c, r);
          model.load_row(c, r);
        end
      wait_records();
      model.burst(1);
      drain();
    end
  endtask

  // c3: div_align at every phase in mid-traffic, with records in flight both ways
  task automatic review_realign();
    int sizes[6] = '{64, 129, 300, 1024, 1500, 4096};
    bit [95:0] wanted[CH][$];
    int first_seen[CH];
    int records = 0;
    bit [31:0] status;
    string phases = "0123";

    void'($value$plusargs("realign_phases=%s", phases));
    note("realign: div_align at each phase with traffic in both directions and records in flight");
    for (int c = 0; c < CH; c++) begin
      first_seen[c] = qp_out_seen[c].size();
      for (int i = 0; i < 48; i++) begin
        int r = i % 4;
        int length = sizes[(i + c) % 6];
        model.ib_message(c, r, length, 2000 + i);
        model.roce_message(c, r, length, 2100 + i);
      end
    end

    for (int k = 0; k < 12; k++) begin
      int p = phases.getc(k % phases.len()) - "0";
      int c = k % CH;
      int guard = 0;
      bit agrees = (p == 3);

      // an unknown record type is answered by one RECORD_ERROR and changes nothing
      step($urandom_range(40, 160));
      for (int ch = 0; ch < CH; ch++)
        for (int i = 0; i < 6; i++) begin
          bit [95:0] record = '0;
          record[95:92] = 4'(8 + (records + i) % 8);
          record[91:87] = 5'((records + i) / 8);
          model.qp_in_queue[ch].push_back(record);
          model.qp_out_expect[ch].push_back('{report_record_error(int'(record[91:87]), record[95:92]), 0});
          wanted[ch].push_back(report_record_error(int'(record[91:87]), record[95:92]));
        end
      records += 6;

      // in mid-frame on mac_rx and mac_tx, with records moving
      step(8);
      while (!(mac_rx_current[c] != null && mac_rx_offset[c] > 0 && mac_tx_open[c]) && guard < 2000) begin
        guard++;
        step();
      end
      if (guard >= 2000)
        error($sformatf("realign: no frame in progress on channel %0d for pulse %0d", c, k));
      step_to_phase(p);
      note($sformatf("realign: pulse %0d at bench phase %0d (%s), channel %0d at byte %0d of a mac_rx frame",
                     k, p, pulse_kind(agrees), c, mac_rx_offset[c]));
      pulse_align();
      step(40);
      apb_read(A_STATUS, status);
      if (status[0] != !agrees)
        error($sformatf("realign: STATUS.realigned %0d after a pulse at phase %0d", status[0], p));
      apb_write(A_STATUS, 32'h1);
    end
    drain();

    for (int c = 0; c < CH; c++) begin
      int count = qp_out_seen[c].size() - first_seen[c];
      for (int j = 0; j < count && j < wanted[c].size(); j++)
        if (qp_out_seen[c][first_seen[c] + j] != wanted[c][j]) begin
          error($sformatf("realign: qp_out channel %0d record %0d is %s, expected %s", c, j,
                          record_text(qp_out_seen[c][first_seen[c] + j]), record_text(wanted[c][j])));
          break;
        end
      if (count != wanted[c].size())
        error($sformatf("realign: qp_out channel %0d gave %0d records for %0d", c, count, wanted[c].size()));
    end
    check_counters();
    check_pool_idle();
  endtask

  // r4, psn step back, opcode map, grh, unknown queue pairs
  task automatic review_segmenter();
    bytes_t payload;
    ib_header_t h;
    note("segmenter: corrupted packets");
    for (int c = 0; c < CH; c++) begin
      int r = 2;
      model.rows[c][r].mtu_4k = 0;
      model.load_row(c, r);
    end
    wait_records();
    for (int c = 0; c < CH; c++) begin
      int r = 2;
      int length = (c == 3) ? 700 : 4096;
      payload = pattern(c, r, 500, length);
      h = model.ib_header(c, r, OP_ONLY, model.rows[c][r].ib_expected_psn);
      model.send_ib(c, h, payload, c == 3 ? 1 : c + 1);
      payload = pattern(c, r, 501, 200);
      h = model.ib_header(c, r, OP_ONLY, model.rows[c][r].ib_expected_psn);
    end
    drain();
    for (int c = 0; c < CH; c++) begin
      model.rows[c][2].ib_expected_psn = 24'h00_0100;
      model.rows[c][2].roce_next_psn = 24'hFF_FFFE;
      model.qp_in_queue[c].push_back(record_seg_psn(2, model.rows[c][2].ib_expected_psn, model.rows[c][2].roce_next_psn));
    end
    wait_records();
    for (int c = 0; c < CH; c++)
      model.ib_message(c, 2, 3000, 502);
    drain();

    note("segmenter: psn step back");
    for (int c = 0; c < CH; c++) begin
      int r = 3;
      bit [23:0] start = model.rows[c][r].ib_expected_psn;
      for (int i = 0; i < 3; i++)
        model.ib_message(c, r, 100 + i, 600 + i);
      payload = pattern(c, r, 603, 64);
      h = model.ib_header(c, r, OP_ONLY, start + 1);
      model.send_ib(c, h, payload);
    end
    drain();
    for (int c = 0; c < CH; c++) begin
      int r = 3;
      model.rows[c][r].ib_expected_psn = model.rows[c][r].ib_expected_psn - 2;
      model.rows[c][r].roce_next_psn = 24'($urandom);
      model.qp_in_queue[c].push_back(record_seg_psn(r, model.rows[c][r].ib_expected_psn, model.rows[c][r].roce_next_psn));
    end
    wait_records();
    for (int c = 0; c < CH; c++) begin
      model.ib_message(c, 3, 101, 611);
      model.ib_message(c, 3, 102, 612);
    end
    drain();

    note("segmenter: opcode map, grh, empty payload, unknown");
    for (int c = 0; c < CH; c++) begin
      int r = 4 + c % 2;
      bit [7:0] codes[4] = '{OP_FIRST, OP_MIDDLE, OP_LAST, OP_ONLY};
      int lengths[4] = '{2560, 2048, 1500, 0};
      model.rows[c][r].mtu_4k = 1'(c / 2);
      model.load_row(c, r);
    end
    wait_records();
    rx_bubble_percent = 15;
    tx_ready_percent = 75;
    for (int c = 0; c < CH; c++) begin
      int r = 4 + c % 2;
      bit [7:0] codes[4] = '{OP_FIRST, OP_MIDDLE, OP_LAST, OP_ONLY};
      int lengths[5] = '{2560, 2048, 1500, 0, 4096};
      for (int i = 0; i < 5; i++) begin
        payload = pattern(c, r, 700 + i, lengths[i]);
        h = model.ib_header(c, r, i < 4 ? codes[i] : OP_ONLY, model.rows[c][r].ib_expected_psn);
        h.grh = (i % 2 == 1);
        model.send_ib(c, h, payload);
      end
      payload = pattern(c, r, 710, 32);
      h = model.ib_header(c, r, 8'h0A, model.rows[c][r].ib_expected_psn);
      model.send_ib(c, h, payload);
      h = model.ib_header(c, r, OP_ONLY, model.rows[c][r].ib_expected_psn);
      h.dest_qp = ~model.rows[c][r].ib_local_qpn;
      model.send_ib(c, h, payload);
      model.ib_message(c, r, 333, 711);
    end
    drain();
    rx_bubble_percent = 0;
    tx_ready_percent = 100;
    check_counters();
  endtask

  // r7, duplicate and priority of reasons, pool guarantee with all channels in step
  task automatic review_reassembler();
    bytes_t payload;
    roce_header_t f;
    note("reassembler: LAST then FIRST back to back, 4 KB close then the next fragment");
    for (int c = 0; c < CH; c++) begin
      model.rows[c][6].mtu_4k = 0;
      model.rows[c][7].mtu_4k = 1;
      model.load_row(c, 6);
      model.load_row(c, 7);
    end
    wait_records();
    for (int c = 0; c < CH; c++) begin
      model.roce_message(c, 6, 2500, 800);
      model.roce_message(c, 6, 64, 801);
      model.roce_message(c, 6, 6000, 802);
      model.roce_message(c, 7, 4096, 803);
      model.roce_message(c, 7, 4096, 804);
      model.roce_message(c, 7, 100, 805);
    end
    drain();

    note("reassembler: bad verdicts at the same boundaries");
    for (int c = 0; c < CH; c++) begin
      int r = 6;
      bytes_t whole = pattern(c, r, 810, 2500);
      bit [23:0] base = model.rows[c][r].roce_expected_psn;
      for (int k = 0; k < 2; k++)
        model.roce_send_piece(c, r, whole, k, 3, base + k, 0);
      model.roce_send_piece(c, r, whole, 2, 3, base + 2, 1);
      whole = pattern(c, r, 811, 1500);
      model.roce_send_piece(c, r, whole, 0, 2, base + 3, 0);
      whole = pattern(c, r, 810, 2500);
      model.roce_send_piece(c, r, whole, 2, 3, base + 2, 0);
      whole = pattern(c, r, 811, 1500);
      model.roce_send_piece(c, r, whole, 0, 2, base + 3, 2);
      model.roce_send_piece(c, r, whole, 0, 2, base + 3, 0);
      model.roce_send_piece(c, r, whole, 1, 2, base + 4, 0);

      whole = pattern(c, r, 812, 6000);
      base = model.rows[c][r].roce_expected_psn;
      for (int k = 0; k < 3; k++)
        model.roce_send_piece(c, r, whole, k, 6, base + k, 0);
      model.roce_send_piece(c, r, whole, 3, 6, base + 3, 1);
      model.roce_send_piece(c, r, whole, 4, 6, base + 4, 0);
      model.roce_send_piece(c, r, whole, 3, 6, base + 3, 0);
      model.roce_send_piece(c, r, whole, 4, 6, base + 4, 1);
      model.roce_send_piece(c, r, whole, 4, 6, base + 4, 0);
      model.roce_send_piece(c, r, whole, 5, 6, base + 5, 0);
    end
    drain();

    note("reassembler: duplicate and out of order reasons");
    for (int c = 0; c < CH; c++) begin
      int r = 6;
      bit [23:0] e = model.rows[c][r].roce_expected_psn;
      bit [23:0] psns[6] = '{e - 1, e - 24'h80_0000, e - 24'h80_0001, e + 1, e + 24'h7F_FFFF, e - 5};
      payload = pattern(c, r, 820, 300);
      foreach (psns[i]) begin
        f = model.roce_header(c, r, OP_ONLY, psns[i]);
        model.send_roce(c, f, payload, i == 5);
      end
      model.roce_message(c, r, 300, 821);
    end
    drain();

    note("reassembler: two interleaved 4 KB messages per channel at 1 KB mtu, channels in step");
    clear_counters();
    for (int c = 0; c < CH; c++) begin
      model.rows[c][0].mtu_4k = 0;
      model.rows[c][1].mtu_4k = 0;
      model.load_row(c, 0);
      model.load_row(c, 1);
    end
    wait_records();
    mac_rx_paced = 1;
    for (int c = 0; c < CH; c++)
      model.roce_pair(c, 0, 1, 4096, 6, 830);
    drain();
    mac_rx_paced = 0;

    review_one_qp_rate();

    note("reassembler: frame length against the ipv4 total length");
    for (int c = 0; c < CH; c++) begin
      int changes[6] = '{1, 4, 16, 31, -1, -4};
      foreach (changes[i])
        send_length_wrong(c, 6, 300 + 17 * i, changes[i], 840 + i);
      model.roce_message(c, 6, 300, 849);
    end
    drain();

    // with link_tx stalled the send queue fills and decisions wait, so the
    // fragments of row 7 pile up and decide in consecutive cycles once it drains
    note("reassembler: fragments of one queue pair decided back to back");
    for (int ahead = 1; ahead <= 6; ahead++) begin
      link_tx_ready_percent = 0;
      for (int c = 0; c < CH; c++) begin
        int r = 7;
        for (int i = 0; i < ahead; i++)
          model.roce_message(c, 6, 64, 850 + i);
        roce_fragment(c, r, OP_FIRST, model.rows[c][r].roce_expected_psn, 256, 860);
        roce_fragment(c, r, OP_LAST, model.rows[c][r].roce_expected_psn, 0, 860);
        roce_fragment(c, r, OP_FIRST, model.rows[c][r].roce_expected_psn, 512, 861);
        roce_fragment(c, r, OP_ONLY, model.rows[c][r].roce_expected_psn - 1, 0, 862);
        roce_fragment(c, r, OP_MIDDLE, model.rows[c][r].roce_expected_psn, 256, 861);
        roce_fragment(c, r, OP_LAST, model.rows[c][r].roce_expected_psn, 5, 861);
      end
      last_progress = cycle;
      for (int c = 0; c < CH; c++)
        while ((model.mac_rx_queue[c].size() || mac_rx_current[c] != null) && cycle - last_progress < 200)
          step();
      step(100);
      link_tx_ready_percent = 100;
      drain();
    end

    for (int c = 0; c < CH; c++) begin
      int r = 7;
      roce_fragment(c, r, OP_FIRST, model.rows[c][r].roce_expected_psn, 512, 900);
      roce_fragment(c, r, OP_MIDDLE, model.rows[c][r].roce_expected_psn, 256, 901, 1);
      roce_fragment(c, r, OP_MIDDLE, model.rows[c][r].roce_expected_psn, 256, 902, 2);
      roce_fragment(c, r, OP_MIDDLE, model.rows[c][r].roce_expected_psn, 256, 903);
      roce_fragment(c, r, OP_LAST, model.rows[c][r].roce_expected_psn, 3, 904);
    end
    drain();
    check_counters();
  endtask

  // Line rate with one queue pair: ONLY fragments of one row follow each
  // other on mac_rx at the wire rate on every channel, and from the third on
  // a stream must not fall behind its places on the wire.
  task automatic review_one_qp_rate();
    int sizes[3] = '{64, 129, 256};
    int count = 40;
    packet sent[CH][$];
    real behind[CH];
    real span;
    int worst;

    foreach (sizes[s]) begin
      note($sformatf("reassembler: one queue pair's %0d-byte fragments at the wire rate", sizes[s]));
      mac_rx_paced = 1;
      for (int c = 0; c < CH; c++) begin
        sent[c].delete();
        for (int i = 0; i < count; i++) begin
          model.roce_message(c, 2, sizes[s], 870 + i);
          sent[c].push_back(model.mac_rx_queue[c][model.mac_rx_queue[c].size() - 1]);
        end
      end
      drain();
      mac_rx_paced = 0;
      worst = -1;
      for (int c = 0; c < CH; c++) begin
        span = 0.0;
        for (int i = 2; i < count - 1; i++)
          span += real'(sent[c][i].data.size() + 24) / (12.5 * period_ns);
        behind[c] = lateness(sent[c][count - 1]) - lateness(sent[c][2]);
        note($sformatf("reassembler: channel %0d, %0.1f cycles behind in %0.1f", c, behind[c], span));
        if (behind[c] > real'(PACE_SLACK) && (worst < 0 || behind[c] > behind[worst]))
          worst = c;
      end
      if (worst >= 0)
        error($sformatf("reassembler: one queue pair's %0d-byte fragments fell up to %0.1f core cycles behind the wire in %0.1f (channel %0d, %0.1f %% of line rate): a channel must keep line rate from 64 bytes",
                        sizes[s], behind[worst], span, worst, 100.0 * span / (span + behind[worst])));
    end
  endtask

  function automatic void roce_fragment(int c, int r, bit [7:0] opcode, bit [23:0] psn, int length,
                                        int message, int bad = 0);
    roce_header_t f = model.roce_header(c, r, opcode, psn);
    model.send_roce(c, f, pattern(c, r, message, length), bad);
  endfunction

  // a frame longer or shorter than its ipv4 total length is counted unknown,
  // as is any other frame that the parser refuses
  function automatic void send_length_wrong(int c, int r, int length, int change, int message,
                                            bit [7:0] opcode = OP_ONLY);
    packet p = new;
    roce_header_t f = model.roce_header(c, r, opcode, model.rows[c][r].roce_expected_psn);
    bytes_t tail = pattern(c, r, message + 100, change > 0 ? change : 0);
    p.data = roce_frame(f, pattern(c, r, message, length));
    foreach (tail[i])
      p.data.push_back(tail[i]);
    repeat (-change)
      void'(p.data.pop_back());
    p.label = $sformatf("rocev2 psn %06x, %0d bytes off its length", f.psn, change);
    model.mac_rx_queue[c].push_back(p);
    model.expected_count[c][K_ROCE_RX]++;
    model.expected_count[c][K_UNKNOWN]++;
  endfunction

  // r10: the pool fills while link_tx is stalled, and a fragment that
  // cannot reserve is dropped with the no-space reason
  function automatic void first_piece(int c, int r, int message);
    model.roce_send_piece(c, r, pattern(c, r, message, 2048), 0, 2, model.rows[c][r].roce_expected_psn, 0);
  endfunction

  function automatic void last_piece(int c, int r, int message);
    model.roce_send_piece(c, r, pattern(c, r, message, 2048), 1, 2, model.rows[c][r].roce_expected_psn, 0);
  endfunction

  // two 4 KB messages at 1 KB mtu. The holder reaches 16 guarantee pages
  // while the other row has 8 shared, which move to the guarantee when the
  // holder closes and grow to 16 there.
  task automatic charge_turn(int holder, int shared, int message);
    bytes_t first[CH];
    bytes_t second[CH];
    for (int c = 0; c < CH; c++) begin
      first[c] = pattern(c, holder, message, 4096);
      second[c] = pattern(c, shared, message + 1, 4096);
      for (int k = 0; k < 2; k++) begin
        model.roce_send_piece(c, holder, first[c], k, 4, model.rows[c][holder].roce_expected_psn, 0);
        model.roce_send_piece(c, shared, second[c], k, 4, model.rows[c][shared].roce_expected_psn, 0);
      end
      for (int k = 2; k < 4; k++)
        model.roce_send_piece(c, holder, first[c], k, 4, model.rows[c][holder].roce_expected_psn, 0);
    end
    drain(20000, 20);
    for (int c = 0; c < CH; c++)
      for (int k = 2; k < 4; k++)
        model.roce_send_piece(c, shared, second[c], k, 4, model.rows[c][shared].roce_expected_psn, 0);
    drain(20000, 20);
  endtask

  // r10: open stagings fill the shared class, then the channel limit
  task automatic review_no_space();
    roce_header_t f;
    bit [23:0] e;

    note("no space: POOL_LIMIT floor");
    apb_write(A_POOL_LIMIT, 32'd16);
    apb_expect(A_POOL_LIMIT, 32'd32, "POOL_LIMIT written below 32");
    apb_write(A_POOL_LIMIT, 32'd64);
    for (int c = 0; c < CH; c++)
      for (int r = 0; r < ROWS; r++) begin
        model.rows[c][r].mtu_4k = 0;
        model.load_row(c, r);
      end
    wait_records();

    // a charge that is not returned in full shows as a refusal, either for
    // the holder of a later turn or in the exact fill below
    note("no space: every row holds the guarantee once and is promoted once");
    for (int k = 0; k < ROWS; k++)
      charge_turn(k, (k + 1) % ROWS, 1150 + 2 * k);
    for (int c = 0; c < CH; c++)
      model.roce_message(c, 1, 4096, 1170);
    drain(20000, 20);
    clear_counters();

    // the first staging of a channel holds its guarantee and every other one
    // is shared, so 1 KB pieces on the eight rows of channels 0 and 3 take 56
    // shared pages and two more on channel 1 take the last 8
    note("no space: shared class full");
    for (int r = 0; r < ROWS; r++) begin
      first_piece(0, r, 1200 + r);
      first_piece(3, r, 1250 + r);
    end
    drain();
    first_piece(1, 0, 1300);
    drain();
    first_piece(1, 1, 1301);
    drain();
    first_piece(1, 2, 1302);
    drain();
    model.refuse_next = 1;
    first_piece(1, 3, 1303);
    drain();

    note("no space: psn reasons first, guarantee still served");
    e = model.rows[1][3].roce_expected_psn;
    f = model.roce_header(1, 3, OP_FIRST, e + 24'd2);
    model.send_roce(1, f, pattern(1, 3, 1303, 1024));
    f = model.roce_header(1, 3, OP_FIRST, e - 24'd1);
    model.send_roce(1, f, pattern(1, 3, 1303, 1024));
    last_piece(1, 0, 1300);
    drain();

    // only a guarantee holder can grow while the shared class is full, and
    // the guarantee passes to the lowest open row after each close
    for (int r = 0; r < ROWS; r++) begin
      last_piece(0, r, 1200 + r);
      last_piece(3, r, 1250 + r);
      drain(20000, 20);
    end
    last_piece(1, 1, 1301);
    last_piece(1, 2, 1302);
    drain();
    first_piece(1, 3, 1303);
    last_piece(1, 3, 1303);
    drain();
    check_pool_idle();

    // the holder's three-piece message takes 8 pages, the other rows 4 each
    note("no space: POOL_LIMIT of 32 pages on one channel");
    apb_write(A_POOL_LIMIT, 32'd32);
    for (int k = 0; k < 2; k++)
      model.roce_send_piece(2, 0, pattern(2, 0, 1400, 3072), k, 3, model.rows[2][0].roce_expected_psn, 0);
    for (int r = 1; r < ROWS - 1; r++)
      first_piece(2, r, 1400 + r);
    drain();
    model.refuse_next = 1;
    first_piece(2, ROWS - 1, 1408);
    drain();
    apb_write(A_POOL_LIMIT, 32'd64);
    model.roce_send_piece(2, 0, pattern(2, 0, 1400, 3072), 2, 3, model.rows[2][0].roce_expected_psn, 0);
    for (int r = 1; r < ROWS - 1; r++)
      last_piece(2, r, 1400 + r);
    first_piece(2, ROWS - 1, 1408);
    last_piece(2, ROWS - 1, 1408);
    drain();

    // Four closed 3 KB messages wait behind the stalled link_tx, one in the
    // sender and three in the send queue, so no decision issues. The channel
    // then holds 52 pages, and with POOL_LIMIT at 32 the shared piece on row
    // 5 is refused. It waits at the head while three short frames fill the
    // fragment buffer behind it (the last two back to back, so that both
    // headers are in flight at once), and it must still leave as refused.
    // Only channels 0 and 2 take part, because four channels of 52 pages do
    // not fit the pool.
    note("no space: refused fragment at the head of a full fragment buffer");
    for (int c = 0; c < CH; c += 2)
      first_piece(c, 0, 1500);
    drain();
    link_tx_ready_percent = 0;
    for (int c = 0; c < CH; c += 2)
      for (int r = 1; r <= 4; r++)
        model.roce_message(c, r, 3072, 1500 + r);
    wait_mac_rx_taken();
    apb_write(A_POOL_LIMIT, 32'd32);
    for (int c = 0; c < CH; c += 2) begin
      model.refuse_next = 1;
      first_piece(c, 5, 1505);
      model.roce_message(c, 6, 0, 1506);
      model.roce_message(c, 7, 0, 1507);
      model.roce_message(c, 1, 0, 1508);
    end
    wait_mac_rx_taken();
    link_tx_ready_percent = 100;
    drain();
    for (int c = 0; c < CH; c += 2)
      last_piece(c, 0, 1500);
    apb_write(A_POOL_LIMIT, 32'd64);
    drain();
    review_hand_over();
    check_counters();
    check_pool_idle();
  endtask

  // Row 0 of channel 2 holds the guarantee and closes while row 1 has 8
  // shared pages open, and the FIRST of row 2 is the next to ask. A 3 KB
  // fragment of row 0 is rolled back first, and the release of its 12 pages
  // holds the decisions, so that the close and two duplicates decide back to
  // back and the header of row 2 comes in behind them. Row 2 must ask only
  // after row 1 has taken the guarantee, so it is charged to the shared
  // class and row 1 grows to 16 pages. The tail follows the rollback after
  // 0 to 9 cycles because the window lasts a few cycles only.
  task automatic review_hand_over();
    int c = 2;
    bytes_t holder_message;
    bytes_t open_message;
    bytes_t late_message;
    bytes_t none;
    bit [23:0] open_psn;
    int seen;
    int guard;
    packet rollback;
    roce_header_t f;

    note("no space: guarantee hand-over ahead of an early request");
    for (int delay = 0; delay < 10; delay++) begin
      holder_message = pattern(c, 0, 1600 + delay, 4096);
      open_message = pattern(c, 1, 1620 + delay, 4096);
      late_message = pattern(c, 2, 1640 + delay, 2048);
      model.roce_send_piece(c, 0, holder_message, 0, 4, model.rows[c][0].roce_expected_psn, 0);
      for (int k = 0; k < 2; k++)
        model.roce_send_piece(c, 1, open_message, k, 4, model.rows[c][1].roce_expected_psn, 0);
      drain(20000, 20);

      // 52 shared pages leave room for row 2 but not for row 1 in the shared class
      if (delay == 0) begin
        for (int r = 0; r < ROWS; r++)
          first_piece(0, r, 1660 + r);
        for (int r = 0; r < ROWS - 1; r++)
          first_piece(3, r, 1680 + r);
        drain(20000, 20);
      end

      seen = qp_out_seen[c].size();
      f = model.roce_header(c, 0, OP_MIDDLE, model.rows[c][0].roce_expected_psn);
      model.send_roce(c, f, model.slice(holder_message, 1024, 3072), 1);
      rollback = model.mac_rx_queue[c][model.mac_rx_queue[c].size() - 1];
      guard = 0;
      while ((model.mac_rx_queue[c].size() || mac_rx_current[c] == rollback) && guard < 5000) begin
        guard++;
        step();
      end
      step(delay);

      f = model.roce_header(c, 0, OP_LAST, model.rows[c][0].roce_expected_psn);
      model.send_roce(c, f, none);
      for (int d = 1; d <= 2; d++) begin
        f = model.roce_header(c, 3, OP_ONLY, model.rows[c][3].roce_expected_psn - 24'(d));
        model.send_roce(c, f, none);
      end
      model.roce_send_piece(c, 2, late_message, 0, 2, model.rows[c][2].roce_expected_psn, 0);
      drain(20000, 20);

      for (int k = 2; k < 4; k++) begin
        open_psn = model.rows[c][1].roce_expected_psn;
        model.roce_send_piece(c, 1, open_message, k, 4, open_psn, 0);
        drain(20000, 20);
        for (int i = seen; i < qp_out_seen[c].size(); i++)
          if (qp_out_seen[c][i] == report_drop(1, WHY_SPACE, open_psn, open_psn))
            error($sformatf("hand-over at delay %0d: row 1 psn %06x refused with no_space, so row 1 did not take the guarantee when row 0 closed",
                            delay, open_psn));
      end
      model.roce_send_piece(c, 2, late_message, 1, 2, model.rows[c][2].roce_expected_psn, 0);
      drain(20000, 20);
    end

    for (int r = 0; r < ROWS; r++) begin
      last_piece(0, r, 1660 + r);
      if (r < ROWS - 1)
        last_piece(3, r, 1680 + r);
    end
    drain();
  endtask

  task automatic wait_mac_rx_taken();
    last_progress = cycle;
    for (int c = 0; c < CH; c++)
      while ((model.mac_rx_queue[c].size() || mac_rx_current[c] != null) && cycle - last_progress < 2000)
        step();
    step(200);
  endtask

  // r5 and flush_done: a flush in every cycle of a fragment write and of a 4 KB send
  int flush_step = 4;

  task automatic flush_case(int c, int offset);
    int ra = 4;
    int rb = 5;
    int guard = 0;
    packet last_piece;
    bytes_t whole = pattern(c, ra, 1000 + offset, 4096);
    bit [23:0] base = model.rows[c][ra].roce_expected_psn;
    int seen;

    // three pieces of a 4 KB message, a bystander, then the closing piece
    for (int k = 0; k < 3; k++)
      model.roce_send_piece(c, ra, whole, k, 4, base + 24'(k), 0);
    model.roce_message(c, rb, 1024, 1100 + offset);
    model.roce_send_piece(c, ra, whole, 3, 4, base + 24'd3, 0);
    foreach (model.link_tx_expect[c][i])
      if (model.link_tx_expect[c][i].row == ra)
        model.link_tx_expect[c][i].optional = 1;
    last_piece = model.mac_rx_queue[c][model.mac_rx_queue[c].size() - 1];
    seen = qp_out_seen[c].size();

    while (mac_rx_current[c] != last_piece && guard < 5000) begin
      guard++;
      step();
    end
    step(offset);
    model.qp_in_queue[c].push_back(record_flush(ra));
    model.qp_out_expect[c].push_back('{report_flush_done(ra), 0});
    model.rows[c][ra].valid = 0;

    guard = 0;
    while (model.qp_out_expect[c].size() > 0 && guard < 5000) begin
      guard++;
      step();
    end
    if (guard >= 5000)
      error($sformatf("flush at offset %0d on channel %0d: no FLUSH_DONE", offset, c));
    for (int j = seen; j < qp_out_seen[c].size(); j++)
      if (qp_out_seen[c][j] != report_flush_done(ra))
        error($sformatf("flush at offset %0d on channel %0d: unexpected %s", offset, c, record_text(qp_out_seen[c][j])));

    model.random_row(c, ra);
    model.rows[c][ra].mtu_4k = 0;
    model.load_row(c, ra);
    guard = 0;
    while (model.qp_in_queue[c].size() > 0 && guard < 5000) begin
      guard++;
      step();
    end
    step(24);
    model.roce_message(c, ra, 1024, 1500 + offset);
    model.roce_message(c, rb, 200, 1600 + offset);
  endtask

  // One QP's 256-byte ONLY frames arrive at the wire rate while link_tx takes
  // one packet every FLUSH_PACE core cycles, slower than the frames, so the
  // send queue stays at two or three entries. A FLUSH of an idle row then
  // waits for the queue to drain to one entry, and the parser must take no
  // new frame until its marker is in. The marker can follow the HELD_MOST
  // stagings a channel holds and two closing decisions issued before it was
  // counted, so the bound allows one pace for each of them beside
  // FLUSH_DONE_CYCLES for the record paths.
  task automatic flush_paced(int c);
    int traffic_row = 1;
    int idle_row = 2;
    int bound = FLUSH_DONE_CYCLES + FLUSH_PACED_AHEAD * FLUSH_PACE;
    packet frames[$];
    int guard = 0;
    int seen;
    int unsigned pushed;
    int unsigned sent = link_tx_packets[c];
    int backlog;
    int taken = 0;
    bit done = 0;

    link_tx_blocked[c] = 1;
    for (int i = 0; i < FLUSH_PACED_FRAMES; i++) begin
      model.roce_message(c, traffic_row, 256, 2100 + i);
      frames.push_back(model.mac_rx_queue[c][model.mac_rx_queue[c].size() - 1]);
    end

    // link_tx held until a few stagings have closed, then paced
    while (frames[FLUSH_PACED_FILL - 1].ended_at == 0 && guard < 5000) begin
      step();
      guard++;
    end
    link_tx_credit_at[c] = cycle;
    link_tx_pace[c] = FLUSH_PACE;
    link_tx_blocked[c] = 0;
    while (frames[FLUSH_PACED_AT - 1].ended_at == 0 && guard < 10000) begin
      step();
      guard++;
    end
    backlog = FLUSH_PACED_AT - int'(link_tx_packets[c] - sent);

    model.qp_in_queue[c].push_back(record_flush(idle_row));
    model.qp_out_expect[c].push_back('{report_flush_done(idle_row), 0});
    model.rows[c][idle_row].valid = 0;
    pushed = cycle;
    sent = link_tx_packets[c];
    seen = qp_out_seen[c].size();
    guard = 0;
    while (!done && guard < FLUSH_PACED_FRAMES * FLUSH_PACE + 5000) begin
      step();
      guard++;
      for (; seen < qp_out_seen[c].size() && !done; seen++)
        done = (qp_out_seen[c][seen] == report_flush_done(idle_row));
    end
    foreach (frames[i])
      if (frames[i].taken_at > pushed)
        taken++;
    note($sformatf("flush: channel %0d: FLUSH sent with %0d frames taken and not yet on link_tx, FLUSH_DONE %0d core cycles later, with %0d link_tx packets and %0d new frames in between",
                   c, backlog, cycle - pushed, link_tx_packets[c] - sent, taken));
    if (!done)
      error($sformatf("flush: channel %0d: no FLUSH_DONE for idle row %0d within %0d core cycles with link_tx paced",
                      c, idle_row, guard));
    else if (cycle - pushed > bound)
      error($sformatf("flush: channel %0d: FLUSH_DONE of idle row %0d left %0d core cycles after its FLUSH, with link_tx taking one packet every %0d core cycles and %0d new frames taken in between: a waiting FLUSH goes ahead of new frames and must be done within %0d",
                      c, idle_row, cycle - pushed, FLUSH_PACE, taken, bound));
    link_tx_pace[c] = 0;
    link_tx_credit[c] = 0;
  endtask

  task automatic review_flush();
    int span = 360;
    void'($value$plusargs("flush_step=%d", flush_step));
    note("flush: with nothing staged, and with a closed staging held by the sender");
    for (int c = 0; c < CH; c++) begin
      model.rows[c][6].mtu_4k = 1;
      model.load_row(c, 6);
    end
    wait_records();
    link_tx_ready_percent = 0;
    for (int c = 0; c < CH; c++) begin
      model.qp_in_queue[c].push_back(record_flush(7));
      model.qp_out_expect[c].push_back('{report_flush_done(7), 0});
      model.rows[c][7].valid = 0;
    end
    wait_records();
    for (int c = 0; c < CH; c++)
      while (model.qp_out_expect[c].size() > 0 && cycle - last_progress < STALL_CYCLES)
        step();
    for (int c = 0; c < CH; c++)
      model.roce_message(c, 6, 4096, 1100);
    for (int c = 0; c < CH; c++)
      while (model.mac_rx_queue[c].size() || mac_rx_current[c] != null)
        step();
    step(100);

    // every row is flushed behind the held staging, so each FLUSH_DONE waits
    // for it and every reload in between must be refused
    for (int c = 0; c < CH; c++)
      for (int k = 0; k < ROWS; k++) begin
        int r = (6 + k) % ROWS;
        model.qp_in_queue[c].push_back(record_flush(r));
        model.qp_in_queue[c].push_back(record_keys(r, 1, 1, 24'h12_3456, 24'h65_4321));
        model.qp_out_expect[c].push_back('{report_record_error(r, IN_KEYS), 0});
        model.qp_out_expect[c].push_back('{report_flush_done(r), 0});
        model.rows[c][r].valid = 0;
      end
    step(600);
    link_tx_ready_percent = 100;
    drain();
    for (int c = 0; c < CH; c++)
      for (int r = 0; r < ROWS; r++) begin
        model.random_row(c, r);
        model.load_row(c, r);
      end
    wait_records();
    for (int c = 0; c < CH; c++)
      model.roce_message(c, 6, 1000, 1101);
    drain();

    note($sformatf("flush: sweep over %0d core cycles in steps of %0d", span, flush_step));
    for (int c = 0; c < CH; c++)
      for (int r = 4; r < 6; r++) begin
        model.rows[c][r].mtu_4k = 0;
        model.load_row(c, r);
      end
    wait_records();
    qp_out_lenient = 1;
    for (int offset = 0; offset < span; offset += CH * flush_step) begin
      fork
        flush_case(0, offset);
        flush_case(1, offset + flush_step);
        flush_case(2, offset + 2 * flush_step);
        flush_case(3, offset + 3 * flush_step);
      join
      drain(20000, 20);
    end
    qp_out_lenient = 0;

    note($sformatf("flush: an idle row while link_tx takes one packet every %0d core cycles", FLUSH_PACE));
    mac_rx_paced = 1;
    fork
      flush_paced(0);
      flush_paced(1);
      flush_paced(2);
      flush_paced(3);
    join
    drain();
    mac_rx_paced = 0;
    for (int c = 0; c < CH; c++) begin
      model.random_row(c, 2);
      model.load_row(c, 2);
    end
    wait_records();
    check_pool_idle();
    clear_counters();
  endtask

  // r6: each reset alone in every cycle of an apb read and write
  task automatic review_apb();
    int apb_step = 8;
    bit [31:0] value;
    bit [31:0] first_value;
    bit slverr;
    bit done;
    bit first_slverr;
    bit first_done;
    bit [31:0] old_value;
    void'($value$plusargs("apb_step=%d", apb_step));

    for (int write = 1; write >= 0; write--)
      for (int k = 0; k < 12; k++) begin
        bit [31:0] target = 32'hA500_0000 | 32'(k << 8) | 32'(write);
        old_value = 32'h0F00_0000 | 32'(k);
        apb_write(A_SRC_IP, old_value);
        fork
          apb_access(write, write ? A_SRC_IP : A_ID, target, value, slverr, done);
          begin
            repeat (k) @(posedge pclk);
            #3.0;
            presetn = 0;
            repeat (APB_RESET_CYCLES) @(posedge pclk);
            #1.0;
            presetn = 1;
            apb_access(1, A_SRC_MAC_LO, 32'h5A5A_0000 | 32'(k), first_value, first_slverr, first_done, 1);
          end
        join
        if (!first_done || first_slverr)
          error($sformatf("presetn at pclk %0d of an apb %s: first access after reset done %0d pslverr %0d",
                          k, write ? "write" : "read", first_done, first_slverr));
        if (done && !write && !slverr && value != ID_VALUE)
          error($sformatf("presetn at pclk %0d: read of ID gave %08x", k, value));
        apb_read(A_SRC_IP, value);
        if (write && !(value == old_value || value == target) || !write && value != old_value)
          error($sformatf("presetn at pclk %0d of an apb %s: SRC_IP %08x (before %08x, written %08x)",
                          k, write ? "write" : "read", value, old_value, target));
        if (write && done && !slverr && value != target)
          error($sformatf("presetn at pclk %0d: completed write lost", k));
        apb_write(A_SRC_IP, 32'h3C00_0000 | 32'(k));
        apb_expect(A_SRC_MAC_LO, 32'h5A5A_0000 | 32'(k), "first write after presetn");
        apb_expect(A_SRC_IP, 32'h3C00_0000 | 32'(k), "write after presetn (no replay)");
      end

    for (int write = 1; write >= 0; write--)
      for (int k = 0; k < 100; k += apb_step) begin
        bit [31:0] target = 32'h0000_5A00 | 32'(k);
        int unsigned released;
        int unsigned started;
        int unsigned completed;
        apb_write(A_IP_CONFIG, 32'h0000_1234);
        fork
          begin
            @(posedge pclk);
            #1.0;
            started = cycle;
            apb_access(write, write ? A_IP_CONFIG : A_ID, target, value, slverr, done, 1);
            completed = apb_done_cycle;
          end
          begin
            @(posedge pclk);
            step(k + 1);
            rst_core_n = 0;
            step(4);
            step_to_phase($urandom_range(3));
            div_align = 1;
            step();
            div_align = 0;
            while (core_reset_age < CORE_RESET_CYCLES)
              step();
            rst_core_n = 1;
            released = cycle;
            @(posedge pclk);
            #1.0;
            apb_access(1, A_SRC_MAC_LO, 32'hC3C3_0000 | 32'(k), first_value, first_slverr, first_done, 1);
          end
        join
        step(RESET_EXIT_CYCLES);
        if (!done || !first_done)
          error($sformatf("rst_core_n at core cycle %0d of an apb %s: access did not complete", k, write ? "write" : "read"));
        if (!write && done && !slverr && value != ID_VALUE)
          error($sformatf("rst_core_n at core cycle %0d: read of ID gave %08x", k, value));
        apb_read(A_IP_CONFIG, value);
        if (write && done && !slverr && completed > released && value != target)
          error($sformatf("rst_core_n at core cycle %0d: write completed after the reset and lost (IP_CONFIG %08x)", k, value));
        if (write && !(value == 32'h40 || value == target && done && !slverr) || !write && value != 32'h40)
          error($sformatf("rst_core_n at core cycle %0d of an apb %s: IP_CONFIG %08x (reset 00000040, written %08x, pslverr %0d)",
                          k, write ? "write" : "read", value, target, slverr));
        apb_read(A_SRC_MAC_LO, value);
        if (value != (first_slverr ? 32'h0 : 32'hC3C3_0000 | 32'(k)))
          error($sformatf("rst_core_n at core cycle %0d: first write after reset, pslverr %0d, reads %08x",
                          k, first_slverr, value));
        apb_write(A_IP_CONFIG, 32'h0000_7788);
        apb_expect(A_IP_CONFIG, 32'h0000_7788, "write after rst_core_n (no replay)");
      end
    configure();
    for (int c = 0; c < CH; c++)
      for (int r = 0; r < 2; r++) begin
        model.random_row(c, r);
        model.load_row(c, r);
      end
    wait_records();
    clear_counters();
    model.burst(2);
    drain();
    check_counters();
  endtask

  // input checks, held reports, channel enable, register rules and a slow queue pair

  task automatic review_ports();
    review_registers();
    review_frames();
    review_packets();
    review_reports();
    review_report_order();
    review_flush_busy();
    review_enable();
    review_enable_idle();
    review_enable_sender();
    review_slow_qp();
    review_disable_backlog();
    check_counters();
    check_pool_idle();
  endtask

  task automatic apb_expect_error(bit write, bit [11:0] address);
    bit [31:0] value;
    bit slverr;
    bit done;
    apb_access(write, address, 32'hFFFF_FFFF, value, slverr, done);
    if (!done || !slverr || value != 0)
      error($sformatf("apb %s at %03x: done %0d pslverr %0d prdata %08x, expected an error and 0",
                      write ? "write" : "read", address, done, slverr, value));
  endtask

  task automatic apb_expect_masked(bit [11:0] address, bit [31:0] mask, string what);
    apb_write(address, 32'hFFFF_FFFF);
    apb_expect(address, mask, what);
  endtask

  task automatic review_registers();
    bit [11:0] unmapped[8] = '{12'h028, 12'h0FC, 12'h12C, 12'h13C, 12'h1EC, 12'h200, 12'hFFC, 12'h019};
    bit [31:0] value;
    bit slverr;
    bit done;

    note("registers: unmapped and misaligned addresses, read-only registers, unused bits");
    foreach (unmapped[i]) begin
      apb_expect_error(0, unmapped[i]);
      apb_expect_error(1, unmapped[i]);
    end
    apb_expect_error(1, 12'h102);
    apb_expect(A_SRC_IP, model.cfg.src_ip, "SRC_IP after a misaligned write");
    apb_expect(counter_address(0, K_IB_RX), 32'h0, "counter after a misaligned write");

    apb_write(A_ID, 32'h0);
    apb_expect(A_ID, ID_VALUE, "ID after a write");
    apb_write(A_POOL_FREE, 32'h0);
    apb_expect(A_POOL_FREE, 32'd128, "POOL_FREE after a write");
    apb_write(A_STATUS, 32'hFFFF_FFFF);
    apb_expect(A_STATUS, 32'h0, "STATUS after writing ones");
    apb_expect_masked(A_SRC_MAC_HI, 32'h0000_FFFF, "SRC_MAC_HI");
    apb_expect_masked(A_IP_CONFIG, 32'h0000_FFFF, "IP_CONFIG");
    apb_expect_masked(A_IB_CONFIG, 32'h000F_FFFF, "IB_CONFIG");
    apb_expect_masked(A_POOL_LIMIT, 32'h0000_00FF, "POOL_LIMIT");
    apb_expect_masked(counter_address(3, K_UNKNOWN), 32'hFFFF_FFFF, "counter");
    apb_expect_masked(A_CONTROL, 32'h0000_000F, "CONTROL");
    apb_write(counter_address(3, K_UNKNOWN), 32'h0);
    apb_write(A_POOL_LIMIT, 32'd64);

    // a new access right behind the last waits for the acknowledge to fall
    note("registers: back-to-back accesses");
    apb_write(A_SRC_IP, 32'h1234_5678);
    apb_access(0, A_SRC_IP, '0, value, slverr, done, 1);
    if (!done || slverr || value != 32'h1234_5678)
      error($sformatf("back-to-back read of SRC_IP: done %0d pslverr %0d value %08x", done, slverr, value));
    apb_access(1, A_SRC_IP, 32'h8765_4321, value, slverr, done, 1);
    apb_access(1, A_SRC_MAC_LO, 32'h0BAD_F00D, value, slverr, done, 1);
    apb_access(0, A_SRC_IP, '0, value, slverr, done, 1);
    if (!done || slverr || value != 32'h8765_4321)
      error($sformatf("back-to-back write and read of SRC_IP: done %0d pslverr %0d value %08x", done, slverr, value));
    apb_expect(A_SRC_MAC_LO, 32'h0BAD_F00D, "SRC_MAC_LO written back to back");
    configure();
  endtask

  // an in-order fragment that is refused: reported out of order when its
  // opcode does not fit the message, silent when it takes the staging past 4 KB
  function automatic void send_refused(int c, int r, bit [7:0] opcode, int length, int message, bit fits);
    packet p = new;
    roce_header_t f = model.roce_header(c, r, opcode, model.rows[c][r].roce_expected_psn);
    p.data = roce_frame(f, pattern(c, r, message, length));
    p.label = $sformatf("rocev2 psn %06x opcode %02x, %0d bytes, refused", f.psn, opcode, length);
    model.mac_rx_queue[c].push_back(p);
    model.expected_count[c][K_ROCE_RX]++;
    if (fits) begin
      model.expected_count[c][K_UNKNOWN]++;
    end else begin
      model.expected_count[c][K_DROP_ORDER]++;
      model.qp_out_expect[c].push_back('{report_drop(r, WHY_ORDER, f.psn, f.psn), 0});
    end
  endfunction

  // one header field of a good frame changed, icrc and checksum made good again
  function automatic void send_header_wrong(int c, int r, int field, int message);
    packet p = new;
    roce_header_t f = model.roce_header(c, r, OP_ONLY, model.rows[c][r].roce_expected_psn);
    bit [15:0] checksum;
    bit [31:0] icrc;
    string names[8] = '{"ethertype", "version", "ihl", "more fragments", "fragment offset", "protocol",
                        "udp port", "total length"};
    p.data = roce_frame(f, pattern(c, r, message, 64));
    case (field)
      0: begin
        p.data[12] = 8'h86;
        p.data[13] = 8'hDD;
      end
      1: p.data[14] = 8'h65;
      2: p.data[14] = 8'h46;
      3: p.data[20] = p.data[20] | 8'h20;
      4: p.data[21] = 8'h01;
      5: p.data[23] = 8'd6;
      6: p.data[37] = p.data[37] - 8'd1;
      default: begin
        p.data[16] = 8'd0;
        p.data[17] = 8'd43;
      end
    endcase
    checksum = ipv4_checksum(p.data, 14);
    p.data[24] = checksum[15:8];
    p.data[25] = checksum[7:0];
    repeat (4)
      void'(p.data.pop_back());
    icrc = roce_icrc(p.data);
    put_le32(p.data, icrc);
    p.label = $sformatf("rocev2 psn %06x with a wrong %s", f.psn, names[field]);
    model.mac_rx_queue[c].push_back(p);
    model.expected_count[c][K_ROCE_RX]++;
    model.expected_count[c][K_UNKNOWN]++;
  endfunction

  // ethernet padding after a short frame
  function automatic void pad_last_frame(int c, int bytes);
    packet p = model.mac_rx_queue[c][model.mac_rx_queue[c].size() - 1];
    repeat (bytes)
      p.data.push_back(8'h5A);
  endfunction

  task automatic review_frames();
    note("frames: opcodes, lengths and header fields that the parser refuses");
    for (int c = 0; c < CH; c++) begin
      int r = 0;
      roce_fragment(c, r, 8'h0A, model.rows[c][r].roce_expected_psn, 64, 1700);
      roce_fragment(c, r, 8'h64, model.rows[c][r].roce_expected_psn, 64, 1701);
      send_length_wrong(c, r, 9000, 0, 1702);
      send_length_wrong(c, r, 300, 0, 1703, OP_FIRST);
      send_length_wrong(c, r, 0, 0, 1704, OP_MIDDLE);
      send_length_wrong(c, r, 700, -400, 1705);
      send_length_wrong(c, r, 700, -720, 1706);
      for (int field = 0; field < 8; field++)
        send_header_wrong(c, r, field, 1710 + field);
      model.roce_message(c, r, 100, 1719);

      // mac_rx_error on frames whose last beat holds a single word
      roce_fragment(c, r, OP_ONLY, model.rows[c][r].roce_expected_psn, 74, 1718, 2);
      roce_fragment(c, r, OP_ONLY, model.rows[c][r].roce_expected_psn, 330, 1718, 2);
      model.roce_message(c, r, 74, 1718);
    end
    drain();

    note("frames: padded short frames");
    for (int c = 0; c < CH; c++) begin
      int r = 0;
      model.roce_message(c, r, 0, 1720);
      pad_last_frame(c, 2);
      roce_fragment(c, r, OP_FIRST, model.rows[c][r].roce_expected_psn, 256, 1721);
      roce_fragment(c, r, OP_LAST, model.rows[c][r].roce_expected_psn, 0, 1721);
      pad_last_frame(c, 2);
      send_length_wrong(c, r, 0, 3, 1722);
      send_length_wrong(c, r, 0, 1, 1723);
      model.roce_message(c, r, 1, 1724);
    end
    drain();

    note("frames: opcodes that do not fit the message, staging past 4096 bytes");
    for (int c = 0; c < CH; c++) begin
      int r = 1;
      send_refused(c, r, OP_MIDDLE, 256, 1730, 0);
      send_refused(c, r, OP_LAST, 100, 1731, 0);
      roce_fragment(c, r, OP_FIRST, model.rows[c][r].roce_expected_psn, 3840, 1732);
      send_length_wrong(c, 0, 700, -400, 1739);
      send_refused(c, r, OP_FIRST, 512, 1733, 0);
      send_refused(c, r, OP_ONLY, 16, 1734, 0);
      send_refused(c, r, OP_MIDDLE, 512, 1735, 1);
      send_refused(c, r, OP_LAST, 300, 1736, 1);
      roce_fragment(c, r, OP_LAST, model.rows[c][r].roce_expected_psn, 256, 1737);
      model.roce_message(c, r, 64, 1738);
    end
    drain();
  endtask

  // pieces follow PktLen whatever the bus carries, and the last one is stomped
  task automatic review_packets();
    int changes[5] = '{8, 1, -2, -100, -1000};
    note("packets: length on the bus other than PktLen");
    for (int c = 0; c < CH; c++) begin
      int r = 2;
      foreach (changes[i]) begin
        ib_header_t h = model.ib_header(c, r, OP_ONLY, model.rows[c][r].ib_expected_psn);
        model.send_ib(c, h, pattern(c, r, 1750 + i, 1500), 4, -1, changes[i]);
      end
      model.ib_message(c, r, 300, 1759);
    end
    drain();

    // packets of two words, so that each lookup meets the update of the one before
    note("packets: shortest packets of one queue pair back to back");
    for (int c = 0; c < CH; c++)
      for (int i = 0; i < 8; i++)
        model.ib_message(c, 3, i % 3, 1760 + i);
    drain();
  endtask

  // reports wait or are lost while qp_out is held, the data path never waits
  task automatic review_reports();
    bit [95:0] wanted[CH][$];
    int first_seen[CH];
    int kept[CH] = '{12, 8, 12, 1};
    int guard = 0;

    note("reports: qp_out held with drops, psn errors, record errors and a flush waiting");
    qp_out_blocked = '1;
    for (int c = 0; c < CH; c++)
      first_seen[c] = qp_out_seen[c].size();

    for (int i = 0; i < 20; i++) begin
      roce_header_t f = model.roce_header(0, 0, OP_ONLY, model.rows[0][0].roce_expected_psn + 24'(i + 1));
      model.send_roce(0, f, pattern(0, 0, 1800 + i, 0), 0, -1, i >= kept[0]);
    end
    for (int i = 0; i < 20; i++) begin
      ib_header_t h = model.ib_header(1, 0, OP_ONLY, model.rows[1][0].ib_expected_psn + 24'(i + 1));
      model.send_ib(1, h, pattern(1, 0, 1820 + i, 16));
      if (i >= kept[1])
        model.qp_out_expect[1][model.qp_out_expect[1].size() - 1].optional = 1;
    end
    for (int i = 0; i < 12; i++) begin
      bit [95:0] record;
      if (i % 2 == 0) begin
        record = record_flush(i);
        record[95:92] = (i == 0) ? 4'd0 : 4'(7 + i / 2);
      end else begin
        record = record_keys(ROWS + 2 * i, 1, 0, 24'h00_0001, 24'h80_0001);
      end
      model.qp_in_queue[2].push_back(record);
      model.qp_out_expect[2].push_back('{report_record_error(int'(record[91:87]), record[95:92]), 0});
    end
    model.qp_in_queue[3].push_back(record_flush(1));
    model.qp_out_expect[3].push_back('{report_flush_done(1), 0});
    model.rows[3][1].valid = 0;
    for (int c = 0; c < CH; c++) begin
      foreach (model.qp_out_expect[c][i])
        wanted[c].push_back(model.qp_out_expect[c][i].value);
      model.ib_message(c, 0, 1500, 1840 + c);
      model.roce_message(c, 0, 1500, 1850 + c);
    end

    while (!data_path_done() && guard < 20000) begin
      guard++;
      step();
    end
    if (guard >= 20000)
      error("reports: the data path waited for qp_out");
    step(100);
    qp_out_blocked = '0;
    drain();

    for (int c = 0; c < CH; c++) begin
      int at = 0;
      int count = qp_out_seen[c].size() - first_seen[c];
      for (int j = first_seen[c]; j < qp_out_seen[c].size(); j++) begin
        while (at < wanted[c].size() && wanted[c][at] != qp_out_seen[c][j])
          at++;
        if (at == wanted[c].size())
          error($sformatf("reports channel %0d: %s out of order", c, record_text(qp_out_seen[c][j])));
      end
      if (count < kept[c])
        error($sformatf("reports channel %0d: %0d records, at least %0d expected", c, count, kept[c]));
      else if (count == wanted[c].size() && c < 2)
        error($sformatf("reports channel %0d: all %0d reports kept, more than the queues hold", c, count));
    end
    model.random_row(3, 1);
    model.load_row(3, 1);
    wait_records();
  endtask

  function automatic bit data_path_done();
    for (int c = 0; c < CH; c++) begin
      if (model.link_rx_queue[c].size() || model.mac_rx_queue[c].size() || link_rx_current[c] != null ||
          mac_rx_current[c] != null)
        return 0;
      foreach (model.link_tx_expect[c][i])
        if (!model.link_tx_expect[c][i].optional)
          return 0;
      foreach (model.mac_tx_expect[c][i])
        if (!model.mac_tx_expect[c][i].optional)
          return 0;
    end
    return 1;
  endfunction

  // a disabled channel finishes its packets in progress, then holds its
  // readys low and starts no new output packet
  task automatic review_enable();
    int unsigned link_count;
    int unsigned mac_count;
    note("enable: channel 1 disabled in mid-traffic");
    for (int c = 0; c < CH; c++)
      for (int i = 0; i < 6; i++) begin
        model.ib_message(c, 0, 4096, 1860 + i);
        model.roce_message(c, 0, 4096, 1870 + i);
      end
    step(300);
    apb_write(A_CONTROL, 32'hD);
    step(800);
    link_count = link_tx_packets[1];
    mac_count = mac_tx_frames[1];
    for (int i = 0; i < 1000; i++) begin
      step();
      if (link_rx_ready[1] || mac_rx_ready[1]) begin
        error($sformatf("enable: channel 1 ready while disabled (link_rx %0d mac_rx %0d)", link_rx_ready[1], mac_rx_ready[1]));
        break;
      end
    end
    if (link_tx_packets[1] != link_count || mac_tx_frames[1] != mac_count)
      error("enable: channel 1 started an output packet while disabled");
    if (model.link_rx_queue[1].size() == 0 || model.mac_rx_queue[1].size() == 0)
      error("enable: channel 1 had no traffic left to hold");
    apb_write(A_CONTROL, 32'hF);
    drain();
  endtask

  // Channels disabled one by one while idle must take no word of a packet or
  // frame offered 50 to 590 core cycles later. Then CONTROL is cleared while
  // packets start on every channel, and each must be taken whole or not at all.
  task automatic review_enable_idle();
    bit [3:0] control = 4'hF;
    int unsigned words[CH];
    int unsigned beats[CH];
    int delay[CH];
    int partial = 0;
    string taken = "";
    string first = "";

    note("enable: packets offered to channels disabled while idle");
    for (int c = 0; c < CH; c++) begin
      control[c] = 0;
      delay[c] = 50 + 180 * c;
      apb_write(A_CONTROL, {28'd0, control});
      step(delay[c]);
      words[c] = link_rx_words[c];
      beats[c] = mac_rx_beats[c];
      model.ib_message(c, 0, 300, 1880 + c);
      model.roce_message(c, 0, 300, 1880 + c);
      step(100);
    end
    for (int c = 0; c < CH; c++)
      if (link_rx_words[c] != words[c] || mac_rx_beats[c] != beats[c])
        taken = {taken, $sformatf(" channel %0d after %0d cycles: %0d words, %0d beats;", c, delay[c],
                                  link_rx_words[c] - words[c], mac_rx_beats[c] - beats[c])};
    if (taken != "")
      error({"enable: words of packets and frames offered to a disabled channel were taken:", taken,
             " a disabled channel must hold link_rx_ready and mac_rx_ready low and take none"});
    apb_write(A_CONTROL, 32'hF);
    drain();

    note("enable: packets offered while CONTROL is cleared");
    for (int k = 0; k < ENABLE_STEPS; k++) begin
      fork
        apb_write(A_CONTROL, 32'h0);
        begin
          step(ENABLE_FIRST + k);
          for (int c = 0; c < CH; c++) begin
            model.ib_message(c, 0, 300, 1884 + k);
            model.roce_message(c, 0, 300, 1884 + k);
            step(ENABLE_STEPS);
          end
        end
      join
      step(100);
      for (int c = 0; c < CH; c++) begin
        if (link_rx_current[c] != null && link_rx_offset[c] > 0) begin
          partial++;
          if (first == "")
            first = $sformatf("channel %0d link_rx, %0d of %0d bytes, offered %0d core cycles after the write began", c,
                              link_rx_offset[c], link_rx_current[c].data.size(), ENABLE_FIRST + k + ENABLE_STEPS * c);
        end
        if (mac_rx_current[c] != null && mac_rx_offset[c] > 0) begin
          partial++;
          if (first == "")
            first = $sformatf("channel %0d mac_rx, %0d of %0d bytes, offered %0d core cycles after the write began", c,
                              mac_rx_offset[c], mac_rx_current[c].data.size(), ENABLE_FIRST + k + ENABLE_STEPS * c);
        end
      end
      apb_write(A_CONTROL, 32'hF);
      drain(20000, 20);
    end
    if (partial > 0)
      error($sformatf("enable: %0d of %0d packets and frames offered as CONTROL was cleared were taken in part and held (first: %s): each must be taken whole or not at all",
                      partial, 2 * CH * ENABLE_STEPS, first));
  endtask

  // three stagings closed, CONTROL bit 2 cleared while the first is on
  // link_tx: it must finish, and the other two wait for the bit
  task automatic review_enable_sender();
    int c = 2;
    int ra = 2;
    int rb = 3;
    int unsigned sent;
    int unsigned cleared;
    bit started = 0;
    int guard = 0;

    note("enable: channel 2 disabled while its sender holds three closed stagings");
    model.rows[c][ra].mtu_4k = 1;
    model.rows[c][rb].mtu_4k = 1;
    model.load_row(c, ra);
    model.load_row(c, rb);
    wait_records();
    link_tx_ready_percent = 30;
    model.roce_message(c, ra, 4096, 1890);
    model.roce_message(c, rb, $urandom_range(1, 2000), 1891);
    model.roce_message(c, ra, $urandom_range(1, 2000), 1892);
    while ((model.mac_rx_queue[c].size() || mac_rx_current[c] != null || !link_tx_open[c]) && guard < 5000) begin
      guard++;
      step();
    end
    if (guard >= 5000)
      error("enable: channel 2 did not start its first packet");
    sent = link_tx_packets[c];
    apb_write(A_CONTROL, 32'hB);
    cleared = cycle;
    for (int i = 0; i < 1500 && !started; i++) begin
      step();
      if (link_tx_open[c] && link_tx_start[c] > cleared) begin
        error($sformatf("enable: channel 2 started a link_tx packet %0d core cycles after its CONTROL bit was cleared: a disabled channel must start no new output packet",
                        link_tx_start[c] - cleared));
        started = 1;
      end
    end
    if (!started && link_tx_packets[c] != sent + 1)
      error($sformatf("enable: channel 2 ended %0d link_tx packets while disabled, expected the one in progress",
                      link_tx_packets[c] - sent));
    apb_write(A_CONTROL, 32'hF);
    link_tx_ready_percent = 100;
    drain();
  endtask

  // Sources ready in one cycle enter the report queue as DROP, FLUSH_DONE,
  // RECORD_ERROR, segmenter reports. Channel 0 fills the queue with
  // IB_PSN_ERROR and channel 2 with RECORD_ERROR while qp_out is held, then a
  // FLUSH_DONE and a DROP join them, and each must leave ahead of at least
  // one report that waited with it.
  task automatic review_report_order();
    int first_seen[CH];
    int after;
    int position;
    int idle_row = 5;
    bit [23:0] expected;
    roce_header_t f;

    note("reports: a FLUSH_DONE and a DROP waiting beside reports of lower rank");
    qp_out_blocked[0] = 1;
    qp_out_blocked[2] = 1;
    for (int c = 0; c < CH; c++)
      first_seen[c] = qp_out_seen[c].size();
    for (int i = 0; i < 12; i++) begin
      ib_header_t h = model.ib_header(0, 0, OP_ONLY, model.rows[0][0].ib_expected_psn + 24'(i + 1));
      model.send_ib(0, h, pattern(0, 0, 1920 + i, 16));
      if (i >= 8)
        model.qp_out_expect[0][model.qp_out_expect[0].size() - 1].optional = 1;
    end
    for (int i = 0; i < 14; i++) begin
      bit [95:0] record = '0;
      record[95:92] = 4'(9 + i % 6);
      record[91:87] = 5'(i % ROWS);
      model.qp_in_queue[2].push_back(record);
      model.qp_out_expect[2].push_back('{report_record_error(i % ROWS, record[95:92]), 0});
    end
    step(200);
    model.qp_in_queue[0].push_back(record_flush(idle_row));
    model.qp_out_expect[0].push_back('{report_flush_done(idle_row), 0});
    model.rows[0][idle_row].valid = 0;
    expected = model.rows[2][0].roce_expected_psn;
    f = model.roce_header(2, 0, OP_ONLY, expected - 24'd1);
    model.send_roce(2, f, pattern(2, 0, 1940, 64));
    step(1000);
    qp_out_blocked[0] = 0;
    qp_out_blocked[2] = 0;
    drain();

    position = -1;
    after = 0;
    for (int j = first_seen[0]; j < qp_out_seen[0].size(); j++)
      if (qp_out_seen[0][j] == report_flush_done(idle_row))
        position = j - first_seen[0];
      else if (position >= 0 && qp_out_seen[0][j][95:92] == OUT_IB_PSN_ERROR)
        after++;
    if (position >= 0 && after == 0)
      error($sformatf("reports channel 0: FLUSH_DONE left after all %0d IB_PSN_ERROR reports that waited with it: FLUSH_DONE must enter the queue ahead of segmenter reports",
                      position));

    position = -1;
    after = 0;
    for (int j = first_seen[2]; j < qp_out_seen[2].size(); j++)
      if (qp_out_seen[2][j][95:92] == OUT_DROP)
        position = j - first_seen[2];
      else if (position >= 0 && qp_out_seen[2][j][95:92] == OUT_RECORD_ERROR)
        after++;
    if (position >= 0 && after == 0)
      error($sformatf("reports channel 2: DROP left after all %0d RECORD_ERROR reports that waited with it: DROP must enter the queue ahead of RECORD_ERROR",
                      position));

    model.random_row(0, idle_row);
    model.load_row(0, idle_row);
    wait_records();
  endtask

  // Wrong-PSN packets of two words back to back on link_rx make one
  // IB_PSN_ERROR per clk_div4 cycle, as fast as qp_out drains. A FLUSH of an
  // idle row must still get its FLUSH_DONE within FLUSH_DONE_CYCLES.
  task automatic review_flush_busy();
    int c = 1;
    int idle_row = 5;
    int seen;
    int guard = 0;
    int unsigned pushed;
    int ahead = 0;
    bit done = 0;

    note("reports: a FLUSH while wrong-psn packets keep qp_out busy");
    qp_out_blocked[c] = 1;
    for (int i = 0; i < 375; i++) begin
      ib_header_t h = model.ib_header(c, 0, OP_ONLY, model.rows[c][0].ib_expected_psn + 24'(i + 1));
      model.send_ib(c, h, pattern(c, 0, 3000 + i, 4));
      model.qp_out_expect[c][model.qp_out_expect[c].size() - 1].optional = 1;
    end
    step(600);
    qp_out_blocked[c] = 0;
    step(400);
    model.qp_in_queue[c].push_back(record_flush(idle_row));
    model.qp_out_expect[c].push_back('{report_flush_done(idle_row), 0});
    model.rows[c][idle_row].valid = 0;
    pushed = cycle;
    seen = qp_out_seen[c].size();
    while (!done && guard < 4000) begin
      step();
      guard++;
      for (; seen < qp_out_seen[c].size() && !done; seen++)
        if (qp_out_seen[c][seen] == report_flush_done(idle_row))
          done = 1;
        else if (qp_out_seen[c][seen][95:92] == OUT_IB_PSN_ERROR)
          ahead++;
    end
    note($sformatf("reports: FLUSH_DONE %0d core cycles after its FLUSH, behind %0d IB_PSN_ERROR", cycle - pushed, ahead));
    if (!done)
      error($sformatf("reports channel %0d: no FLUSH_DONE for idle row %0d within 4000 core cycles", c, idle_row));
    else if (cycle - pushed > FLUSH_DONE_CYCLES)
      error($sformatf("reports channel %0d: FLUSH_DONE of idle row %0d left %0d core cycles after its FLUSH, behind %0d IB_PSN_ERROR reports: it must enter the queue ahead of segmenter reports and leave within %0d",
                      c, idle_row, cycle - pushed, ahead, FLUSH_DONE_CYCLES));
    drain();
    model.random_row(c, idle_row);
    model.load_row(c, idle_row);
    wait_records();
  endtask

  // r3: the guarantee holder stays open while another queue pair streams 4 KB messages
  task automatic review_slow_qp();
    bytes_t whole[CH];
    bit [23:0] base[CH];
    note("slow queue pair: row 0 holds the guarantee open while row 1 sends 4 KB messages");
    for (int c = 0; c < CH; c++) begin
      model.rows[c][1].mtu_4k = 0;
      model.load_row(c, 1);
    end
    wait_records();
    for (int c = 0; c < CH; c++) begin
      whole[c] = pattern(c, 0, 1900, 4096);
      base[c] = model.rows[c][0].roce_expected_psn;
      model.roce_send_piece(c, 0, whole[c], 0, 4, base[c], 0);
    end
    drain(20000, 20);
    mac_rx_paced = 1;
    for (int c = 0; c < CH; c++)
      for (int i = 0; i < 5; i++)
        model.roce_message(c, 1, 4096, 1901 + i);
    drain();
    mac_rx_paced = 0;
    for (int c = 0; c < CH; c++)
      for (int k = 1; k < 4; k++)
        model.roce_send_piece(c, 0, whole[c], k, 4, base[c] + 24'(k), 0);
    drain();
  endtask

  // The fragments that mac_rx took whole before the bit was cleared have all
  // decided. A closing fragment may have found the send queue full, and then
  // it and every closing fragment after it are dropped with no_space. The
  // queue is full only once HELD_LEAST stagings have closed, and no more than
  // HELD_MOST may wait unsent, whatever the packet lengths.
  function automatic void settle_backlog(int c, fragment all[$], int first_seen, output int count,
                                         output int closed, output int dropped, output string outcome);
    bit [95:0] records[$];
    bit full = 0;
    int sent = link_tx_collected[c].size();

    count = 0;
    closed = 0;
    dropped = 0;
    outcome = "";
    for (int j = first_seen; j < qp_out_seen[c].size(); j++)
      records.push_back(qp_out_seen[c][j]);

    foreach (all[i]) begin
      int r = all[i].row;
      bit [23:0] expected = model.rows[c][r].roce_expected_psn;
      bit closing;
      bit no_entry = 0;
      int at = -1;
      int reports;
      int sends = model.link_tx_expect[c].size();

      if (all[i].frame.ended_at == 0)
        break;
      count++;
      foreach (records[j])
        if (at < 0 && records[j][95:92] == OUT_DROP)
          at = j;
      closing = model.rows[c][r].valid && all[i].header.psn == expected &&
                model.would_close(c, r, all[i].header.opcode, all[i].payload.size());
      if (closing) begin
        no_entry = (at >= 0) && records[at] == report_drop(r, WHY_SPACE, expected, all[i].header.psn);
        if (no_entry) begin
          if (!full && closed < HELD_LEAST)
            error($sformatf("disable: channel %0d: %s dropped with no_space after %0d stagings closed with link_tx held, then the bit clear: the send queue is full only with at least %0d closed (four queued and the one on link_tx)",
                            c, all[i].frame.label, closed, HELD_LEAST));
          full = 1;
          dropped++;
        end else begin
          closed++;
          if (full)
            error($sformatf("disable: channel %0d: %s closed its staging after an earlier closing fragment was dropped with no_space: with the bit clear no send queue entry frees",
                            c, all[i].frame.label));
          else if (closed - sent == HELD_MOST + 1)
            error($sformatf("disable: channel %0d: %s closed staging %0d with link_tx held, then the bit clear, and %0d of them sent: a channel holds at most %0d closed stagings, so it must be dropped with no_space",
                            c, all[i].frame.label, closed, sent, HELD_MOST));
        end
      end

      reports = model.qp_out_expect[c].size();
      model.expect_roce(c, all[i].header, all[i].payload, all[i].frame, 0, -1, 0, 0, no_entry);
      if (model.link_tx_expect[c].size() > sends)
        outcome = {outcome, "c"};
      else if (no_entry)
        outcome = {outcome, "s"};
      else if (model.qp_out_expect[c].size() > reports)
        outcome = {outcome, "d"};
      else
        outcome = {outcome, "o"};
      if (model.qp_out_expect[c].size() > reports) begin
        bit [95:0] wanted = model.qp_out_expect[c][reports].value;
        model.qp_out_expect[c].delete(reports);
        if (at < 0) begin
          error($sformatf("disable: channel %0d: no report for %s, expected %s", c, all[i].frame.label, record_text(wanted)));
        end else begin
          if (records[at] != wanted)
            error($sformatf("disable: channel %0d: %s reported as %s, expected %s", c, all[i].frame.label,
                            record_text(records[at]), record_text(wanted)));
          records.delete(at);
        end
      end
    end
    foreach (records[j])
      error($sformatf("disable: channel %0d: unexpected record %s", c, record_text(records[j])));
  endfunction

  // Channel c's link_tx is held until its fragments fill the send queue and
  // mac_rx_ready stays low inside a frame, then its CONTROL bit is cleared for
  // DISABLE_CYCLES and link_tx released. The frame in progress must be taken
  // whole and decide, then mac_rx_ready stays low, and only the link_tx packet
  // that had begun is sent. Row 3 may carry a 4 KB message in 1 KB pieces,
  // a row may be flushed while the bit is clear, and the packet held on
  // link_tx may be short enough to leave the next one waiting behind it.
  task automatic disable_backlog(int c, bit long_message, bit flush, bit short_first);
    fragment all[$];
    fragment by_row[DISABLE_ROWS][$];
    bit [23:0] base[DISABLE_ROWS];
    int start[DISABLE_ROWS];
    bytes_t whole = pattern(c, 3, 2100, 4096);
    bit [3:0] control = 4'hF;
    int turn = 0;
    string variant = "";
    packet stuck;
    int first_seen = qp_out_seen[c].size();
    int held = 0;
    int guard = 0;
    bit begun;
    int unsigned packets_before;
    int unsigned write_start;
    int unsigned write_done;
    int unsigned beats = 0;
    bit taken = 0;
    bit late = 0;
    bit ready_seen = 0;
    bit started = 0;
    bit settled = 0;
    int settled_count = 0;
    int closed = 0;
    int dropped = 0;
    string outcome;
    int flush_row = -1;
    int flush_seen = 0;
    int unsigned flush_at = 0;
    bit records_waited = 0;

    if (long_message)
      variant = {variant, ", a 4 KB message in 1 KB pieces on row 3"};
    if (flush)
      variant = {variant, ", a FLUSH while the bit is clear"};
    if (short_first)
      variant = {variant, ", the held link_tx packet short"};
    note($sformatf("disable: channel %0d cleared with its reassembler backed up behind link_tx%s", c, variant));
    if (long_message) begin
      model.rows[c][3].mtu_4k = 0;
      model.load_row(c, 3);
      wait_records();
    end
    for (int r = 0; r < DISABLE_ROWS; r++) begin
      if (!model.rows[c][r].valid || model.stage_open[c][r])
        error($sformatf("disable: channel %0d row %0d is not idle and valid", c, r));
      base[r] = model.rows[c][r].roce_expected_psn;
    end
    link_tx_blocked[c] = 1;
    collecting[c] = 1;

    // in-order fragments round robin over the rows, back to back, with the
    // pieces of the long message together where the backlog forms
    for (int i = 0; i < DISABLE_BACKLOG; i++) begin
      fragment f = new;
      bit piece = long_message && i >= DISABLE_PIECES_AT && i < DISABLE_PIECES_AT + 4;
      int r = piece ? 3 : turn % DISABLE_ROWS;
      int k = by_row[r].size();
      bit [7:0] opcode = OP_ONLY;
      if (!piece)
        turn++;
      if (piece) begin
        opcode = model.piece_opcode(i - DISABLE_PIECES_AT, 4);
        f.payload = model.slice(whole, 1024 * (i - DISABLE_PIECES_AT), 1024);
      end else begin
        f.payload = pattern(c, r, 2000 + i, (short_first && i == 0) ? 100 : $urandom_range(100, 400));
      end
      f.row = r;
      f.header = model.roce_header(c, r, opcode, base[r] + 24'(k));
      f.frame = new;
      f.frame.data = roce_frame(f.header, f.payload);
      f.frame.label = $sformatf("rocev2 row %0d psn %06x", r, f.header.psn);
      f.frame.row = r;
      all.push_back(f);
      by_row[r].push_back(f);
      model.mac_rx_queue[c].push_back(f.frame);
    end

    // backlog: mac_rx_ready low inside a frame
    while (held < DISABLE_HOLD && guard < 20000) begin
      step();
      guard++;
      if (mac_rx_current[c] != null && mac_rx_current[c].taken_at != 0 && mac_rx_current[c].ended_at == 0 &&
          !mac_rx_ready[c])
        held++;
      else
        held = 0;
    end
    if (held < DISABLE_HOLD)
      error($sformatf("disable: channel %0d: mac_rx_ready did not stay low inside a frame with link_tx held", c));

    stuck = mac_rx_current[c];
    begun = link_tx_valid[c];
    packets_before = link_tx_packets[c];
    control[c] = 0;
    write_start = cycle;
    apb_write(A_CONTROL, {28'd0, control});
    write_done = cycle;
    link_tx_blocked[c] = 0;

    while (cycle - write_done < DISABLE_CYCLES) begin
      step();

      // frame in progress taken whole, then no beat more
      if (stuck != null && !taken && stuck.ended_at != 0) begin
        taken = 1;
        beats = mac_rx_beats[c];
      end
      if (stuck != null && !taken && !late && cycle - write_start > DISABLE_TAKE_CYCLES) begin
        late = 1;
        error($sformatf("disable: channel %0d: mac_rx frame in progress (%s) not taken whole %0d core cycles after the CONTROL write began, %0d of %0d bytes taken, mac_rx_ready %0d: a frame whose first beat was taken before the bit was cleared must be taken whole",
                        c, stuck.label, DISABLE_TAKE_CYCLES, mac_rx_offset[c], stuck.data.size(), mac_rx_ready[c]));
      end
      if (taken && !ready_seen && cycle > stuck.ended_at && (mac_rx_ready[c] || mac_rx_beats[c] != beats)) begin
        ready_seen = 1;
        error($sformatf("disable: channel %0d: mac_rx_ready high %0d core cycles after the frame in progress ended, with the bit clear (%0d beats taken since)",
                        c, cycle - stuck.ended_at, mac_rx_beats[c] - beats));
      end

      // only the link_tx packet that had begun
      if (!started && int'(link_tx_packets[c] - packets_before) + int'(link_tx_open[c]) > int'(begun)) begin
        started = 1;
        error($sformatf("disable: channel %0d: a link_tx packet started %0d core cycles after the CONTROL write completed (%0d had begun before it): with the bit clear no output packet may start",
                        c, link_tx_start[c] - write_done, begun));
      end

      if (!settled && cycle - write_start >= DISABLE_SETTLE_CYCLES) begin
        settled = 1;
        settle_backlog(c, all, first_seen, settled_count, closed, dropped, outcome);
        collecting[c] = 0;
        foreach (link_tx_collected[c][k])
          compare_packet("link_tx", c, link_tx_collected[c][k].data, link_tx_collected[c][k].taken_at);
        link_tx_collected[c].delete();
        note($sformatf("disable: channel %0d: frame in progress %s, %0d fragments taken (%s), %0d stagings closed, %0d dropped with no_space",
                       c, taken ? $sformatf("taken whole %0d core cycles after the write began", stuck.ended_at - write_start) :
                       "not taken whole", settled_count, outcome, closed, dropped));

        // the flushed row has a closed staging waiting, so FLUSH_DONE waits for the bit
        if (flush) begin
          flush_row = 0;
          if (model.link_tx_expect[c].size() > 0)
            flush_row = model.link_tx_expect[c][model.link_tx_expect[c].size() - 1].row;
          model.qp_in_queue[c].push_back(record_flush(flush_row));
          model.qp_in_queue[c].push_back(record_keys(flush_row, 1, 0, 24'h12_3456, 24'h65_4321));
          model.qp_out_expect[c].push_back('{report_record_error(flush_row, IN_KEYS), 0});
          model.qp_out_expect[c].push_back('{report_flush_done(flush_row), 0});
          model.rows[c][flush_row].valid = 0;
          flush_at = cycle;
          flush_seen = qp_out_seen[c].size();
        end
      end
      if (flush_row >= 0 && !records_waited && model.qp_in_queue[c].size() > 0 &&
          cycle - flush_at > DISABLE_RECORD_CYCLES) begin
        records_waited = 1;
        error($sformatf("disable: channel %0d: qp_in took %0d of 2 records within %0d core cycles with the bit clear, FLUSH of row %0d first",
                        c, 2 - model.qp_in_queue[c].size(), DISABLE_RECORD_CYCLES, flush_row));
      end
    end

    if (begun && link_tx_packets[c] == packets_before)
      error($sformatf("disable: channel %0d: the link_tx packet that had begun did not finish within %0d core cycles with link_tx_ready high",
                      c, DISABLE_CYCLES));
    if (flush_row >= 0) begin
      for (int j = flush_seen; j < qp_out_seen[c].size(); j++)
        if (qp_out_seen[c][j] == report_flush_done(flush_row))
          error($sformatf("disable: channel %0d: FLUSH_DONE for row %0d with the bit clear, while a closed staging of the row waited in the send queue",
                          c, flush_row));
      foreach (model.qp_out_expect[c][i])
        if (model.qp_out_expect[c][i].value == report_record_error(flush_row, IN_KEYS))
          error($sformatf("disable: channel %0d: no RECORD_ERROR with the bit clear for KEYS sent after the FLUSH of row %0d",
                          c, flush_row));
    end

    // the frames still offered, resends from each row's expected psn as the
    // neighbor makes them, and one more message per row
    foreach (all[i])
      if (i >= settled_count)
        model.expect_roce(c, all[i].header, all[i].payload, all[i].frame);
    for (int r = 0; r < DISABLE_ROWS; r++)
      start[r] = int'(model.rows[c][r].roce_expected_psn - base[r]);
    for (int k = 0; k < DISABLE_BACKLOG; k++)
      for (int r = 0; r < DISABLE_ROWS; r++)
        if (model.rows[c][r].valid && start[r] + k < by_row[r].size()) begin
          fragment f = by_row[r][start[r] + k];
          packet p = new;
          p.data = f.frame.data;
          p.label = {f.frame.label, " resent"};
          p.row = r;
          model.mac_rx_queue[c].push_back(p);
          model.expect_roce(c, f.header, f.payload, p);
        end
    for (int r = 0; r < DISABLE_ROWS; r++)
      if (model.rows[c][r].valid)
        model.roce_message(c, r, $urandom_range(100, 400), 2050 + r);

    beats = mac_rx_beats[c];
    apb_write(A_CONTROL, 32'hF);
    guard = 0;
    while (mac_rx_beats[c] == beats && guard < DISABLE_RESUME_CYCLES) begin
      step();
      guard++;
    end
    if (mac_rx_beats[c] == beats)
      error($sformatf("disable: channel %0d: mac_rx took no beat within %0d core cycles after the bit was set again",
                      c, DISABLE_RESUME_CYCLES));
    drain();
    if (flush_row >= 0) begin
      model.random_row(c, flush_row);
      model.load_row(c, flush_row);
      wait_records();
    end
  endtask

  task automatic review_disable_backlog();
    disable_backlog(0, 0, 0, 0);
    disable_backlog(1, 1, 0, 0);
    disable_backlog(2, 1, 1, 0);
    disable_backlog(3, 0, 0, 1);
  endtask

  // model vectors

  task automatic play_vector(string path);
    int fd;
    string line;
    string word;
    string kind;
    string port;
    string text;
    int c;
    int number;
    bit [31:0] address;
    bit [31:0] data;
    int items = 0;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      error($sformatf("vectors: cannot open %s", path));
      return;
    end
    note($sformatf("vectors: %s", path));
    while ($fgets(line, fd)) begin
      int fields;
      kind = "";
      port = "";
      text = "";
      fields = $sscanf(line, "%s %s %s %s", kind, port, word, text);
      // a short line ends the scan early, so the count is not used
      if (kind.len() == 0 || kind.getc(0) == "#")
        continue;
      items++;
      if (kind == "wait") begin
        void'($sscanf(port, "%d", number));
        while (!inputs_idle())
          step();
        step(number);
      end else if (kind == "apb") begin
        void'($sscanf(word, "%h", address));
        void'($sscanf(text, "%h", data));
        while (!inputs_idle())
          step();
        if (port == "w")
          apb_write(12'(address), data);
        else
          apb_expect(12'(address), data, path);
      end else if (kind == "in" || kind == "out") begin
        packet p = new;
        void'($sscanf(word, "%d", c));
        if (c < 0 || c >= CH) begin
          error($sformatf("vectors: bad channel in %s", line));
          continue;
        end
        if (port == "qp") begin
          bit [95:0] record;
          void'($sscanf(text, "%h", record));
          if (kind == "in")
            model.qp_in_queue[c].push_back(record);
          else
            model.qp_out_expect[c].push_back('{record, 0});
          continue;
        end
        for (int i = 0; i + 1 < text.len(); i += 2) begin
          bit [7:0] value;
          void'($sscanf(text.substr(i, i + 1), "%h", value));
          p.data.push_back(value);
        end
        p.label = $sformatf("%s line %0d", path, items);
        if (kind == "in" && port == "link")
          model.link_rx_queue[c].push_back(p);
        else if (kind == "in" && port == "mac")
          model.mac_rx_queue[c].push_back(p);
        else if (kind == "out" && port == "link")
          model.link_tx_expect[c].push_back(p);
        else if (kind == "out" && port == "mac")
          model.mac_tx_expect[c].push_back(p);
        else
          error($sformatf("vectors: unknown item %s", line));
      end else begin
        error($sformatf("vectors: unknown item %s", line));
      end
    end
    $fclose(fd);
    if (items == 0)
      error($sformatf("vectors: %s has no items", path));
    drain();
  endtask

  task automatic test_vectors();
    string list = "";
    string cases[$];
    int start = 0;
    watchdog_cycles = 400000;
    if (!$value$plusargs("cases=%s", list))
      list = "";
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list.getc(i) == ",") begin
        if (i > start)
          cases.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    if (cases.size() == 0) begin
      error("vectors: no case files given (+cases=FILE,FILE)");
      return;
    end
    foreach (cases[i]) begin
      bring_up(0, 0);
      play_vector(cases[i]);
    end
  endtask

  // run selection

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("realign_skew=%d", realign_skew));
    void'($value$plusargs("bubble=%d", bubble_every));
    void'($urandom(seed));
    counter_checked = '{default: 1};
    note($sformatf("test %s seed %0d period %0.4f ns", test_name, seed, period_ns));

    // check values of the crc definitions
    begin
      string digits = "123456789";
      bytes_t check;
      for (int i = 0; i < digits.len(); i++)
        check.push_back(digits.getc(i));
      if (crc32(check) != 32'hCBF4_3926 || crc16(check) != 16'h0A3D)
        error($sformatf("crc check values: crc32 %08x crc16 %04x", crc32(check), crc16(check)));
    end

    case (test_name)
      "workload": test_workload();
      "resets": test_resets();
      "review": test_review();
      "vectors": test_vectors();
      default: error($sformatf("unknown test %s", test_name));
    endcase

    note($sformatf("seen: link_tx %0d %0d %0d %0d, mac_tx %0d %0d %0d %0d packets", link_tx_packets[0], link_tx_packets[1],
                   link_tx_packets[2], link_tx_packets[3], mac_tx_frames[0], mac_tx_frames[1], mac_tx_frames[2], mac_tx_frames[3]));
    note($sformatf("%s ended after %0d core cycles", test_name, cycle));
    if (model.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, first: %s", model.errors, model.first_error);
    $finish;
  end

endmodule
