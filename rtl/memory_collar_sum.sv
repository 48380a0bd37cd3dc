module memory_collar_sum (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        read_enable,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,

  input  logic        bist_select,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [6:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_compare,
  input  logic        bist_expected,
  input  logic        bist_clear,
  output logic        fail
);

  logic        select_q;
  logic        read_enable_q;
  logic        write_enable_q;
  logic [6:0]  addr_q;
  logic        data_q;
  logic        compare_q;
  logic        expected_q;
  logic        clear_q;
  logic        macro_read_enable;
  logic [6:0]  macro_read_addr;
  logic        macro_write_enable;
  logic [6:0]  macro_write_addr;
  logic [63:0] macro_write_data;
  logic [63:0] macro_write_mask;
  logic [63:0] macro_read_data;
  logic [63:0] read_q;
  logic        mismatch;

  // bist bus, last stage, split onto the two ports
  // kept apart in every collar, so synthesis cannot merge the stage into
  // one flop that drives all collars across the die
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_q <= 1'b0;
      read_enable_q <= 1'b0;
      write_enable_q <= 1'b0;
      compare_q <= 1'b0;
      clear_q <= 1'b0;
    end
    else begin
      select_q <= bist_select;
      read_enable_q <= bist_ce && !bist_we;
      write_enable_q <= bist_ce && bist_we;
      compare_q <= bist_compare;
      clear_q <= bist_clear;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    addr_q <= bist_addr;
    data_q <= bist_data;
    expected_q <= bist_expected;
  end

  // one mux level on every macro input
  assign macro_read_enable = select_q ? read_enable_q : read_enable;
  assign macro_read_addr = select_q ? addr_q : read_addr;
  assign macro_write_enable = select_q ? write_enable_q : write_enable;
  assign macro_write_addr = select_q ? addr_q : write_addr;
  assign macro_write_data = select_q ? {64{data_q}} : write_data;
  assign macro_write_mask = {64{select_q}} | write_mask;

  sram_sum u_sram (
    .clk(clk),
    .scan_en(scan_en),
    .read_enable(macro_read_enable),
    .read_addr(macro_read_addr),
    .read_data(macro_read_data),
    .write_enable(macro_write_enable),
    .write_addr(macro_write_addr),
    .write_data(macro_write_data),
    .write_mask(macro_write_mask)
  );

  // read register
  always_ff @(posedge clk) begin
    read_q <= macro_read_data;
  end

  assign read_data = read_q;

  // compare and sticky fail
  assign mismatch = |(read_q ^ {64{expected_q}});

  always_ff @(posedge clk) begin
    if (!rst_n || clear_q) begin
      fail <= 1'b0;
    end
    else if (compare_q && mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
