module weight_loader #(
  parameter int ROWS = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  port_rst_n,
  input  logic                  bist_busy,
  input  logic                  bist_end,

  input  logic                  wt_valid,
  output logic                  wt_ready,
  input  logic [255:0]          wt_data,

  input  logic                  pending_valid,
  input  logic                  promote,
  input  logic [7:0]            running_passes,
  input  logic [7:0]            running_outputs,
  input  logic [7:0]            running_blocks,
  input  logic [7:0]            pending_passes,
  input  logic [7:0]            pending_outputs,
  input  logic [7:0]            pending_blocks,

  input  logic                  fetch_request,
  input  logic [6:0]            fetch_address,
  input  logic                  fetch_last_in_pass,
  output logic                  fetch_bank_ready,

  output logic [ROWS-1:0]       loading_write,
  output logic [ROWS*64-1:0]    loading_word,
  output logic                  loading_written,

  output logic [2*ROWS-1:0]     weight_ce,
  output logic [2*ROWS-1:0]     weight_we,
  output logic [2*ROWS*7-1:0]   weight_addr,
  output logic [2*ROWS*64-1:0]  weight_wdata,
  input  logic [2*ROWS*64-1:0]  weight_rdata
);

  logic         flush;

  logic         port_valid;
  logic         port_ready;
  logic [255:0] port_data;
  logic         capture_valid;

  logic         loader_on_pending;
  logic         loader_active;
  logic         loader_half;
  logic [7:0]   loader_block;
  logic [7:0]   loader_partition;
  logic [7:0]   loader_pass;
  logic [6:0]   loader_address;
  logic         write_bank;
  logic         read_bank;
  logic [1:0]   bank_full;

  logic         loader_on_pending_next;
  logic         loader_active_next;
  logic         loader_half_next;
  logic [7:0]   loader_block_next;
  logic [7:0]   loader_partition_next;
  logic [7:0]   loader_pass_next;
  logic [6:0]   loader_address_next;
  logic         write_bank_next;
  logic         read_bank_next;
  logic [1:0]   bank_full_next;

  logic [7:0]   loader_passes;
  logic [7:0]   loader_outputs;
  logic [7:0]   loader_blocks;

  logic [1:0]   memory_ce [2];
  logic [1:0]   memory_we;
  logic [6:0]   memory_address [2];
  logic [255:0] memory_wdata;

  logic [2:0]   fetch_valid;
  logic [2:0]   fetch_bank;
  logic [63:0]  transport [ROWS];

  assign flush = ~rst_n | bist_end;

  // west port capture, no logic ahead of these flops
  always_ff @(posedge clk) begin
    port_valid <= wt_valid;
    port_ready <= wt_ready;
    port_data <= wt_data;
  end

  assign capture_valid = port_valid & port_ready;

  assign loader_passes = loader_on_pending ? pending_passes : running_passes;
  assign loader_outputs = loader_on_pending ? pending_outputs : running_outputs;
  assign loader_blocks = loader_on_pending ? pending_blocks : running_blocks;

  // beat position in passes, partitions, blocks and halves
  always_comb begin
    loader_on_pending_next = loader_on_pending;
    loader_active_next = loader_active;
    loader_half_next = loader_half;
    loader_block_next = loader_block;
    loader_partition_next = loader_partition;
    loader_pass_next = loader_pass;
    loader_address_next = loader_address;
    write_bank_next = write_bank;
    read_bank_next = read_bank;
    bank_full_next = bank_full;

    if (fetch_request && fetch_last_in_pass) begin
      bank_full_next[read_bank] = 1'b0;
      read_bank_next = ~read_bank;
    end

    if (capture_valid) begin
      loader_half_next = ~loader_half;
      if (loader_half) begin
        loader_address_next = loader_address + 7'd1;
        loader_block_next = loader_block + 8'd1;
        if (loader_block == loader_blocks - 8'd1) begin
          loader_block_next = '0;
          loader_partition_next = loader_partition + 8'd1;
          if (loader_partition == loader_outputs - 8'd1) begin
            loader_partition_next = '0;
            loader_address_next = '0;
            bank_full_next[write_bank] = 1'b1;
            write_bank_next = ~write_bank;
            loader_pass_next = loader_pass + 8'd1;
            if (loader_pass == loader_passes - 8'd1) begin
              loader_pass_next = '0;
              loader_active_next = 1'b0;
            end
          end
        end
      end
    end

    if (promote) begin
      loader_on_pending_next = 1'b0;
      if (!loader_on_pending) begin
        loader_active_next = 1'b1;
      end
    end
    else if (!loader_on_pending && !loader_active_next && pending_valid) begin
      loader_on_pending_next = 1'b1;
      loader_active_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      loader_on_pending <= 1'b0;
      loader_active <= 1'b0;
      loader_half <= 1'b0;
      loader_block <= '0;
      loader_partition <= '0;
      loader_pass <= '0;
      loader_address <= '0;
      write_bank <= 1'b0;
      read_bank <= 1'b0;
      bank_full <= '0;
    end
    else begin
      loader_on_pending <= loader_on_pending_next;
      loader_active <= loader_active_next;
      loader_half <= loader_half_next;
      loader_block <= loader_block_next;
      loader_partition <= loader_partition_next;
      loader_pass <= loader_pass_next;
      loader_address <= loader_address_next;
      write_bank <= write_bank_next;
      read_bank <= read_bank_next;
      bank_full <= bank_full_next;
    end
  end

  // ready is high at most every other cycle, so that a captured beat can
  // always be written at once and the port needs no skid storage
  always_ff @(posedge clk) begin
    if (!port_rst_n || flush || bist_busy) begin
      wt_ready <= 1'b0;
    end
    else begin
      wt_ready <= ~wt_ready & loader_active_next & ~bank_full_next[write_bank_next];
    end
  end

  assign fetch_bank_ready = bank_full[read_bank];

  // macro requests
  always_ff @(posedge clk) begin
    if (flush) begin
      memory_ce[0] <= '0;
      memory_ce[1] <= '0;
      memory_we <= '0;
    end
    else begin
      for (int b = 0; b < 2; b++) begin
        memory_ce[b][0] <= (capture_valid && write_bank == b[0] && !loader_half) || (fetch_request && read_bank == b[0]);
        memory_ce[b][1] <= (capture_valid && write_bank == b[0] && loader_half) || (fetch_request && read_bank == b[0]);
        memory_we[b] <= capture_valid && write_bank == b[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (capture_valid && write_bank == b[0]) begin
        memory_address[b] <= loader_address;
      end
      else if (fetch_request && read_bank == b[0]) begin
        memory_address[b] <= fetch_address;
      end
    end
    if (capture_valid) begin
      memory_wdata <= port_data;
    end
  end

  // the array reads a bank only once the loader has filled it, so a
  // single-port macro never sees a write and a read in one cycle
  always_ff @(posedge clk) begin
    if (!flush) begin
      assert (!(capture_valid && fetch_request && write_bank == read_bank))
        else $error("weight bank %0d written and read in one cycle", write_bank);
    end
  end

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    for (genvar b = 0; b < 2; b++) begin : g_bank
      assign weight_ce[2*r + b] = memory_ce[b][r/4];
      assign weight_we[2*r + b] = memory_we[b];
      assign weight_addr[7*(2*r + b) +: 7] = memory_address[b];
      assign weight_wdata[64*(2*r + b) +: 64] = memory_wdata[64*(r%4) +: 64];
    end
  end

  // fetch into the loading entries
  always_ff @(posedge clk) begin
    if (flush) begin
      fetch_valid <= '0;
      loading_write <= '0;
      loading_written <= 1'b0;
    end
    else begin
      fetch_valid <= {fetch_valid[1:0], fetch_request};
      loading_write <= {ROWS{fetch_valid[2]}};
      loading_written <= fetch_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    fetch_bank <= {fetch_bank[1:0], read_bank};
  end

  for (genvar r = 0; r < ROWS; r++) begin : g_transport
    always_ff @(posedge clk) begin
      transport[r] <= weight_rdata[64*(2*r + fetch_bank[2]) +: 64];
    end
    assign loading_word[64*r +: 64] = transport[r];
  end

endmodule
