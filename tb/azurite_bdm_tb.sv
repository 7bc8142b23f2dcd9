`timescale 1ns / 1ps

`ifndef BENCH_LANES
`define BENCH_LANES 1
`endif

module azurite_bdm_tb;

  localparam int LANES = `BENCH_LANES;

  localparam int MAX_LINES = 512;
  localparam int MAX_WORDS = 131072;
  localparam int MAX_SYMBOLS = 65536;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_MODE = 12'h008;
  localparam logic [11:0] ADDR_FRAME_LAST = 12'h00C;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_BURSTS_DONE = 12'h014;
  localparam logic [11:0] ADDR_BURSTS_DROPPED = 12'h018;
  localparam logic [11:0] ADDR_DESC_LATE = 12'h01C;
  localparam logic [11:0] ADDR_DESC_INVALID = 12'h020;
  localparam logic [11:0] ADDR_RESULTS_LOST = 12'h024;
  localparam logic [11:0] ADDR_RESULT0 = 12'h030;
  localparam logic [11:0] ADDR_RESULT1 = 12'h034;

  localparam logic [31:0] ID_VALUE = 32'h42444D01;
  localparam logic [31:0] CONTROL_RESET = 32'h1;
  localparam logic [31:0] MODE_RESET = 32'h110;
  localparam logic [31:0] FRAME_LAST_RESET = 32'hFFFFFF;

  localparam realtime FWD_PERIOD = 12.5;
  localparam realtime APB_PERIOD = 40.0;
  localparam realtime FWD_FIRST_EDGE = 3.3;
  localparam realtime APB_FIRST_EDGE = 13.7;
  localparam realtime CORE_RESET_NS = 160.0;
  localparam realtime SMP_RESET_NS = 94.2;
  localparam realtime APB_RESET_NS = 160.0;
  localparam realtime FWD_RESET_NS = 50.0;
  localparam realtime CONFIG_SETTLE_NS = 1000.0;
  localparam realtime STATUS_AGE_NS = 1200.0;
  localparam realtime RESULT_POLL_NS = 500.0;
  localparam realtime QUIET_NS = 40000.0;
  localparam realtime STALL_NS = 100000.0;
  localparam realtime PROGRESS_LIMIT_NS = 150000.0;
  localparam int HANDSHAKE_CYCLES = 16;
  localparam int MEASURE_SKIP = 10;

  // four rows of jitter in the words held between the two halves of the workload
  localparam int HELD_WORDS_MARGIN = 16;

  localparam int STATE_PENDING = 0;
  localparam int STATE_DELIVERING = 1;
  localparam int STATE_DELIVERED = 2;
  localparam int STATE_MISSING = 3;
  localparam int STATE_EXCUSED = 4;

  // ports
  logic        clk_core = 1'b0;
  logic        clk_smp = 1'b0;
  logic        clk_fwd = 1'b0;
  logic        clk_apb = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_smp_n = 1'b0;
  logic        rst_fwd_n = 1'b0;
  logic        apb_presetn = 1'b0;
  logic        smp_valid = 1'b0;
  logic        smp_sync = 1'b0;
  logic [31:0] smp_data = '0;
  logic [67:0] fwd_in = '0;
  logic [67:0] fwd_out;
  logic        sym_valid;
  logic [31:0] sym_data;
  logic        sym_ready = 1'b1;
  logic        desc_valid = 1'b0;
  logic [63:0] desc_data = '0;
  logic        desc_ready;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = '0;
  logic [2:0]  apb_pprot = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  azurite_bdm dut (
    .clk_core    (clk_core),
    .clk_smp     (clk_smp),
    .clk_fwd     (clk_fwd),
    .clk_apb     (clk_apb),
    .scan_clk    (scan_clk),
    .rst_core_n  (rst_core_n),
    .rst_smp_n   (rst_smp_n),
    .rst_fwd_n   (rst_fwd_n),
    .apb_presetn (apb_presetn),
    .smp_valid   (smp_valid),
    .smp_sync    (smp_sync),
    .smp_data    (smp_data),
    .fwd_in      (fwd_in),
    .fwd_out     (fwd_out),
    .sym_valid   (sym_valid),
    .sym_data    (sym_data),
    .sym_ready   (sym_ready),
    .desc_valid  (desc_valid),
    .desc_data   (desc_data),
    .desc_ready  (desc_ready),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // run selection
  string test_name = "";
  string case_dir = "";
  bit is_workload = 1'b0;
  bit is_short_bursts = 1'b0;
  bit is_backpressure = 1'b0;
  bit is_long_blocks = 1'b0;
  bit is_latency = 1'b0;
  bit is_config = 1'b0;
  bit reset_core_kind = 1'b0;
  bit reset_smp_kind = 1'b0;
  bit reset_apb_kind = 1'b0;
  bit reset_fwd_kind = 1'b0;
  bit reset_all_kind = 1'b0;
  bit failed = 1'b0;

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s at %0.3f ns: %s", test_name, $realtime, reason);
      $finish;
    end
    // the simulation ends with this time step, so the caller must not go on
    #1000000;
  endtask

  // clocks
  realtime core_period = 11.764;
  realtime smp_period = 23.528;
  longint core_edges = 0;
  longint smp_edges = 0;
  longint fwd_edges = 0;
  longint apb_edges = 0;
  realtime last_core_edge = 0.0;
  realtime last_smp_edge = 0.0;
  realtime last_fwd_edge = 0.0;
  realtime last_apb_edge = 0.0;

  initial begin
    real period_argument;
    period_argument = 11.764;
    if ($value$plusargs("period_ns=%f", period_argument)) begin
      core_period = period_argument;
    end
    smp_period = 2.0 * core_period;
    forever begin
      #(core_period / 2.0);
      clk_core = 1'b1;
      core_edges++;
      last_core_edge = $realtime;
      if (!clk_smp) begin
        clk_smp = 1'b1;
        smp_edges++;
        last_smp_edge = $realtime;
      end else begin
        clk_smp = 1'b0;
      end
      #(core_period / 2.0);
      clk_core = 1'b0;
    end
  end

  initial begin
    #(FWD_FIRST_EDGE);
    forever begin
      clk_fwd = 1'b1;
      fwd_edges++;
      last_fwd_edge = $realtime;
      #(FWD_PERIOD / 2.0);
      clk_fwd = 1'b0;
      #(FWD_PERIOD / 2.0);
    end
  end

  initial begin
    #(APB_FIRST_EDGE);
    forever begin
      clk_apb = 1'b1;
      apb_edges++;
      last_apb_edge = $realtime;
      #(APB_PERIOD / 2.0);
      clk_apb = 1'b0;
      #(APB_PERIOD / 2.0);
    end
  end

  // drive points a little after the clock edge
  function automatic bit at_drive_point(input realtime last_edge);
    realtime offset;
    offset = $realtime - last_edge;
    return offset > 0.5 && offset < 2.5;
  endfunction

  task automatic core_drive_point();
    @(posedge clk_core);
    #1;
  endtask

  task automatic smp_drive_point();
    @(posedge clk_smp);
    #1;
  endtask

  task automatic apb_drive_point();
    @(posedge clk_apb);
    #1;
  endtask

  task automatic fwd_drive_point();
    @(posedge clk_fwd);
    #1;
  endtask

  // a release is moved off its clock edge so that the bench knows on which side of the edge it fell
  task automatic clear_of_edge(input realtime last_edge, input realtime period);
    realtime phase;
    phase = $realtime - last_edge;
    if (phase < 0.3 || phase > period - 0.3) begin
      #0.6;
    end
  endtask

  // case files
  logic [127:0] line_word [MAX_LINES];
  logic [31:0] sample_word [MAX_WORDS];
  logic [31:0] symbol_word [MAX_SYMBOLS];
  logic [63:0] result_word [MAX_LINES];
  logic [31:0] frame_word [1];

  int line_count = 0;
  int line_start [MAX_LINES];
  int line_length [MAX_LINES];
  int line_id [MAX_LINES];
  int line_outcome [MAX_LINES];
  bit line_late [MAX_LINES];
  bit line_streamed [MAX_LINES];
  int line_argument [MAX_LINES];
  logic [31:0] line_mode [MAX_LINES];
  int line_sample_base [MAX_LINES];
  int line_symbol_base [MAX_LINES];
  int line_result_index [MAX_LINES];
  bit line_is_reset [MAX_LINES];
  longint line_symbols_before [MAX_LINES];
  int line_bursts_before [MAX_LINES];
  int line_wait_episodes [MAX_LINES];
  int line_frame [MAX_LINES];

  int expected_lines [MAX_LINES];
  int expected_count = 0;
  int total_words = 0;
  int total_symbols = 0;
  logic [31:0] frame_last = FRAME_LAST_RESET;
  int frame_length = 32'h1000000;
  int episode_count = 0;
  int episode_last_line [MAX_LINES];
  int episode_slot [MAX_LINES];

  function automatic int count_entries(input string path);
    int fd;
    int count;
    int position;
    int character;
    string text;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return -1;
    end
    count = 0;
    while ($fgets(text, fd) > 0) begin
      position = 0;
      while (position < text.len() && (text.getc(position) == " " || text.getc(position) == "\t")) begin
        position++;
      end
      if (position < text.len()) begin
        character = int'(text.getc(position));
        if ((character >= "0" && character <= "9") || (character >= "a" && character <= "f") ||
            (character >= "A" && character <= "F")) begin
          count++;
        end
      end
    end
    $fclose(fd);
    return count;
  endfunction

  task automatic load_cases();
    string path;
    int entries;
    int symbol_entries;
    int sample_entries;
    int result_entries;
    logic [127:0] entry;
    logic [31:0] first_symbol;
    logic [31:0] last_symbol;

    path = {case_dir, "/", test_name, "/bursts.mem"};
    entries = count_entries(path);
    if (entries < 0) fail({"cannot open ", path});
    if (entries == 0) fail({"no descriptors in ", path});
    if (entries > MAX_LINES) fail($sformatf("%s has %0d lines, more than %0d", path, entries, MAX_LINES));
    $readmemh(path, line_word);
    line_count = entries;

    path = {case_dir, "/", test_name, "/frame.mem"};
    if (count_entries(path) != 1) fail({"frame.mem must hold one line: ", path});
    $readmemh(path, frame_word);
    frame_last = frame_word[0];
    if (frame_last > 32'hFFFFFF) fail($sformatf("FRAME_LAST %h has more than 24 bits", frame_last));
    frame_length = int'(frame_last) + 1;

    for (int line = 0; line < line_count; line++) begin
      entry = line_word[line];
      if (entry[127:96] != '0 || entry[79:74] != '0) begin
        fail($sformatf("bursts.mem line %0d has reserved bits set: %h", line, entry));
      end
      line_start[line] = int'(entry[36:13]);
      line_length[line] = int'(entry[47:37]);
      line_id[line] = int'(entry[12:0]);
      line_mode[line] = {22'd0, entry[68:67], 2'd0, entry[66:65], 3'd0, entry[64]};
      line_outcome[line] = int'({entry[73], entry[70:69]});
      if (line_outcome[line] > 4) fail($sformatf("bursts.mem line %0d has outcome %0d", line, line_outcome[line]));
      if (line_outcome[line] == 4 && !entry[72]) begin
        fail($sformatf("bursts.mem line %0d drops a burst that is not streamed", line));
      end
      line_late[line] = entry[71];
      line_streamed[line] = entry[72];
      line_argument[line] = int'(entry[95:80]);
      if (entry[66:65] == 2'd3) fail($sformatf("bursts.mem line %0d asks for BLOCK 3", line));
      line_sample_base[line] = total_words;
      if (line_streamed[line]) total_words += 2 * line_length[line];
      line_result_index[line] = -1;
      line_symbol_base[line] = total_symbols;
      if (line_outcome[line] == 0 || line_outcome[line] == 3) begin
        if (line_length[line] < 1 || line_length[line] > 1024) begin
          fail($sformatf("bursts.mem line %0d expects symbols of a burst of length %0d", line, line_length[line]));
        end
        line_result_index[line] = expected_count;
        expected_lines[expected_count] = line;
        expected_count++;
        total_symbols += line_length[line];
      end

      // the run argument
      line_is_reset[line] = 1'b0;
      line_wait_episodes[line] = episode_count;
      if (line_argument[line] != 0 && reset_all_kind) begin
        if (line_argument[line] > 2 + HANDSHAKE_CYCLES) begin
          fail($sformatf("bursts.mem line %0d asks for reset position %0d", line, line_argument[line]));
        end
        episode_last_line[episode_count] = line - 1;
        episode_slot[episode_count] = line_argument[line] - 1;
        episode_count++;
        line_wait_episodes[line] = episode_count;
      end else if (line_argument[line] != 0 && (reset_core_kind || reset_smp_kind || reset_apb_kind ||
                                                 reset_fwd_kind || is_config || is_backpressure ||
                                                 is_long_blocks)) begin
        if (!line_streamed[line] || line_argument[line] >= 2 * line_length[line]) begin
          fail($sformatf("bursts.mem line %0d acts at word %0d, which is not streamed", line, line_argument[line]));
        end
        if (!is_config && !is_backpressure && !is_long_blocks) begin
          line_is_reset[line] = 1'b1;
          episode_last_line[episode_count] = line;
          episode_count++;
        end
      end
      line_frame[line] = (reset_smp_kind || reset_all_kind) ? line_wait_episodes[line] : 0;
    end
    if (total_words > MAX_WORDS || total_symbols > MAX_SYMBOLS) fail("the case is larger than the bench's memories");

    path = {case_dir, "/", test_name, "/samples.mem"};
    sample_entries = count_entries(path);
    if (sample_entries != total_words) begin
      fail($sformatf("%s holds %0d words, the descriptors stream %0d", path, sample_entries, total_words));
    end
    if (total_words > 0) $readmemh(path, sample_word);

    path = {case_dir, "/", test_name, "/symbols.mem"};
    symbol_entries = count_entries(path);
    if (symbol_entries != total_symbols) begin
      fail($sformatf("%s holds %0d symbols, the descriptors expect %0d", path, symbol_entries, total_symbols));
    end
    if (total_symbols > 0) $readmemh(path, symbol_word);

    path = {case_dir, "/", test_name, "/results.mem"};
    result_entries = count_entries(path);
    if (result_entries != expected_count) begin
      fail($sformatf("%s holds %0d records, the descriptors expect %0d", path, result_entries, expected_count));
    end
    if (expected_count > 0) $readmemh(path, result_word);

    // the expected tags must agree with the descriptors
    for (int index = 0; index < expected_count; index++) begin
      int line;
      line = expected_lines[index];
      first_symbol = symbol_word[line_symbol_base[line]];
      last_symbol = symbol_word[line_symbol_base[line] + line_length[line] - 1];
      if (int'(first_symbol[28:16]) != line_id[line] || !first_symbol[29] || !last_symbol[30] ||
          first_symbol[31] != line_mode[line][0]) begin
        fail($sformatf("symbols.mem disagrees with the descriptor of line %0d: first %h last %h", line,
                       first_symbol, last_symbol));
      end
    end

    if ((reset_core_kind || reset_smp_kind || reset_apb_kind || reset_all_kind) && episode_count == 0) begin
      fail("the case marks no burst at which a reset is applied");
    end
    if ((is_workload || is_short_bursts) && expected_count < 2 * MEASURE_SKIP) begin
      fail($sformatf("the case needs at least %0d bursts to measure throughput", 2 * MEASURE_SKIP));
    end
  endtask

  // bench state
  bit setup_done = 1'b0;
  bit sender_done = 1'b0;
  bit monitors_on = 1'b0;
  realtime last_progress = 0.0;

  logic [31:0] control_value = CONTROL_RESET;
  logic [31:0] mode_value = MODE_RESET;
  logic [31:0] frame_last_value = FRAME_LAST_RESET;
  realtime last_config_write = -1.0e9;

  int line_state [MAX_LINES];
  int line_received [MAX_LINES];
  realtime line_transfer_time [MAX_LINES];
  realtime line_done_time [MAX_LINES];
  realtime line_first_taken [MAX_LINES];
  realtime line_last_taken [MAX_LINES];
  realtime line_first_symbol_time [MAX_LINES];
  bit line_sent [MAX_LINES];

  int episodes_triggered = 0;
  int episodes_asserted = 0;
  int episodes_done = 0;
  int smp_episodes = 0;
  int last_core_reset_line = -1;
  bit word_reached [MAX_LINES];

  // apb requester
  bit apb_lock = 1'b0;
  longint apb_edges_at_release = 0;

  task automatic apb_acquire();
    while (apb_lock) @(posedge clk_apb);
    apb_lock = 1'b1;
  endtask

  task automatic apb_release();
    apb_lock = 1'b0;
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            input logic [3:0] strobe, output logic [31:0] read_data, output bit error);
    longint setup_edge;
    int wait_states;
    if (!at_drive_point(last_apb_edge)) apb_drive_point();
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? write_data : $urandom;
    apb_pstrb = write ? strobe : 4'b0000;
    apb_pprot = 3'($urandom);
    @(posedge clk_apb);
    setup_edge = apb_edges - apb_edges_at_release;
    #1;
    apb_penable = 1'b1;
    wait_states = 0;
    forever begin
      @(posedge clk_apb);
      if (apb_pready) break;
      wait_states++;
      if (setup_edge >= 3 || wait_states > 2) begin
        fail($sformatf("%0d wait states on an APB access to %h set up at clk_apb edge %0d after apb_presetn",
                       wait_states, address, setup_edge));
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_paddr = 12'($urandom);
    apb_pwdata = $urandom;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
    bit error;
    apb_access(1'b0, address, '0, 4'b0000, value, error);
    if (error) fail($sformatf("APB read of %h completed with an error", address));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit error;
    apb_access(1'b1, address, value, 4'b1111, unused, error);
    if (error) fail($sformatf("APB write of %h to %h completed with an error", value, address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    apb_read(address, value);
    if (value !== expected) fail($sformatf("%s reads %h, expected %h", name, value, expected));
  endtask

  task automatic apb_expect_error(input bit write, input logic [11:0] address, input logic [31:0] value,
                                  input logic [3:0] strobe, input string name);
    logic [31:0] read_data;
    bit error;
    apb_access(write, address, value, strobe, read_data, error);
    if (!error) fail($sformatf("%s completed without apb_pslverr", name));
  endtask

  task automatic write_control(input logic [31:0] value);
    apb_write(ADDR_CONTROL, value);
    control_value = value;
    last_config_write = $realtime;
  endtask

  task automatic write_mode(input logic [31:0] value);
    apb_write(ADDR_MODE, value);
    mode_value = value;
    last_config_write = $realtime;
  endtask

  task automatic write_frame_last(input logic [31:0] value);
    apb_write(ADDR_FRAME_LAST, value);
    frame_last_value = value;
    last_config_write = $realtime;
  endtask

  task automatic check_configuration(input string when);
    apb_expect(ADDR_CONTROL, control_value, {"CONTROL ", when});
    apb_expect(ADDR_MODE, mode_value, {"MODE ", when});
    apb_expect(ADDR_FRAME_LAST, frame_last_value, {"FRAME_LAST ", when});
  endtask

  task automatic wait_core_ready(input string when);
    logic [31:0] status;
    realtime deadline;
    deadline = $realtime + 20000.0;
    forever begin
      apb_read(ADDR_STATUS, status);
      if (status[0]) break;
      if ($realtime > deadline) fail({"STATUS.CORE_READY did not rise within 20 us ", when});
      #500;
    end
  endtask

  // forward-link pass-through
  logic [67:0] fwd_history [4];
  int fwd_zero_edges = 0;
  bit fwd_grace = 1'b0;
  longint fwd_checked = 0;

  initial begin
    forever begin
      fwd_drive_point();
      fwd_in = {4'($urandom), $urandom, $urandom};
    end
  end

  initial begin
    logic [67:0] sampled_in;
    logic [67:0] sampled_out;
    logic [67:0] expected;
    for (int index = 0; index < 4; index++) fwd_history[index] = '0;
    forever begin
      @(posedge clk_fwd);
      sampled_in = fwd_in;
      sampled_out = fwd_out;
      expected = fwd_history[2'(fwd_edges - 2)];
      if (fwd_edges > 2) begin
        if (!rst_fwd_n) begin
          if (sampled_out !== '0) fail($sformatf("fwd_out is %h while rst_fwd_n is asserted", sampled_out));
          fwd_zero_edges = 4;
          fwd_grace = 1'b1;
        end else if (fwd_zero_edges > 0) begin
          if (sampled_out !== '0) fail($sformatf("fwd_out is %h within four edges of the end of rst_fwd_n", sampled_out));
          fwd_zero_edges--;
        end else if (fwd_grace) begin
          if (sampled_out !== '0 && sampled_out !== expected) begin
            fail($sformatf("fwd_out is %h after rst_fwd_n, expected 0 or %h", sampled_out, expected));
          end
          fwd_grace = 1'b0;
        end else begin
          if (sampled_out !== expected) begin
            fail($sformatf("fwd_out is %h, expected fwd_in of two edges earlier %h", sampled_out, expected));
          end
          fwd_checked++;
        end
      end
      fwd_history[2'(fwd_edges)] = sampled_in;
    end
  end

  // apb reset monitor
  initial begin
    forever begin
      @(posedge clk_apb);
      if (!apb_presetn && apb_edges > 2 && apb_pready) fail("apb_pready is high while apb_presetn is asserted");
    end
  end

  // descriptor port monitor
  int core_reset_edges = 0;
  int core_release_edges = 99;
  realtime smp_reset_effective = 1.0e18;
  realtime smp_release_time = -1.0e18;
  int smp_reset_edges = 0;

  initial begin
    forever begin
      @(posedge clk_smp);
      if (!rst_smp_n) begin
        smp_reset_edges++;
        if (smp_reset_edges == 4) smp_reset_effective = $realtime;
      end else begin
        smp_reset_edges = 0;
      end
    end
  end

  // desc_ready is low from the fourth clk_smp edge of the reset until two clk_smp edges after its release
  function automatic bit smp_side_in_reset();
    if ($realtime < smp_reset_effective + 0.5) return 1'b0;
    return !rst_smp_n || $realtime <= smp_release_time + 2.0 * smp_period + 0.5;
  endfunction

  initial begin
    forever begin
      @(posedge clk_core);
      if (!rst_core_n) begin
        core_reset_edges++;
        core_release_edges = 0;
      end else begin
        core_reset_edges = 0;
        if (core_release_edges < 99) core_release_edges++;
      end
      if (monitors_on) begin
        if ((core_reset_edges >= 5 || (rst_core_n && core_release_edges <= 2)) && desc_ready) begin
          fail("desc_ready is high while the core is in reset");
        end
        if (smp_side_in_reset() && desc_ready) fail("desc_ready is high while the sample domain is in reset");
        if ((core_reset_edges >= 5 || (rst_core_n && core_release_edges <= 2)) && sym_valid) begin
          fail("sym_valid is high while the core is in reset");
        end
      end
    end
  end

`ifdef LANE_IDLE_CHECK
  // lane clocks while idle
  // No port shows a lane clock that runs while idle, so this check watches the two lane gates inside the design,
  // and it is built only with LANE_IDLE_CHECK because the sign-off bench keeps to the ports. A burst is replayed
  // only once its capture is complete, so neither gated lane clock may rise from the last symbol of the newest
  // captured burst until the last word of the next burst is sent.
  int captured_line = -1;
  bit lane_idle = 1'b0;
  int idle_gaps = 0;
  longint idle_cycles = 0;

  function automatic bit lane_idle_checked();
    return lane_idle && rst_core_n && episodes_done == episodes_triggered;
  endfunction

  task automatic open_lane_idle(input int line);
    if (line != captured_line || !rst_core_n || episodes_done != episodes_triggered) return;
    lane_idle = 1'b1;
    idle_gaps++;
  endtask

  initial begin
    forever begin
      @(posedge dut.u_replay_control.g_lane[0].u_clock_gate.gated_clk);
      if (lane_idle_checked()) fail("the address pipeline's lane clock rose while the lane was idle");
    end
  end

  initial begin
    forever begin
      @(posedge dut.g_lane[0].u_farrow_lane.u_clock_gate.gated_clk);
      if (lane_idle_checked()) fail("the Farrow lane clock rose while the lane was idle");
    end
  end

  initial begin
    forever begin
      @(posedge clk_core);
      if (lane_idle_checked()) idle_cycles++;
    end
  end
