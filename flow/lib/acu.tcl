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
