source flow/final.tcl

# the banks' registers beside the top's, from the banks' pins and their own insertion, and each corner's
# slack on extracted wires
source flow/tex_l1_bank_clock.tcl
check_bank_offsets [report_bank_clocks $build/final_clock.rpt [read_bank_insertion $build/bank_insertion.txt]] 0 $bank_clock_tolerance
report_corner_slacks $build/final_summary.txt
