FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= build/flow
FLOW_CORES ?= 8
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/acu/base

# the platform sets its own list after reading the design's config, so only the command line can add DFFHQx4,
# which has no scan twin
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/acu/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(FLOW_CORES) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

FLOW_RTL = $(wildcard rtl/*.sv)
FLOW_SDC = constraints/acu_func.sdc constraints/acu_shift.sdc
FLOW_LIB = $(wildcard flow/lib/*.tcl)
FLOW_FLOORPLAN = flow/acu/setup.tcl flow/acu/floorplan.tcl flow/acu/macros.tcl flow/acu/pdn.tcl flow/acu/supplies.tcl
FLOW_PLACE = flow/acu/pins.tcl flow/acu/stitch.tcl flow/acu/place.tcl

FLOW_STAMPS = $(FLOW_WORK)/stamps

.PHONY: synth floorplan place check-floorplan ci-place FORCE

synth: $(FLOW_RESULTS)/1_synth.odb

floorplan: $(FLOW_RESULTS)/2_floorplan.odb

place: $(FLOW_RESULTS)/3_place.odb

# a stage reruns when the content of its inputs changes; the stamps change only then, whatever the dates
$(FLOW_STAMPS)/synth: FORCE
	@STAMP_VARS='$(FLOW_DONT_USE)' flow/stamp.sh $@ $(FLOW_RTL) $(FLOW_SDC) flow/acu/config.mk

$(FLOW_STAMPS)/floorplan: FORCE
	@flow/stamp.sh $@ flow/acu/config.mk $(FLOW_FLOORPLAN) $(FLOW_LIB)

$(FLOW_STAMPS)/place: FORCE
	@flow/stamp.sh $@ $(FLOW_PLACE) $(FLOW_LIB)

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/synth
	$(ORFS) clean_synth
	$(ORFS) synth

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOW_STAMPS)/floorplan
	$(ORFS) do-floorplan

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_STAMPS)/place
	$(ORFS) do-place

check-floorplan: $(FLOW_RESULTS)/3_place.odb
	openroad -exit -no_init -threads 1 flow/check_floorplan.tcl

ci-place:
	flow/ci_place.sh
