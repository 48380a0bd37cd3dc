`timescale 1ns/1ps

module scan_shift_tb;

  logic         clk = 1'b0;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;
  wire          wt_ready;
  wire          vec_ready;
  wire          sum_valid;
  wire  [255:0] sum_data;
  wire          ring_out_valid;
  wire  [7:0]   ring_out_data;

  spmv_tile dut (
    .clk(clk),
    .rst_n(1'b1),
    .ring_clk(1'b0),
    .ring_rst_n(1'b1),
    .wt_valid(1'b0),
    .wt_ready(wt_ready),
    .wt_data(256'd0),
    .vec_valid(1'b0),
    .vec_ready(vec_ready),
    .vec_data(68'd0),
    .sum_valid(sum_valid),
    .sum_ready(1'b0),
    .sum_data(sum_data),
    .ring_in_valid(1'b0),
    .ring_in_data(8'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .test_mode(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // chain lengths, inversions and macro clock pins from the traced netlist
  `include "scan_chains.svh"

  localparam int CYCLES = LONGEST + MARGIN;

  logic [CHAINS-1:0] applied [1:CYCLES];
  int compared [CHAINS];
  int mismatched [CHAINS];
  int unknown [CHAINS];
  int macro_clock_changes = 0;
  bit shifting = 1'b0;
  bit reported = 1'b0;
  bit passed;
  int length;
  logic expected;
  logic [31:0] state;

  always #2.5 clk = ~clk;

  // macro clock gates stay closed in shift
  always @(macro_clocks) begin
    if (shifting && scan_en) begin
      macro_clock_changes++;
    end
  end

  initial begin
    state = 32'h1d87_2b41;
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      applied[cycle] = state[CHAINS-1:0];
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      mismatched[chain] = 0;
      unknown[chain] = 0;
    end

    // bit applied before edge n leaves scan_out after edge n + length - 1
    scan_in = applied[1];
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      @(posedge clk);
      shifting = 1'b1;
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        length = LENGTHS[16*chain +: 16];
        if (cycle >= length) begin
          expected = applied[cycle - length + 1][chain] ^ INVERTING[chain];
          compared[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end
          else if (scan_out[chain] !== expected) begin
            mismatched[chain]++;
          end
          if (scan_out[chain] !== expected && !reported) begin
            reported = 1'b1;
            $display("scan_shift: first mismatch on chain %0d at edge %0d: %b, expected %b",
                     chain, cycle, scan_out[chain], expected);
          end
        end
      end
      if (cycle < CYCLES) begin
        scan_in = applied[cycle + 1];
      end
    end

    passed = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d length %0d inverting %0d: %0d bits compared, %0d mismatched, %0d unknown",
               chain, LENGTHS[16*chain +: 16], INVERTING[chain], compared[chain], mismatched[chain],
               unknown[chain]);
      if (mismatched[chain] != 0 || unknown[chain] != 0 || compared[chain] == 0) begin
        passed = 1'b0;
      end
    end
    $display("scan_shift: macro clock pins %0d, %0d changes with scan_en high, %0d unknown at the end",
             MACRO_CLOCK_PINS, macro_clock_changes, $countbits(macro_clocks, 1'bx, 1'bz));
    if (macro_clock_changes != 0 || $isunknown(macro_clocks)) begin
      passed = 1'b0;
    end
    $display("scan_shift: %s", passed ? "PASS" : "FAIL");
    $finish;
  end

  initial begin
    #(5.0 * (CYCLES + 10));
    $display("scan_shift: time-out after %0d edges", CYCLES + 10);
    $display("scan_shift: FAIL");
    $finish;
  end

endmodule
