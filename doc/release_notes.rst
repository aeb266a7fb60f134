egress_mirror release notes
===========================

Release 1.2
-----------

Release 1.2 is release 1.1's layout, views and RTL (frozen at commit
3b394da) under a corrected interface. tm_rst_n must now be held low for at
least 3 + ceil(2 * P_core / P_tm) rising edges of tm_clk, 6 at the rated
periods of 960 and 909 ps, where release 1.1 asked for 3. A shorter tm
reset that meets the end of a flush can end the next flush on the old
acknowledge, and with a core reset at the wrong moment the traffic manager
then receives stale pairs and the queue's pointers stand apart
(*egress_mirror interface*, Resets; design review, row 38). A traffic
manager that already holds tm_rst_n low for 6 edges of a 909 ps tm_clk
needs no change. tm_clk's period must be shorter than core_clk's, with any
such ratio allowed, which release 1.1 stated only in the design
specification.

Run full11 built the layout from a clean checkout of commit e08efdd and
signed it off with the tests of commit 2a26e4e: one ``make signoff
SIGNOFF_ARGS=--record`` read SIGNOFF PASS with 29 checks passed, every
project script and the integration check passed, and every recorded figure
equals run full9's. ``signoff run signoff/egress_mirror.toml --release``
on that layout, from the project's checkout with the lock, read SIGNOFF
PASS with 31 checks passed. The run is recorded in *full11: release 1.2,
the minimum tm reset* (runs folder).

What changed against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The minimum tm reset above, in the interface, the design specification
  and the integration manual's reset table, and the power-up reset holds
  tm_rst_n for at least that minimum too.
- The testbench's tm_reset run ends with 101 slots of a second tm reset
  against the end of a flush, alone and with a core reset. Every tm reset
  in the cases meets the new minimum, and the reset-outputs check holds its
  tm resets for 6 edges.
- The case generator checks the model's result against the queue's rules
  and fails at the old minimum, and ``make test`` runs it again and
  compares its output with the committed cases (*egress_mirror sign-off
  scripts*, Testbench cases).
- Documents that did not match the committed flow now do: the flow's hold
  margins on the data and scan inputs and the ECO's targets (*egress_mirror
  implementation flow*), the scan stitch by clock branch (*egress_mirror
  clocking*, Scan chains), and the write to a reserved table (*egress_mirror
  interface*, Metadata).

Not run in release 1.2
~~~~~~~~~~~~~~~~~~~~~~

- The RTL and the netlists were simulated at the rated clock periods only,
  since the testbench's clocks are fixed. Other ratios were run on the
  model alone (*egress_mirror sign-off scripts*, Testbench cases).
- Release 1.1's lists below stand.

Release 1.1
-----------

Release 1.1 of egress_mirror is the frozen RTL of commit 3b394da, unchanged
from release 1.0, on release 1.0's die, core and pins, built by run full9:
one ``make signoff SIGNOFF_ARGS=--record`` of a clean checkout of commit
2978d53 into an empty build folder. That run read SIGNOFF PASS with 29
checks passed (in a clone the sign-off finds no lock to compare with, and a
``--record`` run writes the record instead of comparing it), and every
project script and the integration check passed in it. ``signoff run
signoff/egress_mirror.toml --release`` on run full9's layout, run from the
project's checkout with the lock, read SIGNOFF PASS with 31 checks passed,
the lock comparison and the recorded figures included. The run is recorded
in *full9: release 1.1* (runs folder). A checkout of any later commit of
release 1.1 rebuilds the same layout with ``make signoff``: the commits
after 2978d53 change documents and add the metal-only trial (``make
metal-eco-trial``, which ``make signoff`` does not run). Run full10, a
clean checkout of commit bbd8591 on a new machine, did so: SIGNOFF PASS
with 29 checks passed, every recorded figure equal to run full9's
(*full10 and the metal-only trial*, runs folder).

What changed against release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Every output port has a buffer placed at its pin before the logic and
  fixed there (flow/hooks/port_buffers.tcl), and both modes' SDC give every
  output port a transition limit of 320 ps, which the sign-off's electrical
  check now judges at every corner.
- Pins, die and core are release 1.0's: the flow places the pins from
  release 1.0's layout (flow/release_1.0.def, with its generator) and the
  sign-off's frozen check holds them to it (0 changes).
- 480 spare cells in 30 clusters, with 30 tie cells, for metal-only fixes
  (*egress_mirror spare cells*).
- The clock tree hangs each distant register on a buffer beside its leaf's
  buffer.
- The ECO stage raises hold by threshold swaps to +8 ps at FF and lowers
  setup-critical cells back to LVT for +10 ps at SS; it names each output
  port's net after its port.
