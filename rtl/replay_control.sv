module replay_control #(
  parameter  int LANES           = 2,
  localparam int LANE1_TAG_WIDTH = (LANES == 2) ? 9 : 33
) (
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       scan_en,

  input  logic                       row_write_valid,
  input  logic [9:0]                 row_write_row,
  input  logic [3:0]                 row_write_bank_enable,
  input  logic [127:0]               row_write_data,

  input  logic                       pass1_valid,
  input  logic                       pass1_abandoned,
  input  logic [12:0]                pass1_id,
  input  logic [10:0]                pass1_length,
  input  logic                       pass1_kind,
  input  logic                       pass1_psk8,
  input  logic [1:0]                 pass1_block_code,
  input  logic [1:0]                 pass1_window_code,
  input  logic [9:0]                 pass1_base_row,
  input  logic [5:0]                 pass1_first_entry,
  input  logic [5:0]                 pass1_blocks,
  output logic                       pass1_next,

  input  logic                       pass2_valid,
  input  logic                       pass2_abandoned,
  input  logic [12:0]                pass2_id,
  input  logic [10:0]                pass2_length,
  input  logic                       pass2_kind,
  input  logic                       pass2_psk8,
  input  logic [1:0]                 pass2_block_code,
  input  logic [1:0]                 pass2_window_code,
  input  logic [9:0]                 pass2_base_row,
  input  logic [5:0]                 pass2_first_entry,
  input  logic [5:0]                 pass2_blocks,
  output logic                       pass2_next,
  output logic                       pass2_row_valid,
  output logic [9:0]                 pass2_row,

  output logic [7:0]                 sram_port0_enable,
  output logic [7:0]                 sram_port0_write,
  output logic [31:0]                sram_port0_mask,
  output logic [71:0]                sram_port0_address,
  output logic [255:0]               sram_port0_write_data,
  input  logic [255:0]               sram_port0_read_data,
  output logic [7:0]                 sram_port1_enable,
  output logic [71:0]                sram_port1_address,
  input  logic [255:0]               sram_port1_read_data,

  output logic [1:0]                 smooth_request_valid,
  output logic [1:0]                 smooth_request_phase,
  output logic [11:0]                smooth_request_first_entry,
  output logic [11:0]                smooth_request_block,
  output logic [11:0]                smooth_request_blocks,
  output logic [3:0]                 smooth_request_window_code,
  input  logic [1:0]                 smooth_done,
  input  logic [17:0]                smooth_timing,
  input  logic [15:0]                smooth_phase,

  output logic                       lane1_valid,
  output logic [127:0]               lane1_words,
  output logic [2:0]                 lane1_offset,
  output logic [3:0]                 lane1_zero,
  output logic [9:0]                 lane1_mu,
  output logic [LANE1_TAG_WIDTH-1:0] lane1_tag,

  output logic                       lane2_valid,
  output logic [127:0]               lane2_words,
  output logic [2:0]                 lane2_offset,
  output logic [3:0]                 lane2_zero,
  output logic [9:0]                 lane2_mu,
  output logic [31:0]                lane2_tag,

  output logic                       vv_block_issue,
  input  logic                       vv_room,

  input  logic                       symbol_taken,
  input  logic                       record_room,
  output logic                       record_push,
  output logic [62:0]                record_data
);

  localparam int OUTPUT_CREDITS = 32;

  // words behind the newest issued symbol of pass 2 that stay reserved, because a later block
  // may start up to 7 words lower than the current one when the smoothed timing falls
  localparam int RELEASE_MARGIN_WORDS = 16;

  typedef enum logic [2:0] {
    IDLE,
    RUN,
    DRAIN,
    NEXT,
    SETTLE
  } lane_state_t;

  // signals shared between the lanes and the port fabric
  logic        lane_issue          [LANES];
  logic        lane_on_pass2       [LANES];
  logic        lane_first_issue    [LANES];
  logic        lane_block_issue    [LANES];
  logic        lane_next           [LANES];
  logic        lane_row_valid      [LANES];
  logic [9:0]  lane_row_released   [LANES];
  logic [62:0] lane_record         [LANES];
  logic        lane_s2_valid       [LANES];
  logic [3:0][9:0] lane_s2_row     [LANES];
  logic [3:0]  lane_s2_enable      [LANES];
  logic        lane_stall          [LANES];
  logic        lane_out_valid      [LANES];
  logic [127:0] lane_out_words     [LANES];
  logic [2:0]  lane_out_offset     [LANES];
  logic [3:0]  lane_out_zero       [LANES];
  logic [9:0]  lane_out_mu         [LANES];

  // output credits
  // lane 2 issues only while every symbol in flight and in the output fifo has a place there
  logic [5:0] outstanding_q;
  logic       pass2_issue;
  logic       credit_available;

  always_comb begin
    pass2_issue = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      pass2_issue = pass2_issue | (lane_issue[lane] & lane_on_pass2[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      outstanding_q <= '0;
    end else begin
      outstanding_q <= outstanding_q + 6'(pass2_issue) - 6'(symbol_taken);
    end
  end

  assign credit_available = outstanding_q < 6'(OUTPUT_CREDITS);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    localparam bit DOES_PASS1 = (lane == 0);
    localparam bit DOES_PASS2 = (LANES == 1) || (lane == 1);
    localparam int TAG_WIDTH  = (LANES == 1) ? 33 : ((lane == 0) ? 9 : 32);

    // burst view of the current pass
    logic        pass2_q;
    logic        on_pass2;
    logic        view_valid;
    logic        view_abandoned;
    logic [12:0] view_id;
    logic [10:0] view_length;
    logic        view_kind;
    logic        view_psk8;
    logic [1:0]  view_block_code;
    logic [1:0]  view_window_code;
    logic [9:0]  view_base_row;
    logic [5:0]  view_first_entry;
    logic [5:0]  view_blocks;

    if (DOES_PASS1 && DOES_PASS2) begin : g_alternate
      assign on_pass2 = pass2_q;
    end else begin : g_fixed
      assign on_pass2 = DOES_PASS2;
    end

    assign view_valid = on_pass2 ? pass2_valid : pass1_valid;
    assign view_abandoned = on_pass2 ? pass2_abandoned : pass1_abandoned;
    assign view_id = on_pass2 ? pass2_id : pass1_id;
    assign view_length = on_pass2 ? pass2_length : pass1_length;
    assign view_kind = on_pass2 ? pass2_kind : pass1_kind;
    assign view_psk8 = on_pass2 ? pass2_psk8 : pass1_psk8;
    assign view_block_code = on_pass2 ? pass2_block_code : pass1_block_code;
    assign view_window_code = on_pass2 ? pass2_window_code : pass1_window_code;
    assign view_base_row = on_pass2 ? pass2_base_row : pass1_base_row;
    assign view_first_entry = on_pass2 ? pass2_first_entry : pass1_first_entry;
    assign view_blocks = on_pass2 ? pass2_blocks : pass1_blocks;

    // burst sequence
    lane_state_t state_q;
    logic        last_symbol;
    logic        issue;
    logic        s1_valid_q;
    logic        s2_valid_q;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        state_q <= IDLE;
        pass2_q <= 1'b0;
      end else begin
        case (state_q)
          IDLE: begin
            if (view_valid && view_abandoned) begin
              state_q <= NEXT;
            end else if (view_valid) begin
              state_q <= RUN;
            end
          end
          RUN: begin
            if (issue && last_symbol) begin
              state_q <= DRAIN;
            end
          end
          DRAIN: begin
            if (!s1_valid_q && !s2_valid_q) begin
              state_q <= NEXT;
            end
          end
          NEXT: begin
            state_q <= SETTLE;
            pass2_q <= ~pass2_q;
          end
          default: begin
            state_q <= IDLE;
          end
        endcase
      end
    end

    // the view moves to the next burst after next is seen, so the lane looks again two cycles later
    assign lane_next[lane] = (state_q == NEXT);
    assign lane_on_pass2[lane] = on_pass2;

    logic start_burst;

    assign start_burst = (state_q == IDLE) && view_valid && !view_abandoned;

    // smoothed estimates, fetched one block ahead
    logic [5:0]  request_block_q;
    logic        next_ready_q;
    logic [17:0] next_timing_q;
    logic [15:0] next_phase_q;
    logic        request;

    assign request = (state_q == RUN) && !next_ready_q && (request_block_q != view_blocks);

    assign smooth_request_valid[lane] = request;
    assign smooth_request_phase[lane] = on_pass2;
    assign smooth_request_first_entry[6*lane +: 6] = view_first_entry;
    assign smooth_request_block[6*lane +: 6] = request_block_q;
    assign smooth_request_blocks[6*lane +: 6] = view_blocks;
    assign smooth_request_window_code[2*lane +: 2] = view_window_code;

    logic load_block;
    logic block_active_q;

    assign load_block = (state_q == RUN) && !block_active_q && next_ready_q;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        request_block_q <= '0;
        next_ready_q <= 1'b0;
      end else if (start_burst) begin
        request_block_q <= '0;
        next_ready_q <= 1'b0;
      end else if (smooth_done[lane]) begin
        request_block_q <= request_block_q + 6'd1;
        next_ready_q <= 1'b1;
      end else if (load_block) begin
        next_ready_q <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (smooth_done[lane]) begin
        next_timing_q <= smooth_timing;
        next_phase_q <= smooth_phase;
      end
    end

    // symbol issue
    logic [9:0]  symbol_q;
    logic [5:0]  block_q;
    logic [9:0]  block_end_q;
    logic [17:0] timing_q;
    logic [15:0] phase_q;
    logic [9:0]  block_size;
    logic        block_last;
    logic        issue_allowed;

    assign block_size = 10'd32 << view_block_code;
    assign block_last = (symbol_q == block_end_q);
    assign last_symbol = ({1'b0, symbol_q} == view_length - 11'd1);

    if (DOES_PASS2) begin : g_issue_pass2
      if (DOES_PASS1) begin : g_both
        assign issue_allowed = on_pass2 ? (credit_available && (symbol_q != '0 || record_room))
                                        : (!block_last || vv_room);
      end else begin : g_pass2_only
        assign issue_allowed = credit_available && (symbol_q != '0 || record_room);
      end
    end else begin : g_issue_pass1
      assign issue_allowed = !block_last || vv_room;
    end

    assign issue = (state_q == RUN) && block_active_q && !lane_stall[lane] && issue_allowed;
    assign lane_issue[lane] = issue;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        block_active_q <= 1'b0;
      end else if (start_burst) begin
        block_active_q <= 1'b0;
      end else if (load_block) begin
        block_active_q <= 1'b1;
      end else if (issue && block_last) begin
        block_active_q <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (start_burst) begin
        symbol_q <= '0;
        block_q <= '0;
      end else if (issue) begin
        symbol_q <= symbol_q + 10'd1;
        if (block_last) begin
          block_q <= block_q + 6'd1;
        end
      end
    end

    // the last block also takes the remainder of the burst
    always_ff @(posedge clk) begin
      if (load_block) begin
        timing_q <= next_timing_q;
        phase_q <= next_phase_q;
        if (block_q == view_blocks - 6'd1) begin
          block_end_q <= 10'(view_length - 11'd1);
        end else begin
          block_end_q <= symbol_q + block_size - 10'd1;
        end
      end
    end

    // side information of the symbol
    logic [TAG_WIDTH-1:0] issue_tag;

    if (LANES == 1) begin : g_tag_shared
      logic [8:0]  pass1_tag;
      logic [31:0] pass2_tag;
      assign pass1_tag = {view_psk8, block_q == '0, 6'(view_first_entry + block_q), block_last};
      assign pass2_tag = {phase_q, view_psk8, last_symbol, symbol_q == '0, view_id};
      assign issue_tag = {on_pass2, on_pass2 ? pass2_tag : {23'd0, pass1_tag}};
    end else if (lane == 0) begin : g_tag_pass1
      assign issue_tag = {view_psk8, block_q == '0, 6'(view_first_entry + block_q), block_last};
    end else begin : g_tag_pass2
      assign issue_tag = {phase_q, view_psk8, last_symbol, symbol_q == '0, view_id};
    end

    assign lane_first_issue[lane] = issue && on_pass2 && (symbol_q == '0);
    assign lane_block_issue[lane] = issue && !on_pass2 && block_last;
    // Tt[0] is a single-block estimate from 0 to 4,095, so its low 16 bits hold it whole
    assign lane_record[lane] = {phase_q, timing_q[15:0], view_psk8, view_kind, 5'(view_blocks - 6'd1),
                                view_length, view_id};

    // lane clock for the address pipeline and the read registers
    logic s3_valid_q;
    logic s4_valid_q;
    logic gate_enable;
    logic lane_clk;

    assign gate_enable = issue | s1_valid_q | s2_valid_q | s3_valid_q | s4_valid_q | ~reset_n;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (gate_enable),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    // stage 1: first sample of the window, n - 1 = 4k + (Tt >>> 10) - 1
    logic signed [13:0]   s1_sample_q;
    logic [9:0]           s1_mu_q;
    logic [TAG_WIDTH-1:0] s1_tag_q;
    logic signed [13:0]   issue_sample;

    assign issue_sample = signed'({2'b00, symbol_q, 2'b00}) + 14'(signed'(timing_q[17:10])) - 14'sd1;

    always_ff @(posedge lane_clk) begin
      if (!reset_n) begin
        s1_valid_q <= 1'b0;
      end else if (!lane_stall[lane]) begin
        s1_valid_q <= issue;
      end
    end

    always_ff @(posedge lane_clk) begin
      if (!lane_stall[lane]) begin
        s1_sample_q <= issue_sample;
        s1_mu_q <= timing_q[9:0];
        s1_tag_q <= issue_tag;
      end
    end

    // stage 2: bank rows, bank enables, sample offset and zero mask
    // words w0 to w0 + 2 hold every tap, so the word at w0 + 3 is not read
    logic signed [12:0] first_word;
    logic [11:0]        burst_words;
    logic [2:0]         word_in_burst;
    logic [3:0]         bank_word_in_burst;
    logic [9:0]         row_low;
    logic [9:0]         row_high;
    logic [3:0][9:0]    stage2_row;
    logic [3:0]         stage2_enable;
    logic [3:0]         stage2_zero;

    assign first_word = 13'(s1_sample_q >>> 1);
    assign burst_words = {view_length, 1'b0};

    for (genvar word = 0; word < 3; word++) begin : g_word
      logic signed [13:0] word_index;
      assign word_index = 14'(first_word) + 14'(word);
      assign word_in_burst[word] = (word_index >= 0) && (word_index < signed'({2'b00, burst_words}));
    end

    assign bank_word_in_burst = {1'b0, word_in_burst};
    assign row_low = view_base_row + 10'(first_word >>> 2);
    assign row_high = row_low + 10'd1;

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      logic [1:0] relative;
      logic       next_row;
      assign relative = 2'(bank) - first_word[1:0];
      assign next_row = (3'(first_word[1:0]) + 3'(relative)) > 3'd3;
      assign stage2_row[bank] = next_row ? row_high : row_low;
      assign stage2_enable[bank] = bank_word_in_burst[relative];
    end

    // tap i lies in word (offset[0] + i) / 2 of the window
    assign stage2_zero[0] = !word_in_burst[0];
    assign stage2_zero[1] = !word_in_burst[s1_sample_q[0] ? 1 : 0];
    assign stage2_zero[2] = !word_in_burst[1];
    assign stage2_zero[3] = !word_in_burst[s1_sample_q[0] ? 2 : 1];

    logic [3:0][9:0]      s2_row_q;
    logic [3:0]           s2_enable_q;
    logic [2:0]           s2_offset_q;
    logic [3:0]           s2_zero_q;
    logic [9:0]           s2_mu_q;
    logic [TAG_WIDTH-1:0] s2_tag_q;

    always_ff @(posedge lane_clk) begin
      if (!reset_n) begin
        s2_valid_q <= 1'b0;
      end else if (!lane_stall[lane]) begin
        s2_valid_q <= s1_valid_q;
      end
    end

    always_ff @(posedge lane_clk) begin
      if (!lane_stall[lane]) begin
        s2_row_q <= stage2_row;
        s2_enable_q <= stage2_enable;
        s2_offset_q <= s1_sample_q[2:0];
        s2_zero_q <= stage2_zero;
        s2_mu_q <= s1_mu_q;
        s2_tag_q <= s1_tag_q;
      end
    end

    assign lane_s2_valid[lane] = s2_valid_q;
    assign lane_s2_row[lane] = s2_row_q;
    assign lane_s2_enable[lane] = s2_enable_q;

    // stages 3 and 4 follow the read through the macro
    logic [3:0]           s3_set_q;
    logic [2:0]           s3_offset_q;
    logic [3:0]           s3_zero_q;
    logic [9:0]           s3_mu_q;
    logic [TAG_WIDTH-1:0] s3_tag_q;
    logic [3:0]           s4_set_q;
    logic [2:0]           s4_offset_q;
    logic [3:0]           s4_zero_q;
    logic [9:0]           s4_mu_q;
    logic [TAG_WIDTH-1:0] s4_tag_q;

    always_ff @(posedge lane_clk) begin
      if (!reset_n) begin
        s3_valid_q <= 1'b0;
        s4_valid_q <= 1'b0;
      end else begin
        s3_valid_q <= s2_valid_q && !lane_stall[lane];
        s4_valid_q <= s3_valid_q;
      end
    end

    always_ff @(posedge lane_clk) begin
      s3_set_q <= {s2_row_q[3][9], s2_row_q[2][9], s2_row_q[1][9], s2_row_q[0][9]};
      s3_offset_q <= s2_offset_q;
      s3_zero_q <= s2_zero_q;
      s3_mu_q <= s2_mu_q;
      s3_tag_q <= s2_tag_q;
      s4_set_q <= s3_set_q;
      s4_offset_q <= s3_offset_q;
      s4_zero_q <= s3_zero_q;
      s4_mu_q <= s3_mu_q;
      s4_tag_q <= s3_tag_q;
    end

    // read capture: each macro output goes straight into a register
    logic [255:0] read_q;

    if (lane == 0) begin : g_port1
      logic [255:0] port1_read_q;
      always_ff @(posedge lane_clk) begin
        port1_read_q <= sram_port1_read_data;
      end
      assign read_q = port1_read_q;
    end else begin : g_port0
      logic [255:0] port0_read_q;
      always_ff @(posedge lane_clk) begin
        port0_read_q <= sram_port0_read_data;
      end
      assign read_q = port0_read_q;
    end

    for (genvar bank = 0; bank < 4; bank++) begin : g_set_select
      assign lane_out_words[lane][32*bank +: 32] = s4_set_q[bank] ? read_q[32*(4+bank) +: 32]
                                                                  : read_q[32*bank +: 32];
    end

    assign lane_out_valid[lane] = s4_valid_q;
    assign lane_out_offset[lane] = s4_offset_q;
    assign lane_out_zero[lane] = s4_zero_q;
    assign lane_out_mu[lane] = s4_mu_q;

    if (lane == 0) begin : g_out1
      assign lane1_tag = s4_tag_q;
    end else begin : g_out2
      assign lane2_tag = s4_tag_q;
    end

    // released rows of pass 2
    logic [10:0]        released_q;
    logic signed [13:0] release_word;
    logic [10:0]        release_candidate;

    assign release_word = 14'(first_word) - 14'(RELEASE_MARGIN_WORDS);
    assign release_candidate = (release_word < 0) ? 11'd0 : 11'(release_word);

    always_ff @(posedge clk) begin
      if (start_burst) begin
        released_q <= '0;
      end else if (s1_valid_q && on_pass2 && (release_candidate > released_q)) begin
        released_q <= release_candidate;
      end
    end

    assign lane_row_valid[lane] = on_pass2 && ((state_q == RUN) || (state_q == DRAIN));
    assign lane_row_released[lane] = view_base_row + 10'(released_q >> 2);

  end

  // lane outputs
  assign lane1_valid = lane_out_valid[0];
  assign lane1_words = lane_out_words[0];
  assign lane1_offset = lane_out_offset[0];
  assign lane1_zero = lane_out_zero[0];
  assign lane1_mu = lane_out_mu[0];

  if (LANES == 2) begin : g_lane2_out
    assign lane2_valid = lane_out_valid[1];
    assign lane2_words = lane_out_words[1];
    assign lane2_offset = lane_out_offset[1];
    assign lane2_zero = lane_out_zero[1];
    assign lane2_mu = lane_out_mu[1];
  end else begin : g_lane2_none
    assign lane2_valid = 1'b0;
    assign lane2_words = '0;
    assign lane2_offset = '0;
    assign lane2_zero = '0;
    assign lane2_mu = '0;
    assign lane2_tag = '0;
    assign smooth_request_valid[1] = 1'b0;
    assign smooth_request_phase[1] = 1'b0;
    assign smooth_request_first_entry[11:6] = '0;
    assign smooth_request_block[11:6] = '0;
    assign smooth_request_blocks[11:6] = '0;
    assign smooth_request_window_code[3:2] = '0;
  end

  // pass handshakes, records and block ends
  always_comb begin
    pass1_next = 1'b0;
    pass2_next = 1'b0;
    record_push = 1'b0;
    record_data = lane_record[LANES-1];
    vv_block_issue = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      pass1_next = pass1_next | (lane_next[lane] & ~lane_on_pass2[lane]);
      pass2_next = pass2_next | (lane_next[lane] & lane_on_pass2[lane]);
      record_push = record_push | lane_first_issue[lane];
      vv_block_issue = vv_block_issue | lane_block_issue[lane];
    end
  end

  logic       row_valid_q;
  logic [9:0] row_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      row_valid_q <= 1'b0;
    end else begin
      row_valid_q <= lane_row_valid[LANES-1];
    end
  end

  always_ff @(posedge clk) begin
    row_q <= lane_row_released[LANES-1];
  end

  assign pass2_row_valid = row_valid_q;
  assign pass2_row = row_q;

  // sample buffer ports
  // a row write of capture takes port 0 of its set, and lane 2 then waits a cycle
  logic write_set [2];

  for (genvar set = 0; set < 2; set++) begin : g_write_set
    assign write_set[set] = row_write_valid && (row_write_row[9] == 1'(set));
  end

  if (LANES == 2) begin : g_port0_shared
    logic [3:0] lane2_needs_set;
    for (genvar bank = 0; bank < 4; bank++) begin : g_need
      assign lane2_needs_set[bank] = lane_s2_enable[1][bank] && (lane_s2_row[1][bank][9] == row_write_row[9]);
    end
    assign lane_stall[0] = 1'b0;
    assign lane_stall[1] = row_write_valid && lane_s2_valid[1] && (|lane2_needs_set);
  end else begin : g_port0_write_only
    assign lane_stall[0] = 1'b0;
  end

  for (genvar set = 0; set < 2; set++) begin : g_set
    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      localparam int MACRO = 4 * set + bank;

      assign sram_port0_write[MACRO] = write_set[set];
      assign sram_port0_mask[4*MACRO +: 4] = 4'hf;
      assign sram_port0_write_data[32*MACRO +: 32] = row_write_data[32*bank +: 32];

      if (LANES == 2) begin : g_port0_read
        logic lane2_read;
        assign lane2_read = lane_s2_valid[1] && !lane_stall[1] && lane_s2_enable[1][bank]
                            && (lane_s2_row[1][bank][9] == 1'(set));
        assign sram_port0_enable[MACRO] = write_set[set] ? row_write_bank_enable[bank] : lane2_read;
        assign sram_port0_address[9*MACRO +: 9] = write_set[set] ? row_write_row[8:0]
                                                                 : lane_s2_row[1][bank][8:0];
      end else begin : g_port0_write
        assign sram_port0_enable[MACRO] = write_set[set] && row_write_bank_enable[bank];
        assign sram_port0_address[9*MACRO +: 9] = row_write_row[8:0];
      end

      assign sram_port1_enable[MACRO] = lane_s2_valid[0] && lane_s2_enable[0][bank]
                                        && (lane_s2_row[0][bank][9] == 1'(set));
      assign sram_port1_address[9*MACRO +: 9] = lane_s2_row[0][bank][8:0];
    end
  end

endmodule
