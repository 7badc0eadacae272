foreach file [lsort [glob flow/lib/*.tcl]] {
  source $file
}

set results build/flow/results/asap7/acu/base
set placed_odb [expr {[info exists ::env(CHECK_PLACED)] ? $::env(CHECK_PLACED) : "$results/3_place.odb"}]
set floorplan_odb [expr {[info exists ::env(CHECK_FLOORPLAN)] ? $::env(CHECK_FLOORPLAN) : "$results/2_floorplan.odb"}]

# the flow's settings, from its configuration and the locked limits
proc read_settings {file} {
  set settings {}
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^export\s+(\w+)\s*=\s*([^$]*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $handle
  return $settings
}
set config [read_settings flow/acu/config.mk]
set handle [open signoff/acu.limits.toml]
regexp {\[routing\][^\[]*top_layer\s*=\s*"(\w+)"} [read $handle] -> top_layer
close $handle
set ::env(SCAN_EXCLUDE) [dict get $config SCAN_EXCLUDE]

set failures 0
proc judge {item ok detail} {
  puts [format "%s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc layer_index {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

# utilization and shape of the floorplan after the scan swap, with macros and taps
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_odb
set block [[$floorplan getChip] getBlock]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set width [expr {double([$core dx]) / $dbu}]
set height [expr {double([$core dy]) / $dbu}]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set utilization [expr {100.0 * $area / ($width * $height)}]
judge utilization [expr {abs($utilization - 53.0) <= 0.5}] [format "%.2f%% of the core at the floorplan, 53.0 +- 0.5" $utilization]
judge aspect [expr {abs($width / $height - 1.6) <= 0.01}] [format "%.2f x %.2f um, %.3f:1" $width $height [expr {$width / $height}]]

read_db $placed_odb
set block [acu_block]
lassign [acu_core_box] core_lx core_ly core_ux core_uy
lassign [acu_die_box] die_lx die_ly die_ux die_uy
set halo [dict get $config MACRO_HALO]
set epsilon 0.001

# macros
set macros [acu_macros]
set masters [lsort [lmap inst $macros { [$inst getMaster] getName }]]
judge macros [expr {[llength $macros] == 10 && [llength [lsearch -all $masters fakeram_256x128]] == 9}] "[llength $macros] macros: [lsort -unique $masters]"
foreach inst $macros {
  set orientation [$inst getOrient]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}]
  judge orientation [expr {$orientation in {R0 MX MY R180} && $fixed}] "[$inst getName] $orientation [$inst getPlacementStatus]"
}

# keep-outs: no cell within a macro's halo, the channel before each pin edge wide enough, narrow gaps blocked
set intruders {}
set grown [lmap inst $macros { acu_grow_box [acu_inst_box $inst] [expr {$halo - $epsilon}] }]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [acu_inst_box $inst]
  foreach keep $grown {
    if {[acu_boxes_overlap $box $keep]} {
      lappend intruders [$inst getName]
    }
  }
}
judge halo [expr {![llength $intruders]}] "[llength $intruders] cells within $halo um of a macro [lrange $intruders 0 4]"
foreach inst $macros {
  set room [acu_pin_room $inst]
  judge channel [expr {$room >= 14.0 - $epsilon}] [format "%s pins face %.2f um" [$inst getName] $room]
}
set blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set area [list [acu_um [$box xMin]] [acu_um [$box yMin]] [acu_um [$box xMax]] [acu_um [$box yMax]]]
  foreach inst [$block getInsts] {
    if {[acu_is_core_cell $inst] && [acu_boxes_overlap [acu_inst_box $inst] $area]} {
      incr blocked
    }
  }
}
judge blockage [expr {$blocked == 0}] "$blocked cells in [llength [$block getBlockages]] blocked channels"

# pin sides, and the clock in the middle of the south edge
proc pin_side {bterm} {
  lassign [acu_die_box] die_lx die_ly die_ux die_uy
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set sides {}
  if {[acu_um [$box xMin]] <= $die_lx + 0.001} { lappend sides west }
  if {[acu_um [$box xMax]] >= $die_ux - 0.001} { lappend sides east }
  if {[acu_um [$box yMin]] <= $die_ly + 0.001} { lappend sides south }
  if {[acu_um [$box yMax]] >= $die_uy - 0.001} { lappend sides north }
  return $sides
}
set sides {s_lit_* west s_dma_* north m_res_* east clk south rst_n south scan_* south}
set wrong {}
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pins
  set name [$bterm getName]
  set expected ""
  dict for {pattern side} $sides {
    if {[string match $pattern $name]} {
      set expected $side
    }
  }
  if {![llength [$bterm getBPins]] || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE" || $expected ni [pin_side $bterm]} {
    lappend wrong $name
  }
}
judge pins [expr {![llength $wrong]}] "[expr {$pins - [llength $wrong]}] of $pins signal pins on their side [lrange $wrong 0 4]"
set clock_box [[$block findBTerm clk] getBBox]
set clock_x [acu_um [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]]
set middle [expr {($die_lx + $die_ux) / 2}]
judge clock [expr {abs($clock_x - $middle) <= 1.0}] [format "clk at x %.2f, middle %.2f" $clock_x $middle]

# routing layers
set max_layer [dict get $config MAX_ROUTING_LAYER]
judge layers [expr {$max_layer eq $top_layer}] "signals up to $max_layer, limit $top_layer"
set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [layer_index $top_layer]} {
        lappend high [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  foreach shape [[$net getWire] getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > [layer_index $top_layer]} {
      lappend high [$net getName]
      break
    }
  }
}
judge wires [expr {![llength $high]}] "[llength $high] signal pins or wires above $top_layer [lrange $high 0 4]"

# threshold flavours
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  if {[acu_is_core_cell $inst]} {
    incr cells
    if {[string match *_SL [[$inst getMaster] getName]]} {
      incr slvt
    }
  }
}
judge slvt [expr {$slvt <= 0.25 * $cells}] [format "%d of %d cells, %.1f%%, at most 25%%" $slvt $cells [expr {100.0 * $slvt / $cells}]]

# scan chains, traced from each scan_in through SI and QN to scan_out, across buffers
proc buffer_output {iterm} {
  set inst [$iterm getInst]
  if {![string match BUF* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "A"} {
    return NULL
  }
  return [[$inst findITerm Y] getNet]
}

proc next_links {net} {
  set links {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend links [$iterm getInst]
    } elseif {[set onward [buffer_output $iterm]] ne "NULL"} {
      lappend links {*}[next_links $onward]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend links [$bterm getName]
    }
  }
  return $links
}

set chains [dict get $config SCAN_CHAINS]
set chained {}
set broken {}
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [acu_port_net "scan_in\[$chain\]"]
  set length 0
  while 1 {
    set links [next_links $net]
    if {[llength $links] != 1} {
      lappend broken "scan_in\[$chain\] after $length flops: [llength $links] successors"
      break
    }
    set link [lindex $links 0]
    if {[string match scan_out* $link]} {
      if {$link ne "scan_out\[$chain\]"} {
        lappend broken "scan_in\[$chain\] ends at $link"
      }
      break
    }
    if {[dict exists $chained [$link getName]]} {
      lappend broken "scan_in\[$chain\] loops at [$link getName]"
      break
    }
    dict set chained [$link getName] $chain
    incr length
    set net [acu_net_of $link QN]
  }
  lappend lengths $length
}
set unchained 0
set loose 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] && ![dict exists $chained [$inst getName]]} {
    incr unchained
  }
  if {[string match DFF* $master] && ![acu_scan_excluded $inst]} {
    incr loose
  }
}
judge chains [expr {![llength $broken] && [llength $lengths] == $chains}] "$chains chains of [lsort -integer $lengths] flops [lrange $broken 0 2]"
judge balance [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] "longest and shortest chain differ by at most one flop"
judge coverage [expr {$unchained == 0 && $loose == 0}] "$unchained scan flops outside the chains, $loose flops without a scan twin"

set excluded [lmap inst [$block getInsts] { expr {[acu_scan_excluded $inst] ? [$inst getName] : [continue]} }]
set chained_excluded [lmap name $excluded { expr {[dict exists $chained $name] ? $name : [continue]} }]
judge excluded [expr {[llength $excluded] > 0 && ![llength $chained_excluded]}] "[llength $excluded] flops kept out: [lrange $excluded 0 3]"

set enables 0
foreach flop [acu_scan_flops] {
  set net [acu_net_of $flop SE]
  while {[set driver [$net getFirstOutput]] ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set net [acu_net_of [$driver getInst] A]
  }
  if {[lsearch [lmap bterm [$net getBTerms] { $bterm getName }] scan_en] < 0} {
    incr enables
  }
}
judge enable [expr {$enables == 0}] "$enables scan flops whose SE is not scan_en"

if {$failures > 0} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
