module event_counters (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        event_burst_done,
  input  logic        event_burst_dropped,
  input  logic [2:0]  event_flushed,
  input  logic        event_desc_late,
  input  logic        event_desc_invalid,
  input  logic        event_result_lost,

  input  logic        config_loaded,
  input  logic        smp_ready,

  output logic [81:0] status_data
);

  // saturating counters
  logic [15:0] bursts_done_q;
  logic [15:0] bursts_dropped_q;
  logic [15:0] desc_late_q;
  logic [15:0] desc_invalid_q;
  logic [15:0] results_lost_q;
  logic [3:0]  dropped_increment;
  logic [16:0] dropped_sum;

  assign dropped_increment = {1'b0, event_flushed} + {3'd0, event_burst_dropped};
  assign dropped_sum = {1'b0, bursts_dropped_q} + {13'd0, dropped_increment};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bursts_done_q <= '0;
      bursts_dropped_q <= '0;
      desc_late_q <= '0;
      desc_invalid_q <= '0;
      results_lost_q <= '0;
    end else begin
      if (event_burst_done && bursts_done_q != 16'hFFFF) begin
        bursts_done_q <= bursts_done_q + 16'd1;
      end
      if (dropped_sum[16]) begin
        bursts_dropped_q <= 16'hFFFF;
      end else begin
        bursts_dropped_q <= dropped_sum[15:0];
      end
      if (event_desc_late && desc_late_q != 16'hFFFF) begin
        desc_late_q <= desc_late_q + 16'd1;
      end
      if (event_desc_invalid && desc_invalid_q != 16'hFFFF) begin
        desc_invalid_q <= desc_invalid_q + 16'd1;
      end
      if (event_result_lost && results_lost_q != 16'hFFFF) begin
        results_lost_q <= results_lost_q + 16'd1;
      end
    end
  end

  // status word
  logic smp_ready_q;

  always_ff @(posedge clk) begin
    smp_ready_q <= smp_ready;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      status_data <= '0;
    end else begin
      status_data <= {smp_ready_q, config_loaded, results_lost_q, desc_invalid_q, desc_late_q,
                      bursts_dropped_q, bursts_done_q};
    end
  end

endmodule
