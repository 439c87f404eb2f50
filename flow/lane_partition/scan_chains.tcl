# one lane chain on clk_rx, three core chains on clk_core
source $::env(COMMON_DIR)/scan.tcl

stitch_scan_chains clk_rx {{scan_in[0] scan_out[0]}}
stitch_scan_chains clk_core {{scan_in[1] scan_out[1]} {scan_in[2] scan_out[2]} {scan_in[3] scan_out[3]}}

foreach inst [[ord::get_db_block] getInsts] {
  set scan_data [$inst findITerm SCD]
  if {$scan_data ne "NULL" && [$scan_data getNet] eq "NULL"} {
    error "[$inst getName] is on no scan chain"
  }
}
