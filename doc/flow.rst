egress_mirror implementation flow
=================================

egress_mirror is built flat, as one level, with OpenROAD-flow-scripts (ORFS)
on the ASAP7 PDK. Synthesis and every physical step read a reduced cell
library that the project builds from the installed kit, and the timing of
every step follows the constraints of the functional mode. The top-level
Makefile wraps the ORFS stages and keeps all results under ``build/flow``.

Library set
-----------

The fab's yield-approved list takes three kinds of cell out of the ASAP7
standard cell library. ``scripts/make_libs.py`` removes them from the
installed platform and writes the result to ``build/lib``. Nothing else in
the kit is changed.

=========================================  ==============================
Removed                                    Kept, although similar
=========================================  ==============================
AOI and OAI gates with more than four      AOI and OAI gates with four
inputs (AOI221, AOI33, OAI333 and the      inputs or fewer at integer
compound A2O1A1O1I, for example)           drive (AOI211x1, OAI22x1)
cells with a fractional drive strength     fractional inverters
(xp33, xp5, xp67, x1p5, x2p67 and so on)   (INVxp33, CKINVDCx5p33),
                                           NAND2, NOR2 and FILLERxp5
SLVT flip-flops and latches, and the       LVT and RVT flip-flops,
SLVT clock gates, which hold a latch       latches and clock gates
=========================================  ==============================

The input count of an AOI or OAI gate is taken from its LEF pins, and a cell
counts as sequential when its Liberty holds an ``ff``, ``latch`` or
``statetable`` group or marks it as an integrated clock gate. Among the cells
that synthesis and repair would otherwise reach for, HAxp5, MAJIxp5, NAND3,
NAND4, NOR3, NOR4, the hold buffers HB1xp67 to HB4xp67 and every AOI21xp5-type
gate are gone. 58 cells leave each of the LVT and RVT flavours and 88 leave
SLVT.

The script writes, for each of the LVT, RVT and SLVT flavours, the reduced
Liberty at the SS, TT and FF corners (one file per cell group, for example
``asap7sc7p5t_AO_LVT_SS.lib``), the reduced cell LEF and the reduced GDS, with
the kit's own file names for LEF and GDS. ``build/lib/removed.txt`` lists every
removed cell with its flavour and the rule that removed it. The script stops
with an error when a source file is missing, when the three corners of a
group disagree on their cells, or when a removed cell is absent from the GDS.
It keeps the SHA-256 of its inputs and of itself in
``build/lib/inputs.sha256`` and does nothing when they are unchanged.

The SRAM macros (``fakeram_256x64``, ``fakeram_256x128``, ``fakeram7_64x256``
and ``fakeregfile_128x64``) are not standard cells. The flow reads their LEF
and Liberty from the kit as they are, since none has needed a patch. Their
Liberty is typical only and has no GDS.

Threshold voltage
~~~~~~~~~~~~~~~~~

The flow loads the LVT and RVT flavours and names LVT first. LVT gives the
flip-flops, ties, taps, fillers and the synthesis buffer, and the faster
clock-to-output and tree buffers that a 960 ps cycle at SS needs. RVT is
loaded because the clock gate wrapper instantiates ``ICGx1_ASAP7_75t_R`` and
the constraints name ``BUFx2_ASAP7_75t_R`` as the port driver, and because it
lets repair and power recovery trade speed for leakage. SLVT is not loaded,
which keeps it well inside its limit of 32% of the cells. It is built so that
a later Vt swap can use it without another library run.

Flow stages
-----------

Each target runs its ORFS steps in ``build/flow`` and leaves the step's
database there. A stage runs again only when the content of its inputs
changes. The Makefile keeps the SHA-256 of each stage's inputs in
``build/flow/stamps`` and rewrites that file only when a hash differs, so a
new file date alone never starts a stage.

==================  ================================  ===========================
Target              ORFS steps                        Inputs hashed
==================  ================================  ===========================
``make libs``       none (``make_libs.py``)           kit files, the script
``make synth``      1_1, 1_2 yosys, 1_synth           RTL, ``func.sdc``,
                                                      ``config.mk``, library stamp
``make floorplan``  2_1 to 2_4, 2_floorplan           ``config.mk``, ``hooks.mk``,
                                                      floorplan hooks
