module sar_ib_parser
  import sar_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   domains_ready,
  input  logic                   cfg_enable,

  input  logic                   link_rx_valid,
  output logic                   link_rx_ready,
  input  logic                   link_rx_sop,
  input  logic                   link_rx_eop,
  input  logic                   link_rx_error,
  input  logic [3:0]             link_rx_empty,
  input  logic [127:0]           link_rx_data,

  output logic                   seg_lookup_valid,
  output logic [23:0]            seg_lookup_qpn,
  input  logic                   seg_lookup_hit,
  input  logic [4:0]             seg_lookup_row,
  input  logic                   seg_mtu_4k,
  input  logic [23:0]            seg_roce_dest_qpn,
  input  logic [47:0]            seg_dst_mac,
  input  logic [31:0]            seg_dst_ip,
  input  logic [15:0]            seg_udp_src_port,
  input  logic [15:0]            seg_p_key,
  input  logic [23:0]            seg_ib_expected_psn,
  input  logic [23:0]            seg_roce_next_psn,
  output logic                   seg_update_valid,
  output logic [4:0]             seg_update_row,
  output logic [23:0]            seg_update_ib_expected_psn,
  output logic [23:0]            seg_update_roce_next_psn,

  output logic                   desc_valid,
  input  logic                   desc_ready,
  output logic                   desc_report,
  output logic [4:0]             desc_row,
  output logic [12:0]            desc_length,
  output logic [7:0]             desc_opcode,
  output logic                   desc_se,
  output logic                   desc_m,
  output logic [23:0]            desc_ib_psn,
  output logic [23:0]            desc_expected_psn,
  output logic [23:0]            desc_roce_psn,
  output logic                   desc_mtu_4k,
  output logic [15:0]            desc_p_key,
  output logic [23:0]            desc_roce_dest_qpn,
  output logic [47:0]            desc_dst_mac,
  output logic [31:0]            desc_dst_ip,
  output logic [15:0]            desc_udp_src_port,

  output logic                   payload_valid,
  input  logic                   payload_ready,
  output logic                   payload_sop,
  output logic                   payload_eop,
  output logic [3:0]             payload_empty,
  output logic [127:0]           payload_data,

  output logic                   verdict_valid,
  input  logic                   verdict_ready,
  output logic                   verdict_ok,

  output logic [STAT_EVENTS-1:0] stat_event
);

  localparam logic [31:0] ICRC_RESIDUE = 32'h2144DF1C;
  localparam logic [15:0] VCRC_RESIDUE = 16'hAA90;

  // input skid, two words
  logic [134:0] skid_word [2];
  logic         skid_write;
  logic         skid_read;
  logic [1:0]   skid_count;
  logic [1:0]   skid_count_next;
  logic         skid_push;
  logic         skid_pop;
  logic [134:0] head;
  logic         port_open;
  logic         port_open_next;

  assign skid_push = link_rx_valid && link_rx_ready;
  assign head = skid_word[skid_read];

  // The enable is applied at the port, so a packet whose sop was taken there
  // finishes even when the bit clears while its words wait in the skid.
  assign port_open_next = skid_push ? !link_rx_eop : port_open;

  always_comb begin
    skid_count_next = skid_count;
    if (skid_push && !skid_pop) begin
      skid_count_next = skid_count + 2'd1;
    end else if (skid_pop && !skid_push) begin
      skid_count_next = skid_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      skid_write <= 1'b0;
      skid_read <= 1'b0;
      port_open <= 1'b0;
      link_rx_ready <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      port_open <= port_open_next;
      link_rx_ready <= domains_ready && (skid_count_next < 2'd2) && (cfg_enable || port_open_next);
      if (skid_push) begin
        skid_write <= !skid_write;
      end
      if (skid_pop) begin
        skid_read <= !skid_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (skid_push) begin
      skid_word[skid_write] <= {link_rx_sop, link_rx_eop, link_rx_error, link_rx_empty, link_rx_data};
    end
  end

  // word register
  logic         word_valid;
  logic         word_sop;
  logic         word_eop;
  logic         word_error;
  logic [3:0]   word_empty;
  logic [127:0] word_data;
  logic [9:0]   word_index;
  logic         word_done;
  logic         head_sop;
  logic         filling;

  assign head_sop = head[134];
  assign skid_pop = (skid_count != 2'd0) && (!word_valid || word_done) && !filling;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else if (!word_valid || word_done) begin
      word_valid <= skid_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_pop) begin
      {word_sop, word_eop, word_error, word_empty, word_data} <= head;
    end
  end

  // packet position
  always_ff @(posedge clk) begin
    if (skid_pop) begin
      if (head_sop) begin
        word_index <= 10'd0;
      end else begin
        word_index <= word_index + 10'd1;
      end
    end
  end

  // header fields
  logic [1:0]  lnh_now;
  logic [10:0] pktlen_now;
  logic        grh;
  logic [1:0]  lnh;
  logic [10:0] pktlen;
  logic [23:0] qpn_local;
  logic [7:0]  opcode_local;
  logic [3:0]  flags_local;

  assign lnh_now = word_data[113:112];
  assign pktlen_now = word_data[90:80];

  always_ff @(posedge clk) begin
    if (word_valid && word_sop) begin
      lnh <= lnh_now;
      pktlen <= pktlen_now;
      opcode_local <= word_data[63:56];
      flags_local <= word_data[55:52];
      qpn_local <= word_data[23:0];
    end
  end

  assign grh = lnh == 2'b11;

  // decision word
  logic        decision_word;
  logic [7:0]  opcode;
  logic [3:0]  flags;
  logic [23:0] dest_qpn;
  logic [23:0] psn;
  logic        opcode_known;
  logic        lnh_known;

  assign decision_word = word_valid && !word_sop && (grh ? (word_index == 10'd3) : (word_index == 10'd1));
  assign opcode = grh ? word_data[127:120] : opcode_local;
  assign flags = grh ? word_data[119:116] : flags_local;
  assign dest_qpn = grh ? word_data[87:64] : qpn_local;
  assign psn = grh ? word_data[55:32] : word_data[119:96];
  assign lnh_known = lnh[1];
  assign opcode_known = (opcode == OP_SEND_FIRST) || (opcode == OP_SEND_MIDDLE) || (opcode == OP_SEND_LAST) || (opcode == OP_SEND_ONLY);

  // payload length, bytes between the headers and the pad
  logic signed [13:0] length_signed;
  logic [13:0]        header_bytes;
  logic [12:0]        end_bytes;

  assign header_bytes = grh ? 14'd64 : 14'd24;
  assign length_signed = $signed({1'b0, pktlen, 2'b00}) - $signed(header_bytes) - $signed({12'd0, flags[1:0]});
  assign end_bytes = {pktlen, 2'b00} - 13'd4 - {11'd0, flags[1:0]};

  // lookup and decision
  // The lookup is issued in the first cycle of the decision word and the
  // result is used in the second, so the table update lands exactly two
  // cycles after the lookup.
  logic        lookup_pending;
  logic        decided;
  logic        forward;
  logic [12:0] length;
  logic        length_ok;
  logic [3:0]  shift;
  logic [9:0]  payload_last;
  logic [3:0]  payload_tail_empty;
  logic [7:0]  opcode_held;
  logic        se_held;
  logic        m_held;
  logic [23:0] psn_held;
  logic        known_held;
  logic [2:0]  outstanding;
  logic        issue;
  logic        resolve;
  logic        psn_match;
  logic        accept_packet;
  logic        report_packet;
  logic [1:0]  pieces_1k;
  logic [1:0]  pieces;

  assign issue = decision_word && !decided && !lookup_pending && !desc_valid && (outstanding < 3'd4);
  assign resolve = lookup_pending;
  assign psn_match = seg_ib_expected_psn == psn_held;
  assign accept_packet = resolve && known_held && seg_lookup_hit && length_ok && psn_match;
  assign report_packet = resolve && known_held && seg_lookup_hit && length_ok && !psn_match;

  assign seg_lookup_valid = issue;
  assign seg_lookup_qpn = dest_qpn;

  always_ff @(posedge clk) begin
    if (issue) begin
      opcode_held <= opcode;
      se_held <= flags[3];
      m_held <= flags[2];
      psn_held <= psn;
      known_held <= lnh_known && opcode_known;
      length <= length_signed[12:0];
      length_ok <= (length_signed >= 14'sd0) && (length_signed <= 14'sd4096);
      shift <= grh ? 4'd4 : 4'd12;
      payload_last <= end_bytes[12:4] - {9'd0, (end_bytes[3:0] == 4'd0)};
      payload_tail_empty <= 4'd0 - end_bytes[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_pending <= 1'b0;
      decided <= 1'b0;
      forward <= 1'b0;
    end else begin
      lookup_pending <= issue;
      if (word_valid && word_sop && word_done) begin
        decided <= !lnh_now[1];
        forward <= 1'b0;
      end else if (resolve) begin
        decided <= 1'b1;
        forward <= accept_packet;
      end
    end
  end

  // pieces for the RoCE PSN advance, a count of 4 wraps to 0
  assign pieces_1k = length[11:10] + {1'b0, (length[9:0] != 10'd0)};
  assign pieces = (seg_mtu_4k || length == 13'd0) ? 2'd1 : pieces_1k;

  // the four possible sums are formed beside the piece count to keep the
  // table read, the count and the add out of one series path
  logic [23:0] psn_sum [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      psn_sum[k] = seg_roce_next_psn + 24'(k == 0 ? 4 : k);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seg_update_valid <= 1'b0;
    end else begin
      seg_update_valid <= accept_packet;
    end
  end

  always_ff @(posedge clk) begin
    if (accept_packet) begin
      seg_update_row <= seg_lookup_row;
      seg_update_ib_expected_psn <= psn_held + 24'd1;
      seg_update_roce_next_psn <= psn_sum[pieces];
    end
  end

  // descriptor
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
    end else if (accept_packet || report_packet) begin
      desc_valid <= 1'b1;
    end else if (desc_ready) begin
      desc_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (resolve) begin
      desc_report <= !psn_match;
      desc_row <= seg_lookup_row;
      desc_length <= length;
      desc_opcode <= opcode_held;
      desc_se <= se_held;
      desc_m <= m_held;
      desc_ib_psn <= psn_held;
      desc_expected_psn <= seg_ib_expected_psn;
      desc_roce_psn <= seg_roce_next_psn;
      desc_mtu_4k <= seg_mtu_4k;
      desc_p_key <= seg_p_key;
      desc_roce_dest_qpn <= seg_roce_dest_qpn;
      desc_dst_mac <= seg_dst_mac;
      desc_dst_ip <= seg_dst_ip;
      desc_udp_src_port <= seg_udp_src_port;
    end
  end

  // payload toward the realigner
  // A packet cut short on the link is padded with zero words up to its
  // declared length, so the segmenter always receives the length that its
  // descriptor announced.
  logic         feeding;
  logic         feed_valid;
  logic         feed_ready;
  logic         feed_sop;
  logic         feed_eop;
  logic [127:0] feed_data;
  logic [9:0]   fill_index;
  logic         payload_word;
  logic         has_payload;

  assign has_payload = length != 13'd0;
  assign payload_word = word_valid && forward && decided && has_payload && (word_index <= payload_last) && (word_index > (grh ? 10'd2 : 10'd0));
  assign feeding = payload_word || filling;
  assign feed_valid = feeding;
  assign feed_sop = !filling && decision_word;
  assign feed_eop = filling ? (fill_index == payload_last) : (word_index == payload_last);
  assign feed_data = filling ? 128'h0 : word_data;

  always_comb begin
    if (!word_valid || filling) begin
      word_done = 1'b0;
    end else if (decision_word && !decided) begin
      word_done = 1'b0;
    end else if (payload_word) begin
      word_done = feed_ready;
    end else begin
      word_done = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filling <= 1'b0;
    end else if (filling) begin
      if (feed_ready && feed_eop) begin
        filling <= 1'b0;
      end
    end else if (payload_word && word_eop && feed_ready && (word_index != payload_last)) begin
      filling <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (payload_word && word_done) begin
      fill_index <= word_index + 10'd1;
    end else if (filling && feed_ready) begin
      fill_index <= fill_index + 10'd1;
    end
  end

  sar_realign u_realign (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (feed_valid),
    .in_ready (feed_ready),
    .in_sop   (feed_sop),
    .in_eop   (feed_eop),
    .in_empty (payload_tail_empty),
    .in_data  (feed_data),
    .in_shift (shift),
    .in_drop  (1'b1),
    .out_valid(payload_valid),
    .out_ready(payload_ready),
    .out_sop  (payload_sop),
    .out_eop  (payload_eop),
    .out_empty(payload_empty),
    .out_data (payload_data)
  );

  // crc feeds with masked fields
  logic         crc_feed;
  logic [127:0] icrc_data;
  logic [1:0]   length_low;
  logic         icrc_open;
  logic         vcrc_open;
  logic         icrc_end;
  logic         vcrc_end;
  logic [3:0]   icrc_empty;
  logic [3:0]   vcrc_empty;

  assign crc_feed = word_valid && word_done;
  assign length_low = word_sop ? pktlen_now[1:0] : pktlen[1:0];
  logic         icrc_last;
  logic         vcrc_last;
  logic [9:0]   icrc_last_word;

  // the last icrc word is registered from the first word, which itself can
  // only be last in a packet too short to carry a BTH
  always_ff @(posedge clk) begin
    if (word_valid && word_sop) begin
      icrc_last_word <= {1'b0, pktlen_now[10:2]} - {9'd0, (pktlen_now[1:0] == 2'd0)};
    end
  end

  assign icrc_last = word_sop ? (pktlen_now <= 11'd4) : (word_index == icrc_last_word);
  assign vcrc_last = word_sop ? (pktlen_now <= 11'd3) : (word_index == {1'b0, pktlen[10:2]});
  assign icrc_end = word_eop || icrc_last;
  assign icrc_empty = icrc_last ? {~length_low + 2'd1, 2'b00} : word_empty;
  assign vcrc_end = word_eop || vcrc_last;
  assign vcrc_empty = vcrc_last ? {~length_low, 2'b10} : word_empty;

  always_comb begin
    icrc_data = word_data;
    if (word_sop) begin
      icrc_data[127:124] = 4'hF;
      if (lnh_now == 2'b11) begin
        icrc_data[59:56] = 4'hF;
        icrc_data[55:32] = 24'hFF_FFFF;
        icrc_data[7:0] = 8'hFF;
      end else begin
        icrc_data[31:24] = 8'hFF;
      end
    end else if (grh && word_index == 10'd3) begin
      icrc_data[95:88] = 8'hFF;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      icrc_open <= 1'b0;
      vcrc_open <= 1'b0;
    end else if (crc_feed) begin
      icrc_open <= (word_sop || icrc_open) && !icrc_end;
      vcrc_open <= (word_sop || vcrc_open) && !vcrc_end;
    end
  end

  logic        icrc_valid;
  logic [31:0] icrc_value;
  logic        vcrc_valid;
  logic [15:0] vcrc_value;

  sar_crc32 u_icrc (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (crc_feed && (word_sop || icrc_open)),
    .in_sop   (word_sop),
    .in_eop   (icrc_end),
    .in_start (4'd0),
    .in_empty (icrc_empty),
    .in_data  (icrc_data),
    .crc_valid(icrc_valid),
    .crc      (icrc_value)
  );

  sar_crc16 u_vcrc (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (crc_feed && (word_sop || vcrc_open)),
    .in_sop   (word_sop),
    .in_eop   (vcrc_end),
    .in_empty (vcrc_empty),
    .in_data  (word_data),
    .crc_valid(vcrc_valid),
    .crc      (vcrc_value)
  );

  // verdict, five cycles after the link eop when both crc results are in
  logic [4:0] end_delay;
  logic [4:0] forward_delay;
  logic [4:0] good_delay;
  logic       frame_good;
  logic       icrc_good;
  logic       icrc_good_held;
  logic       vcrc_good;
  logic       vcrc_good_held;

  assign frame_good = !word_error && (word_index == {1'b0, pktlen[10:2]}) && (word_empty == {~pktlen[1:0], 2'b10});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_delay <= 5'd0;
    end else begin
      end_delay <= {end_delay[3:0], crc_feed && word_eop};
    end
  end

  always_ff @(posedge clk) begin
    forward_delay <= {forward_delay[3:0], forward && decided};
    good_delay <= {good_delay[3:0], frame_good};
  end

  assign icrc_good = icrc_valid ? (icrc_value == ICRC_RESIDUE) : icrc_good_held;
  assign vcrc_good = vcrc_valid ? (vcrc_value == VCRC_RESIDUE) : vcrc_good_held;

  always_ff @(posedge clk) begin
    if (icrc_valid) begin
      icrc_good_held <= icrc_value == ICRC_RESIDUE;
    end
    if (vcrc_valid) begin
      vcrc_good_held <= vcrc_value == VCRC_RESIDUE;
    end
  end

  // verdict queue, four entries, bounded by the outstanding count
  logic [3:0] verdict_bits;
  logic [1:0] verdict_write;
  logic [1:0] verdict_read;
  logic [2:0] verdict_count;
  logic       verdict_push;
  logic       verdict_pop;

  assign verdict_push = end_delay[4] && forward_delay[4];
  assign verdict_pop = verdict_valid && verdict_ready;
  assign verdict_valid = verdict_count != 3'd0;
  assign verdict_ok = verdict_bits[verdict_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_write <= 2'd0;
      verdict_read <= 2'd0;
      verdict_count <= 3'd0;
      outstanding <= 3'd0;
    end else begin
      if (verdict_push) begin
        verdict_write <= verdict_write + 2'd1;
      end
      if (verdict_pop) begin
        verdict_read <= verdict_read + 2'd1;
      end
      verdict_count <= verdict_count + {2'd0, verdict_push} - {2'd0, verdict_pop};
      outstanding <= outstanding + {2'd0, accept_packet} - {2'd0, verdict_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (verdict_push) begin
      verdict_bits[verdict_write] <= good_delay[4] && icrc_good && vcrc_good;
    end
  end

  // events
  logic lnh_known_now;

  assign lnh_known_now = lnh_now[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_event <= '0;
    end else begin
      stat_event <= '0;
      stat_event[EV_IB_RX] <= crc_feed && word_sop;
      stat_event[EV_UNKNOWN] <= (resolve && !(known_held && seg_lookup_hit && length_ok)) || (crc_feed && word_sop && !lnh_known_now);
      stat_event[EV_IB_PSN_ERROR] <= report_packet;
    end
  end

endmodule
