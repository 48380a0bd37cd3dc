module memory_collar_single #(
  parameter int ADDR_WIDTH = 7,
  parameter int DATA_WIDTH = 64
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  ce,
  input  logic                  we,
  input  logic [ADDR_WIDTH-1:0] addr,
  input  logic [DATA_WIDTH-1:0] wdata,
  output logic [DATA_WIDTH-1:0] rdata,

  input  logic                  bist_select,
  input  logic                  bist_ce,
  input  logic                  bist_we,
  input  logic [ADDR_WIDTH-1:0] bist_addr,
  input  logic                  bist_data,
  input  logic                  bist_compare,
  input  logic                  bist_expected,
  input  logic                  bist_clear,
  output logic                  fail
);

  logic                  select_q;
  logic                  ce_q;
  logic                  we_q;
  logic [ADDR_WIDTH-1:0] addr_q;
  logic                  data_q;
  logic                  compare_q;
  logic                  expected_q;
  logic                  clear_q;
  logic                  macro_ce;
  logic                  macro_we;
  logic [ADDR_WIDTH-1:0] macro_addr;
  logic [DATA_WIDTH-1:0] macro_wdata;
  logic [DATA_WIDTH-1:0] macro_rdata;
  logic [DATA_WIDTH-1:0] read_q;
  logic                  mismatch;

  // bist bus, last stage
  // kept apart in every collar, so synthesis cannot merge the stage into
  // one flop that drives all collars across the die
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_q <= 1'b0;
      ce_q <= 1'b0;
      compare_q <= 1'b0;
      clear_q <= 1'b0;
    end
    else begin
      select_q <= bist_select;
      ce_q <= bist_ce;
      compare_q <= bist_compare;
      clear_q <= bist_clear;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    we_q <= bist_we;
    addr_q <= bist_addr;
    data_q <= bist_data;
    expected_q <= bist_expected;
  end

  // one mux level on every macro input
  assign macro_ce = select_q ? ce_q : ce;
  assign macro_we = select_q ? we_q : we;
  assign macro_addr = select_q ? addr_q : addr;
  assign macro_wdata = select_q ? {DATA_WIDTH{data_q}} : wdata;

  if (ADDR_WIDTH == 8) begin : gen_vector
    sram_vector u_sram (
      .clk(clk),
      .scan_en(scan_en),
      .ce(macro_ce),
      .we(macro_we),
      .addr(macro_addr),
      .wdata(macro_wdata),
      .rdata(macro_rdata)
    );
  end
  else begin : gen_weight
    sram_weight u_sram (
      .clk(clk),
      .scan_en(scan_en),
      .ce(macro_ce),
      .we(macro_we),
      .addr(macro_addr),
      .wdata(macro_wdata),
      .rdata(macro_rdata)
    );
  end

  // read register
  // it loads every cycle, so nothing sits between the macro and its D pin.
  // The macro holds its output between accesses.
  always_ff @(posedge clk) begin
    read_q <= macro_rdata;
  end

  assign rdata = read_q;

  // compare and sticky fail
  assign mismatch = |(read_q ^ {DATA_WIDTH{expected_q}});

  always_ff @(posedge clk) begin
    if (!rst_n || clear_q) begin
      fail <= 1'b0;
    end
    else if (compare_q && mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
