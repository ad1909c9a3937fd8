--- a/tests/cases/done_faults.sh
+++ b/tests/cases/done_faults.sh
@@ -98,15 +98,16 @@
  "    if (done_clear) begin\n      done <= 1'b0;")
 PATCH
 
-# Any write to ERRORS clears DONE
-fault any_write control_regs.sv ctrl_reset 'read of 00c is 000000[0-9a-f]{2}, model 000000[13][0-9a-f] under mask' <<'PATCH'
-("assign done_clear = write_commit && write_address == ADDRESS_ERRORS && write_data[4];",
- "assign done_clear = write_commit && write_address == ADDRESS_ERRORS;")
+# Any write to ERRORS clears DONE. Release 1.4's ctrl_reset caught it only
+# with a write that its control reset cancels, which no longer clears DONE.
+fault any_write control_regs.sv "ctrl_reset disarm_review" 'read of 00c is 000000[0-9a-f]{2}, model 000000[13][0-9a-f] under mask' <<'PATCH'
+("assign done_clear = write_commit && write_address == ADDRESS_ERRORS && write_data[4] && !reset;",
+ "assign done_clear = write_commit && write_address == ADDRESS_ERRORS && !reset;")
 PATCH
 
 # A control reset clears DONE
 fault ctrl_reset_clears control_regs.sv ctrl_reset 'read of 00c is 000000[0-9a-f]{2}, model 000000[13][0-9a-f] under mask' <<'PATCH'
-("assign done_clear = write_commit && write_address == ADDRESS_ERRORS && write_data[4];",
+("assign done_clear = write_commit && write_address == ADDRESS_ERRORS && write_data[4] && !reset;",
  "assign done_clear = reset || (write_commit && write_address == ADDRESS_ERRORS && write_data[4]);")
 PATCH
 
