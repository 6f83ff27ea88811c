# Release 1.2 of an outline from its release 1.1 routed database: the clock
# branches trimmed on the parasitics that sign-off extracts, spare clusters
# placed in free sites where the logic is, and the changed nets routed as an
# ECO with every other wire held.
source $::env(SCRIPTS_DIR)/load.tcl
load_design base_route.odb base_route.sdc
if { [info exists ::env(ROUTER_SETTINGS)] } {
  source $::env(ROUTER_SETTINGS)
}
source $::env(LAYOUT_DIR)/plan.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_FILE)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(SPARE_BASE_SPEF_slow)
read_spef -corner fast $::env(SPARE_BASE_SPEF_fast)

proc cell_area { } {
  set area 0.0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master getType] == "CORE_WELLTAP" || [$master getType] == "CORE_SPACER" } {
      continue
    }
    set area [expr { $area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  }
  return $area
}
puts [format "spares: start at %.0f um2, setup %.3f ns, hold %.3f ns" [cell_area] \
  [sta::worst_slack -max] [sta::worst_slack -min]]

set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}
set resized {}
global_route -start_incremental

# clock trim
# Skew is read as the clock report reads it, without the variation derates.
# A branch whose earliest register is more than the aim below the latest one
# gets a slower driver, tried size by size on the extracted wires, which stay
# valid because a swap keeps the connections.
unset_timing_derate
set trim_aim $::env(SPARE_SKEW_AIM)
set trim_slew $::env(CLOCK_LEAF_SLEW)
set trim_cells {
  sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2
  sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s15_1
  sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_1
}

