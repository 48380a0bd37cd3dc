module pe (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        stream_in_valid,
  input  logic [7:0]  stream_in_value,
  input  logic [7:0]  stream_in_index,
  input  logic        stream_in_start,
  input  logic        stream_in_swap,
  output logic        stream_out_valid,
  output logic [7:0]  stream_out_value,
  output logic [7:0]  stream_out_index,
  output logic        stream_out_start,
  output logic        stream_out_swap,

  input  logic        loading_write,
  input  logic [15:0] loading_entry,

  input  logic [31:0] sum_in,
  output logic [31:0] sum_out,

  output logic        duplicate
);

  logic [7:0]  loading_value;
  logic [7:0]  loading_index;
  logic [7:0]  active_value;
  logic [7:0]  active_index;
  logic        active_full;
  logic        match;
  logic        matched;
  logic [7:0]  captured_element;
  logic [7:0]  captured_weight;
  logic [15:0] product;
  logic        product_valid;

  // element stream
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_out_valid <= 1'b0;
      stream_out_start <= 1'b0;
      stream_out_swap <= 1'b0;
    end
    else begin
      stream_out_valid <= stream_in_valid;
      stream_out_start <= stream_in_start;
      stream_out_swap <= stream_in_swap;
    end
  end

  always_ff @(posedge clk) begin
    stream_out_value <= stream_in_value;
    stream_out_index <= stream_in_index;
  end

  // loading and active entries
  always_ff @(posedge clk) begin
    if (loading_write) begin
      loading_value <= loading_entry[15:8];
      loading_index <= loading_entry[7:0];
    end
  end

  // the swap marker runs one cycle ahead of the window's first element
  always_ff @(posedge clk) begin
    if (stream_in_swap) begin
      active_value <= loading_value;
      active_index <= loading_index;
      active_full <= loading_value != 8'd0;
    end
  end

  // capture with the entry that was active at the match
  assign match = stream_in_valid & active_full & (stream_in_index == active_index);

  always_ff @(posedge clk) begin
    if (match && (stream_in_start || !matched)) begin
      captured_element <= stream_in_value;
      captured_weight <= active_value;
    end
  end

  always_ff @(posedge clk) begin
    if (stream_in_start) begin
      matched <= match;
    end
    else if (match) begin
      matched <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      duplicate <= 1'b0;
    end
    else begin
      duplicate <= match & matched & ~stream_in_start;
    end
  end

  // product one cycle ahead of the west sum
  always_ff @(posedge clk) begin
    product <= 16'(signed'(captured_element) * signed'(captured_weight));
    product_valid <= matched;
  end

  // sum path
  always_ff @(posedge clk) begin
    if (product_valid) begin
      sum_out <= sum_in + {{16{product[15]}}, product};
    end
    else begin
      sum_out <= sum_in;
    end
  end

endmodule
