// ============================================================================
// rsq_slice.sv: reorder slice partition
// ============================================================================

module rsq_slice
  import rsq_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Plane receive
  input  logic [3:0]   rx_valid,
  input  logic [3:0]   rx_first,
  input  logic [127:0] rx0_data,
  input  logic [127:0] rx1_data,
  input  logic [127:0] rx2_data,
  input  logic [127:0] rx3_data,
  output logic [3:0]   rx_credit,

  // Release
  output logic         out_valid,
  output logic         out_first,
  output logic [255:0] out_data,

  // Egress slot
  output logic [1:0]   slot_request,
  input  logic         slot_grant,

  // Configuration
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_rvalid,
  output logic [31:0]  cfg_rdata,

  // Scan
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // ==========================================================================
  // Reset and frame
  // ==========================================================================

  // The port reset is registered once here and resets the whole slice
  logic       reset_n;
  logic [1:0] frame;
  logic       grant;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frame <= 2'd0;
      grant <= 1'b0;
    end else begin
      frame <= frame + 2'd1;
      grant <= slot_grant;
    end
  end

  assign scan_out = '0;

  // ==========================================================================
  // Receive paths and banks
  // ==========================================================================

  logic [127:0]            rx_data [4];
  logic [3:0]              take_valid;
  logic [3:0]              take_ready;
  logic [SLOT_BITS-1:0]    take_slot [4];
  logic [3:0]              short_free;
  logic [SLOT_BITS-1:0]    short_slot [4];
  logic [3:0]              credit_return;
  logic [3:0]              drop_no_slot;
  logic [3:0]              drop_plane;
  logic [3:0]              drop_short;
  logic [3:0]              drop_class;
  logic [3:0]              plane_append;
  logic [CONTEXT_BITS-1:0] plane_context [4];
  logic [SLOT_BITS-1:0]    plane_slot [4];
  logic [SEQ_BITS-1:0]     plane_seq [4];
  logic [1:0]              plane_epoch [4];
  logic [3:0]              read_enable;
  logic [5:0]              read_address;
  logic [255:0]            read_data [4];

  assign rx_data[0] = rx0_data;
  assign rx_data[1] = rx1_data;
  assign rx_data[2] = rx2_data;
  assign rx_data[3] = rx3_data;

  for (genvar p = 0; p < 4; p++) begin : g_plane
    rsq_slice_receive #(
      .PLANE (p)
    ) u_receive (
      .clk            (clk),
      .rst_n          (reset_n),
      .scan_en        (scan_en),
      .frame          (frame),
      .rx_valid       (rx_valid[p]),
      .rx_first       (rx_first[p]),
      .rx_data        (rx_data[p]),
      .take_valid     (take_valid[p]),
      .take_ready     (take_ready[p]),
      .take_slot      (take_slot[p]),
      .short_free     (short_free[p]),
      .short_slot     (short_slot[p]),
      .credit_return  (credit_return[p]),
      .drop_no_slot   (drop_no_slot[p]),
      .drop_plane     (drop_plane[p]),
      .drop_short     (drop_short[p]),
      .drop_class     (drop_class[p]),
      .append_valid   (plane_append[p]),
      .append_context (plane_context[p]),
      .append_slot    (plane_slot[p]),
      .append_seq     (plane_seq[p]),
      .append_epoch   (plane_epoch[p]),
      .read_enable    (read_enable[p]),
      .read_address   (read_address),
      .read_data      (read_data[p])
    );
  end

  // ==========================================================================
  // Append port, one plane per frame cycle
  // ==========================================================================

  logic                    append_valid;
  logic [1:0]              append_plane;
  logic [3:0]              append_plane_bit;
  logic [CONTEXT_BITS-1:0] append_context;
  logic [SLOT_BITS-1:0]    append_slot;
  logic [SEQ_BITS-1:0]     append_seq;
  logic [1:0]              append_epoch;
  logic                    append_drop;

  always_comb begin
    case (frame)
      2'd0:    append_plane = 2'd1;
      2'd1:    append_plane = 2'd3;
      2'd2:    append_plane = 2'd0;
      default: append_plane = 2'd2;
    endcase
  end

  // The append plane one-hot, registered beside the frame counter so that
  // the append select does not wait for the frame's wide fanout
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      append_plane_bit <= 4'b0010;
    end else begin
      case (frame)
        2'd0:    append_plane_bit <= 4'b1000;
        2'd1:    append_plane_bit <= 4'b0001;
        2'd2:    append_plane_bit <= 4'b0100;
        default: append_plane_bit <= 4'b0010;
      endcase
    end
  end

  // A plane's append is valid only in its own frame cycle, so the valid
  // needs no plane select
  assign append_valid = |plane_append;

  always_comb begin
    append_context = '0;
    append_slot = '0;
    append_seq = '0;
    append_epoch = '0;
    for (int p = 0; p < 4; p++) begin
      append_context = append_context | ({CONTEXT_BITS{append_plane_bit[p]}} & plane_context[p]);
      append_slot = append_slot | ({SLOT_BITS{append_plane_bit[p]}} & plane_slot[p]);
      append_seq = append_seq | ({SEQ_BITS{append_plane_bit[p]}} & plane_seq[p]);
      append_epoch = append_epoch | ({2{append_plane_bit[p]}} & plane_epoch[p]);
    end
  end

  // ==========================================================================
  // Slot links and free lists
  // ==========================================================================

  logic                 link_valid;
  logic [1:0]           link_bank;
  logic                 link_chain;
  logic [SLOT_BITS-1:0] link_tail;
  logic [SLOT_BITS-1:0] link_slot;
  logic [SEQ_BITS-3:0]  link_seq;
  logic [1:0]           link_epoch;
  logic [1:0]           lookup_bank;
  logic [SLOT_BITS-1:0] lookup_slot [4];
  logic [SLOT_BITS-1:0] lookup_next;
  logic                 lookup_next_valid;
  logic [1:0]           lookup_next_epoch;
  logic [1:0]           reload_bank;
  logic [SLOT_BITS-1:0] reload_slot [4];
  logic [SEQ_BITS-3:0]  reload_seq;
  logic [SEQ_BITS-3:0]  reload_heads [4];
  logic                 free_valid;
  logic [1:0]           free_bank;
  logic [SLOT_BITS-1:0] free_slot;
  logic [3:0]           bank_full;
  logic [5:0]           free_count [4];

  rsq_slice_queues u_queues (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .take_valid        (take_valid),
    .take_ready        (take_ready),
    .take_slot         (take_slot),
    .short_free        (short_free),
    .short_slot        (short_slot),
    .credit_return     (credit_return),
    .free_valid        (free_valid),
    .free_bank         (free_bank),
    .free_slot         (free_slot),
    .drop_valid        (append_drop),
    .drop_bank         (append_plane),
    .drop_slot         (append_slot),
    .link_valid        (link_valid),
    .link_bank         (link_bank),
    .link_chain        (link_chain),
    .link_tail         (link_tail),
    .link_slot         (link_slot),
    .link_seq          (link_seq),
    .link_epoch        (link_epoch),
    .lookup_bank       (lookup_bank),
    .lookup_slot       (lookup_slot),
    .lookup_next       (lookup_next),
    .lookup_next_valid (lookup_next_valid),
    .lookup_next_epoch (lookup_next_epoch),
    .reload_bank       (reload_bank),
    .reload_slot       (reload_slot),
    .reload_seq        (reload_seq),
    .reload_heads      (reload_heads),
    .bank_full         (bank_full),
    .free_count        (free_count),
    .rx_credit         (rx_credit)
  );

  // ==========================================================================
  // Release loop
  // ==========================================================================

  logic                    tick;
  logic [15:0]             timeout;
  logic [15:0]             wait_limit;
  logic                    loss_valid;
  logic                    loss_write;
  logic [CONTEXT_BITS-1:0] loss_context;
  logic [15:0]             loss_wdata;
  logic [15:0]             loss_rdata;
  logic                    event_released;
  logic                    event_mismatch;
  logic                    event_timeout;
  logic                    event_late;
  logic                    event_late_append;
  logic                    event_resync;
  logic                    context_reset;
  logic [3:0]              reset_source;
  logic                    out_load_first;
  logic                    out_load_second;
  logic [1:0]              out_bank;

  rsq_slice_release u_release (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .frame             (frame),
    .grant             (grant),
    .append_valid      (append_valid),
    .append_plane      (append_plane),
    .append_plane_bit  (append_plane_bit),
    .append_context    (append_context),
    .append_slot       (append_slot),
    .append_seq        (append_seq),
    .append_epoch      (append_epoch),
    .append_drop       (append_drop),
    .context_reset     (context_reset),
    .reset_source      (reset_source),
    .link_valid        (link_valid),
    .link_bank         (link_bank),
    .link_chain        (link_chain),
    .link_tail         (link_tail),
    .link_slot         (link_slot),
    .link_seq          (link_seq),
    .link_epoch        (link_epoch),
    .lookup_bank       (lookup_bank),
    .lookup_slot       (lookup_slot),
    .lookup_next       (lookup_next),
    .lookup_next_valid (lookup_next_valid),
    .lookup_next_epoch (lookup_next_epoch),
    .reload_bank       (reload_bank),
    .reload_slot       (reload_slot),
    .reload_seq        (reload_seq),
    .reload_heads      (reload_heads),
    .free_valid        (free_valid),
    .free_bank         (free_bank),
    .free_slot         (free_slot),
    .bank_full         (bank_full),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .out_load_first    (out_load_first),
    .out_load_second   (out_load_second),
    .out_bank          (out_bank),
    .tick              (tick),
    .timeout           (timeout),
    .wait_limit        (wait_limit),
    .loss_valid        (loss_valid),
    .loss_write        (loss_write),
    .loss_context      (loss_context),
    .loss_wdata        (loss_wdata),
    .loss_rdata        (loss_rdata),
    .event_released    (event_released),
    .event_mismatch    (event_mismatch),
    .event_timeout     (event_timeout),
    .event_late        (event_late),
    .event_late_append (event_late_append),
    .event_resync      (event_resync),
    .slot_request      (slot_request)
  );

  // ==========================================================================
  // Output register
  // ==========================================================================

  logic       out_load;
  logic       out_gclk;
  logic [3:0] out_select;

  assign out_load = out_load_first || out_load_second;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      out_valid <= out_load;
      out_first <= out_load_first;
    end
  end

  // Data is read only with out_valid, so it is not reset
  rsq_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_load),
    .scan_en   (scan_en),
    .gated_clk (out_gclk)
  );

  assign out_select = 4'b0001 << out_bank;

  always_ff @(posedge out_gclk) begin
    out_data <= ({256{out_select[0]}} & read_data[0]) |
                ({256{out_select[1]}} & read_data[1]) |
                ({256{out_select[2]}} & read_data[2]) |
                ({256{out_select[3]}} & read_data[3]);
  end

  // ==========================================================================
  // Configuration
  // ==========================================================================

  rsq_slice_config u_config (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .frame_odd         (frame[0]),
    .cfg_valid         (cfg_valid),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_rvalid        (cfg_rvalid),
    .cfg_rdata         (cfg_rdata),
    .tick              (tick),
    .timeout           (timeout),
    .wait_limit        (wait_limit),
    .context_reset     (context_reset),
    .reset_source      (reset_source),
    .loss_valid        (loss_valid),
    .loss_write        (loss_write),
    .loss_context      (loss_context),
    .loss_wdata        (loss_wdata),
    .loss_rdata        (loss_rdata),
    .event_released    (event_released),
    .event_mismatch    (event_mismatch),
    .event_timeout     (event_timeout),
    .event_late        (event_late),
    .event_late_append (event_late_append),
    .event_resync      (event_resync),
    .drop_no_slot      (drop_no_slot),
    .drop_plane        (drop_plane),
    .drop_short        (drop_short),
    .drop_class        (drop_class),
    .free_count        (free_count)
  );

endmodule
