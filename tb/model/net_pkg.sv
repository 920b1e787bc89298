// Ethernet, ARP, IPv4, ICMP and TCP frames as the reference model sees them.
package net_pkg;

  typedef logic [7:0] bytes_t[$];

  // CODES
  localparam logic [15:0] ETH_IPV4 = 16'h0800;
  localparam logic [15:0] ETH_ARP = 16'h0806;
  localparam logic [7:0] PROTO_ICMP = 8'd1;
  localparam logic [7:0] PROTO_TCP = 8'd6;
  localparam logic [15:0] ARP_REQUEST = 16'd1;
  localparam logic [15:0] ARP_REPLY = 16'd2;
  localparam logic [47:0] BROADCAST = 48'hFFFF_FFFF_FFFF;

  // TCP FLAGS
  localparam logic [7:0] TCP_FIN = 8'h01;
  localparam logic [7:0] TCP_SYN = 8'h02;
  localparam logic [7:0] TCP_RST = 8'h04;
  localparam logic [7:0] TCP_PSH = 8'h08;
  localparam logic [7:0] TCP_ACK = 8'h10;

  typedef enum int {
    KIND_OTHER,
    KIND_ARP,
    KIND_ICMP,
    KIND_TCP,
    KIND_IP_OTHER
  } frame_kind_t;

  // CRC-32 of the Ethernet FCS, returned as the value sent, low byte first
  function automatic logic [31:0] eth_fcs(const ref bytes_t data, input int first, input int count);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = first; i < first + count; i++) begin
      crc ^= {24'h0, data[i]};
      for (int b = 0; b < 8; b++) begin
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
      end
    end
    return ~crc;
  endfunction

  // One's complement sum of bytes taken as big-endian 16-bit words
  function automatic logic [31:0] ones_add(input logic [31:0] sum, const ref bytes_t data,
                                           input int first, input int count);
    for (int i = 0; i < count; i += 2) begin
      logic [15:0] word;
      word[15:8] = data[first + i];
      word[7:0] = (i + 1 < count) ? data[first + i + 1] : 8'h00;
      sum += {16'h0, word};
    end
    return sum;
  endfunction

  function automatic logic [15:0] ones_fold(input logic [31:0] sum);
    while (sum[31:16] != 16'h0) begin
      sum = {16'h0, sum[15:0]} + {16'h0, sum[31:16]};
    end
    return sum[15:0];
  endfunction

  function automatic void put16(ref bytes_t data, input logic [15:0] value);
    data.push_back(value[15:8]);
    data.push_back(value[7:0]);
  endfunction

  function automatic void put32(ref bytes_t data, input logic [31:0] value);
    put16(data, value[31:16]);
    put16(data, value[15:0]);
  endfunction

  function automatic void put48(ref bytes_t data, input logic [47:0] value);
    put16(data, value[47:32]);
    put32(data, value[31:0]);
  endfunction

  function automatic logic [15:0] get16(const ref bytes_t data, input int at);
    return {data[at], data[at + 1]};
  endfunction

  function automatic logic [31:0] get32(const ref bytes_t data, input int at);
    return {data[at], data[at + 1], data[at + 2], data[at + 3]};
  endfunction

  function automatic logic [47:0] get48(const ref bytes_t data, input int at);
    return {data[at], data[at + 1], data[at + 2], data[at + 3], data[at + 4], data[at + 5]};
  endfunction

  function automatic string ip_text(input logic [31:0] ip);
    return $sformatf("%0d.%0d.%0d.%0d", ip[31:24], ip[23:16], ip[15:8], ip[7:0]);
  endfunction

  function automatic string flags_text(input logic [7:0] flags);
    string text;
    text = "";
    if (flags[1]) text = {text, "S"};
    if (flags[4]) text = {text, "A"};
    if (flags[0]) text = {text, "F"};
    if (flags[2]) text = {text, "R"};
    if (flags[3]) text = {text, "P"};
    return text;
  endfunction

  // Bytes of a test pattern stream, distinct for each stream number
  function automatic logic [7:0] pattern_byte(input int stream, input int index);
    logic [31:0] mix;
    mix = 32'(stream) * 32'h9E37_79B9 + 32'(index) * 32'h0101_0101 + 32'(index >> 8) * 32'h3B;
    return mix[31:24] ^ mix[7:0];
  endfunction

  // FRAME
  // Fields of every layer that the chip sends or takes. build() makes the
  // bytes without FCS, padded to 60; parse() fills the fields and reports
  // any fault of length or checksum in error.
  class packet;
    frame_kind_t kind;
    logic [47:0] dst_mac;
    logic [47:0] src_mac;
    logic [15:0] ethertype;

    logic [15:0] arp_op;
    logic [47:0] arp_sha;
    logic [31:0] arp_spa;
    logic [47:0] arp_tha;
    logic [31:0] arp_tpa;

    logic [31:0] src_ip;
    logic [31:0] dst_ip;
    logic [7:0] ttl = 8'd64;
    logic [7:0] tos = 8'h00;
    logic [15:0] ip_id = 16'h0000;
    logic [7:0] protocol;
    bytes_t ip_options;                     // built only, padded with EOL to whole words

    logic [7:0] icmp_type;
    logic [7:0] icmp_code;
    logic [15:0] icmp_id;
    logic [15:0] icmp_seq;

    logic [15:0] src_port;
    logic [15:0] dst_port;
    logic [31:0] seq;
    logic [31:0] ack;
    logic [7:0] flags;
    logic [15:0] window;
    int mss_option = -1;                    // -1 for none
    bytes_t options_before;                 // option bytes ahead of the MSS option

    bytes_t payload;

    // fault injection on build
    bit bad_ip_checksum = 1'b0;
    bit bad_l4_checksum = 1'b0;

    // parse results
    int frame_length;
    string error;

    function new();
      error = "";
    endfunction

    function void set_tcp(input logic [47:0] from_mac, input logic [47:0] to_mac,
                          input logic [31:0] from_ip, input logic [31:0] to_ip,
                          input logic [15:0] from_port, input logic [15:0] to_port,
                          input logic [31:0] seq_number, input logic [31:0] ack_number,
                          input logic [7:0] tcp_flags, input logic [15:0] tcp_window);
      kind = KIND_TCP;
      src_mac = from_mac;
      dst_mac = to_mac;
      ethertype = ETH_IPV4;
      protocol = PROTO_TCP;
      src_ip = from_ip;
      dst_ip = to_ip;
      src_port = from_port;
      dst_port = to_port;
      seq = seq_number;
      ack = ack_number;
      flags = tcp_flags;
      window = tcp_window;
    endfunction

    function void set_arp(input logic [15:0] operation, input logic [47:0] sender_mac,
                          input logic [31:0] sender_ip, input logic [47:0] target_mac,
                          input logic [31:0] target_ip, input logic [47:0] to_mac);
      kind = KIND_ARP;
      src_mac = sender_mac;
      dst_mac = to_mac;
      ethertype = ETH_ARP;
      arp_op = operation;
      arp_sha = sender_mac;
      arp_spa = sender_ip;
      arp_tha = target_mac;
      arp_tpa = target_ip;
    endfunction

    function void set_echo(input logic [47:0] from_mac, input logic [47:0] to_mac,
                           input logic [31:0] from_ip, input logic [31:0] to_ip,
                           input logic [15:0] ident, input logic [15:0] sequence_number);
      kind = KIND_ICMP;
      src_mac = from_mac;
      dst_mac = to_mac;
      ethertype = ETH_IPV4;
      protocol = PROTO_ICMP;
      src_ip = from_ip;
      dst_ip = to_ip;
      icmp_type = 8'd8;
      icmp_code = 8'd0;
      icmp_id = ident;
      icmp_seq = sequence_number;
    endfunction

    function int tcp_length();
      return payload.size();
    endfunction

    // Sequence space that the segment occupies
    function int seq_length();
      return payload.size() + (flags[1] ? 1 : 0) + (flags[0] ? 1 : 0);
    endfunction

    function bytes_t build();
      bytes_t frame;
      put48(frame, dst_mac);
      put48(frame, src_mac);
      put16(frame, ethertype);

      if (kind == KIND_ARP) begin
        put16(frame, 16'h0001);
        put16(frame, ETH_IPV4);
        frame.push_back(8'd6);
        frame.push_back(8'd4);
        put16(frame, arp_op);
        put48(frame, arp_sha);
        put32(frame, arp_spa);
        put48(frame, arp_tha);
        put32(frame, arp_tpa);
      end else if (kind == KIND_ICMP || kind == KIND_TCP) begin
        bytes_t l4;
        int ip_start;
        int ip_header;
        logic [31:0] sum;
        logic [15:0] checksum;

        // LAYER 4
        if (kind == KIND_TCP) begin
          int header_bytes;
          int option_bytes;
          option_bytes = options_before.size() + ((mss_option >= 0) ? 4 : 0);
          header_bytes = 20 + 4 * ((option_bytes + 3) / 4);
          put16(l4, src_port);
          put16(l4, dst_port);
          put32(l4, seq);
          put32(l4, ack);
          l4.push_back(8'(header_bytes / 4) << 4);
          l4.push_back(flags);
          put16(l4, window);
          put16(l4, 16'h0000);
          put16(l4, 16'h0000);
          foreach (options_before[i]) l4.push_back(options_before[i]);
          if (mss_option >= 0) begin
            l4.push_back(8'd2);
            l4.push_back(8'd4);
            put16(l4, 16'(mss_option));
          end
          while (l4.size() < header_bytes) l4.push_back(8'h00);
          foreach (payload[i]) l4.push_back(payload[i]);
          sum = {16'h0, src_ip[31:16]} + {16'h0, src_ip[15:0]} + {16'h0, dst_ip[31:16]}
              + {16'h0, dst_ip[15:0]} + 32'(PROTO_TCP) + 32'(l4.size());
          sum = ones_add(sum, l4, 0, l4.size());
          checksum = ~ones_fold(sum);
          if (bad_l4_checksum) checksum ^= 16'h0100;
          l4[16] = checksum[15:8];
          l4[17] = checksum[7:0];
        end else begin
          l4.push_back(icmp_type);
          l4.push_back(icmp_code);
          put16(l4, 16'h0000);
          put16(l4, icmp_id);
          put16(l4, icmp_seq);
          foreach (payload[i]) l4.push_back(payload[i]);
          checksum = ~ones_fold(ones_add(32'h0, l4, 0, l4.size()));
          if (bad_l4_checksum) checksum ^= 16'h0100;
          l4[2] = checksum[15:8];
          l4[3] = checksum[7:0];
        end

        // IPV4 HEADER
        ip_start = frame.size();
        ip_header = 20 + 4 * ((ip_options.size() + 3) / 4);
        frame.push_back({4'h4, 4'(ip_header / 4)});
        frame.push_back(tos);
        put16(frame, 16'(ip_header + l4.size()));
        put16(frame, ip_id);
        put16(frame, 16'h4000);
        frame.push_back(ttl);
        frame.push_back(protocol);
        put16(frame, 16'h0000);
        put32(frame, src_ip);
        put32(frame, dst_ip);
        foreach (ip_options[i]) frame.push_back(ip_options[i]);
        while (frame.size() < ip_start + ip_header) frame.push_back(8'h00);
        checksum = ~ones_fold(ones_add(32'h0, frame, ip_start, ip_header));
        if (bad_ip_checksum) checksum ^= 16'h0001;
        frame[ip_start + 10] = checksum[15:8];
        frame[ip_start + 11] = checksum[7:0];
        foreach (l4[i]) frame.push_back(l4[i]);
      end else begin
        foreach (payload[i]) frame.push_back(payload[i]);
      end

      while (frame.size() < 60) frame.push_back(8'h00);
      frame_length = frame.size();
      return frame;
    endfunction

    // Takes a frame without FCS; returns 1 when every field and checksum is sound
    function bit parse(const ref bytes_t frame);
      kind = KIND_OTHER;
      error = "";
      frame_length = frame.size();
      payload.delete();
      mss_option = -1;
      if (frame.size() < 60) begin
        error = $sformatf("frame of %0d bytes is under 60", frame.size());
        return 1'b0;
      end
      dst_mac = get48(frame, 0);
      src_mac = get48(frame, 6);
      ethertype = get16(frame, 12);

      if (ethertype == ETH_ARP) begin
        kind = KIND_ARP;
        if (get16(frame, 14) != 16'h0001 || get16(frame, 16) != ETH_IPV4 || frame[18] != 8'd6
            || frame[19] != 8'd4) begin
          error = "ARP header is not Ethernet and IPv4";
          return 1'b0;
        end
        arp_op = get16(frame, 20);
        arp_sha = get48(frame, 22);
        arp_spa = get32(frame, 28);
        arp_tha = get48(frame, 32);
        arp_tpa = get32(frame, 38);
        return 1'b1;
      end

      if (ethertype == ETH_IPV4) begin
        int total;
        int l4_start;
        int l4_length;
        logic [31:0] sum;
        kind = KIND_IP_OTHER;
        if (frame[14] != 8'h45) begin
          error = $sformatf("IPv4 version and length byte %02h", frame[14]);
          return 1'b0;
        end
        tos = frame[15];
        total = int'(get16(frame, 16));
        ip_id = get16(frame, 18);
        ttl = frame[22];
        protocol = frame[23];
        src_ip = get32(frame, 26);
        dst_ip = get32(frame, 30);
        if (total < 20 || 14 + total > frame.size()) begin
          error = $sformatf("IPv4 total length %0d in a frame of %0d bytes", total, frame.size());
          return 1'b0;
        end
        if (frame.size() > 60 && frame.size() != 14 + total) begin
          error = $sformatf("frame of %0d bytes carries %0d bytes of IPv4", frame.size(), total);
          return 1'b0;
        end
        if (ones_fold(ones_add(32'h0, frame, 14, 20)) != 16'hFFFF) begin
          error = "bad IPv4 header checksum";
          return 1'b0;
        end
        l4_start = 34;
        l4_length = total - 20;

        if (protocol == PROTO_TCP) begin
          int header_bytes;
          kind = KIND_TCP;
          if (l4_length < 20) begin
            error = "TCP header cut short";
            return 1'b0;
          end
          sum = {16'h0, src_ip[31:16]} + {16'h0, src_ip[15:0]} + {16'h0, dst_ip[31:16]}
              + {16'h0, dst_ip[15:0]} + 32'(PROTO_TCP) + 32'(l4_length);
          if (ones_fold(ones_add(sum, frame, l4_start, l4_length)) != 16'hFFFF) begin
            error = "bad TCP checksum";
            return 1'b0;
          end
          src_port = get16(frame, l4_start);
          dst_port = get16(frame, l4_start + 2);
          seq = get32(frame, l4_start + 4);
          ack = get32(frame, l4_start + 8);
          header_bytes = 4 * int'(frame[l4_start + 12][7:4]);
          flags = frame[l4_start + 13];
          window = get16(frame, l4_start + 14);
          if (header_bytes < 20 || header_bytes > l4_length) begin
            error = $sformatf("TCP data offset of %0d bytes", header_bytes);
            return 1'b0;
          end
          for (int at = l4_start + 20; at < l4_start + header_bytes;) begin
            if (frame[at] == 8'd0) break;
            if (frame[at] == 8'd1) begin
              at++;
            end else begin
              if (frame[at] == 8'd2 && frame[at + 1] == 8'd4) mss_option = int'(get16(frame, at + 2));
              if (frame[at + 1] < 8'd2) begin
                error = "TCP option of length under 2";
                return 1'b0;
              end
              at += int'(frame[at + 1]);
            end
          end
          for (int i = l4_start + header_bytes; i < l4_start + l4_length; i++) payload.push_back(frame[i]);
          return 1'b1;
        end

        if (protocol == PROTO_ICMP) begin
          kind = KIND_ICMP;
          if (l4_length < 8) begin
            error = "ICMP header cut short";
            return 1'b0;
          end
          if (ones_fold(ones_add(32'h0, frame, l4_start, l4_length)) != 16'hFFFF) begin
            error = "bad ICMP checksum";
            return 1'b0;
          end
          icmp_type = frame[l4_start];
          icmp_code = frame[l4_start + 1];
          icmp_id = get16(frame, l4_start + 4);
          icmp_seq = get16(frame, l4_start + 6);
          for (int i = l4_start + 8; i < l4_start + l4_length; i++) payload.push_back(frame[i]);
          return 1'b1;
        end
        return 1'b1;
      end
      return 1'b1;
    endfunction

    function string text();
      case (kind)
        KIND_ARP: return $sformatf("ARP %s %s is-at %012h asks %s", arp_op == ARP_REQUEST ? "request" : "reply",
                                   ip_text(arp_spa), arp_sha, ip_text(arp_tpa));
        KIND_ICMP: return $sformatf("ICMP type %0d %s > %s id %04h seq %04h, %0d bytes", icmp_type,
                                    ip_text(src_ip), ip_text(dst_ip), icmp_id, icmp_seq, payload.size());
        KIND_TCP: return $sformatf("TCP %s:%0d > %s:%0d [%s] seq %08h ack %08h win %0d len %0d%s",
                                   ip_text(src_ip), src_port, ip_text(dst_ip), dst_port, flags_text(flags),
                                   seq, ack, window, payload.size(),
                                   mss_option >= 0 ? $sformatf(" mss %0d", mss_option) : "");
        default: return $sformatf("frame type %04h, %0d bytes", ethertype, frame_length);
      endcase
    endfunction
  endclass

endpackage
