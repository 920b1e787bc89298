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

  // FIXED PRIORITY: HOST, PARSER, ARP UNIT, BUILDER
  assign ph_ready = ph_valid;
  assign pp_ready = pp_valid & ~ph_valid;
  assign pa_ready = pa_valid & ~ph_valid & ~pp_valid;
  assign pb_ready = pb_valid & ~ph_valid & ~pp_valid & ~pa_valid;

  // RAM INPUT REGISTERS
  logic host_read;
  logic builder_read;

  assign host_read = ph_ready & ~ph_write;
  assign builder_read = pb_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
    end else begin
      ram_ce <= ph_valid | pp_valid | pa_valid | pb_valid;
      ram_we <= ph_ready ? ph_write : (pp_valid | pa_valid);
    end
  end

  // Address, data and mask need no reset, because ram_ce qualifies them.
  always_ff @(posedge clk) begin
    ram_addr <= ({PARAM_AW{ph_ready}} & ph_addr)
              | ({PARAM_AW{pp_ready}} & pp_addr)
              | ({PARAM_AW{pa_ready}} & pa_addr)
              | ({PARAM_AW{pb_ready}} & pb_addr);
    ram_wdata <= ({64{ph_ready}} & ph_data)
               | ({64{pp_ready}} & pp_data)
               | ({64{pa_ready}} & pa_data);
    ram_wmask <= ({8{ph_ready}} & ph_mask)
               | ({8{pp_ready}} & pp_mask)
               | ({8{pa_ready}} & pa_mask);
  end

  // READ RETURN
  // The macro samples its inputs one cycle after acceptance and DOUT is
  // registered in the cycle after that, so data returns three cycles after
  // acceptance.
  logic [2:0] host_pipe;
  logic [2:0] builder_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_pipe <= '0;
      builder_pipe <= '0;
    end else begin
      host_pipe <= {host_pipe[1:0], host_read};
      builder_pipe <= {builder_pipe[1:0], builder_read};
    end
  end

  always_ff @(posedge clk) begin
    rdata <= ram_rdata;
  end

  assign ph_rvalid = host_pipe[2];
  assign pb_rvalid = builder_pipe[2];

endmodule
