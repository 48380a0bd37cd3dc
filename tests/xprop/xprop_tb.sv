`timescale 1ns/1ps

module xprop_tb;

  localparam int CHECK_CYCLES = 600;
  localparam int RING_SETTLE_CYCLES = 8;

  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_PASSES = 8'h03;
  localparam logic [7:0] ADDRESS_OUTPUTS = 8'h04;
  localparam logic [7:0] ADDRESS_BLOCKS = 8'h05;
  localparam logic [7:0] ADDRESS_BEATS_LO = 8'h06;
  localparam logic [7:0] ADDRESS_XBAR = 8'h08;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         wt_valid = 1'b0;
  wire          wt_ready;
  logic [255:0] wt_data = '0;
  logic         vec_valid = 1'b0;
  wire          vec_ready;
  logic [67:0]  vec_data = '0;
  wire          sum_valid;
  logic         sum_ready = 1'b1;
  wire  [255:0] sum_data;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = '0;
  wire          ring_out_valid;
  wire  [7:0]   ring_out_data;
  wire  [15:0]  scan_out;

  string inputs;
  string fault;
  bit traffic;
  bit checking = 1'b0;
  int clk_cycles = 0;
  int ring_cycles = 0;
  int unknown_wt_ready = 0;
  int unknown_vec_ready = 0;
  int unknown_sum_valid = 0;
  int unknown_ring_out_valid = 0;
  int unknown_scan_out = 0;
  int weight_beats = 0;
  int vector_beats = 0;
  int sum_beats = 0;
  int ring_bytes = 0;
  bit reported = 1'b0;
  int unknown_total;

  spmv_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .wt_valid(wt_valid),
    .wt_ready(wt_ready),
    .wt_data(wt_data),
    .vec_valid(vec_valid),
    .vec_ready(vec_ready),
    .vec_data(vec_data),
    .sum_valid(sum_valid),
    .sum_ready(sum_ready),
    .sum_data(sum_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // clocks
  initial begin
    forever begin
      #0.455 clk = 1'b1;
      #0.454 clk = 1'b0;
    end
  end

  initial begin
    #1.3;
    forever begin
      #2.0 ring_clk = ~ring_clk;
    end
  end

  // streams, random but held until taken
  always @(posedge clk) begin
    if (traffic && rst_n) begin
      if (!wt_valid || wt_ready) begin
        wt_valid <= $urandom_range(1);
        wt_data <= {8{$urandom}};
      end
      if (!vec_valid || vec_ready) begin
        vec_valid <= $urandom_range(1);
        vec_data <= {$urandom, $urandom, $urandom};
      end
      sum_ready <= $urandom_range(1);
    end
  end

  // checks, sampled away from the edges
  always @(negedge clk) begin
    if (checking) begin
      clk_cycles++;
      unknown_wt_ready += $isunknown(wt_ready);
      unknown_vec_ready += $isunknown(vec_ready);
      unknown_sum_valid += $isunknown(sum_valid);
      unknown_scan_out += $isunknown(scan_out);
      weight_beats += wt_valid && wt_ready;
      vector_beats += vec_valid && vec_ready;
      sum_beats += sum_valid && sum_ready;
      if ($isunknown({wt_ready, vec_ready, sum_valid, scan_out}) && !reported) begin
        reported = 1'b1;
        $display("xprop: first unknown at %0.3f ns: wt_ready %b, vec_ready %b, sum_valid %b, scan_out %h",
                 $realtime, wt_ready, vec_ready, sum_valid, scan_out);
      end
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      ring_cycles++;
      unknown_ring_out_valid += $isunknown(ring_out_valid);
      ring_bytes += ring_out_valid === 1'b1;
      if ($isunknown(ring_out_valid) && !reported) begin
        reported = 1'b1;
        $display("xprop: first unknown at %0.3f ns: ring_out_valid %b", $realtime, ring_out_valid);
      end
    end
  end

  // ring packets
  task automatic ring_packet(input logic [7:0] command, input logic [7:0] address, input logic [15:0] data);
    logic [7:0] packet [5];
    packet = '{command, 8'h00, address, data[7:0], data[15:8]};
    for (int index = 0; index < 5; index++) begin
      @(posedge ring_clk);
      ring_in_valid <= 1'b1;
      ring_in_data <= packet[index];
    end
    @(posedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data <= 8'h00;
    repeat (2) @(posedge ring_clk);
  endtask

  task automatic ring_traffic();
    ring_packet(8'h40, ADDRESS_PASSES, 16'd1);
    ring_packet(8'h40, ADDRESS_OUTPUTS, 16'd1);
    ring_packet(8'h40, ADDRESS_BLOCKS, 16'd2);
    ring_packet(8'h40, ADDRESS_BEATS_LO, 16'd6);
    ring_packet(8'h40, ADDRESS_XBAR, 16'he4);
    ring_packet(8'h40, ADDRESS_CONTROL, 16'h01);
    forever begin
      ring_packet(8'h00, ADDRESS_STATUS, 16'h0000);
    end
  endtask

  initial begin
    if (!$value$plusargs("inputs=%s", inputs)) begin
      inputs = "idle";
    end
    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "none";
    end
    if (inputs != "idle" && inputs != "traffic") begin
      $fatal(1, "xprop: unknown +inputs=%s", inputs);
    end
    if (fault != "none" && fault != "no_reset" && fault != "unknown_input") begin
      $fatal(1, "xprop: unknown +fault=%s", fault);
    end
    traffic = inputs == "traffic";

    // both resets together, long enough for the synchronizers of either clock
    if (fault == "no_reset") begin
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
    end
    repeat (40) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    if (fault == "unknown_input") begin
      ring_in_valid = 1'bx;
    end

    // reset has acted once both domains have run a few cycles
    repeat (RING_SETTLE_CYCLES) @(posedge ring_clk);
    @(posedge clk);
    checking = 1'b1;
    if (traffic) begin
      fork
        ring_traffic();
      join_none
    end
    repeat (CHECK_CYCLES) @(negedge clk);
    @(posedge clk);
    checking = 1'b0;

    unknown_total = unknown_wt_ready + unknown_vec_ready + unknown_sum_valid + unknown_ring_out_valid
                    + unknown_scan_out;
    $display("xprop: inputs %s, fault %s: %0d clk and %0d ring_clk cycles checked", inputs, fault,
             clk_cycles, ring_cycles);
    $display("xprop: transfers: %0d weight beats, %0d vector beats, %0d sum beats, %0d ring bytes out",
             weight_beats, vector_beats, sum_beats, ring_bytes);
    $display("xprop: unknown samples: wt_ready %0d, vec_ready %0d, sum_valid %0d, ring_out_valid %0d, scan_out %0d",
             unknown_wt_ready, unknown_vec_ready, unknown_sum_valid, unknown_ring_out_valid, unknown_scan_out);
    if (unknown_total != 0 || clk_cycles < CHECK_CYCLES) begin
      $fatal(1, "xprop: FAIL");
    end
    $display("xprop: PASS");
    $finish;
  end

endmodule
