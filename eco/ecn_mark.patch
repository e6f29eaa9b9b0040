diff --git a/designs/daman_acl.json b/designs/daman_acl.json
index fdf906c..fce1742 100644
--- a/designs/daman_acl.json
+++ b/designs/daman_acl.json
@@ -66,7 +66,7 @@
       "+test=random +seed=9",
       "+test=random +seed=10",
       "+test=random +seed=11",
-      "+test=random +seed=12"
+      "+test=ecn +seed=12"
     ]
   },
   "spec": "doc/interface.rst",
diff --git a/doc/interface.rst b/doc/interface.rst
index bd3f485..d58e0b9 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -68,7 +68,7 @@ bits         width  field                 use
 [95:80]      16     ``l4_dport``          L4 destination port, key and range checks
 [103:96]     8      ``ip_proto``          IP protocol, key
 [109:104]    6      ``dscp``              DSCP, rewritten by a DSCP remark
-[111:110]    2      ``ecn``               carried
+[111:110]    2      ``ecn``               ECN, set to 11 by an ECN mark
 [123:112]    12     ``vid``               VLAN ID, VLAN table index, rewritten
 [126:124]    3      ``pcp``               priority code point, rewritten
 [127]        1      ``dei``               carried
@@ -165,7 +165,8 @@ bits       width  field
 [11:9]     3      ``pcp`` value
 [12]       1      ``redirect``: replace ``egress_port``, set ``redirected``
 [20:13]    8      ``port`` value
-[38:21]    18     reserved, written as staged, not used
+[21]       1      ``ecn_mark``: mark ``ecn`` as congestion experienced
+[38:22]    17     reserved, written as staged, not used
 =========  =====  ==============================================
 
 Header processing
@@ -184,6 +185,13 @@ that entered with ENABLE at 1 leaves with, in this order:
 5. ``egress_port`` from the action entry and ``redirected`` set if
    ``redirect`` is set.
 
+Such a header also has its ``ecn`` marked. If the action entry's
+``ecn_mark`` is set and ``ecn`` is 01 or 10 (ECN-capable transport), ``ecn``
+leaves as 11 (congestion experienced), as in The Addition of Explicit
+Congestion Notification (ECN) to IP, section 5. An ``ecn`` of 00 or 11 is
+kept. No other action touches ``ecn``, so the order above is unchanged.
+Tables written before release 1.3, with bit 21 at 0, behave as before.
+
 All other bits are unchanged. The VLAN lookup uses the header's incoming
 ``vid``. The key uses the incoming header fields.
 
diff --git a/model/acl_model_pkg.sv b/model/acl_model_pkg.sv
index 1b4b5e8..2c6f95f 100644
--- a/model/acl_model_pkg.sv
+++ b/model/acl_model_pkg.sv
@@ -315,6 +315,8 @@ package acl_model_pkg;
         result[135:128] = entry[20:13];
         result[137]     = 1'b1;
       end
+      if (entry[21] && (hdr[111:110] == 2'b01 || hdr[111:110] == 2'b10))
+        result[111:110] = 2'b11;
       return result;
     endfunction
 
diff --git a/rtl/daman_acl.sv b/rtl/daman_acl.sv
index e3a9a61..e883b8c 100644
--- a/rtl/daman_acl.sv
+++ b/rtl/daman_acl.sv
@@ -342,7 +342,7 @@ module daman_acl
   );
 
   /* verilator lint_off UNUSEDSIGNAL */
-  logic [ENTRY_BITS-1:0] action_entry;  // bits [38:21] reserved
+  logic [ENTRY_BITS-1:0] action_entry;  // bits [38:22] reserved
   /* verilator lint_on UNUSEDSIGNAL */
 
   sram_2048x39 u_action_table (
@@ -362,7 +362,7 @@ module daman_acl
     .header    (header_rank[11]),
     .new_vid   (vlan_rank[11][VLAN_VID+:12]),
     .new_pcp   (vlan_rank[11][VLAN_PCP+:3]),
-    .action    (action_entry[ACT_PORT+7:0]),
+    .action    (action_entry[ACT_ECN_MARK:0]),
     .rewritten (rewritten)
   );
 
