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

endmodule
