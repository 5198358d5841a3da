module sar_channel
  import sar_pkg::*;
(
  input  logic         clk_core,
  input  logic         clk_div2,
  input  logic         clk_div4,
  input  logic         clk_div2_next,
  input  logic         clk_div4_next,
  input  logic         rst_core_n,
  input  logic         rst_div2_n,
  input  logic         rst_div4_n,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [SCAN_CHAINS_CHANNEL-1:0] scan_in,
  output logic [SCAN_CHAINS_CHANNEL-1:0] scan_out,

  input  logic [127:0] link_rx_data,
  input  logic         link_rx_valid,
  input  logic         link_rx_sop,
  input  logic         link_rx_eop,
  input  logic         link_rx_error,
  input  logic [3:0]   link_rx_empty,
  output logic         link_rx_ready,

  output logic [127:0] link_tx_data,
  output logic         link_tx_valid,
  output logic         link_tx_sop,
  output logic         link_tx_eop,
  output logic [3:0]   link_tx_empty,
  input  logic         link_tx_ready,

  input  logic [255:0] mac_rx_data,
  input  logic         mac_rx_valid,
  input  logic         mac_rx_sop,
  input  logic         mac_rx_eop,
  input  logic         mac_rx_error,
  input  logic [4:0]   mac_rx_empty,
  output logic         mac_rx_ready,

  output logic [255:0] mac_tx_data,
  output logic         mac_tx_valid,
  output logic         mac_tx_sop,
  output logic         mac_tx_eop,
  output logic [4:0]   mac_tx_empty,
  input  logic         mac_tx_ready,

  input  logic [95:0]  qp_in_record,
  input  logic         qp_in_valid,
  output logic         qp_in_ready,
  output logic [95:0]  qp_out_record,
  output logic         qp_out_valid,
  input  logic         qp_out_ready,

  input  logic [2:0]   pool_slot,
  output logic         pool_wr_valid,
  output logic [7:0]   pool_wr_addr,
  output logic [127:0] pool_wr_data,
  output logic         pool_rd_valid,
  output logic [7:0]   pool_rd_addr,
  input  logic [127:0] pool_rd_data,
  input  logic         pool_rd_data_valid,
  input  logic         pool_page_valid,
  input  logic [6:0]   pool_page,
  output logic         pool_page_take,
  output logic         pool_resv_req,
  output logic [4:0]   pool_resv_pages,
  output logic         pool_resv_oldest,
  input  logic         pool_resv_done,
  input  logic         pool_resv_grant,
  output logic         pool_acct_valid,
  output logic [2:0]   pool_acct_op,
  output logic [4:0]   pool_acct_pages,
  output logic         pool_free_valid,
  output logic [6:0]   pool_free_page,

  input  logic         cfg_enable,
  input  logic [47:0]  cfg_src_mac,
  input  logic [31:0]  cfg_src_ip,
  input  logic [7:0]   cfg_ip_ttl,
  input  logic [7:0]   cfg_ip_tos,
  input  logic [15:0]  cfg_ib_slid,
  input  logic [3:0]   cfg_ib_vl,
  output logic [STAT_EVENTS-1:0] stat_event
);

  // stitched by the flow
  assign scan_out = '0;

  // divided edges, one flip-flop behind each pin
  // The pins say whether the core edge after next is a divided edge. Once
  // registered, div*_last marks the last core cycle of a divided period and
  // div*_first, one cycle later, the first. A stretched period has core
  // cycles that are neither.
  logic div2_last;
  logic div4_last;
  logic div2_first;
  logic div4_first;

  always_ff @(posedge clk_core) begin
    div2_last <= clk_div2_next;
    div4_last <= clk_div4_next;
    div2_first <= div2_last;
    div4_first <= div4_last;
  end

  // every ready waits for all three domains
  // the flag changes only at the end of the first core cycle of a clk_div4
  // period, so divided flip-flops that read it see it steady for a full core
  // cycle before their edge
  logic domains_ready;

  always_ff @(posedge clk_core) begin
    if (div4_first) begin
      domains_ready <= rst_core_n && rst_div2_n && rst_div4_n;
    end
  end

  // channel enable, one flip-flop behind the pin
  logic enable;

  always_ff @(posedge clk_core) begin
    enable <= cfg_enable;
  end

  // pool inputs
  logic [2:0]   slot_held;
  logic [2:0]   slot_write;
  logic [127:0] read_data;
  logic         read_data_valid;
  logic         page_valid;
  logic [6:0]   page;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      read_data_valid <= 1'b0;
      page_valid <= 1'b0;
    end else begin
      read_data_valid <= pool_rd_data_valid;
      page_valid <= pool_page_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    slot_held <= pool_slot;
    read_data <= pool_rd_data;
    page <= pool_page;
  end

  // a write decided now leaves through the stage's output flip-flop and meets the
  // slot two cycles after the one held here
  assign slot_write = slot_held + 3'd2;

  // segmenter direction
  logic                   seg_lookup_valid;
  logic [23:0]            seg_lookup_qpn;
  logic                   seg_lookup_hit;
  logic [ROW_BITS-1:0]    seg_lookup_row;
  logic                   seg_mtu_4k;
  logic [23:0]            seg_roce_dest_qpn;
  logic [47:0]            seg_dst_mac;
  logic [31:0]            seg_dst_ip;
  logic [15:0]            seg_udp_src_port;
  logic [15:0]            seg_p_key;
  logic [23:0]            seg_ib_expected_psn;
  logic [23:0]            seg_roce_next_psn;
  logic                   seg_update_valid;
  logic [ROW_BITS-1:0]    seg_update_row;
  logic [23:0]            seg_update_ib_expected_psn;
  logic [23:0]            seg_update_roce_next_psn;

  logic                   desc_valid;
  logic                   desc_ready;
  logic                   desc_report;
  logic [4:0]             desc_row;
  logic [12:0]            desc_length;
  logic [7:0]             desc_opcode;
  logic                   desc_se;
  logic                   desc_m;
  logic [23:0]            desc_ib_psn;
  logic [23:0]            desc_expected_psn;
  logic [23:0]            desc_roce_psn;
  logic                   desc_mtu_4k;
  logic [15:0]            desc_p_key;
  logic [23:0]            desc_roce_dest_qpn;
  logic [47:0]            desc_dst_mac;
  logic [31:0]            desc_dst_ip;
  logic [15:0]            desc_udp_src_port;
  logic                   ib_payload_valid;
  logic                   ib_payload_ready;
  logic                   ib_payload_sop;
  logic                   ib_payload_eop;
  logic [3:0]             ib_payload_empty;
  logic [127:0]           ib_payload_data;
  logic                   verdict_valid;
  logic                   verdict_ready;
  logic                   verdict_ok;
  logic [STAT_EVENTS-1:0] ib_parser_events;

  sar_ib_parser u_ib_parser (
    .clk                       (clk_core),
    .rst_n                     (rst_core_n),
    .domains_ready             (domains_ready),
    .cfg_enable                (enable),
    .link_rx_valid             (link_rx_valid),
    .link_rx_ready             (link_rx_ready),
    .link_rx_sop               (link_rx_sop),
    .link_rx_eop               (link_rx_eop),
    .link_rx_error             (link_rx_error),
    .link_rx_empty             (link_rx_empty),
    .link_rx_data              (link_rx_data),
    .seg_lookup_valid          (seg_lookup_valid),
    .seg_lookup_qpn            (seg_lookup_qpn),
    .seg_lookup_hit            (seg_lookup_hit),
    .seg_lookup_row            (seg_lookup_row),
    .seg_mtu_4k                (seg_mtu_4k),
    .seg_roce_dest_qpn         (seg_roce_dest_qpn),
    .seg_dst_mac               (seg_dst_mac),
    .seg_dst_ip                (seg_dst_ip),
    .seg_udp_src_port          (seg_udp_src_port),
    .seg_p_key                 (seg_p_key),
    .seg_ib_expected_psn       (seg_ib_expected_psn),
    .seg_roce_next_psn         (seg_roce_next_psn),
    .seg_update_valid          (seg_update_valid),
    .seg_update_row            (seg_update_row),
    .seg_update_ib_expected_psn(seg_update_ib_expected_psn),
    .seg_update_roce_next_psn  (seg_update_roce_next_psn),
    .desc_valid                (desc_valid),
    .desc_ready                (desc_ready),
    .desc_report               (desc_report),
    .desc_row                  (desc_row),
    .desc_length               (desc_length),
    .desc_opcode               (desc_opcode),
    .desc_se                   (desc_se),
    .desc_m                    (desc_m),
    .desc_ib_psn               (desc_ib_psn),
    .desc_expected_psn         (desc_expected_psn),
    .desc_roce_psn             (desc_roce_psn),
    .desc_mtu_4k               (desc_mtu_4k),
    .desc_p_key                (desc_p_key),
    .desc_roce_dest_qpn        (desc_roce_dest_qpn),
    .desc_dst_mac              (desc_dst_mac),
    .desc_dst_ip               (desc_dst_ip),
    .desc_udp_src_port         (desc_udp_src_port),
    .payload_valid             (ib_payload_valid),
    .payload_ready             (ib_payload_ready),
    .payload_sop               (ib_payload_sop),
    .payload_eop               (ib_payload_eop),
    .payload_empty             (ib_payload_empty),
    .payload_data              (ib_payload_data),
    .verdict_valid             (verdict_valid),
    .verdict_ready             (verdict_ready),
    .verdict_ok                (verdict_ok),
    .stat_event                (ib_parser_events)
  );

  logic                   piece_valid;
  logic                   piece_ready;
  logic [7:0]             piece_opcode;
  logic                   piece_se;
  logic                   piece_m;
  logic                   piece_ack;
  logic [1:0]             piece_pad;
  logic [12:0]            piece_length;
  logic                   piece_last;
  logic [23:0]            piece_psn;
  logic [15:0]            piece_p_key;
  logic [23:0]            piece_dest_qpn;
  logic [47:0]            piece_dst_mac;
  logic [31:0]            piece_dst_ip;
  logic [15:0]            piece_udp_src_port;
  logic                   piece_data_valid;
  logic                   piece_data_ready;
  logic                   piece_data_sop;
  logic                   piece_data_eop;
  logic [3:0]             piece_data_empty;
  logic [127:0]           piece_data;
  logic                   stomp_valid;
  logic                   stomp_ready;
  logic                   stomp;
  logic                   seg_report_valid;
  logic                   seg_report_ready;
  logic [95:0]            seg_report_record;
  logic [STAT_EVENTS-1:0] segmenter_events;

  sar_segmenter u_segmenter (
    .clk               (clk_core),
    .rst_n             (rst_core_n),
    .desc_valid        (desc_valid),
    .desc_ready        (desc_ready),
    .desc_report       (desc_report),
    .desc_row          (desc_row),
    .desc_length       (desc_length),
    .desc_opcode       (desc_opcode),
    .desc_se           (desc_se),
    .desc_m            (desc_m),
    .desc_ib_psn       (desc_ib_psn),
    .desc_expected_psn (desc_expected_psn),
    .desc_roce_psn     (desc_roce_psn),
    .desc_mtu_4k       (desc_mtu_4k),
    .desc_p_key        (desc_p_key),
    .desc_roce_dest_qpn(desc_roce_dest_qpn),
    .desc_dst_mac      (desc_dst_mac),
    .desc_dst_ip       (desc_dst_ip),
    .desc_udp_src_port (desc_udp_src_port),
    .payload_valid     (ib_payload_valid),
    .payload_ready     (ib_payload_ready),
    .payload_sop       (ib_payload_sop),
    .payload_eop       (ib_payload_eop),
    .payload_empty     (ib_payload_empty),
    .payload_data      (ib_payload_data),
    .verdict_valid     (verdict_valid),
    .verdict_ready     (verdict_ready),
    .verdict_ok        (verdict_ok),
    .piece_valid       (piece_valid),
    .piece_ready       (piece_ready),
    .piece_opcode      (piece_opcode),
    .piece_se          (piece_se),
    .piece_m           (piece_m),
    .piece_ack         (piece_ack),
    .piece_pad         (piece_pad),
    .piece_length      (piece_length),
    .piece_last        (piece_last),
    .piece_psn         (piece_psn),
    .piece_p_key       (piece_p_key),
    .piece_dest_qpn    (piece_dest_qpn),
    .piece_dst_mac     (piece_dst_mac),
    .piece_dst_ip      (piece_dst_ip),
    .piece_udp_src_port(piece_udp_src_port),
    .data_valid        (piece_data_valid),
    .data_ready        (piece_data_ready),
    .data_sop          (piece_data_sop),
    .data_eop          (piece_data_eop),
    .data_empty        (piece_data_empty),
    .data_data         (piece_data),
    .stomp_valid       (stomp_valid),
    .stomp_ready       (stomp_ready),
    .stomp             (stomp),
    .seg_report_valid  (seg_report_valid),
    .seg_report_ready  (seg_report_ready),
    .seg_report_record (seg_report_record),
    .stat_event        (segmenter_events)
  );

  logic [STAT_EVENTS-1:0] builder_events;

  sar_roce_builder u_roce_builder (
    .clk_core          (clk_core),
    .clk_div2          (clk_div2),
    .rst_core_n        (rst_core_n),
    .rst_div2_n        (rst_div2_n),
    .div2_first        (div2_first),
    .domains_ready     (domains_ready),
    .cfg_src_mac       (cfg_src_mac),
    .cfg_src_ip        (cfg_src_ip),
    .cfg_ip_ttl        (cfg_ip_ttl),
    .cfg_ip_tos        (cfg_ip_tos),
    .piece_valid       (piece_valid),
    .piece_ready       (piece_ready),
    .piece_opcode      (piece_opcode),
    .piece_se          (piece_se),
    .piece_m           (piece_m),
    .piece_ack         (piece_ack),
    .piece_pad         (piece_pad),
    .piece_length      (piece_length),
    .piece_last        (piece_last),
    .piece_psn         (piece_psn),
    .piece_p_key       (piece_p_key),
    .piece_dest_qpn    (piece_dest_qpn),
    .piece_dst_mac     (piece_dst_mac),
    .piece_dst_ip      (piece_dst_ip),
    .piece_udp_src_port(piece_udp_src_port),
    .data_valid        (piece_data_valid),
    .data_ready        (piece_data_ready),
    .data_sop          (piece_data_sop),
    .data_eop          (piece_data_eop),
    .data_empty        (piece_data_empty),
    .data_data         (piece_data),
    .stomp_valid       (stomp_valid),
    .stomp_ready       (stomp_ready),
    .stomp             (stomp),
    .mac_tx_valid      (mac_tx_valid),
    .mac_tx_ready      (mac_tx_ready),
    .mac_tx_sop        (mac_tx_sop),
    .mac_tx_eop        (mac_tx_eop),
    .mac_tx_empty      (mac_tx_empty),
    .mac_tx_data       (mac_tx_data),
    .stat_event        (builder_events)
  );

  // reassembly gearbox and parser
  logic         down_valid;
  logic         down_ready;
  logic         down_sop;
  logic         down_eop;
  logic         down_error;
  logic [3:0]   down_empty;
  logic [127:0] down_data;

  sar_gearbox_down u_gearbox_down (
    .clk_core     (clk_core),
    .clk_div2     (clk_div2),
    .rst_core_n   (rst_core_n),
    .rst_div2_n   (rst_div2_n),
    .div2_first   (div2_first),
    .domains_ready(domains_ready),
    .cfg_enable   (enable),
    .in_valid     (mac_rx_valid),
    .in_ready     (mac_rx_ready),
    .in_sop       (mac_rx_sop),
    .in_eop       (mac_rx_eop),
    .in_error     (mac_rx_error),
    .in_empty     (mac_rx_empty),
    .in_data      (mac_rx_data),
    .out_valid    (down_valid),
    .out_ready    (down_ready),
    .out_sop      (down_sop),
    .out_eop      (down_eop),
    .out_error    (down_error),
    .out_empty    (down_empty),
    .out_data     (down_data)
  );

  logic                reasm_lookup_valid;
  logic [23:0]         reasm_lookup_qpn;
  logic                reasm_lookup_hit;
  logic [ROW_BITS-1:0] reasm_lookup_row;
  logic                flush_req_valid;
  logic [ROW_BITS-1:0] flush_req_row;
  logic                flush_req_ready;
  logic                hdr_room;
  logic                marker_room;
  logic                hdr_valid;
  logic                hdr_flush;
  logic [ROW_BITS-1:0] hdr_row;
  logic [23:0]         hdr_psn;
  logic                hdr_start;
  logic                hdr_end;
  logic                hdr_se;
  logic                hdr_m;
  logic [12:0]         hdr_length;
  logic [4:0]          hdr_pages;
  logic                end_valid;
  logic                end_frame_ok;
  logic                end_icrc_ok;
  logic                payload_room;
  logic                payload_valid;
  logic [127:0]        payload_data;
  logic                payload_last;
  logic                roce_rx_event;
  logic                roce_parser_unknown;

  sar_roce_parser u_roce_parser (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .domains_ready     (domains_ready),
    .enable            (enable),
    .down_valid        (down_valid),
    .down_data         (down_data),
    .down_sop          (down_sop),
    .down_eop          (down_eop),
    .down_empty        (down_empty),
    .down_error        (down_error),
    .down_ready        (down_ready),
    .reasm_lookup_valid(reasm_lookup_valid),
    .reasm_lookup_qpn  (reasm_lookup_qpn),
    .reasm_lookup_hit  (reasm_lookup_hit),
    .reasm_lookup_row  (reasm_lookup_row),
    .flush_req_valid   (flush_req_valid),
    .flush_req_row     (flush_req_row),
    .flush_req_ready   (flush_req_ready),
    .hdr_room          (hdr_room),
    .marker_room       (marker_room),
    .hdr_valid         (hdr_valid),
    .hdr_flush         (hdr_flush),
    .hdr_row           (hdr_row),
    .hdr_psn           (hdr_psn),
    .hdr_start         (hdr_start),
    .hdr_end           (hdr_end),
    .hdr_se            (hdr_se),
    .hdr_m             (hdr_m),
    .hdr_length        (hdr_length),
    .hdr_pages         (hdr_pages),
    .end_valid         (end_valid),
    .end_frame_ok      (end_frame_ok),
    .end_icrc_ok       (end_icrc_ok),
    .payload_room      (payload_room),
    .payload_valid     (payload_valid),
    .payload_data      (payload_data),
    .payload_last      (payload_last),
    .stat_roce_rx      (roce_rx_event),
    .stat_unknown      (roce_parser_unknown)
  );

  // qp contexts
  logic                rec_valid;
  logic [95:0]         rec_record;
  logic                rec_ready;
  logic                table_report_valid;
  logic [95:0]         table_report_record;
  logic                table_report_ready;
  logic                reasm_read_valid;
  logic [ROW_BITS-1:0] reasm_read_row;
  logic                reasm_row_valid;
  logic [23:0]         reasm_expected_psn;
  logic [23:0]         reasm_ib_next_psn;
  logic [15:0]         reasm_dlid;
  logic [3:0]          reasm_sl;
  logic [23:0]         reasm_ib_dest_qpn;
  logic [15:0]         reasm_p_key;
  logic                reasm_update_valid;
  logic [ROW_BITS-1:0] reasm_update_row;
  logic [23:0]         reasm_update_expected_psn;
  logic [23:0]         reasm_update_ib_next_psn;
  logic                flush_done_valid;
  logic [ROW_BITS-1:0] flush_done_row;

  sar_qp_table u_qp_table (
    .clk_core                  (clk_core),
    .rst_core_n                (rst_core_n),
    .scan_en                   (scan_en),
    .rec_valid                 (rec_valid),
    .rec_record                (rec_record),
    .rec_ready                 (rec_ready),
    .table_report_valid        (table_report_valid),
    .table_report_record       (table_report_record),
    .table_report_ready        (table_report_ready),
    .seg_lookup_valid          (seg_lookup_valid),
    .seg_lookup_qpn            (seg_lookup_qpn),
    .seg_lookup_hit            (seg_lookup_hit),
    .seg_lookup_row            (seg_lookup_row),
    .seg_mtu_4k                (seg_mtu_4k),
    .seg_roce_dest_qpn         (seg_roce_dest_qpn),
    .seg_dst_mac               (seg_dst_mac),
    .seg_dst_ip                (seg_dst_ip),
    .seg_udp_src_port          (seg_udp_src_port),
    .seg_p_key                 (seg_p_key),
    .seg_ib_expected_psn       (seg_ib_expected_psn),
    .seg_roce_next_psn         (seg_roce_next_psn),
    .seg_update_valid          (seg_update_valid),
    .seg_update_row            (seg_update_row),
    .seg_update_ib_expected_psn(seg_update_ib_expected_psn),
    .seg_update_roce_next_psn  (seg_update_roce_next_psn),
    .reasm_lookup_valid        (reasm_lookup_valid),
    .reasm_lookup_qpn          (reasm_lookup_qpn),
    .reasm_lookup_hit          (reasm_lookup_hit),
    .reasm_lookup_row          (reasm_lookup_row),
    .reasm_read_valid          (reasm_read_valid),
    .reasm_read_row            (reasm_read_row),
    .reasm_row_valid           (reasm_row_valid),
    .reasm_expected_psn        (reasm_expected_psn),
    .reasm_ib_next_psn         (reasm_ib_next_psn),
    .reasm_dlid                (reasm_dlid),
    .reasm_sl                  (reasm_sl),
    .reasm_ib_dest_qpn         (reasm_ib_dest_qpn),
    .reasm_p_key               (reasm_p_key),
    .reasm_update_valid        (reasm_update_valid),
    .reasm_update_row          (reasm_update_row),
    .reasm_update_expected_psn (reasm_update_expected_psn),
    .reasm_update_ib_next_psn  (reasm_update_ib_next_psn),
    .flush_req_valid           (flush_req_valid),
    .flush_req_row             (flush_req_row),
    .flush_req_ready           (flush_req_ready),
    .flush_done_valid          (flush_done_valid),
    .flush_done_row            (flush_done_row)
  );

  // staging and decisions
  logic                head_valid;
  logic                head_flush;
  logic [ROW_BITS-1:0] head_row;
  logic [23:0]         head_psn;
  logic                head_start;
  logic                head_end;
  logic                head_se;
  logic                head_m;
  logic [12:0]         head_length;
  logic                head_granted;
  logic                head_oldest;
  logic [4:0]          head_reserved;
  logic [4:0]          head_taken;
  logic [111:0]        head_pages;
  logic                head_frame_ok;
  logic                head_icrc_ok;
  logic                head_pop;
  logic                action_room;
  logic                release_room;
  logic                push_room;
  logic                check_busy;
  logic                row_read_valid;
  logic [ROW_BITS-1:0] row_read_row;
  logic                row_open;
  logic                row_starts;
  logic                row_in_message;
  logic [4:0]          row_page_count;
  logic [111:0]        row_pages;
  logic                action_valid;
  logic [ROW_BITS-1:0] action_row;
  logic                action_commit;
  logic                action_close;
  logic                action_flush;
  logic                action_oldest;
  logic [4:0]          action_reserved;
  logic [4:0]          action_taken;
  logic                row_write_valid;
  logic                row_write_open;
  logic                row_write_starts;
  logic                row_write_in_message;
  logic [4:0]          row_write_page_count;
  logic [111:0]        row_write_pages;
  logic                release_valid;
  logic [4:0]          release_count;
  logic [111:0]        release_pages;
  logic                push_valid;
  logic [ROW_BITS-1:0] push_row;
  logic [12:0]         push_byte_count;
  logic [7:0]          push_opcode;
  logic                push_se;
  logic                push_m;
  logic [15:0]         push_p_key;
  logic [15:0]         push_dlid;
  logic [3:0]          push_sl;
  logic [23:0]         push_ib_dest_qpn;
  logic [23:0]         push_ib_psn;
  logic                push_marker;
  logic [4:0]          push_page_count;
  logic [111:0]        push_pages;

  logic                stage_free_valid;
  logic [6:0]          stage_free_page;
  logic                stage_free_ready;
  logic                send_valid;
  logic                send_ready;
  logic [ROW_BITS-1:0] send_row;
  logic [12:0]         send_byte_count;
  logic [7:0]          send_opcode;
  logic                send_se;
  logic                send_m;
  logic [15:0]         send_p_key;
  logic [15:0]         send_dlid;
  logic [3:0]          send_sl;
  logic [23:0]         send_ib_dest_qpn;
  logic [23:0]         send_ib_psn;
  logic                send_flush_done;
  logic                send_marker;
  logic [4:0]          send_page_count;
  logic [111:0]        send_pages;

  sar_stage u_stage (
    .clk_core            (clk_core),
    .rst_core_n          (rst_core_n),
    .scan_en             (scan_en),
    .hdr_room            (hdr_room),
    .hdr_valid           (hdr_valid),
    .hdr_flush           (hdr_flush),
    .hdr_row             (hdr_row),
    .hdr_psn             (hdr_psn),
    .hdr_start           (hdr_start),
    .hdr_end             (hdr_end),
    .hdr_se              (hdr_se),
    .hdr_m               (hdr_m),
    .hdr_length          (hdr_length),
    .hdr_pages           (hdr_pages),
    .end_valid           (end_valid),
    .end_frame_ok        (end_frame_ok),
    .end_icrc_ok         (end_icrc_ok),
    .payload_room        (payload_room),
    .payload_valid       (payload_valid),
    .payload_data        (payload_data),
    .payload_last        (payload_last),
    .slot_write          (slot_write),
    .wr_valid            (pool_wr_valid),
    .wr_addr             (pool_wr_addr),
    .wr_data             (pool_wr_data),
    .page_valid          (page_valid),
    .page                (page),
    .page_take           (pool_page_take),
    .resv_req            (pool_resv_req),
    .resv_pages          (pool_resv_pages),
    .resv_oldest         (pool_resv_oldest),
    .resv_done           (pool_resv_done),
    .resv_grant          (pool_resv_grant),
    .acct_valid          (pool_acct_valid),
    .acct_op             (pool_acct_op),
    .acct_pages          (pool_acct_pages),
    .free_valid          (stage_free_valid),
    .free_page           (stage_free_page),
    .free_ready          (stage_free_ready),
    .send_valid          (send_valid),
    .send_ready          (send_ready),
    .send_row            (send_row),
    .send_byte_count     (send_byte_count),
    .send_opcode         (send_opcode),
    .send_se             (send_se),
    .send_m              (send_m),
    .send_p_key          (send_p_key),
    .send_dlid           (send_dlid),
    .send_sl             (send_sl),
    .send_ib_dest_qpn    (send_ib_dest_qpn),
    .send_ib_psn         (send_ib_psn),
    .send_flush_done     (send_flush_done),
    .send_marker         (send_marker),
    .send_page_count     (send_page_count),
    .send_pages          (send_pages),
    .head_valid          (head_valid),
    .head_flush          (head_flush),
    .head_row            (head_row),
    .head_psn            (head_psn),
    .head_start          (head_start),
    .head_end            (head_end),
    .head_se             (head_se),
    .head_m              (head_m),
    .head_length         (head_length),
    .head_granted        (head_granted),
    .head_oldest         (head_oldest),
    .head_reserved       (head_reserved),
    .head_taken          (head_taken),
    .head_pages          (head_pages),
    .head_frame_ok       (head_frame_ok),
    .head_icrc_ok        (head_icrc_ok),
    .head_pop            (head_pop),
    .action_room         (action_room),
    .release_room        (release_room),
    .push_room           (push_room),
    .marker_room         (marker_room),
    .marker_create       (flush_req_ready),
    .check_busy          (check_busy),
    .row_read_valid      (row_read_valid),
    .row_read_row        (row_read_row),
    .row_open            (row_open),
    .row_starts          (row_starts),
    .row_in_message      (row_in_message),
    .row_page_count      (row_page_count),
    .row_pages           (row_pages),
    .action_valid        (action_valid),
    .action_row          (action_row),
    .action_commit       (action_commit),
    .action_close        (action_close),
    .action_flush        (action_flush),
    .action_oldest       (action_oldest),
    .action_reserved     (action_reserved),
    .action_taken        (action_taken),
    .row_write_valid     (row_write_valid),
    .row_write_open      (row_write_open),
    .row_write_starts    (row_write_starts),
    .row_write_in_message(row_write_in_message),
    .row_write_page_count(row_write_page_count),
    .row_write_pages     (row_write_pages),
    .release_valid       (release_valid),
    .release_count       (release_count),
    .release_pages       (release_pages),
    .push_valid          (push_valid),
    .push_row            (push_row),
    .push_byte_count     (push_byte_count),
    .push_opcode         (push_opcode),
    .push_se             (push_se),
    .push_m              (push_m),
    .push_p_key          (push_p_key),
    .push_dlid           (push_dlid),
    .push_sl             (push_sl),
    .push_ib_dest_qpn    (push_ib_dest_qpn),
    .push_ib_psn         (push_ib_psn),
    .push_marker         (push_marker),
    .push_page_count     (push_page_count),
    .push_pages          (push_pages)
  );

  logic drop_report_valid;
  logic [95:0] drop_report_record;
  logic drop_report_ready;
  logic drop_order_event;
  logic drop_duplicate_event;
  logic drop_icrc_event;
  logic drop_space_event;
  logic check_unknown;

  sar_psn_check u_psn_check (
    .clk_core                 (clk_core),
    .rst_core_n               (rst_core_n),
    .enable                   (enable),
    .head_valid               (head_valid),
    .head_flush               (head_flush),
    .head_row                 (head_row),
    .head_psn                 (head_psn),
    .head_start               (head_start),
    .head_end                 (head_end),
    .head_se                  (head_se),
    .head_m                   (head_m),
    .head_length              (head_length),
    .head_granted             (head_granted),
    .head_oldest              (head_oldest),
    .head_reserved            (head_reserved),
    .head_taken               (head_taken),
    .head_pages               (head_pages),
    .head_frame_ok            (head_frame_ok),
    .head_icrc_ok             (head_icrc_ok),
    .head_pop                 (head_pop),
    .action_room              (action_room),
    .release_room             (release_room),
    .push_room                (push_room),
    .check_busy               (check_busy),
    .reasm_read_valid         (reasm_read_valid),
    .reasm_read_row           (reasm_read_row),
    .reasm_row_valid          (reasm_row_valid),
    .reasm_expected_psn       (reasm_expected_psn),
    .reasm_ib_next_psn        (reasm_ib_next_psn),
    .reasm_dlid               (reasm_dlid),
    .reasm_sl                 (reasm_sl),
    .reasm_ib_dest_qpn        (reasm_ib_dest_qpn),
    .reasm_p_key              (reasm_p_key),
    .reasm_update_valid       (reasm_update_valid),
    .reasm_update_row         (reasm_update_row),
    .reasm_update_expected_psn(reasm_update_expected_psn),
    .reasm_update_ib_next_psn (reasm_update_ib_next_psn),
    .row_read_valid           (row_read_valid),
    .row_read_row             (row_read_row),
    .row_open                 (row_open),
    .row_starts               (row_starts),
    .row_in_message           (row_in_message),
    .row_page_count           (row_page_count),
    .row_pages                (row_pages),
    .action_valid             (action_valid),
    .action_row               (action_row),
    .action_commit            (action_commit),
    .action_close             (action_close),
    .action_flush             (action_flush),
    .action_oldest            (action_oldest),
    .action_reserved          (action_reserved),
    .action_taken             (action_taken),
    .row_write_valid          (row_write_valid),
    .row_write_open           (row_write_open),
    .row_write_starts         (row_write_starts),
    .row_write_in_message     (row_write_in_message),
    .row_write_page_count     (row_write_page_count),
    .row_write_pages          (row_write_pages),
    .release_valid            (release_valid),
    .release_count            (release_count),
    .release_pages            (release_pages),
    .push_valid               (push_valid),
    .push_row                 (push_row),
    .push_byte_count          (push_byte_count),
    .push_opcode              (push_opcode),
    .push_se                  (push_se),
    .push_m                   (push_m),
    .push_p_key               (push_p_key),
    .push_dlid                (push_dlid),
    .push_sl                  (push_sl),
    .push_ib_dest_qpn         (push_ib_dest_qpn),
    .push_ib_psn              (push_ib_psn),
    .push_marker              (push_marker),
    .push_page_count          (push_page_count),
    .push_pages               (push_pages),
    .drop_report_valid        (drop_report_valid),
    .drop_report_record       (drop_report_record),
    .drop_report_ready        (drop_report_ready),
    .stat_drop_order          (drop_order_event),
    .stat_drop_duplicate      (drop_duplicate_event),
    .stat_drop_icrc           (drop_icrc_event),
    .stat_drop_space          (drop_space_event),
    .stat_unknown             (check_unknown)
  );

  // page release, the sender first
  logic       sender_free_valid;
  logic [6:0] sender_free_page;

  assign stage_free_ready = !sender_free_valid;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      pool_free_valid <= 1'b0;
    end else begin
      pool_free_valid <= sender_free_valid || stage_free_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    pool_free_page <= sender_free_valid ? sender_free_page : stage_free_page;
  end

  // sender
  logic                   send_report_valid;
  logic                   send_report_ready;
  logic [95:0]            send_report_record;
  logic [STAT_EVENTS-1:0] sender_events;

  sar_ib_sender #(
    .READ_BANK_OFFSET(3),
    .READ_LATENCY    (5)
  ) u_ib_sender (
    .clk               (clk_core),
    .rst_n             (rst_core_n),
    .domains_ready     (domains_ready),
    .cfg_enable        (enable),
    .cfg_ib_vl         (cfg_ib_vl),
    .cfg_ib_slid       (cfg_ib_slid),
    .send_valid        (send_valid),
    .send_ready        (send_ready),
    .send_row          (send_row),
    .send_byte_count   (send_byte_count),
    .send_opcode       (send_opcode),
    .send_se           (send_se),
    .send_m            (send_m),
    .send_p_key        (send_p_key),
    .send_dlid         (send_dlid),
    .send_sl           (send_sl),
    .send_ib_dest_qpn  (send_ib_dest_qpn),
    .send_ib_psn       (send_ib_psn),
    .send_flush_done   (send_flush_done),
    .send_marker       (send_marker),
    .send_page_count   (send_page_count),
    .send_pages        (send_pages),
    .pool_slot         (slot_held),
    .pool_rd_valid     (pool_rd_valid),
    .pool_rd_addr      (pool_rd_addr),
    .pool_rd_data      (read_data),
    .pool_rd_data_valid(read_data_valid),
    .pool_free_valid   (sender_free_valid),
    .pool_free_page    (sender_free_page),
    .link_tx_valid     (link_tx_valid),
    .link_tx_ready     (link_tx_ready),
    .link_tx_sop       (link_tx_sop),
    .link_tx_eop       (link_tx_eop),
    .link_tx_empty     (link_tx_empty),
    .link_tx_data      (link_tx_data),
    .send_report_valid (send_report_valid),
    .send_report_ready (send_report_ready),
    .send_report_record(send_report_record),
    .stat_event        (sender_events)
  );

  // a flush completes when its FLUSH_DONE record is taken
  assign flush_done_valid = send_report_valid && send_report_ready;
  assign flush_done_row = send_report_record[91:87];

  // qp records on clk_div4
  sar_qp_records u_qp_records (
    .clk_core           (clk_core),
    .clk_div4           (clk_div4),
    .rst_core_n         (rst_core_n),
    .rst_div4_n         (rst_div4_n),
    .div4_first         (div4_first),
    .domains_ready      (domains_ready),
    .qp_in_record       (qp_in_record),
    .qp_in_valid        (qp_in_valid),
    .qp_in_ready        (qp_in_ready),
    .rec_valid          (rec_valid),
    .rec_ready          (rec_ready),
    .rec_record         (rec_record),
    .table_report_valid (table_report_valid),
    .table_report_ready (table_report_ready),
    .table_report_record(table_report_record),
    .drop_report_valid  (drop_report_valid),
    .drop_report_ready  (drop_report_ready),
    .drop_report_record (drop_report_record),
    .seg_report_valid   (seg_report_valid),
    .seg_report_ready   (seg_report_ready),
    .seg_report_record  (seg_report_record),
    .send_report_valid  (send_report_valid),
    .send_report_ready  (send_report_ready),
    .send_report_record (send_report_record),
    .qp_out_record      (qp_out_record),
    .qp_out_valid       (qp_out_valid),
    .qp_out_ready       (qp_out_ready)
  );

  // event counters, unknown drops can come from three units in one cycle
  logic [1:0]             unknown_now;
  logic [2:0]             unknown_backlog;
  logic [STAT_EVENTS-1:0] event_merge;

  assign unknown_now = 2'(ib_parser_events[EV_UNKNOWN]) + 2'(roce_parser_unknown) + 2'(check_unknown);

  always_comb begin
    event_merge = ib_parser_events | segmenter_events | builder_events | sender_events;
    event_merge[EV_ROCE_RX] = roce_rx_event;
    event_merge[EV_DROP_ORDER] = drop_order_event;
    event_merge[EV_DROP_DUPLICATE] = drop_duplicate_event;
    event_merge[EV_DROP_ICRC] = drop_icrc_event;
    event_merge[EV_DROP_SPACE] = drop_space_event;
    event_merge[EV_UNKNOWN] = (unknown_backlog != 3'd0) || (unknown_now != 2'd0);
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      unknown_backlog <= '0;
      stat_event <= '0;
    end else begin
      unknown_backlog <= unknown_backlog + 3'(unknown_now) - 3'(event_merge[EV_UNKNOWN]);
      stat_event <= event_merge;
    end
  end

endmodule
