module capture (
  input  logic         clk,
  input  logic         reset_n,

  input  logic         word_toggle,
  input  logic [31:0]  word_data,
  input  logic         word_in_burst,
  input  logic         word_first,
  input  logic         word_last,
  input  logic         smp_in_reset,

  input  logic [12:0]  armed_id,
  input  logic [10:0]  armed_length,
  input  logic         armed_kind,
  input  logic         armed_psk8,
  input  logic [1:0]   armed_block_code,
  input  logic [1:0]   armed_window_code,

  output logic         admit_request,
  output logic [10:0]  admit_length,
  output logic [5:0]   admit_blocks,
  output logic [12:0]  admit_id,
  output logic         admit_kind,
  output logic         admit_psk8,
  output logic [1:0]   admit_block_code,
  output logic [1:0]   admit_window_code,
  input  logic         admit_grant,
  input  logic [9:0]   admit_base_row,
  input  logic [5:0]   admit_first_entry,
  output logic         row_written,
  output logic         burst_complete,
  output logic         burst_abandon,
  input  logic         row_available,
  output logic         entry_taken,
  input  logic         entry_available,

  output logic         row_write_valid,
  output logic [9:0]   row_write_row,
  output logic [3:0]   row_write_bank_enable,
  output logic [127:0] row_write_data,

  output logic         om_word_valid,
  output logic [31:0]  om_word_data,
  output logic         om_word_first,
  output logic         om_word_last,
  output logic [5:0]   om_burst_blocks,
  output logic [1:0]   om_burst_block_code,
  output logic [5:0]   om_burst_first_entry,
  output logic         om_abandon,
  input  logic [2:0]   om_queue_count,

  output logic         event_burst_dropped
);

  // sample-side register stage
  // these registers take the clk_smp outputs with no logic in front, because the path from clk_smp has
  // one clk_core period
  logic        toggle_q;
  logic [31:0] data_q;
  logic        in_burst_q;
  logic        first_q;
  logic        last_q;
  logic        smp_in_reset_q;
  logic        toggle_seen_q;

  always_ff @(posedge clk) begin
    toggle_q <= word_toggle;
    data_q <= word_data;
    in_burst_q <= word_in_burst;
    first_q <= word_first;
    last_q <= word_last;
    smp_in_reset_q <= smp_in_reset;
    toggle_seen_q <= toggle_q;
  end

  // each sample word is seen on two clk_core edges, and the toggle marks the first
  logic new_word;
  logic first_word;
  logic continuing_word;

  assign new_word = toggle_q != toggle_seen_q && !smp_in_reset_q;
  assign first_word = new_word && in_burst_q && first_q;

  // admission
  // the armed descriptor is loaded at least two cycles before its first word reaches this stage, so its
  // block count can be registered
  logic [5:0] block_count;
  logic [5:0] block_count_q;
  logic       admitted;

  always_comb begin
    case (armed_block_code)
      2'd0: block_count = armed_length[10:5];
      2'd1: block_count = {1'b0, armed_length[10:6]};
      default: block_count = {2'b0, armed_length[10:7]};
    endcase
    if (block_count == 6'd0) begin
      block_count = 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    block_count_q <= block_count;
  end

  assign admit_request = first_word && om_queue_count <= 3'd2;
  assign admit_length = armed_length;
  assign admit_blocks = block_count_q;
  assign admit_id = armed_id;
  assign admit_kind = armed_kind;
  assign admit_psk8 = armed_psk8;
  assign admit_block_code = armed_block_code;
  assign admit_window_code = armed_window_code;
  assign admitted = admit_request && admit_grant;

  // row assembly
  logic       active_q;
  logic [1:0] bank_q;
  logic [9:0] row_q;
  logic       row_full;
  logic       overrun;
  logic       reset_abandon;

  assign continuing_word = new_word && in_burst_q && !first_q && active_q;
  assign row_full = continuing_word && (bank_q == 2'd3 || last_q);
  assign reset_abandon = active_q && smp_in_reset_q;

  // estimate entries
  // the entry of block k is taken with the last row of block k - 1, and a burst that finds it still in
  // use is abandoned as for a row
  logic [6:0] block_rows;
  logic [6:0] block_rows_q;
  logic [6:0] rows_left_q;
  logic [5:0] takes_left_q;
  logic       take_due;

  always_comb begin
    case (armed_block_code)
      2'd0: block_rows = 7'd16;
      2'd1: block_rows = 7'd32;
      default: block_rows = 7'd64;
    endcase
  end

  assign take_due = rows_left_q == 7'd1 && takes_left_q != '0;
  assign overrun = row_full && (!row_available || (take_due && !entry_available));
  assign row_written = row_full && !overrun;
  assign entry_taken = row_written && take_due;

  always_ff @(posedge clk) begin
    if (admitted) begin
      block_rows_q <= block_rows;
      rows_left_q <= block_rows;
      takes_left_q <= block_count_q - 6'd1;
    end else if (row_written && takes_left_q != '0) begin
      if (take_due) begin
        rows_left_q <= block_rows_q;
        takes_left_q <= takes_left_q - 6'd1;
      end else begin
        rows_left_q <= rows_left_q - 7'd1;
      end
    end
  end

  assign burst_abandon = overrun || reset_abandon;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active_q <= 1'b0;
      bank_q <= '0;
      row_q <= '0;
    end else if (admitted) begin
      active_q <= 1'b1;
      bank_q <= 2'd1;
      row_q <= admit_base_row;
    end else if (burst_abandon || (row_written && last_q)) begin
      active_q <= 1'b0;
    end else if (continuing_word) begin
      bank_q <= bank_q + 2'd1;
      if (row_written) begin
        row_q <= row_q + 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (admitted) begin
      row_write_data[31:0] <= data_q;
    end else if (continuing_word) begin
      case (bank_q)
        2'd0: row_write_data[31:0] <= data_q;
        2'd1: row_write_data[63:32] <= data_q;
        2'd2: row_write_data[95:64] <= data_q;
        default: row_write_data[127:96] <= data_q;
      endcase
    end
  end

  // row write to the buffer
  // the burst is reported complete in the cycle in which its last row is written, so a pass never
  // reads that row before the write
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      row_write_valid <= 1'b0;
      burst_complete <= 1'b0;
    end else begin
      row_write_valid <= row_written;
      burst_complete <= row_written && last_q;
    end
  end

  // banks 0 and 1 are written with every row, so only the upper pair's enable is stored
  logic row_write_upper_q;

  assign row_write_bank_enable = {row_write_upper_q, row_write_upper_q, 2'b11};

  always_ff @(posedge clk) begin
    if (row_written) begin
      row_write_row <= row_q;
      row_write_upper_q <= bank_q != 2'd1;
    end
  end

  // words to the timing estimator
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      om_word_valid <= 1'b0;
      om_abandon <= 1'b0;
      event_burst_dropped <= 1'b0;
    end else begin
      om_word_valid <= admitted || (continuing_word && !overrun);
      om_abandon <= burst_abandon;
      event_burst_dropped <= burst_abandon || (first_word && !admitted);
    end
  end

  always_ff @(posedge clk) begin
    om_word_data <= data_q;
    om_word_first <= admitted;
    om_word_last <= last_q;
    if (admitted) begin
      om_burst_blocks <= block_count_q;
      om_burst_block_code <= armed_block_code;
      om_burst_first_entry <= admit_first_entry;
    end
  end

endmodule
