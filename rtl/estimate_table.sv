module estimate_table (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        clear_valid,
  input  logic [5:0]  clear_entry,

  input  logic        result_valid,
  input  logic [15:0] result_angle,
  input  logic        result_phase,
  input  logic [5:0]  result_entry,
  input  logic        result_first,
  input  logic        result_psk8,

  input  logic [1:0]  smooth_request_valid,
  input  logic [1:0]  smooth_request_phase,
  input  logic [11:0] smooth_request_first_entry,
  input  logic [11:0] smooth_request_block,
  input  logic [11:0] smooth_request_blocks,
  input  logic [3:0]  smooth_request_window_code,
  output logic [1:0]  smooth_done,
  output logic [17:0] smooth_timing,
  output logic [15:0] smooth_phase
);

  localparam int ENTRIES = 64;

  logic signed [17:0] timing_q       [ENTRIES];
  logic [19:0]        phase_q        [ENTRIES];
  logic [ENTRIES-1:0] timing_valid_q;
  logic [ENTRIES-1:0] phase_valid_q;

  // raw estimate: tau = ((-theta) mod 65536) >>> 4, phi = theta >>> 2 (QPSK) or >>> 3 (8PSK)
  logic               raw_valid_q;
  logic               raw_phase_q;
  logic [5:0]         raw_entry_q;
  logic               raw_first_q;
  logic               raw_psk8_q;
  logic signed [13:0] raw_value_q;
  logic [11:0]        tau;

  assign tau = 12'((16'd0 - result_angle) >> 4);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      raw_valid_q <= 1'b0;
    end else begin
      raw_valid_q <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      raw_phase_q <= result_phase;
      raw_entry_q <= result_entry;
      raw_first_q <= result_first;
      raw_psk8_q <= result_psk8;
      if (!result_phase) begin
        raw_value_q <= 14'(tau);
      end else if (result_psk8) begin
        raw_value_q <= 14'(signed'(result_angle) >>> 3);
      end else begin
        raw_value_q <= 14'(signed'(result_angle) >>> 2);
      end
    end
  end

  // unwrapping against the burst's previous block
  // results of one burst arrive in block order, so the last value written is always that of
  // the entry before
  logic signed [17:0] last_timing_q;
  logic [19:0]        last_phase_q;
  logic [11:0]        timing_step;
  logic [13:0]        phase_step;
  logic               step_valid_q;
  logic               step_phase_q;
  logic [5:0]         step_entry_q;
  logic               step_first_q;
  logic signed [13:0] step_q;
  logic signed [17:0] timing_unwrapped;
  logic [19:0]        phase_unwrapped;

  assign timing_step = 12'(raw_value_q) - 12'(last_timing_q);
  assign phase_step = raw_value_q - last_phase_q[13:0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      step_valid_q <= 1'b0;
    end else begin
      step_valid_q <= raw_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (raw_valid_q) begin
      step_phase_q <= raw_phase_q;
      step_entry_q <= raw_entry_q;
      step_first_q <= raw_first_q;
      if (raw_first_q) begin
        step_q <= raw_value_q;
      end else if (!raw_phase_q) begin
        step_q <= 14'(signed'(timing_step));
      end else if (raw_psk8_q) begin
        step_q <= 14'(signed'(phase_step[12:0]));
      end else begin
        step_q <= phase_step;
      end
    end
  end

  assign timing_unwrapped = step_first_q ? 18'(step_q) : last_timing_q + 18'(step_q);
  assign phase_unwrapped = step_first_q ? 20'(step_q) : last_phase_q + 20'(step_q);

  always_ff @(posedge clk) begin
    if (step_valid_q && !step_phase_q) begin
      last_timing_q <= timing_unwrapped;
    end
    if (step_valid_q && step_phase_q) begin
      last_phase_q <= phase_unwrapped;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (step_valid_q && !step_phase_q && step_entry_q == 6'(entry)) begin
        timing_q[entry] <= timing_unwrapped;
      end
      if (step_valid_q && step_phase_q && step_entry_q == 6'(entry)) begin
        phase_q[entry] <= phase_unwrapped;
      end
    end
  end

  // valid bits
  // an entry is cleared when its burst takes it, at least a block of words (128 cycles) before the
  // block's first result
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      timing_valid_q <= '0;
      phase_valid_q <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (clear_valid && clear_entry == 6'(entry)) begin
          timing_valid_q[entry] <= 1'b0;
          phase_valid_q[entry] <= 1'b0;
        end else if (step_valid_q && step_entry_q == 6'(entry)) begin
          if (step_phase_q) begin
            phase_valid_q[entry] <= 1'b1;
          end else begin
            timing_valid_q[entry] <= 1'b1;
          end
        end
      end
    end
  end

  // smoother requests
  // a request is taken only when its last entry is valid. The entries before it were written
  // earlier, because each burst's results arrive in block order
  // the window of each request is registered before the valid bits are looked up, because its fields
  // come from the burst list through the replay control. A request's fields are stable while it is
  // held, so a request counts only from its second cycle, when the registered window is its own
  logic [1:0] eligible_q;
  logic [1:0] requested_q;
  logic [1:0] request_half_q [2];
  logic [5:0] request_center_q [2];
  logic [5:0] request_last_q  [2];
  logic [1:0] request_phase_q;
  logic [1:0] eligible;

  for (genvar port = 0; port < 2; port++) begin : g_port
    logic [1:0] window;
    logic [5:0] block;
    logic [5:0] blocks_left;
    logic [5:0] half;
    logic [5:0] center;

    assign window = smooth_request_window_code[2*port +: 2];
    assign block = smooth_request_block[6*port +: 6];
    assign blocks_left = smooth_request_blocks[6*port +: 6] - 6'd1 - block;
    assign center = smooth_request_first_entry[6*port +: 6] + block;

    always_comb begin
      half = {4'd0, window};
      if (block < half) begin
        half = block;
      end
      if (blocks_left < half) begin
        half = blocks_left;
      end
    end

    always_ff @(posedge clk) begin
      request_half_q[port] <= half[1:0];
      request_center_q[port] <= center;
      request_last_q[port] <= center + half;
      request_phase_q[port] <= smooth_request_phase[port];
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        requested_q[port] <= 1'b0;
      end else begin
        requested_q[port] <= smooth_request_valid[port];
      end
    end

    assign eligible[port] = smooth_request_valid[port] && requested_q[port] && timing_valid_q[request_last_q[port]]
                            && (!request_phase_q[port] || phase_valid_q[request_last_q[port]]);
  end

  typedef enum logic [2:0] {
    SMOOTH_IDLE,
    SMOOTH_READ,
    SMOOTH_ACCUMULATE,
    SMOOTH_LOAD,
    SMOOTH_MULTIPLY_TIMING,
    SMOOTH_MULTIPLY_PHASE,
    SMOOTH_SUM_PHASE,
    SMOOTH_FINISH
  } smooth_state_t;

  smooth_state_t state_q;
  logic          port_q;
  logic          with_phase_q;
  logic          last_port_q;
  logic [1:0]    half_q;
  logic [5:0]    window_first_q;
  logic [2:0]    read_step_q;
  logic          take;
  logic          take_port;

  // round robin between the two lanes
  always_comb begin
    take_port = 1'b0;
    if (eligible_q[0] && eligible_q[1]) begin
      take_port = ~last_port_q;
    end else if (eligible_q[1]) begin
      take_port = 1'b1;
    end
  end

  assign take = (state_q == SMOOTH_IDLE) && (|eligible_q);

  // a request seen in the cycle of its own answer is stale, so eligibility drops for that cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      eligible_q <= '0;
    end else begin
      for (int port = 0; port < 2; port++) begin
        eligible_q[port] <= eligible[port] && !smooth_done[port]
                            && !(take && take_port == 1'(port))
                            && !(state_q != SMOOTH_IDLE && port_q == 1'(port));
      end
    end
  end

  // table read port: the centre entry first, then the window from its first entry
  // the entry is registered a cycle ahead, because the add in front of the 64-entry read mux missed setup
  // at ss by 0.126 ns on the routed layout
  logic [5:0]         read_entry_q;
  logic               read_center_q;
  logic               read_sum_q;
  logic signed [17:0] read_timing_q;
  logic [19:0]        read_phase_q;

  always_ff @(posedge clk) begin
    read_timing_q <= timing_q[read_entry_q];
    read_phase_q <= phase_q[read_entry_q];
  end

  // every entry that the smoother reads holds a valid estimate
  always_ff @(posedge clk) begin
    if (reset_n && state_q == SMOOTH_READ) begin
      assert (timing_valid_q[read_entry_q] && (!with_phase_q || phase_valid_q[read_entry_q]));
    end
  end

  // sums over the window
  logic signed [20:0] timing_sum_q;
  logic signed [22:0] phase_sum_q;
  logic [19:0]        center_phase_q;
  logic [19:0]        phase_difference;

  assign phase_difference = read_phase_q - center_phase_q;

  always_ff @(posedge clk) begin
    if (read_center_q) begin
      center_phase_q <= read_phase_q;
      timing_sum_q <= '0;
      phase_sum_q <= '0;
    end else if (read_sum_q) begin
      timing_sum_q <= timing_sum_q + 21'(read_timing_q);
      phase_sum_q <= phase_sum_q + 23'(signed'(phase_difference));
    end
  end

  // multiply by R = (65536, 21845, 13107, 9362), split into a high and a low byte
  // the operand and the factor are registered ahead of the multiplier to keep the operand select and the
  // factor decode out of the 26-bit multiply stage
  logic [16:0]        factor_q;
  logic signed [22:0] multiplicand_q;
  logic signed [23:0] product_low_q;
  logic signed [25:0] product_high_q;
  logic [17:0]        rounded;

  always_ff @(posedge clk) begin
    case (half_q)
      2'd0:    factor_q <= 17'd65536;
      2'd1:    factor_q <= 17'd21845;
      2'd2:    factor_q <= 17'd13107;
      default: factor_q <= 17'd9362;
    endcase
  end

  always_ff @(posedge clk) begin
    multiplicand_q <= (state_q == SMOOTH_LOAD) ? 23'(timing_sum_q) : phase_sum_q;
  end

  always_ff @(posedge clk) begin
    product_low_q <= 24'((32'(multiplicand_q) * 32'(signed'({1'b0, factor_q[7:0]}))) >>> 8);
    product_high_q <= 26'(32'(multiplicand_q) * 32'(signed'({1'b0, factor_q[16:8]})));
  end

  assign rounded = 18'(((34'(product_high_q) <<< 8) + (34'(product_low_q) <<< 8) + 34'sd32768) >>> 16);

  logic [15:0] phase_offset_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state_q <= SMOOTH_IDLE;
      last_port_q <= 1'b0;
      smooth_done <= '0;
      read_center_q <= 1'b0;
      read_sum_q <= 1'b0;
    end else begin
      smooth_done <= '0;
      read_center_q <= (state_q == SMOOTH_READ) && (read_step_q == 3'd0);
      read_sum_q <= (state_q == SMOOTH_READ) && (read_step_q != 3'd0);
      case (state_q)
        SMOOTH_IDLE: begin
          if (take) begin
            state_q <= SMOOTH_READ;
            last_port_q <= take_port;
          end
        end
        SMOOTH_READ: begin
          if (read_step_q == {half_q, 1'b1}) begin
            state_q <= SMOOTH_ACCUMULATE;
          end
        end
        SMOOTH_ACCUMULATE: begin
          state_q <= SMOOTH_LOAD;
        end
        SMOOTH_LOAD: begin
          state_q <= SMOOTH_MULTIPLY_TIMING;
        end
        SMOOTH_MULTIPLY_TIMING: begin
          state_q <= SMOOTH_MULTIPLY_PHASE;
        end
        SMOOTH_MULTIPLY_PHASE: begin
          state_q <= SMOOTH_SUM_PHASE;
        end
        SMOOTH_SUM_PHASE: begin
          state_q <= SMOOTH_FINISH;
        end
        default: begin
          state_q <= SMOOTH_IDLE;
          smooth_done[port_q] <= 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      port_q <= take_port;
      with_phase_q <= request_phase_q[take_port];
      half_q <= request_half_q[take_port];
      window_first_q <= request_center_q[take_port] - {4'd0, request_half_q[take_port]};
      read_step_q <= '0;
      read_entry_q <= request_center_q[take_port];
    end else if (state_q == SMOOTH_READ) begin
      read_step_q <= read_step_q + 3'd1;
      read_entry_q <= window_first_q + 6'(read_step_q);
    end
  end

  // Tt = (St R + 32768) >>> 16, Tp = (up[j] + ((Sp R + 32768) >>> 16)) mod 65536
  always_ff @(posedge clk) begin
    if (state_q == SMOOTH_MULTIPLY_PHASE) begin
      smooth_timing <= rounded;
    end
    if (state_q == SMOOTH_SUM_PHASE) begin
      phase_offset_q <= rounded[15:0];
    end
    if (state_q == SMOOTH_FINISH) begin
      smooth_phase <= center_phase_q[15:0] + phase_offset_q;
    end
  end

endmodule