`endif

  // symbol port checker
  int expected_pointer = 0;
  int current_line = -1;
  int delivered_bursts = 0;
  int result_queue [$];
  realtime results_excused_until = -1.0;
  int results_checked = 0;
  bit hold_pending = 1'b0;
  logic [31:0] hold_data = '0;
  longint symbols_received = 0;

  function automatic string line_name(input int line);
    return $sformatf("burst %0d (line %0d, id %0d, %0d symbols)", line_result_index[line], line, line_id[line],
                     line_length[line]);
  endfunction

  // the first symbol of a burst that must be dropped, with no expected burst of the same id still to come
  function automatic int dropped_line_of(input logic [31:0] word);
    logic [31:0] expected;
    if (!word[29]) return -1;
    for (int index = expected_pointer; index < expected_count; index++) begin
      expected = symbol_word[line_symbol_base[expected_lines[index]]];
      if (word[31:16] == expected[31:16]) return -1;
    end
    for (int line = 0; line < line_count; line++) begin
      if (line_outcome[line] == 4 && line_sent[line] && int'(word[28:16]) == line_id[line]) return line;
    end
    return -1;
  endfunction

  task automatic take_symbol(input logic [31:0] word);
    int line;
    logic [31:0] expected;
    if (current_line < 0) begin
      line = dropped_line_of(word);
      if (line >= 0) fail($sformatf("line %0d (id %0d) must be dropped, but its first symbol %h arrived", line,
                                    line_id[line], word));
      forever begin
        if (expected_pointer >= expected_count) fail($sformatf("symbol %h arrived after every expected burst", word));
        line = expected_lines[expected_pointer];
        expected = symbol_word[line_symbol_base[line]];
        if (word[31:16] == expected[31:16]) break;
        if (line_outcome[line] == 3) begin
          line_state[line] = STATE_MISSING;
          expected_pointer++;
        end else begin
          fail($sformatf("expected the first symbol of %s, tags %h, got %h", line_name(line), expected[31:16], word));
        end
      end
      current_line = line;
      line_first_symbol_time[line] = $realtime;
      line_state[line] = STATE_DELIVERING;
      line_received[line] = 0;
    end
    line = current_line;
    expected = symbol_word[line_symbol_base[line] + line_received[line]];
    if (word !== expected) begin
      fail($sformatf("%s symbol %0d is %h, expected %h", line_name(line), line_received[line], word, expected));
    end
    line_received[line]++;
    symbols_received++;
    last_progress = $realtime;
    if (line_received[line] == line_length[line]) begin
      line_state[line] = STATE_DELIVERED;
      line_done_time[line] = $realtime;
      delivered_bursts++;
      result_queue.push_back(line);
      expected_pointer++;
      current_line = -1;
`ifdef LANE_IDLE_CHECK
      open_lane_idle(line);
