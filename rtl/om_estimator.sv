module om_estimator (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        om_word_valid,
  input  logic [31:0] om_word_data,
  input  logic        om_word_first,
  input  logic        om_word_last,
  input  logic [5:0]  om_burst_blocks,
  input  logic [1:0]  om_burst_block_code,
  input  logic [5:0]  om_burst_first_entry,
  input  logic        om_abandon,
  output logic [2:0]  om_queue_count,

  output logic        om_request_valid,
  input  logic        om_request_ready,
  output logic [25:0] om_request_re,
  output logic [25:0] om_request_im,
  output logic [5:0]  om_request_entry,
  output logic        om_request_first
);

  // sample powers
  logic signed [7:0] early_i;
  logic signed [7:0] early_q;
  logic signed [7:0] late_i;
  logic signed [7:0] late_q;
  logic signed [15:0] early_i_square;
  logic signed [15:0] early_q_square;
  logic signed [15:0] late_i_square;
  logic signed [15:0] late_q_square;

  assign early_i = om_word_data[7:0];
  assign early_q = om_word_data[15:8];
  assign late_i = om_word_data[23:16];
  assign late_q = om_word_data[31:24];
  assign early_i_square = early_i * early_i;
  assign early_q_square = early_q * early_q;
  assign late_i_square = late_i * late_i;
  assign late_q_square = late_q * late_q;

  logic        power_valid_q;
  logic        power_first_q;
  logic        power_last_q;
  logic        power_abandon_q;
  logic [15:0] early_power_q;
  logic [15:0] late_power_q;
  logic [5:0]  blocks_q;
  logic [1:0]  block_code_q;
  logic [5:0]  first_entry_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      power_valid_q <= 1'b0;
      power_abandon_q <= 1'b0;
    end else begin
      power_valid_q <= om_word_valid;
      power_abandon_q <= om_abandon;
    end
  end

  always_ff @(posedge clk) begin
    power_first_q <= om_word_first;
    power_last_q <= om_word_last;
    early_power_q <= early_i_square + early_q_square;
    late_power_q <= late_i_square + late_q_square;
    if (om_word_valid && om_word_first) begin
      blocks_q <= om_burst_blocks;
      block_code_q <= om_burst_block_code;
      first_entry_q <= om_burst_first_entry;
    end
  end

  // block position of the word
  logic       active_q;
  logic       restart_q;
  logic       odd_word_q;
  logic [7:0] word_count_q;
  logic [5:0] block_q;
  logic       word_taken;
  logic       word_odd;
  logic [7:0] word_count;
  logic [5:0] block;
  logic [7:0] block_last_word;
  logic       block_end;

  assign word_taken = power_valid_q && (power_first_q || active_q);
  assign word_odd = power_first_q ? 1'b0 : odd_word_q;
  assign word_count = power_first_q ? 8'd0 : word_count_q;
  assign block = power_first_q ? 6'd0 : block_q;

  always_comb begin
    case (block_code_q)
      2'd0: block_last_word = 8'd63;
      2'd1: block_last_word = 8'd127;
      default: block_last_word = 8'd255;
    endcase
  end

  // the last block also takes the remainder, so it ends only with the burst
  assign block_end = power_last_q || (word_count == block_last_word && block != blocks_q - 6'd1);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active_q <= 1'b0;
    end else if (power_abandon_q) begin
      active_q <= 1'b0;
    end else if (word_taken) begin
      active_q <= !power_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (word_taken) begin
      odd_word_q <= !word_odd;
      restart_q <= block_end;
      if (block_end) begin
        word_count_q <= 8'd0;
        block_q <= block + 6'd1;
      end else begin
        word_count_q <= word_count + 8'd1;
        block_q <= block;
      end
    end
  end

  // block sums
  // n mod 4 is 0 and 1 for the two samples of an even word, 2 and 3 for an odd word
  logic signed [25:0] sum_re_q;
  logic signed [25:0] sum_im_q;
  logic signed [25:0] base_re;
  logic signed [25:0] base_im;
  logic signed [25:0] early_term;
  logic signed [25:0] late_term;

  assign base_re = (power_first_q || restart_q) ? 26'sd0 : sum_re_q;
  assign base_im = (power_first_q || restart_q) ? 26'sd0 : sum_im_q;
  assign early_term = $signed({10'd0, early_power_q});
  assign late_term = $signed({10'd0, late_power_q});

  always_ff @(posedge clk) begin
    if (word_taken) begin
      if (word_odd) begin
        sum_re_q <= base_re - early_term;
        sum_im_q <= base_im + late_term;
      end else begin
        sum_re_q <= base_re + early_term;
        sum_im_q <= base_im - late_term;
      end
    end
  end

  logic       done_q;
  logic [5:0] done_entry_q;
  logic       done_first_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      done_q <= 1'b0;
    end else begin
      done_q <= word_taken && block_end;
    end
  end

  always_ff @(posedge clk) begin
    if (word_taken && block_end) begin
      done_entry_q <= first_entry_q + block;
      done_first_q <= block == 6'd0;
    end
  end

  // request queue to the cordic
  logic [25:0] queue_re_q    [4];
  logic [25:0] queue_im_q    [4];
  logic [5:0]  queue_entry_q [4];
  logic        queue_first_q [4];
  logic [1:0]  queue_write_q;
  logic [1:0]  queue_read_q;
  logic        push;
  logic        pop;

  assign push = done_q && om_queue_count != 3'd4;
  assign pop = om_request_valid && om_request_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_write_q <= '0;
      queue_read_q <= '0;
      om_queue_count <= '0;
    end else begin
      if (push) begin
        queue_write_q <= queue_write_q + 2'd1;
      end
      if (pop) begin
        queue_read_q <= queue_read_q + 2'd1;
      end
      om_queue_count <= om_queue_count + {2'd0, push} - {2'd0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_re_q[queue_write_q] <= sum_re_q;
      queue_im_q[queue_write_q] <= sum_im_q;
      queue_entry_q[queue_write_q] <= done_entry_q;
      queue_first_q[queue_write_q] <= done_first_q;
    end
  end

  assign om_request_valid = om_queue_count != 3'd0;
  assign om_request_re = queue_re_q[queue_read_q];
  assign om_request_im = queue_im_q[queue_read_q];
  assign om_request_entry = queue_entry_q[queue_read_q];
  assign om_request_first = queue_first_q[queue_read_q];

endmodule
