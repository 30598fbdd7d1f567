NUM_CORES ?= 10
WORK ?= build/padl
# the own checks read one variant: base, release 1.1's layout, or eco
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

.PHONY: synth floorplan place cts route final eco ci-place check-place model signoff signoff-eco signoff-base clean

synth floorplan place cts route:
	$(ORFS) $@

# the routed block goes through the hold ECO before finishing (HOLD_ECO = 0
# leaves it out): the stage reads 5_3_fillcell.odb, the router's output, and
# writes 5_route.odb, which the finishing stages read
HOLD_ECO ?= 1

final:
	$(ORFS) route
	$(if $(filter 1,$(HOLD_ECO)),$(MAKE) --no-print-directory eco)
	$(ORFS) finish

# hold ECO on the routed block: the endpoints come from its own extracted
# timing at FF, in each sign-off mode, and only the changed nets are routed
# again; with nothing to mend the database passes unchanged. The route runs
# on a copy cut down to the cells near those nets, with every other wire there
# held as special wiring, and its wires are then merged into the block and
# checked there. The other nets of a violation, in the route or in that
# check, join the next round's route
ECO_HOLD_MARGIN ?= 3
ECO_ROUTE_HALO ?= 2
ECO_ROUNDS ?= 3
ECO = $(ORFS) run ECO_INPUT=5_3_fillcell.odb ECO_ODB=$(abspath $(RESULTS))/5_3_fillcell.odb \
	ECO_SPEF=$(abspath $(RESULTS))/5_4_eco_hold.spef ECO_HOLD_LIST=$(abspath $(RESULTS))/5_4_eco_hold.txt \
	ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_ROUTE_HALO=$(ECO_ROUTE_HALO)
ECO_SCRIPTS = $(addprefix flow/scripts/,eco_hold.tcl eco.tcl eco_route.tcl eco_merge.tcl)

eco: $(RESULTS)/5_4_eco.odb

$(RESULTS)/5_4_eco.odb: $(RESULTS)/5_3_fillcell.odb $(ECO_SCRIPTS)
	rm -f $@ $(addprefix $(RESULTS)/5_4_eco,_hold.* _edit.odb _nets.txt _wires.txt _extra.txt)
	$(ECO) RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_hold.tcl RUN_LOG_NAME_STEM=5_4_eco_hold_func ECO_MODE=func
	$(ECO) RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_hold.tcl RUN_LOG_NAME_STEM=5_4_eco_hold_shift ECO_MODE=shift
	test -f $(RESULTS)/5_4_eco_hold.txt.func -a -f $(RESULTS)/5_4_eco_hold.txt.shift
	for round in $$(seq $(ECO_ROUNDS)); do \
	  $(ECO) RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$$round || exit 1; \
	  test -f $@ && break; \
	  rm -f $(RESULTS)/5_4_eco_wires.txt; \
	  $(ECO) RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_route_$$round || exit 1; \
	  test -f $(RESULTS)/5_4_eco_wires.txt || continue; \
	  $(ECO) RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_merge.tcl RUN_LOG_NAME_STEM=5_4_eco_merge_$$round || exit 1; \
	  test -f $@ && break; \
	done; \
	test -f $@
	cp $(RESULTS)/5_4_eco.sdc $(RESULTS)/5_route.sdc
	cp $@ $(RESULTS)/5_route.odb

