# ENDPOINT SLACK BY STAGE
# Setup slack at the slow corner of the endpoints listed in ENDPOINTS (one pin a line), on the
# database DB with the parasitics that the stage had: placement estimate, global route (GUIDES set)
# or extracted (SPEF). One line a pin to REPORT: pin, slack in ns. An endpoint that the
# database does not have is an error.
source $::env(FLOW_DIR)/platform.tcl

read_db $::env(DB)
set_wire_model
if {[info exists ::env(PROPAGATED)] && $::env(PROPAGATED)} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} elseif {[info exists ::env(GUIDES)] && $::env(GUIDES) ne ""} {
  # Guides read back from the file gave slacks up to 1.5 ns better than the global-route stage
  # reported on the same database (route_09), so the route is made again with the stage's settings.
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.45
  set_global_routing_layer_adjustment Metal4-Metal5 0.05
  global_route -congestion_iterations 30
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set source [open $::env(ENDPOINTS)]
set report [open $::env(REPORT) w]
while {[gets $source name] >= 0} {
  if {$name eq ""} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  if {![llength $pin]} {
    error "endpoint not found: $name"
  }
  set slack [get_property $pin slack_max]
  puts $report [format "%s %s" $name [expr {$slack eq "INF" ? "INF" : [format %.3f $slack]}]]
}
close $source
close $report