``make ci-flow``    3_1 to 3_3, global placement      as floorplan
``make place``      3_4 resize, 3_5 detailed          as floorplan
``make cts``        4_1, 4_cts                        ``post_cts.tcl``, ``func.sdc``
``make grt``        5_1 global route and repair       as cts, route hooks
``make route``      5_2 detailed, 5_3 fill, 5_route   as grt
``make eco``        5_4 extraction, swaps             ``eco_extract.tcl``,
                                                      ``eco_vt.tcl``
``make final``      6_1 fill, 6_report, GDS merge     final hooks
``make clean``      removes ``build/flow`` and
                    ``build/lib``
==================  ================================  ===========================

Every stage also depends on the one before it. Tool runs use four threads
(``NUM_CORES``), except detailed routing, which uses eight
(``ROUTE_THREADS`` in the Makefile) and 20 to 28 GB of memory on this design.

The scan swap after the floorplan rebuilds every flip-flop under its own name.
The SDC that ORFS writes at the end of the floorplan step has then lost the
synchronizer cells that the crossing exceptions name, and those exceptions
would read back as bounds on every path of their clock. ``make floorplan``
therefore carries the synthesis SDC (``1_synth.sdc``), which names the same
cells, into ``2_1_floorplan.sdc`` and ``2_floorplan.sdc``. Reading the SDC
again inside the same OpenROAD session is not an alternative. When the emptied
exceptions were removed with ``unset_path_exceptions`` and the SDC read again,
OpenSTA crashed while merging the new exceptions (``PathDelay::mergeable``).

Settings
--------

``flow/config.mk`` holds the design's ORFS settings, arranged by stage. The
floorplan, macro and pin placement, power grid, taps, scan replacement and
scan stitching are set in ``flow/hooks.mk`` and its scripts in ``flow/hooks``,
which ``config.mk`` includes. *egress_mirror floorplan* describes them.

Libraries
  ``LIB_FILES``, ``SC_LEF``, ``ADDITIONAL_LEFS``, ``GDS_FILES`` and
  ``DONT_USE_CELLS`` are set with ``override``, because the platform assigns
  or extends them after the design configuration is read and would bring in
  the full kit. The two timing corners are ``slow`` (SS) and ``fast`` (FF),
  each with the macros' typical Liberty. Synthesis maps at SS (``CORNER =
  WC``).

Cells not used
  Fractional-drive cells that the reduced set keeps are still barred, as on
  the stock platform, for pin access. DFFHQx4 is barred because it has no
  scan twin, so every flip-flop is a DFFHQN that the scan step can replace
  with SDFH. SDFL and the integrated clock gates are barred as on the stock
  platform, and the clock gate wrapper instantiates its ICGx1 directly. SDFH
  stays allowed, so that repair can size the scan flip-flops.

Synthesis
  SystemVerilog is read by the slang front end, with the package file first.
  The stock adder map is switched off, since it instantiates HAxp5. ABC runs
  the area script, which maps for delay with buffering and sizing, and the
  generic ABC pass of Yosys is skipped (``-noabc``) so that the netlist
  reaches it unmapped. ``flow/synth_report.tcl`` writes the cell counts, the
  areas and the slow-corner paths to ``synth_*.rpt`` in the reports folder.

Placement
  Global placement is timing-driven and routability-driven, at a fixed target
  density of 0.65. The first runs used 0.77, which packed the middle band's
  logic into bins of 77% while other rows stood empty, and detailed routing
  of that placement (run route1) opened with about 50,000 violations. The
  band capacities of ``flow/hooks/bands.tcl`` are sized from this figure.

Clock tree
  Timing repair after the tree runs in ``flow/hooks/post_cts.tcl`` in place of
  the stock step (``SKIP_CTS_REPAIR_TIMING``), after the constraints have been
  read again against the built tree. Before that repair, registers more than
  30 um from their leaf buffer are grouped within 15 um of a seed, and each
  group is moved onto a new BUFx6f at its centroid. A BUFx2 delay or split
  buffer that comes to drive such a new buffer is raised to a BUFx4f, since
  the wire out to it is more than a BUFx2 can drive within the clock-pin slew
  limit. Output ports that the scan stitch left driven straight from a
  register get a port buffer.

