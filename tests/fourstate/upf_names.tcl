# Design names in the UPF

set commands {
  upf_version         {}
  create_supply_port  {-direction 1}
  create_supply_net   {}
  connect_supply_net  {-ports 1}
  create_supply_set   {-function 1}
  create_power_domain {-include_scope 0 -elements 1 -supply 1}
  add_power_state     {-state 2 -update 0}
  set_isolation       {-domain 1 -elements 1 -applies_to 1 -location 1 -clamp_value 1
                       -isolation_supply 1 -isolation_signal 1 -isolation_sense 1 -instance 1}
  use_interface_cell  {-strategy 1 -domain 1 -lib_cells 1}
  set_level_shifter   {-domain 1 -applies_to 1 -no_shift 0}
}

# Parse one command into its options, failing on anything the stub does not know
proc parse {command known arguments} {
  set options [dict create]
  set index 0
  if {[llength $arguments] > 0 && ![string match -* [lindex $arguments 0]]} {
    dict set options name [lindex $arguments 0]
    incr index
  }
  while {$index < [llength $arguments]} {
    set option [lindex $arguments $index]
    if {![dict exists $known $option]} {
      error "$command: unknown option $option"
    }
    set count [dict get $known $option]
    dict lappend options $option [lrange $arguments [expr {$index + 1}] [expr {$index + $count}]]
    incr index [expr {$count + 1}]
  }
  return $options
}

foreach {command known} $commands {
  proc $command {args} [list report $command $known]
}

proc report {command known} {
  upvar args arguments
  set options [parse $command $known $arguments]
  if {$command eq "create_power_domain" && [dict exists $options -elements]} {
    foreach element [lindex [dict get $options -elements] 0 0] {
      puts "element $element"
    }
  }
  if {$command eq "set_isolation"} {
    puts "strategy [dict get $options name]"
    if {[dict exists $options -elements]} {
      foreach element [lindex [dict get $options -elements] 0 0] {
        puts "applies $element"
      }
    }
    puts "signal [lindex [dict get $options -isolation_signal] 0 0]"
    puts "sense [lindex [dict get $options -isolation_sense] 0 0]"
    puts "clamp [lindex [dict get $options -clamp_value] 0 0]"
    foreach pair [lindex [dict get $options -instance] 0 0] {
      puts "cell [lindex $pair 0]"
      puts "port [lindex $pair 1]"
    }
  }
}

source [lindex $argv 0]
