module ring_bridge (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        core_ring_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        ring_request_toggle,
  input  logic [1:0]  ring_request_op,
  input  logic [7:0]  ring_config_passes,
  input  logic [7:0]  ring_config_outputs,
  input  logic [7:0]  ring_config_blocks,
  input  logic [19:0] ring_config_vector_beats,
  input  logic [7:0]  ring_config_xbar,
  output logic        ring_request_echo,
  output logic        ring_request_accepted,
  output logic        ring_core_busy,
  output logic        ring_core_done,
  output logic        ring_core_pending,
  output logic        ring_error_group_long,
  output logic        ring_error_dup_index,
  output logic        ring_error_framing,
  output logic        ring_bist_busy,
  output logic        ring_bist_done,
  output logic [23:0] ring_bist_result,

  output logic        request_valid,
  output logic [1:0]  request_op,
  output logic [7:0]  config_passes,
  output logic [7:0]  config_outputs,
  output logic [7:0]  config_blocks,
  output logic [19:0] config_vector_beats,
  output logic [7:0]  config_xbar,
  input  logic        request_accepted,
  input  logic        status_busy,
  input  logic        status_done,
  input  logic        status_pending,
  input  logic        error_group_long,
  input  logic        error_dup_index,
  input  logic        error_framing,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [23:0] bist_fail
);

  localparam int STATUS_BITS = 8;

  logic       toggle_sync;
  logic       follow;
  logic       request_seen;
  logic       new_request;
  logic       accepted;
  logic       echo;
  logic [STATUS_BITS-1:0] status;
  logic [STATUS_BITS-1:0] ring_status;
  logic       ring_bist_done_sync;
  logic       ring_bist_done_seen;

  // ring to clk
  synchronizer u_toggle_sync (
    .clk(clk),
    .data_in(ring_request_toggle),
    .data_out(toggle_sync)
  );

  // a ring reset reaches this side before the cleared toggle does, because
  // core_ring_rst_n comes from the pin
  assign follow = !core_rst_n || !core_ring_rst_n;
  assign new_request = !follow && toggle_sync != request_seen;

  // request edge detector and capture
  always_ff @(posedge clk) begin
    request_seen <= toggle_sync;
    request_valid <= new_request;
  end

  always_ff @(posedge clk) begin
    if (new_request) begin
      request_op <= ring_request_op;
      config_passes <= ring_config_passes;
      config_outputs <= ring_config_outputs;
      config_blocks <= ring_config_blocks;
      config_vector_beats <= ring_config_vector_beats;
      config_xbar <= ring_config_xbar;
    end
  end

  // answer and echo
  // the answer changes with the echo and holds until the next request, so
  // the ring samples it after the synchronised echo
  always_ff @(posedge clk) begin
    if (follow) begin
      accepted <= 1'b0;
      echo <= toggle_sync;
    end
    else if (request_valid) begin
      accepted <= request_accepted;
      echo <= request_seen;
    end
  end

  // status levels leave from flops
  // busy and done of the job and of BIST each cross as {active, done}, so
  // the end of a run changes a single synchronised bit
  always_ff @(posedge clk) begin
    status <= {
      bist_done,
      bist_busy || bist_done,
      error_framing,
      error_dup_index,
      error_group_long,
      status_pending,
      status_done,
      status_busy || status_done
    };
  end

  // clk to ring
  synchronizer u_echo_sync (
    .clk(ring_clk),
    .data_in(echo),
    .data_out(ring_request_echo)
  );

  synchronizer u_accepted_sync (
    .clk(ring_clk),
    .data_in(accepted),
    .data_out(ring_request_accepted)
  );

  for (genvar i = 0; i < STATUS_BITS; i++) begin : gen_status_sync
    synchronizer u_status_sync (
      .clk(ring_clk),
      .data_in(status[i]),
      .data_out(ring_status[i])
    );
  end

  assign ring_core_busy = ring_status[0] && !ring_status[1];
  assign ring_core_done = ring_status[1];
  assign ring_core_pending = ring_status[2];
  assign ring_error_group_long = ring_status[3];
  assign ring_error_dup_index = ring_status[4];
  assign ring_error_framing = ring_status[5];
  assign ring_bist_done_sync = ring_status[7];

  // bist results
  // the fail bits hold while bist done is high, so they are captured on its
  // synchronised rising edge. A ring reset captures them again.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_bist_done_seen <= 1'b0;
    end
    else begin
      ring_bist_done_seen <= ring_bist_done_sync;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n || !ring_bist_done_sync) begin
      ring_bist_result <= '0;
    end
    else if (!ring_bist_done_seen) begin
      ring_bist_result <= bist_fail;
    end
  end

  assign ring_bist_done = ring_bist_done_seen && ring_bist_done_sync;
  assign ring_bist_busy = ring_status[6] && !ring_bist_done;

endmodule
