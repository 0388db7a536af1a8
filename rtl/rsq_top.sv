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

endmodule
