rtl/mitosis_pkg.sv
-y rtl
-y tb/models
+libext+.sv
tb/mitosis_hdr_tb.sv