- The flow repairs the data inputs' hold with a margin of 5 ps over the
  specification's minimum delay of 0 (release 1.0: 15 ps), and the scan
  inputs with 15 ps; the sign-off and the views read 0. The input ports'
  hold buffers fell from 2,603 to 2,009, and the worst data input keeps
  +4.6 ps at FF.
- views/ holds run full9's LEF and six Liberty models. The LEF's pins are
  release 1.0's; the models' clock latency changed (see below).

Figures before and after
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 is run full4 (commit 6d524a2), release 1.1 run full9 (commit
2978d53), both read by the sign-off with ``--record`` unless a row says
otherwise.

=================================  ==========================  ==========================
Figure                             Release 1.0 (run full4)     Release 1.1 (run full9)
=================================  ==========================  ==========================
setup, SS / TT / FF                +7.8 / +150.2 / +211.5 ps   +15.1 / +138.8 / +210.7 ps
hold, SS / TT / FF                 +7.6 / +5.0 / +2.0 ps       +11.7 / +10.9 / +3.5 ps
worst hold inside the block, FF    +2.0 ps (delay line)        +3.5 ps (register to
                                                               register)
output ports over 320 ps, SS       9 (run elec10, sign-off's   0; slowest 49.5 ps
                                   check on release 1.0's
                                   layout)
port skew, core_clk / tm_clk, SS   42.6 / 9.1 ps               25.5 / 8.4 ps
clock-pin slew, TT                 49.1 ps                     36.6 ps
worst signal slew, SS              0.2927 ns                   0.3028 ns (within 0.32)
static IR drop, VDD / VSS          1.64% / 2.37%               1.64% / 2.37%
SLVT share                         0%                          0%
power, workload at SS              174.2 mW                    176.2 mW
hold buffers                       4,516                       4,326
placed cells                       52,783                      54,337 (510 spare and tie
                                                               cells among them)
cell area, routed utilization      7,858 um2, 58.7%            8,099.0 um2, 59.4%
bands routed, north/middle/south   59.3 / 58.4 / 58.3%         59.3 / 59.6 / 59.2%
signal wire                        831.2 mm                    872.0 mm
mean clock arrival, core_clk, SS   425.9 ps                    445.1 ps
=================================  ==========================  ==========================

The worst signal slew is now at the input of the port buffer of
orig_vector[391] (port_buffer_1359/A): the long wire from the output
register moved from after the driver to before the port buffer, and reads
0.3028 ns at SS against the limit of 0.32 ns.

The seven output ports that release 1.0's manual listed over 0.32 ns, with
the sign-off's parasitics and the 10 fF load, ps:

================  ====================  ===========================
Port              Release 1.0, SS       Release 1.1, SS / TT / FF
================  ====================  ===========================
orig_vector[497]  496.4                 31.8 / 23.2 / 18.4
scan_out[1]       396.6                 46.8 / 32.7 / 25.5
orig_vector[499]  396.3                 44.9 / 30.4 / 22.7
orig_vector[509]  400.5                 43.0 / 29.4 / 22.4
orig_vector[504]  381.8                 42.4 / 28.5 / 21.5
orig_vector[508]  389.2                 32.3 / 23.8 / 19.0
orig_vector[506]  362.0                 32.7 / 23.8 / 19.0
================  ====================  ===========================

Worst hold by path class in release 1.1, ps (``make hold-report``, run
full9):

======================  ======  ======  ======
Class                   SS      TT      FF
======================  ======  ======  ======
delay line              +11.7   +10.9   +6.9
register to register    +23.5   +13.5   +3.5
scan hop                +19.0   +12.6   +7.2
register to macro       +71.0   +31.1   +8.2
macro to register       +94.5   +130.5  +148.4
register to clock gate  +232.9  +164.1  +121.4
input port              +22.7   +12.2   +4.6
scan input port         +20.7   +14.2   +10.7
output port             +104.7  +67.4   +45.3
======================  ======  ======  ======

Hold buffers by class (scripts/hold_buffers.tcl); every one in both
releases was asked for by the FF corner:

=================  ===========  ===========
Class              Release 1.0  Release 1.1
=================  ===========  ===========
input port         2,603        2,009
delay line         1,016        1,155
input stage        226          447
scan hop           282          443
copy path          327          232
scan input port    25           23
other              37           17
total              4,516        4,326
=================  ===========  ===========

Targets of release 1.1 that were missed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each was attempted in at least three different ways, recorded in the runs
folder (*Release 1.1 studies: release 1.0 read again, and four runs to
global route* and *Release 1.1 studies: the clock-cell ECO and the tree's
balance*), and the
release goes on without it:

