// ============================================================================
// rsq_slice_tb.sv: directed self-checking bench of the reorder slice
// ============================================================================

`timescale 1ns / 1ps

module rsq_slice_tb;

  // ==========================================================================
  // Clock, cycle count and watchdog
  // ==========================================================================

  real period_ns;
  logic clk;
  int cyc;
  int limit_cycles;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.25;
    end
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial cyc = 0;

  always @(posedge clk) begin
    cyc <= cyc + 1;
  end

  initial limit_cycles = 30000;

  always @(posedge clk) begin
    if (cyc > limit_cycles) begin
      $display("watchdog: no end after %0d cycles", cyc);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         rst_n;
  logic [3:0]   rx_valid;
  logic [3:0]   rx_first;
  logic [127:0] rx_data [4];
  logic [3:0]   rx_credit;
  logic         out_valid;
  logic         out_first;
  logic [255:0] out_data;
  logic [1:0]   slot_request;
  logic         slot_grant;
  logic         cfg_valid;
  logic         cfg_write;
  logic [11:0]  cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_rvalid;
  logic [31:0]  cfg_rdata;
  logic [3:0]   scan_out;

  rsq_slice dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .rx_valid     (rx_valid),
    .rx_first     (rx_first),
    .rx0_data     (rx_data[0]),
    .rx1_data     (rx_data[1]),
    .rx2_data     (rx_data[2]),
    .rx3_data     (rx_data[3]),
    .rx_credit    (rx_credit),
    .out_valid    (out_valid),
    .out_first    (out_first),
    .out_data     (out_data),
    .slot_request (slot_request),
    .slot_grant   (slot_grant),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rvalid   (cfg_rvalid),
    .cfg_rdata    (cfg_rdata),
    .scan_en      (1'b0),
    .scan_in      (4'd0),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Failure
  // ==========================================================================

  task automatic fail(input string text);
    $display("cycle %0d: %s", cyc, text);
    $display("BENCH FAIL");
    $finish;
  endtask

  // ==========================================================================
  // Register map (Haguenau-RSQ Interface, section 7)
  // ==========================================================================

  localparam logic [11:0] R_TIMEOUT = 12'h000;
  localparam logic [11:0] R_WAIT_LIMIT = 12'h001;
  localparam logic [11:0] R_TICK_PRESCALE = 12'h002;
  localparam logic [11:0] R_RELEASED = 12'h010;
  localparam logic [11:0] R_LOST_MISMATCH = 12'h011;
  localparam logic [11:0] R_LOST_TIMEOUT = 12'h012;
  localparam logic [11:0] R_LATE = 12'h013;
  localparam logic [11:0] R_RESYNC = 12'h014;
  localparam logic [11:0] R_DROP_NO_SLOT = 12'h015;
  localparam logic [11:0] R_DROP_PLANE = 12'h016;
  localparam logic [11:0] R_DROP_SHORT = 12'h017;
  localparam logic [11:0] R_DROP_CLASS = 12'h018;
  localparam logic [11:0] R_FREE_SLOTS = 12'h020;
  localparam logic [11:0] R_LOSS = 12'h100;

  // ==========================================================================
  // Reset and frame
  // ==========================================================================

  // First cycle with the slice's reset register high, frame 0
  int frame_zero;

  function automatic int frame_of(input int n);
    return (n - frame_zero) & 3;
  endfunction

  // First cycle in frame cycle f from cycle n on
  function automatic int frame_from(input int n, input int f);
    int t;
    t = n;
    while (frame_of(t) != f) begin
      t++;
    end
    return t;
  endfunction

  // Grant in every cycle whose next cycle is a pick cycle, from grant_from on
  int grant_from;

  always @(negedge clk) begin
    slot_grant <= (frame_zero > 0) && (cyc >= frame_zero) && (cyc >= grant_from) &&
                  (frame_of(cyc) % 2 == 0);
  end

  // ==========================================================================
  // Cells
  // ==========================================================================

  function automatic logic [31:0] header(input int ctx, input int seq, input logic [1:0] epoch,
                                         input int cls_over);
    logic [31:0] h;
    h = '0;
    h[1:0] = (cls_over >= 0) ? 2'(cls_over) : 2'(ctx % 2);
    h[7:2] = 6'd9;
    h[13:8] = {2'b00, 4'(ctx / 2)};
    h[29:14] = 16'(seq);
    h[31:30] = epoch;
    return h;
  endfunction

  function automatic logic [511:0] make_cell(input int ctx, input int seq, input logic [1:0] epoch,
                                             input int salt, input int cls_over);
    logic [511:0] c;
    logic [31:0]  w;
    w = 32'(ctx * 32'h01000193) ^ 32'(seq * 32'h9E3779B1) ^ 32'(salt * 32'h7FEB352D);
    for (int i = 1; i < 16; i++) begin
      w = (w << 5) ^ (w >> 3) ^ 32'(i * 32'h2545F491);
      c[32*i +: 32] = w;
    end
    c[31:0] = header(ctx, seq, epoch, cls_over);
    return c;
  endfunction

  typedef struct {
    logic [511:0] data;
    int           start;
    bit           exact;
    bit           force_send;
    int           beats;
  } send_t;

  send_t        txq [4][$];
  int           credits [4];
  int           credit_from [4];
  int           credit_first [4];
  int           beat_index [4];
  send_t        busy [4];
  int           last_arrival [4];
  logic [511:0] sent_cell [32][int];
  logic [1:0]   run_epoch [32];
  int           salt;

  // Receive credits kept by the link partner, and the first credit of
  // each plane from credit_from on
  always @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (rx_credit[p] === 1'b1) begin
        credits[p] = credits[p] + 1;
        if (credits[p] > 32) begin
          fail($sformatf("plane %0d credit count above 32", p));
        end
        if (credit_first[p] < 0 && cyc >= credit_from[p]) begin
          credit_first[p] = cyc;
        end
      end
    end
  end

  task automatic watch_credit(input int plane);
    credit_from[plane] = cyc;
    credit_first[plane] = -1;
  endtask

  // Plane beat drivers
  always @(negedge clk) begin
    for (int p = 0; p < 4; p++) begin
      rx_valid[p] <= 1'b0;
      rx_first[p] <= 1'b0;
      if (beat_index[p] == 0 && txq[p].size() > 0 && txq[p][0].start <= cyc) begin
        if (txq[p][0].exact && txq[p][0].start != cyc) begin
          fail($sformatf("plane %0d cell missed its cycle %0d", p, txq[p][0].start));
        end
        if (!txq[p][0].force_send && credits[p] == 0) begin
          if (txq[p][0].exact) begin
            fail($sformatf("plane %0d has no credit for a timed cell", p));
          end
        end else begin
          busy[p] = txq[p].pop_front();
          if (!busy[p].force_send) begin
            credits[p] = credits[p] - 1;
          end
          last_arrival[p] = cyc;
          beat_index[p] = busy[p].beats;
        end
      end
      if (beat_index[p] > 0) begin
        rx_valid[p] <= 1'b1;
        rx_first[p] <= (beat_index[p] == busy[p].beats);
        rx_data[p] <= busy[p].data[128 * (busy[p].beats - beat_index[p]) +: 128];
        beat_index[p] = beat_index[p] - 1;
      end
    end
  end

  // A sender restart: the context's next cells carry the next epoch
  task automatic new_run(input int ctx);
    run_epoch[ctx] = run_epoch[ctx] + 2'd1;
  endtask

  // Queue a cell of the current run, or of the run back runs before it, on
  // its plane; start 0 means as soon as possible
  task automatic send(input int ctx, input int seq, input int back = 0, input int start = 0,
                      input bit exact = 0);
    send_t s;
    s.data = make_cell(ctx, seq, run_epoch[ctx] - 2'(back), salt, -1);
    s.start = start;
    s.exact = exact;
    s.force_send = 0;
    s.beats = 4;
    sent_cell[ctx][seq] = s.data;
    txq[seq % 4].push_back(s);
  endtask

  // A cell that the slice drops: wrong plane, class, short or without a slot
  task automatic send_raw(input int plane, input int ctx, input int seq, input int cls_over,
                          input int beats, input bit force_send);
    send_t s;
    s.data = make_cell(ctx, seq, run_epoch[ctx], salt, cls_over);
    s.start = 0;
    s.exact = 0;
    s.force_send = force_send;
    s.beats = beats;
    txq[plane].push_back(s);
  endtask

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_sent();
    int guard;
    guard = 0;
    while (txq[0].size() + txq[1].size() + txq[2].size() + txq[3].size() +
           beat_index[0] + beat_index[1] + beat_index[2] + beat_index[3] > 0) begin
      @(posedge clk);
      guard++;
      if (guard > 3000) begin
        fail("plane queues do not drain");
      end
    end
  endtask

  // ==========================================================================
  // Expected releases per context
  // ==========================================================================

  logic [511:0] expq [32][$];
  int           first_release [32];
  int           last_release [32];
  int           released_total;
  int           expected_total;
  logic [255:0] beat0;
  bit           beat0_valid;

  // A released cell leaves with header bits 31:30 at 0
  task automatic expect_cell(input int ctx, input int seq);
    logic [511:0] c;
    if (!sent_cell[ctx].exists(seq)) begin
      fail($sformatf("bench expects an unsent cell %0d of context %0d", seq, ctx));
    end
    c = sent_cell[ctx][seq];
    c[31:30] = 2'b00;
    expq[ctx].push_back(c);
    expected_total++;
  endtask

  task automatic send_expect(input int ctx, input int seq, input int back = 0);
    send(ctx, seq, back);
    expect_cell(ctx, seq);
  endtask

  // Release port: beat 0 four cycles after a grant, beat 1 in the next cycle
  always @(posedge clk) begin
    if (rst_n === 1'b1 && frame_zero > 0 && cyc > frame_zero) begin
      if (beat0_valid) begin
        logic [511:0] rcell;
        int           ctx;
        int           seq;
        beat0_valid = 0;
        if (out_valid !== 1'b1 || out_first !== 1'b0) begin
          fail("release beat 1 missing after beat 0");
        end
        rcell = {out_data, beat0};
        ctx = int'(rcell[11:8]) * 2 + int'(rcell[0]);
        seq = int'(rcell[29:14]);
        if (rcell[31:30] !== 2'b00 || rcell[1] !== 1'b0 || rcell[13:12] !== 2'b00) begin
          fail($sformatf("released cell with a bad header %h", rcell[31:0]));
        end
        if (expq[ctx].size() == 0) begin
          fail($sformatf("unexpected release of cell %0d of context %0d", seq, ctx));
        end else if (expq[ctx][0] !== rcell) begin
          fail($sformatf("context %0d released cell %0d, expected %0d", ctx, seq,
                         int'(expq[ctx][0][29:14])));
        end
        void'(expq[ctx].pop_front());
        if (first_release[ctx] < 0) begin
          first_release[ctx] = cyc - 1;
        end
        last_release[ctx] = cyc - 1;
        released_total++;
      end else if (out_valid === 1'b1) begin
        if (out_first !== 1'b1) begin
          fail("release beat 1 without beat 0");
        end
        if (frame_of(cyc) % 2 != 0) begin
          fail("release beat 0 not four cycles after a grant");
        end
        beat0 = out_data;
        beat0_valid = 1;
      end else if (out_valid !== 1'b0) begin
        fail("out_valid unknown");
      end
    end
  end

  task automatic clear_release_times();
    for (int c = 0; c < 32; c++) begin
      first_release[c] = -1;
      last_release[c] = -1;
    end
  endtask

  task automatic wait_drained(input int max_cycles);
    int guard;
    bit empty;
    guard = 0;
    forever begin
      empty = 1;
      for (int c = 0; c < 32; c++) begin
        if (expq[c].size() != 0) begin
          empty = 0;
        end
      end
      if (empty && !beat0_valid) begin
        break;
      end
      @(posedge clk);
      guard++;
      if (guard > max_cycles) begin
        for (int c = 0; c < 32; c++) begin
          if (expq[c].size() != 0) begin
            $display("context %0d still waits for cell %0d", c, int'(expq[c][0][29:14]));
          end
        end
        fail("expected releases missing");
      end
    end
  endtask

  task automatic check_window(input string what, input int at, input int low, input int high);
    if (at < low || at > high) begin
      fail($sformatf("%s at cycle %0d, outside %0d..%0d", what, at, low, high));
    end
    $display("%s at cycle %0d (window %0d..%0d)", what, at, low, high);
  endtask

  // ==========================================================================
  // Configuration
  // ==========================================================================

  int          cfg_sent;
  bit          cfg_wait;
  logic [31:0] cfg_reply;

  always @(posedge clk) begin
    if (rst_n === 1'b1 && frame_zero > 0 && cyc > frame_zero) begin
      if (cfg_rvalid === 1'b1) begin
        if (!cfg_wait || cyc != cfg_sent + 3) begin
          fail("cfg_rvalid not 3 cycles after cfg_valid");
        end
        cfg_reply = cfg_rdata;
        cfg_wait = 0;
      end else if (cfg_rvalid !== 1'b0) begin
        fail("cfg_rvalid unknown");
      end else if (cfg_wait && cyc > cfg_sent + 3) begin
        fail("no configuration reply");
      end
    end
  end

  task automatic cfg(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                     output logic [31:0] rdata);
    @(negedge clk);
    cfg_valid <= 1'b1;
    cfg_write <= write;
    cfg_addr <= addr;
    cfg_wdata <= wdata;
    cfg_sent = cyc;
    cfg_wait = 1;
    @(negedge clk);
    cfg_valid <= 1'b0;
    cfg_write <= 1'bx;
    cfg_addr <= 'x;
    cfg_wdata <= 'x;
    while (cfg_wait) begin
      @(posedge clk);
    end
    rdata = cfg_reply;
  endtask

  task automatic cfg_write_check(input logic [11:0] addr, input logic [31:0] wdata,
                                 input logic [31:0] after);
    logic [31:0] r;
    cfg(1'b1, addr, wdata, r);
    if (r !== after) begin
      fail($sformatf("write of register %03h answers %h, expected %h", addr, r, after));
    end
  endtask

  task automatic cfg_read_check(input logic [11:0] addr, input logic [31:0] value);
    logic [31:0] r;
    cfg(1'b0, addr, '0, r);
    if (r !== value) begin
      fail($sformatf("register %03h reads %h, expected %h", addr, r, value));
    end
  endtask

  task automatic set_timers(input int timeout, input int wait_limit, input int prescale);
    cfg_write_check(R_TIMEOUT, 32'(timeout), 32'(timeout));
    cfg_write_check(R_WAIT_LIMIT, 32'(wait_limit), 32'(wait_limit));
    cfg_write_check(R_TICK_PRESCALE, 32'(prescale), 32'(prescale));
  endtask

  // Expected event counters
  int exp_resync;
  int exp_late;
  int exp_mismatch;
  int exp_timeout;

  task automatic check_counters();
    cfg_read_check(R_RELEASED, 32'(released_total));
    cfg_read_check(R_LOST_MISMATCH, 32'(exp_mismatch));
    cfg_read_check(R_LOST_TIMEOUT, 32'(exp_timeout));
    cfg_read_check(R_LATE, 32'(exp_late));
    cfg_read_check(R_RESYNC, 32'(exp_resync));
    if (released_total != expected_total) begin
      fail("release count differs from the expected count");
    end
    $display("counters: released %0d, mismatch %0d, timeout %0d, late %0d, resync %0d",
             released_total, exp_mismatch, exp_timeout, exp_late, exp_resync);
  endtask

  // ==========================================================================
  // Reset
  // ==========================================================================

  task automatic reset_slice();
    @(negedge clk);
    rst_n <= 1'b0;
    frame_zero = 0;
    grant_from = 0;
    for (int p = 0; p < 4; p++) begin
      txq[p].delete();
      beat_index[p] = 0;
      credits[p] = 0;
      credit_first[p] = 0;
    end
    cfg_wait = 0;
    beat0_valid = 0;
    repeat (20) @(negedge clk);
    rst_n <= 1'b1;
    frame_zero = cyc + 1;
    // Initial credits
    wait_cycles(80);
    for (int p = 0; p < 4; p++) begin
      if (credits[p] != 32) begin
        fail($sformatf("plane %0d has %0d initial credits", p, credits[p]));
      end
    end
    for (int c = 0; c < 32; c++) begin
      expq[c].delete();
      run_epoch[c] = 2'(3 * c);
    end
    released_total = 0;
    expected_total = 0;
    exp_resync = 0;
    exp_late = 0;
    exp_mismatch = 0;
    exp_timeout = 0;
    clear_release_times();
  endtask

  // Synchronise an unsynchronised context on cells base..base+7, which
  // fires when the fourth plane is seen
  task automatic sync_context(input int ctx, input int base);
    for (int i = 0; i < 8; i++) begin
      send_expect(ctx, base + i);
    end
    exp_resync++;
  endtask

  // First write cycle of the row 1 of a cell, then its append cycle
  // (Haguenau-RSQ Specification, sections 3.3 and 3.4)
  function automatic int append_cycle(input int arrival, input int plane);
    int w;
    int a;
    int append_frame;
    append_frame = (plane == 0) ? 2 : (plane == 1) ? 0 : (plane == 2) ? 3 : 1;
    w = arrival + 4;
    while ((frame_of(w) / 2) != (plane % 2)) begin
      w++;
    end
    a = w + 1;
    while (frame_of(a) != append_frame) begin
      a++;
    end
    return a;
  endfunction

  // ==========================================================================
  // Test resync_slice
  // ==========================================================================

  task automatic test_resync();
    int a18;
    int a24;
    int a17;
    int b [int];
    int e;

    reset_slice();
    set_timers(200, 2000, 3);

    // Contexts synchronised on one run each, cells arriving in plane order
    b[5] = 100;
    b[16] = 200;
    b[8] = 300;
    b[26] = 400;
    b[11] = 500;
    foreach (b[c]) begin
      sync_context(c, b[c]);
    end
    wait_sent();
    wait_drained(400);
    $display("five contexts synchronised");

    // Context 26: a new run from E + 9 on planes 1 to 3, then the old run's
    // cell E, which the drain releases. A third run from E + 17 replaces the
    // second before its fire, so the second run's four cells are stale, and
    // the third fires on four planes from E + 12 with E + 13 lost.
    e = b[26];
    new_run(26);
    send(26, e + 9);
    send(26, e + 13);
    send(26, e + 10);
    send(26, e + 11);
    wait_sent();
    wait_cycles(40);
    send_expect(26, e + 8, 1);
    wait_sent();
    wait_drained(200);
    new_run(26);
    send(26, e + 17);
    wait_sent();
    wait_cycles(40);
    send_expect(26, e + 12);
    wait_sent();
    wait_cycles(40);
    for (int s = 14; s <= 16; s++) begin
      send(26, e + s);
    end
    for (int s = 14; s <= 17; s++) begin
      expect_cell(26, e + s);
    end
    exp_late += 4;
    exp_mismatch++;
    exp_resync++;
    wait_sent();
    wait_drained(300);
    $display("third run over a second run that never fired");

    // Context 18: planes 0 to 2 only, so it fires on TIMEOUT
    clear_release_times();
    send(18, 0);
    send(18, 1);
    send(18, 2);
    wait_cycles(2);
    a18 = last_arrival[0];
    for (int s = 0; s < 3; s++) begin
      expect_cell(18, s);
    end
    exp_resync++;

    // Context 24: reverse plane order, fire when all four are seen
    send(24, 11);
    wait_cycles(6);
    send(24, 10);
    wait_cycles(6);
    send(24, 9);
    wait_cycles(6);
    send(24, 8);
    wait_cycles(2);
    a24 = last_arrival[0];
    for (int s = 8; s < 12; s++) begin
      expect_cell(24, s);
    end
    exp_resync++;

    // Context 17: the lowest cell, on plane 1, comes last
    send(17, 6);
    send(17, 7);
    send(17, 8);

    // Context 20: one run out of plane order
    send(20, 102);
    send(20, 100);
    send(20, 103);
    send(20, 101);
    for (int s = 100; s < 104; s++) begin
      expect_cell(20, s);
    end
    exp_resync++;

    // Contexts 5, 16 and 8: the old run has a gap at E on plane 1 and old
    // cells queued on planes 0, 2 and 3
    foreach (b[c]) begin
      if (c == 5 || c == 16 || c == 8) begin
        e = b[c];
        send_expect(c, e + 8);
        send_expect(c, e + 10);
        send_expect(c, e + 11);
        send_expect(c, e + 12);
      end
    end

    // Context 11: the run goes on
    e = b[11];
    for (int s = 8; s < 12; s++) begin
      send_expect(11, e + s);
    end
    wait_sent();
    wait_cycles(30);

    // Sender restart of contexts 5, 16 and 8: the new run's cell 0, an old
    // cell while they resynchronise, then the new run's cells 1 to 7. The
    // drain skips E + 9, E + 13 and E + 14, whose planes have shown the new
    // run, and releases the old cells before the fire.
    foreach (b[c]) begin
      if (c == 5 || c == 16 || c == 8) begin
        new_run(c);
        send(c, 0);
      end
    end
    wait_sent();
    wait_cycles(16);
    foreach (b[c]) begin
      if (c == 5 || c == 16 || c == 8) begin
        send_expect(c, b[c] + 15, 1);
      end
    end
    wait_sent();
    wait_cycles(16);
    foreach (b[c]) begin
      if (c == 5 || c == 16 || c == 8) begin
        for (int s = 1; s < 8; s++) begin
          send(c, s);
        end
        for (int s = 0; s < 8; s++) begin
          expect_cell(c, s);
        end
        exp_resync++;
        exp_mismatch += 3;
      end
    end

    // Context 17's plane 1 cell, 100 cycles after the others
    wait_cycles(100);
    a17 = cyc;
    send(17, 5);
    for (int s = 5; s < 9; s++) begin
      expect_cell(17, s);
    end
    exp_resync++;
    wait_sent();

    // Context 24 goes on
    for (int s = 12; s < 16; s++) begin
      send_expect(24, s);
    end
    wait_sent();
    wait_drained(1200);
    check_window("context 24 first release", first_release[24], a24, a24 + 60);
    check_window("context 17 first release", first_release[17], a17, a17 + 60);
    check_window("context 18 fire by timer", first_release[18], a18 + 800, a18 + 930);

    // Context 18's plane 3 cell after the fire is an ordinary cell
    send_expect(18, 3);
    wait_sent();
    wait_drained(100);

    // No wait may run after the restarts: idle past TIMEOUT, then go on
    wait_cycles(1000);
    foreach (b[c]) begin
      if (c == 5 || c == 16 || c == 8) begin
        for (int s = 8; s < 12; s++) begin
          send_expect(c, s);
        end
      end
    end
    wait_sent();
    wait_drained(200);
    check_counters();
    cfg_read_check(R_LOSS + 12'd26, 32'd1);
    cfg_read_check(R_LOSS + 12'd5, 32'd3);
    cfg_read_check(R_LOSS + 12'd11, 32'd0);
    for (int p = 0; p < 4; p++) begin
      cfg_read_check(R_FREE_SLOTS + 12'(p), 32'd32);
    end
  endtask

  // ==========================================================================
  // Test timers_slice
  // ==========================================================================

  // Release cells E..last of a synchronised context, then leave a gap at
  // seq gap and send gap+1: the skip and the release come after the timer.
  // The slice then holds cell gap+1 alone, on a plane other than E mod 4,
  // so no head that a pick acts on, and T_wait counts from the wait's start.
  task automatic loss_gap(input int ctx, input int from, input int gap, input int low,
                          input int high, input string what);
    int arrival;
    for (int s = from; s < gap; s++) begin
      send_expect(ctx, s);
    end
    wait_sent();
    wait_drained(200);
    clear_release_times();
    send_expect(ctx, gap + 1);
    wait_sent();
    arrival = last_arrival[(gap + 1) % 4];
    exp_timeout++;
    for (int p = 0; p < 4; p++) begin
      cfg_read_check(R_FREE_SLOTS + 12'(p), (p == (gap + 1) % 4) ? 32'd31 : 32'd32);
    end
    if (first_release[ctx] >= 0) begin
      fail($sformatf("%s: cell %0d left before the occupancy read", what, gap + 1));
    end
    wait_drained(high + 100);
    check_window(what, first_release[ctx] - arrival, low, high);
  endtask

  task automatic test_timers();
    int g_arrival;
    int f_arrival;
    int g_first;
    int fired_first;
    int freed;
    int guard;

    reset_slice();

    // Bank 0 full holds T_free of the waits that watch it: context 0 waits
    // for its gap at plane 0 while bank 0 is full, and TIMEOUT counts from
    // the first free slot of bank 0, not from the start of the wait
    set_timers(300, 500, 0);
    sync_context(0, 0);
    wait_sent();
    wait_drained(300);
    wait_cycles(40);

    // Context 0: gap at 8 (plane 0), cell 9 ahead
    clear_release_times();
    send(0, 9);
    wait_sent();
    f_arrival = last_arrival[1];
    expect_cell(0, 9);
    exp_timeout++;
    wait_cycles(40);

    // Contexts 1 to 29 and 31 fill bank 0 with the first cells of runs, and
    // context 30 starts its run on plane 1. A resynchronisation wait
    // watches the banks of the planes that have not shown the run, so
    // contexts 1 to 29 and 31 fire on TIMEOUT beside the full bank, and
    // context 30 waits on bank 0 as context 0 does. Until the first fire,
    // about 380 cycles into the loss wait of context 0, the slice holds no
    // head that a pick acts on, and every fire leaves one, so WAIT_LIMIT
    // (500) counts from the last of them and ends neither wait. The loss of
    // context 0 and the fire of context 30 both come on TIMEOUT (300)
    // counted from the first free slot of bank 0, which the first fired cell
    // gives with its receive credit. Context 31 holds 120, 124 and 128 on
    // plane 0 and 125 and 126, and its plane 3 cell comes after its fire.
    g_arrival = cyc;
    for (int c = 1; c < 30; c++) begin
      send(c, 4 * c);
      expect_cell(c, 4 * c);
      exp_resync++;
    end
    send_expect(30, 4 * 30 + 1);
    exp_resync++;
    for (int s = 0; s < 3; s++) begin
      send(31, 4 * 30 + 4 * s);
    end
    send(31, 4 * 31 + 1);
    send(31, 4 * 31 + 2);
    expect_cell(31, 4 * 30);
    exp_resync++;
    wait_sent();
    wait_cycles(20);
    cfg_read_check(R_FREE_SLOTS, 32'd0);
    watch_credit(0);
    cfg_read_check(R_FREE_SLOTS + 12'd1, 32'd29);

    // A cell without a slot
    send_raw(0, 3, 64, -1, 4, 1'b1);
    wait_sent();
    wait_cycles(10);
    cfg_read_check(R_DROP_NO_SLOT, 32'd1);

    // Context 31 fires at 120 and skips 121 and 122, since their planes
    // hold 125 and 126. Its plane 3 cell 127 follows the release of 120 and
    // arrives while the loss wait of 123 runs, long before TIMEOUT, so 123
    // is skipped as well.
    guard = 0;
    while (first_release[31] < 0) begin
      @(posedge clk);
      guard++;
      if (guard > 1000) begin
        fail("context 31 does not fire");
      end
    end
    send(31, 4 * 31 + 3);
    for (int s = 4 * 31; s <= 4 * 31 + 4; s++) begin
      expect_cell(31, s);
    end
    exp_mismatch += 3;
    wait_sent();

    // The first fired cell's slot frees, with its credit, as its beat 0
    // leaves. The waits on bank 0 then take TIMEOUT, one round of the
    // scanner (32 cycles), and the skip or fire and the release of the next
    // cell: two picks, a grant lost to the other expired context and the
    // loop to the slice port.
    wait_drained(1000);
    g_first = 1000000;
    for (int c = 1; c < 30; c++) begin
      if (first_release[c] < g_first) begin
        g_first = first_release[c];
      end
    end
    fired_first = (first_release[31] < g_first) ? first_release[31] : g_first;
    freed = credit_first[0];
    if (freed < 0) begin
      fail("bank 0 returned no credit");
    end
    check_window("first fire beside a full bank", g_first - g_arrival, 300, 400);
    check_window("first free slot of bank 0 after the first fired cell", freed - fired_first, 0, 3);
    check_window("context 30 fire after bank 0 frees", first_release[30] - freed, 300, 360);
    check_window("context 0 loss after bank 0 frees", first_release[0] - freed, 300, 360);
    $display("context 0 loss %0d cycles after its cell 9, context 30 fire %0d cycles after the first cells",
             first_release[0] - f_arrival, first_release[30] - g_arrival);

    // Loss by TIMEOUT on each plane's gap
    set_timers(40, 1000, 0);
    loss_gap(1, 5, 7, 40, 110, "TIMEOUT 40, gap on plane 3");
    loss_gap(2, 9, 13, 40, 110, "TIMEOUT 40, gap on plane 1");
    set_timers(20, 1000, 3);
    loss_gap(3, 13, 18, 80, 160, "TIMEOUT 20, prescale 3, gap on plane 2");

    // Loss by WAIT_LIMIT, with no head that a pick acts on
    set_timers(1000, 50, 0);
    loss_gap(4, 17, 20, 50, 120, "WAIT_LIMIT 50, gap on plane 0");
    set_timers(1000, 30, 1);
    loss_gap(5, 21, 27, 60, 130, "WAIT_LIMIT 30, prescale 1, gap on plane 3");

    check_counters();
    cfg_read_check(R_LOSS + 12'd0, 32'd1);
    cfg_read_check(R_LOSS + 12'd1, 32'd1);
    cfg_read_check(R_LOSS + 12'd5, 32'd1);
    cfg_read_check(R_LOSS + 12'd6, 32'd0);
    cfg_read_check(R_LOSS + 12'd31, 32'd3);
    for (int p = 0; p < 4; p++) begin
      cfg_read_check(R_FREE_SLOTS + 12'(p), 32'd32);
    end
    cfg_read_check(R_DROP_NO_SLOT, 32'd1);
  endtask

  // ==========================================================================
  // Test config_slice
  // ==========================================================================

  task automatic test_config();
    logic [11:0] addr;
    logic [31:0] value;
    logic [11:0] unlisted [8];

    unlisted = '{12'h004, 12'h00F, 12'h019, 12'h024, 12'h0FF, 12'h120, 12'h1FF, 12'hFFF};

    reset_slice();

    // Reset values, accesses at both frame parities
    cfg_read_check(R_TIMEOUT, 32'd1000);
    wait_cycles(1);
    cfg_read_check(R_WAIT_LIMIT, 32'd8000);
    cfg_read_check(R_TICK_PRESCALE, 32'd0);
    for (int i = 0; i < 9; i++) begin
      cfg_read_check(R_RELEASED + 12'(i), 32'd0);
      wait_cycles(i % 2);
    end
    for (int p = 0; p < 4; p++) begin
      cfg_read_check(R_FREE_SLOTS + 12'(p), 32'd32);
    end
    for (int c = 0; c < 32; c++) begin
      cfg_read_check(R_LOSS + 12'(c), 32'd0);
      wait_cycles(c % 3);
    end

    // Settings: 16 bits, higher bits read 0
    cfg_write_check(R_TIMEOUT, 32'hFFFF_A5C3, 32'h0000_A5C3);
    cfg_write_check(R_WAIT_LIMIT, 32'h1234_5A3C, 32'h0000_5A3C);
    cfg_write_check(R_TICK_PRESCALE, 32'hCAFE_0007, 32'h0000_0007);
    cfg_read_check(R_TIMEOUT, 32'h0000_A5C3);
    cfg_read_check(R_WAIT_LIMIT, 32'h0000_5A3C);
    cfg_read_check(R_TICK_PRESCALE, 32'h0000_0007);

    // Wide counters: 32 bits
    for (int i = 0; i < 5; i++) begin
      value = 32'h8000_0001 ^ (32'h0101_0101 << i);
      cfg_write_check(R_RELEASED + 12'(i), value, value);
    end
    for (int i = 0; i < 5; i++) begin
      value = 32'h8000_0001 ^ (32'h0101_0101 << i);
      cfg_read_check(R_RELEASED + 12'(i), value);
    end

    // Narrow counters: 16 bits
    for (int i = 0; i < 4; i++) begin
      value = 32'hFFFF_0000 | (32'h00A1 << i);
      cfg_write_check(R_DROP_NO_SLOT + 12'(i), value, value & 32'hFFFF);
      wait_cycles(i % 2);
    end
    for (int i = 0; i < 4; i++) begin
      value = 32'h00A1 << i;
      cfg_read_check(R_DROP_NO_SLOT + 12'(i), value);
    end

    // FREE_SLOTS is read-only
    for (int p = 0; p < 4; p++) begin
      cfg_write_check(R_FREE_SLOTS + 12'(p), 32'h0000_0005, 32'd32);
    end

    // LOSS[c]: 16 bits each, both frame parities
    for (int c = 0; c < 32; c++) begin
      value = 32'h7700_0000 | 32'(16'h1111 * (c % 15 + 1) + c);
      cfg_write_check(R_LOSS + 12'(c), value, value & 32'hFFFF);
      wait_cycles(c % 2);
    end
    for (int c = 0; c < 32; c++) begin
      value = 32'(16'(16'h1111 * (c % 15 + 1) + c));
      cfg_read_check(R_LOSS + 12'(c), value);
      wait_cycles((c + 1) % 2);
    end

    // Unlisted addresses read 0 and keep nothing
    for (int i = 0; i < 8; i++) begin
      addr = unlisted[i];
      cfg_write_check(addr, 32'hFFFF_FFFF, 32'd0);
      cfg_read_check(addr, 32'd0);
    end

    // Counters count on from written values
    set_timers(1000, 8000, 0);
    for (int i = 0; i < 9; i++) begin
      cfg_write_check(R_RELEASED + 12'(i), 32'd0, 32'd0);
    end
    cfg_write_check(R_LOSS + 12'd9, 32'h0000_00F0, 32'h0000_00F0);
    cfg_write_check(R_RELEASED, 32'h0000_FFFF, 32'h0000_FFFF);
    cfg_write_check(R_DROP_PLANE, 32'h0000_FFFF, 32'h0000_FFFF);
    cfg_write_check(R_DROP_CLASS, 32'h0000_0010, 32'h0000_0010);

    // Wrong plane and wrong class return their credits at once
    send_raw(2, 4, 4 * 20 + 1, -1, 4, 1'b0);
    send_raw(3, 4, 4 * 20 + 3, 2, 4, 1'b0);
    send_raw(1, 4, 4 * 20 + 1, 3, 4, 1'b0);
    // Short cells: two beats, then a new first beat; one beat alone
    send_raw(0, 4, 4 * 20, -1, 2, 1'b0);
    send_raw(0, 4, 4 * 20 + 4, -1, 1, 1'b0);
    wait_sent();
    wait_cycles(30);
    for (int p = 0; p < 4; p++) begin
      if (credits[p] != 32) begin
        fail($sformatf("plane %0d credits not returned after drops", p));
      end
    end
    cfg_read_check(R_DROP_PLANE, 32'h0000_0000);
    cfg_read_check(R_DROP_CLASS, 32'h0000_0012);
    cfg_read_check(R_DROP_SHORT, 32'd2);
    cfg_read_check(R_DROP_NO_SLOT, 32'd0);

    // A mismatch skip counts in LOSS[9]; the slice holds cells of context 9
    sync_context(9, 40);
    wait_sent();
    wait_drained(300);
    send_expect(9, 49);
    send(9, 52);
    wait_sent();
    wait_drained(100);
    wait_cycles(10);
    cfg_read_check(R_FREE_SLOTS, 32'd31);
    cfg_read_check(R_FREE_SLOTS + 12'd1, 32'd32);
    exp_mismatch++;
    cfg_read_check(R_LOSS + 12'd9, 32'h0000_00F1);
    cfg_read_check(R_LOST_MISMATCH, 32'd1);
    cfg_read_check(R_RELEASED, 32'h0000_FFFF + 32'(released_total));
    cfg_read_check(R_RESYNC, 32'd1);
    send_expect(9, 50);
    send_expect(9, 51);
    expect_cell(9, 52);
    wait_sent();
    wait_drained(100);

    // CONTEXT_RESET of source 4 (contexts 8 and 9) at E = 53: a run of the
    // same epoch from 0 would be late, and after the reset it gathers and
    // fires on four planes
    cfg(1'b1, 12'h003, 32'd4, value);
    cfg_read_check(12'h003, 32'd0);
    for (int s = 0; s < 8; s++) begin
      send_expect(9, s);
    end
    exp_resync++;
    wait_sent();
    wait_drained(300);
    cfg_read_check(R_RESYNC, 32'd2);
    cfg_read_check(R_LATE, 32'd0);
    cfg_read_check(R_LOST_MISMATCH, 32'd1);

    // A second reset restores every register
    reset_slice();
    cfg_read_check(R_TIMEOUT, 32'd1000);
    cfg_read_check(R_WAIT_LIMIT, 32'd8000);
    cfg_read_check(R_TICK_PRESCALE, 32'd0);
    for (int i = 0; i < 9; i++) begin
      cfg_read_check(R_RELEASED + 12'(i), 32'd0);
    end
    cfg_read_check(R_LOSS + 12'd9, 32'd0);
    for (int p = 0; p < 4; p++) begin
      cfg_read_check(R_FREE_SLOTS + 12'(p), 32'd32);
    end
  endtask

  // ==========================================================================
  // Planes of the old run (resync_slice)
  // ==========================================================================

  // Contexts 3, 8, 17 and 24 fire on TIMEOUT with S = {0, 1}, then resynchronise
  // on a new run from cell 200 on plane 0, so O = {0, 1}. The old run's cell
  // E on plane 2 adds plane 2 to O and leaves in the drain. The next run is
  // lost whole, and cell 502 of the run after it, three epochs ahead of C and
  // two ahead of N, comes first on plane 2. Plane 2 is in O, so 502 is a newer
  // run and 500 to 503 leave after the fire on four planes, with cell 200
  // dropped as stale. A context reset of source 9 on the way leaves these
  // contexts alone.
  task automatic test_old_planes();
    int          contexts [4];
    int          base [4];
    logic [31:0] value;

    contexts = '{3, 8, 17, 24};
    reset_slice();
    set_timers(150, 8000, 0);

    // Gather on planes 0 and 1, fire on TIMEOUT
    for (int i = 0; i < 4; i++) begin
      base[i] = 20 + 40 * i;
      send_expect(contexts[i], base[i]);
      send_expect(contexts[i], base[i] + 1);
      exp_resync++;
    end
    wait_sent();
    wait_drained(600);
    set_timers(4000, 8000, 0);

    // New run on plane 0, then the old run's cell E on plane 2
    for (int i = 0; i < 4; i++) begin
      new_run(contexts[i]);
      send(contexts[i], 200);
    end
    wait_sent();
    wait_cycles(30);
    for (int i = 0; i < 4; i++) begin
      send_expect(contexts[i], base[i] + 2, 1);
    end
    wait_sent();
    wait_drained(200);

    cfg(1'b1, 12'h003, 32'd9, value);

    // Run three epochs ahead of C, first on plane 2 alone
    for (int i = 0; i < 4; i++) begin
      new_run(contexts[i]);
      new_run(contexts[i]);
      send(contexts[i], 502);
    end
    wait_sent();
    wait_cycles(30);
    for (int i = 0; i < 4; i++) begin
      send(contexts[i], 500);
      send(contexts[i], 501);
      send(contexts[i], 503);
      for (int s = 500; s < 504; s++) begin
        expect_cell(contexts[i], s);
      end
      exp_resync++;
      exp_late++;
    end
    wait_sent();
    wait_drained(300);
    check_counters();
    for (int p = 0; p < 4; p++) begin
      cfg_read_check(R_FREE_SLOTS + 12'(p), 32'd32);
    end
    $display("a run two epochs ahead of N on a plane of the old run");
  endtask

  // ==========================================================================
  // Check marks of a far jump (resync_slice)
  // ==========================================================================

  // A far jump marks the other queues that hold a cell. Context 28 holds 9
  // and 11 at E = 8 when 1032 jumps E past them on plane 0, and both are
  // dropped as late with their slots free, although E never comes back to
  // planes 1 and 3. Context 14 jumps on plane 1 with its plane 2 queue empty, so the
  // next cell, E on plane 2, takes no mark and leaves as fast as the same
  // cell before the jump.
  task automatic test_jump_marks();
    int start;
    int latency_before;
    int latency_after;

    reset_slice();
    set_timers(4000, 8000, 0);

    // Context 28
    sync_context(28, 0);
    wait_sent();
    wait_drained(300);
    send(28, 9);
    send(28, 11);
    wait_sent();
    wait_cycles(40);
    send_expect(28, 1032);
    exp_resync++;
    exp_late += 2;
    wait_sent();
    wait_drained(100);
    wait_cycles(40);
    cfg_read_check(R_LATE, 32'(exp_late));
    for (int p = 0; p < 4; p++) begin
      cfg_read_check(R_FREE_SLOTS + 12'(p), 32'd32);
    end

    // Context 14, cell 10 on plane 2 before the jump
    sync_context(14, 0);
    send_expect(14, 8);
    send_expect(14, 9);
    wait_sent();
    wait_drained(300);
    start = frame_from(cyc + 10, 0);
    send(14, 10, 0, start, 1);
    expect_cell(14, 10);
    wait_sent();
    wait_drained(100);
    latency_before = last_release[14] - start;

    // Jump from E = 13 to 1037, then 1038 on plane 2
    send_expect(14, 11);
    send_expect(14, 12);
    wait_sent();
    wait_drained(100);
    send_expect(14, 13 + 1024);
    exp_resync++;
    wait_sent();
    wait_drained(100);
    wait_cycles(20);
    start = frame_from(cyc + 10, 0);
    send(14, 1038, 0, start, 1);
    expect_cell(14, 1038);
    wait_sent();
    wait_drained(100);
    latency_after = last_release[14] - start;
    if (latency_after != latency_before) begin
      fail($sformatf("cell E after the jump leaves %0d cycles after its port cycle, %0d before it",
                     latency_after, latency_before));
    end else begin
      $display("cell E leaves %0d cycles after its port cycle, before and after the jump",
               latency_after);
    end
    check_counters();
    for (int p = 0; p < 4; p++) begin
      cfg_read_check(R_FREE_SLOTS + 12'(p), 32'd32);
    end
  endtask

  // ==========================================================================
  // Restart in the pick cycle (timers_slice)
  // ==========================================================================

  // Context 6 gathers on cells 5 and 7 (planes 1 and 3), and with no grant
  // its fire on TIMEOUT stays due. The first grant gives a pick in phase
  // {0, 2} in the append cycle of the new run's cell 103 on plane 3, which
  // restarts the candidates. The decision reads the new state: the fire is
  // not due, and the stale heads 5 and 7 lie in the other phase, so nothing
  // happens, the context is not parked, and the next two picks drop them.
  // 100 to 102 then complete the new run, which fires on four planes.
  // Context 9 first measures the append cycle of a plane 3 cell from the
  // ports: a cell linked into an idle context is picked in the first phase
  // {1, 3} pick after its append, and beat 0 leaves 3 cycles after the pick.
  task automatic test_restart_at_pick();
    int start;
    int append;

    reset_slice();
    set_timers(300, 8000, 0);

    // Append cycle of cell 11 on plane 3
    sync_context(9, 0);
    send_expect(9, 8);
    send_expect(9, 9);
    send_expect(9, 10);
    wait_sent();
    wait_drained(300);
    start = frame_from(cyc + 10, 0);
    send(9, 11, 0, start, 1);
    expect_cell(9, 11);
    wait_sent();
    wait_drained(100);
    if (append_cycle(start, 3) != last_release[9] - 5) begin
      fail($sformatf("plane 3 cell at the port in %0d leaves in %0d, append cycle %0d expected",
                     start, last_release[9], append_cycle(start, 3)));
    end

    // Context 6 gathers with no grant
    grant_from = 32'h7FFF_FFFF;
    send(6, 5);
    send(6, 7);
    wait_sent();
    wait_cycles(500);

    // Cell 103 of a new run, appended in the first pick cycle
    new_run(6);
    start = frame_from(cyc + 10, 0);
    append = append_cycle(start, 3);
    send(6, 103, 0, start, 1);
    grant_from = append - 1;
    wait_sent();
    while (cyc < append + 24) begin
      @(posedge clk);
    end
    exp_late += 2;
    cfg_read_check(R_LATE, 32'(exp_late));
    cfg_read_check(R_FREE_SLOTS + 12'd1, 32'd32);
    cfg_read_check(R_FREE_SLOTS + 12'd3, 32'd31);

    // The new run completes on four planes
    send(6, 100);
    send(6, 101);
    send(6, 102);
    for (int s = 100; s < 104; s++) begin
      expect_cell(6, s);
    end
    exp_resync++;
    wait_sent();
    wait_drained(300);
    check_counters();
    for (int p = 0; p < 4; p++) begin
      cfg_read_check(R_FREE_SLOTS + 12'(p), 32'd32);
    end
    $display("restart in the pick cycle of a due fire");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  string test;

  initial begin
    rst_n = 1'b0;
    rx_valid = '0;
    rx_first = '0;
    for (int p = 0; p < 4; p++) begin
      rx_data[p] = '0;
      beat_index[p] = 0;
      credits[p] = 0;
    end
    slot_grant = 1'b0;
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    frame_zero = 0;
    salt = 1;
    if (!$value$plusargs("test=%s", test)) begin
      test = "resync_slice";
    end
    $display("test %s, period %0.3f ns", test, period_ns);
    case (test)
      "resync_slice": begin
        test_resync();
        test_old_planes();
        test_jump_marks();
      end
      "timers_slice": begin
        test_timers();
        test_restart_at_pick();
      end
      "config_slice": test_config();
      default: fail($sformatf("unknown test %s", test));
    endcase
    wait_cycles(10);
    $display("FIGURE cycles %0d", cyc);
    $display("BENCH PASS");
    $finish;
  end

endmodule
