# After global placement: read-data registers to their pins, spare cells, then scan stitching by location
source $::env(JALORI_ROOT)/flow/read_registers.tcl
source $::env(JALORI_ROOT)/flow/spares.tcl
source $::env(JALORI_ROOT)/flow/scan_stitch.tcl
