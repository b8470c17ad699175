# Nets in ::lead_bounds are routed first and give way last, within their length bound (um); nets in
# ::lead_layers keep to their layers as well
set layered 0
dict for {net length} $::lead_bounds {
  if {[info exists ::lead_layers] && [dict exists $::lead_layers $net]} {
    set_net_routing -layers [dict get $::lead_layers $net] -max_length [format %.2f $length] [get_nets $net]
    incr layered
  } else {
    set_net_routing -max_length [format %.2f $length] [get_nets $net]
  }
}
puts "lead: [dict size $::lead_bounds] nets bounded, $layered of them kept to their layers"
