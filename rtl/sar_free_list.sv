module sar_free_list
  import sar_pkg::*;
(
  input  logic                                 clk_core,
  input  logic                                 rst_n,
  input  logic [7:0]                           pool_limit,
  input  logic [CHANNELS-1:0]                  take,
  input  logic [CHANNELS-1:0]                  resv_req,
  input  logic [CHANNELS-1:0][4:0]             resv_pages,
  input  logic [CHANNELS-1:0]                  resv_oldest,
  input  logic [CHANNELS-1:0]                  acct_valid,
  input  logic [CHANNELS-1:0][2:0]             acct_op,
  input  logic [CHANNELS-1:0][4:0]             acct_pages,
  input  logic [CHANNELS-1:0]                  free_valid,
  input  logic [CHANNELS-1:0][PAGE_BITS-1:0]   free_page,
  output logic [CHANNELS-1:0]                  page_valid,
  output logic [CHANNELS-1:0][PAGE_BITS-1:0]   page,
  output logic [CHANNELS-1:0]                  resv_done,
  output logic [CHANNELS-1:0]                  resv_grant,
  output logic [7:0]                           free_pages,
  output logic                                 double_release
);

  localparam int GROUPS = POOL_PAGES / 8;
  localparam int HAND = 4;
  localparam logic [1:0] CODE_RETURN = 2'd0;
  localparam logic [1:0] CODE_UNCHARGE = 2'd1;
  localparam logic [1:0] CODE_PROMOTE = 2'd2;

  logic [POOL_PAGES-1:0]                allocated;
  logic [POOL_PAGES-1:0]                page_set;
  logic [POOL_PAGES-1:0]                page_clear;
  logic [POOL_PAGES-1:0]                candidate;
  logic [GROUPS-1:0]                    group_valid;
  logic [GROUPS-1:0][2:0]               group_index;
  logic [GROUPS-1:0]                    group_open;
  logic [GROUPS-1:0]                    group_first;
  logic [PAGE_BITS-1:0]                 next_page;

  logic                                 picked_valid;
  logic [PAGE_BITS-1:0]                 picked_page;
  logic [1:0]                           picked_channel;
  logic [CHANNELS-1:0]                  push;
  logic [CHANNELS-1:0][2:0]             stock;
  logic [CHANNELS-1:0]                  fill_wanted;
  logic [CHANNELS-1:0]                  fill_target;
  logic [1:0]                           fill_channel;

  logic [CHANNELS-1:0][HAND-1:0][PAGE_BITS-1:0] hand;
  logic [CHANNELS-1:0][2:0]             hand_count;
  logic [CHANNELS-1:0]                  pop;
  logic [CHANNELS-1:0][2:0]             hand_next;

  logic [CHANNELS-1:0]                  release_found;
  logic [CHANNELS-1:0]                  release_repeat;
  logic [CHANNELS-1:0]                  release_ok;

  logic [CHANNELS-1:0][7:0]             held;
  logic [CHANNELS-1:0][7:0]             untaken;
  logic [CHANNELS-1:0][4:0]             guaranteed;
  logic [CHANNELS-1:0][6:0]             shared;
  logic [6:0]                           shared_total;
  logic [7:0]                           available;
  logic [7:0]                           credit;
  logic [6:0]                           shared_release;
  logic [CHANNELS-1:0][4:0]             return_pages;
  logic [CHANNELS-1:0][4:0]             guaranteed_down;
  logic [CHANNELS-1:0][4:0]             shared_down;
  logic [CHANNELS-1:0][4:0]             promote_pages;
  logic [CHANNELS-1:0]                  class_down;

  logic [CHANNELS-1:0]                  blocked;
  logic [CHANNELS-1:0]                  eligible;
  logic [CHANNELS-1:0]                  chosen;
  logic [1:0]                           chosen_channel;
  logic                                 select_valid;
  logic [1:0]                           select_channel;
  logic [4:0]                           select_pages;
  logic                                 select_oldest;
  logic [8:0]                           select_commit;

  logic                                 event_valid;
  logic [1:0]                           event_channel;
  logic [4:0]                           event_pages;
  logic                                 event_oldest;
  logic [4:0]                           event_all;
  logic [4:0]                           event_shared;

  logic [5:0]                           need_available;
  logic [5:0]                           need_guaranteed;
  logic [7:0]                           need_shared;
  logic [9:0]                           need_limit;
  logic                                 grant;

  // group summary
  // the page picked in the previous cycle is not yet in the map, so it is
  // masked here and its group is skipped by the pick below
  always_comb begin
    for (int p = 0; p < POOL_PAGES; p++) begin
      page_set[p] = picked_valid & (picked_page == PAGE_BITS'(p));
      candidate[p] = ~allocated[p] & ~page_set[p];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      group_valid <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        group_valid[g] <= |candidate[8*g +: 8];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_index[g] <= 3'd0;
      for (int i = 7; i >= 0; i--) begin
        if (candidate[8*g+i]) begin
          group_index[g] <= 3'(i);
        end
      end
    end
  end

  // page pick
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_open[g] = group_valid[g] & ~(picked_valid & (picked_page[PAGE_BITS-1:3] == 4'(g)));
    end
    group_first = group_open & ~(group_open - GROUPS'(1));
    next_page = '0;
    for (int g = 0; g < GROUPS; g++) begin
      next_page = next_page | ({PAGE_BITS{group_first[g]}} & {4'(g), group_index[g]});
    end
  end

  // refill the smallest stock, lowest channel on a tie
  // a hand holds only pages its channel has reserved, so that no page idles
  // in one hand while another channel's grant counts on it
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      logic [2:0] channel_stock;
      channel_stock = hand_count[c] + {2'b00, picked_valid & (picked_channel == 2'(c))};
      stock[c] = channel_stock;
      fill_wanted[c] = ~channel_stock[2] & (8'(channel_stock) < untaken[c]);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      fill_target[c] = fill_wanted[c];
      for (int d = 0; d < CHANNELS; d++) begin
        if (d < c) begin
          fill_target[c] = fill_target[c] & (~fill_wanted[d] | (stock[c] < stock[d]));
        end else if (d > c) begin
          fill_target[c] = fill_target[c] & (~fill_wanted[d] | (stock[c] <= stock[d]));
        end
      end
    end
    fill_channel = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      fill_channel = fill_channel | ({2{fill_target[c]}} & 2'(c));
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      picked_valid <= 1'b0;
    end else begin
      picked_valid <= (|group_first) & (|fill_target);
    end
  end

  always_ff @(posedge clk_core) begin
    picked_page <= next_page;
    picked_channel <= fill_channel;
  end

  // page map
  always_comb begin
    for (int p = 0; p < POOL_PAGES; p++) begin
      page_clear[p] = 1'b0;
      for (int c = 0; c < CHANNELS; c++) begin
        page_clear[p] = page_clear[p] | (free_valid[c] & (free_page[c] == PAGE_BITS'(p)));
      end
    end
  end

  // a page picked in the cycle of its release stays allocated, so that
  // release counts as a double release
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      allocated <= '0;
    end else begin
      allocated <= (allocated & ~page_clear) | page_set;
    end
  end

  // release check
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      release_found[c] = allocated[free_page[c]];
      release_repeat[c] = 1'b0;
      for (int d = 0; d < CHANNELS; d++) begin
        if (d < c) begin
          release_repeat[c] = release_repeat[c] | (free_valid[d] & (free_page[d] == free_page[c]));
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      release_ok <= '0;
      double_release <= 1'b0;
    end else begin
      release_ok <= free_valid & release_found & ~release_repeat;
      double_release <= |(free_valid & ~(release_found & ~release_repeat));
    end
  end

  // hands
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      push[c] = picked_valid & (picked_channel == 2'(c));
      pop[c] = take[c] & (hand_count[c] != 3'd0);
      hand_next[c] = hand_count[c] + {2'b00, push[c]} - {2'b00, pop[c]};
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      hand_count <= '0;
      page_valid <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        hand_count[c] <= hand_next[c];
        page_valid[c] <= hand_next[c] != 3'd0;
      end
    end
  end

  // generate indices, because Icarus Verilog takes no select below a
  // variable index of a packed array
  for (genvar c = 0; c < CHANNELS; c++) begin : gen_hand
    logic [1:0] push_index;

    assign push_index = 2'(hand_count[c] - {2'b00, pop[c]});

    always_ff @(posedge clk_core) begin
      if (pop[c]) begin
        for (int i = 0; i < HAND - 1; i++) begin
          hand[c][i] <= hand[c][i+1];
        end
      end
      if (push[c]) begin
        for (int i = 0; i < HAND; i++) begin
          if (push_index == 2'(i)) begin
            hand[c][i] <= picked_page;
          end
        end
      end
    end

    assign page[c] = hand[c][0];
  end

  // accounting updates
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      logic [2:0] op;
      op = acct_op[c];
      return_pages[c] = (acct_valid[c] & (op[1:0] == CODE_RETURN)) ? acct_pages[c] : 5'd0;
      promote_pages[c] = (acct_valid[c] & (op[1:0] == CODE_PROMOTE)) ? acct_pages[c] : 5'd0;
      class_down[c] = acct_valid[c] & ((op[1:0] == CODE_RETURN) | (op[1:0] == CODE_UNCHARGE));
      guaranteed_down[c] = (class_down[c] & op[2]) ? acct_pages[c] : 5'd0;
      shared_down[c] = (class_down[c] & ~op[2]) ? acct_pages[c] : 5'd0;
    end
    event_all = event_valid ? event_pages : 5'd0;
    event_shared = (event_valid & ~event_oldest) ? event_pages : 5'd0;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      untaken <= '0;
      guaranteed <= '0;
      shared <= '0;
      held <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        untaken[c] <= untaken[c] + ((event_channel == 2'(c)) ? 8'(event_all) : 8'd0) - 8'(take[c]) - 8'(return_pages[c]);
        guaranteed[c] <= guaranteed[c] + ((event_channel == 2'(c) & event_oldest) ? event_all : 5'd0) + promote_pages[c] - guaranteed_down[c];
        shared[c] <= shared[c] + ((event_channel == 2'(c)) ? 7'(event_shared) : 7'd0) - 7'(promote_pages[c]) - 7'(shared_down[c]);
        held[c] <= held[c] + 8'(pop[c]) - 8'(release_ok[c]);
      end
    end
  end

  // pool-wide counters
  // releases and returns are credited a cycle late, which only makes a grant
  // more cautious. a grant is charged from the event register, so the check
  // below adds the event that is still in flight
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      credit <= '0;
      shared_release <= '0;
    end else begin
      credit <= 8'(return_pages[0]) + 8'(return_pages[1]) + 8'(return_pages[2]) + 8'(return_pages[3])
              + 8'(release_ok[0]) + 8'(release_ok[1]) + 8'(release_ok[2]) + 8'(release_ok[3]);
      shared_release <= 7'(promote_pages[0]) + 7'(promote_pages[1]) + 7'(promote_pages[2]) + 7'(promote_pages[3])
                      + 7'(shared_down[0]) + 7'(shared_down[1]) + 7'(shared_down[2]) + 7'(shared_down[3]);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      available <= 8'(POOL_PAGES);
      shared_total <= '0;
    end else begin
      available <= available - 8'(event_all) + credit;
      shared_total <= shared_total + 7'(event_shared) - shared_release;
    end
  end

  assign free_pages = available;

  // reservation select, lowest channel first
  // a served channel waits until its request has been seen low
  always_comb begin
    eligible = resv_req & ~blocked;
    chosen = eligible & ~(eligible - CHANNELS'(1));
    chosen_channel = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      chosen_channel = chosen_channel | ({2{chosen[c]}} & 2'(c));
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      blocked <= '0;
      select_valid <= 1'b0;
    end else begin
      blocked <= resv_req & (blocked | chosen);
      select_valid <= |chosen;
    end
  end

  always_ff @(posedge clk_core) begin
    select_channel <= chosen_channel;
    select_pages <= resv_pages[chosen_channel];
    select_oldest <= resv_oldest[chosen_channel];
    select_commit <= 9'(held[chosen_channel]) + 9'(untaken[chosen_channel]);
  end

  // reservation check
  always_comb begin
    need_available = 6'(select_pages) + 6'(event_all);
    need_guaranteed = 6'(guaranteed[select_channel]) + 6'(select_pages);
    need_shared = 8'(shared_total) + 8'(select_pages) + 8'(event_shared);
    need_limit = 10'(select_commit) + 10'(select_pages);
    grant = (8'(need_available) <= available)
          & (select_oldest ? (need_guaranteed <= 6'd16)
                           : ((need_shared <= 8'd64) & (need_limit <= 10'(pool_limit))));
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      resv_done <= '0;
      resv_grant <= '0;
      event_valid <= 1'b0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        resv_done[c] <= select_valid & (select_channel == 2'(c));
        resv_grant[c] <= select_valid & (select_channel == 2'(c)) & grant;
      end
      event_valid <= select_valid & grant;
    end
  end

  always_ff @(posedge clk_core) begin
    event_channel <= select_channel;
    event_pages <= select_pages;
    event_oldest <= select_oldest;
  end

endmodule
