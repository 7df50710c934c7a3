--- a/tb/README.rst
+++ b/tb/README.rst
@@ -2,10 +2,12 @@
 =========
 
 `salzburg_de_tb` drives `salzburg_de` through its ports alone and compares
-every result beat with the reference model's vectors in `tests/cases`. A run
-is chosen with `+test=NAME`. `+period_ns=P` sets the core clock period (6.25
-by default, `pclk` is 20 ns), and `+seed=N` seeds the random stimulus. A run
-prints `BENCH PASS` as its last line, or stops at the first `BENCH FAIL`.
+every result beat with the reference model's vectors in `tests/cases`, or in
+the folder that `+cases=DIR` names (`tests/cases/eco` for the ECO revision,
+whose `ID` reads 0x5DE0_02NN). A run is chosen with `+test=NAME`.
+`+period_ns=P` sets the core clock period (6.25 by default, `pclk` is 20 ns),
+and `+seed=N` seeds the random stimulus. A run prints `BENCH PASS` as its
+last line, or stops at the first `BENCH FAIL`.
 Every run also checks the pass-through delay on random traffic, the
 AXI4-Stream rules on the result port, quiet stream outputs during a core
 reset, and the APB response outside the edge that completes an access.
@@ -37,6 +39,7 @@
 `apb`           reset values, field widths, refused accesses with no effect (also
                 right after an accepted one), RW1C bits
 `pass`          pass-through through core resets
+`damping`       `GAIN` at twice the one-pass value, every window converged
 ==============  ==============================================================
 
 Dealing turn
@@ -173,6 +176,20 @@
   both versions, so the core sees the same flag. With `test_mode` high the
   resets bypass their synchronizers and the flag can then differ, but the
   interface defines no function in test mode.
+* `lag_update`: `last_sign` or `step_flip` without its reset. `step_flip` is
+  loaded at every clock edge, and `last_sign` is read only by passes 2 to 4 of
+  a window, whose first pass has loaded it, so neither reset value reaches a
+  result.
+* `lag_update`: the `GAIN` term of the sign that feeds `step_flip` stuck at 1.
+  With `GAIN` = 0 every step is 0, and half of 0 is 0, so a flip that should
+  not occur changes nothing. `last_sign` takes the step's own sign bit and is
+  not affected.
+* `lag_update`: `last_sign` taken from step bit 18 in place of the sign bit
+  19 (a mutant written by hand and run at four engines, which no run kills).
+  The step is bits 31 to 12 of the product of `GAIN` and the phase, and every
+  case programs a `GAIN` of 0x400 or less, so the step stays under 2^13 in
+  size and bits 13 to 19 all equal its sign. Only a `GAIN` of 0x8000 or more
+  with a phase near half a turn tells the two apart; no case has one.
 
 `make mutant-proofs` proves that the `control_registers` and `sync_cell`
 changes above alter no output of the smallest module that holds them, from a
--- a/tb/salzburg_de_tb.sv
+++ b/tb/salzburg_de_tb.sv
@@ -623,8 +623,8 @@
     task automatic read_identity();
         logic [31:0] value;
         read_register(ID_ADDRESS, value);
-        if (value[31:8] !== 24'h5DE001)
-            fail($sformatf("ID reads %08h, expected 5de001NN", value));
+        if (value[31:8] !== 24'h5DE002)
+            fail($sformatf("ID reads %08h, expected 5de002NN", value));
         if (engines == 0) begin
             identity = value;
             engines = value[7:0];
@@ -976,6 +976,28 @@
         expect_status(32'h0, "after the faint case");
     endtask
 
+    // twice the one-pass gain, so that only the damping brings each window to convergence
+    task automatic run_damping();
+        int third;
+        load_tap_file();
+        prepare("damping");
+        third = 0;
+        for (int result = 0; result < case_result_count; result++) begin
+            if (!case_results[result][22])
+                fail($sformatf("the damping case expects an open window, %s", describe(case_results[result])));
+            if (case_results[result][21:19] == 3'd3)
+                third++;
+        end
+        $display("damping: %0d of %0d windows converge in their third pass", third, case_result_count);
+        if (third == 0)
+            fail("no window of the damping case converges after a halved step");
+        stream_case(0, 0);
+        wait_source(20000);
+        wait_all_results(20000);
+        expect_status(32'h0, "after the damping case");
+        expect_lines(0, case_result_count / 8, "after the damping case");
+    endtask
+
     // abandons an APB write when preset_n falls offset_ns into its access phase, then reads ID at once after
     task automatic apb_reset_during_access(input real offset_ns);
         logic [31:0] value;
@@ -997,7 +1019,7 @@
         #3.0;
         preset_n = 1'b1;
         apb_transfer(1'b0, ID_ADDRESS, 32'h0, 1'b1, value, error, ended);
-        if (error || value[31:8] !== 24'h5DE001)
+        if (error || value[31:8] !== 24'h5DE002)
             fail($sformatf("ID read in the first pclk cycle after preset_n gave %08h, apb_slverr %b", value, error));
         read_register(TAP_ADDR_ADDRESS, value);
         if (value !== previous && value !== 32'h0000_0215)
@@ -1901,6 +1923,7 @@
             "bist": watchdog_us = 2000.0;
             "apb": watchdog_us = 100.0;
             "pass": watchdog_us = 50.0;
+            "damping": watchdog_us = 100.0;
             default: watchdog_us = 10.0;
         endcase
         $timeformat(-9, 2, " ns", 12);
@@ -1920,6 +1943,7 @@
             "bist": run_bist();
             "apb": run_apb();
             "pass": run_pass();
+            "damping": run_damping();
             default: fail($sformatf("no test named %s", test_name));
         endcase
         if (received_total != expected_total)
