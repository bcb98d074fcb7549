diff --git a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -66,7 +66,8 @@
       "+test=reset_hclk",
       "+test=random +seed=1",
       "+test=random +seed=2",
-      "+test=random +seed=3"
+      "+test=random +seed=3",
+      "+test=clear"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/tb/mirissa_oqu_tb.sv b/tb/mirissa_oqu_tb.sv
--- a/tb/mirissa_oqu_tb.sv
+++ b/tb/mirissa_oqu_tb.sv
@@ -14,6 +14,16 @@
   localparam int MAX_ERRORS = 10;
   localparam int IDLE_LIMIT = 20000;
   localparam int WATCHDOG_US = 2000;
+  // hclk cycles without a transfer, flush or hresetn before a timed access, so that its request
+  // rises on the edge that ends its first data-phase cycle
+  localparam int TIMED_IDLE = 16;
+  // A timed clear loads its counter on edge 4 of its handshake and a timed read takes the value
+  // after edge 3. The counters count the port events one edge late, so at the ports both split
+  // the events after edge 2 from those up to it.
+  localparam int SPLIT_EDGE = 2;
+  localparam int COUNT_ITEM = 0;
+  localparam int COUNT_STALL = 1;
+  localparam int COUNT_RESULT = 2;
 
   // clocks and resets
   real period_ns;
@@ -103,6 +113,7 @@
   // case file
   logic [WORD-1:0] cases [0:CASE_WORDS-1];
   string test_name;
+  string case_directory;
   string case_file;
   int seed;
   int wi_base, wi_end, pl_base, pl_end, ld_base, ld_end;
@@ -175,7 +186,11 @@
   int ends_accepted;
   int results_taken;
   int res_segment;
-  longint stall_count;
+  // Counter events since rst_n, and the range of totals that the last clear may have started
+  // from. After a timed clear the range is one value.
+  longint counted [3];
+  longint base_low [3];
+  longint base_high [3];
   longint last_progress;
 
   // clk reset control, requested by the AHB process
@@ -225,6 +240,17 @@
   longint barrier_cycle;
   bit short_reset;
 
+  // clk edges of a timed access's handshake, edge 1 being the first after the hclk edge that
+  // raises its request
+  bit request_rising;
+  bit request_seen;
+  realtime request_time;
+  int request_edges;
+  int timed_access;
+  bit timed_snapshot;
+  longint split_counted [3];
+  longint hclk_busy_cycle;
+
   // clocks
   initial begin
     if (!$value$plusargs("period_ns=%f", period_ns))
@@ -252,10 +278,13 @@
       test_name = "workload";
     if (!$value$plusargs("seed=%d", seed))
       seed = 0;
+    // the cases of the revision 2 copy, which make eco1-src writes
+    if (!$value$plusargs("cases=%s", case_directory))
+      case_directory = "build/eco1/src/tests/cases";
     if (test_name == "random")
-      case_file = $sformatf("tests/cases/random_%0d.hex", seed);
+      case_file = $sformatf("%s/random_%0d.hex", case_directory, seed);
     else
-      case_file = $sformatf("tests/cases/%s.hex", test_name);
+      case_file = $sformatf("%s/%s.hex", case_directory, test_name);
     cases[0] = '0;
     $readmemh(case_file, cases);
     if (cases[0][31:0] != MAGIC || cases[0][63:32] > CASE_WORDS) begin
@@ -320,7 +349,11 @@
     wi_copies = 0;
     ends_accepted = 0;
     results_taken = 0;
-    stall_count = 0;
+    for (int counter = 0; counter < 3; counter++) begin
+      counted[counter] = 0;
+      base_low[counter] = 0;
+      base_high[counter] = 0;
+    end
   endtask
 
   task automatic jump_segment(input logic [WORD-1:0] entry);
@@ -403,7 +436,16 @@
       need_ahb = int'(entry[103:88]);
       pl_now = pl_valid && pl_ready && pl_ptr + 1 == need_pl;
       if ((pl_ptr >= need_pl || pl_now) && ahb_done >= need_ahb) begin
