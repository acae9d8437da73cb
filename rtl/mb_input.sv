// Preprocessor stream input with macroblock framing and buffer writes.
module mb_input
  import mauke_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  input  logic        pp_valid,
  output logic        pp_ready,
  input  logic [31:0] pp_data,
  input  logic [4:0]  pp_qscale,
  input  logic        pp_mb_first,
  input  logic        pp_slice_first,
  input  logic        pp_pic_first,
  input  logic        pp_pic_last,

  input  logic        hold,
  input  logic        hold_ahead,       // high in each cycle before one with hold high
  input  logic        release_buf,
  input  logic        release_index,

  output logic        mbw_en,
  output logic        mbw_buf,
  output logic [6:0]  mbw_addr,
  output logic [31:0] mbw_data,

  output logic [1:0]  mb_full,
  output mb_ctx_t     mb_ctx0,
  output mb_ctx_t     mb_ctx1,
  output logic        parked,
  output logic        align_error
);

  // FRAMING
  // Each beat is framed in the cycle in which it moves, so every beat that
  // moves is taken or discarded at once.
  logic       resync;               // discarding until a picture start after reset
  logic [6:0] beat_count;
  logic       write_buf;
  logic       last_pic_last;        // the last macroblock completed ended a picture
  logic       move;
  logic       at_boundary;
  logic       first_beat;
  logic       take_first;
  logic       take_next;
  logic       take;
  logic       discard;
  logic       abandon;
  logic       complete;

  assign move = pp_valid & pp_ready;
  assign at_boundary = (beat_count == 7'd0);
  assign first_beat = pp_mb_first & (~at_boundary | ~resync | pp_pic_first);

  assign take_first = move & first_beat;
  assign take_next = move & ~at_boundary & ~pp_mb_first;
  assign take = take_first | take_next;
  assign discard = move & at_boundary & ~first_beat;
  assign abandon = move & ~at_boundary & pp_mb_first;
  assign complete = take_next & (beat_count == 7'd127);

  // NEXT STATE
  logic [6:0] beat_count_next;
  logic       write_buf_next;
  logic       last_pic_last_next;
  logic [1:0] mb_full_next;

  always_comb begin
    beat_count_next = beat_count;
    if (take_first) begin
      beat_count_next = 7'd1;
    end else if (take_next) begin
      beat_count_next = beat_count + 7'd1;
    end

    write_buf_next = write_buf ^ complete;

    last_pic_last_next = last_pic_last;
    if (take_first) begin
      last_pic_last_next = 1'b0;
    end else if (complete) begin
      last_pic_last_next = write_buf ? mb_ctx1.pic_last : mb_ctx0.pic_last;
    end

    for (int i = 0; i < 2; i++) begin
      mb_full_next[i] = mb_full[i];
      if (complete && (write_buf == 1'(i))) begin
        mb_full_next[i] = 1'b1;
      end else if (release_buf && (release_index == 1'(i))) begin
        mb_full_next[i] = 1'b0;
      end
    end
  end

  // READY
  // pp_ready is a register, so at a macroblock boundary with the input held or
  // the next buffer full it is raised only for a beat already waiting on the
  // port that may be taken or discarded. The preprocessor holds that beat.
  logic boundary_next;
  logic full_next;
  logic waiting;
  logic waiting_passes;

  assign boundary_next = (beat_count_next == 7'd0);
  assign full_next = mb_full_next[write_buf_next];
  assign waiting = pp_valid & ~pp_ready;
  assign waiting_passes = ~pp_mb_first | (resync & ~pp_pic_first) | ~(pp_pic_first | last_pic_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pp_ready <= 1'b0;
    end else begin
      pp_ready <= ~boundary_next | (~full_next & (~hold_ahead | (waiting & waiting_passes)));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resync <= 1'b1;
      beat_count <= 7'd0;
      write_buf <= 1'b0;
      last_pic_last <= 1'b0;
      mb_full <= 2'b00;
      align_error <= 1'b0;
      parked <= 1'b0;
    end else begin
      if (take_first) begin
        resync <= 1'b0;
      end
      beat_count <= beat_count_next;
      write_buf <= write_buf_next;
      last_pic_last <= last_pic_last_next;
      mb_full <= mb_full_next;
      align_error <= abandon | (discard & ~resync);
      parked <= hold & at_boundary & (resync | last_pic_last | (pp_valid & pp_mb_first & pp_pic_first));
    end
  end

  // BUFFER WRITE CLOCK
  logic write_gclk;

  clock_gate u_cg_write (
    .clk(clk),
    .enable(take),
    .test_en(test_en),
    .gclk(write_gclk)
  );

  // BUFFER CONTEXT
  always_ff @(posedge write_gclk) begin
    if (take_first && !write_buf) begin
      mb_ctx0 <= '{qscale_code: pp_qscale, set_index: 1'b0, slice_first: pp_slice_first,
                   pic_first: pp_pic_first, pic_last: pp_pic_last, lv_index: 1'b0};
    end
    if (take_first && write_buf) begin
      mb_ctx1 <= '{qscale_code: pp_qscale, set_index: 1'b0, slice_first: pp_slice_first,
                   pic_first: pp_pic_first, pic_last: pp_pic_last, lv_index: 1'b0};
    end
  end

  // BUFFER WRITES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbw_en <= 1'b0;
    end else begin
      mbw_en <= take;
    end
  end

  always_ff @(posedge write_gclk) begin
    if (take) begin
      mbw_buf <= write_buf;
      mbw_addr <= take_first ? 7'd0 : beat_count;
      mbw_data <= pp_data;
    end
  end

endmodule
