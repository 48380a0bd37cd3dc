module vector_crossbar (
  input  logic          clk,
  input  logic          flush,

  input  logic          beat_valid,
  input  logic [3:0]    lane_active,
  input  logic [3:0]    lane_end,
  input  logic [67:0]   lane_data,
  input  logic [7:0]    select,

  output logic [3:0]    column_write,
  output logic [3:0]    column_drop,
  output logic [4*17-1:0] column_element
);

  for (genvar c = 0; c < 4; c++) begin : g_column
    logic [1:0] lane;

    assign lane = select[2*c +: 2];

    always_ff @(posedge clk) begin
      if (flush) begin
        column_write[c] <= 1'b0;
        column_drop[c] <= 1'b0;
      end
      else begin
        column_write[c] <= beat_valid & lane_active[lane];
        column_drop[c] <= beat_valid & ~lane_active[lane];
      end
    end

    always_ff @(posedge clk) begin
      column_element[17*c +: 17] <= {lane_end[lane], lane_data[17*lane +: 16]};
    end
  end

endmodule
