package sar_tb_pkg;

  typedef byte unsigned bytes_t[$];

  // base transport opcodes
  localparam bit [7:0] OP_FIRST = 8'h00;
  localparam bit [7:0] OP_MIDDLE = 8'h01;
  localparam bit [7:0] OP_LAST = 8'h02;
  localparam bit [7:0] OP_ONLY = 8'h04;

  // qp_in record types
  localparam bit [3:0] IN_KEYS = 4'd1;
  localparam bit [3:0] IN_ROCE_ADDR = 4'd2;
  localparam bit [3:0] IN_ROCE_QP = 4'd3;
  localparam bit [3:0] IN_IB_ADDR = 4'd4;
  localparam bit [3:0] IN_SEG_PSN = 4'd5;
  localparam bit [3:0] IN_REASM_PSN = 4'd6;
  localparam bit [3:0] IN_FLUSH = 4'd7;

  // qp_out record types and drop reasons
  localparam bit [3:0] OUT_DROP = 4'd1;
  localparam bit [3:0] OUT_SEG_ERROR = 4'd2;
  localparam bit [3:0] OUT_IB_PSN_ERROR = 4'd3;
  localparam bit [3:0] OUT_FLUSH_DONE = 4'd4;
  localparam bit [3:0] OUT_RECORD_ERROR = 4'd5;
  localparam bit [2:0] WHY_ORDER = 3'd0;
  localparam bit [2:0] WHY_DUPLICATE = 3'd1;
  localparam bit [2:0] WHY_ICRC = 3'd2;
  localparam bit [2:0] WHY_SPACE = 3'd3;

  // registers
  localparam bit [11:0] A_ID = 12'h000;
  localparam bit [11:0] A_CONTROL = 12'h004;
  localparam bit [11:0] A_STATUS = 12'h008;
  localparam bit [11:0] A_POOL_LIMIT = 12'h00C;
  localparam bit [11:0] A_SRC_MAC_HI = 12'h010;
  localparam bit [11:0] A_SRC_MAC_LO = 12'h014;
  localparam bit [11:0] A_SRC_IP = 12'h018;
  localparam bit [11:0] A_IP_CONFIG = 12'h01C;
  localparam bit [11:0] A_IB_CONFIG = 12'h020;
  localparam bit [11:0] A_POOL_FREE = 12'h024;
  localparam bit [31:0] ID_VALUE = 32'h5341_5201;

  // event counters
  localparam int K_IB_RX = 0;
  localparam int K_ROCE_TX = 1;
  localparam int K_ROCE_RX = 2;
  localparam int K_IB_TX = 3;
  localparam int K_DROP_ORDER = 4;
  localparam int K_DROP_DUPLICATE = 5;
  localparam int K_DROP_ICRC = 6;
  localparam int K_DROP_SPACE = 7;
  localparam int K_SEG_ERROR = 8;
  localparam int K_IB_PSN_ERROR = 9;
  localparam int K_UNKNOWN = 10;
  localparam int COUNTERS = 11;

  localparam int ROCE_PORT = 4791;

  function automatic bit [11:0] counter_address(int channel, int k);
    return 12'h100 + 12'(channel * 'h40) + 12'(k * 4);
  endfunction

  typedef struct {
    bit [47:0] src_mac;
    bit [31:0] src_ip;
    bit [7:0] ttl;
    bit [7:0] tos;
    bit [15:0] slid;
    bit [3:0] vl;
  } config_t;

  typedef struct {
    bit valid;
    bit mtu_4k;
    bit [23:0] ib_local_qpn;
    bit [23:0] roce_local_qpn;
    bit [47:0] dst_mac;
    bit [31:0] dst_ip;
    bit [23:0] roce_dest_qpn;
    bit [15:0] udp_src_port;
    bit [15:0] p_key;
    bit [15:0] dlid;
    bit [3:0] sl;
    bit [23:0] ib_dest_qpn;
    bit [23:0] ib_expected_psn;
    bit [23:0] roce_next_psn;
    bit [23:0] roce_expected_psn;
    bit [23:0] ib_next_psn;
  } row_t;

  typedef struct {
    bit [3:0] vl;
    bit [3:0] lver;
    bit [3:0] sl;
    bit [15:0] dlid;
    bit [15:0] slid;
    bit grh;
    bit [7:0] tclass;
    bit [19:0] flow_label;
    bit [7:0] hop_limit;
    bit [127:0] sgid;
    bit [127:0] dgid;
    bit [7:0] opcode;
    bit se;
    bit m;
    bit [3:0] tver;
    bit [15:0] p_key;
    bit [7:0] resv8a;
    bit [23:0] dest_qp;
    bit ack;
    bit [23:0] psn;
  } ib_header_t;

  typedef struct {
    bit [47:0] dst_mac;
    bit [47:0] src_mac;
    bit [7:0] tos;
    bit [7:0] ttl;
    bit [31:0] src_ip;
    bit [31:0] dst_ip;
    bit [15:0] udp_src_port;
    bit [7:0] opcode;
    bit se;
    bit m;
    bit [3:0] tver;
    bit [15:0] p_key;
    bit [7:0] resv8a;
    bit [23:0] dest_qp;
    bit ack;
    bit [23:0] psn;
  } roce_header_t;

  // crc-32 of ethernet, reflected
  function automatic bit [31:0] crc32(const ref bytes_t data);
    bit [31:0] state = 32'hFFFF_FFFF;
    foreach (data[i]) begin
      state = state ^ 32'(data[i]);
      for (int k = 0; k < 8; k++)
        state = state[0] ? (state >> 1) ^ 32'hEDB8_8320 : state >> 1;
    end
    return ~state;
  endfunction

  // crc-16 of the vcrc: polynomial 0x100b, reflected as 0xd008
  function automatic bit [15:0] crc16(const ref bytes_t data);
    bit [15:0] state = 16'hFFFF;
    foreach (data[i]) begin
      state = state ^ 16'(data[i]);
      for (int k = 0; k < 8; k++)
        state = state[0] ? (state >> 1) ^ 16'hD008 : state >> 1;
    end
    return ~state;
  endfunction

  function automatic bit [15:0] ipv4_checksum(const ref bytes_t data, input int offset);
    bit [31:0] sum = 0;
    for (int i = 0; i < 20; i += 2)
      if (i != 10)
        sum += {data[offset + i], data[offset + i + 1]};
    sum = sum[15:0] + sum[31:16];
    sum = sum[15:0] + sum[31:16];
    return ~sum[15:0];
  endfunction

  function automatic void put16(ref bytes_t data, input bit [15:0] value);
    data.push_back(value[15:8]);
    data.push_back(value[7:0]);
  endfunction

  function automatic void put24(ref bytes_t data, input bit [23:0] value);
    data.push_back(value[23:16]);
    data.push_back(value[15:8]);
    data.push_back(value[7:0]);
  endfunction

  function automatic void put32(ref bytes_t data, input bit [31:0] value);
    put16(data, value[31:16]);
    put16(data, value[15:0]);
  endfunction

  function automatic void put_le32(ref bytes_t data, input bit [31:0] value);
    data.push_back(value[7:0]);
    data.push_back(value[15:8]);
    data.push_back(value[23:16]);
    data.push_back(value[31:24]);
  endfunction

  function automatic int pad_count(int length);
    return (4 - length % 4) % 4;
  endfunction

  function automatic void put_bth(ref bytes_t data, input bit [7:0] opcode, input bit se, input bit m,
                                  input int pad, input bit [3:0] tver, input bit [15:0] p_key,
                                  input bit [7:0] resv8a, input bit [23:0] dest_qp, input bit ack,
                                  input bit [23:0] psn);
    data.push_back(opcode);
    data.push_back({se, m, 2'(pad), tver});
    put16(data, p_key);
    data.push_back(resv8a);
    put24(data, dest_qp);
    data.push_back({ack, 7'd0});
    put24(data, psn);
  endfunction

  // infiniband packet: lrh, optional grh, bth, payload, pad, icrc, vcrc

  function automatic bytes_t ib_packet(ib_header_t h, bytes_t payload);
    bytes_t data;
    bytes_t masked;
    int pad = pad_count(payload.size());
    int grh_bytes = h.grh ? 40 : 0;
    int bth_offset = 8 + grh_bytes;
    int words = (8 + grh_bytes + 12 + payload.size() + pad + 4) / 4;
    bit [31:0] icrc;
    bit [15:0] vcrc;

    data.push_back({h.vl, h.lver});
    data.push_back({h.sl, 2'b00, h.grh ? 2'b11 : 2'b10});
    put16(data, h.dlid);
    put16(data, {5'd0, 11'(words)});
    put16(data, h.slid);
    if (h.grh) begin
      put32(data, {4'd6, h.tclass, h.flow_label});
      put16(data, 16'(12 + payload.size() + pad + 4));
      data.push_back(8'h1B);
      data.push_back(h.hop_limit);
      for (int i = 15; i >= 0; i--)
        data.push_back(h.sgid[8*i +: 8]);
      for (int i = 15; i >= 0; i--)
        data.push_back(h.dgid[8*i +: 8]);
    end
    put_bth(data, h.opcode, h.se, h.m, pad, h.tver, h.p_key, h.resv8a, h.dest_qp, h.ack, h.psn);
    foreach (payload[i])
      data.push_back(payload[i]);
    repeat (pad)
      data.push_back(8'h00);

    masked = data;
    masked[0] = masked[0] | 8'hF0;
    if (h.grh) begin
      masked[8] = masked[8] | 8'h0F;
      masked[9] = 8'hFF;
      masked[10] = 8'hFF;
      masked[11] = 8'hFF;
      masked[15] = 8'hFF;
    end
    masked[bth_offset + 4] = 8'hFF;
    icrc = crc32(masked);
    put_le32(data, icrc);

    vcrc = crc16(data);
    data.push_back(vcrc[7:0]);
    data.push_back(vcrc[15:8]);
    return data;
  endfunction

  // rocev2 frame: ethernet, ipv4, udp, bth, payload, pad, icrc (no fcs)

  function automatic bytes_t roce_frame(roce_header_t h, bytes_t payload);
    bytes_t data;
    int pad = pad_count(payload.size());
    int udp_length = 8 + 12 + payload.size() + pad + 4;
    bit [15:0] checksum;

    put16(data, h.dst_mac[47:32]);
    put32(data, h.dst_mac[31:0]);
    put16(data, h.src_mac[47:32]);
    put32(data, h.src_mac[31:0]);
    put16(data, 16'h0800);

    data.push_back(8'h45);
    data.push_back(h.tos);
    put16(data, 16'(20 + udp_length));
    put16(data, 16'h0000);
    put16(data, 16'h4000);
    data.push_back(h.ttl);
    data.push_back(8'd17);
    put16(data, 16'h0000);
    put32(data, h.src_ip);
    put32(data, h.dst_ip);
    checksum = ipv4_checksum(data, 14);
    data[24] = checksum[15:8];
    data[25] = checksum[7:0];

    put16(data, h.udp_src_port);
    put16(data, 16'(ROCE_PORT));
    put16(data, 16'(udp_length));
    put16(data, 16'h0000);

    put_bth(data, h.opcode, h.se, h.m, pad, h.tver, h.p_key, h.resv8a, h.dest_qp, h.ack, h.psn);
    foreach (payload[i])
      data.push_back(payload[i]);
    repeat (pad)
      data.push_back(8'h00);

    put_le32(data, roce_icrc(data));
    return data;
  endfunction

  // icrc: ones in place of the lrh, tos, ttl and both checksums masked
  function automatic bit [31:0] roce_icrc(const ref bytes_t data);
    bytes_t masked;
    for (int i = 0; i < 8; i++)
      masked.push_back(8'hFF);
    for (int i = 14; i < data.size(); i++)
      masked.push_back(data[i]);
    masked[8 + 1] = 8'hFF;
    masked[8 + 8] = 8'hFF;
    masked[8 + 10] = 8'hFF;
    masked[8 + 11] = 8'hFF;
    masked[8 + 26] = 8'hFF;
    masked[8 + 27] = 8'hFF;
    masked[8 + 28 + 4] = 8'hFF;
    return crc32(masked);
  endfunction

  // payload pattern, distinct per channel, queue pair, message and offset
  function automatic bytes_t pattern(int channel, int qp, int message, int length);
    bytes_t data;
    bit [31:0] state = 32'h9E37_79B9 * (32'(channel) * 131 + 32'(qp) * 7919 + 32'(message) * 104729 + 1);
    for (int i = 0; i < length; i++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      data.push_back(state[7:0]);
    end
    return data;
  endfunction

  // qp_in records

  function automatic bit [95:0] record_keys(int row, bit valid, bit mtu_4k, bit [23:0] ib_qpn, bit [23:0] roce_qpn);
    bit [95:0] r = '0;
    r[95:92] = IN_KEYS;
    r[91:87] = 5'(row);
    r[86] = valid;
    r[85] = mtu_4k;
    r[84:61] = ib_qpn;
    r[60:37] = roce_qpn;
    return r;
  endfunction

  function automatic bit [95:0] record_roce_addr(int row, bit [47:0] dst_mac, bit [31:0] dst_ip);
    bit [95:0] r = '0;
    r[95:92] = IN_ROCE_ADDR;
    r[91:87] = 5'(row);
    r[86:39] = dst_mac;
    r[38:7] = dst_ip;
    return r;
  endfunction

  function automatic bit [95:0] record_roce_qp(int row, bit [23:0] dest_qpn, bit [15:0] udp_src_port, bit [15:0] p_key);
    bit [95:0] r = '0;
    r[95:92] = IN_ROCE_QP;
    r[91:87] = 5'(row);
    r[86:63] = dest_qpn;
    r[62:47] = udp_src_port;
    r[46:31] = p_key;
    return r;
  endfunction

  function automatic bit [95:0] record_ib_addr(int row, bit [15:0] dlid, bit [3:0] sl, bit [23:0] dest_qpn);
    bit [95:0] r = '0;
    r[95:92] = IN_IB_ADDR;
    r[91:87] = 5'(row);
    r[86:71] = dlid;
    r[70:67] = sl;
    r[66:43] = dest_qpn;
    return r;
  endfunction

  function automatic bit [95:0] record_seg_psn(int row, bit [23:0] ib_expected, bit [23:0] roce_next);
    bit [95:0] r = '0;
    r[95:92] = IN_SEG_PSN;
    r[91:87] = 5'(row);
    r[86:63] = ib_expected;
    r[62:39] = roce_next;
    return r;
  endfunction

  function automatic bit [95:0] record_reasm_psn(int row, bit [23:0] roce_expected, bit [23:0] ib_next);
    bit [95:0] r = '0;
    r[95:92] = IN_REASM_PSN;
    r[91:87] = 5'(row);
    r[86:63] = roce_expected;
    r[62:39] = ib_next;
    return r;
  endfunction

  function automatic bit [95:0] record_flush(int row);
    bit [95:0] r = '0;
    r[95:92] = IN_FLUSH;
    r[91:87] = 5'(row);
    return r;
  endfunction

  // qp_out records

  function automatic bit [95:0] report_drop(int row, bit [2:0] reason, bit [23:0] expected, bit [23:0] received);
    bit [95:0] r = '0;
    r[95:92] = OUT_DROP;
    r[91:87] = 5'(row);
    r[86:84] = reason;
    r[83:60] = expected;
    r[59:36] = received;
    return r;
  endfunction

  function automatic bit [95:0] report_seg_error(int row, bit [23:0] ib_psn);
    bit [95:0] r = '0;
    r[95:92] = OUT_SEG_ERROR;
    r[91:87] = 5'(row);
    r[86:63] = ib_psn;
    return r;
  endfunction

  function automatic bit [95:0] report_ib_psn_error(int row, bit [23:0] expected, bit [23:0] received);
    bit [95:0] r = '0;
    r[95:92] = OUT_IB_PSN_ERROR;
    r[91:87] = 5'(row);
    r[86:63] = expected;
    r[62:39] = received;
    return r;
  endfunction

  function automatic bit [95:0] report_flush_done(int row);
    bit [95:0] r = '0;
    r[95:92] = OUT_FLUSH_DONE;
    r[91:87] = 5'(row);
    return r;
  endfunction

  function automatic bit [95:0] report_record_error(int row, bit [3:0] kind);
    bit [95:0] r = '0;
    r[95:92] = OUT_RECORD_ERROR;
    r[91:87] = 5'(row);
    r[86:83] = kind;
    return r;
  endfunction

  // psn comparison modulo 2^24: 0 in order, 1 duplicate, 2 out of order
  function automatic int psn_class(bit [23:0] expected, bit [23:0] received);
    bit [23:0] behind = expected - received;
    if (received == expected)
      return 0;
    if (behind >= 1 && behind <= 24'h80_0000)
      return 1;
    return 2;
  endfunction

  function automatic string record_text(bit [95:0] r);
    case (r[95:92])
      OUT_DROP: return $sformatf("DROP row %0d reason %0d expected %06x received %06x", r[91:87], r[86:84], r[83:60], r[59:36]);
      OUT_SEG_ERROR: return $sformatf("SEG_ERROR row %0d psn %06x", r[91:87], r[86:63]);
      OUT_IB_PSN_ERROR: return $sformatf("IB_PSN_ERROR row %0d expected %06x received %06x", r[91:87], r[86:63], r[62:39]);
      OUT_FLUSH_DONE: return $sformatf("FLUSH_DONE row %0d", r[91:87]);
      OUT_RECORD_ERROR: return $sformatf("RECORD_ERROR row %0d type %0d", r[91:87], r[86:83]);
      default: return $sformatf("type %0d", r[95:92]);
    endcase
  endfunction

  function automatic string hex_string(bytes_t data, int first, int count);
    string text = "";
    for (int i = first; i < first + count && i < data.size(); i++)
      text = {text, $sformatf("%02x", data[i])};
    return text;
  endfunction

  localparam int CHANNELS = 4;
  localparam int ROWS = sar_pkg::QP_COUNT;

  class packet;
    bytes_t data;
    bit error;
    bit optional;
    int skip_from = -1;
    int row = -1;
    int stream = -1;
    longint offered;
    string label;
    packet source;
    int unsigned taken_at;
    int unsigned ended_at;
    real scheduled;
    real slip;

    // bytes from offset, byte 0 in the top lane
    function bit [255:0] word(int offset, int width);
      bit [255:0] value = '0;
      int count = data.size() - offset;
      if (count > width)
        count = width;
      for (int i = 0; i < count; i++)
        value[255 - 8*i -: 8] = data[offset + i];
      return value;
    endfunction
  endclass

  // a mac_rx fragment whose outcome is known only once it has decided
  class fragment;
    packet frame;
    roce_header_t header;
    bytes_t payload;
    int row;
  endclass

  typedef struct {
    bit [95:0] value;
    bit optional;
  } expected_record_t;

  // reference model of the block and the traffic it is given
  class sar_model;
    config_t cfg;
    row_t rows[CHANNELS][ROWS];
    bytes_t stage_data[CHANNELS][ROWS];
    bit stage_open[CHANNELS][ROWS];
    bit stage_start[CHANNELS][ROWS];
    longint stream_wire[2 * CHANNELS];
    int expected_count[CHANNELS][COUNTERS];
    packet link_rx_queue[CHANNELS][$];
    packet mac_rx_queue[CHANNELS][$];
    bit [95:0] qp_in_queue[CHANNELS][$];
    packet link_tx_expect[CHANNELS][$];
    packet mac_tx_expect[CHANNELS][$];
    expected_record_t qp_out_expect[CHANNELS][$];
    int burst_number;
    bit refuse_next;

    int errors;
    string first_error = "";

    function void error(string text);
      errors++;
      if (first_error == "")
        first_error = text;
      $display("%t ERROR %s", $realtime, text);
      if (errors >= 25) begin
        $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
        $finish;
      end
    endfunction

    function bit outputs_done();
      for (int c = 0; c < CHANNELS; c++) begin
        foreach (link_tx_expect[c][i])
          if (!link_tx_expect[c][i].optional)
            return 0;
        foreach (mac_tx_expect[c][i])
          if (!mac_tx_expect[c][i].optional)
            return 0;
        foreach (qp_out_expect[c][i])
          if (!qp_out_expect[c][i].optional)
            return 0;
      end
      return 1;
    endfunction

    function void report_missing();
      for (int c = 0; c < CHANNELS; c++) begin
        foreach (link_tx_expect[c][i])
          if (!link_tx_expect[c][i].optional)
            error($sformatf("link_tx channel %0d: missing %s", c, link_tx_expect[c][i].label));
        foreach (mac_tx_expect[c][i])
          if (!mac_tx_expect[c][i].optional)
            error($sformatf("mac_tx channel %0d: missing %s", c, mac_tx_expect[c][i].label));
        foreach (qp_out_expect[c][i])
          if (!qp_out_expect[c][i].optional)
            error($sformatf("qp_out channel %0d: missing %s", c, record_text(qp_out_expect[c][i].value)));
        link_tx_expect[c].delete();
        mac_tx_expect[c].delete();
        qp_out_expect[c].delete();
      end
    endfunction

    function bytes_t slice(bytes_t data, int first, int count);
      bytes_t part;
      for (int i = first; i < first + count && i < data.size(); i++)
        part.push_back(data[i]);
      return part;
    endfunction

    function int find_ib_row(int c, bit [23:0] qpn);
      for (int r = 0; r < ROWS; r++)
        if (rows[c][r].valid && rows[c][r].ib_local_qpn == qpn)
          return r;
      return -1;
    endfunction

    function int find_roce_row(int c, bit [23:0] qpn);
      for (int r = 0; r < ROWS; r++)
        if (rows[c][r].valid && rows[c][r].roce_local_qpn == qpn)
          return r;
      return -1;
    endfunction

    function ib_header_t ib_header(int c, int r, bit [7:0] opcode, bit [23:0] psn);
      ib_header_t h;
      h.vl = 4'($urandom_range(15));
      h.lver = 0;
      h.sl = 4'($urandom_range(15));
      h.dlid = 16'($urandom);
      h.slid = 16'($urandom);
      h.grh = 0;
      h.tclass = 8'($urandom);
      h.flow_label = 20'($urandom);
      h.hop_limit = 8'($urandom);
      h.sgid = {$urandom, $urandom, $urandom, $urandom};
      h.dgid = {$urandom, $urandom, $urandom, $urandom};
      h.opcode = opcode;
      h.se = 1'($urandom);
      h.m = 1'($urandom);
      h.tver = 0;
      h.p_key = 16'($urandom);
      h.resv8a = 0;
      h.dest_qp = rows[c][r].ib_local_qpn;
      h.ack = 1'($urandom);
      h.psn = psn;
      return h;
    endfunction

    // an ib packet on link_rx and what the segmenter must do with it;
    // corrupt: 0 none, 1 bad icrc, 2 bad vcrc, 3 link_rx_error at eop,
    // 4 length on the bus changed by the given bytes (added, or cut when negative)
    function void send_ib(int c, ib_header_t h, bytes_t payload, input int corrupt = 0,
                                    input int stream = -1, input int change = 0);
      packet p = new;
      int r = find_ib_row(c, h.dest_qp);
      int mtu;
      int pieces;
      bit message_end = (h.opcode == OP_LAST || h.opcode == OP_ONLY);
      int last_byte;
      int kept = payload.size();

      p.data = ib_packet(h, payload);
      last_byte = p.data.size() - 1;
      if (corrupt == 1)
        p.data[last_byte - 5] ^= 8'h01;
      if (corrupt == 2)
        p.data[last_byte] ^= 8'h80;
      p.error = (corrupt == 3);
      if (corrupt == 4) begin
        for (int i = 0; i < change; i++)
          p.data.push_back(8'(8'hA5 + i));
        repeat (-change)
          void'(p.data.pop_back());
        if (-change > pad_count(payload.size()) + 6)
          kept = payload.size() + pad_count(payload.size()) + 6 + change;
      end
      p.label = $sformatf("ib psn %06x", h.psn);
      link_rx_queue[c].push_back(p);

      expected_count[c][K_IB_RX]++;
      if (r < 0 || !(h.opcode inside {OP_FIRST, OP_MIDDLE, OP_LAST, OP_ONLY})) begin
        expected_count[c][K_UNKNOWN]++;
        return;
      end
      if (h.psn != rows[c][r].ib_expected_psn) begin
        expected_count[c][K_IB_PSN_ERROR]++;
        qp_out_expect[c].push_back('{report_ib_psn_error(r, rows[c][r].ib_expected_psn, h.psn), 0});
        return;
      end

      mtu = rows[c][r].mtu_4k ? 4096 : 1024;
      pieces = (payload.size() == 0) ? 1 : (payload.size() + mtu - 1) / mtu;
      for (int k = 0; k < pieces; k++) begin
        roce_header_t f;
        packet q = new;
        bytes_t part = slice(payload, k * mtu, mtu);
        bit first = (k == 0);
        bit last = (k == pieces - 1);
        bit [7:0] opcode;

        case (h.opcode)
          OP_ONLY: opcode = (first && last) ? OP_ONLY : first ? OP_FIRST : last ? OP_LAST : OP_MIDDLE;
          OP_FIRST: opcode = first ? OP_FIRST : OP_MIDDLE;
          OP_MIDDLE: opcode = OP_MIDDLE;
          default: opcode = last ? OP_LAST : OP_MIDDLE;
        endcase
        f.dst_mac = rows[c][r].dst_mac;
        f.src_mac = cfg.src_mac;
        f.tos = cfg.tos;
        f.ttl = cfg.ttl;
        f.src_ip = cfg.src_ip;
        f.dst_ip = rows[c][r].dst_ip;
        f.udp_src_port = rows[c][r].udp_src_port;
        f.opcode = opcode;
        f.se = last && message_end && h.se;
        f.m = h.m;
        f.tver = 0;
        f.p_key = rows[c][r].p_key;
        f.resv8a = 0;
        f.dest_qp = rows[c][r].roce_dest_qpn;
        f.ack = last && message_end;
        f.psn = rows[c][r].roce_next_psn;
        rows[c][r].roce_next_psn++;

        q.data = roce_frame(f, part);
        if (last && corrupt != 0)
          for (int i = 1; i <= 4; i++)
            q.data[q.data.size() - i] = ~q.data[q.data.size() - i];

        // payload missing on the bus leaves the rest of the piece and its icrc unspecified
        if (kept < k * mtu + part.size())
          q.skip_from = 54 + ((kept > k * mtu) ? kept - k * mtu : 0);

        q.label = $sformatf("rocev2 row %0d psn %06x piece %0d of %0d", r, f.psn, k + 1, pieces);
        q.row = r;
        if (stream >= 0) begin
          if (first) begin
            q.stream = stream;
            q.offered = stream_wire[stream];
          end
          stream_wire[stream] += q.data.size() + 24;
        end
        mac_tx_expect[c].push_back(q);
        expected_count[c][K_ROCE_TX]++;
      end
      rows[c][r].ib_expected_psn++;
      if (corrupt != 0) begin
        expected_count[c][K_SEG_ERROR]++;
        qp_out_expect[c].push_back('{report_seg_error(r, h.psn), 0});
      end
    endfunction

    function roce_header_t roce_header(int c, int r, bit [7:0] opcode, bit [23:0] psn);
      roce_header_t f;
      f.dst_mac = cfg.src_mac;
      f.src_mac = rows[c][r].dst_mac;
      f.tos = 8'($urandom);
      f.ttl = 8'($urandom);
      f.src_ip = rows[c][r].dst_ip;
      f.dst_ip = cfg.src_ip;
      f.udp_src_port = 16'($urandom);
      f.opcode = opcode;
      f.se = 1'($urandom);
      f.m = 1'($urandom);
      f.tver = 0;
      f.p_key = rows[c][r].p_key;
      f.resv8a = 0;
      f.dest_qp = rows[c][r].roce_local_qpn;
      f.ack = (opcode == OP_LAST || opcode == OP_ONLY);
      f.psn = psn;
      return f;
    endfunction

    // a rocev2 fragment on mac_rx and what the reassembler must do with it;
    // bad: 0 none, 1 bad icrc, 2 mac_rx_error at eop
    function void send_roce(int c, roce_header_t f, bytes_t payload, input int bad = 0,
                                      input int stream = -1, input bit drop_optional = 0);
      packet p = new;
      int last_byte;
      longint offered;

      p.data = roce_frame(f, payload);
      last_byte = p.data.size() - 1;
      if (bad == 1)
        p.data[last_byte] ^= 8'h20;
      p.error = (bad == 2);
      p.label = $sformatf("rocev2 psn %06x", f.psn);
      mac_rx_queue[c].push_back(p);
      if (stream >= 0) begin
        offered = stream_wire[stream];
        stream_wire[stream] += p.data.size() + 24;
      end
      expect_roce(c, f, payload, p, bad, stream, offered, drop_optional);
    endfunction

    // the outcome of a fragment taken from mac_rx; no_entry stands for a
    // closing decision of a disabled channel that found the send queue full
    function void expect_roce(int c, roce_header_t f, bytes_t payload, packet p, input int bad = 0,
                              input int stream = -1, input longint offered = 0,
                              input bit drop_optional = 0, input bit no_entry = 0);
      int r = find_roce_row(c, f.dest_qp);
      int order;
      bit [23:0] expected;
      bit ends;

      expected_count[c][K_ROCE_RX]++;
      if (r < 0 || !(f.opcode inside {OP_FIRST, OP_MIDDLE, OP_LAST, OP_ONLY})) begin
        expected_count[c][K_UNKNOWN]++;
        return;
      end
      expected = rows[c][r].roce_expected_psn;
      if (bad != 0) begin
        expected_count[c][K_DROP_ICRC]++;
        qp_out_expect[c].push_back('{report_drop(r, WHY_ICRC, expected, f.psn), drop_optional});
        return;
      end
      order = psn_class(expected, f.psn);
      if (order != 0) begin
        expected_count[c][order == 1 ? K_DROP_DUPLICATE : K_DROP_ORDER]++;
        qp_out_expect[c].push_back('{report_drop(r, order == 1 ? WHY_DUPLICATE : WHY_ORDER, expected, f.psn), drop_optional});
        return;
      end

      if (refuse_next) begin
        refuse_next = 0;
        no_entry = 1;
      end
      if (no_entry) begin
        expected_count[c][K_DROP_SPACE]++;
        qp_out_expect[c].push_back('{report_drop(r, WHY_SPACE, expected, f.psn), 0});
        return;
      end
      rows[c][r].roce_expected_psn++;
      if (f.opcode == OP_FIRST || f.opcode == OP_ONLY) begin
        stage_data[c][r].delete();
        stage_start[c][r] = 1;
      end else if (!stage_open[c][r]) begin
        stage_data[c][r].delete();
        stage_start[c][r] = 0;
      end
      stage_open[c][r] = 1;
      foreach (payload[i])
        stage_data[c][r].push_back(payload[i]);
      ends = (f.opcode == OP_LAST || f.opcode == OP_ONLY);
      if (ends || stage_data[c][r].size() >= 4096)
        close_staging(c, r, f, ends, stream, offered, p);
    endfunction

    // a fragment closes its staging at message end or at 4096 bytes
    function bit would_close(int c, int r, bit [7:0] opcode, int length);
      int staged = 0;
      if (opcode == OP_LAST || opcode == OP_ONLY)
        return 1;
      if (opcode == OP_MIDDLE && stage_open[c][r])
        staged = stage_data[c][r].size();
      return staged + length >= 4096;
    endfunction

    // a stream's message is placed at the offered position of its closing fragment
    function void close_staging(int c, int r, roce_header_t f, bit ends, int stream, longint offered, packet closing);
      ib_header_t h;
      packet q = new;
      bit starts = stage_start[c][r];

      h.vl = cfg.vl;
      h.lver = 0;
      h.sl = rows[c][r].sl;
      h.dlid = rows[c][r].dlid;
      h.slid = cfg.slid;
      h.grh = 0;
      h.opcode = (starts && ends) ? OP_ONLY : starts ? OP_FIRST : ends ? OP_LAST : OP_MIDDLE;
      h.se = ends && f.se;
      h.m = f.m;
      h.tver = 0;
      h.p_key = rows[c][r].p_key;
      h.resv8a = 0;
      h.dest_qp = rows[c][r].ib_dest_qpn;
      h.ack = ends;
      h.psn = rows[c][r].ib_next_psn;
      rows[c][r].ib_next_psn++;
      q.data = ib_packet(h, stage_data[c][r]);
      q.label = $sformatf("ib row %0d psn %06x, %0d bytes", r, h.psn, stage_data[c][r].size());
      q.row = r;
      if (starts && ends && stream >= 0) begin
        q.stream = stream;
        q.offered = offered;
        q.source = closing;
      end
      link_tx_expect[c].push_back(q);
      expected_count[c][K_IB_TX]++;
      stage_open[c][r] = 0;
      stage_data[c][r].delete();
    endfunction

    function void random_row(int c, int r);
      rows[c][r].valid = 1;
      rows[c][r].mtu_4k = 1'($urandom);
      rows[c][r].ib_local_qpn = 24'((c << 20) | (r << 12) | $urandom_range(4095));
      rows[c][r].roce_local_qpn = 24'((c << 20) | (r << 12) | 24'h80_0000 | $urandom_range(4095));
      rows[c][r].dst_mac = {$urandom, $urandom};
      rows[c][r].dst_ip = $urandom;
      rows[c][r].roce_dest_qpn = 24'($urandom);
      rows[c][r].udp_src_port = 16'($urandom);
      rows[c][r].p_key = 16'($urandom);
      rows[c][r].dlid = 16'($urandom);
      rows[c][r].sl = 4'($urandom);
      rows[c][r].ib_dest_qpn = 24'($urandom);
      rows[c][r].ib_expected_psn = 24'($urandom);
      rows[c][r].roce_next_psn = 24'($urandom);
      rows[c][r].roce_expected_psn = 24'($urandom);
      rows[c][r].ib_next_psn = 24'($urandom);
      stage_open[c][r] = 0;
      stage_data[c][r].delete();
    endfunction

    function void load_row(int c, int r);
      qp_in_queue[c].push_back(record_keys(r, rows[c][r].valid, rows[c][r].mtu_4k, rows[c][r].ib_local_qpn, rows[c][r].roce_local_qpn));
      qp_in_queue[c].push_back(record_roce_addr(r, rows[c][r].dst_mac, rows[c][r].dst_ip));
      qp_in_queue[c].push_back(record_roce_qp(r, rows[c][r].roce_dest_qpn, rows[c][r].udp_src_port, rows[c][r].p_key));
      qp_in_queue[c].push_back(record_ib_addr(r, rows[c][r].dlid, rows[c][r].sl, rows[c][r].ib_dest_qpn));
      qp_in_queue[c].push_back(record_seg_psn(r, rows[c][r].ib_expected_psn, rows[c][r].roce_next_psn));
      qp_in_queue[c].push_back(record_reasm_psn(r, rows[c][r].roce_expected_psn, rows[c][r].ib_next_psn));
    endfunction

    function bit [7:0] piece_opcode(int k, int pieces);
      if (pieces == 1)
        return OP_ONLY;
      if (k == 0)
        return OP_FIRST;
      if (k == pieces - 1)
        return OP_LAST;
      return OP_MIDDLE;
    endfunction

    function void ib_message(int c, int r, int length, int message, int stream = -1);
      bytes_t payload = pattern(c, r, message, length);
      ib_header_t h = ib_header(c, r, OP_ONLY, rows[c][r].ib_expected_psn);
      send_ib(c, h, payload, 0, stream);
    endfunction

    // fragments of one rocev2 message at the row's mtu, k = -1 for all of them
    function void roce_piece(int c, int r, int length, int message, int k, int stream = -1);
      int mtu = rows[c][r].mtu_4k ? 4096 : 1024;
      int pieces = (length == 0) ? 1 : (length + mtu - 1) / mtu;
      bytes_t payload = pattern(c, r + 64, message, length);
      bytes_t part = slice(payload, k * mtu, mtu);
      roce_header_t f = roce_header(c, r, piece_opcode(k, pieces), rows[c][r].roce_expected_psn);
      send_roce(c, f, part, 0, stream);
    endfunction

    function int piece_count(int c, int r, int length);
      int mtu = rows[c][r].mtu_4k ? 4096 : 1024;
      return (length == 0) ? 1 : (length + mtu - 1) / mtu;
    endfunction

    function void roce_message(int c, int r, int length, int message, int stream = -1);
      for (int k = 0; k < piece_count(c, r, length); k++)
        roce_piece(c, r, length, message, k, stream);
    endfunction

    // two queue pairs, messages interleaved piece by piece
    function void roce_pair(int c, int ra, int rb, int length, int messages, int base, int stream = -1);
      int pieces = piece_count(c, ra, length);
      for (int i = 0; i < messages; i++)
        for (int k = 0; k < pieces; k++) begin
          roce_piece(c, ra, length, base + 2 * i, k, stream);
          roce_piece(c, rb, length, base + 2 * i + 1, k, stream);
        end
    endfunction

    // mixed traffic on every channel in both directions
    function void burst(int messages, int first_row = 0, int row_span = 2);
      int sizes[6] = '{0, 1, 64, 129, 1024, 4096};
      for (int c = 0; c < CHANNELS; c++)
        for (int i = 0; i < messages; i++) begin
          int r = first_row + $urandom_range(row_span - 1);
          int length = sizes[$urandom_range(5)];
          if ($urandom_range(3) == 0)
            length = $urandom_range(4096);
          burst_number++;
          ib_message(c, r, length, burst_number);
          roce_message(c, r, length, burst_number);
        end
    endfunction

    // an unknown queue pair on link_rx and mac_rx, counted and dropped
    function void unknown_traffic(int c);
      ib_header_t h = ib_header(c, 0, OP_ONLY, 0);
      roce_header_t f = roce_header(c, 0, OP_ONLY, 0);
      bytes_t payload = pattern(c, 99, 0, 40);
      h.dest_qp = 24'hFF_FFFF;
      f.dest_qp = 24'hFF_FFFE;
      send_ib(c, h, payload);
      send_roce(c, f, payload);
    endfunction

    // one piece of a message cut at 1 KB, sent with an explicit psn
    function void roce_send_piece(int c, int r, bytes_t whole, input int k, input int pieces,
                                            input bit [23:0] psn, input int bad);
      bytes_t part = slice(whole, k * 1024, 1024);
      roce_header_t f = roce_header(c, r, piece_opcode(k, pieces), psn);
      send_roce(c, f, part, bad);
    endfunction

  endclass

endpackage
