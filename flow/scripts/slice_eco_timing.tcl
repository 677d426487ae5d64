set platform_dir $::env(PLATFORM_DIR)
set results $::env(SLICE_RESULTS)
set reports $::env(SLICE_REPORTS)
set input $::env(SLICE_ECO_INPUT)
set mode [expr {[info exists ::env(SLICE_ECO_MODE)] ? $::env(SLICE_ECO_MODE) : "func"}]
set_thread_count $::env(NUM_CORES)
source $platform_dir/liberty_suppressions.tcl

# The ECO's database is the last round's, or the routed one when no round
# found anything to mend.
if {$input eq "5_eco"} {
  set latest 5_route
  foreach file [lsort -dictionary [glob -nocomplain $results/5_eco_*.odb]] {
    set latest [file rootname [file tail $file]]
  }
  file copy -force $results/$latest.odb $results/5_eco.odb
  puts "5_eco.odb is $latest.odb"
}
if {![file exists $results/$input.odb]} {
  puts "no $input.odb: an earlier round found nothing left to mend"
  exit
}

# Every corner that sign-off times, as it times them: the kit's cells and
# the tile view of the corner, the routed database, parasitics extracted
# with the kit's rules and read for each corner, and one mode's constraints.
set views [dict create SS $::env(TILE_LIB) TT $::env(TILE_LIB_TYPICAL) FF $::env(TILE_LIB_FAST)]
define_corners {*}[dict keys $views]
dict for {corner view} $views {
  foreach vt $::env(ASAP7_USE_VT) {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2\[12\]*.lib*] {
        read_liberty -corner $corner $lib
      }
    }
  }
  read_liberty -corner $corner $view
}
read_db $results/$input.odb
source $platform_dir/setRC.tcl

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/$input.spef
foreach corner [dict keys $views] {
  read_spef -corner $corner $results/$input.spef
}
set ::clock_tree_built 1
read_sdc [file dirname $::env(SLICE_SDC)]/eland_rt_$mode.sdc
set_propagated_clock [all_clocks]

proc failing_endpoints {side corner} {
  set count 0
  foreach path_end [find_timing_paths -path_delay $side -scenes $corner -slack_max 0 \
      -group_path_count 100000 -endpoint_path_count 1] {
    if {[get_property $path_end slack] < 0} {
      incr count
    }
  }
  return $count
}

set figures $reports/5_eco_timing_${input}_$mode.txt
set out [open $figures w]
puts $out [format "%-6s %10s %10s %8s %10s %10s %8s" corner "setup ps" "TNS ps" failing "hold ps" "TNS ps" failing]
foreach corner [dict keys $views] {
  puts $out [format "%-6s %10.1f %10.1f %8d %10.1f %10.1f %8d" $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] [failing_endpoints max $corner] \
    [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner] [failing_endpoints min $corner]]
}
puts $out "slew and capacitance misses: [sta::max_slew_violation_count], [sta::max_capacitance_violation_count]"
close $out
puts [exec cat $figures]
foreach corner [dict keys $views] {
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format end >> $reports/5_eco_timing_${input}_$mode.rpt
}
report_checks -path_delay max -scenes SS -fields {slew cap} -digits 1 >> $reports/5_eco_timing_${input}_$mode.rpt
if {$input ne "5_eco"} {
  exit
}

# summary of the rounds against the routed database
proc table {file} {
  set rows [dict create]
  foreach line [lrange [split [string trim [exec cat $file]] "\n"] 1 3] {
    dict set rows [lindex $line 0] $line
  }
  return $rows
}

set before [table $reports/5_eco_timing_5_route_$mode.txt]
set after [table $figures]
set summary $reports/5_eco_summary_$mode.txt
set out [open $summary w]
puts $out "ECO of the routed slice, $mode mode, on parasitics extracted with the kit's rules"
puts $out ""
puts $out "worst slack in ps, and failing endpoints, before and after the ECO"
puts $out [format "%-6s %17s %17s %17s %17s" "" "setup" "failing" "hold" "failing"]
puts $out [format "%-6s %8s %8s %8s %8s %8s %8s %8s %8s" corner before after before after before after before after]
foreach corner [dict keys $views] {
  set old [dict get $before $corner]
  set new [dict get $after $corner]
  puts $out [format "%-6s %8.1f %8.1f %8d %8d %8.1f %8.1f %8d %8d" $corner \
    [lindex $old 1] [lindex $new 1] [lindex $old 3] [lindex $new 3] \
    [lindex $old 4] [lindex $new 4] [lindex $old 6] [lindex $new 6]]
}
puts $out ""
foreach file [lsort -dictionary [glob -nocomplain $reports/5_eco_round_*.txt]] {
  puts $out [string trim [exec cat $file]]
  puts $out ""
}
puts $out "database: 5_eco.odb, a copy of $latest.odb"
close $out
puts [exec cat $summary]
