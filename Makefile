NUM_CORES ?= 10
WORK ?= build/padl
# the own checks read one variant of the flow
FLOW_VARIANT ?= base
BASE_RESULTS = $(WORK)/results/asap7/padl/base
RESULTS = $(WORK)/results/asap7/padl/$(FLOW_VARIANT)

# the platform resets DONT_USE_CELLS, so it is given here; DFFHQx4 and
# DFFLQx4 have no scan twin
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# the flow's own makefile runs its stages one at a time, also under make -j
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE)'

.PHONY: synth floorplan place cts route final eco swap ci-place check-place model signoff clean FORCE

synth floorplan place cts route:
	$(ORFS) $@

# the routed block goes through the hold ECO, the threshold-voltage swap and the setup step
# before finishing: the hold ECO reads 5_3_fillcell.odb, the router's output,
# and the setup step writes 5_route.odb, which the finishing stages read
final:
	$(ORFS) route
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory swap
	$(MAKE) --no-print-directory setup
	$(ORFS) finish

# hold and slew ECO on the routed block: the endpoints come from its own extracted
# timing at FF, in each sign-off mode, and only the changed nets are routed
# again; with nothing to mend the database passes unchanged. The route runs
# on a copy cut down to the cells near those nets, with every other wire there
# held as special wiring, and its wires are then merged into the block and
# checked there. The other nets of a violation, in the route or in that
# check, join the next round's route
ECO_HOLD_MARGIN ?= 3
ECO_ROUTE_HALO ?= 2
# the slew buffers took six rounds in eco-06: from the third on, each round's
# merge check found one M3 corner-spacing marker against a held wire, whose
# net the next round routed too
ECO_ROUNDS ?= 8
# a violation against a held wire stays through every pass, and the next
# round routes that net too; the router's 64 passes spent 19.5 minutes on
# one such violation, unchanged after the third
ECO_ROUTE_ITERATIONS ?= 20
# the same round buffers every net whose loads come within 20 ps of the
# kit's 320 ps slew limit at SS or FF, one buffer for each 16 loads
ECO_SLEW_MARGIN ?= 20
ECO_SLEW_FANOUT ?= 16
# and splits every clock leaf whose register clock pins come within 5 ps of
# the 60 ps limit at TT: in lay-04 three leaves of the descriptor store's
# gated clocks spread over 40 um and reached 71.6 ps
ECO_CLOCK_SLEW_MARGIN ?= 5
ECO = $(ORFS) run ECO_INPUT=5_3_fillcell.odb ECO_ODB=$(abspath $(RESULTS))/5_3_fillcell.odb \
	ECO_SPEF=$(abspath $(RESULTS))/5_4_eco_hold.spef ECO_HOLD_LIST=$(abspath $(RESULTS))/5_4_eco_hold.txt \
	ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_ROUTE_HALO=$(ECO_ROUTE_HALO) \
	ECO_SLEW_LIST=$(abspath $(RESULTS))/5_4_eco_slew.txt ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
	ECO_SLEW_FANOUT=$(ECO_SLEW_FANOUT)
ECO_SCRIPTS = $(addprefix flow/scripts/,eco_hold.tcl eco_slew.tcl eco.tcl eco_route.tcl eco_merge.tcl)

eco: $(RESULTS)/5_4_eco.odb

