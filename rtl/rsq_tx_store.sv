// ============================================================================
// rsq_tx_store.sv: transmit store and plane transmit ports
// ============================================================================

module rsq_tx_store
  import rsq_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   port_rst_n,
  input  logic [1:0]             frame,

  // Cells from the sprayer
  input  logic                   store_valid,
  input  logic [1:0]             store_plane,
  input  logic [511:0]           store_cell,
  output logic [3:0]             store_free,
  output logic [3:0]             store_stalled,

  // Spine registers
  input  logic [15:0]            stall_limit,
  input  logic                   credit_write,
  input  logic [1:0]             credit_write_plane,
  input  logic [7:0]             credit_write_value,
  output logic [PLANES-1:0][7:0] credit_count,

  // Plane transmit ports
  input  logic [3:0]             tx_credit,
  output logic [3:0]             tx_valid,
  output logic [3:0]             tx_first,
  output logic [3:0][127:0]      tx_data,

  // Events
  output logic [3:0]             event_start,
  output logic [3:0]             event_discard
);

  // ==========================================================================
  // Plane queues
  // ==========================================================================

  // Plane p owns store cells 16p to 16p+15, because no plane may hold
  // more than 16 cells and the four planes together fill the 64-cell store
  logic [3:0]       write_pointer [PLANES];
  logic [3:0]       read_pointer [PLANES];
  logic [4:0]       queued [PLANES];
  logic [3:0]       current [PLANES];
  logic [3:0]       active;
  logic [3:0]       slot;
  logic [3:0]       last_beat;
  logic [3:0]       start;
  logic [3:0]       discard;
  logic [3:0]       read_enable;
  logic [3:0]       read_index [PLANES];
  logic [3:0]       credit_in;
  logic [3:0]       stalled;
  logic [15:0]      stall_count [PLANES];
  logic [7:0]       credit_next [PLANES];
  logic [3:0]       stall_set;

  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      slot[p] = (2'(frame + 2'(p)) == 2'd0);
      last_beat[p] = active[p] & (2'(frame + 2'(p)) == 2'd3);
      start[p] = slot[p] & (queued[p] != 5'd0) & (credit_count[p] != 8'd0) & !stalled[p];
      discard[p] = slot[p] & (queued[p] != 5'd0) & stalled[p];
      read_enable[p] = start[p] | active[p];
      read_index[p] = start[p] ? read_pointer[p] : current[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < PLANES; p++) begin
        write_pointer[p] <= 4'd0;
        read_pointer[p] <= 4'd0;
        queued[p] <= 5'd0;
      end
      active <= 4'd0;
    end else begin
      for (int p = 0; p < PLANES; p++) begin
        if (store_valid && (store_plane == 2'(p))) begin
          write_pointer[p] <= write_pointer[p] + 4'd1;
        end
        if (start[p] | discard[p]) begin
          read_pointer[p] <= read_pointer[p] + 4'd1;
        end
        queued[p] <= queued[p] + 5'(store_valid && (store_plane == 2'(p))) - 5'(start[p] | discard[p]);
        if (start[p]) begin
          active[p] <= 1'b1;
        end else if (last_beat[p]) begin
          active[p] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PLANES; p++) begin
      if (start[p]) begin
        current[p] <= read_pointer[p];
      end
    end
  end

  // ==========================================================================
  // Transmit credits and stalled planes
  // ==========================================================================

  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      // A start spends a credit of the count before a write in its cycle,
      // so a written value takes only that cycle's credit
      credit_next[p] = (credit_write && (credit_write_plane == 2'(p))) ?
                       (credit_write_value + 8'(credit_in[p])) :
                       (credit_count[p] + 8'(credit_in[p]) - 8'(start[p]));
      stall_set[p] = (credit_count[p] == 8'd0) & (queued[p] != 5'd0) & (stall_limit != 16'd0)
                     & (stall_count[p] >= stall_limit - 16'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 4'd0;
      stalled <= 4'd0;
      for (int p = 0; p < PLANES; p++) begin
        credit_count[p] <= 8'd0;
        stall_count[p] <= 16'd0;
      end
    end else begin
      credit_in <= tx_credit & {4{port_rst_n}};
      for (int p = 0; p < PLANES; p++) begin
        credit_count[p] <= credit_next[p];
        if ((credit_count[p] != 8'd0) || (queued[p] == 5'd0) || stalled[p]) begin
          stall_count[p] <= 16'd0;
        end else begin
          stall_count[p] <= stall_count[p] + 16'd1;
        end
        stalled[p] <= (stalled[p] | stall_set[p]) & (credit_next[p] == 8'd0);
      end
    end
  end

  assign store_stalled = stalled;

  // ==========================================================================
  // Store SRAMs
  // ==========================================================================

  // Pair q holds bits 128q+127:128q of every cell, and plane p reads pair
  // (frame + p) mod 4, so no two planes read one SRAM in the same cycle
  logic [7:0][63:0] read_data;
  logic [3:0]       pair_enable;
  logic [3:0][5:0]  pair_address;
  logic [5:0]       write_address;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      pair_enable[q] = read_enable[2'(2'(q) - frame)];
      pair_address[q] = {2'(2'(q) - frame), read_index[2'(2'(q) - frame)]};
    end
  end

  assign write_address = {store_plane, write_pointer[store_plane]};

  for (genvar m = 0; m < 8; m++) begin : g_ram
    rsq_store_ram u_ram (
      .clk           (clk),
      .read_enable   (pair_enable[m / 2]),
      .read_address  (pair_address[m / 2]),
      .read_data     (read_data[m]),
      .write_enable  (store_valid),
      .write_address (write_address),
      .write_data    (store_cell[64 * m +: 64])
    );
  end

  // ==========================================================================
  // Transmit output registers
  // ==========================================================================

  logic [3:0] read_valid;
  logic [3:0] read_first;
  logic [3:0] valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 4'd0;
      read_first <= 4'd0;
      valid_q <= 4'd0;
      tx_first <= 4'd0;
      store_free <= 4'd0;
      event_start <= 4'd0;
      event_discard <= 4'd0;
    end else begin
      read_valid <= read_enable;
      read_first <= start;
      valid_q <= read_valid;
      tx_first <= read_first;
      store_free <= last_beat | discard;
      event_start <= start;
      event_discard <= discard;
    end
  end

  // Plane p takes the pair that it read in the previous cycle
  always_ff @(posedge clk) begin
    for (int p = 0; p < PLANES; p++) begin
      tx_data[p] <= {read_data[2 * 2'(frame + 2'(p) - 2'd1) + 1], read_data[2 * 2'(frame + 2'(p) - 2'd1)]};
    end
  end

  assign tx_valid = valid_q & {4{port_rst_n}};

endmodule
