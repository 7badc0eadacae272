#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

cores=${FLOW_CORES:-8}
results=build/flow/results/asap7/acu/base

# flow through placement, which stops on an unmatched constraint, an untimed endpoint, an illegal macro or an
# open supply
make FLOW_CORES=$cores place

# constraints and taps of every mode on the placed database
signoff run signoff/acu.toml --early $results/3_place.odb -j $cores --out ${SIGNOFF_OUT:-build/flow/signoff-early}

# floorplan and scan targets
openroad -exit -no_init -threads 1 flow/check_floorplan.tcl
