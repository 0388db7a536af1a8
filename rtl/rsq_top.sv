// ============================================================================
// rsq_top.sv: sprayer and resequencer top level
// ============================================================================

module rsq_top
  import rsq_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Ingress
  input  logic         ingress_valid,
  input  logic         ingress_first,
  input  logic [255:0] ingress_data,
  output logic         ingress_ready,

  // Egress
  output logic         egress_valid,
  output logic         egress_first,
  output logic [255:0] egress_data,
  input  logic         egress_ready,

  // Plane 0
  input  logic         rx0_valid,
  input  logic         rx0_first,
  input  logic [127:0] rx0_data,
  output logic [3:0]   rx0_credit,
  output logic         tx0_valid,
  output logic         tx0_first,
  output logic [127:0] tx0_data,
  input  logic         tx0_credit,

  // Plane 1
  input  logic         rx1_valid,
  input  logic         rx1_first,
  input  logic [127:0] rx1_data,
  output logic [3:0]   rx1_credit,
  output logic         tx1_valid,
  output logic         tx1_first,
  output logic [127:0] tx1_data,
  input  logic         tx1_credit,

  // Plane 2
  input  logic         rx2_valid,
  input  logic         rx2_first,
  input  logic [127:0] rx2_data,
  output logic [3:0]   rx2_credit,
  output logic         tx2_valid,
  output logic         tx2_first,
  output logic [127:0] tx2_data,
  input  logic         tx2_credit,

  // Plane 3
  input  logic         rx3_valid,
  input  logic         rx3_first,
  input  logic [127:0] rx3_data,
  output logic [3:0]   rx3_credit,
  output logic         tx3_valid,
  output logic         tx3_first,
  output logic [127:0] tx3_data,
  input  logic         tx3_credit,

  // Scan
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // ==========================================================================
  // Reset and frame
  // ==========================================================================

  // The pin is sampled once here, and every unit and slice is reset from
  // this register. Ports that move data also gate with the pin itself.
  logic       rst_q;
  logic [1:0] frame;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      frame <= 2'd0;
    end else begin
      frame <= frame + 2'd1;
    end
  end

  assign scan_out = '0;

  // ==========================================================================
  // Sprayer
  // ==========================================================================

  logic                    access_valid;
  logic                    access_write;
  logic [15:0]             access_address;
  logic [31:0]             access_data;
  logic [15:0]             access_tag;
  logic                    access_ready;
  logic [5:0]              card_id;
  logic [15:0]             stall_limit;
  logic [8:0]              seq_inject;
  logic                    seq_inject_done;
  logic                    spray_valid;
  logic [1:0]              spray_plane;
  logic [511:0]            spray_cell;
  logic [3:0]              free_south;
  logic [3:0]              stalled_south;
  logic                    event_ingress_cell;
  logic                    event_ingress_error;
  logic                    event_parity_error;
  logic [3:0]              event_spray_discard;

  rsq_sprayer u_sprayer (
    .clk                 (clk),
    .rst_n               (rst_q),
    .port_rst_n          (rst_n),
    .scan_en             (scan_en),
    .ingress_valid       (ingress_valid),
    .ingress_first       (ingress_first),
    .ingress_data        (ingress_data),
    .ingress_ready       (ingress_ready),
    .card_id             (card_id),
    .seq_inject          (seq_inject),
    .seq_inject_done     (seq_inject_done),
    .access_valid        (access_valid),
    .access_write        (access_write),
    .access_address      (access_address),
    .access_data         (access_data),
    .access_tag          (access_tag),
    .access_ready        (access_ready),
    .store_valid         (spray_valid),
    .store_plane         (spray_plane),
    .store_cell          (spray_cell),
    .store_free          (free_south),
    .store_stalled       (stalled_south),
    .event_ingress_cell  (event_ingress_cell),
    .event_ingress_error (event_ingress_error),
    .event_parity_error  (event_parity_error),
    .event_discard       (event_spray_discard)
  );

  // ==========================================================================
  // Spine trunk stations
  // ==========================================================================

  // One station halfway between the south units and the north units, so
  // no trunk wire spans more than about 200 um
  logic                   store_valid;
  logic [1:0]             store_plane;
  logic [511:0]           store_cell;
  logic [3:0]             store_free;
  logic [3:0]             store_stalled;
  logic [5:0]             card_id_north;
  logic [15:0]            stall_limit_north;
  logic                   credit_write;
  logic [1:0]             credit_write_plane;
  logic [7:0]             credit_write_value;
  logic                   credit_write_north;
  logic [1:0]             credit_write_plane_north;
  logic [7:0]             credit_write_value_north;
  logic [PLANES-1:0][7:0] credit_count;
  logic [PLANES-1:0][7:0] credit_count_south;
  logic [3:0]             event_misrouted;
  logic [3:0]             event_stray;
  logic [3:0]             event_tx_start;
  logic [3:0]             event_tx_discard;
  logic [3:0]             event_misrouted_south;
  logic [3:0]             event_stray_south;
  logic [3:0]             event_tx_start_south;
  logic [3:0]             event_tx_discard_south;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      store_valid <= 1'b0;
      free_south <= 4'd0;
      stalled_south <= 4'd0;
      credit_write_north <= 1'b0;
      event_misrouted_south <= 4'd0;
      event_stray_south <= 4'd0;
      event_tx_start_south <= 4'd0;
      event_tx_discard_south <= 4'd0;
    end else begin
      store_valid <= spray_valid;
      free_south <= store_free;
      stalled_south <= store_stalled;
      credit_write_north <= credit_write;
      event_misrouted_south <= event_misrouted;
      event_stray_south <= event_stray;
      event_tx_start_south <= event_tx_start;
      event_tx_discard_south <= event_tx_discard;
    end
  end

  always_ff @(posedge clk) begin
    store_plane <= spray_plane;
    store_cell <= spray_cell;
    card_id_north <= card_id;
    stall_limit_north <= stall_limit;
    credit_write_plane_north <= credit_write_plane;
    credit_write_value_north <= credit_write_value;
    credit_count_south <= credit_count;
  end

  // ==========================================================================
  // Transmit store
  // ==========================================================================

  logic [3:0]        tx_credit;
  logic [3:0]        tx_valid;
  logic [3:0]        tx_first;
  logic [3:0][127:0] tx_data;

  assign tx_credit = {tx3_credit, tx2_credit, tx1_credit, tx0_credit};

  rsq_tx_store u_tx_store (
    .clk                (clk),
    .rst_n              (rst_q),
    .port_rst_n         (rst_n),
    .frame              (frame),
    .store_valid        (store_valid),
    .store_plane        (store_plane),
    .store_cell         (store_cell),
    .store_free         (store_free),
    .store_stalled      (store_stalled),
    .stall_limit        (stall_limit_north),
    .credit_write       (credit_write_north),
    .credit_write_plane (credit_write_plane_north),
    .credit_write_value (credit_write_value_north),
    .credit_count       (credit_count),
    .tx_credit          (tx_credit),
    .tx_valid           (tx_valid),
    .tx_first           (tx_first),
    .tx_data            (tx_data),
    .event_start        (event_tx_start),
    .event_discard      (event_tx_discard)
  );

  assign tx0_valid = tx_valid[0];
  assign tx0_first = tx_first[0];
  assign tx0_data = tx_data[0];
  assign tx1_valid = tx_valid[1];
  assign tx1_first = tx_first[1];
  assign tx1_data = tx_data[1];
  assign tx2_valid = tx_valid[2];
  assign tx2_first = tx_first[2];
  assign tx2_data = tx_data[2];
  assign tx3_valid = tx_valid[3];
  assign tx3_first = tx_first[3];
  assign tx3_data = tx_data[3];

  // ==========================================================================
  // Arrival crossbar
  // ==========================================================================

  logic [SLICES-1:0][3:0]   slice_rx_valid;
  logic [PLANES-1:0]        slice_rx_first;
  logic [PLANES-1:0][127:0] slice_rx_data;
  logic [SLICES-1:0][3:0]   slice_rx_credit;
  logic [PLANES-1:0][3:0]   rx_credit;

  rsq_crossbar u_crossbar (
    .clk             (clk),
    .rst_n           (rst_q),
    .port_rst_n      (rst_n),
    .card_id         (card_id_north),
    .rx_valid        ({rx3_valid, rx2_valid, rx1_valid, rx0_valid}),
    .rx_first        ({rx3_first, rx2_first, rx1_first, rx0_first}),
    .rx_data         ({rx3_data, rx2_data, rx1_data, rx0_data}),
    .rx_credit       (rx_credit),
    .slice_valid     (slice_rx_valid),
    .slice_first     (slice_rx_first),
    .slice_data      (slice_rx_data),
    .slice_credit    (slice_rx_credit),
    .event_misrouted (event_misrouted),
    .event_stray     (event_stray)
  );

  assign rx0_credit = rx_credit[0];
  assign rx1_credit = rx_credit[1];
  assign rx2_credit = rx_credit[2];
  assign rx3_credit = rx_credit[3];

  // ==========================================================================
  // Reorder slices
  // ==========================================================================

  logic [SLICES-1:0]        release_valid;
  logic [SLICES-1:0]        release_first;
  logic [SLICES-1:0][255:0] release_data;
  logic [SLICES-1:0][1:0]   slot_request;
  logic [SLICES-1:0]        slot_grant;
  logic [SLICES-1:0]        slice_cfg_valid;
  logic                     slice_cfg_write;
  logic [11:0]              slice_cfg_addr;
  logic [31:0]              slice_cfg_wdata;
  logic [SLICES-1:0]        slice_cfg_rvalid;
  logic [SLICES-1:0][31:0]  slice_cfg_rdata;
  logic [SLICES-1:0][3:0]   slice_scan_out;

  rsq_slice u_slice0 (
    .clk          (clk),
    .rst_n        (rst_q),
    .rx_valid     (slice_rx_valid[0]),
    .rx_first     (slice_rx_first),
    .rx0_data     (slice_rx_data[0]),
    .rx1_data     (slice_rx_data[1]),
    .rx2_data     (slice_rx_data[2]),
    .rx3_data     (slice_rx_data[3]),
    .rx_credit    (slice_rx_credit[0]),
    .out_valid    (release_valid[0]),
    .out_first    (release_first[0]),
    .out_data     (release_data[0]),
    .slot_request (slot_request[0]),
    .slot_grant   (slot_grant[0]),
    .cfg_valid    (slice_cfg_valid[0]),
    .cfg_write    (slice_cfg_write),
    .cfg_addr     (slice_cfg_addr),
    .cfg_wdata    (slice_cfg_wdata),
    .cfg_rvalid   (slice_cfg_rvalid[0]),
    .cfg_rdata    (slice_cfg_rdata[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (slice_scan_out[0])
  );

  rsq_slice u_slice1 (
    .clk          (clk),
    .rst_n        (rst_q),
    .rx_valid     (slice_rx_valid[1]),
    .rx_first     (slice_rx_first),
    .rx0_data     (slice_rx_data[0]),
    .rx1_data     (slice_rx_data[1]),
    .rx2_data     (slice_rx_data[2]),
    .rx3_data     (slice_rx_data[3]),
    .rx_credit    (slice_rx_credit[1]),
    .out_valid    (release_valid[1]),
    .out_first    (release_first[1]),
    .out_data     (release_data[1]),
    .slot_request (slot_request[1]),
    .slot_grant   (slot_grant[1]),
    .cfg_valid    (slice_cfg_valid[1]),
    .cfg_write    (slice_cfg_write),
    .cfg_addr     (slice_cfg_addr),
    .cfg_wdata    (slice_cfg_wdata),
    .cfg_rvalid   (slice_cfg_rvalid[1]),
    .cfg_rdata    (slice_cfg_rdata[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (slice_scan_out[1])
  );

  rsq_slice u_slice2 (
    .clk          (clk),
    .rst_n        (rst_q),
    .rx_valid     (slice_rx_valid[2]),
    .rx_first     (slice_rx_first),
    .rx0_data     (slice_rx_data[0]),
    .rx1_data     (slice_rx_data[1]),
    .rx2_data     (slice_rx_data[2]),
    .rx3_data     (slice_rx_data[3]),
    .rx_credit    (slice_rx_credit[2]),
    .out_valid    (release_valid[2]),
    .out_first    (release_first[2]),
    .out_data     (release_data[2]),
    .slot_request (slot_request[2]),
    .slot_grant   (slot_grant[2]),
    .cfg_valid    (slice_cfg_valid[2]),
    .cfg_write    (slice_cfg_write),
    .cfg_addr     (slice_cfg_addr),
    .cfg_wdata    (slice_cfg_wdata),
    .cfg_rvalid   (slice_cfg_rvalid[2]),
    .cfg_rdata    (slice_cfg_rdata[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (slice_scan_out[2])
  );

  rsq_slice u_slice3 (
    .clk          (clk),
    .rst_n        (rst_q),
    .rx_valid     (slice_rx_valid[3]),
    .rx_first     (slice_rx_first),
    .rx0_data     (slice_rx_data[0]),
    .rx1_data     (slice_rx_data[1]),
    .rx2_data     (slice_rx_data[2]),
    .rx3_data     (slice_rx_data[3]),
    .rx_credit    (slice_rx_credit[3]),
    .out_valid    (release_valid[3]),
    .out_first    (release_first[3]),
    .out_data     (release_data[3]),
    .slot_request (slot_request[3]),
    .slot_grant   (slot_grant[3]),
    .cfg_valid    (slice_cfg_valid[3]),
    .cfg_write    (slice_cfg_write),
    .cfg_addr     (slice_cfg_addr),
    .cfg_wdata    (slice_cfg_wdata),
    .cfg_rvalid   (slice_cfg_rvalid[3]),
    .cfg_rdata    (slice_cfg_rdata[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (slice_scan_out[3])
  );

  // ==========================================================================
  // Egress merge
  // ==========================================================================

  logic         reply_valid;
  logic [111:0] reply_data;
  logic         reply_done;
  logic         event_egress_cell;

  rsq_merge u_merge (
    .clk               (clk),
    .rst_n             (rst_q),
    .port_rst_n        (rst_n),
    .scan_en           (scan_en),
    .frame             (frame),
    .slice_valid       (release_valid),
    .slice_first       (release_first),
    .slice_data        (release_data),
    .slot_request      (slot_request),
    .slot_grant        (slot_grant),
    .reply_valid       (reply_valid),
    .reply_data        (reply_data),
    .reply_done        (reply_done),
    .egress_valid      (egress_valid),
    .egress_first      (egress_first),
    .egress_data       (egress_data),
    .egress_ready      (egress_ready),
    .event_egress_cell (event_egress_cell)
  );

  // ==========================================================================
  // Configuration
  // ==========================================================================

  rsq_config u_config (
    .clk                      (clk),
    .rst_n                    (rst_q),
    .access_valid             (access_valid),
    .access_write             (access_write),
    .access_address           (access_address),
    .access_data              (access_data),
    .access_tag               (access_tag),
    .access_ready             (access_ready),
    .reply_valid              (reply_valid),
    .reply_data               (reply_data),
    .reply_done               (reply_done),
    .card_id                  (card_id),
    .stall_limit              (stall_limit),
    .seq_inject               (seq_inject),
    .seq_inject_done          (seq_inject_done),
    .credit_write             (credit_write),
    .credit_write_plane       (credit_write_plane),
    .credit_write_value       (credit_write_value),
    .credit_count             (credit_count_south),
    .slice_cfg_valid          (slice_cfg_valid),
    .slice_cfg_write          (slice_cfg_write),
    .slice_cfg_addr           (slice_cfg_addr),
    .slice_cfg_wdata          (slice_cfg_wdata),
    .slice_cfg_rvalid         (slice_cfg_rvalid),
    .slice_cfg_rdata          (slice_cfg_rdata),
    .event_ingress_cell       (event_ingress_cell),
    .event_egress_cell        (event_egress_cell),
    .event_ingress_error      (event_ingress_error),
    .event_parity_error       (event_parity_error),
    .event_misrouted          (event_misrouted_south),
    .event_stray              (event_stray_south),
    .event_tx_start           (event_tx_start_south),
    .event_tx_discard_store   (event_tx_discard_south),
    .event_tx_discard_sprayer (event_spray_discard)
  );

endmodule