proc register_sinks { net } {
  set sinks {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if { [string match sky130_fd_sc_hd__clk*buf* $master] } {
      lappend sinks {*}[register_sinks [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
    } elseif { ![string match sky130_fd_sc_hd__sdlclkp_* $master] } {
      lappend sinks $pin
    }
  }
  return $sinks
}

proc arrival_range { pins } {
  set times [lmap pin $pins { get_property $pin arrival_max_rise }]
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

proc worst_sink_slew { pins } {
  set worst 0.0
  foreach pin $pins {
    set worst [expr { max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
  }
  return $worst
}

set clock_sinks [all_registers -clock clk -clock_pins]
lassign [arrival_range $clock_sinks] earliest latest
set floor [expr { $latest - $trim_aim }]
puts [format "clock trim: sinks from %.3f to %.3f ns, skew %.3f ns, aim %.3f ns" $earliest $latest \
  [expr { $latest - $earliest }] $trim_aim]

# drivers of the registers that arrive before the floor, nearest first
set early_drivers {}
foreach pin $clock_sinks {
  if { [get_property $pin arrival_max_rise] >= $floor } {
    continue
  }
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
  dict set early_drivers [get_full_name $driver] 1
}
# A driver that also feeds later branches cannot be slowed: its early
# registers get a delay cell of their own instead, once every swap is
# measured, since a new cell leaves its nets without extracted wires.
set trimmed {}
set delayed {}
foreach name [dict keys $early_drivers] {
  set inst [$block findInst $name]
  set original [[$inst getMaster] getName]
  set net [get_nets -of_objects [get_pins $name/X]]
  set sinks [register_sinks $net]
  lassign [arrival_range $sinks] low high
  set chosen $original
  set chosen_low $low
  if { [lsearch $trim_cells $original] >= 0 } {
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach size [lrange $trim_cells [expr { [lsearch $trim_cells $original] + 1 }] end] {
      $inst swapMaster [$db findMaster $size]
      lassign [arrival_range $sinks] new_low new_high
      if { $new_high > $latest } {
        break
      }
      if { [worst_sink_slew $sinks] > $trim_slew } {
        continue
      }
      set chosen $size
      set chosen_low $new_low
      if { $new_low >= $floor } {
        break
      }
    }
    $inst swapMaster [$db findMaster $chosen]
    $inst setDoNotTouch $held
  }
  puts [format "clock trim: %-24s %4d sinks from %.3f ns, %s to %s, now from %.3f ns" $name [llength $sinks] \
    $low $original $chosen $chosen_low]
  if { $chosen != $original } {
    lappend trimmed $name
    lappend resized $inst
  }
  if { $chosen_low < $floor } {
    set early {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      if { [lsearch -exact $sinks $pin] >= 0 && [get_property $pin arrival_max_rise] < $floor } {
        lappend early $pin
      }
    }
    if { $early != {} } {
      dict set delayed $name $early
    }
  }
}

# the delay cell sits at the centre of its registers
source $::env(LAYOUT_DIR)/clock_balance.tcl
foreach {name early} $delayed {
  set x 0.0
  set y 0.0
  foreach pin $early {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
    set x [expr { $x + $pin_x / double($dbu) / [llength $early] }]
    set y [expr { $y + $pin_y / double($dbu) / [llength $early] }]
  }
  set net [get_nets -of_objects $early]
  unset_dont_touch $net
  set delay [insert_buffer -buffer_cell $::env(SPARE_TRIM_DELAY_CELL) -load_pins $early -location [list $x $y] \
    -buffer_name clock_delay -net_name clock_delay]
  set_dont_touch $net
  set_dont_touch [get_nets -of_objects [get_pins [get_full_name $delay]/X]]

  # the fastest size that lifts them over the floor, on estimated wires for
  # the two nets that changed
  set delay_inst [sta::sta_to_db_inst $delay]
  set chosen ""
  foreach size $::env(SPARE_TRIM_DELAY_SIZES) {
    $delay_inst swapMaster [$db findMaster $size]
    lassign [arrival_range $early] new_low new_high
    if { $new_low >= $floor + $::env(SPARE_TRIM_MARGIN) && $new_high <= $latest - $::env(SPARE_TRIM_MARGIN) } {
      set chosen $size
      break
    }
  }
  if { $chosen == "" } {
    error "clock trim: no size of [get_full_name $delay] lifts the registers of $name within the aim"
  }
  set_dont_touch $delay
  lappend trimmed [get_full_name $delay]
  lappend resized $delay_inst
  puts [format "clock trim: %d registers of %s behind %s, %s, now from %.3f to %.3f ns" [llength $early] $name \
    [get_full_name $delay] $chosen $new_low $new_high]
}
lassign [arrival_range $clock_sinks] earliest latest
puts [format "clock trim: %d drivers slowed, %d delay cells, sinks from %.3f to %.3f ns, skew %.3f ns" \
  [expr { [llength $trimmed] - [dict size $delayed] }] [dict size $delayed] $earliest $latest [expr { $latest - $earliest }]]

# the derates of the constraints again
read_sdc $::env(CONSTRAINTS_FILE)
set_propagated_clock [all_clocks]

# spare clusters
# Each cluster can make any function of two or three inputs and a mux, drive
# a long net, and hold a bit. Every input goes to the tie cell of its own
# cluster, every output stays open.
set spare_kinds {
  nand2_a sky130_fd_sc_hd__nand2_1  nand2_b sky130_fd_sc_hd__nand2_1
  nor2_a sky130_fd_sc_hd__nor2_1    nor2_b sky130_fd_sc_hd__nor2_1
  inv_a sky130_fd_sc_hd__inv_1      inv_b sky130_fd_sc_hd__inv_1
  a21oi sky130_fd_sc_hd__a21oi_1    o21ai sky130_fd_sc_hd__o21ai_1
  xor2 sky130_fd_sc_hd__xor2_1      mux2 sky130_fd_sc_hd__mux2_1
  buf sky130_fd_sc_hd__buf_8        flop sky130_fd_sc_hd__dfrtp_1
}
set spare_clusters $::env(SPARE_CLUSTERS)

# Cells of each band by their names; the banks count with the read spine
# between the columns, since their bands sit round its pins.
set band_cells {}
foreach inst [$block getInsts] {
  set band [unit_band $unit_bands [$inst getName]]
  if { $band == "" } {
    continue
  }
  if { [string match bank_* $band] } {
    set band spine
  }
  lassign [$inst getLocation] x y
  dict lappend band_cells $band [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
}
set total 0
dict for {band cells} $band_cells {
  incr total [llength $cells]
}

# clusters per band in proportion to its cells, one at least, by largest remainder
set shares {}
set given 0
dict for {band cells} $band_cells {
  set exact [expr { double($spare_clusters) * [llength $cells] / $total }]
  set count [expr { max(1, int($exact)) }]
  dict set shares $band [list $count [expr { $exact - int($exact) }]]
  incr given $count
}
foreach entry [lsort -real -decreasing -index 1 [lmap {band share} $shares { list $band [lindex $share 1] }]] {
  if { $given >= $spare_clusters } {
    break
  }
  set band [lindex $entry 0]
  dict set shares $band [list [expr { [lindex [dict get $shares $band] 0] + 1 }] 0.0]
  incr given
}

# Seeds: the band's cells cut in turn along their longer side into as many
# parts as it has clusters; each part's median cell is a seed.
proc cut_cells { cells parts } {
  if { $parts <= 1 } {
    set xs [lsort -real [lmap cell $cells { lindex $cell 0 }]]
    set ys [lsort -real [lmap cell $cells { lindex $cell 1 }]]
    set middle [expr { [llength $cells] / 2 }]
    return [list [list [lindex $xs $middle] [lindex $ys $middle]]]
  }
  set xs [lmap cell $cells { lindex $cell 0 }]
  set ys [lmap cell $cells { lindex $cell 1 }]
  set index [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1 }]
  set sorted [lsort -real -index $index $cells]
  set low_parts [expr { $parts / 2 }]
  set split [expr { [llength $sorted] * $low_parts / $parts }]
  return [concat [cut_cells [lrange $sorted 0 [expr { $split - 1 }]] $low_parts] \
    [cut_cells [lrange $sorted $split end] [expr { $parts - $low_parts }]]]
}

# Occupancy on a grid of square bins: cell area over the bin's free area, and
# the global routes of release 1.1 over the bin's capacity on met1 to met4.
set bin $::env(SPARE_BIN)
set core [$block getCoreArea]
set core_x0 [expr { [$core xMin] / double($dbu) }]
set core_y0 [expr { [$core yMin] / double($dbu) }]
set columns [expr { int(([$core xMax] - [$core xMin]) / double($dbu) / $bin) }]
set bin_rows [expr { int(([$core yMax] - [$core yMin]) / double($dbu) / $bin) }]
array set cell_use {}
array set route_use {}
array set blocked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if { [$master isBlock] } {
    set halo [expr { $::env(MACRO_HALO) + $bin }]
    for { set column [expr { int(([$box xMin] / double($dbu) - $halo - $core_x0) / $bin) }] } \
        { $column <= int(([$box xMax] / double($dbu) + $halo - $core_x0) / $bin) } { incr column } {
      for { set row [expr { int(([$box yMin] / double($dbu) - $halo - $core_y0) / $bin) }] } \
          { $row <= int(([$box yMax] / double($dbu) + $halo - $core_y0) / $bin) } { incr row } {
        set blocked($column,$row) 1
      }
    }
    continue
  }
  set column [expr { int((([$box xMin] + [$box xMax]) / 2.0 / $dbu - $core_x0) / $bin) }]
  set row [expr { int((([$box yMin] + [$box yMax]) / 2.0 / $dbu - $core_y0) / $bin) }]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [info exists cell_use($column,$row)] } {
    set cell_use($column,$row) [expr { $cell_use($column,$row) + $area }]
  } else {
    set cell_use($column,$row) $area
  }
}
set guides [open $::env(SPARE_BASE_GUIDES)]
while { [gets $guides line] >= 0 } {
  if { [llength $line] != 5 || ![regexp {^met[1-4]$} [lindex $line 4]] } {
    continue
  }
  lassign $line x0 y0 x1 y1
  set column [expr { int((($x0 + $x1) / 2.0 / $dbu - $core_x0) / $bin) }]
  set row [expr { int((($y0 + $y1) / 2.0 / $dbu - $core_y0) / $bin) }]
  set area [expr { double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu }]
  if { [info exists route_use($column,$row)] } {
    set route_use($column,$row) [expr { $route_use($column,$row) + $area }]
  } else {
    set route_use($column,$row) $area
  }
}
close $guides
set bin_area [expr { double($bin) * $bin }]
set route_peak 0.0
foreach key [array names route_use] {
  set route_peak [expr { max($route_peak, $route_use($key)) }]
}

# cell density plus route demand as a share of the busiest bin's
proc bin_use { column row } {
  upvar #0 cell_use cell_use route_use route_use bin_area bin_area route_peak route_peak
  set cells [expr { [info exists cell_use($column,$row)] ? $cell_use($column,$row) : 0.0 }]
  set routes [expr { [info exists route_use($column,$row)] ? $route_use($column,$row) : 0.0 }]
  return [list [expr { $cells / $bin_area }] [expr { $routes / $route_peak }]]
}

# Each seed takes the emptiest free bin within the search radius; the bins
# round a chosen one are then taken too, so that clusters keep apart.
set reach [expr { int(ceil($::env(SPARE_REACH) / double($bin))) }]
set clusters {}
dict for {band share} $shares {
  set count [lindex $share 0]
  set index 0
  foreach seed [cut_cells [dict get $band_cells $band] $count] {
    lassign $seed seed_x seed_y
    set seed_column [expr { int(($seed_x - $core_x0) / $bin) }]
    set seed_row [expr { int(($seed_y - $core_y0) / $bin) }]
    set best {}
    for { set column [expr { $seed_column - $reach }] } { $column <= $seed_column + $reach } { incr column } {
      for { set row [expr { $seed_row - $reach }] } { $row <= $seed_row + $reach } { incr row } {
        if { $column < 1 || $row < 1 || $column >= $columns - 1 || $row >= $bin_rows - 1 \
            || [info exists blocked($column,$row)] } {
          continue
        }
        set score [expr { [tcl::mathop::+ {*}[bin_use $column $row]] \
          + 0.002 * (abs($column - $seed_column) + abs($row - $seed_row)) }]
        if { $best == {} || $score < [lindex $best 0] } {
          set best [list $score $column $row]
        }
      }
    }
    if { $best == {} } {
      error "spares: no free bin near the seed at $seed_x $seed_y of band $band"
    }
    lassign $best score column row
    for { set near_column [expr { $column - 1 }] } { $near_column <= $column + 1 } { incr near_column } {
      for { set near_row [expr { $row - 1 }] } { $near_row <= $row + 1 } { incr near_row } {
        set blocked($near_column,$near_row) 1
      }
    }
    set name [format "spare_%s_%02d" $band $index]
    puts [format "spares: %-16s seed %8.1f %8.1f, bin at %8.1f %8.1f, cells %.2f, routes %.2f of the peak" $name \
      $seed_x $seed_y [expr { $core_x0 + $column * $bin }] [expr { $core_y0 + $row * $bin }] {*}[bin_use $column $row]]
    lappend clusters [list $name $band [expr { $core_x0 + ($column + 0.5) * $bin }] [expr { $core_y0 + ($row + 0.5) * $bin }]]
    incr index
  }
}

# the cells go in at the bin's centre and are legalized into free sites with
# every other cell held where it is
set spares {}
set spare_flops {}
foreach cluster $clusters {
  lassign $cluster name band x y
  set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] ${name}_tie]
  $tie setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $tie setPlacementStatus PLACED
  set low [odb::dbNet_create $block ${name}_low]
  set high [odb::dbNet_create $block ${name}_high]
  [$tie findITerm LO] connect $low
  [$tie findITerm HI] connect $high
  lappend spares $tie
  set offset 0
  foreach {kind cell} $spare_kinds {
    set inst [odb::dbInst_create $block [$db findMaster $cell] ${name}_$kind]
    $inst setLocation [expr { round($x * $dbu) + $offset }] [expr { round($y * $dbu) }]
    $inst setPlacementStatus PLACED
    incr offset [[$inst getMaster] getWidth]
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      switch -- [[$iterm getMTerm] getName] {
        CLK { }
        RESET_B { $iterm connect $high }
        default { $iterm connect $low }
      }
    }
    lappend spares $inst
    if { $kind == "flop" } {
      lappend spare_flops $inst
    }
  }
}
global_connect

