diff --git a/model/dpc_model.sv b/model/dpc_model.sv
index 6addf1d..f09daca 100644
--- a/model/dpc_model.sv
+++ b/model/dpc_model.sv
@@ -308,6 +308,8 @@ package dpc_model_pkg;
     bit ever_contained = 0;
     bit stale = 0;
     bit must_abort = 0;
+    int order = 0;
+    longint t_end = 0;
   endclass
 
   // one TLP accepted on w_in, in buffer order
@@ -428,6 +430,9 @@ package dpc_model_pkg;
     bit read_gen_known;
     bit host_gen;
     bit host_gen_known;
+    int host_accepted;
+    host_rec host_last_taken;
+    host_rec host_index_taker[int];
 
     // RAS pulses
     pulse_exp pulses[$];
@@ -520,6 +525,9 @@ package dpc_model_pkg;
       hosts.delete();
       host_by_index.delete();
       host_index_gen.delete();
+      host_accepted = 0;
+      host_last_taken = null;
+      host_index_taker.delete();
       pulses.delete();
       pulse_times.delete();
       pulse_severities.delete();
@@ -880,11 +888,20 @@ package dpc_model_pkg;
       host_completions.push_back(obs);
       if (item.host_last) begin
         rec.answer = 1;
+        rec.t_end = now;
         rec.last_pending = 0;
         count_host_answers++;
+        host_entry_freed(rec);
       end
     endfunction
 
+    // Every free toggles the entry's generation, by the last completion as well as by an abort.
+    function void host_entry_freed(host_rec rec);
+      int index = int'(rec.dut_tag[5:0]);
+      if (rec.dut_tag_valid && host_by_index.exists(index) && host_by_index[index] == rec)
+        host_index_gen[index] = ~rec.dut_tag[6];
+    endfunction
+
     // ------------------------------------------------------------------
     // e_cpl: a fabric completion or host posted write was accepted
     function void ecpl_accept(dpc_tlp tlp);
@@ -966,6 +983,8 @@ package dpc_model_pkg;
       rec.ever_contained = pstate[tlp.port] != PORT_IDLE;
       rec.stale = 0;
       rec.must_abort = 0;
+      rec.order = host_accepted;
+      host_accepted++;
       hosts[id] = rec;
       item.kind = 2;
       item.tlp = tlp;
@@ -1047,8 +1066,49 @@ package dpc_model_pkg;
       end
     endfunction
 
+    // The host table hands out the first entry above the last one that is free when that one is
+    // taken, wrapping at 63, and entry 0 first after a core reset. An entry counts as free here
+    // only when its request was ended on e_req or e_scpl before the previous request was accepted,
+    // so lookup and abort latency cannot fail the check. While a request that w_out never showed
+    // may still hold an entry, the check is left out.
+    function void check_host_order(host_rec rec, int index);
+      int last = 63;
+      longint taken_after = 0;
+      int first_free = -1;
+      if (host_last_taken != null) begin
+        if (rec.order != host_last_taken.order + 1) return;
+        last = int'(host_last_taken.dut_tag[5:0]);
+        taken_after = host_last_taken.t_accept;
+      end else if (rec.order != 0) begin
+        return;
+      end
+      foreach (hosts[id]) begin
+        host_rec other = hosts[id];
+        if (other.order < rec.order && !other.dut_tag_valid && (other.answer == 0 || other.t_end >= taken_after))
+          return;
+      end
+      for (int step = 1; step < 64 && first_free < 0; step++) begin
+        int entry = (last + step) % 64;
+        if (!host_index_taker.exists(entry)) first_free = step;
+        else if (host_index_taker[entry].answer != 0 && host_index_taker[entry].t_end < taken_after) first_free = step;
+      end
+      if (first_free < 0) return;
+      check_count++;
+      if ((index - last + 63) % 64 + 1 > first_free) begin
+        if (first_free == 1)
+          bench_fail($sformatf("w_out: host entry %0d handed out after entry %0d, expected entry %0d", index, last,
+                               (last + 1) % 64));
+        else
+          bench_fail($sformatf("w_out: host entry %0d handed out after entry %0d, expected one of entries %0d to %0d",
+                               index, last, (last + 1) % 64, (last + first_free) % 64));
+      end
+    endfunction
+
     function void host_forwarded(host_rec rec, bit [7:0] tag);
       int index = int'(tag[5:0]);
+      check_host_order(rec, index);
+      host_last_taken = rec;
+      host_index_taker[index] = rec;
       if (!host_gen_known) begin
         host_gen = tag[7];
         host_gen_known = 1;
@@ -1059,7 +1119,9 @@ package dpc_model_pkg;
         host_rec old = host_by_index[index];
         if (old.answer == 0) begin
           if (old.last_pending) begin
+            // freed at its lookup while its last completion still waits for e_req
             old.stale = 1;
+            host_entry_freed(old);
           end else if (old.ever_contained || now >= old.t_accept + 2 * old.timeout_cycles - 8) begin
             old.must_abort = 1;
             old.stale = 1;
@@ -1132,12 +1194,11 @@ package dpc_model_pkg;
         bench_fail($sformatf("e_scpl: abort for host tag %03h on port %0d, which was neither contained nor timed out",
                              tag, rec.port));
       rec.answer = 2;
+      rec.t_end = now;
       bench_note($sformatf("host %0d port %0d tag %03h aborted", rec.id, rec.port, rec.host_tag));
       count_host_answers++;
       if (rec.dut_tag_valid) begin
-        int index = int'(rec.dut_tag[5:0]);
-        if (host_by_index.exists(index) && host_by_index[index] == rec)
-          host_index_gen[index] = ~rec.dut_tag[6];
+        host_entry_freed(rec);
       end else begin
         // a request held back from w_out used an entry we never saw, so forget the free ones
         int free_indices[$];
