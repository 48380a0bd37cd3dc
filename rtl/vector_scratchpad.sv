module vector_scratchpad (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           port_rst_n,
  input  logic           bist_busy,
  input  logic           bist_end,

  input  logic           vec_valid,
  output logic           vec_ready,
  input  logic [67:0]    vec_data,

  input  logic           pending_valid,
  input  logic           promote,
  input  logic [7:0]     running_passes,
  input  logic [7:0]     running_outputs,
  input  logic [7:0]     running_blocks,
  input  logic [7:0]     running_xbar,
  input  logic [7:0]     pending_passes,
  input  logic [7:0]     pending_outputs,
  input  logic [7:0]     pending_blocks,
  input  logic [19:0]    pending_vector_beats,
  input  logic [7:0]     pending_xbar,

  output logic [3:0]     vector_ce,
  output logic [3:0]     vector_we,
  output logic [4*8-1:0] vector_addr,
  output logic [4*34-1:0] vector_wdata,
  input  logic [4*34-1:0] vector_rdata,

  input  logic [3:0]     column_room,
  output logic           read_issue,

  output logic           beat_valid,
  output logic [3:0]     lane_active,
  output logic [3:0]     lane_end,
  output logic [67:0]    lane_data,
  output logic [7:0]     column_select,

  output logic           block_formed,
  output logic           block_formed_pending,
  output logic           stream_done_running,
  output logic           group_long,
  output logic           framing_error
);

  logic        flush;

  logic        port_valid;
  logic        port_ready;
  logic [67:0] port_data;
  logic        capture_valid;
  logic        capture_last;

  logic        accept_on_pending;
  logic [19:0] accept_remaining;
  logic        accept_on_pending_next;
  logic [19:0] accept_remaining_next;

  logic [68:0] queue_entry [2];
  logic        queue_write_pointer;
  logic        queue_read_pointer;
  logic [1:0]  queue_count;
  logic [1:0]  queue_count_next;
  logic        queue_push;
  logic        head_valid;
  logic [67:0] head_data;
  logic        head_last;
  logic        write_pop;

  logic        write_bank;
  logic [7:0]  write_address;
  logic [1:0]  bank_full;
  logic [7:0]  bank_end [2];
  logic [1:0]  bank_last;
  logic        read_bank;
  logic [7:0]  read_address;
  logic        read_end;

  logic [1:0]  memory_ce;
  logic [1:0]  memory_we;
  logic [7:0]  memory_address [2];
  logic [67:0] memory_wdata;

  logic [2:0]  read_valid;
  logic [2:0]  read_last;
  logic [2:0]  read_bank_tag;

  logic        framer_on_pending;
  logic        framer_active;
  logic        framer_active_next;
  logic [3:0]  beat_count;
  logic [3:0]  lane_ended;
  logic [7:0]  framer_block;
  logic [7:0]  framer_partition;
  logic [7:0]  framer_pass;
  logic        all_formed;
  logic [7:0]  framer_passes;
  logic [7:0]  framer_outputs;
  logic [7:0]  framer_blocks;
  logic        beat_last;
  logic [3:0]  lane_eog;
  logic        at_limit;
  logic        forced_end;
  logic        last_block;
  logic        block_done;
  logic        empty_stream;

  assign flush = ~rst_n | bist_end;

  // north port capture, no logic ahead of these flops
  always_ff @(posedge clk) begin
    port_valid <= vec_valid;
    port_ready <= vec_ready;
    port_data <= vec_data;
  end

  assign capture_valid = port_valid & port_ready;
  assign capture_last = accept_remaining == 20'd1;

  // beats still owed by the running job, then by the pending one
  always_comb begin
    accept_on_pending_next = accept_on_pending;
    accept_remaining_next = accept_remaining;
    if (capture_valid) begin
      accept_remaining_next = accept_remaining - 20'd1;
    end
    if (promote) begin
      accept_on_pending_next = 1'b0;
      if (!accept_on_pending) begin
        accept_remaining_next = pending_vector_beats;
      end
    end
    else if (!accept_on_pending && accept_remaining_next == 20'd0 && pending_valid) begin
      accept_on_pending_next = 1'b1;
      accept_remaining_next = pending_vector_beats;
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      accept_on_pending <= 1'b0;
      accept_remaining <= '0;
    end
    else begin
      accept_on_pending <= accept_on_pending_next;
      accept_remaining <= accept_remaining_next;
    end
  end

  // skid queue behind the capture register
  assign head_valid = (queue_count != 2'd0) | capture_valid;
  assign head_data = (queue_count != 2'd0) ? queue_entry[queue_read_pointer][67:0] : port_data;
  assign head_last = (queue_count != 2'd0) ? queue_entry[queue_read_pointer][68] : capture_last;
  assign write_pop = head_valid & ~bank_full[write_bank];
  assign queue_push = capture_valid & ~((queue_count == 2'd0) & write_pop);
  assign queue_count_next = queue_count + 2'(queue_push) - 2'(write_pop & (queue_count != 2'd0));

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_entry[queue_write_pointer] <= {capture_last, port_data};
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      queue_write_pointer <= 1'b0;
      queue_read_pointer <= 1'b0;
      queue_count <= '0;
    end
    else begin
      queue_count <= queue_count_next;
      if (queue_push) begin
        queue_write_pointer <= ~queue_write_pointer;
      end
      if (write_pop && queue_count != 2'd0) begin
        queue_read_pointer <= ~queue_read_pointer;
      end
    end
  end

  // ready allows for the beat that may already be on its way
  always_ff @(posedge clk) begin
    if (!port_rst_n || flush || bist_busy) begin
      vec_ready <= 1'b0;
    end
    else begin
      vec_ready <= (accept_remaining_next > 20'(vec_ready)) && (3'(queue_count_next) + 3'(vec_ready) <= 3'd1);
    end
  end

  // bank writer
  always_ff @(posedge clk) begin
    if (flush) begin
      write_bank <= 1'b0;
      write_address <= '0;
    end
    else if (write_pop) begin
      if (head_last || write_address == 8'd255) begin
        write_bank <= ~write_bank;
        write_address <= '0;
      end
      else begin
        write_address <= write_address + 8'd1;
      end
    end
  end

  // bank reader
  assign read_end = read_address == bank_end[read_bank];
  assign read_issue = bank_full[read_bank] & (&column_room);

  always_ff @(posedge clk) begin
    if (flush) begin
      read_bank <= 1'b0;
      read_address <= '0;
    end
    else if (read_issue) begin
      if (read_end) begin
        read_bank <= ~read_bank;
        read_address <= '0;
      end
      else begin
        read_address <= read_address + 8'd1;
      end
    end
  end

  // bank hand-over
  always_ff @(posedge clk) begin
    if (flush) begin
      bank_full <= '0;
    end
    else begin
      for (int b = 0; b < 2; b++) begin
        if (write_pop && write_bank == b[0] && (head_last || write_address == 8'd255)) begin
          bank_full[b] <= 1'b1;
        end
        else if (read_issue && read_bank == b[0] && read_end) begin
          bank_full[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_pop && (head_last || write_address == 8'd255)) begin
      bank_end[write_bank] <= write_address;
      bank_last[write_bank] <= head_last;
    end
  end

  // macro requests
  always_ff @(posedge clk) begin
    if (flush) begin
      memory_ce <= '0;
      memory_we <= '0;
    end
    else begin
      for (int b = 0; b < 2; b++) begin
        memory_ce[b] <= (write_pop && write_bank == b[0]) || (read_issue && read_bank == b[0]);
        memory_we[b] <= write_pop && write_bank == b[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (write_pop && write_bank == b[0]) begin
        memory_address[b] <= write_address;
      end
      else if (read_issue && read_bank == b[0]) begin
        memory_address[b] <= read_address;
      end
    end
    if (write_pop) begin
      memory_wdata <= head_data;
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_macro
    assign vector_ce[m] = memory_ce[m/2];
    assign vector_we[m] = memory_we[m/2];
    assign vector_addr[8*m +: 8] = memory_address[m/2];
    assign vector_wdata[34*m +: 34] = memory_wdata[34*(m%2) +: 34];
  end

  // read tags, aligned with the collar's read register
  always_ff @(posedge clk) begin
    if (flush) begin
      read_valid <= '0;
    end
    else begin
      read_valid <= {read_valid[1:0], read_issue};
    end
  end

  always_ff @(posedge clk) begin
    read_last <= {read_last[1:0], bank_last[read_bank] & read_end};
    read_bank_tag <= {read_bank_tag[1:0], read_bank};
  end

  // framing
  assign framer_passes = framer_on_pending ? pending_passes : running_passes;
  assign framer_outputs = framer_on_pending ? pending_outputs : running_outputs;
  assign framer_blocks = framer_on_pending ? pending_blocks : running_blocks;
  assign column_select = framer_on_pending ? pending_xbar : running_xbar;

  assign beat_valid = read_valid[2];
  assign beat_last = read_last[2];
  assign lane_data = read_bank_tag[2] ? vector_rdata[135:68] : vector_rdata[67:0];

  for (genvar k = 0; k < 4; k++) begin : g_lane
    assign lane_eog[k] = lane_data[17*k + 16];
  end

  assign at_limit = beat_count == 4'd15;
  assign lane_active = {4{beat_valid & ~all_formed}} & ~lane_ended;
  assign lane_end = lane_active & (lane_eog | {4{at_limit | beat_last}});
  assign block_done = beat_valid & ~all_formed & (&(lane_ended | lane_end));
  assign last_block = framer_block == framer_blocks - 8'd1
                    && framer_partition == framer_outputs - 8'd1
                    && framer_pass == framer_passes - 8'd1;
  assign forced_end = beat_last & ~at_limit & (|(lane_active & ~lane_eog));

  assign group_long = at_limit & (|(lane_active & ~lane_eog));

  assign empty_stream = pending_vector_beats == 20'd0
                      && (promote ? !framer_on_pending : (!framer_on_pending && !framer_active_next && pending_valid));

  assign framing_error = (beat_valid & all_formed)
                       | forced_end
                       | (beat_valid & beat_last & ~all_formed & ~last_block)
                       | empty_stream;

  assign block_formed = block_done;
  assign block_formed_pending = framer_on_pending;
  assign stream_done_running = framer_on_pending | ~framer_active;
  assign framer_active_next = framer_active & ~(beat_valid & beat_last);

  always_ff @(posedge clk) begin
    if (flush) begin
      beat_count <= '0;
      lane_ended <= '0;
      framer_block <= '0;
      framer_partition <= '0;
      framer_pass <= '0;
      all_formed <= 1'b0;
    end
    else if (beat_valid) begin
      if (beat_last) begin
        beat_count <= '0;
        lane_ended <= '0;
        framer_block <= '0;
        framer_partition <= '0;
        framer_pass <= '0;
        all_formed <= 1'b0;
      end
      else if (block_done) begin
        beat_count <= '0;
        lane_ended <= '0;
        if (last_block) begin
          all_formed <= 1'b1;
        end
        if (framer_block == framer_blocks - 8'd1) begin
          framer_block <= '0;
          if (framer_partition == framer_outputs - 8'd1) begin
            framer_partition <= '0;
            framer_pass <= framer_pass + 8'd1;
          end
          else begin
            framer_partition <= framer_partition + 8'd1;
          end
        end
        else begin
          framer_block <= framer_block + 8'd1;
        end
      end
      else if (!all_formed) begin
        beat_count <= beat_count + 4'd1;
        lane_ended <= lane_ended | lane_end;
      end
    end
  end

  // the framer moves on to the pending job right after the running job's
  // last beat, because the pending job's first beat can follow next cycle
  always_ff @(posedge clk) begin
    if (flush) begin
      framer_on_pending <= 1'b0;
      framer_active <= 1'b0;
    end
    else if (promote) begin
      framer_on_pending <= 1'b0;
      if (!framer_on_pending) begin
        framer_active <= pending_vector_beats != 20'd0;
      end
    end
    else if (!framer_on_pending && !framer_active_next && pending_valid) begin
      framer_on_pending <= 1'b1;
      framer_active <= pending_vector_beats != 20'd0;
    end
    else begin
      framer_active <= framer_active_next;
    end
  end

endmodule
