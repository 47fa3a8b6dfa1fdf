# Testbench runs that the register interface fix adds to the design description, one a line
+test=queued_snapshot
+test=reports_count
+test=busy_five
+test=apb_reset_status
