module sar_pool
  import sar_pkg::*;
(
  input  logic                               clk_core,
  input  logic                               rst_n,
  input  logic [CHANNELS-1:0]                write_valid,
  input  logic [CHANNELS-1:0][7:0]           write_addr,
  input  logic [CHANNELS-1:0][127:0]         write_data,
  input  logic [CHANNELS-1:0]                read_valid,
  input  logic [CHANNELS-1:0][7:0]           read_addr,
  output logic [CHANNELS-1:0][127:0]         read_data,
  output logic [CHANNELS-1:0]                read_data_valid,
  output logic [CHANNELS-1:0][2:0]           slot
);

  // owner[b] is one-hot over the eight ports, bit 2c for the write port of
  // channel c and bit 2c+1 for its read port. each bank keeps its own copy so
  // that the select stays local to the bank
  logic [BANKS-1:0][2*CHANNELS-1:0] owner;
  logic [CHANNELS-1:0][BANKS-1:0]   pick;
  logic [BANKS-1:0][2*CHANNELS-1:0] owner_turned;
  logic [CHANNELS-1:0][BANKS-1:0]   pick_turned;
  logic [BANKS-1:0]                 bank_enable;
  logic [BANKS-1:0]                 bank_write;
  logic [BANKS-1:0][7:0]            bank_addr;
  logic [BANKS-1:0][127:0]          bank_write_data;
  logic [BANKS-1:0][127:0]          bank_read_data;
  logic [CHANNELS-1:0]              read_pending;
  logic [CHANNELS-1:0][127:0]       read_select;

  // bank rotation
  // Icarus Verilog takes no select below a variable index of a packed array,
  // so selects inside an element use generate indices or a local copy.
  for (genvar b = 0; b < BANKS; b++) begin : gen_owner
    assign owner_turned[b] = {owner[b][0], owner[b][2*CHANNELS-1:1]};
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : gen_pick
    assign pick_turned[c] = {pick[c][BANKS-2:0], pick[c][BANKS-1]};
  end

  // with slot counter s, bank b belongs to port (b - s) mod 8, channel c reads
  // bank (s + 2c) mod 8 one cycle after its request, and pool_slot runs one
  // ahead to cover the port register above the partition
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        owner[b] <= (2*CHANNELS)'(1) << b;
      end
      for (int c = 0; c < CHANNELS; c++) begin
        pick[c] <= BANKS'(1) << (2 * c);
        slot[c] <= 3'(2 * c + 1);
      end
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        owner[b] <= owner_turned[b];
      end
      for (int c = 0; c < CHANNELS; c++) begin
        pick[c] <= pick_turned[c];
        slot[c] <= slot[c] + 3'd1;
      end
    end
  end

  // bank inputs
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [2*CHANNELS-1:0] bank_owner;
      bank_owner = owner[b];
      bank_enable[b] = 1'b0;
      bank_write[b] = 1'b0;
      bank_addr[b] = '0;
      bank_write_data[b] = '0;
      for (int c = 0; c < CHANNELS; c++) begin
        bank_enable[b] = bank_enable[b] | (bank_owner[2*c] & write_valid[c]) | (bank_owner[2*c+1] & read_valid[c]);
        bank_write[b] = bank_write[b] | bank_owner[2*c];
        bank_addr[b] = bank_addr[b] | ({8{bank_owner[2*c]}} & write_addr[c]) | ({8{bank_owner[2*c+1]}} & read_addr[c]);
        bank_write_data[b] = bank_write_data[b] | ({128{bank_owner[2*c]}} & write_data[c]);
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    sar_sram_256x128 u_sram (
      .clk       (clk_core),
      .enable    (bank_enable[b]),
      .write     (bank_write[b]),
      .addr      (bank_addr[b]),
      .write_data(bank_write_data[b]),
      .read_data (bank_read_data[b])
    );
  end

  // crossbar output
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      logic [BANKS-1:0] channel_pick;
      channel_pick = pick[c];
      read_select[c] = '0;
      for (int b = 0; b < BANKS; b++) begin
        read_select[c] = read_select[c] | ({128{channel_pick[b]}} & bank_read_data[b]);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      read_pending <= '0;
      read_data_valid <= '0;
    end else begin
      read_pending <= read_valid;
      read_data_valid <= read_pending;
    end
  end

  always_ff @(posedge clk_core) begin
    read_data <= read_select;
  end

endmodule
