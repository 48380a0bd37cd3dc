module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [0:127];
  logic [63:0] stored;
  string path;

  initial path = $sformatf("%m");

  // a mask bit of one writes that bit; a read on the same edge as a write
  // to the same word returns the old word
  always_comb begin
    stored = (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    if (sram_fault::selects(path)) begin
      stored[sram_fault::stuck_bit] = sram_fault::stuck_value;
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= stored;
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
