module result_fifo (
  input  logic        write_clk,
  input  logic        write_reset_n,
  input  logic        write_valid,
  input  logic [62:0] write_data,
  output logic        write_full,
  output logic [3:0]  write_level,

  input  logic        read_clk,
  input  logic        read_reset_n,
  input  logic        read_pop,
  output logic        read_valid,
  output logic [62:0] read_data,
  output logic        read_full,
  output logic [3:0]  read_level
);

  logic [3:0]  write_gray_q;
  logic [3:0]  read_gray_q;
  logic [62:0] storage_q [8];

  // write half, synchronous reset
  logic       write_peer_reset_n;
  logic       write_enable;
  logic [3:0] write_read_gray;
  logic [3:0] write_read_binary;
  logic [2:0] write_binary_q;
  logic [3:0] write_count;
  logic [3:0] write_binary_next;
  logic [3:0] write_difference;
  logic       write_accept;

  sync_2ff u_write_peer_reset_sync (
    .clk      (write_clk),
    .clear_n  (1'b1),
    .data_in  (read_reset_n),
    .data_out (write_peer_reset_n)
  );

  sync_2ff #(
    .WIDTH (4)
  ) u_read_pointer_sync (
    .clk      (write_clk),
    .clear_n  (1'b1),
    .data_in  (read_gray_q),
    .data_out (write_read_gray)
  );

  assign write_enable = write_reset_n && write_peer_reset_n;

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_write_read_binary
    assign write_read_binary[bit_index] = ^write_read_gray[3:bit_index];
  end

  // the top bit of a Gray count equals that of its binary count, so only the Gray register keeps it
  assign write_count = {write_gray_q[3], write_binary_q};
  assign write_difference = write_count - write_read_binary;

  // full while either half is in reset, so that a result pushed then is counted as lost
  assign write_full = !write_enable || write_difference[3];
  assign write_level = write_enable ? write_difference : 4'd0;
  assign write_accept = write_valid && !write_full;
  assign write_binary_next = write_count + 4'd1;

  always_ff @(posedge write_clk) begin
    if (!write_enable) begin
      write_binary_q <= '0;
      write_gray_q <= '0;
    end else if (write_accept) begin
      write_binary_q <= write_binary_next[2:0];
      write_gray_q <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_accept) begin
      storage_q[write_binary_q] <= write_data;
    end
  end

  // read half, asynchronous reset
  logic       read_peer_reset_n;
  logic       read_enable;
  logic [3:0] read_write_gray;
  logic [3:0] read_write_binary;
  logic [2:0] read_binary_q;
  logic [3:0] read_count;
  logic [3:0] read_binary_next;
  logic [3:0] read_difference;
  logic       read_take;

  sync_2ff u_read_peer_reset_sync (
    .clk      (read_clk),
    .clear_n  (1'b1),
    .data_in  (write_reset_n),
    .data_out (read_peer_reset_n)
  );

  sync_2ff #(
    .WIDTH (4)
  ) u_write_pointer_sync (
    .clk      (read_clk),
    .clear_n  (1'b1),
    .data_in  (write_gray_q),
    .data_out (read_write_gray)
  );

  assign read_enable = read_reset_n && read_peer_reset_n;

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_read_write_binary
    assign read_write_binary[bit_index] = ^read_write_gray[3:bit_index];
  end

  assign read_count = {read_gray_q[3], read_binary_q};
  assign read_difference = read_write_binary - read_count;

  assign read_valid = read_enable && (read_difference != 4'd0);
  assign read_full = read_enable && read_difference[3];
  assign read_level = read_enable ? read_difference : 4'd0;
  assign read_take = read_pop && read_valid;
  assign read_binary_next = read_count + 4'd1;

  always_ff @(posedge read_clk or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_binary_q <= '0;
      read_gray_q <= '0;
    end else if (!read_peer_reset_n) begin
      read_binary_q <= '0;
      read_gray_q <= '0;
    end else if (read_take) begin
      read_binary_q <= read_binary_next[2:0];
      read_gray_q <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // the entry at the read pointer is written only while the FIFO is empty, and read_valid is low then
  assign read_data = storage_q[read_binary_q];

endmodule
