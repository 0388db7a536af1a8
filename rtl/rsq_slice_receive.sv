// ============================================================================
// rsq_slice_receive.sv: plane receive, beat pairing and bank port
// ============================================================================

module rsq_slice_receive
  import rsq_pkg::*;
#(
  parameter int PLANE = 0
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [1:0]              frame,

  // Plane port
  input  logic                    rx_valid,
  input  logic                    rx_first,
  input  logic [127:0]            rx_data,

  // Free list
  output logic                    take_valid,
  input  logic                    take_ready,
  input  logic [SLOT_BITS-1:0]    take_slot,
  output logic                    short_free,
  output logic [SLOT_BITS-1:0]    short_slot,
  output logic                    credit_return,

  // Drop events
  output logic                    drop_no_slot,
  output logic                    drop_plane,
  output logic                    drop_short,
  output logic                    drop_class,

  // Append
  output logic                    append_valid,
  output logic [CONTEXT_BITS-1:0] append_context,
  output logic [SLOT_BITS-1:0]    append_slot,
  output logic [SEQ_BITS-1:0]     append_seq,
  output logic [1:0]              append_epoch,

  // Release reads
  input  logic                    read_enable,
  input  logic [5:0]              read_address,
  output logic [255:0]            read_data
);

  // Banks 0 and 2 write in frame cycles 0 and 1, banks 1 and 3 in 2 and 3
  localparam logic WRITE_HALF = PLANE[0];
  localparam logic [1:0] APPEND_FRAME = (PLANE == 0) ? 2'd2 :
                                        (PLANE == 1) ? 2'd0 :
                                        (PLANE == 2) ? 2'd3 : 2'd1;
  localparam logic [1:0] APPEND_LEAD  = APPEND_FRAME - 2'd1;

  // ==========================================================================
  // Slice input register
  // ==========================================================================

  logic         beat_valid;
  logic         beat_first;
  logic [127:0] beat_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
    end else begin
      beat_valid <= rx_valid;
      beat_first <= rx_first;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= rx_data;
  end

  // ==========================================================================
  // Cell header and drop checks
  // ==========================================================================

  logic [1:0]              header_class;
  logic [3:0]              header_source;
  logic [SEQ_BITS-1:0]     header_seq;
  logic [1:0]              header_epoch;
  logic [CONTEXT_BITS-1:0] header_context;
  logic                    start;
  logic                    class_bad;
  logic                    plane_bad;

  assign header_class = beat_data[HDR_CLASS_LO +: 2];
  assign header_source = beat_data[HDR_SOURCE_LO +: 4];
  assign header_seq = beat_data[HDR_SEQ_LO +: SEQ_BITS];
  assign header_epoch = beat_data[HDR_EPOCH_LO +: 2];
  assign header_context = CONTEXT_BITS'(header_source * SLICE_CLASSES + header_class);

  assign start = beat_valid && beat_first;
  assign class_bad = (32'(header_class) >= SLICE_CLASSES);
  assign plane_bad = (header_seq[1:0] != 2'(PLANE));
  assign take_valid = start && !class_bad && !plane_bad;

  // ==========================================================================
  // Cell tracking
  // ==========================================================================

  logic                    active;
  logic [1:0]              next_beat;
  logic [SLOT_BITS-1:0]    cell_slot;
  logic [CONTEXT_BITS-1:0] cell_context;
  logic [SEQ_BITS-1:0]     cell_seq;
  logic [1:0]              cell_epoch;
  logic                    continues;
  logic                    cut;
  logic                    accepted;

  assign continues = active && beat_valid && !beat_first;
  assign cut = active && !continues;
  assign accepted = take_valid && take_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      next_beat <= 2'd0;
    end else if (accepted) begin
      active <= 1'b1;
      next_beat <= 2'd1;
    end else if (continues) begin
      active <= (next_beat != 2'd3);
      next_beat <= next_beat + 2'd1;
    end else begin
      active <= 1'b0;
    end
  end

  logic cell_gclk;

  rsq_clock_gate u_cell_gate (
    .clk       (clk),
    .enable    (accepted),
    .scan_en   (scan_en),
    .gated_clk (cell_gclk)
  );

  always_ff @(posedge cell_gclk) begin
    cell_slot <= take_slot;
    cell_context <= header_context;
    cell_seq <= header_seq;
    cell_epoch <= header_epoch;
  end

  // Drops and returned slots
  assign short_free = cut;
  assign short_slot = cell_slot;
  assign drop_short = cut;
  assign drop_class = start && class_bad;
  assign drop_plane = start && !class_bad && plane_bad;
  assign drop_no_slot = take_valid && !take_ready;
  assign credit_return = drop_class || drop_plane;

  // ==========================================================================
  // Beat pairing
  // ==========================================================================

  logic         even_load;
  logic [127:0] even_beat;
  logic         even_gclk;
  logic         row_ready;
  logic         row_last;

  assign even_load = accepted || (continues && (next_beat == 2'd2));
  assign row_ready = continues && next_beat[0];
  assign row_last = continues && (next_beat == 2'd3);

  rsq_clock_gate u_even_gate (
    .clk       (clk),
    .enable    (even_load),
    .scan_en   (scan_en),
    .gated_clk (even_gclk)
  );

  // The epoch stays in the slice, so row 0 is written with header bits 31:30 at 0
  always_ff @(posedge even_gclk) begin
    even_beat <= beat_data;
    if (accepted) begin
      even_beat[HDR_EPOCH_LO +: 2] <= 2'b00;
    end
  end

  // ==========================================================================
  // Row hold and bank write
  // ==========================================================================

  // A row that misses its bank's write cycles waits here. Rows come at least
  // two cycles apart and the bank writes two of every four, so one row of
  // storage is enough.
  logic                    write_cycle;
  logic                    hold_valid;
  logic [255:0]            hold_row;
  logic [5:0]              hold_address;
  logic                    hold_last;
  logic [CONTEXT_BITS-1:0] hold_context;
  logic [SEQ_BITS-1:0]     hold_seq;
  logic [1:0]              hold_epoch;
  logic                    hold_load;
  logic                    hold_gclk;
  logic                    write_enable;
  logic                    write_last;
  logic [5:0]              write_address;
  logic [255:0]            write_row;

  assign write_cycle = (frame[1] == WRITE_HALF);
  assign hold_load = row_ready && (hold_valid || !write_cycle);
  assign write_enable = write_cycle && (hold_valid || row_ready);
  assign write_address = hold_valid ? hold_address : {cell_slot, next_beat[1]};
  assign write_row = hold_valid ? hold_row : {beat_data, even_beat};
  assign write_last = hold_valid ? hold_last : row_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else if (hold_load) begin
      hold_valid <= 1'b1;
    end else if (write_cycle) begin
      hold_valid <= 1'b0;
    end
  end

  rsq_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (hold_load),
    .scan_en   (scan_en),
    .gated_clk (hold_gclk)
  );

  always_ff @(posedge hold_gclk) begin
    hold_row <= {beat_data, even_beat};
    hold_address <= {cell_slot, next_beat[1]};
    hold_last <= row_last;
    hold_context <= cell_context;
    hold_seq <= cell_seq;
    hold_epoch <= cell_epoch;
  end

  rsq_bank u_bank (
    .clk        (clk),
    .enable     (write_enable || read_enable),
    .write      (write_cycle),
    .address    (write_cycle ? write_address : read_address),
    .write_data (write_row),
    .read_data  (read_data)
  );

  // ==========================================================================
  // Append after the row 1 write
  // ==========================================================================

  // The valid is registered one cycle ahead from the next pending state and
  // frame, so the frame counter's fanout is not on the append's path.
  logic append_pending;
  logic append_load;
  logic append_pending_next;

  assign append_load = write_enable && write_last;
  assign append_pending_next = append_load || (append_pending && !append_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      append_pending <= 1'b0;
      append_valid <= 1'b0;
    end else begin
      append_pending <= append_pending_next;
      append_valid <= append_pending_next && (frame == APPEND_LEAD);
    end
  end

  logic append_gclk;

  rsq_clock_gate u_append_gate (
    .clk       (clk),
    .enable    (append_load),
    .scan_en   (scan_en),
    .gated_clk (append_gclk)
  );

  always_ff @(posedge append_gclk) begin
    append_slot <= write_address[5:1];
    append_context <= hold_valid ? hold_context : cell_context;
    append_seq <= hold_valid ? hold_seq : cell_seq;
    append_epoch <= hold_valid ? hold_epoch : cell_epoch;
  end

endmodule
