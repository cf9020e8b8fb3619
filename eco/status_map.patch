diff --git a/rtl/completion_unit.sv b/rtl/completion_unit.sv
index 2b664be..29683b8 100644
--- a/rtl/completion_unit.sv
+++ b/rtl/completion_unit.sv
@@ -306,7 +306,7 @@ module completion_unit
         front_status <= VIRTIO_S_IOERR[1:0];
       end else if (code_type == 3'd0 && code_status == 8'h00) begin
         front_status <= VIRTIO_S_OK[1:0];
-      end else if (code_type == 3'd0 && code_status == 8'h01) begin
+      end else if (code_type == 3'd0 && (code_status == 8'h01 || code_status == 8'h02)) begin
         front_status <= VIRTIO_S_UNSUPP[1:0];
       end else begin
         front_status <= VIRTIO_S_IOERR[1:0];