# power recovery ECO on the final database: the patched RTL, resynthesised
# for the equivalence check, and the layout stages in their own variant
ECO_SRC = build/eco/src
ECO_RESULTS = $(WORK)/results/asap7/padl/eco
ECO_ORFS = $(ORFS) FLOW_VARIANT=eco
ECO_RF_GATE_CELL = ICGx5_ASAP7_75t_SL
# a short that the cut-down route cannot mend lies against a held net, which
# the next round routes, so a round stops after 12 passes. The merge check's
# corner-spacing markers against held wires took the rounds from 75 nets to
# 95 and 8 markers left in a first trial, so the stage allows six
ECO_RF_ROUTE_PASSES = 12
ECO_RF_ROUNDS = 6
# ECO_RF_ROUTE (eco_rf_gates.tcl): block routes the changed nets with the
# router on the whole block, in one session, every other wire kept where no
# violation is; guided routes every signal net again inside release 1.1's
# guides, with new guides for the changed nets; fresh routes every signal net
# again along a new global route; cut is the cut-down copy in rounds above.
# block left about 1,100 M1 and M2 spacing markers at cell pins that no pass
# mended, cut left corner-spacing markers against held wires (pwr-01), and
# fresh closed but took lane 0's transmit hold at SS from +2.51 to +2.12 ps
# (rel-07's record)
ECO_RF_ROUTE ?= guided
ECO_RF_BLOCK_PASSES = 20
ECO_RF_SCRIPTS = $(addprefix flow/scripts/,eco_rf_gates.tcl eco_route.tcl eco_merge.tcl)

.PHONY: eco-src eco-synth eco-gates eco-swap eco-final

eco-src: build/eco/design.json

