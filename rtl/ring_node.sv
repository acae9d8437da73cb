// Register ring node with the ring side of the handshake to the core.
module ring_node (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  output logic        hs_req,
  output logic        hs_write,
  output logic [8:0]  hs_addr,
  output logic [15:0] hs_wdata,
  input  logic        hs_ack,
  input  logic [15:0] hs_rdata,
  input  logic        hs_abort,

  input  logic        core_bist_passed,
  input  logic        core_bist_failed,
  output logic        bist_done,
  output logic        bist_fail
);

  logic        in_response;
  logic [3:0]  in_hop;
  logic        in_write;
  logic [8:0]  in_address;
  logic [15:0] in_data;
  logic        take;                 // a request for this node
  logic        ack_sync;
  logic        answered;             // the core has answered the held request
  logic        result_valid;         // answer waiting to be collected
  logic        result_abort;
  logic [15:0] result_data;
  logic        same_request;
  logic        collect;
  logic        start;
  logic [31:0] out_frame;
  logic        passed_sync;
  logic        failed_sync;

  // FRAME FIELDS
  assign in_response = ring_in_data[31];
  assign in_hop = ring_in_data[29:26];
  assign in_write = ring_in_data[25];
  assign in_address = ring_in_data[24:16];
  assign in_data = ring_in_data[15:0];
  assign take = ring_in_valid & ~in_response & (in_hop == 4'd0);

  // ACCESS CONTROL
  sync_2ff u_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(hs_ack),
    .q(ack_sync)
  );

  assign answered = hs_req & ack_sync;
  assign same_request = (in_write == hs_write) & (in_address == hs_addr) & (~in_write | (in_data == hs_wdata));
  assign collect = take & result_valid & same_request & ~result_abort;

  // A new access, or the restart of an aborted one, waits until the core has
  // dropped its acknowledge, so the held registers never change under it.
  assign start = take & ~hs_req & ~ack_sync & ~collect;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hs_req <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      if (start) begin
        hs_req <= 1'b1;
      end else if (answered) begin
        hs_req <= 1'b0;
      end

      if (answered) begin
        result_valid <= 1'b1;
      end else if (start | collect) begin
        result_valid <= 1'b0;
      end
    end
  end

  // HELD DATA
  always_ff @(posedge clk) begin
    if (start) begin
      hs_write <= in_write;
      hs_addr <= in_address;
      hs_wdata <= in_data;
    end

    if (answered) begin
      result_data <= hs_rdata;
      result_abort <= hs_abort;
    end
  end

  // RING OUTPUT
  always_comb begin
    out_frame = ring_in_data;
    if (!in_response) begin
      if (in_hop != 4'd0) begin
        out_frame[29:26] = in_hop - 4'd1;
      end else begin
        out_frame[31] = 1'b1;
        out_frame[30] = ~collect;
        if (collect & ~in_write) begin
          out_frame[15:0] = result_data;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    ring_out_data <= out_frame;
  end

  // BIST STATUS
  // The core's passed and failed flags each cross on their own synchronizer,
  // and the pins are registered from the two synchronized flags. Only one of
  // the flags changes at a time, so the pins read 0,0 or done 1 with the run's
  // result, whenever a core reset clears them.
  sync_2ff u_passed_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(core_bist_passed),
    .q(passed_sync)
  );

  sync_2ff u_failed_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(core_bist_failed),
    .q(failed_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      bist_done <= passed_sync | failed_sync;
      bist_fail <= failed_sync;
    end
  end

endmodule
