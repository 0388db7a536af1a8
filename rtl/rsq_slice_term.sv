// ============================================================================
// rsq_slice_term.sv: head status and pick terms of one context
// ============================================================================

module rsq_slice_term (
  input  logic       synced,
  input  logic       resync,
  input  logic [1:0] plane,
  input  logic [3:0] queue_valid,
  input  logic [3:0] queue_check,
  input  logic [7:0] queue_epoch,
  input  logic [1:0] run_epoch,
  input  logic [1:0] new_epoch,
  input  logic [3:0] seen,
  input  logic       expired,
  output logic [3:0] run_head,
  output logic [3:0] stale,
  output logic [3:0] marked,
  output logic       old_any,
  output logic       stale_any,
  output logic       fire_due,
  output logic       current_valid,
  output logic       work,
  output logic [1:0] term
);

  // Planes of each pick phase
  localparam logic [3:0] PHASE0_PLANES = 4'b0101;
  localparam logic [3:0] PHASE1_PLANES = 4'b1010;

  logic       following;
  logic       gathering;
  logic       resynchronising;
  logic [3:0] new_match;
  logic [3:0] pending;
  logic       ready_following;
  logic       ready_drain;
  logic       ready_fire;

  assign following = synced && !resync;
  assign gathering = resync && !synced;
  assign resynchronising = synced && resync;

  for (genvar p = 0; p < 4; p++) begin : g_match
    assign run_head[p] = (queue_epoch[2*p +: 2] == run_epoch);
    assign new_match[p] = resynchronising && (queue_epoch[2*p +: 2] == new_epoch);
  end

  // Stale heads: every head while unsynchronised, else a head of neither run
  assign stale = queue_valid & ~(run_head & {4{synced || resync}}) & ~new_match;
  assign marked = queue_valid & queue_check;
  assign old_any = resynchronising && |(queue_valid & run_head);
  assign stale_any = |stale;
  assign fire_due = resync && ((&seen) || expired);

  assign current_valid = queue_valid[plane];

  // Terms of section 3.5
  assign pending = stale | marked;
  assign ready_following = following && (current_valid || expired);
  assign ready_drain = resynchronising && old_any &&
                       (current_valid || (fire_due && !stale_any));
  assign ready_fire = fire_due &&
                      (gathering || (resynchronising && !old_any && !stale_any));

  assign term[0] = |(pending & PHASE0_PLANES) ||
                   (!plane[0] && (ready_following || ready_drain)) || ready_fire;
  assign term[1] = |(pending & PHASE1_PLANES) ||
                   (plane[0] && (ready_following || ready_drain)) || ready_fire;
  assign work = (|pending) || ready_following || ready_drain || ready_fire;

endmodule
