# INPUT PIN SLEW LIMIT OF A TIMING VIEW
# write_timing_model gives a partition's input pins scalar setup and hold constraints, taken at the
# pin's ideal slew, and no max_transition, so the integrating level neither repairs nor checks the
# slew at those pins. On the top of commit 3647c84 the slew at the slices' input pins reached
# 1,008 ps at SS on a message bit (place10137 to slice 0's hdr_msg[15]), where flat timing then found
# the slice's input buffer 137 ps slow and setup 68 ps short, and 1,418 of 2,769 partition input pins
# stood over 300 ps; the top's sign-off saw none of them. Each timed input pin of a view (one with
# a timing group and no 'clock : true') gets the library's own limit, FBD_VIEW_PIN_SLEW (ps, the
# kit's default_max_transition of 320 ps at every corner), so that the top's design repair buffers
# those nets and its slew check covers them as it covers every cell pin.
proc view_pin_slew_limit {text limit} {
  set result ""
  set from 0
  set limited 0
  while {[regexp -indices -start $from {\n(\s*)pin\("[^"]+"\) \{\n\s*direction : input;\n} $text match indent]} {
    lassign $match start end
    set next [string first "\n[string range $text {*}$indent]pin(" $text $end]
    set body_end [expr {$next < 0 ? [string length $text] : $next}]
    set body [string range $text [expr {$end + 1}] [expr {$body_end - 1}]]
    append result [string range $text $from $end]
    if {![regexp {clock : true;} $body] && [regexp {timing\(\)} $body]
        && ![regexp {max_transition :} $body]} {
      append result "[string range $text {*}$indent]  max_transition : $limit;\n"
      incr limited
    }
    set from [expr {$end + 1}]
  }
  append result [string range $text $from end]
  return [list $result $limited]
}

proc limit_view_pin_slew {lib_file} {
  if {![info exists ::env(FBD_VIEW_PIN_SLEW)] || ![string is double -strict $::env(FBD_VIEW_PIN_SLEW)]} {
    utl::error FLW 980 "FBD_VIEW_PIN_SLEW (ps) is not set to a number"
  }
  set stream [open $lib_file]
  set text [read $stream]
  close $stream
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    utl::error FLW 981 "$lib_file does not give time in ps"
  }
  lassign [view_pin_slew_limit $text $::env(FBD_VIEW_PIN_SLEW)] text limited
  if {$limited == 0} {
    utl::error FLW 982 "No timed input pin found in $lib_file"
  }
  set stream [open $lib_file w]
  puts -nonewline $stream $text
  close $stream
  puts "VIEW $lib_file: max_transition $::env(FBD_VIEW_PIN_SLEW) ps on $limited input pins"
}
