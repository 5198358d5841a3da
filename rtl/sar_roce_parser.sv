module sar_roce_parser
  import sar_pkg::*;
(
  input  logic                clk_core,
  input  logic                rst_core_n,
  input  logic                domains_ready,
  input  logic                enable,

  input  logic                down_valid,
  input  logic [127:0]        down_data,
  input  logic                down_sop,
  input  logic                down_eop,
  input  logic [3:0]          down_empty,
  input  logic                down_error,
  output logic                down_ready,

  output logic                reasm_lookup_valid,
  output logic [23:0]         reasm_lookup_qpn,
  input  logic                reasm_lookup_hit,
  input  logic [ROW_BITS-1:0] reasm_lookup_row,

  input  logic                flush_req_valid,
  input  logic [ROW_BITS-1:0] flush_req_row,
  output logic                flush_req_ready,

  input  logic                hdr_room,
  input  logic                marker_room,
  output logic                hdr_valid,
  output logic                hdr_flush,
  output logic [ROW_BITS-1:0] hdr_row,
  output logic [23:0]         hdr_psn,
  output logic                hdr_start,
  output logic                hdr_end,
  output logic                hdr_se,
  output logic                hdr_m,
  output logic [12:0]         hdr_length,
  output logic [4:0]          hdr_pages,

  output logic                end_valid,
  output logic                end_frame_ok,
  output logic                end_icrc_ok,

  input  logic                payload_room,
  output logic                payload_valid,
  output logic [127:0]        payload_data,
  output logic                payload_last,

  output logic                stat_roce_rx,
  output logic                stat_unknown
);

  // crc-32 residue over data followed by its own crc, least significant byte first
  localparam logic [31:0] CRC_RESIDUE = 32'h2144_DF1C;
  localparam logic [15:0] ETHERTYPE_IPV4 = 16'h0800;
  localparam logic [15:0] ROCE_PORT = 16'd4791;

  // input register
  logic         a_valid;
  logic [127:0] a_data;
  logic         a_sop;
  logic         a_eop;
  logic [3:0]   a_empty;
  logic         a_error;
  logic [8:0]   a_index;
  logic [8:0]   next_index;
  logic         in_take;

  // a new frame needs room for its header entry, so at most one header is in flight
  logic flush_ahead;

  // A waiting FLUSH goes ahead of new frames while the channel is enabled, because its
  // marker needs a nearly empty send queue, which closes of later frames could keep away.
  // A disabled channel never drains its queue, so there frames go first.
  assign flush_ahead = enable && flush_req_valid;
  assign down_ready = domains_ready && payload_room && (!down_sop || (hdr_room && !flush_ahead));
  assign in_take = down_valid && down_ready;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= in_take;
    end
  end

  always_ff @(posedge clk_core) begin
    if (in_take) begin
      a_data <= down_data;
      a_sop <= down_sop;
      a_eop <= down_eop;
      a_empty <= down_empty;
      a_error <= down_error;
      a_index <= next_index;
    end
  end

  // word index saturates past the longest frame, the length check fails there
  always_comb begin
    next_index = a_index + 9'd1;
    if (down_sop) begin
      next_index = '0;
    end else if (a_index == 9'h1ff) begin
      next_index = a_index;
    end
  end

  logic word0;
  logic word1;
  logic word2;
  logic word3;

  assign word0 = a_valid && (a_index == 9'd0);
  assign word1 = a_valid && (a_index == 9'd1);
  assign word2 = a_valid && (a_index == 9'd2);
  assign word3 = a_valid && (a_index == 9'd3);

  // header fields
  logic        ethernet_ok;
  logic        ip_ok;
  logic        udp_ok;
  logic [15:0] total_length;
  logic [7:0]  opcode;
  logic        se;
  logic        m;
  logic [1:0]  pad_count;
  logic [7:0]  qpn_high;
  logic [15:0] payload_length;
  logic        opcode_start;
  logic        opcode_end;
  logic        opcode_ok;

  always_ff @(posedge clk_core) begin
    if (word0) begin
      ethernet_ok <= (a_data[31:16] == ETHERTYPE_IPV4) && (a_data[15:8] == 8'h45);
    end
    if (word1) begin
      total_length <= a_data[127:112];
      ip_ok <= (a_data[71:64] == 8'd17) && (a_data[93:80] == 14'd0);
    end
    if (word2) begin
      udp_ok <= a_data[95:80] == ROCE_PORT;
      opcode <= a_data[47:40];
      se <= a_data[39];
      m <= a_data[38];
      pad_count <= a_data[37:36];
      qpn_high <= a_data[7:0];
      payload_length <= total_length - 16'd44 - {14'd0, a_data[37:36]};
    end
  end

  always_comb begin
    opcode_ok = 1'b1;
    opcode_start = 1'b0;
    opcode_end = 1'b0;
    case (opcode)
      OP_SEND_FIRST: opcode_start = 1'b1;
      OP_SEND_MIDDLE: opcode_start = 1'b0;
      OP_SEND_LAST: opcode_end = 1'b1;
      OP_SEND_ONLY: begin
        opcode_start = 1'b1;
        opcode_end = 1'b1;
      end
      default: opcode_ok = 1'b0;
    endcase
  end

  // first and middle fragments must fill whole pages, so every fragment starts a page
  logic length_ok;
  logic header_ok;

  always_comb begin
    length_ok = (total_length >= 16'd44 + {14'd0, pad_count}) && (payload_length <= 16'd4096);
    if (!opcode_end) begin
      length_ok = length_ok && (payload_length[7:0] == 8'd0) && (payload_length != 16'd0);
    end
  end

  assign header_ok = ethernet_ok && ip_ok && udp_ok && opcode_ok && length_ok;

  // lookup at word 3, result one cycle later
  logic        lookup_pending;
  logic        header_ok_held;
  logic        frame_accepted;
  logic        accept_now;
  logic [8:0]  words_left;
  logic [12:0] length_held;
  logic        start_held;
  logic        end_held;
  logic        se_held;
  logic        m_held;
  logic [23:0] psn_held;

  assign reasm_lookup_valid = word3 && header_ok;
  assign reasm_lookup_qpn = {qpn_high, a_data[127:112]};

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      lookup_pending <= 1'b0;
    end else begin
      lookup_pending <= word3;
    end
  end

  always_ff @(posedge clk_core) begin
    if (word3) begin
      header_ok_held <= header_ok;
      length_held <= payload_length[12:0];
      start_held <= opcode_start;
      end_held <= opcode_end;
      se_held <= se;
      m_held <= m;
      psn_held <= a_data[103:80];
    end
  end

  assign accept_now = lookup_pending ? (header_ok_held && reasm_lookup_hit) : frame_accepted;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      frame_accepted <= 1'b0;
    end else if (a_valid && a_sop) begin
      frame_accepted <= 1'b0;
    end else if (lookup_pending) begin
      frame_accepted <= header_ok_held && reasm_lookup_hit;
    end
  end

  // fragment header or flush marker, both in arrival order
  logic hdr_frame;
  logic hdr_marker;

  logic header_phase;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      header_phase <= 1'b0;
    end else if (in_take && down_sop) begin
      header_phase <= 1'b1;
    end else if (lookup_pending || (a_valid && a_eop)) begin
      header_phase <= 1'b0;
    end
  end

  assign hdr_frame = lookup_pending && header_ok_held && reasm_lookup_hit;
  assign hdr_marker = flush_req_valid && !header_phase && !lookup_pending && !hdr_valid && hdr_room && marker_room
                   && !(in_take && down_sop);
  assign flush_req_ready = hdr_marker;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      hdr_valid <= 1'b0;
    end else begin
      hdr_valid <= hdr_frame || hdr_marker;
    end
  end

  always_ff @(posedge clk_core) begin
    if (hdr_frame || hdr_marker) begin
      hdr_flush <= !hdr_frame;
      hdr_row <= hdr_frame ? reasm_lookup_row : flush_req_row;
      hdr_psn <= psn_held;
      hdr_start <= start_held;
      hdr_end <= end_held;
      hdr_se <= se_held;
      hdr_m <= m_held;
      hdr_length <= length_held;
      hdr_pages <= 5'((length_held + 13'd255) >> 8);
    end
  end

  // payload realigned from byte 54, a short frame ends its payload early at the tail
  logic [79:0] previous_tail;
  logic        tail_pending;
  logic [79:0] tail_data;
  logic        emit_body;
  logic        emit_tail;
  logic        emit;

  assign emit_body = a_valid && (a_index >= 9'd4) && accept_now && (words_left != 9'd0);
  assign emit_tail = tail_pending && accept_now && (words_left != 9'd0);
  assign emit = emit_body || emit_tail;

  always_ff @(posedge clk_core) begin
    if (a_valid) begin
      previous_tail <= a_data[79:0];
    end
    if (a_valid && a_eop) begin
      tail_data <= a_data[79:0];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      tail_pending <= 1'b0;
    end else begin
      tail_pending <= a_valid && a_eop && (a_index >= 9'd3);
    end
  end

  always_ff @(posedge clk_core) begin
    if (word3) begin
      words_left <= 9'((payload_length[12:0] + 13'd15) >> 4);
    end else if (emit) begin
      words_left <= words_left - 9'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      payload_valid <= 1'b0;
    end else begin
      payload_valid <= emit;
    end
  end

  always_ff @(posedge clk_core) begin
    if (emit) begin
      payload_last <= emit_tail || (words_left == 9'd1);
      if (emit_tail) begin
        payload_data <= {tail_data, 48'd0};
      end else begin
        payload_data <= {previous_tail, a_data[127:80]};
      end
    end
  end

  // icrc over the masked frame, eight bytes of ones in place of the lrh
  logic [127:0] crc_data;
  logic [3:0]   crc_empty;
  logic         crc_valid;
  logic [31:0]  crc_value;

  always_comb begin
    crc_data = a_data;
    if (a_index == 9'd0) begin
      crc_data[79:16] = '1;
      crc_data[7:0] = 8'hff;
    end
    if (a_index == 9'd1) begin
      crc_data[79:72] = 8'hff;
      crc_data[63:48] = 16'hffff;
    end
    if (a_index == 9'd2) begin
      crc_data[63:48] = 16'hffff;
      crc_data[15:8] = 8'hff;
    end
  end

  // the crc ends after the icrc named by the ipv4 length, before any ethernet padding
  assign crc_empty = ~(total_length[3:0] + 4'd13);

  sar_crc32 u_crc (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .in_valid (a_valid),
    .in_sop   (a_sop),
    .in_eop   (a_eop),
    .in_start (4'd6),
    .in_empty (crc_empty),
    .in_data  (crc_data),
    .crc_valid(crc_valid),
    .crc      (crc_value)
  );

  // frame end, carried alongside the crc pipeline
  localparam int CRC_DELAY = 5;

  logic [12:0] frame_bytes;
  logic [16:0] expected_bytes;
  logic        frame_length_ok;
  logic        end_late;
  logic        end_early_accept;
  logic [CRC_DELAY-1:0] end_token;
  logic [CRC_DELAY-1:0] end_length_ok;
  logic [CRC_DELAY-1:0] end_error;
  logic [CRC_DELAY-1:1] end_accepted;

  assign frame_bytes = {a_index[8:0], 4'd0} + 13'd16 - {9'd0, a_empty};
  assign expected_bytes = {1'b0, total_length} + 17'd14;
  assign frame_length_ok = ({4'd0, frame_bytes} == expected_bytes)
                        || ((frame_bytes == 13'd60) && (expected_bytes < 17'd60));

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      end_token <= '0;
    end else begin
      end_token <= {end_token[CRC_DELAY-2:0], a_valid && a_eop && (a_index >= 9'd3)};
    end
  end

  // a frame ending at word 3 learns its lookup result one cycle after the eop
  always_ff @(posedge clk_core) begin
    if (a_valid && a_eop) begin
      end_late <= a_index == 9'd3;
      end_early_accept <= accept_now;
    end
    end_length_ok <= {end_length_ok[CRC_DELAY-2:0], frame_length_ok};
    end_error <= {end_error[CRC_DELAY-2:0], a_error};
    end_accepted[CRC_DELAY-1:2] <= end_accepted[CRC_DELAY-2:1];
    end_accepted[1] <= end_late ? (lookup_pending && header_ok_held && reasm_lookup_hit) : end_early_accept;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      end_valid <= 1'b0;
    end else begin
      end_valid <= crc_valid && end_token[CRC_DELAY-1] && end_accepted[CRC_DELAY-1];
    end
  end

  always_ff @(posedge clk_core) begin
    if (crc_valid) begin
      end_frame_ok <= end_length_ok[CRC_DELAY-1];
      end_icrc_ok <= (crc_value == CRC_RESIDUE) && !end_error[CRC_DELAY-1];
    end
  end

  // events
  logic runt;
  logic rejected;
  logic unknown_waiting;

  assign runt = a_valid && a_eop && (a_index < 9'd3);
  assign rejected = lookup_pending && !(header_ok_held && reasm_lookup_hit);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      stat_roce_rx <= 1'b0;
      stat_unknown <= 1'b0;
      unknown_waiting <= 1'b0;
    end else begin
      stat_roce_rx <= a_valid && a_eop;
      stat_unknown <= runt || rejected || unknown_waiting;
      unknown_waiting <= (runt && rejected) || (unknown_waiting && (runt || rejected));
    end
  end

endmodule
