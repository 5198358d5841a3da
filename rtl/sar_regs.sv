module sar_regs
  import sar_pkg::*;
(
  input  logic                                  pclk,
  input  logic                                  presetn,
  input  logic                                  apb_psel,
  input  logic                                  apb_penable,
  input  logic                                  apb_pwrite,
  input  logic [11:0]                           apb_paddr,
  input  logic [31:0]                           apb_pwdata,
  output logic [31:0]                           apb_prdata,
  output logic                                  apb_pready,
  output logic                                  apb_pslverr,
  input  logic                                  clk_core,
  input  logic                                  rst_core_n,
  input  logic [CHANNELS-1:0][STAT_EVENTS-1:0]  stat_event,
  input  logic                                  divider_realigned,
  input  logic                                  double_release,
  input  logic [7:0]                            pool_free,
  output logic [7:0]                            pool_limit,
  output logic [CHANNELS-1:0]                   cfg_enable,
  output logic [47:0]                           cfg_src_mac,
  output logic [31:0]                           cfg_src_ip,
  output logic [7:0]                            cfg_ip_ttl,
  output logic [7:0]                            cfg_ip_tos,
  output logic [15:0]                           cfg_ib_slid,
  output logic [3:0]                            cfg_ib_vl
);

  localparam int REGISTERS = 10;
  localparam int SEL_ID = 0;
  localparam int SEL_CONTROL = 1;
  localparam int SEL_STATUS = 2;
  localparam int SEL_POOL_LIMIT = 3;
  localparam int SEL_SRC_MAC_HI = 4;
  localparam int SEL_SRC_MAC_LO = 5;
  localparam int SEL_SRC_IP = 6;
  localparam int SEL_IP_CONFIG = 7;
  localparam int SEL_IB_CONFIG = 8;
  localparam int SEL_POOL_FREE = 9;
  localparam logic [7:0] LIMIT_FLOOR = 8'd32;

  logic                                          apb_rst_n;
  logic                                          request;
  logic                                          ack_seen;
  logic                                          core_seen;
  logic                                          access;
  logic [11:0]                                   hold_addr;
  logic [31:0]                                   hold_wdata;
  logic                                          hold_write;

  logic                                          request_seen;
  logic                                          core_running;
  logic                                          armed;
  logic                                          core_ack;
  logic                                          start;
  logic                                          stage_decode;
  logic                                          stage_execute;
  logic [11:0]                                   core_addr;
  logic [31:0]                                   core_wdata;
  logic                                          core_write;
  logic [31:0]                                   core_rdata;
  logic                                          core_error;

  logic [REGISTERS-1:0]                          select_register;
  logic [CHANNELS-1:0][STAT_EVENTS-1:0]          select_counter;
  logic [REGISTERS-1:0]                          write_register;
  logic [CHANNELS-1:0][STAT_EVENTS-1:0]          write_counter;
  logic [REGISTERS-1:0][31:0]                    register_value;
  logic [31:0]                                   read_value;

  logic [3:0]                                    control;
  logic                                          status_realigned;
  logic                                          status_double_release;
  logic [15:0]                                   mac_high;
  logic [31:0]                                   mac_low;
  logic [31:0]                                   source_ip;
  logic [7:0]                                    ip_ttl;
  logic [7:0]                                    ip_tos;
  logic [15:0]                                   ib_slid;
  logic [3:0]                                    ib_vl;
  logic [CHANNELS-1:0][STAT_EVENTS-1:0]          event_sample;
  logic [CHANNELS-1:0][STAT_EVENTS-1:0][31:0]    counter;
  logic [CHANNELS-1:0][STAT_EVENTS-1:0]          counter_address;
  logic [CHANNELS-1:0][STAT_EVENTS-1:0][31:0]    counter_next;
  logic [CHANNELS*STAT_EVENTS-1:0][31:0]         counter_read;

  // apb front end
  sar_reset_sync u_apb_reset (
    .clk        (pclk),
    .rst_async_n(presetn),
    .rst_sync_n (apb_rst_n)
  );

  // both synchronizers sample through every reset, so the front end knows
  // the core state in the first cycle after presetn
  sar_sync u_ack_sync (
    .clk     (pclk),
    .rst_n   (1'b1),
    .async_in(core_ack),
    .sync_out(ack_seen)
  );

  sar_sync u_running_sync (
    .clk     (pclk),
    .rst_n   (1'b1),
    .async_in(core_running),
    .sync_out(core_seen)
  );

  assign access = apb_psel & apb_penable & ~apb_pready;

  // a new request waits until the previous acknowledge has fallen
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      if (request) begin
        if (!core_seen) begin
          request <= 1'b0;
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
        end else if (ack_seen) begin
          request <= 1'b0;
          apb_pready <= 1'b1;
          apb_pslverr <= core_error;
          apb_prdata <= core_rdata;
        end
      end else if (access) begin
        if (!core_seen) begin
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
        end else if (!ack_seen) begin
          request <= 1'b1;
        end
      end
    end
  end

  // held without reset, stable while the request is up
  always_ff @(posedge pclk) begin
    if (!request & access) begin
      hold_addr <= apb_paddr;
      hold_wdata <= apb_pwdata;
      hold_write <= apb_pwrite;
    end
  end

  // core half of the handshake
  sar_sync u_request_sync (
    .clk     (clk_core),
    .rst_n   (1'b1),
    .async_in(request),
    .sync_out(request_seen)
  );

  // armed stays low until the request has been seen low, so a request left
  // over from before a core reset is never executed
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_running <= 1'b0;
      armed <= 1'b0;
      core_ack <= 1'b0;
      stage_decode <= 1'b0;
      stage_execute <= 1'b0;
    end else begin
      core_running <= 1'b1;
      armed <= armed | ~request_seen;
      stage_decode <= start;
      stage_execute <= stage_decode;
      if (stage_execute) begin
        core_ack <= 1'b1;
      end else if (!request_seen) begin
        core_ack <= 1'b0;
      end
    end
  end

  assign start = request_seen & armed & ~core_ack & ~stage_decode & ~stage_execute;

  always_ff @(posedge clk_core) begin
    if (start) begin
      core_addr <= hold_addr;
      core_wdata <= hold_wdata;
      core_write <= hold_write;
    end
  end

  // counter decode, update and read back per counter
  // Generate indices, because Icarus Verilog takes no select below a
  // variable index of a packed array.
  for (genvar c = 0; c < CHANNELS; c++) begin : gen_channel
    for (genvar k = 0; k < STAT_EVENTS; k++) begin : gen_counter
      assign counter_address[c][k] = core_addr == (REG_COUNTER_BASE + 12'(64 * c + 4 * k));
      assign counter_next[c][k] = write_counter[c][k] ? core_wdata : counter[c][k] + 32'(event_sample[c][k]);
      assign counter_read[STAT_EVENTS * c + k] = {32{select_counter[c][k]}} & counter[c][k];
    end
  end

  // address decode
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      select_register <= '0;
      select_counter <= '0;
    end else if (stage_decode) begin
      select_register[SEL_ID] <= core_addr == REG_ID;
      select_register[SEL_CONTROL] <= core_addr == REG_CONTROL;
      select_register[SEL_STATUS] <= core_addr == REG_STATUS;
      select_register[SEL_POOL_LIMIT] <= core_addr == REG_POOL_LIMIT;
      select_register[SEL_SRC_MAC_HI] <= core_addr == REG_SRC_MAC_HI;
      select_register[SEL_SRC_MAC_LO] <= core_addr == REG_SRC_MAC_LO;
      select_register[SEL_SRC_IP] <= core_addr == REG_SRC_IP;
      select_register[SEL_IP_CONFIG] <= core_addr == REG_IP_CONFIG;
      select_register[SEL_IB_CONFIG] <= core_addr == REG_IB_CONFIG;
      select_register[SEL_POOL_FREE] <= core_addr == REG_POOL_FREE;
      select_counter <= counter_address;
    end
  end

  assign write_register = {REGISTERS{stage_execute & core_write}} & select_register;
  assign write_counter = {CHANNELS * STAT_EVENTS{stage_execute & core_write}} & select_counter;

  // configuration and status
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      control <= 4'hF;
      status_realigned <= 1'b0;
      status_double_release <= 1'b0;
      pool_limit <= 8'd64;
      mac_high <= '0;
      mac_low <= '0;
      source_ip <= '0;
      ip_ttl <= 8'h40;
      ip_tos <= '0;
      ib_slid <= '0;
      ib_vl <= '0;
    end else begin
      if (write_register[SEL_CONTROL]) begin
        control <= core_wdata[3:0];
      end
      status_realigned <= (status_realigned & ~(write_register[SEL_STATUS] & core_wdata[0])) | divider_realigned;
      status_double_release <= (status_double_release & ~(write_register[SEL_STATUS] & core_wdata[1])) | double_release;
      if (write_register[SEL_POOL_LIMIT]) begin
        pool_limit <= (core_wdata[7:0] < LIMIT_FLOOR) ? LIMIT_FLOOR : core_wdata[7:0];
      end
      if (write_register[SEL_SRC_MAC_HI]) begin
        mac_high <= core_wdata[15:0];
      end
      if (write_register[SEL_SRC_MAC_LO]) begin
        mac_low <= core_wdata;
      end
      if (write_register[SEL_SRC_IP]) begin
        source_ip <= core_wdata;
      end
      if (write_register[SEL_IP_CONFIG]) begin
        ip_ttl <= core_wdata[7:0];
        ip_tos <= core_wdata[15:8];
      end
      if (write_register[SEL_IB_CONFIG]) begin
        ib_slid <= core_wdata[15:0];
        ib_vl <= core_wdata[19:16];
      end
    end
  end

  // event counters
  // a write in the cycle of an increment wins and the increment is lost
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      event_sample <= '0;
    end else begin
      event_sample <= stat_event;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      counter <= '0;
    end else begin
      counter <= counter_next;
    end
  end

  // read back
  always_comb begin
    register_value[SEL_ID] = ID_VALUE;
    register_value[SEL_CONTROL] = {28'd0, control};
    register_value[SEL_STATUS] = {30'd0, status_double_release, status_realigned};
    register_value[SEL_POOL_LIMIT] = {24'd0, pool_limit};
    register_value[SEL_SRC_MAC_HI] = {16'd0, mac_high};
    register_value[SEL_SRC_MAC_LO] = mac_low;
    register_value[SEL_SRC_IP] = source_ip;
    register_value[SEL_IP_CONFIG] = {16'd0, ip_tos, ip_ttl};
    register_value[SEL_IB_CONFIG] = {12'd0, ib_vl, ib_slid};
    register_value[SEL_POOL_FREE] = {24'd0, pool_free};
    read_value = '0;
    for (int r = 0; r < REGISTERS; r++) begin
      read_value = read_value | ({32{select_register[r]}} & register_value[r]);
    end
    for (int i = 0; i < CHANNELS * STAT_EVENTS; i++) begin
      read_value = read_value | counter_read[i];
    end
  end

  // held for the front end while the acknowledge is up
  always_ff @(posedge clk_core) begin
    if (stage_execute) begin
      core_rdata <= read_value;
      core_error <= ~(|select_register | |select_counter);
    end
  end

  // configuration outputs
  assign cfg_enable = control;
  assign cfg_src_mac = {mac_high, mac_low};
  assign cfg_src_ip = source_ip;
  assign cfg_ip_ttl = ip_ttl;
  assign cfg_ip_tos = ip_tos;
  assign cfg_ib_slid = ib_slid;
  assign cfg_ib_vl = ib_vl;

endmodule