Repair margins
  Repair after the tree and after global routing works to margins over the
  estimated parasitics: 5 ps for hold, 25 ps for setup, 35% for slew and 20%
  for capacitance. On run full1, with a hold margin of 2 ps and none for the
  rest, extraction after detailed routing took up to 8.7 ps of hold and 35 ps
  of setup, and put 70 pins over the slew limit by up to 27%. On run full2,
  at 10 ps of hold and 25% of slew, extraction took 7.8 ps from the worst
  hold endpoint, and 8 pins estimated between 0.230 and 0.240 ns after global
  routing extracted up to 0.3254 ns. No pin estimated at 0.208 ns or less
  extracted over 0.295 ns, so slew repair aims at 0.208 ns. Every ps of hold
  margin costs several hundred buffers (2,229 at 2 ps, 8,718 at 10 ps), so
  hold is repaired to 5 ps and the swaps after routing take what extraction
  leaves.

  The data inputs get 5 ps more (``FLOW_INPUT_HOLD_MARGIN = 5``) and the
  scan inputs 15 ps more (``FLOW_SCAN_INPUT_HOLD_MARGIN = 15``). With the
  variables set, ``func.sdc`` gives in_* and desc_ready a minimum input delay
  of -5 ps and scan_in one of -15 ps, so hold repair leaves them 10 and 20 ps
  on estimated parasitics. A port path is a port and its buffers, with over
  400 ps of setup slack, and no threshold swap can slow its RVT buffers. On
  the final database of run full3 the worst of them (in_vector[452] into
  u_input_stage.s0_vector[452]), repaired to 5 ps after global routing,
  signed off at -9.8 ps at FF. A margin of 15 ps on the data inputs cost
  2,603 hold buffers in release 1.0, so they keep 5 ps, and the routed ECO
  raises the LVT input buffer and the cells behind it for an input that
  extraction still finds short. The scan inputs keep 15 ps, with which
  release 1.0 signed off every scan input at +12.7 ps or more at FF, since at
  5 ps run full6 signed off scan_in[1] at -0.1 ps.

Routing
  Signals use M2 to M7. M8 and M9 carry power only. Detailed routing stops
  after 10 passes (``DETAILED_ROUTE_END_ITERATION``). On run route1 the first
  six passes took 10 to 27 minutes each and the count of violations stood
  near 190 from the 14th pass on, so further passes buy little, and what is
  left is reported by the sign-off DRC check.

Repair after routing
  ``flow/hooks/eco_vt.tcl`` starts from the routed database as the router
  left it (``5_route_drt.odb``, kept by ``make route``) and reads parasitics
  extracted by OpenRCX with the platform's rules, which gave the same worst
  slacks as sign-off on run full1. The extraction runs first, in a session of
  its own (``flow/hooks/eco_extract.tcl``) that writes only the SPEF, because
  extraction orders the routed wires again, and a database written after it
  lost the router's patches and failed LVS on run full3. A path short of
  8 ps of hold at the fast corner (``ECO_HOLD_TARGET``) gets one LVT cell
  raised to RVT in each pass, the latest cell with at least 40 ps of setup
  slack, and a path short of 10 ps of setup at the slow corner gets an RVT
  cell lowered to LVT that keeps 10 ps of hold. The LVT and RVT twins share
  their layout, so no wire changes. The result is written as ``5_4_eco.odb``
  and copied to ``5_route.odb``. On run full11 it raised 1,468 cells in three
  passes and lowered 8. Slacks read in the same session after the
  swaps are stale, so the script reports only the routed state and the
  counts.

  The stage then runs ``flow/hooks/eco_buffers.tcl``. It reads the database
  after the swaps with the project's constraints (without the flow's earlier
  minimum input delay, so with the specification's budgets). A port register
  whose clock arrives over 40 ps after the mean at either corner gets the
  RVT cells on its clock path lowered to their LVT twins. On run full4 that
  was the output-stage clock gate of u_output_stage.orig_meta[63], which
  took the register from 52.9 to 45.4 ps after the mean at SS in the flow's
  reading. The script adds hold buffers only if some register input is
  under 0.5 ps of hold at the fast corner. It then puts BUFx2 stages in
  front of each register input under 1.5 ps, legalizes only the new cells, destroys the wires of the changed
  nets and routes again in place. A route that ends with violations is not
  kept: the script writes nothing, and make carries the swapped layout on.
  On run full3 (8 inputs, 9 buffers, 17 nets) a trial of it kept the other
  wires and ended its first two router passes with 335 and 279 violations;
  those passes rip up and route every gcell of the die (13 to 16 minutes
  each), and the trial was stopped in its third pass, before the passes that
  repair only around violations. On run full4 a route of one changed clock
  net in the same way ended its first two passes with 286 and 279
  violations, all on M1 to M3, and stopped in its third with DRT-1231 (a
  scan pin with no access point), so the routed branch of the script is
  not proven.

  Moving cells or adding buffers after routing was tried first, with
  ``global_route -start_incremental`` and ``-end_incremental`` around the
  repair and a detailed route of the changed nets. The router then assigned
  tracks for every net again, opened with over a million violations and
  crashed, so slew, clock edges and port buffers are repaired before
  routing instead. That session had also extracted parasitics before its
  edits, which orders the routed wires again and is the likely cause.

