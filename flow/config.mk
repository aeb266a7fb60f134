PROJECT_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
LIBRARY_DIR = $(PROJECT_HOME)/build/lib

# design
export PLATFORM = asap7
export DESIGN_NAME = egress_mirror
export VERILOG_FILES = $(PROJECT_HOME)/rtl/egress_mirror_pkg.sv \
  $(filter-out %/egress_mirror_pkg.sv,$(sort $(wildcard $(PROJECT_HOME)/rtl/*.sv)))
export SDC_FILE = $(PROJECT_HOME)/constraints/func.sdc

# ORFS no longer exports SDC_FILE after synthesis, and the clock tree hook reads the SDC again
export CONSTRAINTS_SDC = $(SDC_FILE)

# scan_en and scan_mode stay free in the flow, so gated registers and shift paths are timed
export TEST_PINS_FREE = 1

export NUM_CORES = 4

# the stage metrics reports are not read, and each costs time at every stage
export SKIP_REPORT_METRICS = 1

# reduced library set
# LVT comes first, so ties, fillers, taps and the synthesis buffer are LVT. RVT is loaded
# too, because the clock gate wrapper and the port drivers name RVT cells, and it leaves
# room for recovering leakage. SLVT is left out, which keeps it far under its 32% share.
export ASAP7_USE_VT = LVT
VT_FLAVOURS = LVT RVT
reduced_libs = $(foreach flavour,$(VT_FLAVOURS),\
  $(foreach group,AO INVBUF OA SIMPLE SEQ,$(LIBRARY_DIR)/asap7sc7p5t_$(group)_$(flavour)_$(1).lib))

MACROS = fakeram_256x64 fakeram_256x128 fakeram7_64x256 fakeregfile_128x64
MACRO_LIBS = $(foreach macro,$(MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
MACRO_LEFS = $(foreach macro,$(MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)

# the platform sets or extends these after this file with its full libraries, so they are overridden
override export LIB_FILES = $(call reduced_libs,SS) $(MACRO_LIBS)
override export SC_LEF = $(LIBRARY_DIR)/asap7sc7p5t_28_L_1x_220121a.lef
override export ADDITIONAL_LEFS = $(LIBRARY_DIR)/asap7sc7p5t_28_R_1x_220121a.lef $(MACRO_LEFS)
override export GDS_FILES = $(LIBRARY_DIR)/asap7sc7p5t_28_L_220121a.gds \
  $(LIBRARY_DIR)/asap7sc7p5t_28_R_220121a.gds
export ADDITIONAL_LIBS = $(MACRO_LIBS)

# the macros have no GDS
export GDS_ALLOW_EMPTY = fake.*

# corners
# the macro views are typical only, so the same view serves both corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(call reduced_libs,SS) $(MACRO_LIBS)
export FAST_LIB_FILES = $(call reduced_libs,FF) $(MACRO_LIBS)

# cells kept out of the netlist
# DFFHQx4 has no scan twin, and the platform would reset this list if it were not overridden
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7*

# synthesis
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 960

# the stock adder map needs HAxp5, which the reduced set does not have
export ADDER_MAP_FILE =

# the area script of ABC maps for delay with buffering and sizing, and skipping the generic
# abc pass of Yosys hands it the netlist unmapped
export ABC_AREA = 1
export SYNTH_ARGS = -noabc

export POST_SYNTH_TCL = $(PROJECT_HOME)/flow/synth_report.tcl

# ports
# each data output's buffer is placed at its pin before global placement (flow/hooks/port_buffers.tcl);
# the flow buffers the inputs itself, and global placement puts those buffers near their registers. The
# input buffer is LVT, so that the routed ECO can still raise it to its RVT twin if the input's hold is
# short at FF (flow/hooks/eco_vt.tcl); release 1.0's RVT input buffers could not be slowed without new wires
export BUFFER_PORTS_ARGS = -inputs -buffer_cell BUFx2_ASAP7_75t_L

# floorplan, macros, pins, power grid, taps and scan
include $(PROJECT_HOME)/flow/hooks.mk

# placement
# a fixed target, under the 0.77 of the first runs: at 0.77 the middle band's logic was packed
# into bins of 77% while other rows stood empty, and detailed routing of that placement opened
# with about 50,000 violations (run route1); flow/hooks/bands.tcl sizes the open rows of the
# north and south bands from this figure
export PLACE_DENSITY = 0.65
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# clock tree
# the macros' clock pins are held back from the tree build and hung on the register trees after it,
# and the trunk rule is applied once the tree is balanced
export PRE_CTS_TCL = $(PROJECT_HOME)/flow/hooks/cts_prepare.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none -buf_list BUFx12_ASAP7_75t_L \
  -sink_clustering_size 20 -sink_clustering_max_diameter 20

# timing is repaired in the hook, once the tree is balanced and the SDC has been read again against it
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_HOME)/flow/hooks/post_cts.tcl

# balance, in ps at the slow corner: every leaf net is brought to within the tolerance of the latency
# that 99% of the register leaves reach, the input registers and the macros their lead earlier; a macro
# is fed from a tree net at least its lead and feed ahead of that latency
export CLOCK_DELAY_BUFFER = BUFx2_ASAP7_75t_L
export CLOCK_BALANCE_QUANTILE = 0.99
export CLOCK_BALANCE_TOLERANCE = 8
# the input registers are clocked 10 ps ahead of the register target at SS. A lead of 18 or 25 ps (runs
# v2 and a3) moved hold buffers from the input ports to the paths out of the input registers, which lead
# the next stage by as much (u_input_stage: 851 and 935 hold buffers after the tree, against 206 on run
# full5), and a lead of 25 ps left 1,601 delay buffers in the tree
export CLOCK_INPUT_LEAD = 10
# a register file's two clock pins load its macro buffer with 50 fF, which gave 67 ps at SS from a BUFx8
# on run full2
export CLOCK_MACRO_BUFFER = BUFx16f_ASAP7_75t_L
export CLOCK_MACRO_LEAD = 50
export CLOCK_MACRO_FEED = 100

# margins over the estimated parasitics of placement and global routing, in ps and percent
# hold: on run full2 a 10 ps margin left +2.2 ps at FF once extracted, a step of 7.8 ps, and cost 8,718
# hold buffers; 5 ps leaves the worst endpoints a few ps short, which the threshold swaps after routing
# take up
# slew: on the routed layout of run full2, the global-route estimate of every pin that extracted over
# the 0.32 ns limit lay between 0.230 and 0.240 ns (repaired to 0.24 at a 25% margin), and no pin
# estimated at 0.208 ns or less extracted over 0.295 ns, so repair aims at 0.208 ns
export HOLD_SLACK_MARGIN = 5
# input ports: on run full3 the paths from a data input through its buffers into a register read up to
# 14.8 ps worse at FF at sign-off than the repair at global route had left them (u_input_stage.s0_vector[452]:
# at least +5 ps repaired, -9.8 ps signed off), and release 1.0 moved those ports' minimum input delay 15 ps
# earlier in the flow. On release 1.0 that cost 2,603 hold buffers, and the input endpoints that had one or
# two of them signed off with a median of +26 to +35 ps at FF (the least +12.7 ps), while the unbuffered
# ones kept at least +5.8 ps; the flow's own error on in_vector[477] was 15.5 ps, in the port's long net
# (driving cell 42.1 ps against 28.9 extracted). 5 ps are kept, and the routed ECO raises the LVT input
# buffer and the cells behind it for an input that extraction still finds short; sign-off and the views
# keep the specification's 0
export FLOW_INPUT_HOLD_MARGIN = 5
# scan inputs: with the 5 ps above, run full6 signed off scan_in[1] at -0.1 ps at FF, the only hold miss of
# its sign-off, whose routed hold buffer would have needed a detailed route of the whole block; release 1.0
# had 15 ps on them and kept +12.7 ps at FF with 25 buffers on its eight scan inputs, so they keep 15 ps
export FLOW_SCAN_INPUT_HOLD_MARGIN = 15
export SETUP_SLACK_MARGIN = 25
export SLEW_MARGIN = 35
export CAP_MARGIN = 20

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# detailed routing stops after this many passes, violations or not: on run route1 each of the
# first six passes took 10 to 27 minutes on 8 threads and the count stood near 190 from the
# 14th pass on; what is left is reported by the sign-off DRC and listed as open
export DETAILED_ROUTE_END_ITERATION = 10

# final
export PRE_FINAL_REPORT_TCL = $(PROJECT_HOME)/flow/hooks/final_layer_rc.tcl
export POST_FINAL_REPORT_TCL = $(PROJECT_HOME)/flow/hooks/final_timing.tcl
