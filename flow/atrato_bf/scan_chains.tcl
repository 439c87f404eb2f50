# one clk_reg chain and three core chains of the top's own flops; chains 0
# to 15 pass straight through the partitions
source $::env(COMMON_DIR)/scan.tcl

stitch_scan_chains clk_reg {{scan_in[16] scan_out[16]}}
stitch_scan_chains clk_core {{scan_in[17] scan_out[17]} {scan_in[18] scan_out[18]} {scan_in[19] scan_out[19]}}

foreach inst [[ord::get_db_block] getInsts] {
  set scan_data [$inst findITerm SCD]
  if {$scan_data ne "NULL" && [$scan_data getNet] eq "NULL"} {
    error "[$inst getName] is on no scan chain"
  }
}
