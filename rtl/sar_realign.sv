module sar_realign (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_sop,
  input  logic         in_eop,
  input  logic [3:0]   in_empty,
  input  logic [127:0] in_data,
  input  logic [3:0]   in_shift,
  input  logic         in_drop,
  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_sop,
  output logic         out_eop,
  output logic [3:0]   out_empty,
  output logic [127:0] out_data
);

  logic [127:0] previous;
  logic [3:0]   shift_held;
  logic         pending_sop;
  logic         flush_pending;
  logic [3:0]   flush_empty;

  logic         advance;
  logic         accept;
  logic [3:0]   shift;
  logic [127:0] combined;
  logic         overflow;
  logic         emit;
  logic [3:0]   tail_empty;

  assign advance = !out_valid || out_ready;
  assign in_ready = advance && !flush_pending;
  assign accept = in_valid && in_ready;
  assign shift = (in_sop && !flush_pending) ? in_shift : shift_held;

  // lane j takes the tail of the previous word below the shift, the head
  // of the current word above it
  logic [255:0] window;

  assign window = {previous, in_data};
  assign combined = window[{1'b0, shift, 3'b000} +: 128];

  // the eop word spills into one more word when the shift exceeds its empty
  assign overflow = in_eop && (shift > in_empty);
  assign tail_empty = in_empty - shift;
  assign emit = !(in_sop && in_drop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      flush_pending <= 1'b0;
      pending_sop <= 1'b0;
      previous <= '0;
    end else if (advance) begin
      if (flush_pending) begin
        out_valid <= 1'b1;
        flush_pending <= 1'b0;
        pending_sop <= 1'b0;
        previous <= '0;
      end else if (accept) begin
        out_valid <= emit;
        flush_pending <= overflow;
        if (in_sop) begin
          pending_sop <= in_drop;
        end else begin
          pending_sop <= 1'b0;
        end
        if (in_eop && !overflow) begin
          previous <= '0;
        end else begin
          previous <= in_data;
        end
      end else begin
        out_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (flush_pending) begin
        out_data <= combined;
        out_sop <= pending_sop;
        out_eop <= 1'b1;
        out_empty <= flush_empty;
      end else if (accept) begin
        out_data <= combined;
        out_sop <= in_sop || pending_sop;
        out_eop <= in_eop && !overflow;
        out_empty <= tail_empty;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      shift_held <= shift;
      flush_empty <= tail_empty;
    end
  end

endmodule
