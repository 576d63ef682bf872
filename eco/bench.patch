diff -ru a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -10,7 +10,7 @@
 
 from spf_model import (  # noqa: E402
     ADDR_CTRL, ADDR_FLOOD_CONTEXT, ADDR_FLOOD_LIMIT, ADDR_ID, ADDR_LAST_UNIT_CANDIDATES,
-    ADDR_MAX_UNIT_CANDIDATES, ADDR_ROW_CMD, ADDR_ROW_DATA, ADDR_ROW_RESULT, ADDR_STATUS,
+    ADDR_MAX_UNIT_CANDIDATES, ADDR_ROW_CMD, ADDR_ROW_DATA, ADDR_ROW_RESULT, ADDR_STALL_CYCLES, ADDR_STATUS,
     ADDR_UNIT_CANDIDATES, MASK32, OP_FRAGMENT_READ, OP_FRAGMENT_WRITE, OP_TABLE_READ,
     OP_TABLE_WRITE, STATUS_CMD_ERROR, STATUS_FLOOD, STATUS_IDLE, STATUS_PROTOCOL_ERROR, Beat, SpfModel,
     SubPattern, build_tables, fragment_location, fragment_words,
@@ -47,6 +47,7 @@
 OP_RESET_PIN = 0x32
 OP_REG_RESET_AT_ACK = 0x33
 OP_CORE_RESET_READY = 0x34
+OP_CHECK_STALL_CYCLES = 0x35
 
 HIT_READY_HIGH = 0
 HIT_READY_LOW = 1
@@ -114,6 +115,7 @@
         self.accesses = 0
         self.cycles = 0
         self.fragment_groups = set()
+        self.stall_exact = True
 
     # program words
     def op(self, code, a=0, b=0, c=0, d=0):
@@ -130,6 +132,7 @@
         self.op(OP_WRITE, addr, value)
         self.model.reg_write(addr, value, idle=not self.busy)
         self.accesses += 1
+        self.stall_write(addr)
 
     def read(self, addr, expect=None, mask=MASK32):
         if expect is None:
@@ -142,6 +145,18 @@
         self.op(OP_WRITE_BACKGROUND, addr, value)
         self.model.reg_write(addr, value, idle=not self.busy)
         self.accesses += 1
+        self.stall_write(addr)
+
+    # A write of STALL_CYCLES while beats may wait leaves the bench a range until the next write at idle or core reset.
+    def stall_write(self, addr):
+        if addr == ADDR_STALL_CYCLES:
+            self.stall_exact = not self.busy
+
+    def check_stalls(self, background=False, counting=False):
+        """Read STALL_CYCLES against the stalls that the bench counts at the ports; counting allows the pipeline's lag."""
+        exact = self.stall_exact and not counting
+        self.op(OP_CHECK_STALL_CYCLES, int(exact) | (int(background) << 1))
+        self.accesses += 1
 
     def read_background(self, addr):
         self.op(OP_READ_BACKGROUND, addr, self.model.reg_read(addr), MASK32, 1)
@@ -237,9 +252,11 @@
         self.read(ADDR_LAST_UNIT_CANDIDATES)
         self.read(ADDR_MAX_UNIT_CANDIDATES)
         self.read(ADDR_FLOOD_CONTEXT, mask=0xFFF)
+        self.check_stalls()
 
     def reset_values(self):
         self.phase("reset values")
+        self.stall_exact = True
         self.read(ADDR_ID)
         self.read(ADDR_CTRL)
         self.read(ADDR_STATUS, mask=0xF)
@@ -248,6 +265,7 @@
         self.read(ADDR_LAST_UNIT_CANDIDATES)
         self.read(ADDR_MAX_UNIT_CANDIDATES)
         self.read(ADDR_FLOOD_CONTEXT, mask=0xFFF)
+        self.check_stalls()
 
     def core_reset(self, next_beats, assert_ps, release_ps, hold_cycles, after_writes=(),
                    staging_check=True, ready=False):
@@ -260,6 +278,7 @@
         self.op(OP_WAIT_REGISTER)
         self.model.core_reset()
         self.busy = False
+        self.stall_exact = True
         self.read(ADDR_CTRL)
         self.read(ADDR_STATUS, mask=0xF)
         self.read(ADDR_FLOOD_LIMIT)
@@ -267,6 +286,9 @@
         self.read(ADDR_LAST_UNIT_CANDIDATES)
         self.read(ADDR_MAX_UNIT_CANDIDATES)
         self.read(ADDR_FLOOD_CONTEXT, mask=0xFFF)
+
+        # the next segment's first beat waits with ENABLE clear, and the count must stay cleared
+        self.check_stalls()
         if staging_check:
             self.read(ADDR_ROW_DATA + 3)
         self.op(OP_CHECK_BEATS, post_index)
@@ -516,16 +538,33 @@
                   ("low", 8)], 0x5A1)
     case.send(beats, wait=False)
     case.op(OP_WAIT_CYCLES, 600)
