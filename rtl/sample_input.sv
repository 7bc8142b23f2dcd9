module sample_input (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        smp_valid,
  input  logic        smp_sync,
  input  logic [31:0] smp_data,

  input  logic        arm_valid,
  input  logic        arm_sequence,
  input  logic [23:0] arm_start,
  input  logic [11:0] arm_words,
  input  logic [23:0] frame_last,
  input  logic        core_reset_n,

  output logic        word_toggle,
  output logic [31:0] word_data,
  output logic        word_in_burst,
  output logic        word_first,
  output logic        word_last,
  output logic        taken_sequence,
  output logic        taken_late,
  output logic        smp_ready,
  output logic        smp_in_reset
);

  // input rank
  logic        input_valid_q;
  logic        input_sync_q;
  logic [31:0] input_data_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid_q <= 1'b0;
    end else begin
      input_valid_q <= smp_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_sync_q <= smp_sync;
    input_data_q <= smp_data;
  end

  // frame length
  logic [23:0] frame_last_q;

  // a new frame length takes effect at the next frame start, so that neither a write nor an apb reset
  // moves the frame under a waiting descriptor
  always_ff @(posedge clk) begin
    if (!reset_n || (input_valid_q && input_sync_q)) begin
      frame_last_q <= frame_last;
    end
  end

  // word time
  logic        stage_valid_q;
  logic [31:0] stage_data_q;
  logic [23:0] time_q;
  logic        time_known_q;
  logic        time_wrap;
  logic [23:0] time_next;

  assign time_wrap = input_sync_q || time_q >= frame_last_q;
  assign time_next = time_wrap ? 24'd0 : time_q + 24'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid_q <= 1'b0;
      time_q <= '0;
      time_known_q <= 1'b0;
    end else begin
      stage_valid_q <= input_valid_q;
      if (input_valid_q) begin
        time_q <= time_next;
        time_known_q <= time_known_q | input_sync_q;
      end
    end
  end

  // late window bounds
  // the bounds are registered with the word time, so that the armed start from clk_core meets compares
  // alone on its one-cycle path. A start from ahead_floor_q to time_q is up to F / 2 words behind the word,
  // and so is a start at or above behind_floor_q, counted across the return to 0. Each bound is formed
  // for the three next values of the word time in parallel, to keep the time compare out of the sums
  logic        [24:0] ahead_hold;
  logic        [24:0] ahead_step;
  logic        [24:0] behind_hold;
  logic        [24:0] behind_step;
  logic signed [24:0] ahead_floor_q;
  logic        [24:0] behind_floor_q;

  assign ahead_hold = {2'b11, ~frame_last_q[23:1]} + {24'd0, !frame_last_q[0]};
  assign ahead_step = {2'b11, ~frame_last_q[23:1]} + {23'd0, !frame_last_q[0], frame_last_q[0]};
  assign behind_hold = {2'b0, frame_last_q[23:1]} + 25'd1;
  assign behind_step = {2'b0, frame_last_q[23:1]} + 25'd2;

  always_ff @(posedge clk) begin
    if (!reset_n || (input_valid_q && time_wrap)) begin
      ahead_floor_q <= ahead_hold;
      behind_floor_q <= behind_hold;
    end else if (input_valid_q) begin
      ahead_floor_q <= {1'b0, time_q} + ahead_step;
      behind_floor_q <= {1'b0, time_q} + behind_step;
    end else begin
      ahead_floor_q <= {1'b0, time_q} + ahead_hold;
      behind_floor_q <= {1'b0, time_q} + behind_hold;
    end
  end

  always_ff @(posedge clk) begin
    stage_data_q <= input_data_q;
  end

  // start and late decision
  // both decisions take the armed descriptor straight from the core registers, so that a descriptor armed
  // two words after the previous decision can still start or be dropped at that word
  logic [11:0] remaining_q;
  logic        in_burst;
  logic        pending;
  logic        counted_word;
  logic        at_start;
  logic        start;
  logic        ahead_in_window;
  logic        behind_in_window;
  logic        late;

  assign in_burst = remaining_q != 12'd0;
  assign pending = arm_valid && arm_sequence != taken_sequence;
  assign counted_word = stage_valid_q && time_known_q;
  assign at_start = time_q == arm_start;
  assign start = counted_word && pending && !in_burst && at_start;

  assign ahead_in_window = arm_start <= time_q && $signed({1'b0, arm_start}) >= ahead_floor_q;
  assign behind_in_window = {1'b0, arm_start} >= behind_floor_q;
  // during a capture only a start on one of the burst's own words is late, because a burst longer than
  // half a frame would otherwise put the next start outside the window
  assign late = counted_word && pending && !start
                && (in_burst ? at_start : (ahead_in_window || behind_in_window));

  always_ff @(posedge clk) begin
    if (!reset_n || !core_reset_n) begin
      remaining_q <= '0;
      taken_sequence <= 1'b0;
      taken_late <= 1'b0;
    end else begin
      if (start) begin
        remaining_q <= arm_words - 12'd1;
      end else if (stage_valid_q && in_burst) begin
        remaining_q <= remaining_q - 12'd1;
      end

      if (start || late) begin
        taken_sequence <= arm_sequence;
        taken_late <= late;
      end
    end
  end

  // word and tags to the core
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word_toggle <= 1'b0;
      word_in_burst <= 1'b0;
      word_first <= 1'b0;
      word_last <= 1'b0;
    end else if (stage_valid_q) begin
      word_toggle <= !word_toggle;
      word_in_burst <= start || in_burst;
      word_first <= start;
      word_last <= remaining_q == 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid_q) begin
      word_data <= stage_data_q;
    end
  end

  // domain status
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      smp_ready <= 1'b0;
    end else begin
      smp_ready <= time_known_q;
    end
  end

  always_ff @(posedge clk) begin
    smp_in_reset <= !reset_n;
  end

endmodule
