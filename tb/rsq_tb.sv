// ============================================================================
// rsq_tb.sv: self-checking top-level testbench of rsq_top
// ============================================================================

module rsq_tb;
  import rsq_ref::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Clock, reset and the design
  // ==========================================================================

  real period_ns;
  logic clk;
  logic rst_n;

  logic         ingress_valid;
  logic         ingress_first;
  logic [255:0] ingress_data;
  logic         ingress_ready;
  logic         egress_valid;
  logic         egress_first;
  logic [255:0] egress_data;
  logic         egress_ready;
  logic         rx_valid [4];
  logic         rx_first [4];
  logic [127:0] rx_data [4];
  logic [3:0]   rx_credit [4];
  logic         tx_valid [4];
  logic         tx_first [4];
  logic [127:0] tx_data [4];
  logic         tx_credit [4];
  logic [19:0]  scan_out;

  rsq_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ingress_valid (ingress_valid),
    .ingress_first (ingress_first),
    .ingress_data  (ingress_data),
    .ingress_ready (ingress_ready),
    .egress_valid  (egress_valid),
    .egress_first  (egress_first),
    .egress_data   (egress_data),
    .egress_ready  (egress_ready),
    .rx0_valid     (rx_valid[0]),
    .rx0_first     (rx_first[0]),
    .rx0_data      (rx_data[0]),
    .rx0_credit    (rx_credit[0]),
    .tx0_valid     (tx_valid[0]),
    .tx0_first     (tx_first[0]),
    .tx0_data      (tx_data[0]),
    .tx0_credit    (tx_credit[0]),
    .rx1_valid     (rx_valid[1]),
    .rx1_first     (rx_first[1]),
    .rx1_data      (rx_data[1]),
    .rx1_credit    (rx_credit[1]),
    .tx1_valid     (tx_valid[1]),
    .tx1_first     (tx_first[1]),
    .tx1_data      (tx_data[1]),
    .tx1_credit    (tx_credit[1]),
    .rx2_valid     (rx_valid[2]),
    .rx2_first     (rx_first[2]),
    .rx2_data      (rx_data[2]),
    .rx2_credit    (rx_credit[2]),
    .tx2_valid     (tx_valid[2]),
    .tx2_first     (tx_first[2]),
    .tx2_data      (tx_data[2]),
    .tx2_credit    (tx_credit[2]),
    .rx3_valid     (rx_valid[3]),
    .rx3_first     (rx_first[3]),
    .rx3_data      (rx_data[3]),
    .rx3_credit    (rx_credit[3]),
    .tx3_valid     (tx_valid[3]),
    .tx3_first     (tx_first[3]),
    .tx3_data      (tx_data[3]),
    .tx3_credit    (tx_credit[3]),
    .scan_en       (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out)
  );

  // Drive values, computed at a rising edge and applied at the next falling
  // edge, so that no input of the design changes at a rising edge
  logic         drive_rst_n;
  logic         drive_ingress_valid;
  logic         drive_ingress_first;
  logic [255:0] drive_ingress_data;
  logic         drive_egress_ready;
  logic         drive_rx_valid [4];
  logic         drive_rx_first [4];
  logic [127:0] drive_rx_data [4];
  logic         drive_tx_credit [4];

  always @(negedge clk) begin
    rst_n = drive_rst_n;
    ingress_valid = drive_ingress_valid;
    ingress_first = drive_ingress_first;
    ingress_data = drive_ingress_data;
    egress_ready = drive_egress_ready;
    for (int p = 0; p < 4; p++) begin
      rx_valid[p] = drive_rx_valid[p];
      rx_first[p] = drive_rx_first[p];
      rx_data[p] = drive_rx_data[p];
      tx_credit[p] = drive_tx_credit[p];
    end
  end

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    clk = 0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [15:0] REG_ID             = 16'h0000;
  localparam logic [15:0] REG_CARD_ID        = 16'h0001;
  localparam logic [15:0] REG_TX_STALL_LIMIT = 16'h0002;
  localparam logic [15:0] REG_SEQ_INJECT     = 16'h0003;
  localparam logic [15:0] REG_TX_CREDIT      = 16'h0010;
  localparam logic [15:0] REG_INGRESS_CELLS  = 16'h0020;
  localparam logic [15:0] REG_EGRESS_CELLS   = 16'h0021;
  localparam logic [15:0] REG_INGRESS_ERRORS = 16'h0022;
  localparam logic [15:0] REG_PARITY_ERRORS  = 16'h0023;
  localparam logic [15:0] REG_XBAR_MISROUTED = 16'h0024;
  localparam logic [15:0] REG_XBAR_STRAY     = 16'h0025;
  localparam logic [15:0] REG_TX_DISCARD     = 16'h0030;
  localparam logic [15:0] REG_TX_CELLS       = 16'h0040;

  localparam logic [11:0] SREG_TIMEOUT       = 12'h000;
  localparam logic [11:0] SREG_WAIT_LIMIT    = 12'h001;
  localparam logic [11:0] SREG_TICK_PRESCALE = 12'h002;
  localparam logic [11:0] SREG_RELEASED      = 12'h010;
  localparam logic [11:0] SREG_LOST_MISMATCH = 12'h011;
  localparam logic [11:0] SREG_LOST_TIMEOUT  = 12'h012;
  localparam logic [11:0] SREG_LATE          = 12'h013;
  localparam logic [11:0] SREG_RESYNC        = 12'h014;
  localparam logic [11:0] SREG_DROP_NO_SLOT  = 12'h015;
  localparam logic [11:0] SREG_DROP_PLANE    = 12'h016;
  localparam logic [11:0] SREG_DROP_SHORT    = 12'h017;
  localparam logic [11:0] SREG_DROP_CLASS    = 12'h018;
  localparam logic [11:0] SREG_FREE_SLOTS    = 12'h020;
  localparam logic [11:0] SREG_LOSS          = 12'h100;

  function automatic logic [15:0] slice_reg(int k, logic [11:0] r);
      return {4'(8 + k), r};
  endfunction

  // ==========================================================================
  // Bench state
  // ==========================================================================

  sprayer_model spr;
  reseq_model   rsq;

  string  test_name;
  int     seed;
  int     trace_key;
  int     errors;
  longint cyc;
  longint max_cycles;
  bit     bench_live;
  bit     stop_traffic;
  int     reset_cell_kind;
  logic [15:0] reset_cell_tag;

  // Reset tracking
  bit     in_reset;
  longint reset_fall;
  longint reset_rise;
  bit     init_done;
  longint init_cycle;
  longint credit_first [4][4];
  int     credit_initial [4][4];

  // Ingress driver
  typedef struct {
    cell_t      data;
    logic [1:0] beats;
  } in_item_t;

  in_item_t in_q [$];
  int       in_beat;
  int       in_gap_pct;
  longint   in_hold_until;
  longint   in_data_cells;
  longint   in_config_cells;
  longint   ingress_errors_expected;
  longint   cfg_accept_cycle;

  // Configuration
  typedef struct {
    logic [15:0] tag;
    bit          write;
    logic [15:0] addr;
  } cfg_req_t;

  cfg_req_t    cfg_sent [$];
  logic [15:0] next_tag;
  logic [31:0] cfg_result_data [int];
  logic [1:0]  cfg_result_status [int];
  longint      cfg_result_cycle [int];

  // Transmit monitors and link partner
  int     tx_beat [4];
  cell_t  tx_cell [4];
  longint tx_started [4];
  int     dut_tx_credit [4];
  longint tx_discarded [4];
  bit     allow_tx_discard;
  cell_t  partner_buffer [4][$];
  longint partner_ready [4][$];
  int     partner_pending [4];
  bit     partner_armed;
  bit     partner_withhold [4];
  int     partner_hold;
  int     partner_pace [4];
  longint partner_next [4];
  int     partner_paced [4];
  bit     partner_mute [4];
  longint tx_start_cycle [4];
  bit     spurious_tx_credit;
  bit     loopback;
  longint tx_last_activity;

  // Fabric towards the receive ports
  localparam int KIND_NORMAL   = 0;
  localparam int KIND_MISROUTE = 1;
  localparam int KIND_PLANE    = 2;
  localparam int KIND_SHORT    = 3;
  localparam int KIND_NO_SLOT  = 4;

  typedef fabric_item_t fab_item_t;

  int        fab_credit [4][4];
  int        fab_beat [4];
  fab_item_t fab_current [4];
  bit        fab_clean [4];
  int        fab_rr [4];
  int        fab_delay [4];
  int        fab_jitter;
  int        fab_gap_pct;
  bit        fab_hold [4];
  int        stray_pending [4];
  bit        flush_on_reset;
  logic [5:0] card_id;
  longint    misrouted_expected;
  longint    stray_expected;
  longint    drop_plane_expected [4];
  longint    drop_short_expected [4];
  longint    drop_no_slot_expected [4];
  longint    arrival_cycle [longint];
  longint    latency_min [4];
  longint    latency_max [4];

  traffic_model tm;

  // Egress sink
  int     egress_ready_pct;
  int     egress_ready_period;
  bit     egress_hold_low;
  int     eg_beat;
  cell_t  eg_cell;
  bit     eg_waiting;
  logic [255:0] eg_last_data;
  logic   eg_last_first;
  longint eg_first_cycle;
  longint egress_data_cells;
  bit     lazy_expire;
  longint last_activity;

  // Port-to-egress times of released cells, by serial, while recorded
  bit     record_latency;
  longint release_latency [longint];

  // Rate windows
  bit     measure;
  longint meas_in_first;
  longint meas_in_last;
  longint meas_in_cells;
  longint meas_eg_first;
  longint meas_eg_last;
  longint meas_eg_cells;
  longint meas_eg_seen;
  int     meas_eg_skip;
  longint meas_eg_limit;
  int     meas_eg_gaps;

  // Register shadows
  logic [15:0] timeout_ticks;
  logic [15:0] wait_ticks;
  logic [15:0] prescale;

  // Contexts fed by the loopback and by the remote senders since the last reset
  bit     loop_key [256];
  bit     remote_key [256];

  // Directed cases: released cells with the cycle of beat 0 at the egress
  // port, transmitted cells, and the slice frames seen from releases
  string      case_name;
  bit         case_failed;
  string      case_reason;
  string      case_first_error;
  logic [1:0] case_epoch [256];
  cell_t      case_released [$];
  longint     case_released_at [$];
  int         case_unchecked_key;
  bit         case_record_tx;
  cell_t      case_tx_cells [$];
  bit         case_record_credits;
  longint     case_credit_at [4][4][$];
  int         case_frame [4];

  // ==========================================================================
  // Checks and helpers
  // ==========================================================================

  function automatic void fail(string message);
      errors++;
    if (case_first_error == "") case_first_error = message;
    if (errors <= 30) $display("BENCH ERROR cycle %0d [%s]: %s", cyc, test_name, message);
  endfunction

  function automatic int rand_range(int low, int high);
      return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic string head_text(cell_t cell_data);
      return $sformatf("class %0d dest %0d source %0d seq %0d epoch %0d serial %0d",
                     cell_data[1:0], cell_data[7:2], cell_data[13:8], cell_data[29:14], cell_data[31:30], cell_data[63:32]);
  endfunction


  // Ingress data cell_data of flow {dest, class}, with junk in the stamped fields

  function automatic void send_data(int dest, int cls);
      in_item_t item;
    item.data = tm.data_cell(dest, cls);
    item.beats = 2'b11;
    in_q.push_back(item);
    // A looped flow is a context that no remote sender may take
    if (loopback) loop_key[dest * 4 + cls] = 1;
  endfunction

  // ==========================================================================
  // Reset actions of the bench side
  // ==========================================================================

  function automatic void on_reset_start();
      bench_live = 1;
    rsq.reset();
    spr.reset();
    card_id = 0;
    tm.card_id = 0;
    if (in_beat == 1 && in_q.size() > 0) void'(in_q.pop_front());
    in_beat = 0;
    cfg_sent.delete();

    // Ingress cell waiting for the first cycle after initialisation
    if (reset_cell_kind != 0) begin
      in_q.delete();
      if (reset_cell_kind == 1) begin
        reset_cell_tag = cfg_post(0, REG_ID, 0);
      end else begin
        send_data(int'($urandom % 64), int'($urandom % 4));
        reset_cell_tag = 0;
      end
      reset_cell_kind = 0;
    end
    for (int p = 0; p < 4; p++) begin
      tx_beat[p] = 0;
      tx_started[p] = 0;
      dut_tx_credit[p] = 0;
      tx_discarded[p] = 0;
      partner_buffer[p].delete();
      partner_ready[p].delete();
      partner_pending[p] = 0;
      partner_next[p] = 0;
      fab_clean[p] = 0;
      drop_plane_expected[p] = 0;
      drop_short_expected[p] = 0;
      drop_no_slot_expected[p] = 0;
      for (int k = 0; k < 4; k++) begin
        fab_credit[p][k] = 0;
        credit_first[p][k] = -1;
        credit_initial[p][k] = 0;
        if (flush_on_reset) tm.voq[p][k].delete();
      end
    end
    partner_armed = 0;
    eg_beat = 0;
    eg_waiting = 0;
    egress_data_cells = 0;
    in_data_cells = 0;
    in_config_cells = 0;
    ingress_errors_expected = 0;
    misrouted_expected = 0;
    stray_expected = 0;
    init_done = 0;
    timeout_ticks = 1000;
    wait_ticks = 8000;
    prescale = 0;
    for (int key = 0; key < 256; key++) begin
      loop_key[key] = 0;
      remote_key[key] = 0;
    end
  endfunction

  // ==========================================================================
  // Ingress driver
  // ==========================================================================

  function automatic void ingress_cycle();
      in_item_t item;
    bit moved;
    int last_beat;
    moved = ingress_valid && ingress_ready;
    if (moved && !rst_n) fail("ingress beat moved while rst_n is low");
    if (moved && in_q.size() > 0) begin
      item = in_q[0];
      last_activity = cyc;
      last_beat = item.beats[1] ? 1 : 0;
      if (measure && !item.data[31] && item.beats == 2'b11) begin
        if (meas_in_first < 0) meas_in_first = cyc;
        meas_in_last = cyc;
      end
      if (in_beat == 0 && item.data[31]) cfg_accept_cycle = cyc;
      if (in_beat == last_beat) begin
        void'(in_q.pop_front());
        in_beat = 0;
        if (item.beats != 2'b11) begin
          ingress_errors_expected++;
        end else if (item.data[31]) begin
          cfg_req_t request;
          request.tag = item.data[111:96];
          request.write = item.data[32];
          request.addr = item.data[63:48];
          cfg_sent.push_back(request);
          in_config_cells++;
        end else begin
          void'(spr.stamp(item.data));
          in_data_cells++;
          if (measure) meas_in_cells++;
        end
      end else begin
        in_beat = 1;
      end
    end

    // Next beat
    if (in_q.size() > 0 && (ingress_valid && !moved || in_beat == 1 || int'($urandom % 100) >= in_gap_pct && cyc >= in_hold_until)) begin
      item = in_q[0];
      if (in_beat == 0 && !item.beats[0]) in_beat = 1;
      drive_ingress_valid <= 1'b1;
      drive_ingress_first <= (in_beat == 0);
      drive_ingress_data <= (in_beat == 0) ? item.data[255:0] : item.data[511:256];
    end else begin
      drive_ingress_valid <= 1'b0;
      drive_ingress_first <= 1'b0;
      drive_ingress_data <= {8{$urandom}};
    end
  endfunction

  // ==========================================================================
  // Transmit monitors and link partner
  // ==========================================================================

  function automatic void tx_complete(int p, cell_t cell_data);
      int index;
    index = -1;
    for (int i = 0; i < spr.plane_queue[p].size(); i++) begin
      if (spr.tx_match(p, i, cell_data)) begin
        index = i;
        break;
      end
      if (!allow_tx_discard) break;
    end
    if (index < 0) begin
      if (spr.plane_queue[p].size() == 0) fail($sformatf("plane %0d sent an unexpected cell_data: %s", p, head_text(cell_data)));
      else fail($sformatf("plane %0d sent %s, expected %s", p, head_text(cell_data), head_text(spr.plane_queue[p][0])));
      if (spr.plane_queue[p].size() > 0) void'(spr.plane_queue[p].pop_front());
    end else begin
      for (int i = 0; i < index; i++) void'(spr.plane_queue[p].pop_front());
      void'(spr.plane_queue[p].pop_front());
      tx_discarded[p] += index;
    end
    if (case_record_tx) case_tx_cells.push_back(cell_data);
    partner_buffer[p].push_back(cell_data);
    partner_ready[p].push_back(cyc + partner_hold);
    if (partner_buffer[p].size() > 32) fail($sformatf("plane %0d sent past its 32 transmit credits", p));
  endfunction

  function automatic void fabric_enqueue(int p, cell_t cell_data, int kind, int beats, int extra);
    tm.enqueue(p, cell_data, kind, beats, cyc + fab_delay[p] + extra + (fab_jitter > 0 ? int'($urandom % (fab_jitter + 1)) : 0));
  endfunction

  // Loop a transmitted cell_data back: the flow's dest becomes the source, as if another card sent it
  function automatic void loop_back(int p, cell_t cell_data);
      cell_t looped;
    looped = cell_data;
    looped[13:8] = cell_data[7:2];
    looped[7:2] = card_id;
    fabric_enqueue(p, looped, KIND_NORMAL, 4, 0);
  endfunction

  function automatic void transmit_cycle();
      for (int p = 0; p < 4; p++) begin
      // Credits the design sees at this edge
      if (tx_credit[p] && rst_n && !in_reset && cyc - reset_rise >= 2) begin
        dut_tx_credit[p]++;
        last_activity = cyc;
      end

      // Transmit beats
      if (tx_valid[p] === 1'b1) begin
        if (in_reset || !init_done) begin
          if (in_reset) fail($sformatf("tx%0d_valid high at an edge with rst_n low", p));
          else fail($sformatf("tx%0d_valid high before initialisation ended", p));
          tx_beat[p] = 0;
        end else begin
          last_activity = cyc;
          tx_last_activity = cyc;
          if (tx_first[p]) begin
            if (tx_beat[p] != 0) fail($sformatf("plane %0d cell_data cut after %0d beats", p, tx_beat[p]));
            if (dut_tx_credit[p] <= 0) fail($sformatf("plane %0d started a cell_data without a credit", p));
            dut_tx_credit[p]--;
            tx_started[p]++;
            tx_start_cycle[p] = cyc;
            tx_cell[p][127:0] = tx_data[p];
            tx_beat[p] = 1;
          end else if (tx_beat[p] == 0) begin
            fail($sformatf("plane %0d beat without a first beat", p));
          end else begin
            tx_cell[p][tx_beat[p] * 128 +: 128] = tx_data[p];
            tx_beat[p]++;
          end
          if (tx_beat[p] == 4) begin
            tx_beat[p] = 0;
            tx_complete(p, tx_cell[p]);
          end
        end
      end else if (tx_beat[p] != 0 && !in_reset) begin
        fail($sformatf("plane %0d cell_data has a gap after beat %0d", p, tx_beat[p] - 1));
        tx_beat[p] = 0;
      end

      // Partner forwards cells and frees buffers
      if (partner_buffer[p].size() > 0 && partner_ready[p][0] <= cyc && !partner_withhold[p]) begin
        cell_t cell_data;
        cell_data = partner_buffer[p].pop_front();
        void'(partner_ready[p].pop_front());
        if (!partner_mute[p]) partner_pending[p]++;
        if (loopback) loop_back(p, cell_data);
      end

      // Partner credit returns
      if (in_reset) begin
        drive_tx_credit[p] <= spurious_tx_credit ? 1'($urandom) : 1'b0;
      end else if (partner_armed && partner_pending[p] > 0 && !partner_withhold[p] && !partner_mute[p] && cyc >= partner_next[p]) begin
        drive_tx_credit[p] <= 1'b1;
        partner_pending[p]--;

        // Paced credits: every sixth gap one cycle short, so landings walk through the transmit slots
        if (partner_pace[p] > 0) begin
          partner_paced[p]++;
          partner_next[p] = cyc + partner_pace[p] - (partner_paced[p] % 6 == 0 ? 1 : 0);
        end
      end else begin
        drive_tx_credit[p] <= 1'b0;
      end
    end
  endfunction

  // ==========================================================================
  // Fabric: receive credits and cells towards the design
  // ==========================================================================

  function automatic void fabric_cycle();
      for (int p = 0; p < 4; p++) begin
      // Credits returned at this edge
      for (int k = 0; k < 4; k++) begin
        if (rx_credit[p][k] === 1'b1) begin
          if (in_reset) begin
            fail($sformatf("rx%0d_credit[%0d] pulse at an edge with rst_n low", p, k));
          end else begin
            fab_credit[p][k]++;
            last_activity = cyc;
            if (case_record_credits) case_credit_at[p][k].push_back(cyc);
            if (!partner_armed) begin
              partner_armed = 1;
              for (int q = 0; q < 4; q++) partner_pending[q] = 32 - partner_buffer[q].size();
            end
            if (credit_first[p][k] < 0) credit_first[p][k] = cyc;
            if (cyc - credit_first[p][k] < 32) credit_initial[p][k]++;
            if (fab_credit[p][k] > 32) fail($sformatf("receive credit of plane %0d slice %0d above 32", p, k));
          end
        end
      end

      // The beat the design takes at this edge
      if (rx_valid[p] && fab_beat[p] > 0) begin
        if (in_reset || !rst_n) fab_clean[p] = 0;
        if (fab_beat[p] == fab_current[p].beats) begin
          if (fab_clean[p] && fab_current[p].kind == KIND_NORMAL) begin
            if (int'(cell_key(fab_current[p].data)) == trace_key) $display("TRACE cycle %0d arrive plane %0d %s", cyc, p, head_text(fab_current[p].data));
            rsq.arrive(fab_current[p].data, p);
            arrival_cycle[longint'(fab_current[p].data[63:32])] = cyc - 3;
            case_arrival[longint'(fab_current[p].data[63:32])] = cyc - 3;
          end
          fab_beat[p] = 0;
        end
      end

      // Next beat
      if (fab_beat[p] > 0) begin
        drive_rx_valid[p] <= 1'b1;
        drive_rx_first[p] <= 1'b0;
        drive_rx_data[p] <= fab_current[p].data[fab_beat[p] * 128 +: 128];
        fab_beat[p]++;
      end else begin
        int chosen;
        chosen = -1;
        if (!fab_hold[p] && !in_reset && int'($urandom % 100) >= fab_gap_pct) begin
          for (int i = 0; i < 4; i++) begin
            int k;
            k = (fab_rr[p] + i) % 4;
            // A cell sent to a full bank goes without a credit
            if (tm.voq[p][k].size() > 0 && tm.voq[p][k][0].ready <= cyc &&
                (fab_credit[p][k] > 0 || tm.voq[p][k][0].kind == KIND_NO_SLOT)) begin
              chosen = k;
              break;
            end
          end
        end
        if (chosen >= 0) begin
          fab_current[p] = tm.voq[p][chosen].pop_front();
          if (fab_current[p].kind != KIND_NO_SLOT) fab_credit[p][chosen]--;
          fab_rr[p] = (chosen + 1) % 4;
          fab_clean[p] = 1;
          if (fab_current[p].kind == KIND_MISROUTE) misrouted_expected++;
          if (fab_current[p].kind == KIND_PLANE) drop_plane_expected[chosen]++;
          if (fab_current[p].kind == KIND_SHORT) drop_short_expected[chosen]++;
          if (fab_current[p].kind == KIND_NO_SLOT) drop_no_slot_expected[chosen]++;
          drive_rx_valid[p] <= 1'b1;
          drive_rx_first[p] <= 1'b1;
          drive_rx_data[p] <= fab_current[p].data[127:0];
          fab_beat[p] = 1;
          last_activity = cyc;
        end else if (stray_pending[p] > 0 && !in_reset && !fab_hold[p] && !rx_valid[p]) begin
          stray_pending[p]--;
          stray_expected++;
          drive_rx_valid[p] <= 1'b1;
          drive_rx_first[p] <= 1'b0;
          drive_rx_data[p] <= {4{$urandom}};
        end else begin
          drive_rx_valid[p] <= 1'b0;
          drive_rx_first[p] <= 1'b0;
          drive_rx_data[p] <= {4{$urandom}};
        end
      end
    end
  endfunction

  // ==========================================================================
  // Remote senders
  // ==========================================================================



  // Next cell_data of a context: sent, or lost in the fabric
  function automatic cell_t remote_send(int key, int extra, bit lose);
      cell_t cell_data;
    cell_data = tm.remote_cell(key);
    remote_key[key] = 1;
    if (!lose) fabric_enqueue(int'(cell_data[15:14]), cell_data, KIND_NORMAL, 4, extra);
    return cell_data;
  endfunction


  // Cell seq of context n of slice k, the first of a new run or not
  function automatic cell_t context_send(int k, int n, int seq, bit first, int extra);
      int key;
    key = slice_key(k, n);
    remote_key[key] = 1;
    tm.remote_seq[key] = 16'(seq);
    if (first) tm.remote_restart[key] = 4'hf;
    return remote_send(key, extra, 0);
  endfunction

  // Cell seq of context n of slice k from the run before the current one
  function automatic cell_t context_send_old(int k, int n, int seq, int extra);
      int key;
    cell_t cell_data;
    key = slice_key(k, n);
    tm.remote_seq[key] = 16'(seq);
    cell_data = tm.remote_cell(key);
    cell_data[31:30] = cell_data[31:30] - 2'd1;
    fabric_enqueue(seq % 4, cell_data, KIND_NORMAL, 4, extra);
    return cell_data;
  endfunction

  // An unsynchronised context takes a new run from base, so it fires when
  // the fourth plane is seen, with base + 4 to base + 7 after
  function automatic void context_sync(int k, int n, int base);
      for (int s = 0; s < 8; s++) void'(context_send(k, n, base + s, s == 0, 0));
  endfunction

  // ==========================================================================
  // Egress sink
  // ==========================================================================

  function automatic void egress_data_cell(cell_t cell_data);
      int key;
    int slice;
    cell_t expected;
    key = int'(cell_key(cell_data));
    slice = key / 64;
    egress_data_cells++;
    if (key == trace_key) $display("TRACE cycle %0d egress %s", cyc, head_text(cell_data));
    if (arrival_cycle.exists(longint'(cell_data[63:32]))) begin
      longint latency;
      latency = cyc - 1 - arrival_cycle[longint'(cell_data[63:32])];
      if (latency < latency_min[slice]) latency_min[slice] = latency;
      if (latency > latency_max[slice]) latency_max[slice] = latency;
      if (record_latency) release_latency[longint'(cell_data[63:32])] = latency;
      arrival_cycle.delete(longint'(cell_data[63:32]));
    end
    case_released.push_back(cell_data);
    case_released_at.push_back(eg_first_cycle);
    if (key == case_unchecked_key) return;
    if (lazy_expire) begin
      for (int n = 0; n < 2048 && rsq.release_queue[key].size() == 0; n++) begin
        if (!rsq.expire(key)) break;
      end
    end
    if (rsq.release_queue[key].size() == 0) begin
      fail($sformatf("egress released an unexpected cell_data: %s", head_text(cell_data)));
      return;
    end
    expected = rsq.release_queue[key].pop_front();
    if (expected !== cell_data) begin
      fail($sformatf("egress released %s, expected %s", head_text(cell_data), head_text(expected)));
    end
  endfunction

  function automatic void egress_reply(cell_t cell_data);
      cfg_req_t request;
    cell_t zero_mask;
    if (cfg_sent.size() == 0) begin
      fail("configuration reply without an access");
      return;
    end
    request = cfg_sent.pop_front();
    zero_mask = '1;
    zero_mask[31] = 1'b0;
    zero_mask[32] = 1'b0;
    zero_mask[35:34] = 2'b00;
    zero_mask[63:48] = 16'd0;
    zero_mask[95:64] = 32'd0;
    zero_mask[111:96] = 16'd0;
    if ((cell_data & zero_mask) != '0) fail($sformatf("configuration reply %0h has nonzero reserved bits", cell_data[111:96]));
    if (cell_data[111:96] != request.tag) fail($sformatf("configuration reply tag %0h, expected %0h", cell_data[111:96], request.tag));
    if (cell_data[32] != request.write) fail("configuration reply write echo wrong");
    if (cell_data[63:48] != request.addr) fail($sformatf("configuration reply address %0h, expected %0h", cell_data[63:48], request.addr));
    cfg_result_data[int'(request.tag)] = cell_data[95:64];
    cfg_result_status[int'(request.tag)] = cell_data[35:34];
    cfg_result_cycle[int'(request.tag)] = cyc;
  endfunction

  // Egress transfer rules (Haguenau-RSQ Interface, sections 2, 5.2 and 8):
  // no beat at an edge with rst_n low nor before initialisation ends, and a
  // beat offered stays with its data until it moves
  function automatic void egress_cycle();
      if (egress_valid === 1'b1) begin
      if (in_reset || !init_done) begin
        if (in_reset) fail("egress_valid high at an edge with rst_n low");
        else fail("egress_valid high before initialisation ended");
        eg_beat = 0;
        eg_waiting = 0;
      end else begin
        if (eg_waiting && (egress_data !== eg_last_data || egress_first !== eg_last_first)) begin
          fail("egress beat changed before it moved");
        end
        if (egress_ready) begin
          eg_waiting = 0;
          last_activity = cyc;
          if (egress_first) begin
            if (eg_beat != 0) fail("egress cell_data cut after beat 0");
            eg_cell[255:0] = egress_data;
            eg_first_cycle = cyc;
            eg_beat = 1;
          end else if (eg_beat != 1) begin
            fail("egress beat 1 without beat 0");
          end else begin
            eg_cell[511:256] = egress_data;
            eg_beat = 0;
            if (eg_cell[31]) begin
              egress_reply(eg_cell);
            end else begin
              if (measure) begin
                meas_eg_seen++;
                if (meas_eg_seen > meas_eg_skip && meas_eg_cells < meas_eg_limit) begin
                  if (meas_eg_first >= 0 && cyc - meas_eg_last > 2) begin
                    if (meas_eg_gaps < 8) $display("RATE egress idle from cycle %0d to %0d", meas_eg_last + 1, cyc - 2);
                    meas_eg_gaps++;
                  end
                  if (meas_eg_first < 0) meas_eg_first = cyc - 1;
                  meas_eg_last = cyc;
                  meas_eg_cells++;
                end
              end
              egress_data_cell(eg_cell);
            end
          end
        end else begin
          eg_waiting = 1;
          eg_last_data = egress_data;
          eg_last_first = egress_first;
        end
      end
    end else if (eg_waiting && !in_reset) begin
      fail("egress_valid fell before the beat moved");
      eg_waiting = 0;
    end
    if (in_reset) eg_waiting = 0;
    drive_egress_ready <= (!egress_hold_low || cyc >= egress_open_from && cyc < egress_open_until) && int'($urandom % 100) < egress_ready_pct &&
                          (egress_ready_period == 0 || cyc % egress_ready_period == 0);
  endfunction

  // ==========================================================================
  // Cycle process
  // ==========================================================================

  always @(posedge clk) begin
    cyc++;
    if (!bench_live && rst_n) begin
      drive_ingress_valid <= 1'($urandom);
      drive_ingress_first <= 1'($urandom);
      drive_ingress_data <= {8{$urandom}};
      drive_egress_ready <= 1'($urandom);
      for (int p = 0; p < 4; p++) begin
        drive_rx_valid[p] <= 1'($urandom);
        drive_rx_first[p] <= 1'($urandom);
        drive_rx_data[p] <= {4{$urandom}};
        drive_tx_credit[p] <= 1'($urandom);
      end
    end else begin
      cycle_checks();
    end
  end

  function automatic void cycle_checks();
      if (!rst_n) begin
      if (!in_reset) begin
        in_reset = 1;
        reset_fall = cyc;
        on_reset_start();
      end
      if (ingress_ready === 1'b1) fail("ingress_ready high while rst_n is low");
    end else if (in_reset) begin
      in_reset = 0;
      reset_rise = cyc;
    end
    if (!in_reset && !init_done && ingress_ready === 1'b1) begin
      init_done = 1;
      init_cycle = cyc;
      if (cyc - reset_rise < 256) fail($sformatf("ingress_ready rose %0d cycles after reset, before the sequence words were written", cyc - reset_rise));
    end
    transmit_cycle();
    fabric_cycle();
    ingress_cycle();
    egress_cycle();
    if (cyc > max_cycles) begin
      fail("watchdog: cycle limit reached");
      finish_bench();
    end
  endfunction

  // ==========================================================================
  // Sequencer tasks
  // ==========================================================================

  function automatic void finish_bench();
      $display("cycles %0d errors %0d", cyc, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

  task automatic cycles(int n);
      repeat (n) @(posedge clk);
  endtask

  task automatic check_abort();
      if (errors > 30) finish_bench();
  endtask

  task automatic reset_dut(int length);
      @(posedge clk);
    drive_rst_n <= 1'b0;
    repeat (length) @(posedge clk);
    drive_rst_n <= 1'b1;
  endtask

  task automatic wait_init();
      longint start;
    start = cyc;
    while (!init_done) begin
      @(posedge clk);
      if (cyc - start > 2000) begin
        fail("ingress_ready never rose after reset");
        finish_bench();
      end
    end
    while (!partner_armed) @(posedge clk);
  endtask

  // Configuration accesses
  function automatic logic [15:0] cfg_post(bit write, logic [15:0] addr, logic [31:0] wdata);
      in_item_t item;
    logic [15:0] tag;
    tag = next_tag;
    next_tag++;
    item.data = tm.config_cell(write, addr, wdata, tag);
    item.beats = 2'b11;
    in_q.push_back(item);
    return tag;
  endfunction

  task automatic cfg_wait(logic [15:0] tag, output logic [31:0] rdata, output logic [1:0] status);
      longint start;
    start = cyc;
    while (!cfg_result_data.exists(int'(tag))) begin
      @(posedge clk);
      if (cyc - start > 6000) begin
        fail($sformatf("configuration access %0h got no reply", tag));
        finish_bench();
      end
    end
    rdata = cfg_result_data[int'(tag)];
    status = cfg_result_status[int'(tag)];
    cfg_result_data.delete(int'(tag));
    cfg_result_status.delete(int'(tag));
  endtask

  task automatic cfg_access(bit write, logic [15:0] addr, logic [31:0] wdata, output logic [31:0] rdata, output logic [1:0] status);
      logic [15:0] tag;
    tag = cfg_post(write, addr, wdata);
    cfg_wait(tag, rdata, status);
  endtask

  task automatic cfg_read(logic [15:0] addr, output logic [31:0] rdata);
      logic [1:0] status;
    cfg_access(0, addr, 32'd0, rdata, status);
    if (status != 0) fail($sformatf("read of %04h returned status %0d", addr, status));
  endtask

  task automatic cfg_write(logic [15:0] addr, logic [31:0] wdata);
      logic [31:0] rdata;
    logic [1:0] status;
    cfg_access(1, addr, wdata, rdata, status);
    if (status != 0) fail($sformatf("write of %04h returned status %0d", addr, status));
    if (addr == REG_CARD_ID) begin
      card_id = wdata[5:0];
      spr.card_id = wdata[5:0];
      tm.card_id = wdata[5:0];
    end
    if (addr == REG_SEQ_INJECT && wdata[8]) spr.arm_inject(wdata[7:0]);
  endtask

  task automatic cfg_expect(logic [15:0] addr, longint expected, string name);
      logic [31:0] rdata;
    cfg_read(addr, rdata);
    if (rdata != 32'(expected)) fail($sformatf("%s (%04h) reads %0d, expected %0d", name, addr, rdata, 32'(expected)));
  endtask

  // Reads posted together, compared as the replies return
  logic [15:0] expect_tags [$];
  longint      expect_values [$];
  string       expect_names [$];

  function automatic void expect_post(logic [15:0] addr, longint expected, string name);
    expect_tags.push_back(cfg_post(0, addr, 0));
    expect_values.push_back(expected);
    expect_names.push_back($sformatf("%s (%04h)", name, addr));
  endfunction

  task automatic expect_collect();
    logic [31:0] value;
    logic [1:0]  status;
    while (expect_tags.size() > 0) begin
      cfg_wait(expect_tags[0], value, status);
      if (status != 0) fail($sformatf("%s: read status %0d", expect_names[0], status));
      if (value != 32'(expect_values[0])) fail($sformatf("%s reads %0d, expected %0d", expect_names[0], value, 32'(expect_values[0])));
      void'(expect_tags.pop_front());
      void'(expect_values.pop_front());
      void'(expect_names.pop_front());
    end
  endtask

  // Writes posted together, each reply holding the written value
  function automatic void write_post(logic [15:0] addr, logic [15:0] wdata, string name);
    expect_tags.push_back(cfg_post(1, addr, 32'(wdata)));
    expect_values.push_back(longint'(wdata));
    expect_names.push_back($sformatf("%s (%04h) write reply", name, addr));
  endfunction

  // Writes posted together, each reply holding the given value
  function automatic void write_expect_post(logic [15:0] addr, logic [31:0] wdata, longint expected, string name);
    expect_tags.push_back(cfg_post(1, addr, wdata));
    expect_values.push_back(expected);
    expect_names.push_back($sformatf("%s (%04h) write reply", name, addr));
  endfunction

  // An access whose reply carries a status other than done
  task automatic cfg_status(bit write, logic [15:0] addr, logic [31:0] wdata, logic [1:0] status, logic [31:0] data, string name);
      logic [31:0] value;
    logic [1:0]  answer;
    cfg_access(write, addr, wdata, value, answer);
    if (answer != status || value != data) begin
      fail($sformatf("%s %s of %04h: status %0d data %0h, expected status %0d data %0h", name, write ? "write" : "read",
                     addr, answer, value, status, data));
    end
  endtask

  task automatic set_timers(int timeout, int wait_limit, int tick_prescale);
    for (int k = 0; k < 4; k++) begin
      write_post(slice_reg(k, SREG_TIMEOUT), 16'(timeout), "TIMEOUT");
      write_post(slice_reg(k, SREG_WAIT_LIMIT), 16'(wait_limit), "WAIT_LIMIT");
      write_post(slice_reg(k, SREG_TICK_PRESCALE), 16'(tick_prescale), "TICK_PRESCALE");
    end
    expect_collect();
    timeout_ticks = 16'(timeout);
    wait_ticks = 16'(wait_limit);
    prescale = 16'(tick_prescale);
  endtask

  task automatic set_card(int id);
      cfg_write(REG_CARD_ID, 32'(id));
    for (int key = 0; key < 256; key++) tm.restart(key);
  endtask

  // Quiet: nothing queued and no port activity for a while
  task automatic wait_quiet(int idle);
      longint start;
    start = cyc;
    forever begin
      @(posedge clk);
      if (in_q.size() == 0 && tm.voq_cells() == 0 && cyc - last_activity >= idle) break;
      if (cyc - start > 30000) begin
        fail($sformatf("no quiet point: %0d ingress items, %0d fabric cells", in_q.size(), tm.voq_cells()));
        finish_bench();
      end
    end
  endtask

  // Everything the bench has sent has landed: ingress cells, fabric and
  // transmitted cells, partner credits and configuration replies
  function automatic bit bench_drained();
    if (in_q.size() > 0 || cfg_sent.size() > 0 || tm.voq_cells() > 0 || eg_beat != 0) return 0;
    for (int p = 0; p < 4; p++) begin
      if (fab_beat[p] != 0 || tx_beat[p] != 0 || stray_pending[p] != 0 || partner_pending[p] != 0) return 0;
      if (spr.plane_queue[p].size() > 0 || partner_buffer[p].size() > 0) return 0;
    end
    return 1;
  endfunction

  // A receive credit back for every slot that the model holds free
  function automatic bit credits_home();
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 4; k++) if (fab_credit[p][k] != 32 - rsq.occupancy[k][p]) return 0;
    end
    return 1;
  endfunction

  // Cycles after the last port activity by which the design has taken its
  // last timer decision: a margin, and one wait of the limits of
  // Specification, section 3.8, for each expiry that no release follows
  function automatic longint settle_guard(int silent);
    longint ticks;
    longint period;
    ticks = wait_ticks < timeout_ticks ? wait_ticks : timeout_ticks;

    // T_free stands still while a bank is full, so a wait can then run to
    // WAIT_LIMIT, which counts from the last head that a pick acts on, and
    // such a head leaves or is dropped with activity at the ports
    for (int k = 0; k < 4; k++) begin
      for (int p = 0; p < 4; p++) begin
        if (rsq.occupancy[k][p] >= SLOTS) ticks = wait_ticks;
      end
    end
    period = ticks * (longint'(prescale) + 1) + 96;
    return 64 + longint'(silent) * period;
  endfunction

  // Quiet for a check, which gives the model every timer decision. Once the
  // bench has drained, the model takes them at once, and the wait ends when
  // their releases have left, every credit is back and the ports have been
  // idle for the guard; otherwise as wait_quiet.
  task automatic wait_settled(int idle);
    longint start;
    bit     expired;
    longint guard;
    start = cyc;
    expired = 0;
    guard = idle;
    forever begin
      @(posedge clk);
      if (in_q.size() == 0 && tm.voq_cells() == 0 && cyc - last_activity >= idle) break;
      if (bench_drained()) begin
        if (!expired) begin
          guard = settle_guard(rsq.expire_all());
          expired = 1;
        end
        if (rsq.pending_releases() == 0 && credits_home() && cyc - last_activity >= guard) break;
      end
      if (cyc - start > 30000) begin
        fail($sformatf("no quiet point: %0d ingress items, %0d fabric cells", in_q.size(), tm.voq_cells()));
        finish_bench();
      end
    end
  endtask

  // Timer decisions of the model, then time for the design's timers to expire.
  // A resynchronisation that has not seen all four planes fires on its timer.
  task automatic settle_timers();
      longint limit;
    void'(rsq.expire_all());
    limit = cyc + (longint'(wait_ticks > timeout_ticks ? wait_ticks : timeout_ticks) + 1) * (longint'(prescale) + 1) + 256;
    while (rsq.pending_releases() > 0 && cyc < limit) @(posedge clk);
  endtask

  // Every cell sent and every release that needs no timer seen on egress
  // within a limit
  task automatic wait_released(string where, int limit);
      longint start;
    start = cyc;
    while (in_q.size() > 0 || tm.voq_cells() > 0 || fab_beat[0] + fab_beat[1] + fab_beat[2] + fab_beat[3] > 0 ||
           rsq.pending_releases() > 0) begin
      @(posedge clk);
      if (cyc - start > limit) begin
        fail($sformatf("%s: %0d releases and %0d fabric cells still waiting after %0d cycles", where,
                       rsq.pending_releases(), tm.voq_cells(), limit));
        break;
      end
    end
    $display("WINDOW %s: released within %0d cycles (limit %0d)", where, cyc - start, limit);
  endtask

  // Port-to-egress time of a released cell against a window
  function automatic void expect_latency(string where, cell_t cell_data, longint low, longint high);
      longint serial;
    serial = longint'(cell_data[63:32]);
    if (!release_latency.exists(serial)) begin
      fail($sformatf("%s: %s not released", where, head_text(cell_data)));
      return;
    end
    $display("WINDOW %s: key %0d %0d cycles (window %0d to %0d)", where, cell_key(cell_data), release_latency[serial], low, high);
    if (release_latency[serial] < low || release_latency[serial] > high) begin
      fail($sformatf("%s: %s left %0d cycles after its arrival, outside %0d to %0d", where, head_text(cell_data),
                     release_latency[serial], low, high));
    end
  endfunction

  // Everything delivered, credits home, counters as the model says
  task automatic check_quiet(string where);
      int missing;
    settle_timers();
    missing = 0;
    for (int c = 0; c < 256; c++) begin
      if (rsq.release_queue[c].size() > 0) begin
        if (missing < 8) fail($sformatf("%s: not released: %s (%0d waiting in context %0d)", where,
                                        head_text(rsq.release_queue[c][0]), rsq.release_queue[c].size(), c));
        missing++;
      end
    end
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 4; k++) begin
        if (fab_credit[p][k] != 32 - rsq.occupancy[k][p]) begin
          fail($sformatf("%s: receive credit of plane %0d slice %0d is %0d, expected %0d", where, p, k,
                         fab_credit[p][k], 32 - rsq.occupancy[k][p]));
        end
      end
    end
  endtask

  task automatic check_slice_counters(string where);
      for (int k = 0; k < 4; k++) begin
      expect_post(slice_reg(k, SREG_RELEASED), rsq.released[k], $sformatf("%s slice %0d RELEASED", where, k));
      expect_post(slice_reg(k, SREG_LOST_MISMATCH), rsq.lost_mismatch[k], $sformatf("%s slice %0d LOST_MISMATCH", where, k));
      expect_post(slice_reg(k, SREG_LOST_TIMEOUT), rsq.lost_timeout[k], $sformatf("%s slice %0d LOST_TIMEOUT", where, k));
      expect_post(slice_reg(k, SREG_LATE), rsq.late[k], $sformatf("%s slice %0d LATE", where, k));
      expect_post(slice_reg(k, SREG_RESYNC), rsq.resyncs[k], $sformatf("%s slice %0d RESYNC", where, k));
      expect_post(slice_reg(k, SREG_DROP_NO_SLOT), drop_no_slot_expected[k], $sformatf("%s slice %0d DROP_NO_SLOT", where, k));
      expect_post(slice_reg(k, SREG_DROP_PLANE), drop_plane_expected[k], $sformatf("%s slice %0d DROP_PLANE", where, k));
      expect_post(slice_reg(k, SREG_DROP_SHORT), drop_short_expected[k], $sformatf("%s slice %0d DROP_SHORT", where, k));
      expect_post(slice_reg(k, SREG_DROP_CLASS), rsq.drop_class[k], $sformatf("%s slice %0d DROP_CLASS", where, k));
      for (int p = 0; p < 4; p++) begin
        expect_post(slice_reg(k, SREG_FREE_SLOTS + 12'(p)), 32 - rsq.occupancy[k][p], $sformatf("%s slice %0d FREE_SLOTS%0d", where, k, p));
      end
    end
    expect_collect();
  endtask

  task automatic check_loss_counters(string where);
    for (int c = 0; c < 256; c++) begin
      if (key_kept(c) && (rsq.loss[c] != 0 || c % 37 == 5)) begin
        expect_post(slice_reg(c / 64, SREG_LOSS + 12'(key_index(c))), rsq.loss[c],
                    $sformatf("%s slice %0d LOSS[%0d]", where, c / 64, key_index(c)));
      end
    end
    expect_collect();
  endtask

  task automatic check_spine_counters(string where);
      logic [31:0] value;
    longint data_before;
    longint config_before;
    data_before = in_data_cells;
    config_before = in_config_cells;
    cfg_read(REG_INGRESS_CELLS, value);
    if (value != 32'(data_before) && value != 32'(data_before + config_before) && value != 32'(data_before + config_before + 1)) begin
      fail($sformatf("%s INGRESS_CELLS reads %0d, expected %0d data cells (or %0d with configuration cells)", where, value,
                     data_before, data_before + config_before + 1));
    end
    expect_post(REG_EGRESS_CELLS, egress_data_cells, {where, " EGRESS_CELLS"});
    expect_post(REG_INGRESS_ERRORS, ingress_errors_expected, {where, " INGRESS_ERRORS"});
    expect_post(REG_PARITY_ERRORS, spr.parity_errors, {where, " SEQ_PARITY_ERRORS"});
    expect_post(REG_XBAR_MISROUTED, misrouted_expected, {where, " XBAR_MISROUTED"});
    expect_post(REG_XBAR_STRAY, stray_expected, {where, " XBAR_STRAY"});
    for (int p = 0; p < 4; p++) begin
      expect_post(REG_TX_CELLS + 16'(p), tx_started[p], $sformatf("%s TX_CELLS%0d", where, p));
      expect_post(REG_TX_CREDIT + 16'(p), dut_tx_credit[p], $sformatf("%s TX_CREDIT%0d", where, p));
      expect_post(REG_TX_DISCARD + 16'(p), tx_discarded[p] + spr.plane_queue[p].size(), $sformatf("%s TX_DISCARD%0d", where, p));
    end
    expect_collect();
  endtask

  // One checker process serves every run, so its accesses are built once
  string check_where;
  int    check_idle;
  int    check_mode;
  bit    check_go;
  bit    check_done;

  localparam int CHECK_WAIT   = 1;
  localparam int CHECK_QUIET  = 2;
  localparam int CHECK_SLICE  = 4;
  localparam int CHECK_LOSS   = 8;
  localparam int CHECK_SPINE  = 16;
  localparam int CHECK_ALL    = 31;

  task automatic check(string where, int idle, int mode);
    check_where = where;
    check_idle = idle;
    check_mode = mode;
    check_done = 0;
    check_go = 1;
    while (!check_done) @(posedge clk);
  endtask

  task automatic check_all(string where, int idle);
    check(where, idle, CHECK_ALL);
  endtask

  task automatic check_point(string where, int idle);
    check(where, idle, CHECK_WAIT | CHECK_QUIET);
  endtask

  initial begin : counter_checks
    check_go = 0;
    forever begin
      @(posedge clk);
      if (check_go) begin
        check_go = 0;
        if (check_mode & CHECK_WAIT) wait_settled(check_idle);
        if (check_mode & CHECK_QUIET) check_quiet(check_where);
        if (check_mode & CHECK_SLICE) check_slice_counters(check_where);
        if (check_mode & CHECK_LOSS) check_loss_counters(check_where);
        if (check_mode & CHECK_SPINE) check_spine_counters(check_where);
        check_abort();
        check_done = 1;
      end
    end
  end

  // Rates over a window
  task automatic measure_start(int egress_skip);
      measure = 1;
    meas_in_first = -1;
    meas_in_last = -1;
    meas_in_cells = 0;
    meas_eg_first = -1;
    meas_eg_last = -1;
    meas_eg_cells = 0;
    meas_eg_seen = 0;
    meas_eg_skip = egress_skip;
    meas_eg_limit = 1 << 40;
    meas_eg_gaps = 0;
  endtask

  function automatic int ingress_rate();
      if (meas_in_cells == 0) return 0;
    return int'(1000 * meas_in_cells / (meas_in_last - meas_in_first + 1));
  endfunction

  function automatic int egress_rate();
      if (meas_eg_cells == 0) return 0;
    return int'(1000 * meas_eg_cells / (meas_eg_last - meas_eg_first + 1));
  endfunction

  task automatic expect_rate(string what, int rate, int minimum);
      $display("RATE %s %0d cells per kcycle (minimum %0d)", what, rate, minimum);
    if (rate < minimum) fail($sformatf("%s rate %0d cells per kcycle is below %0d", what, rate, minimum));
  endtask

  // Common start: reset, card number, timers
  task automatic start_dut(int timeout, int tick_prescale);
      reset_dut(16 + int'($urandom % 8));
    wait_init();
    set_card(rand_range(1, 63));
    set_timers(timeout, 8000, tick_prescale);
  endtask

  // ==========================================================================
  // Traffic patterns
  // ==========================================================================

  // Contexts in sequence: four cells each, then a quiet point
  task automatic sync_keys(int keys [$]);
      foreach (keys[i]) for (int n = 0; n < 4; n++) void'(remote_send(keys[i], 0, 0));
    wait_settled(100);
    settle_timers();
  endtask

  function automatic void pick_keys(ref int keys [$], input int count, input int slice_mask);
      keys.delete();
    while (keys.size() < count) begin
      int key;
      key = int'($urandom % 256);
      if (slice_mask[key / 64] && key_kept(key) && !loop_key[key] && !(key inside {keys})) begin
        keys.push_back(key);
        remote_key[key] = 1;
      end
    end
  endfunction

  // Remote contexts, round robin, with optional losses
  task automatic remote_stream(int keys [$], int cells, int loss_pct);
      for (int n = 0; n < cells; n++) begin
      void'(remote_send(keys[n % keys.size()], 0, int'($urandom % 100) < loss_pct));
    end
  endtask

  // Random contexts of the selected slices
  task automatic remote_burst(int slice_mask, int per_slice, int cells, int loss_pct);
      int keys [$];
    pick_keys(keys, per_slice * $countones(4'(slice_mask)), slice_mask);
    remote_stream(keys, cells, loss_pct);
  endtask

  // Random loopback traffic, cells pushed as the ingress queue drains
  task automatic loopback_traffic(int cells, int flows_mask);
      for (int n = 0; n < cells && !stop_traffic; n++) begin
      while (in_q.size() > 8 && !stop_traffic) @(posedge clk);
      if (!stop_traffic) begin
        int dest;
        int cls;
        // One sender per context, so a looped flow avoids the remote senders' contexts
        do begin
          dest = int'($urandom % 64) & flows_mask;
          cls = int'($urandom % 4);
        end while (remote_key[dest * 4 + cls]);
        loop_key[dest * 4 + cls] = 1;
        send_data(dest, cls);
      end
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Sustained workload: ingress at full rate towards the transmit partners,
  // and the fabric feeding the receive side on all four planes at once, so
  // that egress stays backlogged over the counted window
  task automatic run_workload();
    int keys [$];
    loopback = 0;
    start_dut(200, 0);
    for (int p = 0; p < 4; p++) fab_delay[p] = rand_range(0, 6);
    fab_jitter = 3;

    // Sixteen contexts of every slice, synchronised first
    for (int k = 0; k < 4; k++) for (int n = 0; n < 16; n++) keys.push_back(slice_key(k, n));
    sync_keys(keys);
    check_quiet("workload start");
    set_timers(1000, 8000, 0);

    // Counted window
    // The last cells leave as the fabric runs dry, so they are not counted
    measure_start(64);
    meas_eg_limit = 800;
    fork
      for (int n = 0; n < 800; n++) begin
        while (in_q.size() > 8) @(posedge clk);
        send_data(int'($urandom % 64), int'($urandom % 4));
      end
      for (int n = 0; n < 1000; n++) void'(remote_send(keys[$urandom % keys.size()], 0, 0));
    join
    wait_quiet(100);
    measure = 0;
    $display("FIGURE ingress_cells_per_kcycle %0d", ingress_rate());
    $display("FIGURE egress_cells_per_kcycle %0d", egress_rate());
    $display("RATE ingress %0d cells over cycles %0d to %0d", meas_in_cells, meas_in_first, meas_in_last);
    $display("RATE egress %0d cells over cycles %0d to %0d", meas_eg_cells, meas_eg_first, meas_eg_last);
    for (int k = 0; k < 4; k++) $display("LATENCY slice %0d receive port to egress port %0d to %0d cycles", k, latency_min[k], latency_max[k]);
    expect_rate("workload ingress", ingress_rate(), 500);
    expect_rate("workload egress", egress_rate(), 500);
    check_all("workload", 100);
    $display("FIGURE cycles %0d", cyc);
  endtask

  // Single flow, single slice, single plane and spread flows after reset
  task automatic run_single();
      int keys [$];
    loopback = 1;
    start_dut(1000, 0);

    // Round robin over 64 flows of one class right after reset
    measure_start(1000000);
    for (int round = 0; round < 5; round++) begin
      for (int dest = 0; dest < 64; dest++) begin
        while (in_q.size() > 16) @(posedge clk);
        send_data(dest, 0);
      end
    end
    wait_quiet(100);
    expect_rate("ingress round robin over flows after reset", ingress_rate(), 495);
    check_quiet("spread");

    // One flow at full rate
    measure_start(8);
    for (int n = 0; n < 400; n++) begin
      while (in_q.size() > 16) @(posedge clk);
      send_data(int'(card_id), 1);
    end
    wait_quiet(100);
    expect_rate("ingress single flow", ingress_rate(), 495);
    expect_rate("egress single context", egress_rate(), 490);
    check_quiet("single flow");

    // One slice with all four planes at full rate
    loopback = 0;
    fab_jitter = 0;
    fab_gap_pct = 0;
    for (int c = 0; c < 16; c++) keys.push_back(c * 4 + c % CLASSES);
    sync_keys(keys);
    measure_start(40);
    remote_stream(keys, 600, 0);
    wait_quiet(100);
    expect_rate("egress one slice, four planes", egress_rate(), 490);
    check_quiet("single slice");

    // Plane 0 alone at full rate into slice 1, every context aligned on seq 0 mod 4 first
    for (int n = 0; n < 16 * CLASSES; n++) begin
      int c;
      c = slice_key(1, n);
      for (int i = 0; i < 4 || tm.remote_seq[c][1:0] != 2'd0; i++) void'(remote_send(c, 0, 0));
    end
    wait_quiet(100);
    measure_start(4);
    for (int n = 0; n < 64; n++) void'(remote_send(slice_key(1, n % (16 * CLASSES)), 0, 0));
    wait_quiet(100);
    expect_rate("egress one plane into one slice", egress_rate(), 235);
    check_all("single", 100);
  endtask

  // One heavy slice and three light ones
  task automatic run_uneven();
      int heavy;
    int keys [$];
    loopback = 0;
    start_dut(1000, 0);
    heavy = int'($urandom % 4);
    for (int n = 0; n < 24; n++) keys.push_back(slice_key(heavy, n));
    for (int k = 0; k < 4; k++) if (k != heavy) for (int n = 0; n < 4; n++) keys.push_back(slice_key(k, n));
    sync_keys(keys);
    measure_start(24);
    for (int n = 0; n < 720; n++) void'(remote_send(slice_key(heavy, n % 24), 0, 0));
    for (int t = 0; t < 90; t++) begin
      for (int k = 0; k < 4; k++) begin
        if (k != heavy) void'(remote_send(slice_key(k, (k + t) % 4), t * 16, 0));
      end
    end
    wait_quiet(100);
    measure = 0;
    expect_rate("egress one heavy and three light slices", egress_rate(), 490);
    check_all("uneven", 100);
  endtask

  // Skew and reordering across planes, and appends in the decision cycle
  task automatic run_reorder();
      int keys [$];
    loopback = 0;
    start_dut(1000, 0);
    pick_keys(keys, 24, 4'b1111);
    sync_keys(keys);
    for (int phase = 0; phase < 3; phase++) begin
      for (int p = 0; p < 4; p++) fab_delay[p] = phase == 0 ? p * 24 : phase == 1 ? (3 - p) * 24 : 0;
      fab_jitter = phase == 2 ? 80 : 4;
      fab_gap_pct = 10;
      remote_stream(keys, 480, 0);
      wait_quiet(200);
      check($sformatf("reorder phase %0d", phase), 0, CHECK_QUIET);
      check_abort();
    end

    // Next cell_data on the next plane, offset from -6 to +9 cycles
    for (int p = 0; p < 4; p++) fab_delay[p] = 0;
    fab_jitter = 0;
    fab_gap_pct = 0;
    for (int round = 0; round < 2; round++) begin
      for (int offset = -6; offset < 10; offset++) begin
        int key;
        key = keys[(round * 16 + offset + 6) % keys.size()];
        for (int n = 0; n < 4; n++) void'(remote_send(key, n == 1 ? 20 + offset : 20, 0));
        cycles(12);
      end
      wait_quiet(150);
      check($sformatf("decision-cycle appends round %0d", round), 0, CHECK_QUIET);
    end
    check_all("reorder", 100);
  endtask

  // Loss by mismatch, by timeout, late cells and duplicates
  task automatic run_loss();
      int keys [$];
    loopback = 0;
    start_dut(1000, 0);
    pick_keys(keys, 16, 4'b1111);
    sync_keys(keys);
    lazy_expire = 1;

    // Mismatch: cells lost inside streams
    foreach (keys[i]) begin
      for (int n = 0; n < 24; n++) void'(remote_send(keys[i], 0, n > 1 && n < 18 && int'($urandom % 100) < 15));
    end
    check_all("loss by mismatch", 200);

    // Timeout: one cell_data lost, then the context pauses
    set_timers(60, 8000, 0);
    for (int i = 0; i < 16; i++) begin
      int lost;
      lost = rand_range(0, 2);
      for (int n = 0; n < 4; n++) void'(remote_send(keys[i], 0, n == lost));
    end
    check_point("loss by timeout", 600);

    // Late: a cell_data held until its context has skipped it
    begin
      cell_t held [$];
      for (int i = 0; i < 8; i++) begin
        for (int n = 0; n < 4; n++) begin
          cell_t cell_data;
          cell_data = remote_send(keys[i], 0, n == 1);
          if (n == 1) held.push_back(cell_data);
        end
      end
      wait_quiet(600);
      foreach (held[i]) fabric_enqueue(int'(held[i][15:14]), held[i], KIND_NORMAL, 4, 0);
      for (int i = 0; i < 8; i++) for (int n = 0; n < 6; n++) void'(remote_send(keys[i], 40, 0));
      check_point("late cells", 600);
    end

    // Duplicates, soon after the original and later
    for (int i = 0; i < 12; i++) begin
      for (int n = 0; n < 12; n++) begin
        cell_t cell_data;
        cell_data = remote_send(keys[i], 0, 0);
        if (int'($urandom % 100) < 30) fabric_enqueue(int'(cell_data[15:14]), cell_data, KIND_NORMAL, 4, rand_range(0, 30));
      end
    end

    // Four more cells of each context, so that E passes every plane after
    // the last duplicate
    for (int i = 0; i < 12; i++) for (int n = 0; n < 4; n++) void'(remote_send(keys[i], 60, 0));
    check_all("duplicates", 600);
    jump_marks_sweep();
  endtask

  // Far jumps in every context of every slice, eight times each, with E on
  // another plane each time (Specification, sections 3.6 and 3.7), all
  // with J = e + 1024 arriving on plane e mod 4 at E = e, so that E jumps
  // to J and J leaves. In rounds 0 to 3, cell e + 2 waits behind the gap
  // at e and the flow stops at E = J + 1, so E never comes back to plane
  // e + 2 mod 4: the jump's mark must drop e + 2 as late with its slot and
  // credit free. In rounds 4 to 7, J + 2 waits ahead of the gap and must
  // clear its mark at the pick of its phase, since it leaves after J + 1.
  // Over the rounds every queue of every context is the jump's own, behind
  // it, ahead of it and empty. TIMEOUT is far longer than a round.
  task automatic jump_marks_sweep();
    set_timers(4000, 8000, 0);
    for (int half = 0; half < 2; half++) begin
      for (int k = 0; k < 4; k++) begin
        for (int n = half; n < 16 * CLASSES; n += 2) context_sync(k, n, 4 * n + 100 + n % 4);
      end
      wait_released($sformatf("jump marks, half %0d synchronised", half), 2000);
    end
    for (int round = 0; round < 8; round++) begin
      int e [int];
      e.delete();
      for (int k = 0; k < 4; k++) begin
        for (int n = 0; n < 16 * CLASSES; n++) begin
          int key;
          key = slice_key(k, n);
          e[key] = int'(tm.remote_seq[key]);
          void'(context_send(k, n, e[key] + (round < 4 ? 2 : 1026), 0, 0));
        end
      end
      wait_sent(30);
      foreach (e[key]) void'(context_send(key / 64, key_index(key), e[key] + 1024, 0, 0));
      // J + 1 comes 100 cycles after J, so that the marks are picked
      // before it whatever the arbiter's order
      if (round >= 4) begin
        wait_sent(100);
        foreach (e[key]) begin
          void'(context_send(key / 64, key_index(key), e[key] + 1025, 0, 0));
          tm.remote_seq[key] = 16'(e[key] + 1027);
        end
      end
      wait_released($sformatf("jump marks, round %0d", round), 3000);

      // Each mark takes a pick of its own, and the four slices share one
      // egress slot every two cycles, so the drops can trail the releases
      begin
        longint start;
        bit     home;
        start = cyc;
        do begin
          @(posedge clk);
          home = 1;
          for (int p = 0; p < 4; p++) for (int k = 0; k < 4; k++) if (fab_credit[p][k] != 32 - rsq.occupancy[k][p]) home = 0;
        end while (!home && cyc - start < 1000);
        for (int p = 0; p < 4; p++) begin
          for (int k = 0; k < 4; k++) begin
            if (fab_credit[p][k] != 32 - rsq.occupancy[k][p]) begin
              fail($sformatf("jump marks, round %0d: receive credit of plane %0d slice %0d is %0d, expected %0d", round, p, k,
                             fab_credit[p][k], 32 - rsq.occupancy[k][p]));
            end
          end
        end
        $display("WINDOW jump marks, round %0d: credits home within %0d cycles", round, cyc - start);
      end
    end
    check("jump marks", 100, CHECK_WAIT | CHECK_QUIET | CHECK_SLICE);
    set_timers(1000, 8000, 0);
  endtask

  // Duplicate and late cells into idle flows, and a long egress stall
  task automatic run_idle();
      int keys [$];
    cell_t last [$];
    cell_t older [$];
    loopback = 0;
    start_dut(50, 0);

    // Idle flows: a duplicate and a late cell_data, no loss
    pick_keys(keys, 8, 4'b1111);
    foreach (keys[i]) begin
      for (int n = 0; n < 8; n++) begin
        cell_t cell_data;
        cell_data = remote_send(keys[i], 0, 0);
        if (n == 5) older.push_back(cell_data);
        if (n == 7) last.push_back(cell_data);
      end
    end
    wait_quiet(100);
    foreach (last[i]) fabric_enqueue(int'(last[i][15:14]), last[i], KIND_NORMAL, 4, 0);
    foreach (older[i]) fabric_enqueue(int'(older[i][15:14]), older[i], KIND_NORMAL, 4, 0);
    check_all("idle duplicate", 600);
    foreach (keys[i]) for (int n = 0; n < 8; n++) void'(remote_send(keys[i], 0, 0));
    check_point("idle resume", 200);

    // Egress stalled for ten timeouts while banks fill
    set_timers(64, 8000, 0);
    keys.delete();
    for (int k = 0; k < 4; k++) for (int i = 0; i < 8; i++) keys.push_back(slice_key(k, i * 4 + k % CLASSES));
    sync_keys(keys);
    fab_delay[0] = 0;
    fab_delay[1] = 12;
    fab_delay[2] = 4;
    fab_delay[3] = 8;
    fab_jitter = 4;
    egress_hold_low = 1;
    remote_stream(keys, 32 * 20, 0);
    cycles(640);
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 4; k++) begin
        if (fab_credit[p][k] != 0) fail($sformatf("plane %0d slice %0d: bank not full with egress held (%0d credits)", p, k, fab_credit[p][k]));
      end
    end
    // The banks drain at the egress rate of the Interface once ready rises
    // again, through the beats held at the port during the stall
    measure_start(8);
    meas_eg_limit = 256;
    egress_hold_low = 0;
    wait_quiet(100);
    measure = 0;
    expect_rate("egress drain after a stall", egress_rate(), 490);
    check_all("egress stall", 300);
    fab_delay = '{0, 0, 0, 0};
  endtask

  // Loss by timeout on plane q, one context per slice: the sender skips E,
  // which is on plane q, and sends E + 1. E + 1 leaves no earlier than the
  // limit after its arrival, and at most one scanner round of 32 cycles and
  // 64 cycles of linking, picks and release loop later.
  task automatic loss_window(int q, int timeout, int wait_limit, int tick_prescale, string where);
      int keys [$];
    cell_t next [$];
    longint limit;
    for (int k = 0; k < 4; k++) keys.push_back(slice_key(k, rand_range(0, 16 * CLASSES - 1)));
    foreach (keys[i]) begin
      while (int'(tm.remote_seq[keys[i]][1:0]) != q) void'(remote_send(keys[i], 0, 0));
    end
    wait_released({where, ", alignment"}, 400);
    set_timers(timeout, wait_limit, tick_prescale);
    foreach (keys[i]) begin
      void'(remote_send(keys[i], 0, 1));
      next.push_back(remote_send(keys[i], 0, 0));
    end
    check_point(where, 100);
    limit = longint'(timeout < wait_limit ? timeout : wait_limit) * longint'(tick_prescale + 1);
    foreach (next[i]) expect_latency(where, next[i], limit, limit + 96);
  endtask

  // Resynchronisation that ends on TIMEOUT: one context per slice restarts
  // far from E with a new run on planes 0 to 2 only, plane 0 first. The
  // lowest cell leaves no earlier than TIMEOUT after its arrival, and within
  // the same bound as a loss.
  task automatic fire_window(int timeout, int tick_prescale, string where);
      int keys [$];
    cell_t first [$];
    longint limit;
    for (int k = 0; k < 4; k++) keys.push_back(slice_key(k, rand_range(0, 16 * CLASSES - 1)));
    set_timers(timeout, 8000, tick_prescale);
    foreach (keys[i]) begin
      tm.remote_seq[keys[i]] = (tm.remote_seq[keys[i]] + 16'(rand_range(2, 14) * 4096)) & 16'hfffc;
      tm.remote_restart[keys[i]] = 4'hf;
      first.push_back(remote_send(keys[i], 0, 0));
      for (int n = 1; n < 4; n++) void'(remote_send(keys[i], 16, n == 3));
    end
    check_point(where, 100);
    limit = longint'(timeout) * longint'(tick_prescale + 1);
    foreach (first[i]) expect_latency(where, first[i], limit, limit + 96);
  endtask

  // Waits and their limits: fires that must not wait for a timer, loss by
  // timeout on every plane with prescaled ticks, and a full bank that holds
  // TIMEOUT, so that only WAIT_LIMIT ends its waits
  task automatic run_timers();
    loopback = 0;
    start_dut(8000, 0);
    record_latency = 1;

    // Every context index, eight contexts in each slice, resynchronises on
    // four cells of a new run, the lowest on plane p and 150 cycles after the
    // others: the fire is due when the fourth plane is seen, long before
    // the timers of 8000 ticks. The contexts are unsynchronised in the first
    // round, then their senders restart far from E. No timer may expire,
    // so the model takes no expiry on its own.
    for (int p = 0; p < 4; p++) begin
      for (int n = 0; n < 16 * CLASSES; n++) begin
        int key;
        key = slice_key((n + p) % 4, n);
        remote_key[key] = 1;
        tm.remote_seq[key] = (tm.remote_seq[key] + 16'(rand_range(2, 14) * 4096)) & 16'hfffc | 16'(p);
        tm.remote_restart[key] = 4'hf;
        for (int i = 0; i < 4; i++) void'(remote_send(key, i == 0 ? 150 : 0, 0));
      end
      wait_released($sformatf("fire on the fourth plane, plane %0d last", p), 1000);
    end
    check_all("fires on four planes", 100);
    lazy_expire = 1;

    // Loss by TIMEOUT on every plane and by WAIT_LIMIT, and a fire on
    // TIMEOUT, with and without prescaled ticks
    loss_window(0, 40, 8000, 0, "TIMEOUT 40, gap on plane 0");
    loss_window(1, 20, 8000, 1, "TIMEOUT 20, prescale 1, gap on plane 1");
    loss_window(2, 12, 8000, 3, "TIMEOUT 12, prescale 3, gap on plane 2");
    loss_window(3, 40, 8000, 0, "TIMEOUT 40, gap on plane 3");
    loss_window(0, 1000, 50, 0, "WAIT_LIMIT 50, gap on plane 0");
    loss_window(3, 1000, 30, 1, "WAIT_LIMIT 30, prescale 1, gap on plane 3");
    fire_window(60, 2, "TIMEOUT 60, prescale 2, fire without plane 3");
    check_all("loss windows", 100);

    // Bank 0 of slice 0 full. The first context waits for E on plane 0, and
    // the other contexts of the slice, unsynchronised after a reset, hold
    // the first cell of a run on plane 0, except the held context, whose
    // first cell is on plane 1. The last context holds cells 120, 124 and
    // 128 on plane 0 and 125 and 126 on planes 1 and 2, and its plane 3
    // cell comes after the fire. T_free stands still while a watched bank
    // is full: the loss wait watches bank 0 and the held context's wait the
    // banks of planes 0, 2 and 3. The other waits watch banks with room and
    // end on TIMEOUT (300 ticks), and the fires leave heads that a pick acts
    // on, from which WAIT_LIMIT (500 ticks) counts, and free bank 0. The
    // first context and the held context therefore end on TIMEOUT counted
    // from the first free slot of bank 0, which the first fired cell gives.
    reset_dut(16);
    wait_init();
    set_card(int'(card_id));
    set_timers(300, 500, 0);
    begin
      int first_key;
      int held_key;
      int last_key;
      cell_t gap_next;
      cell_t held_cell;
      longint first_fire;
      longint reads_start;
      cell_t first_cells [$];
      first_key = slice_key(0, 0);
      held_key = slice_key(0, 16 * CLASSES - 2);
      last_key = slice_key(0, 16 * CLASSES - 1);
      remote_key[first_key] = 1;
      for (int n = 0; n < 4 || tm.remote_seq[first_key][1:0] != 2'd0; n++) void'(remote_send(first_key, 0, 0));
      wait_released("full bank, first context", 400);
      void'(remote_send(first_key, 0, 1));
      gap_next = remote_send(first_key, 0, 0);
      cycles(40);
      for (int n = 1; n < 16 * CLASSES; n++) begin
        int key;
        key = slice_key(0, n);
        remote_key[key] = 1;
        tm.remote_seq[key] = 16'(key == held_key ? 4 * n + 1 : key == last_key ? 4 * n - 4 : 4 * n);
        tm.remote_restart[key] = 4'hf;
        if (key == held_key) held_cell = remote_send(key, 0, 0);
        else if (key != last_key) first_cells.push_back(remote_send(key, 0, 0));
        else void'(remote_send(key, 0, 0));
      end
      tm.remote_seq[last_key] = 16'(4 * (16 * CLASSES) - 4);
      void'(remote_send(last_key, 0, 0));
      tm.remote_seq[last_key] = 16'(4 * (16 * CLASSES));
      void'(remote_send(last_key, 0, 0));
      tm.remote_seq[last_key] = 16'(4 * (16 * CLASSES) - 3);
      for (int i = 0; i < 2; i++) void'(remote_send(last_key, 0, 0));
      cycles(150);
      if (fab_credit[0][0] != 0) fail($sformatf("bank 0 of slice 0 not full (%0d credits)", fab_credit[0][0]));

      // Free slots of slice 0 while every wait runs
      reads_start = cyc;
      for (int p = 0; p < 4; p++) begin
        expect_post(slice_reg(0, SREG_FREE_SLOTS + 12'(p)), 32 - rsq.occupancy[0][p], $sformatf("full bank, slice 0 FREE_SLOTS%0d", p));
      end
      expect_collect();

      // A cell without a credit finds no slot
      begin
        cell_t extra;
        tm.remote_seq[slice_key(0, 1)] = 16'd100;
        extra = tm.remote_cell(slice_key(0, 1));
        tm.remote_seq[slice_key(0, 1)] = 16'd5;
        fabric_enqueue(0, extra, KIND_NO_SLOT, 4, 0);
      end

      // The last cell between, after the fire and before its loss timeout
      cycles(290 - int'(cyc - reads_start));
      void'(remote_send(last_key, 0, 0));
      tm.remote_seq[last_key] = 16'(4 * (16 * CLASSES) + 1);
      check_point("full bank", 100);
      first_fire = 1000000;
      begin
        longint freed;
        cell_t  bank_waits [2];
        string  bank_names [2] = '{"first context, loss with bank 0 full", "held context, fire with bank 0 full"};
        freed = -1;
        foreach (first_cells[i]) begin
          longint serial;
          serial = longint'(first_cells[i][63:32]);
          if (release_latency.exists(serial)) begin
            if (release_latency[serial] < first_fire) first_fire = release_latency[serial];
            if (freed < 0 || case_arrival[serial] + release_latency[serial] < freed) freed = case_arrival[serial] + release_latency[serial];
          end
        end

        // The first fired cell frees its slot of bank 0 just before its beat
        // 0 reaches the egress port. TIMEOUT counts from then, the scanner
        // sees the expiry within 32 cycles, and the skip or fire and the
        // release of the next cell take two picks and the loop to the port
        bank_waits[0] = gap_next;
        bank_waits[1] = held_cell;
        foreach (bank_waits[i]) begin
          longint serial;
          longint left;
          serial = longint'(bank_waits[i][63:32]);
          if (!release_latency.exists(serial) || freed < 0) begin
            fail($sformatf("%s: not released", bank_names[i]));
          end else begin
            left = case_arrival[serial] + release_latency[serial] - freed;
            $display("WINDOW %s: %0d cycles after the first fired cell (window 290 to 380)", bank_names[i], left);
            if (left < 290 || left > 380) fail($sformatf("%s: left %0d cycles after the first fired cell, outside 290 to 380", bank_names[i], left));
          end
        end
      end
      $display("WINDOW first fire beside the full bank: %0d cycles (window 300 to 400)", first_fire);
      if (first_fire < 300 || first_fire > 400) fail($sformatf("first fire beside the full bank %0d cycles after arrival", first_fire));
    end
    check_all("full bank", 100);
    record_latency = 0;
  endtask

  // Sender restarts, parity errors, receiver reset and sequence wrap
  task automatic run_resync();
      int keys [$];
    loopback = 0;
    start_dut(80, 0);
    lazy_expire = 1;
    pick_keys(keys, 8, 4'b1111);

    // Running flows, then each sender restarts with a new run on four planes
    foreach (keys[i]) for (int n = 0; n < 13 + i; n++) void'(remote_send(keys[i], 0, 0));
    check_point("before restart", 400);
    foreach (keys[i]) tm.restart(keys[i]);
    for (int p = 0; p < 4; p++) fab_delay[p] = rand_range(0, 20);
    foreach (keys[i]) for (int n = 0; n < 16; n++) void'(remote_send(keys[i], 0, 0));
    check_all("restart on four planes", 400);
    fab_delay = '{0, 0, 0, 0};

    // Restart whose first cells miss the expected plane
    foreach (keys[i]) begin
      int first;
      first = (int'(card_id) + keys[i] % 4) % 4;
      while (int'(tm.remote_seq[keys[i]][1:0]) != (first + 2) % 4) void'(remote_send(keys[i], 0, 0));
    end
    wait_quiet(100);
    foreach (keys[i]) begin
      tm.restart(keys[i]);
      void'(remote_send(keys[i], 0, 0));
      void'(remote_send(keys[i], 0, 0));
    end
    check_point("restart off the expected plane", 600);
    foreach (keys[i]) for (int n = 0; n < 9; n++) void'(remote_send(keys[i], 0, 0));
    check_point("after restart", 200);

    // Sequence wrap
    foreach (keys[i]) begin
      tm.remote_seq[keys[i]] = 16'hfff0 + 16'(i);
      tm.remote_restart[keys[i]] = 4'hf;
      for (int n = 0; n < 40; n++) void'(remote_send(keys[i], 0, 0));
    end
    check_point("sequence wrap", 400);

    // A cell of the same run 2000 ahead on the expected plane: E jumps to it
    // at once, and the flow goes on from it
    for (int i = 0; i < 4; i++) begin
      tm.remote_seq[keys[i]] = tm.remote_seq[keys[i]] + 16'd2000;
      void'(remote_send(keys[i], 0, 0));
    end
    check_point("jump ahead in one run", 400);
    for (int i = 0; i < 4; i++) for (int n = 0; n < 6; n++) void'(remote_send(keys[i], 0, 0));
    check_point("after the jump", 200);

    // Parity error injected in the sprayer, looped back
    loopback = 1;
    begin
      int flow;
      flow = int'($urandom % 64) * 4 + int'($urandom % CLASSES);
      for (int n = 0; n < 8; n++) send_data(flow / 4, flow % 4);
      wait_quiet(300);
      cfg_write(REG_SEQ_INJECT, {23'd0, 1'b1, 8'(flow)});
      cfg_expect(REG_SEQ_INJECT, 256 + flow, "SEQ_INJECT before use");
      for (int n = 0; n < 12; n++) send_data(flow / 4, flow % 4);
      check_all("parity error", 400);
      if (spr.parity_errors != 1) fail("parity error not modelled");
      cfg_expect(REG_SEQ_INJECT, flow, "SEQ_INJECT after use");
    end
    loopback = 0;

    // Receiver reset while the senders keep running
    reset_dut(16);
    wait_init();
    set_card(int'(card_id));
    set_timers(80, 8000, 0);
    foreach (keys[i]) begin
      tm.remote_seq[keys[i]] = 16'(rand_range(100, 60000));
      tm.remote_restart[keys[i]] = 4'h0;
    end
    foreach (keys[i]) for (int n = 0; n < 20; n++) void'(remote_send(keys[i], 0, 0));
    check_all("receiver reset", 400);

    // Every context of every slice: the sender starts again and the context
    // synchronises on four cells of a new run
    for (int key = 0; key < 256; key++) begin
      if (key_kept(key)) begin
        tm.restart(key);
        remote_key[key] = 1;
        for (int n = 0; n < 4; n++) void'(remote_send(key, 0, 0));
      end
    end
    check_point("every context synchronised", 100);

    // Every context: cell E lost on plane source mod 4, three later cells
    // on the other planes, E skipped on the timeout. Half the contexts at a
    // time, so that no bank fills and holds the timers.
    for (int half = 0; half < 2; half++) begin
      for (int key = 0; key < 256; key++) begin
        if (key_kept(key) && key / 4 % 8 / 4 == half) begin
          while (int'(tm.remote_seq[key][1:0]) != key / 4 % 4) void'(remote_send(key, 0, 0));
          for (int n = 0; n < 4; n++) void'(remote_send(key, 0, n == 0));
        end
      end
      check_point($sformatf("timeout in every context, half %0d", half), 100);
    end
    check_all("timeout in every context", 100);

    // Every context: cell E lost again, three old cells queued behind the
    // wait, then the sender restarts. Queue E mod 4 stays empty, so once the
    // new run is seen on four planes it fires and the old cells are stale.
    set_timers(8000, 8000, 0);
    for (int key = 0; key < 256; key++) begin
      if (key_kept(key)) begin
        for (int n = 0; n < 4; n++) void'(remote_send(key, 0, n == 0));
        tm.restart(key);
        for (int n = 0; n < 4; n++) void'(remote_send(key, 0, 0));
      end
    end
    check_all("stale cells after a restart in every context", 100);

    // Every context index and every plane p, eight contexts in each slice:
    // E lost, E + 1 held back on plane p, and the sender restarts. The new
    // run arrives on the other planes, then the held old cell ahead of the
    // new run's cell of plane p, so E is skipped on the mismatch and E + 1
    // is drained before the fire on four planes. No timer may expire before
    // the fire, so the model takes no expiry on its own.
    lazy_expire = 0;
    for (int p = 0; p < 4; p++) begin
      int batch [$];
      cell_t held [$];
      for (int n = 0; n < 16 * CLASSES; n++) batch.push_back(slice_key((n + p) % 4, n));
      foreach (batch[i]) begin
        while (int'(tm.remote_seq[batch[i]][1:0]) != (p + 3) % 4) void'(remote_send(batch[i], 0, 0));
      end
      wait_released($sformatf("plane %0d held cell, alignment", p), 1000);
      foreach (batch[i]) begin
        cell_t fresh;
        void'(remote_send(batch[i], 0, 1));
        held.push_back(remote_send(batch[i], 0, 1));
        tm.restart(batch[i]);
        for (int n = 0; n < 4; n++) begin
          bit hold;
          hold = int'(tm.remote_seq[batch[i]][1:0]) == p;
          fresh = remote_send(batch[i], 0, hold);
          if (hold) held.push_back(fresh);
        end
      end
      wait_released($sformatf("plane %0d held cell, new run on the other planes", p), 1000);
      cycles(16);
      foreach (held[i]) fabric_enqueue(p, held[i], KIND_NORMAL, 4, 0);
      wait_released($sformatf("plane %0d held cell, fire", p), 1000);
    end

    // No wait may run once the new runs have drained: past TIMEOUT, cell E
    // of every context is still released
    lazy_expire = 1;
    set_timers(80, 8000, 0);
    cycles(400);
    for (int key = 0; key < 256; key++) if (key_kept(key)) void'(remote_send(key, 0, 0));
    check_all("held cells during a resynchronisation", 100);
    slice_resync_cases();
    old_planes_cases();
  endtask

  // Planes of the old run (Specification, section 3.7, Table 7a), in every
  // context of every slice after a reset, half of the contexts at a time so
  // that bank 0 holds both runs' cells. Each context gathers on cells b and
  // b + 1 (planes 0 and 1) and fires on TIMEOUT, so S = {0, 1}. A new run
  // from cell 200 on plane 0 gives O = {0, 1}, and the old run's cell E on
  // plane 2 adds plane 2 to O and leaves in the drain. The next run is lost
  // whole, and cell 502 of the run after it, three epochs ahead of C and
  // two ahead of N, comes first on plane 2. Plane 2 is in O, so 502 is
  // newer, and 500 to 503 leave after the fire on four planes, with cell
  // 200 dropped as stale.
  task automatic old_planes_cases();
    reset_dut(16);
    wait_init();
    set_card(int'(card_id));
    lazy_expire = 1;
    for (int half = 0; half < 2; half++) begin
      set_timers(150, 8000, 0);

      // Gather on planes 0 and 1, fire on TIMEOUT
      for (int k = 0; k < 4; k++) begin
        for (int n = half; n < 16 * CLASSES; n += 2) begin
          void'(context_send(k, n, 20 + 4 * n, 1, 0));
          void'(context_send(k, n, 21 + 4 * n, 0, 0));
        end
      end
      check_point($sformatf("old planes, half %0d, fire on TIMEOUT", half), 100);
      set_timers(4000, 8000, 0);

      // New run on plane 0, then the old run's cell E on plane 2
      for (int k = 0; k < 4; k++) for (int n = half; n < 16 * CLASSES; n += 2) void'(context_send(k, n, 200, 1, 0));
      wait_sent(30);
      for (int k = 0; k < 4; k++) for (int n = half; n < 16 * CLASSES; n += 2) void'(context_send_old(k, n, 22 + 4 * n, 0));
      wait_released($sformatf("old planes, half %0d, old cell in the drain", half), 600);

      // Run three epochs ahead of C, first on plane 2 alone
      for (int k = 0; k < 4; k++) begin
        for (int n = half; n < 16 * CLASSES; n += 2) begin
          int key;
          key = slice_key(k, n);
          tm.remote_epoch[key] = tm.remote_epoch[key] + 2'd1;
          void'(context_send(k, n, 502, 1, 0));
        end
      end
      wait_sent(30);
      for (int k = 0; k < 4; k++) begin
        for (int n = half; n < 16 * CLASSES; n += 2) begin
          void'(context_send(k, n, 500, 0, 0));
          void'(context_send(k, n, 501, 0, 0));
          void'(context_send(k, n, 503, 0, 0));
        end
      end
      wait_released($sformatf("old planes, half %0d, run two epochs ahead of N", half), 1500);
    end
    check_all("old planes", 100);
  endtask

  // Every fabric cell sent, then a pause
  task automatic wait_sent(int pause);
      longint start;
    start = cyc;
    while (tm.voq_cells() > 0 || fab_beat[0] + fab_beat[1] + fab_beat[2] + fab_beat[3] > 0) begin
      @(posedge clk);
      if (cyc - start > 3000) begin
        fail("fabric queues do not drain");
        finish_bench();
      end
    end
    cycles(pause);
  endtask

  // A cell released within a limit, while release times are recorded
  task automatic wait_cell(string where, cell_t cell_data, int limit);
      longint start;
    start = cyc;
    while (!release_latency.exists(longint'(cell_data[63:32]))) begin
      @(posedge clk);
      if (cyc - start > limit) begin
        fail($sformatf("%s: %s not released within %0d cycles", where, head_text(cell_data), limit));
        break;
      end
    end
  endtask

  // Resynchronisation cases of one slice, in every slice at once, after a
  // reset: a new run inside the window ahead of E with the old cell of E
  // behind it and a third run over it, fires on TIMEOUT with a plane
  // missing, on four planes in reverse plane order and with the lowest cell
  // last, and sender restarts over an old run with a gap at E and old cells
  // queued
  task automatic slice_resync_cases();
      int    base [int];
    int    restarted [$];
    cell_t fire_first [$];
    cell_t reverse_first [$];
    cell_t lowest_last [$];
    reset_dut(16);
    wait_init();
    set_card(int'(card_id));
    set_timers(200, 2000, 3);
    lazy_expire = 1;
    record_latency = 1;
    base[5] = 100;
    base[16] = 200;
    base[8] = 300;
    base[26] = 400;
    base[11] = 500;
    restarted = '{5, 16, 8};
    for (int k = 0; k < 4; k++) foreach (base[n]) context_sync(k, n, base[n]);
    wait_released("slice cases, five contexts synchronised", 800);

    // Context 26: a new run from E + 9 on planes 1 to 3, then the old run's
    // cell E. A third run from E + 17 replaces the second before its fire,
    // whose cells are then stale, and goes on from E + 12.
    for (int k = 0; k < 4; k++) begin
      int e;
      e = base[26];
      void'(context_send(k, 26, e + 9, 1, 0));
      void'(context_send(k, 26, e + 13, 0, 0));
      void'(context_send(k, 26, e + 10, 0, 0));
      void'(context_send(k, 26, e + 11, 0, 0));
    end
    cycles(40);
    for (int k = 0; k < 4; k++) void'(context_send_old(k, 26, base[26] + 8, 0));
    wait_released("slice cases, old cell of E behind a new run", 400);
    for (int k = 0; k < 4; k++) void'(context_send(k, 26, base[26] + 17, 1, 0));
    cycles(40);
    for (int k = 0; k < 4; k++) void'(context_send(k, 26, base[26] + 12, 0, 0));
    wait_released("slice cases, third run over the second", 400);
    for (int k = 0; k < 4; k++) for (int s = 14; s < 17; s++) void'(context_send(k, 26, base[26] + s, 0, 0));
    wait_released("slice cases, third run on four planes", 400);

    for (int k = 0; k < 4; k++) begin
      // Context 18: planes 0 to 2 only, so it fires on TIMEOUT
      fire_first.push_back(context_send(k, 18, 0, 1, 0));
      void'(context_send(k, 18, 1, 0, 0));
      void'(context_send(k, 18, 2, 0, 0));

      // Context 24: four planes in reverse plane order, six cycles apart
      void'(context_send(k, 24, 11, 1, 0));
      for (int s = 10; s > 8; s--) void'(context_send(k, 24, s, 0, (11 - s) * 6));
      reverse_first.push_back(context_send(k, 24, 8, 0, 18));

      // Context 17: planes 2, 3 and 0, the lowest on plane 1 later
      void'(context_send(k, 17, 6, 1, 0));
      for (int s = 7; s < 9; s++) void'(context_send(k, 17, s, 0, 0));

      // Context 20: one run out of plane order
      void'(context_send(k, 20, 102, 1, 0));
      void'(context_send(k, 20, 100, 0, 0));
      void'(context_send(k, 20, 103, 0, 0));
      void'(context_send(k, 20, 101, 0, 0));

      // Contexts 5, 16 and 8: the old run leaves a gap at E on plane 1 and
      // old cells on planes 0, 2 and 3
      foreach (restarted[i]) begin
        int e;
        e = base[restarted[i]];
        void'(context_send(k, restarted[i], e + 8, 0, 0));
        for (int s = 10; s < 13; s++) void'(context_send(k, restarted[i], e + s, 0, 0));
      end

      // Context 11: the run goes on
      for (int s = 8; s < 12; s++) void'(context_send(k, 11, base[11] + s, 0, 0));
    end
    wait_sent(30);

    // Restart of contexts 5, 16 and 8: the new run's cell 0, an old cell
    // while they resynchronise, then the new run's cells 1 to 7
    for (int k = 0; k < 4; k++) foreach (restarted[i]) void'(context_send(k, restarted[i], 0, 1, 0));
    wait_sent(16);
    for (int k = 0; k < 4; k++) foreach (restarted[i]) void'(context_send_old(k, restarted[i], base[restarted[i]] + 15, 0));
    wait_sent(16);
    for (int k = 0; k < 4; k++) foreach (restarted[i]) for (int s = 1; s < 8; s++) void'(context_send(k, restarted[i], s, 0, 0));

    // Context 17's plane 1 cell once the restarted runs have left, since
    // the four slices share egress
    wait_released("slice cases, restarts", 1200);
    for (int k = 0; k < 4; k++) lowest_last.push_back(context_send(k, 17, 5, 0, 0));

    // Context 24 goes on
    for (int k = 0; k < 4; k++) for (int s = 12; s < 16; s++) void'(context_send(k, 24, s, 0, 0));
    wait_released("slice cases, lowest cell last", 400);
    foreach (fire_first[i]) wait_cell("slice cases, fire on TIMEOUT", fire_first[i], 1200);
    foreach (reverse_first[i]) expect_latency("slice cases, reverse plane order", reverse_first[i], 0, 72);
    // Context 18 fires on TIMEOUT in the same window, and every fire takes
    // an egress slot of its own, so egress carries up to 52 slots here
    foreach (lowest_last[i]) expect_latency("slice cases, lowest cell last", lowest_last[i], 0, 120);
    foreach (fire_first[i]) expect_latency("slice cases, fire on TIMEOUT with plane 3 missing", fire_first[i], 800, 940);

    // Context 18's plane 3 cell after the fire is an ordinary cell
    for (int k = 0; k < 4; k++) void'(context_send(k, 18, 3, 0, 0));
    wait_released("slice cases, plane 3 after the fire", 200);

    // No wait may run after the restarts: idle past TIMEOUT, then go on
    cycles(1000);
    for (int k = 0; k < 4; k++) foreach (restarted[i]) for (int s = 8; s < 12; s++) void'(context_send(k, restarted[i], s, 0, 0));
    wait_released("slice cases, after the restarts", 200);
    for (int k = 0; k < 4; k++) begin
      foreach (base[n]) begin
        expect_post(slice_reg(k, SREG_LOSS + 12'(n)), rsq.loss[slice_key(k, n)], $sformatf("slice cases, slice %0d LOSS[%0d]", k, n));
      end
    end
    expect_collect();
    check_all("slice resynchronisation cases", 100);
    record_latency = 0;
  endtask

  // Misrouted, wrong-plane, short and stray cells, ingress protocol errors
  task automatic run_misroute();
      int keys [$];
    loopback = 0;
    start_dut(100, 0);
    lazy_expire = 1;
    pick_keys(keys, 16, 4'b1111);
    sync_keys(keys);
    for (int n = 0; n < 400; n++) begin
      int choice;
      cell_t cell_data;
      cell_data = remote_send(keys[n % 16], 0, 0);
      choice = int'($urandom % 100);
      if (CLASSES < 4 && choice >= 90) void'(remote_send(keys[n % 16] / 4 * 4 + CLASSES, 0, 0));
      if (choice < 10) begin
        cell_t wrong;
        wrong = cell_data;
        wrong[7:2] = card_id ^ 6'(rand_range(1, 63));
        wrong[29:14] = cell_data[29:14] + 16'd2000;
        wrong[31:30] = 2'($urandom);
        fabric_enqueue(int'(wrong[15:14]), wrong, KIND_MISROUTE, 4, 0);
      end else if (choice < 16) begin
        fabric_enqueue((int'(cell_data[15:14]) + rand_range(1, 3)) % 4, cell_data, KIND_PLANE, 4, 0);
      end else if (choice < 22) begin
        fabric_enqueue(int'(cell_data[15:14]), cell_data, KIND_SHORT, rand_range(1, 3), 0);
      end else if (choice < 26) begin
        stray_pending[$urandom % 4]++;
      end
    end
    check_all("misrouted cells", 200);

    // Cells cut after two and three beats, on every plane of every slice:
    // eight behind the whole cell of the same sequence number, then four
    // with no whole copy, lost, and no later cell until a quiet point
    begin
      int cut_keys [$];
      for (int k = 0; k < 4; k++) begin
        int one [$];
        pick_keys(one, 1, 1 << k);
        cut_keys.push_back(one[0]);
      end
      sync_keys(cut_keys);
      foreach (cut_keys[i]) begin
        for (int n = 0; n < 12; n++) begin
          cell_t cell_data;
          cell_data = remote_send(cut_keys[i], 0, n >= 8);
          fabric_enqueue(int'(cell_data[15:14]), cell_data, KIND_SHORT, n < 8 ? 2 + n / 4 : 2 + n % 2, 0);
        end
      end
      check_all("cells cut after row 0", 200);
      foreach (cut_keys[i]) for (int n = 0; n < 4; n++) void'(remote_send(cut_keys[i], 0, 0));
      check_point("whole cells after cut cells", 200);
    end

    // Ingress protocol errors between good cells
    loopback = 1;
    for (int n = 0; n < 60; n++) begin
      in_item_t item;
      send_data(int'($urandom % 64), int'($urandom % 4));
      if (n % 5 == 2) begin
        item.data = tm.data_cell(int'($urandom % 64), 1);
        item.beats = n % 10 == 2 ? 2'b01 : 2'b10;
        in_q.push_back(item);
      end
    end
    check_all("ingress errors", 400);
  endtask

  // Transmit credits withheld, stalled plane, full banks and backpressure
  task automatic run_credits();
      int flows [$];
    int keys [$];
    int more_keys [$];
    logic [31:0] value;
    loopback = 1;
    fork
      start_dut(50, 0);
      begin
        @(posedge clk);
        spurious_tx_credit = 1;
        cycles(10);
        spurious_tx_credit = 0;
      end
    join
    lazy_expire = 1;
    allow_tx_discard = 1;
    for (int p = 0; p < 4; p++) cfg_expect(REG_TX_CREDIT + 16'(p), 32, $sformatf("TX_CREDIT%0d after reset", p));

    // Plane 2 withheld: 32 credits, 16 queued, one parked, then a read passes
    for (int dest = 0; dest < 64; dest++) begin
      for (int cls = 0; cls < 4; cls++) if ((dest + cls) % 4 == 2) flows.push_back(dest * 4 + cls);
    end
    partner_withhold[2] = 1;
    for (int n = 0; n < 49; n++) send_data(flows[n] / 4, flows[n] % 4);
    for (int p = 0; p < 4; p++) cfg_expect(REG_TX_CREDIT + 16'(p), p == 2 ? 0 : 32, $sformatf("TX_CREDIT%0d with plane 2 withheld", p));
    cfg_expect(REG_TX_DISCARD + 16'd2, 0, "TX_DISCARD2 before the stall limit");

    // Stall limit, then a data cell_data between the parked cell_data and a read
    cfg_write(REG_TX_STALL_LIMIT, 200);
    send_data(flows[49] / 4, flows[49] % 4);
    send_data(flows[50] / 4, flows[50] % 4);
    cfg_read(REG_TX_CREDIT + 16'd2, value);
    if (value != 0) fail($sformatf("TX_CREDIT2 reads %0d on a stalled plane", value));
    wait_quiet(300);
    cfg_expect(REG_TX_DISCARD + 16'd2, spr.plane_queue[2].size(), "TX_DISCARD2 on the stalled plane");
    partner_withhold[2] = 0;
    cfg_write(REG_TX_STALL_LIMIT, 0);
    wait_quiet(300);
    tx_discarded[2] += spr.plane_queue[2].size();
    spr.plane_queue[2].delete();
    check_all("stalled plane", 400);

    allow_tx_discard = 0;

    // Every plane's credits withheld in turn, with egress backpressure
    for (int flow = 0; flow < 64; flow++) for (int n = 0; n < 4; n++) send_data(flow, 1);
    check_point("credits: flows in sequence", 400);
    set_timers(1000, 8000, 0);
    lazy_expire = 0;
    egress_ready_pct = 40;
    fab_gap_pct = 20;
    partner_hold = 8;
    fork
      for (int n = 0; n < 500; n++) begin
        while (in_q.size() > 8) @(posedge clk);
        send_data(int'($urandom % 64), 1);
      end
      begin
        for (int t = 0; t < 8; t++) begin
          partner_withhold[t % 4] = 1;
          cycles(60);
          partner_withhold[t % 4] = 0;
          cycles(20);
        end
      end
    join
    egress_ready_pct = 100;
    partner_hold = 0;
    fab_gap_pct = 0;
    check_all("withheld credits", 200);

    // Receive banks full: egress held low until credits run out
    // Four contexts per slice, so that 50 cells each fill every bank
    loopback = 0;
    pick_keys(keys, 4, 4'b0001);
    pick_keys(more_keys, 4, 4'b0100);
    keys = {keys, more_keys};
    sync_keys(keys);
    egress_hold_low = 1;
    remote_stream(keys, 400, 0);
    cycles(500);
    for (int p = 0; p < 4; p++) begin
      if (fab_credit[p][0] != 0 || fab_credit[p][2] != 0) fail($sformatf("plane %0d: banks not full with egress held (credits %0d %0d)", p, fab_credit[p][0], fab_credit[p][2]));
    end
    egress_hold_low = 0;
    check_all("full banks", 200);

    // Plane 2 withheld until its credits are gone and its queue full, then
    // one credit every eight cycles under a stall limit of eight: never more
    // than seven cycles without a credit, so plane 2 discards nothing
    partner_withhold[2] = 1;
    fork
      begin
        logic [15:0] next_seq [256];
        int sent;
        for (int flow = 0; flow < 256; flow++) next_seq[flow] = spr.seq[flow];
        sent = 0;
        while (sent < 90) begin
          int best;
          int start;
          while (in_q.size() > 4) @(posedge clk);
          best = -1;
          start = int'($urandom % 256);
          for (int i = 0; i < 256; i++) begin
            int flow;
            flow = (start + i) % 256;
            if (best < 0 || 2'(2'd2 - next_seq[flow][1:0]) < 2'(2'd2 - next_seq[best][1:0])) best = flow;
          end
          if (next_seq[best][1:0] == 2'd2) sent++;
          next_seq[best]++;
          send_data(best / 4, best % 4);
        end
      end
      begin
        while (dut_tx_credit[2] != 0 || spr.plane_queue[2].size() < 16) @(posedge clk);
        partner_pace[2] = 8;
        partner_next[2] = cyc;
        partner_withhold[2] = 0;
        cfg_write(REG_TX_STALL_LIMIT, 8);
      end
    join
    begin
      longint limit;
      limit = cyc + 2000;
      while ((in_q.size() > 0 || spr.plane_queue[2].size() > 0) && cyc < limit) @(posedge clk);
    end
    partner_pace[2] = 0;
    cfg_write(REG_TX_STALL_LIMIT, 0);
    check_all("paced credits under a stall limit", 200);
  endtask

  // Registers, status codes, collisions
  task automatic run_config();
      logic [31:0] value;
    logic [1:0]  status;
    logic [15:0] tags [$];
    longint      eg_at_post;
    longint      eg_at_reply;
    longint      tx_at_post;
    longint      tx_at_reply;
    loopback = 1;
    reset_dut(16);
    wait_init();

    // Reset values
    cfg_expect(REG_ID, 32'h52535101, "ID");
    cfg_expect(REG_CARD_ID, 0, "CARD_ID");
    cfg_expect(REG_TX_STALL_LIMIT, 0, "TX_STALL_LIMIT");
    cfg_expect(REG_SEQ_INJECT, 0, "SEQ_INJECT");
    for (int k = 0; k < 4; k++) begin
      cfg_expect(slice_reg(k, SREG_TIMEOUT), 1000, "TIMEOUT");
      cfg_expect(slice_reg(k, SREG_WAIT_LIMIT), 8000, "WAIT_LIMIT");
      cfg_expect(slice_reg(k, SREG_TICK_PRESCALE), 0, "TICK_PRESCALE");
      for (int p = 0; p < 4; p++) cfg_expect(slice_reg(k, SREG_FREE_SLOTS + 12'(p)), 32, "FREE_SLOTS");
    end
    check("reset values", 0, CHECK_SLICE | CHECK_SPINE);

    // Every counter written and read back, then cleared
    begin
      logic [15:0] counters [$];
      counters = '{REG_EGRESS_CELLS, REG_INGRESS_ERRORS, REG_PARITY_ERRORS, REG_XBAR_MISROUTED, REG_XBAR_STRAY};
      for (int p = 0; p < 4; p++) begin
        counters.push_back(REG_TX_DISCARD + 16'(p));
        counters.push_back(REG_TX_CELLS + 16'(p));
      end
      for (int k = 0; k < 4; k++) begin
        for (int r = SREG_RELEASED; r <= SREG_DROP_CLASS; r++) counters.push_back(slice_reg(k, 12'(r)));
        counters.push_back(slice_reg(k, SREG_LOSS + 12'((k * 7 + 5) % (16 * CLASSES))));
      end
      foreach (counters[i]) begin
        write_post(counters[i], 16'(16'h0a51 + i * 16'h0107), "counter");
        expect_post(counters[i], longint'(16'(16'h0a51 + i * 16'h0107)), "counter after write");
      end
      expect_collect();
      foreach (counters[i]) begin
        write_post(counters[i], 16'd0, "counter cleared");
        expect_post(counters[i], 0, "counter after clear");
      end
      expect_collect();
    end

    // Widths and write replies
    cfg_access(1, REG_CARD_ID, 32'hffff_ffc5, value, status);
    if (status != 0 || value != 32'h05) fail($sformatf("CARD_ID write reply %0h status %0d", value, status));
    card_id = 6'h05;
    spr.card_id = 6'h05;
    tm.card_id = 6'h05;
    cfg_access(1, REG_TX_STALL_LIMIT, 32'hdead_beef, value, status);
    if (status != 0 || value != 32'h0000_beef) fail($sformatf("TX_STALL_LIMIT write reply %0h", value));
    cfg_write(REG_TX_STALL_LIMIT, 0);
    cfg_access(1, slice_reg(1, SREG_TIMEOUT), 32'h1234_5678, value, status);
    if (status != 0 || value != 32'h5678) fail($sformatf("TIMEOUT write reply %0h", value));
    cfg_access(1, slice_reg(2, SREG_LOSS + 12'd7), 32'h0001_0009, value, status);
    if (status != 0 || value != 32'h9) fail($sformatf("LOSS write reply %0h", value));
    cfg_expect(slice_reg(2, SREG_LOSS + 12'd7), 9, "LOSS[7] slice 2 after write");
    cfg_write(slice_reg(2, SREG_LOSS + 12'd7), 0);
    cfg_expect(slice_reg(1, SREG_TIMEOUT), 32'h5678, "TIMEOUT after write");
    cfg_expect(slice_reg(0, SREG_TIMEOUT), 1000, "TIMEOUT of another slice");
    cfg_access(1, slice_reg(3, SREG_LATE), 32'h8000_0001, value, status);
    if (status != 0 || value != 32'h8000_0001) fail($sformatf("LATE write reply %0h", value));
    cfg_write(slice_reg(3, SREG_LATE), 0);
    cfg_access(1, REG_SEQ_INJECT, 32'h0000_fe77, value, status);
    if (status != 0 || value != 32'h0000_0077 && value != 32'h0000_0177) fail($sformatf("SEQ_INJECT write reply %0h", value));
    cfg_write(REG_EGRESS_CELLS, 32'hfffffffe);
    cfg_expect(REG_EGRESS_CELLS, 32'hfffffffe, "EGRESS_CELLS after write");

    // Read-only and unknown addresses
    cfg_access(1, REG_ID, 32'h0, value, status);
    if (status != 2 || value != 32'h52535101) fail($sformatf("ID write: status %0d data %0h", status, value));
    cfg_access(1, slice_reg(3, SREG_FREE_SLOTS + 12'd1), 32'h0, value, status);
    if (status != 2 || value != 32) fail($sformatf("FREE_SLOTS write: status %0d data %0h", status, value));
    begin
      logic [15:0] bad [$];
      bad = '{16'h0004, 16'h0014, 16'h0026, 16'h0034, 16'h0044, 16'h1000, 16'h7001, 16'hc000, 16'hf010,
              16'h8004, 16'h8019, 16'h8024, 16'h8140, 16'hb0ff, 16'h8fff, 16'h9100 + 16'(16 * CLASSES)};
      foreach (bad[i]) begin
        cfg_access(i % 2, bad[i], 32'h55, value, status);
        if (status != 1 || value != 0) fail($sformatf("address %04h: status %0d data %0h, expected status 1", bad[i], status, value));
      end
    end
    cfg_access(0, 16'h8003, 32'h0, value, status);
    if (status != 0 || value != 0) fail($sformatf("CONTEXT_RESET read: status %0d data %0h, expected status 0 data 0", status, value));

    // Back-to-back accesses, in order, one register written then read
    for (int i = 0; i < 6; i++) begin
      tags.push_back(cfg_post(1, slice_reg(i % 4, SREG_WAIT_LIMIT), 32'(100 + i)));
      tags.push_back(cfg_post(0, slice_reg(i % 4, SREG_WAIT_LIMIT), 0));
    end
    foreach (tags[i]) begin
      cfg_wait(tags[i], value, status);
      if (status != 0 || value != 32'(100 + i / 2)) fail($sformatf("back-to-back access %0d: %0d status %0d", i, value, status));
    end
    set_timers(100, 8000, 0);
    lazy_expire = 1;

    // LOSS accesses in both frame parities: a one-cycle pause before an
    // access moves it to the other parity
    for (int i = 0; i < 8; i++) begin
      logic [15:0] address;
      address = slice_reg(i % 4, SREG_LOSS + 12'((i * 5 + 3) % (16 * CLASSES)));
      cycles(i % 2);
      cfg_access(1, address, 32'h0005_0100 + 32'(i), value, status);
      if (status != 0 || value != 32'h0100 + 32'(i)) fail($sformatf("LOSS write at %04h: reply %0h status %0d", address, value, status));
      cycles((i / 2) % 2);
      cfg_expect(address, 32'h0100 + 32'(i), "LOSS after write");
      cycles(1 - i % 2);
      cfg_access(1, address, 32'd0, value, status);
      if (status != 0 || value != 0) fail($sformatf("LOSS clear at %04h: reply %0h status %0d", address, value, status));
    end

    // Transmit credit counts written in quiet, then plane 1 held at zero
    // with cells queued until a write gives its credits back. The count is
    // zero when the write lands, so no cell starts in that cycle and the
    // reply is exact.
    wait_quiet(50);
    dut_tx_credit[0] = 7;
    cfg_access(1, REG_TX_CREDIT, 32'h0000_0107, value, status);
    if (status != 0 || value != 7) fail($sformatf("TX_CREDIT0 write reply %0h status %0d", value, status));
    cfg_expect(REG_TX_CREDIT, 7, "TX_CREDIT0 after write");
    dut_tx_credit[0] = 32;
    cfg_write(REG_TX_CREDIT, 32);
    dut_tx_credit[1] = 0;
    cfg_write(REG_TX_CREDIT + 16'd1, 0);
    for (int dest = 1; dest < 16; dest += 4) send_data(dest, 0);
    begin
      longint started;
      started = tx_started[1];
      cycles(200);
      if (tx_started[1] != started) fail("plane 1 started a cell with its credit count written to zero");
    end
    cfg_expect(REG_TX_CREDIT + 16'd1, 0, "TX_CREDIT1 written to zero");
    dut_tx_credit[1] = 32;
    cfg_access(1, REG_TX_CREDIT + 16'd1, 32'd32, value, status);
    if (status != 0 || value != 32) fail($sformatf("TX_CREDIT1 write reply %0d status %0d", value, status));
    check_point("transmit credits written", 200);
    if (spr.plane_queue[1].size() != 0) fail("plane 1 cells not sent after its credits were written back");

    // Counters written while they count
    fork
      loopback_traffic(400, 63);
      begin
        cycles(200);
        eg_at_post = egress_data_cells;
        tx_at_post = tx_started[1];
        begin
          logic [15:0] t1;
          logic [15:0] t2;
          t1 = cfg_post(1, REG_EGRESS_CELLS, 32'd5000);
          t2 = cfg_post(1, REG_TX_CELLS + 16'd1, 32'd7000);
          cfg_wait(t1, value, status);
          eg_at_reply = egress_data_cells;
          if (value < 5000 || value > 5001) fail($sformatf("EGRESS_CELLS write reply %0d", value));
          cfg_wait(t2, value, status);
          tx_at_reply = tx_started[1];
          if (value < 7000 || value > 7001) fail($sformatf("TX_CELLS1 write reply %0d", value));
        end
      end
    join
    wait_quiet(400);
    cfg_read(REG_EGRESS_CELLS, value);
    if (value < 5000 + egress_data_cells - eg_at_reply || value > 5000 + egress_data_cells - eg_at_post) begin
      fail($sformatf("EGRESS_CELLS after a write in traffic: %0d, expected %0d to %0d", value,
                     5000 + egress_data_cells - eg_at_reply, 5000 + egress_data_cells - eg_at_post));
    end
    cfg_read(REG_TX_CELLS + 16'd1, value);
    if (value < 7000 + tx_started[1] - tx_at_reply || value > 7000 + tx_started[1] - tx_at_post) begin
      fail($sformatf("TX_CELLS1 after a write in traffic: %0d, expected %0d to %0d", value,
                     7000 + tx_started[1] - tx_at_reply, 7000 + tx_started[1] - tx_at_post));
    end
    cfg_write(REG_EGRESS_CELLS, 32'(egress_data_cells));
    cfg_write(REG_TX_CELLS + 16'd1, 32'(tx_started[1]));

    // Card number change reaches the stamped source
    set_card(rand_range(1, 63));
    loopback_traffic(100, 63);
    check_all("configuration", 400);
    slice_register_cases();
  endtask

  // Slice registers after a second reset: reset values, widths, the
  // read-only and unlisted addresses of a slice, LOSS of every context in
  // both frame parities, and counters that count on from written values
  task automatic slice_register_cases();
      int          k;
    int          key;
    logic [11:0] unlisted [8];
    logic [31:0] value;
    logic [15:0] pattern;
    unlisted = '{12'h004, 12'h00f, 12'h019, 12'h024, 12'h0ff, 12'h120, 12'h1ff, 12'hfff};
    k = rand_range(0, 3);
    key = slice_key(k, 9);

    // Values away from reset, then a reset restores every register
    write_post(slice_reg(k, SREG_TICK_PRESCALE), 16'd5, "TICK_PRESCALE");
    write_post(slice_reg(k, SREG_LOSS + 12'd9), 16'h1234, "LOSS[9]");
    write_post(REG_TX_STALL_LIMIT, 16'd77, "TX_STALL_LIMIT");
    expect_collect();
    reset_dut(16);
    wait_init();
    expect_post(REG_CARD_ID, 0, "CARD_ID after a reset");
    expect_post(REG_TX_STALL_LIMIT, 0, "TX_STALL_LIMIT after a reset");
    expect_post(REG_SEQ_INJECT, 0, "SEQ_INJECT after a reset");
    for (int j = 0; j < 4; j++) begin
      expect_post(slice_reg(j, SREG_TIMEOUT), 1000, "TIMEOUT after a reset");
      expect_post(slice_reg(j, SREG_WAIT_LIMIT), 8000, "WAIT_LIMIT after a reset");
      expect_post(slice_reg(j, SREG_TICK_PRESCALE), 0, "TICK_PRESCALE after a reset");
    end
    expect_post(slice_reg(k, SREG_LOSS + 12'd9), 0, "LOSS[9] after a reset");
    expect_collect();
    check("registers after a second reset", 0, CHECK_SLICE | CHECK_SPINE);
    set_card(rand_range(1, 63));

    // Settings keep 16 bits, wide counters 32 and narrow counters 16
    write_expect_post(slice_reg(k, SREG_TIMEOUT), 32'hffff_a5c3, 32'h0000_a5c3, "TIMEOUT");
    write_expect_post(slice_reg(k, SREG_WAIT_LIMIT), 32'h1234_5a3c, 32'h0000_5a3c, "WAIT_LIMIT");
    write_expect_post(slice_reg(k, SREG_TICK_PRESCALE), 32'hcafe_0007, 32'h0000_0007, "TICK_PRESCALE");
    expect_post(slice_reg(k, SREG_TIMEOUT), 32'h0000_a5c3, "TIMEOUT after write");
    expect_post(slice_reg(k, SREG_WAIT_LIMIT), 32'h0000_5a3c, "WAIT_LIMIT after write");
    expect_post(slice_reg(k, SREG_TICK_PRESCALE), 32'h0000_0007, "TICK_PRESCALE after write");
    for (int i = 0; i < 5; i++) begin
      value = 32'h8000_0001 ^ (32'h0101_0101 << i);
      write_expect_post(slice_reg(k, SREG_RELEASED + 12'(i)), value, value, "wide counter");
      expect_post(slice_reg(k, SREG_RELEASED + 12'(i)), value, "wide counter after write");
    end
    for (int i = 0; i < 4; i++) begin
      value = 32'hffff_0000 | (32'h00a1 << i);
      write_expect_post(slice_reg(k, SREG_DROP_NO_SLOT + 12'(i)), value, value & 32'hffff, "narrow counter");
      expect_post(slice_reg(k, SREG_DROP_NO_SLOT + 12'(i)), value & 32'hffff, "narrow counter after write");
    end
    expect_collect();
    for (int p = 0; p < 4; p++) cfg_status(1, slice_reg(k, SREG_FREE_SLOTS + 12'(p)), 32'h5, 2'd2, 32'd32, "FREE_SLOTS");
    foreach (unlisted[i]) begin
      cfg_status(1, slice_reg(k, unlisted[i]), 32'hffff_ffff, 2'd1, 32'd0, "unlisted");
      cfg_status(0, slice_reg(k, unlisted[i]), 32'h0, 2'd1, 32'd0, "unlisted");
    end
    cfg_status(0, slice_reg(k, 12'h003), 32'h0, 2'd0, 32'd0, "CONTEXT_RESET read");

    // LOSS of every context, 16 bits, accesses alternating frame parity
    for (int c = 0; c < 16 * CLASSES; c++) begin
      pattern = 16'h1111 * 16'(c % 15 + 1) + 16'(c);
      cycles(c % 2);
      cfg_status(1, slice_reg(k, SREG_LOSS + 12'(c)), {16'h7700, pattern}, 2'd0, 32'(pattern), "LOSS");
    end
    for (int c = 0; c < 16 * CLASSES; c++) begin
      pattern = 16'h1111 * 16'(c % 15 + 1) + 16'(c);
      cycles((c + 1) % 2);
      cfg_status(0, slice_reg(k, SREG_LOSS + 12'(c)), 0, 2'd0, 32'(pattern), "LOSS");
    end

    // Back to zero, then counters that count on from written values
    for (int i = 0; i < 9; i++) write_post(slice_reg(k, SREG_RELEASED + 12'(i)), 16'd0, "counter cleared");
    for (int c = 0; c < 16 * CLASSES; c++) write_post(slice_reg(k, SREG_LOSS + 12'(c)), 16'd0, "LOSS cleared");
    write_post(slice_reg(k, SREG_TIMEOUT), 16'd1000, "TIMEOUT");
    write_post(slice_reg(k, SREG_WAIT_LIMIT), 16'd8000, "WAIT_LIMIT");
    write_post(slice_reg(k, SREG_TICK_PRESCALE), 16'd0, "TICK_PRESCALE");
    write_post(slice_reg(k, SREG_LOSS + 12'd9), 16'h00f0, "LOSS[9]");
    write_post(slice_reg(k, SREG_RELEASED), 16'hffff, "RELEASED");
    write_post(slice_reg(k, SREG_DROP_PLANE), 16'hffff, "DROP_PLANE");
    write_post(slice_reg(k, SREG_DROP_CLASS), 16'h0010, "DROP_CLASS");
    expect_collect();

    // Context 9 synchronises, cell 48 is lost and cell 52 on plane 0 skips
    // it by a mismatch. A cell on the wrong plane wraps DROP_PLANE, and two
    // of class 2 count on in DROP_CLASS.
    lazy_expire = 1;
    context_sync(k, 9, 40);
    wait_released("slice registers, context 9 synchronised", 400);
    void'(context_send(k, 9, 49, 0, 0));
    void'(context_send(k, 9, 52, 0, 20));
    begin
      cell_t wrong;
      wrong = tm.remote_cell(key);
      fabric_enqueue(3, wrong, KIND_PLANE, 4, 40);
      if (CLASSES < 4) begin
        for (int i = 0; i < 2; i++) void'(remote_send(key / 4 * 4 + CLASSES, 40, 0));
      end
    end
    wait_released("slice registers, mismatch", 400);
    wait_sent(20);
    expect_post(slice_reg(k, SREG_FREE_SLOTS), 32 - rsq.occupancy[k][0], "FREE_SLOTS0 with a cell held");
    expect_post(slice_reg(k, SREG_FREE_SLOTS + 12'd1), 32 - rsq.occupancy[k][1], "FREE_SLOTS1 with a cell held");
    expect_post(slice_reg(k, SREG_LOSS + 12'd9), 16'h00f0 + rsq.loss[key], "LOSS[9] counted on");
    expect_post(slice_reg(k, SREG_LOST_MISMATCH), rsq.lost_mismatch[k], "LOST_MISMATCH");
    expect_post(slice_reg(k, SREG_RELEASED), 32'h0000_ffff + rsq.released[k], "RELEASED counted on");
    expect_post(slice_reg(k, SREG_DROP_PLANE), 16'(16'hffff + 16'(drop_plane_expected[k])), "DROP_PLANE wrapped");
    expect_post(slice_reg(k, SREG_DROP_CLASS), 16'h0010 + rsq.drop_class[k], "DROP_CLASS counted on");
    expect_post(slice_reg(k, SREG_RESYNC), rsq.resyncs[k], "RESYNC");
    expect_collect();
    if (rsq.loss[key] != 1) fail($sformatf("slice registers: context 9 lost %0d cells in the model, expected 1", rsq.loss[key]));
    void'(context_send(k, 9, 50, 0, 0));
    void'(context_send(k, 9, 51, 0, 0));
    wait_released("slice registers, held cell released", 400);

    // Counters back to the model's counts for the checks that follow
    write_post(slice_reg(k, SREG_LOSS + 12'd9), 16'(rsq.loss[key]), "LOSS[9]");
    write_post(slice_reg(k, SREG_RELEASED), 16'(rsq.released[k]), "RELEASED");
    write_post(slice_reg(k, SREG_DROP_PLANE), 16'(drop_plane_expected[k]), "DROP_PLANE");
    write_post(slice_reg(k, SREG_DROP_CLASS), 16'(rsq.drop_class[k]), "DROP_CLASS");
    expect_collect();
    check_all("slice registers", 100);
  endtask

  // Resets in traffic, at minimum length, and the first cycle after them
  task automatic run_reset();
      loopback = 1;
    start_dut(100, 0);
    lazy_expire = 1;
    for (int round = 0; round < 3; round++) begin
      int length;
      logic [15:0] tag;
      logic [31:0] value;
      logic [1:0] status;

      // Random traffic of every kind, cut by the reset at a random cycle
      stop_traffic = 0;
      egress_ready_pct = rand_range(30, 100);
      for (int p = 0; p < 4; p++) fab_delay[p] = rand_range(0, 10);
      fork
        loopback_traffic(1000, 63);
      join_none
      remote_burst(4'b1111, 4, rand_range(20, 200), 0);
      cycles(rand_range(30, 500));
      stop_traffic = 1;
      length = round == 2 ? 40 : 16;
      @(posedge clk);
      reset_cell_kind = round % 2 == 0 ? 1 : 2;
      drive_rst_n <= 1'b0;
      repeat (length) @(posedge clk);
      tag = reset_cell_tag;
      drive_rst_n <= 1'b1;
      egress_ready_pct = 100;
      fab_delay = '{0, 0, 0, 0};

      // Initial receive credits: 32 in a row, same cycles for all, within 64 cycles
      wait_init();
      @(posedge clk);
      if (in_q.size() != 0 && in_beat == 0) fail("first ingress beat after initialisation did not move");
      cycles(100);
      for (int p = 0; p < 4; p++) begin
        for (int k = 0; k < 4; k++) begin
          if (credit_initial[p][k] != 32) fail($sformatf("plane %0d slice %0d returned %0d initial credits in 32 cycles", p, k, credit_initial[p][k]));
          if (credit_first[p][k] != credit_first[0][0]) fail("initial credits not in the same cycles for every plane and slice");
        end
      end
      if (credit_first[0][0] - reset_rise > 64) fail($sformatf("initial credits started %0d cycles after reset", credit_first[0][0] - reset_rise));
      if (round % 2 == 0) begin
        cfg_wait(tag, value, status);
        if (status != 0 || value != 32'h52535101) fail("read in the first cycle after initialisation failed");
      end
      for (int p = 0; p < 4; p++) cfg_expect(REG_TX_CREDIT + 16'(p), 32, "TX_CREDIT after reset");
      check($sformatf("after reset %0d", round), 0, CHECK_SLICE);
      set_card(rand_range(1, 63));
      set_timers(100, 8000, 0);
      stop_traffic = 0;
      loopback_traffic(100, 63);
      remote_burst(4'b1111, 4, 100, 0);
      check_all($sformatf("reset round %0d", round), 400);
    end
  endtask

  // ==========================================================================
  // Directed resynchronisation cases (Specification, section 9.2)
  // ==========================================================================

  localparam logic [5:0] CASE_CARD       = 6'd5;
  localparam int         CASE_TIMEOUT    = 40;
  localparam int         CASE_WAIT_LIMIT = 2000;

  // Cases by the run that takes them after its own traffic
  string case_names [$] = '{
    "fire_before_drain", "second_mark", "old_cell_unsynchronised", "old_cell_unseen_plane",
    "resync_full_bank", "late_strands_slot", "marks_reordered", "fire_phase", "epoch_skipped",
    "parity_epoch", "third_run", "older_run_late", "older_after_reset", "far_behind",
    "gather_phase", "far_ahead_idle", "far_jump_behind", "context_reset", "newest_run_order",
    "plane_loss_skew", "runs_lost_on_planes", "skip_append", "jump_append", "reset_decision",
    "stale_head_fire", "duplicate_strands_slot", "tx_credit_write_start", "egress_stall_wait",
    "egress_slow_wait", "egress_stall_short", "wait_limit_full_banks", "merge_round_robin"};
  string case_runs [$] = '{
    "timers", "timers", "resync", "resync",
    "timers", "loss", "resync", "resync", "resync",
    "config", "resync", "timers", "resync", "loss",
    "timers", "loss", "loss", "config", "resync",
    "loss", "resync", "reorder", "reorder", "config",
    "timers", "loss", "credits", "idle",
    "idle", "idle", "timers", "uneven"};

  longint case_arrival [longint];
  longint egress_open_from;
  longint egress_open_until;

  function automatic void case_fail(string text);
    if (!case_failed) case_reason = text;
    case_failed = 1;
    fail($sformatf("case %s: %s", case_name, text));
  endfunction

  // Context {source, class}
  function automatic int case_key(int source, int cls);
    return source * 4 + cls;
  endfunction

  // A sender restart steps the epoch of the context's cells by one, and a
  // run lost whole in the sender by two
  function automatic void case_new_run(int k);
    case_epoch[k] = case_epoch[k] + 2'd1;
  endfunction

  function automatic void case_lost_run(int k);
    case_epoch[k] = case_epoch[k] + 2'd2;
  endfunction

  // Cell seq of context k, in the current run or back runs before it
  function automatic cell_t case_cell(int k, int seq, int back = 0);
    cell_t c;
    c = tm.payload();
    c[1:0] = 2'(k % 4);
    c[7:2] = CASE_CARD;
    c[13:8] = 6'(k / 4);
    c[29:14] = 16'(seq);
    c[31:30] = case_epoch[k] - 2'(back);
    remote_key[k] = 1;
    return c;
  endfunction

  function automatic void case_send(cell_t c, int delay);
    fabric_enqueue(int'(c[15:14]), c, KIND_NORMAL, 4, delay);
  endfunction

  function automatic cell_t case_send_cell(int k, int seq, int delay);
    cell_t c;
    c = case_cell(k, seq);
    case_send(c, delay);
    return c;
  endfunction

  // Beat 0 of the cell at its plane port in the given cycle, on an idle plane
  function automatic void case_send_at(cell_t c, longint port);
    if (port - 1 - cyc < 2) case_fail($sformatf("cell seq %0d scheduled for cycle %0d too late", c[29:14], port));
    fabric_enqueue(int'(c[15:14]), c, KIND_NORMAL, 4, int'(port - 1 - cyc));
  endfunction

  // Timers that have expired in the design by now, given to the model
  task automatic case_timers(int n);
    cycles(n);
    void'(rsq.expire_all());
  endtask

  task automatic case_cfg(bit write, logic [15:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    logic [1:0] status;
    cfg_access(write, addr, wdata, rdata, status);
    if (status != 0) case_fail($sformatf("access to %04h answered with status %0d", addr, status));
  endtask

  // Released cells of context k from index from
  function automatic void case_context_released(int k, int from, ref cell_t cells [$]);
    cells.delete();
    for (int i = from; i < case_released.size(); i++) begin
      if (int'(cell_key(case_released[i])) == k) cells.push_back(case_released[i]);
    end
  endfunction

  // Cycle of beat 0 of a released cell at the egress port, or -1
  function automatic longint case_release_cycle(cell_t c);
    for (int i = 0; i < case_released.size(); i++) begin
      if (case_released[i][63:32] == c[63:32]) return case_released_at[i];
    end
    return -1;
  endfunction

  task automatic case_wait_release(cell_t c, int limit, output longint at);
    longint start;
    start = cyc;
    at = case_release_cycle(c);
    while (at < 0 && cyc - start < limit) begin
      @(posedge clk);
      at = case_release_cycle(c);
    end
    if (at < 0) case_fail($sformatf("cell seq %0d serial %0d not released within %0d cycles", c[29:14], c[63:32], limit));
  endtask

  // A new run of context k on cells first to last, until last has left
  task automatic case_synchronise(int k, int first, int last);
    cell_t cells [$];
    int    mark;
    longint start;
    mark = case_released.size();
    for (int s = first; s <= last; s++) void'(case_send_cell(k, s, 0));
    start = cyc;
    forever begin
      @(posedge clk);
      case_context_released(k, mark, cells);
      if (cells.size() > 0 && cells[$][29:14] == 16'(last)) break;
      if (cyc - start > 3000) begin
        case_fail($sformatf("setup: context %0d never released its cell %0d", k, last));
        return;
      end
    end
    for (int i = mark; i < case_released.size(); i++) begin
      if (int'(cell_key(case_released[i])) == k) frame_learn(k / 64, case_released_at[i], int'(case_released[i][15:14]));
    end
  endtask

  // No release for idle cycles and the fabric empty
  task automatic case_wait_quiet(int idle);
    int n;
    longint since;
    n = case_released.size();
    since = cyc;
    while (cyc - since < idle || tm.voq_cells() > 0) begin
      @(posedge clk);
      if (case_released.size() != n) begin
        n = case_released.size();
        since = cyc;
      end
    end
  endtask

  // The last wait of a case, before its reads and the check that gives the
  // model every timer decision: as case_wait_quiet, or, once the bench has
  // drained, until the model's releases have left, every credit is back and
  // the guard of wait_settled has passed with no release and no port activity
  task automatic case_settle(int idle);
    int n;
    longint since;
    bit     expired;
    longint guard;
    n = case_released.size();
    since = cyc;
    expired = 0;
    guard = idle;
    while (cyc - since < idle || tm.voq_cells() > 0) begin
      @(posedge clk);
      if (case_released.size() != n) begin
        n = case_released.size();
        since = cyc;
      end
      if (bench_drained()) begin
        if (!expired) begin
          guard = settle_guard(rsq.expire_all());
          expired = 1;
        end
        if (rsq.pending_releases() == 0 && credits_home() && cyc - since >= guard && cyc - last_activity >= guard) break;
      end
    end
  endtask

  // The released cells of context k from index from must be exactly the given cells, in order
  function automatic void case_expect_cells(int k, int from, cell_t wanted [$], string what);
    cell_t cells [$];
    case_context_released(k, from, cells);
    foreach (wanted[i]) wanted[i][31:30] = 2'b00;
    foreach (cells[i]) begin
      if (i >= wanted.size()) begin
        case_fail($sformatf("%s: extra cell seq %0d serial %0d released", what, cells[i][29:14], cells[i][63:32]));
        return;
      end
      if (cells[i] !== wanted[i] && cells[i][511:32] === wanted[i][511:32] && cells[i][29:0] === wanted[i][29:0]) begin
        case_fail($sformatf("%s: seq %0d at position %0d released with header bits 31:30 = %b, expected 00", what,
                            cells[i][29:14], i, cells[i][31:30]));
        return;
      end
      if (cells[i] !== wanted[i]) begin
        case_fail($sformatf("%s: released seq %0d serial %0d at position %0d, expected seq %0d serial %0d", what,
                            cells[i][29:14], cells[i][63:32], i, wanted[i][29:14], wanted[i][63:32]));
        return;
      end
    end
    if (cells.size() < wanted.size()) begin
      case_fail($sformatf("%s: cell seq %0d serial %0d never released", what, wanted[cells.size()][29:14],
                          wanted[cells.size()][63:32]));
    end
  endfunction

  task automatic case_expect_free(string what);
    logic [31:0] value;
    for (int p = 0; p < 4; p++) begin
      case_cfg(0, 16'(16'h8020 + p), 0, value);
      if (value != 32) case_fail($sformatf("%s: FREE_SLOTS%0d of slice 0 reads %0d, expected 32", what, p, value));
    end
  endtask

  // ==========================================================================
  // Decision and append cycles, from the ports
  // ==========================================================================

  // The slice frame (Specification, sections 3.4 and 3.5): beat 0 of a
  // released cell reaches the egress port 5 cycles after its pick, which
  // is made in frame cycle 1 for planes 0 and 2 and in 3 for planes 1 and 3
  function automatic void frame_learn(int k, longint beat0, int plane);
    longint pick;
    int     phase;
    pick = beat0 - 5;
    phase = int'(((longint'(plane % 2 == 0 ? 1 : 3) - pick) % 4 + 4) % 4);
    if (case_frame[k] < 0) case_frame[k] = phase;
    else if (case_frame[k] != phase) case_fail($sformatf("slice %0d frame: pick in cycle %0d for plane %0d does not fit the frame", k, pick, plane));
  endfunction

  function automatic int frame_of(int k, longint x);
    return int'((x + longint'(case_frame[k])) % 4);
  endfunction

  // Banks 0 and 2 write in frame cycles 0 and 1, banks 1 and 3 in 2 and 3
  function automatic bit bank_writes(int f, int plane);
    return plane % 2 == 0 ? f < 2 : f >= 2;
  endfunction

  // Append cycle of a cell whose beat 0 was at its plane port in cycle port
  // (Specification, Tables 3 to 5): rows 0 and 1 ready 4 and 6 cycles later,
  // each written in the bank's next free write cycle, and the append in the
  // plane's append frame cycle after the row 1 write
  function automatic longint append_cycle(int k, longint port, int plane);
    int     append_frame [4] = '{2, 0, 3, 1};
    longint row0;
    longint row1;
    longint x;
    row0 = port + 4;
    while (!bank_writes(frame_of(k, row0), plane)) row0++;
    row1 = port + 6 > row0 ? port + 6 : row0 + 1;
    while (!bank_writes(frame_of(k, row1), plane)) row1++;
    x = row1 + 1;
    while (frame_of(k, x) != append_frame[plane]) x++;
    return x;
  endfunction

  // Port cycle for beat 0 of a cell of the plane whose append falls in the given cycle
  function automatic longint port_for_append(int k, longint append, int plane);
    for (longint t = append - 6; t > append - 20; t--) begin
      if (append_cycle(k, t, plane) == append) return t;
    end
    case_fail($sformatf("no port cycle appends to plane %0d in cycle %0d", plane, append));
    return append - 8;
  endfunction

  // A port cycle at or after from that has the offset of base modulo 32
  function automatic longint aligned(longint base, longint from);
    return base + 32 * ((from - base) / 32 + 1);
  endfunction

  // Skip of E on the timer with the loss wait started by cell E + 1 alone
  // on plane 1: returns the decision cycle less the port cycle of E + 1.
  // E + 1 is picked in the next cycle, so its beat 0 leaves 6 cycles after
  // the decision.
  task automatic case_skip_delay(int x, int seq, output longint port, output longint delay);
    cell_t  c;
    longint at;
    port = cyc + 8;
    c = case_cell(x, seq);
    case_send_at(c, port);
    case_wait_release(c, 2000, at);
    delay = at - 6 - port;
    $display("NOTE %s: skip of %0d on the timer decided %0d cycles after beat 0 of %0d at the port", case_name, seq - 1, delay, seq);
  endtask

  task automatic case_read_counters(output logic [31:0] late, output logic [31:0] lost_timeout);
    case_cfg(0, 16'h8013, 0, late);
    case_cfg(0, 16'h8012, 0, lost_timeout);
  endtask

  // ==========================================================================
  // Cases of Table 14a: an append or a register write in a decision cycle
  // ==========================================================================

  // Synchronised at E = 8 with cell 9 queued on plane 1, the loss wait
  // expires, and cell 8 is appended to plane 0 in the decision cycle of the
  // skip on the timer. It is linked with a check mark behind the new E and
  // dropped at the next pick of its phase.
  task automatic case_skip_append();
    int x;
    int mark;
    longint port5;
    longint delay;
    longint port9;
    longint port8;
    longint decision;
    longint at9;
    logic [31:0] late [2];
    logic [31:0] lost [2];
    cell_t c8;
    cell_t c9;
    cell_t wanted [$];
    x = case_key(1, 0);
    case_synchronise(x, 0, 3);
    if (case_failed) return;

    // Decision cycle of a skip, with 4 lost and 5 alone
    case_skip_delay(x, 5, port5, delay);
    for (int s = 6; s < 8; s++) wanted.push_back(case_send_cell(x, s, 0));
    case_wait_quiet(60);
    case_read_counters(late[0], lost[0]);
    if (case_failed) return;

    // The same wait for 9, and 8 timed into its decision cycle
    mark = case_released.size();
    port9 = aligned(port5, cyc + 8);
    decision = port9 + delay;
    port8 = port_for_append(0, decision, 0);
    c9 = case_cell(x, 9);
    c8 = case_cell(x, 8);
    case_send_at(c9, port9);
    case_send_at(c8, port8);
    while (cyc < port9 + 4) @(posedge clk);
    void'(rsq.expire(x));
    case_wait_release(c9, 2000, at9);
    if (case_failed) return;
    if (!case_arrival.exists(longint'(c8[63:32]))) begin
      case_fail("cell 8 never reached the slice");
    end else if (append_cycle(0, case_arrival[longint'(c8[63:32])], 0) != at9 - 6) begin
      case_fail($sformatf("cell 8 appended in cycle %0d, the skip of 8 decided in cycle %0d: not the decision cycle",
                          append_cycle(0, case_arrival[longint'(c8[63:32])], 0), at9 - 6));
    end else begin
      $display("NOTE %s: cell 8 appended in cycle %0d, the decision cycle of the skip", case_name, at9 - 6);
    end
    case_settle(CASE_TIMEOUT * 8);
    wanted.delete();
    wanted.push_back(c9);
    case_expect_cells(x, mark, wanted, "cell 8 appended in the decision cycle of its skip");
    case_read_counters(late[1], lost[1]);
    if (late[1] - late[0] != 1) case_fail($sformatf("LATE counted %0d, expected 1 for cell 8", late[1] - late[0]));
    if (lost[1] - lost[0] != 1) case_fail($sformatf("LOST_TIMEOUT counted %0d, expected 1 for the skip of 8", lost[1] - lost[0]));
    case_expect_free("after cell 8");
  endtask

  // E = 3 with cell 1027 queued on plane 3, and cell 1029 appended to plane
  // 1 in the decision cycle of the far jump, with cell 1028 lost. The
  // append's raise of M counts against the new E, so 1028 is skipped on
  // the timer and 1029 leaves.
  task automatic case_jump_append();
    int x;
    int y;
    int mark;
    longint port;
    longint delay;
    longint at;
    longint port27;
    longint port29;
    longint decision;
    logic [31:0] late [2];
    logic [31:0] lost [2];
    cell_t c;
    cell_t wanted [$];
    x = case_key(1, 0);
    y = case_key(2, 0);
    case_synchronise(x, -1, 2);
    case_synchronise(y, -1, 2);
    if (case_failed) return;

    // Decision cycle of a jump of another context of the slice: the jump
    // releases its head, whose beat 0 leaves 4 cycles after the decision
    port = cyc + 8;
    c = case_cell(y, 1027);
    case_send_at(c, port);
    case_wait_release(c, 2000, at);
    delay = at - 4 - port;
    $display("NOTE %s: jump decided %0d cycles after beat 0 of its head at the port", case_name, delay);
    case_wait_quiet(60);
    case_read_counters(late[0], lost[0]);
    if (case_failed) return;

    mark = case_released.size();
    port27 = aligned(port, cyc + 8);
    decision = port27 + delay;
    port29 = port_for_append(0, decision, 1);
    wanted.push_back(case_cell(x, 1027));
    wanted.push_back(case_cell(x, 1029));
    case_send_at(wanted[0], port27);
    case_send_at(wanted[1], port29);
    case_wait_release(wanted[0], 2000, at);
    if (case_failed) return;
    if (!case_arrival.exists(longint'(wanted[1][63:32]))) begin
      case_fail("cell 1029 never reached the slice");
    end else if (append_cycle(0, case_arrival[longint'(wanted[1][63:32])], 1) != at - 4) begin
      case_fail($sformatf("cell 1029 appended in cycle %0d, the jump to 1027 decided in cycle %0d: not the decision cycle",
                          append_cycle(0, case_arrival[longint'(wanted[1][63:32])], 1), at - 4));
    end else begin
      $display("NOTE %s: cell 1029 appended in cycle %0d, the decision cycle of the jump", case_name, at - 4);
    end
    case_settle(CASE_TIMEOUT * 12);
    case_expect_cells(x, mark, wanted, "cell 1029 appended in the decision cycle of a far jump");
    case_read_counters(late[1], lost[1]);
    if (late[1] != late[0]) case_fail($sformatf("LATE counted %0d, expected none", late[1] - late[0]));
    if (lost[1] - lost[0] != 1) case_fail($sformatf("LOST_TIMEOUT counted %0d, expected 1 for cell 1028", lost[1] - lost[0]));
    case_expect_free("after the jump");
    if (!case_failed) case_jump_checks(x);
  endtask

  // The far jump again, from E = 1030: cells 1032 to 1085 of the run are
  // linked ahead of E on planes 0 and 1, 2056 behind them on plane 0, and
  // 2055 is lost. The jump to 2054 marks both queues, and each pick of a
  // marked queue's phase then drops one cell behind E until the marks
  // clear, while the loss wait of 2055 runs from the jump. Cell 2060 is
  // appended to plane 0 in the decision cycle of one of these checks.
  // Neither the checks nor that append restart the wait (Specification,
  // section 3.8), so 2055 is skipped on the timer within one scanner round
  // of TIMEOUT after the jump. TIMEOUT is 100 ticks here, so that the loss
  // wait that the cells ahead of 1030 start does not expire before the jump.
  localparam int CHECKS_BEHIND  = 14;
  localparam int CHECKS_TIMEOUT = 100;

  task automatic case_jump_checks(int x);
    int mark;
    longint at;
    longint jump;
    longint target;
    longint append;
    longint gap;
    logic [31:0] value;
    logic [31:0] late [2];
    logic [31:0] lost [2];
    cell_t head;
    cell_t after;
    cell_t extra;
    cell_t wanted [$];
    case_cfg(1, slice_reg(0, SREG_TIMEOUT), CHECKS_TIMEOUT, value);
    // Every scan visit has taken the new limit
    cycles(40);
    case_read_counters(late[0], lost[0]);
    if (case_failed) return;

    // Cells behind the jump, then the jump's head on plane 2
    mark = case_released.size();
    for (int i = 0; i < CHECKS_BEHIND; i++) begin
      void'(case_send_cell(x, 1032 + 4 * i, 0));
      void'(case_send_cell(x, 1033 + 4 * i, 0));
    end
    after = case_send_cell(x, 2056, 0);
    head = case_cell(x, 2054);
    case_send_at(head, cyc + 4 * CHECKS_BEHIND + 12);
    case_wait_release(head, 400, at);
    if (case_failed) return;

    // The jump releases its head, whose beat 0 leaves 4 cycles after the
    // decision. The checks of plane 0 take every decision cycle of its phase
    // from jump + 4 until its mark clears, and 2060 is timed to the 13th.
    jump = at - 4;
    target = jump + 4 * (CHECKS_BEHIND - 1);
    extra = case_cell(x, 2060);
    case_send_at(extra, port_for_append(0, target, 0));
    case_wait_release(after, CHECKS_TIMEOUT + 200, at);
    if (case_failed) return;
    if (!case_arrival.exists(longint'(extra[63:32]))) begin
      case_fail("cell 2060 never reached the slice");
    end else begin
      append = append_cycle(0, case_arrival[longint'(extra[63:32])], 0);
      if (append != target) case_fail($sformatf("cell 2060 appended in cycle %0d, not in the check of cycle %0d", append, target));
    end

    // The count of the wait reaches TIMEOUT at jump + TIMEOUT, and the
    // scanner sees it within 32 cycles. The skip is picked within 4 cycles
    // and decided in the next, and 2056 is picked in the cycle after, 5
    // cycles before its beat 0.
    gap = at - (jump + 4);
    $display("NOTE %s: 2056 left %0d cycles after the jump's head, TIMEOUT %0d", case_name, gap, CHECKS_TIMEOUT);
    if (gap < CHECKS_TIMEOUT + 4 || gap > CHECKS_TIMEOUT + 40) begin
      case_fail($sformatf("2056 left %0d cycles after the jump's head, expected %0d to %0d: the loss wait did not run from the jump",
                          gap, CHECKS_TIMEOUT + 4, CHECKS_TIMEOUT + 40));
    end
    for (int s = 2057; s < 2060; s++) wanted.push_back(case_send_cell(x, s, 0));
    wanted.push_front(after);
    wanted.push_front(head);
    wanted.push_back(extra);
    case_cfg(1, slice_reg(0, SREG_TIMEOUT), CASE_TIMEOUT, value);
    case_settle(CASE_TIMEOUT * 12);
    case_expect_cells(x, mark, wanted, "cells left behind a jump, with an append in a check");
    case_read_counters(late[1], lost[1]);
    if (late[1] - late[0] != 2 * CHECKS_BEHIND) begin
      case_fail($sformatf("LATE counted %0d, expected %0d for the cells behind the jump", late[1] - late[0], 2 * CHECKS_BEHIND));
    end
    if (lost[1] - lost[0] != 1) case_fail($sformatf("LOST_TIMEOUT counted %0d, expected 1 for cell 2055", lost[1] - lost[0]));
    case_expect_free("after the checks");
  endtask

  // Synchronised at E with E + 1 queued on plane 1 and the loss wait
  // expired, a write to CONTEXT_RESET takes effect in the decision cycle of
  // the skip of E. The skip is counted, the reset wins over its write-back,
  // and E + 1 is then stale. The write's path to the slice is not given at
  // the ports, so the write moves by two cycles a try: a reset before the
  // decision leaves the skip uncounted, one after it lets E + 1 leave, and
  // only the decision cycle gives a counted skip and E + 1 dropped.
  task automatic case_reset_decision();
    int x;
    int source;
    int lead;
    int base;
    int mark;
    int last_way;
    longint port5;
    longint delay;
    longint port9;
    longint decision;
    logic [31:0] late [2];
    logic [31:0] lost [2];
    logic [31:0] value;
    logic [15:0] tag;
    logic [1:0]  status;
    cell_t c9;
    cell_t cells [$];
    cell_t wanted [$];
    x = case_key(1, 0);
    source = x / 4 % 16;
    case_synchronise(x, 0, 3);
    if (case_failed) return;
    case_skip_delay(x, 5, port5, delay);
    for (int s = 6; s < 8; s++) void'(case_send_cell(x, s, 0));
    case_wait_quiet(60);
    lead = 16;
    base = 8;
    last_way = 0;
    for (int attempt = 0; attempt < 8; attempt++) begin
      int way;
      case_read_counters(late[0], lost[0]);
      if (case_failed) return;
      mark = case_released.size();
      port9 = aligned(port5, cyc + 8);
      decision = port9 + delay;
      c9 = case_cell(x, base + 1);
      case_unchecked_key = x;
      case_send_at(c9, port9);
      in_hold_until = decision - lead;
      tag = cfg_post(1, 16'h8003, 32'(source));
      cfg_wait(tag, value, status);
      in_hold_until = 0;
      if (status != 0) begin
        case_fail($sformatf("CONTEXT_RESET write answered with status %0d", status));
        case_unchecked_key = -1;
        return;
      end
      cycles(CASE_TIMEOUT * 4);
      case_read_counters(late[1], lost[1]);
      case_context_released(x, mark, cells);

      // Outcome, and the model brought to it: 1 before, 2 in, 3 after the decision cycle
      if (cells.size() > 0) begin
        way = 3;
        void'(rsq.expire(x));
        void'(rsq.release_queue[x].pop_front());
      end else if (lost[1] - lost[0] == 1) begin
        way = 2;
        void'(rsq.expire(x, 0));
      end else begin
        way = 1;
      end
      rsq.context_reset(0, source);
      case_unchecked_key = -1;
      $display("NOTE %s: try %0d, write held to cycle %0d, %s the decision cycle %0d", case_name, attempt,
               decision - lead, way == 1 ? "before" : way == 2 ? "in" : "after", decision);

      // Cells of a new run
      case_new_run(x);
      mark = case_released.size();
      wanted.delete();
      for (int s = 0; s < 8; s++) wanted.push_back(case_send_cell(x, base + 32 + s, 0));
      case_wait_quiet(100);
      if (way == 2) begin
        case_expect_cells(x, mark, wanted, "new run after the context reset");
        if (late[1] - late[0] != 1) case_fail($sformatf("LATE counted %0d, expected 1 for cell %0d", late[1] - late[0], base + 1));
        case_expect_free("after the context reset");
        return;
      end
      if (last_way != 0 && last_way != way) begin
        case_fail($sformatf("the reset never took effect in the decision cycle, try %0d", attempt));
        return;
      end
      last_way = way;
      lead = way == 1 ? lead - 2 : lead + 2;
      base = base + 40;
    end
    case_fail("the reset never took effect in the decision cycle within eight tries");
  endtask

  // After a slice reset, run 0's cell 6 on plane 2, then run 1 from 99 with
  // 102 first on plane 2. No pick is made until the fire on TIMEOUT,
  // because egress is held with the merge's buffer full of another slice's
  // cells, and run 1's cells 99 to 101 stay in the fabric. Egress then lets
  // one cell go, so the slot after it fires the context while 6 is still
  // queued, and the next slot goes to another slice's cell, which fills the
  // buffer again. Run 2's cells 500 to 503 then arrive, one per plane, and
  // the stale head 6 hides 102, a cell of epoch C. A read of FREE_SLOTS2 at
  // that point shows 6, 102 and 502 queued. The slot after the opening is
  // in pick phase {1, 3} for one offset of the opening in the frame, which
  // the case finds by trying each, with a slice reset before each try.
  task automatic case_stale_head_fire();
    int x;
    int z;
    int w;
    int mark;
    logic [31:0] value;
    logic [31:0] late;
    logic [15:0] tag;
    logic [1:0]  status;
    cell_t wanted [$];
    x = case_key(1, 0);
    z = case_key(17, 0);
    w = case_key(18, 0);
    for (int offset = 0; offset < 4; offset++) begin
      if (offset > 0) case_start();
      // The stale head is one that a pick acts on, so WAIT_LIMIT does not
      // count while it waits for a pick, and the fire comes on TIMEOUT
      set_timers(600, 4000, 0);
      case_synchronise(z, 0, 3);
      case_synchronise(w, 0, 3);
      if (case_failed) return;
      case_unchecked_key = x;
      mark = case_released.size();
      wanted.delete();

      // Egress held until the merge's buffer is full of cells of slice 1
      egress_hold_low = 1;
      for (int s = 4; s < 16; s++) void'(case_send_cell(z, s, 0));
      cycles(200);
      void'(case_send_cell(w, 4, 0));

      // Run 0's cell 6 and run 1's cell 102 on plane 2, until the fire is due
      void'(case_send_cell(x, 6, 0));
      cycles(20);
      case_new_run(x);
      wanted.push_back(case_send_cell(x, 102, 0));
      cycles(600 + 120);

      // One cell out of egress, in a cycle of the given offset in the frame
      egress_open_from = cyc + 8 + (offset - (cyc + 8 - reset_rise) % 4 + 4) % 4;
      egress_open_until = egress_open_from + 2;
      cycles(80);

      // The model drops cell 6 at once, so it takes the fire here
      void'(rsq.expire(x));

      // Run 1's cells that waited, then run 2
      for (int s = 99; s < 102; s++) void'(case_send_cell(x, s, 0));
      cycles(40);
      case_new_run(x);
      for (int s = 500; s < 504; s++) wanted.push_back(case_send_cell(x, s, 0));
      cycles(40);
      tag = cfg_post(0, 16'h8022, 0);
      cycles(20);
      egress_hold_low = 0;
      cfg_wait(tag, value, status);
      case_wait_quiet(300);
      case_unchecked_key = -1;
      rsq.release_queue[x].delete();
      $display("NOTE %s: opening at frame offset %0d, FREE_SLOTS2 %0d with run 2 queued", case_name, offset, value);
      if (value == 29) begin
        case_expect_cells(x, mark, wanted, "fire held while a stale head hides a cell of epoch C");
        case_cfg(0, 16'h8013, 0, late);
        if (late != 4) case_fail($sformatf("LATE reads %0d, expected 4 (cells 6 and 99 to 101)", late));
        case_expect_free("after run 2");
        return;
      end
    end
    case_fail("no opening of egress fired the context with cell 6 still queued");
  endtask

  // Review case F3: a parity error makes the cell that reads it the first
  // cell of a new run, whose epoch is one ahead, with the sequence unbroken
  task automatic case_parity_epoch();
    int dest;
    int cls;
    logic [15:0] first;
    logic [1:0]  epoch;
    dest = 9;
    cls = 1;
    case_tx_cells.delete();
    case_record_tx = 1;
    for (int n = 0; n < 8; n++) send_data(dest, cls);
    begin
      longint start;
      start = cyc;
      while (case_tx_cells.size() < 8 && cyc - start < 4000) @(posedge clk);
    end
    cfg_write(REG_SEQ_INJECT, 32'(256 + dest * 4 + cls));
    for (int n = 0; n < 8; n++) send_data(dest, cls);
    begin
      longint start;
      start = cyc;
      while (case_tx_cells.size() < 16 && cyc - start < 4000) @(posedge clk);
    end
    case_record_tx = 0;
    if (case_tx_cells.size() != 16) begin
      case_fail($sformatf("%0d of 16 cells left on the planes", case_tx_cells.size()));
      return;
    end
    first = case_tx_cells[0][29:14];
    foreach (case_tx_cells[i]) if (16'(case_tx_cells[i][29:14] - first) > 16'd15) first = case_tx_cells[i][29:14];
    foreach (case_tx_cells[i]) if (16'(case_tx_cells[i][29:14] - first) == 16'd0) epoch = case_tx_cells[i][31:30];
    foreach (case_tx_cells[i]) begin
      int n;
      n = int'(16'(case_tx_cells[i][29:14] - first));
      if (n > 15) case_fail($sformatf("cell seq %0d outside the 16 stamped", case_tx_cells[i][29:14]));
      else if (case_tx_cells[i][31:30] != (n <= 8 ? epoch : epoch + 2'd1))
        case_fail($sformatf("cell %0d of the flow carries epoch %0d, expected %0d", n, case_tx_cells[i][31:30],
                            n <= 8 ? epoch : epoch + 2'd1));
    end
  endtask

  // ==========================================================================
  // Cases of Table 14
  // ==========================================================================

  // An old cell linked before a new run's first cell, with no pick until the resync
  // timer has run out: the old cell may leave first or be dropped, never after
  // a cell of the new run
  task automatic case_fire_before_drain();
    int x;
    int y;
    int mark;
    cell_t old_cell;
    cell_t fresh [$];
    cell_t cells [$];
    x = case_key(1, 0);
    y = case_key(2, 0);
    case_synchronise(x, 1, 7);
    case_synchronise(y, 1, 7);
    if (case_failed) return;
    mark = case_released.size();
    egress_hold_low = 1;
    for (int s = 8; s < 16; s++) void'(case_send_cell(y, s, 0));
    cycles(60);
    old_cell = case_send_cell(x, 8, 0);
    old_cell[31:30] = 2'b00;
    cycles(30);
    case_new_run(x);
    fresh.push_back(case_send_cell(x, 1, 0));
    case_timers(CASE_TIMEOUT * 4);
    egress_hold_low = 0;
    for (int s = 2; s <= 8; s++) fresh.push_back(case_send_cell(x, s, 0));
    case_settle(300);
    case_context_released(x, mark, cells);
    if (cells.size() > 0 && cells[0] === old_cell) fresh.push_front(old_cell);
    case_expect_cells(x, mark, fresh, "new run after an old cell");
    if (!case_failed) case_fire_after_drain();
  endtask

  // Context 24 of the slice, synchronised at E = 8 on all four planes: old
  // cells 9 and 10 are queued on planes 1 and 2, the new run's 101 to 103
  // behind them and on plane 3, and then 100 on plane 0, so every plane has
  // shown the new run. The drain skips 8 and releases 9 and 10, and the fire
  // is then due in either phase. The context is picked again at the next
  // pick after that of 10 (Specification, section 3.5), for the fire, and
  // at the pick after it for 100, which is of the phase of 10, so beat 0 of
  // 100 leaves 4 cycles after that of 10.
  task automatic case_fire_after_drain();
    int z;
    int mark;
    longint at_old;
    longint at_new;
    cell_t wanted [$];
    z = case_key(12, 0);
    case_synchronise(z, 0, 7);
    if (case_failed) return;
    mark = case_released.size();
    wanted.push_back(case_send_cell(z, 9, 0));
    wanted.push_back(case_send_cell(z, 10, 0));
    case_new_run(z);
    wanted.push_back(case_cell(z, 100));
    for (int s = 101; s <= 103; s++) wanted.push_back(case_send_cell(z, s, 0));
    case_send(wanted[2], 24);
    case_wait_release(wanted[2], 400, at_new);
    if (case_failed) return;
    at_old = case_release_cycle(wanted[1]);
    $display("NOTE %s: 100 left %0d cycles after old cell 10", case_name, at_new - at_old);
    if (at_old < 0) case_fail("old cell 10 never released");
    else if (at_new - at_old != 4) case_fail($sformatf("100 left %0d cycles after old cell 10, expected 4: the fire was not picked at the next pick", at_new - at_old));
    case_settle(300);
    case_expect_cells(z, mark, wanted, "new run on four planes after the drain");
  endtask

  // A restart whose first cells on planes 2 and 3 are lost, the one on plane 0
  // arriving around the timer fire: no delivered cell of the new run is lost
  task automatic case_second_mark();
    int keys [$];
    cell_t wanted [8][$];
    int marks [$];
    for (int i = 0; i < 8; i++) keys.push_back(case_key(i * 8 + 1, 0));
    foreach (keys[i]) case_synchronise(keys[i], 1, 7);
    if (case_failed) return;
    foreach (keys[i]) marks.push_back(case_released.size());
    foreach (keys[i]) begin
      case_new_run(keys[i]);
      wanted[i].push_back(case_send_cell(keys[i], 1, 0));
      wanted[i].push_back(case_send_cell(keys[i], 4, CASE_TIMEOUT - 8 + i * 3));
      for (int s = 5; s <= 8; s++) wanted[i].push_back(case_send_cell(keys[i], s, CASE_TIMEOUT + 40));
    end
    case_settle(300);
    foreach (keys[i]) begin
      if (!case_failed) case_expect_cells(keys[i], marks[i], wanted[i], $sformatf("mark 4 sent %0d cycles after mark 1", CASE_TIMEOUT - 8 + i * 3));
    end
  endtask

  // After a reset, an old cell ahead of the new run's first cell is taken
  // as a candidate: it must not be released
  task automatic case_old_cell_unsynchronised();
    int x;
    int mark;
    cell_t fresh [$];
    x = case_key(1, 0);
    mark = case_released.size();
    void'(case_send_cell(x, 2, 0));
    cycles(30);
    case_new_run(x);
    fresh.push_back(case_send_cell(x, 1, 0));
    case_timers(CASE_TIMEOUT * 4);
    for (int s = 2; s <= 8; s++) fresh.push_back(case_send_cell(x, s, 0));
    case_settle(300);
    case_expect_cells(x, mark, fresh, "new run after a reset with an old cell linked");
  endtask

  // An old cell arrives after the fire on the plane whose first cell was lost:
  // it must not be released among the new run
  task automatic case_old_cell_unseen_plane();
    int x;
    int mark;
    cell_t old_cell;
    cell_t fresh [$];
    x = case_key(1, 0);
    case_synchronise(x, 1, 7);
    if (case_failed) return;
    mark = case_released.size();
    case_new_run(x);
    for (int s = 1; s <= 3; s++) fresh.push_back(case_send_cell(x, s, 0));
    case_timers(CASE_TIMEOUT * 4);
    old_cell = case_cell(x, 8, 1);
    case_send(old_cell, 0);
    cycles(20);
    void'(case_cell(x, 4));
    for (int s = 5; s <= 8; s++) fresh.push_back(case_send_cell(x, s, 0));
    case_settle(300);
    case_expect_cells(x, mark, fresh, "new run with an old cell on the unseen plane");
  endtask

  // After a reset, the first cell on plane 1 waits in the fabric because bank 1
  // is full of another context's cells: the resync must not fire on CASE_TIMEOUT
  task automatic case_resync_full_bank();
    int x;
    int y;
    int mark;
    cell_t fresh [$];
    x = case_key(1, 0);
    y = case_key(2, 0);
    mark = case_released.size();
    egress_hold_low = 1;
    for (int n = 0; n < 40; n++) void'(case_send_cell(y, 4 * n + 1, 0));
    cycles(200);
    for (int s = 1; s <= 8; s++) fresh.push_back(case_send_cell(x, s, 0));
    cycles(CASE_TIMEOUT * 6);
    egress_hold_low = 0;
    case_settle(300);
    case_expect_cells(x, mark, fresh, "new context with its plane 1 cell held by credits");
  endtask

  // A duplicate of an old cell into an idle flow: it must be dropped and its
  // slot and credit returned
  task automatic case_late_strands_slot();
    int x;
    logic [31:0] value;
    x = case_key(1, 0);
    case_synchronise(x, 1, 8);
    if (case_failed) return;
    void'(case_send_cell(x, 6, 0));
    case_settle(400);
    case_cfg(0, 16'h8022, 0, value);
    if (value != 32) case_fail($sformatf("late cell 6 still holds a slot: FREE_SLOTS2 of slice 0 reads %0d, expected 32", value));
    case_cfg(0, 16'h8013, 0, value);
    if (value != 1 && !case_failed) case_fail($sformatf("LATE of slice 0 reads %0d, expected 1", value));
  endtask

  // A restart just behind E whose first cells arrive out of order across planes:
  // every cell of the new run must be released
  task automatic case_marks_reordered();
    int x;
    int mark;
    cell_t fresh [$];
    cell_t first_mark;
    x = case_key(1, 0);
    case_synchronise(x, 1, 7);
    if (case_failed) return;
    mark = case_released.size();
    case_new_run(x);
    first_mark = case_cell(x, 7);
    fresh.push_back(first_mark);
    fresh.push_back(case_send_cell(x, 8, 0));
    case_send(first_mark, 20);
    fresh.push_back(case_send_cell(x, 9, 30));
    fresh.push_back(case_send_cell(x, 10, 30));
    for (int s = 11; s <= 14; s++) fresh.push_back(case_send_cell(x, s, 40));
    case_settle(300);
    case_expect_cells(x, mark, fresh, "new run with its marks reordered across planes");
  endtask

  // Review case F1: old cells of E to E + 4 are queued on all four planes when
  // every plane has shown the new run, so the fire is due in both pick
  // phases. The fire must wait for the drain in the phase of E mod 4.
  task automatic case_fire_phase();
    int x;
    int y;
    int mark;
    int back [$];
    int seqs [$];
    cell_t wanted [$];
    x = case_key(1, 0);
    y = case_key(2, 0);
    case_synchronise(x, 2993, 3000);
    case_synchronise(y, 1, 7);
    if (case_failed) return;
    mark = case_released.size();
    egress_hold_low = 1;
    for (int s = 8; s < 16; s++) void'(case_send_cell(y, s, 0));
    cycles(60);
    case_new_run(x);
    // Arrival order of the review: O3002 O3003 N3006 O3004 N3004 N3010 O3001 O3005 N3008 N3003 N3007 N3005 N3009
    seqs = '{3002, 3003, 3006, 3004, 3004, 3010, 3001, 3005, 3008, 3003, 3007, 3005, 3009};
    back = '{1, 1, 0, 1, 0, 0, 1, 1, 0, 0, 0, 0, 0};
    for (int s = 3001; s <= 3005; s++) wanted.push_back('0);
    for (int s = 3003; s <= 3010; s++) wanted.push_back('0);
    foreach (seqs[i]) begin
      cell_t c;
      c = case_cell(x, seqs[i], back[i]);
      case_send(c, 8 * i);
      if (back[i] == 1) wanted[seqs[i] - 3001] = c;
      else wanted[5 + seqs[i] - 3003] = c;
    end
    cycles(8 * seqs.size() + 60);
    egress_hold_low = 0;
    case_settle(300);
    case_expect_cells(x, mark, wanted, "old run drained before the fire");
  endtask

  // Review case F2: the run before was lost whole in the sender, so the new
  // run comes two epochs ahead, with old cells still in flight on planes 2
  // and 3
  task automatic case_epoch_skipped();
    int x;
    int mark;
    cell_t old_cell;
    cell_t wanted [$];
    cell_t fresh [$];
    x = case_key(1, 0);
    case_synchronise(x, 29994, 30000);
    if (case_failed) return;
    mark = case_released.size();
    case_lost_run(x);
    fresh.push_back(case_send_cell(x, 0, 0));
    fresh.push_back(case_send_cell(x, 1, 8));
    old_cell = case_cell(x, 30002, 2);
    case_send(old_cell, 16);
    wanted.push_back(old_cell);
    fresh.push_back(case_send_cell(x, 2, 24));
    old_cell = case_cell(x, 30003, 2);
    case_send(old_cell, 32);
    wanted.push_back(old_cell);
    for (int s = 3; s <= 7; s++) fresh.push_back(case_send_cell(x, s, 40));
    case_settle(300);
    foreach (fresh[i]) wanted.push_back(fresh[i]);
    case_expect_cells(x, mark, wanted, "new run two epochs ahead");
  endtask


  // Review case F4: the sender restarts again while the receiver gathers the
  // first restart's cells, which arrived on planes 0 to 2 only
  task automatic case_third_run();
    int x;
    int mark;
    cell_t fresh [$];
    x = case_key(1, 0);
    case_synchronise(x, 13, 19);
    if (case_failed) return;
    mark = case_released.size();
    case_new_run(x);
    for (int s = 0; s <= 2; s++) void'(case_send_cell(x, s, 4 * s));
    case_new_run(x);
    for (int s = 0; s <= 23; s++) fresh.push_back(case_send_cell(x, s, 16 + 2 * s));
    case_settle(300);
    case_expect_cells(x, mark, fresh, "third run replaces the second");
  endtask

  // Review case F5: the first cell on plane 3 of run O is held in the fabric
  // across a fire on the timer for O and one for the newer run N, then
  // arrives with O's next cell on plane 3 ahead of N's
  task automatic case_older_run_late();
    int x;
    int mark;
    cell_t held [$];
    cell_t wanted [$];
    x = case_key(1, 0);
    case_synchronise(x, 93, 99);
    if (case_failed) return;
    mark = case_released.size();
    case_new_run(x);
    for (int s = 0; s <= 2; s++) wanted.push_back(case_send_cell(x, s, 8 * s));
    held.push_back(case_cell(x, 3));
    case_timers(CASE_TIMEOUT * 4);
    for (int s = 4; s <= 6; s++) wanted.push_back(case_send_cell(x, s, 8 * (s - 4)));
    held.push_back(case_cell(x, 7));
    case_timers(CASE_TIMEOUT * 4);
    case_new_run(x);
    for (int s = 8; s <= 10; s++) wanted.push_back(case_send_cell(x, s, 8 * (s - 8)));
    case_timers(CASE_TIMEOUT * 4);
    foreach (held[i]) case_send(held[i], 8 * i);
    wanted.push_back(case_send_cell(x, 11, 16));
    case_settle(300);
    case_expect_cells(x, mark, wanted, "older run's late cells after the newer run");
  endtask

  // Review case F6: after a reset, cells of the older run arrive behind the
  // newer run's cell 0
  task automatic case_older_after_reset();
    int x;
    int mark;
    int seqs [$];
    int back [$];
    cell_t wanted [$];
    x = case_key(1, 0);
    mark = case_released.size();
    case_new_run(x);
    // Arrival order of the review: N0 O1 O2 O3 N4 N1 N2 N3 N8 N5, then N6 N7
    seqs = '{0, 1, 2, 3, 4, 1, 2, 3, 8, 5, 6, 7};
    back = '{0, 1, 1, 1, 0, 0, 0, 0, 0, 0, 0, 0};
    for (int s = 0; s <= 8; s++) wanted.push_back('0);
    foreach (seqs[i]) begin
      cell_t c;
      c = case_cell(x, seqs[i], back[i]);
      case_send(c, 8 * i);
      if (back[i] == 0) wanted[seqs[i]] = c;
    end
    case_settle(300);
    case_expect_cells(x, mark, wanted, "newer run after a reset with older cells behind it");
  endtask

  // Review case F8: cell 8 is held in the fabric until E has moved more than
  // W = 1024 past it; it must be dropped as late
  task automatic case_far_behind();
    int x;
    int mark;
    cell_t held;
    cell_t fresh [$];
    x = case_key(1, 0);
    case_synchronise(x, 1, 7);
    if (case_failed) return;
    mark = case_released.size();
    held = case_cell(x, 8);
    for (int s = 9; s <= 1108; s++) fresh.push_back(case_send_cell(x, s, 0));
    case_wait_quiet(200);
    case_send(held, 0);
    cycles(40);
    for (int s = 1109; s <= 1112; s++) fresh.push_back(case_send_cell(x, s, 0));
    case_settle(300);
    case_expect_cells(x, mark, fresh, "cell 8 after E moved 1,100 past it");
  endtask

  // Third review case P1: after a reset a context gathers from cells 18 and
  // 22 on plane 2 and the flow goes idle. The fire is due in either phase,
  // so a pick in the phase of planes 1 and 3 must not park the context.
  task automatic case_gather_phase();
    int keys [$];
    int mark;
    logic [31:0] value;
    cell_t wanted [4][$];
    for (int i = 0; i < 4; i++) keys.push_back(case_key(i * 2 + 1, 0));
    mark = case_released.size();
    foreach (keys[i]) begin
      case_new_run(keys[i]);
      case_new_run(keys[i]);
      case_new_run(keys[i]);
      wanted[i].push_back(case_send_cell(keys[i], 18, 3 * i));
      wanted[i].push_back(case_send_cell(keys[i], 22, 3 * i + 8));
    end
    case_settle(CASE_TIMEOUT * 12);
    foreach (keys[i]) begin
      if (!case_failed) case_expect_cells(keys[i], mark, wanted[i], $sformatf("gathering context %0d, fire in either phase", i));
    end
    case_cfg(0, 16'h8022, 0, value);
    if (value != 32 && !case_failed) case_fail($sformatf("FREE_SLOTS2 of slice 0 reads %0d, expected 32", value));
  endtask

  // Third review case P2, B1: E = 6 and cells 6 to 1206 are lost. Cells
  // 1207 to 1209 reach the idle flow, so the loss wait must run and E must
  // jump to 1207 after one skip on the timer.
  task automatic case_far_ahead_idle();
    int x;
    int mark;
    logic [31:0] value;
    cell_t wanted [$];
    x = case_key(1, 0);
    case_synchronise(x, 1, 5);
    if (case_failed) return;
    mark = case_released.size();
    for (int s = 1207; s <= 1209; s++) wanted.push_back(case_send_cell(x, s, 0));
    case_settle(CASE_TIMEOUT * 12);
    case_expect_cells(x, mark, wanted, "cells W or more ahead of E on an idle flow");
    for (int p = 0; p < 4; p++) begin
      case_cfg(0, 16'(16'h8020 + p), 0, value);
      if (value != 32 && !case_failed) case_fail($sformatf("FREE_SLOTS%0d of slice 0 reads %0d, expected 32", p, value));
    end
  endtask

  // Third review case P2, B2: as far_ahead_idle, and cell 1210 on plane 2
  // arrives before the loss wait expires, so E jumps to 1210 past the linked
  // cells 1207 to 1209. They must be dropped as late without waiting for E.
  task automatic case_far_jump_behind();
    int x;
    int mark;
    logic [31:0] value;
    cell_t wanted [$];
    x = case_key(1, 0);
    case_synchronise(x, 1, 5);
    if (case_failed) return;
    mark = case_released.size();
    for (int s = 1207; s <= 1209; s++) void'(case_send_cell(x, s, 0));
    wanted.push_back(case_send_cell(x, 1210, 12));
    case_settle(CASE_TIMEOUT * 12);
    case_expect_cells(x, mark, wanted, "cells left behind a jump of E");
    for (int p = 0; p < 4; p++) begin
      case_cfg(0, 16'(16'h8020 + p), 0, value);
      if (value != 32 && !case_failed) case_fail($sformatf("FREE_SLOTS%0d of slice 0 reads %0d, expected 32", p, value));
    end
    case_cfg(0, 16'h8013, 0, value);
    if (value != 3 && !case_failed) case_fail($sformatf("LATE of slice 0 reads %0d, expected 3", value));
  endtask

  // Synchronised at E = 9 with cells 1 to 8 left, cell 10 and a duplicate
  // of it are linked on plane 2, and cell 9 arrives on plane 1 about 100
  // cycles later, with TIMEOUT above that. Releases of 9 and 10 leave the
  // duplicate as the head of plane 2 behind E = 11, and the flow goes idle.
  // The pop of 10 marks the queue (Specification, section 3.6), so the
  // duplicate must be dropped as late at a pick in the phase of plane 2:
  // its slot frees and the credit of (2, 0) returns a multiple of 4 cycles
  // after that of cell 10, since both are freed at the same point after a
  // pick of that phase, and FREE_SLOTS2 reads 32 again.
  task automatic case_duplicate_strands_slot();
    int x;
    int mark;
    longint at;
    logic [31:0] value;
    logic [31:0] late;
    cell_t ten;
    cell_t wanted [$];
    x = case_key(1, 0);
    set_timers(1000, CASE_WAIT_LIMIT, 0);
    case_synchronise(x, 1, 8);
    if (case_failed) return;
    case_cfg(0, 16'h8013, 0, late);
    mark = case_released.size();
    case_record_credits = 1;
    for (int k = 0; k < 4; k++) case_credit_at[2][k].delete();
    ten = case_cell(x, 10);
    case_send(ten, 0);
    case_send(ten, 0);
    wanted.push_back(case_send_cell(x, 9, 100));
    wanted.push_back(ten);
    case_wait_release(ten, 600, at);
    if (case_failed) return;
    while (case_credit_at[2][0].size() < 2 && cyc - at < 400) @(posedge clk);
    case_record_credits = 0;
    if (case_credit_at[2][0].size() < 2) begin
      case_fail($sformatf("the credit of (2, 0) for the duplicate of cell 10 did not return within 400 cycles after cell 10 left (%0d credits of (2, 0) after it)",
                          case_credit_at[2][0].size()));
    end else begin
      longint apart;
      apart = case_credit_at[2][0][1] - case_credit_at[2][0][0];
      $display("NOTE %s: credits of (2, 0) for cell 10 and its duplicate %0d cycles apart", case_name, apart);
      if (apart <= 0 || apart % 4 != 0) case_fail($sformatf("credits of (2, 0) for cell 10 and its duplicate %0d cycles apart, not a later pick of the phase of plane 2", apart));
    end
    case_wait_quiet(CASE_TIMEOUT * 8);
    case_expect_cells(x, mark, wanted, "cells 9 and 10 with a duplicate of 10 queued");
    case_cfg(0, 16'h8022, 0, value);
    if (value != 32) case_fail($sformatf("duplicate of cell 10 still holds a slot: FREE_SLOTS2 of slice 0 reads %0d, expected 32", value));
    case_cfg(0, 16'h8013, 0, value);
    if (value != late + 1) case_fail($sformatf("LATE of slice 0 reads %0d, expected %0d", value, late + 1));
  endtask

  // Third review case P3: the sender powers up with the epoch that the
  // receiver follows and starts from 0 against E = 8, so cells 0 to 7 would
  // be late. A write to CONTEXT_RESET before its first cell must let cells
  // 0 to 11 leave.
  task automatic case_context_reset();
    int x;
    int mark;
    logic [31:0] value;
    cell_t fresh [$];
    x = case_key(1, 0);
    case_synchronise(x, 1, 7);
    if (case_failed) return;
    case_cfg(1, 16'h8003, 32'(x / 4 % 16), value);
    rsq.context_reset(0, x / 4 % 16);
    cycles(20);
    mark = case_released.size();
    for (int s = 0; s <= 11; s++) fresh.push_back(case_send_cell(x, s, 2 * s));
    case_settle(CASE_TIMEOUT * 12);
    case_expect_cells(x, mark, fresh, "run after a sender power-up and a context reset");
  endtask

  // Third review case P4: synchronised at E = 100 on all four planes, the
  // sender restarts three times. Cell 103 of the third run arrives on plane
  // 3 while the context resynchronises on the first run, and the third run
  // must leave from 103.
  task automatic case_newest_run_order();
    int x;
    int mark;
    int seqs [$];
    int back [$];
    cell_t wanted [$];
    x = case_key(1, 0);
    case_synchronise(x, 93, 99);
    if (case_failed) return;
    mark = case_released.size();
    case_new_run(x);
    case_new_run(x);
    case_new_run(x);
    // Arrival order of the review: run 1 100, run 3 103, run 2 101 102, run 3 107 104 105 106
    seqs = '{100, 103, 101, 102, 107, 104, 105, 106};
    back = '{2, 0, 1, 1, 0, 0, 0, 0};
    for (int s = 103; s <= 107; s++) wanted.push_back('0);
    foreach (seqs[i]) begin
      cell_t c;
      c = case_cell(x, seqs[i], back[i]);
      case_send(c, 4 * i);
      if (back[i] == 0) wanted[seqs[i] - 103] = c;
    end
    case_settle(CASE_TIMEOUT * 12);
    case_expect_cells(x, mark, wanted, "newest of three runs from its lowest cell");
  endtask

  // Fourth review case R5: E = 8 and the cells of plane 0 from 8 to 1028
  // are lost, while planes 1 to 3 lag. Cell 1032 arrives first and E jumps
  // to it at once, so cells 9 to 15 that follow are dropped as late, and
  // the flow goes on from 1033.
  task automatic case_plane_loss_skew();
    int x;
    int mark;
    logic [31:0] value;
    cell_t wanted [$];
    x = case_key(1, 0);
    case_synchronise(x, 1, 7);
    if (case_failed) return;
    mark = case_released.size();
    wanted.push_back(case_send_cell(x, 1032, 0));
    for (int s = 9; s <= 15; s++) begin
      if (s % 4 != 0) void'(case_send_cell(x, s, 200));
    end
    for (int s = 1033; s <= 1035; s++) wanted.push_back(case_send_cell(x, s, 400));
    case_settle(CASE_TIMEOUT * 12);
    case_expect_cells(x, mark, wanted, "jump past cells lagging on the other planes");
    for (int p = 0; p < 4; p++) begin
      case_cfg(0, 16'(16'h8020 + p), 0, value);
      if (value != 32 && !case_failed) case_fail($sformatf("FREE_SLOTS%0d of slice 0 reads %0d, expected 32", p, value));
    end
    case_cfg(0, 16'h8013, 0, value);
    if (value != 6 && !case_failed) case_fail($sformatf("LATE of slice 0 reads %0d, expected 6", value));
  endtask

  // Fifth review case B within the limits of use: runs 1 and 2 of the
  // flow are each lost whole on the planes, so run 3 reaches the context
  // three epochs ahead of run 0. Its cells arrive on planes in S, so the
  // context resynchronises on them and 102 to 107 leave.
  task automatic case_runs_lost_on_planes();
    int x;
    int mark;
    cell_t wanted [$];
    x = case_key(1, 0);
    case_synchronise(x, 93, 99);
    if (case_failed) return;
    mark = case_released.size();
    case_new_run(x);
    case_new_run(x);
    case_new_run(x);
    for (int s = 102; s <= 107; s++) wanted.push_back(case_send_cell(x, s, 0));
    case_settle(CASE_TIMEOUT * 12);
    case_expect_cells(x, mark, wanted, "run three epochs ahead after two runs lost on the planes");
  endtask


  // ==========================================================================
  // Transmit credit writes and waits under egress back-pressure
  // ==========================================================================

  // A write of TX_CREDITp in a start cycle of plane p (Haguenau-RSQ
  // Interface, section 5.3 and Table 11). Plane p holds 200 credits, its
  // partner forwards every cell but returns no credit, and 16 cells start
  // one every fourth cycle when a write of 0 is sent. The write's ingress
  // cycle moves by one cycle per try over the four cycles of the start
  // period, so exactly one try lands in a start cycle, which spends a
  // credit of the count before the write. Every reply must carry 0, no cell
  // may start after the write, and a later read must return 0. The try that
  // met a start is the one whose last start comes latest after the write's
  // ingress cycle, and the four tries must show four consecutive lags.
  task automatic case_tx_credit_write_start();
    logic [31:0] value;
    logic [1:0]  status;
    for (int p = 0; p < 4; p++) begin
      int lags [4];
      int low;
      int high;
      int hit;
      int errors_at_plane;
      errors_at_plane = errors;
      while (partner_pending[p] > 0 || spr.plane_queue[p].size() > 0) @(posedge clk);
      partner_mute[p] = 1;
      for (int phase = 0; phase < 4; phase++) begin
        int          flows [$];
        logic [15:0] tag;
        longint      accept;
        longint      started;
        int          waiting;

        // 200 credits, written when no start can meet the write
        while (in_q.size() > 0 || dut_tx_credit[p] != 0 && spr.plane_queue[p].size() > 0) @(posedge clk);
        dut_tx_credit[p] = 200;
        cfg_access(1, REG_TX_CREDIT + 16'(p), 32'd200, value, status);
        if (status != 0 || value != 200) case_fail($sformatf("plane %0d: write of 200 to TX_CREDIT%0d replied %0d, status %0d", p, p, value, status));
        while (spr.plane_queue[p].size() > 0) @(posedge clk);

        // Sixteen cells for plane p, then the write of 0 at the try's offset from a start
        for (int f = 0; f < 256 && flows.size() < 16; f++) if (spr.seq[f][1:0] == 2'(p)) flows.push_back(f);
        if (flows.size() < 16) begin
          case_fail($sformatf("plane %0d: only %0d flows have their next cell on the plane", p, flows.size()));
          return;
        end
        foreach (flows[i]) send_data(flows[i] / 4, flows[i] % 4);
        while (in_q.size() > 0) @(posedge clk);
        started = tx_started[p];
        while (tx_started[p] == started) @(posedge clk);
        in_hold_until = tx_start_cycle[p] + 4 + phase;
        cfg_accept_cycle = -1;
        tag = cfg_post(1, REG_TX_CREDIT + 16'(p), 32'd0);
        cfg_wait(tag, value, status);
        accept = cfg_accept_cycle;
        in_hold_until = 0;

        // From here the bench follows the count that the design reports, so
        // that a fault gives one failure per try
        dut_tx_credit[p] = int'(value[7:0]);
        if (status != 0 || value != 0) case_fail($sformatf("plane %0d, try %0d: write of 0 to TX_CREDIT%0d replied %0d", p, phase, p, value));
        started = tx_started[p];
        cycles(200);
        if (tx_started[p] != started) case_fail($sformatf("plane %0d, try %0d: %0d cells started after the write of 0, with no credit returned", p, phase, tx_started[p] - started));
        cfg_access(0, REG_TX_CREDIT + 16'(p), 32'd0, value, status);
        dut_tx_credit[p] = int'(value[7:0]);
        if (status != 0 || value != 0) case_fail($sformatf("plane %0d, try %0d: TX_CREDIT%0d reads %0d after the write of 0", p, phase, p, value));
        waiting = spr.plane_queue[p].size();
        lags[phase] = int'(tx_start_cycle[p] - accept);
        $display("NOTE %s: plane %0d try %0d: write at ingress cycle %0d, last start %0d cycles later, %0d cells left waiting",
                 case_name, p, phase, accept, lags[phase], waiting);
        if (waiting == 0 && errors == errors_at_plane) case_fail($sformatf("plane %0d, try %0d: no cell waited when the write landed", p, phase));
      end

      // Four consecutive lags: one try met a start
      low = lags[0];
      high = lags[0];
      hit = 0;
      foreach (lags[i]) begin
        if (lags[i] < low) low = lags[i];
        if (lags[i] > high) begin
          high = lags[i];
          hit = i;
        end
      end
      for (int i = 0; i < 4; i++) for (int j = i + 1; j < 4; j++) if (lags[i] == lags[j]) high = low;
      if (errors != errors_at_plane) $display("NOTE %s: plane %0d: start cycle not located, a try failed", case_name, p);
      else if (high - low != 3) case_fail($sformatf("plane %0d: the four tries did not cover the four cycles of the start period", p));
      else $display("NOTE %s: plane %0d try %0d landed in a start cycle", case_name, p, hit);

      // Credits home: the partner's 32 buffers, written while no start can meet the write
      while (dut_tx_credit[p] != 0 && spr.plane_queue[p].size() > 0) @(posedge clk);
      partner_mute[p] = 0;
      dut_tx_credit[p] = 32;
      cfg_access(1, REG_TX_CREDIT + 16'(p), 32'd32, value, status);
      if (status != 0 || value != 32) case_fail($sformatf("plane %0d: write of 32 to TX_CREDIT%0d replied %0d", p, p, value));
      while (spr.plane_queue[p].size() > 0) @(posedge clk);
    end
  endtask

  // A new run of each context from first to its last, sent together,
  // until every last cell has left
  task automatic case_synchronise_all(int keys [$], int first, int lasts [$]);
    int     mark;
    longint start;
    int     top;
    mark = case_released.size();
    top = first;
    foreach (lasts[i]) if (lasts[i] > top) top = lasts[i];
    for (int s = first; s <= top; s++) foreach (keys[i]) if (s <= lasts[i]) void'(case_send_cell(keys[i], s, 0));
    start = cyc;
    forever begin
      int done;
      cycles(16);
      done = 0;
      foreach (keys[i]) begin
        cell_t cells [$];
        case_context_released(keys[i], mark, cells);
        if (cells.size() > 0 && cells[$][29:14] == 16'(lasts[i])) done++;
      end
      if (done == keys.size()) break;
      if (cyc - start > 6000) begin
        case_fail($sformatf("setup: %0d of %0d contexts released their last cell", done, keys.size()));
        return;
      end
    end
  endtask

  // Loss counters of slice k and LOSS of one of its contexts
  task automatic case_loss_counters(int k, int key, output logic [31:0] values [4]);
    case_cfg(0, slice_reg(k, SREG_LOST_MISMATCH), 0, values[0]);
    case_cfg(0, slice_reg(k, SREG_LOST_TIMEOUT), 0, values[1]);
    case_cfg(0, slice_reg(k, SREG_LATE), 0, values[2]);
    case_cfg(0, slice_reg(k, SREG_LOSS + 12'(key_index(key))), 0, values[3]);
  endtask

  // True while a cell waits in the fabric towards the design
  function automatic bit case_in_fabric(cell_t c);
    int k;
    k = int'(c[13:12]);
    foreach (tm.voq[int'(c[15:14])][k][i]) if (tm.voq[int'(c[15:14])][k][i].data[63:32] == c[63:32]) return 1;
    return 0;
  endfunction

  // The loss wait under egress back-pressure (Specification, section 3.8).
  // All 32 contexts of slice 1 expect E = 8 on plane 0. With egress held,
  // 31 contexts get cell 8 and 24 of them 9 to 12, so bank 0 is full and
  // plane 0 cells wait at the partner for credits of (0, 1). Context A, the
  // 32nd and index a_index in the slice, then sends 8, which waits behind
  // them, and 9, linked in bank 1. The other contexts hold the heads of
  // their queues E mod 4 throughout, so A's wait never counts toward
  // WAIT_LIMIT, and bank 0 stays full, so it never counts toward TIMEOUT.
  // The back-pressure lasts stall cycles, with egress stopped for period 0
  // or ready one cycle in period, and then every cell must leave in order
  // with no loss or late cell counted. With more, the 24 contexts go on
  // with 13 to 16, which holds 47 plane 0 cells ahead of A's cell 8, so that
  // a slowed egress cannot let it in before WAIT_LIMIT, and A's cell 9 is
  // sent ahead of the cells 13. A wait that wrongly ends on WAIT_LIMIT loses
  // 8 only if A is picked before 8 arrives once egress moves again. At index
  // 12 A is among the first contexts picked then, which the case prints,
  // and at index 31 it comes last.
  task automatic case_egress_wait(int stall, int period, bit more, int a_index);
    int          k;
    int          a;
    int          keys [$];
    int          lasts [$];
    int          order [$];
    int          mark;
    longint      start;
    logic [31:0] counts_at_start [4];
    logic [31:0] counts_at_end [4];
    cell_t       wanted [32][$];
    cell_t       a_first;
    cell_t       a_next;
    string       names [4] = '{"LOST_MISMATCH", "LOST_TIMEOUT", "LATE", "LOSS[A]"};
    k = 1;
    for (int n = 0; n < 16 * CLASSES; n++) begin
      keys.push_back(slice_key(k, n));
      lasts.push_back(7);
    end
    a = keys[a_index];
    for (int n = 0; n < 32; n++) if (n != a_index) order.push_back(n);
    order.push_back(a_index);
    set_timers(1000, 2000, 0);
    case_synchronise_all(keys, 0, lasts);
    if (case_failed) return;
    case_loss_counters(k, a, counts_at_start);
    mark = case_released.size();

    // Egress back-pressure, then the cells in the order of the case
    start = cyc;
    if (period == 0) egress_hold_low = 1;
    else egress_ready_period = period;
    for (int i = 0; i < 31; i++) wanted[order[i]].push_back(case_send_cell(keys[order[i]], 8, 0));
    for (int i = 0; i < 24; i++) for (int s = 9; s <= 12; s++) wanted[order[i]].push_back(case_send_cell(keys[order[i]], s, 0));
    a_first = case_cell(a, 8);
    a_next = case_cell(a, 9);
    if (more) begin
      case_send(a_next, 0);
      for (int i = 0; i < 24; i++) for (int s = 13; s <= 16; s++) wanted[order[i]].push_back(case_send_cell(keys[order[i]], s, 0));
      case_send(a_first, 0);
    end else begin
      case_send(a_first, 0);
      case_send(a_next, 0);
    end
    wanted[a_index].push_back(a_first);
    wanted[a_index].push_back(a_next);

    // The input as stated: bank 0 full and A's cell 8 at the partner past WAIT_LIMIT, or up to the end of a short stall
    begin
      longint probe;
      probe = stall > 2300 ? 2300 : stall - 100;
      while (cyc - start < probe) @(posedge clk);
      if (fab_credit[0][k] != 0 || !case_in_fabric(a_first) || case_in_fabric(a_next)) begin
        case_fail($sformatf("input not formed at %0d cycles: %0d credits of (0, %0d), A's cell 8 %s the fabric, cell 9 %s",
                            probe, fab_credit[0][k], k, case_in_fabric(a_first) ? "in" : "out of",
                            case_in_fabric(a_next) ? "in the fabric" : "linked"));
      end
    end
    while (cyc - start < stall) @(posedge clk);
    egress_hold_low = 0;
    egress_ready_period = 0;
    case_settle(300);
    begin
      string order_text;
      order_text = "";
      for (int i = mark; i < mark + 8 && i < case_released.size(); i++) order_text = {order_text, $sformatf(" %0d", key_index(int'(cell_key(case_released[i]))))};
      $display("NOTE %s: first contexts on egress after the back-pressure began:%s", case_name, order_text);
    end

    // Every cell in order, and no loss or late cell counted
    for (int n = 0; n < 32 && !case_failed; n++) begin
      case_expect_cells(keys[n], mark, wanted[n], $sformatf("context %0d%s after %0d cycles of back-pressure", key_index(keys[n]),
                                                            n == a_index ? " (A)" : "", stall));
    end
    case_loss_counters(k, a, counts_at_end);
    for (int i = 0; i < 4; i++) begin
      if (counts_at_end[i] != counts_at_start[i]) case_fail($sformatf("%s of slice %0d moved from %0d to %0d", names[i], k, counts_at_start[i], counts_at_end[i]));
    end
    for (int p = 0; p < 4; p++) begin
      logic [31:0] value;
      case_cfg(0, slice_reg(k, SREG_FREE_SLOTS + 12'(p)), 0, value);
      if (value != 32) case_fail($sformatf("FREE_SLOTS%0d of slice %0d reads %0d, expected 32", p, k, value));
    end
  endtask

  // WAIT_LIMIT across full banks of waiting cells (Specification, section
  // 3.8). Sixteen contexts of slice 0 expect E = 9 on plane 1 and hold 10
  // to 12 and 16, so their cells fill bank 0, and sixteen expect E = 8 on
  // plane 0 and hold 9 to 11 and 13, so theirs fill bank 1. No cell E
  // comes, every wait watches a full bank and no context holds a head that
  // a pick acts on. TIMEOUT (600) therefore never ends a wait across
  // the full banks, and WAIT_LIMIT (1,500) must end the first: the first
  // context to move releases its first cell 1,500 to 1,700 cycles after its
  // first cell arrived, and no context does so earlier than 1,500. Its
  // releases are heads that a pick acts on and free slots, so the other
  // waits can end later, on WAIT_LIMIT counted from those heads or on
  // TIMEOUT from the freed slots, and every wait must end within 5,000
  // cycles. The cells that a context still lacks after the skip of E (13
  // to 15, or 12) come once its first cell has left, so every later cell
  // leaves and each context counts one loss on the timer.
  task automatic case_wait_limit_full_banks();
    int          keys [$];
    int          lasts [$];
    int          mark;
    longint      start;
    logic [31:0] counts_at_start [4];
    logic [31:0] counts_at_end [4];
    cell_t       wanted [32][$];
    longint      first_arrival [32];
    bit          resumed [32];
    longint      first_wait;
    int          seqs [2][$];
    int          sent [2][$];
    seqs[0] = '{10, 11, 12, 16};
    seqs[1] = '{9, 10, 11, 13};
    sent[0] = '{0, 1, 2, 3};
    sent[1] = '{0, 3, 1, 2};
    for (int n = 0; n < 16 * CLASSES; n++) begin
      keys.push_back(slice_key(0, n));
      lasts.push_back(n < 16 ? 8 : 7);
    end
    set_timers(600, 1500, 0);
    case_synchronise_all(keys, 0, lasts);
    if (case_failed) return;
    case_loss_counters(0, keys[0], counts_at_start);
    mark = case_released.size();
    start = cyc;
    foreach (keys[n]) begin
      foreach (seqs[n / 16][i]) wanted[n].push_back(case_cell(keys[n], seqs[n / 16][i]));
      foreach (sent[n / 16][i]) case_send(wanted[n][sent[n / 16][i]], 0);
    end
    cycles(400);
    for (int p = 0; p < 4; p++) begin
      if (fab_credit[p][0] != 0) case_fail($sformatf("bank %0d of slice 0 not full (%0d credits)", p, fab_credit[p][0]));
    end
    foreach (keys[n]) begin
      first_arrival[n] = -1;
      foreach (wanted[n][i]) begin
        longint at;
        at = case_arrival.exists(longint'(wanted[n][i][63:32])) ? case_arrival[longint'(wanted[n][i][63:32])] : -1;
        if (at >= 0 && (first_arrival[n] < 0 || at < first_arrival[n])) first_arrival[n] = at;
      end
      resumed[n] = 0;
    end
    first_wait = -1;

    // Each context's missing cells as soon as its first cell has left
    forever begin
      int done;
      @(posedge clk);
      done = 0;
      foreach (keys[n]) begin
        if (!resumed[n] && case_release_cycle(wanted[n][0]) >= 0) begin
          longint wait_cycles;
          wait_cycles = case_release_cycle(wanted[n][0]) - first_arrival[n];
          if (first_wait < 0) begin
            first_wait = wait_cycles;
            $display("NOTE %s: context %0d moved first, %0d cycles after its first arrival (window 1500 to 1700)", case_name, key_index(keys[n]), wait_cycles);
            if (wait_cycles > 1700) case_fail($sformatf("the first wait ended %0d cycles after its first arrival, later than WAIT_LIMIT allows", wait_cycles));
          end
          if (wait_cycles < 1500) begin
            case_fail($sformatf("context %0d: first cell left %0d cycles after its first arrival, before WAIT_LIMIT", key_index(keys[n]), wait_cycles));
          end
          if (n < 16) for (int s = 13; s <= 15; s++) wanted[n].insert(s - 10, case_send_cell(keys[n], s, 0));
          else wanted[n].insert(3, case_send_cell(keys[n], 12, 0));
          resumed[n] = 1;
        end
        if (resumed[n]) done++;
      end
      if (done == keys.size()) break;
      if (cyc - start > 5000) begin
        case_fail($sformatf("%0d of %0d waits ended within 5000 cycles", done, keys.size()));
        break;
      end
    end
    case_settle(300);
    for (int n = 0; n < 32 && !case_failed; n++) begin
      case_expect_cells(keys[n], mark, wanted[n], $sformatf("context %0d after its wait across full banks", key_index(keys[n])));
    end
    case_loss_counters(0, keys[0], counts_at_end);
    if (counts_at_end[1] - counts_at_start[1] != 32) case_fail($sformatf("LOST_TIMEOUT of slice 0 moved by %0d, expected 32", counts_at_end[1] - counts_at_start[1]));
    if (counts_at_end[0] != counts_at_start[0] || counts_at_end[2] != counts_at_start[2]) begin
      case_fail($sformatf("LOST_MISMATCH or LATE of slice 0 moved (%0d to %0d, %0d to %0d)", counts_at_start[0], counts_at_end[0], counts_at_start[2], counts_at_end[2]));
    end
  endtask

  // Round robin of the egress merge (Specification, section 3.9). All 32
  // contexts of slices 0, 1 and 2 are synchronised, the even ones of each
  // slice at E = 4 (plane 0, pick phase of planes 0 and 2) and the odd ones
  // at E = 5 (plane 1, the other phase). With egress_ready held low, each
  // context of slice 0 gets its cell E, and only once they are all linked
  // do the contexts of slices 1 and 2 get theirs. The merge takes slice 0's
  // cells until its buffer and skid stage are full (five cells at most:
  // four in the buffer, one in the stage) and then decides no slot while
  // egress stays low. Egress then opens, high in half of the cycles at
  // random, so that the buffer fills again and decisions pass unused.
  //
  // Each context holds one cell, so a slice that has sent j cells still has
  // at least 16 - j contexts eligible in each phase, each counted by its
  // slot request, and each grant finds an eligible context. While every
  // slice has sent at most 14 cells, all three are requesters of every slot
  // and the grants, and so the cells at egress, must go round robin after
  // the slice served last: the cells taken while egress was held are of
  // slice 0, the next is of slice 1, and each later one is of the slice
  // after the one before it (0, 1, 2, 0, ...). A slot that is not decided
  // moves the round robin by nothing. Every cell must then leave in order.
  task automatic case_merge_round_robin();
    int     keys [$];
    int     lasts [$];
    int     mark;
    int     lead;
    int     judged;
    int     sent [3];
    int     slices [$];
    longint start;
    cell_t  loaded [$];
    string  order_text;
    for (int k = 0; k < 3; k++) begin
      for (int n = 0; n < 16 * CLASSES; n++) begin
        keys.push_back(slice_key(k, n));
        lasts.push_back(n % 2 == 0 ? 3 : 4);
      end
    end
    set_timers(1000, 8000, 0);
    case_synchronise_all(keys, 0, lasts);
    if (case_failed) return;
    mark = case_released.size();

    // Egress held: slice 0's cells first, then slices 1 and 2
    egress_hold_low = 1;
    for (int group = 0; group < 2; group++) begin
      for (int i = group * 32; i < (group == 0 ? 32 : 96); i++) loaded.push_back(case_send_cell(keys[i], lasts[i] + 1, 0));
      start = cyc;
      while (tm.voq_cells() > 0 && cyc - start < 1000) @(posedge clk);
      cycles(40);
      if (tm.voq_cells() > 0) begin
        case_fail($sformatf("setup: %0d cells still in the fabric with egress held", tm.voq_cells()));
        return;
      end
    end
    if (case_released.size() != mark) case_fail($sformatf("%0d cells left egress while it was held low", case_released.size() - mark));

    // Egress open in half of the cycles, until every cell has left
    egress_hold_low = 0;
    egress_ready_pct = 50;
    start = cyc;
    while (case_released.size() < mark + 96 && cyc - start < 3000) @(posedge clk);
    egress_ready_pct = 100;
    case_settle(300);
    if (case_released.size() < mark + 96) case_fail($sformatf("%0d of 96 cells left egress", case_released.size() - mark));

    // The order of slices at egress
    for (int i = mark; i < case_released.size(); i++) slices.push_back(int'(cell_key(case_released[i])) / 64);
    order_text = "";
    for (int i = 0; i < slices.size() && i < 48; i++) order_text = {order_text, $sformatf("%0d", slices[i])};
    $display("NOTE %s: slices of the first cells at egress after the hold: %s", case_name, order_text);
    lead = 0;
    while (lead < slices.size() && slices[lead] == 0) lead++;
    if (lead == 0 || lead > 5) case_fail($sformatf("%0d cells of slice 0 left first, expected 1 to 5 (the buffer and the skid stage)", lead));
    sent = '{0, 0, 0};
    for (int i = 0; i < lead; i++) sent[0]++;
    judged = 0;
    for (int i = lead; i < slices.size() && !case_failed; i++) begin
      int expected;
      if (sent[0] > 14 || sent[1] > 14 || sent[2] > 14) break;
      expected = i == lead ? 1 : (slices[i - 1] + 1) % 3;
      if (slices[i] != expected) begin
        case_fail($sformatf("cell %0d after the hold came from slice %0d, expected slice %0d in round robin after slice %0d (order %s)",
                            i, slices[i], expected, i == lead ? 0 : slices[i - 1], order_text));
      end
      if (slices[i] < 3) sent[slices[i]]++;
      judged++;
    end
    if (!case_failed && judged < 24) case_fail($sformatf("only %0d cells judged in round robin", judged));
    else if (!case_failed) $display("NOTE %s: %0d cells after the %0d of the hold in round robin", case_name, judged, lead);

    // Every context's cell, once
    for (int i = 0; i < 96 && !case_failed; i++) begin
      cell_t wanted [$];
      wanted.push_back(loaded[i]);
      case_expect_cells(keys[i], mark, wanted, $sformatf("context %0d of slice %0d", key_index(keys[i]), i / 32));
    end
  endtask

  // Reset, card and timers of every case
  task automatic case_start();
    reset_dut(20);
    wait_init();
    set_card(int'(CASE_CARD));
    set_timers(CASE_TIMEOUT, CASE_WAIT_LIMIT, 0);
    lazy_expire = 1;
    case_released.delete();
    case_released_at.delete();
    case_arrival.delete();
    case_unchecked_key = -1;
    for (int k = 0; k < 4; k++) case_frame[k] = -1;

    // Every case starts its senders from epoch 0, whatever ran before
    for (int key = 0; key < 256; key++) case_epoch[key] = 0;
  endtask

  task automatic run_case(string name);
    int errors_before;
    case_name = name;
    case_failed = 0;
    case_reason = "";
    case_first_error = "";
    errors_before = errors;
    loopback = 0;
    fab_delay = '{0, 0, 0, 0};
    fab_hold = '{0, 0, 0, 0};
    partner_withhold = '{0, 0, 0, 0};
    partner_mute = '{0, 0, 0, 0};
    fab_jitter = 0;
    fab_gap_pct = 0;
    in_gap_pct = 0;
    egress_ready_pct = 100;
    egress_ready_period = 0;
    egress_hold_low = 0;
    record_latency = 0;
    case_record_credits = 0;
    case_start();
    case (name)
      "fire_before_drain":       case_fire_before_drain();
      "second_mark":             case_second_mark();
      "old_cell_unsynchronised": case_old_cell_unsynchronised();
      "old_cell_unseen_plane":   case_old_cell_unseen_plane();
      "resync_full_bank":        case_resync_full_bank();
      "late_strands_slot":       case_late_strands_slot();
      "marks_reordered":         case_marks_reordered();
      "fire_phase":              case_fire_phase();
      "epoch_skipped":           case_epoch_skipped();
      "parity_epoch":            case_parity_epoch();
      "third_run":               case_third_run();
      "older_run_late":          case_older_run_late();
      "older_after_reset":       case_older_after_reset();
      "far_behind":              case_far_behind();
      "gather_phase":            case_gather_phase();
      "far_ahead_idle":          case_far_ahead_idle();
      "far_jump_behind":         case_far_jump_behind();
      "context_reset":           case_context_reset();
      "newest_run_order":        case_newest_run_order();
      "plane_loss_skew":         case_plane_loss_skew();
      "runs_lost_on_planes":     case_runs_lost_on_planes();
      "skip_append":             case_skip_append();
      "jump_append":             case_jump_append();
      "reset_decision":          case_reset_decision();
      "stale_head_fire":         case_stale_head_fire();
      "duplicate_strands_slot":  case_duplicate_strands_slot();
      "tx_credit_write_start":   case_tx_credit_write_start();
      "egress_stall_wait":       case_egress_wait(6300, 0, 0, 12);
      "egress_slow_wait":        case_egress_wait(6300, 16, 1, 12);
      "egress_stall_short":      case_egress_wait(1500, 0, 0, 12);
      "wait_limit_full_banks":   case_wait_limit_full_banks();
      "merge_round_robin":       case_merge_round_robin();
      default:                   case_fail("unknown case");
    endcase
    egress_hold_low = 0;
    egress_ready_period = 0;
    case_record_credits = 0;
    check({"case ", name}, 100, CHECK_WAIT | CHECK_QUIET | CHECK_SLICE);
    if (case_failed) $display("CASE FAIL %s: %s", name, case_reason);
    else if (errors != errors_before) $display("CASE FAIL %s: %s", name, case_first_error);
    else $display("CASE PASS %s", name);
  endtask

  // The directed cases of a run, every case for the run cases, or the one
  // named by +case=NAME
  task automatic run_cases(string run);
    string name;
    string names [$];
    if ($value$plusargs("case=%s", name)) begin
      names.push_back(name);
    end else begin
      foreach (case_names[i]) if (run == "cases" || case_runs[i] == run) names.push_back(case_names[i]);
    end
    foreach (names[i]) run_case(names[i]);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    spr = new();
    rsq = new();
    errors = 0;
    cyc = 0;
    tm = new();
    next_tag = 16'h0100;
    rst_n = 1'b1;
    drive_rst_n = 1'b1;
    in_reset = 0;
    init_done = 0;
    reset_rise = 0;
    egress_ready_pct = 100;
    egress_ready_period = 0;
    egress_hold_low = 0;
    in_gap_pct = 0;
    in_hold_until = 0;
    cfg_accept_cycle = -1;
    case_record_credits = 0;
    egress_open_from = 0;
    egress_open_until = 0;
    case_unchecked_key = -1;
    case_record_tx = 0;
    for (int k = 0; k < 4; k++) case_frame[k] = -1;
    for (int key = 0; key < 256; key++) case_epoch[key] = 0;
    in_beat = 0;
    loopback = 0;
    partner_hold = 0;
    partner_armed = 0;
    spurious_tx_credit = 0;
    reset_cell_kind = 0;
    allow_tx_discard = 0;
    lazy_expire = 0;
    record_latency = 0;
    flush_on_reset = 1;
    measure = 0;
    fab_jitter = 0;
    fab_gap_pct = 0;
    card_id = 0;
    for (int p = 0; p < 4; p++) begin
      tx_beat[p] = 0;
      fab_beat[p] = 0;
      fab_rr[p] = 0;
      fab_delay[p] = 0;
      fab_hold[p] = 0;
      stray_pending[p] = 0;
      partner_withhold[p] = 0;
      partner_mute[p] = 0;
      partner_pending[p] = 0;
      tx_start_cycle[p] = -1;
      latency_min[p] = 1000000;
      latency_max[p] = 0;
      for (int k = 0; k < 4; k++) fab_credit[p][k] = 0;
    end
    for (int key = 0; key < 256; key++) tm.restart(key);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("trace_key=%d", trace_key)) trace_key = -1;
    void'($urandom(seed));
    max_cycles = test_name inside {"resync", "timers", "loss", "reorder", "config", "idle", "credits", "cases"} ? 400000 : 60000;
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    // Random start state: inputs wander before the first reset
    cycles(rand_range(2, 9));

    case (test_name)
      "workload": run_workload();
      "single":   run_single();
      "uneven":   run_uneven();
      "reorder":  run_reorder();
      "loss":     run_loss();
      "idle":     run_idle();
      "resync":   run_resync();
      "cases":    ;
      "timers":   run_timers();
      "misroute": run_misroute();
      "credits":  run_credits();
      "config":   run_config();
      "reset":    run_reset();
      "resync_slice": slice_resync_cases();
      "config_slice": begin
        reset_dut(16);
        wait_init();
        slice_register_cases();
      end
      default:    fail({"unknown test ", test_name});
    endcase

    // Directed cases after the run's own traffic
    run_cases(test_name);
    finish_bench();
  end

endmodule
