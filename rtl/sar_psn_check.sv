module sar_psn_check
  import sar_pkg::*;
(
  input  logic                clk_core,
  input  logic                rst_core_n,
  input  logic                enable,

  input  logic                head_valid,
  input  logic                head_flush,
  input  logic [ROW_BITS-1:0] head_row,
  input  logic [23:0]         head_psn,
  input  logic                head_start,
  input  logic                head_end,
  input  logic                head_se,
  input  logic                head_m,
  input  logic [12:0]         head_length,
  input  logic                head_granted,
  input  logic                head_oldest,
  input  logic [4:0]          head_reserved,
  input  logic [4:0]          head_taken,
  input  logic [111:0]        head_pages,
  input  logic                head_frame_ok,
  input  logic                head_icrc_ok,
  output logic                head_pop,
  input  logic                action_room,
  input  logic                release_room,
  input  logic                push_room,
  output logic                check_busy,

  output logic                reasm_read_valid,
  output logic [ROW_BITS-1:0] reasm_read_row,
  input  logic                reasm_row_valid,
  input  logic [23:0]         reasm_expected_psn,
  input  logic [23:0]         reasm_ib_next_psn,
  input  logic [15:0]         reasm_dlid,
  input  logic [3:0]          reasm_sl,
  input  logic [23:0]         reasm_ib_dest_qpn,
  input  logic [15:0]         reasm_p_key,
  output logic                reasm_update_valid,
  output logic [ROW_BITS-1:0] reasm_update_row,
  output logic [23:0]         reasm_update_expected_psn,
  output logic [23:0]         reasm_update_ib_next_psn,

  output logic                row_read_valid,
  output logic [ROW_BITS-1:0] row_read_row,
  input  logic                row_open,
  input  logic                row_starts,
  input  logic                row_in_message,
  input  logic [4:0]          row_page_count,
  input  logic [111:0]        row_pages,

  output logic                action_valid,
  output logic [ROW_BITS-1:0] action_row,
  output logic                action_commit,
  output logic                action_close,
  output logic                action_flush,
  output logic                action_oldest,
  output logic [4:0]          action_reserved,
  output logic [4:0]          action_taken,
  output logic                row_write_valid,
  output logic                row_write_open,
  output logic                row_write_starts,
  output logic                row_write_in_message,
  output logic [4:0]          row_write_page_count,
  output logic [111:0]        row_write_pages,
  output logic                release_valid,
  output logic [4:0]          release_count,
  output logic [111:0]        release_pages,

  output logic                push_valid,
  output logic [ROW_BITS-1:0] push_row,
  output logic [12:0]         push_byte_count,
  output logic [7:0]          push_opcode,
  output logic                push_se,
  output logic                push_m,
  output logic [15:0]         push_p_key,
  output logic [15:0]         push_dlid,
  output logic [3:0]          push_sl,
  output logic [23:0]         push_ib_dest_qpn,
  output logic [23:0]         push_ib_psn,
  output logic                push_marker,
  output logic [4:0]          push_page_count,
  output logic [111:0]        push_pages,

  output logic                drop_report_valid,
  output logic [95:0]         drop_report_record,
  input  logic                drop_report_ready,

  output logic                stat_drop_order,
  output logic                stat_drop_duplicate,
  output logic                stat_drop_icrc,
  output logic                stat_drop_space,
  output logic                stat_unknown
);

  // read stage
  logic issue;

  // A marker has its queue entry from the parser on. A disabled channel's sender
  // starts no packet, so its decisions go without queue room and a close that
  // finds none drops the fragment.
  assign issue = head_valid && (action_room || (release_room && (head_flush || !enable)));
  assign head_pop = issue;
  assign reasm_read_valid = issue;
  assign reasm_read_row = head_row;
  assign row_read_valid = issue;
  assign row_read_row = head_row;

  logic                d_valid;
  logic                d_flush;
  logic [ROW_BITS-1:0] d_row;
  logic [23:0]         d_psn;
  logic                d_start;
  logic                d_end;
  logic                d_se;
  logic                d_m;
  logic [12:0]         d_length;
  logic                d_granted;
  logic                d_oldest;
  logic [4:0]          d_reserved;
  logic [4:0]          d_taken;
  logic [111:0]        d_pages;
  logic                d_frame_ok;
  logic                d_icrc_ok;
  logic                d_full;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= issue;
    end
  end

  always_ff @(posedge clk_core) begin
    if (issue) begin
      d_flush <= head_flush;
      d_row <= head_row;
      d_psn <= head_psn;
      d_start <= head_start;
      d_end <= head_end;
      d_se <= head_se;
      d_m <= head_m;
      d_length <= head_length;
      d_granted <= head_granted;
      d_oldest <= head_oldest;
      d_reserved <= head_reserved;
      d_taken <= head_taken;
      d_pages <= head_pages;
      d_frame_ok <= head_frame_ok;
      d_icrc_ok <= head_icrc_ok;
      d_full <= !push_room;
    end
  end

  assign check_busy = issue || d_valid;

  // decision stage, the row comes from the previous decision when it was the same row
  logic [23:0]         prev_expected_psn;
  logic [23:0]         prev_ib_next_psn;
  logic                prev_open;
  logic                prev_starts;
  logic                prev_in_message;
  logic [4:0]          prev_page_count;
  logic [111:0]        prev_pages;
  logic                bypass;

  logic [23:0]         expected_psn;
  logic [23:0]         ib_next_psn;
  logic                open;
  logic                starts;
  logic                in_message;
  logic [4:0]          page_count;
  logic [111:0]        pages;

  // the match with the decision now in D is known in R, so the select leaves a flip-flop
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      bypass <= 1'b0;
    end else begin
      bypass <= issue && d_valid && (d_row == head_row);
    end
  end

  always_comb begin
    if (bypass) begin
      expected_psn = prev_expected_psn;
      ib_next_psn = prev_ib_next_psn;
      open = prev_open;
      starts = prev_starts;
      in_message = prev_in_message;
      page_count = prev_page_count;
      pages = prev_pages;
    end else begin
      expected_psn = reasm_expected_psn;
      ib_next_psn = reasm_ib_next_psn;
      open = row_open;
      starts = row_starts;
      in_message = row_in_message;
      page_count = row_page_count;
      pages = row_pages;
    end
  end

  // order check modulo 2^24, the half window behind expected is duplicate
  logic in_order;
  logic duplicate;

  // both sources are compared in parallel, the bypass selects the results
  logic in_order_read;
  logic in_order_prev;
  logic duplicate_read;
  logic duplicate_prev;

  assign in_order_read = d_psn == reasm_expected_psn;
  assign in_order_prev = d_psn == prev_expected_psn;
  assign duplicate_read = 1'((d_psn - reasm_expected_psn) >> 23);
  assign duplicate_prev = 1'((d_psn - prev_expected_psn) >> 23);
  assign in_order = bypass ? in_order_prev : in_order_read;
  assign duplicate = bypass ? duplicate_prev : duplicate_read;

  // staging after this fragment
  logic [4:0]   base_pages;
  logic [13:0]  staged_bytes;
  logic         fits;
  logic         sequence_ok;
  logic [4:0]   joined_count;
  logic [111:0] joined_pages;
  logic         reaches_limit;
  logic         new_starts;

  assign base_pages = open ? page_count : 5'd0;
  assign staged_bytes = {1'b0, base_pages, 8'd0} + {1'b0, d_length};
  assign fits = staged_bytes <= 14'd4096;
  assign sequence_ok = d_start ? !in_message : in_message;
  assign joined_count = base_pages + d_taken;
  assign reaches_limit = staged_bytes == 14'd4096;
  assign new_starts = open ? starts : d_start;

  // fragment pages follow the staging's own, every fragment starts on a page
  always_comb begin
    for (int e = 0; e < 16; e++) begin
      logic [3:0] offset;
      offset = 4'(e) - base_pages[3:0];
      joined_pages[7 * e +: 7] = pages[7 * e +: 7];
      if (5'(e) >= base_pages) begin
        joined_pages[7 * e +: 7] = d_pages[7 * offset +: 7];
      end
    end
  end

  // outcome in priority order, a fragment past 4096 bytes is a protocol error and never
  // earns a no-space report, which would only bring it back
  logic       silent;
  logic       commit;
  logic       close;
  logic       report;
  logic [2:0] reason;

  always_comb begin
    silent = 1'b0;
    commit = 1'b0;
    report = 1'b0;
    reason = DROP_OUT_OF_ORDER;
    if (!reasm_row_valid || !d_frame_ok) begin
      silent = 1'b1;
    end else if (!d_icrc_ok) begin
      report = 1'b1;
      reason = DROP_BAD_ICRC;
    end else if (!in_order && duplicate) begin
      report = 1'b1;
      reason = DROP_DUPLICATE;
    end else if (!in_order || !sequence_ok) begin
      report = 1'b1;
      reason = DROP_OUT_OF_ORDER;
    end else if (!fits) begin
      silent = 1'b1;
    end else if (!d_granted) begin
      report = 1'b1;
      reason = DROP_NO_SPACE;
    end else if (d_full && (d_end || reaches_limit)) begin
      report = 1'b1;
      reason = DROP_NO_SPACE;
    end else begin
      commit = 1'b1;
    end
  end

  assign close = commit && (d_end || reaches_limit);

  logic fragment;
  logic flush;

  assign fragment = d_valid && !d_flush;
  assign flush = d_valid && d_flush;

  // table update
  logic [23:0] next_expected_psn;
  logic [23:0] next_ib_next_psn;

  logic [23:0] expected_psn_plus;
  logic [23:0] ib_next_psn_plus;

  // increments of both sources run beside the decision, the bypass picks one
  assign expected_psn_plus = bypass ? prev_expected_psn + 24'd1 : reasm_expected_psn + 24'd1;
  assign ib_next_psn_plus = bypass ? prev_ib_next_psn + 24'd1 : reasm_ib_next_psn + 24'd1;
  assign next_expected_psn = commit ? expected_psn_plus : expected_psn;
  assign next_ib_next_psn = close ? ib_next_psn_plus : ib_next_psn;
  assign reasm_update_valid = fragment && commit;
  assign reasm_update_row = d_row;
  assign reasm_update_expected_psn = next_expected_psn;
  assign reasm_update_ib_next_psn = next_ib_next_psn;

  // staging row
  logic         next_open;
  logic         next_starts;
  logic         next_in_message;
  logic [4:0]   next_page_count;
  logic [111:0] next_pages;

  always_comb begin
    next_open = open;
    next_starts = starts;
    next_in_message = in_message;
    next_page_count = page_count;
    if (flush) begin
      next_open = 1'b0;
      next_in_message = 1'b0;
      next_page_count = 5'd0;
    end else if (commit) begin
      next_open = !close;
      next_starts = new_starts;
      next_in_message = !d_end;
      next_page_count = close ? 5'd0 : joined_count;
    end
  end

  // entries below the staging's own count are unchanged in the joined list and the
  // rest are never read, so the list needs no outcome select on its wide path
  assign next_pages = joined_pages;

  assign row_write_valid = flush || (fragment && commit);
  assign row_write_open = next_open;
  assign row_write_starts = next_starts;
  assign row_write_in_message = next_in_message;
  assign row_write_page_count = next_page_count;
  assign row_write_pages = next_pages;

  always_ff @(posedge clk_core) begin
    prev_expected_psn <= next_expected_psn;
    prev_ib_next_psn <= next_ib_next_psn;
    prev_open <= next_open;
    prev_starts <= next_starts;
    prev_in_message <= next_in_message;
    prev_page_count <= next_page_count;
    prev_pages <= next_pages;
  end

  // actions for the staging unit
  assign action_valid = d_valid;
  assign action_row = d_row;
  assign action_commit = fragment && commit;
  assign action_close = fragment && close;
  assign action_flush = flush;
  assign action_oldest = d_oldest;
  assign action_reserved = d_flush ? 5'd0 : d_reserved;
  assign action_taken = d_flush ? 5'd0 : d_taken;

  assign release_valid = (fragment && !commit && (d_taken != 5'd0))
                      || (flush && open && (page_count != 5'd0));
  assign release_count = d_flush ? page_count : d_taken;
  assign release_pages = d_flush ? pages : d_pages;

  // send queue entry, header fields taken now
  logic [7:0] opcode;

  always_comb begin
    case ({new_starts, d_end})
      2'b11: opcode = OP_SEND_ONLY;
      2'b10: opcode = OP_SEND_FIRST;
      2'b01: opcode = OP_SEND_LAST;
      default: opcode = OP_SEND_MIDDLE;
    endcase
  end

  assign push_valid = flush || (fragment && close);
  assign push_row = d_row;
  assign push_byte_count = d_flush ? 13'd0 : staged_bytes[12:0];
  assign push_opcode = opcode;
  assign push_se = d_se && d_end;
  assign push_m = d_m;
  assign push_p_key = reasm_p_key;
  assign push_dlid = reasm_dlid;
  assign push_sl = reasm_sl;
  assign push_ib_dest_qpn = reasm_ib_dest_qpn;
  assign push_ib_psn = ib_next_psn;
  assign push_marker = d_flush;
  assign push_page_count = d_flush ? 5'd0 : joined_count;
  assign push_pages = joined_pages;

  // drop reports, lost when the queue is full
  localparam int REPORTS = 4;

  // The queue holds only the fields that vary. Synthesis drops constant lanes
  // of a memory and renumbers the rest, so their names would no longer match.
  logic [ROW_INDEX_BITS+49:0] report_queue [REPORTS];
  logic [1:0]                 report_write;
  logic [1:0]                 report_read;
  logic [2:0]                 report_count;
  logic                       report_push;
  logic                       report_pop;
  logic [ROW_INDEX_BITS-1:0]  report_row;
  logic [1:0]                 report_reason;
  logic [23:0]                report_expected;
  logic [23:0]                report_psn;

  assign report_push = fragment && report && (report_count != 3'(REPORTS));
  assign report_pop = drop_report_valid && drop_report_ready;
  assign drop_report_valid = report_count != 3'd0;
  assign {report_row, report_reason, report_expected, report_psn} = report_queue[report_read];
  assign drop_report_record = {OUT_DROP, ROW_BITS'(report_row), 1'b0, report_reason, report_expected, report_psn, 36'd0};

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      report_write <= '0;
      report_read <= '0;
      report_count <= '0;
    end else begin
      if (report_push) begin
        report_write <= report_write + 2'd1;
      end
      if (report_pop) begin
        report_read <= report_read + 2'd1;
      end
      report_count <= report_count + 3'(report_push) - 3'(report_pop);
    end
  end

  always_ff @(posedge clk_core) begin
    if (report_push) begin
      report_queue[report_write] <= {d_row[ROW_INDEX_BITS-1:0], reason[1:0], expected_psn, d_psn};
    end
  end

  // events
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      stat_drop_order <= 1'b0;
      stat_drop_duplicate <= 1'b0;
      stat_drop_icrc <= 1'b0;
      stat_drop_space <= 1'b0;
      stat_unknown <= 1'b0;
    end else begin
      stat_drop_order <= fragment && report && (reason == DROP_OUT_OF_ORDER);
      stat_drop_duplicate <= fragment && report && (reason == DROP_DUPLICATE);
      stat_drop_icrc <= fragment && report && (reason == DROP_BAD_ICRC);
      stat_drop_space <= fragment && report && (reason == DROP_NO_SPACE);
      stat_unknown <= fragment && silent;
    end
  end

endmodule
