module sum_output #(
  parameter int ROWS = 6
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               port_rst_n,

  input  logic               reserve,
  output logic               reserve_available,
  output logic               idle,

  input  logic               push,
  input  logic [ROWS*32-1:0] push_data,

  output logic               sum_valid,
  input  logic               sum_ready,
  output logic [255:0]       sum_data
);

  logic [ROWS*32-1:0] storage [2];
  logic               write_pointer;
  logic               read_pointer;
  logic [1:0]         stored;
  logic               load;
  logic [1:0]         reserved;
  logic               valid_previous;
  logic               transferred;
  logic [ROWS*32-1:0] beat;

  assign load = ~sum_valid & (stored != 2'd0);

  // a beat leaves once sum_valid has fallen, so transfers are counted a cycle late
  assign transferred = valid_previous & ~sum_valid;
  assign reserve_available = reserved != 2'd3;
  assign idle = reserved == 2'd0;

  always_ff @(posedge clk) begin
    if (push) begin
      storage[write_pointer] <= push_data;
    end
    if (load) begin
      beat <= storage[read_pointer];
    end
  end

  // sum_ready reaches only the valid flop, so the data flops see no port logic
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      stored <= '0;
      reserved <= '0;
      sum_valid <= 1'b0;
      valid_previous <= 1'b0;
    end
    else begin
      if (push) begin
        write_pointer <= ~write_pointer;
      end
      if (load) begin
        read_pointer <= ~read_pointer;
      end
      stored <= stored + 2'(push) - 2'(load);
      reserved <= reserved + 2'(reserve) - 2'(transferred);
      sum_valid <= port_rst_n & (sum_valid ? ~sum_ready : load);
      valid_previous <= sum_valid;
    end
  end

  if (ROWS < 8) begin : g_pad
    assign sum_data = {{(256 - ROWS*32){1'b0}}, beat};
  end
  else begin : g_full
    assign sum_data = beat;
  end

endmodule
