// Amrum-SPF testbench
`timescale 1ns/1ps

module amrum_spf_tb;

  localparam int PROGRAM_DEPTH = 16384;
  localparam int BEAT_DEPTH = 8192;
  localparam int HIT_DEPTH = 8192;
  localparam int ERROR_PRINT_LIMIT = 20;
  localparam int WAIT_LIMIT = 50000;
  localparam int POLL_LIMIT = 400;
  localparam real RESET_MIN_NS = 15.0;

  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_HEADER = 8'h01;
  localparam logic [7:0] OP_PHASE = 8'h02;
  localparam logic [7:0] OP_WRITE = 8'h10;
  localparam logic [7:0] OP_READ = 8'h11;
  localparam logic [7:0] OP_WRITE_BACKGROUND = 8'h12;
  localparam logic [7:0] OP_READ_BACKGROUND = 8'h13;
  localparam logic [7:0] OP_WAIT_REGISTER = 8'h14;
  localparam logic [7:0] OP_POLL = 8'h15;
  localparam logic [7:0] OP_SEND = 8'h20;
  localparam logic [7:0] OP_WAIT_SENT = 8'h21;
  localparam logic [7:0] OP_WAIT_BEATS = 8'h22;
  localparam logic [7:0] OP_GAPS = 8'h23;
  localparam logic [7:0] OP_HIT_READY = 8'h24;
  localparam logic [7:0] OP_CHECK_HITS = 8'h26;
  localparam logic [7:0] OP_WAIT_CYCLES = 8'h27;
  localparam logic [7:0] OP_WAIT_HIT_VALID = 8'h28;
  localparam logic [7:0] OP_CLEAR_STALLS = 8'h29;
  localparam logic [7:0] OP_EXPECT_STALLS = 8'h2A;
  localparam logic [7:0] OP_MEASURE = 8'h2B;
  localparam logic [7:0] OP_WAIT_TRAFFIC = 8'h2C;
  localparam logic [7:0] OP_CHECK_BEATS = 8'h2D;
  localparam logic [7:0] OP_SCAN_MODE = 8'h2E;
  localparam logic [7:0] OP_CORE_RESET = 8'h30;
  localparam logic [7:0] OP_REG_RESET = 8'h31;
  localparam logic [7:0] OP_RESET_PIN = 8'h32;
  localparam logic [7:0] OP_REG_RESET_AT_ACK = 8'h33;
  localparam logic [7:0] OP_CORE_RESET_READY = 8'h34;

  // clocks and resets
  logic clk_core;
  logic clk_reg;
  logic rst_core_n;
  logic rst_reg_n;

  // stream in
  logic in_valid;
  logic in_ready;
  logic [63:0] in_data;
  logic [7:0] in_be;
  logic in_sop;
  logic in_eop;
  logic [11:0] in_ctx;

  // hits out
  logic hit_valid;
  logic hit_ready;
  logic [63:0] hit_data;

  // register port
  logic reg_req;
  logic reg_we;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;

  // test
  logic scan_en;
  logic scan_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  amrum_spf dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_be(in_be),
    .in_sop(in_sop),
    .in_eop(in_eop),
    .in_ctx(in_ctx),
    .hit_valid(hit_valid),
    .hit_ready(hit_ready),
    .hit_data(hit_data),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // vectors
  logic [127:0] program_words [PROGRAM_DEPTH];
  logic [95:0] beat_words [BEAT_DEPTH];
  logic [63:0] hit_words [HIT_DEPTH];
  int unsigned beat_count;
  int unsigned hit_count;

  // run state
  string test_name;
  int unsigned seed;
  real period_ns;
  real core_high_ns;
  real core_low_ns;
  int unsigned error_count;
  logic checks_on;

  // report one mismatch
  task automatic fail(input string message);
    error_count = error_count + 1;
    if (error_count <= ERROR_PRINT_LIMIT) begin
      $display("ERROR: [%0.3f ns] %s", $realtime, message);
    end
  endtask

  // draw bench randomness from an own generator so that runs repeat
  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic string phase_text(input logic [119:0] bits);
    string text;
    text = "";
    for (int i = 14; i >= 0; i--) begin
      if (bits[i*8 +: 8] != 8'h00) begin
        text = $sformatf("%s%c", text, bits[i*8 +: 8]);
      end
    end
    return text;
  endfunction

  // set up the run
  initial begin
    clk_core = 1'b0;
    clk_reg = 1'b0;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 8'h00;
    error_count = 0;
    checks_on = 1'b0;
    beat_count = 0;
    hit_count = 0;
    period_ns = 0.909;
    seed = 0;
    test_name = "";
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("ERROR: no +test given");
      $display("BENCH FAIL");
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101) ^ 32'h1;
    core_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    core_low_ns = $floor(period_ns * 1000.0 + 0.5) / 1000.0 - core_high_ns;
  end

  // drive clk_core
  initial begin
    #(0.001);
    forever begin
      clk_core = 1'b1;
      #(core_high_ns);
      clk_core = 1'b0;
      #(core_low_ns);
    end
  end

  // drive clk_reg, unrelated in phase to clk_core
  initial begin
    #(0.137);
    forever begin
      clk_reg = 1'b1;
      #(2.5);
      clk_reg = 1'b0;
      #(2.5);
    end
  end

  // model the two-stage reset synchronizers, which act on both pin edges
  logic core_sync_first;
  logic core_sync_second;
  logic reg_sync_first;
  logic reg_sync_second;
  logic core_running;
  logic reg_running;
  logic core_pin_sampled;

  initial begin
    core_sync_first = 1'b0;
    core_sync_second = 1'b0;
    reg_sync_first = 1'b0;
    reg_sync_second = 1'b0;
  end

  always @(posedge clk_core) begin
    core_sync_first <= core_pin_sampled;
    core_sync_second <= core_sync_first;
  end

  always @(posedge clk_reg) begin
    reg_sync_first <= rst_reg_n;
    reg_sync_second <= reg_sync_first;
  end

  assign core_running = scan_mode ? rst_core_n : core_sync_second;
  assign reg_running = scan_mode ? rst_reg_n : reg_sync_second;

  // Reset skew test (compiled with RESET_SKEW, for RTL runs only, since it names the design's signals)
  // scripts/reset_sim --skew makes RTL copies in which one rst_core_n synchronizer instance
  // samples the pin through one more clk_core flop, as its wire or a late-resolving first stage can
  // make it, and runs the core reset cases on each. With +late_sync=core the model above takes the
  // pin through the same flop, since the documented edge moves with the core logic. At every edge,
  // a beat or record changes hands at a port exactly when the logic behind it takes it.
`ifdef RESET_SKEW
  logic late_pin;
  logic late_core;

  always @(posedge clk_core) begin
    late_pin <= rst_core_n;
  end

  assign core_pin_sampled = late_core ? late_pin : rst_core_n;

  initial begin
    late_pin = 1'b0;
    late_core = $test$plusargs("late_sync=core") != 0;
  end

  always @(posedge clk_core) begin
    if (checks_on && in_valid && in_ready && !dut.in_ready_core) begin
      fail("in_ready is 1 at the pin while the stream stage does not take the beat offered");
    end
    if (checks_on && in_valid && !in_ready && dut.in_ready_core) begin
      fail("in_ready is 0 at the pin while the stream stage takes the beat offered");
    end
    if (checks_on && hit_valid && hit_ready && !(dut.hit_valid_q && dut.core_rst_n)) begin
      fail($sformatf("record %016h: hit_valid is 1 at the pin while the hit queue gives no record", hit_data));
    end
    if (checks_on && !hit_valid && hit_ready && dut.hit_valid_q && dut.core_rst_n) begin
      fail($sformatf("record %016h: hit_valid is 0 at the pin while the hit queue gives it", hit_data));
    end
  end
