module config_sync #(
  parameter int               WIDTH                   = 30,
  parameter logic [WIDTH-1:0] RESET_VALUE             = '0,
  parameter bit               SOURCE_ASYNC_RESET      = 1'b0,
  parameter bit               DESTINATION_ASYNC_RESET = 1'b0
) (
  input  logic             source_clk,
  input  logic             source_reset_n,
  input  logic [WIDTH-1:0] source_data,

  input  logic             destination_clk,
  input  logic             destination_reset_n,
  output logic [WIDTH-1:0] destination_data,
  output logic             destination_loaded
);

  // source half
  logic             source_peer_reset_n;
  logic             source_acknowledge_sync;
  logic             source_request_q;
  logic             source_request_next;
  logic [WIDTH-1:0] source_hold_q;
  logic             source_start;

  logic             destination_acknowledge_q;

  sync_2ff u_source_peer_reset_sync (
    .clk      (source_clk),
    .clear_n  (1'b1),
    .data_in  (destination_reset_n),
    .data_out (source_peer_reset_n)
  );

  sync_2ff u_source_acknowledge_sync (
    .clk      (source_clk),
    .clear_n  (1'b1),
    .data_in  (destination_acknowledge_q),
    .data_out (source_acknowledge_sync)
  );

  // a new transfer starts as soon as the previous one is acknowledged
  assign source_start = source_reset_n && source_peer_reset_n && (source_request_q == source_acknowledge_sync);

  always_comb begin
    source_request_next = source_request_q;
    if (!source_peer_reset_n) begin
      source_request_next = 1'b0;
    end else if (source_start) begin
      source_request_next = !source_request_q;
    end
  end

  if (SOURCE_ASYNC_RESET) begin : g_source_async
    always_ff @(posedge source_clk or negedge source_reset_n) begin
      if (!source_reset_n) begin
        source_request_q <= 1'b0;
      end else begin
        source_request_q <= source_request_next;
      end
    end
  end else begin : g_source_sync
    always_ff @(posedge source_clk) begin
      if (!source_reset_n) begin
        source_request_q <= 1'b0;
      end else begin
        source_request_q <= source_request_next;
      end
    end
  end

  // held stable while the request is open, because the destination samples it unsynchronized
  always_ff @(posedge source_clk) begin
    if (source_start) begin
      source_hold_q <= source_data;
    end
  end

  // destination half
  logic             destination_peer_reset_n;
  logic             destination_request_sync;
  logic             destination_take;
  logic             destination_acknowledge_next;
  logic [WIDTH-1:0] destination_data_q;
  logic             destination_loaded_q;
  logic             destination_loaded_next;

  sync_2ff u_destination_peer_reset_sync (
    .clk      (destination_clk),
    .clear_n  (1'b1),
    .data_in  (source_reset_n),
    .data_out (destination_peer_reset_n)
  );

  sync_2ff u_destination_request_sync (
    .clk      (destination_clk),
    .clear_n  (1'b1),
    .data_in  (source_request_q),
    .data_out (destination_request_sync)
  );

  assign destination_take = destination_reset_n && (destination_request_sync != destination_acknowledge_q);

  always_comb begin
    destination_acknowledge_next = destination_acknowledge_q;
    destination_loaded_next = destination_loaded_q;
    if (!destination_peer_reset_n) begin
      destination_acknowledge_next = 1'b0;
      destination_loaded_next = 1'b0;
    end else if (destination_take) begin
      destination_acknowledge_next = destination_request_sync;
      destination_loaded_next = 1'b1;
    end
  end

  if (DESTINATION_ASYNC_RESET) begin : g_destination_async
    always_ff @(posedge destination_clk or negedge destination_reset_n) begin
      if (!destination_reset_n) begin
        destination_acknowledge_q <= 1'b0;
        destination_loaded_q <= 1'b0;
      end else begin
        destination_acknowledge_q <= destination_acknowledge_next;
        destination_loaded_q <= destination_loaded_next;
      end
    end
  end else begin : g_destination_sync
    always_ff @(posedge destination_clk) begin
      if (!destination_reset_n) begin
        destination_acknowledge_q <= 1'b0;
        destination_loaded_q <= 1'b0;
      end else begin
        destination_acknowledge_q <= destination_acknowledge_next;
        destination_loaded_q <= destination_loaded_next;
      end
    end
  end

  // the word takes the reset value when the source side is reset, as the source registers do, and is
  // kept through a reset of the destination alone, so that the core keeps FRAME_LAST over rst_core_n
  always_ff @(posedge destination_clk) begin
    if (!destination_peer_reset_n) begin
      destination_data_q <= RESET_VALUE;
    end else if (destination_take) begin
      destination_data_q <= source_hold_q;
    end
  end

  assign destination_data = destination_data_q;
  assign destination_loaded = destination_loaded_q;

endmodule
