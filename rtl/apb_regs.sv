module apb_regs (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        core_reset_n,
  output logic [29:0] config_data,
  input  logic [81:0] status_data,
  input  logic        status_loaded,

  input  logic        result_valid,
  input  logic [62:0] result_data,
  input  logic [3:0]  result_level,
  output logic        result_pop
);

  localparam logic [31:0] IDENTIFICATION = 32'h4244_4D01;

  localparam logic [9:0] ADDRESS_ID             = 10'h000;
  localparam logic [9:0] ADDRESS_CONTROL        = 10'h001;
  localparam logic [9:0] ADDRESS_MODE           = 10'h002;
  localparam logic [9:0] ADDRESS_FRAME_LAST     = 10'h003;
  localparam logic [9:0] ADDRESS_STATUS         = 10'h004;
  localparam logic [9:0] ADDRESS_BURSTS_DONE    = 10'h005;
  localparam logic [9:0] ADDRESS_BURSTS_DROPPED = 10'h006;
  localparam logic [9:0] ADDRESS_DESC_LATE      = 10'h007;
  localparam logic [9:0] ADDRESS_DESC_INVALID   = 10'h008;
  localparam logic [9:0] ADDRESS_RESULTS_LOST   = 10'h009;
  localparam logic [9:0] ADDRESS_RESULT0        = 10'h00C;
  localparam logic [9:0] ADDRESS_RESULT1        = 10'h00D;

  // core reset seen in clk_apb
  logic core_running;
  logic core_available;

  sync_2ff u_core_reset_sync (
    .clk      (clk),
    .clear_n  (1'b1),
    .data_in  (core_reset_n),
    .data_out (core_running)
  );

  // status crossing delivered since apb_presetn
  logic status_seen_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      status_seen_q <= 1'b0;
    end else if (status_loaded) begin
      status_seen_q <= 1'b1;
    end
  end

  // the status crossing keeps its word through apb_presetn, so core-side registers answer with an
  // error and the STATUS flags read 0 until it has delivered again
  assign core_available = core_running && status_seen_q;

  logic core_ready;
  logic smp_ready;

  assign core_ready = status_seen_q && status_data[80];
  assign smp_ready = status_seen_q && status_data[81];

  // configuration registers
  logic        accept_q;
  logic        psk8_q;
  logic [1:0]  block_code_q;
  logic [1:0]  window_code_q;
  logic [23:0] frame_last_q;

  assign config_data = {frame_last_q, window_code_q, block_code_q, psk8_q, accept_q};

  // access decode
  logic [31:0] read_word;
  logic        known;
  logic        writable;
  logic        core_side;
  logic        select_control;
  logic        select_mode;
  logic        select_frame_last;
  logic        select_result1;

  always_comb begin
    read_word = '0;
    known = 1'b1;
    writable = 1'b0;
    core_side = 1'b0;
    select_control = 1'b0;
    select_mode = 1'b0;
    select_frame_last = 1'b0;
    select_result1 = 1'b0;
    case (apb_paddr[11:2])
      ADDRESS_ID: begin
        read_word = IDENTIFICATION;
      end
      ADDRESS_CONTROL: begin
        read_word = {31'd0, accept_q};
        writable = 1'b1;
        select_control = 1'b1;
      end
      ADDRESS_MODE: begin
        read_word = {22'd0, window_code_q, 2'd0, block_code_q, 3'd0, psk8_q};
        writable = 1'b1;
        select_mode = 1'b1;
      end
      ADDRESS_FRAME_LAST: begin
        read_word = {8'd0, frame_last_q};
        writable = 1'b1;
        select_frame_last = 1'b1;
      end
      ADDRESS_STATUS: begin
        read_word = {24'd0, result_level, 2'd0, smp_ready, core_ready};
      end
      ADDRESS_BURSTS_DONE: begin
        read_word = {16'd0, status_data[15:0]};
        core_side = 1'b1;
      end
      ADDRESS_BURSTS_DROPPED: begin
        read_word = {16'd0, status_data[31:16]};
        core_side = 1'b1;
      end
      ADDRESS_DESC_LATE: begin
        read_word = {16'd0, status_data[47:32]};
        core_side = 1'b1;
      end
      ADDRESS_DESC_INVALID: begin
        read_word = {16'd0, status_data[63:48]};
        core_side = 1'b1;
      end
      ADDRESS_RESULTS_LOST: begin
        read_word = {16'd0, status_data[79:64]};
        core_side = 1'b1;
      end
      ADDRESS_RESULT0: begin
        read_word = {result_valid, result_valid ? result_data[30:0] : 31'd0};
        core_side = 1'b1;
      end
      ADDRESS_RESULT1: begin
        read_word = result_valid ? result_data[62:31] : 32'd0;
        core_side = 1'b1;
        select_result1 = 1'b1;
      end
      default: begin
        known = 1'b0;
      end
    endcase
  end

  // the response is registered at the end of the setup phase, where the write or pop also takes
  // effect, or at the end of an access phase without pready after a setup phase that ended in reset
  logic respond;
  logic block_rejected;
  logic error;
  logic write_done;

  assign respond = apb_psel && (!apb_penable || !apb_pready);
  assign block_rejected = select_mode && apb_pstrb[0] && (apb_pwdata[5:4] == 2'd3);
  assign error = !known || (apb_pwrite && (!writable || block_rejected)) || (core_side && !core_available);
  assign write_done = respond && apb_pwrite && !error;
  assign result_pop = respond && !apb_pwrite && select_result1 && !error;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= respond;
      apb_pslverr <= respond && error;
      if (respond) begin
        apb_prdata <= (apb_pwrite || error) ? 32'd0 : read_word;
      end
    end
  end

  // register writes with byte strobes
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      accept_q <= 1'b1;
      psk8_q <= 1'b0;
      block_code_q <= 2'd1;
      window_code_q <= 2'd1;
      frame_last_q <= 24'hFF_FFFF;
    end else if (write_done) begin
      if (select_control && apb_pstrb[0]) begin
        accept_q <= apb_pwdata[0];
      end
      if (select_mode && apb_pstrb[0]) begin
        psk8_q <= apb_pwdata[0];
        block_code_q <= apb_pwdata[5:4];
      end
      if (select_mode && apb_pstrb[1]) begin
        window_code_q <= apb_pwdata[9:8];
      end
      if (select_frame_last) begin
        for (int byte_index = 0; byte_index < 3; byte_index++) begin
          if (apb_pstrb[byte_index]) begin
            frame_last_q[8*byte_index +: 8] <= apb_pwdata[8*byte_index +: 8];
          end
        end
      end
    end
  end

endmodule
