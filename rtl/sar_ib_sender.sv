module sar_ib_sender
  import sar_pkg::*;
#(
  parameter int READ_BANK_OFFSET = 2,
  parameter int READ_LATENCY = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   domains_ready,

  input  logic                   cfg_enable,
  input  logic [3:0]             cfg_ib_vl,
  input  logic [15:0]            cfg_ib_slid,

  input  logic                   send_valid,
  output logic                   send_ready,
  input  logic [4:0]             send_row,
  input  logic [12:0]            send_byte_count,
  input  logic [7:0]             send_opcode,
  input  logic                   send_se,
  input  logic                   send_m,
  input  logic [15:0]            send_p_key,
  input  logic [15:0]            send_dlid,
  input  logic [3:0]             send_sl,
  input  logic [23:0]            send_ib_dest_qpn,
  input  logic [23:0]            send_ib_psn,
  input  logic                   send_flush_done,
  input  logic                   send_marker,
  input  logic [4:0]             send_page_count,
  input  logic [111:0]           send_pages,

  input  logic [2:0]             pool_slot,
  output logic                   pool_rd_valid,
  output logic [7:0]             pool_rd_addr,
  input  logic [127:0]           pool_rd_data,
  input  logic                   pool_rd_data_valid,
  output logic                   pool_free_valid,
  output logic [6:0]             pool_free_page,

  output logic                   link_tx_valid,
  input  logic                   link_tx_ready,
  output logic                   link_tx_sop,
  output logic                   link_tx_eop,
  output logic [3:0]             link_tx_empty,
  output logic [127:0]           link_tx_data,

  output logic                   send_report_valid,
  input  logic                   send_report_ready,
  output logic [95:0]            send_report_record,

  output logic [STAT_EVENTS-1:0] stat_event
);

  // entry being read
  logic         reading;
  logic         releasing;
  logic         marking;
  logic [8:0]   read_word;
  logic [8:0]   read_words;
  logic [111:0] read_pages;
  logic [4:0]   read_page_count;
  logic [4:0]   release_page;
  logic [4:0]   used_pages;
  logic [4:0]   marker_row;
  logic         marker_report;
  logic         header_valid;
  logic         idle;
  logic         take_entry;
  logic [8:0]   entry_words;

  assign idle = !reading && !releasing && !marking;
  assign take_entry = idle && send_valid && domains_ready && (send_marker || !header_valid);
  assign send_ready = take_entry;
  assign entry_words = 9'((send_byte_count + 13'd15) >> 4);

  // pool reads, one word per cycle once the bank comes round
  logic [4:0] in_flight;
  logic [4:0] prefetch_count;
  logic       bank_match;
  logic       issue;
  logic       last_issue;
  logic [6:0] issue_page;
  logic [2:0] read_bank;

  assign read_bank = pool_slot + 3'(READ_BANK_OFFSET);
  assign bank_match = read_bank == read_word[2:0];
  assign issue = reading && bank_match && ({1'b0, in_flight} + {1'b0, prefetch_count} < 6'd16);
  assign last_issue = issue && (read_word == read_words - 9'd1);
  assign issue_page = read_pages[7 * read_word[8:4] +: 7];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      releasing <= 1'b0;
    end else begin
      if (take_entry && !send_marker) begin
        reading <= entry_words != 9'd0;
        releasing <= (entry_words == 9'd0) && (send_page_count != 5'd0);
      end else if (last_issue) begin
        reading <= 1'b0;
        releasing <= read_page_count != used_pages;
      end else if (releasing && (release_page + 5'd1 == read_page_count)) begin
        releasing <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_entry) begin
      read_word <= 9'd0;
      read_words <= entry_words;
      read_pages <= send_pages;
      read_page_count <= send_page_count;
      used_pages <= 5'((entry_words + 9'd15) >> 4);
      release_page <= 5'((entry_words + 9'd15) >> 4);
    end else if (issue) begin
      read_word <= read_word + 9'd1;
    end else if (releasing) begin
      release_page <= release_page + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool_rd_valid <= 1'b0;
    end else begin
      pool_rd_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      pool_rd_addr <= {issue_page, read_word[3]};
    end
  end

  // page release, delayed until the last read of the page has returned
  localparam int RELEASE_DELAY = READ_LATENCY + 2;
  logic [RELEASE_DELAY-1:0]      release_valid;
  logic [RELEASE_DELAY-1:0][6:0] release_pipe;
  logic                          release_now;
  logic [6:0]                    release_which;

  assign release_now = (issue && ((read_word[3:0] == 4'hF) || last_issue)) || releasing;
  assign release_which = releasing ? read_pages[7 * release_page +: 7] : issue_page;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= '0;
    end else begin
      release_valid <= {release_valid[RELEASE_DELAY-2:0], release_now};
    end
  end

  always_ff @(posedge clk) begin
    release_pipe[0] <= release_which;
    for (int k = 1; k < RELEASE_DELAY; k++) begin
      release_pipe[k] <= release_pipe[k - 1];
    end
  end

  assign pool_free_valid = release_valid[RELEASE_DELAY-1];
  assign pool_free_page = release_pipe[RELEASE_DELAY-1];

  // prefetch queue, sixteen words, with the packet marks taken at issue
  logic [127:0] prefetch [16];
  logic [5:0]   prefetch_mark [16];
  logic [3:0]   prefetch_write;
  logic [3:0]   prefetch_read;
  logic [3:0]   mark_write;
  logic         prefetch_pop;
  logic [3:0]   last_empty;

  logic [3:0]   read_bytes_low;

  assign last_empty = 4'd0 - read_bytes_low;

  always_ff @(posedge clk) begin
    if (take_entry) begin
      read_bytes_low <= send_byte_count[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_write <= 4'd0;
      prefetch_read <= 4'd0;
      mark_write <= 4'd0;
      prefetch_count <= 5'd0;
      in_flight <= 5'd0;
    end else begin
      if (pool_rd_data_valid) begin
        prefetch_write <= prefetch_write + 4'd1;
      end
      if (issue) begin
        mark_write <= mark_write + 4'd1;
      end
      if (prefetch_pop) begin
        prefetch_read <= prefetch_read + 4'd1;
      end
      prefetch_count <= prefetch_count + {4'd0, pool_rd_data_valid} - {4'd0, prefetch_pop};
      in_flight <= in_flight + {4'd0, issue} - {4'd0, pool_rd_data_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (pool_rd_data_valid) begin
      prefetch[prefetch_write] <= pool_rd_data;
    end
    if (issue) begin
      prefetch_mark[mark_write] <= {read_word == 9'd0, last_issue, last_empty};
    end
  end

  // payload moved from lane 0 to lane 4
  logic         feed_valid;
  logic         feed_ready;
  logic         need_body;
  logic         emit;
  logic         body_valid;
  logic [127:0] body_data;

  assign feed_valid = prefetch_count != 5'd0;
  assign prefetch_pop = feed_valid && feed_ready;

  sar_realign u_realign (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (feed_valid),
    .in_ready (feed_ready),
    .in_sop   (prefetch_mark[prefetch_read][5]),
    .in_eop   (prefetch_mark[prefetch_read][4]),
    .in_empty (prefetch_mark[prefetch_read][3:0]),
    .in_data  (prefetch[prefetch_read]),
    .in_shift (4'd4),
    .in_drop  (1'b0),
    .out_valid(body_valid),
    .out_ready(emit && need_body),
    // verilator lint_off PINCONNECTEMPTY
    .out_sop  (),
    .out_eop  (),
    .out_empty(),
    // verilator lint_on PINCONNECTEMPTY
    .out_data (body_data)
  );

  // header of the packet to assemble
  logic [7:0]  opcode;
  logic        se;
  logic        m;
  logic [15:0] p_key;
  logic [15:0] dlid;
  logic [3:0]  sl;
  logic [23:0] dest_qpn;
  logic [23:0] psn;
  logic [12:0] length;
  logic [1:0]  pad;
  logic [12:0] rounded;
  logic        header_aged;
  logic        frame_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_valid <= 1'b0;
      header_aged <= 1'b0;
    end else if (take_entry && !send_marker) begin
      header_valid <= 1'b1;
      header_aged <= 1'b0;
    end else begin
      header_aged <= header_valid;
      if (frame_start) begin
        header_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_entry && !send_marker) begin
      opcode <= send_opcode;
      se <= send_se;
      m <= send_m;
      p_key <= send_p_key;
      dlid <= send_dlid;
      sl <= send_sl;
      dest_qpn <= send_ib_dest_qpn;
      psn <= send_ib_psn;
      length <= send_byte_count;
      pad <= 2'd0 - send_byte_count[1:0];
    end
  end

  assign rounded = length + {11'd0, pad};

  // frame geometry, bytes counted from the LRH
  logic [12:0] frame_bytes;
  logic [12:0] end_bytes;
  logic [12:0] icrc_bytes;
  logic [12:2] vcrc_bytes;
  logic [8:0]  body_rows;
  logic [8:0]  plan_last_word;
  logic [3:0]  plan_frame_empty;
  logic [8:0]  plan_body_words;
  logic [8:0]  plan_end_word;
  logic [3:0]  plan_end_lane;
  logic [8:0]  plan_crc_word;
  logic [3:0]  plan_crc_empty;
  logic [8:0]  plan_icrc_word;
  logic [1:0]  plan_icrc_lane;
  logic [8:0]  plan_vcrc_word;
  logic [1:0]  plan_vcrc_lane;
  logic [10:0] plan_packet_length;

  assign frame_bytes = 13'd25 + rounded;
  assign end_bytes = 13'd20 + length;
  assign icrc_bytes = 13'd20 + rounded;
  assign vcrc_bytes = icrc_bytes[12:2] + 11'd1;
  assign body_rows = 9'((13'd19 + length) >> 4);

  always_ff @(posedge clk) begin
    plan_last_word <= frame_bytes[12:4];
    plan_frame_empty <= ~frame_bytes[3:0];
    plan_body_words <= (length == 13'd0) ? 9'd0 : body_rows;
    plan_end_word <= end_bytes[12:4];
    plan_end_lane <= end_bytes[3:0];
    plan_crc_word <= icrc_bytes[12:4] - {8'd0, (icrc_bytes[3:0] == 4'd0)};
    plan_crc_empty <= 4'd0 - icrc_bytes[3:0];
    plan_icrc_word <= icrc_bytes[12:4];
    plan_icrc_lane <= icrc_bytes[3:2];
    plan_vcrc_word <= vcrc_bytes[12:4];
    plan_vcrc_lane <= vcrc_bytes[3:2];
    plan_packet_length <= vcrc_bytes[12:2];
  end

  // packet in assembly
  logic        active;
  logic [8:0]  word;
  logic [8:0]  last_word;
  // verilator lint_off UNUSEDSIGNAL
  logic [3:0]  frame_empty;
  // verilator lint_on UNUSEDSIGNAL
  logic [8:0]  body_words;
  logic [8:0]  end_word;
  logic [3:0]  end_lane;
  logic [8:0]  crc_word;
  logic [3:0]  crc_empty;
  logic [8:0]  icrc_word;
  logic [1:0]  icrc_lane;
  logic [8:0]  vcrc_word;
  logic [1:0]  vcrc_lane;
  logic [2:0]  frames_open;
  logic        queue_room;
  logic        frame_done;
  logic        past_header;
  logic        ack;

  assign ack = (opcode == OP_SEND_LAST) || (opcode == OP_SEND_ONLY);
  // a disabled channel holds its next packet here, before the header takes
  // the configuration
  assign frame_start = !active && header_valid && header_aged && (frames_open < 3'd4) && cfg_enable;
  assign need_body = past_header && (body_words != 9'd0);
  assign emit = active && queue_room && (!need_body || body_valid);
  assign frame_done = emit && (word == last_word);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (frame_start) begin
      active <= 1'b1;
    end else if (frame_done) begin
      active <= 1'b0;
    end
  end

  logic [127:0] header_0;
  logic [31:0]  bth_tail;

  always_ff @(posedge clk) begin
    if (frame_start) begin
      past_header <= 1'b0;
    end else if (emit) begin
      past_header <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      word <= 9'd0;
      last_word <= plan_last_word;
      frame_empty <= plan_frame_empty;
      body_words <= plan_body_words;
      end_word <= plan_end_word;
      end_lane <= plan_end_lane;
      crc_word <= plan_crc_word;
      crc_empty <= plan_crc_empty;
      icrc_word <= plan_icrc_word;
      icrc_lane <= plan_icrc_lane;
      vcrc_word <= plan_vcrc_word;
      vcrc_lane <= plan_vcrc_lane;
      header_0 <= {cfg_ib_vl, 4'h0, sl, 2'b00, 2'b10, dlid, 5'd0, plan_packet_length, cfg_ib_slid, opcode, se, m, pad, 4'h0, p_key, 8'h00, dest_qpn};
      bth_tail <= {ack, 7'h00, psn};
    end else if (emit) begin
      word <= word + 9'd1;
      if (need_body) begin
        body_words <= body_words - 9'd1;
      end
    end
  end

  // word of the packet, pad and beyond zeroed
  logic [127:0] frame_word;
  logic [127:0] keep;
  logic [127:0] crc_data;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      keep[127 - 8 * j -: 8] = ((word < end_word) || ((word == end_word) && (j < 32'(end_lane)))) ? 8'hFF : 8'h00;
    end
  end

  always_comb begin
    if (word == 9'd0) begin
      frame_word = header_0;
    end else if (word == 9'd1) begin
      frame_word = {bth_tail, body_data[95:0] & keep[95:0]};
    end else begin
      frame_word = body_data & keep;
    end
    if (past_header && !need_body) begin
      frame_word[95:0] = 96'h0;
      if (word != 9'd1) begin
        frame_word[127:96] = 32'h0;
      end
    end
  end

  // icrc masking of VL and resv8a
  always_comb begin
    crc_data = frame_word;
    if (word == 9'd0) begin
      crc_data[127:124] = 4'hF;
      crc_data[31:24] = 8'hFF;
    end
  end

  logic        icrc_valid;
  logic [31:0] icrc_value;
  logic        vcrc_valid;
  logic [15:0] vcrc_partial;

  sar_crc32 u_icrc (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (emit && (word <= crc_word)),
    .in_sop   (word == 9'd0),
    .in_eop   (word == crc_word),
    .in_start (4'd0),
    .in_empty (crc_empty),
    .in_data  (crc_data),
    .crc_valid(icrc_valid),
    .crc      (icrc_value)
  );

  sar_crc16 u_vcrc (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (emit && (word <= crc_word)),
    .in_sop   (word == 9'd0),
    .in_eop   (word == crc_word),
    .in_empty (crc_empty),
    .in_data  (frame_word),
    .crc_valid(vcrc_valid),
    .crc      (vcrc_partial)
  );

  // vcrc extended over the four icrc bytes
  localparam logic [15:0] VCRC_POLY = 16'hD008;

  function automatic logic [15:0] extend(input logic [15:0] state, input logic [31:0] bytes);
    logic [15:0] value;
    value = state;
    for (int b = 0; b < 4; b++) begin
      value[7:0] = value[7:0] ^ bytes[31 - 8 * b -: 8];
      for (int k = 0; k < 8; k++) begin
        value = (value >> 1) ^ (value[0] ? VCRC_POLY : 16'h0);
      end
    end
    return value;
  endfunction

  // row i at [48 * i +: 48] is the mask of output bit i, flat for Icarus Verilog
  function automatic logic [16*48-1:0] extend_matrix();
    logic [16*48-1:0] matrix;
    logic [47:0] unit;
    logic [15:0] column;
    for (int j = 0; j < 48; j++) begin
      unit = 48'(1) << j;
      column = extend(unit[47:32], unit[31:0]);
      for (int i = 0; i < 16; i++) begin
        matrix[48 * i + j] = column[i];
      end
    end
    return matrix;
  endfunction

  localparam logic [16*48-1:0] EXTEND_MATRIX = extend_matrix();

  logic        result_ready;
  logic [31:0] icrc_wire;
  logic [15:0] vcrc_state;
  logic [15:0] vcrc_final;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_ready <= 1'b0;
    end else begin
      result_ready <= icrc_valid && vcrc_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (icrc_valid) begin
      icrc_wire <= {icrc_value[7:0], icrc_value[15:8], icrc_value[23:16], icrc_value[31:24]};
      vcrc_state <= ~vcrc_partial;
    end
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      vcrc_final[i] = ~(^(EXTEND_MATRIX[48 * i +: 48] & {vcrc_state, icrc_wire}));
    end
  end

  // delay queue, eight words
  // A packet with its VCRC ends 2 bytes past a multiple of 4, so bit 0 of the
  // unused byte count is always 0 and is not stored. Synthesis would drop the
  // constant lane and renumber the others.
  localparam int TAG_BITS = 1 + 1 + 3 + 1 + 2 + 1 + 2;
  logic [127:0]        queue_data [8];
  logic [TAG_BITS-1:0] queue_tag [8];
  logic [2:0]          queue_write;
  logic [2:0]          queue_read;
  logic [3:0]          queue_count;
  logic                queue_pop;

  assign queue_room = queue_count != 4'd8;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= 3'd0;
      queue_read <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      if (emit) begin
        queue_write <= queue_write + 3'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 3'd1;
      end
      queue_count <= queue_count + {3'd0, emit} - {3'd0, queue_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      queue_data[queue_write] <= frame_word;
      queue_tag[queue_write] <= {word == 9'd0, word == last_word, frame_empty[3:1], word == icrc_word, icrc_lane, word == vcrc_word, vcrc_lane};
    end
  end

  // crc results, four entries
  logic [47:0] result [4];
  logic [1:0]  result_write;
  logic [1:0]  result_read;
  logic [2:0]  result_count;
  logic        result_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_write <= 2'd0;
      result_read <= 2'd0;
      result_count <= 3'd0;
      frames_open <= 3'd0;
    end else begin
      if (result_ready) begin
        result_write <= result_write + 2'd1;
      end
      if (result_pop) begin
        result_read <= result_read + 2'd1;
      end
      result_count <= result_count + {2'd0, result_ready} - {2'd0, result_pop};
      frames_open <= frames_open + {2'd0, frame_start} - {2'd0, result_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (result_ready) begin
      result[result_write] <= {icrc_wire, vcrc_final[7:0], vcrc_final[15:8]};
    end
  end

  // output word with icrc and vcrc inserted
  logic [127:0] head_data;
  logic         head_sop;
  logic         head_eop;
  logic [3:1]   head_empty;
  logic         head_icrc;
  logic [1:0]   head_icrc_lane;
  logic         head_vcrc;
  logic [1:0]   head_vcrc_lane;
  logic [31:0]  head_icrc_bytes;
  logic [15:0]  head_vcrc_bytes;
  logic [127:0] insert;
  logic         head_blocked;
  logic         tx_room;

  assign head_data = queue_data[queue_read];
  assign {head_sop, head_eop, head_empty, head_icrc, head_icrc_lane, head_vcrc, head_vcrc_lane} = queue_tag[queue_read];
  assign {head_icrc_bytes, head_vcrc_bytes} = result[result_read];
  assign head_blocked = (head_icrc || head_vcrc) && (result_count == 3'd0);
  assign queue_pop = (queue_count != 4'd0) && tx_room && !head_blocked;
  assign result_pop = queue_pop && head_vcrc;

  // constant selects per lane, because a variable write offset becomes a negative
  // shift after synthesis that Verilator reads as a large one
  always_comb begin
    insert = 128'h0;
    for (int lane = 0; lane < 4; lane++) begin
      if (head_icrc && (head_icrc_lane == 2'(lane))) begin
        insert[127 - 32 * lane -: 32] = head_icrc_bytes;
      end
      if (head_vcrc && (head_vcrc_lane == 2'(lane))) begin
        insert[127 - 32 * lane -: 16] = head_vcrc_bytes;
      end
    end
  end

  // link_tx through two slots, so link_tx_ready only moves the read side
  logic [132:0] tx_slot [2];
  logic [3:1]   tx_empty;
  logic         tx_write;
  logic         tx_read;
  logic [1:0]   tx_count;
  logic         tx_pop;

  logic         tx_shown;

  // A packet started before the channel was disabled can wait behind the one on
  // link_tx, so a first word is shown only while enabled, and once shown it stays.
  assign tx_room = tx_count != 2'd2;
  assign tx_pop = link_tx_valid && link_tx_ready;
  assign link_tx_valid = (tx_count != 2'd0) && (!link_tx_sop || cfg_enable || tx_shown);
  assign {link_tx_sop, link_tx_eop, tx_empty, link_tx_data} = tx_slot[tx_read];
  assign link_tx_empty = {tx_empty, 1'b0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_write <= 1'b0;
      tx_read <= 1'b0;
      tx_count <= 2'd0;
    end else begin
      if (queue_pop) begin
        tx_write <= !tx_write;
      end
      if (tx_pop) begin
        tx_read <= !tx_read;
      end
      tx_count <= tx_count + {1'b0, queue_pop} - {1'b0, tx_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_shown <= 1'b0;
    end else begin
      tx_shown <= link_tx_valid && !link_tx_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      tx_slot[tx_write] <= {head_sop, head_eop, head_empty, head_data | insert};
    end
  end

  // flush done after every earlier packet has left
  logic pipeline_empty;

  assign pipeline_empty = !header_valid && !active && (queue_count == 4'd0) && (tx_count == 2'd0) && (frames_open == 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marking <= 1'b0;
    end else if (take_entry && send_marker) begin
      marking <= 1'b1;
    end else if (pipeline_empty && (send_report_ready || !marker_report)) begin
      marking <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_entry && send_marker) begin
      marker_row <= send_row;
      marker_report <= send_flush_done;
    end
  end

  assign send_report_valid = marking && marker_report && pipeline_empty;
  assign send_report_record = {OUT_FLUSH_DONE, marker_row, 87'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_event <= '0;
    end else begin
      stat_event <= '0;
      stat_event[EV_IB_TX] <= tx_pop && link_tx_eop;
    end
  end

endmodule
