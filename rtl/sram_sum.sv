module sram_sum (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  logic read_clock_enable;
  logic write_clock_enable;
  logic read_clk;
  logic write_clk;

  // both ports run on clk, each behind its own gate with the test pin low
  assign read_clock_enable = read_enable & ~scan_en;
  assign write_clock_enable = write_enable & ~scan_en;

  clock_gate u_read_clock_gate (
    .clk(clk),
    .enable(read_clock_enable),
    .test_enable(1'b0),
    .gated_clk(read_clk)
  );

  clock_gate u_write_clock_gate (
    .clk(clk),
    .enable(write_clock_enable),
    .test_enable(1'b0),
    .gated_clk(write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk(read_clk),
    .ren_in(read_enable),
    .raddr_in(read_addr),
    .rdata_out(read_data),
    .wclk(write_clk),
    .wen_in(write_enable),
    .waddr_in(write_addr),
    .wdata_in(write_data),
    .wmask_in(write_mask)
  );

endmodule
