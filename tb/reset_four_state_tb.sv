`timescale 1ns / 1ps

module reset_four_state_tb;

  localparam realtime CORE_RESET_NS = 160.0;
  localparam realtime SMP_RESET_NS = 94.2;
  localparam realtime APB_RESET_NS = 160.0;
  localparam realtime FWD_RESET_NS = 50.0;
  localparam realtime SETTLE_NS = 500.0;

  // clocks, clk_smp rising with every second rising edge of clk_core
  logic clk_core = 1'b0;
  logic clk_smp = 1'b0;
  logic clk_fwd = 1'b0;
  logic clk_apb = 1'b0;

  always #5.882 clk_core = !clk_core;

  initial begin
    #5.882;
    forever begin
      clk_smp = 1'b1;
      #11.764;
      clk_smp = 1'b0;
      #11.764;
    end
  end

  always #6.25 clk_fwd = !clk_fwd;
  always #20.0 clk_apb = !clk_apb;

  // inputs, all known from time 0
  logic        rst_core_n = 1'b0;
  logic        rst_smp_n = 1'b0;
  logic        rst_fwd_n = 1'b0;
  logic        apb_presetn = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic [11:0] apb_paddr = '0;

  logic [67:0] fwd_in = 68'h5_A5A5_C3C3_0F0F_1234;

  logic [67:0] fwd_out;
  logic        sym_valid;
  logic [31:0] sym_data;
  logic        desc_ready;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [7:0]  scan_out;

  azurite_bdm dut (
    .clk_core    (clk_core),
    .clk_smp     (clk_smp),
    .clk_fwd     (clk_fwd),
    .clk_apb     (clk_apb),
    .scan_clk    (1'b0),
    .rst_core_n  (rst_core_n),
    .rst_smp_n   (rst_smp_n),
    .rst_fwd_n   (rst_fwd_n),
    .apb_presetn (apb_presetn),
    .smp_valid   (1'b0),
    .smp_sync    (1'b0),
    .smp_data    (32'd0),
    .fwd_in      (fwd_in),
    .fwd_out     (fwd_out),
    .sym_valid   (sym_valid),
    .sym_data    (sym_data),
    .sym_ready   (1'b0),
    .desc_valid  (1'b0),
    .desc_data   (64'd0),
    .desc_ready  (desc_ready),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (1'b0),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (32'd0),
    .apb_pstrb   (4'd0),
    .apb_pprot   (3'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // findings of the current check
  string control_unknown;
  logic [3:0] data_unknown;
  string read_values;
  int    failures = 0;

  function automatic string add_name(string list, string name);
    if (list == "") begin
      return name;
    end
    return {list, ", ", name};
  endfunction

  // samples are taken at falling edges of clk_apb, which never meet an edge of clk_core
  task automatic sample_outputs(input string point);
    if ($isunknown(desc_ready)) control_unknown = add_name(control_unknown, {"desc_ready at ", point});
    if ($isunknown(sym_valid)) control_unknown = add_name(control_unknown, {"sym_valid at ", point});
    if ($isunknown(apb_pready)) control_unknown = add_name(control_unknown, {"apb_pready at ", point});
    if ($isunknown(apb_pslverr)) control_unknown = add_name(control_unknown, {"apb_pslverr at ", point});
    data_unknown |= {$isunknown(sym_data), $isunknown(apb_prdata), $isunknown(fwd_out), $isunknown(scan_out)};
  endtask

  // one read, sampled in each access phase until apb_pready is not low
  task automatic apb_read(input logic [11:0] address, input string name);
    @(posedge clk_apb);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_paddr = address;
    @(posedge clk_apb);
    #1;
    apb_penable = 1'b1;
    for (int cycle = 0; cycle < 4; cycle++) begin
      @(negedge clk_apb);
      sample_outputs({"read of ", name});
      if (apb_pready !== 1'b0) begin
        break;
      end
      @(posedge clk_apb);
      #1;
    end
    read_values = {read_values, $sformatf(" %s=%h (pready %b, pslverr %b)", name, apb_prdata, apb_pready, apb_pslverr)};
    @(posedge clk_apb);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic check_outputs(input string name);
    string verdict;
    string reason;
    string data_names;
    control_unknown = "";
    data_unknown = '0;
    read_values = "";
    #(SETTLE_NS);
    @(negedge clk_apb);
    sample_outputs("idle");
    apb_read(12'h010, "STATUS");
    apb_read(12'h014, "BURSTS_DONE");
    @(negedge clk_apb);
    sample_outputs("end");
    verdict = "PASS";
    reason = "";
    if (control_unknown != "") begin
      failures++;
      verdict = "FAIL";
      reason = {"  control unknown: ", control_unknown};
    end
    data_names = "";
    if (data_unknown[3]) data_names = add_name(data_names, "sym_data");
    if (data_unknown[2]) data_names = add_name(data_names, "apb_prdata");
    if (data_unknown[1]) data_names = add_name(data_names, "fwd_out");
    if (data_unknown[0]) data_names = add_name(data_names, "scan_out");
    if (data_names == "") data_names = "none";
    $display("check %-12s %s  desc_ready=%b sym_valid=%b apb_pready=%b apb_pslverr=%b  reads%s  data unknown: %s%s",
      name, verdict, desc_ready, sym_valid, apb_pready, apb_pslverr, read_values, data_names, reason);
  endtask

  // all four resets asserted from time 0, then each alone with the others released
  initial begin
    fork
      #(CORE_RESET_NS) rst_core_n = 1'b1;
      #(SMP_RESET_NS) rst_smp_n = 1'b1;
      #(APB_RESET_NS) apb_presetn = 1'b1;
      #(FWD_RESET_NS) rst_fwd_n = 1'b1;
    join
    check_outputs("all_resets");

    #3.1;
    rst_core_n = 1'b0;
    #(CORE_RESET_NS);
    rst_core_n = 1'b1;
    check_outputs("rst_core_n");

    #3.1;
    rst_smp_n = 1'b0;
    #(SMP_RESET_NS);
    rst_smp_n = 1'b1;
    check_outputs("rst_smp_n");

    #3.1;
    apb_presetn = 1'b0;
    #(APB_RESET_NS);
    apb_presetn = 1'b1;
    check_outputs("apb_presetn");

    #3.1;
    rst_fwd_n = 1'b0;
    #(FWD_RESET_NS);
    rst_fwd_n = 1'b1;
    check_outputs("rst_fwd_n");

    $display("reset_four_state_tb: 5 checks, %0d failed", failures);
    $finish;
  end

endmodule
