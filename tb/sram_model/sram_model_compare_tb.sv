`timescale 1ns / 1ps

module sram_model_compare_tb;

  localparam real HALF_PERIOD = 5.882;
  localparam real T_HOLD = 1.0;
  localparam real SAMPLE_STEP = 0.25;

  int cycles = 20000;
  int seed = 1;

  logic        clk = 1'b0;
  logic        csb0 = 1'b1;
  logic        web0 = 1'b1;
  logic [3:0]  wmask0 = '0;
  logic [8:0]  addr0 = '0;
  logic [31:0] din0 = '0;
  logic        csb1 = 1'b1;
  logic [8:0]  addr1 = '0;

  wire [31:0] kit_dout0;
  wire [31:0] kit_dout1;
  wire [31:0] own_dout0;
  wire [31:0] own_dout1;

  sky130_sram_2kbyte_1rw1r_32x512_8_kit #(
    .VERBOSE (0)
  ) u_kit (
    .clk0   (clk),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (kit_dout0),
    .clk1   (clk),
    .csb1   (csb1),
    .addr1  (addr1),
    .dout1  (kit_dout1)
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_own (
    .clk0   (clk),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (own_dout0),
    .clk1   (clk),
    .csb1   (csb1),
    .addr1  (addr1),
    .dout1  (own_dout1)
  );

  // results
  int edge_checks = 0;
  int sample_checks = 0;
  int known_reads0 = 0;
  int known_reads1 = 0;
  int collisions = 0;
  int mismatches = 0;

  // operations registered at the last and the previous rising edge
  logic collision_now = 1'b0;
  logic collision_before = 1'b0;
  realtime last_rise = 0.0;

  task automatic compare(input string where, input logic collision);
    if (kit_dout0 !== own_dout0) begin
      mismatches++;
      if (mismatches <= 10) begin
        $display("MISMATCH %s t=%0t port 0 kit=%h own=%h", where, $realtime, kit_dout0, own_dout0);
      end
    end
    if (collision) begin
      if (own_dout1 !== 32'bx) begin
        mismatches++;
        if (mismatches <= 10) begin
          $display("MISMATCH %s t=%0t port 1 collision own=%h", where, $realtime, own_dout1);
        end
      end
    end else if (kit_dout1 !== own_dout1) begin
      mismatches++;
      if (mismatches <= 10) begin
        $display("MISMATCH %s t=%0t port 1 kit=%h own=%h", where, $realtime, kit_dout1, own_dout1);
      end
    end
  endtask

  // clock
  always #(HALF_PERIOD) clk = ~clk;

  // stimulus and rising-edge comparison
  // the inputs change with nonblocking assignments, as they would from the user's registers
  always @(posedge clk) begin
    logic write;
    logic [8:0] address0;
    logic [8:0] address1;

    edge_checks++;
    compare("edge", collision_now);
    if (!$isunknown(kit_dout0)) begin
      known_reads0++;
    end
    if (!$isunknown(kit_dout1) && !collision_now) begin
      known_reads1++;
    end

    collision_before <= collision_now;
    collision_now <= !csb0 && !web0 && !csb1 && addr0 == addr1;
    if (!csb0 && !web0 && !csb1 && addr0 == addr1) begin
      collisions++;
    end
    last_rise = $realtime;

    // a small address range gives many reads after writes
    write = $urandom_range(1, 0);
    address0 = ($urandom_range(3, 0) == 0) ? 9'($urandom) : 9'($urandom_range(15, 0));
    address1 = ($urandom_range(3, 0) == 0) ? 9'($urandom) : 9'($urandom_range(15, 0));
    csb0 <= ($urandom_range(3, 0) == 0);
    web0 <= !write;
    wmask0 <= 4'($urandom);
    addr0 <= address0;
    din0 <= $urandom;
    csb1 <= ($urandom_range(3, 0) == 0);
    addr1 <= address1;
  end

  // comparison across the cycle, on a grid that no model event falls on
  initial begin
    #(SAMPLE_STEP / 2.0);
    forever begin
      #(SAMPLE_STEP);
      sample_checks++;
      if ($realtime - last_rise < T_HOLD) begin
        compare("sample", collision_before);
      end else begin
        compare("sample", collision_now);
      end
    end
  end

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    repeat (cycles) @(posedge clk);
    #(HALF_PERIOD);
    $display("edge checks %0d, sample checks %0d, known reads port 0 %0d, port 1 %0d, collisions %0d, mismatches %0d",
             edge_checks, sample_checks, known_reads0, known_reads1, collisions, mismatches);
    if (mismatches == 0 && known_reads0 > cycles / 10 && known_reads1 > cycles / 10 && collisions > 0) begin
      $display("SRAM MODEL PASS");
    end else begin
      $display("SRAM MODEL FAIL");
    end
    $finish;
  end

endmodule