- Hold inside the block of +6 ps at FF, TT and SS: +3.5 ps at FF at four
  register-to-register endpoints (u_vector_delay.s7_vector into
  u_output_stage.orig_vector, worst [266]). The path is the launching
  flip-flop and one NOR2, both RVT already, so the ECO's threshold swaps
  have nothing left to raise; in the hold check at FF the capturing
  register's clock arrives 46 ps after the launching one's, through three
  clock delay buffers ahead of its leaf buffer. Swapping the capturing
  registers to RVT gained at most 1.2 ps (design review, row 33). Every other inside class keeps +6.9 ps or more at
  FF, and every inside class +10.9 ps at TT and +11.7 ps at SS. The
  integration manual keeps asking the top to time hold flat at FF.
- Hold buffers at half of release 1.0's (2,258 or fewer): 4,326. Smaller
  flow margins, input buffers at their pins, balancing the tree again at
  SS or FF, one feed for the delay-line gates and a clock-cell ECO each
  moved buffers between classes without halving them; the derates on the
  clock paths that a hop or an input path does not share ask more delay
  than the data paths give.
- Every band 2 points under its 60% limit: 59.3, 59.6 and 59.2%. The port
  buffers, the spares and the hold buffers take the room, in the outline
  that release 1.0 fixed.

Not run or estimated in release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- No fix has been made with the spare cells. The metal-only flow of
  *egress_mirror spare cells* was tried once on a copy of the release's
  database (run metaltrial3, a one-net edit that keeps the function): the
  router converged in 5 passes, every cell stayed as released, fillers
  included, and its sign-off read SIGNOFF PASS (31 checks). A real fix
  would also need the frozen check run from the released database with
  base layers kept.
- The block has not been timed flat in a top.
- The rest of release 1.0's list below still stands, except its last item:
  output ports now have a transition limit, which the sign-off judges.

Release 1.0
-----------

Release 1.0 of egress_mirror is the frozen RTL of commit 3b394da built by
run full4 and signed off at commit 6d524a2. ``signoff run
signoff/egress_mirror.toml --release`` on that layout reads SIGNOFF PASS
with 30 checks passed, the lock comparison and the recorded figures
included, as does the run with ``--record`` whose figures are in
runs/signoff.csv (28 passed).
The run and its sign-off are recorded in *full4: input-port hold margin
and the routed ECO in make* (runs folder).

Run full5 rebuilt the release in one uninterrupted ``make signoff`` from a
clean checkout of commit 0f70f84, every stage included, and got databases
equal to full4's, SIGNOFF PASS with ``--record`` (28 passed; in a clone the
sign-off finds no lock to compare with), every project script passing and the integration check
within 0.4 ps. ``--release`` on full5's layout read SIGNOFF PASS with 30
passed. The run is recorded in *full5: one clean-checkout make signoff of
main* (runs folder).

Contents
~~~~~~~~

==========================  ===============================================
Item                        Where
==========================  ===============================================
RTL                         rtl/, frozen at commit 3b394da
constraints                 constraints/func.sdc and constraints/shift.sdc
flow                        flow/, scripts/, Makefile (``make signoff``)
LEF abstract, Liberty       views/ (LEF, late and early model for SS, TT and
models                      FF), held to every rebuild by the sign-off
GDS, netlists, SPEF, SDC    built into build/views by ``make views``; not
                            committed
integration manual          doc/integration.rst
specification               doc/interface.rst, doc/plan.rst,
                            doc/floorplan.rst, doc/clocking.rst
==========================  ===============================================

The reduced library set that every view uses is built by ``make libs``
(scripts/make_libs.py).

Results
~~~~~~~

Setup is met by 7.8 ps at SS, 150.2 ps at TT and 211.5 ps at FF, and hold by
7.6, 5.0 and 2.0 ps, in the func and shift modes. The port registers lie
within 42.6 ps of the mean clock arrival at SS (48 ps allowed). The worst
clock pin reads 49.1 ps at TT and the worst signal pin 0.2927 ns at SS.
DRC, LVS and routing are clean. The static drop is 1.64% on VDD and 2.37%
on VSS, and the workload draws 174.2 mW at SS. The README's table of
targets gives each figure with its run.

Not run or estimated
~~~~~~~~~~~~~~~~~~~~

- Antenna rules: the kit has none, so the sign-off's antenna check is not
  applicable.
- Fault coverage: no fault list is given to the sign-off; the scan chains
  are flushed by the project's scan_shift.py, and no ATPG was run.
- The SRAM macros have typical views only, so power, IR drop and the paths
  through the macros are estimates, and the macros have no GDS.
- Crosstalk and electromigration were not analysed. The kit gives no current
  limits.
- The timing models have no arcs for the resets and there is no shift-mode
  model.
- Output ports have no transition limit in Liberty, so the sign-off does not
  judge their edges; doc/integration.rst lists the slowest.
