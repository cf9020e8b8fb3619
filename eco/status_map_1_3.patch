diff --git a/rtl/completion_unit.sv b/rtl/completion_unit.sv
index 29683b8..71d10d5 100644
--- a/rtl/completion_unit.sv
+++ b/rtl/completion_unit.sv
@@ -308,6 +308,8 @@ module completion_unit
         front_status <= VIRTIO_S_OK[1:0];
       end else if (code_type == 3'd0 && (code_status == 8'h01 || code_status == 8'h02)) begin
         front_status <= VIRTIO_S_UNSUPP[1:0];
+      end else if ((code_type == 3'd0 && code_status == 8'h0B) || (code_type == 3'd1 && code_status == 8'h80)) begin
+        front_status <= VIRTIO_S_UNSUPP[1:0];
       end else begin
         front_status <= VIRTIO_S_IOERR[1:0];
       end
