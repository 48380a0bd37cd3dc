module pe_array #(
  parameter int ROWS = 6
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [3:0]           column_valid,
  input  logic [4*8-1:0]       column_value,
  input  logic [4*8-1:0]       column_index,
  input  logic [3:0]           column_start,
  input  logic [3:0]           column_swap,

  input  logic [ROWS-1:0]      loading_write,
  input  logic [ROWS*64-1:0]   loading_word,

  output logic [ROWS*32-1:0]   row_sum,
  output logic                 duplicate
);

  logic        stream_valid [ROWS+1][4];
  logic [7:0]  stream_value [ROWS+1][4];
  logic [7:0]  stream_index [ROWS+1][4];
  logic        stream_start [ROWS+1][4];
  logic        stream_swap  [ROWS+1][4];
  logic [31:0] sum          [ROWS][5];
  logic [3:0]  pe_duplicate [ROWS];
  logic [ROWS-1:0] row_duplicate;

  for (genvar c = 0; c < 4; c++) begin : g_column_head
    assign stream_valid[0][c] = column_valid[c];
    assign stream_value[0][c] = column_value[8*c +: 8];
    assign stream_index[0][c] = column_index[8*c +: 8];
    assign stream_start[0][c] = column_start[c];
    assign stream_swap[0][c] = column_swap[c];
  end

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    assign sum[r][0] = 32'd0;

    for (genvar c = 0; c < 4; c++) begin : g_column
      pe u_pe (
        .clk(clk),
        .rst_n(rst_n),
        .stream_in_valid(stream_valid[r][c]),
        .stream_in_value(stream_value[r][c]),
        .stream_in_index(stream_index[r][c]),
        .stream_in_start(stream_start[r][c]),
        .stream_in_swap(stream_swap[r][c]),
        .stream_out_valid(stream_valid[r+1][c]),
        .stream_out_value(stream_value[r+1][c]),
        .stream_out_index(stream_index[r+1][c]),
        .stream_out_start(stream_start[r+1][c]),
        .stream_out_swap(stream_swap[r+1][c]),
        .loading_write(loading_write[r]),
        .loading_entry(loading_word[64*r + 16*c +: 16]),
        .sum_in(sum[r][c]),
        .sum_out(sum[r][c+1]),
        .duplicate(pe_duplicate[r][c])
      );
    end

    assign row_sum[32*r +: 32] = sum[r][4];
  end

  // duplicate flags, one register level a row and one for the array
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_duplicate <= '0;
      duplicate <= 1'b0;
    end
    else begin
      for (int r = 0; r < ROWS; r++) begin
        row_duplicate[r] <= |pe_duplicate[r];
      end
      duplicate <= |row_duplicate;
    end
  end

endmodule
