module sar_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_sync_n
);

  // the pin is asynchronous and the flops have no reset pin, so the pin is
  // sampled as data by two stages and asserts its output two edges later
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_async_n;
    stage2 <= stage1;
  end

  assign rst_sync_n = stage2;

endmodule
