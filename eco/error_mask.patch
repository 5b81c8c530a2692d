diff --git a/model/test_wab_model.py b/model/test_wab_model.py
index f04f400..c6e711f 100644
--- a/model/test_wab_model.py
+++ b/model/test_wab_model.py
@@ -7,8 +7,8 @@ import unittest
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 import credit_model  # noqa: E402
-from wab_model import (KIND_CLOSE, KIND_CONFIG, KIND_REDO, KIND_UNDO, REG_ERROR_CLEAR, REG_HASH_SEED,  # noqa: E402
-                       WabModel, bank_of, epoch_newer, set_of)
+from wab_model import (KIND_CLOSE, KIND_CONFIG, KIND_REDO, KIND_UNDO, REG_ERROR_CLEAR, REG_ERROR_MASK,  # noqa: E402
+                       REG_HASH_SEED, WabModel, bank_of, epoch_newer, set_of)
 
 
 def line_addr(line):
@@ -97,6 +97,59 @@ class ConfigTest(unittest.TestCase):
         self.assertEqual(model.errors, 0b0100)
 
 
+class MaskTest(unittest.TestCase):
+    def config(self, model, register, value):
+        model.write(KIND_CONFIG, line_addr(register), 0, value)
+
+    def test_register_2_is_no_error(self):
+        model = WabModel()
+        self.config(model, REG_ERROR_MASK, 0x0)
+        self.assertEqual(model.errors, 0)
+        self.config(model, 3, 0)
+        self.assertEqual(model.errors, 0b0100)
+
+    def offend_all(self, model):
+        model.write(KIND_REDO, line_addr(2), 0x00FF)
+        self.config(model, REG_HASH_SEED, 0x1)
+        self.config(model, 7, 0)
+        model.write(KIND_CLOSE, 0, 0x0101)
+
+    def test_each_bit_masked_and_unmasked(self):
+        for bit in range(4):
+            model = WabModel()
+            model.write(KIND_REDO, line_addr(1), 0x0100)
+            self.config(model, REG_ERROR_MASK, 1 << bit)
+            self.offend_all(model)
+            self.assertEqual((model.errors, model.seed), (0xF & ~(1 << bit), 0))
+            self.config(model, REG_ERROR_CLEAR, 0xF)
+            self.config(model, REG_ERROR_MASK, 0x0)
+            self.offend_all(model)
+            self.assertEqual((model.errors, model.seed), (0xF, 0))
+
+    def test_set_bit_stays_until_clear(self):
+        model = WabModel()
+        model.write(KIND_CLOSE, 0, 0x0001)
+        self.config(model, REG_ERROR_MASK, 0xF)
+        self.assertEqual(model.errors, 0b1000)
+        self.config(model, REG_ERROR_CLEAR, 0x8)
+        model.write(KIND_CLOSE, 0, 0x0001)
+        self.assertEqual(model.errors, 0)
+
+    def test_masked_drop_still_drops(self):
+        model = WabModel()
+        model.write(KIND_REDO, line_addr(1), 0x0100)
+        self.config(model, REG_ERROR_MASK, 0x1)
+        self.assertIsNone(model.write(KIND_REDO, line_addr(1), 0x0050))
+        self.assertEqual((len(model.records), model.errors), (1, 0))
+
+    def test_reset_clears_the_mask(self):
+        model = WabModel()
+        self.config(model, REG_ERROR_MASK, 0xF)
+        model.reset()
+        model.write(KIND_CLOSE, 0, 0x0001)
+        self.assertEqual(model.errors, 0b1000)
+
+
 class MediaTest(unittest.TestCase):
     def test_epoch_order_and_line_order(self):
         model = WabModel()
diff --git a/model/wab_model.py b/model/wab_model.py
index 3a123d8..8bfce44 100644
--- a/model/wab_model.py
+++ b/model/wab_model.py
@@ -14,6 +14,7 @@ KIND_CLOSE = 3
 
 REG_HASH_SEED = 0
 REG_ERROR_CLEAR = 1