Metrics reports are skipped at every stage (``SKIP_REPORT_METRICS``) to save
time.

Constraints
-----------

The constraints are in ``constraints/``, one file for each mode, in ps and fF
as the ASAP7 Liberty files are. Port budgets count from the mean clock arrival
at the registers. The sign-off tool's ``at_mean_arrival`` procedure
(``/opt/signoff/sdc.tcl``) gives the plain clock before the tree and, once the
tree is built, a reference register near the mean, which is why the flow reads
the SDC again after clock tree synthesis.

==================  ==========  ==========
Item                func        shift
==================  ==========  ==========
core_clk period     960 ps      10 ns
tm_clk period       909 ps      10 ns
scan_en, scan_mode  held at 0   held at 1
==================  ==========  ==========

Both modes take 30 ps of setup and 8 ps of hold uncertainty on each clock, a
derate of 5% early and late on cell and net delays, and 10% on the delays of
the macro cells. Every input is driven by a BUFx2_ASAP7_75t_R and every output
carries 10 fF.

=============================  =========  ================  =======
Ports                          Clock      Maximum           Minimum
=============================  =========  ================  =======
in_valid, in_vector, in_meta   core_clk   384 ps            0
orig_*                         core_clk   430 ps            0
copy_*                         core_clk   480 ps            0
desc_* outputs, desc_ready     tm_clk     500 ps            0
scan_in, scan_out 0 to 6       core_clk   half the period   0
scan_in, scan_out 7            tm_clk     half the period   0
core_rst_n                     core_clk   0                 0
tm_rst_n                       tm_clk     0                 0
=============================  =========  ================  =======

The shift mode keeps the functional port budgets on the functional ports.

core_clk and tm_clk are asynchronous, and no clock group is declared. The
queue's crossings (the Gray write pointer and the flush acknowledge into
tm_clk, the Gray read pointer and the flush request into core_clk) end on the
first stage of a two-stage synchronizer. Each set of first stages has a
maximum delay of one period of its own clock, without clock latency, and no
hold check. The same holds for each reset port into its synchronizer. These
are the only exceptions, and each has its reason written above it.

The flow also sets ``FLOW_INPUT_HOLD_MARGIN``, which moves the minimum input
delay of the data inputs 5 ps earlier for the hold repair, and
``FLOW_SCAN_INPUT_HOLD_MARGIN``, which moves that of the scan inputs 15 ps
earlier (see Repair margins). The sign-off, the views and the buffering ECO
read ``func.sdc`` without them, with the specification's minimum input delay
of 0.

The flow reads ``func.sdc`` with ``TEST_PINS_FREE`` set, which leaves scan_en
and scan_mode free instead of holding them low. Held low, the test pins would
leave the scan inputs of the flip-flops untimed, and the shift paths would get
no hold repair. Held high, as in the shift mode, they would hold every clock
gate open, and OpenSTA passes no clock edge through such a gate, so the
registers behind the gates would go untimed. Left free, the test pins are
timed from core_clk with the whole cycle, since they change only between test
phases, and their paths into tm_clk gates and flip-flops get one tm_clk
period. The sign-off modes read ``func.sdc`` and ``shift.sdc`` without
``TEST_PINS_FREE`` and hold the test pins by case analysis. For the same
reason, the registers behind a clock gate show as unclocked when ``shift.sdc``
is read into OpenSTA alone.
