module sar_segmenter
  import sar_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   desc_valid,
  output logic                   desc_ready,
  input  logic                   desc_report,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [4:0]             desc_row,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [12:0]            desc_length,
  input  logic [7:0]             desc_opcode,
  input  logic                   desc_se,
  input  logic                   desc_m,
  input  logic [23:0]            desc_ib_psn,
  input  logic [23:0]            desc_expected_psn,
  input  logic [23:0]            desc_roce_psn,
  input  logic                   desc_mtu_4k,
  input  logic [15:0]            desc_p_key,
  input  logic [23:0]            desc_roce_dest_qpn,
  input  logic [47:0]            desc_dst_mac,
  input  logic [31:0]            desc_dst_ip,
  input  logic [15:0]            desc_udp_src_port,

  input  logic                   payload_valid,
  output logic                   payload_ready,
  input  logic                   payload_sop,
  input  logic                   payload_eop,
  input  logic [3:0]             payload_empty,
  input  logic [127:0]           payload_data,

  input  logic                   verdict_valid,
  output logic                   verdict_ready,
  input  logic                   verdict_ok,

  output logic                   piece_valid,
  input  logic                   piece_ready,
  output logic [7:0]             piece_opcode,
  output logic                   piece_se,
  output logic                   piece_m,
  output logic                   piece_ack,
  output logic [1:0]             piece_pad,
  output logic [12:0]            piece_length,
  output logic                   piece_last,
  output logic [23:0]            piece_psn,
  output logic [15:0]            piece_p_key,
  output logic [23:0]            piece_dest_qpn,
  output logic [47:0]            piece_dst_mac,
  output logic [31:0]            piece_dst_ip,
  output logic [15:0]            piece_udp_src_port,

  output logic                   data_valid,
  input  logic                   data_ready,
  output logic                   data_sop,
  output logic                   data_eop,
  output logic [3:0]             data_empty,
  output logic [127:0]           data_data,

  output logic                   stomp_valid,
  input  logic                   stomp_ready,
  output logic                   stomp,

  output logic                   seg_report_valid,
  input  logic                   seg_report_ready,
  output logic [95:0]            seg_report_record,

  output logic [STAT_EVENTS-1:0] stat_event
);

  // packet in progress
  logic        active;
  logic [12:0] remaining;
  logic        first_piece;
  logic [23:0] next_psn;
  logic        starts_message;
  logic        ends_message;
  logic        last_piece;
  logic [12:0] mtu_bytes;
  logic [12:0] cut_length;
  logic        emit_piece;
  logic        start_packet;
  logic        report_psn;
  logic        waits_full;
  logic        mtu_full;
  logic        piece_free;
  logic        report_segment;

  assign mtu_bytes = desc_mtu_4k ? 13'd4096 : 13'd1024;
  assign last_piece = remaining <= mtu_bytes;
  assign cut_length = last_piece ? remaining : mtu_bytes;
  assign starts_message = first_piece && ((desc_opcode == OP_SEND_FIRST) || (desc_opcode == OP_SEND_ONLY));
  assign ends_message = last_piece && ((desc_opcode == OP_SEND_LAST) || (desc_opcode == OP_SEND_ONLY));
  assign piece_free = !piece_valid || piece_ready;

  assign start_packet = !active && desc_valid && !desc_report && !waits_full && !mtu_full;
  assign emit_piece = active && piece_free;
  assign report_psn = !active && desc_valid && desc_report && !report_segment;
  assign desc_ready = (emit_piece && last_piece) || report_psn;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (start_packet) begin
      active <= 1'b1;
    end else if (emit_piece && last_piece) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_packet) begin
      remaining <= desc_length;
      first_piece <= 1'b1;
      next_psn <= desc_roce_psn;
    end else if (emit_piece) begin
      remaining <= remaining - cut_length;
      first_piece <= 1'b0;
      next_psn <= next_psn + 24'd1;
    end
  end

  // piece descriptor
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      piece_valid <= 1'b0;
    end else if (emit_piece) begin
      piece_valid <= 1'b1;
    end else if (piece_ready) begin
      piece_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (emit_piece) begin
      if (starts_message && ends_message) begin
        piece_opcode <= OP_SEND_ONLY;
      end else if (starts_message) begin
        piece_opcode <= OP_SEND_FIRST;
      end else if (ends_message) begin
        piece_opcode <= OP_SEND_LAST;
      end else begin
        piece_opcode <= OP_SEND_MIDDLE;
      end
      piece_se <= ends_message && desc_se;
      piece_m <= desc_m;
      piece_ack <= ends_message;
      piece_pad <= 2'd0 - cut_length[1:0];
      piece_length <= cut_length;
      piece_last <= last_piece;
      piece_psn <= next_psn;
      piece_p_key <= desc_p_key;
      piece_dest_qpn <= desc_roce_dest_qpn;
      piece_dst_mac <= desc_dst_mac;
      piece_dst_ip <= desc_dst_ip;
      piece_udp_src_port <= desc_udp_src_port;
    end
  end

  // mtu of each packet still to pass on the payload side
  logic [1:0] mtu_bits;
  logic       mtu_write;
  logic       mtu_read;
  logic [1:0] mtu_count;
  logic       mtu_push;
  logic       mtu_pop;
  logic       payload_mtu_4k;
  logic [3:0] queue_count;

  assign mtu_push = start_packet && (desc_length != 13'd0);
  assign mtu_full = mtu_count == 2'd2;
  assign payload_mtu_4k = mtu_bits[mtu_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mtu_write <= 1'b0;
      mtu_read <= 1'b0;
      mtu_count <= 2'd0;
    end else begin
      if (mtu_push) begin
        mtu_write <= !mtu_write;
      end
      if (mtu_pop) begin
        mtu_read <= !mtu_read;
      end
      mtu_count <= mtu_count + {1'b0, mtu_push} - {1'b0, mtu_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (mtu_push) begin
      mtu_bits[mtu_write] <= desc_mtu_4k;
    end
  end

  // payload, cut at every mtu boundary
  logic       payload_take;
  logic [7:0] piece_word;
  logic [7:0] word_now;
  logic       boundary;
  logic       after_boundary;

  assign payload_ready = (queue_count != 4'd8) && (mtu_count != 2'd0);
  assign payload_take = payload_valid && payload_ready;
  assign word_now = payload_sop ? 8'd0 : piece_word;
  assign boundary = payload_mtu_4k ? (word_now == 8'd255) : (word_now == 8'd63);
  assign mtu_pop = payload_take && payload_eop;

  always_ff @(posedge clk) begin
    if (payload_take) begin
      if (boundary) begin
        piece_word <= 8'd0;
      end else begin
        piece_word <= word_now + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_boundary <= 1'b0;
    end else if (payload_take) begin
      after_boundary <= boundary && !payload_eop;
    end
  end

  // payload queue, eight words
  // The queue lets the parser finish one packet and decide the next while
  // the builder is still sending headers, which keeps 64-byte messages at
  // line rate.
  logic [133:0] queue_entry [8];
  logic [2:0]   queue_write;
  logic [2:0]   queue_read;
  logic         queue_pop;

  assign queue_pop = data_valid && data_ready;
  assign data_valid = queue_count != 4'd0;
  assign {data_sop, data_eop, data_empty, data_data} = queue_entry[queue_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= 3'd0;
      queue_read <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      if (payload_take) begin
        queue_write <= queue_write + 3'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 3'd1;
      end
      queue_count <= queue_count + {3'd0, payload_take} - {3'd0, queue_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (payload_take) begin
      queue_entry[queue_write] <= {payload_sop || after_boundary, payload_eop || boundary, payload_eop ? payload_empty : 4'd0, payload_data};
    end
  end

  // row and psn of every packet waiting for its verdict
  logic [ROW_INDEX_BITS+23:0] wait_entry [4];
  logic [1:0]                 wait_write;
  logic [1:0]                 wait_read;
  logic [2:0]                 wait_count;
  logic                       wait_push;
  logic                       wait_pop;
  logic [ROW_INDEX_BITS-1:0]  wait_index;
  logic [23:0]                wait_psn;

  assign wait_push = start_packet;
  assign waits_full = wait_count == 3'd4;
  assign {wait_index, wait_psn} = wait_entry[wait_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_write <= 2'd0;
      wait_read <= 2'd0;
      wait_count <= 3'd0;
    end else begin
      if (wait_push) begin
        wait_write <= wait_write + 2'd1;
      end
      if (wait_pop) begin
        wait_read <= wait_read + 2'd1;
      end
      wait_count <= wait_count + {2'd0, wait_push} - {2'd0, wait_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (wait_push) begin
      wait_entry[wait_write] <= {desc_row[ROW_INDEX_BITS-1:0], desc_ib_psn};
    end
  end

  // verdict to the builder
  assign verdict_ready = (wait_count != 3'd0) && (!stomp_valid || stomp_ready);
  assign wait_pop = verdict_valid && verdict_ready;
  assign report_segment = wait_pop && !verdict_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stomp_valid <= 1'b0;
    end else if (wait_pop) begin
      stomp_valid <= 1'b1;
    end else if (stomp_ready) begin
      stomp_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (wait_pop) begin
      stomp <= !verdict_ok;
    end
  end

  // reports, two entries
  // A report that finds the queue full is lost, so the data path never
  // waits for qp_out. The event counters still count it.
  // Only the fields that vary are stored, because synthesis drops constant
  // lanes of a memory and renumbers the rest.
  logic [ROW_INDEX_BITS+48:0] report_entry [2];
  logic                       report_write;
  logic                       report_read;
  logic [1:0]                 report_count;
  logic                       report_push;
  logic                       report_pop;
  logic [ROW_INDEX_BITS+48:0] report_fields;
  logic                       stored_psn_error;
  logic [ROW_INDEX_BITS-1:0]  stored_row;
  logic [23:0]                stored_first_psn;
  logic [23:0]                stored_second_psn;

  assign report_push = (report_segment || report_psn) && (report_count != 2'd2);
  assign report_pop = seg_report_valid && seg_report_ready;
  assign seg_report_valid = report_count != 2'd0;
  assign {stored_psn_error, stored_row, stored_first_psn, stored_second_psn} = report_entry[report_read];
  assign seg_report_record[95:92] = stored_psn_error ? OUT_IB_PSN_ERROR : OUT_SEG_ERROR;
  assign seg_report_record[91:87] = 5'(stored_row);
  assign seg_report_record[86:63] = stored_first_psn;
  assign seg_report_record[62:39] = stored_second_psn;
  assign seg_report_record[38:0] = '0;

  always_comb begin
    if (report_segment) begin
      report_fields = {1'b0, wait_index, wait_psn, 24'd0};
    end else begin
      report_fields = {1'b1, desc_row[ROW_INDEX_BITS-1:0], desc_expected_psn, desc_ib_psn};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_write <= 1'b0;
      report_read <= 1'b0;
      report_count <= 2'd0;
    end else begin
      if (report_push) begin
        report_write <= !report_write;
      end
      if (report_pop) begin
        report_read <= !report_read;
      end
      report_count <= report_count + {1'b0, report_push} - {1'b0, report_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (report_push) begin
      report_entry[report_write] <= report_fields;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_event <= '0;
    end else begin
      stat_event <= '0;
      stat_event[EV_SEG_ERROR] <= report_segment;
    end
  end

endmodule
