diff --git a/rtl/dbf_frame_ctrl.sv b/rtl/dbf_frame_ctrl.sv
index e065dfd..087a714 100644
--- a/rtl/dbf_frame_ctrl.sv
+++ b/rtl/dbf_frame_ctrl.sv
@@ -175,6 +175,7 @@ module dbf_frame_ctrl
 
     new_flags[FLAG_CONFIG_IN_LINE] = config_in_line;
     new_flags[FLAG_DITHER_DROPPED] = dither_dropped;
+    new_flags[FLAG_START_IN_CONFIG] = in_valid & in_user[1] & in_user[0];
   end
 
   // Update the frame state
diff --git a/rtl/dbf_output.sv b/rtl/dbf_output.sv
index dd174e2..f79ece7 100644
--- a/rtl/dbf_output.sv
+++ b/rtl/dbf_output.sv
@@ -118,7 +118,7 @@ module dbf_output
     status_data = '0;
     if (status_beat[0]) begin
       status_data[15:0] = status_count;
-      status_data[23:16] = status_flags;
+      status_data[24:16] = status_flags;
     end
     if (status_beat[1]) begin
       status_data[19:0] = status_segments[0];
diff --git a/rtl/dbf_pkg.sv b/rtl/dbf_pkg.sv
index 251f348..c030b2f 100644
--- a/rtl/dbf_pkg.sv
+++ b/rtl/dbf_pkg.sv
@@ -32,7 +32,7 @@ package dbf_pkg;
   // Status packet counters
   localparam int FRAME_COUNT_BITS = 16;
   localparam int SEGMENT_COUNT_BITS = 20;
-  localparam int FLAG_BITS = 8;
+  localparam int FLAG_BITS = 9;
 
   // Error flag positions
   localparam int FLAG_SHORT_LINE = 0;
@@ -43,5 +43,6 @@ package dbf_pkg;
   localparam int FLAG_DITHER_DROPPED = 5;
   localparam int FLAG_CONFIG_IN_LINE = 6;
   localparam int FLAG_BEAT_TOO_SOON = 7;
+  localparam int FLAG_START_IN_CONFIG = 8;
 
 endpackage
