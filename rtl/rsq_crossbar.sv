// ============================================================================
// rsq_crossbar.sv: plane receive ports and slice select
// ============================================================================

module rsq_crossbar
  import rsq_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        port_rst_n,
  input  logic [5:0]                  card_id,

  // Plane receive ports
  input  logic [PLANES-1:0]           rx_valid,
  input  logic [PLANES-1:0]           rx_first,
  input  logic [PLANES-1:0][127:0]    rx_data,
  output logic [PLANES-1:0][3:0]      rx_credit,

  // Slice receive ports, valid per slice and plane
  output logic [SLICES-1:0][3:0]      slice_valid,
  output logic [PLANES-1:0]           slice_first,
  output logic [PLANES-1:0][127:0]    slice_data,
  input  logic [SLICES-1:0][3:0]      slice_credit,

  // Events
  output logic [PLANES-1:0]           event_misrouted,
  output logic [PLANES-1:0]           event_stray
);

  // ==========================================================================
  // R0 port registers
  // ==========================================================================

  logic [PLANES-1:0]        r0_valid;
  logic [PLANES-1:0]        r0_first;
  logic [PLANES-1:0][127:0] r0_data;

  // Beats at an edge with the reset pin low are ignored
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r0_valid <= '0;
    end else begin
      r0_valid <= rx_valid & {PLANES{port_rst_n}};
    end
  end

  always_ff @(posedge clk) begin
    r0_first <= rx_first;
    r0_data <= rx_data;
  end

  // ==========================================================================
  // R1 slice select
  // ==========================================================================

  logic [PLANES-1:0]      in_cell;
  logic [PLANES-1:0][1:0] beat;
  logic [PLANES-1:0][1:0] cell_slice;
  logic [PLANES-1:0]      cell_drop;
  logic [PLANES-1:0]      new_cell;
  logic [PLANES-1:0]      follow;
  logic [PLANES-1:0]      stray;
  logic [PLANES-1:0]      misrouted;
  logic [PLANES-1:0][1:0] select;
  logic [PLANES-1:0]      pass;
  logic [PLANES-1:0][3:0] credit_return;

  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      new_cell[p] = r0_valid[p] & r0_first[p];
      follow[p] = r0_valid[p] & !r0_first[p] & in_cell[p];
      stray[p] = r0_valid[p] & !r0_first[p] & !in_cell[p];
      misrouted[p] = r0_data[p][HDR_DEST_LO +: 6] != card_id;
      select[p] = new_cell[p] ? r0_data[p][HDR_SOURCE_LO + 4 +: 2] : cell_slice[p];
      pass[p] = new_cell[p] ? !misrouted[p] : (follow[p] & !cell_drop[p]);
    end
  end

  // Beats of a cell move in consecutive cycles, so a gap ends the cell
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_cell <= '0;
      beat <= '0;
      cell_slice <= '0;
      cell_drop <= '0;
      slice_valid <= '0;
      credit_return <= '0;
      event_misrouted <= '0;
      event_stray <= '0;
    end else begin
      for (int p = 0; p < PLANES; p++) begin
        if (new_cell[p]) begin
          in_cell[p] <= 1'b1;
          beat[p] <= 2'd1;
          cell_slice[p] <= select[p];
          cell_drop[p] <= misrouted[p];
        end else if (follow[p]) begin
          in_cell[p] <= beat[p] != 2'd3;
          beat[p] <= beat[p] + 2'd1;
        end else begin
          in_cell[p] <= 1'b0;
        end
        for (int k = 0; k < SLICES; k++) begin
          slice_valid[k][p] <= pass[p] & (select[p] == 2'(k));
          credit_return[p][k] <= new_cell[p] & misrouted[p] & (select[p] == 2'(k));
        end
        event_misrouted[p] <= new_cell[p] & misrouted[p];
        event_stray[p] <= stray[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    slice_first <= r0_first;
    slice_data <= r0_data;
  end

  // ==========================================================================
  // Receive credit returns
  // ==========================================================================

  // A slice pulse and a crossbar return can meet in one cycle, so the
  // surplus waits in a count (at most the 32 credits of one bank)
  logic [PLANES-1:0][3:0][5:0] pending;
  logic [PLANES-1:0][3:0][5:0] total;
  logic [PLANES-1:0][3:0]      credit_q;

  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      for (int k = 0; k < SLICES; k++) begin
        total[p][k] = pending[p][k] + 6'(slice_credit[k][p]) + 6'(credit_return[p][k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      credit_q <= '0;
    end else begin
      for (int p = 0; p < PLANES; p++) begin
        for (int k = 0; k < SLICES; k++) begin
          credit_q[p][k] <= total[p][k] != 6'd0;
          pending[p][k] <= total[p][k] - 6'(total[p][k] != 6'd0);
        end
      end
    end
  end

  assign rx_credit = credit_q & {(PLANES * 4){port_rst_n}};

endmodule