+REG_ERROR_MASK = 2
 
 ERR_STALE_EPOCH = 0
 ERR_SEED_BUSY = 1
@@ -68,6 +69,7 @@ class WabModel:
         self.closed = False
         self.seed = 0
         self.errors = 0
+        self.error_mask = 0
         self.next_serial = 0
 
     # write channel
@@ -87,10 +89,10 @@ class WabModel:
                 self.closed = True
                 self.epochs[-1].closed = True
             else:
-                self.errors |= 1 << ERR_BAD_CLOSE
+                self._set_error(ERR_BAD_CLOSE)
             return None
         if not self._take_epoch(epoch):
-            self.errors |= 1 << ERR_STALE_EPOCH
+            self._set_error(ERR_STALE_EPOCH)
             return None
         record = Record(self.next_serial, addr >> 6, epoch, len(self.epochs) - 1, kind == KIND_UNDO)
         self.next_serial += 1
@@ -109,16 +111,23 @@ class WabModel:
         self.closed = False
         return True
 
+    def _set_error(self, bit):
+        """A masked event leaves the bit as it is, set or clear."""
+        if not self.error_mask >> bit & 1:
+            self.errors |= 1 << bit
+
     def _config(self, register, value):
         if register == REG_HASH_SEED:
             if self.pending_records():
-                self.errors |= 1 << ERR_SEED_BUSY
+                self._set_error(ERR_SEED_BUSY)
             else:
                 self.seed = value & 0xFFFF
         elif register == REG_ERROR_CLEAR:
             self.errors &= ~value & 0xF
+        elif register == REG_ERROR_MASK:
+            self.error_mask = value & 0xF
         else:
-            self.errors |= 1 << ERR_CONFIG_REG
+            self._set_error(ERR_CONFIG_REG)
 
     # media
     def pending_records(self):
diff --git a/rtl/wab_pkg.sv b/rtl/wab_pkg.sv
index c588731..509a0ec 100644
--- a/rtl/wab_pkg.sv
+++ b/rtl/wab_pkg.sv
@@ -39,6 +39,7 @@ package wab_pkg;
   // config register numbers, host_wr_addr[13:6]
   localparam logic [7:0] CFG_HASH_SEED = 8'd0;
   localparam logic [7:0] CFG_ERROR_CLEAR = 8'd1;
+  localparam logic [7:0] CFG_ERROR_MASK = 8'd2;
 
   // stat_error bits
   localparam int ERR_STALE_EPOCH = 0;
diff --git a/rtl/wab_top_config.sv b/rtl/wab_top_config.sv
index e6e6d50..004bb07 100644
--- a/rtl/wab_top_config.sv
+++ b/rtl/wab_top_config.sv
@@ -77,13 +77,15 @@ module wab_top_config
   // register decode
   logic seed_write;
   logic error_clear;
+  logic mask_write;
   logic err_seed_busy;
   logic err_config_register;
 
   assign seed_write = cfg_valid && (cfg_register == CFG_HASH_SEED);
   assign error_clear = cfg_valid && (cfg_register == CFG_ERROR_CLEAR);
+  assign mask_write = cfg_valid && (cfg_register == CFG_ERROR_MASK);
   assign err_seed_busy = seed_write && !empty;
-  assign err_config_register = cfg_valid && !seed_write && !error_clear;
+  assign err_config_register = cfg_valid && !seed_write && !error_clear && !mask_write;
 
   // hash seed
   logic [SEED_W-1:0] seed_q;
@@ -98,6 +100,19 @@ module wab_top_config
 
   assign seed = seed_q;
 
