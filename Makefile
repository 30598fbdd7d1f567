NUM_CORES ?= 8
WORK ?= build/padl
RESULTS = $(WORK)/results/asap7/padl/base

# the platform resets DONT_USE_CELLS, so it is given here; DFFHQx4 and
# DFFLQx4 have no scan twin
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE)'

.PHONY: synth floorplan place cts route final ci-place check-place model signoff clean

synth floorplan place cts route:
	$(ORFS) $@

final:
	$(ORFS) finish

# the checks read the legalized placement, since keep-outs and supply pins
# mean little before the cells sit in rows
ci-place: place
	$(MAKE) --no-print-directory check-place
	signoff run signoff/padl.toml --early $(RESULTS)/3_place.odb

CHECK_ODB ?= $(RESULTS)/3_place.odb

check-place:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_place.tcl RUN_LOG_NAME_STEM=check_place_func \
		CHECK_ODB=$(CHECK_ODB) PADL_SDC_MODE=func
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_place.tcl RUN_LOG_NAME_STEM=check_place_shift \
		CHECK_ODB=$(CHECK_ODB) PADL_SDC_MODE=shift

model:
	$(MAKE) -C model/murphi

signoff: final
	signoff run signoff/padl.toml

clean:
	rm -rf $(WORK)