+
+    # read STALL_CYCLES while every cycle counts
+    case.check_stalls(counting=True)
     case.op(OP_WAIT_HIT_VALID)
     case.op(OP_EXPECT_STALLS, 50)
     case.hit_ready(HIT_READY_HIGH)
     case.op(OP_WAIT_SENT)
     case.idle_check()
 
+    # write STALL_CYCLES while group 31 candidates hold the stream back in nearly every cycle
+    case.phase("stall write")
+    payload = [ord(".")] * 8 + [0xE0 + n % 32 for n in range(160)] + [ord(".")] * 8
+    case.send(split_beats(payload, 0x5A2), wait=False)
+    case.op(OP_WAIT_CYCLES, 300)
+    case.write(ADDR_STALL_CYCLES, 0x40000000)
+    case.check_stalls(counting=True)
+    case.op(OP_WAIT_SENT)
+    case.idle_check()
+
     # flood units with a limit of 40
     case.phase("flood limit")
     case.write(ADDR_FLOOD_LIMIT, 40)
     case.read(ADDR_FLOOD_LIMIT)
+
+    # preload STALL_CYCLES 16 below saturation, which the stalls of this phase pass
+    case.write(ADDR_STALL_CYCLES, 0xFFFFFFF0)
+    case.check_stalls()
     case.hit_ready(HIT_READY_RANDOM, 20)
     case.op(OP_CLEAR_STALLS)
     case.send(unit([("low", 5), ("flood", 200), ("low", 11)], 0x111))
@@ -565,6 +604,7 @@
 
     # let a few records out between long stalls, so that the hit queue is full at every slot in turn
     case.phase("hit bursts")
+    case.write(ADDR_STALL_CYCLES, 0)
     case.hit_ready(HIT_READY_BURSTS, 30, 7)
     case.send(unit([("hit16", 60), ("low", 8)], 0x9A5))
     case.op(OP_WAIT_CYCLES, 6000)
@@ -648,6 +688,7 @@
     case.send(segment, wait=False)
     for number, (assert_ps, release_ps, hold, access, ready) in enumerate(resets):
         case.phase("core reset %d" % (number + 1))
