set reports_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname [file dirname $reports_dir]]
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist

proc cannot_run {message} {
  global report_name
  puts "$report_name: $message"
  puts "[string toupper $report_name] CANNOT RUN"
  exit 2
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    cannot_run "$name is not set"
  }
  return $::env($name)
}

proc input_file {name} {
  set path [setting $name]
  if {![file isfile $path] || [file size $path] == 0} {
    cannot_run "$name $path is missing or empty"
  }
  return $path
}

set mode [setting REPORT_MODE]
set corner [setting REPORT_CORNER]
if {$mode ni {func shift} || $corner ni {slow fast}} {
  cannot_run "no such mode or corner: $mode $corner"
}
if {[info exists ::env(REPORT_THREADS)]} {
  sta::set_thread_count $::env(REPORT_THREADS)
}

# libraries
# The SRAM has no -40 C view, so its -55 C view stands in at the fast corner.
set cell_views {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C}
set sram_views {slow slow_1p08V_125C fast fast_1p32V_m55C}
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/[dict get $cell_views $corner].lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram_master}_[dict get $sram_views $corner].lib

# Runs a report and returns its lines. Every line must then be matched by
# the caller, so a report whose format changes stops the script. The search
# warns about each pair of clocks without a common period, and those pairs
# are kept for the caller.
set unrelated_clocks {}
proc report_lines {args} {
  global unrelated_clocks
  sta::redirect_string_begin
  set status [catch {{*}$args} message]
  set text [sta::redirect_string_end]
  if {$status} {
    cannot_run "$args: $message"
  }
  set lines {}
  foreach line [split $text \n] {
    if {[regexp {^Warning 1010: No common period was found between clocks (\S+) and (\S+)\.$} $line -> from to]} {
      dict set unrelated_clocks [list $from $to] 1
    } elseif {[string trim $line] ne ""} {
      lappend lines [string trimright $line]
    }
  }
  return $lines
}

proc unparsed {line} {
  cannot_run "unparsed report line: $line"
}

# Every driver must have parasitics from the SPEF files read. The clock
# tree's dummy loads drive no net, so they have none to read.
proc check_annotation {files} {
  set kind ""
  set skipped 0
  set missing {}
  foreach line [report_lines report_parasitic_annotation -report_unannotated] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    } elseif {$kind ne "" && [regexp {^ (\S+)$} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$kind eq "unannotated" && [llength $pin] == 1 && [[lindex $pin 0] net] eq "NULL"} {
        incr skipped
      } else {
        lappend missing "$kind $name"
      }
    } elseif {$kind eq "partially unannotated" && [regexp {^  \S+$} $line]} {
    } else {
      unparsed $line
    }
  }
  if {[llength $missing]} {
    cannot_run "[llength $missing] drivers without parasitics after reading [join $files {, }], first [lindex $missing 0]"
  }
  puts "annotation: every driver annotated, $skipped without a net skipped"
}

proc write_report {file text} {
  set out [open $file w]
  puts -nonewline $out $text
  close $out
  puts -nonewline $text
}
