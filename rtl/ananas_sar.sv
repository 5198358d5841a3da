module ananas_sar
  import sar_pkg::*;
(
  input  logic                           clk_core,
  input  logic                           pclk,
  input  logic                           rst_core_n,
  input  logic                           presetn,
  input  logic                           div_align,

  input  logic [CHANNELS*128-1:0]        link_rx_data,
  input  logic [CHANNELS-1:0]            link_rx_valid,
  input  logic [CHANNELS-1:0]            link_rx_sop,
  input  logic [CHANNELS-1:0]            link_rx_eop,
  input  logic [CHANNELS-1:0]            link_rx_error,
  input  logic [CHANNELS*4-1:0]          link_rx_empty,
  output logic [CHANNELS-1:0]            link_rx_ready,
  output logic [CHANNELS*128-1:0]        link_tx_data,
  output logic [CHANNELS-1:0]            link_tx_valid,
  output logic [CHANNELS-1:0]            link_tx_sop,
  output logic [CHANNELS-1:0]            link_tx_eop,
  output logic [CHANNELS*4-1:0]          link_tx_empty,
  input  logic [CHANNELS-1:0]            link_tx_ready,

  input  logic [CHANNELS*256-1:0]        mac_rx_data,
  input  logic [CHANNELS-1:0]            mac_rx_valid,
  input  logic [CHANNELS-1:0]            mac_rx_sop,
  input  logic [CHANNELS-1:0]            mac_rx_eop,
  input  logic [CHANNELS-1:0]            mac_rx_error,
  input  logic [CHANNELS*5-1:0]          mac_rx_empty,
  output logic [CHANNELS-1:0]            mac_rx_ready,
  output logic [CHANNELS*256-1:0]        mac_tx_data,
  output logic [CHANNELS-1:0]            mac_tx_valid,
  output logic [CHANNELS-1:0]            mac_tx_sop,
  output logic [CHANNELS-1:0]            mac_tx_eop,
  output logic [CHANNELS*5-1:0]          mac_tx_empty,
  input  logic [CHANNELS-1:0]            mac_tx_ready,

  input  logic [CHANNELS*96-1:0]         qp_in_record,
  input  logic [CHANNELS-1:0]            qp_in_valid,
  output logic [CHANNELS-1:0]            qp_in_ready,
  output logic [CHANNELS*96-1:0]         qp_out_record,
  output logic [CHANNELS-1:0]            qp_out_valid,
  input  logic [CHANNELS-1:0]            qp_out_ready,

  input  logic                           apb_psel,
  input  logic                           apb_penable,
  input  logic                           apb_pwrite,
  input  logic [11:0]                    apb_paddr,
  input  logic [31:0]                    apb_pwdata,
  output logic [31:0]                    apb_prdata,
  output logic                           apb_pready,
  output logic                           apb_pslverr,

  input  logic                           scan_mode,
  input  logic                           scan_en,
  input  logic [SCAN_CHAINS-1:0]         scan_in,
  output logic [SCAN_CHAINS-1:0]         scan_out
);

  logic                                  clk_core_tree;
  logic                                  clk_div2;
  logic                                  clk_div4;
  logic                                  pclk_tree;
  logic                                  clk_div2_next;
  logic                                  clk_div4_next;
  logic                                  divider_realigned;

  logic                                  rst_core_sync_n;
  logic                                  rst_core_stage1_n;
  logic                                  rst_core_stage2_n;
  logic                                  rst_divided_stage1_n;
  // the second stages for the partitions: one copy per partition, placed beside its reset pins
  // at the band's south edge (run 26's flat timing: the single core stage by the root reached
  // u_channel_3's pin 438 ps after its clock at SS, -15.7 ps setup into its registers)
  logic [CHANNELS-1:0]                   band_rst_core_n;
  logic [CHANNELS-1:0]                   band_rst_divided_n;

  logic [CHANNELS-1:0]                   channel_wr_valid;
  logic [CHANNELS-1:0][7:0]              channel_wr_addr;
  logic [CHANNELS-1:0][127:0]            channel_wr_data;
  logic [CHANNELS-1:0]                   channel_rd_valid;
  logic [CHANNELS-1:0][7:0]              channel_rd_addr;
  logic [CHANNELS-1:0]                   channel_take;
  logic [CHANNELS-1:0]                   channel_resv_req;
  logic [CHANNELS-1:0][4:0]              channel_resv_pages;
  logic [CHANNELS-1:0]                   channel_resv_oldest;
  logic [CHANNELS-1:0]                   channel_acct_valid;
  logic [CHANNELS-1:0][2:0]              channel_acct_op;
  logic [CHANNELS-1:0][4:0]              channel_acct_pages;
  logic [CHANNELS-1:0]                   channel_free_valid;
  logic [CHANNELS-1:0][PAGE_BITS-1:0]    channel_free_page;
  logic [CHANNELS-1:0][STAT_EVENTS-1:0]  channel_stat_event;
  // verilator lint_off UNUSEDSIGNAL
  logic [CHANNELS-1:0][3:0]              channel_link_empty;
  logic [CHANNELS-1:0][4:0]              channel_mac_empty;
  logic [CHANNELS-1:0][95:0]             channel_out_record;
  // verilator lint_on UNUSEDSIGNAL

  logic [CHANNELS-1:0]                   port_wr_valid;
  logic [CHANNELS-1:0][7:0]              port_wr_addr;
  logic [CHANNELS-1:0][127:0]            port_wr_data;
  logic [CHANNELS-1:0]                   port_rd_valid;
  logic [CHANNELS-1:0][7:0]              port_rd_addr;
  logic [CHANNELS-1:0]                   port_take;
  logic [CHANNELS-1:0]                   port_resv_req;
  logic [CHANNELS-1:0][4:0]              port_resv_pages;
  logic [CHANNELS-1:0]                   port_resv_oldest;
  logic [CHANNELS-1:0]                   port_acct_valid;
  logic [CHANNELS-1:0][2:0]              port_acct_op;
  logic [CHANNELS-1:0][4:0]              port_acct_pages;
  logic [CHANNELS-1:0]                   port_free_valid;
  logic [CHANNELS-1:0][PAGE_BITS-1:0]    port_free_page;
  logic [CHANNELS-1:0][STAT_EVENTS-1:0]  port_stat_event;

  logic [CHANNELS-1:0][2:0]              pool_slot;
  logic [CHANNELS-1:0][127:0]            pool_rd_data;
  logic [CHANNELS-1:0]                   pool_rd_valid;
  logic [CHANNELS-1:0][127:0]            return_rd_data;
  logic [CHANNELS-1:0]                   return_rd_valid;
  logic [CHANNELS-1:0]                   page_valid;
  logic [CHANNELS-1:0][PAGE_BITS-1:0]    page;
  logic [CHANNELS-1:0]                   resv_done;
  logic [CHANNELS-1:0]                   resv_grant;
  logic [7:0]                            pool_free;
  logic [7:0]                            pool_limit;
  logic                                  double_release;

  logic [CHANNELS-1:0]                   cfg_enable;
  logic [47:0]                           cfg_src_mac;
  logic [31:0]                           cfg_src_ip;
  logic [7:0]                            cfg_ip_ttl;
  logic [7:0]                            cfg_ip_tos;
  logic [15:0]                           cfg_ib_slid;
  logic [3:0]                            cfg_ib_vl;

  // the flow stitches the chains
  assign scan_out = '0;

  // clocks
  sar_clock_div u_clock_div (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_sync_n),
    .div_align    (div_align),
    .scan_mode    (scan_mode),
    .pclk_in      (pclk),
    .clk_core_out (clk_core_tree),
    .clk_div2     (clk_div2),
    .clk_div4     (clk_div4),
    .pclk_out     (pclk_tree),
    .clk_div2_next(clk_div2_next),
    .clk_div4_next(clk_div4_next),
    .realigned    (divider_realigned)
  );

  // core reset
  sar_reset_sync u_core_reset (
    .clk        (clk_core_tree),
    .rst_async_n(rst_core_n),
    .rst_sync_n (rst_core_sync_n)
  );

  // The divided reset moves only at an edge that no divided edge follows, so
  // every divided edge that samples it sees a value at least two core periods
  // old. Both divided domains share it. The top's own logic takes the core
  // reset from rst_core_stage2_n, each partition from its own copies of the
  // same second stage.
  always_ff @(posedge clk_core_tree) begin
    rst_core_stage1_n <= rst_core_sync_n;
    rst_core_stage2_n <= rst_core_stage1_n;
    rst_divided_stage1_n <= rst_core_sync_n;
  end

  // one process per copy, so that synthesis makes a flip-flop cell of each and keeps them apart
  // (flow/ananas_sar/canonicalize.tcl); copies written in one process share one cell, whose
  // identical bits it merges
  for (genvar c = 0; c < CHANNELS; c++) begin : g_reset_copy
    always_ff @(posedge clk_core_tree) begin
      band_rst_core_n[c] <= rst_core_stage1_n;
      if (!clk_div2_next) begin
        band_rst_divided_n[c] <= rst_divided_stage1_n;
      end
    end
  end

  // configuration registers above each partition: the partitions take cfg_* as from a register
  // at the band edge (the specification's 400 ps input budget), and the register block sits by
  // the west pins, about 450 um from the fourth partition (run 17's tree stage missed setup by up
  // to 48 ps from u_regs into u_channel_3). Configuration reaches the partitions one core cycle
  // after the register block; cfg_enable has no other load
  logic [CHANNELS-1:0]                   band_enable;
  logic [CHANNELS-1:0][47:0]             band_src_mac;
  logic [CHANNELS-1:0][31:0]             band_src_ip;
  logic [CHANNELS-1:0][7:0]              band_ip_ttl;
  logic [CHANNELS-1:0][7:0]              band_ip_tos;
  logic [CHANNELS-1:0][15:0]             band_ib_slid;
  logic [CHANNELS-1:0][3:0]              band_ib_vl;

  always_ff @(posedge clk_core_tree) begin
    band_enable <= cfg_enable;
    for (int c = 0; c < CHANNELS; c++) begin
      band_src_mac[c] <= cfg_src_mac;
      band_src_ip[c] <= cfg_src_ip;
      band_ip_ttl[c] <= cfg_ip_ttl;
      band_ip_tos[c] <= cfg_ip_tos;
      band_ib_slid[c] <= cfg_ib_slid;
      band_ib_vl[c] <= cfg_ib_vl;
    end
  end

  // pool port registers above each partition
  always_ff @(posedge clk_core_tree) begin
    if (!rst_core_stage2_n) begin
      port_wr_valid <= '0;
      port_rd_valid <= '0;
      port_take <= '0;
      port_resv_req <= '0;
      port_acct_valid <= '0;
      port_free_valid <= '0;
      port_stat_event <= '0;
      return_rd_valid <= '0;
    end else begin
      port_wr_valid <= channel_wr_valid;
      port_rd_valid <= channel_rd_valid;
      port_take <= channel_take;
      port_resv_req <= channel_resv_req;
      port_acct_valid <= channel_acct_valid;
      port_free_valid <= channel_free_valid;
      port_stat_event <= channel_stat_event;
      return_rd_valid <= pool_rd_valid;
    end
  end

  always_ff @(posedge clk_core_tree) begin
    port_wr_addr <= channel_wr_addr;
    port_wr_data <= channel_wr_data;
    port_rd_addr <= channel_rd_addr;
    port_resv_pages <= channel_resv_pages;
    port_resv_oldest <= channel_resv_oldest;
    port_acct_op <= channel_acct_op;
    port_acct_pages <= channel_acct_pages;
    port_free_page <= channel_free_page;
    return_rd_data <= pool_rd_data;
  end

  // fragment pool
  sar_pool u_pool (
    .clk_core       (clk_core_tree),
    .rst_n          (rst_core_stage2_n),
    .write_valid    (port_wr_valid),
    .write_addr     (port_wr_addr),
    .write_data     (port_wr_data),
    .read_valid     (port_rd_valid),
    .read_addr      (port_rd_addr),
    .read_data      (pool_rd_data),
    .read_data_valid(pool_rd_valid),
    .slot           (pool_slot)
  );

  sar_free_list u_free_list (
    .clk_core      (clk_core_tree),
    .rst_n         (rst_core_stage2_n),
    .pool_limit    (pool_limit),
    .take          (port_take),
    .resv_req      (port_resv_req),
    .resv_pages    (port_resv_pages),
    .resv_oldest   (port_resv_oldest),
    .acct_valid    (port_acct_valid),
    .acct_op       (port_acct_op),
    .acct_pages    (port_acct_pages),
    .free_valid    (port_free_valid),
    .free_page     (port_free_page),
    .page_valid    (page_valid),
    .page          (page),
    .resv_done     (resv_done),
    .resv_grant    (resv_grant),
    .free_pages    (pool_free),
    .double_release(double_release)
  );

  // registers
  sar_regs u_regs (
    .pclk             (pclk_tree),
    .presetn          (presetn),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .clk_core         (clk_core_tree),
    .rst_core_n       (rst_core_stage2_n),
    .stat_event       (port_stat_event),
    .divider_realigned(divider_realigned),
    .double_release   (double_release),
    .pool_free        (pool_free),
    .pool_limit       (pool_limit),
    .cfg_enable       (cfg_enable),
    .cfg_src_mac      (cfg_src_mac),
    .cfg_src_ip       (cfg_src_ip),
    .cfg_ip_ttl       (cfg_ip_ttl),
    .cfg_ip_tos       (cfg_ip_tos),
    .cfg_ib_slid      (cfg_ib_slid),
    .cfg_ib_vl        (cfg_ib_vl)
  );

  // bits that the partitions hold constant
  // A tied partition pin has no arc in the partition's timing view, so a top
  // output read from it would be unconstrained. These bits are driven here.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_constant
    assign link_tx_empty[4*c +: 4] = {channel_link_empty[c][3:1], 1'b0};
    assign mac_tx_empty[5*c +: 5] = {channel_mac_empty[c][4:1], 1'b0};
    assign qp_out_record[96*c +: 96] = {1'b0, channel_out_record[c][94:36], 36'd0};
  end

  // channel partitions
  sar_channel u_channel_0 (
    .clk_core          (clk_core_tree),
    .clk_div2          (clk_div2),
    .clk_div4          (clk_div4),
    .clk_div2_next     (clk_div2_next),
    .clk_div4_next     (clk_div4_next),
    .rst_core_n        (band_rst_core_n[0]),
    .rst_div2_n        (band_rst_divided_n[0]),
    .rst_div4_n        (band_rst_divided_n[0]),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:0]),
    .scan_out          (),
    .link_rx_data      (link_rx_data[127:0]),
    .link_rx_valid     (link_rx_valid[0]),
    .link_rx_sop       (link_rx_sop[0]),
    .link_rx_eop       (link_rx_eop[0]),
    .link_rx_error     (link_rx_error[0]),
    .link_rx_empty     (link_rx_empty[3:0]),
    .link_rx_ready     (link_rx_ready[0]),
    .link_tx_data      (link_tx_data[127:0]),
    .link_tx_valid     (link_tx_valid[0]),
    .link_tx_sop       (link_tx_sop[0]),
    .link_tx_eop       (link_tx_eop[0]),
    .link_tx_empty     (channel_link_empty[0]),
    .link_tx_ready     (link_tx_ready[0]),
    .mac_rx_data       (mac_rx_data[255:0]),
    .mac_rx_valid      (mac_rx_valid[0]),
    .mac_rx_sop        (mac_rx_sop[0]),
    .mac_rx_eop        (mac_rx_eop[0]),
    .mac_rx_error      (mac_rx_error[0]),
    .mac_rx_empty      (mac_rx_empty[4:0]),
    .mac_rx_ready      (mac_rx_ready[0]),
    .mac_tx_data       (mac_tx_data[255:0]),
    .mac_tx_valid      (mac_tx_valid[0]),
    .mac_tx_sop        (mac_tx_sop[0]),
    .mac_tx_eop        (mac_tx_eop[0]),
    .mac_tx_empty      (channel_mac_empty[0]),
    .mac_tx_ready      (mac_tx_ready[0]),
    .qp_in_record      (qp_in_record[95:0]),
    .qp_in_valid       (qp_in_valid[0]),
    .qp_in_ready       (qp_in_ready[0]),
    .qp_out_record     (channel_out_record[0]),
    .qp_out_valid      (qp_out_valid[0]),
    .qp_out_ready      (qp_out_ready[0]),
    .pool_slot         (pool_slot[0]),
    .pool_wr_valid     (channel_wr_valid[0]),
    .pool_wr_addr      (channel_wr_addr[0]),
    .pool_wr_data      (channel_wr_data[0]),
    .pool_rd_valid     (channel_rd_valid[0]),
    .pool_rd_addr      (channel_rd_addr[0]),
    .pool_rd_data      (return_rd_data[0]),
    .pool_rd_data_valid(return_rd_valid[0]),
    .pool_page_valid   (page_valid[0]),
    .pool_page         (page[0]),
    .pool_page_take    (channel_take[0]),
    .pool_resv_req     (channel_resv_req[0]),
    .pool_resv_pages   (channel_resv_pages[0]),
    .pool_resv_oldest  (channel_resv_oldest[0]),
    .pool_resv_done    (resv_done[0]),
    .pool_resv_grant   (resv_grant[0]),
    .pool_acct_valid   (channel_acct_valid[0]),
    .pool_acct_op      (channel_acct_op[0]),
    .pool_acct_pages   (channel_acct_pages[0]),
    .pool_free_valid   (channel_free_valid[0]),
    .pool_free_page    (channel_free_page[0]),
    .cfg_enable        (band_enable[0]),
    .cfg_src_mac       (band_src_mac[0]),
    .cfg_src_ip        (band_src_ip[0]),
    .cfg_ip_ttl        (band_ip_ttl[0]),
    .cfg_ip_tos        (band_ip_tos[0]),
    .cfg_ib_slid       (band_ib_slid[0]),
    .cfg_ib_vl         (band_ib_vl[0]),
    .stat_event        (channel_stat_event[0])
  );

  sar_channel u_channel_1 (
    .clk_core          (clk_core_tree),
    .clk_div2          (clk_div2),
    .clk_div4          (clk_div4),
    .clk_div2_next     (clk_div2_next),
    .clk_div4_next     (clk_div4_next),
    .rst_core_n        (band_rst_core_n[1]),
    .rst_div2_n        (band_rst_divided_n[1]),
    .rst_div4_n        (band_rst_divided_n[1]),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:4]),
    .scan_out          (),
    .link_rx_data      (link_rx_data[255:128]),
    .link_rx_valid     (link_rx_valid[1]),
    .link_rx_sop       (link_rx_sop[1]),
    .link_rx_eop       (link_rx_eop[1]),
    .link_rx_error     (link_rx_error[1]),
    .link_rx_empty     (link_rx_empty[7:4]),
    .link_rx_ready     (link_rx_ready[1]),
    .link_tx_data      (link_tx_data[255:128]),
    .link_tx_valid     (link_tx_valid[1]),
    .link_tx_sop       (link_tx_sop[1]),
    .link_tx_eop       (link_tx_eop[1]),
    .link_tx_empty     (channel_link_empty[1]),
    .link_tx_ready     (link_tx_ready[1]),
    .mac_rx_data       (mac_rx_data[511:256]),
    .mac_rx_valid      (mac_rx_valid[1]),
    .mac_rx_sop        (mac_rx_sop[1]),
    .mac_rx_eop        (mac_rx_eop[1]),
    .mac_rx_error      (mac_rx_error[1]),
    .mac_rx_empty      (mac_rx_empty[9:5]),
    .mac_rx_ready      (mac_rx_ready[1]),
    .mac_tx_data       (mac_tx_data[511:256]),
    .mac_tx_valid      (mac_tx_valid[1]),
    .mac_tx_sop        (mac_tx_sop[1]),
    .mac_tx_eop        (mac_tx_eop[1]),
    .mac_tx_empty      (channel_mac_empty[1]),
    .mac_tx_ready      (mac_tx_ready[1]),
    .qp_in_record      (qp_in_record[191:96]),
    .qp_in_valid       (qp_in_valid[1]),
    .qp_in_ready       (qp_in_ready[1]),
    .qp_out_record     (channel_out_record[1]),
    .qp_out_valid      (qp_out_valid[1]),
    .qp_out_ready      (qp_out_ready[1]),
    .pool_slot         (pool_slot[1]),
    .pool_wr_valid     (channel_wr_valid[1]),
    .pool_wr_addr      (channel_wr_addr[1]),
    .pool_wr_data      (channel_wr_data[1]),
    .pool_rd_valid     (channel_rd_valid[1]),
    .pool_rd_addr      (channel_rd_addr[1]),
    .pool_rd_data      (return_rd_data[1]),
    .pool_rd_data_valid(return_rd_valid[1]),
    .pool_page_valid   (page_valid[1]),
    .pool_page         (page[1]),
    .pool_page_take    (channel_take[1]),
    .pool_resv_req     (channel_resv_req[1]),
    .pool_resv_pages   (channel_resv_pages[1]),
    .pool_resv_oldest  (channel_resv_oldest[1]),
    .pool_resv_done    (resv_done[1]),
    .pool_resv_grant   (resv_grant[1]),
    .pool_acct_valid   (channel_acct_valid[1]),
    .pool_acct_op      (channel_acct_op[1]),
    .pool_acct_pages   (channel_acct_pages[1]),
    .pool_free_valid   (channel_free_valid[1]),
    .pool_free_page    (channel_free_page[1]),
    .cfg_enable        (band_enable[1]),
    .cfg_src_mac       (band_src_mac[1]),
    .cfg_src_ip        (band_src_ip[1]),
    .cfg_ip_ttl        (band_ip_ttl[1]),
    .cfg_ip_tos        (band_ip_tos[1]),
    .cfg_ib_slid       (band_ib_slid[1]),
    .cfg_ib_vl         (band_ib_vl[1]),
    .stat_event        (channel_stat_event[1])
  );

  sar_channel u_channel_2 (
    .clk_core          (clk_core_tree),
    .clk_div2          (clk_div2),
    .clk_div4          (clk_div4),
    .clk_div2_next     (clk_div2_next),
    .clk_div4_next     (clk_div4_next),
    .rst_core_n        (band_rst_core_n[2]),
    .rst_div2_n        (band_rst_divided_n[2]),
    .rst_div4_n        (band_rst_divided_n[2]),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[11:8]),
    .scan_out          (),
    .link_rx_data      (link_rx_data[383:256]),
    .link_rx_valid     (link_rx_valid[2]),
    .link_rx_sop       (link_rx_sop[2]),
    .link_rx_eop       (link_rx_eop[2]),
    .link_rx_error     (link_rx_error[2]),
    .link_rx_empty     (link_rx_empty[11:8]),
    .link_rx_ready     (link_rx_ready[2]),
    .link_tx_data      (link_tx_data[383:256]),
    .link_tx_valid     (link_tx_valid[2]),
    .link_tx_sop       (link_tx_sop[2]),
    .link_tx_eop       (link_tx_eop[2]),
    .link_tx_empty     (channel_link_empty[2]),
    .link_tx_ready     (link_tx_ready[2]),
    .mac_rx_data       (mac_rx_data[767:512]),
    .mac_rx_valid      (mac_rx_valid[2]),
    .mac_rx_sop        (mac_rx_sop[2]),
    .mac_rx_eop        (mac_rx_eop[2]),
    .mac_rx_error      (mac_rx_error[2]),
    .mac_rx_empty      (mac_rx_empty[14:10]),
    .mac_rx_ready      (mac_rx_ready[2]),
    .mac_tx_data       (mac_tx_data[767:512]),
    .mac_tx_valid      (mac_tx_valid[2]),
    .mac_tx_sop        (mac_tx_sop[2]),
    .mac_tx_eop        (mac_tx_eop[2]),
    .mac_tx_empty      (channel_mac_empty[2]),
    .mac_tx_ready      (mac_tx_ready[2]),
    .qp_in_record      (qp_in_record[287:192]),
    .qp_in_valid       (qp_in_valid[2]),
    .qp_in_ready       (qp_in_ready[2]),
    .qp_out_record     (channel_out_record[2]),
    .qp_out_valid      (qp_out_valid[2]),
    .qp_out_ready      (qp_out_ready[2]),
    .pool_slot         (pool_slot[2]),
    .pool_wr_valid     (channel_wr_valid[2]),
    .pool_wr_addr      (channel_wr_addr[2]),
    .pool_wr_data      (channel_wr_data[2]),
    .pool_rd_valid     (channel_rd_valid[2]),
    .pool_rd_addr      (channel_rd_addr[2]),
    .pool_rd_data      (return_rd_data[2]),
    .pool_rd_data_valid(return_rd_valid[2]),
    .pool_page_valid   (page_valid[2]),
    .pool_page         (page[2]),
    .pool_page_take    (channel_take[2]),
    .pool_resv_req     (channel_resv_req[2]),
    .pool_resv_pages   (channel_resv_pages[2]),
    .pool_resv_oldest  (channel_resv_oldest[2]),
    .pool_resv_done    (resv_done[2]),
    .pool_resv_grant   (resv_grant[2]),
    .pool_acct_valid   (channel_acct_valid[2]),
    .pool_acct_op      (channel_acct_op[2]),
    .pool_acct_pages   (channel_acct_pages[2]),
    .pool_free_valid   (channel_free_valid[2]),
    .pool_free_page    (channel_free_page[2]),
    .cfg_enable        (band_enable[2]),
    .cfg_src_mac       (band_src_mac[2]),
    .cfg_src_ip        (band_src_ip[2]),
    .cfg_ip_ttl        (band_ip_ttl[2]),
    .cfg_ip_tos        (band_ip_tos[2]),
    .cfg_ib_slid       (band_ib_slid[2]),
    .cfg_ib_vl         (band_ib_vl[2]),
    .stat_event        (channel_stat_event[2])
  );

  sar_channel u_channel_3 (
    .clk_core          (clk_core_tree),
    .clk_div2          (clk_div2),
    .clk_div4          (clk_div4),
    .clk_div2_next     (clk_div2_next),
    .clk_div4_next     (clk_div4_next),
    .rst_core_n        (band_rst_core_n[3]),
    .rst_div2_n        (band_rst_divided_n[3]),
    .rst_div4_n        (band_rst_divided_n[3]),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:12]),
    .scan_out          (),
    .link_rx_data      (link_rx_data[511:384]),
    .link_rx_valid     (link_rx_valid[3]),
    .link_rx_sop       (link_rx_sop[3]),
    .link_rx_eop       (link_rx_eop[3]),
    .link_rx_error     (link_rx_error[3]),
    .link_rx_empty     (link_rx_empty[15:12]),
    .link_rx_ready     (link_rx_ready[3]),
    .link_tx_data      (link_tx_data[511:384]),
    .link_tx_valid     (link_tx_valid[3]),
    .link_tx_sop       (link_tx_sop[3]),
    .link_tx_eop       (link_tx_eop[3]),
    .link_tx_empty     (channel_link_empty[3]),
    .link_tx_ready     (link_tx_ready[3]),
    .mac_rx_data       (mac_rx_data[1023:768]),
    .mac_rx_valid      (mac_rx_valid[3]),
    .mac_rx_sop        (mac_rx_sop[3]),
    .mac_rx_eop        (mac_rx_eop[3]),
    .mac_rx_error      (mac_rx_error[3]),
    .mac_rx_empty      (mac_rx_empty[19:15]),
    .mac_rx_ready      (mac_rx_ready[3]),
    .mac_tx_data       (mac_tx_data[1023:768]),
    .mac_tx_valid      (mac_tx_valid[3]),
    .mac_tx_sop        (mac_tx_sop[3]),
    .mac_tx_eop        (mac_tx_eop[3]),
    .mac_tx_empty      (channel_mac_empty[3]),
    .mac_tx_ready      (mac_tx_ready[3]),
    .qp_in_record      (qp_in_record[383:288]),
    .qp_in_valid       (qp_in_valid[3]),
    .qp_in_ready       (qp_in_ready[3]),
    .qp_out_record     (channel_out_record[3]),
    .qp_out_valid      (qp_out_valid[3]),
    .qp_out_ready      (qp_out_ready[3]),
    .pool_slot         (pool_slot[3]),
    .pool_wr_valid     (channel_wr_valid[3]),
    .pool_wr_addr      (channel_wr_addr[3]),
    .pool_wr_data      (channel_wr_data[3]),
    .pool_rd_valid     (channel_rd_valid[3]),
    .pool_rd_addr      (channel_rd_addr[3]),
    .pool_rd_data      (return_rd_data[3]),
    .pool_rd_data_valid(return_rd_valid[3]),
    .pool_page_valid   (page_valid[3]),
    .pool_page         (page[3]),
    .pool_page_take    (channel_take[3]),
    .pool_resv_req     (channel_resv_req[3]),
    .pool_resv_pages   (channel_resv_pages[3]),
    .pool_resv_oldest  (channel_resv_oldest[3]),
    .pool_resv_done    (resv_done[3]),
    .pool_resv_grant   (resv_grant[3]),
    .pool_acct_valid   (channel_acct_valid[3]),
    .pool_acct_op      (channel_acct_op[3]),
    .pool_acct_pages   (channel_acct_pages[3]),
    .pool_free_valid   (channel_free_valid[3]),
    .pool_free_page    (channel_free_page[3]),
    .cfg_enable        (band_enable[3]),
    .cfg_src_mac       (band_src_mac[3]),
    .cfg_src_ip        (band_src_ip[3]),
    .cfg_ip_ttl        (band_ip_ttl[3]),
    .cfg_ip_tos        (band_ip_tos[3]),
    .cfg_ib_slid       (band_ib_slid[3]),
    .cfg_ib_vl         (band_ib_vl[3]),
    .stat_event        (channel_stat_event[3])
  );

endmodule
