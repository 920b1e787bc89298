// Access port of the per-socket parameter RAM.
module param_port
  import toe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic pp_valid,
  output logic pp_ready,
  input  logic [PARAM_AW-1:0] pp_addr,
  input  logic [63:0] pp_data,
  input  logic [7:0] pp_mask,
  input  logic pa_valid,
  output logic pa_ready,
  input  logic [PARAM_AW-1:0] pa_addr,
  input  logic [63:0] pa_data,
  input  logic [7:0] pa_mask,
  input  logic pb_valid,
  output logic pb_ready,
  input  logic [PARAM_AW-1:0] pb_addr,
  output logic pb_rvalid,
  input  logic ph_valid,
  output logic ph_ready,
  input  logic ph_write,
  input  logic [PARAM_AW-1:0] ph_addr,
  input  logic [63:0] ph_data,
  input  logic [7:0] ph_mask,
  output logic ph_rvalid,
  output logic [63:0] rdata,                // with pb_rvalid or ph_rvalid
  // PARAMETER RAM u_params
  output logic ram_ce,
  output logic ram_we,
  output logic [PARAM_AW-1:0] ram_addr,
  output logic [63:0] ram_wdata,
  output logic [7:0] ram_wmask,
  input  logic [63:0] ram_rdata              // straight from the macro
);

endmodule
