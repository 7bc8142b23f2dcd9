module symbol_output (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        in_valid,
  input  logic [7:0]  in_i,
  input  logic [7:0]  in_q,
  input  logic [15:0] in_tag,

  output logic        sym_valid,
  output logic [31:0] sym_data,
  input  logic        sym_ready,
  output logic        symbol_taken,

  input  logic        record_push,
  input  logic [62:0] record_data,
  output logic        record_room,

  output logic        result_push,
  output logic [62:0] result_data,
  input  logic        result_full,

  output logic        event_burst_done,
  output logic        event_result_lost
);

  // 32 entries: 31 in the store and one in the port register
  localparam int STORE = 31;
  localparam int RECORDS = 4;

  logic [31:0] store_q [STORE];
  logic [4:0]  write_pointer_q;
  logic [4:0]  read_pointer_q;
  logic [4:0]  count_q;
  logic        out_valid_q;
  logic [31:0] out_data_q;
  logic [31:0] in_data;
  logic        transfer;
  logic        out_free;
  logic        store_write;
  logic        store_read;

  assign in_data = {in_tag, in_q, in_i};
  assign transfer = sym_valid && sym_ready;
  assign out_free = !out_valid_q || sym_ready;
  assign store_read = out_free && (count_q != '0);
  assign store_write = in_valid && !(out_free && (count_q == '0));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
      out_valid_q <= 1'b0;
    end else begin
      if (store_write) begin
        write_pointer_q <= (write_pointer_q == 5'(STORE - 1)) ? '0 : write_pointer_q + 5'd1;
      end
      if (store_read) begin
        read_pointer_q <= (read_pointer_q == 5'(STORE - 1)) ? '0 : read_pointer_q + 5'd1;
      end
      count_q <= count_q + 5'(store_write) - 5'(store_read);
      if (out_free) begin
        out_valid_q <= (count_q != '0) || in_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store_write) begin
      store_q[write_pointer_q] <= in_data;
    end
  end

  // lane 2 holds its issue for room, so the store never overflows
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(store_write && !store_read && count_q == 5'(STORE)));
    end
  end

  always_ff @(posedge clk) begin
    if (store_read) begin
      out_data_q <= store_q[read_pointer_q];
    end else if (out_free && in_valid) begin
      out_data_q <= in_data;
    end
  end

  // the port drops sym_valid as soon as the core's reset reaches this domain
  assign sym_valid = out_valid_q && reset_n;
  assign sym_data = out_data_q;
  assign symbol_taken = transfer;

  // burst records, pushed by lane 2 at a burst's first symbol and taken at its last
  logic [62:0] record_q [RECORDS];
  logic [1:0]  record_write_q;
  logic [1:0]  record_read_q;
  logic [2:0]  record_count_q;
  logic        push_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      record_write_q <= '0;
      record_read_q <= '0;
      record_count_q <= '0;
      push_q <= 1'b0;
    end else begin
      push_q <= transfer && out_data_q[30];
      if (record_push) begin
        record_write_q <= record_write_q + 2'd1;
      end
      if (push_q) begin
        record_read_q <= record_read_q + 2'd1;
      end
      record_count_q <= record_count_q + 3'(record_push) - 3'(push_q);
    end
  end

  always_ff @(posedge clk) begin
    if (record_push) begin
      record_q[record_write_q] <= record_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(record_push && !push_q && record_count_q == 3'(RECORDS)));
      assert (!(push_q && record_count_q == '0));
    end
  end

  assign record_room = (record_count_q != 3'(RECORDS));
  assign result_push = push_q;
  assign result_data = record_q[record_read_q];
  assign event_burst_done = push_q;
  assign event_result_lost = push_q && result_full;

endmodule