`endif
    end
  endtask

  // a core reset clears every burst whose descriptor went in before it, which outcome 3 allows
  task automatic excuse_bursts_up_to(input int last_line);
    int line;
    if (current_line >= 0) begin
      if (line_outcome[current_line] == 0) begin
        fail($sformatf("%s was cut by rst_core_n after %0d symbols", line_name(current_line),
                       line_received[current_line]));
      end
      line_state[current_line] = STATE_EXCUSED;
      current_line = -1;
    end
    while (expected_pointer < expected_count && expected_lines[expected_pointer] <= last_line) begin
      line = expected_lines[expected_pointer];
      if (line_outcome[line] == 0) fail($sformatf("%s was not delivered before rst_core_n", line_name(line)));
      line_state[line] = STATE_EXCUSED;
      expected_pointer++;
    end
  endtask

  initial begin
    logic sampled_valid;
    logic sampled_ready;
    logic [31:0] sampled_data;
    forever begin
      @(posedge clk_core);
      sampled_valid = sym_valid;
      sampled_ready = sym_ready;
      sampled_data = sym_data;
      if (monitors_on) begin
        if (hold_pending && rst_core_n && core_release_edges > 2) begin
          if (!sampled_valid) fail($sformatf("sym_valid fell without a transfer of %h", hold_data));
          if (sampled_data !== hold_data) fail($sformatf("sym_data changed from %h to %h before its transfer",
                                                         hold_data, sampled_data));
        end
        if (sampled_valid && sampled_ready) take_symbol(sampled_data);
        hold_pending = sampled_valid && !sampled_ready;
        hold_data = sampled_data;
      end
    end
  end

  // descriptor requester
  task automatic send_descriptor(input int line);
    if (!at_drive_point(last_core_edge)) core_drive_point();
    desc_valid = 1'b1;
    desc_data = line_word[line][63:0];
    forever begin
      @(posedge clk_core);
      if (desc_ready) break;
    end
    line_transfer_time[line] = $realtime;
    line_sent[line] = 1'b1;
    last_progress = $realtime;
    #1;
    desc_valid = 1'b0;
    desc_data = {$urandom, $urandom};
  endtask

  // sample stream
  bit frame_request = 1'b0;
  bit frame_running = 1'b0;
  bit time_known = 1'b0;
  int word_time = 0;
  int stream_next = 0;
  bit insert_gaps = 1'b0;
  realtime stall_until = -1.0;
  logic [31:0] filler = 32'h1;

  function automatic logic [31:0] next_filler();
    filler = {filler[30:0], filler[31] ^ filler[21] ^ filler[1] ^ filler[0]};
    return filler;
  endfunction

  function automatic int next_streamed_line(input int from, input int frame);
    for (int line = from; line < line_count; line++) begin
      if (line_streamed[line] && line_length[line] > 0) return line_frame[line] == frame ? line : -1;
    end
    return -1;
  endfunction

  function automatic int modulo(input longint value, input int modulus);
    longint remainder;
    remainder = value % longint'(modulus);
    if (remainder < 0) remainder += longint'(modulus);
    return int'(remainder);
  endfunction

  // the episode of a reset line starts here, and runs beside the stream
  task automatic trigger_reset();
    int episode;
    episode = episodes_triggered;
    episodes_triggered++;
    fork
      reset_episode(episode);
    join_none
  endtask

  initial begin
    longint frame_word_count;
    longint cursor;
    longint burst_start;
    int line;
    int word_index;
    int offset;
    int frame;
    bit previous_reset;
    smp_valid = 1'b0;
    smp_sync = 1'b0;
    smp_data = '0;
    wait (setup_done);
    previous_reset = 1'b0;
    forever begin

      // idle until a frame is asked for, with one word in the first cycle after a reset
      while (!(frame_request && episodes_done == episodes_triggered)) begin
        smp_drive_point();
        smp_sync = 1'b0;
        smp_valid = rst_smp_n && previous_reset;
        smp_data = next_filler();
        previous_reset = !rst_smp_n;
      end
      frame_request = 1'b0;
      frame_running = 1'b1;
      frame = smp_episodes;
      frame_word_count = 0;
      cursor = 0;
      line = next_streamed_line(stream_next, frame);
      word_index = 0;
      burst_start = 0;
      if (line >= 0) begin
        offset = modulo(longint'(line_start[line]) - cursor, frame_length);
        if (offset > frame_length / 2 && frame_length > 65536) begin
          fail($sformatf("line %0d starts at %0d, more than half a frame after the previous burst", line,
                         line_start[line]));
        end
        burst_start = cursor + longint'(offset);
      end

      // one frame, until a sample-domain reset
      forever begin
        smp_drive_point();
        if (!rst_smp_n) begin
          frame_running = 1'b0;
          time_known = 1'b0;
          smp_valid = 1'b0;
          smp_sync = 1'b0;
          smp_data = next_filler();
          previous_reset = 1'b1;
          if (line >= 0) stream_next = word_index > 0 ? line + 1 : line;
          break;
        end
        if (insert_gaps && $urandom_range(0, 7) == 0) begin
          smp_valid = 1'b0;
          smp_sync = 1'b0;
          smp_data = $urandom;
          continue;
        end
        word_time = modulo(frame_word_count, frame_length);
        time_known = 1'b1;
        smp_valid = 1'b1;
        smp_sync = word_time == 0;
        if (line >= 0 && frame_word_count >= burst_start) begin
          if (line_argument[line] != 0 && word_index == line_argument[line]) begin
            if (line_is_reset[line]) begin
              if (!line_sent[line]) fail($sformatf("the reset word of line %0d came before its descriptor", line));
              trigger_reset();
            end
            if (is_backpressure || is_long_blocks) stall_until = $realtime + STALL_NS;
            word_reached[line] = 1'b1;
          end
          if (word_index == 0) begin
            line_first_taken[line] = $realtime - 1.0 + smp_period;
            line_symbols_before[line] = symbols_received;
            line_bursts_before[line] = delivered_bursts;
          end
          smp_data = sample_word[line_sample_base[line] + word_index];
          last_progress = $realtime;
          word_index++;
          if (word_index == 2 * line_length[line]) begin
            line_last_taken[line] = $realtime - 1.0 + smp_period;
`ifdef LANE_IDLE_CHECK
            captured_line = line;
            lane_idle = 1'b0;
