# Setup repair can isolate a non-critical load behind one more buffer on
# every pass. After the top's tree it left 45 buf_1 in series on one net into
# u_gain/total[5] (4.6 ns), which then failed setup by 1.0 ns. Runs of four
# or more such buffers, each driving only the next, are taken out again.
proc ::rebuffer_chains {} {
  return [concat {*}[::rebuffer_chain_lists]]
}

proc ::rebuffer_chain_lists {} {
  set block [ord::get_db_block]
  set next [dict create]
  set has_previous [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match *rebuffer* $name] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm X]
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    set loads [$net getITerms]
    if {[llength $loads] != 2} {
      continue
    }
    foreach load $loads {
      set other [$load getInst]
      if {$other ne $inst && [string match *rebuffer* [$other getName]]
          && [string match sg13g2_buf_* [[$other getMaster] getName]]} {
        dict set next $name [$other getName]
        dict set has_previous [$other getName] 1
      }
    }
  }
  set doomed {}
  dict for {start follower} $next {
    if {[dict exists $has_previous $start]} {
      continue
    }
    set chain [list $start]
    set name $start
    while {[dict exists $next $name]} {
      set name [dict get $next $name]
      lappend chain $name
    }
    if {[llength $chain] >= 4} {
      lappend doomed $chain
    }
  }
  return $doomed
}

proc ::remove_rebuffer_chains {} {
  set doomed [::rebuffer_chains]
  puts "buffer chains: [llength $doomed] chained rebuffers removed"
  if {[llength $doomed]} {
    remove_buffers {*}$doomed
  }
  return [llength $doomed]
}

# After global routing a chain can stand between a critical net and its
# side load, whose removal put that load back on the critical net (-2.8 ns
# in run 36). There each chain keeps its first buffer, which still isolates
# the load.
proc ::collapse_rebuffer_chains {} {
  set doomed {}
  foreach chain [::rebuffer_chain_lists] {
    lappend doomed {*}[lrange $chain 1 end]
  }
  puts "buffer chains: [llength $doomed] chained rebuffers removed, the first of each chain kept"
  if {[llength $doomed]} {
    remove_buffers {*}$doomed
  }
  return [llength $doomed]
}
