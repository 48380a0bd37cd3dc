module spmv_core #(
  parameter int ROWS = 6,
  parameter int SUMS = (ROWS + 1) / 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    port_rst_n,

  input  logic                    wt_valid,
  output logic                    wt_ready,
  input  logic [255:0]            wt_data,
  input  logic                    vec_valid,
  output logic                    vec_ready,
  input  logic [67:0]             vec_data,
  output logic                    sum_valid,
  input  logic                    sum_ready,
  output logic [255:0]            sum_data,

  input  logic                    request_valid,
  input  logic [1:0]              request_op,
  input  logic [7:0]              config_passes,
  input  logic [7:0]              config_outputs,
  input  logic [7:0]              config_blocks,
  input  logic [19:0]             config_vector_beats,
  input  logic [7:0]              config_xbar,
  output logic                    request_accepted,

  output logic                    bist_start,
  input  logic                    bist_busy,
  input  logic                    bist_end,

  output logic                    status_busy,
  output logic                    status_done,
  output logic                    status_pending,
  output logic                    error_group_long,
  output logic                    error_dup_index,
  output logic                    error_framing,

  output logic [2*ROWS-1:0]       weight_ce,
  output logic [2*ROWS-1:0]       weight_we,
  output logic [2*ROWS*7-1:0]     weight_addr,
  output logic [2*ROWS*64-1:0]    weight_wdata,
  input  logic [2*ROWS*64-1:0]    weight_rdata,

  output logic [3:0]              vector_ce,
  output logic [3:0]              vector_we,
  output logic [4*8-1:0]          vector_addr,
  output logic [4*34-1:0]         vector_wdata,
  input  logic [4*34-1:0]         vector_rdata,

  output logic [SUMS-1:0]         sum_read_enable,
  output logic [SUMS*7-1:0]       sum_read_addr,
  input  logic [SUMS*64-1:0]      sum_read_data,
  output logic [SUMS-1:0]         sum_write_enable,
  output logic [SUMS*7-1:0]       sum_write_addr,
  output logic [SUMS*64-1:0]      sum_write_data,
  output logic [SUMS*64-1:0]      sum_write_mask
);

  logic               flush;

  logic               pending_valid;
  logic               promote;
  logic [7:0]         running_passes;
  logic [7:0]         running_outputs;
  logic [7:0]         running_blocks;
  logic [7:0]         running_xbar;
  logic [7:0]         pending_passes;
  logic [7:0]         pending_outputs;
  logic [7:0]         pending_blocks;
  logic [19:0]        pending_vector_beats;
  logic [7:0]         pending_xbar;

  logic               group_long;
  logic               duplicate;
  logic               framing_error;
  logic               block_formed;
  logic               block_formed_pending;
  logic               stream_done_running;

  logic               fetch_bank_ready;
  logic               loading_written;
  logic               fetch_request;
  logic [6:0]         fetch_address;
  logic               fetch_last_in_pass;
  logic [ROWS-1:0]    loading_write;
  logic [ROWS*64-1:0] loading_word;

  logic               reserve_available;
  logic               sums_idle;
  logic               reserve;
  logic [3:0]         window_start;
  logic [3:0]         window_has_group;
  logic               block_start;
  logic               block_first;
  logic               block_send;
  logic [6:0]         block_partition;

  logic [3:0]         column_room;
  logic               read_issue;
  logic               beat_valid;
  logic [3:0]         lane_active;
  logic [3:0]         lane_end;
  logic [67:0]        lane_data;
  logic [7:0]         column_select;
  logic [3:0]         column_write;
  logic [3:0]         column_drop;
  logic [4*17-1:0]    column_element;

  logic [3:0]         head_valid;
  logic [4*8-1:0]     head_value;
  logic [4*8-1:0]     head_index;
  logic [3:0]         head_start;
  logic [3:0]         head_swap;

  logic [ROWS*32-1:0] row_sum;
  logic               push;
  logic [ROWS*32-1:0] push_data;

  assign flush = ~rst_n | bist_end;

  block_sequencer u_block_sequencer (
    .clk(clk),
    .rst_n(rst_n),
    .request_valid(request_valid),
    .request_op(request_op),
    .config_passes(config_passes),
    .config_outputs(config_outputs),
    .config_blocks(config_blocks),
    .config_vector_beats(config_vector_beats),
    .config_xbar(config_xbar),
    .request_accepted(request_accepted),
    .bist_start(bist_start),
    .bist_busy(bist_busy),
    .status_busy(status_busy),
    .status_done(status_done),
    .status_pending(status_pending),
    .error_group_long(error_group_long),
    .error_dup_index(error_dup_index),
    .error_framing(error_framing),
    .pending_valid(pending_valid),
    .promote(promote),
    .running_passes(running_passes),
    .running_outputs(running_outputs),
    .running_blocks(running_blocks),
    .running_xbar(running_xbar),
    .pending_passes(pending_passes),
    .pending_outputs(pending_outputs),
    .pending_blocks(pending_blocks),
    .pending_vector_beats(pending_vector_beats),
    .pending_xbar(pending_xbar),
    .group_long(group_long),
    .duplicate(duplicate),
    .framing_error(framing_error),
    .block_formed(block_formed),
    .block_formed_pending(block_formed_pending),
    .stream_done_running(stream_done_running),
    .fetch_bank_ready(fetch_bank_ready),
    .loading_written(loading_written),
    .fetch_request(fetch_request),
    .fetch_address(fetch_address),
    .fetch_last_in_pass(fetch_last_in_pass),
    .reserve_available(reserve_available),
    .sums_idle(sums_idle),
    .reserve(reserve),
    .window_start(window_start),
    .window_has_group(window_has_group),
    .block_start(block_start),
    .block_first(block_first),
    .block_send(block_send),
    .block_partition(block_partition)
  );

  weight_loader #(
    .ROWS(ROWS)
  ) u_weight_loader (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst_n(port_rst_n),
    .bist_busy(bist_busy),
    .bist_end(bist_end),
    .wt_valid(wt_valid),
    .wt_ready(wt_ready),
    .wt_data(wt_data),
    .pending_valid(pending_valid),
    .promote(promote),
    .running_passes(running_passes),
    .running_outputs(running_outputs),
    .running_blocks(running_blocks),
    .pending_passes(pending_passes),
    .pending_outputs(pending_outputs),
    .pending_blocks(pending_blocks),
    .fetch_request(fetch_request),
    .fetch_address(fetch_address),
    .fetch_last_in_pass(fetch_last_in_pass),
    .fetch_bank_ready(fetch_bank_ready),
    .loading_write(loading_write),
    .loading_word(loading_word),
    .loading_written(loading_written),
    .weight_ce(weight_ce),
    .weight_we(weight_we),
    .weight_addr(weight_addr),
    .weight_wdata(weight_wdata),
    .weight_rdata(weight_rdata)
  );

  vector_scratchpad u_vector_scratchpad (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst_n(port_rst_n),
    .bist_busy(bist_busy),
    .bist_end(bist_end),
    .vec_valid(vec_valid),
    .vec_ready(vec_ready),
    .vec_data(vec_data),
    .pending_valid(pending_valid),
    .promote(promote),
    .running_passes(running_passes),
    .running_outputs(running_outputs),
    .running_blocks(running_blocks),
    .running_xbar(running_xbar),
    .pending_passes(pending_passes),
    .pending_outputs(pending_outputs),
    .pending_blocks(pending_blocks),
    .pending_vector_beats(pending_vector_beats),
    .pending_xbar(pending_xbar),
    .vector_ce(vector_ce),
    .vector_we(vector_we),
    .vector_addr(vector_addr),
    .vector_wdata(vector_wdata),
    .vector_rdata(vector_rdata),
    .column_room(column_room),
    .read_issue(read_issue),
    .beat_valid(beat_valid),
    .lane_active(lane_active),
    .lane_end(lane_end),
    .lane_data(lane_data),
    .column_select(column_select),
    .block_formed(block_formed),
    .block_formed_pending(block_formed_pending),
    .stream_done_running(stream_done_running),
    .group_long(group_long),
    .framing_error(framing_error)
  );

  vector_crossbar u_vector_crossbar (
    .clk(clk),
    .flush(flush),
    .beat_valid(beat_valid),
    .lane_active(lane_active),
    .lane_end(lane_end),
    .lane_data(lane_data),
    .select(column_select),
    .column_write(column_write),
    .column_drop(column_drop),
    .column_element(column_element)
  );

  for (genvar c = 0; c < 4; c++) begin : g_column
    column_fifo u_column_fifo (
      .clk(clk),
      .flush(flush),
      .write_valid(column_write[c]),
      .write_element(column_element[17*c +: 17]),
      .credit_take(read_issue),
      .credit_return(column_drop[c]),
      .room(column_room[c]),
      .window_start(window_start[c]),
      .window_has_group(window_has_group[c]),
      .head_valid(head_valid[c]),
      .head_value(head_value[8*c +: 8]),
      .head_index(head_index[8*c +: 8]),
      .head_start(head_start[c]),
      .head_swap(head_swap[c])
    );
  end

  pe_array #(
    .ROWS(ROWS)
  ) u_pe_array (
    .clk(clk),
    .rst_n(rst_n),
    .column_valid(head_valid),
    .column_value(head_value),
    .column_index(head_index),
    .column_start(head_start),
    .column_swap(head_swap),
    .loading_write(loading_write),
    .loading_word(loading_word),
    .row_sum(row_sum),
    .duplicate(duplicate)
  );

  accumulator #(
    .ROWS(ROWS),
    .SUMS(SUMS)
  ) u_accumulator (
    .clk(clk),
    .rst_n(rst_n),
    .block_start(block_start),
    .block_first(block_first),
    .block_send(block_send),
    .block_partition(block_partition),
    .row_sum(row_sum),
    .sum_read_enable(sum_read_enable),
    .sum_read_addr(sum_read_addr),
    .sum_read_data(sum_read_data),
    .sum_write_enable(sum_write_enable),
    .sum_write_addr(sum_write_addr),
    .sum_write_data(sum_write_data),
    .sum_write_mask(sum_write_mask),
    .push(push),
    .push_data(push_data)
  );

  sum_output #(
    .ROWS(ROWS)
  ) u_sum_output (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst_n(port_rst_n),
    .reserve(reserve),
    .reserve_available(reserve_available),
    .idle(sums_idle),
    .push(push),
    .push_data(push_data),
    .sum_valid(sum_valid),
    .sum_ready(sum_ready),
    .sum_data(sum_data)
  );

endmodule
