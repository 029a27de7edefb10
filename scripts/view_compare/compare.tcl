lassign $argv stem mode corner threshold checks
set failures 0

proc read_rows {file} {
  if {![file exists $file]} {
    error "$file not found"
  }
  set stream [open $file]
  set rows {}
  foreach line [split [string trimright [read $stream] \n] \n] {
    if {$line eq ""} {
      continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 10} {
      error "unparsed line in $file: $line"
    }
    dict set rows [lindex $fields 0],[lindex $fields 1] $fields
  }
  close $stream
  return $rows
}

set found(view) [read_rows $stem/view_${mode}_$corner.found.tsv]
set found(flat) [read_rows $stem/flat_${mode}_$corner.found.tsv]
set timed(view) [read_rows $stem/view_${mode}_$corner.timed.tsv]
set timed(flat) [read_rows $stem/flat_${mode}_$corner.timed.tsv]

# TABLES
# One table for the paths that each analysis finds, each timed again in the
# other. The difference is flat minus view.
foreach check $checks {
  set pairs 0
  set over 0
  set missing 0
  set titles {view "worst paths with the channel views, timed flat" flat "worst paths in flat timing, timed with the channel views"}
  foreach {finder other} {view flat flat view} {
    puts "$mode $corner $check: [dict get $titles $finder]"
    puts [format "%4s %9s %9s %9s %-5s  %s" rank view flat diff flag "channel pins / start / end"]
    set listed 0
    foreach key [lsort -dictionary [dict keys [dict get $found($finder)]]] {
      if {![string match $check,* $key]} {
        continue
      }
      incr listed
      set row [dict get $found($finder) $key]
      lassign $row - rank slack start end - - - boundary -
      if {![dict exists $timed($other) $key]} {
        error "$check path $rank of the $finder analysis has no row from the $other analysis"
      }
      set other_slack [lindex [dict get $timed($other) $key] 2]
      set slacks [dict create $finder $slack $other $other_slack]
      if {$other_slack eq "none"} {
        incr missing
        set difference ""
        set flag none
      } else {
        incr pairs
        set difference [format %.1f [expr {[dict get $slacks flat] - [dict get $slacks view]}]]
        set flag [expr {abs($difference) > $threshold ? ">$threshold" : ""}]
        if {$flag ne ""} {
          incr over
        }
      }
      puts [format "%4s %9s %9s %9s %-5s  %s / %s / %s" $rank [dict get $slacks view] [dict get $slacks flat] \
        $difference $flag [string map {, " "} $boundary] $start $end]
    }
    if {$listed == 0} {
      puts "(none)"
    }
    puts ""
  }
  set ok [expr {$over == 0 && $missing == 0 && $pairs > 0}]
  if {!$ok} {
    incr failures
  }
  puts [format "%s %s %s %s: %d pairs, %d differ by more than %s ps, %d not timed in the other analysis" \
    [expr {$ok ? "PASS" : "FAIL"}] $mode $corner $check $pairs $over $threshold $missing]
  puts ""
}
exit [expr {$failures > 0}]
