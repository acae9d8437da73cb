`timescale 1ns / 1ps

module ring_node_tb;

  localparam realtime RING_HALF = 25ns;      // 20 MHz
  localparam realtime CORE_HALF = 3.521ns;   // 142 MHz
  localparam realtime RESET_MIN = 200ns;
  localparam int ATTEMPT_LIMIT = 200;

  int errors = 0;

  // CLOCKS AND RESETS
  logic ring_clk = 1'b0;
  logic clk = 1'b0;
  logic ring_rst_port_n = 1'b1;
  logic core_rst_port_n = 1'b1;
  logic ring_rst_n;
  logic core_rst_n;

  initial begin
    #(real'($urandom_range(1000)) * 0.047ns);
    forever #RING_HALF ring_clk = ~ring_clk;
  end

  initial begin
    #(real'($urandom_range(1000)) * 0.0071ns);
    forever #CORE_HALF clk = ~clk;
  end

  reset_sync u_ring_reset (
    .clk(ring_clk),
    .rst_async_n(ring_rst_port_n),
    .test_mode(1'b0),
    .rst_n(ring_rst_n)
  );

  reset_sync u_core_reset (
    .clk(clk),
    .rst_async_n(core_rst_port_n),
    .test_mode(1'b0),
    .rst_n(core_rst_n)
  );

  // DESIGN UNDER TEST
  logic        ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;
  logic        hs_req;
  logic        hs_write;
  logic [8:0]  hs_addr;
  logic [15:0] hs_wdata;
  logic        hs_ack;
  logic [15:0] hs_rdata;
  logic        hs_abort;
  logic        core_bist_passed;
  logic        core_bist_failed;
  logic        bist_done;
  logic        bist_fail;

  ring_node u_dut (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .hs_req(hs_req),
    .hs_write(hs_write),
    .hs_addr(hs_addr),
    .hs_wdata(hs_wdata),
    .hs_ack(hs_ack),
    .hs_rdata(hs_rdata),
    .hs_abort(hs_abort),
    .core_bist_passed(core_bist_passed),
    .core_bist_failed(core_bist_failed),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // CORE RESPONDER MODEL
  // The core side of the handshake: a two-flop synchronizer on hs_req, held
  // answer registers without reset, and a register file. After its own reset
  // it waits until the synchronizer holds the true level of hs_req, and
  // answers a request found high then with the abort flag, unperformed.
  typedef enum logic [1:0] {
    CORE_SETTLE,
    CORE_IDLE,
    CORE_BUSY,
    CORE_ACK
  } core_state_t;

  typedef struct {
    int          tag;
    int          epoch;
    logic        write;
    logic [8:0]  address;
    logic [15:0] rdata;
  } perform_t;

  localparam logic [8:0] COUNTER_ADDRESS = 9'h1FF;   // read returns a count of its reads

  core_state_t core_state;
  logic        req_meta;
  logic        req_seen;
  int          settle_count;
  int          busy_count;
  int          core_latency_max = 8;
  int          epoch = 0;
  int          core_aborts = 0;
  logic [15:0] core_regs [512];
  logic [15:0] read_counter;
  perform_t    perform_log [$];

  always @(negedge core_rst_port_n) begin
    epoch++;
  end

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      req_meta <= 1'b0;
      req_seen <= 1'b0;
    end else begin
      req_meta <= hs_req;
      req_seen <= req_meta;
    end
  end

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_state <= CORE_SETTLE;
      settle_count <= 0;
      hs_ack <= 1'b0;
      for (int a = 0; a < 512; a++) begin
        core_regs[a] <= 16'h0000;
      end
      read_counter <= 16'h0000;
    end else begin
      case (core_state)
        CORE_SETTLE: begin
          settle_count <= settle_count + 1;
          if (settle_count == 2) begin
            if (req_seen) begin
              core_aborts++;
              hs_abort <= 1'b1;
              hs_rdata <= 16'hDEAD;
              hs_ack <= 1'b1;
              core_state <= CORE_ACK;
            end else begin
              core_state <= CORE_IDLE;
            end
          end
        end

        CORE_IDLE: begin
          if (req_seen) begin
            busy_count <= $urandom_range(core_latency_max);
            core_state <= CORE_BUSY;
          end
        end

        CORE_BUSY: begin
          if (busy_count != 0) begin
            busy_count <= busy_count - 1;
          end else begin
            perform_t entry;
            entry.tag = int'(hs_wdata);
            entry.epoch = epoch;
            entry.write = hs_write;
            entry.address = hs_addr;
            if (hs_write) begin
              core_regs[hs_addr] <= hs_wdata;
              entry.rdata = hs_wdata;
            end else if (hs_addr == COUNTER_ADDRESS) begin
              entry.rdata = read_counter;
              read_counter <= read_counter + 16'd1;
            end else begin
              entry.rdata = core_regs[hs_addr];
            end
            perform_log.push_back(entry);
            hs_rdata <= entry.rdata;
            hs_abort <= 1'b0;
            hs_ack <= 1'b1;
            core_state <= CORE_ACK;
          end
        end

        CORE_ACK: begin
          if (!req_seen) begin
            hs_ack <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end

        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

  // Core BIST status registers: the run's result as a passed and a failed
  // flag, one of which rises as done rises; both fall as done falls.
  logic bist_done_next = 1'b0;
  logic bist_fail_next = 1'b0;

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_bist_passed <= 1'b0;
      core_bist_failed <= 1'b0;
    end else if (!bist_done_next) begin
      core_bist_passed <= 1'b0;
      core_bist_failed <= 1'b0;
    end else if (!core_bist_passed && !core_bist_failed) begin
      core_bist_passed <= ~bist_fail_next;
      core_bist_failed <= bist_fail_next;
    end
  end

  // RING MONITOR
  // Every frame leaves one ring_clk cycle after it arrived: responses as they
  // came, requests for other nodes with the hop count lowered by one, and
  // requests for this node as responses with the same hop, write and address
  // fields. Retry responses and write responses carry the request's data.
  logic        sampled_valid = 1'b0;
  logic [31:0] sampled_frame = '0;
  logic        sampled_live = 1'b0;
  int          frames_passed = 0;
  int          frames_answered = 0;
  int          frames_dropped = 0;

  // A flop whose reset input starts low sees no reset edge in simulation, so
  // the checks begin after the first ring_clk edge.
  logic ring_started = 1'b0;

  always @(posedge ring_clk) begin
    ring_started <= 1'b1;
    sampled_valid <= ring_in_valid;
    sampled_frame <= ring_in_data;
    sampled_live <= ring_rst_n;
    if (ring_started && !ring_rst_n && ring_out_valid) begin
      $error("ring_out_valid high during ring reset at %t", $realtime);
      errors++;
    end
  end

  always @(negedge ring_clk) begin
    logic        expect_valid;
    logic [31:0] want;
    expect_valid = sampled_valid & sampled_live & ring_rst_n;
    if (sampled_valid && !expect_valid) begin
      frames_dropped++;
    end
    if (ring_started && ring_out_valid !== expect_valid) begin
      $error("ring_out_valid %b, expected %b at %t", ring_out_valid, expect_valid, $realtime);
      errors++;
    end else if (ring_started && expect_valid) begin
      want = sampled_frame;
      if (sampled_frame[31]) begin
        if (ring_out_data !== want) begin
          $error("response %h passed as %h", sampled_frame, ring_out_data);
          errors++;
        end
        frames_passed++;
      end else if (sampled_frame[29:26] != 4'd0) begin
        want[29:26] = sampled_frame[29:26] - 4'd1;
        if (ring_out_data !== want) begin
          $error("request %h passed as %h", sampled_frame, ring_out_data);
          errors++;
        end
        frames_passed++;
      end else begin
        if (ring_out_data[31] !== 1'b1 || ring_out_data[29:16] !== sampled_frame[29:16]) begin
          $error("request %h answered as %h", sampled_frame, ring_out_data);
          errors++;
        end
        if ((ring_out_data[30] || sampled_frame[25]) && ring_out_data[15:0] !== sampled_frame[15:0]) begin
          $error("request %h answered with data %h", sampled_frame, ring_out_data);
          errors++;
        end
        frames_answered++;
      end
    end
    if (ring_rst_n && $isunknown({ring_out_valid, hs_req, bist_done, bist_fail})) begin
      $error("unknown control output at %t", $realtime);
      errors++;
    end
  end

  // BIST STATUS MONITOR
  always @(posedge ring_clk) begin
    if (ring_started && bist_fail && !bist_done) begin
      $error("bist_fail without bist_done at %t", $realtime);
      errors++;
    end
    if (ring_started && !ring_rst_n && (bist_done || bist_fail)) begin
      $error("BIST status high during ring reset at %t", $realtime);
      errors++;
    end
  end

  // HOST MODEL
  // Tags in the data field identify every transfer in the core log: 1 to
  // 0x3FFF for transfers, 0x4000 up for mismatching requests that must never
  // be performed, and 0x8000 up for traffic to other nodes.
  int next_tag = 1;
  int next_mismatch_tag = 'h4000;
  int ring_resets = 0;
  int core_resets = 0;
  int transfers_done = 0;
  int transfers_abandoned = 0;
  int retries = 0;
  int mismatches_sent = 0;
  int foreign_percent = 30;
  int host_gap_min = 0;
  int host_gap_max = 4;
  int mismatch_percent = 0;

  function automatic logic [31:0] request_frame(logic write, logic [8:0] address, logic [15:0] data);
    return {1'b0, 1'b0, 4'd0, write, address, data};
  endfunction

  function automatic logic [31:0] foreign_frame();
    logic [31:0] frame;
    frame = $urandom;
    frame[15] = 1'b1;
    if (!frame[31] && frame[29:26] == 4'd0) begin
      frame[29:26] = 4'(1 + $urandom_range(14));
    end
    return frame;
  endfunction

  // Drive one cycle of other traffic, or nothing
  task automatic filler();
    if (int'($urandom_range(99)) < foreign_percent) begin
      ring_in_valid = 1'b1;
      ring_in_data = foreign_frame();
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = $urandom;
    end
  endtask

  task automatic gap(int cycles);
    repeat (cycles) begin
      @(negedge ring_clk);
      filler();
    end
  endtask

  // Send one frame and collect what leaves the node in the next cycle
  task automatic exchange(logic [31:0] frame, output logic response_valid, output logic [31:0] response);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = frame;
    @(negedge ring_clk);
    response_valid = ring_out_valid;
    response = ring_out_data;
    filler();
  endtask

  function automatic int performed_count(int tag, int in_epoch);
    int count;
    count = 0;
    foreach (perform_log[i]) begin
      if (perform_log[i].tag == tag && (in_epoch < 0 || perform_log[i].epoch == in_epoch)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic perform_t last_performance(int tag);
    perform_t entry;
    entry.tag = -1;
    foreach (perform_log[i]) begin
      if (perform_log[i].tag == tag) begin
        entry = perform_log[i];
      end
    end
    return entry;
  endfunction

  // One host transfer: repeat the identical request until it is answered
  // without retry. A ring reset loses the transfer, which is then abandoned.
  task automatic transfer(logic write, logic [8:0] address, output bit completed, output logic [15:0] result);
    int          tag;
    int          attempts;
    int          ring_resets_at_start;
    int          core_resets_at_start;
    logic [31:0] frame;
    logic        response_valid;
    logic [31:0] response;

    tag = next_tag;
    next_tag++;
    frame = request_frame(write, address, 16'(tag));
    ring_resets_at_start = ring_resets;
    core_resets_at_start = core_resets;
    completed = 1'b0;
    result = 16'h0000;

    for (attempts = 0; attempts < ATTEMPT_LIMIT; attempts++) begin
      if (ring_resets != ring_resets_at_start) begin
        transfers_abandoned++;
        return;
      end

      exchange(frame, response_valid, response);

      if (!response_valid) begin
        if (ring_resets == ring_resets_at_start) begin
          $error("transfer %0d: request lost without a ring reset", tag);
          errors++;
        end
        transfers_abandoned++;
        return;
      end

      if (attempts == 0 && !response[30]) begin
        $error("transfer %0d: first request answered without retry", tag);
        errors++;
      end

      if (!response[30]) begin
        perform_t entry;
        entry = last_performance(tag);
        completed = 1'b1;
        result = response[15:0];
        transfers_done++;
        if (entry.tag < 0) begin
          $error("transfer %0d: completed but never performed", tag);
          errors++;
        end else if (entry.write !== write || entry.address !== address || response[15:0] !== entry.rdata) begin
          $error("transfer %0d: answered %h, core performed %p", tag, response[15:0], entry);
          errors++;
        end
        if (ring_resets == ring_resets_at_start && core_resets == core_resets_at_start && performed_count(tag, -1) != 1) begin
          $error("transfer %0d: performed %0d times", tag, performed_count(tag, -1));
          errors++;
        end
        return;
      end

      retries++;

      // A different request is refused and never started while this one is
      // in progress, and also while its result waits with the acknowledge
      // still high. It is sent only when the node is in one of these states
      // in the cycle that it samples the request.
      if (int'($urandom_range(99)) < mismatch_percent) begin
        logic [31:0] other;
        other = request_frame(write, address + 9'd1, 16'(next_mismatch_tag));
        if ($urandom_range(1) == 1) begin
          other = request_frame(1'b1, address, 16'(next_mismatch_tag));
        end
        @(negedge ring_clk);
        if (hs_req || (u_dut.result_valid && u_dut.ack_sync)) begin
          ring_in_valid = 1'b1;
          ring_in_data = other;
          next_mismatch_tag++;
          mismatches_sent++;
          @(negedge ring_clk);
          if (ring_out_valid && !ring_out_data[30]) begin
            $error("mismatching request %h answered without retry", other);
            errors++;
          end
        end
        filler();
      end

      gap(host_gap_min + $urandom_range(host_gap_max));
    end

    $error("transfer %0d: no answer after %0d attempts", tag, ATTEMPT_LIMIT);
    errors++;
  endtask

  // RESETS
  // Both resets last at least the specified 200 ns.
  task automatic pulse_resets(bit ring, bit core, realtime length);
    if (ring) begin
      ring_resets++;
      ring_rst_port_n = 1'b0;
    end
    if (core) begin
      core_resets++;
      core_rst_port_n = 1'b0;
    end
    #length;
    ring_rst_port_n = 1'b1;
    core_rst_port_n = 1'b1;
  endtask

  // Handshake phase at the moment a reset is asserted
  typedef enum int {
    PHASE_IDLE,
    PHASE_REQUEST_CROSSING,
    PHASE_CORE_BUSY,
    PHASE_ACK_CROSSING,
    PHASE_CAPTURED_ACK_HIGH,
    PHASE_ACK_FALLING,
    PHASE_ACK_LOW_CROSSING,
    PHASE_RESULT_WAITING,
    PHASE_ABORT_WAITING,
    PHASE_OTHER,
    PHASE_COUNT
  } phase_t;

  int    phase_hits [3][PHASE_COUNT];
  string phase_names [PHASE_COUNT] = '{"idle", "request crossing", "core busy", "acknowledge crossing",
                                       "captured, ack high", "ack falling", "ack low crossing",
                                       "result waiting", "abort waiting", "other"};

  function automatic phase_t handshake_phase();
    logic result_valid;
    logic ack_sync;
    result_valid = u_dut.result_valid;
    ack_sync = u_dut.ack_sync;
    if (hs_req && !req_seen && !hs_ack) return PHASE_REQUEST_CROSSING;
    if (hs_req && req_seen && !hs_ack) return PHASE_CORE_BUSY;
    if (hs_req && hs_ack) return PHASE_ACK_CROSSING;
    if (!hs_req && hs_ack && req_seen) return PHASE_CAPTURED_ACK_HIGH;
    if (!hs_req && hs_ack && !req_seen) return PHASE_ACK_FALLING;
    if (!hs_req && !hs_ack && ack_sync) return PHASE_ACK_LOW_CROSSING;
    if (result_valid && u_dut.result_abort) return PHASE_ABORT_WAITING;
    if (result_valid) return PHASE_RESULT_WAITING;
    if (!hs_req && !hs_ack && !req_seen) return PHASE_IDLE;
    return PHASE_OTHER;
  endfunction

  // One transfer with a reset of the given kind, either at the given delay
  // after its first request or as soon as the handshake reaches the target
  // phase. A transfer that the reset loses is abandoned, and a new one
  // follows at once: in the first ring_clk cycle after the ring reset, or in
  // the cycles right after the core reset.
  task automatic reset_trial(int kind, realtime delay, int target);
    bit          completed;
    logic [15:0] result;
    logic        write;
    logic [8:0]  address;
    write = 1'($urandom_range(1));
    address = 9'($urandom_range(511));

    fork
      transfer(write, address, completed, result);
      begin
        if (target < 0) begin
          #(delay + 26.3ns);
        end else begin
          for (int poll = 0; poll < 4000 && handshake_phase() != phase_t'(target); poll++) begin
            #0.5ns;
          end
          // off the ring_clk grid
          #0.111ns;
        end
        phase_hits[kind][handshake_phase()]++;
        pulse_resets(kind != 1, kind != 0, RESET_MIN);
      end
    join

    // a transfer lost in a ring reset is followed by one that starts in the
    // first cycle after the node leaves reset
    if (ring_rst_n !== 1'b1) begin
      @(posedge ring_rst_n);
    end
    transfer(~write, address, completed, result);
    if (!completed) begin
      $error("transfer after reset kind %0d did not complete", kind);
      errors++;
    end
    gap(6);
  endtask

  // DIRECTED TESTS
  // A completed result that is never collected is dropped by a different
  // request once the core has released its acknowledge, and kept while the
  // acknowledge is still high.
  task automatic uncollected_result();
    int          tag;
    logic [31:0] frame;
    logic [31:0] other;
    logic        response_valid;
    logic [31:0] response;
    bit          completed;
    logic [15:0] result;
    bit          refused_seen;

    tag = next_tag;
    next_tag++;
    frame = request_frame(1'b1, 9'h033, 16'(tag));
    exchange(frame, response_valid, response);
    while (!u_dut.result_valid) begin
      gap(1);
    end

    refused_seen = 1'b0;
    while (u_dut.ack_sync) begin
      other = request_frame(1'b1, 9'h033, 16'(next_mismatch_tag));
      if (refused_seen) begin
        other = request_frame(1'b0, 9'h034, 16'(next_mismatch_tag));
      end
      next_mismatch_tag++;
      exchange(other, response_valid, response);
      if (!response[30] || hs_req) begin
        $error("different request started while the acknowledge was high");
        errors++;
      end
      refused_seen = 1'b1;
    end
    if (!refused_seen) begin
      $error("acknowledge already low when the result arrived");
      errors++;
    end
    if (!u_dut.result_valid) begin
      $error("result dropped by a refused request");
      errors++;
    end

    // the new transfer starts and the old result is gone
    transfer(1'b0, 9'h034, completed, result);
    if (performed_count(tag, -1) != 1) begin
      $error("dropped transfer %0d performed %0d times", tag, performed_count(tag, -1));
      errors++;
    end
    transfers_abandoned++;
  endtask

  // Reads match on write and address alone, so a repeat with another data
  // field collects the same result.
  task automatic read_data_field_free();
    int          tag;
    logic        response_valid;
    logic [31:0] response;
    int          attempts;

    tag = next_tag;
    next_tag++;
    exchange(request_frame(1'b0, COUNTER_ADDRESS, 16'(tag)), response_valid, response);
    attempts = 0;
    while (response[30] && attempts < ATTEMPT_LIMIT) begin
      gap(2);
      exchange(request_frame(1'b0, COUNTER_ADDRESS, 16'($urandom_range(16'h3FFF))), response_valid, response);
      attempts++;
    end
    if (response[30] || performed_count(tag, -1) != 1 || response[15:0] !== last_performance(tag).rdata) begin
      $error("read with a changing data field: %h, performed %0d times", response, performed_count(tag, -1));
      errors++;
    end
    transfers_done++;
  endtask

  // Counter reads: each completed read advances the counter exactly once.
  task automatic counter_reads(int count);
    bit          completed;
    logic [15:0] result;
    logic [15:0] previous;
    bit          first;
    first = 1'b1;
    repeat (count) begin
      transfer(1'b0, COUNTER_ADDRESS, completed, result);
      if (!first && result !== previous + 16'd1) begin
        $error("counter read %h after %h", result, previous);
        errors++;
      end
      previous = result;
      first = 1'b0;
    end
  endtask

  // Write then read back a set of registers
  task automatic write_read(int count);
    bit          completed;
    logic [15:0] result;
    logic [15:0] written;
    logic [8:0]  address;
    repeat (count) begin
      address = 9'($urandom_range(510));
      transfer(1'b1, address, completed, written);
      transfer(1'b0, address, completed, result);
      if (result !== written) begin
        $error("register %h reads %h after writing %h", address, result, written);
        errors++;
      end
    end
  endtask

  // Frames at the ports after the ring reset ends: the two ring_clk edges
  // that the reset synchronizer takes drop their frames, and the frame
  // sampled at the third edge is the first one answered.
  task automatic first_frame_after_ring_reset();
    int          tag;
    int          first_answered;
    bit          completed;
    logic [15:0] result;

    tag = next_tag;
    next_tag++;
    @(negedge ring_clk);
    #7ns;
    pulse_resets(1'b1, 1'b0, RESET_MIN);
    ring_in_valid = 1'b1;
    ring_in_data = request_frame(1'b1, 9'h0AA, 16'(tag));
    first_answered = 0;
    for (int edge_index = 1; edge_index <= 4; edge_index++) begin
      @(negedge ring_clk);
      if (ring_out_valid && first_answered == 0) begin
        first_answered = edge_index;
        if (!ring_out_data[30]) begin
          $error("first frame after ring reset answered without retry");
          errors++;
        end
      end
    end
    filler();
    if (first_answered != 3) begin
      $error("first frame answered after ring reset: edge %0d", first_answered);
      errors++;
    end
    $display("ring reset: first frame answered is the one sampled at edge %0d after release", first_answered);

    // the access started there, is performed once, and a different request
    // drops its uncollected result
    gap(20);
    transfer(1'b0, 9'h0AA, completed, result);
    if (performed_count(tag, -1) != 1 || !completed || result !== 16'(tag)) begin
      $error("access started after ring reset: performed %0d times, read %h", performed_count(tag, -1), result);
      errors++;
    end
    transfers_abandoned++;
  endtask

  // BIST status: copied through the synchronizer, failure only with done
  task automatic bist_status();
    bit fail_value;
    for (int run = 0; run < 6; run++) begin
      fail_value = run[0];
      // failure flag moves while done is low
      repeat (20) begin
        @(negedge clk);
        bist_fail_next = 1'($urandom_range(1));
      end
      @(negedge clk);
      bist_fail_next = fail_value;
      repeat (3) @(negedge clk);
      bist_done_next = 1'b1;
      repeat (4) @(posedge ring_clk);
      @(negedge ring_clk);
      if (!bist_done || bist_fail !== fail_value) begin
        $error("BIST status %b %b, expected 1 %b", bist_done, bist_fail, fail_value);
        errors++;
      end
      @(negedge clk);
      bist_done_next = 1'b0;
      repeat (4) @(posedge ring_clk);
      @(negedge ring_clk);
      if (bist_done || bist_fail) begin
        $error("BIST status %b %b after done fell", bist_done, bist_fail);
        errors++;
      end
    end

    // a core reset clears the core's status, a ring reset the pins
    @(negedge clk);
    bist_fail_next = 1'b1;
    bist_done_next = 1'b1;
    repeat (5) @(posedge ring_clk);
    pulse_resets(1'b0, 1'b1, RESET_MIN);
    bist_done_next = 1'b0;
    bist_fail_next = 1'b0;
    repeat (5) @(posedge ring_clk);
    if (bist_done || bist_fail) begin
      $error("BIST status held through a core reset");
      errors++;
    end
    @(negedge clk);
    bist_fail_next = 1'b1;
    bist_done_next = 1'b1;
    repeat (5) @(posedge ring_clk);
    pulse_resets(1'b1, 1'b0, RESET_MIN);
    @(posedge ring_rst_n);
    repeat (4) @(posedge ring_clk);
    @(negedge ring_clk);
    if (!bist_done || !bist_fail) begin
      $error("BIST status not restored after a ring reset");
      errors++;
    end
    @(negedge clk);
    bist_done_next = 1'b0;
    bist_fail_next = 1'b0;
    repeat (5) @(posedge ring_clk);
  endtask

  // Random traffic with resets at random moments and lengths
  task automatic random_traffic(int count);
    bit          completed;
    logic [15:0] result;
    for (int n = 0; n < count; n++) begin
      core_latency_max = $urandom_range(24);
      host_gap_max = $urandom_range(6);
      if ($urandom_range(19) == 0) begin
        int kind;
        kind = $urandom_range(2);
        fork
          transfer(1'($urandom_range(1)), 9'($urandom_range(511)), completed, result);
          begin
            #(0.37ns + real'($urandom_range(20000)) * 0.05ns);
            pulse_resets(kind != 1, kind != 0, RESET_MIN + real'($urandom_range(300)) * 1ns);
          end
        join
        if (ring_rst_n !== 1'b1) begin
          @(posedge ring_rst_n);
        end
      end else begin
        transfer(1'($urandom_range(1)), 9'($urandom_range(511)), completed, result);
      end
    end
  endtask

  // SEQUENCE
  initial begin
    int sweep_points;
    realtime sweep_step;

    // both resets from power-up, with whatever the flops hold
    #1ns;
    ring_rst_port_n = 1'b0;
    core_rst_port_n = 1'b0;
    #(RESET_MIN + 37ns);
    ring_rst_port_n = 1'b1;
    #13ns;
    core_rst_port_n = 1'b1;
    @(posedge ring_rst_n);
    gap(10);

    // plain accesses, through traffic and retries
    foreign_percent = 40;
    core_latency_max = 8;
    write_read(40);
    counter_reads(30);
    read_data_field_free();

    // slow core: many repeats, some with different requests in between
    core_latency_max = 60;
    mismatch_percent = 50;
    write_read(20);
    counter_reads(20);
    mismatch_percent = 0;

    uncollected_result();
    first_frame_after_ring_reset();
    bist_status();

    // each reset kind at every point of a transfer
    core_latency_max = 6;
    host_gap_max = 3;
    sweep_step = 1.7ns;
    sweep_points = 240;
    for (int kind = 0; kind < 3; kind++) begin
      for (int point = 0; point < sweep_points; point++) begin
        reset_trial(kind, sweep_step * point, -1);
      end
    end

    // and at a moment chosen inside every handshake phase
    host_gap_min = 2;
    for (int kind = 0; kind < 3; kind++) begin
      for (int phase = PHASE_REQUEST_CROSSING; phase <= PHASE_RESULT_WAITING; phase++) begin
        repeat (4) begin
          reset_trial(kind, 0ns, phase);
        end
      end
    end
    host_gap_min = 0;

    // random traffic with occasional resets
    mismatch_percent = 10;
    random_traffic(600);
    mismatch_percent = 0;
    core_latency_max = 8;
    host_gap_max = 3;
    counter_reads(5);

    // no access performed twice in one core epoch, mismatches never
    begin
      int counts [int];
      foreach (perform_log[i]) begin
        int key;
        key = perform_log[i].tag * 4096 + perform_log[i].epoch;
        if (perform_log[i].tag >= 16'h4000) begin
          $error("request with tag %h performed", perform_log[i].tag);
          errors++;
        end
        counts[key] = counts.exists(key) ? counts[key] + 1 : 1;
        if (counts[key] > 1) begin
          $error("transfer %0d performed twice in core epoch %0d", perform_log[i].tag, perform_log[i].epoch);
          errors++;
        end
      end
    end

    $display("transfers: %0d completed, %0d abandoned, %0d retries, %0d mismatching requests",
             transfers_done, transfers_abandoned, retries, mismatches_sent);
    $display("frames: %0d passed, %0d answered, %0d dropped in reset; performed %0d, aborted %0d; resets ring %0d core %0d",
             frames_passed, frames_answered, frames_dropped, perform_log.size(), core_aborts, ring_resets, core_resets);
    if (core_aborts == 0) begin
      $error("no request was aborted after a core reset");
      errors++;
    end
    $display("handshake phase when a reset was asserted (ring, core, both):");
    for (int phase = 0; phase < PHASE_COUNT; phase++) begin
      $display("  %s: %0d, %0d, %0d", phase_names[phase], phase_hits[0][phase], phase_hits[1][phase], phase_hits[2][phase]);
      if (phase != PHASE_OTHER && phase != PHASE_ABORT_WAITING) begin
        for (int kind = 0; kind < 3; kind++) begin
          if (phase_hits[kind][phase] == 0) begin
            $error("reset kind %0d never hit phase %s", kind, phase_names[phase]);
            errors++;
          end
        end
      end
    end

    if (errors == 0) begin
      $display("PASS ring_node_tb");
    end else begin
      $display("FAIL ring_node_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
