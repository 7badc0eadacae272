export DESIGN_NAME = acu
export DESIGN_NICKNAME = acu
export PLATFORM = asap7

# design
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = rtl/acu_pkg.sv $(filter-out rtl/acu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export SDC_FILE = constraints/acu_func.sdc
# the flow clears SDC_FILE after synthesis, so the later hooks read the constraints from here
export ACU_SDC = constraints/acu_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# every session
export LAYER_PARASITICS_FILE = flow/acu/setup.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
# LVT comes first, so flops and clock buffers are LVT. RVT is left out because its slow and fast Liberty files
# disagree on the arcs of the XOR, XNOR and half-adder cells.
export ASAP7_USE_VT = LVT SLVT
# the stock adder map and the default synth abc pass give slow adders and multipliers at this size
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 0

# floorplan
# 53% of the core holds the cells after the scan swap (6,725 um2), the taps and the macros (12,991 um2),
# at 1.6:1 and on whole sites and rows
export CORE_WIDTH = 244.944
export CORE_HEIGHT = 153.09
export CORE_MARGIN = 2.16
export DIE_AREA = 0 0 $(shell echo "$(CORE_WIDTH) $(CORE_HEIGHT) $(CORE_MARGIN)" | awk '{printf "%.3f %.3f", $$1 + 2 * $$3, $$2 + 2 * $$3}')
export CORE_AREA = $(CORE_MARGIN) $(CORE_MARGIN) $(shell echo "$(CORE_WIDTH) $(CORE_HEIGHT) $(CORE_MARGIN)" | awk '{printf "%.3f %.3f", $$1 + $$3, $$2 + $$3}')
export MACRO_HALO = 2.16
export MACRO_CHANNEL = 14.04
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)
export MACRO_ROWS_HALO_X = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y = $(MACRO_HALO)
export POST_FLOORPLAN_TCL = flow/acu/floorplan.tcl
export MACRO_PLACEMENT_TCL = flow/acu/macros.tcl
export PDN_TCL = flow/acu/pdn.tcl
export POST_PDN_TCL = flow/acu/supplies.tcl

# scan
export SCAN_CHAINS = 8
export SCAN_EXCLUDE = u_reset_sync.*

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/acu/stitch.tcl
export PRE_IO_PLACEMENT_TCL = flow/acu/pins.tcl
export POST_GLOBAL_PLACE_TCL = flow/acu/place.tcl
# hold is repaired 15 ps past zero, because flat timing at the top reads a block's hold up to 6 ps worse and
# sign-off extracts its own parasitics
export HOLD_SLACK_MARGIN = 15

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = flow/acu/clock.tcl
export POST_CTS_TCL = flow/acu/eco.tcl

export SKIP_REPORT_METRICS = 1
