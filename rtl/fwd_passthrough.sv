module fwd_passthrough (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [67:0] fwd_in,
  output logic [67:0] fwd_out
);

  logic [67:0] rank1_q;
  logic [67:0] rank2_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      rank1_q <= '0;
      rank2_q <= '0;
    end else begin
      rank1_q <= fwd_in;
      rank2_q <= rank1_q;
    end
  end

  assign fwd_out = rank2_q;

endmodule
