--- a/rtl/lag_update.v
+++ b/rtl/lag_update.v
@@ -38,12 +38,17 @@
     // step
     wire [16:0] phase_size = phase[15] ? 17'd0 - {phase[15], phase} : {1'b0, phase};
 
+    // the step's sign without waiting for the product: the shift keeps the product's sign
+    wire step_sign = phase[15] && (gain != 16'd0);
+
     reg               step_valid;
     reg signed [19:0] step;
     reg [2:0]         step_pass;
     reg               step_low;
     reg               step_within;
     reg [14:0]        step_limit;
+    reg               step_flip;
+    reg               last_sign;
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -53,6 +58,7 @@
             step_low <= 1'b0;
             step_within <= 1'b0;
             step_limit <= 15'd0;
+            step_flip <= 1'b0;
         end else begin
             step_valid <= in_valid && !flush;
             step <= product[31:12];
@@ -60,12 +66,22 @@
             step_low <= low;
             step_within <= phase_size < {1'b0, threshold};
             step_limit <= limit;
+            step_flip <= (pass != 3'd1) && (step_sign != last_sign);
         end
     end
 
-    // lag minus step
+    // sign of the last step taken
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n)
+            last_sign <= 1'b0;
+        else if (step_valid)
+            last_sign <= step[19];
+    end
+
+    // lag minus step, halved on a sign flip
+    wire signed [19:0] step_used = step_flip ? (step >>> 1) : step;
     wire signed [20:0] lag_wide = {{5{lag[15]}}, lag};
-    wire signed [20:0] step_wide = {step[19], step};
+    wire signed [20:0] step_wide = {step_used[19], step_used};
 
     reg               moved_valid;
     reg signed [20:0] moved;
--- a/rtl/control_registers.v
+++ b/rtl/control_registers.v
@@ -40,7 +40,7 @@
     localparam ANSWER = 3'd5;
 
     localparam [7:0] ENGINE_COUNT = ENGINES;
-    localparam [31:0] IDENTITY = {16'h5DE0, 8'h01, ENGINE_COUNT};
+    localparam [31:0] IDENTITY = {16'h5DE0, 8'h02, ENGINE_COUNT};
 
     localparam [9:0] WORD_ID = 10'd0;
     localparam [9:0] WORD_STATUS = 10'd1;