$(RESULTS)/5_4_eco.odb: $(RESULTS)/5_3_fillcell.odb $(ECO_SCRIPTS)
	rm -f $@ $(addprefix $(RESULTS)/5_4_eco,_hold.* _slew.* _edit.odb _nets.txt _wires.txt _extra.txt)
	$(ECO) RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_hold.tcl RUN_LOG_NAME_STEM=5_4_eco_hold_func ECO_MODE=func
	$(ECO) RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_hold.tcl RUN_LOG_NAME_STEM=5_4_eco_hold_shift ECO_MODE=shift
	test -f $(RESULTS)/5_4_eco_hold.txt.func -a -f $(RESULTS)/5_4_eco_hold.txt.shift
	$(ECO) RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_slew.tcl RUN_LOG_NAME_STEM=5_4_eco_slew_fast ECO_CORNER=fast
	$(ECO) RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_slew.tcl RUN_LOG_NAME_STEM=5_4_eco_slew_slow ECO_CORNER=slow
	$(ECO) RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_slew.tcl RUN_LOG_NAME_STEM=5_4_eco_slew_typical ECO_CORNER=typical \
	  ECO_CLOCK_SLEW_MARGIN=$(ECO_CLOCK_SLEW_MARGIN)
	test -f $(RESULTS)/5_4_eco_slew.txt.fast -a -f $(RESULTS)/5_4_eco_slew.txt.slow -a -f $(RESULTS)/5_4_eco_slew.txt.typical
	for round in $$(seq $(ECO_ROUNDS)); do \
	  $(ECO) RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$$round || exit 1; \
	  test -f $@ && break; \
	  rm -f $(RESULTS)/5_4_eco_wires.txt; \
	  $(ECO) RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_route_$$round \
	    DETAILED_ROUTE_END_ITERATION=$(ECO_ROUTE_ITERATIONS) || exit 1; \
	  test -f $(RESULTS)/5_4_eco_wires.txt || continue; \
	  $(ECO) RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_merge.tcl RUN_LOG_NAME_STEM=5_4_eco_merge_$$round || exit 1; \
	  test -f $@ && break; \
	done; \
	test -f $@
	cp $(RESULTS)/5_4_eco.sdc $(RESULTS)/5_route.sdc
	cp $@ $(RESULTS)/5_route.odb

# threshold-voltage swap on the routed block, after the hold ECO: cells with
# slack to spare take a higher threshold, with no cell moved and no wire
# changed. The cells are chosen in func and the list is judged in shift; where
# shift takes swaps back, what it keeps is judged in func once more. Clock
# cells keep their flavour, since their swap made the core_clk tree later and
# moved the port budgets' reference register
SWAP_STEM = $(abspath $(RESULTS))/5_5_swap
SWAP = $(ORFS) NUM_CORES=4 run RUN_SCRIPT=$(CURDIR)/flow/scripts/vt_swap.tcl ECO_SWAP_CLOCK=0 \
	ECO_SWAP_INPUT=$(abspath $(RESULTS))/5_4_eco.odb ECO_SWAP_SPEF=$(SWAP_STEM).spef ECO_SWAP_REPORT=$(SWAP_STEM).txt

# then the forwarded clocks' delay cells and the data pins' path cells take the
# flavour that widens each lane's narrower transmit margin (tx_window.tcl),
# chosen at SS and judged at each corner in a session of its own. A cell
# swapped here may go to a lower threshold
TXW = $(ORFS) NUM_CORES=1 run RUN_SCRIPT=$(CURDIR)/flow/scripts/tx_window.tcl \
	ECO_TXW_INPUT=$(SWAP_STEM)_judged.odb ECO_TXW_OUTPUT=$(SWAP_STEM)_tx.odb ECO_TXW_SPEF=$(SWAP_STEM).spef

swap: $(RESULTS)/5_5_swap.odb

