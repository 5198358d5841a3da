module sar_qp_table
  import sar_pkg::*;
(
  input  logic                clk_core,
  input  logic                rst_core_n,
  input  logic                scan_en,

  input  logic                rec_valid,
  input  logic [95:0]         rec_record,
  output logic                rec_ready,

  output logic                table_report_valid,
  output logic [95:0]         table_report_record,
  input  logic                table_report_ready,

  input  logic                seg_lookup_valid,
  input  logic [23:0]         seg_lookup_qpn,
  output logic                seg_lookup_hit,
  output logic [ROW_BITS-1:0] seg_lookup_row,
  output logic                seg_mtu_4k,
  output logic [23:0]         seg_roce_dest_qpn,
  output logic [47:0]         seg_dst_mac,
  output logic [31:0]         seg_dst_ip,
  output logic [15:0]         seg_udp_src_port,
  output logic [15:0]         seg_p_key,
  output logic [23:0]         seg_ib_expected_psn,
  output logic [23:0]         seg_roce_next_psn,
  input  logic                seg_update_valid,
  input  logic [ROW_BITS-1:0] seg_update_row,
  input  logic [23:0]         seg_update_ib_expected_psn,
  input  logic [23:0]         seg_update_roce_next_psn,

  input  logic                reasm_lookup_valid,
  input  logic [23:0]         reasm_lookup_qpn,
  output logic                reasm_lookup_hit,
  output logic [ROW_BITS-1:0] reasm_lookup_row,

  input  logic                reasm_read_valid,
  input  logic [ROW_BITS-1:0] reasm_read_row,
  output logic                reasm_row_valid,
  output logic [23:0]         reasm_expected_psn,
  output logic [23:0]         reasm_ib_next_psn,
  output logic [15:0]         reasm_dlid,
  output logic [3:0]          reasm_sl,
  output logic [23:0]         reasm_ib_dest_qpn,
  output logic [15:0]         reasm_p_key,
  input  logic                reasm_update_valid,
  input  logic [ROW_BITS-1:0] reasm_update_row,
  input  logic [23:0]         reasm_update_expected_psn,
  input  logic [23:0]         reasm_update_ib_next_psn,

  output logic                flush_req_valid,
  output logic [ROW_BITS-1:0] flush_req_row,
  input  logic                flush_req_ready,
  input  logic                flush_done_valid,
  input  logic [ROW_BITS-1:0] flush_done_row
);

  localparam int GROUPS = 6;
  localparam int G_KEYS = 0;
  localparam int G_ROCE_ADDR = 1;
  localparam int G_ROCE_QP = 2;
  localparam int G_IB_ADDR = 3;
  localparam int G_SEG_PSN = 4;
  localparam int G_REASM_PSN = 5;

  // row storage
  logic [QP_COUNT-1:0] row_valid;
  logic [QP_COUNT-1:0] row_flushing;
  logic [QP_COUNT-1:0] flush_pending;
  logic                mtu_4k [QP_COUNT];
  logic [23:0]         ib_local_qpn [QP_COUNT];
  logic [23:0]         roce_local_qpn [QP_COUNT];
  logic [47:0]         dst_mac [QP_COUNT];
  logic [31:0]         dst_ip [QP_COUNT];
  logic [23:0]         roce_dest_qpn [QP_COUNT];
  logic [15:0]         udp_src_port [QP_COUNT];
  logic [15:0]         p_key [QP_COUNT];
  logic [15:0]         dlid [QP_COUNT];
  logic [3:0]          sl [QP_COUNT];
  logic [23:0]         ib_dest_qpn [QP_COUNT];
  logic [23:0]         ib_expected_psn [QP_COUNT];
  logic [23:0]         roce_next_psn [QP_COUNT];
  logic [23:0]         roce_expected_psn [QP_COUNT];
  logic [23:0]         ib_next_psn [QP_COUNT];

  // record decode
  logic [3:0]          rec_type;
  logic [4:0]          rec_row;
  logic                rec_row_exists;
  logic                rec_type_known;
  logic                rec_row_flushing;
  logic                rec_reject;
  logic                rec_defer;
  logic                rec_apply;
  logic                report_free;

  assign rec_type = rec_record[95:92];
  assign rec_row = rec_record[91:87];
  logic [QP_COUNT-1:0] rec_row_decode;

  for (genvar i = 0; i < QP_COUNT; i++) begin : g_decode
    assign rec_row_decode[i] = rec_row == 5'(i);
  end

  assign rec_row_exists = |rec_row_decode;
  assign rec_type_known = (rec_type >= REC_KEYS) && (rec_type <= REC_FLUSH);
  assign rec_row_flushing = |(rec_row_decode & row_flushing);
  assign rec_reject = !rec_row_exists || !rec_type_known || rec_row_flushing;
  assign report_free = !table_report_valid;

  // lookups in flight hold off psn records of their rows
  logic                seg_pending2_valid;
  logic [ROW_BITS-1:0] seg_pending2_row;
  logic                reasm_busy_valid;
  logic [ROW_BITS-1:0] reasm_busy_row;
  logic                seg_hazard;
  logic                reasm_hazard;

  assign seg_hazard = seg_lookup_valid
                   || (seg_lookup_hit && seg_lookup_row == rec_row[ROW_BITS-1:0])
                   || (seg_pending2_valid && seg_pending2_row == rec_row[ROW_BITS-1:0]);
  assign reasm_hazard = (reasm_read_valid && reasm_read_row == rec_row[ROW_BITS-1:0])
                     || (reasm_busy_valid && reasm_busy_row == rec_row[ROW_BITS-1:0]);
  assign rec_defer = ((rec_type == REC_SEG_PSN) && seg_hazard)
                  || ((rec_type == REC_REASM_PSN) && reasm_hazard);

  always_comb begin
    rec_ready = 1'b0;
    if (rec_reject) begin
      rec_ready = report_free;
    end else begin
      rec_ready = !rec_defer;
    end
  end

  assign rec_apply = rec_valid && rec_ready && !rec_reject;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      seg_pending2_valid <= 1'b0;
      reasm_busy_valid <= 1'b0;
    end else begin
      seg_pending2_valid <= seg_lookup_hit;
      reasm_busy_valid <= reasm_read_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    seg_pending2_row <= seg_lookup_row;
    reasm_busy_row <= reasm_read_row;
  end

  // error report
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      table_report_valid <= 1'b0;
      table_report_record <= '0;
    end else if (rec_valid && rec_ready && rec_reject) begin
      table_report_valid <= 1'b1;
      table_report_record <= {OUT_RECORD_ERROR, rec_row, rec_type, 83'd0};
    end else if (table_report_ready) begin
      table_report_valid <= 1'b0;
    end
  end

  logic                flush_load;
  logic [ROW_BITS-1:0] flush_choice;

  // row write enables
  logic [QP_COUNT-1:0] rec_row_hit;
  logic [QP_COUNT-1:0] seg_update_hit;
  logic [QP_COUNT-1:0] reasm_update_hit;
  logic [GROUPS-1:0]   rec_group;

  always_comb begin
    rec_group = '0;
    case (rec_type)
      REC_KEYS:      rec_group[G_KEYS] = 1'b1;
      REC_ROCE_ADDR: rec_group[G_ROCE_ADDR] = 1'b1;
      REC_ROCE_QP:   rec_group[G_ROCE_QP] = 1'b1;
      REC_IB_ADDR:   rec_group[G_IB_ADDR] = 1'b1;
      REC_SEG_PSN:   rec_group[G_SEG_PSN] = 1'b1;
      REC_REASM_PSN: rec_group[G_REASM_PSN] = 1'b1;
      default:       rec_group = '0;
    endcase
  end

  for (genvar i = 0; i < QP_COUNT; i++) begin : g_row
    logic [GROUPS-1:0] group_enable;
    logic [GROUPS-1:0] group_clk;

    // row fields
    logic        stored_mtu_4k;
    logic [23:0] stored_ib_local_qpn;
    logic [23:0] stored_roce_local_qpn;
    logic [47:0] stored_dst_mac;
    logic [31:0] stored_dst_ip;
    logic [23:0] stored_roce_dest_qpn;
    logic [15:0] stored_udp_src_port;
    logic [15:0] stored_p_key;
    logic [15:0] stored_dlid;
    logic [3:0]  stored_sl;
    logic [23:0] stored_ib_dest_qpn;
    logic [23:0] stored_ib_expected_psn;
    logic [23:0] stored_roce_next_psn;
    logic [23:0] stored_roce_expected_psn;
    logic [23:0] stored_ib_next_psn;

    assign mtu_4k[i] = stored_mtu_4k;
    assign ib_local_qpn[i] = stored_ib_local_qpn;
    assign roce_local_qpn[i] = stored_roce_local_qpn;
    assign dst_mac[i] = stored_dst_mac;
    assign dst_ip[i] = stored_dst_ip;
    assign roce_dest_qpn[i] = stored_roce_dest_qpn;
    assign udp_src_port[i] = stored_udp_src_port;
    assign p_key[i] = stored_p_key;
    assign dlid[i] = stored_dlid;
    assign sl[i] = stored_sl;
    assign ib_dest_qpn[i] = stored_ib_dest_qpn;
    assign ib_expected_psn[i] = stored_ib_expected_psn;
    assign roce_next_psn[i] = stored_roce_next_psn;
    assign roce_expected_psn[i] = stored_roce_expected_psn;
    assign ib_next_psn[i] = stored_ib_next_psn;

    assign rec_row_hit[i] = rec_apply && rec_row_decode[i];
    assign seg_update_hit[i] = seg_update_valid && (seg_update_row == ROW_BITS'(i));
    assign reasm_update_hit[i] = reasm_update_valid && (reasm_update_row == ROW_BITS'(i));

    assign group_enable[G_KEYS] = rec_row_hit[i] && rec_group[G_KEYS];
    assign group_enable[G_ROCE_ADDR] = rec_row_hit[i] && rec_group[G_ROCE_ADDR];
    assign group_enable[G_ROCE_QP] = rec_row_hit[i] && rec_group[G_ROCE_QP];
    assign group_enable[G_IB_ADDR] = rec_row_hit[i] && rec_group[G_IB_ADDR];
    assign group_enable[G_SEG_PSN] = (rec_row_hit[i] && rec_group[G_SEG_PSN]) || seg_update_hit[i];
    assign group_enable[G_REASM_PSN] = (rec_row_hit[i] && rec_group[G_REASM_PSN]) || reasm_update_hit[i];

    for (genvar g = 0; g < GROUPS; g++) begin : g_gate
      sar_clock_gate u_gate (
        .clk        (clk_core),
        .enable     (group_enable[g]),
        .test_enable(scan_en),
        .gated_clk  (group_clk[g])
      );
    end

    always_ff @(posedge group_clk[G_KEYS]) begin
      stored_mtu_4k <= rec_record[85];
      stored_ib_local_qpn <= rec_record[84:61];
      stored_roce_local_qpn <= rec_record[60:37];
    end

    always_ff @(posedge group_clk[G_ROCE_ADDR]) begin
      stored_dst_mac <= rec_record[86:39];
      stored_dst_ip <= rec_record[38:7];
    end

    always_ff @(posedge group_clk[G_ROCE_QP]) begin
      stored_roce_dest_qpn <= rec_record[86:63];
      stored_udp_src_port <= rec_record[62:47];
      stored_p_key <= rec_record[46:31];
    end

    always_ff @(posedge group_clk[G_IB_ADDR]) begin
      stored_dlid <= rec_record[86:71];
      stored_sl <= rec_record[70:67];
      stored_ib_dest_qpn <= rec_record[66:43];
    end

    // updates never meet a record of the same row, the record is deferred
    always_ff @(posedge group_clk[G_SEG_PSN]) begin
      if (seg_update_hit[i]) begin
        stored_ib_expected_psn <= seg_update_ib_expected_psn;
        stored_roce_next_psn <= seg_update_roce_next_psn;
      end else begin
        stored_ib_expected_psn <= rec_record[86:63];
        stored_roce_next_psn <= rec_record[62:39];
      end
    end

    always_ff @(posedge group_clk[G_REASM_PSN]) begin
      if (reasm_update_hit[i]) begin
        stored_roce_expected_psn <= reasm_update_expected_psn;
        stored_ib_next_psn <= reasm_update_ib_next_psn;
      end else begin
        stored_roce_expected_psn <= rec_record[86:63];
        stored_ib_next_psn <= rec_record[62:39];
      end
    end

    // valid and flush state
    logic flush_record;
    logic flush_done_hit;
    logic flush_taken;

    assign flush_record = rec_row_hit[i] && (rec_type == REC_FLUSH);
    assign flush_done_hit = flush_done_valid && (flush_done_row == ROW_BITS'(i));
    assign flush_taken = flush_load && (flush_choice == ROW_BITS'(i));

    always_ff @(posedge clk_core) begin
      if (!rst_core_n) begin
        row_valid[i] <= 1'b0;
        row_flushing[i] <= 1'b0;
        flush_pending[i] <= 1'b0;
      end else begin
        if (flush_record) begin
          row_valid[i] <= 1'b0;
        end else if (rec_row_hit[i] && rec_group[G_KEYS]) begin
          row_valid[i] <= rec_record[86];
        end

        if (flush_record) begin
          row_flushing[i] <= 1'b1;
        end else if (flush_done_hit) begin
          row_flushing[i] <= 1'b0;
        end

        if (flush_record) begin
          flush_pending[i] <= 1'b1;
        end else if (flush_taken) begin
          flush_pending[i] <= 1'b0;
        end
      end
    end
  end

  // flush requests, lowest row first
  always_comb begin
    flush_choice = '0;
    for (int i = QP_COUNT - 1; i >= 0; i--) begin
      if (flush_pending[i]) begin
        flush_choice = ROW_BITS'(i);
      end
    end
  end

  assign flush_load = (|flush_pending) && (!flush_req_valid || flush_req_ready);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      flush_req_valid <= 1'b0;
    end else if (flush_load) begin
      flush_req_valid <= 1'b1;
    end else if (flush_req_ready) begin
      flush_req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (flush_load) begin
      flush_req_row <= flush_choice;
    end
  end

  // segment lookup
  logic [QP_COUNT-1:0] seg_match;
  logic                seg_through;
  logic                seg_hit_next;
  logic [ROW_BITS-1:0] seg_row_next;
  logic                seg_mtu_next;
  logic [23:0]         seg_roce_dest_qpn_next;
  logic [47:0]         seg_dst_mac_next;
  logic [31:0]         seg_dst_ip_next;
  logic [15:0]         seg_udp_src_port_next;
  logic [15:0]         seg_p_key_next;
  logic [23:0]         seg_ib_expected_psn_next;
  logic [23:0]         seg_roce_next_psn_next;

  // duplicate keys are a software error and give an undefined row, never a hang
  always_comb begin
    seg_hit_next = 1'b0;
    seg_row_next = '0;
    seg_mtu_next = 1'b0;
    seg_roce_dest_qpn_next = '0;
    seg_dst_mac_next = '0;
    seg_dst_ip_next = '0;
    seg_udp_src_port_next = '0;
    seg_p_key_next = '0;
    seg_ib_expected_psn_next = '0;
    seg_roce_next_psn_next = '0;
    for (int i = 0; i < QP_COUNT; i++) begin
      seg_match[i] = seg_lookup_valid && row_valid[i] && (ib_local_qpn[i] == seg_lookup_qpn);
      if (seg_match[i]) begin
        seg_hit_next = 1'b1;
        seg_row_next = seg_row_next | ROW_BITS'(i);
        seg_mtu_next = seg_mtu_next | mtu_4k[i];
        seg_roce_dest_qpn_next = seg_roce_dest_qpn_next | roce_dest_qpn[i];
        seg_dst_mac_next = seg_dst_mac_next | dst_mac[i];
        seg_dst_ip_next = seg_dst_ip_next | dst_ip[i];
        seg_udp_src_port_next = seg_udp_src_port_next | udp_src_port[i];
        seg_p_key_next = seg_p_key_next | p_key[i];
        seg_ib_expected_psn_next = seg_ib_expected_psn_next | ib_expected_psn[i];
        seg_roce_next_psn_next = seg_roce_next_psn_next | roce_next_psn[i];
      end
    end
  end

  assign seg_through = |(seg_match & seg_update_hit);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      seg_lookup_hit <= 1'b0;
    end else begin
      seg_lookup_hit <= seg_hit_next;
    end
  end

  always_ff @(posedge clk_core) begin
    seg_lookup_row <= seg_row_next;
    seg_mtu_4k <= seg_mtu_next;
    seg_roce_dest_qpn <= seg_roce_dest_qpn_next;
    seg_dst_mac <= seg_dst_mac_next;
    seg_dst_ip <= seg_dst_ip_next;
    seg_udp_src_port <= seg_udp_src_port_next;
    seg_p_key <= seg_p_key_next;
    if (seg_through) begin
      seg_ib_expected_psn <= seg_update_ib_expected_psn;
      seg_roce_next_psn <= seg_update_roce_next_psn;
    end else begin
      seg_ib_expected_psn <= seg_ib_expected_psn_next;
      seg_roce_next_psn <= seg_roce_next_psn_next;
    end
  end

  // reassembly lookup
  logic                reasm_hit_next;
  logic [ROW_BITS-1:0] reasm_row_next;

  always_comb begin
    reasm_hit_next = 1'b0;
    reasm_row_next = '0;
    for (int i = 0; i < QP_COUNT; i++) begin
      if (reasm_lookup_valid && row_valid[i] && (roce_local_qpn[i] == reasm_lookup_qpn)) begin
        reasm_hit_next = 1'b1;
        reasm_row_next = reasm_row_next | ROW_BITS'(i);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      reasm_lookup_hit <= 1'b0;
    end else begin
      reasm_lookup_hit <= reasm_hit_next;
    end
  end

  always_ff @(posedge clk_core) begin
    reasm_lookup_row <= reasm_row_next;
  end

  // decision read, the decision pipeline bypasses its own last update
  logic [QP_COUNT-1:0] read_select;
  logic                read_valid_next;
  logic [23:0]         read_expected_psn_next;
  logic [23:0]         read_ib_next_psn_next;
  logic [15:0]         read_dlid_next;
  logic [3:0]          read_sl_next;
  logic [23:0]         read_ib_dest_qpn_next;
  logic [15:0]         read_p_key_next;

  always_comb begin
    read_valid_next = 1'b0;
    read_expected_psn_next = '0;
    read_ib_next_psn_next = '0;
    read_dlid_next = '0;
    read_sl_next = '0;
    read_ib_dest_qpn_next = '0;
    read_p_key_next = '0;
    for (int i = 0; i < QP_COUNT; i++) begin
      read_select[i] = reasm_read_valid && (reasm_read_row == ROW_BITS'(i));
      if (read_select[i]) begin
        read_valid_next = read_valid_next | row_valid[i];
        read_expected_psn_next = read_expected_psn_next | roce_expected_psn[i];
        read_ib_next_psn_next = read_ib_next_psn_next | ib_next_psn[i];
        read_dlid_next = read_dlid_next | dlid[i];
        read_sl_next = read_sl_next | sl[i];
        read_ib_dest_qpn_next = read_ib_dest_qpn_next | ib_dest_qpn[i];
        read_p_key_next = read_p_key_next | p_key[i];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      reasm_row_valid <= 1'b0;
    end else begin
      reasm_row_valid <= read_valid_next;
    end
  end

  always_ff @(posedge clk_core) begin
    reasm_dlid <= read_dlid_next;
    reasm_sl <= read_sl_next;
    reasm_ib_dest_qpn <= read_ib_dest_qpn_next;
    reasm_p_key <= read_p_key_next;
    reasm_expected_psn <= read_expected_psn_next;
    reasm_ib_next_psn <= read_ib_next_psn_next;
  end

endmodule
