module ring_registers #(
  parameter int ROWS = 6
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [15:0] write_data,
  output logic [15:0] read_data,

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

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_PASSES = 8'h03;
  localparam logic [7:0] ADDRESS_OUTPUTS = 8'h04;
  localparam logic [7:0] ADDRESS_BLOCKS = 8'h05;
  localparam logic [7:0] ADDRESS_VECTOR_BEATS_LO = 8'h06;
  localparam logic [7:0] ADDRESS_VECTOR_BEATS_HI = 8'h07;
  localparam logic [7:0] ADDRESS_XBAR = 8'h08;
  localparam logic [7:0] ADDRESS_BIST_RESULT_LO = 8'h09;
  localparam logic [7:0] ADDRESS_BIST_RESULT_HI = 8'h0A;

  localparam logic [1:0] OP_START = 2'd1;
  localparam logic [1:0] OP_BIST_START = 2'd2;
  localparam logic [1:0] OP_CLEAR = 2'd3;

  logic        in_flight;
  logic [1:0]  guard_count;
  logic        request_window;
  logic        echo_returned;
  logic        job_address;
  logic        control_write;
  logic        job_write;
  logic        write_refused;
  logic        start_write;
  logic        bist_start_write;
  logic        clear_write;
  logic        issue_request;
  logic        refused_in_reset;
  logic        error_start_refused;
  logic        error_bist_refused;
  logic        error_write_busy;
  logic [15:0] status;

  // request in flight
  // a request stays in flight for two cycles after its echo matches the
  // toggle, so the status synchronizers have caught up when it ends. After a
  // ring reset a stale echo keeps the window open until it settles.
  assign echo_returned = in_flight && request_echo == request_toggle;
  assign request_window = in_flight || request_echo != request_toggle;

  // write decode
  assign job_address = address >= ADDRESS_PASSES && address <= ADDRESS_XBAR;
  assign control_write = write_enable && address == ADDRESS_CONTROL;
  assign job_write = write_enable && job_address && !request_window;
  assign write_refused = write_enable && (job_address || address == ADDRESS_CONTROL) && request_window;

  assign start_write = control_write && !request_window && write_data == 16'h0001;
  assign bist_start_write = control_write && !request_window && write_data == 16'h0002;
  assign clear_write = control_write && !request_window && write_data == 16'h0004;
  assign refused_in_reset = !core_rst_n;
  assign issue_request = (start_write || bist_start_write || clear_write) && !refused_in_reset;

  // request toggle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_toggle <= 1'b0;
      request_op <= '0;
      in_flight <= 1'b0;
      guard_count <= '0;
    end
    else if (issue_request) begin
      request_toggle <= ~request_toggle;
      request_op <= start_write ? OP_START : (bist_start_write ? OP_BIST_START : OP_CLEAR);
      in_flight <= 1'b1;
      guard_count <= '0;
    end
    else if (echo_returned) begin
      if (guard_count == 2'd2) begin
        in_flight <= 1'b0;
      end
      guard_count <= guard_count + 2'd1;
    end
  end

  // job registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_passes <= '0;
      config_outputs <= '0;
      config_blocks <= '0;
      config_vector_beats <= '0;
      config_xbar <= '0;
    end
    else if (job_write) begin
      case (address)
        ADDRESS_PASSES: config_passes <= write_data[7:0];
        ADDRESS_OUTPUTS: config_outputs <= write_data[7:0];
        ADDRESS_BLOCKS: config_blocks <= write_data[7:0];
        ADDRESS_VECTOR_BEATS_LO: config_vector_beats[15:0] <= write_data;
        ADDRESS_VECTOR_BEATS_HI: config_vector_beats[19:16] <= write_data[3:0];
        ADDRESS_XBAR: config_xbar <= write_data[7:0];
        default: ;
      endcase
    end
  end

  // error flags kept in the ring domain
  always_ff @(posedge clk) begin
    if (!rst_n || clear_write) begin
      error_start_refused <= 1'b0;
      error_bist_refused <= 1'b0;
      error_write_busy <= 1'b0;
    end
    else begin
      if ((start_write && refused_in_reset)
          || (echo_returned && guard_count == 2'd2 && !request_accepted && request_op == OP_START)) begin
        error_start_refused <= 1'b1;
      end
      if ((bist_start_write && refused_in_reset)
          || (echo_returned && guard_count == 2'd2 && !request_accepted && request_op == OP_BIST_START)) begin
        error_bist_refused <= 1'b1;
      end
      if (write_refused) begin
        error_write_busy <= 1'b1;
      end
    end
  end

  // status
  assign status = {
    2'b00,
    error_write_busy,
    error_bist_refused,
    error_start_refused,
    error_framing,
    error_dup_index,
    error_group_long,
    1'b0,
    !core_rst_n,
    |bist_result,
    bist_done,
    bist_busy,
    core_pending,
    core_done && !request_window,
    core_busy || request_window
  };

  // read mux
  always_comb begin
    case (address)
      ADDRESS_ID: read_data = 16'h5300 + 16'(ROWS);
      ADDRESS_STATUS: read_data = status;
      ADDRESS_PASSES: read_data = {8'h00, config_passes};
      ADDRESS_OUTPUTS: read_data = {8'h00, config_outputs};
      ADDRESS_BLOCKS: read_data = {8'h00, config_blocks};
      ADDRESS_VECTOR_BEATS_LO: read_data = config_vector_beats[15:0];
      ADDRESS_VECTOR_BEATS_HI: read_data = {12'h000, config_vector_beats[19:16]};
      ADDRESS_XBAR: read_data = {8'h00, config_xbar};
      ADDRESS_BIST_RESULT_LO: read_data = bist_result[15:0];
      ADDRESS_BIST_RESULT_HI: read_data = {8'h00, bist_result[23:16]};
      default: read_data = 16'h0000;
    endcase
  end

endmodule
