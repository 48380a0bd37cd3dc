module reset_synchronizer (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n_sync
);

  logic stage1;
  logic stage2;

  // no asynchronous clear: the kit's scan flops have none, so the reset
  // asserts two edges after the pin falls and the clock must be running
  always_ff @(posedge clk) begin
    stage1 <= rst_n_async;
    stage2 <= stage1;
  end

  assign rst_n_sync = stage2;

endmodule
