module sar_stage
  import sar_pkg::*;
(
  input  logic                clk_core,
  input  logic                rst_core_n,
  input  logic                scan_en,

  output logic                hdr_room,
  input  logic                hdr_valid,
  input  logic                hdr_flush,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [ROW_BITS-1:0] hdr_row,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [23:0]         hdr_psn,
  input  logic                hdr_start,
  input  logic                hdr_end,
  input  logic                hdr_se,
  input  logic                hdr_m,
  input  logic [12:0]         hdr_length,
  input  logic [4:0]          hdr_pages,
  input  logic                end_valid,
  input  logic                end_frame_ok,
  input  logic                end_icrc_ok,
  output logic                payload_room,
  input  logic                payload_valid,
  input  logic [127:0]        payload_data,
  input  logic                payload_last,

  input  logic [2:0]          slot_write,
  output logic                wr_valid,
  output logic [7:0]          wr_addr,
  output logic [127:0]        wr_data,
  input  logic                page_valid,
  input  logic [6:0]          page,
  output logic                page_take,
  output logic                resv_req,
  output logic [4:0]          resv_pages,
  output logic                resv_oldest,
  input  logic                resv_done,
  input  logic                resv_grant,
  output logic                acct_valid,
  output logic [2:0]          acct_op,
  output logic [4:0]          acct_pages,
  output logic                free_valid,
  output logic [6:0]          free_page,
  input  logic                free_ready,

  output logic                send_valid,
  input  logic                send_ready,
  output logic [ROW_BITS-1:0] send_row,
  output logic [12:0]         send_byte_count,
  output logic [7:0]          send_opcode,
  output logic                send_se,
  output logic                send_m,
  output logic [15:0]         send_p_key,
  output logic [15:0]         send_dlid,
  output logic [3:0]          send_sl,
  output logic [23:0]         send_ib_dest_qpn,
  output logic [23:0]         send_ib_psn,
  output logic                send_flush_done,
  output logic                send_marker,
  output logic [4:0]          send_page_count,
  output logic [111:0]        send_pages,

  output logic                head_valid,
  output logic                head_flush,
  output logic [ROW_BITS-1:0] head_row,
  output logic [23:0]         head_psn,
  output logic                head_start,
  output logic                head_end,
  output logic                head_se,
  output logic                head_m,
  output logic [12:0]         head_length,
  output logic                head_granted,
  output logic                head_oldest,
  output logic [4:0]          head_reserved,
  output logic [4:0]          head_taken,
  output logic [111:0]        head_pages,
  output logic                head_frame_ok,
  output logic                head_icrc_ok,
  input  logic                head_pop,
  output logic                action_room,
  output logic                release_room,
  output logic                push_room,
  output logic                marker_room,
  input  logic                marker_create,
  input  logic                check_busy,

  input  logic                row_read_valid,
  input  logic [ROW_BITS-1:0] row_read_row,
  output logic                row_open,
  output logic                row_starts,
  output logic                row_in_message,
  output logic [4:0]          row_page_count,
  output logic [111:0]        row_pages,

  input  logic                action_valid,
  input  logic [ROW_BITS-1:0] action_row,
  input  logic                action_commit,
  input  logic                action_close,
  input  logic                action_flush,
  input  logic                action_oldest,
  input  logic [4:0]          action_reserved,
  input  logic [4:0]          action_taken,
  input  logic                row_write_valid,
  input  logic                row_write_open,
  input  logic                row_write_starts,
  input  logic                row_write_in_message,
  input  logic [4:0]          row_write_page_count,
  input  logic [111:0]        row_write_pages,
  input  logic                release_valid,
  input  logic [4:0]          release_count,
  input  logic [111:0]        release_pages,

  input  logic                push_valid,
  input  logic [ROW_BITS-1:0] push_row,
  input  logic [12:0]         push_byte_count,
  input  logic [7:0]          push_opcode,
  input  logic                push_se,
  input  logic                push_m,
  input  logic [15:0]         push_p_key,
  input  logic [15:0]         push_dlid,
  input  logic [3:0]          push_sl,
  input  logic [23:0]         push_ib_dest_qpn,
  input  logic [23:0]         push_ib_psn,
  input  logic                push_marker,
  input  logic [4:0]          push_page_count,
  input  logic [111:0]        push_pages
);

  localparam int DEPTH = 4;
  localparam int WORDS = 16;
  localparam int SEND_DEPTH = 4;
  localparam int RELEASE_DEPTH = 2;

  // alignment fifo, one clock gate per word
  logic [WORDS-1:0] word_last;
  logic [127:0]     word_data [WORDS];
  logic [3:0]       word_write;
  logic [3:0]       word_read;
  logic [4:0]       word_count;
  logic [4:0]       word_count_next;
  logic             word_pop;
  logic             word_available;

  assign word_available = word_count != 5'd0;
  assign word_count_next = word_count + 5'(payload_valid) - 5'(word_pop);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      word_write <= '0;
      word_read <= '0;
      word_count <= '0;
      payload_room <= 1'b0;
    end else begin
      if (payload_valid) begin
        word_write <= word_write + 4'd1;
      end
      if (word_pop) begin
        word_read <= word_read + 4'd1;
      end
      word_count <= word_count_next;
      payload_room <= word_count_next <= 5'd10;
    end
  end

  for (genvar k = 0; k < WORDS; k++) begin : g_word
    logic word_clk;

    sar_clock_gate u_gate (
      .clk        (clk_core),
      .enable     (payload_valid && (word_write == 4'(k))),
      .test_enable(scan_en),
      .gated_clk  (word_clk)
    );

    logic [127:0] stored_data;
    logic         stored_last;

    always_ff @(posedge word_clk) begin
      stored_data <= payload_data;
      stored_last <= payload_last;
    end

    assign word_data[k] = stored_data;
    assign word_last[k] = stored_last;
  end

  // fragments in flight, in arrival order
  logic [DEPTH-1:0]    f_valid;
  logic [DEPTH-1:0]    f_flush;
  logic [ROW_INDEX_BITS-1:0] f_row [DEPTH];
  logic [23:0]         f_psn [DEPTH];
  logic [DEPTH-1:0]    f_start;
  logic [DEPTH-1:0]    f_end;
  logic [DEPTH-1:0]    f_se;
  logic [DEPTH-1:0]    f_m;
  logic [12:0]         f_length [DEPTH];
  logic [4:0]          f_pages [DEPTH];
  logic [DEPTH-1:0]    f_requested;
  logic [DEPTH-1:0]    f_retry;
  logic [DEPTH-1:0]    f_answered;
  logic [DEPTH-1:0]    f_granted;
  logic [DEPTH-1:0]    f_oldest;
  logic [DEPTH-1:0]    f_written;
  logic [DEPTH-1:0]    f_verdict;
  logic [DEPTH-1:0]    f_frame_ok;
  logic [DEPTH-1:0]    f_icrc_ok;
  logic [4:0]          f_taken [DEPTH];
  logic [111:0]        f_list [DEPTH];

  logic [1:0] tail;
  logic [1:0] head;
  logic [1:0] resv_index;
  logic [1:0] write_index;
  logic [1:0] verdict_index;
  logic [2:0] count;

  // a marker not yet stepped over is skipped by the verdict that meets it
  logic [1:0] verdict_target;

  assign verdict_target = (f_valid[verdict_index] && f_flush[verdict_index]) ? verdict_index + 2'd1 : verdict_index;

  assign count = 3'(f_valid[0]) + 3'(f_valid[1]) + 3'(f_valid[2]) + 3'(f_valid[3]);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      hdr_room <= 1'b0;
    end else begin
      hdr_room <= count + 3'(hdr_valid) - 3'(head_pop) <= 3'(DEPTH - 2);
    end
  end

  // head toward the decision pipeline
  assign head_valid = f_valid[head] && f_answered[head] && f_written[head] && f_verdict[head];
  assign head_flush = f_flush[head];
  assign head_row = ROW_BITS'(f_row[head]);
  assign head_psn = f_psn[head];
  assign head_start = f_start[head];
  assign head_end = f_end[head];
  assign head_se = f_se[head];
  assign head_m = f_m[head];
  assign head_length = f_length[head];
  assign head_granted = f_granted[head];
  assign head_oldest = f_oldest[head];
  assign head_reserved = f_granted[head] ? f_pages[head] : 5'd0;
  assign head_taken = f_taken[head];
  assign head_pages = f_list[head];
  assign head_frame_ok = f_frame_ok[head];
  assign head_icrc_ok = f_icrc_ok[head];

  // guarantee token and settle
  logic                holder_valid;
  logic [ROW_BITS-1:0] holder;
  logic [QP_COUNT-1:0] open_rows;
  logic                holder_waiting;
  logic                token_release;
  logic                token_promote;
  logic [ROW_BITS-1:0] promote_row;
  logic                settle_quiet;

  always_comb begin
    holder_waiting = 1'b0;
    for (int e = 0; e < DEPTH; e++) begin
      if (f_valid[e] && !f_flush[e] && f_requested[e] && f_oldest[e] && (ROW_BITS'(f_row[e]) == holder)) begin
        holder_waiting = 1'b1;
      end
    end
  end

  always_comb begin
    promote_row = '0;
    for (int i = QP_COUNT - 1; i >= 0; i--) begin
      if (open_rows[i]) begin
        promote_row = ROW_BITS'(i);
      end
    end
  end

  // the token moves only while no decision is in flight
  assign settle_quiet = !check_busy && !action_valid;
  logic holder_open;

  always_comb begin
    holder_open = 1'b0;
    for (int i = 0; i < QP_COUNT; i++) begin
      if (open_rows[i] && (holder == ROW_BITS'(i))) begin
        holder_open = 1'b1;
      end
    end
  end

  assign token_release = settle_quiet && holder_valid && !holder_open && !holder_waiting;
  assign token_promote = settle_quiet && !holder_valid && (|open_rows);

  // reservation requests, in fragment order
  logic       resv_start;
  logic       resv_settled;
  logic       resv_final;
  logic       resv_early;
  logic       resv_retry;
  logic       resv_low;
  logic       accounting_idle;

  // A request waits for every accounting operation to leave and for the token to settle,
  // but may go before the earlier fragments of the channel have decided. Its refusal is
  // final only when they all have, otherwise the fragment keeps its place and asks again
  // once they have.
  assign resv_settled = accounting_idle && !token_release && !(!holder_valid && (|open_rows));
  assign resv_final = (resv_index == head) && !check_busy;
  assign resv_start = f_valid[resv_index] && !f_answered[resv_index] && !f_requested[resv_index]
                   && (resv_final || !f_retry[resv_index]) && resv_settled && !resv_req && resv_low;
  assign resv_retry = resv_done && resv_req && !resv_grant && resv_early;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      resv_req <= 1'b0;
      resv_low <= 1'b0;
    end else begin
      if (resv_start) begin
        resv_req <= 1'b1;
      end else if (resv_done) begin
        resv_req <= 1'b0;
      end
      resv_low <= !resv_req;
    end
  end

  always_ff @(posedge clk_core) begin
    if (resv_start) begin
      resv_pages <= f_pages[resv_index];
      resv_oldest <= !holder_valid || (holder == ROW_BITS'(f_row[resv_index]));
      resv_early <= !resv_final;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      holder_valid <= 1'b0;
      holder <= '0;
    end else if (token_release) begin
      holder_valid <= 1'b0;
    end else if (token_promote) begin
      holder_valid <= 1'b1;
      holder <= promote_row;
    end else if (resv_start && !holder_valid) begin
      holder_valid <= 1'b1;
      holder <= ROW_BITS'(f_row[resv_index]);
    end
  end

  // pool writer
  logic [7:0] word_index;
  logic [6:0] current_page;
  logic [1:0] take_wait;
  logic       write_active;
  logic       write_discard;
  logic       need_page;
  logic       page_ready;
  logic       write_now;
  logic       take_now;
  logic       discard_now;
  logic       word_done;

  assign write_active = f_valid[write_index] && f_answered[write_index] && !f_written[write_index];
  assign write_discard = !f_granted[write_index];
  assign need_page = (word_index[3:0] == 4'd0) && (f_taken[write_index] == {1'b0, word_index[7:4]});
  assign page_ready = !need_page || (page_valid && (take_wait == 2'd0));
  assign write_now = write_active && !write_discard && word_available && page_ready && (slot_write == word_index[2:0]);
  assign take_now = write_now && need_page;
  assign discard_now = write_active && write_discard && word_available;
  assign word_pop = write_now || discard_now;
  assign word_done = word_pop && word_last[word_read];

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      wr_valid <= 1'b0;
      page_take <= 1'b0;
      take_wait <= '0;
      word_index <= '0;
    end else begin
      wr_valid <= write_now;
      page_take <= take_now;
      if (take_now) begin
        take_wait <= 2'd3;
      end else if (take_wait != 2'd0) begin
        take_wait <= take_wait - 2'd1;
      end
      if (word_done) begin
        word_index <= '0;
      end else if (word_pop) begin
        word_index <= word_index + 8'd1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (take_now) begin
      current_page <= page;
    end
    if (write_now) begin
      wr_addr <= {take_now ? page : current_page, word_index[3]};
      wr_data <= word_data[word_read];
    end
  end

  // fragment buffer updates
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      f_valid <= '0;
      tail <= '0;
      head <= '0;
      resv_index <= '0;
      write_index <= '0;
      verdict_index <= '0;
    end else begin
      if (hdr_valid) begin
        f_valid[tail] <= 1'b1;
        tail <= tail + 2'd1;
      end
      if (head_pop) begin
        f_valid[head] <= 1'b0;
        head <= head + 2'd1;
      end
      if ((resv_done && resv_req && !resv_retry) || (f_valid[resv_index] && f_answered[resv_index] && !resv_req)) begin
        resv_index <= resv_index + 2'd1;
      end
      if (word_done || (f_valid[write_index] && f_written[write_index])) begin
        write_index <= write_index + 2'd1;
      end
      if (end_valid) begin
        verdict_index <= verdict_target + 2'd1;
      end else if (f_valid[verdict_index] && f_flush[verdict_index]) begin
        verdict_index <= verdict_index + 2'd1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (hdr_valid) begin
      f_flush[tail] <= hdr_flush;
      f_row[tail] <= hdr_row[ROW_INDEX_BITS-1:0];
      f_psn[tail] <= hdr_psn;
      f_start[tail] <= hdr_start;
      f_end[tail] <= hdr_end;
      f_se[tail] <= hdr_se;
      f_m[tail] <= hdr_m;
      f_length[tail] <= hdr_length;
      f_pages[tail] <= hdr_pages;
      f_requested[tail] <= 1'b0;
      f_retry[tail] <= 1'b0;
      f_answered[tail] <= hdr_flush || (hdr_pages == 5'd0);
      f_granted[tail] <= !hdr_flush;
      f_oldest[tail] <= 1'b0;
      f_written[tail] <= hdr_flush || (hdr_length == 13'd0);
      f_verdict[tail] <= hdr_flush;
      f_taken[tail] <= '0;
    end
    if (resv_start) begin
      f_requested[resv_index] <= 1'b1;
      f_oldest[resv_index] <= !holder_valid || (holder == ROW_BITS'(f_row[resv_index]));
    end
    if (resv_retry) begin
      f_requested[resv_index] <= 1'b0;
      f_retry[resv_index] <= 1'b1;
    end else if (resv_done && resv_req) begin
      f_answered[resv_index] <= 1'b1;
      f_granted[resv_index] <= resv_grant;
    end
    // write the page through constant selects, because synthesis turns a variable
    // write offset into a negative shift that Verilator reads as a large one
    if (take_now) begin
      f_taken[write_index] <= f_taken[write_index] + 5'd1;
      for (int p = 0; p < 16; p++) begin
        if (word_index[7:4] == 4'(p)) begin
          f_list[write_index][7 * p +: 7] <= page;
        end
      end
    end
    if (word_done) begin
      f_written[write_index] <= 1'b1;
    end
    if (end_valid) begin
      f_verdict[verdict_target] <= 1'b1;
      f_frame_ok[verdict_target] <= end_frame_ok;
      f_icrc_ok[verdict_target] <= end_icrc_ok;
    end
  end

  // staging rows, one clock gate per row
  logic                staged_open [QP_COUNT];
  logic                staged_starts [QP_COUNT];
  logic                staged_in_message [QP_COUNT];
  logic [4:0]          staged_count [QP_COUNT];
  logic [111:0]        staged_pages [QP_COUNT];

  for (genvar i = 0; i < QP_COUNT; i++) begin : g_row
    logic row_clk;
    logic row_enable;
    logic stored_open;
    logic stored_starts;
    logic stored_in_message;
    logic [4:0] stored_count;
    logic [111:0] stored_pages;

    assign row_enable = !rst_core_n || (row_write_valid && (action_row == ROW_BITS'(i)));

    sar_clock_gate u_gate (
      .clk        (clk_core),
      .enable     (row_enable),
      .test_enable(scan_en),
      .gated_clk  (row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (!rst_core_n) begin
        stored_open <= 1'b0;
        stored_starts <= 1'b0;
        stored_in_message <= 1'b0;
        stored_count <= '0;
      end else begin
        stored_open <= row_write_open;
        stored_starts <= row_write_starts;
        stored_in_message <= row_write_in_message;
        stored_count <= row_write_page_count;
      end
    end

    always_ff @(posedge row_clk) begin
      stored_pages <= row_write_pages;
    end

    assign staged_open[i] = stored_open;
    assign staged_starts[i] = stored_starts;
    assign staged_in_message[i] = stored_in_message;
    assign staged_count[i] = stored_count;
    assign staged_pages[i] = stored_pages;
    assign open_rows[i] = stored_open;
  end

  always_ff @(posedge clk_core) begin
    if (row_read_valid) begin
      row_open <= 1'b0;
      row_starts <= 1'b0;
      row_in_message <= 1'b0;
      row_page_count <= '0;
      row_pages <= '0;
      for (int i = 0; i < QP_COUNT; i++) begin
        if (row_read_row == ROW_BITS'(i)) begin
          row_open <= staged_open[i];
          row_starts <= staged_starts[i];
          row_in_message <= staged_in_message[i];
          row_page_count <= staged_count[i];
          row_pages <= staged_pages[i];
        end
      end
    end
  end

  // class charges per row
  // packed, so that synthesis keeps them as registers rather than memories
  logic [QP_COUNT-1:0][4:0] charge_guaranteed;
  logic [QP_COUNT-1:0][4:0] charge_shared;
  logic [4:0] unused_pages;
  logic [4:0] row_guaranteed;
  logic [4:0] row_shared;
  logic [4:0] added_guaranteed;
  logic [4:0] added_shared;

  assign unused_pages = action_reserved - action_taken;

  always_comb begin
    row_guaranteed = '0;
    row_shared = '0;
    for (int i = 0; i < QP_COUNT; i++) begin
      if (action_row == ROW_BITS'(i)) begin
        row_guaranteed = charge_guaranteed[i];
        row_shared = charge_shared[i];
      end
    end
  end

  assign added_guaranteed = row_guaranteed + (action_oldest ? action_taken : 5'd0);
  assign added_shared = row_shared + (action_oldest ? 5'd0 : action_taken);

  always_ff @(posedge clk_core) begin
    for (int i = 0; i < QP_COUNT; i++) begin
      if (!rst_core_n) begin
        charge_guaranteed[i] <= '0;
        charge_shared[i] <= '0;
      end else if (action_valid && (action_row == ROW_BITS'(i))) begin
        if (action_flush || action_close) begin
          charge_guaranteed[i] <= '0;
          charge_shared[i] <= '0;
        end else if (action_commit) begin
          charge_guaranteed[i] <= added_guaranteed;
          charge_shared[i] <= added_shared;
        end
      end else if (token_promote && (promote_row == ROW_BITS'(i))) begin
        charge_guaranteed[i] <= charge_guaranteed[i] + charge_shared[i];
        charge_shared[i] <= '0;
      end
    end
  end

  // accounting, summed per kind and sent one operation per cycle
  localparam logic [1:0] CODE_RETURN = 2'd0;
  localparam logic [1:0] CODE_UNCHARGE = 2'd1;
  localparam logic [1:0] CODE_PROMOTE = 2'd2;

  logic [7:0] return_guaranteed;
  logic [7:0] return_shared;
  logic [7:0] uncharge_guaranteed;
  logic [7:0] uncharge_shared;
  logic [7:0] promote;
  logic [7:0] add_return_guaranteed;
  logic [7:0] add_return_shared;
  logic [7:0] add_uncharge_guaranteed;
  logic [7:0] add_uncharge_shared;
  logic [7:0] add_promote;
  logic [4:0] send_amount;
  logic [2:0] send_op;
  logic       send_any;
  logic [7:0] sub_return_guaranteed;
  logic [7:0] sub_return_shared;
  logic [7:0] sub_uncharge_guaranteed;
  logic [7:0] sub_uncharge_shared;
  logic [7:0] sub_promote;

  always_comb begin
    add_return_guaranteed = '0;
    add_return_shared = '0;
    add_uncharge_guaranteed = '0;
    add_uncharge_shared = '0;
    add_promote = '0;
    if (action_valid) begin
      if (action_flush) begin
        add_uncharge_guaranteed = 8'(row_guaranteed);
        add_uncharge_shared = 8'(row_shared);
      end else if (action_close) begin
        add_uncharge_guaranteed = 8'(added_guaranteed);
        add_uncharge_shared = 8'(added_shared);
      end else if (!action_commit) begin
        add_uncharge_guaranteed = action_oldest ? 8'(action_taken) : 8'd0;
        add_uncharge_shared = action_oldest ? 8'd0 : 8'(action_taken);
      end
      if (!action_flush) begin
        add_return_guaranteed = action_oldest ? 8'(unused_pages) : 8'd0;
        add_return_shared = action_oldest ? 8'd0 : 8'(unused_pages);
      end
    end
    if (token_promote) begin
      for (int i = 0; i < QP_COUNT; i++) begin
        if (promote_row == ROW_BITS'(i)) begin
          add_promote = 8'(charge_shared[i]);
        end
      end
    end
  end

  function automatic logic [4:0] portion(input logic [7:0] amount);
    return (amount > 8'd16) ? 5'd16 : amount[4:0];
  endfunction

  always_comb begin
    send_any = 1'b1;
    send_op = '0;
    send_amount = '0;
    sub_return_guaranteed = '0;
    sub_return_shared = '0;
    sub_uncharge_guaranteed = '0;
    sub_uncharge_shared = '0;
    sub_promote = '0;
    if (promote != 8'd0) begin
      send_op = {1'b1, CODE_PROMOTE};
      send_amount = portion(promote);
      sub_promote = 8'(send_amount);
    end else if (uncharge_guaranteed != 8'd0) begin
      send_op = {1'b1, CODE_UNCHARGE};
      send_amount = portion(uncharge_guaranteed);
      sub_uncharge_guaranteed = 8'(send_amount);
    end else if (uncharge_shared != 8'd0) begin
      send_op = {1'b0, CODE_UNCHARGE};
      send_amount = portion(uncharge_shared);
      sub_uncharge_shared = 8'(send_amount);
    end else if (return_guaranteed != 8'd0) begin
      send_op = {1'b1, CODE_RETURN};
      send_amount = portion(return_guaranteed);
      sub_return_guaranteed = 8'(send_amount);
    end else if (return_shared != 8'd0) begin
      send_op = {1'b0, CODE_RETURN};
      send_amount = portion(return_shared);
      sub_return_shared = 8'(send_amount);
    end else begin
      send_any = 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      return_guaranteed <= '0;
      return_shared <= '0;
      uncharge_guaranteed <= '0;
      uncharge_shared <= '0;
      promote <= '0;
      acct_valid <= 1'b0;
      accounting_idle <= 1'b0;
    end else begin
      return_guaranteed <= return_guaranteed + add_return_guaranteed - sub_return_guaranteed;
      return_shared <= return_shared + add_return_shared - sub_return_shared;
      uncharge_guaranteed <= uncharge_guaranteed + add_uncharge_guaranteed - sub_uncharge_guaranteed;
      uncharge_shared <= uncharge_shared + add_uncharge_shared - sub_uncharge_shared;
      promote <= promote + add_promote - sub_promote;
      acct_valid <= send_any;
      accounting_idle <= !send_any && !acct_valid && !action_valid && !token_promote;
    end
  end

  always_ff @(posedge clk_core) begin
    acct_op <= send_op;
    acct_pages <= send_amount;
  end

  // page release, one list at a time, the sender's releases go first
  logic [4:0]   release_left [RELEASE_DEPTH];
  logic [111:0] release_list [RELEASE_DEPTH];
  logic         release_write;
  logic         release_read;
  logic [1:0]   release_used;
  logic [3:0]   release_index;
  logic         release_step;
  logic         release_finish;

  assign free_valid = (release_used != 2'd0) && free_ready;
  assign free_page = release_list[release_read][7 * release_index +: 7];
  assign release_step = free_valid;
  assign release_finish = release_step && ({1'b0, release_index} + 5'd1 == release_left[release_read]);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      release_write <= 1'b0;
      release_read <= 1'b0;
      release_used <= '0;
      release_index <= '0;
    end else begin
      if (release_valid) begin
        release_write <= !release_write;
      end
      if (release_finish) begin
        release_read <= !release_read;
        release_index <= '0;
      end else if (release_step) begin
        release_index <= release_index + 4'd1;
      end
      release_used <= release_used + 2'(release_valid) - 2'(release_finish);
    end
  end

  always_ff @(posedge clk_core) begin
    if (release_valid) begin
      release_left[release_write] <= release_count;
      release_list[release_write] <= release_pages;
    end
  end

  // send queue
  localparam int ENTRY_BITS = ROW_BITS + 13 + 8 + 1 + 1 + 16 + 16 + 4 + 24 + 24 + 1 + 5 + 112;

  logic [ENTRY_BITS-1:0] send_entry [SEND_DEPTH];
  logic [1:0]            send_write;
  logic [1:0]            send_read;
  logic [2:0]            send_count;
  logic [2:0]            send_count_next;
  logic                  send_pop;

  assign send_pop = send_valid && send_ready;
  assign send_valid = send_count != 3'd0;
  assign send_count_next = send_count + 3'(push_valid) - 3'(send_pop);
  assign {send_row, send_byte_count, send_opcode, send_se, send_m, send_p_key, send_dlid, send_sl,
          send_ib_dest_qpn, send_ib_psn, send_marker, send_page_count, send_pages} = send_entry[send_read];
  assign send_flush_done = send_marker;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      send_write <= '0;
      send_read <= '0;
      send_count <= '0;
    end else begin
      if (push_valid) begin
        send_write <= send_write + 2'd1;
      end
      if (send_pop) begin
        send_read <= send_read + 2'd1;
      end
      send_count <= send_count_next;
    end
  end

  for (genvar k = 0; k < SEND_DEPTH; k++) begin : g_send
    logic entry_clk;

    sar_clock_gate u_gate (
      .clk        (clk_core),
      .enable     (push_valid && (send_write == 2'(k))),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    logic [ENTRY_BITS-1:0] stored_entry;

    assign send_entry[k] = stored_entry;

    always_ff @(posedge entry_clk) begin
      stored_entry <= {push_row, push_byte_count, push_opcode, push_se, push_m, push_p_key, push_dlid,
                        push_sl, push_ib_dest_qpn, push_ib_psn, push_marker, push_page_count, push_pages};
    end
  end

  // markers taken by the parser and not yet in the queue keep an entry each
  logic [2:0] markers_waiting;
  logic [2:0] markers_waiting_next;
  logic [3:0] entries_next;
  logic       release_idle_next;

  assign markers_waiting_next = markers_waiting + 3'(marker_create) - 3'(push_valid && push_marker);
  assign entries_next = {1'b0, send_count_next} + {1'b0, markers_waiting_next};
  assign release_idle_next = (release_used + 2'(release_valid) - 2'(release_finish)) == 2'd0;

  // a decision issued now pushes one cycle later, when entries_next is the count
  assign push_room = entries_next < 4'(SEND_DEPTH);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      markers_waiting <= '0;
    end else begin
      markers_waiting <= markers_waiting_next;
    end
  end

  // Flags are one cycle old when used. A closing decision needs room for itself and
  // the one in flight, a new marker also for the two decisions issued on older flags.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      action_room <= 1'b0;
      release_room <= 1'b0;
      marker_room <= 1'b0;
    end else begin
      action_room <= (entries_next <= 4'(SEND_DEPTH - 2)) && release_idle_next;
      release_room <= release_idle_next;
      marker_room <= entries_next <= 4'(SEND_DEPTH - 3);
    end
  end

endmodule
