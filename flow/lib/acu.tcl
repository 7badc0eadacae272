proc acu_block {} {
  return [ord::get_db_block]
}

proc acu_dbu {} {
  return [[acu_block] getDbUnitsPerMicron]
}

proc acu_um {value} {
  return [expr {double($value) / [acu_dbu]}]
}

proc acu_dbu_of {microns} {
  return [expr {round($microns * [acu_dbu])}]
}

# core and die boxes in microns, {lx ly ux uy}
proc acu_core_box {} {
  set box [[acu_block] getCoreArea]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { acu_um $value }]
}

proc acu_die_box {} {
  set box [[acu_block] getDieArea]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { acu_um $value }]
}

proc acu_inst_box {inst} {
  set box [$inst getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { acu_um $value }]
}

proc acu_find_inst {name} {
  set inst [[acu_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in the design"
  }
  return $inst
}

# instances whose master name matches a glob
proc acu_insts_of_master {pattern} {
  set found {}
  foreach inst [[acu_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc acu_macros {} {
  set found {}
  foreach inst [[acu_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc acu_is_core_cell {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master getType] ne "CORE_WELLTAP" && ![$master isFiller]}]
}

# cells, taps and macros over the core, in percent
proc acu_utilization {} {
  lassign [acu_core_box] lx ly ux uy
  set area 0.0
  foreach inst [[acu_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
      continue
    }
    set area [expr {$area + [acu_um [$master getWidth]] * [acu_um [$master getHeight]]}]
  }
  return [expr {100.0 * $area / (($ux - $lx) * ($uy - $ly))}]
}

# the flops that stay out of the scan chains, by hierarchy
proc acu_scan_excluded {inst} {
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

proc acu_net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  return [$iterm getNet]
}

proc acu_reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc acu_port_net {name} {
  set bterm [[acu_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name in the design"
  }
  return [$bterm getNet]
}

# every supply pin on its net, and each supply net one connected grid
proc acu_check_supplies {} {
  set open 0
  foreach inst [[acu_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are not connected"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
  }
}

# Read an SDC with its object queries made strict, so that a name or pattern that matches nothing stops the
# flow instead of leaving a warning. Each pattern of a query is tried on its own.
proc acu_read_sdc_strictly {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::acu_loose_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::acu_loose_QUERY {*}$args]
      if {![llength $found]} {
        error "QUERY $args matches nothing"
      }
      if {[lsearch -regexp $args {^-(of_objects|filter)$}] >= 0} {
        return $found
      }
      set flags [lsearch -all -inline -glob $args -*]
      foreach argument [lsearch -all -inline -not -glob $args -*] {
        foreach pattern $argument {
          if {![llength [::acu_loose_QUERY {*}$flags $pattern]]} {
            error "QUERY $pattern matches nothing"
          }
        }
      }
      return $found
    }]
  }
  set failed [catch {uplevel #0 [list source $file]} message]
  foreach query $queries {
    rename ::$query {}
    rename ::acu_loose_$query ::$query
  }
  if {$failed} {
    error "$file: $message"
  }
}

# every endpoint constrained and every input and output timed
proc acu_check_constraints {} {
  if {![check_setup -verbose]} {
    error "the constraints leave paths untimed"
  }
}

# whether a clock net is fed through a clock gate, seen up through the tree's buffers and inverters
proc acu_gated_clock {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![string match BUF* $master] && ![string match INV* $master] && ![string match CKINV* $master]} {
      return 0
    }
    set net [[lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getNet]
  }
  return 0
}

# the leaf of the register tree nearest a pin: a net driven by a clock buffer, clocking flops, with no clock gate
# above it
proc acu_nearest_clock_leaf {iterm} {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach net [[acu_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [set driver [$net getFirstOutput]] eq "NULL"} {
      continue
    }
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      continue
    }
    set flops [lmap sink [$net getITerms] { expr {[[$sink getMTerm] getName] eq "CLK" && [string match SDF* [[[$sink getInst] getMaster] getName]] ? $sink : [continue]} }]
    if {![llength $flops]} {
      continue
    }
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {($best eq "" || $distance < $best_distance) && ![acu_gated_clock $net]} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of the register tree near [[$iterm getInst] getName]"
  }
  return $best
}

# The port buffers that buffer_ports inserts before global placement end up where the placer balances their
# wires, up to 86 um inside the block (route-6). The top's driver then sees that wire as its load, which a
# Liberty pin's one lumped capacitance cannot model. Each goes beside its pin, inside the core, and its net
# to the port becomes dont_touch, so no later repair puts a cell on it. Each becomes MASTER: beside the pin,
# a port buffer drives the wire that the top's driver drove before (16.9 fF behind s_dma_tvalid at global
# route), and a BUFx2 there lost 17 ps of setup. The ports in OWN_BUFFERS are left to their own buffers.
# Returns the number moved.
proc acu_place_port_buffers {own_buffers master} {
  set block [acu_block]
  set port_master [[ord::get_db] findMaster $master]
  if {$port_master eq "NULL"} {
    error "no cell $master"
  }
  lassign [acu_core_box] core_lx core_ly core_ux core_uy
  set moved 0
  set unbuffered {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $name in $own_buffers} {
      continue
    }
    set iterms [$net getITerms]
    set inst [[lindex $iterms 0] getInst]
    set master [$inst getMaster]
    if {[llength $iterms] != 1 || ![string match BUF* [$master getName]]} {
      lappend unbuffered "$name ([llength $iterms] cell pins)"
      continue
    }
    $inst swapMaster $port_master
    set master $port_master
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {min(max($pin_x - [$master getWidth] / 2, [acu_dbu_of $core_lx]), [acu_dbu_of $core_ux] - [$master getWidth])}]
    set y [expr {min(max($pin_y - [$master getHeight] / 2, [acu_dbu_of $core_ly]), [acu_dbu_of $core_uy] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $net setDoNotTouch 1
    incr moved
  }
  if {[llength $unbuffered] > 0} {
    error "ports without a port buffer: [join $unbuffered {, }]"
  }
  if {$moved == 0} {
    error "no port buffers found"
  }
  return $moved
}
