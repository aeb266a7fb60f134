# hand-off views of the routed block, and their check at a bare top
VIEWS_DIR = build/views
VIEW_CORNERS = SS TT FF
VIEW_THREADS = 4
VIEW_TOLERANCE_PS = 5
VIEW_LIBRARY_DIR = build/lib

# asynchronous inputs, which the timing models leave without an arc
VIEW_ASYNCHRONOUS = core_rst_n tm_rst_n

VIEW_ODB = $(RESULTS)/6_final.odb
VIEW_MODEL_SDC = $(VIEWS_DIR)/egress_mirror_func_model.sdc
VIEW_LIBERTY = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/egress_mirror_$(corner).lib $(VIEWS_DIR)/egress_mirror_$(corner)_early.lib)
VIEW_SPEF = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/egress_mirror_$(corner).spef)
VIEW_FILES = $(VIEWS_DIR)/egress_mirror.gds $(VIEWS_DIR)/egress_mirror.v $(VIEWS_DIR)/egress_mirror_pg.v \
  $(VIEWS_DIR)/egress_mirror.lef $(VIEWS_DIR)/egress_mirror_func.sdc $(VIEWS_DIR)/egress_mirror_shift.sdc \
  $(VIEW_MODEL_SDC) $(VIEW_SPEF) $(VIEW_LIBERTY)

# the functional SDC leaves the test pins free when the flow's TEST_PINS_FREE is set, and repairs the input
# ports to an earlier minimum delay when FLOW_INPUT_HOLD_MARGIN or FLOW_SCAN_INPUT_HOLD_MARGIN is set; the views
# take none of them
VIEW_ENVIRONMENT = env -u TEST_PINS_FREE -u FLOW_INPUT_HOLD_MARGIN -u FLOW_SCAN_INPUT_HOLD_MARGIN FLOW_HOME=$(FLOW_HOME) PYTHON_EXE=$(PYTHON_EXE) \
  LIBRARY_DIR=$(VIEW_LIBRARY_DIR) VIEW_ODB=$(VIEW_ODB)

# $(1) variables, $(2) script, $(3) log; a failed session shows the end of its log
define view_session
$(VIEW_ENVIRONMENT) $(1) openroad -no_splash -no_init -threads $(VIEW_THREADS) -exit $(2) \
  > $(VIEWS_DIR)/logs/$(3).log 2>&1 || { tail -n 20 $(VIEWS_DIR)/logs/$(3).log; exit 1; }
endef

.PHONY: views integration-check integration-check-bad-view

views: $(VIEW_FILES)

$(VIEWS_DIR)/logs:
	mkdir -p $@ $(VIEWS_DIR)/work $(VIEWS_DIR)/check $(VIEWS_DIR)/bad

# layout
# the final stage merges the cells of the reduced library into its GDS; the macros have none
$(VIEWS_DIR)/egress_mirror.gds: $(RESULTS)/6_final.gds scripts/views/check_gds.py | $(VIEWS_DIR)/logs
	$(PYTHON_EXE) scripts/views/check_gds.py $<
	cp $< $@

# netlists
$(VIEWS_DIR)/egress_mirror.v: $(RESULTS)/6_final.v | $(VIEWS_DIR)/logs
	cp $< $@

$(VIEWS_DIR)/egress_mirror_pg.v $(VIEWS_DIR)/work/egress_mirror_raw.lef &: $(VIEW_ODB) scripts/views/netlist_abstract.tcl | $(VIEWS_DIR)/logs
	$(call view_session,VIEW_SUPPLY_NETLIST=$(VIEWS_DIR)/egress_mirror_pg.v \
	  VIEW_RAW_LEF=$(VIEWS_DIR)/work/egress_mirror_raw.lef,scripts/views/netlist_abstract.tcl,netlist_abstract)

# abstract
$(VIEWS_DIR)/egress_mirror.lef: $(VIEWS_DIR)/work/egress_mirror_raw.lef scripts/views/lef_obstructions.py
	$(PYTHON_EXE) scripts/views/lef_obstructions.py $< $@

# parasitics
# the final stage extracts with the kit's one set of rules, as the sign-off does, so every corner has the same
$(VIEWS_DIR)/egress_mirror_%.spef: $(RESULTS)/6_final.spef | $(VIEWS_DIR)/logs
	cp $< $@

# constraints
$(VIEWS_DIR)/egress_mirror_%.sdc: constraints/%.sdc | $(VIEWS_DIR)/logs
	cp $< $@

$(VIEW_MODEL_SDC): constraints/func.sdc scripts/views/model_sdc.py | $(VIEWS_DIR)/logs
	$(PYTHON_EXE) scripts/views/model_sdc.py $< $@

# timing models, each in a session with its one corner
VIEW_MODEL_INPUTS = $(VIEW_ODB) $(VIEW_MODEL_SDC) $(VIEW_LIBRARY_DIR)/inputs.sha256 scripts/views/libraries.tcl \
  scripts/views/timing_model.tcl scripts/views/port_loads.py scripts/views/sdf_delays.py scripts/views/merge_model.py

