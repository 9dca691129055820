# TSU clock arrival helper

# Give the late arrival in ps of the rising clock edge at a pin, on the propagated clock
proc clock_rise_arrival {pin_name} {
  set arrival ""
  set paths [[lindex [[get_pins $pin_name] vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp { \^ \(clock prop} [$path tag]]} {
      set late [expr {[$path arrival] * 1e12}]
      set arrival [expr {$arrival eq "" ? $late : max($arrival, $late)}]
    }
  }
  $paths finish
  if {$arrival eq ""} {
    error "no propagated rising clock edge at $pin_name"
  }
  return $arrival
}
