// ============================================================================
// rsq_slice_queues.sv: slot links, free lists and receive credits
// ============================================================================

module rsq_slice_queues
  import rsq_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Slot take and return by the receive paths
  input  logic [3:0]              take_valid,
  output logic [3:0]              take_ready,
  output logic [SLOT_BITS-1:0]    take_slot [4],
  input  logic [3:0]              short_free,
  input  logic [SLOT_BITS-1:0]    short_slot [4],
  input  logic [3:0]              credit_return,

  // Slot return by the release loop
  input  logic                    free_valid,
  input  logic [1:0]              free_bank,
  input  logic [SLOT_BITS-1:0]    free_slot,

  // Slot return of a cell dropped at its append
  input  logic                    drop_valid,
  input  logic [1:0]              drop_bank,
  input  logic [SLOT_BITS-1:0]    drop_slot,

  // Links
  input  logic                    link_valid,
  input  logic [1:0]              link_bank,
  input  logic                    link_chain,
  input  logic [SLOT_BITS-1:0]    link_tail,
  input  logic [SLOT_BITS-1:0]    link_slot,
  input  logic [SEQ_BITS-3:0]     link_seq,
  input  logic [1:0]              link_epoch,

  // Next cell of the head of each bank, picked by the popped bank
  input  logic [1:0]              lookup_bank,
  input  logic [SLOT_BITS-1:0]    lookup_slot [4],
  output logic [SLOT_BITS-1:0]    lookup_next,
  output logic                    lookup_next_valid,
  output logic [1:0]              lookup_next_epoch,

  // Sequence number of a head of each bank: a marked head in a decision
  // cycle, the new heads in the cycle after, that of queue E mod 4 on
  // reload_seq
  input  logic [1:0]              reload_bank,
  input  logic [SLOT_BITS-1:0]    reload_slot [4],
  output logic [SEQ_BITS-3:0]     reload_seq,
  output logic [SEQ_BITS-3:0]     reload_heads [4],

  // Status
  output logic [3:0]              bank_full,
  output logic [5:0]              free_count [4],
  output logic [3:0]              rx_credit
);

  localparam int NEXT_BITS = SLOT_BITS + 2;

  logic [NEXT_BITS-1:0] next_word;
  logic [NEXT_BITS-1:0] lookup_word [4];
  logic [3:0]           lookup_valid_bank;
  logic [SEQ_BITS-3:0]  reload_word [4];

  assign next_word = {link_epoch, link_slot};

  for (genvar b = 0; b < 4; b++) begin : g_bank

    // ========================================================================
    // Free list
    // ========================================================================

    logic [BANK_SLOTS-1:0] free_map;
    logic [BANK_SLOTS-1:0] first_free;
    logic [BANK_SLOTS-1:0] take_mask;
    logic [BANK_SLOTS-1:0] return_mask;
    logic                  take;
    logic                  release_free;
    logic                  drop_free;
    logic [1:0]            returned;
    logic [2:0]            credited;
    logic [5:0]            credit_pending;

    assign first_free = free_map & (~free_map + 1'b1);
    assign take_ready[b] = |free_map;
    assign take = take_valid[b] && take_ready[b];
    assign release_free = free_valid && (free_bank == 2'(b));
    assign drop_free = drop_valid && (drop_bank == 2'(b));

    always_comb begin
      take_slot[b] = '0;
      for (int s = 0; s < BANK_SLOTS; s++) begin
        if (first_free[s]) begin
          take_slot[b] = SLOT_BITS'(s);
        end
      end
    end

    assign take_mask = take ? first_free : '0;
    // A cut, a pop and a drop at the append can return slots in one cycle
    assign return_mask = (short_free[b] ? (BANK_SLOTS'(1) << short_slot[b]) : '0) |
                         (release_free ? (BANK_SLOTS'(1) << free_slot) : '0) |
                         (drop_free ? (BANK_SLOTS'(1) << drop_slot) : '0);
    assign returned = 2'(short_free[b]) + 2'(release_free) + 2'(drop_free);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        free_map <= '1;
        free_count[b] <= 6'(BANK_SLOTS);
      end else begin
        free_map <= (free_map & ~take_mask) | return_mask;
        free_count[b] <= free_count[b] + 6'(returned) - 6'(take);
      end
    end

    assign bank_full[b] = (free_count[b] == 6'd0);

    // ========================================================================
    // Receive credits, 32 initial ones after reset
    // ========================================================================

    assign credited = 3'(returned) + 3'(credit_return[b]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_pending <= 6'(BANK_SLOTS);
        rx_credit[b] <= 1'b0;
      end else begin
        credit_pending <= credit_pending + 6'(credited) - 6'(credit_pending != 6'd0);
        rx_credit[b] <= (credit_pending != 6'd0);
      end
    end

    // ========================================================================
    // Per-slot records: own sequence number, and the next cell of its queue
    // ========================================================================

    // Both records are read only while the slot is queued, so neither is reset
    logic [SEQ_BITS-3:0]  seq_store [BANK_SLOTS];
    logic [NEXT_BITS-1:0] next_store [BANK_SLOTS];
    logic [BANK_SLOTS-1:0] next_valid;
    logic                 bank_link;

    assign bank_link = link_valid && (link_bank == 2'(b));

    for (genvar s = 0; s < BANK_SLOTS; s++) begin : g_slot
      logic                 own_here;
      logic                 chain_here;
      logic                 own_gclk;
      logic                 next_gclk;
      logic [SEQ_BITS-3:0]  seq_register;
      logic [NEXT_BITS-1:0] next_register;

      assign own_here = bank_link && (link_slot == SLOT_BITS'(s));
      assign chain_here = bank_link && link_chain && (link_tail == SLOT_BITS'(s));

      rsq_clock_gate u_own_gate (
        .clk       (clk),
        .enable    (own_here),
        .scan_en   (scan_en),
        .gated_clk (own_gclk)
      );

      always_ff @(posedge own_gclk) begin
        seq_register <= link_seq;
      end

      rsq_clock_gate u_next_gate (
        .clk       (clk),
        .enable    (chain_here),
        .scan_en   (scan_en),
        .gated_clk (next_gclk)
      );

      always_ff @(posedge next_gclk) begin
        next_register <= next_word;
      end

      // A newly appended slot is the tail, so it has no next cell yet
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          next_valid[s] <= 1'b0;
        end else if (chain_here) begin
          next_valid[s] <= 1'b1;
        end else if (own_here) begin
          next_valid[s] <= 1'b0;
        end
      end

      assign seq_store[s] = seq_register;
      assign next_store[s] = next_register;
    end

    assign lookup_word[b] = next_store[lookup_slot[b]];
    assign lookup_valid_bank[b] = next_valid[lookup_slot[b]];
    assign reload_word[b] = seq_store[reload_slot[b]];
  end

  assign {lookup_next_epoch, lookup_next} = lookup_word[lookup_bank];
  assign lookup_next_valid = lookup_valid_bank[lookup_bank];
  assign reload_seq = reload_word[reload_bank];
  assign reload_heads = reload_word;

endmodule
