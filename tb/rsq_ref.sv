// ============================================================================
// rsq_ref.sv: reference model of the sprayer and resequencer
// ============================================================================

package rsq_ref;

  typedef logic [511:0] cell_t;

  localparam int WINDOW = 1024;
  localparam int SLOTS = 32;
  localparam int CLASSES = rsq_pkg::SLICE_CLASSES;

  // Header fields
  function automatic logic [15:0] cell_seq(cell_t cell_data);
    return cell_data[29:14];
  endfunction

  function automatic logic [7:0] cell_key(cell_t cell_data);
    return {cell_data[13:8], cell_data[1:0]};
  endfunction

  // Context {source, class} kept by a slice
  function automatic bit key_kept(int key);
    return key % 4 < CLASSES;
  endfunction

  // Register index of a context inside its slice
  function automatic int key_index(int key);
    return (key / 4 % 16) * CLASSES + key % 4;
  endfunction

  // Key of the n-th kept context of slice k
  function automatic int slice_key(int k, int n);
    return k * 64 + (n / CLASSES % 16) * 4 + n % CLASSES;
  endfunction

  function automatic logic [15:0] seq_diff(logic [15:0] a, logic [15:0] b);
    logic [15:0] d;
    d = a - b;
    return d;
  endfunction

  // ==========================================================================
  // Sprayer: sequence words and the expected plane streams
  // ==========================================================================

  class sprayer_model;
    logic [15:0] seq [256];
    bit          restart [256];
    logic [1:0]  epoch [256];
    bit          epoch_known [256];
    bit          bad_parity [256];
    bit          inject_armed;
    logic [7:0]  inject_flow;
    logic [5:0]  card_id;
    cell_t       plane_queue [4][$];
    longint      data_cells;
    longint      parity_errors;
    longint      stamped [4];

    // The epoch bits keep their value through a reset. Their value after
    // power-up is undefined, so each flow's epoch is taken from its first
    // cell on a plane.
    function new();
      card_id = 0;
      for (int f = 0; f < 256; f++) begin
        epoch[f] = 0;
        epoch_known[f] = 0;
      end
      reset();
    endfunction

    // Cell i of the plane queue against a cell sent on the plane
    function bit tx_match(int p, int i, cell_t cell_data);
      cell_t expected;
      logic [7:0] flow;
      logic [1:0] delta;
      expected = plane_queue[p][i];
      flow = expected[7:0];
      if (epoch_known[flow]) return expected === cell_data;
      expected[31:30] = cell_data[31:30];
      if (expected !== cell_data) return 0;
      delta = cell_data[31:30] - plane_queue[p][i][31:30];
      epoch[flow] = epoch[flow] + delta;
      epoch_known[flow] = 1;
      for (int q = 0; q < 4; q++) begin
        foreach (plane_queue[q][n]) begin
          if (plane_queue[q][n][7:0] == flow) plane_queue[q][n][31:30] = plane_queue[q][n][31:30] + delta;
        end
      end
      return 1;
    endfunction

    function void reset();
      for (int f = 0; f < 256; f++) begin
        seq[f] = 16'((f[7:2] + f[1:0]) % 4);
        restart[f] = 1;
        bad_parity[f] = 0;
      end
      inject_armed = 0;
      card_id = 0;
      for (int p = 0; p < 4; p++) begin
        plane_queue[p].delete();
        stamped[p] = 0;
      end
      data_cells = 0;
      parity_errors = 0;
    endfunction

    function void arm_inject(logic [7:0] flow);
      inject_armed = 1;
      inject_flow = flow;
    endfunction

    // Stamp one complete ingress data cell_data
    function cell_t stamp(cell_t cell_data);
      logic [7:0] flow;
      logic [15:0] s;
      int plane;
      cell_t out;
      flow = cell_data[7:0];
      s = seq[flow];
      plane = int'(s[1:0]);
      // A parity error starts a run with the cell that reads it
      if (bad_parity[flow]) begin
        parity_errors++;
        restart[flow] = 1;
        bad_parity[flow] = 0;
      end
      if (restart[flow]) epoch[flow] = epoch[flow] + 2'd1;
      out = cell_data;
      out[13:8] = card_id;
      out[29:14] = s;
      out[31:30] = epoch[flow];
      restart[flow] = 0;
      seq[flow] = s + 16'd1;
      if (inject_armed && inject_flow == flow) begin
        bad_parity[flow] = 1;
        inject_armed = 0;
      end
      plane_queue[plane].push_back(out);
      stamped[plane]++;
      data_cells++;
      return out;
    endfunction
  endclass

  // ==========================================================================
  // Resequencer: contexts, queues, decisions and counters
  // ==========================================================================

  // Decisions are taken as soon as they can be, so the model follows the
  // rules with every pick granted at once. An append in the decision cycle
  // of a step of E is given to the model after the decision. A cell of run
  // C that falls behind the new E gets the check mark in the design and is
  // dropped at a pick of its phase, and the model drops it at the append,
  // with the same count. A cell at or ahead of the new E takes no mark. A
  // context reset in the cycle of a decision or an append is given after
  // it, without decisions in between.
  class reseq_model;
    bit          sync [256];
    bit          resync [256];
    logic [1:0]  epoch [256];
    logic [1:0]  new_epoch [256];
    logic [15:0] expected [256];
    logic [15:0] highest [256];
    logic [15:0] lowest_candidate [256];
    logic [15:0] highest_candidate [256];
    logic [3:0]  planes_seen [256];
    logic [3:0]  old_planes [256];
    logic [3:0]  check_mark [256];
    bit          expired [256];
    cell_t       queue [256][4][$];
    cell_t       release_queue [256][$];
    int          occupancy [4][4];

    // Counters per slice and per context
    longint released [4];
    longint lost_mismatch [4];
    longint lost_timeout [4];
    longint late [4];
    longint resyncs [4];
    longint drop_class [4];
    int     loss [256];
    longint total_released;

    function new();
      reset();
    endfunction

    function void reset();
      for (int c = 0; c < 256; c++) begin
        sync[c] = 0;
        resync[c] = 0;
        epoch[c] = 0;
        new_epoch[c] = 0;
        expected[c] = 0;
        highest[c] = 0;
        lowest_candidate[c] = 0;
        highest_candidate[c] = 0;
        planes_seen[c] = 0;
        old_planes[c] = 0;
        check_mark[c] = 0;
        expired[c] = 0;
        loss[c] = 0;
        release_queue[c].delete();
        for (int p = 0; p < 4; p++) queue[c][p].delete();
      end
      for (int k = 0; k < 4; k++) begin
        released[k] = 0;
        lost_mismatch[k] = 0;
        lost_timeout[k] = 0;
        late[k] = 0;
        resyncs[k] = 0;
        drop_class[k] = 0;
        for (int p = 0; p < 4; p++) occupancy[k][p] = 0;
      end
      total_released = 0;
    endfunction

    // States of section 3.7
    function bit unsynchronised(int c);
      return !sync[c] && !resync[c];
    endfunction

    function bit gathering(int c);
      return !sync[c] && resync[c];
    endfunction

    function bit synchronised(int c);
      return sync[c] && !resync[c];
    endfunction

    function bit resynchronising(int c);
      return sync[c] && resync[c];
    endfunction

    function bit queued(int c);
      return queue[c][0].size() + queue[c][1].size() + queue[c][2].size() + queue[c][3].size() > 0;
    endfunction

    // First candidate of a run; the resynchronisation wait starts again
    function void enter(int c, logic [15:0] h, int plane);
      resync[c] = 1;
      lowest_candidate[c] = h;
      highest_candidate[c] = h;
      planes_seen[c] = 4'b0001 << plane;
      expired[c] = 0;
    endfunction

    // R down and X up, signed over half the sequence space
    function void add_candidate(int c, logic [15:0] h, int plane);
      logic [15:0] below;
      logic [15:0] above;
      below = h - lowest_candidate[c];
      above = h - highest_candidate[c];
      if (below[15]) lowest_candidate[c] = h;
      if (above != 0 && !above[15]) highest_candidate[c] = h;
      planes_seen[c] = planes_seen[c] | (4'b0001 << plane);
    endfunction

    // Epoch of the run that the context leads with
    function logic [1:0] lead(int c);
      return resynchronising(c) ? new_epoch[c] : epoch[c];
    endfunction

    // One epoch ahead of the lead run, or another epoch on a plane that has
    // shown the lead run. On a plane that has shown only the old run, an
    // epoch further from C than N.
    function bit newer(int c, logic [1:0] b, int plane);
      if (b == lead(c) + 2'd1 || (b != lead(c) && planes_seen[c][plane])) return 1;
      if (resynchronising(c) && old_planes[c][plane] && b != epoch[c])
        return 2'(b - epoch[c]) > 2'(new_epoch[c] - epoch[c]);
      return 0;
    endfunction

    // M follows the linked cell furthest ahead of E, up to half the space
    function void raise_highest(int c, logic [15:0] h);
      logic [15:0] d;
      logic [15:0] m;
      d = h - expected[c];
      m = highest[c] - expected[c];
      if (d != 0 && !d[15] && (m[15] || d > m)) highest[c] = h;
    endfunction

    // A jump of E can leave heads on other planes behind it
    function void mark_others(int c, int plane);
      for (int p = 0; p < 4; p++) begin
        if (p != plane && queue[c][p].size() > 0) check_mark[c][p] = 1'b1;
      end
    endfunction

    // CONTEXT_RESET of source 16k + s. Its queued cells are stale and are
    // dropped at once, since the model grants every pick.
    function void context_reset(int k, int s);
      int c;
      for (int cls = 0; cls < CLASSES; cls++) begin
        c = (16 * k + s) * 4 + cls;
        sync[c] = 0;
        resync[c] = 0;
        planes_seen[c] = 0;
        old_planes[c] = 0;
        check_mark[c] = 0;
        expired[c] = 0;
        settle(c);
      end
    endfunction

    // Table 7a: returns 0 when the cell is dropped at the append
    function bit classify(int c, cell_t cell_data, int plane);
      logic [15:0] h;
      logic [15:0] d;
      logic [1:0]  b;
      h = cell_seq(cell_data);
      b = cell_data[31:30];
      d = h - expected[c];

      // Unsynchronised
      if (unsynchronised(c)) begin
        if (queued(c)) return 0;
        enter(c, h, plane);
        epoch[c] = b;
        return 1;
      end

      // Gathering
      if (gathering(c)) begin
        if (b == epoch[c]) begin
          add_candidate(c, h, plane);
        end else if (newer(c, b, plane)) begin
          enter(c, h, plane);
          epoch[c] = b;
        end else begin
          return 0;
        end
        return 1;
      end

      // Synchronised
      if (synchronised(c)) begin
        if (b == epoch[c]) begin
          planes_seen[c] = planes_seen[c] | (4'b0001 << plane);
          if (d[15]) return 0;
          raise_highest(c, h);
        end else if (newer(c, b, plane)) begin
          old_planes[c] = planes_seen[c];
          enter(c, h, plane);
          new_epoch[c] = b;
        end else begin
          return 0;
        end
        return 1;
      end

      // Resynchronising
      if (b == epoch[c]) begin
        old_planes[c] = old_planes[c] | (4'b0001 << plane);
        if (d[15]) return 0;
      end else if (b == new_epoch[c]) begin
        add_candidate(c, h, plane);
      end else if (newer(c, b, plane)) begin
        enter(c, h, plane);
        new_epoch[c] = b;
      end else begin
        return 0;
      end
      return 1;
    endfunction

    // A cell at its append to queue (context, plane). With decide = 0 the
    // decisions wait, for a context reset that takes effect in the same cycle.
    function void arrive(cell_t cell_data, int plane, bit decide = 1);
      int c;
      int k;
      c = int'(cell_key(cell_data));
      k = c / 64;
      if (!key_kept(c)) begin
        drop_class[k]++;
        return;
      end
      if (!classify(c, cell_data, plane)) begin
        late[k]++;
        return;
      end
      occupancy[k][plane]++;
      queue[c][plane].push_back(cell_data);
      if (decide) settle(c);
    endfunction

    function void pop_head(int c, int plane);
      void'(queue[c][plane].pop_front());
      occupancy[c / 64][plane]--;
      if (queue[c][plane].size() == 0) check_mark[c][plane] = 1'b0;
    endfunction

    function void drop_head(int c, int plane);
      pop_head(c, plane);
      late[c / 64]++;
    endfunction

    // Egress carries bits 31:30 as 0 on a data cell. A duplicate of the
    // released cell, linked while the cell was queued, is then a head of
    // run C behind the new E, and the pop marks its queue, so it is dropped
    // as late at the next pick of its plane's phase.
    function void release_head(int c, int plane);
      cell_t head;
      logic [15:0] d;
      head = queue[c][plane][0];
      pop_head(c, plane);
      head[31:30] = 2'b00;
      release_queue[c].push_back(head);
      released[c / 64]++;
      total_released++;
      step(c);
      if (sync[c] && epoch_head(c, plane)) begin
        d = cell_seq(queue[c][plane][0]) - expected[c];
        if (d[15]) check_mark[c][plane] = 1'b1;
      end
    endfunction

    // A step of E restarts the loss wait
    function void step(int c);
      expected[c] = expected[c] + 16'd1;
      expired[c] = 0;
    endfunction

    function void skip(int c);
      lost_mismatch[c / 64]++;
      loss[c] = (loss[c] + 1) % 65536;
      step(c);
    endfunction

    function void fire(int c);
      expected[c] = lowest_candidate[c];
      highest[c] = highest_candidate[c];
      if (sync[c]) epoch[c] = new_epoch[c];
      sync[c] = 1;
      resync[c] = 0;
      old_planes[c] = 0;
      expired[c] = 0;
      resyncs[c / 64]++;
    endfunction

    // Head of queue (context, plane) of the context's epoch C
    function bit epoch_head(int c, int plane);
      return queue[c][plane].size() > 0 && queue[c][plane][0][31:30] == epoch[c];
    endfunction

    // Head of a run that a newer one has replaced
    function bit stale_head(int c, int plane);
      logic [1:0] b;
      if (queue[c][plane].size() == 0) return 0;
      if (unsynchronised(c)) return 1;
      b = queue[c][plane][0][31:30];
      return b != epoch[c] && !(resynchronising(c) && b == new_epoch[c]);
    endfunction

    function bit stale_any(int c);
      for (int p = 0; p < 4; p++) if (stale_head(c, p)) return 1;
      return 0;
    endfunction

    function bit old_heads(int c);
      for (int p = 0; p < 4; p++) if (epoch_head(c, p)) return 1;
      return 0;
    endfunction

    // The fire is due on all four planes or on the expired wait, and while
    // resynchronising only with no stale head queued
    function bit fire_due(int c);
      if (!resync[c]) return 0;
      if (resynchronising(c) && stale_any(c)) return 0;
      return planes_seen[c] == 4'hf || expired[c];
    endfunction

    // Table 7 on the head of queue E mod 4; returns 0 when it finds nothing
    function bit decide_head(int c);
      int q;
      cell_t head;
      logic [15:0] d;
      q = int'(expected[c][1:0]);
      if (queue[c][q].size() == 0) begin
        // Loss wait expired
        if (synchronised(c) && expired[c]) begin
          lost_timeout[c / 64]++;
          loss[c] = (loss[c] + 1) % 65536;
          step(c);
          return 1;
        end
        return 0;
      end
      head = queue[c][q][0];
      d = cell_seq(head) - expected[c];
      if (d == 0) begin
        release_head(c, q);
      end else if (int'(d) < WINDOW) begin
        skip(c);
      end else if (d[15]) begin
        drop_head(c, q);
      end else begin
        // Far ahead in the same run
        raise_highest(c, cell_seq(head));
        expected[c] = cell_seq(head);
        resyncs[c / 64]++;
        release_head(c, q);
        mark_others(c, q);
      end
      return 1;
    endfunction

    // Table 7b, every pick granted: one row per turn until none applies
    function void settle(int c);
      int q;
      bit acted;
      forever begin
        acted = 0;

        // Stale heads, in every state
        for (int p = 0; p < 4 && !acted; p++) begin
          if (stale_head(c, p)) begin
            drop_head(c, p);
            acted = 1;
          end
        end

        // Marked heads left behind E
        for (int p = 0; p < 4 && !acted; p++) begin
          if (check_mark[c][p]) begin
            logic [15:0] d;
            d = cell_seq(queue[c][p][0]) - expected[c];
            if (sync[c] && epoch_head(c, p) && d[15]) begin
              drop_head(c, p);
              acted = 1;
            end else begin
              check_mark[c][p] = 1'b0;
            end
          end
        end
        if (acted) continue;
        if (unsynchronised(c)) break;
        q = int'(expected[c][1:0]);

        // Drain of the old run, before the fire
        if (resynchronising(c) && old_heads(c) && queue[c][q].size() > 0) begin
          if (epoch_head(c, q)) void'(decide_head(c));
          else skip(c);
          continue;
        end
        if (fire_due(c)) begin
          fire(c);
          continue;
        end
        if (!synchronised(c)) break;
        if (!decide_head(c)) break;
      end
    endfunction

    // The waits of section 3.8: the loss wait runs while queue E mod 4 is
    // empty and M is ahead of E, the resynchronisation wait while the
    // context gathers or resynchronises
    function bit wait_runs(int c);
      logic [15:0] m;
      if (resync[c]) return 1;
      if (!synchronised(c)) return 0;
      m = highest[c] - expected[c];
      return queue[c][int'(expected[c][1:0])].size() == 0 && m != 0 && !m[15];
    endfunction

    // One timer expiry, if a wait runs; with decide = 0 the decision that it
    // brings is taken alone, for a context reset in its cycle
    function bit expire(int c, bit decide = 1);
      if (!wait_runs(c)) return 0;
      expired[c] = 1;
      if (decide) begin
        settle(c);
      end else if (synchronised(c)) begin
        void'(decide_head(c));
      end else if (fire_due(c)) begin
        fire(c);
      end
      return 1;
    endfunction

    // Every wait expires until none runs. Returns the longest run of
    // expiries in one context that no release ends, which the design takes
    // one timer period each with nothing at the ports.
    function int expire_all();
      int     silent;
      int     longest;
      longint count;
      longest = 0;
      for (int c = 0; c < 256; c++) begin
        silent = 0;
        for (int n = 0; n < 70000; n++) begin
          count = total_released;
          if (!expire(c)) break;
          silent = total_released == count ? silent + 1 : 0;
        end
        if (silent > longest) longest = silent;
      end
      return longest;
    endfunction

    function int pending_releases();
      int n;
      n = 0;
      for (int c = 0; c < 256; c++) n += release_queue[c].size();
      return n;
    endfunction
  endclass

  // ==========================================================================
  // Traffic: cell contents, remote senders and the fabric queues
  // ==========================================================================

  typedef struct {
    cell_t  data;
    longint ready;
    int     kind;
    int     beats;
  } fabric_item_t;

  class traffic_model;
    longint       serial;
    logic [15:0]  remote_seq [256];
    logic [3:0]   remote_restart [256];
    logic [1:0]   remote_epoch [256];
    logic [5:0]   card_id;
    fabric_item_t voq [4][4][$];

    function new();
      serial = 0;
      card_id = 0;
      for (int key = 0; key < 256; key++) begin
        remote_epoch[key] = 0;
        restart(key);
      end
    endfunction

    function cell_t payload();
      cell_t cell_data;
      for (int w = 0; w < 16; w++) cell_data[w * 32 +: 32] = $urandom;
      serial++;
      cell_data[63:32] = 32'(serial);
      return cell_data;
    endfunction

    // Ingress data cell of flow {dest, class}, with junk in the stamped fields
    function cell_t data_cell(int dest, int cls);
      cell_t cell_data;
      cell_data = payload();
      cell_data[1:0] = 2'(cls);
      cell_data[7:2] = 6'(dest);
      cell_data[31] = 1'b0;
      return cell_data;
    endfunction

    function cell_t config_cell(bit write, logic [15:0] addr, logic [31:0] wdata, logic [15:0] tag);
      cell_t cell_data;
      cell_data = payload();
      cell_data[31] = 1'b1;
      cell_data[32] = write;
      cell_data[63:48] = addr;
      cell_data[95:64] = wdata;
      cell_data[111:96] = tag;
      return cell_data;
    endfunction

    function void restart(int key);
      remote_seq[key] = 16'((card_id + key % 4) % 4);
      remote_restart[key] = 4'hf;
    endfunction

    function cell_t remote_cell(int key);
      cell_t cell_data;
      // A sender steps the epoch on the first cell of a run
      if (remote_restart[key] == 4'hf) remote_epoch[key] = remote_epoch[key] + 2'd1;
      cell_data = payload();
      cell_data[1:0] = 2'(key % 4);
      cell_data[7:2] = card_id;
      cell_data[13:8] = 6'(key / 4);
      cell_data[29:14] = remote_seq[key];
      cell_data[31:30] = remote_epoch[key];
      remote_restart[key] = 4'h0;
      remote_seq[key] = remote_seq[key] + 16'd1;
      return cell_data;
    endfunction

    function void enqueue(int plane, cell_t cell_data, int kind, int beats, longint ready);
      fabric_item_t item;
      item.data = cell_data;
      item.kind = kind;
      item.beats = beats;
      item.ready = ready;
      voq[plane][int'(cell_data[13:12])].push_back(item);
    endfunction

    function int voq_cells();
      int n;
      n = 0;
      for (int p = 0; p < 4; p++) for (int k = 0; k < 4; k++) n += voq[p][k].size();
      return n;
    endfunction

    function void flush();
      for (int p = 0; p < 4; p++) for (int k = 0; k < 4; k++) voq[p][k].delete();
    endfunction
  endclass

endpackage
