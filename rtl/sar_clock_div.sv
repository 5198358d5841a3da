module sar_clock_div (
  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic       div_align,
  input  logic       scan_mode,
  input  logic       pclk_in,
  output logic       clk_div2,
  output logic       clk_div4,
  output logic       pclk_out,
  output logic [1:0] clk_phase,
  output logic [1:0] clk_phase_next,
  output logic       realigned
);

  logic       align_sample;
  logic       load;
  logic       realign;
  logic       hold;
  logic [1:0] hold_count;
  logic [1:0] phase;
  logic       div2_state;
  logic       div4_state;

  // alignment pulse, balanced tree
  always_ff @(posedge clk_core) begin
    align_sample <= div_align;
  end

  // the retimed pulse names phase 1 for the next cycle, one cycle after the
  // neighbors load phase 0 from the same pin
  assign load = align_sample & ~rst_core_n;
  assign realign = align_sample & rst_core_n & (phase != 2'd0);
  assign hold = realign | (~align_sample & (hold_count != 2'd0));

  // holding the counter stretches the current phase, never shortens one
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      hold_count <= 2'd0;
    end else if (realign) begin
      hold_count <= phase - 2'd1;
    end else if (align_sample) begin
      hold_count <= 2'd0;
    end else if (hold_count != 2'd0) begin
      hold_count <= hold_count - 2'd1;
    end
  end

  // shadow counter, balanced tree
  logic [1:0] phase_next;

  always_comb begin
    if (load) begin
      phase_next = 2'd1;
    end else if (hold) begin
      phase_next = phase;
    end else begin
      phase_next = phase + 2'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    phase <= phase_next;
  end

  assign clk_phase = phase;

  // the partitions register the next phase at their pins, so that no logic
  // hangs on the long wire from the west end
  assign clk_phase_next = phase_next;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      realigned <= 1'b0;
    end else begin
      realigned <= realign;
    end
  end

  // divider flops on the early tap
  // they carry no reset, because the load in reset sets their state
  always_ff @(posedge clk_core) begin
    if (load) begin
      div2_state <= 1'b0;
      div4_state <= 1'b1;
    end else if (!hold) begin
      div2_state <= ~div2_state;
      div4_state <= div4_state ^ ~div2_state;
    end
  end

  // scan bypass
  sar_clock_mux u_div2_mux (
    .clk_func   (div2_state),
    .clk_test   (clk_core),
    .select_test(scan_mode),
    .clk_out    (clk_div2)
  );

  sar_clock_mux u_div4_mux (
    .clk_func   (div4_state),
    .clk_test   (clk_core),
    .select_test(scan_mode),
    .clk_out    (clk_div4)
  );

  sar_clock_mux u_pclk_mux (
    .clk_func   (pclk_in),
    .clk_test   (clk_core),
    .select_test(scan_mode),
    .clk_out    (pclk_out)
  );

endmodule
