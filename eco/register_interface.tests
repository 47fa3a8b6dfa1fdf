# Testbench runs that the register interface fix adds to the design description, one a line
+test=registers
