module reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b1
) (
  input  logic clk,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_out_n
);

  logic stage1_q;
  logic stage2_q;

  if (ASYNC_ASSERT) begin : g_async_assert
    always_ff @(posedge clk or negedge reset_in_n) begin
      if (!reset_in_n) begin
        stage1_q <= 1'b0;
        stage2_q <= 1'b0;
      end else begin
        stage1_q <= 1'b1;
        stage2_q <= stage1_q;
      end
    end
  end else begin : g_sync_assert
    // both edges pass the two flops, so the domain must use reset_out_n as a synchronous
    // reset and the port must stay low for at least two clock edges
    always_ff @(posedge clk) begin
      stage1_q <= reset_in_n;
      stage2_q <= stage1_q;
    end
  end

  // scan bypass
  assign reset_out_n = scan_mode ? reset_in_n : stage2_q;

endmodule
