module bist_controller #(
  parameter int SETS = 4
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              bist_start,
  output logic              bist_busy,
  output logic              bist_end,
  output logic              bist_done,

  output logic [SETS-1:0]   bus_select,
  output logic [SETS-1:0]   bus_ce,
  output logic [SETS-1:0]   bus_we,
  output logic [SETS*8-1:0] bus_addr,
  output logic [SETS-1:0]   bus_data,
  output logic [SETS-1:0]   bus_compare,
  output logic [SETS-1:0]   bus_expected,
  output logic [SETS-1:0]   bus_clear
);

  // bus sets: weight bank 0, weight bank 1, vector macros, running-sum macros
  localparam int SET_VECTOR = 2;
  localparam int SET_SUM = 3;
  localparam int LAST_GROUP = 2;
  localparam int LAST_ELEMENT = 5;
  localparam int DRAIN_CYCLES = 6;
  localparam int DESELECT_CYCLE = 4;

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    DRAIN
  } state_t;

  state_t      state;
  logic [1:0]  group;
  logic [2:0]  element;
  logic        phase;
  logic [7:0]  address;
  logic [2:0]  drain_count;

  logic        single_op;
  logic        address_done;
  logic        descending;
  logic        next_descending;
  logic [7:0]  address_last;
  logic [7:0]  address_end;
  logic        op_write;
  logic        op_data;
  logic        op_expected;
  logic        select;
  logic [SETS-1:0] set_active;
  logic [SETS-1:0] compare_d1;
  logic [SETS-1:0] compare_d2;
  logic        expected_d1;
  logic        expected_d2;

  // march c- elements
  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  assign single_op = element == 3'd0 || element == 3'(LAST_ELEMENT);
  assign descending = element == 3'd3 || element == 3'd4;
  assign next_descending = element == 3'd2 || element == 3'd3;
  assign address_last = group == 2'(LAST_GROUP) ? 8'd255 : 8'd127;
  assign address_end = descending ? 8'd0 : address_last;
  assign address_done = (single_op || phase) && address == address_end;

  assign op_write = element == 3'd0 || phase;
  assign op_data = element == 3'd1 || element == 3'd3;
  assign op_expected = element == 3'd2 || element == 3'd4;

  // sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      bist_done <= 1'b0;
    end
    else begin
      case (state)
        IDLE: begin
          if (bist_start) begin
            state <= RUN;
            bist_done <= 1'b0;
          end
        end
        RUN: begin
          if (address_done && element == 3'(LAST_ELEMENT) && group == 2'(LAST_GROUP)) begin
            state <= DRAIN;
          end
        end
        default: begin
          if (bist_end) begin
            state <= IDLE;
            bist_done <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      group <= '0;
      element <= '0;
      phase <= 1'b0;
      address <= '0;
    end
    else if (state == RUN) begin
      if (!single_op && !phase) begin
        phase <= 1'b1;
      end
      else begin
        phase <= 1'b0;
        if (!address_done) begin
          address <= descending ? address - 8'd1 : address + 8'd1;
        end
        else if (element == 3'(LAST_ELEMENT)) begin
          group <= group + 2'd1;
          element <= '0;
          address <= '0;
        end
        else begin
          element <= element + 3'd1;
          address <= next_descending ? address_last : 8'd0;
        end
      end
    end
  end

  // the collars keep the bist side selected until the last compare has
  // reached them, and bist_end waits until the deselect has reached them
  always_ff @(posedge clk) begin
    if (state != DRAIN) begin
      drain_count <= '0;
    end
    else begin
      drain_count <= drain_count + 3'd1;
    end
  end

  assign bist_busy = state != IDLE;
  assign bist_end = state == DRAIN && drain_count == 3'(DRAIN_CYCLES);
  assign select = state == RUN || (state == DRAIN && drain_count < 3'(DESELECT_CYCLE));

  // groups one after another, at most eight macros at once
  always_comb begin
    set_active = '0;
    if (state == RUN) begin
      if (group == 2'(LAST_GROUP)) begin
        set_active[SET_VECTOR] = 1'b1;
        set_active[SET_SUM] = !address[7];
      end
      else begin
        set_active[group] = 1'b1;
      end
    end
  end

  // compare strobe trails the read by the macro and read register cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_d1 <= '0;
      compare_d2 <= '0;
    end
    else begin
      compare_d1 <= op_write ? '0 : set_active;
      compare_d2 <= compare_d1;
    end
  end

  always_ff @(posedge clk) begin
    expected_d1 <= op_expected;
    expected_d2 <= expected_d1;
  end

  // bus, first stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_select <= '0;
      bus_ce <= '0;
      bus_compare <= '0;
      bus_clear <= '0;
    end
    else begin
      bus_select <= {SETS{select}};
      bus_ce <= set_active;
      bus_compare <= compare_d2;
      bus_clear <= {SETS{state == IDLE && bist_start}};
    end
  end

  for (genvar s = 0; s < SETS; s++) begin : gen_set
    always_ff @(posedge clk) begin
      if (set_active[s]) begin
        bus_we[s] <= op_write;
        bus_addr[8*s +: 8] <= address;
        bus_data[s] <= op_data;
      end
    end

    always_ff @(posedge clk) begin
      if (compare_d2[s]) begin
        bus_expected[s] <= expected_d2;
      end
    end
  end

endmodule