`endif
            cursor = frame_word_count + 1;
            stream_next = line + 1;
            line = next_streamed_line(stream_next, frame);
            word_index = 0;
            if (line >= 0) begin
              offset = modulo(longint'(line_start[line]) - cursor, frame_length);
              if (offset > frame_length / 2 && frame_length > 65536) begin
                fail($sformatf("line %0d starts at %0d, more than half a frame after the previous burst", line,
                               line_start[line]));
              end
              burst_start = cursor + longint'(offset);
            end
          end
        end else begin
          smp_data = next_filler();

          // waiting for the start of a burst still to come is progress
          if (line >= 0) last_progress = $realtime;
        end
        frame_word_count++;
      end
    end
  end

  task automatic ensure_frame();
    if (!frame_running) begin
      frame_request = 1'b1;
      wait (frame_running);
    end
  endtask

  // a late descriptor goes out once a word from 1 to F/2 - 1 words after its start has been sent
  task automatic wait_start_passed(input int line);
    forever begin
      @(posedge clk_smp);
      if (frame_running && time_known && smp_valid) begin
        int behind;
        behind = modulo(longint'(word_time) - longint'(line_start[line]), frame_length);
        if (behind >= 1 && behind < frame_length / 2) break;
      end
    end
  endtask

  task automatic bring_configuration(input int line);
    if (frame_last_value != frame_last || mode_value != line_mode[line]) begin
      apb_acquire();
      if (frame_last_value != frame_last) write_frame_last(frame_last);
      if (mode_value != line_mode[line]) write_mode(line_mode[line]);
      apb_release();
    end
    while ($realtime < last_config_write + CONFIG_SETTLE_NS + 1.0) begin
      #(last_config_write + CONFIG_SETTLE_NS + 1.0 - $realtime);
    end
  endtask

  // every earlier burst that must be delivered has been, and its result read
  task automatic wait_for_earlier_bursts(input int line);
    bit pending;
    forever begin
      pending = 1'b0;
      for (int earlier = 0; earlier < line; earlier++) begin
        if (line_outcome[earlier] == 0 && line_state[earlier] != STATE_DELIVERED &&
            line_state[earlier] != STATE_EXCUSED) begin
          pending = 1'b1;
        end
      end
      if (!pending && unexcused_results() == 0) break;
      #500;
    end
  endtask

  initial begin
    wait (setup_done);
    for (int line = 0; line < line_count; line++) begin
      if (line_wait_episodes[line] > episodes_done) begin
        int episode;
        episode = line_wait_episodes[line] - 1;
        if (reset_all_kind) begin
          wait_for_earlier_bursts(line);
          episodes_triggered++;
          reset_episode(episode);
        end else if (!reset_fwd_kind) begin
          wait (episodes_asserted > episode);
          if (reset_apb_kind || mode_value != line_mode[line] || line_late[line]) begin
            wait (episodes_done > episode);
          end
        end
      end
      if (is_config && line > 0 && line_argument[line - 1] != 0) wait (word_reached[line - 1]);
      bring_configuration(line);
      if (line_late[line]) begin
        ensure_frame();
        wait_start_passed(line);
      end
      send_descriptor(line);
      ensure_frame();
    end
    sender_done = 1'b1;
  end

  // reset episodes
  realtime core_release_time = 0.0;

  task automatic release_core();
    clear_of_edge(last_core_edge, core_period);
    rst_core_n = 1'b1;
    core_release_time = $realtime;
  endtask

  task automatic release_smp();
    clear_of_edge(last_core_edge, core_period);
    rst_smp_n = 1'b1;
    smp_release_time = $realtime;
  endtask

  task automatic release_apb();
    clear_of_edge(last_apb_edge, APB_PERIOD);
    apb_presetn = 1'b1;
    apb_edges_at_release = apb_edges;
  endtask

  task automatic release_fwd();
    clear_of_edge(last_fwd_edge, FWD_PERIOD);
    rst_fwd_n = 1'b1;
  endtask

  // the apb side sees rst_core_n two or three clk_apb edges after each change, so an access phase at the fourth
  // edge after assertion falls inside the error window
  task automatic access_during_core_reset();
    logic [31:0] value;
    bit error;
    repeat (3) @(posedge clk_apb);
    #1;
    apb_access(1'b0, ADDR_RESULT1, '0, 4'b0000, value, error);
    if (!error) fail("a core-side read during rst_core_n completed without apb_pslverr");
    if (value !== '0) fail($sformatf("a core-side read during rst_core_n returned %h, not 0", value));
  endtask

  // the access phase of an access set up in the first clk_apb cycle after the release lands on the third edge,
  // where either the error or the register is allowed, and the next one lands on the fifth and must return the
  // register
  task automatic access_after_core_reset();
    logic [31:0] value;
    bit error;
    apb_access(1'b0, ADDR_BURSTS_DONE, '0, 4'b0000, value, error);
    if (value !== '0) fail($sformatf("a core-side read in the first cycle after rst_core_n returned %h, not 0", value));
    while (last_apb_edge <= core_release_time + 2.0 * APB_PERIOD) apb_drive_point();
    if (!at_drive_point(last_apb_edge)) apb_drive_point();
    apb_access(1'b0, ADDR_BURSTS_DONE, '0, 4'b0000, value, error);
    if (error) fail("a core-side read five clk_apb edges after rst_core_n completed with apb_pslverr");
    if (value !== '0) fail($sformatf("BURSTS_DONE reads %h after rst_core_n", value));
  endtask

  task automatic reset_episode(input int episode);
    bit with_core;
    bit with_smp;
    bit with_apb;
    bit with_fwd;
    realtime assert_time;
    logic [31:0] value;
    bit error;
    with_core = reset_core_kind || reset_all_kind;
    with_smp = reset_smp_kind || reset_all_kind;
    with_apb = reset_apb_kind || reset_all_kind;
    with_fwd = reset_fwd_kind || reset_all_kind;
    if (with_core || with_apb) apb_acquire();

    // assertion point
    if (reset_all_kind) begin
      int slot;
      slot = episode_slot[episode];
      if (slot == 0) begin
        smp_drive_point();
      end else if (slot == 1) begin
        @(posedge clk_smp);
        core_drive_point();
      end else begin
        write_mode(mode_value ^ 32'h101);
        repeat (slot - 1) @(posedge clk_core);
        #1;
      end
    end else if (with_core) begin
      core_drive_point();
    end else if (with_smp) begin
      smp_drive_point();
    end else if (with_apb) begin
      apb_drive_point();
    end else begin
      fwd_drive_point();
    end
    assert_time = $realtime;
    if (with_core) rst_core_n = 1'b0;
    if (with_smp) begin
      rst_smp_n = 1'b0;
      smp_reset_effective = 1.0e18;
      smp_episodes++;
    end
    if (with_apb) apb_presetn = 1'b0;
    if (with_fwd) rst_fwd_n = 1'b0;
    if (with_apb) begin
      results_excused_until = 1.0e18;
    end

    fork
      begin
        if (with_fwd) begin
          #(FWD_RESET_NS);
          release_fwd();
        end
      end
      begin
        if (with_smp) begin
          #(SMP_RESET_NS);
          release_smp();
        end
      end
      begin
        if (with_core) begin
          #(CORE_RESET_NS);
          release_core();
        end
      end
      begin
        if (with_apb) begin
          #(APB_RESET_NS);
          release_apb();
        end
      end
      begin
        repeat (4) @(posedge clk_smp);
        if (with_core) begin
          excuse_bursts_up_to(episode_last_line[episode]);
          last_core_reset_line = episode_last_line[episode];
        end
        episodes_asserted++;
      end
      begin
        if (with_core && !with_apb) access_during_core_reset();
      end
    join

    // first accesses after the reset
    if (with_apb) begin
      results_excused_until = $realtime + 100.0;
      // the status crossing needs several clk_apb cycles after the reset to deliver, so a counter read
      // at once must still be refused rather than return a count from before the reset
      apb_expect_error(1'b0, ADDR_BURSTS_DONE, 32'd0, 4'b0000, "BURSTS_DONE in the first access after apb_presetn");
      apb_expect(ADDR_ID, ID_VALUE, "ID in the second access after apb_presetn");
      control_value = CONTROL_RESET;
      mode_value = MODE_RESET;
      frame_last_value = FRAME_LAST_RESET;
      last_config_write = $realtime;
      check_configuration("after apb_presetn");
    end
    if (with_core) begin
      result_queue.delete();
      if (!with_apb) begin
        if (!at_drive_point(last_apb_edge)) apb_drive_point();
        access_after_core_reset();
      end
      check_configuration("after rst_core_n");
      wait_core_ready("after rst_core_n");
    end
    if (with_smp) begin
      #(STATUS_AGE_NS);
      if (!with_core && !with_apb) apb_acquire();
      apb_read(ADDR_STATUS, value);
      if (value[1]) fail($sformatf("STATUS %h shows SMP_READY before the first smp_sync after rst_smp_n", value));
    end
    if (with_fwd && !with_core && !with_apb && !with_smp) begin

      // a second pass-through reset, released between clk_fwd edges
      #2000;
      fwd_drive_point();
      #($urandom_range(500, 9500) / 1000.0);
      rst_fwd_n = 1'b0;
      #(FWD_RESET_NS);
      release_fwd();
    end
    if (with_core || with_apb || with_smp) apb_release();
    last_progress = $realtime;
    episodes_done++;
  endtask

  // symbol backpressure
  initial begin
    sym_ready = 1'b1;
    wait (setup_done);
    if (is_backpressure || is_long_blocks) begin
      forever begin
        core_drive_point();
        if ($realtime < stall_until) sym_ready = 1'b0;
        else if (is_backpressure) sym_ready = 1'($urandom_range(0, 1));
        else sym_ready = 1'b1;
      end
    end
  end

  // result reader
  bit reader_on = 1'b0;

  task automatic check_result(input logic [31:0] head, input logic [31:0] timing_phase);
    int line;
    logic [63:0] expected;
    forever begin
      if (result_queue.size() == 0) fail($sformatf("result %h %h read with no delivered burst left", head,
                                                   timing_phase));
      line = result_queue[0];
      expected = result_word[line_result_index[line]];
      if (head === expected[31:0] && timing_phase === expected[63:32]) break;
      if (line_done_time[line] <= results_excused_until) begin
        void'(result_queue.pop_front());
        continue;
      end
      fail($sformatf("result of %s reads RESULT0 %h RESULT1 %h, expected %h %h", line_name(line), head,
                     timing_phase, expected[31:0], expected[63:32]));
    end
    void'(result_queue.pop_front());
    results_checked++;
  endtask

  task automatic read_one_result(output bit found);
    logic [31:0] head;
    logic [31:0] timing_phase;
    apb_read(ADDR_RESULT0, head);
    found = head[31];
    if (found) begin
      apb_read(ADDR_RESULT1, timing_phase);
      check_result(head, timing_phase);
    end
  endtask

  initial begin
    bit found;
    wait (reader_on);
    while (reader_on) begin
      #(RESULT_POLL_NS);
      if (!reader_on) break;
      apb_acquire();
      if (reader_on) read_one_result(found);
      apb_release();
    end
  end

  function automatic int unexcused_results();
    int count;
    count = 0;
    foreach (result_queue[index]) begin
      if (line_done_time[result_queue[index]] > results_excused_until) count++;
    end
    return count;
  endfunction

  // watchdog
  realtime run_limit = 1.0e9;

  initial begin
    forever begin
      #10000;
      if ($realtime > run_limit) fail($sformatf("watchdog: the run passed its limit of %0.0f ns", run_limit));
      if (setup_done && $realtime - last_progress > PROGRESS_LIMIT_NS) begin
        fail($sformatf("watchdog: no progress for %0.0f us, %0d of %0d descriptors sent, %0d bursts delivered",
                       PROGRESS_LIMIT_NS / 1000.0, count_sent(), line_count, delivered_bursts));
      end
    end
  end

  function automatic int count_sent();
    int count;
    count = 0;
    for (int line = 0; line < line_count; line++) count += line_sent[line];
    return count;
  endfunction

  // register checks of the config run
  task automatic register_checks();
    logic [31:0] value;
    bit error;
    realtime deadline;
    logic [11:0] read_only [9];
    logic [11:0] unnamed [5];
    read_only = '{ADDR_ID, ADDR_STATUS, ADDR_BURSTS_DONE, ADDR_BURSTS_DROPPED, ADDR_DESC_LATE, ADDR_DESC_INVALID,
                   ADDR_RESULTS_LOST, ADDR_RESULT0, ADDR_RESULT1};
    unnamed = '{12'h028, 12'h02C, 12'h038, 12'h100, 12'hFFC};

    // addresses that the register table does not name
    foreach (unnamed[index]) begin
      apb_expect_error(1'b0, unnamed[index], '0, 4'b0000, $sformatf("a read of unnamed address %h", unnamed[index]));
      apb_expect_error(1'b1, unnamed[index], 32'hFFFF_FFFF, 4'b1111,
                       $sformatf("a write of unnamed address %h", unnamed[index]));
    end

    // writes to read-only registers
    foreach (read_only[index]) begin
      apb_expect_error(1'b1, read_only[index], 32'hA5A5_5A5A, 4'b1111,
                       $sformatf("a write of read-only address %h", read_only[index]));
    end
    apb_expect(ADDR_ID, ID_VALUE, "ID after a write");
    apb_expect(ADDR_BURSTS_DONE, '0, "BURSTS_DONE after a write");
    apb_expect(ADDR_RESULTS_LOST, '0, "RESULTS_LOST after a write");
    check_configuration("after writes to other addresses");

    // the two low address bits are ignored
    apb_expect(12'h001, ID_VALUE, "ID at address 001");
    apb_expect(12'h002, ID_VALUE, "ID at address 002");
    apb_expect(12'h003, ID_VALUE, "ID at address 003");

    // read-back of the read-write registers
    write_control(32'h0);
    apb_expect(ADDR_CONTROL, 32'h0, "CONTROL after writing 0");
    write_control(32'h1);
    apb_expect(ADDR_CONTROL, 32'h1, "CONTROL after writing 1");
    write_frame_last(32'h00123456);
    apb_expect(ADDR_FRAME_LAST, 32'h00123456, "FRAME_LAST after a write");
    apb_access(1'b1, ADDR_FRAME_LAST, 32'h00AB_0000, 4'b0100, value, error);
    if (error) fail("a write of byte 2 of FRAME_LAST completed with an error");
    frame_last_value = 32'h00AB3456;
    apb_expect(ADDR_FRAME_LAST, 32'h00AB3456, "FRAME_LAST after a write of byte 2 alone");
    write_mode(32'h301);
    apb_expect(ADDR_MODE, 32'h301, "MODE after a write");
    apb_access(1'b1, ADDR_MODE, 32'h0000_0021, 4'b0001, value, error);
    if (error) fail("a write of byte 0 of MODE completed with an error");
    mode_value = 32'h321;
    apb_expect(ADDR_MODE, 32'h321, "MODE after a write of byte 0 alone");
    apb_expect_error(1'b1, ADDR_MODE, 32'h0000_0231, 4'b1111, "a write of MODE.BLOCK = 3");
    apb_expect(ADDR_MODE, 32'h321, "MODE after a write of MODE.BLOCK = 3");
    apb_expect_error(1'b1, ADDR_MODE, 32'h0000_0030, 4'b0001, "a write of byte 0 of MODE with BLOCK = 3");
    apb_expect(ADDR_MODE, 32'h321, "MODE after a byte write of MODE.BLOCK = 3");
    apb_access(1'b1, 12'h00A, 32'h0000_0210, 4'b1111, value, error);
    if (error) fail("a write of MODE at address 00A completed with an error");
    last_config_write = $realtime;
    mode_value = 32'h210;
    apb_expect(ADDR_MODE, 32'h210, "MODE after a write at address 00A");
    write_mode(MODE_RESET);
    write_frame_last(FRAME_LAST_RESET);
    check_configuration("after the read-back checks");

    // CONTROL.ACCEPT holds desc_ready low
    write_control(32'h0);
    #(CONFIG_SETTLE_NS);
    repeat (85) begin
      @(posedge clk_core);
      if (desc_ready) fail("desc_ready is high 1 us after CONTROL.ACCEPT was cleared");
    end
    write_control(32'h1);
    deadline = $realtime + CONFIG_SETTLE_NS + 500.0;
    while (!desc_ready) begin
      @(posedge clk_core);
      if ($realtime > deadline) fail("desc_ready did not rise after CONTROL.ACCEPT was set");
    end
  endtask

  // end of run
  task automatic wait_for_bursts();
    forever begin
      if (expected_pointer >= expected_count && current_line < 0) break;
      if ($realtime - last_progress > QUIET_NS) break;
      #1000;
    end
    if (current_line >= 0) begin
      fail($sformatf("%s stopped after %0d symbols", line_name(current_line), line_received[current_line]));
    end
    while (expected_pointer < expected_count) begin
      int line;
      line = expected_lines[expected_pointer];
      if (line_outcome[line] == 3) begin
        line_state[line] = STATE_MISSING;
      end else begin
        fail($sformatf("%s was not delivered (descriptor sent at %0.1f ns, first word at %0.1f ns)", line_name(line),
                       line_transfer_time[line], line_first_taken[line]));
      end
      expected_pointer++;
    end
    for (int line = 0; line < line_count; line++) begin
      if (line_outcome[line] == 4) begin
        if (!line_sent[line] || line_first_taken[line] < 0.0) fail($sformatf("line %0d was never streamed", line));
        line_state[line] = STATE_MISSING;
      end
    end
  endtask

  task automatic check_counters();
    int done;
    int dropped;
    int late;
    int invalid;
    done = 0;
    dropped = 0;
    late = 0;
    invalid = 0;
    for (int line = last_core_reset_line + 1; line < line_count; line++) begin
      if (line_outcome[line] == 1) late++;
      if (line_outcome[line] == 2) invalid++;
      if (line_state[line] == STATE_DELIVERED) done++;
      if (line_state[line] == STATE_MISSING) dropped++;
    end
    apb_expect(ADDR_BURSTS_DONE, done, "BURSTS_DONE");
    apb_expect(ADDR_BURSTS_DROPPED, dropped, "BURSTS_DROPPED");
    apb_expect(ADDR_DESC_LATE, late, "DESC_LATE");
    apb_expect(ADDR_DESC_INVALID, invalid, "DESC_INVALID");
  endtask

  task automatic config_results();
    logic [31:0] value;
    logic [31:0] head;
    bit found;
    int stored;
    stored = delivered_bursts < 8 ? delivered_bursts : 8;
    found = 1'b0;
    apb_read(ADDR_STATUS, value);
    if (int'(value[7:4]) != stored) fail($sformatf("STATUS.RESULTS is %0d with %0d results pushed", value[7:4],
                                                    delivered_bursts));
    apb_expect(ADDR_RESULTS_LOST, delivered_bursts - stored, "RESULTS_LOST with the result FIFO left full");
    apb_read(ADDR_RESULT0, head);
    apb_expect_error(1'b1, ADDR_RESULT1, 32'h0, 4'b1111, "a write of RESULT1");
    apb_expect(ADDR_RESULT0, head, "RESULT0 after a write of RESULT1");
    while (result_queue.size() > stored) void'(result_queue.pop_back());
    repeat (stored) begin
      read_one_result(found);
      if (!found) fail("RESULT0 shows an empty FIFO before eight results were read");
    end
  endtask

  // run
  initial begin
    logic [31:0] value;
    realtime deadline;

    for (int line = 0; line < MAX_LINES; line++) begin
      line_word[line] = '1;
      line_state[line] = STATE_PENDING;
      line_received[line] = 0;
      line_transfer_time[line] = -1.0;
      line_done_time[line] = 0.0;
      line_first_taken[line] = -1.0;
      line_last_taken[line] = -1.0;
      line_sent[line] = 1'b0;
      word_reached[line] = 1'b0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      fail("no +test=NAME");
    end
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases";
    case (test_name)
      "workload": is_workload = 1'b1;
      "short_bursts": begin
        is_short_bursts = 1'b1;
        reset_fwd_kind = 1'b1;
      end
      "modes", "timing": ;
      "long_short": is_latency = 1'b1;
      "long_blocks": is_long_blocks = 1'b1;
      "backpressure": is_backpressure = 1'b1;
      "config": is_config = 1'b1;
      "reset_core": reset_core_kind = 1'b1;
      "reset_smp": reset_smp_kind = 1'b1;
      "reset_apb": reset_apb_kind = 1'b1;
      "reset_all": reset_all_kind = 1'b1;
      default: fail("unknown run");
    endcase
    load_cases();
    insert_gaps = is_config;
    run_limit = 3.0 * real'(total_words) * smp_period + 30000.0 * (episode_count + 2) + 1.0e6;

    // resets at their minimum lengths
    fork
      begin
        #(FWD_RESET_NS);
        release_fwd();
      end
      begin
        #(SMP_RESET_NS);
        release_smp();
      end
      begin
        #(CORE_RESET_NS);
        release_core();
      end
      begin
        #(APB_RESET_NS);
        release_apb();
      end
      begin
        // outputs are judged once rst_core_n has had its effect
        repeat (5) @(posedge clk_core);
        #1;
        monitors_on = 1'b1;
      end
    join

    // reset values, with an access in the first clk_apb cycle after apb_presetn ends
    apb_acquire();
    apb_expect(ADDR_ID, ID_VALUE, "ID");
    check_configuration("after reset");
    wait_core_ready("after reset");
    apb_read(ADDR_STATUS, value);
    if (value[1:0] !== 2'b01 || value[7:4] !== 4'd0) begin
      fail($sformatf("STATUS reads %h before the first smp_sync, expected CORE_READY alone", value));
    end
    apb_expect(ADDR_BURSTS_DONE, '0, "BURSTS_DONE after reset");
    apb_expect(ADDR_BURSTS_DROPPED, '0, "BURSTS_DROPPED after reset");
    apb_expect(ADDR_DESC_LATE, '0, "DESC_LATE after reset");
    apb_expect(ADDR_DESC_INVALID, '0, "DESC_INVALID after reset");
    apb_expect(ADDR_RESULTS_LOST, '0, "RESULTS_LOST after reset");
    apb_expect(ADDR_RESULT1, '0, "RESULT1 of an empty FIFO");
    apb_read(ADDR_RESULT0, value);
    if (value[31]) fail($sformatf("RESULT0 reads %h after reset", value));
    deadline = $realtime + 2000.0;
    while (!desc_ready) begin
      @(posedge clk_core);
      if ($realtime > deadline) fail("desc_ready is low 2 us after STATUS.CORE_READY");
    end
    if (is_config) register_checks();
    apb_release();

    // traffic
    last_progress = $realtime;
    reader_on = !is_config;
    setup_done = 1'b1;
    if (reset_fwd_kind && episode_count == 0) begin
      fork
        begin
          wait (frame_running);
          #5000;
          trigger_reset();
        end
      join_none
    end
    wait (sender_done);
    wait (episodes_done == episodes_triggered);
    wait_for_bursts();
    if (is_latency) check_latency();
    #(STATUS_AGE_NS);
    deadline = $realtime + 20000.0;
    while (reader_on && unexcused_results() > 0) begin
      if ($realtime > deadline) fail($sformatf("%0d results were not found in the result FIFO", unexcused_results()));
      #1000;
    end
    reader_on = 1'b0;
    apb_acquire();

    // final state
    if (is_config) config_results();
    result_queue.delete();
    #(STATUS_AGE_NS);
    check_counters();
    if (!is_config) apb_expect(ADDR_RESULTS_LOST, '0, "RESULTS_LOST");
    apb_read(ADDR_STATUS, value);
    if (value[1:0] !== 2'b11 || value[7:4] !== 4'd0) begin
      fail($sformatf("STATUS reads %h at the end, expected both domains ready and no results", value));
    end
    apb_expect(ADDR_RESULT1, '0, "RESULT1 of an empty FIFO at the end");
    apb_read(ADDR_RESULT0, value);
    if (value[31]) fail($sformatf("RESULT0 reads %h at the end", value));
    apb_expect(ADDR_ID, ID_VALUE, "ID at the end");
    if (fwd_checked < 100) fail($sformatf("only %0d pass-through words were checked", fwd_checked));
    apb_release();

    $display("%0d bursts delivered, %0d missing, %0d symbols, %0d results, %0d pass-through words checked",
             delivered_bursts, count_state(STATE_MISSING), symbols_received, results_checked, fwd_checked);
`ifdef LANE_IDLE_CHECK
    $display("lane clocks checked idle in %0d gaps, %0d clk_core cycles", idle_gaps, idle_cycles);
    if (idle_cycles == 0) fail("no idle gap of the lane was checked");
