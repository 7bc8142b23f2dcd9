module cordic_vector (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        om_request_valid,
  output logic        om_request_ready,
  input  logic [25:0] om_request_re,
  input  logic [25:0] om_request_im,
  input  logic [5:0]  om_request_entry,
  input  logic        om_request_first,

  input  logic        vv_request_valid,
  output logic        vv_request_ready,
  input  logic [23:0] vv_request_re,
  input  logic [23:0] vv_request_im,
  input  logic [5:0]  vv_request_entry,
  input  logic        vv_request_first,
  input  logic        vv_request_psk8,

  output logic        result_valid,
  output logic [15:0] result_angle,
  output logic        result_phase,
  output logic [5:0]  result_entry,
  output logic        result_first,
  output logic        result_psk8
);

  // arctangent of 2^-i in 1/65,536 turn
  function automatic logic [15:0] arctangent(input logic [3:0] iteration);
    case (iteration)
      4'd0:    return 16'd8192;
      4'd1:    return 16'd4836;
      4'd2:    return 16'd2555;
      4'd3:    return 16'd1297;
      4'd4:    return 16'd651;
      4'd5:    return 16'd326;
      4'd6:    return 16'd163;
      4'd7:    return 16'd81;
      4'd8:    return 16'd41;
      4'd9:    return 16'd20;
      4'd10:   return 16'd10;
      4'd11:   return 16'd5;
      4'd12:   return 16'd3;
      4'd13:   return 16'd1;
      4'd14:   return 16'd1;
      default: return 16'd0;
    endcase
  endfunction

  logic               busy_q;
  logic [3:0]         iteration_q;
  logic signed [27:0] x_q;
  logic signed [27:0] y_q;
  logic [15:0]        angle_q;
  logic               done_q;
  logic               phase_q;
  logic [5:0]         entry_q;
  logic               first_q;
  logic               psk8_q;

  // request selection, VV first
  logic               start;
  logic               take_vv;
  logic signed [27:0] start_x;
  logic signed [27:0] start_y;

  assign vv_request_ready = !busy_q;
  assign om_request_ready = !busy_q && !vv_request_valid;
  assign take_vv = vv_request_valid;
  assign start = !busy_q && (vv_request_valid || om_request_valid);
  assign start_x = take_vv ? 28'(signed'(vv_request_re)) : 28'(signed'(om_request_re));
  assign start_y = take_vv ? 28'(signed'(vv_request_im)) : 28'(signed'(om_request_im));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      done_q <= busy_q && (iteration_q == 4'd15);
      if (start) begin
        busy_q <= 1'b1;
      end else if (iteration_q == 4'd15) begin
        busy_q <= 1'b0;
      end
    end
  end

  // a vector in the left half plane is negated and starts at half a turn
  always_ff @(posedge clk) begin
    if (start) begin
      iteration_q <= '0;
      if (start_x < 0) begin
        x_q <= -start_x;
        y_q <= -start_y;
        angle_q <= 16'h8000;
      end else begin
        x_q <= start_x;
        y_q <= start_y;
        angle_q <= '0;
      end
      phase_q <= take_vv;
      entry_q <= take_vv ? vv_request_entry : om_request_entry;
      first_q <= take_vv ? vv_request_first : om_request_first;
      psk8_q <= take_vv && vv_request_psk8;
    end else if (busy_q) begin
      iteration_q <= iteration_q + 4'd1;
      if (!y_q[27]) begin
        x_q <= x_q + (y_q >>> iteration_q);
        y_q <= y_q - (x_q >>> iteration_q);
        angle_q <= angle_q + arctangent(iteration_q);
      end else begin
        x_q <= x_q - (y_q >>> iteration_q);
        y_q <= y_q + (x_q >>> iteration_q);
        angle_q <= angle_q - arctangent(iteration_q);
      end
    end
  end

  assign result_valid = done_q;
  assign result_angle = angle_q;
  assign result_phase = phase_q;
  assign result_entry = entry_q;
  assign result_first = first_q;
  assign result_psk8 = psk8_q;

endmodule