build/eco/design.json: design.json $(wildcard rtl/*.v) $(wildcard eco/*.patch)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl design.json $(ECO_SRC)/
	for patch in $(sort $(wildcard eco/*.patch)); do patch -s -d $(ECO_SRC) -p1 < $$patch || exit 1; done
	sed 's|"rtl/|"$(ECO_SRC)/rtl/|' $(ECO_SRC)/design.json > $@

eco-synth: $(ECO_RESULTS)/1_2_yosys_eco.v

# ABC's result follows the order of its input, which any change to the design
# shuffles; the wide CRC parities of the receive core then came out grouped
# otherwise than in release 1.1's netlist, and sign-off's equiv left 12 of them
# undecided at its conflict limit. The patch adds only clock gates and wiring,
# so the patched synthesis hands ABC its logic in the order of release 1.1's:
# a reference synthesis of release 1.1's RTL (its own variant) keeps ABC's
# input, and scripts/abc_order.py lists the patched design's logic in that
# order, or stops if the logic differs from it (flow/scripts/synth.tcl)
ECO_ORDER = $(abspath $(ECO_RESULTS))/abc_order_ref

$(ECO_RESULTS)/abc_order_ref.blif: $(sort $(wildcard rtl/*.v)) flow/config.mk flow/scripts/synth.tcl scripts/abc_order.py
	mkdir -p $(ECO_RESULTS)
	rm -f $@ $(ECO_ORDER).json
	ABC_ORDER_SAVE=$(ECO_ORDER) $(ORFS) FLOW_VARIANT=eco_ref do-yosys-canonicalize do-yosys
	test -s $@ && test -s $(ECO_ORDER).json

$(ECO_RESULTS)/1_2_yosys_eco.v: build/eco/design.json scripts/eco_synth_names.py $(ECO_RESULTS)/abc_order_ref.blif
	rm -f $(WORK)/objects/asap7/padl/eco/abc_order.json*
	ABC_ORDER_REF=$(ECO_ORDER) $(ECO_ORFS) VERILOG_FILES="$(sort $(wildcard $(ECO_SRC)/rtl/*.v))" do-yosys-canonicalize do-yosys
	cat $(WORK)/objects/asap7/padl/eco/abc_order.json.order
	python3 -B scripts/eco_synth_names.py $(ECO_RESULTS)/1_2_yosys.v $@

# stage 1: a clock gate at each register-file port, on the final database. The
# edit is made again from the start in every round, with the nets of the last
# round's violations routed too (as in the hold ECO)
eco-gates: $(ECO_RESULTS)/5_4_eco.odb

$(ECO_RESULTS)/5_4_eco.odb: $(BASE_RESULTS)/6_final.odb $(BASE_RESULTS)/route.guide $(ECO_RF_SCRIPTS)
	mkdir -p $(ECO_RESULTS)
	rm -f $@ $(addprefix $(ECO_RESULTS)/5_4_eco,_edit.odb _nets.txt _wires.txt _extra.txt _removed.txt .sdc)
	cp $(BASE_RESULTS)/6_final.odb $(ECO_RESULTS)/5_4_start.odb
	cp $(BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_1_grt.sdc
ifneq ($(ECO_RF_ROUTE),cut)
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_rf_gates.tcl RUN_LOG_NAME_STEM=5_4_eco_gates \
	  ECO_RF_GATE_CELL=$(ECO_RF_GATE_CELL) ECO_RF_ROUTE=$(ECO_RF_ROUTE) \
	  ECO_RF_GUIDES=$(abspath $(BASE_RESULTS))/route.guide DETAILED_ROUTE_END_ITERATION=$(ECO_RF_BLOCK_PASSES)
else
	for round in $$(seq $(ECO_RF_ROUNDS)); do \
	  $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_rf_gates.tcl RUN_LOG_NAME_STEM=5_4_eco_gates_$$round \
	    ECO_RF_GATE_CELL=$(ECO_RF_GATE_CELL) || exit 1; \
	  rm -f $(ECO_RESULTS)/5_4_eco_wires.txt; \
	  $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_route_$$round \
	    ECO_ROUTE_HALO=$(ECO_ROUTE_HALO) DETAILED_ROUTE_END_ITERATION=$(ECO_RF_ROUTE_PASSES) || exit 1; \
	  test -f $(ECO_RESULTS)/5_4_eco_wires.txt || continue; \
	  $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_merge.tcl RUN_LOG_NAME_STEM=5_4_eco_merge_$$round || exit 1; \
	  test -f $@ && break; \
	done
endif
	test -f $@

# stage 2: a threshold-voltage swap on the routed stage 1. It moves no cell and
# changes no wire, which the sign-off run of padl_eco_swap.toml judges with its
# [frozen] layers. The cells are chosen in func and the list is judged in
# shift; where shift takes swaps back, what it keeps is judged in func once
# more. Clock cells keep their flavour: their swap made the core_clk tree
# later, which moved the port budgets' reference register, and sign-off then
# read 24.8 ps on an input-port path that the swap's own session held at 30
ECO_SWAP_STEM = $(abspath $(ECO_RESULTS))/5_5_swap
ECO_SWAP = $(ECO_ORFS) NUM_CORES=4 run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_vt_swap.tcl ECO_SWAP_CLOCK=0 \
	ECO_SWAP_INPUT=$(abspath $(ECO_RESULTS))/5_4_eco.odb ECO_SWAP_SPEF=$(ECO_SWAP_STEM).spef ECO_SWAP_REPORT=$(ECO_SWAP_STEM).txt

# then the forwarded clocks' delay cells and the data pins' path cells take the
# flavour that widens each lane's narrower transmit margin (eco_tx_window.tcl),
# chosen at SS and judged at each corner in a session of its own. A delay cell
# or path cell swapped here may go to a lower threshold
ECO_TXW = $(ECO_ORFS) NUM_CORES=1 run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_tx_window.tcl \
	ECO_TXW_INPUT=$(ECO_SWAP_STEM)_judged.odb ECO_TXW_OUTPUT=$(ECO_SWAP_STEM)_tx.odb ECO_TXW_SPEF=$(ECO_SWAP_STEM).spef

eco-swap: $(ECO_RESULTS)/5_5_swap.odb

$(ECO_RESULTS)/5_5_swap.odb: $(ECO_RESULTS)/5_4_eco.odb flow/scripts/eco_vt_swap.tcl flow/scripts/eco_tx_window.tcl
	rm -f $(ECO_SWAP_STEM).* $(ECO_SWAP_STEM)_*
	$(ECO_SWAP) RUN_LOG_NAME_STEM=5_5_swap_func ECO_SWAP_MODE=func ECO_SWAP_LIST= ECO_SWAP_OUTPUT=$(ECO_SWAP_STEM)_func.odb
	$(ECO_SWAP) RUN_LOG_NAME_STEM=5_5_swap_shift ECO_SWAP_MODE=shift ECO_SWAP_LIST=$(ECO_SWAP_STEM)_func.odb.swaps \
		ECO_SWAP_OUTPUT=$(ECO_SWAP_STEM)_shift.odb
	if cmp -s $(ECO_SWAP_STEM)_func.odb.swaps $(ECO_SWAP_STEM)_shift.odb.swaps; then \
	  cp $(ECO_SWAP_STEM)_shift.odb $(ECO_SWAP_STEM)_judged.odb; \
	  cp $(ECO_SWAP_STEM)_shift.odb.swaps $(ECO_SWAP_STEM)_judged.odb.swaps; \
	else \
	  $(ECO_SWAP) RUN_LOG_NAME_STEM=5_5_swap_check ECO_SWAP_MODE=func ECO_SWAP_LIST=$(ECO_SWAP_STEM)_shift.odb.swaps \
	    ECO_SWAP_OUTPUT=$(ECO_SWAP_STEM)_judged.odb; \
	fi
	test -s $(ECO_SWAP_STEM)_judged.odb
	$(ECO_TXW) RUN_LOG_NAME_STEM=5_5_swap_tx_choose ECO_TXW_STEP=choose ECO_TXW_CORNER=slow \
		ECO_TXW_REPORT=$(ECO_SWAP_STEM).txt
	for corner in slow typical fast; do \
	  $(ECO_TXW) RUN_LOG_NAME_STEM=5_5_swap_tx_$$corner ECO_TXW_STEP=judge ECO_TXW_CORNER=$$corner \
	    ECO_TXW_REPORT=$(ECO_SWAP_STEM).txt || exit 1; \
	  test -f $(ECO_SWAP_STEM)_tx.odb.$$corner || exit 1; \
	done
	cp $(ECO_SWAP_STEM)_tx.odb $@

# the flow's finishing stages on the swapped block
eco-final: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/5_5_swap.odb
	rm -f $(addprefix $(ECO_RESULTS)/6_,1_fill.odb final.odb final.v final.spef final.def final.gds)
	cp $< $(ECO_RESULTS)/5_route.odb
	cp $(ECO_RESULTS)/5_4_eco.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_ORFS) do-finish
	$(ECO_ORFS) do-gds
	test -s $@

# functional ECO on release 1.2's final database: its own source copy, with
# the register-file gates' patch and then each fix applied in order, and its
# own flow variant, so that release 1.2's rules above still build release 1.2
ECO_FIX_SRC = build/eco_fix/src
ECO_FIX_RESULTS = $(WORK)/results/asap7/padl/eco_fix
ECO_FIX_PATCHES = eco/rf_clock_gates.patch $(sort $(wildcard eco/fixes/*.patch))
ECO_FIX_INPUTS = design.json $(sort $(wildcard rtl/*.v tb/*)) $(ECO_FIX_PATCHES)

.PHONY: eco-fix-src eco-fix-synth eco-fix-gates eco-fix-final FORCE

eco-fix-src: build/eco_fix/design.json

# the copy is made again when the inputs' content changes, and the list of
# patches is part of it, so a fix taken out is also seen. The digest file is
# rewritten only then, which keeps the synthesis below from running again for
# a touched file
build/eco_fix/inputs.sha256: FORCE
	mkdir -p $(@D)
	sha256sum $(ECO_FIX_INPUTS) > $@.new
	if cmp -s $@.new $@ && test -f build/eco_fix/design.json; then rm $@.new; else mv $@.new $@; fi

build/eco_fix/design.json: build/eco_fix/inputs.sha256
	rm -rf $@ $(ECO_FIX_SRC)
	mkdir -p $(ECO_FIX_SRC)
	cp -r rtl tb design.json $(ECO_FIX_SRC)/
	for patch in $(ECO_FIX_PATCHES); do patch -s -d $(ECO_FIX_SRC) -p1 < $$patch || exit 1; done
	sed -e 's|"rtl/|"$(ECO_FIX_SRC)/rtl/|' -e 's|"tb/|"$(ECO_FIX_SRC)/tb/|' $(ECO_FIX_SRC)/design.json > $@

FORCE:

eco-fix-synth: $(ECO_FIX_RESULTS)/1_2_yosys_eco_fix.v

# the fixes change logic, and ABC maps the whole design otherwise after any
# change to its input, so scripts/abc_order.py runs in its changed mode: ABC
# maps release 1.1's input again for the logic that matches it, and the cones
# of the changed registers on their own. The reference is release 1.2's
# (eco-synth above)
$(ECO_FIX_RESULTS)/1_2_yosys_eco_fix.v: build/eco_fix/design.json scripts/eco_synth_names.py $(ECO_RESULTS)/abc_order_ref.blif
	rm -f $(WORK)/objects/asap7/padl/eco_fix/abc_order.json*
	ABC_ORDER_REF=$(ECO_ORDER) ABC_ORDER_MODE=changed $(ORFS) FLOW_VARIANT=eco_fix \
		VERILOG_FILES="$(sort $(wildcard $(ECO_FIX_SRC)/rtl/*.v))" do-yosys-canonicalize do-yosys
	cat $(WORK)/objects/asap7/padl/eco_fix/abc_order.json.order
	python3 -B scripts/eco_synth_names.py $(ECO_FIX_RESULTS)/1_2_yosys.v $@

# the edit: scripts/eco_patch.py compares release 1.2's final netlist with the
# resynthesis (its automatic register names, which it pairs by behaviour) by
# random simulation and lists the changed registers' new gates,
# the nets that they tap and the gates that the change frees. eco_fix.tcl makes
# those edits on release 1.2's final database, places the new gates beside
# their loads with every other cell locked, and routes only the changed nets
ECO_FIX_START = $(ECO_RESULTS)/6_final.odb
ECO_FIX_STEM = $(abspath $(ECO_FIX_RESULTS))/5_6_fix

eco-fix-gates: $(ECO_FIX_RESULTS)/5_6_fix.odb

$(ECO_FIX_STEM)_patch.txt: $(ECO_FIX_RESULTS)/1_2_yosys_eco_fix.v $(ECO_FIX_START) scripts/eco_patch.py
	rm -f $@
	python3 -B scripts/eco_patch.py --new $(ECO_FIX_RESULTS)/1_2_yosys.v --old $(ECO_RESULTS)/6_final.v \
		--liberty $(call kit_libs,SLOW) --patch $@.partial --report $(ECO_FIX_STEM)_patch.rpt
	mv $@.partial $@

$(ECO_FIX_RESULTS)/5_6_fix.odb: $(ECO_FIX_STEM)_patch.txt flow/scripts/eco_fix.tcl flow/scripts/eco_route_changed.tcl
	rm -f $@ $(ECO_FIX_STEM).v $(ECO_FIX_STEM)_nets.txt $(ECO_FIX_STEM).rpt
	cp $(ECO_RESULTS)/6_final.sdc $(ECO_FIX_RESULTS)/5_6_fix.sdc
	$(ORFS) FLOW_VARIANT=eco_fix run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_fix.tcl RUN_LOG_NAME_STEM=5_6_fix \
		ECO_FIX_INPUT=$(abspath $(ECO_FIX_START)) ECO_FIX_PATCH=$(ECO_FIX_STEM)_patch.txt \
		ECO_FIX_OUTPUT=$(abspath $@) ECO_FIX_NETS=$(ECO_FIX_STEM)_nets.txt ECO_FIX_REPORT=$(ECO_FIX_STEM).rpt \
		ECO_FIX_VERILOG=$(ECO_FIX_STEM).v ECO_FIX_ROUTE=1 ECO_ROUTE_GUIDES=$(abspath $(BASE_RESULTS))/route.guide
	test -s $@
	python3 -B scripts/eco_patch.py --check --new $(ECO_FIX_RESULTS)/1_2_yosys.v --old $(ECO_FIX_STEM).v \
		--liberty $(call kit_libs,SLOW) --report $(ECO_FIX_STEM)_check.rpt

# the flow's finishing stages on the edited block
eco-fix-final: $(ECO_FIX_RESULTS)/6_final.gds

$(ECO_FIX_RESULTS)/6_final.gds: $(ECO_FIX_RESULTS)/5_6_fix.odb
	rm -f $(addprefix $(ECO_FIX_RESULTS)/6_,1_fill.odb final.odb final.v final.spef final.def final.gds)
	cp $< $(ECO_FIX_RESULTS)/5_route.odb
	cp $(ECO_FIX_RESULTS)/5_6_fix.sdc $(ECO_FIX_RESULTS)/5_route.sdc
	$(ORFS) FLOW_VARIANT=eco_fix do-finish
	$(ORFS) FLOW_VARIANT=eco_fix do-gds
	test -s $@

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

# release 1.1's layout, the power recovery ECO on it and the functional ECO on
# that, then the functional ECO's sign-off and the own checks, views, margins
# and picture on its layout; every step runs, and any failure fails the
# target. The run renews runs/signoff.csv, which is committed with its record
SIGNOFF_FLAGS ?= --record

ECO_CHECKS = clock-report scan-shift power-ratio xcheck handoff model-check margins picture rf-clocks

signoff: final
	$(MAKE) --no-print-directory eco-final eco-synth
	$(MAKE) --no-print-directory eco-fix-synth
	$(MAKE) --no-print-directory eco-fix-final
	status=0; \
	signoff run signoff/padl_eco_fix.toml $(SIGNOFF_FLAGS) || status=1; \
	if grep -q '^padl-eco-fix:equiv' signoff/pending; then scripts/equiv_rest.sh build/signoff/padl-eco-fix/equiv || status=1; fi; \
	for check in $(ECO_CHECKS); do \
	  $(MAKE) --no-print-directory $$check FLOW_VARIANT=eco_fix SIGNOFF_DIR=build/signoff/padl-eco-fix \
	    XCHECK_RTL=$(ECO_FIX_SRC)/rtl XCHECK_NETLIST=$(ECO_FIX_RESULTS)/1_2_yosys.v \
	    RF_SOURCES=$(ECO_FIX_SRC) RF_NETLIST=$(ECO_FIX_RESULTS)/6_final.v || status=1; \
	done; \
	exit $$status

# release 1.2's sign-off, the proof that its swap moved nothing, and the own
# checks on its layout
signoff-eco: final
	$(MAKE) --no-print-directory eco-final eco-synth
	status=0; \
	signoff run signoff/padl_eco.toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/padl_eco_swap.toml --only frozen --out build/signoff/padl-eco-swap || status=1; \
	for check in $(ECO_CHECKS); do \
	  $(MAKE) --no-print-directory $$check FLOW_VARIANT=eco SIGNOFF_DIR=build/signoff/padl-eco \
	    XCHECK_RTL=$(ECO_SRC)/rtl XCHECK_NETLIST=$(ECO_RESULTS)/1_2_yosys.v || status=1; \
	done; \
	exit $$status

# release 1.1's sign-off, on the base layout
signoff-base: final
	status=0; \
	signoff run signoff/padl.toml $(SIGNOFF_FLAGS) || status=1; \
	for check in clock-report scan-shift power-ratio xcheck handoff model-check margins picture; do \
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
RF_NETLIST ?= $(ECO_RESULTS)/6_final.v
RF_SOURCES ?= $(ECO_SRC)

.PHONY: rf-clocks
rf-clocks: eco-src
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

# continuous integration: sign-off of the sources and of the newest ECO's
# patched sources, and beside them the flow through placement with its own checks and
# the early sign-off of the placed block; the parts share nothing, so they run
# side by side
.PHONY: ci ci-sources ci-eco
ci:
	$(MAKE) --no-print-directory -j3 --output-sync=target ci-sources ci-eco ci-place

ci-sources: bench-src
	signoff run signoff/padl.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-sources

# the newest ECO's configuration on its patched RTL and bench
ci-eco: eco-fix-src
	signoff run signoff/padl_eco_fix.toml --only lock,design,bench --out build/signoff/ci-eco
