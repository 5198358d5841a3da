module sar_crc32 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic         in_sop,
  input  logic         in_eop,
  input  logic [3:0]   in_start,
  input  logic [3:0]   in_empty,
  input  logic [127:0] in_data,
  output logic         crc_valid,
  output logic [31:0]  crc
);

  localparam logic [31:0] POLY = 32'hEDB88320;

  // reflected serial steps
  function automatic logic [31:0] advance(input logic [31:0] state, input logic [127:0] data);
    logic [31:0] value;
    value = state;
    for (int b = 0; b < 16; b++) begin
      value[7:0] = value[7:0] ^ data[127 - 8 * b -: 8];
      for (int k = 0; k < 8; k++) begin
        value = (value >> 1) ^ (value[0] ? POLY : 32'h0);
      end
    end
    return value;
  endfunction

  function automatic logic [31:0] retreat(input logic [31:0] state, input int bytes);
    logic [31:0] value;
    logic low;
    value = state;
    for (int k = 0; k < 8 * bytes; k++) begin
      low = value[31];
      value = value ^ (low ? POLY : 32'h0);
      value = {value[30:0], low};
    end
    return value;
  endfunction

  // matrices over gf(2), row i at [width * i +: width] is the mask of output bit i
  // The matrices are flat vectors because Icarus Verilog has no packed array
  // parameters.
  function automatic logic [32*128-1:0] data_matrix();
    logic [32*128-1:0] matrix;
    logic [31:0] column;
    for (int j = 0; j < 128; j++) begin
      column = advance(32'h0, 128'(1) << j);
      for (int i = 0; i < 32; i++) begin
        matrix[128 * i + j] = column[i];
      end
    end
    return matrix;
  endfunction

  function automatic logic [32*32-1:0] state_matrix();
    logic [32*32-1:0] matrix;
    logic [31:0] column;
    for (int j = 0; j < 32; j++) begin
      column = advance(32'(1) << j, 128'h0);
      for (int i = 0; i < 32; i++) begin
        matrix[32 * i + j] = column[i];
      end
    end
    return matrix;
  endfunction

  function automatic logic [32*32-1:0] retreat_matrix(input int bytes);
    logic [32*32-1:0] matrix;
    logic [31:0] column;
    for (int j = 0; j < 32; j++) begin
      column = retreat(32'(1) << j, bytes);
      for (int i = 0; i < 32; i++) begin
        matrix[32 * i + j] = column[i];
      end
    end
    return matrix;
  endfunction

  localparam logic [32*128-1:0] DATA_MATRIX = data_matrix();
  localparam logic [32*32-1:0] STATE_MATRIX = state_matrix();
  localparam logic [32*32-1:0] BACK_1 = retreat_matrix(1);
  localparam logic [32*32-1:0] BACK_2 = retreat_matrix(2);
  localparam logic [32*32-1:0] BACK_4 = retreat_matrix(4);
  localparam logic [32*32-1:0] BACK_8 = retreat_matrix(8);

  // input masking
  // The register starts at zero and the first four covered bytes are
  // inverted, which equals the all-ones start and lets the coverage begin
  // at any lane up to 12.
  logic [127:0] masked_data;
  logic         stage1_valid;
  logic         stage1_sop;
  logic         stage1_eop;
  logic [3:0]   stage1_empty;
  logic [127:0] stage1_data;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      logic before_start;
      logic after_end;
      logic first_four;
      before_start = in_sop && (j < 32'(in_start));
      after_end = in_eop && (j >= 16 - 32'(in_empty));
      first_four = in_sop && (j >= 32'(in_start)) && (j < 32'(in_start) + 4);
      if (before_start || after_end) begin
        masked_data[127 - 8 * j -: 8] = 8'h00;
      end else if (first_four) begin
        masked_data[127 - 8 * j -: 8] = ~in_data[127 - 8 * j -: 8];
      end else begin
        masked_data[127 - 8 * j -: 8] = in_data[127 - 8 * j -: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      stage1_sop <= in_sop;
      stage1_eop <= in_eop;
      stage1_empty <= in_empty;
      stage1_data <= masked_data;
    end
  end

  // data term
  logic [31:0] data_term;
  logic        stage2_valid;
  logic        stage2_sop;
  logic        stage2_eop;
  logic [3:0]  stage2_empty;
  logic [31:0] stage2_term;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      data_term[i] = ^(DATA_MATRIX[128 * i +: 128] & stage1_data);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      stage2_sop <= stage1_sop;
      stage2_eop <= stage1_eop;
      stage2_empty <= stage1_empty;
      stage2_term <= data_term;
    end
  end

  // running remainder
  logic [31:0] state;
  logic [31:0] state_term;
  logic        stage3_done;
  logic [3:0]  stage3_empty;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      state_term[i] = ^(STATE_MATRIX[32 * i +: 32] & state);
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      if (stage2_sop) begin
        state <= stage2_term;
      end else begin
        state <= state_term ^ stage2_term;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_done <= 1'b0;
    end else begin
      stage3_done <= stage2_valid && stage2_eop;
    end
  end

  always_ff @(posedge clk) begin
    stage3_empty <= stage2_empty;
  end

  // unwind the zero bytes after the end, eight and four
  logic [31:0] back_8;
  logic [31:0] coarse;
  logic [31:0] back_4;
  logic        stage4_valid;
  logic [1:0]  stage4_empty;
  logic [31:0] stage4_value;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      back_8[i] = ^(BACK_8[32 * i +: 32] & state);
    end
  end

  assign coarse = stage3_empty[3] ? back_8 : state;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      back_4[i] = ^(BACK_4[32 * i +: 32] & coarse);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= stage3_done;
    end
  end

  always_ff @(posedge clk) begin
    if (stage3_done) begin
      stage4_empty <= stage3_empty[1:0];
      stage4_value <= stage3_empty[2] ? back_4 : coarse;
    end
  end

  // then two and one, with the final inversion
  logic [31:0] back_2;
  logic [31:0] fine;
  logic [31:0] back_1;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      back_2[i] = ^(BACK_2[32 * i +: 32] & stage4_value);
    end
  end

  assign fine = stage4_empty[1] ? back_2 : stage4_value;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      back_1[i] = ^(BACK_1[32 * i +: 32] & fine);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_valid <= 1'b0;
    end else begin
      crc_valid <= stage4_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage4_valid) begin
      if (stage4_empty[0]) begin
        crc <= ~back_1;
      end else begin
        crc <= ~fine;
      end
    end
  end

endmodule
