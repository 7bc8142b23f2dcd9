module farrow_lane #(
  parameter int TAG_WIDTH = 9
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 test_enable,

  input  logic                 in_valid,
  input  logic [127:0]         in_words,
  input  logic [2:0]           in_offset,
  input  logic [3:0]           in_zero,
  input  logic [9:0]           in_mu,
  input  logic [TAG_WIDTH-1:0] in_tag,

  output logic                 out_valid,
  output logic [13:0]          out_i,
  output logic [13:0]          out_q,
  output logic [TAG_WIDTH-1:0] out_tag
);

  localparam int STAGES = 8;

  // lane clock
  // registers with a reset must see edges while reset_n is low, so reset opens the gate
  logic [STAGES-1:0] valid_q;
  logic              gate_enable;
  logic              lane_clk;

  assign gate_enable = in_valid | (|valid_q) | ~reset_n;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    if (!reset_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[STAGES-2:0], in_valid};
    end
  end

  // sideband
  logic [TAG_WIDTH-1:0] tag_q [STAGES];
  logic [9:0]           mu_q  [STAGES-2];

  always_ff @(posedge lane_clk) begin
    tag_q[0] <= in_tag;
    mu_q[0] <= in_mu;
    for (int stage = 1; stage < STAGES; stage++) begin
      tag_q[stage] <= tag_q[stage-1];
    end
    for (int stage = 1; stage < STAGES - 2; stage++) begin
      mu_q[stage] <= mu_q[stage-1];
    end
  end

  // stage 1: sample selection and zero mask
  // position p of the eight samples is bank p/2, half p%2, and tap i takes position offset + i
  logic signed [7:0] sample_i [8];
  logic signed [7:0] sample_q [8];
  logic signed [7:0] tap_i_q  [4];
  logic signed [7:0] tap_q_q  [4];

  for (genvar position = 0; position < 8; position++) begin : g_sample
    assign sample_i[position] = in_words[32*(position/2) + 16*(position%2) +: 8];
    assign sample_q[position] = in_words[32*(position/2) + 16*(position%2) + 8 +: 8];
  end

  always_ff @(posedge lane_clk) begin
    for (int tap = 0; tap < 4; tap++) begin
      tap_i_q[tap] <= in_zero[tap] ? 8'sd0 : sample_i[3'(in_offset + 3'(tap))];
      tap_q_q[tap] <= in_zero[tap] ? 8'sd0 : sample_q[3'(in_offset + 3'(tap))];
    end
  end

  // stage 2: farrow coefficients
  logic signed [11:0] x0_i, x1_i, x2_i, x3_i;
  logic signed [11:0] x0_q, x1_q, x2_q, x3_q;
  logic signed [11:0] a_i_q, b_i_q, c_i_q;
  logic signed [11:0] a_q_q, b_q_q, c_q_q;
  logic signed [10:0] d_i_q, d_q_q;

  assign x0_i = 12'(tap_i_q[0]);
  assign x1_i = 12'(tap_i_q[1]);
  assign x2_i = 12'(tap_i_q[2]);
  assign x3_i = 12'(tap_i_q[3]);
  assign x0_q = 12'(tap_q_q[0]);
  assign x1_q = 12'(tap_q_q[1]);
  assign x2_q = 12'(tap_q_q[2]);
  assign x3_q = 12'(tap_q_q[3]);

  // D = 6 x1 is always even, so the stages up to the last sum hold D / 2
  always_ff @(posedge lane_clk) begin
    a_i_q <= x3_i - x0_i + 12'sd3 * (x1_i - x2_i);
    b_i_q <= 12'sd3 * (x0_i + x2_i) - 12'sd6 * x1_i;
    c_i_q <= 12'sd6 * x2_i - 12'sd2 * x0_i - 12'sd3 * x1_i - x3_i;
    d_i_q <= 11'(12'sd3 * x1_i);
    a_q_q <= x3_q - x0_q + 12'sd3 * (x1_q - x2_q);
    b_q_q <= 12'sd3 * (x0_q + x2_q) - 12'sd6 * x1_q;
    c_q_q <= 12'sd6 * x2_q - 12'sd2 * x0_q - 12'sd3 * x1_q - x3_q;
    d_q_q <= 11'(12'sd3 * x1_q);
  end

  // horner steps
  // each product is split by the two halves of mu, and the next stage adds both halves and the
  // horner term in one three-operand sum, so neither stage holds a whole multiply and add
  logic signed [5:0] mu_low_stage3, mu_high_stage3;
  logic signed [5:0] mu_low_stage5, mu_high_stage5;
  logic signed [5:0] mu_low_stage7, mu_high_stage7;

  assign mu_low_stage3 = signed'({1'b0, mu_q[1][4:0]});
  assign mu_high_stage3 = signed'({1'b0, mu_q[1][9:5]});
  assign mu_low_stage5 = signed'({1'b0, mu_q[3][4:0]});
  assign mu_high_stage5 = signed'({1'b0, mu_q[3][9:5]});
  assign mu_low_stage7 = signed'({1'b0, mu_q[5][4:0]});
  assign mu_high_stage7 = signed'({1'b0, mu_q[5][9:5]});

  // stage 3: A mu
  logic signed [17:0] a_high_i_q, a_high_q_q;
  logic signed [12:0] a_low_i_q, a_low_q_q;
  logic signed [11:0] b3_i_q, c3_i_q;
  logic signed [11:0] b3_q_q, c3_q_q;
  logic signed [10:0] d3_i_q, d3_q_q;

  always_ff @(posedge lane_clk) begin
    a_low_i_q <= 13'((18'(a_i_q) * 18'(mu_low_stage3)) >>> 5);
    a_high_i_q <= a_i_q * mu_high_stage3;
    a_low_q_q <= 13'((18'(a_q_q) * 18'(mu_low_stage3)) >>> 5);
    a_high_q_q <= a_q_q * mu_high_stage3;
    b3_i_q <= b_i_q;
    c3_i_q <= c_i_q;
    d3_i_q <= d_i_q;
    b3_q_q <= b_q_q;
    c3_q_q <= c_q_q;
    d3_q_q <= d_q_q;
  end

  // stage 4: t1 = ((A mu) >>> 10) + Bc
  logic signed [23:0] sum1_i, sum1_q;
  logic signed [12:0] t1_i_q, t1_q_q;
  logic signed [11:0] c4_i_q, c4_q_q;
  logic signed [10:0] d4_i_q, d4_q_q;

  assign sum1_i = (24'(a_high_i_q) <<< 5) + (24'(a_low_i_q) <<< 5) + (24'(b3_i_q) <<< 10);
  assign sum1_q = (24'(a_high_q_q) <<< 5) + (24'(a_low_q_q) <<< 5) + (24'(b3_q_q) <<< 10);

  always_ff @(posedge lane_clk) begin
    t1_i_q <= 13'(sum1_i >>> 10);
    t1_q_q <= 13'(sum1_q >>> 10);
    c4_i_q <= c3_i_q;
    d4_i_q <= d3_i_q;
    c4_q_q <= c3_q_q;
    d4_q_q <= d3_q_q;
  end

  // stage 5: t1 mu
  logic signed [18:0] t1_high_i_q, t1_high_q_q;
  logic signed [13:0] t1_low_i_q, t1_low_q_q;
  logic signed [11:0] c5_i_q, c5_q_q;
  logic signed [10:0] d5_i_q, d5_q_q;

  always_ff @(posedge lane_clk) begin
    t1_low_i_q <= 14'((19'(t1_i_q) * 19'(mu_low_stage5)) >>> 5);
    t1_high_i_q <= t1_i_q * mu_high_stage5;
    t1_low_q_q <= 14'((19'(t1_q_q) * 19'(mu_low_stage5)) >>> 5);
    t1_high_q_q <= t1_q_q * mu_high_stage5;
    c5_i_q <= c4_i_q;
    d5_i_q <= d4_i_q;
    c5_q_q <= c4_q_q;
    d5_q_q <= d4_q_q;
  end

  // stage 6: t2 = ((t1 mu) >>> 10) + C
  logic signed [24:0] sum2_i, sum2_q;
  logic signed [13:0] t2_i_q, t2_q_q;
  logic signed [10:0] d6_i_q, d6_q_q;

  assign sum2_i = (25'(t1_high_i_q) <<< 5) + (25'(t1_low_i_q) <<< 5) + (25'(c5_i_q) <<< 10);
  assign sum2_q = (25'(t1_high_q_q) <<< 5) + (25'(t1_low_q_q) <<< 5) + (25'(c5_q_q) <<< 10);

  always_ff @(posedge lane_clk) begin
    t2_i_q <= 14'(sum2_i >>> 10);
    t2_q_q <= 14'(sum2_q >>> 10);
    d6_i_q <= d5_i_q;
    d6_q_q <= d5_q_q;
  end

  // stage 7: t2 mu
  logic signed [18:0] t2_high_i_q, t2_high_q_q;
  logic signed [14:0] t2_low_i_q, t2_low_q_q;
  logic signed [10:0] d7_i_q, d7_q_q;

  always_ff @(posedge lane_clk) begin
    t2_low_i_q <= 15'((20'(t2_i_q) * 20'(mu_low_stage7)) >>> 5);
    t2_high_i_q <= 19'(20'(t2_i_q) * 20'(mu_high_stage7));
    t2_low_q_q <= 15'((20'(t2_q_q) * 20'(mu_low_stage7)) >>> 5);
    t2_high_q_q <= 19'(20'(t2_q_q) * 20'(mu_high_stage7));
    d7_i_q <= d6_i_q;
    d7_q_q <= d6_q_q;
  end

  // stage 8: y6 = ((t2 mu) >>> 10) + D
  logic signed [25:0] sum3_i, sum3_q;
  logic signed [13:0] y6_i_q, y6_q_q;

  assign sum3_i = (26'(t2_high_i_q) <<< 5) + (26'(t2_low_i_q) <<< 5) + (26'(d7_i_q) <<< 11);
  assign sum3_q = (26'(t2_high_q_q) <<< 5) + (26'(t2_low_q_q) <<< 5) + (26'(d7_q_q) <<< 11);

  always_ff @(posedge lane_clk) begin
    y6_i_q <= 14'(sum3_i >>> 10);
    y6_q_q <= 14'(sum3_q >>> 10);
  end

  assign out_valid = valid_q[STAGES-1];
  assign out_i = y6_i_q;
  assign out_q = y6_q_q;
  assign out_tag = tag_q[STAGES-1];

endmodule