diff --git a/rtl/daman_acl_pkg.sv b/rtl/daman_acl_pkg.sv
index 160b0b2..96afb2b 100644
--- a/rtl/daman_acl_pkg.sv
+++ b/rtl/daman_acl_pkg.sv
@@ -26,6 +26,7 @@ package daman_acl_pkg;
   localparam int HDR_L4_DPORT    = 80;
   localparam int HDR_IP_PROTO    = 96;
   localparam int HDR_DSCP        = 104;
+  localparam int HDR_ECN         = 110;
   localparam int HDR_VID         = 112;
   localparam int HDR_PCP         = 124;
   localparam int HDR_EGRESS_PORT = 128;
@@ -49,6 +50,7 @@ package daman_acl_pkg;
   localparam int ACT_PCP         = 9;
   localparam int ACT_REDIRECT    = 12;
   localparam int ACT_PORT        = 13;
+  localparam int ACT_ECN_MARK    = 21;
 
   // PARTITION CONFIGURATION ADDRESSES
   localparam int CFG_BSEL_LO = 8;
diff --git a/rtl/daman_rewrite.sv b/rtl/daman_rewrite.sv
index ff345d0..4522028 100644
--- a/rtl/daman_rewrite.sv
+++ b/rtl/daman_rewrite.sv
@@ -6,15 +6,17 @@ module daman_rewrite
   input  logic [HDR_BITS-1:0] header,
   input  logic [11:0]         new_vid,
   input  logic [2:0]          new_pcp,
-  input  logic [20:0]         action,       // action entry bits [20:0]
+  input  logic [21:0]         action,       // action entry bits [21:0]
   output logic [HDR_BITS-1:0] rewritten
 );
 
   // The VLAN and enable terms come from registers, so only the last select of each field
   // waits for the action macro's rd_out.
   logic [2:0] vlan_pcp;
+  logic       ecn_capable;  // ecn is 01 or 10
 
-  assign vlan_pcp = enable ? new_pcp : header[HDR_PCP+:3];
+  assign vlan_pcp    = enable ? new_pcp : header[HDR_PCP+:3];
+  assign ecn_capable = header[HDR_ECN] ^ header[HDR_ECN+1];
 
   always_comb begin
     rewritten = header;
@@ -29,6 +31,8 @@ module daman_rewrite
       rewritten[HDR_EGRESS_PORT+:8] = action[ACT_PORT+:8];
       rewritten[HDR_REDIRECTED]     = 1'b1;
     end
+    if (enable && action[ACT_ECN_MARK] && ecn_capable)
+      rewritten[HDR_ECN+:2] = 2'b11;
   end
 
 endmodule
diff --git a/tb/daman_acl_tb.sv b/tb/daman_acl_tb.sv
index 2d1b383..bec6959 100644
--- a/tb/daman_acl_tb.sv
+++ b/tb/daman_acl_tb.sv
@@ -251,6 +251,7 @@ module daman_acl_tb;
     longint      hits [PARTITIONS];
     longint      misses;
     longint      enabled_headers [2];
+    longint      ecn_marked;        // headers whose ecn the action sets to 11
 
     function bit [31:0] random_word();
       return $urandom;
@@ -575,6 +576,7 @@ module daman_acl_tb;
       entry[1]  = chance(50);
       entry[8]  = chance(50);
       entry[12] = chance(50);
+      entry[21] = chance(50);
       return entry;
     endfunction
 
@@ -676,6 +678,8 @@ module daman_acl_tb;
       bit [11:0] rule_priority;
       bit [10:0] action;
       enabled_headers[item.enable_new]++;
+      if (item.outcome[1][1][111:110] != item.hdr[111:110])
+        ecn_marked++;
       if (!item.enable_new)
         return;
       model.classify(regs, model.build_key(regs, item.hdr), partition, rule_priority, action);
@@ -718,8 +722,8 @@ module daman_acl_tb;
   endfunction
 
   function automatic string describe(header_t hdr);