+  // error mask
+  // The mask loads at the edge that ends the packet's decode, in time for the
+  // events of the next accepted transfer.
+  logic [3:0] mask_q;
+
+  always_ff @(posedge clk) begin
+    if (!rst_q) begin
+      mask_q <= '0;
+    end else if (mask_write) begin
+      mask_q <= cfg_value[3:0];
+    end
+  end
+
   // sticky errors, a set wins over a clear
   logic [3:0] error_q;
   logic [3:0] error_set;
@@ -105,10 +120,10 @@ module wab_top_config
 
   always_comb begin
     error_set = '0;
-    error_set[ERR_STALE_EPOCH] = err_stale_epoch;
-    error_set[ERR_SEED_BUSY] = err_seed_busy;
-    error_set[ERR_CONFIG_REG] = err_config_register;
-    error_set[ERR_BAD_CLOSE] = err_bad_close;
+    error_set[ERR_STALE_EPOCH] = err_stale_epoch && !mask_q[ERR_STALE_EPOCH];
+    error_set[ERR_SEED_BUSY] = err_seed_busy && !mask_q[ERR_SEED_BUSY];
+    error_set[ERR_CONFIG_REG] = err_config_register && !mask_q[ERR_CONFIG_REG];
+    error_set[ERR_BAD_CLOSE] = err_bad_close && !mask_q[ERR_BAD_CLOSE];
   end
 
   assign error_keep = error_clear ? ~cfg_value[3:0] : 4'hf;
diff --git a/tb/wab_tb.sv b/tb/wab_tb.sv
index 1183d68..610e148 100644
--- a/tb/wab_tb.sv
+++ b/tb/wab_tb.sv
@@ -10,6 +10,7 @@ module wab_tb;
   localparam logic [1:0] CLOSE = 2'd3;
   localparam logic [7:0] REG_HASH_SEED = 8'd0;
   localparam logic [7:0] REG_ERROR_CLEAR = 8'd1;
+  localparam logic [7:0] REG_ERROR_MASK = 8'd2;
   localparam int READ_LIMIT = 8;
   localparam int DURABLE_LAG = 4;
   localparam int ERROR_SET_LATENCY = 2;
@@ -245,6 +246,17 @@ module wab_tb;
   logic [3:0] error_model = '0;
   longint error_settle [4];
 
+  // error mask, and how close the offending transfers came to the mask packets
+  logic [3:0] mask_model = '0;
+  longint last_offence_cycle = -10;
+  longint last_mask_cycle = -10;
+  int mask_packets = 0;
+  int masked_events = 0;
+  int offences_before_mask = 0;
+  int offences_after_mask = 0;
+  bit first_write_after_reset = 1'b0;
+  int masks_first_after_reset = 0;
+
   // figures
   int hit_latency = -1;
   int miss_latency = -1;
@@ -328,7 +340,16 @@ module wab_tb;
   end
 
   // model updates
+  // A masked event leaves its bit as it is, set or clear.
   function automatic void set_error(int bit_index);
+    if (cycle == last_mask_cycle + 1) begin
+      offences_after_mask++;
+    end
+    last_offence_cycle = cycle;
+    if (mask_model[bit_index]) begin
+      masked_events++;
+      return;
+    end
     if (!error_model[bit_index]) begin
       error_settle[bit_index] = cycle + longint'(ERROR_SET_LATENCY);
     end
@@ -396,6 +417,8 @@ module wab_tb;
     durable_shown = -1;
     durable_matched = 1'b1;
     error_model = '0;
+    mask_model = '0;
+    first_write_after_reset = 1'b1;
     bench_seed = '0;
     seed_open = 1'b0;
     media_waiting = 1'b0;
@@ -464,6 +487,8 @@ module wab_tb;
               bench_seed = host_wr_data[15:0];
             end else if (error_model[1]) begin
               fail("HASH_SEED packet with an open outcome while stat_error[1] is already set");
+            end else if (mask_model[1]) begin
+              fail("HASH_SEED packet with an open outcome while stat_error[1] is masked");
             end else begin
               seed_open = 1'b1;
               seed_offered = host_wr_data[15:0];
