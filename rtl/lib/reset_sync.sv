// ---------------------------------------------------------------
// reset_sync.sv  Reset synchronizer with registered output
// ---------------------------------------------------------------
module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;
  logic stage3;
  logic stage4;

  // asynchronous assert, synchronous release
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // synchronous assert and release
  always_ff @(posedge clk) begin
    stage3 <= stage2;
    stage4 <= stage3;
  end

  assign rst_n = test_mode ? rst_n_async : stage4;

endmodule
