# detailed_route on a routed database after an edit. The router can stop in
# a later iteration with DRT-1231 on a pin of a net that was not touched,
# when it rips that net up and finds no access point. It can also end with
# spacing misses between the clock nets, which carry a non-default rule, and
# the rails, which its repair iterations never clear. In either case the
# wires of each net so named are removed and routing starts again from the
# guides. Should that fail too, every signal wire is removed, as the slice's
# ECO does, and the last attempt again removes the named nets alone.
proc nets_of_pins {text} {
  set block [ord::get_db_block]
  set nets {}
  foreach {- pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst ne "NULL"} {
      lappend nets [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    }
  }
  return $nets
}

proc nets_in_violations {file} {
  set block [ord::get_db_block]
  set nets {}
  set source [open $file]
  foreach {- name} [regexp -all -inline {net:(\S+)} [read $source]] {
    lappend nets [$block findNet $name]
  }
  close $source
  return $nets
}

proc detailed_route_retry {log_stem args} {
  set drc_file [lindex $args [expr {[lsearch $args -output_drc] + 1}]]
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    set log ${log_stem}_$attempt.log
    file delete $drc_file
    if {[catch {tee -file $log [list detailed_route {*}$args]} message]} {
      set source [open $log]
      set nets [nets_of_pins [read $source]]
      close $source
      set reason "stopped on pins without access"
    } elseif {[file exists $drc_file] && [file size $drc_file] > 0} {
      set nets [nets_in_violations $drc_file]
      set reason "left violations"
    } else {
      return $attempt
    }
    if {$attempt == 2} {
      set nets [[ord::get_db_block] getNets]
    }
    set cut 0
    foreach net [lsort -unique $nets] {
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cut
      }
    }
    if {$cut == 0} {
      error "detailed routing $reason, with no signal net to route again"
    }
    puts "detailed routing attempt $attempt $reason; wires of $cut nets removed"
  }
  error "detailed routing did not end clean in four attempts"
}
