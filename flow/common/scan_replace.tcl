# Every flop becomes its mux-D scan twin here, because scan_replace crashes
# on IHP once the power grid exists. The scan enable is wired now and the
# scan inputs are stitched by location after global placement.
scan_replace

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set count 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable ne "NULL" && [$enable getNet] eq "NULL"} {
    $enable connect $scan_enable
    incr count
  }
}
puts "scan flops: $count"
