source $::env(PLATFORM_DIR)/setRC.tcl

foreach file [lsort [glob flow/lib/*.tcl]] {
  source $file
}

# the clock tree is routed on M5 and above, while the platform estimates clock wires at 51 ohm/um
set_wire_rc -clock -layer M5
