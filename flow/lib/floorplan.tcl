# ASAP7 fins and gates run one way, so a fakeram is used in R0, MX, MY or R180 only. The abstract also
# allows R90, but a rotated SRAM cannot be built.
set ::acu_orientations {R0 MX MY R180}

proc acu_place_macro {name x y orientation} {
  if {$orientation ni $::acu_orientations} {
    error "$name: orientation $orientation is not allowed"
  }
  set inst [acu_find_inst $name]
  # place_macro puts the M4 pins on tracks, 48 nm apart, so y is rounded down to keep a macro inside the core
  set y [expr {floor($y / 0.048 + 1e-6) * 0.048}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

proc acu_boxes_overlap {a b} {
  lassign $a alx aly aux auy
  lassign $b blx bly bux buy
  return [expr {$alx < $bux && $blx < $aux && $aly < $buy && $bly < $auy}]
}

proc acu_grow_box {box margin} {
  lassign $box lx ly ux uy
  return [list [expr {$lx - $margin}] [expr {$ly - $margin}] [expr {$ux + $margin}] [expr {$uy + $margin}]]
}

# the gap between two macros, 0 where they do not face each other
proc acu_macro_gap {a b} {
  lassign $a alx aly aux auy
  lassign $b blx bly bux buy
  set dx [expr {max($blx - $aux, $alx - $bux)}]
  set dy [expr {max($bly - $auy, $aly - $buy)}]
  return [expr {max($dx, $dy)}]
}

# Every macro is placed and fixed, upright and inside the core. Two macros either abut back to back or keep
# their halos apart, and the channel in front of a pin edge is at least the smallest channel wide.
proc acu_check_macros {halo smallest} {
  lassign [acu_core_box] core_lx core_ly core_ux core_uy
  set epsilon 0.001
  set macros [acu_macros]
  foreach inst $macros {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      error "$name is not placed"
    }
    if {[$inst getOrient] ni $::acu_orientations} {
      error "$name stands in [$inst getOrient]"
    }
    lassign [acu_inst_box $inst] lx ly ux uy
    if {$lx < $core_lx - $epsilon || $ly < $core_ly - $epsilon || $ux > $core_ux + $epsilon || $uy > $core_uy + $epsilon} {
      error "$name lies outside the core"
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[$first getName] >= [$second getName]} {
        continue
      }
      set a [acu_inst_box $first]
      set b [acu_inst_box $second]
      if {[acu_boxes_overlap $a $b]} {
        error "[$first getName] and [$second getName] overlap"
      }
      set gap [acu_macro_gap $a $b]
      if {$gap > $epsilon && $gap < 2 * $halo - $epsilon} {
        error [format "%s and %s stand %.2f um apart, inside their halos" [$first getName] [$second getName] $gap]
      }
    }
    set room [acu_pin_room $first]
    if {$room < $smallest - $epsilon} {
      error [format "the pins of %s face a channel of %.2f um" [$first getName] $room]
    }
  }
  utl::info FLW 903 "[llength $macros] macros placed"
}

# the free width in front of a fakeram's pin edge, which is the left edge in R0 and MX, the right one mirrored
proc acu_pin_room {inst} {
  lassign [acu_core_box] core_lx core_ly core_ux core_uy
  lassign [acu_inst_box $inst] lx ly ux uy
  set west [expr {[$inst getOrient] in {R0 MX}}]
  set room [expr {$west ? $lx - $core_lx : $core_ux - $ux}]
  foreach other [acu_macros] {
    if {$other eq $inst} {
      continue
    }
    lassign [acu_inst_box $other] olx oly oux ouy
    if {$oly >= $uy || $ouy <= $ly} {
      continue
    }
    if {$west && $oux <= $lx} {
      set room [expr {min($room, $lx - $oux)}]
    } elseif {!$west && $olx >= $ux} {
      set room [expr {min($room, $olx - $ux)}]
    }
  }
  return $room
}

# A gap between two macros, or between a macro and the core edge, that is wider than the two halos but
# narrower than the smallest channel gets short rows without room for logic, so it is blocked for placement.
# Each gap is {lx ly ux uy across}, where across is its width between the two facing edges.
proc acu_block_narrow_channels {halo smallest} {
  set block [acu_block]
  lassign [acu_core_box] core_lx core_ly core_ux core_uy
  set boxes [lmap inst [acu_macros] { acu_inst_box $inst }]
  set gaps {}
  foreach a $boxes {
    lassign $a alx aly aux auy
    lappend gaps [list $core_lx $aly $alx $auy x] [list $aux $aly $core_ux $auy x]
    lappend gaps [list $alx $core_ly $aux $aly y] [list $alx $auy $aux $core_uy y]
    foreach b $boxes {
      lassign $b blx bly bux buy
      if {$bux <= $alx} {
        lappend gaps [list $bux [expr {max($aly, $bly)}] $alx [expr {min($auy, $buy)}] x]
      }
      if {$buy <= $aly} {
        lappend gaps [list [expr {max($alx, $blx)}] $buy [expr {min($aux, $bux)}] $aly y]
      }
    }
  }

  set count 0
  foreach gap $gaps {
    lassign $gap lx ly ux uy across
    if {$across eq "x"} {
      set width [expr {$ux - $lx}]
      set length [expr {$uy - $ly}]
    } else {
      set width [expr {$uy - $ly}]
      set length [expr {$ux - $lx}]
    }
    if {$width <= 2 * $halo + 0.001 || $width >= $smallest - 0.001 || $length <= 0} {
      continue
    }
    set box [list $lx $ly $ux $uy]
    set crossed 0
    foreach other $boxes {
      if {[acu_boxes_overlap $box $other]} {
        set crossed 1
      }
    }
    if {$crossed} {
      continue
    }
    odb::dbBlockage_create $block [acu_dbu_of $lx] [acu_dbu_of $ly] [acu_dbu_of $ux] [acu_dbu_of $uy]
    utl::info FLW 906 [format "channel %.2f um wide at (%.2f %.2f) blocked for placement" $width $lx $ly]
    incr count
  }
  utl::info FLW 904 "$count narrow channels blocked for placement"
}

# port names for glob patterns, in the order of the patterns and then of the bus index
proc acu_port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set glob [string map {[ \\[ ] \\]} $pattern]
    set matched {}
    foreach bterm [[acu_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $glob $name]} {
        set index 0
        regexp {\[(\d+)\]$} $name -> index
        lappend matched [list $index $name]
      }
    }
    if {![llength $matched]} {
      error "no port matches $pattern"
    }
    foreach entry [lsort -integer -index 0 $matched] {
      lappend names [lindex $entry 1]
    }
  }
  return $names
}

# a stream's pins kept together and in bus order within one stretch of one edge
proc acu_pin_group {side from to patterns} {
  set region [format "%s:%.2f-%.2f" $side $from $to]
  set_io_pin_constraint -group -order -region $region -pin_names [acu_port_names $patterns]
}