set movable {}
foreach inst [concat $spares $resized] {
  dict set movable [$inst getName] 1
}
set held {}
foreach inst [$block getInsts] {
  if { ![dict exists $movable [$inst getName]] && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach inst $resized {
  # a slowed driver keeps its place, but its pins moved with the new cell
  dict set places [$inst getName] {}
}

# The spare flops clock from the nearest register's leaf net that is not
# gated, two flops a net at most, so that a fix that uses one leaves the
# tree as it is.
proc gated_clock { pin } {
  while { 1 } {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if { $driver == {} } {
      return 0
    }
    set master [get_property [get_cells -of_objects $driver] ref_name]
    if { [string match sky130_fd_sc_hd__sdlclkp_* $master] } {
      return 1
    }
    if { ![string match sky130_fd_sc_hd__clk*buf* $master] } {
      return 0
    }
    set pin [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
  }
}

set leaves {}
foreach pin $clock_sinks {
  set net [get_nets -of_objects $pin]
  set net_name [get_full_name $net]
  if { [dict exists $leaves $net_name] } {
    continue
  }
  if { [gated_clock $pin] } {
    continue
  }
  set sinks [get_pins -of_objects $net -filter "direction == input"]
  dict set leaves $net_name [lmap sink $sinks { lrange [[sta::sta_to_db_pin $sink] getAvgXY] 1 2 }]
}
# A net whose registers would see more than the slew bound at the slow
# corner with the flop's wire, as the router estimates it, goes to the next
# nearest.
set used {}
set left_out {}
foreach flop $spare_flops {
  lassign [[$flop findITerm CLK] getAvgXY] found x y
  set nearest {}
  dict for {net_name sink_places} $leaves {
    if { [dict exists $used $net_name] && [dict get $used $net_name] >= 2 } {
      continue
    }
    set distance {}
    foreach sink_place $sink_places {
      set step [expr { abs([lindex $sink_place 0] - $x) + abs([lindex $sink_place 1] - $y) }]
      if { $distance == {} || $step < $distance } {
        set distance $step
      }
    }
    lappend nearest [list $distance $net_name]
  }
  set chosen {}
  foreach candidate [lrange [lsort -real -index 0 $nearest] 0 9] {
    lassign $candidate distance net_name
    if { $distance > $::env(SPARE_CLOCK_REACH) * $dbu } {
      break
    }
    set net [$block findNet $net_name]
    [$flop findITerm CLK] connect $net
    set slew [worst_sink_slew [get_pins -of_objects [get_nets $net_name] -filter "direction == input"]]
    [$flop findITerm CLK] disconnect
    set before [worst_sink_slew [get_pins -of_objects [get_nets $net_name] -filter "direction == input"]]
    if { $slew <= $::env(SPARE_CLOCK_SLEW) } {
      [$flop findITerm CLK] connect $net
      set chosen $candidate
      break
    }
    puts [format "spares: %-22s not on %s, %.1f um away, slew %.3f to %.3f ns" [$flop getName] $net_name \
      [expr { $distance / double($dbu) }] $before $slew]
  }
  if { $chosen == {} } {
    puts "spares: no ungated leaf net within $::env(SPARE_CLOCK_REACH) um of [$flop getName] takes it, so it is left out"
    lappend left_out $flop
    continue
  }
  lassign $chosen distance net_name
  dict incr used $net_name
  puts [format "spares: %-22s clocked from %s, %.1f um from its nearest register, slew %.3f to %.3f ns" \
    [$flop getName] $net_name [expr { $distance / double($dbu) }] $before $slew]
}

foreach flop $left_out {
  set spares [lsearch -all -inline -not -exact $spares $flop]
  set spare_flops [lsearch -all -inline -not -exact $spare_flops $flop]
  odb::dbInst_destroy $flop
}

# Spare gates and ties are dont_touch, and so are their tie nets. The flops
# are not, so that the tree builder can still pass them; their places are
# fixed instead.
foreach inst $spares {
  if { [lsearch -exact $spare_flops $inst] < 0 } {
    $inst setDoNotTouch 1
  } else {
    $inst setPlacementStatus FIRM
  }
}
foreach net [$block getNets] {
  if { [string match spare_* [$net getName]] } {
    $net setDoNotTouch 1
  }
}
set spare_area 0.0
foreach inst $spares {
  set master [$inst getMaster]
  set spare_area [expr { $spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}
puts [format "spares: %d clusters, %d cells, %.0f um2, %d flops" [llength $clusters] [llength $spares] $spare_area \
  [llength $spare_flops]]

# ECO route
# Nets whose pins were added, moved or resized lose their wires and are
# routed again; every other wire is held.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $places $name] && [dict get $places $name] == [$inst getLocation] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "spares: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_spares_drc.rpt -verbose 1
if { [check_antennas] } {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_spares_drc.rpt -verbose 1
}

source $::env(LAYOUT_DIR)/pin_cuts.tcl
if { [repair_hidden_cuts $block $::env(REPORTS_DIR)/5_route_cuts_drc.rpt] && [check_antennas] } {
  error "hidden cuts: the nets routed again break the antenna rule"
}

estimate_parasitics -global_routing
puts [format "spares: end at %.0f um2, setup %.3f ns, hold %.3f ns on the router's estimate" [cell_area] \
  [sta::worst_slack -max] [sta::worst_slack -min]]
write_db $::env(RESULTS_DIR)/5_2_route.odb