+        case.write(ADDR_STALL_CYCLES, 0x50000000 + number)
         case.op(OP_WAIT_BEATS, len(case.beats) - len(segment) + rng.randrange(len(segment) // 3, len(segment) // 2))
         case.op(OP_WAIT_TRAFFIC)
         if ready:
@@ -673,6 +714,7 @@
     if seed == 2:
         case.phase("scan mode reset")
         case.write(ADDR_MAX_UNIT_CANDIDATES, 0x55)
+        case.write(ADDR_STALL_CYCLES, 0x55)
         case.op(OP_SCAN_MODE, 1)
         case.op(OP_WAIT_CYCLES, 4)
         case.op(OP_RESET_PIN, 0, 0)
@@ -706,6 +748,7 @@
     library = reset_library(case)
     alphabet = list(range(0x00, 0xA0))
     case.write(ADDR_FLOOD_LIMIT, 0x7FFF0000)
+    case.write(ADDR_STALL_CYCLES, 0x12345678)
     case.write(ADDR_CTRL, 1)
     case.gaps(20)
     case.hit_ready(HIT_READY_RANDOM, 40)
@@ -779,11 +822,14 @@
     # read-only and unused addresses
     case.phase("register map")
     for addr in (ADDR_ID, ADDR_STATUS, ADDR_UNIT_CANDIDATES, ADDR_LAST_UNIT_CANDIDATES,
-                 ADDR_FLOOD_CONTEXT, 0x09, 0x0F, 0x20, 0x7F, 0xFF):
+                 ADDR_FLOOD_CONTEXT, 0x0A, 0x0F, 0x20, 0x7F, 0xFF):
         case.write(addr, 0xFFFFFFF0)
         case.read(addr, mask=0xF if addr == ADDR_STATUS else MASK32)
-    for addr in (0x09, 0x0C, 0x0F, 0x20, 0x40, 0x80, 0xFF):
+    for addr in (0x0A, 0x0C, 0x0F, 0x20, 0x40, 0x80, 0xFF):
         case.read(addr, 0)
+    for value in (0xFFFFFFF0, 0xA5A5A5A5, 0x5A5A5A5A, 0x0000000F, 0x00000000):
+        case.write(ADDR_STALL_CYCLES, value)
+        case.check_stalls()
     case.read(ADDR_ROW_CMD, 0)
     case.write(ADDR_CTRL, 0xFFFFFFFE)
     case.read(ADDR_CTRL)
@@ -816,9 +862,12 @@
         case.read_background(ADDR_ROW_DATA + number % 8)
         case.write_background(ADDR_MAX_UNIT_CANDIDATES, value >> number)
         case.read_background(ADDR_MAX_UNIT_CANDIDATES)
+        case.write_background(ADDR_STALL_CYCLES, value << number & MASK32)
+        case.check_stalls(background=True)
         case.op(OP_WAIT_REGISTER)
     case.write(ADDR_FLOOD_LIMIT, MASK32)
     case.write(ADDR_MAX_UNIT_CANDIDATES, 0)
+    case.write(ADDR_STALL_CYCLES, 0)
 
     # known sub-patterns in the position-major layout
     patterns = [
@@ -885,6 +934,7 @@
     case.op(OP_WAIT_CYCLES, 100)
     case.op(OP_CHECK_BEATS, held)
     case.read(ADDR_STATUS, mask=0xF)
+    case.check_stalls()
     case.write(ADDR_CTRL, 1)
     case.op(OP_WAIT_SENT)
     case.idle_check()
@@ -1014,6 +1064,7 @@
     # a core reset after a read
     case.write(ADDR_ROW_CMD, row_command(OP_TABLE_READ, row, 6))
     read_result(words)
+    case.write(ADDR_STALL_CYCLES, 0x0000FFFF)
     case.op(OP_RESET_PIN, 0, 0)
     case.op(OP_WAIT_CYCLES, reset_hold(0, 0, 0, CORE_PERIOD_PS))
     case.op(OP_RESET_PIN, 0, 1)
diff -ru a/model/spf_model.py b/model/spf_model.py
--- a/model/spf_model.py
+++ b/model/spf_model.py
@@ -2,7 +2,7 @@
 """Amrum-SPF reference model."""
 
 MASK32 = 0xFFFFFFFF
-ID_BASE = 0x53500100
+ID_BASE = 0x53500200
 
 ADDR_ID = 0x00
 ADDR_CTRL = 0x01
@@ -13,6 +13,7 @@
 ADDR_MAX_UNIT_CANDIDATES = 0x06
 ADDR_FLOOD_CONTEXT = 0x07
 ADDR_ROW_CMD = 0x08
+ADDR_STALL_CYCLES = 0x09
 ADDR_ROW_DATA = 0x10
 ADDR_ROW_RESULT = 0x18
 
@@ -190,6 +191,9 @@
             return self.flood_context
         if addr == ADDR_ROW_CMD:
             return 0
+        # STALL_CYCLES follows in_ready cycle by cycle, so the testbench counts it at the ports
+        if addr == ADDR_STALL_CYCLES:
+            return None
         if ADDR_ROW_DATA <= addr < ADDR_ROW_DATA + 8:
             return self.staging[addr - ADDR_ROW_DATA]
         if ADDR_ROW_RESULT <= addr < ADDR_ROW_RESULT + 8:
diff -ru a/tb/amrum_spf_tb.sv b/tb/amrum_spf_tb.sv
--- a/tb/amrum_spf_tb.sv
+++ b/tb/amrum_spf_tb.sv
@@ -39,6 +39,11 @@
   localparam logic [7:0] OP_RESET_PIN = 8'h32;
   localparam logic [7:0] OP_REG_RESET_AT_ACK = 8'h33;
   localparam logic [7:0] OP_CORE_RESET_READY = 8'h34;
+  localparam logic [7:0] OP_CHECK_STALL_CYCLES = 8'h35;
+
+  localparam logic [7:0] ADDR_CTRL = 8'h01;
+  localparam logic [7:0] ADDR_STALL_CYCLES = 8'h09;
+  localparam longint unsigned COUNT_MAX = 64'hFFFF_FFFF;
 
   // clocks and resets
   logic clk_core;
@@ -110,6 +115,7 @@
 
   // run state
   string test_name;
+  string cases_dir;
   int unsigned seed;
   real period_ns;
   real core_high_ns;
@@ -162,6 +168,8 @@
     period_ns = 0.909;
     seed = 0;
     test_name = "";
+    cases_dir = "tests/cases";
+    void'($value$plusargs("cases=%s", cases_dir));
     if (!$value$plusargs("test=%s", test_name)) begin
       $display("ERROR: no +test given");
       $display("BENCH FAIL");
@@ -458,6 +466,81 @@
     end
   end
 
+  // STALL_CYCLES as counted at the ports
+  // ENABLE is known between CTRL writes. While a write sets it, in_ready rises one cycle after ENABLE, so the waiting
+  // cycle just before in_ready rises counts and ENABLE is known from then on. While a write clears it, a waiting
+  // cycle may count or not and widens the expected range.
+  longint unsigned stall_count_low;
+  longint unsigned stall_count_high;
+  longint unsigned stall_write_stalls;
+  logic stall_write_open;
+  logic stall_pending;
+  logic enable_known;
+  logic enable_value;
+  logic enable_rising;
+  logic ctrl_write_open;
+  logic ctrl_write_enable;
+
+  initial begin
+    stall_count_low = 0;
+    stall_count_high = 0;
+    stall_write_stalls = 0;
+    stall_write_open = 1'b0;
+    stall_pending = 1'b0;
+    enable_known = 1'b1;
+    enable_value = 1'b0;
+    enable_rising = 1'b0;
+    ctrl_write_open = 1'b0;
+    ctrl_write_enable = 1'b0;
+  end
+
+  task automatic count_stall(input logic certain);
+    if (certain) begin
+      stall_count_low = stall_count_low + 1;
+    end
+    stall_count_high = stall_count_high + 1;
+    if (stall_write_open) begin
+      stall_write_stalls = stall_write_stalls + 1;
+    end
+  endtask
+
+  always @(posedge clk_core) begin
+    // take ENABLE as set once in_ready rises, counting the waiting cycle before it
+    if (!enable_known && enable_rising && in_ready) begin
+      if (stall_pending) begin
+        count_stall(1'b1);
+      end
+      enable_known = 1'b1;
+      enable_value = 1'b1;
+    end
+    stall_pending = 1'b0;
+
+    // a core reset clears the count and ENABLE
+    // A CTRL write still open is carried out after the release, so ENABLE may rise again before its acknowledge.
+    if (!core_running) begin
+      stall_count_low = 0;
+      stall_count_high = 0;
+      enable_value = 1'b0;
+      enable_known = !(ctrl_write_open && ctrl_write_enable);
+      enable_rising = 1'b1;
+    end
+    else if (in_valid && !in_ready) begin
+      if (enable_known && enable_value) begin
+        count_stall(1'b1);
+      end
+      else if (!enable_known && enable_rising) begin
+        stall_pending = 1'b1;
+      end
+      else if (!enable_known) begin
+        count_stall(1'b0);
+      end
+    end
+  end
+
+  function automatic longint unsigned saturate(input longint unsigned count);
+    return count > COUNT_MAX ? COUNT_MAX : count;
+  endfunction
+
   // hit monitor
   int unsigned hit_index;
   int unsigned hit_ready_mode;
@@ -547,6 +630,8 @@
     logic [31:0] expect_value;
     logic [31:0] expect_mask;
     logic check;
+    logic stall_check;
+    logic stall_exact;
   } request_t;
 
   request_t request_queue [$];
@@ -563,6 +648,7 @@
   int unsigned last_ack_edge;
   logic access_back_to_back;
   logic access_command;
+  longint unsigned stall_read_low;
 
   initial begin
     reg_req = 1'b0;
@@ -582,6 +668,7 @@
     last_ack_edge = 0;
     access_back_to_back = 1'b0;
     access_command = 1'b0;
+    stall_read_low = 0;
   end
 
   always @(posedge clk_reg) begin
@@ -621,6 +708,12 @@
           fail($sformatf("read of 0x%02h returned %08h, expected %08h (mask %08h)", request_active.addr,
                          reg_rdata, request_active.expect_value, request_active.expect_mask));
         end
+        if (request_active.stall_check) begin
+          check_stall_read(reg_rdata);
+        end
+        if (request_active.we) begin
+          finish_write(request_active);
+        end
         register_busy = 1'b0;
         requests_done = requests_done + 1;
         finished_now = 1'b1;
@@ -654,6 +747,7 @@
     end
     if (rst_reg_n && register_cut) begin
       $display("[%0.3f ns] access to 0x%02h cut by rst_reg_n", $realtime, request_active.addr);
+      cut_write(request_active);
       register_cut = 1'b0;
       register_busy = 1'b0;
       requests_done = requests_done + 1;
@@ -667,6 +761,7 @@
       access_start_edge = reg_edges;
       access_back_to_back = finished_now;
       access_command = next.we && next.addr == 8'h08;
+      start_access(next);
       reg_req <= 1'b1;
       reg_we <= next.we;
       reg_addr <= next.addr;
@@ -688,10 +783,76 @@
     request.expect_value = expect_value;
     request.expect_mask = expect_mask;
     request.check = check;
+    request.stall_check = 1'b0;
+    request.stall_exact = 1'b0;
     request_queue.push_back(request);
     requests_posted = requests_posted + 1;
   endtask
 
+  task automatic post_stall_check(input logic exact);
+    request_t request;
+    request = '0;
+    request.addr = ADDR_STALL_CYCLES;
+    request.stall_check = 1'b1;
+    request.stall_exact = exact;
+    request_queue.push_back(request);
+    requests_posted = requests_posted + 1;
+  endtask
+
+  // follow the accesses that change ENABLE or STALL_CYCLES
+  task automatic start_access(input request_t request);
+    if (request.we && request.addr == ADDR_CTRL) begin
+      ctrl_write_open = 1'b1;
+      ctrl_write_enable = request.wdata[0];
+      if (!(enable_known && enable_value == request.wdata[0])) begin
+        enable_known = 1'b0;
+        enable_rising = request.wdata[0];
+      end
+    end
+    if (request.we && request.addr == ADDR_STALL_CYCLES) begin
+      stall_write_open = 1'b1;
+      stall_write_stalls = 0;
+    end
+    stall_read_low = saturate(stall_count_low);
+  endtask
+
+  task automatic finish_write(input request_t request);
+    if (request.addr == ADDR_CTRL) begin
+      enable_known = 1'b1;
+      enable_value = request.wdata[0];
+      ctrl_write_open = 1'b0;
+    end
+    if (request.addr == ADDR_STALL_CYCLES) begin
+      stall_count_low = request.wdata;
+      stall_count_high = request.wdata + stall_write_stalls;
+      stall_write_open = 1'b0;
+    end
+  endtask
+
+  task automatic cut_write(input request_t request);
+    if (request.we && request.addr == ADDR_CTRL) begin
+      ctrl_write_open = 1'b0;
+    end
+    if (request.we && request.addr == ADDR_STALL_CYCLES) begin
+      stall_count_low = 0;
+      stall_count_high = COUNT_MAX;
+      stall_write_open = 1'b0;
+    end
+  endtask
+
+  // compare STALL_CYCLES with the stalls counted from the start of the read to its acknowledge
+  task automatic check_stall_read(input logic [31:0] value);
+    longint unsigned high;
+    high = saturate(stall_count_high);
+    $display("[%0.3f ns] STALL_CYCLES %0d, counted at the ports %0d to %0d", $realtime, value, stall_read_low, high);
+    if (value < stall_read_low || value > high) begin
+      fail($sformatf("STALL_CYCLES read %0d, expected %0d to %0d", value, stall_read_low, high));
+    end
+    else if (request_active.stall_exact && stall_read_low != high) begin
+      fail($sformatf("STALL_CYCLES expected exactly, but the ports give %0d to %0d", stall_read_low, high));
+    end
+  endtask
+
   task automatic wait_registers();
     int unsigned cycles;
     cycles = 0;
@@ -756,10 +917,10 @@
 
     #(0.0005);
     if ($test$plusargs("seed=")) begin
-      prefix = $sformatf("tests/cases/%s_%0d", test_name, seed);
+      prefix = $sformatf("%s/%s_%0d", cases_dir, test_name, seed);
     end
     else begin
-      prefix = $sformatf("tests/cases/%s", test_name);
+      prefix = $sformatf("%s/%s", cases_dir, test_name);
     end
     $display("[%0.3f ns] run %s, clk_core %0.3f ns, vectors %s.*", $realtime, test_name, period_ns, prefix);
     for (int i = 0; i < PROGRAM_DEPTH; i++) begin
@@ -944,6 +1105,13 @@
           end
         end
 
+        OP_CHECK_STALL_CYCLES: begin
+          post_stall_check(field_a[0]);
+          if (!field_a[1]) begin
+            wait_registers();
+          end
+        end
+
         OP_MEASURE: begin
           measure_start = field_a;
           measure_stop = field_b;