-    return $sformatf("vid=%03h pcp=%0d dscp=%02h port=%02h drop=%0d redirected=%0d",
-                     hdr[123:112], hdr[126:124], hdr[109:104], hdr[135:128], hdr[136], hdr[137]);
+    return $sformatf("vid=%03h pcp=%0d dscp=%02h ecn=%0d port=%02h drop=%0d redirected=%0d",
+                     hdr[123:112], hdr[126:124], hdr[109:104], hdr[111:110], hdr[135:128], hdr[136], hdr[137]);
   endfunction
 
   function automatic bit other_bits_differ(header_t got, header_t expected);
@@ -1660,9 +1664,9 @@ module daman_acl_tb;
     $display("FIGURE cycles %0d", cycle);
     if (prdata_faults > 0)
       $display("apb_prdata changed outside a read answer %0d times", prdata_faults);
-    $display("headers %0d in, %0d out; hits by partition %0d %0d %0d %0d, misses %0d; enable 0/1: %0d/%0d; APB accesses %0d; idle cycles held valid %0d",
+    $display("headers %0d in, %0d out; hits by partition %0d %0d %0d %0d, misses %0d; enable 0/1: %0d/%0d; ECN marked %0d; APB accesses %0d; idle cycles held valid %0d",
              headers_in, headers_out, sb.hits[0], sb.hits[1], sb.hits[2], sb.hits[3], sb.misses,
-             sb.enabled_headers[0], sb.enabled_headers[1], apb_accesses, forced_valids);
+             sb.enabled_headers[0], sb.enabled_headers[1], sb.ecn_marked, apb_accesses, forced_valids);
   endfunction
 
   // SHARED TEST STEPS
@@ -1867,6 +1871,8 @@ module daman_acl_tb;
       @(negedge clk);
     stop_updates();
     drain();
+    if (sb.ecn_marked == 0)
+      fail("bench: no header of the workload was ECN marked");
   endtask
 
   function automatic bit wins(header_t hdr, int partition, bit [10:0] action);
@@ -2577,6 +2583,117 @@ module daman_acl_tb;
     drain();
   endtask
 