@@ -473,6 +498,17 @@ module wab_tb;
             end
           end
           REG_ERROR_CLEAR: clear_errors(host_wr_data[3:0]);
+          REG_ERROR_MASK: begin
+            if (cycle == last_offence_cycle + 1) begin
+              offences_before_mask++;
+            end
+            if (first_write_after_reset) begin
+              masks_first_after_reset++;
+            end
+            last_mask_cycle = cycle;
+            mask_packets++;
+            mask_model = host_wr_data[3:0];
+          end
           default: set_error(2);
         endcase
       end
@@ -486,6 +522,7 @@ module wab_tb;
         end
       end
     endcase
+    first_write_after_reset = 1'b0;
   endfunction
 
   function automatic void accept_read();
@@ -1252,6 +1289,87 @@ module wab_tb;
     drain(6000);
   endtask
 
+  // One transfer that offends against the given stat_error bit. A HASH_SEED packet is
+  // refused only while records wait for media, so bit 1 needs media held and a record buffered.
+  task automatic offend(int bit_index);
+    case (bit_index)
+      0: begin
+        if (!have_epoch) begin
+          fail("stale record asked for with no epoch open");
+        end
+        push_write(REDO, line_in(int'(random_below(4)), 63, 700), cur_epoch - 16'h0100);
+        drops_expected++;
+      end
+      1: begin
+        if (media_mode != MEDIA_OFF || pending_records == 0) begin
+          fail("HASH_SEED packet asked for while it could be applied");
+        end
+        push_config(REG_HASH_SEED, {48'h0, 16'(random_next())});
+      end
+      2: push_config(8'(3 + random_below(253)), {32'(random_next()), 32'(random_next())});
+      default: push_write(CLOSE, 40'h0, have_epoch ? cur_epoch - 16'h0200 : 16'(random_next()));
+    endcase
+  endtask
+
+  // Media is held for a few transfers of the test's own while reads go on. Generated writes
+  // pause first, since with media held a record that takes the last credit would stop the
+  // channel for good. The offending transfers take none, and one record in the generator's
+  // epoch keeps the buffer from being empty.
+  task automatic wait_offence_window();
+    int waited;
+    auto_writes = 1'b0;
+    wait_writes(200);
+    waited = 0;
+    while (host_wr_ready !== 1'b1 && waited < 1000) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (waited >= 1000) begin
+      fail("write channel not ready for the offending transfers");
+    end
+    media_mode = MEDIA_OFF;
+    if (!have_epoch || pending_records == 0) begin
+      push_write(REDO, line_in(0, 62, 701), gen_epoch);
+      wait_writes(100);
+    end
+  endtask
+
+  // A mask packet in traffic with offending transfers right before and after it
+  task automatic mask_in_traffic(logic [3:0] mask, bit with_clear);
+    int saved_mode;
+    bit saved_writes;
+    saved_mode = media_mode;
+    saved_writes = auto_writes;
+    wait_offence_window();
+    if (with_clear) begin
+      push_config(REG_ERROR_CLEAR, {60'h0, 4'(random_next())});
+    end
+    offend(int'(random_below(4)));
+    push_config(REG_ERROR_MASK, {60'(random_next()), mask});
+    offend(int'(random_below(4)));
+    offend(int'(random_below(4)));
+    wait_writes(200);
+    media_mode = saved_mode;
+    auto_writes = saved_writes;
+  endtask
+
+  // Every kind of offence once, in random order, in traffic
+  task automatic offend_all_in_traffic();
+    int saved_mode;
+    bit saved_writes;
+    int order [4] = '{0, 1, 2, 3};
+    saved_mode = media_mode;
+    saved_writes = auto_writes;
+    wait_offence_window();
+    order.shuffle();
+    foreach (order[i]) begin
+      offend(order[i]);
+    end
+    wait_writes(200);
+    media_mode = saved_mode;
+    auto_writes = saved_writes;
+  endtask
+
   // resets at the minimum length in mid-traffic
   task automatic test_reset();
     int unsigned first_epochs [3] = '{32'h9000, 32'hffff, 32'h0000};
@@ -1273,6 +1391,9 @@ module wab_tb;
         cycles(30);
         push_write(REDO, 40'h1, gen_epoch - 16'h0100);
       end
+      // a mask that the reset must clear
+      cycles(20);
+      mask_in_traffic(4'(1 + random_below(15)), round != 0);
       cycles(100 + int'(random_below(300)));
       if (round == 3) begin
         // reset with the buffer full and media stalled
@@ -1291,6 +1412,12 @@ module wab_tb;
             gen_count = 0;
             epoch_length = round == 1 ? 2 : 8;
           end
+          // a mask packet as the first write after reset, offences right behind it
+          if (round == 0 || round == 2) begin
+            push_config(REG_ERROR_MASK, round == 0 ? 64'hc : 64'h4);
+            offend(2);
+            offend(3);
+          end
         end
       join
       if (round == 4) begin
@@ -1308,12 +1435,19 @@ module wab_tb;
         auto_writes = 1'b1;
         auto_reads = 1'b1;
       end
+      // with the mask back at 0, or as the first packet left it
+      cycles(20);
+      offend_all_in_traffic();
     end
     cycles(300);
     drain(4000);
     if (resets_done < 7) begin
       fail($sformatf("only %0d resets completed", resets_done));
     end
+    $display("FIGURE mask_first_after_reset %0d", masks_first_after_reset);
+    if (masks_first_after_reset != 2) begin
+      fail($sformatf("%0d mask packets taken as the first write after a reset, expected 2", masks_first_after_reset));
+    end
   endtask
 
   // protocol errors and config registers
@@ -1475,6 +1609,139 @@ module wab_tb;
       expect_errors(4'b0000, "after the epoch age compare");
       drain(2000);
     end
+
+    test_mask_cases();
+    test_mask_traffic();
+  endtask
+
+  // Error mask of each bit alone, with offences, clears and second mask packets right before
+  // and after the mask packet. Media is held, so the one buffered record keeps every
+  // HASH_SEED packet refused.
+  task automatic test_mask_cases();
+    traffic_defaults();
+    media_mode = MEDIA_OFF;
+    push_write(REDO, line_in(0, 62, 700), cur_epoch + 16'h0010);
+    wait_writes(100);
+    expect_errors(4'b0000, "before the mask cases");
+
+    // register 2 sets no error, register 3 still does
+    push_config(REG_ERROR_MASK, 64'h0);
+    wait_writes(100);
+    expect_errors(4'b0000, "packet to ERROR_MASK");
+    push_config(8'd3, 64'h0);
+    wait_writes(100);
+    expect_errors(4'b0100, "packet to register 3");
+    push_config(REG_ERROR_CLEAR, 64'h4);
+    wait_writes(100);
+
+    for (int b = 0; b < 4; b++) begin
+      logic [3:0] one;
+      one = 4'(1 << b);
+
+      // masked, with value bits above [3:0] set at random
+      push_config(REG_ERROR_MASK, {60'(random_next()), one});
+      for (int k = 0; k < 4; k++) begin
+        offend((b + k) % 4);
+      end
+      wait_writes(100);
+      expect_errors(~one, $sformatf("bit %0d masked", b));
+
+      // unmasked again
+      push_config(REG_ERROR_CLEAR, 64'hf);
+      push_config(REG_ERROR_MASK, 64'h0);
+      offend(b);
+      wait_writes(100);
+      expect_errors(one, $sformatf("bit %0d unmasked", b));
+
+      // set just before the mask packet, masked just after it
+      push_config(REG_ERROR_CLEAR, 64'hf);
+      offend(b);
+      push_config(REG_ERROR_MASK, {60'h0, one});
+      offend(b);
+      wait_writes(100);
+      expect_errors(one, $sformatf("bit %0d set just before its mask", b));
+
+      // cleared just after the mask packet
+      push_config(REG_ERROR_MASK, {60'h0, one});
+      push_config(REG_ERROR_CLEAR, {60'h0, one});
+      offend(b);
+      wait_writes(100);
+      expect_errors(4'b0000, $sformatf("bit %0d cleared after its mask", b));
+
+      // cleared just before the mask packet
+      push_config(REG_ERROR_MASK, 64'h0);
+      offend(b);
+      wait_writes(100);
+      expect_errors(one, $sformatf("bit %0d set with the mask cleared", b));
+      push_config(REG_ERROR_CLEAR, {60'h0, one});
+      push_config(REG_ERROR_MASK, {60'h0, one});
+      offend(b);
+      wait_writes(100);
+      expect_errors(4'b0000, $sformatf("bit %0d cleared before its mask", b));
+
+      // a second mask packet right behind the first
+      push_config(REG_ERROR_MASK, {60'h0, one});
+      push_config(REG_ERROR_MASK, 64'h0);
+      offend(b);
+      wait_writes(100);
+      expect_errors(one, $sformatf("bit %0d unmasked by a second packet", b));
+      push_config(REG_ERROR_CLEAR, 64'hf);
+      push_config(REG_ERROR_MASK, 64'h0);
+      push_config(REG_ERROR_MASK, {60'h0, one});
+      offend(b);
+      wait_writes(100);
+      expect_errors(4'b0000, $sformatf("bit %0d masked by a second packet", b));
+    end
+
+    // all four bits
+    push_config(REG_ERROR_MASK, 64'hf);
+    for (int k = 0; k < 4; k++) begin
+      offend(k);
+    end
+    wait_writes(100);
+    expect_errors(4'b0000, "every bit masked");
+    push_config(REG_ERROR_MASK, 64'h0);
+    for (int k = 0; k < 4; k++) begin
+      offend(3 - k);
+    end
+    wait_writes(100);
+    expect_errors(4'b1111, "every bit unmasked");
+    push_config(REG_ERROR_CLEAR, 64'hf);
+    wait_writes(100);
+    expect_errors(4'b0000, "after the mask cases");
+    drain(2000);
+  endtask
+
+  // Mask packets in random traffic, each with offending transfers right before and after it
+  task automatic test_mask_traffic();
+    traffic_defaults();
+    pool_random(256, 1024);
+    undo_percent = 20;
+    epoch_length = 12;
+    close_percent = 30;
+    read_load = 60;
+    gen_epoch = cur_epoch + 16'h0100;
+    media_mode = MEDIA_RANDOM;
+    media_percent = 60;
+    auto_writes = 1'b1;
+    auto_reads = 1'b1;
+    cycles(100);
+    for (int round = 0; round < 24; round++) begin
+      mask_in_traffic(4'(random_next()), round % 3 != 2);
+      cycles(10 + int'(random_below(40)));
+    end
+    push_config(REG_ERROR_MASK, 64'h0);
+    push_config(REG_ERROR_CLEAR, 64'hf);
+    drain(3000);
+    expect_errors(4'b0000, "after the mask in traffic");
+    $display("FIGURE mask_packets %0d", mask_packets);
+    $display("FIGURE mask_masked_events %0d", masked_events);
+    $display("FIGURE mask_offences_before %0d", offences_before_mask);
+    $display("FIGURE mask_offences_after %0d", offences_after_mask);
+    if (offences_before_mask < 16 || offences_after_mask < 16) begin
+      fail($sformatf("only %0d offences right before and %0d right after a mask packet", offences_before_mask,
+                     offences_after_mask));
+    end
   endtask
 
   // epochs, wrap and the durable epoch
