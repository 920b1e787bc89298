// Round-robin arbiter granting one socket-buffer access a cycle over SOCKETS plus four channels.
module sbuf_arbiter
  import toe_pkg::*;
#(
  parameter int SOCKETS = 16
) (
  input  logic clk,
  input  logic rst_n,
  // PARSER WRITES, FIRST IN ITS CHANNEL
  input  logic pw_valid,
  output logic pw_ready,
  input  logic [CHAN_W-1:0] pw_chan,
  input  logic [SBUF_AW-1:0] pw_addr,
  input  logic [63:0] pw_data,
  input  logic [7:0] pw_mask,
  // BUILDER READS, LAST IN ITS CHANNEL
  input  logic br_valid,
  output logic br_ready,
  input  logic [CHAN_W-1:0] br_chan,
  input  logic [SBUF_AW-1:0] br_addr,
  output logic br_rvalid,
  // RESPONDER WRITES
  input  logic aw_valid,
  output logic aw_ready,
  input  logic [SBUF_AW-1:0] aw_addr,
  input  logic [63:0] aw_data,
  input  logic [7:0] aw_mask,
  input  logic iw_valid,
  output logic iw_ready,
  input  logic [SBUF_AW-1:0] iw_addr,
  input  logic [63:0] iw_data,
  input  logic [7:0] iw_mask,
  input  logic rw_valid,
  output logic rw_ready,
  input  logic [SBUF_AW-1:0] rw_addr,
  input  logic [63:0] rw_data,
  input  logic [7:0] rw_mask,
  // HOST
  input  logic hw_valid,
  output logic hw_ready,
  input  logic hw_write,
  input  logic [SBUF_AW-1:0] hw_addr,
  input  logic [63:0] hw_data,
  input  logic [7:0] hw_mask,
  output logic hw_rvalid,
  output logic [63:0] rdata,                // with br_rvalid or hw_rvalid
  // ACCESS PIPELINE
  output logic q_valid,
  output logic q_write,
  output logic [SBUF_AW-1:0] q_addr,
  output logic [63:0] q_data,
  output logic [7:0] q_mask,
  output logic q_tag,                       // 0 builder, 1 host
  input  logic r_valid,
  input  logic r_tag,
  input  logic [63:0] r_data
);

  localparam int NCHAN = SOCKETS + 4;
  localparam int CLIENTS = 6;
  localparam int KEY_W = 1 + CHAN_W + 2;

  // Client order: parser, builder, ARP, ICMP, RST responders, host.
  localparam int C_PARSER = 0;
  localparam int C_BUILDER = 1;
  localparam int C_ARP = 2;
  localparam int C_ICMP = 3;
  localparam int C_RST = 4;
  localparam int C_HOST = 5;

  logic [CLIENTS-1:0] valid;
  logic [CLIENTS-1:0][CHAN_W-1:0] chan;
  logic [CLIENTS-1:0][1:0] rank;            // order inside one channel
  logic [CLIENTS-1:0][KEY_W-1:0] key;
  logic [CLIENTS-1:0] grant;
  logic [CHAN_W-1:0] last_chan;             // channel granted last

  // CLIENT CHANNELS
  assign valid = {hw_valid, rw_valid, iw_valid, aw_valid, br_valid, pw_valid};

  assign chan[C_PARSER] = pw_chan;
  assign chan[C_BUILDER] = br_chan;
  assign chan[C_ARP] = CHAN_W'(SOCKETS + CHAN_ARP);
  assign chan[C_ICMP] = CHAN_W'(SOCKETS + CHAN_ICMP);
  assign chan[C_RST] = CHAN_W'(SOCKETS + CHAN_RST);
  assign chan[C_HOST] = CHAN_W'(SOCKETS + CHAN_HOST);

  assign rank[C_PARSER] = 2'd0;
  assign rank[C_BUILDER] = 2'd2;
  assign rank[C_ARP] = 2'd1;
  assign rank[C_ICMP] = 2'd1;
  assign rank[C_RST] = 2'd1;
  assign rank[C_HOST] = 2'd0;

  // ROUND-ROBIN KEYS
  // Channels after the last grant come first, so the smallest key wins and the
  // search starts one past the channel granted last.
  always_comb begin
    for (int i = 0; i < CLIENTS; i++) begin
      key[i] = {(chan[i] <= last_chan), chan[i], rank[i]};
    end
  end

  // GRANT
  // Equal keys cannot occur between valid clients, but the lower client index
  // still wins so that the grant stays one-hot.
  always_comb begin
    for (int i = 0; i < CLIENTS; i++) begin
      grant[i] = valid[i];
      for (int j = 0; j < CLIENTS; j++) begin
        if (j < i) begin
          grant[i] = grant[i] & (~valid[j] | (key[i] < key[j]));
        end else if (j > i) begin
          grant[i] = grant[i] & (~valid[j] | (key[i] <= key[j]));
        end
      end
    end
  end

  assign pw_ready = grant[C_PARSER];
  assign br_ready = grant[C_BUILDER];
  assign aw_ready = grant[C_ARP];
  assign iw_ready = grant[C_ICMP];
  assign rw_ready = grant[C_RST];
  assign hw_ready = grant[C_HOST];

  // REGISTERED REQUEST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_valid <= 1'b0;
      q_write <= 1'b0;
      q_tag <= 1'b0;
      last_chan <= CHAN_W'(NCHAN - 1);
    end else begin
      q_valid <= |grant;
      q_write <= |(grant & {hw_write, 3'b111, 1'b0, 1'b1});
      q_tag <= grant[C_HOST];
      if (|grant) begin
        last_chan <= ({CHAN_W{grant[C_PARSER]}} & chan[C_PARSER])
                   | ({CHAN_W{grant[C_BUILDER]}} & chan[C_BUILDER])
                   | ({CHAN_W{grant[C_ARP]}} & chan[C_ARP])
                   | ({CHAN_W{grant[C_ICMP]}} & chan[C_ICMP])
                   | ({CHAN_W{grant[C_RST]}} & chan[C_RST])
                   | ({CHAN_W{grant[C_HOST]}} & chan[C_HOST]);
      end
    end
  end

  // Address, data and mask need no reset, because q_valid qualifies them.
  always_ff @(posedge clk) begin
    q_addr <= ({SBUF_AW{grant[C_PARSER]}} & pw_addr)
            | ({SBUF_AW{grant[C_BUILDER]}} & br_addr)
            | ({SBUF_AW{grant[C_ARP]}} & aw_addr)
            | ({SBUF_AW{grant[C_ICMP]}} & iw_addr)
            | ({SBUF_AW{grant[C_RST]}} & rw_addr)
            | ({SBUF_AW{grant[C_HOST]}} & hw_addr);
    q_data <= ({64{grant[C_PARSER]}} & pw_data)
            | ({64{grant[C_ARP]}} & aw_data)
            | ({64{grant[C_ICMP]}} & iw_data)
            | ({64{grant[C_RST]}} & rw_data)
            | ({64{grant[C_HOST]}} & hw_data);
    q_mask <= ({8{grant[C_PARSER]}} & pw_mask)
            | ({8{grant[C_ARP]}} & aw_mask)
            | ({8{grant[C_ICMP]}} & iw_mask)
            | ({8{grant[C_RST]}} & rw_mask)
            | ({8{grant[C_HOST]}} & hw_mask);
  end

  // READ RETURN
  assign br_rvalid = r_valid & ~r_tag;
  assign hw_rvalid = r_valid & r_tag;
  assign rdata = r_data;

  // INTERFACE RULES
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((grant & (grant - 1'b1)) == '0)
        else $error("sbuf_arbiter: more than one grant");
      assert (pw_valid !== 1'b1 || (32'(pw_chan) < NCHAN && 32'(pw_chan) != SOCKETS + CHAN_HOST))
        else $error("sbuf_arbiter: parser channel out of range");
      assert (br_valid !== 1'b1 || 32'(br_chan) < NCHAN)
        else $error("sbuf_arbiter: builder channel out of range");
    end
  end

endmodule
