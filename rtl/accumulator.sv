module accumulator #(
  parameter int ROWS = 6,
  parameter int SUMS = (ROWS + 1) / 2
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 block_start,
  input  logic                 block_first,
  input  logic                 block_send,
  input  logic [6:0]           block_partition,

  input  logic [ROWS*32-1:0]   row_sum,

  output logic [SUMS-1:0]      sum_read_enable,
  output logic [SUMS*7-1:0]    sum_read_addr,
  input  logic [SUMS*64-1:0]   sum_read_data,
  output logic [SUMS-1:0]      sum_write_enable,
  output logic [SUMS*7-1:0]    sum_write_addr,
  output logic [SUMS*64-1:0]   sum_write_data,
  output logic [SUMS*64-1:0]   sum_write_mask,

  output logic                 push,
  output logic [ROWS*32-1:0]   push_data
);

  localparam int LAST_AGE = 22 + ROWS;

  logic [LAST_AGE:0] age;
  logic [8:0]        operation [2];
  logic              operation_write_pointer;
  logic              operation_read_pointer;
  logic              head_first;
  logic              head_send;
  logic [6:0]        head_partition;
  logic [31:0]       total [ROWS];
  logic [SUMS-1:0]   mask_low;
  logic [SUMS-1:0]   mask_high;

  // bit k of age is set k + 1 cycles after block_start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age <= '0;
    end
    else begin
      age <= {age[LAST_AGE-1:0], block_start};
    end
  end

  // two operations in flight, because a block's last row leaves after the next block started
  always_ff @(posedge clk) begin
    if (block_start) begin
      operation[operation_write_pointer] <= {block_first, block_send, block_partition};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operation_write_pointer <= 1'b0;
      operation_read_pointer <= 1'b0;
    end
    else begin
      if (block_start) begin
        operation_write_pointer <= ~operation_write_pointer;
      end
      if (age[LAST_AGE]) begin
        operation_read_pointer <= ~operation_read_pointer;
      end
    end
  end

  assign head_first = operation[operation_read_pointer][8];
  assign head_send = operation[operation_read_pointer][7];
  assign head_partition = operation[operation_read_pointer][6:0];

  // running-sum macros, read two cycles ahead of row 2m and written a cycle after each row
  for (genvar m = 0; m < SUMS; m++) begin : g_macro
    localparam int LOW = 2 * m;
    localparam int HIGH = 2 * m + 1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        sum_read_enable[m] <= 1'b0;
        sum_write_enable[m] <= 1'b0;
        mask_low[m] <= 1'b0;
        mask_high[m] <= 1'b0;
      end
      else begin
        sum_read_enable[m] <= age[19 + LOW] & ~head_first;
        mask_low[m] <= age[22 + LOW];
        mask_high[m] <= (HIGH < ROWS) && age[22 + HIGH];
        sum_write_enable[m] <= age[22 + LOW] | ((HIGH < ROWS) && age[22 + HIGH]);
      end
    end

    always_ff @(posedge clk) begin
      sum_read_addr[7*m +: 7] <= head_partition;
      sum_write_addr[7*m +: 7] <= head_partition;
    end

    assign sum_write_mask[64*m +: 64] = {{32{mask_high[m]}}, {32{mask_low[m]}}};
    assign sum_write_data[64*m +: 32] = total[LOW];
    if (HIGH < ROWS) begin : g_high
      assign sum_write_data[64*m + 32 +: 32] = total[HIGH];
    end
    else begin : g_no_high
      assign sum_write_data[64*m + 32 +: 32] = '0;
    end
  end

  // row totals
  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic [31:0] previous;

    assign previous = head_first ? 32'd0 : sum_read_data[32*r +: 32];

    always_ff @(posedge clk) begin
      if (age[22 + r]) begin
        total[r] <= row_sum[32*r +: 32] + previous;
      end
    end

    assign push_data[32*r +: 32] = total[r];
  end

  assign push = age[LAST_AGE] & head_send;

endmodule
