module descriptor_queue (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        desc_valid,
  input  logic [63:0] desc_data,
  output logic        desc_ready,

  input  logic        accept,
  input  logic        psk8,
  input  logic [1:0]  block_code,
  input  logic [1:0]  window_code,
  input  logic [23:0] frame_last,
  input  logic        config_loaded,

  input  logic        smp_in_reset,
  input  logic        taken_sequence,
  input  logic        taken_late,

  output logic        arm_valid,
  output logic        arm_sequence,
  output logic [23:0] arm_start,
  output logic [11:0] arm_words,

  output logic [12:0] armed_id,
  output logic [10:0] armed_length,
  output logic        armed_kind,
  output logic        armed_psk8,
  output logic [1:0]  armed_block_code,
  output logic [1:0]  armed_window_code,

  output logic        event_desc_invalid,
  output logic        event_desc_late,
  output logic [2:0]  event_flushed
);

  // sample-side status
  logic smp_in_reset_q;
  logic taken_sequence_q;
  logic taken_late_q;

  always_ff @(posedge clk) begin
    smp_in_reset_q <= smp_in_reset;
    taken_sequence_q <= taken_sequence;
    taken_late_q <= taken_late;
  end

  // port register with the mode snapshot
  logic        ready_q;
  logic        transfer;
  logic        incoming_valid_q;
  logic        incoming_reserved_zero_q;
  logic [12:0] incoming_id_q;
  logic [23:0] incoming_start_q;
  logic [10:0] incoming_length_q;
  logic        incoming_kind_q;
  logic        incoming_psk8_q;
  logic [1:0]  incoming_block_code_q;
  logic [1:0]  incoming_window_code_q;

  assign desc_ready = ready_q && reset_n;
  assign transfer = desc_valid && desc_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      incoming_valid_q <= 1'b0;
    end else begin
      incoming_valid_q <= transfer;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      incoming_reserved_zero_q <= desc_data[63:49] == 15'd0;
      incoming_id_q <= desc_data[12:0];
      incoming_start_q <= desc_data[36:13];
      incoming_length_q <= desc_data[47:37];
      incoming_kind_q <= desc_data[48];
      incoming_psk8_q <= psk8;
      incoming_block_code_q <= block_code;
      incoming_window_code_q <= window_code;
    end
  end

  // field rules
  logic incoming_fields_valid;

  assign incoming_fields_valid = incoming_reserved_zero_q
                                 && incoming_length_q != 11'd0
                                 && incoming_length_q <= 11'd1024
                                 && incoming_start_q <= frame_last;

  // queue
  logic        flush;
  logic        push;
  logic        load;
  logic        consumed;
  logic [1:0]  write_pointer_q;
  logic [1:0]  read_pointer_q;
  logic [2:0]  count_q;
  logic [2:0]  count_next;
  logic [12:0] entry_id_q           [4];
  logic [23:0] entry_start_q        [4];
  logic [10:0] entry_length_q       [4];
  logic        entry_kind_q         [4];
  logic        entry_psk8_q         [4];
  logic [1:0]  entry_block_code_q   [4];
  logic [1:0]  entry_window_code_q  [4];

  assign flush = smp_in_reset_q;
  assign push = incoming_valid_q && incoming_fields_valid && !flush;
  assign consumed = arm_valid && !smp_in_reset_q && taken_sequence_q == arm_sequence;
  assign load = !flush && count_q != 3'd0 && (!arm_valid || consumed);

  always_comb begin
    if (flush) begin
      count_next = 3'd0;
    end else begin
      count_next = count_q + {2'd0, push} - {2'd0, load};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
    end else begin
      count_q <= count_next;
      if (flush) begin
        write_pointer_q <= '0;
        read_pointer_q <= '0;
      end else begin
        if (push) begin
          write_pointer_q <= write_pointer_q + 2'd1;
        end
        if (load) begin
          read_pointer_q <= read_pointer_q + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry_id_q[write_pointer_q] <= incoming_id_q;
      entry_start_q[write_pointer_q] <= incoming_start_q;
      entry_length_q[write_pointer_q] <= incoming_length_q;
      entry_kind_q[write_pointer_q] <= incoming_kind_q;
      entry_psk8_q[write_pointer_q] <= incoming_psk8_q;
      entry_block_code_q[write_pointer_q] <= incoming_block_code_q;
      entry_window_code_q[write_pointer_q] <= incoming_window_code_q;
    end
  end

  // armed descriptor
  // a new arm carries the inverse of the last sequence bit that the sample side returned, so it is
  // pending from its first cycle whatever happened to that bit during a reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      arm_valid <= 1'b0;
      arm_sequence <= 1'b0;
    end else if (flush) begin
      arm_valid <= 1'b0;
    end else if (load) begin
      arm_valid <= 1'b1;
      arm_sequence <= !taken_sequence_q;
    end else if (consumed) begin
      arm_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      armed_id <= entry_id_q[read_pointer_q];
      arm_start <= entry_start_q[read_pointer_q];
      armed_length <= entry_length_q[read_pointer_q];
      armed_kind <= entry_kind_q[read_pointer_q];
      armed_psk8 <= entry_psk8_q[read_pointer_q];
      armed_block_code <= entry_block_code_q[read_pointer_q];
      armed_window_code <= entry_window_code_q[read_pointer_q];
    end
  end

  assign arm_words = {armed_length, 1'b0};

  // port ready
  // the port register and the queue together never hold more than four descriptors, so a transfer
  // always finds its entry two cycles later
  logic [2:0] occupancy_next;

  assign occupancy_next = count_next + {2'd0, transfer};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= accept && config_loaded && !smp_in_reset_q && occupancy_next <= 3'd3;
    end
  end

  // events
  logic [2:0] flushed_count;

  assign flushed_count = count_q + {2'd0, arm_valid} + {2'd0, incoming_valid_q && incoming_fields_valid};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_desc_invalid <= 1'b0;
      event_desc_late <= 1'b0;
      event_flushed <= '0;
    end else begin
      event_desc_invalid <= incoming_valid_q && !incoming_fields_valid;
      event_desc_late <= consumed && taken_late_q;
      event_flushed <= flush ? flushed_count : 3'd0;
    end
  end

endmodule
