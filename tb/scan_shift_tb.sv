`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 8192;
  localparam realtime PERIOD_NS = 40.0;

  // scan clock at 25 MHz, functional clocks held low
  logic scan_clk = 1'b0;

  always #(PERIOD_NS / 2) scan_clk = !scan_clk;

  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic [67:0] fwd_out;
  logic        sym_valid;
  logic [31:0] sym_data;
  logic        desc_ready;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  azurite_bdm dut (
    .clk_core    (1'b0),
    .clk_smp     (1'b0),
    .clk_fwd     (1'b0),
    .clk_apb     (1'b0),
    .scan_clk    (scan_clk),
    .rst_core_n  (1'b1),
    .rst_smp_n   (1'b1),
    .rst_fwd_n   (1'b1),
    .apb_presetn (1'b1),
    .smp_valid   (1'b0),
    .smp_sync    (1'b0),
    .smp_data    (32'h0),
    .fwd_in      (68'h0),
    .fwd_out     (fwd_out),
    .sym_valid   (sym_valid),
    .sym_data    (sym_data),
    .sym_ready   (1'b0),
    .desc_valid  (1'b0),
    .desc_data   (64'h0),
    .desc_ready  (desc_ready),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'h0),
    .apb_pwdata  (32'h0),
    .apb_pstrb   (4'h0),
    .apb_pprot   (3'h0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  int length [CHAINS];
  int lockups [CHAINS];
  int extra_cycles;
  int seed;
  int cycles;
  logic [7:0] sent [MAX_CYCLES];
  logic [7:0] seen [MAX_CYCLES];

  // mismatches of scan_out bit c against scan_in bit c delayed by delay cycles
  function automatic int mismatches(int c, int delay);
    int count = 0;
    for (int m = delay; m < cycles; m++) begin
      if (seen[m][c] !== sent[m - delay][c]) begin
        count++;
      end
    end
    return count;
  endfunction

  initial begin
    int longest;
    int failed;
    int errors;
    int unknown;
    int found;
    int value;

    // chain lengths in flops, from the stitching order
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), value)) begin
        $display("SCAN SHIFT FAIL: no length given for chain %0d", c);
        $finish;
      end
      length[c] = value;
      lockups[c] = $value$plusargs($sformatf("lockups%0d=%%d", c), value) ? value : 0;
    end
    if (!$value$plusargs("extra=%d", extra_cycles)) begin
      extra_cycles = 100;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      longest = (length[c] > longest) ? length[c] : longest;
    end
    cycles = longest + extra_cycles;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN SHIFT FAIL: %0d cycles exceed the bench's %0d", cycles, MAX_CYCLES);
      $finish;
    end

    // shift
    // scan_in changes on the falling edge and scan_out is sampled 1 ns before the rising edge, so
    // a chain of L flops gives back in cycle m what went in at cycle m - L
    void'($urandom(seed));
    for (int m = 0; m < cycles; m++) begin
      @(negedge scan_clk);
      scan_in = $urandom;
      sent[m] = scan_in;
      #(PERIOD_NS / 2 - 1.0);
      seen[m] = scan_out;
    end

    // compare
    // a lockup latch is open while its launching clock is low, so it adds no cycle to the length
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      errors = mismatches(c, length[c]);
      unknown = 0;
      for (int m = length[c]; m < cycles; m++) begin
        unknown += $isunknown(seen[m][c]);
      end
      if (errors == 0) begin
        $display("chain %0d: %0d flops, %0d lockup latches, %0d bits compared, PASS", c, length[c],
                 lockups[c], cycles - length[c]);
      end else begin
        found = -1;
        for (int delay = 0; delay <= longest + extra_cycles / 2 && found < 0; delay++) begin
          if (mismatches(c, delay) == 0) begin
            found = delay;
          end
        end
        failed++;
        if (found >= 0) begin
          $display("chain %0d: %0d flops, %0d lockup latches, FAIL: %0d of %0d bits wrong, scan_out follows scan_in by %0d cycles",
                   c, length[c], lockups[c], errors, cycles - length[c], found);
        end else begin
          $display("chain %0d: %0d flops, %0d lockup latches, FAIL: %0d of %0d bits wrong (%0d unknown), no delay matches",
                   c, length[c], lockups[c], errors, cycles - length[c], unknown);
        end
      end
    end

    if (failed == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains do not shift", failed, CHAINS);
    end
    $finish;
  end

endmodule
