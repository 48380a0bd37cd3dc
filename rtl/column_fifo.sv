module column_fifo (
  input  logic        clk,
  input  logic        flush,

  input  logic        write_valid,
  input  logic [16:0] write_element,
  input  logic        credit_take,
  input  logic        credit_return,
  output logic        room,

  input  logic        window_start,
  input  logic        window_has_group,

  output logic        head_valid,
  output logic [7:0]  head_value,
  output logic [7:0]  head_index,
  output logic        head_start,
  output logic        head_swap
);

  logic [16:0] storage [32];
  logic [4:0]  write_pointer;
  logic [4:0]  read_pointer;
  logic [5:0]  credit;
  logic        window_active;
  logic [3:0]  window_count;
  logic        draining;
  logic        pop;
  logic [16:0] read_element;

  assign read_element = storage[read_pointer];
  assign pop = window_active & draining;
  assign room = credit != 6'd0;

  // write side
  always_ff @(posedge clk) begin
    if (write_valid) begin
      storage[write_pointer] <= write_element;
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      write_pointer <= '0;
    end
    else if (write_valid) begin
      write_pointer <= write_pointer + 5'd1;
    end
  end

  // a credit is taken for every beat read from the scratchpad and given back
  // when the beat brings no element for this column or when its element drains
  always_ff @(posedge clk) begin
    if (flush) begin
      credit <= 6'd32;
    end
    else begin
      credit <= credit - 6'(credit_take) + 6'(credit_return) + 6'(pop);
    end
  end

  // window of sixteen cycles
  always_ff @(posedge clk) begin
    if (flush) begin
      window_active <= 1'b0;
      window_count <= '0;
      draining <= 1'b0;
      read_pointer <= '0;
    end
    else begin
      if (pop) begin
        read_pointer <= read_pointer + 5'd1;
      end

      if (window_start) begin
        window_active <= 1'b1;
        window_count <= '0;
        draining <= window_has_group;
      end
      else if (window_active) begin
        window_count <= window_count + 4'd1;
        if (window_count == 4'd15) begin
          window_active <= 1'b0;
        end
        if (read_element[16]) begin
          draining <= 1'b0;
        end
      end
    end
  end

  // stream head
  always_ff @(posedge clk) begin
    if (flush) begin
      head_valid <= 1'b0;
      head_start <= 1'b0;
      head_swap <= 1'b0;
    end
    else begin
      head_valid <= pop;
      head_start <= window_active & (window_count == 4'd0);
      head_swap <= window_start;
    end
  end

  always_ff @(posedge clk) begin
    head_value <= read_element[7:0];
    head_index <= read_element[15:8];
  end

endmodule