+  // ECN MARK
+
+  // Action entry with the mark and the four other actions as given. Values and
+  // reserved bits are random.
+  function automatic bit [255:0] ecn_entry(bit mark, bit [3:0] others);
+    bit [255:0] entry;
+    entry = sb.random_action_entry();
+    entry[0]  = others[0];
+    entry[1]  = others[1];
+    entry[8]  = others[2];
+    entry[12] = others[3];
+    entry[21] = mark;
+    return entry;
+  endfunction
+
+  // A header of the given ecn that takes the rule of the given way, checked
+  // against the marking rule as the interface specification states it.
+  function automatic header_t ecn_header(int partition, bit [5:0] bucket, int way, bit [10:0] action, bit [1:0] ecn);
+    header_t   hdr;
+    header_t   result;
+    bit [38:0] entry;
+    bit [1:0]  expected;
+    hdr = sb.aim_rule(partition, bucket, sb.model.way_table[partition][way][bucket]);
+    for (int attempt = 0; attempt < 16 && !wins(hdr, partition, action); attempt++)
+      hdr = sb.aim_rule(partition, bucket, sb.model.way_table[partition][way][bucket]);
+    if (!wins(hdr, partition, action))
+      fail($sformatf("bench: no header takes way %0d of bucket %0d in partition %0d", way, bucket, partition));
+    hdr[111:110] = ecn;
+    entry    = sb.model.action_table[action];
+    expected = sb.regs.enable && entry[21] && (ecn == 2'b01 || ecn == 2'b10) ? 2'b11 : ecn;
+    result   = sb.model.process_header(sb.regs, hdr, sb.regs.enable);
+    if (result[111:110] != expected)
+      fail($sformatf("bench: model gives ecn %0d for ecn %0d, mark %0d, enable %0d", result[111:110], ecn, entry[21], sb.regs.enable));
+    return hdr;
+  endfunction
+
+  task automatic run_directed();
+    set_traffic(TRAFFIC_FRAMED);
+    while (sb.directed.size() > 0)
+      @(negedge clk);
+    drain();
+  endtask
+
+  // Two rules of the highest priority lead to two action entries that differ
+  // only in the mark. Every ecn value goes through both, with the mark alone
+  // and with each other action, and headers of the two rules alternate back to
+  // back.
+  task automatic test_ecn();
+    int         partition [2];
+    int         way [2];
+    bit [5:0]   bucket [2];
+    bit [10:0]  action [2];
+    bit [3:0]   others [$];
+    bit [255:0] entry;
+    longint     marked;
+    int         pick;
+
+    start_run();
+    program_all();
+    sb.distinct_actions(action[0], action[1]);
+    while (action[1] == action[0])
+      action[1] = sb.pick_action();
+    for (int r = 0; r < 2; r++) begin
+      partition[r] = $urandom_range(PARTITIONS - 1);
+      bucket[r]    = sb.reachable_bucket(partition[r]);
+      way[r]       = $urandom_range(WAYS - 1);
+      while (r == 1 && partition[1] == partition[0] && bucket[1] == bucket[0])
+        bucket[1] = sb.reachable_bucket(partition[1]);
+      set_way(partition[r], bucket[r], way[r], sb.random_rule(), 12'hFFF, action[r]);
+    end
+
+    // None, drop, DSCP remark, PCP remark, redirect, all four
+    others = {4'b0000, 4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b1111};
+    foreach (others[i]) begin
+      entry = ecn_entry(i % 2 == 0, others[i]);
+      commit_entry(commit_word(TABLE_ACTION, 0, 0, action[0]), entry);
+      entry[21] = !entry[21];
+      commit_entry(commit_word(TABLE_ACTION, 0, 0, action[1]), entry);
+      for (int ecn = 0; ecn < 4; ecn++)
+        for (int r = 0; r < 4; r++)
+          sb.directed.push_back(ecn_header(partition[r % 2], bucket[r % 2], way[r % 2], action[r % 2], 2'(ecn)));
+      repeat (8) begin
+        pick = $urandom_range(1);
+        sb.directed.push_back(ecn_header(partition[pick], bucket[pick], way[pick], action[pick], 2'($urandom)));
+      end
+      run_directed();
+    end
+    marked = sb.ecn_marked;
+    if (marked == 0)
+      fail("bench: no directed header was ECN marked");
+
+    // Mark with ENABLE at 0
+    commit_entry(commit_word(TABLE_ACTION, 0, 0, action[0]), ecn_entry(1'b1, 4'($urandom)));
+    write_register(ADDR_CTRL, 32'd0);
+    for (int ecn = 0; ecn < 4; ecn++)
+      repeat (2)
+        sb.directed.push_back(ecn_header(partition[0], bucket[0], way[0], action[0], 2'(ecn)));
+    run_directed();
+    if (sb.ecn_marked != marked)
+      fail("bench: a header was ECN marked with ENABLE at 0");
+    write_register(ADDR_CTRL, 32'd1);
+
+    // Random traffic over marked and unmarked entries
+    for (int r = 0; r < 2; r++)
+      commit_entry(commit_word(TABLE_ACTION, 0, 0, action[r]), ecn_entry(1'b1, 4'($urandom)));
+    sb.aim_percent = 80;
+    set_traffic(TRAFFIC_FRAMED);
+    wait_cycles(1500);
+    drain();
+  endtask
+
   task automatic run_test();
     case (test_name)
       "workload":    test_workload();
@@ -2588,6 +2705,7 @@ module daman_acl_tb;
       "enable":      test_enable();
       "registers":   test_registers();
       "random":      test_random();
+      "ecn":         test_ecn();
       default:       fail($sformatf("unknown test %s", test_name));
     endcase
   endtask
@@ -2695,6 +2813,7 @@ module daman_acl_tb;
     window_pending    = 0;
     sb.misses            = 0;
     sb.enabled_headers   = '{0, 0};
+    sb.ecn_marked        = 0;
     sb.hits              = '{0, 0, 0, 0};
     $display("test %s, seed %0d, clk period %0.3f ns, pclk phase %0.3f ns", test_name, seed, period_ns, pclk_phase_ns);
 
