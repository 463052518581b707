diff --git a/rtl/aou_ahb_regs.sv b/rtl/aou_ahb_regs.sv
index ca27d03..1bd2a57 100644
--- a/rtl/aou_ahb_regs.sv
+++ b/rtl/aou_ahb_regs.sv
@@ -33,7 +33,9 @@ module aou_ahb_regs
     DECODE,
     REQUEST,
     WAIT,
-    ERROR
+    ERROR,
+    TAKE,
+    JUDGE
   } state_t;
 
   state_t state;
@@ -111,14 +113,29 @@ module aou_ahb_regs
             ahb_hresp <= 1'b1;
             state <= ERROR;
           end else if (reply_toggle == request_toggle) begin
-            if (reply_error) begin
-              ahb_hresp <= 1'b1;
-              state <= ERROR;
-            end else begin
-              ahb_hrdata <= {reply_rdata[23], 8'd0, reply_rdata[22:0]};
-              ahb_hreadyout <= 1'b1;
-              state <= IDLE;
-            end
+            state <= TAKE;
+          end
+        end
+
+        // the core sets the reply data and drops core_up only one clk cycle ahead of the toggle, so the
+        // reply is taken one hclk edge after the match and core_up is judged one edge later still
+        TAKE: begin
+          ahb_hrdata <= {reply_rdata[23], 8'd0, reply_rdata[22:0]};
+          if (reply_error) begin
+            ahb_hresp <= 1'b1;
+            state <= ERROR;
+          end else begin
+            state <= JUDGE;
+          end
+        end
+
+        JUDGE: begin
+          if (!core_up) begin
+            ahb_hresp <= 1'b1;
+            state <= ERROR;
+          end else begin
+            ahb_hreadyout <= 1'b1;
+            state <= IDLE;
           end
         end
 
diff --git a/tb/aou_tb.sv b/tb/aou_tb.sv
index a9bb7cc..d2193c3 100644
--- a/tb/aou_tb.sv
+++ b/tb/aou_tb.sv
@@ -11,6 +11,8 @@ module aou_tb;
   localparam logic [19:0] BASE = 20'h00a5c;
   localparam logic [19:0] OTHER_BASE = 20'h3c1e7;
   localparam int MBIST_CYCLES = 7336;
+  localparam int CORE_SIDE_CYCLES = 9;
+  localparam int CORE_DOWN_CYCLES = 3;
   localparam int AHB_OKAY = 0;
   localparam int AHB_ERROR = 1;
   localparam int AHB_ABORTED = 2;
@@ -480,6 +482,22 @@ module aou_tb;
       fail($sformatf("register 0x%02h reads %h, expected %h under mask %h", offset, data, value, mask));
   endtask
 
+  // hclk cycles of the last access, from the edge that took its address phase to the edge at which
+  // hreadyout was sampled high. A reply toggle held one edge late since toggle_late_before adds one, and a
+  // negative toggle_late_before stands for an access that the core does not answer.
+  task automatic expect_access_cycles(input string access, input int expected, input longint toggle_late_before);
+    bit late;
+    late = toggle_late_before >= 0
+           && aou_tb_sync_pkg::count_of(aou_tb_sync_pkg::toggle_late, "reply") > toggle_late_before;
+    $display("%s takes %0d hclk cycles%s", access, u_ahb.data_cycles, pick(late, " with its reply toggle late", ""));
+    if (u_ahb.data_cycles != expected + int'(late))
+      fail($sformatf("%s takes %0d hclk cycles, expected %0d", access, u_ahb.data_cycles, expected + int'(late)));
+  endtask
+
+  function automatic longint reply_toggle_late();
+    return aou_tb_sync_pkg::count_of(aou_tb_sync_pkg::toggle_late, "reply");
+  endfunction
+
   task automatic wait_status(input int status_bit, input bit level, input int limit, output longint seen_edge);
     logic [31:0] data;
     int resp;
@@ -608,6 +626,7 @@ module aou_tb;
     $display("accepted %0d answered %0d host pairs %0d cache reads %0d %0d %0d %0d", board.accepted, board.answered,
              host.pairs, caches[0].reads, caches[1].reads, caches[2].reads, caches[3].reads);
     u_reset_monitor.report();
+    u_ahb.report();
     aou_tb_sync_pkg::report_counts();
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL");
@@ -820,6 +839,9 @@ module aou_tb;
     if (closed_accept_time >= 0.0
         && closed_accept_time < last_miss_time - (aou_tb_sync_pkg::late_on ? 4.0 : 3.0) * hclk_period)
       fail($sformatf("a request was accepted at %t, before STATUS showed MBIST done", closed_accept_time));
+    if (closed_accept_time >= 0.0)
+      $display("first request after MBIST accepted %0.1f hclk cycles ahead of the last STATUS read without done",
+               (last_miss_time - closed_accept_time) / hclk_period);
     aou_tb_faults::stuck_instances.delete();
     aou_tb_faults::generation++;
     reg_expect(REG_STATUS, 32'h00000018, 32'h00000010);
@@ -987,6 +1009,16 @@ module aou_tb;
     end
     wait_drained();
     for (int port = 0; port < 4; port++) response_ready_percent[port] = 100;
+
+    // distinct device words of each port's own slice while that slice's cache port holds ready low, so
+    // that cache reads wait in the slice and leave one by one
+    for (int port = 0; port < 4; port++) begin
+      caches[port].hold = 1'b1;
+      for (int index = 0; index < 40; index++)
+        send_random(port, index % 8, address_of(BASE, port, 0, 300 + index), 1'b1);
+    end
+    cycles(80);
+    for (int port = 0; port < 4; port++) caches[port].hold = 1'b0;
   endtask
 
   // bias and window updates under traffic
@@ -1266,6 +1298,7 @@ module aou_tb;
     logic [31:0] data;
     int resp;
     longint seen;
+    longint toggle_late_before;
     int crossing;
 
     // both resets at minimum length from time zero with four requests offered on every port, at most
@@ -1330,7 +1363,9 @@ module aou_tb;
         reg_expect(REG_STATUS, 32'h00000003, 32'h00000001);
         reg_expect(REG_ID, 32'hffffffff, ID_VALUE);
         reg_write(REG_BIAS, 32'h80000000, AHB_ERROR, resp);
+        expect_access_cycles("a BIAS write in a core reset", CORE_DOWN_CYCLES, -1);
         reg_read(REG_WINDOW, AHB_ERROR, data, resp);
+        expect_access_cycles("a WINDOW read in a core reset", CORE_DOWN_CYCLES, -1);
       end
     join
     host.credit_total = -1;
@@ -1382,8 +1417,10 @@ module aou_tb;
     wait_drained();
 
     // length of a register crossing into the core
+    toggle_late_before = reply_toggle_late();
     reg_write(REG_WINDOW, {12'd0, BASE}, AHB_OKAY, resp);
     crossing = int'((u_ahb.end_time - u_ahb.start_time) / clk_period) + 2;
+    expect_access_cycles("a WINDOW write", CORE_SIDE_CYCLES, toggle_late_before);
     wait_status(2, 1'b0, 400, seen);
     board.window_base = BASE;
     $display("a WINDOW write takes %0d clk cycles", crossing - 2);
@@ -1443,6 +1480,7 @@ module aou_tb;
   // data bits of the reply synchronizer {toggle, error, read data, STATUS} and of the request
   // synchronizer {toggle, write, index, write data}
   localparam logic [63:0] REPLY_DATA_BITS = 64'h1ffffff0;
+  localparam logic [63:0] REPLY_TOGGLE_BIT = 64'h20000000;
   localparam logic [63:0] REQUEST_DATA_BITS = 64'h01ffffff;
 
   // resolution of the first stages for one case
@@ -1454,11 +1492,12 @@ module aou_tb;
   localparam int CORE_RESET_LATE = 5;
   localparam int FABRIC_RESET_LATE = 6;
   localparam int RESETS_LATE = 7;
+  localparam int CORE_UP_REPLY_DATA_LATE = 8;
 
   function automatic string resolve_first_stages(input int setting);
     string crossings [6] = '{"core_reset", "fabric_reset", "core_up", "ahb_up", "request", "reply"};
-    string names [8] = '{"early", "core_up late", "reply data late", "request data late", "ahb_up late",
-                         "core_reset late", "fabric_reset late", "both resets late"};
+    string names [9] = '{"early", "core_up late", "reply data late", "request data late", "ahb_up late",
+                         "core_reset late", "fabric_reset late", "both resets late", "core_up and reply data late"};
     foreach (crossings[index]) aou_tb_sync_pkg::set_resolve(crossings[index], aou_tb_sync_pkg::RESOLVE_EARLY);
     case (setting)
       CORE_UP_LATE: aou_tb_sync_pkg::set_resolve("core_up", aou_tb_sync_pkg::RESOLVE_LATE);
@@ -1471,6 +1510,10 @@ module aou_tb;
         aou_tb_sync_pkg::set_resolve("core_reset", aou_tb_sync_pkg::RESOLVE_LATE);
         aou_tb_sync_pkg::set_resolve("fabric_reset", aou_tb_sync_pkg::RESOLVE_LATE);
       end
+      CORE_UP_REPLY_DATA_LATE: begin
+        aou_tb_sync_pkg::set_resolve("core_up", aou_tb_sync_pkg::RESOLVE_LATE);
+        aou_tb_sync_pkg::set_resolve("reply", aou_tb_sync_pkg::RESOLVE_MASK, REPLY_DATA_BITS);
+      end
       default: ;
     endcase
     return names[setting];
@@ -1500,6 +1543,7 @@ module aou_tb;
       CORE_RESET_LATE: names = '{"core_reset"};
       FABRIC_RESET_LATE: names = '{"fabric_reset"};
       RESETS_LATE: names = '{"core_reset", "fabric_reset"};
+      CORE_UP_REPLY_DATA_LATE: names = '{"core_up", "reply"};
       default: ;
     endcase
     total = 0;
@@ -1515,6 +1559,46 @@ module aou_tb;
       fail($sformatf("%s (%s): no case resolved its first stages late", group, resolve_first_stages(setting)));
   endtask
 
+  // changes of core_up and of the reply bits held late, then edges at which the reply toggle took its
+  // change at the first edge while a reply bit, or core_up, held a change that came with it
+  typedef longint reply_record_t [4];
+
+  function automatic void read_reply_record(output reply_record_t record);
+    record[0] = late_count(CORE_UP_LATE);
+    record[1] = late_count(REPLY_DATA_LATE);
+    record[2] = aou_tb_sync_pkg::count_of(aou_tb_sync_pkg::toggle_ahead, "reply");
+    record[3] = aou_tb_sync_pkg::reply_ahead_of_core_up;
+  endfunction
+
+  function automatic bit took_core_up_and_data_late(input reply_record_t start);
+    reply_record_t now;
+    read_reply_record(now);
+    return now[0] > start[0] && now[1] > start[1];
+  endfunction
+
+  // whether a case took the toggle ahead of every change that its setting holds late
+  function automatic bit took_toggle_ahead(input int setting, input reply_record_t start);
+    reply_record_t now;
+    read_reply_record(now);
+    case (setting)
+      CORE_UP_LATE: return now[3] > start[3];
+      REPLY_DATA_LATE: return now[2] > start[2];
+      CORE_UP_REPLY_DATA_LATE: return now[2] > start[2] && now[3] > start[3];
+      default: return 1'b0;
+    endcase
+  endfunction
+
+  // Without the bound the core's reply data and its down flag, set a clk cycle ahead of the reply toggle,
+  // can reach their first stages between the same two hclk edges as the toggle. A group that holds them
+  // late must then show at least one case in which the toggle was taken at its first edge while they
+  // were held, because that is where the AHB-Lite side has to wait for them.
+  task automatic expect_toggle_ahead(input int setting, input int hits, input string group);
+    if (aou_tb_sync_pkg::late_mode == 2 && hits == 0
+        && (setting == CORE_UP_LATE || setting == REPLY_DATA_LATE || setting == CORE_UP_REPLY_DATA_LATE))
+      fail($sformatf("%s (%s): no case took the reply toggle at its first edge ahead of the held changes", group,
+                     resolve_first_stages(setting)));
+  endtask
+
   // Moves hclk so that its rising edges come the given fraction of a clk period after a clk edge, or
   // half a period later. Fractions of 0.1 to 0.4 keep every hclk edge 0.1 ns from a clk edge.
   task automatic set_hclk_phase(input real fraction);
@@ -1551,10 +1635,12 @@ module aou_tb;
   // rst_n falls fall_delay ns after hsel rises, and a read follows in the first hclk cycle after the
   // release. The core cannot answer when the first clk edge after the fall comes no later than the first
   // one after the request toggle leaves, at the second hclk edge after the address phase. With the toggle
-  // at 1 before the access, the core's reply toggle returning to 0 in reset looks like an answer.
-  task automatic core_reset_in_transfer(input logic [7:0] register, input bit write, input real fall_delay,
-                                        input int setting, input bit toggle_before, input int half,
-                                        output string outcome, output bit strict, output bit late_hit);
+  // at 1 before the access, the core's reply toggle returning to 0 in reset looks like an answer. A
+  // refused write is a BIAS write while an update is busy, which must end in ERROR wherever rst_n falls.
+  task automatic core_reset_in_transfer(input logic [7:0] register, input bit write, input bit refused,
+                                        input real fall_delay, input int setting, input bit toggle_before,
+                                        input int half, output string outcome, output bit strict,
+                                        output bit late_hit, output bit ahead_hit);
     logic [31:0] mask;
     logic [31:0] value;
     logic [31:0] data;
@@ -1567,24 +1653,34 @@ module aou_tb;
     bit released;
     longint seen;
     longint late_before;
+    reply_record_t reply_before;
     string name;
     string access;
 
     // WINDOW stays 0 from the last core reset, BIAS takes a value other than the last reply's
     mask = (register == REG_BIAS) ? 32'h8000ffff : 32'h000fffff;
     value = (register == REG_BIAS) ? {1'b1, 15'd0, 16'h5a00 + 16'($urandom_range(255))} : 32'd0;
-    access = $sformatf("%s of 0x%02h", pick(write, "write", "read"), register);
+    access = $sformatf("%s of 0x%02h", pick(write, pick(refused, "refused write", "write"), "read"), register);
     wait_status(0, 1'b0, 100, seen);
+
+    // A BIAS write ahead of a WINDOW read leaves a reply with other data than the read's and the reset's,
+    // so that reply data held late shows. A BIAS write in the bias clear that follows every core reset
+    // starts an update that stays busy until the clear ends, which refuses the write under test.
+    if (register == REG_WINDOW || refused) begin
+      reg_write(REG_BIAS, {1'b1, 15'd0, 16'h3c00 + 16'($urandom_range(255))}, AHB_OKAY, resp);
+      count_core_access(resp);
+    end
     if (!write && register == REG_BIAS) reg_write(REG_BIAS, value, AHB_OKAY, resp);
     else reg_read(REG_BIAS, AHB_OKAY, data, resp);
     count_core_access(resp);
     if (request_toggle != toggle_before) begin
-      reg_read(REG_MBIST_CTRL, AHB_OKAY, data, resp);
+      reg_read((register == REG_WINDOW) ? REG_BIAS : REG_MBIST_CTRL, AHB_OKAY, data, resp);
       count_core_access(resp);
     end
 
     name = resolve_first_stages(setting);
     late_before = late_count(setting);
+    read_reply_record(reply_before);
     released = 1'b0;
     if (half >= 0) align_hclk_half(half[0]);
     fork
@@ -1606,6 +1702,8 @@ module aou_tb;
         first_edge = clk_edge_after($realtime);
         core_reset(16, 0.0);
         late_hit = late_count(setting) > late_before;
+        if (setting == CORE_UP_REPLY_DATA_LATE) late_hit = took_core_up_and_data_late(reply_before);
+        ahead_hit = took_toggle_ahead(setting, reply_before);
         released = 1'b1;
       end
     join
@@ -1619,6 +1717,9 @@ module aou_tb;
     else if (strict && resp != AHB_ERROR)
       fail($sformatf("%s with rst_n falling %0.2f ns into it, before the core could answer (%s): %s, expected ERROR",
                      access, fall_delay, name, response_name(resp)));
+    else if (refused && resp != AHB_ERROR)
+      fail($sformatf("%s with rst_n falling %0.2f ns into it (%s): %s, expected ERROR", access, fall_delay, name,
+                     response_name(resp)));
     else if (!write && resp == AHB_OKAY && (data & mask) != value)
       fail($sformatf("%s with rst_n falling %0.2f ns into it (%s): OKAY with %h, the register held %h", access,
                      fall_delay, name, data, value));
@@ -1883,15 +1984,19 @@ module aou_tb;
     int resp;
     int read_cycles;
     longint seen;
+    longint toggle_late_before;
     string outcome;
     string strictness;
     string one;
     bit strict;
     bit late_hit;
+    bit ahead_hit;
     int hits;
+    int ahead_hits;
     real early_offsets [5] = '{-0.6, 0.05, 0.05, -0.95, -0.95};
-    int read_settings [3] = '{EARLY, CORE_UP_LATE, REPLY_DATA_LATE};
+    int read_settings [4] = '{EARLY, CORE_UP_LATE, REPLY_DATA_LATE, CORE_UP_REPLY_DATA_LATE};
     int write_settings [3] = '{EARLY, CORE_UP_LATE, REQUEST_DATA_LATE};
+    int refused_settings [2] = '{REPLY_DATA_LATE, CORE_UP_REPLY_DATA_LATE};
     int fabric_settings [3] = '{EARLY, AHB_UP_LATE, REQUEST_DATA_LATE};
 
     power_up(2, data, resp);
@@ -1906,10 +2011,19 @@ module aou_tb;
       reset_in_traffic(kind, kind == 0 ? CORE_RESET_LATE : (kind == 1 ? FABRIC_RESET_LATE : RESETS_LATE));
     end
 
-    // length of a core-side read in clk cycles
+    // length of a core-side read in clk cycles, and in hclk cycles with the reply toggle at its first edge
+    // and held one edge late, which takes effect only where the toggle may resolve late
+    void'(resolve_first_stages(EARLY));
+    toggle_late_before = reply_toggle_late();
     reg_read(REG_BIAS, AHB_OKAY, data, resp);
     read_cycles = int'((u_ahb.end_time - u_ahb.start_time) / clk_period) + 1;
     $display("a BIAS read takes %0d clk cycles", read_cycles);
+    expect_access_cycles("a BIAS read", CORE_SIDE_CYCLES, toggle_late_before);
+    aou_tb_sync_pkg::set_resolve("reply", aou_tb_sync_pkg::RESOLVE_MASK, REPLY_TOGGLE_BIT);
+    toggle_late_before = reply_toggle_late();
+    reg_read(REG_BIAS, AHB_OKAY, data, resp);
+    expect_access_cycles("a BIAS read", CORE_SIDE_CYCLES, toggle_late_before);
+    void'(resolve_first_stages(EARLY));
 
     // A WINDOW read waiting for its reply when rst_n falls, just before and just after its request
     // toggle leaves (2.9 hclk cycles after hsel rises), with either value of the toggle before it.
@@ -1921,45 +2035,58 @@ module aou_tb;
     // leaves and the toggle on an hclk edge in the second half of a clk cycle, hence the fall 0.95
     // cycles early and accesses started on both kinds of hclk edge.
     foreach (read_settings[index]) begin
-      if (read_settings[index] == REPLY_DATA_LATE) continue;
       outcome = "";
       hits = 0;
+      ahead_hits = 0;
       for (int phase = 1; phase <= 4; phase++)
         for (int parity = 0; parity < 2; parity++)
           for (int position = 0; position < 5; position++) begin
             set_hclk_phase(0.1 * phase);
-            core_reset_in_transfer(REG_WINDOW, 1'b0, 2.9 * hclk_period + early_offsets[position] * clk_period,
+            core_reset_in_transfer(REG_WINDOW, 1'b0, 1'b0, 2.9 * hclk_period + early_offsets[position] * clk_period,
                                    read_settings[index], position != 2 && position != 4, parity, one, strict,
-                                   late_hit);
+                                   late_hit, ahead_hit);
             outcome = {outcome, one};
             hits += late_hit;
+            ahead_hits += ahead_hit;
           end
-      $display("WINDOW read waiting for its reply at rst_n (%s): %s, first stages late in %0d of 40",
-               resolve_first_stages(read_settings[index]), outcome, hits);
+      $display("WINDOW read waiting for its reply at rst_n (%s): %s, %s", resolve_first_stages(read_settings[index]),
+               outcome, $sformatf("first stages late in %0d of 40, toggle ahead in %0d", hits, ahead_hits));
       expect_late(read_settings[index], hits, 40, "WINDOW read waiting for its reply at rst_n");
+      expect_toggle_ahead(read_settings[index], ahead_hits, "WINDOW read waiting for its reply at rst_n");
     end
 
-    // rst_n in every clk cycle of a read and of a write of a core-side register
-    for (int write = 0; write < 2; write++)
-      for (int index = 0; index < 3; index++) begin
+    // rst_n in every clk cycle of a read, a write and a refused write of a core-side register. The refused
+    // writes go on for three cycles past the response, so that rst_n falls after it in the last ones.
+    for (int kind = 0; kind < 3; kind++) begin
+      int count;
+      string access;
+      access = pick(kind == 0, "BIAS read", pick(kind == 1, "BIAS write", "refused BIAS write"));
+      count = (kind == 0) ? $size(read_settings) : ((kind == 1) ? $size(write_settings) : $size(refused_settings));
+      for (int index = 0; index < count; index++) begin
         int setting;
-        setting = write ? write_settings[index] : read_settings[index];
+        int last;
+        setting = (kind == 0) ? read_settings[index] : ((kind == 1) ? write_settings[index] : refused_settings[index]);
+        last = (kind == 2) ? read_cycles + 3 : read_cycles;
         outcome = "";
         strictness = "";
         hits = 0;
-        for (int offset = 0; offset <= read_cycles; offset++) begin
+        ahead_hits = 0;
+        for (int offset = 0; offset <= last; offset++) begin
           set_hclk_phase(0.1 * (1 + offset % 4));
-          core_reset_in_transfer(REG_BIAS, write[0], offset * clk_period, setting, (offset / 4) % 2 == 0, -1, one,
-                                 strict, late_hit);
+          core_reset_in_transfer(REG_BIAS, kind != 0, kind == 2, offset * clk_period, setting, (offset / 4) % 2 == 0,
+                                 -1, one, strict, late_hit, ahead_hit);
           outcome = {outcome, one};
           strictness = {strictness, pick(strict, "*", ".")};
           hits += late_hit;
+          ahead_hits += ahead_hit;
         end
-        $display("rst_n in clk cycles 0 to %0d of a BIAS %s (%s): %s, ERROR required at %s, first stages late in %0d",
-                 read_cycles, pick(write[0], "write", "read"), resolve_first_stages(setting), outcome, strictness,
-                 hits);
-        expect_late(setting, hits, read_cycles + 1, $sformatf("rst_n in a BIAS %s", pick(write[0], "write", "read")));
+        $display("rst_n in clk cycles 0 to %0d of a %s (%s): %s, ERROR required at %s, %s", last, access,
+                 resolve_first_stages(setting), outcome, strictness,
+                 $sformatf("first stages late in %0d, toggle ahead in %0d", hits, ahead_hits));
+        expect_late(setting, hits, last + 1, $sformatf("rst_n in a %s", access));
+        expect_toggle_ahead(setting, ahead_hits, $sformatf("rst_n in a %s", access));
       end
+    end
     wait_ports_open(core_release_time);
     wait_drained();
 
@@ -2003,6 +2130,7 @@ module aou_tb;
     logic [31:0] data;
     int resp;
     longint seen;
+    longint toggle_late_before;
     logic [47:0] address;
     start_unit();
     set_device_pages(2, BASE);
@@ -2104,7 +2232,9 @@ module aou_tb;
     board.update_open = 1'b1;
     reg_write(REG_BIAS, {16'h0000, page_in_slice(3, 0)}, AHB_OKAY, resp);
     reg_expect(REG_STATUS, 32'h00000004, 32'h00000004);
+    toggle_late_before = reply_toggle_late();
     reg_write(REG_BIAS, {16'h8000, page_in_slice(3, 7)}, AHB_ERROR, resp);
+    expect_access_cycles("a refused BIAS write", CORE_SIDE_CYCLES, toggle_late_before);
     reg_write(REG_WINDOW, {12'd0, OTHER_BASE}, AHB_ERROR, resp);
     reg_write(REG_MBIST_CTRL, 32'd1, AHB_ERROR, resp);
     caches[3].hold = 1'b0;
@@ -2183,6 +2313,7 @@ module aou_tb;
     #(limit_us * 1000.0);
     fail("watchdog: the run did not finish");
     u_reset_monitor.report();
+    u_ahb.report();
     aou_tb_sync_pkg::report_counts();
     $display("BENCH FAIL");
     $finish;
diff --git a/tb/aou_tb_ahb.sv b/tb/aou_tb_ahb.sv
index 5c61f69..613b3eb 100644
--- a/tb/aou_tb_ahb.sv
+++ b/tb/aou_tb_ahb.sv
@@ -21,6 +21,7 @@ module aou_tb_ahb (
   real hclk_period_ns = 2.5;
   realtime start_time;
   realtime end_time;
+  int data_cycles;
   int wait_limit = 2000;
   bit verbose = 1'b0;
 
@@ -99,6 +100,7 @@ module aou_tb_ahb (
       end
     end while (!sampled_ready && waited < wait_limit);
     end_time = $realtime;
+    data_cycles = waited;
     if (waited >= wait_limit) begin
       resp = RESP_ABORTED;
       return;
@@ -110,6 +112,31 @@ module aou_tb_ahb (
                write ? wdata : rdata, resp, start_time, end_time);
   endtask
 
+  // every ERROR response takes two cycles, hreadyout low in the first and high in the second, judged at
+  // each edge before it takes effect
+  int error_responses = 0;
+  bit first_error_cycle = 1'b0;
+
+  always @(posedge hclk) begin
+    if (!hresetn) begin
+      first_error_cycle = 1'b0;
+    end else begin
+      if (hresp === 1'b1 && hreadyout === 1'b1) begin
+        error_responses++;
+        if (!first_error_cycle)
+          aou_tb_pkg::fail("AHB-Lite ERROR response without a first cycle of hresp 1 and hreadyout 0");
+      end else if (first_error_cycle) begin
+        aou_tb_pkg::fail($sformatf("AHB-Lite ERROR response with hresp %b and hreadyout %b in its second cycle",
+                                   hresp, hreadyout));
+      end
+      first_error_cycle = hresp === 1'b1 && hreadyout === 1'b0;
+    end
+  end
+
+  function automatic void report();
+    $display("AHB-Lite: %0d ERROR responses judged", error_responses);
+  endfunction
+
   task automatic write(input logic [7:0] offset, input logic [31:0] data, output int resp);
     logic [31:0] unused;
     access(1'b1, {24'h000000, offset}, data, 3'd2, unused, resp);
diff --git a/tb/aou_tb_late.sv b/tb/aou_tb_late.sv
index 4efb865..5d6221e 100644
--- a/tb/aou_tb_late.sv
+++ b/tb/aou_tb_late.sv
@@ -129,6 +129,7 @@ module aou_tb_late_stage #(
       change_time[crossing] = $realtime;
       change_late[crossing] = late != 0;
       change_eligible[crossing] = eligible != 0;
+      note_edge(crossing, $realtime, 64'(changed), 64'(late), WIDTH);
     end
     delayed = late;
 
diff --git a/tb/aou_tb_sync_pkg.sv b/tb/aou_tb_sync_pkg.sv
index 241c091..45ea5c3 100644
--- a/tb/aou_tb_sync_pkg.sv
+++ b/tb/aou_tb_sync_pkg.sv
@@ -39,6 +39,36 @@ package aou_tb_sync_pkg;
   bit change_eligible [string];
   bit change_late [string];
 
+  // edges at which a crossing's toggle, its top bit, was held one edge late, and edges at which it took a
+  // change at its first edge while a bit that changed with it was held
+  longint toggle_late [string];
+  longint toggle_ahead [string];
+
+  // edges at which the reply toggle took a change at its first edge while core_up held one
+  longint reply_ahead_of_core_up = 0;
+  realtime toggle_first_time [string];
+  realtime held_time [string];
+
+  function automatic void note_edge(string crossing, realtime now, logic [63:0] changed, logic [63:0] late,
+                                    int width);
+    bit toggle_first;
+    toggle_first = changed[width - 1] && !late[width - 1];
+    if (late[width - 1]) toggle_late[crossing] = count_of(toggle_late, crossing) + 1;
+    if (toggle_first && late != 0) toggle_ahead[crossing] = count_of(toggle_ahead, crossing) + 1;
+    if (toggle_first) toggle_first_time[crossing] = now;
+    if (late != 0) held_time[crossing] = now;
+
+    // both stages run at the same hclk edge in either order, so the second one counts the pair
+    if ((crossing == "reply" && toggle_first && held_time.exists("core_up") && held_time["core_up"] == now)
+        || (crossing == "core_up" && late != 0 && toggle_first_time.exists("reply")
+            && toggle_first_time["reply"] == now))
+      reply_ahead_of_core_up++;
+  endfunction
+
+  function automatic longint count_of(longint counts [string], string crossing);
+    return counts.exists(crossing) ? counts[crossing] : 0;
+  endfunction
+
   function automatic void set_resolve(string crossing, resolve_t mode, logic [63:0] bits = '0);
     resolve[crossing] = mode;
     late_bits[crossing] = bits;
diff --git a/tb/bench.mk b/tb/bench.mk
index 5d36af7..fb0a4a3 100644
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -4,7 +4,7 @@ BENCH_DIR ?= build/bench
 BENCH_RUNS ?=
 LATE_SEEDS ?= 2 3 4
 
-.PHONY: bench bench-verilator bench-late bench-late-bad bench-sim bench-random bench-ref
+.PHONY: bench bench-verilator bench-late bench-late-bad bench-bad bench-sim bench-random bench-ref
 
 bench: bench-ref bench-verilator
 
@@ -21,6 +21,11 @@ bench-late:
 bench-late-bad:
 	BENCH_DIR=$(BENCH_DIR) BENCH_THREADS=$(or $(BENCH_THREADS),4) tb/run_bench.sh late-bad
 
+# the design's own bench on a copy of the RTL with one-cycle ERROR responses, made in BENCH_DIR; passes only
+# when the check of two-cycle ERROR responses fails on it
+bench-bad:
+	BENCH_DIR=$(BENCH_DIR) BENCH_THREADS=$(or $(BENCH_THREADS),4) tb/run_bench.sh bad
+
 bench-sim:
 	BENCH_DIR=$(BENCH_DIR) SIM_CMD="$(SIM_CMD)" tb/run_bench.sh sim $(BENCH_RUNS)
 
diff --git a/tb/pending b/tb/pending
index 9e0dc07..e69de29 100644
--- a/tb/pending
+++ b/tb/pending
@@ -1,16 +0,0 @@
-late-unbounded/test=mbist WINDOW, MBIST_FAIL and MBIST_CTRL reads return data or an error flag of the access before, because the core sets the reply data of the register crossing one clk cycle ahead of its toggle, and a data bit that changed far from the edge but resolved one hclk edge late is taken stale; with the crossing paths bound to 500 ps the run passes (run record Late resolution of the synchronizer first stages)
-late-unbounded/test=mbist,seed=2 MBIST_FAIL reads 00015045 against 00555555 after the first pass, from the same stale reply data of the register crossing
-late-unbounded/test=mbist,seed=4 WINDOW reads 00551454 against 00000a5c, a bit mixture with the MBIST_FAIL value read before it, from the same stale reply data of the register crossing
-late-unbounded/test=reset D2H_CREDITS reads 0 against 2 after the first reset, WINDOW and BIAS read back old values, from the same stale reply data of the register crossing
-late-unbounded/test=reset,seed=2 BIAS reads back 80000320 against 8000072a, from the same stale reply data of the register crossing
-late-unbounded/test=reset,seed=3 BIAS reads back old values, and a stale read after the fabric reset makes the bench take a kept BIAS write as dropped, from the same stale reply data of the register crossing
-late-unbounded/test=reset,seed=4 BIAS reads back 0000eaa2 against 8000ffa2, from the same stale reply data of the register crossing
-late-unbounded/test=errors WINDOW reads 00000a49 against 00000a5c, from the same stale reply data of the register crossing
-late-unbounded/test=errors,seed=2 WINDOW, MBIST_CTRL and BIAS reads return old data or an old error flag, from the same stale reply data of the register crossing
-late-unbounded/test=errors,seed=3 WINDOW, MBIST_CTRL and BIAS reads return old data, from the same stale reply data of the register crossing
-late-unbounded/test=errors,seed=4 MBIST_CTRL reads old data, and a refused BIAS write and a BIAS read get the error flag of the access before, from the same stale reply data of the register crossing
-late-unbounded/test=reply_order the directed case: read data bits of the reply crossing one hclk edge late and its toggle at the first edge, and 5 of 10 WINDOW reads return the value written before, wherever toggle and data reach the first stages at one edge
-late-unbounded/test=crossing WINDOW and BIAS reads, and a BIAS write, with rst_n falling before the core could answer and core_up late answer OKAY where ERROR is required, and BIAS reads with the reply data late answer OKAY with the previous reply's data; the core's down flag and reply data lead the reply toggle by one clk cycle, less than an hclk period, which holds only with the crossing paths' bound
-late-unbounded/test=crossing,seed=2 the same cases as at seed 1, from the same lead of one clk cycle in the reply crossing
-late-unbounded/test=crossing,seed=3 the same cases as at seed 1, from the same lead of one clk cycle in the reply crossing
-late-unbounded/test=crossing,seed=4 the same cases as at seed 1, from the same lead of one clk cycle in the reply crossing
diff --git a/tb/run_bench.sh b/tb/run_bench.sh
index 29ebf87..62e4c1d 100755
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -1,5 +1,5 @@
 #!/usr/bin/env bash
-# usage: tb/run_bench.sh verilator|late|late-bad|sim|random|ref [RUN...], a RUN written as test=random,seed=2
+# usage: tb/run_bench.sh verilator|late|late-bad|bad|sim|random|ref [RUN...], a RUN written as test=random,seed=2
 set -u
 cd "$(dirname "$0")/.."
 
@@ -32,24 +32,30 @@ run_name() {
   echo "${name// /,}"
 }
 
-# the bench with the late-resolution stage; a build takes minutes, so it is kept while its inputs stay the same
-late_dir="$bench_dir/late"
-build_late() {
+# a bench built into DIR from the given sources; a build takes minutes, so it is kept while its inputs stay the same
+build_kept() {
+  local dir=$1
+  shift
   local threads=${BENCH_THREADS:-4}
-  local late_sources=("${sources[@]}" tb/aou_tb_late.sv)
   local stamp
   [ "$threads" -gt 4 ] && threads=4
-  stamp=$({ sha256sum "${late_sources[@]}"; echo "${cells[@]}"; verilator --version; } | sha256sum | cut -d' ' -f1)
-  if [ ! -x "$late_dir/aou_tb" ] || [ "$(cat "$late_dir/inputs.sha256" 2>/dev/null)" != "$stamp" ]; then
-    rm -f "$late_dir/inputs.sha256"
+  stamp=$({ sha256sum "$@"; echo "${cells[@]}"; verilator --version; } | sha256sum | cut -d' ' -f1)
+  if [ ! -x "$dir/aou_tb" ] || [ "$(cat "$dir/inputs.sha256" 2>/dev/null)" != "$stamp" ]; then
+    rm -f "$dir/inputs.sha256"
     verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --timescale 1ns/1ps \
-      --Mdir "$late_dir" -j "$threads" -o aou_tb --top-module aou_tb \
-      "${cells[@]}" "${late_sources[@]}" > "$bench_dir/late_build.log" 2>&1 \
-      || { echo "late-resolution bench did not build, see $bench_dir/late_build.log"; exit 1; }
-    echo "$stamp" > "$late_dir/inputs.sha256"
+      --Mdir "$dir" -j "$threads" -o aou_tb --top-module aou_tb \
+      "${cells[@]}" "$@" > "${dir}_build.log" 2>&1 \
+      || { echo "bench did not build in $dir, see ${dir}_build.log"; exit 1; }
+    echo "$stamp" > "$dir/inputs.sha256"
   fi
 }
 
+# the bench with the late-resolution stage
+late_dir="$bench_dir/late"
+build_late() {
+  build_kept "$late_dir" "${sources[@]}" tb/aou_tb_late.sv
+}
+
 failures=0
 report() {
   local name=$1 log=$2 seconds=$3
@@ -236,6 +242,34 @@ STATUS ready|status_invert|0|STATUS bit 1 reads
 EOF
     echo "$caught of $cases bad inputs caught"
     ;;
+  bad)
+    # The design's own bench on a copy of the RTL in which an ERROR decided after the reply ends in one
+    # cycle, with hreadyout raised together with hresp. Its check of two-cycle ERROR responses must fail.
+    bad_dir="$bench_dir/bad"
+    mkdir -p "$bad_dir"
+    sed "/^ *TAKE: begin/,/^ *ERROR: begin/ s/state <= ERROR;/ahb_hreadyout <= 1'b1; state <= IDLE;/" \
+      rtl/aou_ahb_regs.sv > "$bad_dir/aou_ahb_regs.sv"
+    changed=$(diff rtl/aou_ahb_regs.sv "$bad_dir/aou_ahb_regs.sv" | grep -c '^>')
+    if [ "$changed" -eq 0 ]; then
+      echo "no ERROR after the reply found in rtl/aou_ahb_regs.sv, so the bad copy cannot be made"
+      exit 1
+    fi
+    bad_sources=("${sources[@]/#rtl\/aou_ahb_regs.sv/$bad_dir/aou_ahb_regs.sv}")
+    if [[ " ${bad_sources[*]} " != *" $bad_dir/aou_ahb_regs.sv "* ]]; then
+      echo "rtl/aou_ahb_regs.sv is not among the sources of designs/aou.json"
+      exit 1
+    fi
+    build_kept "$bad_dir/verilator" "${bad_sources[@]}"
+    log="$bench_dir/bad_one_cycle_error.log"
+    timeout 300 "$bad_dir/verilator/aou_tb" +test=errors +period_ns=1 > "$log" 2>&1
+    message="AHB-Lite ERROR response without a first cycle of hresp 1 and hreadyout 0"
+    if grep -q "^ERROR.*$message" "$log"; then
+      printf '%-24s %-16s caught: %s\n' "two-cycle ERROR" "test=errors" "$(grep -m 1 "^ERROR.*$message" "$log")"
+    else
+      printf '%-24s %-16s NOT CAUGHT, see %s\n' "two-cycle ERROR" "test=errors" "$log"
+      failures=$((failures + 1))
+    fi
+    ;;
   sim|random)
     if [ -z "${SIM_CMD:-}" ]; then
       echo "SIM_CMD is not set: the simulator command comes from tools/"
