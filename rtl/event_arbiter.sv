// Fixed-priority grant of the five socket event sources onto one registered bus.
module event_arbiter
  import toe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  sock_event_t ev_parser,
  input  logic ev_parser_valid,
  output logic ev_parser_ready,
  input  sock_event_t ev_builder,
  input  logic ev_builder_valid,
  output logic ev_builder_ready,
  input  sock_event_t ev_arp,
  input  logic ev_arp_valid,
  output logic ev_arp_ready,
  input  sock_event_t ev_host,
  input  logic ev_host_valid,
  output logic ev_host_ready,
  input  sock_event_t ev_timer,
  input  logic ev_timer_valid,
  output logic ev_timer_ready,
  input  logic [3:0] update_valid,          // sockets still being updated: bus and descriptor stages
  input  logic [3:0][SOCK_W-1:0] update_socket,
  input  logic read_hold,                   // the state read port serves the host this cycle
  input  logic parser_read,                 // the segment's checks read its socket in time
  output logic grant,                       // an event is taken this cycle
  output logic [4:0] first,                 // first offering source, parser down to timer
  output logic bus_valid,
  output sock_event_t bus_ev,
  output logic [EV_ARP_FAIL:EV_RX_SEG] bus_kind  // bus_ev.kind as one bit each
);

  // FIRST SOURCE
  // Only the first source in priority that offers an event may be taken, and
  // it waits while its socket is held. The state read then follows the valid
  // flags alone, not the holds, because its select fans out to every bank.
  // A source behind it waits, so events for one socket offered together are
  // applied in priority order.
  assign first[4] = ev_parser_valid;
  assign first[3] = ev_builder_valid && !ev_parser_valid;
  assign first[2] = ev_arp_valid && !ev_parser_valid && !ev_builder_valid;
  assign first[1] = ev_host_valid && !ev_parser_valid && !ev_builder_valid && !ev_arp_valid;
  assign first[0] = ev_timer_valid && !ev_parser_valid && !ev_builder_valid && !ev_arp_valid
                    && !ev_host_valid;

  // SELECT
  // Each source defines only some fields of the record. The others are
  // dropped here, so that the select carries only what a kind uses.
  sock_event_t from_parser;
  sock_event_t from_builder;
  sock_event_t from_arp;
  sock_event_t from_host;
  sock_event_t from_timer;
  sock_event_t granted;

  always_comb begin
    from_parser = ev_parser;
    from_parser.reg_addr = '0;
    from_parser.data = '0;
    from_builder = '0;
    from_builder.kind = ev_builder.kind;
    from_builder.socket = ev_builder.socket;
    from_builder.flags = ev_builder.flags;
    from_builder.seq = ev_builder.seq;
    from_builder.len = ev_builder.len;
    from_builder.data = ev_builder.data;
    from_arp = '0;
    from_arp.kind = ev_arp.kind;
    from_arp.socket = ev_arp.socket;
    from_host = '0;
    from_host.kind = ev_host.kind;
    from_host.socket = ev_host.socket;
    from_host.reg_addr = ev_host.reg_addr;
    from_host.data = ev_host.data;
    from_timer = '0;
    from_timer.kind = ev_timer.kind;
    from_timer.socket = ev_timer.socket;
    from_timer.data = {16'd0, ev_timer.data[15:0]};
  end

  always_comb begin
    if (ev_parser_valid) begin
      granted = from_parser;
    end else if (ev_builder_valid) begin
      granted = from_builder;
    end else if (ev_arp_valid) begin
      granted = from_arp;
    end else if (ev_host_valid) begin
      granted = from_host;
    end else begin
      granted = from_timer;
    end
  end

  // HOLDS
  // A source waits while its socket is still being updated, so that the
  // state read with its event and its checks are settled. Each socket is
  // compared with the four updates in flight rather than looked up in a
  // vector, and every source's compare runs beside the priority, which
  // keeps ready a few gates from the registers. A segment also waits until
  // its checks have read the socket.
  logic [4:0] held;

  function automatic logic updating(input logic [SOCK_W-1:0] socket, input logic [3:0] valid,
                                    input logic [3:0][SOCK_W-1:0] updates);
    logic found;
    found = 1'b0;
    for (int i = 0; i < 4; i++) begin
      found = found || (valid[i] && updates[i] == socket);
    end
    return found;
  endfunction

  assign held[4] = !parser_read || updating(ev_parser.socket, update_valid, update_socket);
  assign held[3] = updating(ev_builder.socket, update_valid, update_socket);
  assign held[2] = updating(ev_arp.socket, update_valid, update_socket);
  assign held[1] = updating(ev_host.socket, update_valid, update_socket);
  assign held[0] = updating(ev_timer.socket, update_valid, update_socket);

  // GRANT
  logic take;

  assign take = |(first & ~held) && !read_hold;

  assign ev_parser_ready = first[4] && take;
  assign ev_builder_ready = first[3] && take;
  assign ev_arp_ready = first[2] && take;
  assign ev_host_ready = first[1] && take;
  assign ev_timer_ready = first[0] && take;

  // BUS REGISTER
  logic [15:0] granted_kind;

  assign granted_kind = 16'd1 << granted.kind;

  assign grant = take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      bus_ev <= granted;
      bus_kind <= granted_kind[EV_ARP_FAIL:EV_RX_SEG];
    end
  end

  // INTERFACE CHECKS
  logic [2:0] ready_count;

  assign ready_count = 3'(ev_parser_ready) + 3'(ev_builder_ready) + 3'(ev_arp_ready)
                       + 3'(ev_host_ready) + 3'(ev_timer_ready);

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (ready_count <= 3'd1)
        else $error("event_arbiter: more than one source taken in a cycle");
      assert (!(read_hold && take))
        else $error("event_arbiter: an event taken in a host read cycle");
    end
  end

endmodule