-        if (wi_gap_left > 0)
+        if (entry[116]) begin
+          // first offered on the given edge of a timed access's handshake
+          if (request_seen && timed_access == int'(entry[175:160]) && request_edges + 1 >= int'(entry[159:152])) begin
+            if (request_edges + 1 != int'(entry[159:152]))
+              fail($sformatf("item %0d for edge %0d of AHB %0d offered on edge %0d", wi_ptr, entry[159:152],
+                             timed_access, request_edges + 1));
+            wi_valid = 1'b1;
+            wi_data = entry[71:0];
+          end
+        end else if (wi_gap_left > 0)
           wi_gap_left--;
         else if (entry[112] || !chance(0, wi_gap_pct)) begin
           wi_valid = 1'b1;
@@ -423,6 +465,9 @@
     // result and store back-pressure
     if (probe_active)
       res_ready = 1'b1;
+    else if (res_ptr < res_end && cases[res_base + res_ptr][114])
+      res_ready = request_seen && timed_access + 1 == int'(cases[res_base + res_ptr][111:96])
+                  && request_edges + 1 == int'(cases[res_base + res_ptr][127:120]);
     else if (res_ptr < res_end && int'(cases[res_base + res_ptr][111:96]) > ahb_done)
       res_ready = 1'b0;
     else if (finished)
@@ -558,7 +603,7 @@
     st_held = {ts_st_last, ts_st_data};
 
     if (wi_valid && !wi_ready && wi_ready_seen)
-      stall_count++;
+      counted[COUNT_STALL]++;
 
     // hazard and rate windows
     if (window_count > 0 && window_count < window_total) begin
@@ -578,6 +623,7 @@
     // work items
     accepted = wi_valid && wi_ready;
     if (accepted) begin
+      counted[COUNT_ITEM]++;
       item = wi_data;
       entry = wi_entry(wi_ptr);
       wi_taken = 1;
@@ -666,9 +712,13 @@
       fail($sformatf("no res_valid %0d edges after an unobstructed end-marker item", LATENCY_BOUND));
       probe_active = 0;
     end
+    if (res_ptr < res_end && cases[res_base + res_ptr][114] && res_ready && !res_valid)
+      fail($sformatf("result %0d is not waiting on edge %0d of AHB %0d", res_ptr,
+                     cases[res_base + res_ptr][127:120], int'(cases[res_base + res_ptr][111:96]) - 1));
     if (res_valid && res_ready) begin
       last_progress = cycle;
       results_taken++;
+      counted[COUNT_RESULT]++;
       if (res_ptr >= res_end)
         fail($sformatf("result beyond the expected stream: %h", res_data));
       else begin
@@ -740,6 +790,7 @@
       drive_clk();
       #(period_ns / 4.0);
       sample_clk();
+      follow_timed_access();
       if (cycle - last_progress > IDLE_LIMIT && !finished) begin
         $display("ERROR %s no progress for %0d cycles: items %0d/%0d planes %0d/%0d load %0d/%0d store %0d/%0d results %0d/%0d AHB %0d/%0d",
                  where(), IDLE_LIMIT, wi_ptr, wi_end, pl_ptr, pl_end, ld_ptr, ld_end, st_ptr, st_end,
@@ -750,6 +801,29 @@
     end
   end
 
+  // A clk edge at the same time as the request's hclk edge samples the old request, so only
+  // later edges count.
+  always @(posedge hclk)
+    if (request_rising) begin
+      request_rising = 0;
+      request_time = $realtime;
+      request_seen = 1;
+    end
+
+  always @(posedge clk)
+    if (request_seen && $realtime > request_time)
+      request_edges++;
+
+  // The events up to the split edge are what a timed read returns and what a timed clear
+  // removes, so an event on the edge after it is the first of the new interval.
+  task automatic follow_timed_access();
+    if (request_seen && request_edges + 1 == SPLIT_EDGE && !timed_snapshot) begin
+      timed_snapshot = 1;
+      for (int counter = 0; counter < 3; counter++)
+        split_counted[counter] = counted[counter];
+    end
+  endtask
+
   // ---------------------------------------------------------------------------
   // AHB-Lite master on hclk. The next transfer's address phase overlaps the current data phase
   // whenever the next access is ready and neither carries a reset or a poll.
@@ -784,6 +858,8 @@
   logic [31:0] hrdata_last;
   bit hrdata_seen;
   bit hrdata_cut;
+  longint address_counted [3];
+  longint next_address_counted [3];
 
   // A table read racing merges returns the total after any whole number of them: at least those
   // whose results were taken before its address phase, none accepted after it completed.
@@ -818,6 +894,49 @@
                      name, op_rdata, entry, racy_start, last));
   endtask
 
+  // A counter read against the bench's own count: at the split edge for a timed read, else at
+  // the end of the read, which the case file places where the counter is still.
+  task automatic check_count(input string name);
+    int counter;
+    longint total;
+    longint low;
+    longint high;
+    logic [31:0] above_low;
+    counter = int'(op[107:98]) - 3;
+    if (op[222] && !timed_snapshot) begin
+      fail($sformatf("%s: timed read completed before edge %0d of its handshake", name, SPLIT_EDGE));
+      return;
+    end
+    total = op[222] ? split_counted[counter] : counted[counter];
+    low = total - base_high[counter];
+    high = total - base_low[counter];
+    // the counters wrap at 32 bits
+    above_low = op_rdata - 32'(low);
+    if (longint'(above_low) > high - low)
+      fail($sformatf("%s: expected %0d%s (bench count), seen %0d", name, low,
+                     high != low ? $sformatf(" to %0d", high) : "", op_rdata));
+  endtask
+
+  // A counter write that got OKAY clears the counter after the split edge when timed, else on
+  // one edge between its address phase and its end. One cut off by hresetn may or may not clear it.
+  task automatic follow_clear();
+    int counter;
+    counter = int'(op[107:98]) - 3;
+    if (op_abandoned)
+      base_high[counter] = counted[counter];
+    else if (op_resp) begin
+      // ERROR, no effect
+    end else if (op[222]) begin
+      if (!timed_snapshot)
+        fail($sformatf("AHB %0d: timed clear completed before edge %0d of its handshake", ahb_ptr, SPLIT_EDGE));
+      base_low[counter] = split_counted[counter];
+      base_high[counter] = split_counted[counter];
+    end else begin
+      base_low[counter] = address_counted[counter];
+      base_high[counter] = counted[counter];
+    end
+  endtask
+
   function automatic bit barrier_met(input logic [WORD-1:0] entry);
     return wi_ptr >= int'(entry[151:136]) && res_ptr >= int'(entry[167:152])
            && st_ptr >= int'(entry[183:168]) && ld_ptr >= int'(entry[215:200])
@@ -855,7 +974,7 @@
       poll_errors = 0;
       if (op[119:118] == 2'd1)
         $display("%s AHB %0d during rst_n: %s", where(), ahb_ptr, op_resp ? "ERROR" : "OKAY");
-      expected = op[114] ? 32'(stall_count) : op[63:32];
+      expected = op[63:32];
       mask = op[95:64];
       alternative = op[255:224];
       if (op[220])
@@ -871,11 +990,16 @@
       end else if (op_resp) begin
         if (!op[113])
           fail($sformatf("%s: expected OKAY, seen ERROR", name));
-      end else if ((op_rdata & mask) !== (expected & mask)
+      end else if (op[114] && !op[108])
+        check_count(name);
+      else if ((op_rdata & mask) !== (expected & mask)
                    && !(op[218] && (op_rdata & mask) === (alternative & mask)))
         fail($sformatf("%s: expected %h%s, seen %h", name, expected & mask,
                        op[218] ? $sformatf(" or %h", alternative & mask) : "", op_rdata & mask));
     end
+    // rst_n clears the counters anyway
+    if (op[108] && op[107:98] >= 10'd3 && op[107:98] <= 10'd5 && op[119:118] != 2'd1 && op[119:118] != 2'd3)
+      follow_clear();
     ahb_ptr++;
     ahb_done = ahb_ptr;
     last_progress = cycle;
@@ -884,6 +1008,7 @@
   task automatic start_data_phase();
     op = next_op;
     racy_start = next_racy_start;
+    address_counted = next_address_counted;
     data_active = 1;
     op_complete = 0;
     op_abandoned = 0;
@@ -976,7 +1101,8 @@
     // next address phase
     index = data_active ? ahb_ptr + 1 : ahb_ptr;
     if (!address_active && index < ahb_end && !pulse_active && hresetn
-        && (!data_active || !special(op) && !op_complete && !special(cases[ahb_base + index]))) begin
+        && (!data_active || !special(op) && !op_complete && !special(cases[ahb_base + index]))
+        && (!cases[ahb_base + index][222] || !data_active && hcycle - hclk_busy_cycle >= TIMED_IDLE)) begin
       if (!barrier_met(cases[ahb_base + index]))
         barrier_armed = 0;
       else if (!barrier_armed) begin
@@ -1040,8 +1166,18 @@
       if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
         fail($sformatf("hclk domain in reset: ahb_hreadyout %b ahb_hresp %b, expected 1 and 0", ahb_hreadyout, ahb_hresp));
     end
+    if (data_active || pulse_active || !hresetn)
+      hclk_busy_cycle = hcycle;
     if (data_active) begin
       op_age++;
+      // the request rises on the coming edge, which ends the first data-phase cycle
+      if (op_age == 1 && op[222]) begin
+        request_rising = 1;
+        request_seen = 0;
+        request_edges = 0;
+        timed_snapshot = 0;
+        timed_access = ahb_ptr;
+      end
       if (!op_complete) begin
         op_cycles++;
         if (ahb_hreadyout === 1'b1) begin
@@ -1071,6 +1207,7 @@
     if (address_active && hresetn && ahb_hready === 1'b1) begin
       address_taken = 1;
       next_racy_start = res_ptr;
+      next_address_counted = counted;
     end
   endtask
 
@@ -1113,6 +1250,18 @@
     racy_start = 0;
     next_racy_start = 0;
     racy_high = 0;
+    request_rising = 0;
+    request_seen = 0;
+    request_time = 0.0;
+    request_edges = 0;
+    timed_access = 0;
+    timed_snapshot = 0;
+    hclk_busy_cycle = 0;
+    for (int counter = 0; counter < 3; counter++) begin
+      split_counted[counter] = 0;
+      address_counted[counter] = 0;
+      next_address_counted[counter] = 0;
+    end
     op = '0;
     next_op = '0;
     repeat (5) @(negedge hclk);
diff --git a/tests/README.rst b/tests/README.rst
--- a/tests/README.rst
+++ b/tests/README.rst
@@ -6,8 +6,9 @@
 are written by ``gen_cases.py``, which builds each run as a sequence of work
 items, plane records, tile commands and AHB accesses and feeds the same
 sequence to the reference model (``model/oqu_model.py``). The model gives
-the results, the store beats and the AHB read data. Regenerate them all
-with::
+the results, the store beats and the AHB read data. The cases are for
+revision 2, in which a write to a counter clears it and ID reads
+0x4F51_0002. Regenerate them all with::
 
     python3 tests/gen_cases.py
 
@@ -50,9 +51,10 @@
        queue place, enough results for ``seq`` to wrap, and TABLE_HI writes
        racing a merge in every cycle on the same entry.
    * - ``ahb``
-     - Every register, unlisted addresses, read-only writes, sizes other
-       than word, the whole table, the holding registers, and merges
-       between the two halves of a 64-bit read and of a 64-bit write.
+     - Every register, unlisted addresses, writes to ID and to the counters
+       (which clear them), sizes other than word, the whole table, the
+       holding registers, and merges between the two halves of a 64-bit
+       read and of a 64-bit write.
    * - ``planes``
      - Plane records for the item's index two and one cycles before its
        acceptance, on the same edge, and one and two cycles after, with
@@ -68,6 +70,18 @@
        three-edge pulses that cut a table read at each step of its
        handshake, two pulses close together, an access in the first cycle
        after each release, and ``rst_n`` as ``hresetn`` rises.
+   * - ``clear``
+     - Counter clears. Blocks and results on the clearing edge, on the edge
+       before and after it and on a run of six edges, a stall that starts
+       on each of these edges, and one that runs long before the clear.
+       ITEM_COUNT cleared and read while a block is accepted in every
+       cycle, each counter cleared among random traffic with the other two
+       read after it, and each cleared at a quiet point while the others
+       keep their counts. The first access after ``hresetn`` alone is a
+       clear, with no traffic and during a stall, and clears are cut by
+       ``hresetn`` at each step of the handshake. After ``rst_n`` alone the
+       first access is a clear of ITEM_COUNT or RESULT_COUNT, with blocks
+       offered from the end of initialization.
    * - ``random_1`` to ``random_3``
      - Random traffic with seeded gaps and back-pressure, random tile
        commands, register checks and held results.
@@ -91,6 +105,20 @@
 interface leaves the order free, as for a table read racing merges or an
 access cut by a reset, the file gives the outcomes the testbench accepts.
 
+Counter clears among traffic need the clock edge on which they act. For a
+timed access the testbench waits for 16 idle ``hclk`` cycles, so the request
+rises on the ``hclk`` edge that ends the first data-phase cycle, and it
+numbers the ``clk`` edges from there. A clear loads its counter on edge 4
+and a read takes the counters as they are after edge 3. Each counter takes
+its event one edge after the port transfer, so at the ports both separate
+the events up to edge 2 from those after it, and a block accepted on edge 3
+is the first of the new interval. An item or a result can be placed on a
+given edge of a timed access, and a counter read can be checked against the
+testbench's own count of the port events instead of the model, which
+cannot know where a clear among traffic falls. A clear that is not timed,
+such as the first access after ``hresetn``, leaves a range of counts
+between its address phase and its end.
+
 File format
 -----------
 
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -14,6 +14,8 @@
 
 MAGIC = 0x4F515443
 WORD_BITS = 384
+# revision 2: a write to ITEM_COUNT, STALL_COUNT or RESULT_COUNT clears it
+REVISION = 2
 
 # configuration flags
 FLAG_HAZARD = 1
@@ -25,6 +27,7 @@
 WI_WINDOW = 2
 WI_EARLY = 4
 WI_RATE = 8
+WI_EDGE = 16
 
 HOLD = 0xFFFF
 OUTSTANDING = oqu.CREDITS + oqu.RESULT_FIFO_PLACES
@@ -32,6 +35,9 @@
 CREDIT_ROUND_TRIP = 12
 QUIET_SETTLE = 20
 TABLE_READ_BOUND = 32
+# A timed counter clear loads on edge 4 of its handshake, which holds the port events of edge 3
+# because the counters count one edge late. So events at the ports from edge 3 on are counted.
+CLEAR_EDGE = 3
 
 
 def field(value, low, width):
@@ -48,7 +54,7 @@
         self.name = name
         self.seed = seed
         self.rng = random.Random(seed)
-        self.model = oqu.OquModel()
+        self.model = oqu.OquModel(revision=REVISION)
         self.config = dict(wi_gap=wi_gap, pl_gap=pl_gap, ld_gap=ld_gap,
                            res_stall=res_stall, st_stall=st_stall, flags=flags, watchdog_us=watchdog_us)
         self.wi = []
@@ -62,6 +68,10 @@
         self.hold_stores = False
         self.segment_res = 0
         self.segment_st = 0
+        # RESULT_COUNT counts the results from this one on
+        self.result_origin = 0
+        # counters that only the testbench can follow, after a clear among traffic
+        self.bench_counts = set()
         self.end_markers = 0
         self.last_tile_op = False
         self.planes_loaded = set()
@@ -83,15 +93,27 @@
 
     # work items
 
-    def item(self, data, burst=False, gap=0, window=False, early=False, rate=False, load=None, repeat=1):
+    def item(self, data, burst=False, gap=0, window=False, early=False, rate=False, load=None, repeat=1,
+             edge=None):
+        """edge: (AHB access, clk edge of its handshake) on which the item is first offered."""
         flags = ((WI_BURST if burst else 0) | (WI_WINDOW if window else 0)
-                 | (WI_EARLY if early else 0) | (WI_RATE if rate else 0))
+                 | (WI_EARLY if early else 0) | (WI_RATE if rate else 0) | (WI_EDGE if edge else 0))
+        need_ahb = self.need_ahb
+        edge_fields = 0
+        if edge is not None:
+            access, number = edge
+            if number < 2 or gap or repeat > 1:
+                raise ValueError("%s: an item on an edge needs edge 2 or later, no gap and no repeat" % self.name)
+            # it waits for the accesses before its own, and that one waits for nothing after it
+            need_ahb = min(need_ahb, access)
+            edge_fields = field(number, 152, 8) | field(access, 160, 16)
         self.wi.append(data
                        | field(len(self.pl), 72, 16)
-                       | field(self.need_ahb, 88, 16)
+                       | field(need_ahb, 88, 16)
                        | field(gap, 104, 8)
                        | field(flags, 112, 8)
-                       | field(repeat - 1, 120, 32))
+                       | field(repeat - 1, 120, 32)
+                       | edge_fields)
         if load is not None:
             for beat, last in load:
                 self.ld.append(beat | field(last, 128, 1))
@@ -113,7 +135,7 @@
         return results
 
     def block(self, **kwargs):
-        gate = {key: kwargs.pop(key) for key in ("burst", "gap", "window", "early", "rate", "repeat")
+        gate = {key: kwargs.pop(key) for key in ("burst", "gap", "window", "early", "rate", "repeat", "edge")
                 if key in kwargs}
         return self.item(make_item(**kwargs), **gate)
 
@@ -202,10 +224,14 @@
     # AHB accesses
 
     def ahb_access(self, address, write=False, data=0, size=2, quiet=None, mask=0xFFFFFFFF,
-                   expect_error=None, allow_error=False, stall=False, poll=False, unbounded=False,
+                   expect_error=None, allow_error=False, counted=False, poll=False, unbounded=False,
                    wait_items=None, settle=None, wait_ready=None, reset_kind=0, reset_delay=0,
                    reset_length=0, alternative=None, next_segment=None, offer_in_init=False,
-                   expect=None, pending=None, racy=False, racy_high=False, tile_active=0, race=False):
+                   expect=None, pending=None, racy=False, racy_high=False, tile_active=0, race=False,
+                   timed=False, same_edge=0):
+        """counted: a counter read checked against the testbench's own count, or a counter clear
+        whose edge only the testbench knows. timed: the testbench finds the edges of the handshake
+        (it waits for an idle bus first), so a counter read or clear acts on an exact edge."""
         wait_results = 0
         wait_st = 0
         wait_ld = 0
@@ -217,7 +243,7 @@
             wait_ld = len(self.ld)
             if pending is None:
                 pending = len(self.res) - wait_results
-            self.model.result_count = (wait_results - self.segment_res) & oqu.MASK32
+            self.model.result_count = (wait_results - self.result_origin) & oqu.MASK32
             if wait_items is None:
                 wait_items = len(self.wi)
             if settle is None:
@@ -233,9 +259,11 @@
             wait_ready = bool(wait_ready)
 
         if write:
-            response = self.model.ahb_write(address, data, size)
+            response = self.model.ahb_write(address, data, size, same_edge=same_edge)
             read_value = 0
             mask = 0
+            if REVISION >= 2 and address & 0xFFC in oqu.COUNTERS and response == oqu.OKAY:
+                self._cleared(address & 0xFFC, counted)
         else:
             read_value, response = self.model.ahb_read(address, size, pending_results=pending,
                                                        tile_active=tile_active)
@@ -250,7 +278,7 @@
             expect_error = response == oqu.ERROR
         if expect_error:
             mask = 0
-        if stall:
+        if counted:
             read_value = 0
         entry = (field(data & oqu.MASK32, 0, 32)
                  | field(read_value, 32, 32)
@@ -260,7 +288,7 @@
                  | field(size, 109, 3)
                  | field(1 if expect_error else 0, 112, 1)
                  | field(1 if allow_error else 0, 113, 1)
-                 | field(1 if stall else 0, 114, 1)
+                 | field(1 if counted else 0, 114, 1)
                  | field(1 if poll else 0, 115, 1)
                  | field(1 if unbounded else 0, 116, 1)
                  | field(1 if quiet else 0, 117, 1)
@@ -278,6 +306,7 @@
                  | field(1 if racy else 0, 219, 1)
                  | field(1 if racy_high else 0, 220, 1)
                  | field(1 if race else 0, 221, 1)
+                 | field(1 if timed else 0, 222, 1)
                  | field(((alternative or 0) | high_word) & oqu.MASK32, 224, 32)
                  | field(len(self.res) if racy else 0, 336, 16)
                  | field(settle >> 16, 352, 16))
@@ -301,16 +330,36 @@
     def write(self, address, data, **kwargs):
         return self.ahb_access(address, write=True, data=data, **kwargs)
 
+    def _cleared(self, address, counted):
+        if counted:
+            self.bench_counts.add(address)
+            return
+        self.bench_counts.discard(address)
+        if address == oqu.ADDR_RESULT_COUNT:
+            self.result_origin = self._releasable(self.res, self.segment_res)
+
+    def counter_read(self, address, **kwargs):
+        counted = address == oqu.ADDR_STALL_COUNT or address in self.bench_counts
+        return self.read(address, counted=counted, **kwargs)
+
+    def on_edge(self, result, access, edge):
+        """The result is taken on the given clk edge of the access's handshake, and held before."""
+        entry = self.res[result]
+        if entry[2]:
+            raise ValueError("%s: a racing result cannot wait for an edge" % self.name)
+        entry[1] = access + 1
+        entry[2] = field(1, 114, 1) | field(edge, 120, 8)
+
     def barrier(self):
         """Makes the following items wait for every AHB access so far."""
         self.need_ahb = len(self.ahb)
 
-    def check_counters(self, stall=True):
-        self.read(oqu.ADDR_ITEM_COUNT)
-        self.read(oqu.ADDR_RESULT_COUNT)
+    def check_counters(self, stall=True, **kwargs):
+        self.counter_read(oqu.ADDR_ITEM_COUNT, **kwargs)
+        self.counter_read(oqu.ADDR_RESULT_COUNT, **kwargs)
         if stall:
-            self.read(oqu.ADDR_STALL_COUNT, stall=True)
-        self.read(oqu.ADDR_STATUS)
+            self.counter_read(oqu.ADDR_STALL_COUNT, **kwargs)
+        self.read(oqu.ADDR_STATUS, **kwargs)
 
     def check_table(self, entries=None):
         for entry in (range(64) if entries is None else entries):
@@ -319,9 +368,11 @@
 
     # rst_n in the middle of a run
 
-    def clk_reset_during(self, address, wait_items, delay, length=6, offer_in_init=True, write_data=None):
+    def clk_reset_during(self, address, wait_items, delay, length=6, offer_in_init=True, write_data=None,
+                         first_clear=None):
         """rst_n pulse during a read of address, or a write of write_data to it, issued once
-        wait_items items are taken.
+        wait_items items are taken. first_clear: the counter that the first access after the
+        reset clears, in place of the ID read.
 
         Everything placed after this call belongs to the next segment. Results
         and store beats of the old segment may arrive only in part."""
@@ -338,12 +389,20 @@
                             allow_error=True, reset_kind=1, reset_delay=delay, reset_length=length,
                             next_segment=next_segment, offer_in_init=offer_in_init)
             self.model.reset_clk()
+        self._new_segment()
+        # the first access after rst_n waits for initialization
+        if first_clear is None:
+            self.read(oqu.ADDR_ID, quiet=False, poll=True)
+        else:
+            self.write(first_clear, 0xFFFFFFFF, quiet=False, poll=True, timed=True, counted=True)
+
+    def _new_segment(self):
         self.segment_res = len(self.res)
         self.segment_st = len(self.st)
+        self.result_origin = self.segment_res
+        self.bench_counts = set()
         self.end_markers = 0
         self.planes_loaded = set()
-        # the first access after rst_n waits for initialization
-        self.read(oqu.ADDR_ID, quiet=False, poll=True)
 
     def hclk_then_clk_reset(self, address, wait_items, delay):
         """hresetn cuts a read, and rst_n follows as hresetn rises."""
@@ -351,10 +410,7 @@
         next_segment = (len(self.wi), len(self.pl), len(self.res), len(self.st), len(self.ld))
         self.ahb_access(address, quiet=False, wait_items=wait_items, unbounded=True, reset_kind=3,
                         reset_delay=delay, reset_length=3, next_segment=next_segment)
-        self.segment_res = len(self.res)
-        self.segment_st = len(self.st)
-        self.end_markers = 0
-        self.planes_loaded = set()
+        self._new_segment()
         self.read(oqu.ADDR_ID, quiet=False, poll=True)
 
     # random content
@@ -1201,6 +1257,159 @@
     return run
 
 
+def clear_items_on_edges(run, edges):
+    """A quiet, timed ITEM_COUNT clear with one block accepted on each of the given clk edges of
+    its handshake. Blocks before the clearing edge are lost, and the rest are counted."""
+    access = len(run.ahb)
+    wait_items = len(run.wi)
+    for edge in [edge for edge in sorted(edges) if edge < CLEAR_EDGE]:
+        run.block(blk=run.rng.randrange(128), cov=0, plane=0, tag=edge, edge=(access, edge))
+    run.write(oqu.ADDR_ITEM_COUNT, run.rng.randrange(1 << 32), wait_items=wait_items, timed=True)
+    for edge in [edge for edge in sorted(edges) if edge >= CLEAR_EDGE]:
+        run.block(blk=run.rng.randrange(128), cov=0, plane=0, tag=edge, edge=(access, edge))
+
+
+def clear_results_on_edges(run, edges, extra=2):
+    """A quiet, timed RESULT_COUNT clear with one result taken on each of the given clk edges of
+    its handshake, and extra results held until it completes."""
+    run.hold(results=True)
+    first = len(run.res)
+    for number in range(len(edges) + extra):
+        run.block(blk=number, cov=0xFFFF, plane=sorted(run.planes_loaded)[0], qbeg=1, qbeg_slot=4,
+                  qbeg_id=10, qmask=1 << 4, qend=1, qend_slot=4, tag=number, burst=True)
+    access = len(run.ahb)
+    run.write(oqu.ADDR_RESULT_COUNT, run.rng.randrange(1 << 32), timed=True,
+              same_edge=1 if CLEAR_EDGE in edges else 0)
+    for number, edge in enumerate(sorted(edges)):
+        run.on_edge(first + number, access, edge)
+    run.release()
+    # results before the clearing edge belong to the old interval
+    run.result_origin = first + len([edge for edge in edges if edge < CLEAR_EDGE])
+
+
+def held_store_stall(run):
+    """A store held by ts_st_ready, which keeps wi_ready low until the next release."""
+    run.hold(results=False, stores=True)
+    run.tile_store()
+
+
+def build_clear(seed):
+    run = Run("clear", seed, wi_gap=10, res_stall=20, st_stall=30)
+    rng = run.rng
+    start(run)
+    run.check_counters()
+
+    # same edge: blocks on the clearing edge, the edges either side of it, and a run of six
+    around = (CLEAR_EDGE - 1, CLEAR_EDGE, CLEAR_EDGE + 1)
+    for edges in ((around[1],), (around[0],), (around[2],), around[:2], around[1:], around,
+                  tuple(range(CLEAR_EDGE - 1, CLEAR_EDGE + 5)), ()):
+        for _ in range(rng.randrange(1, 6)):
+            random_block(run, {}, 0)
+        clear_items_on_edges(run, edges)
+        run.counter_read(oqu.ADDR_ITEM_COUNT)
+    for edges in ((around[1],), (around[0],), (around[2],), around):
+        clear_results_on_edges(run, edges)
+        run.counter_read(oqu.ADDR_RESULT_COUNT)
+    run.check_counters()
+
+    # STALL_COUNT while a held store stalls a waiting block: the block first offered on the
+    # clearing edge or either side of it, or long before the clear
+    for edge in around + (None,):
+        held_store_stall(run)
+        access = len(run.ahb)
+        if edge is None:
+            run.block(blk=rng.randrange(128), cov=0, plane=0, burst=True)
+            run.write(oqu.ADDR_STALL_COUNT, rng.randrange(1 << 32), quiet=False, wait_items=len(run.wi) - 1,
+                      settle=40, timed=True)
+        else:
+            run.write(oqu.ADDR_STALL_COUNT, rng.randrange(1 << 32), quiet=False, wait_items=len(run.wi),
+                      settle=30, timed=True)
+            run.block(blk=rng.randrange(128), cov=0, plane=0, edge=(access, edge))
+        for address in (oqu.ADDR_STALL_COUNT, oqu.ADDR_ITEM_COUNT, oqu.ADDR_STALL_COUNT):
+            run.read(address, quiet=False, timed=True, counted=True)
+        run.release()
+        run.check_counters()
+
+    # ITEM_COUNT with a block accepted in every cycle
+    first = len(run.wi)
+    for _ in range(60):
+        run.block(blk=rng.randrange(128), cov=0, plane=0, burst=True, repeat=10)
+    run.write(oqu.ADDR_ITEM_COUNT, rng.randrange(1 << 32), quiet=False, wait_items=first + 5, timed=True,
+              counted=True)
+    for address in (oqu.ADDR_ITEM_COUNT, oqu.ADDR_STALL_COUNT, oqu.ADDR_ITEM_COUNT):
+        run.read(address, quiet=False, wait_items=first + 15, timed=True, counted=True)
+    run.check_counters()
+
+    # each counter cleared among random traffic with results and stores, the others read after it
+    open_slots = {}
+    first = len(run.wi)
+    for number in range(1500):
+        random_block(run, open_slots, 0.3)
+        if number % 250 == 100:
+            run.tile_store()
+    for number, address in enumerate((oqu.ADDR_ITEM_COUNT, oqu.ADDR_STALL_COUNT, oqu.ADDR_RESULT_COUNT) * 2):
+        run.write(address, rng.randrange(1 << 32), quiet=False, wait_items=first + 60 + 200 * number,
+                  timed=True, counted=True)
+        for other in (oqu.ADDR_ITEM_COUNT, oqu.ADDR_STALL_COUNT, oqu.ADDR_RESULT_COUNT):
+            run.read(other, quiet=False, timed=True, counted=True)
+    run.check_counters()
+
+    # one counter cleared at a time, quiet, with traffic between
+    for address in (oqu.ADDR_ITEM_COUNT, oqu.ADDR_RESULT_COUNT, oqu.ADDR_STALL_COUNT):
+        for _ in range(30):
+            random_block(run, open_slots, 0.3)
+        run.tile_store()
+        random_block(run, open_slots, 0.3)
+        run.write(address, rng.randrange(1 << 32))
+        run.check_counters()
+
+    # hresetn alone, then a clear as the first access: with no traffic, and during a stall
+    run.read(oqu.ADDR_CLEAR_DEPTH, quiet=False, reset_kind=2, reset_delay=2, reset_length=3, unbounded=True)
+    run.write(oqu.ADDR_ITEM_COUNT, rng.randrange(1 << 32), quiet=False)
+    run.check_counters()
+    held_store_stall(run)
+    run.block(blk=rng.randrange(128), cov=0, plane=0, burst=True)
+    run.read(oqu.ADDR_CLEAR_DEPTH, quiet=False, wait_items=len(run.wi) - 1, settle=40, reset_kind=2,
+             reset_delay=1, reset_length=3, unbounded=True)
+    run.write(oqu.ADDR_STALL_COUNT, rng.randrange(1 << 32), quiet=False)
+    run.read(oqu.ADDR_STALL_COUNT, quiet=False, timed=True, counted=True)
+    run.release()
+    run.check_counters()
+
+    # a clear cut by hresetn at each step of its handshake clears the counter or leaves it
+    for delay in range(4):
+        run.barrier()
+        for _ in range(5):
+            random_block(run, open_slots, 0)
+        run.read(oqu.ADDR_ID)
+        before = run.model.item_count
+        run.write(oqu.ADDR_ITEM_COUNT, rng.randrange(1 << 32), quiet=False, reset_kind=2, reset_delay=delay,
+                  reset_length=3, unbounded=True)
+        run.read(oqu.ADDR_ITEM_COUNT, quiet=False, expect=before, alternative=0)
+        run.write(oqu.ADDR_ITEM_COUNT, rng.randrange(1 << 32), quiet=False)
+
+    # rst_n alone with blocks offered from the end of initialization, and a clear as the first
+    # access, which drops those before its edge
+    run.barrier()
+    run.clk_reset_during(oqu.ADDR_ID, wait_items=len(run.wi), delay=2, first_clear=oqu.ADDR_ITEM_COUNT)
+    first = len(run.wi)
+    for _ in range(60):
+        run.block(blk=0, cov=0, plane=0, burst=True, repeat=10)
+    run.read(oqu.ADDR_ITEM_COUNT, quiet=False, wait_items=first + 20, timed=True, counted=True)
+    run.read(oqu.ADDR_ID)
+    run.check_counters()
+    # the same with a result on every item
+    run.clk_reset_during(oqu.ADDR_ID, wait_items=len(run.wi), delay=2, first_clear=oqu.ADDR_RESULT_COUNT)
+    first = len(run.wi)
+    for number in range(200):
+        run.block(blk=number % 128, cov=0, plane=0, qbeg=1, qbeg_slot=number % 16, qbeg_id=number % 64,
+                  qend=1, qend_slot=number % 16, tag=number, burst=True)
+    run.read(oqu.ADDR_RESULT_COUNT, quiet=False, wait_items=first + 150, timed=True, counted=True)
+    run.read(oqu.ADDR_ID)
+    run.check_counters()
+    return run
+
+
 # cycles of the long run's held store, with wi_valid high throughout
 LONG_STALL_CYCLES = (1 << 20) + 4096
 # block items of the long run's first stream, at one per cycle
@@ -1234,6 +1443,7 @@
     "planes": (build_planes, 16),
     "reset_clk": (build_reset_clk, 17),
     "reset_hclk": (build_reset_hclk, 18),
+    "clear": (build_clear, 20),
     "random_1": (build_random, 1),
     "random_2": (build_random, 2),
     "random_3": (build_random, 3),
