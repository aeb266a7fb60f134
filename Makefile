FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3

FLOW_DIR = build/flow
STAMPS = $(FLOW_DIR)/stamps
RESULTS = $(FLOW_DIR)/results/asap7/egress_mirror/base
ORFS = $(MAKE) --no-print-directory -C $(FLOW_DIR) -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_DIR)

# stage inputs
synth_inputs = $(wildcard rtl/*.sv) constraints/func.sdc flow/config.mk flow/synth_report.tcl build/lib/inputs.sha256
cts_inputs = flow/hooks/post_cts.tcl $(wildcard flow/hooks/cts_*.tcl) constraints/func.sdc
route_inputs = $(wildcard flow/hooks/route_*.tcl)
eco_inputs = flow/hooks/eco_extract.tcl flow/hooks/eco_port_names.tcl flow/hooks/eco_vt.tcl flow/hooks/eco_buffers.tcl constraints/func.sdc
final_inputs = $(wildcard flow/hooks/final_*.tcl)
physical_inputs = flow/config.mk flow/hooks.mk flow/release_1.0.def \
  $(filter-out $(cts_inputs) $(route_inputs) $(wildcard flow/hooks/eco_*.tcl) $(final_inputs),$(wildcard flow/hooks/*))

.PHONY: libs synth floorplan place cts grt route eco final ci-flow clean FORCE

libs:
	$(PYTHON_EXE) scripts/make_libs.py

synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
ci-flow: $(STAMPS)/global_place.done
place: $(STAMPS)/place.done
cts: $(STAMPS)/cts.done
grt: $(STAMPS)/grt.done
route: $(STAMPS)/route.done
eco: $(STAMPS)/eco.done
final: $(STAMPS)/final.done

# a stamp holds the hashes of a stage's inputs and is rewritten only when one changes,
# so a new file date alone never starts a stage
$(STAMPS)/synth.hash: libs
$(STAMPS)/%.hash: FORCE
	@mkdir -p $(@D)
	@sha256sum $(sort $($*_inputs)) < /dev/null > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/synth.done: $(STAMPS)/synth.hash
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

# the scan swap rebuilds every flop under its own name, so the SDC written after it has lost
# the cells that its exceptions name, and they would read back unbounded; the synthesis SDC
# names the same cells and is carried on in its place
$(STAMPS)/floorplan.done: $(STAMPS)/synth.done $(STAMPS)/physical.hash
	$(ORFS) do-floorplan
	cp $(RESULTS)/1_synth.sdc $(RESULTS)/2_1_floorplan.sdc
	cp $(RESULTS)/1_synth.sdc $(RESULTS)/2_floorplan.sdc
	touch $@

$(STAMPS)/global_place.done: $(STAMPS)/floorplan.done
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(STAMPS)/place.done: $(STAMPS)/global_place.done
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

$(STAMPS)/cts.done: $(STAMPS)/place.done $(STAMPS)/cts.hash
	$(ORFS) do-cts
	touch $@

$(STAMPS)/grt.done: $(STAMPS)/cts.done $(STAMPS)/route.hash
	$(ORFS) do-5_1_grt
	touch $@

# detailed routing is the one stage that gains from more threads; the others keep NUM_CORES
ROUTE_THREADS = 8

# the platform lists the fillers of its primary flavour only, and the netlist has RVT cells too;
# set here, a change to the list redoes only the stages that place fillers
FILL_CELLS = $(foreach flavour,L R,$(addsuffix $(flavour),FILLERxp5_ASAP7_75t_ FILLER_ASAP7_75t_ \
  DECAPx1_ASAP7_75t_ DECAPx2_ASAP7_75t_ DECAPx4_ASAP7_75t_ DECAPx6_ASAP7_75t_ DECAPx10_ASAP7_75t_))

# the routed database is kept as it left the router, so that a changed ECO starts from it again
$(STAMPS)/route.done: $(STAMPS)/grt.done
	$(ORFS) NUM_CORES=$(ROUTE_THREADS) FILL_CELLS="$(FILL_CELLS)" do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(RESULTS)/5_route.odb $(RESULTS)/5_route_drt.odb
	touch $@

# threshold swaps, then (flow/hooks/eco_buffers.tcl) the clock gates of late port registers lowered to
# LVT, and, only with ECO_ROUTED_BUFFERS=1, hold buffers in front of any register input that the swaps
# leave short, routed in place; that step routes nothing when no input is short, and writes nothing when
# its route ends with violations or an error, so the swapped layout goes on
$(STAMPS)/eco.done: $(STAMPS)/route.done $(STAMPS)/eco.hash
	rm -f $(RESULTS)/5_4_eco.odb $(RESULTS)/5_4_eco.spef $(RESULTS)/5_5_eco.odb
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/hooks/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract run
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/hooks/eco_vt.tcl RUN_LOG_NAME_STEM=5_4_eco run
	$(ORFS) NUM_CORES=$(ROUTE_THREADS) FILL_CELLS="$(FILL_CELLS)" RUN_SCRIPT=$(CURDIR)/flow/hooks/eco_buffers.tcl \
	  RUN_LOG_NAME_STEM=5_5_eco run
	if [ -f $(RESULTS)/5_5_eco.odb ]; then cp $(RESULTS)/5_5_eco.odb $(RESULTS)/5_route.odb; \
	  else cp $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb; fi
	touch $@

$(STAMPS)/final.done: $(STAMPS)/eco.done $(STAMPS)/final.hash
	$(ORFS) FILL_CELLS="$(FILL_CELLS)" do-finish do-gds
	touch $@

# tests run by continuous integration
SIGNOFF_CONFIG = signoff/egress_mirror.toml
SIGNOFF_DIR = build/signoff
# cells are on their rows, and so on the supply rails, only after detailed placement
PLACED_ODB = $(RESULTS)/3_place.odb

.PHONY: test model-test cases-check function early floorplan-check

test: model-test cases-check function early floorplan-check

model-test:
	python3 -m model.test_model

# the committed cases are the generator's output, and its checks on the model's result pass
CASES_DIR = build/cases
cases-check:
	rm -rf $(CASES_DIR)
	python3 tests/gen_cases.py --out $(CASES_DIR)
	for run in $$(ls $(CASES_DIR)); do diff -r -q tests/cases/$$run $(CASES_DIR)/$$run || exit 1; done

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(SIGNOFF_DIR)/function

early: $(STAMPS)/place.done
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) -j 4 --out $(SIGNOFF_DIR)/early

floorplan-check: $(STAMPS)/place.done
	FLOORPLAN_CHECK_ODB=$(CURDIR)/$(PLACED_ODB) $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl

clean:
	rm -rf $(FLOW_DIR) build/lib

FORCE:

# own checks, on the final database once it exists and on the placed one until then
CHECK_ODB = $(firstword $(wildcard $(RESULTS)/6_final.odb) $(RESULTS)/3_place.odb)

CHECKS = check-clock-slew check-clock-tree-slew check-slvt check-off-list check-floorplan check-reset check-scan

# each check is a target of its own, so that make -k runs every one of them
.PHONY: checks $(CHECKS)
checks: $(CHECKS)

check-clock-slew:
	$(PYTHON_EXE) scripts/checks/clock_slew_limit.py constraints/*.sdc

check-clock-tree-slew:
	$(PYTHON_EXE) scripts/checks/clock_tree_slew.py $(CHECK_ODB) $(SIGNOFF_DIR)/egress_mirror/parasitics build/lib

check-slvt:
	$(PYTHON_EXE) scripts/checks/slvt_share.py $(RESULTS)/1_2_yosys.v $(CHECK_ODB)

check-off-list:
	$(PYTHON_EXE) scripts/checks/off_list_cells.py $(RESULTS)/1_2_yosys.v $(CHECK_ODB) $(RESULTS)/6_final.gds

check-floorplan:
	FLOORPLAN_CHECK_ODB=$(CURDIR)/$(CHECK_ODB) $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

check-reset:
	$(PYTHON_EXE) scripts/checks/reset_outputs.py $(RESULTS)/1_2_yosys.v $(CHECK_ODB)

check-scan:
	$(PYTHON_EXE) scripts/checks/scan_shift.py $(CHECK_ODB)

# the whole sign-off: every stage to GDS, the hand-off views, the signoff command, then the project's own scripts;
# SIGNOFF_ARGS=--record also rewrites runs/signoff.csv from the run
.PHONY: signoff
signoff: $(STAMPS)/final.done
	status=0; \
	$(MAKE) views || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j 8 --out $(SIGNOFF_DIR)/egress_mirror $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k checks integration-check || status=1; \
	$(MAKE) hold-report || status=1; \
	exit $$status

# hold by path class at each corner, each corner in a session of its own, on the final layout with the
# sign-off's parasitics, and the hold buffers by class and by the corner that asked for them
HOLD_DIR = build/reports/hold
HOLD_CORNERS = SS TT FF
.PHONY: hold-report
hold-report: $(addprefix $(HOLD_DIR)/,$(addsuffix .txt,$(HOLD_CORNERS)))
	DB=$(RESULTS)/6_final.odb HOLD_SLACKS="$(addprefix $(HOLD_DIR)/,$(addsuffix .tsv,$(HOLD_CORNERS)))" \
	  openroad -exit -no_init scripts/hold_buffers.tcl > $(HOLD_DIR)/buffers.txt 2>&1 || \
	  { tail -5 $(HOLD_DIR)/buffers.txt; exit 1; }
	cat $(HOLD_DIR)/SS.txt $(HOLD_DIR)/TT.txt $(HOLD_DIR)/FF.txt
	sed -n '/^hold buffers by path class/,$$p' $(HOLD_DIR)/buffers.txt

$(HOLD_DIR)/%.txt: FORCE
	@mkdir -p $(HOLD_DIR)
	LIBRARY_DIR=build/lib VIEW_ODB=$(RESULTS)/6_final.odb VIEW_CORNER=$* VIEW_SDC=constraints/func.sdc \
	  VIEW_SPEF=$(SIGNOFF_DIR)/egress_mirror/parasitics/$*.spef HOLD_SLACKS=$(HOLD_DIR)/$*.tsv \
	  openroad -exit -no_init scripts/hold_classes.tcl > $(HOLD_DIR)/$*.log 2>&1 || { tail -5 $(HOLD_DIR)/$*.log; exit 1; }
	sed -n '/^hold by path class/,$$p' $(HOLD_DIR)/$*.log > $@

# trial of the spare cells' metal-only flow on a copy of the final layout: two spare inverters of cluster
# m11 in series into one nearby net, which keeps the function (scripts/metal_eco_trial.tcl), then the
# released fillers put back (scripts/metal_eco_fillers.tcl). It reads the final database as it is, writes a
# flow variant of its own (metal_eco), never the flow's results, and then runs the flow's final report and
# GDS steps on that variant
TRIAL_VARIANT = metal_eco
TRIAL_RESULTS = $(FLOW_DIR)/results/asap7/egress_mirror/$(TRIAL_VARIANT)
TRIAL_NET = _21613_
TRIAL_SPARES = spare_m11_inv_0 spare_m11_inv_1
# the first try of this edit (run metaltrial1) stopped in the router's third pass with DRT-1231 on the SI pin
# of u_descriptor_queue.u_read_side.issue_ptr[0], on this net, which it had not touched; the closing
# notes' cure is to route that net again too
TRIAL_EXTRA_NETS = _01552_
.PHONY: metal-eco-trial
metal-eco-trial:
	@test -f $(RESULTS)/6_final.odb || { echo "metal-eco-trial: no $(RESULTS)/6_final.odb; run make final first"; exit 1; }
	rm -rf $(TRIAL_RESULTS) $(FLOW_DIR)/logs/asap7/egress_mirror/$(TRIAL_VARIANT) $(FLOW_DIR)/reports/asap7/egress_mirror/$(TRIAL_VARIANT)
	mkdir -p $(TRIAL_RESULTS)
	cp $(RESULTS)/1_2_yosys.v $(TRIAL_RESULTS)/
	$(ORFS) FLOW_VARIANT=$(TRIAL_VARIANT) NUM_CORES=$(ROUTE_THREADS) \
	  RUN_SCRIPT=$(CURDIR)/scripts/metal_eco_trial.tcl RUN_LOG_NAME_STEM=metal_eco_trial \
	  TRIAL_ODB=$(CURDIR)/$(RESULTS)/6_final.odb TRIAL_SDC=$(CURDIR)/$(RESULTS)/6_final.sdc \
	  TRIAL_DIR=$(CURDIR)/$(TRIAL_RESULTS) TRIAL_NET=$(TRIAL_NET) TRIAL_SPARES="$(TRIAL_SPARES)" \
	  TRIAL_EXTRA_NETS="$(TRIAL_EXTRA_NETS)" run
	$(ORFS) FLOW_VARIANT=$(TRIAL_VARIANT) FILL_CELLS="$(FILL_CELLS)" \
	  RUN_SCRIPT=$(CURDIR)/scripts/metal_eco_fillers.tcl RUN_LOG_NAME_STEM=metal_eco_fillers \
	  TRIAL_ODB=$(CURDIR)/$(RESULTS)/6_final.odb TRIAL_SDC=$(CURDIR)/$(RESULTS)/6_final.sdc \
	  TRIAL_DIR=$(CURDIR)/$(TRIAL_RESULTS) run
	$(ORFS) FLOW_VARIANT=$(TRIAL_VARIANT) FILL_CELLS="$(FILL_CELLS)" do-6_report do-gds

# hand-off views
include flow/views.mk
