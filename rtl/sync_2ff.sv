module sync_2ff #(
  parameter int WIDTH       = 1,
  parameter bit ASYNC_CLEAR = 1'b0
) (
  input  logic             clk,
  input  logic             clear_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stage1_q;
  logic [WIDTH-1:0] stage2_q;

  if (ASYNC_CLEAR) begin : g_clear
    always_ff @(posedge clk or negedge clear_n) begin
      if (!clear_n) begin
        stage1_q <= '0;
        stage2_q <= '0;
      end else begin
        stage1_q <= data_in;
        stage2_q <= stage1_q;
      end
    end
  end else begin : g_plain
    always_ff @(posedge clk) begin
      stage1_q <= data_in;
      stage2_q <= stage1_q;
    end
  end

  assign data_out = stage2_q;

endmodule
