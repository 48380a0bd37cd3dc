module sram_weight (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic clock_enable;
  logic gated_clk;

  // the gate's test pin stays low, so the macro is never clocked in shift
  assign clock_enable = ce & ~scan_en;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(1'b0),
    .gated_clk(gated_clk)
  );

  fakeram7_128x64 u_macro (
    .clk(gated_clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

endmodule
