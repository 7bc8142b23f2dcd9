module azurite_bdm #(
  parameter int LANES = 1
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

  // sample buffer port vectors, index set * 4 + bank
  logic [7:0]   buffer_port0_enable;
  logic [7:0]   buffer_port0_write;
  logic [31:0]  buffer_port0_mask;
  logic [71:0]  buffer_port0_address;
  logic [255:0] buffer_port0_write_data;
  logic [255:0] buffer_port0_read_data;
  logic [7:0]   buffer_port1_enable;
  logic [71:0]  buffer_port1_address;
  logic [255:0] buffer_port1_read_data;

  for (genvar set = 0; set < 2; set++) begin : g_set
    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      localparam int M = set * 4 + bank;
      assign sram_port0_enable[set][bank] = buffer_port0_enable[M];
      assign sram_port0_write[set][bank] = buffer_port0_write[M];
      assign sram_port0_mask[set][bank] = buffer_port0_mask[4*M +: 4];
      assign sram_port0_address[set][bank] = buffer_port0_address[9*M +: 9];
      assign sram_port0_write_data[set][bank] = buffer_port0_write_data[32*M +: 32];
      assign buffer_port0_read_data[32*M +: 32] = sram_port0_read_data[set][bank];
      assign sram_port1_enable[set][bank] = buffer_port1_enable[M];
      assign sram_port1_address[set][bank] = buffer_port1_address[9*M +: 9];
      assign buffer_port1_read_data[32*M +: 32] = sram_port1_read_data[set][bank];
    end
  end

  // configuration and status crossings
  logic [29:0] apb_config_data;
  logic [29:0] core_config_data;
  logic        config_loaded;
  logic [81:0] core_status_data;
  logic [81:0] apb_status_data;
  logic        status_loaded;

  config_sync #(
    .WIDTH                   (30),
    .RESET_VALUE             ({24'hFFFFFF, 2'd1, 2'd1, 1'b0, 1'b1}),
    .SOURCE_ASYNC_RESET      (1'b1),
    .DESTINATION_ASYNC_RESET (1'b0)
  ) u_config_sync (
    .source_clk          (clk_apb_root),
    .source_reset_n      (apb_reset_n),
    .source_data         (apb_config_data),
    .destination_clk     (clk_core_root),
    .destination_reset_n (core_reset_n),
    .destination_data    (core_config_data),
    .destination_loaded  (config_loaded)
  );

  config_sync #(
    .WIDTH                   (82),
    .RESET_VALUE             ('0),
    .SOURCE_ASYNC_RESET      (1'b0),
    .DESTINATION_ASYNC_RESET (1'b1)
  ) u_status_sync (
    .source_clk          (clk_core_root),
    .source_reset_n      (core_reset_n),
    .source_data         (core_status_data),
    .destination_clk     (clk_apb_root),
    .destination_reset_n (apb_reset_n),
    .destination_data    (apb_status_data),
    .destination_loaded  (status_loaded)
  );

  logic        config_accept;
  logic        config_psk8;
  logic [1:0]  config_block_code;
  logic [1:0]  config_window_code;
  logic [23:0] config_frame_last;

  assign config_accept = core_config_data[0];
  assign config_psk8 = core_config_data[1];
  assign config_block_code = core_config_data[3:2];
  assign config_window_code = core_config_data[5:4];
  assign config_frame_last = core_config_data[29:6];

  // sample input, clk_smp
  logic        arm_valid;
  logic        arm_sequence;
  logic [23:0] arm_start;
  logic [11:0] arm_words;
  logic        word_toggle;
  logic [31:0] word_data;
  logic        word_in_burst;
  logic        word_first;
  logic        word_last;
  logic        taken_sequence;
  logic        taken_late;
  logic        smp_ready;
  logic        smp_in_reset;

  sample_input u_sample_input (
    .clk            (clk_smp_root),
    .reset_n        (smp_reset_n),
    .smp_valid      (smp_valid),
    .smp_sync       (smp_sync),
    .smp_data       (smp_data),
    .arm_valid      (arm_valid),
    .arm_sequence   (arm_sequence),
    .arm_start      (arm_start),
    .arm_words      (arm_words),
    .frame_last     (config_frame_last),
    .core_reset_n   (core_reset_n),
    .word_toggle    (word_toggle),
    .word_data      (word_data),
    .word_in_burst  (word_in_burst),
    .word_first     (word_first),
    .word_last      (word_last),
    .taken_sequence (taken_sequence),
    .taken_late     (taken_late),
    .smp_ready      (smp_ready),
    .smp_in_reset   (smp_in_reset)
  );

  // descriptors
  logic [12:0] armed_id;
  logic [10:0] armed_length;
  logic        armed_kind;
  logic        armed_psk8;
  logic [1:0]  armed_block_code;
  logic [1:0]  armed_window_code;
  logic        event_desc_invalid;
  logic        event_desc_late;
  logic [2:0]  event_flushed;

  descriptor_queue u_descriptor_queue (
    .clk                (clk_core_root),
    .reset_n            (core_reset_n),
    .desc_valid         (desc_valid),
    .desc_data          (desc_data),
    .desc_ready         (desc_ready),
    .accept             (config_accept),
    .psk8               (config_psk8),
    .block_code         (config_block_code),
    .window_code        (config_window_code),
    .frame_last         (config_frame_last),
    .config_loaded      (config_loaded),
    .smp_in_reset       (smp_in_reset),
    .taken_sequence     (taken_sequence),
    .taken_late         (taken_late),
    .arm_valid          (arm_valid),
    .arm_sequence       (arm_sequence),
    .arm_start          (arm_start),
    .arm_words          (arm_words),
    .armed_id           (armed_id),
    .armed_length       (armed_length),
    .armed_kind         (armed_kind),
    .armed_psk8         (armed_psk8),
    .armed_block_code   (armed_block_code),
    .armed_window_code  (armed_window_code),
    .event_desc_invalid (event_desc_invalid),
    .event_desc_late    (event_desc_late),
    .event_flushed      (event_flushed)
  );

  // capture and buffer control
  logic         admit_request;
  logic [10:0]  admit_length;
  logic [5:0]   admit_blocks;
  logic [12:0]  admit_id;
  logic         admit_kind;
  logic         admit_psk8;
  logic [1:0]   admit_block_code;
  logic [1:0]   admit_window_code;
  logic         admit_grant;
  logic [9:0]   admit_base_row;
  logic [5:0]   admit_first_entry;
  logic [2:0]   admit_slot;
  logic         row_written;
  logic         burst_complete;
  logic         burst_abandon;
  logic         row_available;
  logic         entry_taken;
  logic         entry_available;
  logic         row_write_valid;
  logic [9:0]   row_write_row;
  logic [3:0]   row_write_bank_enable;
  logic [127:0] row_write_data;
  logic         om_word_valid;
  logic [31:0]  om_word_data;
  logic         om_word_first;
  logic         om_word_last;
  logic [5:0]   om_burst_blocks;
  logic [1:0]   om_burst_block_code;
  logic [5:0]   om_burst_first_entry;
  logic         om_abandon;
  logic [2:0]   om_queue_count;
  logic         event_burst_dropped;

  capture u_capture (
    .clk                   (clk_core_root),
    .reset_n               (core_reset_n),
    .word_toggle           (word_toggle),
    .word_data             (word_data),
    .word_in_burst         (word_in_burst),
    .word_first            (word_first),
    .word_last             (word_last),
    .smp_in_reset          (smp_in_reset),
    .armed_id              (armed_id),
    .armed_length          (armed_length),
    .armed_kind            (armed_kind),
    .armed_psk8            (armed_psk8),
    .armed_block_code      (armed_block_code),
    .armed_window_code     (armed_window_code),
    .admit_request         (admit_request),
    .admit_length          (admit_length),
    .admit_blocks          (admit_blocks),
    .admit_id              (admit_id),
    .admit_kind            (admit_kind),
    .admit_psk8            (admit_psk8),
    .admit_block_code      (admit_block_code),
    .admit_window_code     (admit_window_code),
    .admit_grant           (admit_grant),
    .admit_base_row        (admit_base_row),
    .admit_first_entry     (admit_first_entry),
    .row_written           (row_written),
    .burst_complete        (burst_complete),
    .burst_abandon         (burst_abandon),
    .row_available         (row_available),
    .entry_taken           (entry_taken),
    .entry_available       (entry_available),
    .row_write_valid       (row_write_valid),
    .row_write_row         (row_write_row),
    .row_write_bank_enable (row_write_bank_enable),
    .row_write_data        (row_write_data),
    .om_word_valid         (om_word_valid),
    .om_word_data          (om_word_data),
    .om_word_first         (om_word_first),
    .om_word_last          (om_word_last),
    .om_burst_blocks       (om_burst_blocks),
    .om_burst_block_code   (om_burst_block_code),
    .om_burst_first_entry  (om_burst_first_entry),
    .om_abandon            (om_abandon),
    .om_queue_count        (om_queue_count),
    .event_burst_dropped   (event_burst_dropped)
  );

  logic        pass1_valid;
  logic        pass1_abandoned;
  logic [12:0] pass1_id;
  logic [10:0] pass1_length;
  logic        pass1_kind;
  logic        pass1_psk8;
  logic [1:0]  pass1_block_code;
  logic [1:0]  pass1_window_code;
  logic [9:0]  pass1_base_row;
  logic [5:0]  pass1_first_entry;
  logic [5:0]  pass1_blocks;
  logic        pass1_next;
  logic        pass2_valid;
  logic        pass2_abandoned;
  logic [12:0] pass2_id;
  logic [10:0] pass2_length;
  logic        pass2_kind;
  logic        pass2_psk8;
  logic [1:0]  pass2_block_code;
  logic [1:0]  pass2_window_code;
  logic [9:0]  pass2_base_row;
  logic [5:0]  pass2_first_entry;
  logic [5:0]  pass2_blocks;
  logic        pass2_next;
  logic        pass2_row_valid;
  logic [9:0]  pass2_row;
  logic        clear_valid;
  logic [5:0]  clear_entry;

  buffer_control #(
    .LANES (LANES)
  ) u_buffer_control (
    .clk               (clk_core_root),
    .reset_n           (core_reset_n),
    .admit_request     (admit_request),
    .admit_length      (admit_length),
    .admit_blocks      (admit_blocks),
    .admit_id          (admit_id),
    .admit_kind        (admit_kind),
    .admit_psk8        (admit_psk8),
    .admit_block_code  (admit_block_code),
    .admit_window_code (admit_window_code),
    .admit_grant       (admit_grant),
    .admit_base_row    (admit_base_row),
    .admit_first_entry (admit_first_entry),
    .admit_slot        (admit_slot),
    .row_written       (row_written),
    .burst_complete    (burst_complete),
    .burst_abandon     (burst_abandon),
    .row_available     (row_available),
    .entry_taken       (entry_taken),
    .entry_available   (entry_available),
    .pass1_valid       (pass1_valid),
    .pass1_abandoned   (pass1_abandoned),
    .pass1_id          (pass1_id),
    .pass1_length      (pass1_length),
    .pass1_kind        (pass1_kind),
    .pass1_psk8        (pass1_psk8),
    .pass1_block_code  (pass1_block_code),
    .pass1_window_code (pass1_window_code),
    .pass1_base_row    (pass1_base_row),
    .pass1_first_entry (pass1_first_entry),
    .pass1_blocks      (pass1_blocks),
    .pass1_next        (pass1_next),
    .pass2_valid       (pass2_valid),
    .pass2_abandoned   (pass2_abandoned),
    .pass2_id          (pass2_id),
    .pass2_length      (pass2_length),
    .pass2_kind        (pass2_kind),
    .pass2_psk8        (pass2_psk8),
    .pass2_block_code  (pass2_block_code),
    .pass2_window_code (pass2_window_code),
    .pass2_base_row    (pass2_base_row),
    .pass2_first_entry (pass2_first_entry),
    .pass2_blocks      (pass2_blocks),
    .pass2_next        (pass2_next),
    .pass2_row_valid   (pass2_row_valid),
    .pass2_row         (pass2_row),
    .clear_valid       (clear_valid),
    .clear_entry       (clear_entry)
  );

  // timing sums and the shared cordic
  logic        om_request_valid;
  logic        om_request_ready;
  logic [25:0] om_request_re;
  logic [25:0] om_request_im;
  logic [5:0]  om_request_entry;
  logic        om_request_first;

  om_estimator u_om_estimator (
    .clk                  (clk_core_root),
    .reset_n              (core_reset_n),
    .om_word_valid        (om_word_valid),
    .om_word_data         (om_word_data),
    .om_word_first        (om_word_first),
    .om_word_last         (om_word_last),
    .om_burst_blocks      (om_burst_blocks),
    .om_burst_block_code  (om_burst_block_code),
    .om_burst_first_entry (om_burst_first_entry),
    .om_abandon           (om_abandon),
    .om_queue_count       (om_queue_count),
    .om_request_valid     (om_request_valid),
    .om_request_ready     (om_request_ready),
    .om_request_re        (om_request_re),
    .om_request_im        (om_request_im),
    .om_request_entry     (om_request_entry),
    .om_request_first     (om_request_first)
  );

  logic        vv_request_valid;
  logic        vv_request_ready;
  logic [23:0] vv_request_re;
  logic [23:0] vv_request_im;
  logic [5:0]  vv_request_entry;
  logic        vv_request_first;
  logic        vv_request_psk8;
  logic        result_valid;
  logic [15:0] result_angle;
  logic        result_phase;
  logic [5:0]  result_entry;
  logic        result_first;
  logic        result_psk8;

  cordic_vector u_cordic_vector (
    .clk              (clk_core_root),
    .reset_n          (core_reset_n),
    .om_request_valid (om_request_valid),
    .om_request_ready (om_request_ready),
    .om_request_re    (om_request_re),
    .om_request_im    (om_request_im),
    .om_request_entry (om_request_entry),
    .om_request_first (om_request_first),
    .vv_request_valid (vv_request_valid),
    .vv_request_ready (vv_request_ready),
    .vv_request_re    (vv_request_re),
    .vv_request_im    (vv_request_im),
    .vv_request_entry (vv_request_entry),
    .vv_request_first (vv_request_first),
    .vv_request_psk8  (vv_request_psk8),
    .result_valid     (result_valid),
    .result_angle     (result_angle),
    .result_phase     (result_phase),
    .result_entry     (result_entry),
    .result_first     (result_first),
    .result_psk8      (result_psk8)
  );

  // estimate table and smoother
  logic [1:0]  smooth_request_valid;
  logic [1:0]  smooth_request_phase;
  logic [11:0] smooth_request_first_entry;
  logic [11:0] smooth_request_block;
  logic [11:0] smooth_request_blocks;
  logic [3:0]  smooth_request_window_code;
  logic [1:0]  smooth_done;
  logic [17:0] smooth_timing;
  logic [15:0] smooth_phase;

  estimate_table u_estimate_table (
    .clk                        (clk_core_root),
    .reset_n                    (core_reset_n),
    .clear_valid                (clear_valid),
    .clear_entry                (clear_entry),
    .result_valid               (result_valid),
    .result_angle               (result_angle),
    .result_phase               (result_phase),
    .result_entry               (result_entry),
    .result_first               (result_first),
    .result_psk8                (result_psk8),
    .smooth_request_valid       (smooth_request_valid),
    .smooth_request_phase       (smooth_request_phase),
    .smooth_request_first_entry (smooth_request_first_entry),
    .smooth_request_block       (smooth_request_block),
    .smooth_request_blocks      (smooth_request_blocks),
    .smooth_request_window_code (smooth_request_window_code),
    .smooth_done                (smooth_done),
    .smooth_timing              (smooth_timing),
    .smooth_phase               (smooth_phase)
  );

  // replay
  // with one lane the pass-2 flag rides on top of the pass-1 tag, so the lane's tag is wider
  localparam int LANE1_TAG_WIDTH = (LANES == 2) ? 9 : 33;

  logic                       lane1_valid;
  logic [127:0]               lane1_words;
  logic [2:0]                 lane1_offset;
  logic [3:0]                 lane1_zero;
  logic [9:0]                 lane1_mu;
  logic [LANE1_TAG_WIDTH-1:0] lane1_tag;
  logic                       lane2_valid;
  logic [127:0]               lane2_words;
  logic [2:0]                 lane2_offset;
  logic [3:0]                 lane2_zero;
  logic [9:0]                 lane2_mu;
  logic [31:0]                lane2_tag;
  logic                       vv_block_issue;
  logic                       vv_room;
  logic                       symbol_taken;
  logic                       record_room;
  logic                       record_push;
  logic [62:0]                record_data;

  replay_control #(
    .LANES (LANES)
  ) u_replay_control (
    .clk                        (clk_core_root),
    .reset_n                    (core_reset_n),
    .scan_en                    (scan_en),
    .row_write_valid            (row_write_valid),
    .row_write_row              (row_write_row),
    .row_write_bank_enable      (row_write_bank_enable),
    .row_write_data             (row_write_data),
    .pass1_valid                (pass1_valid),
    .pass1_abandoned            (pass1_abandoned),
    .pass1_id                   (pass1_id),
    .pass1_length               (pass1_length),
    .pass1_kind                 (pass1_kind),
    .pass1_psk8                 (pass1_psk8),
    .pass1_block_code           (pass1_block_code),
    .pass1_window_code          (pass1_window_code),
    .pass1_base_row             (pass1_base_row),
    .pass1_first_entry          (pass1_first_entry),
    .pass1_blocks               (pass1_blocks),
    .pass1_next                 (pass1_next),
    .pass2_valid                (pass2_valid),
    .pass2_abandoned            (pass2_abandoned),
    .pass2_id                   (pass2_id),
    .pass2_length               (pass2_length),
    .pass2_kind                 (pass2_kind),
    .pass2_psk8                 (pass2_psk8),
    .pass2_block_code           (pass2_block_code),
    .pass2_window_code          (pass2_window_code),
    .pass2_base_row             (pass2_base_row),
    .pass2_first_entry          (pass2_first_entry),
    .pass2_blocks               (pass2_blocks),
    .pass2_next                 (pass2_next),
    .pass2_row_valid            (pass2_row_valid),
    .pass2_row                  (pass2_row),
    .sram_port0_enable          (buffer_port0_enable),
    .sram_port0_write           (buffer_port0_write),
    .sram_port0_mask            (buffer_port0_mask),
    .sram_port0_address         (buffer_port0_address),
    .sram_port0_write_data      (buffer_port0_write_data),
    .sram_port0_read_data       (buffer_port0_read_data),
    .sram_port1_enable          (buffer_port1_enable),
    .sram_port1_address         (buffer_port1_address),
    .sram_port1_read_data       (buffer_port1_read_data),
    .smooth_request_valid       (smooth_request_valid),
    .smooth_request_phase       (smooth_request_phase),
    .smooth_request_first_entry (smooth_request_first_entry),
    .smooth_request_block       (smooth_request_block),
    .smooth_request_blocks      (smooth_request_blocks),
    .smooth_request_window_code (smooth_request_window_code),
    .smooth_done                (smooth_done),
    .smooth_timing              (smooth_timing),
    .smooth_phase               (smooth_phase),
    .lane1_valid                (lane1_valid),
    .lane1_words                (lane1_words),
    .lane1_offset               (lane1_offset),
    .lane1_zero                 (lane1_zero),
    .lane1_mu                   (lane1_mu),
    .lane1_tag                  (lane1_tag),
    .lane2_valid                (lane2_valid),
    .lane2_words                (lane2_words),
    .lane2_offset               (lane2_offset),
    .lane2_zero                 (lane2_zero),
    .lane2_mu                   (lane2_mu),
    .lane2_tag                  (lane2_tag),
    .vv_block_issue             (vv_block_issue),
    .vv_room                    (vv_room),
    .symbol_taken               (symbol_taken),
    .record_room                (record_room),
    .record_push                (record_push),
    .record_data                (record_data)
  );

  // farrow lanes
  // both lanes carry the one-lane tag width, and synthesis removes the tag bits that lane 1 leaves unused
  logic         lane_valid     [LANES];
  logic [127:0] lane_words     [LANES];
  logic [2:0]   lane_offset    [LANES];
  logic [3:0]   lane_zero      [LANES];
  logic [9:0]   lane_mu        [LANES];
  logic [32:0]  lane_tag       [LANES];
  logic         farrow_valid   [LANES];
  logic [13:0]  farrow_i       [LANES];
  logic [13:0]  farrow_q       [LANES];
  logic [32:0]  farrow_tag     [LANES];

  assign lane_valid[0] = lane1_valid;
  assign lane_words[0] = lane1_words;
  assign lane_offset[0] = lane1_offset;
  assign lane_zero[0] = lane1_zero;
  assign lane_mu[0] = lane1_mu;
  assign lane_tag[0] = 33'(lane1_tag);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    farrow_lane #(
      .TAG_WIDTH (33)
    ) u_farrow_lane (
      .clk         (clk_core_root),
      .reset_n     (core_reset_n),
      .test_enable (scan_en),
      .in_valid    (lane_valid[lane]),
      .in_words    (lane_words[lane]),
      .in_offset   (lane_offset[lane]),
      .in_zero     (lane_zero[lane]),
      .in_mu       (lane_mu[lane]),
      .in_tag      (lane_tag[lane]),
      .out_valid   (farrow_valid[lane]),
      .out_i       (farrow_i[lane]),
      .out_q       (farrow_q[lane]),
      .out_tag     (farrow_tag[lane])
    );
  end

  logic        vv_in_valid;
  logic [8:0]  vv_in_tag;
  logic        derotator_in_valid;
  logic [13:0] derotator_in_i;
  logic [13:0] derotator_in_q;
  logic [31:0] derotator_in_tag;

  if (LANES == 2) begin : g_two_lanes
    assign lane_valid[1] = lane2_valid;
    assign lane_words[1] = lane2_words;
    assign lane_offset[1] = lane2_offset;
    assign lane_zero[1] = lane2_zero;
    assign lane_mu[1] = lane2_mu;
    assign lane_tag[1] = {1'b1, lane2_tag};
    assign vv_in_valid = farrow_valid[0];
    assign derotator_in_valid = farrow_valid[1];
    assign derotator_in_i = farrow_i[1];
    assign derotator_in_q = farrow_q[1];
    assign derotator_in_tag = farrow_tag[1][31:0];
  end else begin : g_one_lane
    // bit 32 of the tag marks a pass-2 symbol
    assign vv_in_valid = farrow_valid[0] && !farrow_tag[0][32];
    assign derotator_in_valid = farrow_valid[0] && farrow_tag[0][32];
    assign derotator_in_i = farrow_i[0];
    assign derotator_in_q = farrow_q[0];
    assign derotator_in_tag = farrow_tag[0][31:0];
  end

  assign vv_in_tag = farrow_tag[0][8:0];

  // phase estimate, derotation and output
  vv_estimator u_vv_estimator (
    .clk              (clk_core_root),
    .reset_n          (core_reset_n),
    .in_valid         (vv_in_valid),
    .in_i             (farrow_i[0]),
    .in_q             (farrow_q[0]),
    .in_block_last    (vv_in_tag[0]),
    .in_block_first   (vv_in_tag[7]),
    .in_entry         (vv_in_tag[6:1]),
    .in_psk8          (vv_in_tag[8]),
    .block_issue      (vv_block_issue),
    .vv_room          (vv_room),
    .vv_request_valid (vv_request_valid),
    .vv_request_ready (vv_request_ready),
    .vv_request_re    (vv_request_re),
    .vv_request_im    (vv_request_im),
    .vv_request_entry (vv_request_entry),
    .vv_request_first (vv_request_first),
    .vv_request_psk8  (vv_request_psk8)
  );

  logic        derotated_valid;
  logic [7:0]  derotated_i;
  logic [7:0]  derotated_q;
  logic [15:0] derotated_tag;

  derotator u_derotator (
    .clk       (clk_core_root),
    .reset_n   (core_reset_n),
    .in_valid  (derotator_in_valid),
    .in_i      (derotator_in_i),
    .in_q      (derotator_in_q),
    .in_phase  (derotator_in_tag[31:16]),
    .in_tag    (derotator_in_tag[15:0]),
    .out_valid (derotated_valid),
    .out_i     (derotated_i),
    .out_q     (derotated_q),
    .out_tag   (derotated_tag)
  );

  logic        result_push;
  logic [62:0] result_push_data;
  logic        result_write_full;
  logic        event_burst_done;
  logic        event_result_lost;

  symbol_output u_symbol_output (
    .clk               (clk_core_root),
    .reset_n           (core_reset_n),
    .in_valid          (derotated_valid),
    .in_i              (derotated_i),
    .in_q              (derotated_q),
    .in_tag            (derotated_tag),
    .sym_valid         (sym_valid),
    .sym_data          (sym_data),
    .sym_ready         (sym_ready),
    .symbol_taken      (symbol_taken),
    .record_push       (record_push),
    .record_data       (record_data),
    .record_room       (record_room),
    .result_push       (result_push),
    .result_data       (result_push_data),
    .result_full       (result_write_full),
    .event_burst_done  (event_burst_done),
    .event_result_lost (event_result_lost)
  );

  event_counters u_event_counters (
    .clk                 (clk_core_root),
    .reset_n             (core_reset_n),
    .event_burst_done    (event_burst_done),
    .event_burst_dropped (event_burst_dropped),
    .event_flushed       (event_flushed),
    .event_desc_late     (event_desc_late),
    .event_desc_invalid  (event_desc_invalid),
    .event_result_lost   (event_result_lost),
    .config_loaded       (config_loaded),
    .smp_ready           (smp_ready),
    .status_data         (core_status_data)
  );

  // per-burst results to the apb side
  logic        result_read_pop;
  logic        result_read_valid;
  logic [62:0] result_read_data;
  logic        result_read_full;
  logic [3:0]  result_read_level;
  logic [3:0]  result_write_level;

  result_fifo u_result_fifo (
    .write_clk     (clk_core_root),
    .write_reset_n (core_reset_n),
    .write_valid   (result_push),
    .write_data    (result_push_data),
    .write_full    (result_write_full),
    .write_level   (result_write_level),
    .read_clk      (clk_apb_root),
    .read_reset_n  (apb_reset_n),
    .read_pop      (result_read_pop),
    .read_valid    (result_read_valid),
    .read_data     (result_read_data),
    .read_full     (result_read_full),
    .read_level    (result_read_level)
  );

  // register file
  apb_regs u_apb_regs (
    .clk           (clk_apb_root),
    .reset_n       (apb_reset_n),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .core_reset_n  (core_reset_n),
    .config_data   (apb_config_data),
    .status_data   (apb_status_data),
    .status_loaded (status_loaded),
    .result_valid  (result_read_valid),
    .result_data   (result_read_data),
    .result_level  (result_read_level),
    .result_pop    (result_read_pop)
  );

  // scan test
  // the flow stitches the chains and connects scan_out to their last flops
  assign scan_out = '0;

endmodule
