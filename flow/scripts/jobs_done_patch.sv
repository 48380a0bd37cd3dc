module jobs_done_patch (
  input  logic       clk,
  input  logic       ring_clk,
  input  logic       core_rst_n,

  input  logic       running_valid_n,
  input  logic       running_valid_next,

  input  logic       armed_n,
  input  logic       in_valid_n,
  input  logic [2:0] byte_count_n,
  input  logic       is_response_n,
  input  logic       is_write_n,
  input  logic [7:0] hop_count_n,
  input  logic [7:0] address_n,
  input  logic [7:0] reply_low,
  output logic [7:0] reply_low_next,

  input  logic       pending_valid_n,
  input  logic       framer_on_pending_n,
  input  logic       beat_valid_n,
  input  logic       beat_last_n,
  input  logic       framer_active_next,
  output logic       framer_active_mended
);

  logic       job_end;
  logic [7:0] job_count;
  logic [7:0] jobs_done;
  logic       packet_done;
  logic       read_jobs_done;
  logic       last_beat_at_promote;

  // the running slot empties exactly at a job end. In reset this may read
  // high, but the count is cleared then
  assign job_end = !running_valid_n && !running_valid_next;

  job_counter u_job_counter (
    .clk(clk),
    .rst_n(core_rst_n),
    .job_end(job_end),
    .count(job_count)
  );

  job_count_sync u_job_count_sync (
    .clk(ring_clk),
    .count_in(job_count),
    .count_out(jobs_done)
  );

  // a read of 0x0B that this node answers, from the packet registers' inverted outputs
  assign packet_done = !armed_n && in_valid_n && byte_count_n == ~3'd5;
  assign read_jobs_done = packet_done
                       && is_response_n
                       && is_write_n
                       && hop_count_n == 8'hFF
                       && address_n == ~8'h0B;

  // 0x0B read zero before, so the count is ORed into the reply's low byte
  assign reply_low_next = reply_low | (read_jobs_done ? jobs_done : 8'h00);

  // the framer register of release 1.2 keeps framer_active when the pending
  // job's last beat is framed in the cycle of its promotion, so that job never
  // ends. In that cycle the register's next value is cleared here instead
  assign last_beat_at_promote = !pending_valid_n && running_valid_n && !framer_on_pending_n
                             && !beat_valid_n && !beat_last_n;
  assign framer_active_mended = framer_active_next && !last_beat_at_promote;

endmodule