# each corner has a late view for setup and an early view for hold (read_liberty -max and -min)
$(VIEWS_DIR)/egress_mirror_%.lib $(VIEWS_DIR)/egress_mirror_%_early.lib: $(VIEWS_DIR)/egress_mirror_%.spef \
  $(VIEW_MODEL_INPUTS) | $(VIEWS_DIR)/logs
	$(call view_session,VIEW_CORNER=$* VIEW_SDC=$(VIEW_MODEL_SDC) VIEW_SPEF=$< \
	  VIEW_WORK=$(VIEWS_DIR)/work,scripts/views/timing_model.tcl,model_$*)
	$(PYTHON_EXE) scripts/views/merge_model.py $(VIEWS_DIR)/work/egress_mirror_$*_late_delay.lib \
	  $(VIEWS_DIR)/work/egress_mirror_$*_check.lib $(VIEWS_DIR)/work/egress_mirror_$*.sdc $(VIEWS_DIR)/egress_mirror_$*.lib
	$(PYTHON_EXE) scripts/views/merge_model.py $(VIEWS_DIR)/work/egress_mirror_$*_early_delay.lib \
	  $(VIEWS_DIR)/work/egress_mirror_$*_check.lib $(VIEWS_DIR)/work/egress_mirror_$*.sdc $(VIEWS_DIR)/egress_mirror_$*_early.lib

$(VIEW_LIBRARY_DIR)/inputs.sha256:
	$(PYTHON_EXE) scripts/make_libs.py

# integration check
# the block's own port slacks, from the flat layout at each corner under the models' constraints,
# against those of a bare top that holds the block by its abstract and the corner's two models
$(VIEWS_DIR)/check/block_%.txt $(VIEWS_DIR)/check/block_%.sdc: $(VIEWS_DIR)/egress_mirror_%.spef $(VIEW_ODB) \
  $(VIEW_MODEL_SDC) $(VIEW_LIBRARY_DIR)/inputs.sha256 scripts/views/libraries.tcl scripts/views/block_slacks.tcl | $(VIEWS_DIR)/logs
	$(call view_session,VIEW_CORNER=$* VIEW_SDC=$(VIEW_MODEL_SDC) VIEW_SPEF=$< \
	  VIEW_BLOCK_SDC=$(VIEWS_DIR)/check/block_$*.sdc \
	  VIEW_BLOCK_SLACKS=$(VIEWS_DIR)/check/block_$*.txt,scripts/views/block_slacks.tcl,block_$*)

# $(1) corner, $(2) late and $(3) early model, $(4) folder of the top's files
define top_session
$(call view_session,VIEW_LEF=$(VIEWS_DIR)/egress_mirror.lef VIEW_LIBERTY=$(2) VIEW_EARLY_LIBERTY=$(3) \
  VIEW_BLOCK_SDC=$(VIEWS_DIR)/check/block_$(1).sdc VIEW_BLOCK_SLACKS=$(VIEWS_DIR)/check/block_$(1).txt \
  VIEW_TOP_NETLIST=$(4)/top_$(1).v VIEW_TOP_SLACKS=$(4)/top_$(1).txt,scripts/views/top_slacks.tcl,top_$(1)_$(notdir $(4)))
endef

VIEW_CHECK_INPUTS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/check/block_$(corner).txt) \
  $(VIEWS_DIR)/egress_mirror.lef $(VIEW_LIBERTY) scripts/views/top_slacks.tcl scripts/views/compare_slacks.py

integration-check: $(VIEW_CHECK_INPUTS)
	$(call top_session,SS,$(VIEWS_DIR)/egress_mirror_SS.lib,$(VIEWS_DIR)/egress_mirror_SS_early.lib,$(VIEWS_DIR)/check)
	$(call top_session,TT,$(VIEWS_DIR)/egress_mirror_TT.lib,$(VIEWS_DIR)/egress_mirror_TT_early.lib,$(VIEWS_DIR)/check)
	$(call top_session,FF,$(VIEWS_DIR)/egress_mirror_FF.lib,$(VIEWS_DIR)/egress_mirror_FF_early.lib,$(VIEWS_DIR)/check)
	$(PYTHON_EXE) scripts/views/compare_slacks.py --tolerance $(VIEW_TOLERANCE_PS) --asynchronous $(VIEW_ASYNCHRONOUS) \
	  $(foreach corner,$(VIEW_CORNERS),--corner $(corner) $(VIEWS_DIR)/check/block_$(corner).txt $(VIEWS_DIR)/check/top_$(corner).txt)

# the check must fail on an FF model written in a session that holds the SS corner too, and taken
# as both the late and the early view, as a flow with one view for each corner would
VIEW_BAD = $(VIEWS_DIR)/bad/egress_mirror_FF

integration-check-bad-view: $(VIEWS_DIR)/check/block_FF.txt $(VIEWS_DIR)/egress_mirror.lef $(VIEWS_DIR)/egress_mirror_FF.spef \
  $(VIEW_MODEL_SDC) tests/cases/checks/two_corner_model.tcl scripts/views/port_loads.py scripts/views/merge_model.py
	$(call view_session,VIEW_SDC=$(VIEW_MODEL_SDC) VIEW_SPEF=$(VIEWS_DIR)/egress_mirror_FF.spef \
	  VIEW_BAD_SDC=$(VIEW_BAD).sdc VIEW_BAD_SPEF=$(VIEW_BAD).spef VIEW_BAD_MODEL=$(VIEW_BAD)_raw.lib, \
	  tests/cases/checks/two_corner_model.tcl,bad_model)
	rm $(VIEW_BAD).spef
	$(PYTHON_EXE) scripts/views/merge_model.py $(VIEW_BAD)_raw.lib $(VIEW_BAD)_raw.lib $(VIEW_BAD).sdc $(VIEW_BAD).lib
	$(call top_session,FF,$(VIEW_BAD).lib,$(VIEW_BAD).lib,$(VIEWS_DIR)/bad)
	status=0; $(PYTHON_EXE) scripts/views/compare_slacks.py --tolerance $(VIEW_TOLERANCE_PS) --asynchronous $(VIEW_ASYNCHRONOUS) \
	  --corner FF $(VIEWS_DIR)/check/block_FF.txt $(VIEWS_DIR)/bad/top_FF.txt || status=$$?; \
	test $$status -eq 1 && echo "integration check fails on the two-corner model, as it must"
