module block_sequencer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request_valid,
  input  logic [1:0]  request_op,
  input  logic [7:0]  config_passes,
  input  logic [7:0]  config_outputs,
  input  logic [7:0]  config_blocks,
  input  logic [19:0] config_vector_beats,
  input  logic [7:0]  config_xbar,
  output logic        request_accepted,

  output logic        bist_start,
  input  logic        bist_busy,

  output logic        status_busy,
  output logic        status_done,
  output logic        status_pending,
  output logic        error_group_long,
  output logic        error_dup_index,
  output logic        error_framing,

  output logic        pending_valid,
  output logic        promote,
  output logic [7:0]  running_passes,
  output logic [7:0]  running_outputs,
  output logic [7:0]  running_blocks,
  output logic [7:0]  running_xbar,
  output logic [7:0]  pending_passes,
  output logic [7:0]  pending_outputs,
  output logic [7:0]  pending_blocks,
  output logic [19:0] pending_vector_beats,
  output logic [7:0]  pending_xbar,

  input  logic        group_long,
  input  logic        duplicate,
  input  logic        framing_error,

  input  logic        block_formed,
  input  logic        block_formed_pending,
  input  logic        stream_done_running,

  input  logic        fetch_bank_ready,
  input  logic        loading_written,
  output logic        fetch_request,
  output logic [6:0]  fetch_address,
  output logic        fetch_last_in_pass,

  input  logic        reserve_available,
  input  logic        sums_idle,
  output logic        reserve,

  output logic [3:0]  window_start,
  output logic [3:0]  window_has_group,
  output logic        block_start,
  output logic        block_first,
  output logic        block_send,
  output logic [6:0]  block_partition
);

  logic        start_request;
  logic        bist_request;
  logic        clear_request;
  logic [15:0] config_area;
  logic        sizes_legal;
  logic        start_accept;
  logic        bist_accept;

  logic        running_valid;
  logic        running_valid_next;
  logic        pending_valid_next;
  logic        job_end;
  logic        done;

  logic [7:0]  block;
  logic [7:0]  partition;
  logic [7:0]  pass;
  logic [6:0]  block_address;
  logic        all_started;
  logic        last_in_partition;
  logic        last_in_pass;
  logic        first_block;
  logic        send_block;

  logic [5:0]  owed_running;
  logic [5:0]  owed_pending;
  logic        vector_ready;
  logic        has_group;
  logic        formed_running;
  logic        formed_pending;

  logic [3:0]  slot_timer;
  logic        loading_valid;
  logic        fetch_pending;
  logic        start;

  logic [2:0]  window_delay;
  logic [3:0]  group_delay;

  // requests
  assign start_request = request_valid && request_op == 2'd1;
  assign bist_request = request_valid && request_op == 2'd2;
  assign clear_request = request_valid && request_op == 2'd3;

  assign config_area = config_outputs * config_blocks;
  assign sizes_legal = config_passes != 8'd0
                    && config_outputs != 8'd0
                    && config_blocks != 8'd0
                    && config_outputs <= 8'd128
                    && config_blocks <= 8'd128
                    && config_area <= 16'd128;

  assign start_accept = rst_n && start_request && !pending_valid && !bist_busy && sizes_legal;
  assign bist_accept = rst_n && bist_request && !running_valid && !pending_valid && !bist_busy;
  assign request_accepted = start_accept || bist_accept || (rst_n && clear_request);
  assign bist_start = bist_accept;

  // job slots; a new job always enters the pending slot and moves to the
  // running slot in the first cycle in which that slot is empty
  assign promote = pending_valid && !running_valid;

  always_comb begin
    running_valid_next = running_valid;
    pending_valid_next = pending_valid;
    if (start_accept) begin
      pending_valid_next = 1'b1;
    end
    if (promote) begin
      running_valid_next = 1'b1;
      pending_valid_next = 1'b0;
    end
    if (job_end) begin
      running_valid_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_valid <= 1'b0;
      pending_valid <= 1'b0;
      status_busy <= 1'b0;
      status_pending <= 1'b0;
    end
    else begin
      running_valid <= running_valid_next;
      pending_valid <= pending_valid_next;
      status_busy <= running_valid_next | pending_valid_next;
      status_pending <= running_valid_next & pending_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (start_accept) begin
      pending_passes <= config_passes;
      pending_outputs <= config_outputs;
      pending_blocks <= config_blocks;
      pending_vector_beats <= config_vector_beats;
      pending_xbar <= config_xbar;
    end
    if (promote) begin
      running_passes <= pending_passes;
      running_outputs <= pending_outputs;
      running_blocks <= pending_blocks;
      running_xbar <= pending_xbar;
    end
  end

  // a job ends once its last total has left and its vector stream is consumed
  assign job_end = running_valid && all_started && sums_idle && stream_done_running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end
    else if (start_accept) begin
      done <= 1'b0;
    end
    else if (job_end) begin
      done <= !pending_valid;
    end
  end

  assign status_done = done;

  // sticky errors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_group_long <= 1'b0;
      error_dup_index <= 1'b0;
      error_framing <= 1'b0;
    end
    else begin
      error_group_long <= (error_group_long & ~clear_request) | group_long;
      error_dup_index <= (error_dup_index & ~clear_request) | duplicate;
      error_framing <= (error_framing & ~clear_request) | framing_error;
    end
  end

  // block order: passes, partitions, blocks
  assign last_in_partition = block == running_blocks - 8'd1;
  assign last_in_pass = last_in_partition && partition == running_outputs - 8'd1;
  assign first_block = pass == 8'd0 && block == 8'd0;
  assign send_block = pass == running_passes - 8'd1 && last_in_partition;

  // groups formed for the running job and not yet started
  assign has_group = owed_running != 6'd0;
  assign vector_ready = has_group || stream_done_running;
  assign formed_running = block_formed & ~block_formed_pending;
  assign formed_pending = block_formed & block_formed_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed_running <= '0;
      owed_pending <= '0;
    end
    else if (promote) begin
      owed_running <= owed_pending + 6'(formed_pending);
      owed_pending <= '0;
    end
    else begin
      owed_running <= owed_running + 6'(formed_running) - 6'(start & has_group);
      owed_pending <= owed_pending + 6'(formed_pending);
    end
  end

  // slot timing
  assign start = running_valid
              && !all_started
              && loading_valid
              && slot_timer == 4'd15
              && vector_ready
              && (!send_block || reserve_available);

  assign reserve = start && send_block;

  assign fetch_request = running_valid
                      && !all_started
                      && !loading_valid
                      && !fetch_pending
                      && slot_timer >= 4'd8
                      && fetch_bank_ready;
  assign fetch_address = block_address;
  assign fetch_last_in_pass = last_in_pass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_timer <= 4'd15;
      loading_valid <= 1'b0;
      fetch_pending <= 1'b0;
    end
    else begin
      if (start) begin
        slot_timer <= '0;
      end
      else if (slot_timer != 4'd15) begin
        slot_timer <= slot_timer + 4'd1;
      end

      if (start) begin
        loading_valid <= 1'b0;
      end
      else if (loading_written) begin
        loading_valid <= 1'b1;
      end

      if (fetch_request) begin
        fetch_pending <= 1'b1;
      end
      else if (loading_written) begin
        fetch_pending <= 1'b0;
      end
    end
  end

  // block counters
  always_ff @(posedge clk) begin
    if (!rst_n || promote) begin
      block <= '0;
      partition <= '0;
      pass <= '0;
      block_address <= '0;
      all_started <= 1'b0;
    end
    else if (start) begin
      block_address <= block_address + 7'd1;
      block <= block + 8'd1;
      if (last_in_partition) begin
        block <= '0;
        partition <= partition + 8'd1;
        if (last_in_pass) begin
          partition <= '0;
          block_address <= '0;
          pass <= pass + 8'd1;
          if (pass == running_passes - 8'd1) begin
            pass <= '0;
            all_started <= 1'b1;
          end
        end
      end
    end
  end

  // block start and its copies for the skewed columns
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_start <= 1'b0;
      window_delay <= '0;
    end
    else begin
      block_start <= start;
      window_delay <= {window_delay[1:0], block_start};
    end
  end

  always_ff @(posedge clk) begin
    block_first <= first_block;
    block_send <= send_block;
    block_partition <= partition[6:0];
    group_delay <= {group_delay[2:0], has_group};
  end

  assign window_start = {window_delay, block_start};
  assign window_has_group = group_delay;

endmodule
