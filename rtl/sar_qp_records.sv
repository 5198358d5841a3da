module sar_qp_records (
  input  logic        clk_core,
  input  logic        clk_div4,
  input  logic        rst_core_n,
  input  logic        rst_div4_n,
  input  logic        div4_first,
  input  logic        domains_ready,

  input  logic [95:0] qp_in_record,
  input  logic        qp_in_valid,
  output logic        qp_in_ready,

  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [95:0] rec_record,

  input  logic        table_report_valid,
  output logic        table_report_ready,
  input  logic [95:0] table_report_record,
  input  logic        drop_report_valid,
  output logic        drop_report_ready,
  input  logic [95:0] drop_report_record,
  input  logic        seg_report_valid,
  output logic        seg_report_ready,
  input  logic [95:0] seg_report_record,
  input  logic        send_report_valid,
  output logic        send_report_ready,
  input  logic [95:0] send_report_record,

  output logic [95:0] qp_out_record,
  output logic        qp_out_valid,
  input  logic        qp_out_ready
);

  // Both sides of each crossing move only at the end of the first core
  // cycle of a clk_div4 period, so every crossing has at least one full core
  // period on coincident edges, however long the period.

  // qp_in, two records on clk_div4
  logic [95:0] in_slot [2];
  logic        in_write;
  logic        in_read;
  logic [1:0]  in_count;
  logic [1:0]  in_count_next;
  logic        in_push;
  logic        in_took;

  assign in_push = qp_in_valid && qp_in_ready;

  always_comb begin
    in_count_next = in_count;
    if (in_push && !in_took) begin
      in_count_next = in_count + 2'd1;
    end else if (in_took && !in_push) begin
      in_count_next = in_count - 2'd1;
    end
  end

  always_ff @(posedge clk_div4) begin
    if (!rst_div4_n) begin
      in_count <= 2'd0;
      in_write <= 1'b0;
      in_read <= 1'b0;
      qp_in_ready <= 1'b0;
    end else begin
      in_count <= in_count_next;
      qp_in_ready <= domains_ready && (in_count_next < 2'd2);
      if (in_push) begin
        in_write <= !in_write;
      end
      if (in_took) begin
        in_read <= !in_read;
      end
    end
  end

  always_ff @(posedge clk_div4) begin
    if (in_push) begin
      in_slot[in_write] <= qp_in_record;
    end
  end

  // record toward the qp table
  logic in_take;

  assign in_take = div4_first && (in_count != 2'd0) && (!rec_valid || rec_ready);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      in_took <= 1'b0;
    end else if (div4_first) begin
      in_took <= in_take;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      rec_valid <= 1'b0;
    end else if (in_take) begin
      rec_valid <= 1'b1;
    end else if (rec_ready) begin
      rec_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (in_take) begin
      rec_record <= in_slot[in_read];
    end
  end

  // report sources in fixed priority: drop, sender, table, segmenter
  // A source that finds the queue full waits. The drop and segmenter
  // sources keep their own queues and lose a report rather than stall.
  // No report uses bits 35:0 or a type above 7, so only bits 94:36 are
  // stored. Synthesis would drop the constant lanes and renumber the rest.
  logic [94:36] queue [8];
  logic [2:0]   queue_write;
  logic [2:0]   queue_read;
  logic [3:0]   queue_count;
  logic         queue_room;
  logic         queue_push;
  logic         queue_pop;
  // verilator lint_off UNUSEDSIGNAL
  logic [95:0]  queue_record;
  // verilator lint_on UNUSEDSIGNAL

  assign queue_room = domains_ready && (queue_count != 4'd8);
  assign drop_report_ready = queue_room;
  assign send_report_ready = queue_room && !drop_report_valid;
  assign table_report_ready = queue_room && !drop_report_valid && !send_report_valid;
  assign seg_report_ready = queue_room && !drop_report_valid && !send_report_valid && !table_report_valid;
  assign queue_push = queue_room && (drop_report_valid || send_report_valid || table_report_valid || seg_report_valid);

  always_comb begin
    if (drop_report_valid) begin
      queue_record = drop_report_record;
    end else if (send_report_valid) begin
      queue_record = send_report_record;
    end else if (table_report_valid) begin
      queue_record = table_report_record;
    end else begin
      queue_record = seg_report_record;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      queue_write <= 3'd0;
      queue_read <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 3'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 3'd1;
      end
      queue_count <= queue_count + {3'd0, queue_push} - {3'd0, queue_pop};
    end
  end

  always_ff @(posedge clk_core) begin
    if (queue_push) begin
      queue[queue_write] <= queue_record[94:36];
    end
  end

  // mailbox toward clk_div4
  logic        box_full;
  logic [95:0] box_record;
  logic        out_taken;
  logic        box_free;

  assign box_free = !box_full || out_taken;
  assign queue_pop = div4_first && box_free && (queue_count != 4'd0);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      box_full <= 1'b0;
    end else if (div4_first && box_free) begin
      box_full <= queue_count != 4'd0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (queue_pop) begin
      box_record <= {1'b0, queue[queue_read], 36'd0};
    end
  end

  // qp_out on clk_div4
  logic out_advance;
  logic out_load;

  assign out_advance = !qp_out_valid || qp_out_ready;
  assign out_load = box_full && out_advance;

  always_ff @(posedge clk_div4) begin
    if (!rst_div4_n) begin
      qp_out_valid <= 1'b0;
      out_taken <= 1'b0;
    end else begin
      out_taken <= out_load;
      if (out_advance) begin
        qp_out_valid <= box_full;
      end
    end
  end

  always_ff @(posedge clk_div4) begin
    if (out_load) begin
      qp_out_record <= box_record;
    end
  end

endmodule
