module ring_node #(
  parameter int ROWS = 6
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  output logic        request_toggle,
  output logic [1:0]  request_op,
  output logic [7:0]  config_passes,
  output logic [7:0]  config_outputs,
  output logic [7:0]  config_blocks,
  output logic [19:0] config_vector_beats,
  output logic [7:0]  config_xbar,
  input  logic        request_echo,
  input  logic        request_accepted,

  input  logic        core_rst_n,
  input  logic        core_busy,
  input  logic        core_done,
  input  logic        core_pending,
  input  logic        error_group_long,
  input  logic        error_dup_index,
  input  logic        error_framing,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [23:0] bist_result
);

  localparam int PACKET_BYTES = 5;

  logic       in_valid;
  logic [7:0] in_data;
  logic       armed;
  logic [2:0] byte_count;
  logic [PACKET_BYTES-1:0][7:0] packet;
  logic       packet_done;

  logic       is_response;
  logic       is_write;
  logic [7:0] hop_count;
  logic [7:0] address;
  logic [15:0] write_data;
  logic [15:0] read_data;
  logic       register_write;
  logic       forward;
  logic [PACKET_BYTES-1:0][7:0] forward_packet;

  logic [PACKET_BYTES-1:0] out_valid;
  logic [PACKET_BYTES-1:0][7:0] out_data;

  // pin registers
  always_ff @(posedge clk) begin
    in_valid <= ring_in_valid;
    in_data <= ring_in_data;
  end

  // burst framing
  // in_valid has no reset, so the idle cycle that arms the parser after a
  // reset is one that was seen on the pin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      byte_count <= '0;
    end
    else if (!in_valid) begin
      armed <= 1'b1;
      byte_count <= '0;
    end
    else if (armed && byte_count <= 3'(PACKET_BYTES)) begin
      byte_count <= byte_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < PACKET_BYTES; i++) begin
      if (in_valid && armed && byte_count == 3'(i)) begin
        packet[i] <= in_data;
      end
    end
  end

  assign packet_done = armed && !in_valid && byte_count == 3'(PACKET_BYTES);

  // decode
  assign is_response = packet[0][7];
  assign is_write = packet[0][6];
  assign hop_count = packet[1];
  assign address = packet[2];
  assign write_data = {packet[4], packet[3]};

  assign register_write = packet_done && !is_response && hop_count == 8'd0 && is_write;
  assign forward = packet_done && !register_write;

  always_comb begin
    forward_packet = packet;
    if (!is_response) begin
      if (hop_count != 8'd0) begin
        forward_packet[1] = hop_count - 8'd1;
      end
      else begin
        forward_packet[0] = packet[0] | 8'h80;
        forward_packet[3] = read_data[7:0];
        forward_packet[4] = read_data[15:8];
      end
    end
  end

  // output shift register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
    end
    else if (forward) begin
      out_valid <= '1;
    end
    else begin
      out_valid <= out_valid >> 1;
    end
  end

  always_ff @(posedge clk) begin
    if (forward) begin
      out_data <= forward_packet;
    end
    else begin
      for (int i = 0; i < PACKET_BYTES - 1; i++) begin
        out_data[i] <= out_data[i + 1];
      end
    end
  end

  assign ring_out_valid = out_valid[0];
  assign ring_out_data = out_data[0];

  ring_registers #(
    .ROWS(ROWS)
  ) u_registers (
    .clk(clk),
    .rst_n(rst_n),
    .write_enable(register_write),
    .address(address),
    .write_data(write_data),
    .read_data(read_data),
    .request_toggle(request_toggle),
    .request_op(request_op),
    .config_passes(config_passes),
    .config_outputs(config_outputs),
    .config_blocks(config_blocks),
    .config_vector_beats(config_vector_beats),
    .config_xbar(config_xbar),
    .request_echo(request_echo),
    .request_accepted(request_accepted),
    .core_rst_n(core_rst_n),
    .core_busy(core_busy),
    .core_done(core_done),
    .core_pending(core_pending),
    .error_group_long(error_group_long),
    .error_dup_index(error_dup_index),
    .error_framing(error_framing),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_result(bist_result)
  );

endmodule
