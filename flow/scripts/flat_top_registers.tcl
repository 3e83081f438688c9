# TOP REGISTERS FOR THE PORT BUDGETS
# Registers inside the partition instances are left out of the mean clock arrival, as the top's
# sign-off sees them only behind the partitions' timing views.
rename ::clock_arrival::latencies ::clock_arrival::all_latencies
proc ::clock_arrival::latencies {{skip {}}} {
  set found {}
  set ::flat_top_registers 0
  dict for {clock pins} [::clock_arrival::all_latencies $skip] {
    dict for {pin corners} $pins {
      if {![regexp {^u_(slice[0-3]|header)/} [sta::get_full_name $pin]]} {
        dict set found $clock $pin $corners
        incr ::flat_top_registers
      }
    }
  }
  return $found
}