`else
  assign core_pin_sampled = rst_core_n;
`endif

  // note the time of every clock edge and reset pin change
  realtime core_edge_ns;
  realtime reg_edge_ns;
  realtime core_pin_ns;
  realtime reg_pin_ns;

  initial begin
    core_edge_ns = 0.0;
    reg_edge_ns = 0.0;
    core_pin_ns = 0.0;
    reg_pin_ns = 0.0;
  end

  always @(posedge clk_core) begin
    core_edge_ns = $realtime;
  end

  always @(posedge clk_reg) begin
    reg_edge_ns = $realtime;
  end

  // check the minimum reset pulse
  initial begin
    forever begin
      @(rst_core_n);
      if (checks_on && rst_core_n && $realtime - core_pin_ns < RESET_MIN_NS) begin
        fail($sformatf("rst_core_n low for %0.3f ns, less than %0.1f ns", $realtime - core_pin_ns, RESET_MIN_NS));
      end
      core_pin_ns = $realtime;
    end
  end

  initial begin
    forever begin
      @(rst_reg_n);
      if (checks_on && rst_reg_n && $realtime - reg_pin_ns < RESET_MIN_NS) begin
        fail($sformatf("rst_reg_n low for %0.3f ns, less than %0.1f ns", $realtime - reg_pin_ns, RESET_MIN_NS));
      end
      reg_pin_ns = $realtime;
    end
  end

  // check that the handshake outputs change only in the time step of a rising edge of their clock
  // With scan_mode set the reset pins reach the output gates directly, so a change with a pin is allowed then.
  initial begin
    forever begin
      @(in_ready or hit_valid);
      if (checks_on && $realtime != core_edge_ns && !(scan_mode && $realtime == core_pin_ns)) begin
        fail($sformatf("in_ready %0b, hit_valid %0b changed away from a rising edge of clk_core (last edge %0.3f ns)",
                       in_ready, hit_valid, core_edge_ns));
      end
    end
  end

  initial begin
    forever begin
      @(reg_ack);
      if (checks_on && $realtime != reg_edge_ns && !(scan_mode && $realtime == reg_pin_ns)) begin
        fail($sformatf("reg_ack %0b changed away from a rising edge of clk_reg (last edge %0.3f ns)", reg_ack,
                       reg_edge_ns));
      end
    end
  end

  // count core cycles
  longint unsigned core_cycle;

  initial begin
    core_cycle = 0;
  end

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
  end

  // stream driver
  int unsigned beat_index;
  int unsigned beat_limit;
  int unsigned beats_accepted;
  int unsigned gap_percent;
  int unsigned beat_spacing;
  longint unsigned take_cycle;
  int unsigned stall_cycles;
  logic beat_offered;
  int unsigned repeat_left;
  logic stream_jump;
  int unsigned stream_jump_index;
  int unsigned measure_start;
  int unsigned measure_stop;
  logic measure_on;
  longint unsigned measure_start_cycle;
  real measure_start_ns;
  longint unsigned measure_bytes;

  initial begin
    in_valid = 1'b0;
    in_data = 64'h0;
    in_be = 8'h00;
    in_sop = 1'b0;
    in_eop = 1'b0;
    in_ctx = 12'h000;
    beat_index = 0;
    beat_limit = 0;
    beats_accepted = 0;
    gap_percent = 0;
    beat_spacing = 0;
    take_cycle = 0;
    stall_cycles = 0;
    beat_offered = 1'b0;
    repeat_left = 0;
    stream_jump = 1'b0;
    stream_jump_index = 0;
    measure_start = 0;
    measure_stop = 0;
    measure_on = 1'b0;
    measure_start_cycle = 0;
    measure_start_ns = 0.0;
    measure_bytes = 0;
  end

  always @(posedge clk_core) begin
    logic [95:0] word;
    logic restart;

    // take the accepted beat
    if (checks_on && in_valid && in_ready) begin
      if (!core_running) begin
        fail($sformatf("beat %0d accepted while the core reset is in effect", beat_index));
      end
      if (measure_on && beat_index > measure_start && beat_index <= measure_stop) begin
        measure_bytes = measure_bytes + $countones(in_be);
      end
      if (measure_on && beat_index == measure_start) begin
        measure_start_cycle = core_cycle;
        measure_start_ns = $realtime;
      end
      if (measure_on && beat_index == measure_stop) begin
        $display("FIGURE scan_bytes_per_cycle %0.3f",
                 real'(measure_bytes) / real'(core_cycle - measure_start_cycle));
        $display("FIGURE workload_start_ns %0.1f", measure_start_ns);
        $display("FIGURE workload_end_ns %0.1f", $realtime);
        $display("[%0.3f ns] measured %0d bytes in %0d cycles", $realtime, measure_bytes,
                 core_cycle - measure_start_cycle);
        measure_on = 1'b0;
      end
      beats_accepted = beats_accepted + 1;
      take_cycle = core_cycle;
      if (repeat_left > 1) begin
        repeat_left = repeat_left - 1;
      end
      else begin
        repeat_left = 0;
        beat_index = beat_index + 1;
        beat_offered = 1'b0;
      end
    end
    else if (in_valid && !in_ready && core_running) begin
      stall_cycles = stall_cycles + 1;
    end

    // restart after a core reset with the next segment, offered in the first cycle
    restart = stream_jump;
    if (stream_jump) begin
      beat_index = stream_jump_index;
      stream_jump = 1'b0;
      beat_offered = 1'b0;
      repeat_left = 0;
    end

    // offer the next beat, after a random gap or at a fixed spacing from the last one taken
    if (!beat_offered) begin
      if (beat_index < beat_limit && core_cycle + 1 - take_cycle >= beat_spacing
          && (restart || gap_percent == 0 || next_random() % 100 >= gap_percent)) begin
        // repeat a beat that carries the flag instead of a context
        word = beat_words[beat_index];
        in_data <= word[63:0];
        in_be <= word[71:64];
        in_sop <= word[72];
        in_eop <= word[73];
        in_ctx <= word[95] ? 12'h000 : word[87:76];
        repeat_left = word[95] ? word[94:76] : 1;
        in_valid <= 1'b1;
        beat_offered = 1'b1;
      end
      else begin
        in_valid <= 1'b0;
        in_data <= 64'h0;
        in_be <= 8'h00;
        in_sop <= 1'b0;
        in_eop <= 1'b0;
      end
    end
  end

  // hit monitor
  int unsigned hit_index;
  int unsigned hit_ready_mode;
  int unsigned hit_ready_low_percent;
  int unsigned hit_ready_low_cycles;
  int unsigned hit_ready_burst;
  int unsigned burst_left;
  logic burst_high;
  logic hold_pending;
  logic [63:0] held_data;
  logic hit_jump_pending;
  int unsigned hit_jump_index;

  initial begin
    hit_ready = 1'b0;
    hit_index = 0;
    hit_ready_mode = 1;
    hit_ready_low_percent = 0;
    hit_ready_low_cycles = 1;
    hit_ready_burst = 1;
    burst_left = 0;
    burst_high = 1'b0;
    hold_pending = 1'b0;
    held_data = 64'h0;
    hit_jump_pending = 1'b0;
    hit_jump_index = 0;
  end

  always @(posedge clk_core) begin
    if (checks_on) begin
      // check a record that changes hands
      if (hit_valid && hit_ready) begin
        if (!core_running) begin
          fail($sformatf("record %016h taken while the core reset is in effect", hit_data));
        end
        else if (hit_index >= hit_count) begin
          fail($sformatf("unexpected record %016h at cycle %0d after %0d records", hit_data, core_cycle, hit_index));
        end
        else if (hit_data !== hit_words[hit_index]) begin
          fail($sformatf("record %0d at cycle %0d: expected %016h, seen %016h", hit_index, core_cycle,
                         hit_words[hit_index], hit_data));
        end
        hit_index = hit_index + 1;
      end

      // check that an offered record holds
      if (hold_pending && core_running) begin
        if (!hit_valid) begin
          fail($sformatf("hit_valid fell while hit_ready was low (record %016h)", held_data));
        end
        else if (hit_data !== held_data) begin
          fail($sformatf("hit_data changed while hit_ready was low: %016h to %016h", held_data, hit_data));
        end
      end
    end
    hold_pending = checks_on && core_running && hit_valid && !hit_ready;
    held_data = hit_data;

    // expect the records after a core reset from the edge at which it takes effect
    if (hit_jump_pending && core_sync_second && !core_sync_first) begin
      hit_index = hit_jump_index;
      hit_jump_pending = 1'b0;
    end

    // set hit_ready for the next cycle
    case (hit_ready_mode)
      0: hit_ready <= 1'b1;
      1: hit_ready <= 1'b0;
      // low for a fixed count of cycles, then high for a random count of up to hit_ready_burst
      3: begin
        if (burst_left == 0) begin
          burst_high = !burst_high;
          burst_left = burst_high ? 1 + next_random() % hit_ready_burst : hit_ready_low_cycles;
        end
        burst_left = burst_left - 1;
        hit_ready <= burst_high;
      end
      default: hit_ready <= (next_random() % 100) >= hit_ready_low_percent;
    endcase
  end

  // register port driver
  typedef struct packed {
    logic we;
    logic [7:0] addr;
    logic [31:0] wdata;
    logic [31:0] expect_value;
    logic [31:0] expect_mask;
    logic check;
  } request_t;

  request_t request_queue [$];
  request_t request_active;
  logic register_busy;
  logic register_cut;
  logic ack_seen;
  int unsigned requests_done;
  int unsigned requests_posted;
  logic [31:0] last_rdata;
  int unsigned reg_edges;
  int unsigned quiet_edges;
  int unsigned access_start_edge;
  int unsigned last_ack_edge;
  logic access_back_to_back;
  logic access_command;

  initial begin
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 8'h00;
    reg_wdata = 32'h0;
    request_active = '0;
    register_busy = 1'b0;
    register_cut = 1'b0;
    ack_seen = 1'b0;
    requests_done = 0;
    requests_posted = 0;
    last_rdata = 32'h0;
    reg_edges = 0;
    quiet_edges = 0;
    access_start_edge = 0;
    last_ack_edge = 0;
    access_back_to_back = 1'b0;
    access_command = 1'b0;
  end

  always @(posedge clk_reg) begin
    request_t next;
    logic finished_now;
    int unsigned latency;
    int unsigned spacing;

    // count edges since either domain was last in reset
    reg_edges = reg_edges + 1;
    if (!rst_reg_n || !reg_running || !rst_core_n || !core_running) begin
      quiet_edges = 0;
    end
    else begin
      quiet_edges = quiet_edges + 1;
    end
    finished_now = 1'b0;

    // finish the open access
    if (checks_on && reg_ack) begin
      if (!reg_running) begin
        fail("reg_ack while the port reset is in effect");
      end
      else if (!register_busy) begin
        fail("reg_ack without an open request");
      end
      else if (ack_seen) begin
        fail("reg_ack longer than one cycle");
      end
      else begin
        last_rdata = reg_rdata;
        if (request_active.we && reg_rdata !== 32'h0) begin
          fail($sformatf("write to 0x%02h acknowledged with reg_rdata %08h", request_active.addr, reg_rdata));
        end
        if (request_active.check && !request_active.we
            && ((reg_rdata & request_active.expect_mask) !== request_active.expect_value)) begin
          fail($sformatf("read of 0x%02h returned %08h, expected %08h (mask %08h)", request_active.addr,
                         reg_rdata, request_active.expect_value, request_active.expect_mask));
        end
        register_busy = 1'b0;
        requests_done = requests_done + 1;
        finished_now = 1'b1;

        // check the access times of the specification, section Registers, for accesses clear of resets
        // The port sees the core reset through a synchronizer, so three more edges must be clear before the start.
        latency = reg_edges - 1 - access_start_edge;
        spacing = reg_edges - last_ack_edge;
        if (quiet_edges > reg_edges - access_start_edge + 3) begin
          if (access_back_to_back && !access_command && (spacing < 6 || spacing > 7)) begin
            fail($sformatf("back-to-back access to 0x%02h acknowledged %0d cycles after the last, expected 6 or 7",
                           request_active.addr, spacing));
          end
          if (!access_back_to_back && access_command && latency != 6) begin
            fail($sformatf("row command acknowledged %0d cycles after reg_req rose, expected 6", latency));
          end
          if (!access_back_to_back && !access_command && (latency < 4 || latency > 5)) begin
            fail($sformatf("access to 0x%02h acknowledged %0d cycles after reg_req rose, expected 4 or 5",
                           request_active.addr, latency));
          end
        end
        last_ack_edge = reg_edges;
      end
    end
    ack_seen = checks_on && reg_ack;

    // hold the request through a port reset, then drop it
    // An access acknowledged before the reset takes effect is complete, so only one still open after that is cut.
    if (!rst_reg_n && register_busy && !reg_running) begin
      register_cut = 1'b1;
    end
    if (rst_reg_n && register_cut) begin
      $display("[%0.3f ns] access to 0x%02h cut by rst_reg_n", $realtime, request_active.addr);
      register_cut = 1'b0;
      register_busy = 1'b0;
      requests_done = requests_done + 1;
    end

    // start the next access, also after the pin falls until the reset takes effect
    if (!register_busy && (rst_reg_n || reg_running) && request_queue.size() > 0) begin
      next = request_queue.pop_front();
      request_active = next;
      register_busy = 1'b1;
      access_start_edge = reg_edges;
      access_back_to_back = finished_now;
      access_command = next.we && next.addr == 8'h08;
      reg_req <= 1'b1;
      reg_we <= next.we;
      reg_addr <= next.addr;
      reg_wdata <= next.wdata;
    end
    else if (!register_busy) begin
      reg_req <= 1'b0;
      reg_we <= 1'b0;
    end
  end

  task automatic post_request(input logic we, input logic [7:0] addr, input logic [31:0] wdata,
                              input logic [31:0] expect_value, input logic [31:0] expect_mask,
                              input logic check);
    request_t request;
    request.we = we;
    request.addr = addr;
    request.wdata = wdata;
    request.expect_value = expect_value;
    request.expect_mask = expect_mask;
    request.check = check;
    request_queue.push_back(request);
    requests_posted = requests_posted + 1;
  endtask

  task automatic wait_registers();
    int unsigned cycles;
    cycles = 0;
    while (requests_done < requests_posted) begin
      @(posedge clk_reg);
      cycles = cycles + 1;
      if (cycles > WAIT_LIMIT / 4) begin
        fail($sformatf("register access to 0x%02h not acknowledged", request_active.addr));
        finish_run();
      end
    end
  endtask

  // end the run once; $finish only takes effect at the end of the time step
  logic finished;

  initial begin
    finished = 1'b0;
  end

  task automatic finish_run();
    if (!finished) begin
      finished = 1'b1;
      if (error_count == 0) begin
        $display("BENCH PASS");
      end
      else begin
        $display("%0d errors", error_count);
        $display("BENCH FAIL");
      end
      $finish;
    end
    forever #(1000.0);
  endtask

  // watchdog
  real watchdog_us;

  initial begin
    watchdog_us = 500.0;
    #(1000.0);
    while ($realtime < watchdog_us * 1000.0) begin
      #(1000.0);
    end
    fail($sformatf("watchdog expired at %0.1f us", watchdog_us));
    finish_run();
  end

  // run the program
  initial begin
    string prefix;
    logic [127:0] word;
    logic [7:0] op;
    logic [23:0] field_a;
    logic [31:0] field_b;
    logic [31:0] field_c;
    logic [31:0] field_d;
    int unsigned cycles;
    int unsigned polls;
    logic found;
    real offset_ns;

    #(0.0005);
    if ($test$plusargs("seed=")) begin
      prefix = $sformatf("tests/cases/%s_%0d", test_name, seed);
    end
    else begin
      prefix = $sformatf("tests/cases/%s", test_name);
    end
    $display("[%0.3f ns] run %s, clk_core %0.3f ns, vectors %s.*", $realtime, test_name, period_ns, prefix);
    for (int i = 0; i < PROGRAM_DEPTH; i++) begin
      program_words[i] = '0;
    end
    $readmemh({prefix, ".prog.hex"}, program_words);
    $readmemh({prefix, ".beats.hex"}, beat_words);
    $readmemh({prefix, ".hits.hex"}, hit_words);
    if (program_words[0][127:120] != OP_HEADER) begin
      $display("ERROR: no vectors for this run");
      $display("BENCH FAIL");
      $finish;
    end
    beat_count = program_words[0][119:96];
    hit_count = program_words[0][95:64];
    watchdog_us = real'(program_words[0][63:32]);
    $display("[%0.3f ns] %0d beats, %0d records expected, watchdog %0.0f us", $realtime, beat_count, hit_count,
             watchdog_us);

    // reset both domains, then release them at unrelated phases
    repeat (3) @(posedge clk_reg);
    checks_on = 1'b1;
    repeat (2) @(posedge clk_reg);
    @(posedge clk_core);
    #(core_high_ns * 0.6);
    rst_core_n = 1'b1;
    @(posedge clk_reg);
    #(1.3);
    rst_reg_n = 1'b1;
    $display("[%0.3f ns] resets released", $realtime);

    for (int pc = 1; pc < PROGRAM_DEPTH; pc++) begin
      word = program_words[pc];
      op = word[127:120];
      field_a = word[119:96];
      field_b = word[95:64];
      field_c = word[63:32];
      field_d = word[31:0];
      case (op)
        OP_END: begin
          wait_registers();
          $display("[%0.3f ns] %0d beats accepted, %0d records checked, %0d core cycles", $realtime,
                   beats_accepted, hit_index, core_cycle);
          finish_run();
        end

        OP_PHASE: begin
          wait_registers();
          $display("[%0.3f ns] phase: %s", $realtime, phase_text(word[119:0]));
        end

        OP_WRITE: begin
          post_request(1'b1, field_a[7:0], field_b, 32'h0, 32'h0, 1'b0);
          wait_registers();
        end

        OP_READ: begin
          post_request(1'b0, field_a[7:0], 32'h0, field_b, field_c, 1'b1);
          wait_registers();
        end

        OP_WRITE_BACKGROUND: begin
          post_request(1'b1, field_a[7:0], field_b, 32'h0, 32'h0, 1'b0);
        end

        OP_READ_BACKGROUND: begin
          post_request(1'b0, field_a[7:0], 32'h0, field_b, field_c, field_d[0]);
        end

        OP_WAIT_REGISTER: begin
          wait_registers();
        end

        OP_POLL: begin
          polls = 0;
          found = 1'b0;
          while (!found) begin
            post_request(1'b0, field_a[7:0], 32'h0, 32'h0, 32'h0, 1'b0);
            wait_registers();
            found = (last_rdata & field_c) == field_b;
            polls = polls + 1;
            if (!found && polls > POLL_LIMIT) begin
              fail($sformatf("register 0x%02h stays at %08h, waiting for %08h (mask %08h)", field_a[7:0],
                             last_rdata, field_b, field_c));
              finish_run();
            end
          end
        end

        OP_SEND: begin
          beat_limit = field_a;
        end

        OP_WAIT_SENT: begin
          cycles = 0;
          while (beat_index < beat_limit) begin
            @(posedge clk_core);
            cycles = cycles + 1;
            if (cycles > WAIT_LIMIT) begin
              fail($sformatf("stream stuck at beat %0d of %0d", beat_index, beat_limit));
              finish_run();
            end
          end
        end

        OP_WAIT_BEATS: begin
          cycles = 0;
          while (beat_index < field_a) begin
            @(posedge clk_core);
            cycles = cycles + 1;
            if (cycles > WAIT_LIMIT) begin
              fail($sformatf("stream stuck at beat %0d, waiting for %0d", beat_index, field_a));
              finish_run();
            end
          end
        end

        OP_GAPS: begin
          gap_percent = field_a;
          beat_spacing = field_b;
        end

        OP_HIT_READY: begin
          hit_ready_mode = field_a;
          hit_ready_low_percent = field_b;
          hit_ready_low_cycles = field_b == 0 ? 1 : field_b;
          hit_ready_burst = field_c == 0 ? 1 : field_c;
          burst_left = 0;
          burst_high = 1'b0;
        end

        OP_CHECK_HITS: begin
          if (hit_index != field_a) begin
            fail($sformatf("%0d records seen at idle, expected %0d", hit_index, field_a));
          end
        end

        OP_SCAN_MODE: begin
          scan_mode = field_a[0];
          $display("[%0.3f ns] scan_mode %0b", $realtime, scan_mode);
        end

        OP_CHECK_BEATS: begin
          if (beat_index != field_a) begin
            fail($sformatf("%0d beats accepted, expected %0d", beat_index, field_a));
          end
        end

        OP_WAIT_CYCLES: begin
          repeat (field_a) @(posedge clk_core);
        end

        OP_WAIT_HIT_VALID: begin
          cycles = 0;
          while (!hit_valid) begin
            @(posedge clk_core);
            cycles = cycles + 1;
            if (cycles > WAIT_LIMIT) begin
              fail("hit_valid never rose");
              finish_run();
            end
          end
        end

        OP_WAIT_TRAFFIC: begin
          cycles = 0;
          while (!(in_valid && hit_valid) && cycles < 400) begin
            @(posedge clk_core);
            cycles = cycles + 1;
          end
        end

        OP_CLEAR_STALLS: begin
          stall_cycles = 0;
        end

        OP_EXPECT_STALLS: begin
          $display("[%0.3f ns] %0d stall cycles", $realtime, stall_cycles);
          if (stall_cycles < field_a) begin
            fail($sformatf("in_ready held back the stream for %0d cycles, expected at least %0d", stall_cycles,
                           field_a));
          end
        end

        OP_MEASURE: begin
          measure_start = field_a;
          measure_stop = field_b;
          measure_bytes = 0;
          measure_on = 1'b1;
        end

        // reset the core while beats, records and a register access are in flight, and for the second op
        // raise hit_ready with the pin so that stalled records meet the edges around the reset
        OP_CORE_RESET, OP_CORE_RESET_READY: begin
          cycles = 0;
          found = 1'b0;
          while (!found && cycles < 100) begin
            @(posedge clk_core);
            cycles = cycles + 1;
            found = in_valid && hit_valid && reg_req;
          end
          while (!found && cycles < 200) begin
            @(posedge clk_core);
            cycles = cycles + 1;
            found = reg_req;
          end
          offset_ns = real'(field_d[11:0]) / 1000.0;
          #(offset_ns);
          rst_core_n = 1'b0;
          hit_jump_index = field_b;
          hit_jump_pending = 1'b1;
          if (op == OP_CORE_RESET_READY) begin
            hit_ready_mode = 0;
          end
          $display("[%0.3f ns] rst_core_n asserted %0.3f ns after a clk_core edge (in_valid %0b, hit_valid %0b, reg_req %0b, beat %0d)",
                   $realtime, offset_ns, in_valid, hit_valid, reg_req, beat_index);
          repeat (field_d[31:24]) @(posedge clk_core);
          offset_ns = real'(field_d[23:12]) / 1000.0;
          #(offset_ns);
          if (hit_jump_pending) begin
            fail("rst_core_n released before the core reset took effect");
          end
          beat_limit = field_c;
          stream_jump_index = field_a;
          stream_jump = 1'b1;
          rst_core_n = 1'b1;
          $display("[%0.3f ns] rst_core_n released %0.3f ns after a clk_core edge", $realtime, offset_ns);
        end

        // reset the register port while an access is open, or in the cycle of its acknowledge
        OP_REG_RESET, OP_REG_RESET_AT_ACK: begin
          if (op == OP_REG_RESET_AT_ACK) begin
            @(posedge reg_ack);
          end
          else begin
            repeat (field_a + 1) @(posedge clk_reg);
          end
          offset_ns = real'(field_b) / 1000.0;
          #(offset_ns);
          rst_reg_n = 1'b0;
          $display("[%0.3f ns] rst_reg_n asserted %0.3f ns after a clk_reg edge (reg_req %0b, reg_ack %0b)", $realtime,
                   offset_ns, reg_req, reg_ack);
          repeat (field_d) @(posedge clk_reg);
          offset_ns = real'(field_c) / 1000.0;
          #(offset_ns);

          // drop the cut request with the release, as a host in the same reset would, so that a port
          // bypassed by scan_mode never sees it
          reg_req = 1'b0;
          rst_reg_n = 1'b1;
          $display("[%0.3f ns] rst_reg_n released %0.3f ns after a clk_reg edge", $realtime, offset_ns);
        end

        // set a reset pin directly, away from traffic
        OP_RESET_PIN: begin
          #(core_high_ns * 0.5);
          if (field_a == 0) begin
            rst_core_n = field_b[0];
          end
          else begin
            rst_reg_n = field_b[0];
          end
          $display("[%0.3f ns] %s set to %0b", $realtime, field_a == 0 ? "rst_core_n" : "rst_reg_n", field_b[0]);
        end

        default: begin
          fail($sformatf("bad program word %0d: %032h", pc, word));
          finish_run();
        end
      endcase
    end
    fail("program has no end");
    finish_run();
  end

endmodule
