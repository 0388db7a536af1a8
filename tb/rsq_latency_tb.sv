// ============================================================================
// rsq_latency_tb.sv: receive and release latency per slice
// ============================================================================

module rsq_latency_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 16;
  localparam int CLASSES = 2;
  localparam int CONTEXTS = 16 * CLASSES;
  localparam int WATCHDOG = 40000;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         egress_valid;
  logic         egress_first;
  logic [255:0] egress_data;
  logic         egress_ready;
  logic [3:0]   rx_valid;
  logic [3:0]   rx_first;
  logic [127:0] rx_data [4];
  logic [3:0]   rx_credit [4];
  logic         ingress_ready;
  logic [3:0]   tx_valid;
  logic [3:0]   tx_first;
  logic [127:0] tx_data [4];
  logic [19:0]  scan_out;

  rsq_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ingress_valid (1'b0),
    .ingress_first (1'b0),
    .ingress_data  (256'd0),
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
    .tx0_credit    (1'b0),
    .rx1_valid     (rx_valid[1]),
    .rx1_first     (rx_first[1]),
    .rx1_data      (rx_data[1]),
    .rx1_credit    (rx_credit[1]),
    .tx1_valid     (tx_valid[1]),
    .tx1_first     (tx_first[1]),
    .tx1_data      (tx_data[1]),
    .tx1_credit    (1'b0),
    .rx2_valid     (rx_valid[2]),
    .rx2_first     (rx_first[2]),
    .rx2_data      (rx_data[2]),
    .rx2_credit    (rx_credit[2]),
    .tx2_valid     (tx_valid[2]),
    .tx2_first     (tx_first[2]),
    .tx2_data      (tx_data[2]),
    .tx2_credit    (1'b0),
    .rx3_valid     (rx_valid[3]),
    .rx3_first     (rx_first[3]),
    .rx3_data      (rx_data[3]),
    .rx3_credit    (rx_credit[3]),
    .tx3_valid     (tx_valid[3]),
    .tx3_first     (tx_first[3]),
    .tx3_data      (tx_data[3]),
    .tx3_credit    (1'b0),
    .scan_en       (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Clock and cycle count
  // ==========================================================================

  // Inputs change at a rising edge and everything is sampled at the falling
  // edge, so cycle n is the period that rising edge n starts
  int cycle;

  initial begin
    clk = 1'b0;
    cycle = -1;
    forever begin
      #0.625 clk = 1'b1;
      #0.625 clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Traffic
  // ==========================================================================

  // Every context of every slice gets one cell per round on each plane, seq 4r + p
  // on plane p, all of one run of epoch 1, which the unsynchronised
  // contexts take up from round 0 after the reset
  int           rounds;
  int           errors;
  int           sent;
  logic [511:0] plane_queue [4][4][$];
  int           fabric_credit [4][4];
  int           fabric_turn [4];
  int           fabric_gap [4];
  int           fabric_beat [4];
  logic [511:0] fabric_data [4];

  function automatic logic [511:0] cell_data(int k, int context_index, int seq);
    logic [511:0] data;
    for (int w = 0; w < 16; w++) begin
      data[32 * w +: 32] = $urandom;
    end
    data[1:0] = 2'(context_index % CLASSES);
    data[7:2] = 6'd0;
    data[13:8] = 6'(16 * k + context_index / CLASSES);
    data[29:14] = 16'(seq);
    data[31:30] = 2'd1;
    return data;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("LATENCY ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  initial begin
    if (!$value$plusargs("rounds=%d", rounds)) rounds = 4;
    errors = 0;
    sent = 0;
    rst_n = 1'b0;
    egress_ready = 1'b1;
    rx_valid = '0;
    rx_first = '0;
    for (int p = 0; p < 4; p++) begin
      rx_data[p] = '0;
      fabric_turn[p] = 0;
      fabric_gap[p] = 0;
      fabric_beat[p] = 0;
      for (int k = 0; k < 4; k++) begin
        fabric_credit[p][k] = 0;
      end
    end
    for (int r = 0; r < rounds; r++) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        for (int k = 0; k < 4; k++) begin
          for (int p = 0; p < 4; p++) begin
            plane_queue[p][k].push_back(cell_data(k, c, 4 * r + p));
          end
        end
      end
    end
  end

  always @(posedge clk) begin
    rst_n <= (cycle + 1 >= RESET_CYCLES);
  end

  // Each plane serves the slices in turn, a cell only with a credit, and
  // leaves 0 to 3 idle cycles between cells so that rows meet every frame
  // cycle of the banks
  always @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      int chosen;
      chosen = -1;
      if (fabric_beat[p] == 0 && fabric_gap[p] == 0) begin
        for (int i = 0; i < 4; i++) begin
          int k;
          k = (fabric_turn[p] + i) % 4;
          if (chosen < 0 && plane_queue[p][k].size() > 0 && fabric_credit[p][k] > 0) begin
            chosen = k;
          end
        end
      end
      if (fabric_beat[p] > 0) begin
        rx_valid[p] <= 1'b1;
        rx_first[p] <= 1'b0;
        rx_data[p] <= fabric_data[p][fabric_beat[p] * 128 +: 128];
        fabric_beat[p] = (fabric_beat[p] + 1) % 4;
        if (fabric_beat[p] == 0) fabric_gap[p] = int'($urandom % 4);
      end else if (chosen >= 0) begin
        fabric_data[p] = plane_queue[p][chosen].pop_front();
        fabric_credit[p][chosen]--;
        fabric_turn[p] = (chosen + 1) % 4;
        rx_valid[p] <= 1'b1;
        rx_first[p] <= 1'b1;
        rx_data[p] <= fabric_data[p][127:0];
        fabric_beat[p] = 1;
        sent++;
      end else begin
        if (fabric_gap[p] > 0) fabric_gap[p]--;
        rx_valid[p] <= 1'b0;
        rx_first[p] <= 1'b0;
        rx_data[p] <= '0;
      end
    end
  end

  // ==========================================================================
  // Port probes
  // ==========================================================================

  // A cell on its way to a bank: port cycle of beat 0, data, slot after row 0
  typedef struct {
    int           port;
    logic [511:0] data;
    int           slot;
    int           row0;
  } arrival_t;

  arrival_t     arrival_queue [4][4][$];
  arrival_t     arrival_slot [4][4][int];
  int           port_start [4];
  logic [511:0] port_data [4];
  int           port_beat [4];

  initial begin
    for (int p = 0; p < 4; p++) port_beat[p] = 0;
  end

  // Receive port: the cycle in which beat 0 is on rx{p}_data
  always @(negedge clk) begin
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 4; k++) begin
        if (rx_credit[p][k] === 1'b1) fabric_credit[p][k]++;
      end
      if (rx_valid[p]) begin
        if (rx_first[p]) begin
          port_start[p] = cycle;
          port_beat[p] = 0;
        end else if (cycle != port_start[p] + port_beat[p]) begin
          fail($sformatf("plane %0d beats not in consecutive cycles", p));
        end
        port_data[p][port_beat[p] * 128 +: 128] = rx_data[p];
        if (port_beat[p] == 3) begin
          arrival_t arrival;
          int k;
          arrival.port = port_start[p];
          arrival.data = port_data[p];
          arrival.slot = -1;
          arrival.row0 = -1;
          k = int'(port_data[p][13:12]);
          arrival_queue[k][p].push_back(arrival);
        end
        port_beat[p]++;
      end
    end
  end

  // ==========================================================================
  // Bank write probes
  // ==========================================================================

  int write_events [4];

  initial begin
    for (int k = 0; k < 4; k++) write_events[k] = 0;
  end

  // A row is stored at the rising edge that ends the cycle in which its
  // bank is enabled for a write at its address
  function automatic void bank_write(int k, int p, logic [5:0] address, logic [255:0] row);
    int slot;
    slot = int'(address[5:1]);
    write_events[k]++;
    if (!address[0]) begin
      arrival_t     arrival;
      logic [255:0] expected_row;
      if (arrival_queue[k][p].size() == 0) begin
        fail($sformatf("slice %0d bank %0d wrote row 0 of slot %0d with no cell at the port", k, p, slot));
        return;
      end
      // Row 0 is written with header bits 31:30 at 0
      arrival = arrival_queue[k][p].pop_front();
      expected_row = arrival.data[255:0];
      expected_row[31:30] = 2'b00;
      if (row !== expected_row) begin
        fail($sformatf("slice %0d bank %0d row 0 of slot %0d is not the next cell of the port", k, p, slot));
      end
      arrival.slot = slot;
      arrival.row0 = cycle;
      arrival_slot[k][p][slot] = arrival;
    end else begin
      arrival_t arrival;
      int       latency0;
      int       latency1;
      if (!arrival_slot[k][p].exists(slot)) begin
        fail($sformatf("slice %0d bank %0d wrote row 1 of slot %0d before its row 0", k, p, slot));
        return;
      end
      arrival = arrival_slot[k][p][slot];
      arrival_slot[k][p].delete(slot);
      if (row !== arrival.data[511:256]) begin
        fail($sformatf("slice %0d bank %0d row 1 of slot %0d does not match its row 0", k, p, slot));
      end
      latency0 = arrival.row0 - arrival.port;
      latency1 = cycle - (arrival.port + 2);
      $display("LATENCY WRITE slice=%0d plane=%0d slot=%0d port=%0d row0=%0d row1=%0d row0_latency=%0d row1_latency=%0d",
               k, p, slot, arrival.port, arrival.row0, cycle, latency0, latency1);
    end
  endfunction

`ifdef LATENCY_NETLIST
  // The bank macro keeps its instance name and pins in the netlist. Its
  // pins are the wrapper's ports one to one, so both probes see the same
  // nets. The netlist's flops start at one, not at zero as in the RTL, and
  // the slices act on that state until the reset reaches them, so the
  // netlist probes start when the reset is released.
  `define RSQ_WRITE_PROBE(K, P) \
    always @(negedge clk) begin \
      if (rst_n && \
          dut.u_slice``K``.\g_plane[``P``].u_receive.u_bank.u_ram .ce_in && \
          dut.u_slice``K``.\g_plane[``P``].u_receive.u_bank.u_ram .we_in) begin \
        bank_write(K, P, dut.u_slice``K``.\g_plane[``P``].u_receive.u_bank.u_ram .addr_in, \
                   dut.u_slice``K``.\g_plane[``P``].u_receive.u_bank.u_ram .wd_in); \
      end \
    end
`else
  `define RSQ_WRITE_PROBE(K, P) \
    always @(negedge clk) begin \
      if (dut.u_slice``K``.g_plane[P].u_receive.u_bank.enable && \
          dut.u_slice``K``.g_plane[P].u_receive.u_bank.write) begin \
        bank_write(K, P, dut.u_slice``K``.g_plane[P].u_receive.u_bank.address, \
                   dut.u_slice``K``.g_plane[P].u_receive.u_bank.write_data); \
      end \
    end
`endif

  `RSQ_WRITE_PROBE(0, 0)
  `RSQ_WRITE_PROBE(0, 1)
  `RSQ_WRITE_PROBE(0, 2)
  `RSQ_WRITE_PROBE(0, 3)
  `RSQ_WRITE_PROBE(1, 0)
  `RSQ_WRITE_PROBE(1, 1)
  `RSQ_WRITE_PROBE(1, 2)
  `RSQ_WRITE_PROBE(1, 3)
  `RSQ_WRITE_PROBE(2, 0)
  `RSQ_WRITE_PROBE(2, 1)
  `RSQ_WRITE_PROBE(2, 2)
  `RSQ_WRITE_PROBE(2, 3)
  `RSQ_WRITE_PROBE(3, 0)
  `RSQ_WRITE_PROBE(3, 1)
  `RSQ_WRITE_PROBE(3, 2)
  `RSQ_WRITE_PROBE(3, 3)

  // ==========================================================================
  // Release probes
  // ==========================================================================

  int release_events [4];
  int picks [4];

  initial begin
    for (int k = 0; k < 4; k++) begin
      release_events[k] = 0;
      picks[k] = 0;
    end
  end

  function automatic int one_hot_index(logic [CONTEXTS-1:0] select);
    int index;
    index = -1;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (select[c]) begin
        if (index >= 0) return -2;
        index = c;
      end
    end
    return index;
  endfunction

`ifdef LATENCY_NETLIST
  // The pick and the release action are not registers, so the netlist probe
  // reads the registers on either side of them. The decision register takes
  // the pick of cycle d and holds it in d+1, so the pick cycle is one before
  // the decision. The output load register is high in d+2 after a decision
  // that releases the head; it also rises on a jump past a gap, which this
  // traffic never causes and which shows here as a sequence gap on egress.
  typedef struct {
    int context_index;
    int pick;
  } release_t;

  int       decide_cycle [4];
  int       decide_context [4];
  release_t release_queue [4][$];
  int       egress_next [4][CONTEXTS];

  initial begin
    for (int k = 0; k < 4; k++) begin
      decide_cycle[k] = -1;
      decide_context[k] = -1;
      for (int c = 0; c < CONTEXTS; c++) begin
        egress_next[k][c] = 0;
      end
    end
  end

  function automatic void decide(int k, logic decide_valid, logic [CONTEXTS-1:0] select, logic load_first);
    if (load_first) begin
      if (decide_cycle[k] != cycle - 1) begin
        fail($sformatf("slice %0d loaded a cell for egress with no decision in the cycle before", k));
      end else begin
        release_events[k]++;
        release_queue[k].push_back('{decide_context[k], decide_cycle[k] - 1});
      end
    end
    if (decide_valid) begin
      picks[k]++;
      decide_cycle[k] = cycle;
      decide_context[k] = one_hot_index(select);
      if (decide_context[k] < 0) begin
        fail($sformatf("slice %0d decision register holds no single context", k));
      end
    end
  endfunction

  // A slice's cells leave in the order of its releases, and each context's
  // cells in sequence from 0
  function automatic int release_start(int k, int context_index, int seq);
    release_t entry;
    if (release_queue[k].size() == 0) begin
      fail($sformatf("egress cell of slice %0d context %0d seq %0d with no release decision", k, context_index, seq));
      return -1;
    end
    entry = release_queue[k].pop_front();
    if (context_index >= CONTEXTS || entry.context_index != context_index ||
        seq != egress_next[k][context_index]) begin
      fail($sformatf("egress cell of slice %0d context %0d seq %0d is not the next release (context %0d)",
                     k, context_index, seq, entry.context_index));
      return -1;
    end
    egress_next[k][context_index]++;
    return entry.pick;
  endfunction

  function automatic int pending_releases();
    int count;
    count = 0;
    for (int k = 0; k < 4; k++) begin
      count += release_queue[k].size();
    end
    return count;
  endfunction

  // A register of the slice netlist by its RTL name. The scan flop stores
  // its D input and drives the inverse on QN.
  `define RSQ_REGISTER(K, NAME) (~dut.u_slice``K``.\u_release.``NAME``$_SDFF_PN0_ .QN)

  `define RSQ_DECIDE_SELECT(K) { \
    `RSQ_REGISTER(K, decide_select[31]), `RSQ_REGISTER(K, decide_select[30]), \
    `RSQ_REGISTER(K, decide_select[29]), `RSQ_REGISTER(K, decide_select[28]), \
    `RSQ_REGISTER(K, decide_select[27]), `RSQ_REGISTER(K, decide_select[26]), \
    `RSQ_REGISTER(K, decide_select[25]), `RSQ_REGISTER(K, decide_select[24]), \
    `RSQ_REGISTER(K, decide_select[23]), `RSQ_REGISTER(K, decide_select[22]), \
    `RSQ_REGISTER(K, decide_select[21]), `RSQ_REGISTER(K, decide_select[20]), \
    `RSQ_REGISTER(K, decide_select[19]), `RSQ_REGISTER(K, decide_select[18]), \
    `RSQ_REGISTER(K, decide_select[17]), `RSQ_REGISTER(K, decide_select[16]), \
    `RSQ_REGISTER(K, decide_select[15]), `RSQ_REGISTER(K, decide_select[14]), \
    `RSQ_REGISTER(K, decide_select[13]), `RSQ_REGISTER(K, decide_select[12]), \
    `RSQ_REGISTER(K, decide_select[11]), `RSQ_REGISTER(K, decide_select[10]), \
    `RSQ_REGISTER(K, decide_select[9]),  `RSQ_REGISTER(K, decide_select[8]), \
    `RSQ_REGISTER(K, decide_select[7]),  `RSQ_REGISTER(K, decide_select[6]), \
    `RSQ_REGISTER(K, decide_select[5]),  `RSQ_REGISTER(K, decide_select[4]), \
    `RSQ_REGISTER(K, decide_select[3]),  `RSQ_REGISTER(K, decide_select[2]), \
    `RSQ_REGISTER(K, decide_select[1]),  `RSQ_REGISTER(K, decide_select[0]) \
  }

  `define RSQ_RELEASE_PROBE(K) \
    always @(negedge clk) begin \
      if (rst_n) begin \
        decide(K, `RSQ_REGISTER(K, decide_valid), `RSQ_DECIDE_SELECT(K), `RSQ_REGISTER(K, out_load_first)); \
      end \
    end
`else
  int pick_cycle [4];
  int pick_context [4];
  int release_pick [longint];

  initial begin
    for (int k = 0; k < 4; k++) begin
      pick_cycle[k] = -1;
      pick_context[k] = -1;
    end
  end

  function automatic longint cell_key(int k, int context_index, int seq);
    return (longint'(k) << 32) | (longint'(context_index) << 16) | longint'(seq);
  endfunction

  // The pick in cycle d, then the decision in d+1 that releases the head
  function automatic void pick(int k, logic [CONTEXTS-1:0] winner);
    picks[k]++;
    pick_cycle[k] = cycle;
    pick_context[k] = one_hot_index(winner);
  endfunction

  function automatic void decide(int k, logic [CONTEXTS-1:0] select, logic [15:0] expected);
    int context_index;
    context_index = one_hot_index(select);
    if (pick_cycle[k] != cycle - 1 || pick_context[k] != context_index) begin
      fail($sformatf("slice %0d released context %0d with no pick of it in the cycle before", k, context_index));
      return;
    end
    release_events[k]++;
    release_pick[cell_key(k, context_index, int'(expected))] = pick_cycle[k];
  endfunction

  function automatic int release_start(int k, int context_index, int seq);
    longint key;
    int     start;
    key = cell_key(k, context_index, seq);
    if (!release_pick.exists(key)) begin
      fail($sformatf("egress cell of slice %0d context %0d seq %0d with no release decision", k, context_index, seq));
      return -1;
    end
    start = release_pick[key];
    release_pick.delete(key);
    return start;
  endfunction

  function automatic int pending_releases();
    return release_pick.size();
  endfunction

  `define RSQ_RELEASE_PROBE(K) \
    always @(negedge clk) begin \
      if (dut.u_slice``K``.u_release.decide_valid && dut.u_slice``K``.u_release.act_release) begin \
        decide(K, dut.u_slice``K``.u_release.decide_select, dut.u_slice``K``.u_release.d_expected); \
      end \
      if (dut.u_slice``K``.u_release.pick_now && dut.u_slice``K``.u_release.found) begin \
        pick(K, dut.u_slice``K``.u_release.winner); \
      end \
    end
`endif

  `RSQ_RELEASE_PROBE(0)
  `RSQ_RELEASE_PROBE(1)
  `RSQ_RELEASE_PROBE(2)
  `RSQ_RELEASE_PROBE(3)

  // Egress port: the cycle in which beat 0 is on egress_data
  int egress_cells;

  initial egress_cells = 0;

  always @(negedge clk) begin
    if (egress_valid && egress_ready && egress_first) begin
      int k;
      int context_index;
      int seq;
      int start;
      k = int'(egress_data[13:12]);
      context_index = int'(egress_data[11:8]) * CLASSES + int'(egress_data[1:0]);
      seq = int'(egress_data[29:14]);
      egress_cells++;
      if (egress_data[31]) begin
        fail("configuration reply on egress");
      end else begin
        start = release_start(k, context_index, seq);
        if (start >= 0) begin
          $display("LATENCY RELEASE slice=%0d context=%0d seq=%0d pick=%0d egress=%0d latency=%0d",
                   k, context_index, seq, start, cycle, cycle - start);
        end
      end
    end
  end

  // ==========================================================================
  // End of run
  // ==========================================================================

  always @(negedge clk) begin
    if (cycle > 100 && egress_cells == 4 * 4 * CONTEXTS * rounds) begin
      close_run();
    end else if (cycle == WATCHDOG) begin
      fail($sformatf("watchdog: %0d of %0d cells on egress", egress_cells, 4 * 4 * CONTEXTS * rounds));
      close_run();
    end
  end

  function automatic void close_run();
    for (int k = 0; k < 4; k++) begin
      for (int p = 0; p < 4; p++) begin
        if (arrival_queue[k][p].size() != 0 || arrival_slot[k][p].size() != 0) begin
          fail($sformatf("slice %0d bank %0d: cells at the port never written", k, p));
        end
      end
      $display("LATENCY PROBES slice=%0d writes=%0d picks=%0d releases=%0d",
               k, write_events[k], picks[k], release_events[k]);
    end
    if (pending_releases() != 0) begin
      fail($sformatf("%0d released cells never reached egress", pending_releases()));
    end
    $display("LATENCY END cycle=%0d sent=%0d egress=%0d errors=%0d", cycle, sent, egress_cells, errors);
    $finish;
  endfunction

endmodule
