CHECKS_RESULTS = build/flow/results/asap7/acu/base

SCAN_ODB ?= $(CHECKS_RESULTS)/3_place.odb
SLVT_ODB ?= $(CHECKS_RESULTS)/3_place.odb
CLOCK_ODB ?=

.PHONY: checks scan-sim xcheck slvt-share clock-arrivals

checks: xcheck slvt-share scan-sim clock-arrivals

# shift through every chain of the stitched netlist
scan-sim:
	SCAN_ODB=$(SCAN_ODB) checks/scan_sim.sh

# no unknown control output after reset, idle and under traffic
xcheck:
	checks/xcheck.sh

slvt-share:
	mkdir -p build/checks
	set -o pipefail; SLVT_ODB=$(SLVT_ODB) openroad -exit -no_init -threads 1 checks/slvt_share.tcl 2>&1 | tee build/checks/slvt_share.log

# insertion delay and skew at SS and FF
clock-arrivals:
	CLOCK_ODB=$(CLOCK_ODB) checks/clock_arrivals.sh