$(RESULTS)/5_5_swap.odb: $(RESULTS)/5_4_eco.odb flow/scripts/vt_swap.tcl flow/scripts/tx_window.tcl
	rm -f $(SWAP_STEM).* $(SWAP_STEM)_*
	$(SWAP) RUN_LOG_NAME_STEM=5_5_swap_func ECO_SWAP_MODE=func ECO_SWAP_LIST= ECO_SWAP_OUTPUT=$(SWAP_STEM)_func.odb
	$(SWAP) RUN_LOG_NAME_STEM=5_5_swap_shift ECO_SWAP_MODE=shift ECO_SWAP_LIST=$(SWAP_STEM)_func.odb.swaps \
		ECO_SWAP_OUTPUT=$(SWAP_STEM)_shift.odb
	if cmp -s $(SWAP_STEM)_func.odb.swaps $(SWAP_STEM)_shift.odb.swaps; then \
	  cp $(SWAP_STEM)_shift.odb $(SWAP_STEM)_judged.odb; \
	  cp $(SWAP_STEM)_shift.odb.swaps $(SWAP_STEM)_judged.odb.swaps; \
	else \
	  $(SWAP) RUN_LOG_NAME_STEM=5_5_swap_check ECO_SWAP_MODE=func ECO_SWAP_LIST=$(SWAP_STEM)_shift.odb.swaps \
	    ECO_SWAP_OUTPUT=$(SWAP_STEM)_judged.odb; \
	fi
	test -s $(SWAP_STEM)_judged.odb
	$(TXW) RUN_LOG_NAME_STEM=5_5_swap_tx_choose ECO_TXW_STEP=choose ECO_TXW_CORNER=slow \
		ECO_TXW_REPORT=$(SWAP_STEM).txt
	for corner in slow typical fast; do \
	  $(TXW) RUN_LOG_NAME_STEM=5_5_swap_tx_$$corner ECO_TXW_STEP=judge ECO_TXW_CORNER=$$corner \
	    ECO_TXW_REPORT=$(SWAP_STEM).txt || exit 1; \
	  test -f $(SWAP_STEM)_tx.odb.$$corner || exit 1; \
	done
	cp $(SWAP_STEM)_tx.odb $@
	cp $@ $(RESULTS)/5_route.odb

# last, data cells on paths within 14 ps of setup at SS take one flavour lower
# (vt_setup.tcl), again with no cell moved and no wire changed. In lay-04 the
# input budget of net_tx_sof into a clock gate's enable read +7.5 ps, below
# release 1.1's +11.0 ps. The cells are chosen in func and judged in shift, and
# where shift takes swaps back, what it keeps is judged in func once more
SETUP_STEM = $(abspath $(RESULTS))/5_6_setup
SETUP = $(ORFS) NUM_CORES=4 run RUN_SCRIPT=$(CURDIR)/flow/scripts/vt_setup.tcl \
	ECO_SETUP_INPUT=$(abspath $(RESULTS))/5_5_swap.odb ECO_SETUP_SPEF=$(SWAP_STEM).spef \
	ECO_SETUP_REPORT=$(SETUP_STEM).txt

.PHONY: setup

setup: $(RESULTS)/5_6_setup.odb

$(RESULTS)/5_6_setup.odb: $(RESULTS)/5_5_swap.odb flow/scripts/vt_setup.tcl
	rm -f $(SETUP_STEM).* $(SETUP_STEM)_*
	$(SETUP) RUN_LOG_NAME_STEM=5_6_setup_func ECO_SETUP_MODE=func ECO_SETUP_LIST= \
		ECO_SETUP_OUTPUT=$(SETUP_STEM)_func.odb
	$(SETUP) RUN_LOG_NAME_STEM=5_6_setup_shift ECO_SETUP_MODE=shift ECO_SETUP_CHOOSE=0 \
		ECO_SETUP_LIST=$(SETUP_STEM)_func.odb.swaps ECO_SETUP_OUTPUT=$(SETUP_STEM)_shift.odb
	if cmp -s $(SETUP_STEM)_func.odb.swaps $(SETUP_STEM)_shift.odb.swaps; then \
	  cp $(SETUP_STEM)_shift.odb $(SETUP_STEM)_judged.odb; \
	else \
	  $(SETUP) RUN_LOG_NAME_STEM=5_6_setup_check ECO_SETUP_MODE=func ECO_SETUP_CHOOSE=0 \
	    ECO_SETUP_LIST=$(SETUP_STEM)_shift.odb.swaps ECO_SETUP_OUTPUT=$(SETUP_STEM)_judged.odb; \
	fi
	test -s $(SETUP_STEM)_judged.odb
	cp $(SETUP_STEM)_judged.odb $@
	cp $@ $(RESULTS)/5_route.odb

