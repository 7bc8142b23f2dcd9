module vv_estimator (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        in_valid,
  input  logic [13:0] in_i,
  input  logic [13:0] in_q,
  input  logic        in_block_last,
  input  logic        in_block_first,
  input  logic [5:0]  in_entry,
  input  logic        in_psk8,

  input  logic        block_issue,
  output logic        vv_room,

  output logic        vv_request_valid,
  input  logic        vv_request_ready,
  output logic [23:0] vv_request_re,
  output logic [23:0] vv_request_im,
  output logic [5:0]  vv_request_entry,
  output logic        vv_request_first,
  output logic        vv_request_psk8
);

  localparam int STAGES = 9;

  function automatic logic signed [7:0] scale(input logic signed [13:0] value);
    logic signed [19:0] scaled;
    scaled = (20'(value) * 20'sd43 + 20'sd128) >>> 8;
    if (scaled > 20'sd127) begin
      return 8'sd127;
    end else if (scaled < -20'sd127) begin
      return -8'sd127;
    end else begin
      return 8'(scaled);
    end
  endfunction

  function automatic logic signed [11:0] limit(input logic signed [25:0] value);
    if (value > 26'sd2047) begin
      return 12'sd2047;
    end else if (value < -26'sd2047) begin
      return -12'sd2047;
    end else begin
      return 12'(value);
    end
  endfunction

  logic [STAGES-1:0] valid_q;
  logic              block_last_q  [STAGES];
  logic              block_first_q [STAGES];
  logic [5:0]        entry_q       [STAGES];
  logic              psk8_q        [STAGES];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[STAGES-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    block_last_q[0] <= in_block_last;
    block_first_q[0] <= in_block_first;
    entry_q[0] <= in_entry;
    psk8_q[0] <= in_psk8;
    for (int stage = 1; stage < STAGES; stage++) begin
      block_last_q[stage] <= block_last_q[stage-1];
      block_first_q[stage] <= block_first_q[stage-1];
      entry_q[stage] <= entry_q[stage-1];
      psk8_q[stage] <= psk8_q[stage-1];
    end
  end

  // stage 1: a and b
  logic signed [7:0] a_q;
  logic signed [7:0] b_q;

  always_ff @(posedge clk) begin
    a_q <= scale(signed'(in_i));
    b_q <= scale(signed'(in_q));
  end

  // squares as (u + v)(u - v) and u v, which saves a multiplier in each of the three steps
  // the wider products are split by the low six bits of one factor and summed in the next stage

  // stages 2 and 3: p1 = sq(a, b) >>> 6
  logic signed [8:0]  a_plus_b_q;
  logic signed [8:0]  a_minus_b_q;
  logic signed [7:0]  a2_q;
  logic signed [7:0]  b2_q;
  logic signed [9:0]  p1_re_q;
  logic signed [10:0] p1_im_q;

  always_ff @(posedge clk) begin
    a_plus_b_q <= 9'(a_q) + 9'(b_q);
    a_minus_b_q <= 9'(a_q) - 9'(b_q);
    a2_q <= a_q;
    b2_q <= b_q;
  end

  always_ff @(posedge clk) begin
    p1_re_q <= 10'((18'(a_plus_b_q) * 18'(a_minus_b_q)) >>> 6);
    p1_im_q <= 11'((17'(a2_q) * 17'(b2_q)) >>> 5);
  end

  // stages 4 to 6: p2 = sat(sq(p1) >>> 7, 2047)
  logic signed [11:0] p1_plus_q;
  logic signed [11:0] p1_minus_q;
  logic signed [9:0]  p1_re2_q;
  logic signed [10:0] p1_im2_q;
  logic signed [17:0] p1_re_high_q;
  logic signed [12:0] p1_re_low_q;
  logic signed [14:0] p1_im_high_q;
  logic signed [10:0] p1_im_low_q;
  logic signed [11:0] p2_re_q;
  logic signed [11:0] p2_im_q;

  always_ff @(posedge clk) begin
    p1_plus_q <= 12'(p1_re_q) + 12'(p1_im_q);
    p1_minus_q <= 12'(p1_re_q) - 12'(p1_im_q);
    p1_re2_q <= p1_re_q;
    p1_im2_q <= p1_im_q;
  end

  always_ff @(posedge clk) begin
    p1_re_high_q <= p1_plus_q * signed'(p1_minus_q[11:6]);
    p1_re_low_q <= 13'((19'(p1_plus_q) * 19'(signed'({1'b0, p1_minus_q[5:0]}))) >>> 6);
    p1_im_high_q <= p1_re2_q * signed'(p1_im2_q[10:6]);
    p1_im_low_q <= 11'((17'(p1_re2_q) * 17'(signed'({1'b0, p1_im2_q[5:0]}))) >>> 6);
  end

  always_ff @(posedge clk) begin
    p2_re_q <= limit(((26'(p1_re_high_q) <<< 6) + (26'(p1_re_low_q) <<< 6)) >>> 7);
    p2_im_q <= limit(((26'(p1_im_high_q) <<< 7) + (26'(p1_im_low_q) <<< 7)) >>> 7);
  end

  // stages 7 to 9: p3 = sat(sq(p2) >>> 7, 2047), with p2 kept alongside for QPSK
  logic signed [12:0] p2_plus_q;
  logic signed [12:0] p2_minus_q;
  logic signed [11:0] p2_re2_q;
  logic signed [11:0] p2_im2_q;
  logic signed [19:0] p2_re_high_q;
  logic signed [13:0] p2_re_low_q;
  logic signed [17:0] p2_im_high_q;
  logic signed [12:0] p2_im_low_q;
  logic signed [11:0] p2_re_delay_q;
  logic signed [11:0] p2_im_delay_q;
  logic signed [11:0] term_re_q;
  logic signed [11:0] term_im_q;

  always_ff @(posedge clk) begin
    p2_plus_q <= 13'(p2_re_q) + 13'(p2_im_q);
    p2_minus_q <= 13'(p2_re_q) - 13'(p2_im_q);
    p2_re2_q <= p2_re_q;
    p2_im2_q <= p2_im_q;
  end

  always_ff @(posedge clk) begin
    p2_re_high_q <= p2_plus_q * signed'(p2_minus_q[12:6]);
    p2_re_low_q <= 14'((20'(p2_plus_q) * 20'(signed'({1'b0, p2_minus_q[5:0]}))) >>> 6);
    p2_im_high_q <= p2_re2_q * signed'(p2_im2_q[11:6]);
    p2_im_low_q <= 13'((19'(p2_re2_q) * 19'(signed'({1'b0, p2_im2_q[5:0]}))) >>> 6);
    p2_re_delay_q <= p2_re2_q;
    p2_im_delay_q <= p2_im2_q;
  end

  // Z = -(sum of p2) for QPSK and the sum of p3 for 8PSK, so QPSK terms are negated here
  always_ff @(posedge clk) begin
    if (psk8_q[7]) begin
      term_re_q <= limit(((26'(p2_re_high_q) <<< 6) + (26'(p2_re_low_q) <<< 6)) >>> 7);
      term_im_q <= limit(((26'(p2_im_high_q) <<< 7) + (26'(p2_im_low_q) <<< 7)) >>> 7);
    end else begin
      term_re_q <= -p2_re_delay_q;
      term_im_q <= -p2_im_delay_q;
    end
  end

  // stage 10: block sums
  logic               block_start_q;
  logic signed [23:0] sum_re_q;
  logic signed [23:0] sum_im_q;
  logic signed [23:0] sum_re;
  logic signed [23:0] sum_im;
  logic               sum_done;

  assign sum_re = (block_start_q ? 24'sd0 : sum_re_q) + 24'(term_re_q);
  assign sum_im = (block_start_q ? 24'sd0 : sum_im_q) + 24'(term_im_q);
  assign sum_done = valid_q[8] && block_last_q[8];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      block_start_q <= 1'b1;
    end else if (valid_q[8]) begin
      block_start_q <= block_last_q[8];
    end
  end

  always_ff @(posedge clk) begin
    if (valid_q[8]) begin
      sum_re_q <= sum_re;
      sum_im_q <= sum_im;
    end
  end

  // request queue, two blocks deep
  // block_issue counts a block end when lane 1 issues it, so a block in the lane pipeline
  // already holds its place in the queue
  logic [1:0]  pending_q;
  logic        accept;
  logic [55:0] queue_q [2];
  logic        write_pointer_q;
  logic        read_pointer_q;
  logic [1:0]  count_q;

  assign accept = vv_request_valid && vv_request_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_q <= '0;
    end else begin
      pending_q <= pending_q + 2'(block_issue) - 2'(accept);
    end
  end

  assign vv_room = (pending_q != 2'd2);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer_q <= 1'b0;
      read_pointer_q <= 1'b0;
      count_q <= '0;
    end else begin
      if (sum_done) begin
        write_pointer_q <= ~write_pointer_q;
      end
      if (accept) begin
        read_pointer_q <= ~read_pointer_q;
      end
      count_q <= count_q + 2'(sum_done) - 2'(accept);
    end
  end

  always_ff @(posedge clk) begin
    if (sum_done) begin
      queue_q[write_pointer_q] <= {psk8_q[8], block_first_q[8], entry_q[8], sum_im, sum_re};
    end
  end

  assign vv_request_valid = (count_q != 2'd0);
  assign vv_request_re = queue_q[read_pointer_q][23:0];
  assign vv_request_im = queue_q[read_pointer_q][47:24];
  assign vv_request_entry = queue_q[read_pointer_q][53:48];
  assign vv_request_first = queue_q[read_pointer_q][54];
  assign vv_request_psk8 = queue_q[read_pointer_q][55];

endmodule