`endif
    if (is_workload || is_short_bursts) report_throughput();
    if (!failed) $display("BENCH PASS");
    $finish;
  end

  // latency after the burst's last word, in clk_core cycles, against the specification's latency budget
  task automatic check_latency();
    int checked;
    checked = 0;
    for (int line = 0; line < line_count; line++) begin
      int length;
      int size;
      int blocks;
      int half;
      int tail_blocks;
      int tail;
      int first_block;
      int first_limit;
      int last_limit;
      real first_cycles;
      real last_cycles;
      if (line_state[line] != STATE_DELIVERED || line_argument[line] != 1) continue;
      length = line_length[line];
      size = 32 << line_mode[line][5:4];
      blocks = length < size ? 1 : length / size;
      half = int'(line_mode[line][9:8]);
      tail_blocks = half + 1 < blocks ? half + 1 : blocks;
      tail = length - (blocks - tail_blocks) * size;
      first_block = blocks == 1 ? length : size;
      if (LANES == 2) begin
        first_limit = 160 + first_block;
        last_limit = 160 + first_block + (9 * length + 7) / 8 + blocks;
        if (160 + length + blocks + (9 * tail + 7) / 8 + tail_blocks > last_limit) begin
          last_limit = 160 + length + blocks + (9 * tail + 7) / 8 + tail_blocks;
        end
      end else begin
        first_limit = 170 + length + blocks;
        last_limit = 180 + 2 * length + 2 * blocks;
      end
      first_cycles = (line_first_symbol_time[line] - line_last_taken[line]) / core_period;
      last_cycles = (line_done_time[line] - line_last_taken[line]) / core_period;
      $display("latency of %s: first symbol %0.0f cycles (limit %0d), last %0.0f cycles (limit %0d), %0d lanes",
               line_name(line), first_cycles, first_limit, last_cycles, last_limit, LANES);
      if (first_cycles > real'(first_limit)) begin
        fail($sformatf("the first symbol of %s left %0.0f cycles after its last word, over the limit of %0d",
                       line_name(line), first_cycles, first_limit));
      end
      if (last_cycles > real'(last_limit)) begin
        fail($sformatf("the last symbol of %s left %0.0f cycles after its last word, over the limit of %0d",
                       line_name(line), last_cycles, last_limit));
      end
      checked++;
    end
    if (checked == 0) fail("no burst was delivered for the latency check");
  endtask

  function automatic int count_state(input int state);
    int count;
    count = 0;
    for (int line = 0; line < line_count; line++) count += line_state[line] == state;
    return count;
  endfunction

  // throughput and occupancy at the ports
  // occupancy is the bursts and sample words that have entered less those whose symbols have left, taken at the
  // first word of each burst, because the bench does not look inside the design
  task automatic report_throughput();
    int delivered [$];
    int streamed [$];
    int symbols;
    int dropped;
    int entered_bursts;
    longint entered_words;
    int held_bursts [$];
    longint held_words [$];
    int half;
    int bursts_max [2];
    longint words_max [2];
    real bursts_mean [2];
    real words_mean [2];
    realtime interval;
    real rate;

    dropped = 0;
    for (int line = 0; line < line_count; line++) begin
      if (!line_streamed[line] || line_first_taken[line] < 0.0) continue;
      streamed.push_back(line);
      if (line_state[line] == STATE_DELIVERED) delivered.push_back(line);
      if (line_state[line] == STATE_MISSING) dropped++;
    end
    if (delivered.size() < MEASURE_SKIP + 2) begin
      fail($sformatf("%0d bursts were delivered, too few to measure", delivered.size()));
    end
    symbols = 0;
    for (int index = MEASURE_SKIP; index < delivered.size(); index++) symbols += line_length[delivered[index]];
    interval = line_done_time[delivered[delivered.size() - 1]] - line_done_time[delivered[MEASURE_SKIP - 1]];
    rate = 1000.0 * symbols / interval;

    // occupancy at each first word
    entered_bursts = 0;
    entered_words = 0;
    foreach (streamed[index]) begin
      int line;
      line = streamed[index];
      if (index >= MEASURE_SKIP) begin
        held_bursts.push_back(entered_bursts - line_bursts_before[line]);
        held_words.push_back(entered_words - 2 * line_symbols_before[line]);
      end
      if (line_state[line] == STATE_DELIVERED) begin
        entered_bursts++;
        entered_words += 2 * line_length[line];
      end
    end
    half = held_bursts.size() / 2;
    for (int part = 0; part < 2; part++) begin
      int first;
      int last;
      first = part == 0 ? 0 : half;
      last = part == 0 ? half : held_bursts.size();
      bursts_max[part] = 0;
      words_max[part] = 0;
      bursts_mean[part] = 0.0;
      words_mean[part] = 0.0;
      for (int index = first; index < last; index++) begin
        if (held_bursts[index] > bursts_max[part]) bursts_max[part] = held_bursts[index];
        if (held_words[index] > words_max[part]) words_max[part] = held_words[index];
        bursts_mean[part] += real'(held_bursts[index]) / real'(last - first);
        words_mean[part] += real'(held_words[index]) / real'(last - first);
      end
    end

    $display("%0d bursts streamed, %0d dropped, %0d symbols over %0.1f us at the symbol port", streamed.size(),
             dropped, symbols, interval / 1000.0);
    $display("bursts held at a first word: at most %0d then %0d, mean %0.2f then %0.2f", bursts_max[0],
             bursts_max[1], bursts_mean[0], bursts_mean[1]);
    $display("words held at a first word: at most %0d then %0d, mean %0.1f then %0.1f", words_max[0], words_max[1],
             words_mean[0], words_mean[1]);
    if (!is_workload) begin
      $display("short bursts: %0.3f Msym/s at the symbol port", rate);
      return;
    end
    $display("FIGURE sustained_msym_s %0.3f", rate);
    if (bursts_max[1] > bursts_max[0]) begin
      fail($sformatf("the bursts held grow from at most %0d to %0d", bursts_max[0], bursts_max[1]));
    end
    if (words_max[1] > words_max[0] + HELD_WORDS_MARGIN) begin
      fail($sformatf("the words held grow from at most %0d to %0d", words_max[0], words_max[1]));
    end
  endtask

endmodule
