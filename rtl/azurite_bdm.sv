module azurite_bdm #(
  parameter int LANES = 2
) (
  input  logic        clk_core,
  input  logic        clk_smp,
  input  logic        clk_fwd,
  input  logic        clk_apb,
  input  logic        scan_clk,
  input  logic        rst_core_n,
  input  logic        rst_smp_n,
  input  logic        rst_fwd_n,
  input  logic        apb_presetn,

  input  logic        smp_valid,
  input  logic        smp_sync,
  input  logic [31:0] smp_data,

  input  logic [67:0] fwd_in,
  output logic [67:0] fwd_out,

  output logic        sym_valid,
  output logic [31:0] sym_data,
  input  logic        sym_ready,

  input  logic        desc_valid,
  input  logic [63:0] desc_data,
  output logic        desc_ready,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // clock roots
  logic clk_core_root;
  logic clk_smp_root;
  logic clk_fwd_root;
  logic clk_apb_root;

  clock_mux u_clk_core_mux (
    .clk_functional (clk_core),
    .clk_test       (scan_clk),
    .select         (scan_mode),
    .clk_out        (clk_core_root)
  );

  clock_mux u_clk_smp_mux (
    .clk_functional (clk_smp),
    .clk_test       (scan_clk),
    .select         (scan_mode),
    .clk_out        (clk_smp_root)
  );

  clock_mux u_clk_fwd_mux (
    .clk_functional (clk_fwd),
    .clk_test       (scan_clk),
    .select         (scan_mode),
    .clk_out        (clk_fwd_root)
  );

  clock_mux u_clk_apb_mux (
    .clk_functional (clk_apb),
    .clk_test       (scan_clk),
    .select         (scan_mode),
    .clk_out        (clk_apb_root)
  );

  // domain resets
  logic core_reset_n;
  logic smp_reset_n;
  logic fwd_reset_n;
  logic apb_reset_n;

  // core and smp are timed together, so each takes and drops its reset synchronously and
  // the other domain sees it on a timed path
  reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_rst_core_sync (
    .clk         (clk_core_root),
    .reset_in_n  (rst_core_n),
    .scan_mode   (scan_mode),
    .reset_out_n (core_reset_n)
  );

  reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_rst_smp_sync (
    .clk         (clk_smp_root),
    .reset_in_n  (rst_smp_n),
    .scan_mode   (scan_mode),
    .reset_out_n (smp_reset_n)
  );

  reset_sync #(
    .ASYNC_ASSERT (1'b1)
  ) u_rst_fwd_sync (
    .clk         (clk_fwd_root),
    .reset_in_n  (rst_fwd_n),
    .scan_mode   (scan_mode),
    .reset_out_n (fwd_reset_n)
  );

  reset_sync #(
    .ASYNC_ASSERT (1'b1)
  ) u_rst_apb_sync (
    .clk         (clk_apb_root),
    .reset_in_n  (apb_presetn),
    .scan_mode   (scan_mode),
    .reset_out_n (apb_reset_n)
  );

  // forward-link pass-through
  fwd_passthrough u_fwd_passthrough (
    .clk     (clk_fwd_root),
    .reset_n (fwd_reset_n),
    .fwd_in  (fwd_in),
    .fwd_out (fwd_out)
  );

  // sample buffer, indexed [set][bank]
  logic        sram_port0_enable     [2][4];
  logic        sram_port0_write      [2][4];
  logic [3:0]  sram_port0_mask       [2][4];
  logic [8:0]  sram_port0_address    [2][4];
  logic [31:0] sram_port0_write_data [2][4];
  logic [31:0] sram_port0_read_data  [2][4];
  logic        sram_port1_enable     [2][4];
  logic [8:0]  sram_port1_address    [2][4];
  logic [31:0] sram_port1_read_data  [2][4];

  sram_512x32 u_sram_s0_b0 (
    .clk              (clk_core_root),
    .port0_enable     (sram_port0_enable[0][0]),
    .port0_write      (sram_port0_write[0][0]),
    .port0_mask       (sram_port0_mask[0][0]),
    .port0_address    (sram_port0_address[0][0]),
    .port0_write_data (sram_port0_write_data[0][0]),
    .port0_read_data  (sram_port0_read_data[0][0]),
    .port1_enable     (sram_port1_enable[0][0]),
    .port1_address    (sram_port1_address[0][0]),
    .port1_read_data  (sram_port1_read_data[0][0])
  );

  sram_512x32 u_sram_s0_b1 (
    .clk              (clk_core_root),
    .port0_enable     (sram_port0_enable[0][1]),
    .port0_write      (sram_port0_write[0][1]),
    .port0_mask       (sram_port0_mask[0][1]),
    .port0_address    (sram_port0_address[0][1]),
    .port0_write_data (sram_port0_write_data[0][1]),
    .port0_read_data  (sram_port0_read_data[0][1]),
    .port1_enable     (sram_port1_enable[0][1]),
    .port1_address    (sram_port1_address[0][1]),
    .port1_read_data  (sram_port1_read_data[0][1])
  );

  sram_512x32 u_sram_s0_b2 (
    .clk              (clk_core_root),
    .port0_enable     (sram_port0_enable[0][2]),
    .port0_write      (sram_port0_write[0][2]),
    .port0_mask       (sram_port0_mask[0][2]),
    .port0_address    (sram_port0_address[0][2]),
    .port0_write_data (sram_port0_write_data[0][2]),
    .port0_read_data  (sram_port0_read_data[0][2]),
    .port1_enable     (sram_port1_enable[0][2]),
    .port1_address    (sram_port1_address[0][2]),
    .port1_read_data  (sram_port1_read_data[0][2])
  );

  sram_512x32 u_sram_s0_b3 (
    .clk              (clk_core_root),
    .port0_enable     (sram_port0_enable[0][3]),
    .port0_write      (sram_port0_write[0][3]),
    .port0_mask       (sram_port0_mask[0][3]),
    .port0_address    (sram_port0_address[0][3]),
    .port0_write_data (sram_port0_write_data[0][3]),
    .port0_read_data  (sram_port0_read_data[0][3]),
    .port1_enable     (sram_port1_enable[0][3]),
    .port1_address    (sram_port1_address[0][3]),
    .port1_read_data  (sram_port1_read_data[0][3])
  );

  sram_512x32 u_sram_s1_b0 (
    .clk              (clk_core_root),
    .port0_enable     (sram_port0_enable[1][0]),
    .port0_write      (sram_port0_write[1][0]),
    .port0_mask       (sram_port0_mask[1][0]),
    .port0_address    (sram_port0_address[1][0]),
    .port0_write_data (sram_port0_write_data[1][0]),
    .port0_read_data  (sram_port0_read_data[1][0]),
    .port1_enable     (sram_port1_enable[1][0]),
    .port1_address    (sram_port1_address[1][0]),
    .port1_read_data  (sram_port1_read_data[1][0])
  );

  sram_512x32 u_sram_s1_b1 (
    .clk              (clk_core_root),
    .port0_enable     (sram_port0_enable[1][1]),
    .port0_write      (sram_port0_write[1][1]),
    .port0_mask       (sram_port0_mask[1][1]),
    .port0_address    (sram_port0_address[1][1]),
    .port0_write_data (sram_port0_write_data[1][1]),
    .port0_read_data  (sram_port0_read_data[1][1]),
    .port1_enable     (sram_port1_enable[1][1]),
    .port1_address    (sram_port1_address[1][1]),
    .port1_read_data  (sram_port1_read_data[1][1])
  );

  sram_512x32 u_sram_s1_b2 (
    .clk              (clk_core_root),
    .port0_enable     (sram_port0_enable[1][2]),
    .port0_write      (sram_port0_write[1][2]),
    .port0_mask       (sram_port0_mask[1][2]),
    .port0_address    (sram_port0_address[1][2]),
    .port0_write_data (sram_port0_write_data[1][2]),
    .port0_read_data  (sram_port0_read_data[1][2]),
    .port1_enable     (sram_port1_enable[1][2]),
    .port1_address    (sram_port1_address[1][2]),
    .port1_read_data  (sram_port1_read_data[1][2])
  );

  sram_512x32 u_sram_s1_b3 (
    .clk              (clk_core_root),
    .port0_enable     (sram_port0_enable[1][3]),
    .port0_write      (sram_port0_write[1][3]),
    .port0_mask       (sram_port0_mask[1][3]),
    .port0_address    (sram_port0_address[1][3]),
    .port0_write_data (sram_port0_write_data[1][3]),
    .port0_read_data  (sram_port0_read_data[1][3]),
    .port1_enable     (sram_port1_enable[1][3]),
    .port1_address    (sram_port1_address[1][3]),
    .port1_read_data  (sram_port1_read_data[1][3])
  );

  // demodulator units
  // the units are not instantiated yet, so the outputs and SRAM inputs that they drive are held low
  assign desc_ready = 1'b0;
  assign sym_valid = 1'b0;
  assign sym_data = '0;
  assign apb_prdata = '0;
  assign apb_pready = 1'b0;
  assign apb_pslverr = 1'b0;

  for (genvar set = 0; set < 2; set++) begin : g_set
    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      assign sram_port0_enable[set][bank] = 1'b0;
      assign sram_port0_write[set][bank] = 1'b0;
      assign sram_port0_mask[set][bank] = '0;
      assign sram_port0_address[set][bank] = '0;
      assign sram_port0_write_data[set][bank] = '0;
      assign sram_port1_enable[set][bank] = 1'b0;
      assign sram_port1_address[set][bank] = '0;
    end
  end

  // scan test
  // the flow stitches the chains and connects scan_out to their last flops
  assign scan_out = '0;

endmodule
