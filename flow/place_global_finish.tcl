# Global placement finish

source flow/regions.tcl
source flow/waveform_compare.tcl
source flow/scan_stitch.tcl
source flow/tie_share.tcl
source flow/idcode_place.tcl
source flow/spares.tcl
