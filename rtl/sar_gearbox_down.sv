module sar_gearbox_down (
  input  logic         clk_core,
  input  logic         clk_div2,
  input  logic         rst_core_n,
  input  logic         rst_div2_n,
  input  logic         div2_first,
  input  logic         domains_ready,
  input  logic         cfg_enable,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_sop,
  input  logic         in_eop,
  input  logic         in_error,
  input  logic [4:0]   in_empty,
  input  logic [255:0] in_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_sop,
  output logic         out_eop,
  output logic         out_error,
  output logic [3:0]   out_empty,
  output logic [127:0] out_data
);

  // clk_div2 side, two beats

  logic [1:0]   slot_sop;
  logic [1:0]   slot_eop;
  logic [1:0]   slot_error;
  logic [4:0]   slot_empty [2];
  logic [255:0] slot_data [2];
  logic         write_index;
  logic         read_index;
  logic [1:0]   count;
  logic         took;

  logic         push;
  logic         pop;
  logic [1:0]   count_next;
  logic         enable_div2;
  logic         frame_open;
  logic         frame_open_next;

  assign push = in_valid && in_ready;
  assign pop = took;

  // The enable is applied at the port, so a frame whose sop was taken there
  // finishes even when the bit clears while its beats wait in the gearbox.
  assign frame_open_next = push ? !in_eop : frame_open;

  // enable for the clk_div2 side, moved on div2_first
  always_ff @(posedge clk_core) begin
    if (div2_first) begin
      enable_div2 <= cfg_enable;
    end
  end

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 2'd1;
    end else if (pop && !push) begin
      count_next = count - 2'd1;
    end
  end

  // in_ready is a register so that the port sees a flip-flop
  always_ff @(posedge clk_div2) begin
    if (!rst_div2_n) begin
      count <= 2'd0;
      write_index <= 1'b0;
      read_index <= 1'b0;
      frame_open <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      count <= count_next;
      frame_open <= frame_open_next;
      in_ready <= domains_ready && (count_next < 2'd2) && (enable_div2 || frame_open_next);
      if (push) begin
        write_index <= !write_index;
      end
      if (pop) begin
        read_index <= !read_index;
      end
    end
  end

  always_ff @(posedge clk_div2) begin
    if (push) begin
      slot_sop[write_index] <= in_sop;
      slot_eop[write_index] <= in_eop;
      slot_error[write_index] <= in_error;
      slot_empty[write_index] <= in_empty;
      slot_data[write_index] <= in_data;
    end
  end

  // core side

  logic         head_valid;
  logic         head_sop;
  logic         head_eop;
  logic         head_error;
  logic [4:0]   head_empty;
  logic [255:0] head_data;
  logic         head_single;

  assign head_valid = count != 2'd0;
  assign head_sop = slot_sop[read_index];
  assign head_eop = slot_eop[read_index];
  assign head_error = slot_error[read_index];
  assign head_empty = slot_empty[read_index];
  assign head_data = slot_data[read_index];
  assign head_single = head_eop && head_empty[4];

  logic         pend_valid;
  logic         pend_eop;
  logic         pend_error;
  logic [3:0]   pend_empty;
  logic [127:0] pend_data;

  // The beat is taken only at the end of the first core cycle of a clk_div2
  // period, one core period after the clk_div2 registers change.
  logic advance;
  logic take;

  assign advance = !out_valid || out_ready;
  assign take = div2_first && head_valid && !pend_valid && advance;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      took <= 1'b0;
    end else if (div2_first) begin
      took <= take;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      out_valid <= 1'b0;
      pend_valid <= 1'b0;
    end else if (advance) begin
      if (pend_valid) begin
        out_valid <= 1'b1;
        pend_valid <= 1'b0;
      end else if (take) begin
        out_valid <= 1'b1;
        pend_valid <= !head_single;
      end else begin
        out_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (advance) begin
      if (pend_valid) begin
        out_sop <= 1'b0;
        out_eop <= pend_eop;
        out_error <= pend_error;
        out_empty <= pend_empty;
        out_data <= pend_data;
      end else if (take) begin
        out_sop <= head_sop;
        out_eop <= head_single;
        out_error <= head_single && head_error;
        out_empty <= head_empty[3:0];
        out_data <= head_data[255:128];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (take) begin
      pend_eop <= head_eop;
      pend_error <= head_error;
      pend_empty <= head_empty[3:0];
      pend_data <= head_data[127:0];
    end
  end

endmodule
