# Metal-only ECO on the filled database of release 1.2, after the spare
# mapping of eco/rehearsal. No cell is added, moved or resized.
source $::env(SCRIPTS_DIR)/load.tcl
load_design base_route.odb base_route.sdc
source $::env(ECO_ROUTER_SETTINGS)
source $::env(LAYOUT_DIR)/pin_cuts.tcl

set block [ord::get_db_block]

# the netlist writes buses' brackets plain, the database may escape them
proc find_object { kind name } {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if { $object != "NULL" } {
      return $object
    }
  }
  return NULL
}

# spares and their tie nets are dont_touch, and stay so once rewired
proc free_to_edit { object } {
  if { $object != "NULL" && [$object isDoNotTouch] } {
    $object setDoNotTouch 0
    lappend ::held $object
  }
}

proc net_named { name } {
  set net [find_object Net $name]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    dict set ::created $name 1
  }
  return $net
}

# cells as they stand
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# rewiring
set held {}
set created {}
set lost {}
set gained {}
set spares {}
global_route -start_incremental
set mapping [open $::env(ECO_MAPPING)]
foreach line [split [read $mapping] \n] {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    cell {
      lassign $fields kind name spare master function
      puts "eco: $name ($function) on $spare ($master)"
      lappend spares $spare
    }
    connect {
      lassign $fields kind inst_name pin net_name
      set inst [find_object Inst $inst_name]
      free_to_edit $inst
      set iterm [$inst findITerm $pin]
      set old [$iterm getNet]
      free_to_edit $old
      if { $old != "NULL" } {
        $iterm disconnect
        dict set lost [$old getName] $old
      }
      set net [net_named $net_name]
      free_to_edit $net
      $iterm connect $net
      dict set gained [$net getName] $net
    }
    move {
      lassign $fields kind inst_name pin from to
      set inst [find_object Inst $inst_name]
      free_to_edit $inst
      set iterm [$inst findITerm $pin]
      set old [$iterm getNet]
      free_to_edit $old
      if { [$old getName] != [[find_object Net $from] getName] } {
        error "eco: $inst_name/$pin is on [$old getName], not on $from"
      }
      $iterm disconnect
      dict set lost [$old getName] $old
      set net [net_named $to]
      free_to_edit $net
      $iterm connect $net
      dict set gained [$net getName] $net
      puts "eco: $inst_name/$pin moves from $from to $to"
    }
  }
}
close $mapping

# A net that lost a pin loses its wire, which still reaches that pin. A net
# that only gained pins keeps its wire and gets a branch, so that the router
# need not route it anew.
set routed {}
dict for {name net} $lost {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  dict set routed $name $net
}
dict for {name net} $gained {
  if { [dict exists $created $name] } {
    dict set routed $name $net
  }
}
set extended {}
dict for {name net} $gained {
  if { ![dict exists $routed $name] } {
    lappend extended $name
  }
}
puts "eco: [dict size $created] nets new, [dict size $routed] routed again, [llength $extended] nets extended"
puts "eco: routed again [lsort [dict keys $routed]]"
puts "eco: extended $extended"

# Nets below met4 are held there. A tapped net with wires on met4 is left
# free, since holding it would take those wires off.
set met4 [[[$block getTech] findLayer met4] getRoutingLevel]
set low {}
foreach name $extended {
  set upper 0
  set shapes [odb::dbWireShapeItr]
  $shapes begin [[$block findNet $name] getWire]
  set shape [odb::dbShape]
  while { [$shapes next $shape] } {
    set layer [$shape getTechLayer]
    if { $layer != "NULL" && [$layer getRoutingLevel] >= $met4 } {
      set upper 1
    }
  }
  if { !$upper } {
    lappend low $name
  }
}
hold_eco_layers [get_nets [concat [dict keys $routed] $low]]
puts "eco: held to met1-met3 [concat [dict keys $routed] $low]"
global_route -end_incremental
detailed_route {*}$eco_route_args -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1
set antennas [check_antennas]
puts "eco: $antennas nets over the antenna rule"
if { [repair_hidden_cuts $block $::env(REPORTS_DIR)/5_route_eco_cuts_drc.rpt] } {
  set antennas [check_antennas]
}
if { $antennas } {
  error "eco: $antennas nets over the antenna rule after routing"
}

# no cell may have changed
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $cells $name]
    || [dict get $cells $name] != [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] } {
    puts "eco: cell $name added or changed"
    incr changed
  }
}
if { $changed || [llength [$block getInsts]] != [dict size $cells] } {
  error "eco: the route changed cells, so the change is no longer in metal alone"
}

# timing of the changed logic
estimate_parasitics -global_routing
puts [format "eco: setup %.3f ns, hold %.3f ns after, on the router's estimate" \
  [sta::worst_slack -max] [sta::worst_slack -min]]
set worst {0.0 none}
foreach name [concat [dict keys $routed] $extended] {
  foreach pin [get_pins -of_objects [get_nets $name]] {
    set slew [expr { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
    if { $slew > [lindex $worst 0] } {
      set worst [list $slew [get_full_name $pin]]
    }
  }
}
puts [format "eco: worst slew on the changed nets %.3f ns, at %s" {*}$worst]
report_check_types -max_slew -max_capacitance -max_fanout -violators

set through [get_pins -of_objects [get_cells $spares]]
report_checks -through $through -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 3
report_checks -through $through -path_delay min -corner fast -group_path_count 3 -digits 3

foreach object $held {
  $object setDoNotTouch 1
}
write_db $::env(RESULTS_DIR)/5_route.odb
