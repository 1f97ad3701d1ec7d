--- a/rtl/bnd_parser.sv
+++ b/rtl/bnd_parser.sv
@@ -86,7 +86,8 @@
   assign descriptor_write = valid && channel_known && packet_type == TYPE_DESCRIPTOR && tag_matches;
   assign interval_settings_valid = valid && channel_known && packet_type == TYPE_INTERVAL;
   assign frame_settings_valid = valid && channel_known && packet_type == TYPE_FRAME;
-  assign request_valid = valid && channel_known && packet_type == TYPE_READ;
+  // From release 1.6 a read request for a channel above 23 is refused and still answered, as what 3.
+  assign request_valid = valid && packet_type == TYPE_READ;
 
   // FIELDS
   assign descriptor_channel = channel;
@@ -110,7 +111,7 @@
   assign ms_threshold = packet_data[44:21];
   assign ms_hits = packet_data[20:13];
 
-  assign request_what = packet_data[61:60];
+  assign request_what = channel_known ? packet_data[61:60] : 2'd3;
   assign request_channel = channel;
   assign request_minislot = packet_data[54:49];
   assign request_selector = packet_data[48:47];
