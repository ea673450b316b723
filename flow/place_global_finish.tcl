# Global placement finish

source flow/regions.tcl
source flow/scan_stitch.tcl
