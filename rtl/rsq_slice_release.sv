// ============================================================================
// rsq_slice_release.sv: context state, pick, decision and write-back
// ============================================================================

module rsq_slice_release
  import rsq_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [1:0]              frame,
  input  logic                    grant,

  // Append of a written cell
  input  logic                    append_valid,
  input  logic [1:0]              append_plane,
  input  logic [3:0]              append_plane_bit,
  input  logic [CONTEXT_BITS-1:0] append_context,
  input  logic [SLOT_BITS-1:0]    append_slot,
  input  logic [SEQ_BITS-1:0]     append_seq,
  input  logic [1:0]              append_epoch,
  output logic                    append_drop,

  // Context reset of the two contexts of one source
  input  logic                    context_reset,
  input  logic [3:0]              reset_source,

  // Slot links
  output logic                    link_valid,
  output logic [1:0]              link_bank,
  output logic                    link_chain,
  output logic [SLOT_BITS-1:0]    link_tail,
  output logic [SLOT_BITS-1:0]    link_slot,
  output logic [SEQ_BITS-3:0]     link_seq,
  output logic [1:0]              link_epoch,

  // Next cell of a popped head, looked up in every bank
  output logic [1:0]              lookup_bank,
  output logic [SLOT_BITS-1:0]    lookup_slot [4],
  input  logic [SLOT_BITS-1:0]    lookup_next,
  input  logic                    lookup_next_valid,
  input  logic [1:0]              lookup_next_epoch,

  // Head sequence number: a marked head at d+1, the new heads at d+2
  output logic [1:0]              reload_bank,
  output logic [SLOT_BITS-1:0]    reload_slot [4],
  input  logic [SEQ_BITS-3:0]     reload_seq,
  input  logic [SEQ_BITS-3:0]     reload_heads [4],

  // Slot return after the row 1 read
  output logic                    free_valid,
  output logic [1:0]              free_bank,
  output logic [SLOT_BITS-1:0]    free_slot,
  input  logic [3:0]              bank_full,

  // Bank reads and output register control
  output logic [3:0]              read_enable,
  output logic [5:0]              read_address,
  output logic                    out_load_first,
  output logic                    out_load_second,
  output logic [1:0]              out_bank,

  // Timer settings
  input  logic                    tick,
  input  logic [15:0]             timeout,
  input  logic [15:0]             wait_limit,

  // Loss counter access, never in a decision cycle
  input  logic                    loss_valid,
  input  logic                    loss_write,
  input  logic [CONTEXT_BITS-1:0] loss_context,
  input  logic [15:0]             loss_wdata,
  output logic [15:0]             loss_rdata,

  // Events
  output logic                    event_released,
  output logic                    event_mismatch,
  output logic                    event_timeout,
  output logic                    event_late,
  output logic                    event_late_append,
  output logic                    event_resync,

  // Egress slots
  output logic [1:0]              slot_request
);

  localparam int C = SLICE_CONTEXTS;
  localparam int HSEQ = SEQ_BITS - 2;
  localparam logic [HSEQ-1:0] NEAR_LIMIT = HSEQ'(WINDOW / 4);

  localparam int TIME_BITS = 17;

  // Planes of each pick phase
  localparam logic [3:0] PHASE0_PLANES = 4'b0101;
  localparam logic [3:0] PHASE1_PLANES = 4'b1010;

  // ==========================================================================
  // Context state
  // ==========================================================================

  // The four states: unsynchronised (neither flag), gathering (resync only),
  // following (synced only) and resynchronising (both)
  logic [SEQ_BITS-1:0]  expected [C];
  logic [SEQ_BITS-1:0]  ahead [C];          // M - E while following, else X
  logic [SEQ_BITS-1:0]  lowest [C];         // R
  logic [15:0]          loss [C];
  logic [TIME_BITS-1:0] wait_start [C];
  logic [HSEQ-1:0]      current_seq [C];    // seq[15:2] of the head of queue E mod 4
  logic [C-1:0]         synced;
  logic [C-1:0]         resync;
  logic [1:0]           run_epoch [C];      // C
  logic [1:0]           new_epoch [C];      // N
  logic [3:0]           seen [C];           // S
  logic [3:0]           old_seen [C];       // O
  logic [C-1:0]         parked;
  logic [C-1:0]         expired;
  logic [C-1:0]         window;             // 0 < M - E < 2^15

  // Queues per context and plane
  logic [3:0]           queue_valid [C];
  logic [3:0]           queue_check [C];
  logic [1:0]           queue_epoch [C][4];
  logic [SLOT_BITS-1:0] queue_head [C][4];
  logic [SLOT_BITS-1:0] queue_tail [C][4];

  // ==========================================================================
  // Pending write-back (d+2)
  // ==========================================================================

  // A decision's writes to its own context are held in this record for one
  // cycle and applied at the end of d+2, so the decision cycle ends here and
  // not at the registers of all 32 contexts. The record holds the state that
  // the context would have had at the end of d+1, with every other writer of
  // that cycle merged in, and the enables of its clock-gated registers (the
  // wait start is held only where it was written). In d+2 every reader of
  // the context takes the record in place of its registers: the pick and
  // slot requests, the append, the scanner, the loss port, the head reads
  // and the context's own write logic. A writer of d+2 works from the record
  // and wins over it, since it would have written after the decision.
  logic                 pending_valid;
  logic [C-1:0]         reload_select;
  logic [SEQ_BITS-1:0]  pending_expected;
  logic                 pending_expected_write;
  logic [SEQ_BITS-1:0]  pending_ahead;
  logic                 pending_window;
  logic                 pending_ahead_write;
  logic [15:0]          pending_loss;
  logic                 pending_loss_write;
  logic [TIME_BITS-1:0] pending_start;
  logic                 pending_start_write;
  logic                 pending_synced;
  logic                 pending_resync;
  logic [1:0]           pending_run_epoch;
  logic [1:0]           pending_new_epoch;
  logic [3:0]           pending_seen;
  logic                 pending_expired;
  logic                 pending_parked;
  logic [3:0]           pending_queue_valid;
  logic [3:0]           pending_queue_check;
  logic [1:0]           pending_queue_epoch [4];
  logic [SLOT_BITS-1:0] pending_queue_head [4];
  logic [3:0]           pending_head_write;
  logic [3:0]           pending_pop_kept;

  // Terms of the pending context, from the same logic as every context's.
  // No decision falls in d+2, so its decision status is left open.
  logic                 pending_current_valid;
  logic [1:0]           pending_term;
  logic                 pending_running;

  rsq_slice_term u_pending_term (
    .synced        (pending_synced),
    .resync        (pending_resync),
    .plane         (pending_expected[1:0]),
    .queue_valid   (pending_queue_valid),
    .queue_check   (pending_queue_check),
    .queue_epoch   ({pending_queue_epoch[3], pending_queue_epoch[2], pending_queue_epoch[1], pending_queue_epoch[0]}),
    .run_epoch     (pending_run_epoch),
    .new_epoch     (pending_new_epoch),
    .seen          (pending_seen),
    .expired       (pending_expired),
    .run_head      (),
    .stale         (),
    .marked        (),
    .old_any       (),
    .stale_any     (),
    .fire_due      (),
    .current_valid (pending_current_valid),
    .work          (),
    .term          (pending_term)
  );

  assign pending_running = pending_resync || (pending_synced && !pending_current_valid && pending_window);

  // ==========================================================================
  // Head status and eligibility
  // ==========================================================================

  logic [3:0]           run_head [C];
  logic [3:0]           stale [C];
  logic [3:0]           marked [C];
  logic [C-1:0]         old_any;
  logic [C-1:0]         stale_any;
  logic [C-1:0]         fire_due;
  logic [C-1:0]         current_valid;
  logic [C-1:0]         work;
  logic [C-1:0]         term [2];
  logic [C-1:0]         eligible [2];
  logic [C-1:0]         decide_select;
  logic                 decide_valid;

  for (genvar c = 0; c < C; c++) begin : g_status
    logic [1:0] term_pair;

    rsq_slice_term u_term (
      .synced        (synced[c]),
      .resync        (resync[c]),
      .plane         (expected[c][1:0]),
      .queue_valid   (queue_valid[c]),
      .queue_check   (queue_check[c]),
      .queue_epoch   ({queue_epoch[c][3], queue_epoch[c][2], queue_epoch[c][1], queue_epoch[c][0]}),
      .run_epoch     (run_epoch[c]),
      .new_epoch     (new_epoch[c]),
      .seen          (seen[c]),
      .expired       (expired[c]),
      .run_head      (run_head[c]),
      .stale         (stale[c]),
      .marked        (marked[c]),
      .old_any       (old_any[c]),
      .stale_any     (stale_any[c]),
      .fire_due      (fire_due[c]),
      .current_valid (current_valid[c]),
      .work          (work[c]),
      .term          (term_pair)
    );

    assign term[0][c] = term_pair[0];
    assign term[1][c] = term_pair[1];

    // The winner register is also the in-flight mark. The context of the
    // last decision is seen through its pending record, whose term is formed
    // once, so the pick adds one mux behind the terms and none ahead of them.
    assign eligible[0][c] = reload_select[c] ? (pending_term[0] && !pending_parked) :
                                               (term[0][c] && !parked[c] && !decide_select[c]);
    assign eligible[1][c] = reload_select[c] ? (pending_term[1] && !pending_parked) :
                                               (term[1][c] && !parked[c] && !decide_select[c]);
  end

  // ==========================================================================
  // Pick (d)
  // ==========================================================================

  logic         pick_now;
  logic         pick_phase;
  logic [C-1:0] winner;
  logic         found;

  assign pick_now = grant && frame[0];
  assign pick_phase = frame[1];

  rsq_slice_pick u_pick (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .eligible (eligible),
    .phase    (pick_phase),
    .pick     (pick_now),
    .winner   (winner),
    .found    (found)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_valid <= 1'b0;
      decide_select <= '0;
    end else begin
      decide_valid <= pick_now && found;
      decide_select <= pick_now ? winner : '0;
    end
  end

  // Zero one cycle after decide_select, so they need no reset. The pending
  // record belongs to the context of reload_select.
  always_ff @(posedge clk) begin
    reload_select <= decide_select;
    pending_valid <= decide_valid;
  end

  // ==========================================================================
  // Slot requests on rising eligibility, per pick phase
  // ==========================================================================

  logic [C-1:0] eligible_last [2];
  logic [7:0]   request_count [2];
  logic [7:0]   request_pending [2];

  // Count in groups of eight, then add the groups
  always_comb begin
    for (int ph = 0; ph < 2; ph++) begin
      logic [C-1:0] phase_rise;
      phase_rise = eligible[ph] & ~eligible_last[ph];
      request_count[ph] = '0;
      for (int g = 0; g < C / 8; g++) begin
        logic [3:0] group_count;
        group_count = '0;
        for (int i = 0; i < 8; i++) begin
          group_count = group_count + 4'(phase_rise[8*g+i]);
        end
        request_count[ph] = request_count[ph] + 8'(group_count);
      end
    end
  end

  for (genvar ph = 0; ph < 2; ph++) begin : g_request
    logic send;

    assign send = (request_pending[ph] != 8'd0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        request_pending[ph] <= '0;
        slot_request[ph] <= 1'b0;
        eligible_last[ph] <= '0;
      end else begin
        request_pending[ph] <= request_pending[ph] + request_count[ph] - 8'(send);
        slot_request[ph] <= send;
        eligible_last[ph] <= eligible[ph];
      end
    end
  end

  // ==========================================================================
  // Decision read (d+1)
  // ==========================================================================

  logic [SEQ_BITS-1:0]  d_expected;
  logic [SEQ_BITS-1:0]  d_ahead;
  logic [SEQ_BITS-1:0]  d_lowest;
  logic                 d_synced;
  logic                 d_resync;
  logic                 d_expired;
  logic [1:0]           d_new_epoch;
  logic                 d_current_valid;
  logic [3:0]           d_run_head;
  logic [3:0]           d_stale;
  logic [3:0]           d_marked;
  logic                 d_old_any;
  logic                 d_stale_any;
  logic                 d_fire_due;
  logic                 d_window;
  logic                 d_parked;
  logic                 d_work;
  logic [1:0]           d_run_epoch;
  logic [3:0]           d_seen;
  logic [3:0]           d_queue_valid;
  logic [3:0]           d_queue_check;
  logic [1:0]           d_queue_epoch [4];
  logic [SLOT_BITS-1:0] d_head [4];
  logic [SLOT_BITS-1:0] head_read [4];
  logic [HSEQ-1:0]      d_seq;
  logic [C-1:0]         loss_select;
  logic [15:0]          loss_read;

  assign loss_select = decide_valid ? decide_select :
                       (loss_valid ? (C'(1) << loss_context) : '0);

  always_comb begin
    d_expected = '0;
    d_ahead = '0;
    d_lowest = '0;
    d_synced = 1'b0;
    d_resync = 1'b0;
    d_expired = 1'b0;
    d_new_epoch = '0;
    d_current_valid = 1'b0;
    d_run_head = '0;
    d_stale = '0;
    d_marked = '0;
    d_old_any = 1'b0;
    d_stale_any = 1'b0;
    d_fire_due = 1'b0;
    d_window = 1'b0;
    d_parked = 1'b0;
    d_work = 1'b0;
    d_run_epoch = '0;
    d_seen = '0;
    d_queue_valid = '0;
    d_queue_check = '0;
    d_seq = '0;
    loss_read = '0;
    for (int p = 0; p < 4; p++) begin
      d_queue_epoch[p] = '0;
      head_read[p] = '0;
    end
    for (int c = 0; c < C; c++) begin
      d_expected = d_expected | ({SEQ_BITS{decide_select[c]}} & expected[c]);
      d_ahead = d_ahead | ({SEQ_BITS{decide_select[c]}} & ahead[c]);
      d_lowest = d_lowest | ({SEQ_BITS{decide_select[c]}} & lowest[c]);
      d_synced = d_synced | (decide_select[c] & synced[c]);
      d_resync = d_resync | (decide_select[c] & resync[c]);
      d_expired = d_expired | (decide_select[c] & expired[c]);
      d_new_epoch = d_new_epoch | ({2{decide_select[c]}} & new_epoch[c]);
      d_current_valid = d_current_valid | (decide_select[c] & current_valid[c]);
      d_run_head = d_run_head | ({4{decide_select[c]}} & run_head[c]);
      d_stale = d_stale | ({4{decide_select[c]}} & stale[c]);
      d_marked = d_marked | ({4{decide_select[c]}} & marked[c]);
      d_old_any = d_old_any | (decide_select[c] & old_any[c]);
      d_stale_any = d_stale_any | (decide_select[c] & stale_any[c]);
      d_fire_due = d_fire_due | (decide_select[c] & fire_due[c]);
      d_window = d_window | (decide_select[c] & window[c]);
      d_parked = d_parked | (decide_select[c] & parked[c]);
      d_work = d_work | (decide_select[c] & work[c]);
      d_run_epoch = d_run_epoch | ({2{decide_select[c]}} & run_epoch[c]);
      d_seen = d_seen | ({4{decide_select[c]}} & seen[c]);
      d_queue_valid = d_queue_valid | ({4{decide_select[c]}} & queue_valid[c]);
      d_queue_check = d_queue_check | ({4{decide_select[c]}} & queue_check[c]);
      d_seq = d_seq | ({HSEQ{decide_select[c]}} & current_seq[c]);
      loss_read = loss_read | ({16{loss_select[c]}} & loss[c]);
      for (int p = 0; p < 4; p++) begin
        d_queue_epoch[p] = d_queue_epoch[p] | ({2{decide_select[c]}} & queue_epoch[c][p]);
        head_read[p] = head_read[p] | ({SLOT_BITS{decide_select[c]}} & queue_head[c][p]);
      end
    end
  end

  // A reload never meets a decision, so one head read serves both: the
  // decided context's registers at d+1, its pending heads at d+2
  for (genvar p = 0; p < 4; p++) begin : g_head_read
    assign d_head[p] = pending_valid ? pending_queue_head[p] : head_read[p];
  end

  // Loss counter of the pending context
  assign loss_rdata = |(loss_select & reload_select) ? pending_loss : loss_read;

  // ==========================================================================
  // Decision order (d+1)
  // ==========================================================================

  logic                d_phase;
  logic [3:0]          d_planes;
  logic [3:0]          d_stale_phase;
  logic [3:0]          d_marked_phase;
  logic [1:0]          d_stale_plane;
  logic [1:0]          d_check_plane;
  logic [1:0]          d_plane;
  logic                d_in_phase;
  logic                d_following;
  logic                d_gathering;
  logic                d_resynchronising;
  logic                d_current_old;
  logic                d_fire_allowed;
  logic                d_append;
  logic                row_stale;
  logic                row_check;
  logic                row_drain;
  logic                row_fire;
  logic                row_table;
  logic                head_rule;

  // A decision in frame cycle 2 follows a pick of planes 0 and 2. Frame
  // cycles 0 and 1 append planes 1 and 3, so the append plane register
  // gives the phase without the frame counter's fanout.
  assign d_phase = append_plane_bit[1] || append_plane_bit[3];
  assign d_planes = d_phase ? PHASE1_PLANES : PHASE0_PLANES;
  assign d_stale_phase = d_stale & d_planes;
  assign d_marked_phase = d_marked & d_planes;
  assign d_stale_plane = {!d_stale_phase[{1'b0, d_phase}], d_phase};
  assign d_check_plane = {!d_marked_phase[{1'b0, d_phase}], d_phase};

  assign d_plane = d_expected[1:0];
  assign d_in_phase = (d_expected[0] == d_phase);
  assign d_following = d_synced && !d_resync;
  assign d_gathering = d_resync && !d_synced;
  assign d_resynchronising = d_synced && d_resync;
  assign d_current_old = d_run_head[d_plane];
  assign d_fire_allowed = d_fire_due &&
                          (d_gathering || (d_resynchronising && !d_stale_any && (!d_old_any || d_in_phase)));

  // Rows of the decision order, the first that holds
  assign row_stale = |d_stale_phase;
  assign row_check = !row_stale && |d_marked_phase;
  assign row_drain = !row_stale && !row_check && d_resynchronising && d_old_any && d_in_phase && d_current_valid;
  assign row_fire = !row_stale && !row_check && !row_drain && d_fire_allowed;
  assign row_table = !row_stale && !row_check && d_following && d_in_phase;
  assign head_rule = (row_drain && d_current_old) || (row_table && d_current_valid);

  // ==========================================================================
  // Decision (d+1)
  // ==========================================================================

  logic [HSEQ-1:0]     d_distance;
  logic [SEQ_BITS-1:0] d_distance_full;
  logic [SEQ_BITS-1:0] d_head_seq;
  logic [SEQ_BITS-1:0] check_distance;
  logic                check_behind;
  logic                d_zero;
  logic                d_near;
  logic                d_behind;
  logic                act_release;
  logic                act_jump;
  logic                act_mismatch;
  logic                act_timeout;
  logic                act_late;
  logic                act_clear;
  logic                act_fire;
  logic                act_pop;
  logic                expected_step;
  logic                expected_write;
  logic [SEQ_BITS-1:0] expected_new;
  logic [SEQ_BITS-1:0] expected_next;
  logic [SEQ_BITS-1:0] expected_jump;
  logic                ahead_write;
  logic [SEQ_BITS-1:0] ahead_new;
  logic                ahead_new_window;
  logic [SEQ_BITS-1:0] ahead_fire;
  logic [SEQ_BITS-1:0] ahead_jump;
  logic [SEQ_BITS-1:0] ahead_step;
  logic                window_fire;
  logic                window_jump;
  logic                window_step;
  logic                jump_raise;
  logic                keep_step;
  logic                decide_restart;
  logic [1:0]          pop_plane;
  logic                pop_empty;

  // Head and E agree in bits 1:0 on queue E mod 4, so the distance is
  // taken on bits 15:2
  assign d_distance = d_seq - d_expected[SEQ_BITS-1:2];
  assign d_distance_full = {d_distance, 2'b00};
  assign d_head_seq = {d_seq, d_plane};
  assign d_zero = (d_distance == '0);
  assign d_near = !d_zero && (d_distance < NEAR_LIMIT);
  assign d_behind = d_distance[HSEQ-1];

  // The marked head's sequence number comes from its slot
  assign check_distance = {reload_seq, d_check_plane} - d_expected;
  assign check_behind = d_run_head[d_check_plane] && check_distance[SEQ_BITS-1];

  always_comb begin
    act_release = 1'b0;
    act_jump = 1'b0;
    act_mismatch = 1'b0;
    act_timeout = 1'b0;
    act_late = 1'b0;
    act_clear = 1'b0;
    act_fire = 1'b0;
    if (row_stale) begin
      act_late = 1'b1;
    end else if (row_check) begin
      act_late = check_behind;
      act_clear = !check_behind;
    end else if (row_drain && !d_current_old) begin
      act_mismatch = 1'b1;
    end else if (row_fire) begin
      act_fire = !d_append;
    end else if (head_rule) begin
      if (d_zero) begin
        act_release = 1'b1;
      end else if (d_near) begin
        act_mismatch = 1'b1;
      end else if (d_behind) begin
        act_late = 1'b1;
      end else begin
        act_jump = 1'b1;
      end
    end else if (row_table && d_expired) begin
      act_timeout = 1'b1;
    end
  end

  assign act_pop = act_release || act_jump || act_late;
  assign pop_plane = row_stale ? d_stale_plane : (row_check ? d_check_plane : d_plane);
  assign pop_empty = !lookup_next_valid;

  // E, and M - E while following; a jump moves E past the released head.
  // Every candidate value is computed ahead of the decision, which only
  // selects among them. A shared adder behind the select would put the
  // decision in front of its carry chain.
  assign expected_step = act_release || act_jump || act_mismatch || act_timeout;
  assign expected_write = expected_step || act_fire;
  assign keep_step = !act_fire && !act_jump;

  assign expected_next = d_expected + 1'b1;
  assign expected_jump = d_head_seq + 1'b1;
  assign expected_new = ({SEQ_BITS{act_fire}} & d_lowest) |
                        ({SEQ_BITS{act_jump}} & expected_jump) |
                        ({SEQ_BITS{keep_step}} & expected_next);

  assign jump_raise = d_ahead[SEQ_BITS-1] || (d_distance_full > d_ahead);
  assign ahead_write = act_fire || (expected_step && d_following);

  assign ahead_fire = d_ahead - d_lowest;
  assign ahead_jump = d_ahead + ~d_distance_full;
  assign ahead_step = d_ahead - 1'b1;
  assign ahead_new = ({SEQ_BITS{act_fire}} & ahead_fire) |
                     {SEQ_BITS{act_jump && jump_raise}} |
                     ({SEQ_BITS{act_jump && !jump_raise}} & ahead_jump) |
                     ({SEQ_BITS{keep_step}} & ahead_step);

  assign window_fire = (ahead_fire != '0) && !ahead_fire[SEQ_BITS-1];
  assign window_jump = (ahead_jump != '0) && !ahead_jump[SEQ_BITS-1];
  assign window_step = (ahead_step != '0) && !ahead_step[SEQ_BITS-1];
  assign ahead_new_window = (act_fire && window_fire) ||
                            (act_jump && !jump_raise && window_jump) ||
                            (keep_step && window_step);

  // The loss wait restarts when E moves; a drain step keeps the resync wait
  assign decide_restart = (expected_step && d_following) || act_fire;

  // Each bank looks up its own head, and the pop plane picks the result
  assign lookup_bank = pop_plane;
  assign lookup_slot = d_head;

  // Speculative row 0 read of the head of queue E mod 4
  always_comb begin
    read_enable = '0;
    read_address = {d_head[d_plane], 1'b0};
    if (decide_valid && head_rule) begin
      read_enable[d_plane] = 1'b1;
    end
    if (out_load_first) begin
      read_enable[out_bank] = 1'b1;
      read_address = {free_slot, 1'b1};
    end
  end

  // ==========================================================================
  // Head sequence number: marked head (d+1), new head of E mod 4 (d+2)
  // ==========================================================================

  // The cycle after a decision has no decision, so the slot port looks up
  // the context's new head then. The next decision of that context comes in
  // d+3 at the earliest.
  logic [1:0] r_plane;

  assign r_plane = {2{pending_valid}} & pending_expected[1:0];

  assign reload_bank = decide_valid ? d_check_plane : r_plane;
  assign reload_slot = d_head;

  // ==========================================================================
  // Append read
  // ==========================================================================

  logic [C-1:0]         append_select;
  logic [SEQ_BITS-1:0]  a_expected;
  logic [SEQ_BITS-1:0]  a_ahead;
  logic [SEQ_BITS-1:0]  a_lowest;
  logic                 a_synced;
  logic                 a_resync;
  logic [1:0]           a_run_epoch;
  logic [1:0]           a_new_epoch;
  logic [3:0]           a_seen;
  logic [3:0]           a_old_seen;
  logic                 a_queued;
  logic                 a_valid;
  logic [SLOT_BITS-1:0] a_tail;
  logic                 append_pending;

  assign append_select = append_valid ? (C'(1) << append_context) : '0;
  assign append_pending = |(append_select & reload_select);

  always_comb begin
    a_expected = '0;
    a_ahead = '0;
    a_lowest = '0;
    a_synced = 1'b0;
    a_resync = 1'b0;
    a_run_epoch = '0;
    a_new_epoch = '0;
    a_seen = '0;
    a_old_seen = '0;
    a_queued = 1'b0;
    a_valid = 1'b0;
    a_tail = '0;
    for (int c = 0; c < C; c++) begin
      a_expected = a_expected | ({SEQ_BITS{append_select[c]}} & expected[c]);
      a_ahead = a_ahead | ({SEQ_BITS{append_select[c]}} & ahead[c]);
      a_lowest = a_lowest | ({SEQ_BITS{append_select[c]}} & lowest[c]);
      a_synced = a_synced | (append_select[c] & synced[c]);
      a_resync = a_resync | (append_select[c] & resync[c]);
      a_run_epoch = a_run_epoch | ({2{append_select[c]}} & run_epoch[c]);
      a_new_epoch = a_new_epoch | ({2{append_select[c]}} & new_epoch[c]);
      a_seen = a_seen | ({4{append_select[c]}} & seen[c]);
      a_old_seen = a_old_seen | ({4{append_select[c]}} & old_seen[c]);
      a_queued = a_queued | (append_select[c] & (|queue_valid[c]));
      for (int p = 0; p < 4; p++) begin
        logic queue_select;
        queue_select = append_select[c] && append_plane_bit[p];
        a_valid = a_valid | (queue_select & queue_valid[c][p]);
        a_tail = a_tail | ({SLOT_BITS{queue_select}} & queue_tail[c][p]);
      end
    end

    // Pending context, after the context select
    if (append_pending) begin
      a_expected = pending_expected;
      a_ahead = pending_ahead;
      a_synced = pending_synced;
      a_resync = pending_resync;
      a_run_epoch = pending_run_epoch;
      a_queued = |pending_queue_valid;
      a_valid = |(pending_queue_valid & append_plane_bit);
    end
  end

  // ==========================================================================
  // Append classification
  // ==========================================================================

  logic                a_following;
  logic                a_gathering;
  logic                a_resynchronising;
  logic                a_unsynced;
  logic [1:0]          a_lead;
  logic                a_is_run;
  logic                a_is_new;
  logic                a_newer;
  logic [SEQ_BITS-1:0] a_distance;
  logic [SEQ_BITS-1:0] a_to_lowest;
  logic [SEQ_BITS-1:0] a_to_highest;
  logic                a_behind;
  logic                a_first;
  logic                a_restart_run;
  logic                a_candidate;
  logic                a_late;
  logic                a_older;
  logic                a_drop;
  logic                a_link;
  logic                a_enter;

  assign a_following = a_synced && !a_resync;
  assign a_gathering = a_resync && !a_synced;
  assign a_resynchronising = a_synced && a_resync;
  assign a_unsynced = !a_synced && !a_resync;

  // Runs: the lead run is N while resynchronising, else C
  assign a_lead = a_resynchronising ? a_new_epoch : a_run_epoch;
  assign a_is_run = (append_epoch == a_run_epoch);
  assign a_is_new = a_resynchronising && (append_epoch == a_new_epoch);
  assign a_newer = (append_epoch == a_lead + 2'd1) ||
                   ((append_epoch != a_lead) && |(a_seen & append_plane_bit)) ||
                   (a_resynchronising && |(a_old_seen & append_plane_bit) &&
                    ((append_epoch - a_run_epoch) > (a_new_epoch - a_run_epoch)));

  assign a_distance = append_seq - a_expected;
  assign a_to_lowest = append_seq - a_lowest;
  assign a_to_highest = append_seq - a_ahead;
  assign a_behind = a_distance[SEQ_BITS-1];

  // Rows of the append classification
  assign a_first = a_unsynced && !a_queued;
  assign a_restart_run = !a_unsynced && !a_is_run && !a_is_new && a_newer;
  assign a_candidate = (a_gathering && a_is_run) || a_is_new;
  assign a_late = a_synced && a_is_run && a_behind;
  assign a_older = !a_unsynced && !a_is_run && !a_is_new && !a_newer;
  assign a_drop = (a_unsynced && a_queued) || a_late || a_older;
  assign a_link = !a_drop;
  assign a_enter = a_first || a_restart_run;

  // ==========================================================================
  // Append write-back
  // ==========================================================================

  // An append to the decided context in the decision cycle is applied after
  // the decision. Its merged values (a_*_merged) serve only the pending
  // record, which supersedes that context's registers, so the writes to the
  // contexts take the plain values and see no decision result.

  logic                a_collide;
  logic                a_moved;
  logic [SEQ_BITS-1:0] a_left;
  logic [SEQ_BITS-1:0] a_left_step;
  logic [SEQ_BITS-1:0] a_left_jump;
  logic                a_left_behind;
  logic [SEQ_BITS-1:0] a_raise_distance;
  logic                a_raise_plain;
  logic                a_raise_step;
  logic                a_raise_jump;
  logic                a_raise_moved;
  logic                a_raise_after;
  logic                a_raise;
  logic                a_raise_merged;
  logic                a_lower_lowest;
  logic                a_raise_highest;
  logic                a_ahead_write;
  logic [SEQ_BITS-1:0] a_ahead_value;
  logic                a_ahead_window;
  logic                a_ahead_write_merged;
  logic [SEQ_BITS-1:0] a_ahead_value_merged;
  logic [SEQ_BITS-1:0] a_lowest_new;
  logic                a_seen_write;
  logic [3:0]          a_seen_new;
  logic                a_old_seen_write;
  logic [3:0]          a_old_seen_new;
  logic                a_empty;
  logic                a_restart;
  logic                a_restart_merged;
  logic                a_current;

  // A step of E in this cycle: the raise of M compares with the new E and M
  assign a_collide = |(append_select & decide_select);
  assign a_moved = a_collide && expected_step;
  assign a_raise_after = a_moved && d_following;

  // Distance to the new E after a step or a jump, h - (E + 1)
  assign a_left_step = append_seq + ~d_expected;
  assign a_left_jump = append_seq + ~d_head_seq;
  assign a_left = ({SEQ_BITS{act_jump}} & a_left_jump) | ({SEQ_BITS{!act_jump}} & a_left_step);
  assign a_raise_distance = a_raise_after ? a_left : a_distance;

  // Raise tests against the old M, and against the new M of a step or a
  // jump (all ones after a jump that raises M)
  assign a_raise_plain = (a_distance != '0) && !a_distance[SEQ_BITS-1] &&
                         (a_ahead[SEQ_BITS-1] || (a_distance > a_ahead));
  assign a_raise_step = (a_left_step != '0) && !a_left_step[SEQ_BITS-1] &&
                        (ahead_step[SEQ_BITS-1] || (a_left_step > ahead_step));
  assign a_raise_jump = (a_left_jump != '0) && !a_left_jump[SEQ_BITS-1] &&
                        (jump_raise || ahead_jump[SEQ_BITS-1] || (a_left_jump > ahead_jump));
  assign a_raise_moved = (act_jump && a_raise_jump) || (!act_jump && a_raise_step);
  assign a_raise = a_following && a_is_run && !a_behind && a_raise_plain;
  assign a_raise_merged = a_following && a_is_run && !a_behind &&
                          ((a_raise_after && a_raise_moved) || (!a_raise_after && a_raise_plain));

  // A cell of run C that the step leaves behind the new E marks its queue.
  // Any other cell of that cycle is not behind, and a mark on its queue
  // would only cost an egress slot at its check.
  assign a_left_behind = a_moved && a_is_run && a_left[SEQ_BITS-1];

  // Candidates: R down and X up, over half the sequence space
  assign a_lower_lowest = a_candidate && a_to_lowest[SEQ_BITS-1];
  assign a_raise_highest = a_candidate && (a_to_highest != '0) && !a_to_highest[SEQ_BITS-1];

  assign a_ahead_write = a_enter || a_raise_highest || a_raise;
  assign a_ahead_value = a_raise ? a_distance : append_seq;
  assign a_ahead_window = a_raise;
  assign a_ahead_write_merged = a_enter || a_raise_highest || a_raise_merged;
  assign a_ahead_value_merged = a_raise_merged ? a_raise_distance : append_seq;
  assign a_lowest_new = append_seq;

  assign a_seen_write = a_enter || a_candidate || (a_following && a_is_run);
  assign a_seen_new = a_enter ? append_plane_bit : (a_seen | append_plane_bit);
  assign a_old_seen_write = (a_following && a_restart_run) || (a_resynchronising && a_is_run);
  assign a_old_seen_new = a_following ? a_seen : (a_old_seen | append_plane_bit);

  // New head of the queue of plane E mod 4; after a decision the reload wins
  assign a_current = a_link && !a_valid && (a_expected[1:0] == append_plane);

  // Queue emptied by a pop in this cycle takes the cell as its head
  assign a_empty = !a_valid || (a_collide && act_pop && (pop_plane == append_plane) && pop_empty);
  assign a_restart = a_enter || (a_following && a_current);
  assign a_restart_merged = a_enter || (a_following && a_link && a_empty && (a_expected[1:0] == append_plane));

  assign append_drop = append_valid && a_drop;

  assign link_valid = append_valid && a_link;
  assign link_bank = append_plane;

  // The chain bit ignores a pop in this cycle. A pop that empties the
  // queue gives it the cell as its head, and the next pointer written into
  // the popped slot is never read, since that slot is freed in d+2 and its
  // next flag is cleared when it is linked again.
  assign link_chain = a_valid;

  assign link_tail = a_tail;
  assign link_slot = append_slot;
  assign link_seq = append_seq[SEQ_BITS-1:2];
  assign link_epoch = append_epoch;

  // A linked cell defers a fire of its context in this cycle
  assign d_append = a_collide && a_link;

  // ==========================================================================
  // Wait timers
  // ==========================================================================

  // Each context keeps the tick time at which its wait started. A scanner
  // visits one context per cycle and sets its expired flag from the elapsed
  // time, so an expiry is seen up to one round (SLICE_CONTEXTS cycles) after
  // the wait reaches its limit. Elapsed times are held at 2^16 ticks by moving
  // an old start time forward, so they never wrap.
  logic [TIME_BITS-1:0] now;
  logic                 now_gclk;

  rsq_clock_gate u_now_gate (
    .clk       (clk),
    .enable    (tick || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (now_gclk)
  );

  always_ff @(posedge now_gclk) begin
    if (!rst_n) begin
      now <= '0;
    end else begin
      now <= now + 1'b1;
    end
  end

  // Tick time at which each bank was last full
  logic [3:0] bank_over;

  for (genvar b = 0; b < 4; b++) begin : g_bank_time
    logic [TIME_BITS-1:0] full_time;
    logic [TIME_BITS-1:0] free_time;
    logic                 hold;
    logic                 full_gclk;

    assign free_time = now - full_time;
    assign hold = rst_n && free_time[TIME_BITS-1] && !bank_full[b];

    rsq_clock_gate u_full_gate (
      .clk       (clk),
      .enable    (bank_full[b] || hold || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (full_gclk)
    );

    always_ff @(posedge full_gclk) begin
      full_time <= {now[TIME_BITS-1] ^ hold, now[TIME_BITS-2:0]};
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_over[b] <= 1'b0;
      end else begin
        bank_over[b] <= !bank_full[b] &&
                        (free_time[TIME_BITS-1] || (free_time[15:0] >= timeout));
      end
    end
  end

  // Tick time at which the slice last held a head that a pick acts on: a
  // stale or marked head, or the head of queue E mod 4 of a following
  // context or of a resynchronising one that still holds a head of run C.
  // Such a head leaves or is dropped as soon as egress gives its slot, so a
  // wait that it holds back is not one that WAIT_LIMIT breaks. Taken from
  // the context registers, one cycle late.
  logic heads_held;
  logic slice_quiet;

  always_ff @(posedge clk) begin
    logic any;
    any = 1'b0;
    for (int c = 0; c < C; c++) begin
      any = any | (|stale[c]) | (|marked[c]) | (synced[c] & current_valid[c] & (!resync[c] | old_any[c]));
    end
    heads_held <= rst_n && any;
  end

  logic [TIME_BITS-1:0] held_time;
  logic [TIME_BITS-1:0] quiet_time;
  logic                 quiet_hold;
  logic                 held_gclk;

  assign quiet_time = now - held_time;
  assign quiet_hold = rst_n && quiet_time[TIME_BITS-1] && !heads_held;

  rsq_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (heads_held || quiet_hold || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (held_gclk)
  );

  always_ff @(posedge held_gclk) begin
    held_time <= {now[TIME_BITS-1] ^ quiet_hold, now[TIME_BITS-2:0]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_quiet <= 1'b0;
    end else begin
      slice_quiet <= !heads_held &&
                     (quiet_time[TIME_BITS-1] || (quiet_time[15:0] >= wait_limit));
    end
  end

  // Scanner
  logic [C-1:0]            scan_select;
  logic                    scan_pending;
  logic [TIME_BITS-1:0]    s_start;
  logic [1:0]              s_plane;
  logic                    s_following;
  logic [3:0]              s_seen;
  logic [3:0]              s_watch;
  logic [TIME_BITS-1:0]    s_elapsed;
  logic                    s_hold;
  logic                    s_expired;

  // Context select as a one-hot ring, from context 0 upwards
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_select <= C'(1);
    end else begin
      scan_select <= {scan_select[C-2:0], scan_select[C-1]};
    end
  end

  assign scan_pending = |(scan_select & reload_select);

  always_comb begin
    s_start = '0;
    s_plane = '0;
    s_following = 1'b0;
    s_seen = '0;
    for (int c = 0; c < C; c++) begin
      s_start = s_start | ({TIME_BITS{scan_select[c]}} & wait_start[c]);
      s_plane = s_plane | ({2{scan_select[c]}} & expected[c][1:0]);
      s_following = s_following | (scan_select[c] & synced[c] & !resync[c]);
      s_seen = s_seen | ({4{scan_select[c]}} & seen[c]);
    end

    // Pending context, after the context select
    if (scan_pending) begin
      s_plane = pending_expected[1:0];
      s_following = pending_synced && !pending_resync;
      if (pending_start_write) begin
        s_start = pending_start;
      end
    end
  end

  // The loss wait watches bank E mod 4, the resync wait the banks of the
  // planes not in S. A wait passes TIMEOUT when it and every watched bank's
  // free time do, and WAIT_LIMIT when it and the slice's time without a
  // head that a pick acts on do.
  assign s_watch = s_following ? (4'b0001 << s_plane) : ~s_seen;
  assign s_elapsed = now - s_start;
  assign s_hold = s_elapsed[TIME_BITS-1];
  assign s_expired = ((s_hold || (s_elapsed[15:0] >= wait_limit)) && slice_quiet) ||
                     ((s_hold || (s_elapsed[15:0] >= timeout)) && (&(bank_over | ~s_watch)));

  // ==========================================================================
  // Pending record (d+1)
  // ==========================================================================

  // Head of a popped queue: the appended cell when the pop empties the
  // queue that it is linked to
  logic                 pop_add;
  logic [SLOT_BITS-1:0] pop_head;
  logic [1:0]           pop_head_epoch;

  assign pop_add = a_collide && a_link && (append_plane == pop_plane) && pop_empty;
  assign pop_head = pop_add ? append_slot : lookup_next;
  assign pop_head_epoch = pop_add ? append_epoch : lookup_next_epoch;

  // Queue writes by plane
  logic [3:0] pop_planes;
  logic [3:0] empty_planes;
  logic [3:0] add_planes;
  logic [3:0] behind_planes;
  logic [3:0] jump_planes;
  logic [3:0] clear_planes;

  for (genvar p = 0; p < 4; p++) begin : g_plane_write
    assign pop_planes[p] = act_pop && (pop_plane == 2'(p));
    assign empty_planes[p] = pop_planes[p] && pop_empty;
    assign add_planes[p] = a_link && append_plane_bit[p];
    assign behind_planes[p] = add_planes[p] && a_left_behind;
    assign jump_planes[p] = act_jump && (d_plane != 2'(p));
    assign clear_planes[p] = act_clear && (d_check_plane == 2'(p));
  end

  // Context resets by source
  logic [C-1:0] reset_select;

  for (genvar c = 0; c < C; c++) begin : g_reset_select
    assign reset_select[c] = context_reset && (32'(c / SLICE_CLASSES) == 32'(reset_source));
  end

  // Other writers of the decided context in the decision cycle
  logic d_reset;
  logic d_clear;
  logic d_state;
  logic d_scan;
  logic d_restart;
  logic d_running;
  logic d_idle;
  logic d_hold;
  logic d_expire;
  logic loss_step;

  assign d_reset = |(reset_select & decide_select);
  assign d_clear = !rst_n || d_reset;
  assign d_state = a_collide && !d_reset;
  assign d_scan = |(scan_select & decide_select);

  assign d_restart = decide_restart || (a_collide && a_restart_merged) || d_reset;
  assign d_running = d_resync || (d_synced && !d_current_valid && d_window);
  assign d_idle = d_restart || !d_running;
  assign d_hold = d_scan && s_hold && !d_idle;
  assign d_expire = d_scan && s_expired && !d_idle && !d_expired;
  assign loss_step = act_mismatch || act_timeout;

  // Values of the decided context at the end of d+1. An append applies
  // after the decision (section 3.5), a restart wins over the scanner, and
  // a context reset and rst_n win wherever they write.
  logic [SEQ_BITS-1:0]  next_expected;
  logic                 next_expected_write;
  logic [SEQ_BITS-1:0]  next_ahead;
  logic                 next_window;
  logic                 next_ahead_write;
  logic                 next_ahead_append;
  logic [15:0]          next_loss;
  logic                 next_loss_write;
  logic [TIME_BITS-1:0] next_start;
  logic                 next_start_write;
  logic                 next_synced;
  logic                 next_resync;
  logic [1:0]           next_run_epoch;
  logic [1:0]           next_new_epoch;
  logic [3:0]           next_seen;
  logic                 next_expired;
  logic                 next_parked;
  logic [3:0]           next_queue_valid;
  logic [3:0]           next_queue_check;
  logic [1:0]           next_queue_epoch [4];
  logic [SLOT_BITS-1:0] next_queue_head [4];
  logic [3:0]           next_head_write;

  assign next_expected_write = !rst_n || expected_write;
  assign next_expected = !rst_n ? '0 : (expected_write ? expected_new : d_expected);

  // An append wins over the decision
  assign next_ahead_append = !rst_n || (d_state && a_ahead_write_merged);
  assign next_ahead_write = next_ahead_append || ahead_write;
  assign next_ahead = !rst_n ? '0 :
                      (next_ahead_append ? a_ahead_value_merged : (ahead_write ? ahead_new : d_ahead));
  assign next_window = !rst_n ? 1'b0 :
                       (next_ahead_append ? a_raise_merged : (ahead_write ? ahead_new_window : d_window));

  assign next_loss_write = !rst_n || loss_step;
  assign next_loss = !rst_n ? '0 : (loss_read + 16'(loss_step));

  assign next_start_write = !rst_n || d_idle || d_hold;
  assign next_start = {now[TIME_BITS-1] ^ d_hold, now[TIME_BITS-2:0]};
  assign next_expired = rst_n && !d_idle && (d_scan ? s_expired : d_expired);

  assign next_synced = !d_clear && (act_fire || d_synced);
  assign next_resync = !d_clear && !act_fire && ((d_state && a_enter) || d_resync);
  assign next_seen = d_clear ? '0 : ((d_state && a_seen_write) ? a_seen_new : d_seen);

  assign next_run_epoch = (act_fire && d_resynchronising) ? d_new_epoch :
                          ((d_state && (a_first || (a_gathering && a_restart_run))) ? append_epoch : d_run_epoch);
  assign next_new_epoch = (d_state && !a_gathering && a_restart_run) ? append_epoch : d_new_epoch;

  assign next_parked = !d_clear && !(a_collide && a_link) && !d_expire &&
                       (d_synced || d_resync) && !d_work;

  for (genvar p = 0; p < 4; p++) begin : g_next_queue
    logic add;
    logic add_first;
    logic add_empty;
    logic check_set;
    logic check_clear;

    assign add = a_collide && add_planes[p];
    assign add_first = add && (!d_queue_valid[p] || empty_planes[p]);
    assign add_empty = a_collide && append_plane_bit[p] && !d_queue_valid[p];
    assign check_set = (jump_planes[p] && d_queue_valid[p]) || (a_collide && behind_planes[p]);
    assign check_clear = (empty_planes[p] && !add) || clear_planes[p];

    assign next_queue_valid[p] = rst_n && (add || (!empty_planes[p] && d_queue_valid[p]));
    assign next_queue_check[p] = !d_clear && (check_set || (!check_clear && d_queue_check[p]));

    assign next_head_write[p] = add_first || pop_planes[p];
    assign next_queue_head[p] = !next_head_write[p] ? head_read[p] :
                                (add_empty ? append_slot : pop_head);
    assign next_queue_epoch[p] = !next_head_write[p] ? d_queue_epoch[p] :
                                 (add_empty ? append_epoch : pop_head_epoch);
  end

  logic decide_gclk;

  rsq_clock_gate u_decide_gate (
    .clk       (clk),
    .enable    (decide_valid),
    .scan_en   (scan_en),
    .gated_clk (decide_gclk)
  );

  always_ff @(posedge decide_gclk) begin
    pending_expected <= next_expected;
    pending_expected_write <= next_expected_write;
    pending_ahead <= next_ahead;
    pending_window <= next_window;
    pending_ahead_write <= next_ahead_write;
    pending_loss <= next_loss;
    pending_loss_write <= next_loss_write;
    pending_start <= next_start;
    pending_start_write <= next_start_write;
    pending_synced <= next_synced;
    pending_resync <= next_resync;
    pending_run_epoch <= next_run_epoch;
    pending_new_epoch <= next_new_epoch;
    pending_seen <= next_seen;
    pending_expired <= next_expired;
    pending_parked <= next_parked;
    pending_queue_valid <= next_queue_valid;
    pending_queue_check <= next_queue_check;
    pending_head_write <= next_head_write;
    pending_pop_kept <= pop_planes & ~empty_planes;
    for (int p = 0; p < 4; p++) begin
      pending_queue_epoch[p] <= next_queue_epoch[p];
      pending_queue_head[p] <= next_queue_head[p];
    end
  end

  // ==========================================================================
  // Check marks of popped queues (d+2)
  // ==========================================================================

  // A pop that leaves a head of run C behind the new E in a queue other
  // than that of plane E mod 4 marks the queue, so the head is dropped as
  // late at a pick in its plane's phase. Only a duplicate of a released
  // cell, linked while that cell was queued, is left so. The head's
  // sequence number is read from its slot in d+2.
  logic [3:0] pop_mark;

  for (genvar p = 0; p < 4; p++) begin : g_pop_mark
    logic [SEQ_BITS-1:0] pop_distance;

    assign pop_distance = {reload_heads[p], 2'(p)} - pending_expected;
    assign pop_mark[p] = pending_valid && pending_pop_kept[p] && pending_synced &&
                         (pending_expected[1:0] != 2'(p)) &&
                         (pending_queue_epoch[p] == pending_run_epoch) &&
                         pop_distance[SEQ_BITS-1];
  end

  // ==========================================================================
  // Write-back
  // ==========================================================================

  // Appends, the scanner, context resets, the loss port and reloads write
  // every context directly. The pending record is applied to its context in
  // d+2 wherever none of them writes, since they would have written after
  // the decision.
  logic [SEQ_BITS-1:0] expected_bus;
  logic [SEQ_BITS-1:0] lowest_bus;
  logic [SEQ_BITS-1:0] ahead_bus;
  logic [15:0]         loss_bus;

  assign expected_bus = rst_n ? pending_expected : '0;
  assign lowest_bus = rst_n ? a_lowest_new : '0;
  assign ahead_bus = rst_n ? a_ahead_value : '0;
  assign loss_bus = rst_n ? loss_wdata : '0;

  // M - E or X of the appended context: the append's value where it writes,
  // else the pending one, so the late append classification selects once
  logic                ahead_take;
  logic [SEQ_BITS-1:0] ahead_merge;
  logic                window_merge;

  assign ahead_take = !rst_n || a_ahead_write;
  assign ahead_merge = ahead_take ? ahead_bus : pending_ahead;
  assign window_merge = ahead_take ? (rst_n && a_ahead_window) : pending_window;

  // Head sequence number of a reload; an append to the empty queue of the
  // reloaded context wins, so the late append test selects once here
  logic [HSEQ-1:0] current_reload;

  assign current_reload = (a_current && append_pending) ? append_seq[SEQ_BITS-1:2] : reload_seq;

  for (genvar c = 0; c < C; c++) begin : g_context
    logic                 pending_here;
    logic                 append_here;
    logic                 state_here;
    logic                 reset_here;
    logic                 restart;
    logic                 running;
    logic                 idle;
    logic                 hold_here;
    logic                 expire_here;
    logic                 synced_visible;
    logic                 resync_visible;
    logic [1:0]           run_epoch_visible;
    logic                 expired_visible;
    logic                 parked_visible;
    logic [3:0]           queue_valid_visible;
    logic [3:0]           queue_check_visible;
    logic                 loss_port;
    logic                 loss_own;
    logic                 ahead_append;
    logic                 ahead_own;
    logic                 start_own;
    logic                 current_append;
    logic                 expected_enable;
    logic                 lowest_enable;
    logic                 loss_enable;
    logic                 ahead_enable;
    logic                 start_enable;
    logic                 current_enable;
    logic                 expected_gclk;
    logic                 lowest_gclk;
    logic                 loss_gclk;
    logic                 ahead_gclk;
    logic                 start_gclk;
    logic                 current_gclk;
    logic [SEQ_BITS-1:0]  expected_register;
    logic [SEQ_BITS-1:0]  lowest_register;
    logic [15:0]          loss_register;
    logic [SEQ_BITS-1:0]  ahead_register;
    logic                 window_register;
    logic [TIME_BITS-1:0] start_register;
    logic [HSEQ-1:0]      current_register;

    assign pending_here = reload_select[c];
    assign append_here = append_select[c];
    // A context reset wins over the append's writes to the context state
    assign reset_here = reset_select[c];
    assign state_here = append_here && !reset_here;

    // State as the decision left it: the pending record in d+2. These
    // selects come from a register, ahead of the late append terms.
    assign synced_visible = pending_here ? pending_synced : synced[c];
    assign resync_visible = pending_here ? pending_resync : resync[c];
    assign run_epoch_visible = pending_here ? pending_run_epoch : run_epoch[c];
    assign expired_visible = pending_here ? pending_expired : expired[c];
    assign parked_visible = pending_here ? pending_parked : parked[c];
    assign queue_valid_visible = pending_here ? pending_queue_valid : queue_valid[c];
    assign queue_check_visible = pending_here ? (pending_queue_check | pop_mark) : queue_check[c];

    assign restart = (append_here && a_restart) || reset_here;
    assign running = pending_here ? pending_running :
                     (resync[c] || (synced[c] && !current_valid[c] && window[c]));
    assign idle = restart || !running;
    assign hold_here = scan_select[c] && s_hold && !idle;
    assign expire_here = scan_select[c] && s_expired && !idle && !expired_visible;

    // E
    assign expected_enable = !rst_n || (pending_here && pending_expected_write);

    rsq_clock_gate u_expected_gate (
      .clk       (clk),
      .enable    (expected_enable),
      .scan_en   (scan_en),
      .gated_clk (expected_gclk)
    );

    always_ff @(posedge expected_gclk) begin
      expected_register <= expected_bus;
    end

    assign expected[c] = expected_register;

    // R
    assign lowest_enable = !rst_n || (state_here && (a_enter || a_lower_lowest));

    rsq_clock_gate u_lowest_gate (
      .clk       (clk),
      .enable    (lowest_enable),
      .scan_en   (scan_en),
      .gated_clk (lowest_gclk)
    );

    always_ff @(posedge lowest_gclk) begin
      lowest_register <= lowest_bus;
    end

    assign lowest[c] = lowest_register;

    // LOSS; a port write in d+2 wins over the pending count
    assign loss_port = !decide_valid && loss_valid && loss_write && loss_select[c];
    assign loss_own = !rst_n || loss_port;
    assign loss_enable = loss_own || (pending_here && pending_loss_write);

    rsq_clock_gate u_loss_gate (
      .clk       (clk),
      .enable    (loss_enable),
      .scan_en   (scan_en),
      .gated_clk (loss_gclk)
    );

    always_ff @(posedge loss_gclk) begin
      loss_register <= loss_own ? loss_bus : pending_loss;
    end

    assign loss[c] = loss_register;

    // M - E, or X; an append wins over the pending value
    assign ahead_append = !rst_n || (state_here && a_ahead_write);
    assign ahead_enable = ahead_append || (pending_here && pending_ahead_write);
    assign ahead_own = !rst_n || state_here;

    rsq_clock_gate u_ahead_gate (
      .clk       (clk),
      .enable    (ahead_enable),
      .scan_en   (scan_en),
      .gated_clk (ahead_gclk)
    );

    always_ff @(posedge ahead_gclk) begin
      ahead_register <= ahead_own ? ahead_merge : pending_ahead;
      window_register <= ahead_own ? window_merge : pending_window;
    end

    assign window[c] = window_register;

    assign ahead[c] = ahead_register;

    // Head sequence number; an append to the empty queue wins over the reload
    assign current_append = append_here && a_current;
    assign current_enable = reload_select[c] || current_append;

    rsq_clock_gate u_current_gate (
      .clk       (clk),
      .enable    (current_enable),
      .scan_en   (scan_en),
      .gated_clk (current_gclk)
    );

    always_ff @(posedge current_gclk) begin
      current_register <= reload_select[c] ? current_reload : append_seq[SEQ_BITS-1:2];
    end

    assign current_seq[c] = current_register;

    // Wait start, taken again in every cycle without a running wait
    assign start_own = !rst_n || idle || hold_here;
    assign start_enable = start_own || (pending_here && pending_start_write);

    rsq_clock_gate u_start_gate (
      .clk       (clk),
      .enable    (start_enable),
      .scan_en   (scan_en),
      .gated_clk (start_gclk)
    );

    always_ff @(posedge start_gclk) begin
      start_register <= start_own ? {now[TIME_BITS-1] ^ hold_here, now[TIME_BITS-2:0]} : pending_start;
    end

    assign wait_start[c] = start_register;

    // A restart in the scan cycle keeps the flag clear
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        expired[c] <= 1'b0;
      end else if (idle) begin
        expired[c] <= 1'b0;
      end else if (scan_select[c]) begin
        expired[c] <= s_expired;
      end else begin
        expired[c] <= expired_visible;
      end
    end

    // Synchronisation flags, planes seen and run epochs; only a fire sets
    // the synchronised flag, through the pending record
    always_ff @(posedge clk) begin
      if (!rst_n || reset_here) begin
        synced[c] <= 1'b0;
        resync[c] <= 1'b0;
        seen[c] <= '0;
        old_seen[c] <= '0;
      end else begin
        synced[c] <= synced_visible;
        if (state_here && a_enter) begin
          resync[c] <= 1'b1;
        end else begin
          resync[c] <= resync_visible;
        end
        if (state_here && a_seen_write) begin
          seen[c] <= a_seen_new;
        end
        if (state_here && a_old_seen_write) begin
          old_seen[c] <= a_old_seen_new;
        end
      end
    end

    // Epochs are read only in the states that set them, so they are not reset
    always_ff @(posedge clk) begin
      if (state_here && (a_first || (a_gathering && a_restart_run))) begin
        run_epoch[c] <= append_epoch;
      end else begin
        run_epoch[c] <= run_epoch_visible;
      end
      if (state_here && !a_gathering && a_restart_run) begin
        new_epoch[c] <= append_epoch;
      end
    end

    // Parked after a pick with nothing to do, until the next linked cell,
    // expiry or context reset. Every row of the decision order implies work,
    // so a context without work takes no action, and one with work in the
    // other phase stays eligible for it.
    always_ff @(posedge clk) begin
      if (!rst_n || reset_here) begin
        parked[c] <= 1'b0;
      end else if (append_here && a_link) begin
        parked[c] <= 1'b0;
      end else if (expire_here) begin
        parked[c] <= 1'b0;
      end else begin
        parked[c] <= parked_visible;
      end
    end

    // Queues
    for (genvar p = 0; p < 4; p++) begin : g_queue
      logic                 add_here;
      logic                 add_first;
      logic                 head_gclk;
      logic                 tail_gclk;
      logic [SLOT_BITS-1:0] head_register;
      logic [1:0]           epoch_register;
      logic [SLOT_BITS-1:0] tail_register;

      assign add_here = append_here && add_planes[p];
      assign add_first = add_here && !queue_valid_visible[p];

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          queue_valid[c][p] <= 1'b0;
        end else if (add_here) begin
          queue_valid[c][p] <= 1'b1;
        end else begin
          queue_valid[c][p] <= queue_valid_visible[p];
        end
      end

      // Check marks are set and cleared only by decisions, through the
      // pending record and the marks of popped queues
      always_ff @(posedge clk) begin
        if (!rst_n || reset_here) begin
          queue_check[c][p] <= 1'b0;
        end else begin
          queue_check[c][p] <= queue_check_visible[p];
        end
      end

      // Head, its epoch and tail are read only while the queue holds a cell
      rsq_clock_gate u_head_gate (
        .clk       (clk),
        .enable    (add_first || (pending_here && pending_head_write[p])),
        .scan_en   (scan_en),
        .gated_clk (head_gclk)
      );

      // The pending head can belong to an emptied queue, so the append's
      // select keeps the link test
      always_ff @(posedge head_gclk) begin
        if (add_first) begin
          head_register <= append_slot;
          epoch_register <= append_epoch;
        end else begin
          head_register <= pending_queue_head[p];
          epoch_register <= pending_queue_epoch[p];
        end
      end

      assign queue_head[c][p] = head_register;
      assign queue_epoch[c][p] = epoch_register;

      rsq_clock_gate u_tail_gate (
        .clk       (clk),
        .enable    (add_here),
        .scan_en   (scan_en),
        .gated_clk (tail_gclk)
      );

      always_ff @(posedge tail_gclk) begin
        tail_register <= append_slot;
      end

      assign queue_tail[c][p] = tail_register;
    end
  end

  // ==========================================================================
  // Row 1 read, slot return and events (d+2)
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_load_first <= 1'b0;
      out_load_second <= 1'b0;
      free_valid <= 1'b0;
      event_released <= 1'b0;
      event_mismatch <= 1'b0;
      event_timeout <= 1'b0;
      event_late <= 1'b0;
      event_late_append <= 1'b0;
      event_resync <= 1'b0;
    end else begin
      out_load_first <= decide_valid && (act_release || act_jump);
      out_load_second <= out_load_first;
      free_valid <= decide_valid && act_pop;
      event_released <= decide_valid && (act_release || act_jump);
      event_mismatch <= decide_valid && act_mismatch;
      event_timeout <= decide_valid && act_timeout;
      event_late <= decide_valid && act_late;
      event_late_append <= append_valid && a_drop;
      event_resync <= decide_valid && (act_fire || act_jump);
    end
  end

  always_ff @(posedge decide_gclk) begin
    out_bank <= pop_plane;
    free_slot <= d_head[pop_plane];
  end

  assign free_bank = out_bank;

endmodule
