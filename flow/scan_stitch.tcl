set block [ord::get_db_block]

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc has_inputs { master } {
  foreach mterm [$master getMTerms] {
    if { [$mterm getIoType] == "INPUT" && [$mterm getSigType] == "SIGNAL" } {
      return 1
    }
  }
  return 0
}

# port that clocks a pin, through clock gates and buffers
proc clock_root { net } {
  while { [$net getBTerms] == "" } {
    set driver [driver_of $net]
    if { $driver == "" } {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if { $input == "NULL" } {
      set input [$inst findITerm A]
    }
    if { $input == "NULL" || [$input getNet] == "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

proc port_net { block name } {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc output_net { block inst } {
  set q [$inst findITerm Q]
  if { [$q getNet] == "NULL" } {
    $q connect [odb::dbNet_create $block "[$inst getName]_scan"]
  }
  return [$q getNet]
}

# scan flops by clock, place, and whether the data input is constant, as in
# the first stage of a reset synchronizer
set flops {}
foreach inst [$block getInsts] {
  if { [$inst findITerm SCD] == "NULL" || [[$inst getMaster] getType] != "CORE" } {
    continue
  }
  set data [[$inst findITerm D] getNet]
  set first_stage 0
  if { $data != "NULL" } {
    set driver [driver_of $data]
    if { $driver != "" && ![has_inputs [[$driver getInst] getMaster]] } {
      set first_stage 1
    }
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y [clock_root [[$inst findITerm CLK] getNet]] $first_stage]
}

# Eight vertical stripes of equal flop count. Each chain climbs the west half
# of its stripe and comes down the east half, so it starts and ends at the
# south edge near its pins. Flops of the second clock close their chain as one
# block, which leaves a single change of clock in any chain.
set chains $::env(SCAN_CHAINS)
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
set domains {}
foreach flop $flops {
  dict incr domains [lindex $flop 3]
}
set domains [lsort -stride 2 -index 1 -integer -decreasing $domains]
set lengths {}
for { set chain 0 } { $chain < $chains } { incr chain } {
  set first [expr { $chain * $total / $chains }]
  set last [expr { ($chain + 1) * $total / $chains - 1 }]
  set stripe [lrange $flops $first $last]
  set middle [lindex [lindex $stripe [expr { [llength $stripe] / 2 }]] 1]
  set order {}
  foreach { domain count } $domains {
    set up {}
    set down {}
    foreach flop $stripe {
      if { [lindex $flop 3] != $domain } {
        continue
      }
      if { [lindex $flop 1] < $middle } {
        lappend up $flop
      } else {
        lappend down $flop
      }
    }
    lappend order {*}[lsort -integer -index 2 $up] {*}[lsort -integer -decreasing -index 2 $down]
  }

  # a chain never ends on a synchronizer's first stage
  set end [expr { [llength $order] - 1 }]
  for { set index $end } { $index >= 0 } { incr index -1 } {
    if { ![lindex $order $index 4] } {
      break
    }
  }
  if { $index < $end } {
    set flop [lindex $order $index]
    set order [lreplace $order $index $index]
    lappend order $flop
  }

  # stitch
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SCD] connect $previous
    set previous [output_net $block $inst]
  }

  # The port was tied low in the netlist, perhaps through a port buffer:
  # the chain's last output takes the place of the tie.
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set driver [driver_of [$bterm getNet]]
  if { $driver != "" && [has_inputs [[$driver getInst] getMaster]] } {
    set input [[$driver getInst] findITerm A]
    $input disconnect
    $input connect $previous
  } else {
    $bterm disconnect
    $bterm connect $previous
  }
  lappend lengths [llength $order]
}

# ties left without loads
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "CORE" || [has_inputs [$inst getMaster]] } {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      set net [$iterm getNet]
      incr loads [expr { [llength [$net getITerms]] - 1 + [llength [$net getBTerms]] }]
    }
  }
  if { $loads == 0 } {
    odb::dbInst_destroy $inst
  }
}

puts "scan chains: $chains chains of [join $lengths { }] flops, clocks [dict keys $domains]"
