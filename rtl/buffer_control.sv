module buffer_control #(
  parameter int LANES = 1
) (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        admit_request,
  input  logic [10:0] admit_length,
  input  logic [5:0]  admit_blocks,
  input  logic [12:0] admit_id,
  input  logic        admit_kind,
  input  logic        admit_psk8,
  input  logic [1:0]  admit_block_code,
  input  logic [1:0]  admit_window_code,
  output logic        admit_grant,
  output logic [9:0]  admit_base_row,
  output logic [5:0]  admit_first_entry,
  output logic [2:0]  admit_slot,
  input  logic        row_written,
  input  logic        burst_complete,
  input  logic        burst_abandon,
  output logic        row_available,
  input  logic        entry_taken,
  output logic        entry_available,

  output logic        pass1_valid,
  output logic        pass1_abandoned,
  output logic [12:0] pass1_id,
  output logic [10:0] pass1_length,
  output logic        pass1_kind,
  output logic        pass1_psk8,
  output logic [1:0]  pass1_block_code,
  output logic [1:0]  pass1_window_code,
  output logic [9:0]  pass1_base_row,
  output logic [5:0]  pass1_first_entry,
  output logic [5:0]  pass1_blocks,
  input  logic        pass1_next,

  output logic        pass2_valid,
  output logic        pass2_abandoned,
  output logic [12:0] pass2_id,
  output logic [10:0] pass2_length,
  output logic        pass2_kind,
  output logic        pass2_psk8,
  output logic [1:0]  pass2_block_code,
  output logic [1:0]  pass2_window_code,
  output logic [9:0]  pass2_base_row,
  output logic [5:0]  pass2_first_entry,
  output logic [5:0]  pass2_blocks,
  input  logic        pass2_next,

  input  logic        pass2_row_valid,
  input  logic [9:0]  pass2_row,

  output logic        clear_valid,
  output logic [5:0]  clear_entry
);

  // ring pointers
  // slot, entry and row pointers carry one bit above the ring index so that a full ring differs from
  // an empty one
  logic [3:0]  slot_write_q;
  logic [3:0]  pass1_pointer_q;
  logic [3:0]  pass2_pointer_q;
  logic [6:0]  entry_write_q;
  logic [6:0]  entry_take_q;
  logic [6:0]  entry_release_q;
  logic [10:0] write_pointer_q;
  logic [10:0] release_pointer_q;
  logic [2:0]  capture_slot_q;
  logic [10:0] capture_base_q;

  // burst slots
  logic [12:0] slot_id_q           [8];
  logic [10:0] slot_length_q       [8];
  logic        slot_kind_q         [8];
  logic        slot_psk8_q         [8];
  logic [1:0]  slot_block_code_q   [8];
  logic [1:0]  slot_window_code_q  [8];
  logic [10:0] slot_base_q         [8];
  logic [5:0]  slot_first_entry_q  [8];
  logic [5:0]  slot_blocks_q       [8];
  logic        slot_complete_q     [8];
  logic        slot_abandoned_q    [8];

  // admission
  // a burst reserves its K entries at admission but takes them one block at a time, block 0 at its first
  // word and each later block at the last row of the block before, so admission needs only block 0's
  // entry free. Room is registered one cycle ahead. Two first words are at least two cycles apart, so an
  // admission always sees the room that the one before it left
  logic       slot_free_q;
  logic       first_entry_free_q;
  logic       admitted;
  logic [6:0] first_entry_distance;
  logic [6:0] take_distance;

  assign first_entry_distance = entry_write_q - entry_release_q;
  assign take_distance = entry_take_q - entry_release_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_free_q <= 1'b0;
      first_entry_free_q <= 1'b0;
      entry_available <= 1'b0;
    end else begin
      slot_free_q <= slot_write_q != {!pass2_pointer_q[3], pass2_pointer_q[2:0]};
      first_entry_free_q <= !first_entry_distance[6];
      entry_available <= !take_distance[6];
    end
  end

  assign admit_grant = slot_free_q && first_entry_free_q;
  assign admit_base_row = write_pointer_q[9:0];
  assign admit_first_entry = entry_write_q[5:0];
  assign admit_slot = slot_write_q[2:0];
  assign admitted = admit_request && admit_grant;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_write_q <= '0;
      entry_write_q <= '0;
    end else if (admitted) begin
      slot_write_q <= slot_write_q + 4'd1;
      entry_write_q <= entry_write_q + {1'b0, admit_blocks};
    end
  end

  // entries taken block by block
  // a take comes at least 16 rows after the one before, so the registered availability is always that
  // of the entry to be taken
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_take_q <= '0;
    end else if (admitted) begin
      entry_take_q <= entry_write_q + 7'd1;
    end else if (entry_taken) begin
      entry_take_q <= entry_take_q + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (admitted) begin
      slot_id_q[admit_slot] <= admit_id;
      slot_length_q[admit_slot] <= admit_length;
      slot_kind_q[admit_slot] <= admit_kind;
      slot_psk8_q[admit_slot] <= admit_psk8;
      slot_block_code_q[admit_slot] <= admit_block_code;
      slot_window_code_q[admit_slot] <= admit_window_code;
      slot_base_q[admit_slot] <= write_pointer_q;
      slot_first_entry_q[admit_slot] <= admit_first_entry;
      slot_blocks_q[admit_slot] <= admit_blocks;
      capture_slot_q <= admit_slot;
      capture_base_q <= write_pointer_q;
    end
  end

  // capture progress
  // an abandoned burst gives its rows back at once, so the next burst starts at its base row and replay
  // skips it
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer_q <= '0;
    end else if (burst_abandon) begin
      write_pointer_q <= capture_base_q;
    end else if (row_written) begin
      write_pointer_q <= write_pointer_q + 11'd1;
    end
  end

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot_state
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        slot_complete_q[slot] <= 1'b0;
        slot_abandoned_q[slot] <= 1'b0;
      end else if (admitted && admit_slot == slot) begin
        slot_complete_q[slot] <= 1'b0;
        slot_abandoned_q[slot] <= 1'b0;
      end else if (capture_slot_q == slot) begin
        if (burst_complete) begin
          slot_complete_q[slot] <= 1'b1;
        end
        if (burst_abandon) begin
          slot_abandoned_q[slot] <= 1'b1;
        end
      end
    end
  end

  assign row_available = write_pointer_q != {!release_pointer_q[10], release_pointer_q[9:0]};

  // pass views
  // the views are registered because their slot multiplexers drive the replay's address and smoother
  // paths. They trail the pointers by one cycle, and the replay looks at a view again only two cycles
  // after it has moved on
  logic [2:0] pass1_slot;
  logic [2:0] pass2_slot;

  assign pass1_slot = pass1_pointer_q[2:0];
  assign pass2_slot = pass2_pointer_q[2:0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pass1_valid <= 1'b0;
    end else begin
      pass1_valid <= pass1_pointer_q != slot_write_q
                     && (slot_complete_q[pass1_slot] || slot_abandoned_q[pass1_slot]);
    end
  end

  // lane 2 of two lanes waits block by block for the smoothed phase, so it takes a burst as soon as its
  // capture has ended and follows lane 1 through it
  if (LANES == 1) begin : g_pass2_after_pass1
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        pass2_valid <= 1'b0;
      end else begin
        pass2_valid <= pass2_pointer_q != pass1_pointer_q;
      end
    end
  end else begin : g_pass2_beside_pass1
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        pass2_valid <= 1'b0;
      end else begin
        pass2_valid <= pass2_pointer_q != slot_write_q
                       && (slot_complete_q[pass2_slot] || slot_abandoned_q[pass2_slot]);
      end
    end
  end

  always_ff @(posedge clk) begin
    pass1_abandoned <= slot_abandoned_q[pass1_slot];
    pass1_id <= slot_id_q[pass1_slot];
    pass1_length <= slot_length_q[pass1_slot];
    pass1_kind <= slot_kind_q[pass1_slot];
    pass1_psk8 <= slot_psk8_q[pass1_slot];
    pass1_block_code <= slot_block_code_q[pass1_slot];
    pass1_window_code <= slot_window_code_q[pass1_slot];
    pass1_base_row <= slot_base_q[pass1_slot][9:0];
    pass1_first_entry <= slot_first_entry_q[pass1_slot];
    pass1_blocks <= slot_blocks_q[pass1_slot];
  end

  always_ff @(posedge clk) begin
    pass2_abandoned <= slot_abandoned_q[pass2_slot];
    pass2_id <= slot_id_q[pass2_slot];
    pass2_length <= slot_length_q[pass2_slot];
    pass2_kind <= slot_kind_q[pass2_slot];
    pass2_psk8 <= slot_psk8_q[pass2_slot];
    pass2_block_code <= slot_block_code_q[pass2_slot];
    pass2_window_code <= slot_window_code_q[pass2_slot];
    pass2_first_entry <= slot_first_entry_q[pass2_slot];
    pass2_blocks <= slot_blocks_q[pass2_slot];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pass1_pointer_q <= '0;
      pass2_pointer_q <= '0;
      entry_release_q <= '0;
    end else begin
      if (pass1_next) begin
        pass1_pointer_q <= pass1_pointer_q + 4'd1;
      end
      if (pass2_next) begin
        pass2_pointer_q <= pass2_pointer_q + 4'd1;
        entry_release_q <= entry_release_q + {1'b0, slot_blocks_q[pass2_slot]};
      end
    end
  end

  // row release
  // rows before pass2_row are released while pass 2 reads the oldest burst. A row outside that burst's
  // own rows is taken for one left over from the burst before and ignored. The release is pipelined over
  // three cycles, each stage working on one consistent snapshot, and the pointer only moves forward
  logic [10:0] oldest_base_q;
  logic [9:0]  oldest_rows_q;
  logic        oldest_readable_q;
  logic        slots_empty_q;
  logic [10:0] write_snapshot_q;
  logic        row_valid_q;
  logic [9:0]  row_q;

  always_ff @(posedge clk) begin
    oldest_base_q <= slot_base_q[pass2_slot];
    oldest_rows_q <= slot_length_q[pass2_slot][10:1] + {9'd0, slot_length_q[pass2_slot][0]};
    oldest_readable_q <= pass2_valid && !pass2_abandoned;
    slots_empty_q <= pass2_pointer_q == slot_write_q;
    write_snapshot_q <= write_pointer_q;
    row_valid_q <= pass2_row_valid;
    row_q <= pass2_row;
  end

  // pass 2 reads the oldest burst, so its base row is the snapshot's
  assign pass2_base_row = oldest_base_q[9:0];

  logic [9:0]  row_offset;
  logic        row_in_burst;
  logic [10:0] release_target_q;

  assign row_offset = row_q - oldest_base_q[9:0];
  assign row_in_burst = row_valid_q && oldest_readable_q && row_offset < oldest_rows_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      release_target_q <= '0;
    end else if (slots_empty_q) begin
      release_target_q <= write_snapshot_q;
    end else if (row_in_burst) begin
      release_target_q <= oldest_base_q + {1'b0, row_offset};
    end else begin
      release_target_q <= oldest_base_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      release_pointer_q <= '0;
    end else if (release_target_q - release_pointer_q < 11'd1024) begin
      release_pointer_q <= release_target_q;
    end
  end

  // valid bits of each entry taken
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clear_valid <= 1'b0;
    end else begin
      clear_valid <= admitted || entry_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (admitted) begin
      clear_entry <= admit_first_entry;
    end else if (entry_taken) begin
      clear_entry <= entry_take_q[5:0];
    end
  end

endmodule