# the design's bench: a copy of the locked bench with the project's own runs
# and checks added by tests/cases/padl_tb.patch. The copy is made again when
# the inputs' content changes
BENCH_INPUTS = $(sort $(wildcard tb/*)) tests/cases/padl_tb.patch

.PHONY: bench-src

bench-src: build/bench/inputs.sha256

build/bench/inputs.sha256: FORCE
	mkdir -p $(@D)
	sha256sum $(BENCH_INPUTS) > $@.new
	if cmp -s $@.new $@ && test -f build/bench/tb/padl_tb.sv; then rm $@.new; \
	else rm -rf build/bench/tb && cp -r tb build/bench/ && patch -s -d build/bench -p1 < tests/cases/padl_tb.patch && mv $@.new $@; fi

FORCE:

# one stage without the dependency check, for work on a copied database
do-%:
	$(ORFS) $@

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

# the layout, its sign-off and the own checks, views, margins and picture on
# it; every step runs, and any failure fails the target. The run renews
# runs/signoff.csv, which is committed with its record
SIGNOFF_FLAGS ?= --record

CHECKS = clock-report scan-shift power-ratio xcheck handoff model-check margins picture rf-clocks

signoff: final bench-src
	status=0; \
	signoff run signoff/padl.toml $(SIGNOFF_FLAGS) || status=1; \
	if grep -q '^padl:equiv' signoff/pending; then scripts/equiv_rest.sh build/signoff/padl/equiv || status=1; fi; \
	for check in $(CHECKS); do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

clean:
	rm -rf $(WORK)

# views for the controller top, from the final database; every session loads
# one corner and reads the constraints' variant for views (PADL_SDC_VIEWS)
HANDOFF = $(WORK)/handoff
HANDOFF_INPUTS = $(addprefix $(RESULTS)/,6_final.odb 6_final.gds 6_final.v 6_final.spef)
HANDOFF_VIEWS = handoff-slow handoff-fast handoff-sdc-shift handoff-lef handoff-gds handoff-netlist handoff-spef
HANDOFF_RUN = $(ORFS) NUM_CORES=1 run HANDOFF_DIR=$(abspath $(HANDOFF))

.PHONY: handoff handoff-inputs $(HANDOFF_VIEWS) model-check

handoff:
	$(MAKE) --no-print-directory -j2 $(HANDOFF_VIEWS)

handoff-inputs:
	@status=0; \
	for file in $(HANDOFF_INPUTS); do \
	  test -s $$file || { echo "handoff: $$file is missing"; status=1; }; \
	done; \
	exit $$status
	mkdir -p $(HANDOFF)

handoff-gds: handoff-inputs
	cp $(RESULTS)/6_final.gds $(HANDOFF)/padl.gds

handoff-netlist: handoff-inputs
	cp $(RESULTS)/6_final.v $(HANDOFF)/padl.v

# the kit's extraction rules have one corner, so both files hold the same
# extraction
handoff-spef: handoff-inputs
	cp $(RESULTS)/6_final.spef $(HANDOFF)/padl_slow.spef
	cp $(RESULTS)/6_final.spef $(HANDOFF)/padl_fast.spef

handoff-lef: handoff-inputs
	$(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_abstract.tcl RUN_LOG_NAME_STEM=handoff_lef
	test -s $(HANDOFF)/padl.lef

# the slow session also writes the func constraints, with the clock arrivals
# that their port budgets refer to resolved on the routed block
handoff-slow handoff-fast: handoff-%: handoff-inputs
	$(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_model.tcl RUN_LOG_NAME_STEM=handoff_$* \
		HANDOFF_CORNER=$* HANDOFF_MODE=func HANDOFF_SDC=$(CURDIR)/flow/constraints/padl.sdc \
		HANDOFF_MODEL=$(abspath $(HANDOFF))/padl_$*.lib \
		$(if $(filter slow,$*),HANDOFF_WRITE_SDC=$(abspath $(HANDOFF))/padl_func.sdc)
	python3 -B scripts/forwarded_clock_arcs.py $(HANDOFF)/padl_$*.lib

handoff-sdc-shift: handoff-inputs
	$(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_model.tcl RUN_LOG_NAME_STEM=handoff_sdc_shift \
		HANDOFF_CORNER=slow HANDOFF_MODE=shift HANDOFF_SDC=$(CURDIR)/flow/constraints/padl_shift.sdc \
		HANDOFF_WRITE_SDC=$(abspath $(HANDOFF))/padl_shift.sdc
	test -s $(HANDOFF)/padl_shift.sdc

# the models against the block at its ports, at both corners
kit_libs = $(shell $(ORFS) print-$(1)_LIB_FILES | sed -n 's/^$(1)_LIB_FILES: //p')

model-check:
	SLOW_LIB_FILES='$(call kit_libs,SLOW)' FAST_LIB_FILES='$(call kit_libs,FAST)' \
		PADL_HANDOFF=$(HANDOFF) python3 -B scripts/model_check.py

# own checks of the targets that sign-off does not measure; each reads the
# flow's results under build/ and fails when they are missing
.PHONY: clock-report scan-shift power-ratio xcheck margins picture

XCHECK_RTL ?= rtl
XCHECK_NETLIST ?= $(BASE_RESULTS)/1_2_yosys.v

# the transmit window is timed with one corner loaded a session, as sign-off
# does; TX_SPEF_DIR may name a folder of CORNER.spef in place of 6_final.spef
TX_CORNERS = SS FF
TX_SPEF_DIR ?=
REPORT_THREADS ?= 4

clock-report:
	mkdir -p $(WORK); \
	status=0; \
	{ PADL_RESULTS=$(RESULTS) openroad -no_init -no_splash -threads $(REPORT_THREADS) -exit scripts/clock_report.tcl || status=1; \
	for corner in $(TX_CORNERS); do \
	  PADL_RESULTS=$(RESULTS) PADL_CORNER=$$corner PADL_SPEF=$(if $(TX_SPEF_DIR),$(TX_SPEF_DIR)/$$corner.spef) \
	    openroad -no_init -no_splash -threads 1 -exit scripts/transmit_skew.tcl || status=1; \
	done; } > $(WORK)/clock_report.txt 2>&1; \
	cat $(WORK)/clock_report.txt; \
	exit $$status

scan-shift:
	PADL_RESULTS=$(RESULTS) python3 -B scripts/scan_shift.py

power-ratio:
	PADL_RESULTS=$(RESULTS) python3 -B scripts/power_ratio.py

xcheck:
	XCHECK_RTL=$(XCHECK_RTL) XCHECK_NETLIST=$(XCHECK_NETLIST) scripts/xcheck.sh

# register-file port clocks against the port enables, in the workload and idle
# runs, on the patched RTL and on the ECO's final netlist
RF_NETLIST ?= $(RESULTS)/6_final.v
RF_SOURCES ?= .

.PHONY: rf-clocks
rf-clocks: bench-src
	RF_SOURCES=$(RF_SOURCES) RF_NETLIST=$(RF_NETLIST) python3 -B scripts/rf_clocks.py

# the margins document of a run, from its sign-off timing and clock report
RUN ?= $(notdir $(WORK))
SIGNOFF_DIR ?= build/signoff/padl

margins:
	PADL_SIGNOFF=$(SIGNOFF_DIR) PADL_CLOCK_REPORT=$(WORK)/clock_report.txt PADL_RUN=$(RUN) \
		PADL_COMMIT=$$(git rev-parse --short HEAD) python3 -B scripts/margins.py

# the README's picture: cells coloured by the unit they serve, register files and pins
PICTURE ?= $(WORK)/units.png

picture:
	PADL_RESULTS=$(RESULTS) PADL_UNIT_MAP=$(WORK)/unit_map.json openroad -python -no_splash -exit scripts/unit_map.py
	$(PYTHON_EXE) scripts/unit_picture.py $(WORK)/unit_map.json $(PICTURE)

# continuous integration: sign-off of the sources, and beside it the flow
# through placement with its own checks and the early sign-off of the placed
# block; the parts share nothing, so they run side by side
.PHONY: ci ci-sources
ci:
	$(MAKE) --no-print-directory -j2 --output-sync=target ci-sources ci-place

ci-sources: bench-src
	signoff run signoff/padl.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-sources
