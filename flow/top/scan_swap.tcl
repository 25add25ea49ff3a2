source flow/scan.tcl
scan_swap
