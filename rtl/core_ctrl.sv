// Core registers, ring handshake, stop and drain control, and admission.
module core_ctrl
  import mauke_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  input  logic        hs_req,
  input  logic        hs_write,
  input  logic [8:0]  hs_addr,
  input  logic [15:0] hs_wdata,
  output logic        hs_ack,
  output logic [15:0] hs_rdata,
  output logic        hs_abort,

  input  logic [1:0]  mb_full,
  input  mb_ctx_t     mb_ctx0,
  input  mb_ctx_t     mb_ctx1,
  input  logic        parked,
  input  logic        align_error,
  output logic        input_hold,
  output logic        input_hold_ahead,

  input  logic        frame_reader_idle,
  input  logic        field_reader_idle,
  output logic        start,
  output logic        start_buf,
  output mb_ctx_t     start_ctx,
  output pic_set_t    bank0,
  output pic_set_t    bank1,

  input  logic        frame_busy,
  input  logic        field_busy,
  input  logic        decision_idle,
  input  logic        readout_idle,
  input  logic        lv_release,
  input  logic        lv_release_index,
  output logic        pic_close,

  input  logic [31:0] total_zigzag,
  input  logic [31:0] total_alternate,
  input  logic [15:0] total_mbs,
  input  logic        totals_loaded,

  output logic        mx_en,
  output logic        mx_write,
  output logic [5:0]  mx_addr,
  output logic        mx_comp,
  output logic [15:0] mx_data,
  input  logic [31:0] mx_q,

  output logic        bist_start,
  input  logic        bist_running,
  input  logic        bist_done,
  input  logic [11:0] bist_fail,
  output logic        core_bist_passed,
  output logic        core_bist_failed
);

  // REGISTER ADDRESSES
  localparam logic [8:0] ADDR_ID = 9'h000;
  localparam logic [8:0] ADDR_CONTROL = 9'h001;
  localparam logic [8:0] ADDR_STATUS = 9'h002;
  localparam logic [8:0] ADDR_NEXT_SETTINGS = 9'h003;
  localparam logic [8:0] ADDR_ACTIVE_SETTINGS = 9'h004;
  localparam logic [8:0] ADDR_TOTAL_ZIGZAG_LO = 9'h008;
  localparam logic [8:0] ADDR_TOTAL_ZIGZAG_HI = 9'h009;
  localparam logic [8:0] ADDR_TOTAL_ALT_LO = 9'h00A;
  localparam logic [8:0] ADDR_TOTAL_ALT_HI = 9'h00B;
  localparam logic [8:0] ADDR_TOTAL_MBS = 9'h00C;
  localparam logic [8:0] ADDR_BIST_FAIL = 9'h010;
  localparam logic [15:0] ID_VALUE = 16'h4D44;

  // HANDSHAKE
  typedef enum logic [1:0] {
    HS_SETTLE,                      // after reset, until the request is seen through the synchronizer
    HS_IDLE,
    HS_MATRIX_READ,
    HS_ANSWER
  } hs_state_t;

  hs_state_t  hs_state;
  logic [1:0] hs_count;
  logic       req_sync;
  logic       perform;
  logic       is_matrix;
  logic       control_write;
  logic       stop_cmd;
  logic       release_cmd;
  logic       release_taken;
  logic       bist_cmd;
  logic       bist_taken;
  logic       valid_cmd;
  logic       clear_cmd;
  logic       arm_cmd;
  logic       access_ok;
  logic       matrix_write;
  logic       matrix_read;
  logic       matrix_refused;
  logic       release_refused;
  logic       bist_refused;
  logic [15:0] read_value;

  sync_2ff u_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(hs_req),
    .q(req_sync)
  );

  assign perform = (hs_state == HS_IDLE) & req_sync;
  assign is_matrix = (hs_addr[8:7] == 2'b10);
  assign control_write = perform & hs_write & (hs_addr == ADDR_CONTROL);
  assign stop_cmd = control_write & hs_wdata[0];
  assign release_cmd = control_write & hs_wdata[1];
  assign bist_cmd = control_write & hs_wdata[2];
  assign valid_cmd = control_write & hs_wdata[3];
  assign clear_cmd = control_write & hs_wdata[4];
  assign arm_cmd = control_write & hs_wdata[5];
  assign matrix_write = perform & hs_write & is_matrix;
  assign matrix_read = perform & ~hs_write & is_matrix;

  // CLOCK GATE
  // The status flags keep the free clock. The gated clock also runs while the
  // core is in reset, so that a two-state start with the reset already low
  // clears the flops.
  logic gclk;
  logic in_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_reset <= 1'b1;
    end else begin
      in_reset <= 1'b0;
    end
  end

  clock_gate u_cg (
    .clk(clk),
    .enable(req_sync | (hs_state != HS_IDLE) | start | lv_release | in_reset),
    .test_en(test_en),
    .gclk(gclk)
  );

  // STATE FLAGS
  logic drained;
  logic stop_pending;
  logic matrices_valid;
  logic bist_active;
  logic bist_seen_running;
  logic err_matrix;
  logic err_bist;
  logic err_align;
  logic bist_done_flag;
  logic bist_pass;
  logic totals_stable;

  // While BIST runs, the state does not count as drained for matrix and BIST
  // accesses.
  assign access_ok = drained & ~bist_active;
  // A release with no valid matrices would fill both buffers with macroblocks that can never be
  // admitted or drained, so it is refused like a matrix access.
  // Every bit of one CONTROL write is judged on the state before the write, so
  // a RELEASE beside an accepted BIST_START, which clears the matrices-valid
  // bit, is refused too.
  assign bist_taken = bist_cmd & access_ok;
  assign release_refused = release_cmd & drained & (~matrices_valid | bist_taken);
  assign release_taken = release_cmd & ~release_refused;
  assign matrix_refused = ((matrix_write | matrix_read | valid_cmd) & ~access_ok) | release_refused;
  assign bist_refused = bist_cmd & ~access_ok;
  assign bist_done_flag = bist_done & ~bist_active;
  assign bist_pass = bist_done_flag & ~(|bist_fail);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      hs_state <= HS_SETTLE;
      hs_count <= 2'd0;
      hs_ack <= 1'b0;
    end else begin
      case (hs_state)
        HS_SETTLE: begin
          hs_count <= hs_count + 2'd1;
          if (hs_count == 2'd3) begin
            if (req_sync) begin
              hs_ack <= 1'b1;
              hs_state <= HS_ANSWER;
            end else begin
              hs_state <= HS_IDLE;
            end
          end
        end

        HS_IDLE: begin
          hs_count <= 2'd0;
          if (perform) begin
            if (matrix_read && access_ok) begin
              hs_state <= HS_MATRIX_READ;
            end else begin
              hs_ack <= 1'b1;
              hs_state <= HS_ANSWER;
            end
          end
        end

        HS_MATRIX_READ: begin
          hs_count <= hs_count + 2'd1;
          if (hs_count == 2'd3) begin
            hs_ack <= 1'b1;
            hs_state <= HS_ANSWER;
          end
        end

        default: begin
          if (!req_sync) begin
            hs_ack <= 1'b0;
            hs_state <= HS_IDLE;
          end
        end
      endcase
    end
  end

  // A request already high after a core reset is answered with the abort
  // flag and not performed, since its held data may predate the reset.
  always_ff @(posedge gclk) begin
    if ((hs_state == HS_SETTLE) && (hs_count == 2'd3)) begin
      hs_abort <= 1'b1;
    end else if (perform) begin
      hs_abort <= 1'b0;
      hs_rdata <= hs_write ? hs_wdata : read_value;
    end else if ((hs_state == HS_MATRIX_READ) && (hs_count == 2'd3)) begin
      hs_rdata <= mx_comp ? mx_q[31:16] : mx_q[15:0];
    end
  end

  // MATRIX ACCESS
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      mx_en <= 1'b0;
    end else begin
      mx_en <= (matrix_write | matrix_read) & access_ok;
    end
  end

  always_ff @(posedge gclk) begin
    if (perform && is_matrix) begin
      mx_write <= hs_write;
      mx_addr <= hs_addr[5:0];
      mx_comp <= hs_addr[6];
      mx_data <= hs_wdata;
    end
  end

  // SETTINGS
  pic_set_t next_settings;
  logic     bank_index;             // bank of the last picture admitted
  pic_set_t active_settings;

  assign active_settings = bank_index ? bank1 : bank0;

  // READ VALUES
  always_comb begin
    case (hs_addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_STATUS: read_value = {5'd0, totals_stable, parked, err_align, err_bist, err_matrix, bist_pass,
                                 bist_done_flag, bist_active, matrices_valid, stop_pending, drained};
      ADDR_NEXT_SETTINGS: read_value = {10'd0, next_settings.frame_pred_frame_dct, next_settings.intra_dc_precision,
                                        next_settings.q_scale_type, next_settings.intra_vlc_format,
                                        next_settings.alternate_scan};
      ADDR_ACTIVE_SETTINGS: read_value = {10'd0, active_settings.frame_pred_frame_dct,
                                          active_settings.intra_dc_precision, active_settings.q_scale_type,
                                          active_settings.intra_vlc_format, active_settings.alternate_scan};
      ADDR_TOTAL_ZIGZAG_LO: read_value = total_zigzag[15:0];
      ADDR_TOTAL_ZIGZAG_HI: read_value = total_zigzag[31:16];
      ADDR_TOTAL_ALT_LO: read_value = total_alternate[15:0];
      ADDR_TOTAL_ALT_HI: read_value = total_alternate[31:16];
      ADDR_TOTAL_MBS: read_value = total_mbs;
      ADDR_BIST_FAIL: read_value = {4'd0, bist_fail};
      default: read_value = 16'd0;
    endcase
  end

  // STOP AND DRAIN
  logic drain_ready;

  assign drain_ready = parked & (mb_full == 2'b00) & ~frame_busy & ~field_busy & decision_idle & readout_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drained <= 1'b1;
      stop_pending <= 1'b0;
      pic_close <= 1'b0;
    end else begin
      pic_close <= 1'b0;
      if (drained) begin
        if (release_taken) begin
          drained <= 1'b0;
        end
      end else if (stop_pending) begin
        if (release_cmd) begin
          stop_pending <= 1'b0;
        end else if (drain_ready) begin
          drained <= 1'b1;
          stop_pending <= 1'b0;
          pic_close <= 1'b1;
        end
      end else if (stop_cmd && !release_cmd) begin
        stop_pending <= 1'b1;
      end
    end
  end

  // The input also stays parked while BIST runs, since BIST owns the
  // macroblock buffers then.
  assign input_hold = drained | stop_pending | bist_active;
  assign input_hold_ahead = input_hold | stop_cmd;

  // ERRORS AND MATRICES VALID
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_matrix <= 1'b0;
      err_bist <= 1'b0;
      err_align <= 1'b0;
      matrices_valid <= 1'b0;
    end else begin
      err_matrix <= (err_matrix & ~clear_cmd) | matrix_refused;
      err_bist <= (err_bist & ~clear_cmd) | bist_refused;
      err_align <= (err_align & ~clear_cmd) | align_error;
      if (bist_taken) begin
        matrices_valid <= 1'b0;
      end else if (valid_cmd && access_ok) begin
        matrices_valid <= 1'b1;
      end
    end
  end

  // TOTALS STABLE
  // A load of the totals in the cycle of TOTALS_ARM clears the flag, so that the host reads again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      totals_stable <= 1'b0;
    end else begin
      totals_stable <= ~totals_loaded & (totals_stable | arm_cmd);
    end
  end

  // BIST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
      bist_active <= 1'b0;
      bist_seen_running <= 1'b0;
      core_bist_passed <= 1'b0;
      core_bist_failed <= 1'b0;
    end else begin
      bist_start <= bist_taken;
      if (bist_taken) begin
        bist_active <= 1'b1;
        bist_seen_running <= 1'b0;
      end else if (bist_running) begin
        bist_seen_running <= 1'b1;
      end else if (bist_seen_running) begin
        bist_active <= 1'b0;
        bist_seen_running <= 1'b0;
      end

      // The run's result as two flags, each of which the ring node
      // synchronizes on its own: one of them rises as the run ends, and both
      // fall at BIST_START or a core reset. Every event changes one flag, so
      // the ring node never sees a passed run where one failed.
      if (!bist_done_flag) begin
        core_bist_passed <= 1'b0;
        core_bist_failed <= 1'b0;
      end else if (!core_bist_passed && !core_bist_failed) begin
        core_bist_passed <= ~(|bist_fail);
        core_bist_failed <= |bist_fail;
      end
    end
  end

  // ADMISSION
  logic    admit_buf;
  logic    lv_next;
  logic [1:0] lv_busy;
  mb_ctx_t admit_ctx;

  assign admit_ctx = admit_buf ? mb_ctx1 : mb_ctx0;
  assign start = ~drained & matrices_valid & frame_reader_idle & field_reader_idle & mb_full[admit_buf]
                 & ~lv_busy[lv_next];
  assign start_buf = admit_buf;

  always_comb begin
    start_ctx = admit_ctx;
    start_ctx.set_index = admit_ctx.pic_first ? ~bank_index : bank_index;
    start_ctx.lv_index = lv_next;
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      admit_buf <= 1'b0;
      lv_next <= 1'b0;
      lv_busy <= 2'b00;
      bank_index <= 1'b0;
      next_settings <= '0;
      bank0 <= '0;
      bank1 <= '0;
    end else begin
      if (start) begin
        admit_buf <= ~admit_buf;
        lv_next <= ~lv_next;
      end

      for (int i = 0; i < 2; i++) begin
        if (start && (lv_next == 1'(i))) begin
          lv_busy[i] <= 1'b1;
        end else if (lv_release && (lv_release_index == 1'(i))) begin
          lv_busy[i] <= 1'b0;
        end
      end

      if (perform && hs_write && (hs_addr == ADDR_NEXT_SETTINGS)) begin
        next_settings <= '{alternate_scan: hs_wdata[0], intra_vlc_format: hs_wdata[1], q_scale_type: hs_wdata[2],
                           intra_dc_precision: hs_wdata[4:3], frame_pred_frame_dct: hs_wdata[5]};
      end

      // A picture start copies the next settings into the bank not in use.
      if (start && admit_ctx.pic_first) begin
        bank_index <= ~bank_index;
        if (bank_index) begin
          bank0 <= next_settings;
        end else begin
          bank1 <= next_settings;
        end
      end
    end
  end

endmodule
