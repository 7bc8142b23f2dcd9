module derotator (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        in_valid,
  input  logic [13:0] in_i,
  input  logic [13:0] in_q,
  input  logic [15:0] in_phase,
  input  logic [15:0] in_tag,

  output logic        out_valid,
  output logic [7:0]  out_i,
  output logic [7:0]  out_q,
  output logic [15:0] out_tag
);

  localparam int ITERATIONS = 12;
  localparam int PER_STAGE  = 2;
  localparam int ROTATION_STAGES = ITERATIONS / PER_STAGE;
  localparam int STAGES = ROTATION_STAGES + 2;

  function automatic logic signed [15:0] arctangent(input int iteration);
    case (iteration)
      0:       return 16'sd8192;
      1:       return 16'sd4836;
      2:       return 16'sd2555;
      3:       return 16'sd1297;
      4:       return 16'sd651;
      5:       return 16'sd326;
      6:       return 16'sd163;
      7:       return 16'sd81;
      8:       return 16'sd41;
      9:       return 16'sd20;
      10:      return 16'sd10;
      default: return 16'sd5;
    endcase
  endfunction

  // one rotation step: {x, y} turns toward z, and z moves by the step's angle
  function automatic logic [31:0] rotate(input logic signed [15:0] x, input logic signed [15:0] y,
                                         input logic negative, input int shift);
    if (!negative) begin
      return {x - (y >>> shift), y + (x >>> shift)};
    end else begin
      return {x + (y >>> shift), y - (x >>> shift)};
    end
  endfunction

  function automatic logic signed [15:0] turn(input logic signed [15:0] z, input int shift);
    if (!z[15]) begin
      return z - arctangent(shift);
    end else begin
      return z + arctangent(shift);
    end
  endfunction

  function automatic logic signed [7:0] soft_value(input logic signed [15:0] value);
    logic signed [20:0] scaled;
    scaled = (21'(value) * 21'sd26 + 21'sd128) >>> 8;
    if (scaled > 21'sd127) begin
      return 8'sd127;
    end else if (scaled < -21'sd127) begin
      return -8'sd127;
    end else begin
      return 8'(scaled);
    end
  endfunction

  logic [STAGES-1:0] valid_q;
  logic [15:0]       tag_q [STAGES];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[STAGES-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_q[0] <= in_tag;
    for (int stage = 1; stage < STAGES; stage++) begin
      tag_q[stage] <= tag_q[stage-1];
    end
  end

  // stage 1: z = wrap(-Tp, 65536), and a quarter turn first where |z| > 16384
  logic signed [15:0] angle;
  logic signed [15:0] x_in;
  logic signed [15:0] y_in;
  logic signed [15:0] x_q [ROTATION_STAGES+1];
  logic signed [15:0] y_q [ROTATION_STAGES+1];
  logic signed [15:0] z_q [ROTATION_STAGES-1];
  logic        [15:1] z_last_q;

  assign angle = 16'sd0 - signed'(in_phase);
  assign x_in = 16'(signed'(in_i));
  assign y_in = 16'(signed'(in_q));

  always_ff @(posedge clk) begin
    if (angle > 16'sd16384) begin
      x_q[0] <= -y_in;
      y_q[0] <= x_in;
      z_q[0] <= angle - 16'sd16384;
    end else if (angle < -16'sd16384) begin
      x_q[0] <= y_in;
      y_q[0] <= -x_in;
      z_q[0] <= angle + 16'sd16384;
    end else begin
      x_q[0] <= x_in;
      y_q[0] <= y_in;
      z_q[0] <= angle;
    end
  end

  // stages 2 to 7: two iterations each
  for (genvar stage = 0; stage < ROTATION_STAGES; stage++) begin : g_rotate
    localparam int SHIFT = PER_STAGE * stage;

    logic signed [15:0] stage_angle;
    logic [31:0]        first_step;
    logic signed [15:0] first_angle;
    logic [31:0]        second_step;

    // the last stage looks only at the signs of z and of z plus or minus 10, which bit 0 of z cannot change,
    // so that bit is not kept
    if (stage < ROTATION_STAGES - 1) begin : g_angle_in
      assign stage_angle = z_q[stage];
    end else begin : g_last_angle_in
      assign stage_angle = signed'({z_last_q, 1'b0});
    end

    assign first_step = rotate(x_q[stage], y_q[stage], stage_angle[15], SHIFT);
    assign first_angle = turn(stage_angle, SHIFT);
    assign second_step = rotate(first_step[31:16], first_step[15:0], first_angle < 0, SHIFT + 1);

    always_ff @(posedge clk) begin
      x_q[stage+1] <= second_step[31:16];
      y_q[stage+1] <= second_step[15:0];
    end

    if (stage < ROTATION_STAGES - 2) begin : g_angle
      always_ff @(posedge clk) begin
        z_q[stage+1] <= turn(first_angle, SHIFT + 1);
      end
    end else if (stage == ROTATION_STAGES - 2) begin : g_last_angle
      logic signed [15:0] last_angle;

      assign last_angle = turn(first_angle, SHIFT + 1);

      always_ff @(posedge clk) begin
        z_last_q <= last_angle[15:1];
      end
    end
  end

  // stage 8: soft = sat((v * 26 + 128) >>> 8, 127)
  logic signed [7:0] soft_i_q;
  logic signed [7:0] soft_q_q;

  always_ff @(posedge clk) begin
    soft_i_q <= soft_value(x_q[ROTATION_STAGES]);
    soft_q_q <= soft_value(y_q[ROTATION_STAGES]);
  end

  assign out_valid = valid_q[STAGES-1];
  assign out_i = soft_i_q;
  assign out_q = soft_q_q;
  assign out_tag = tag_q[STAGES-1];

endmodule
