source flow/final.tcl

# the banks' registers beside the top's, from the banks' pins and their own insertion, and each corner's
# slack on extracted wires
source flow/tex_l1_bank_clock.tcl
report_bank_clocks $build/final_clock.rpt [read_bank_insertion $build/bank_insertion.txt]
report_corner_slacks $build/final_summary.txt
