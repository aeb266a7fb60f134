full4: input-port hold margin and the routed ECO in make
========================================================

Run full4 builds the frozen RTL (3b394da) with one fix for the only check
that run full3 left open, hold at four input registers, and with the
buffering ECO as part of make's ECO stage. Its first sign-off run then
failed the port skew on one register, which a second edit of the routed
ECO fixed.

Diagnosis
---------

The hold miss of full3 was read on its final database with the sign-off's
FF parasitics and the project's constraints, in a session of its own.

The capture register of the worst path, u_input_stage.s0_vector[452], has
an ordinary clock. Its late arrival at FF is 255.8 ps, against 256.8 ps at
the register that the port budgets count from
(u_vector_delay.gen_stage[6].vector[149]), and 248.2 to 268.7 ps (median
256.5 ps) over all 512 input-stage registers. The 31 ps between the
reference (224.9 ps) and the capture clock (255.8 ps) in the hold report is
the early and late derate on two clock paths that share only the root, and
every input path has it alike. The record of full3 put it down to the
routed tree, which this reading does not bear out.

The flow's own report on the extracted full3 layout already read -7.6 ps
on that path::

   min_delay/hold group core_clk (fast)
   u_input_stage.s0_vector[452]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  269.0  261.3   -7.6 (VIOLATED)

Repair after global routing had left every endpoint at its 5 ps margin or
more, so extraction took about 12.6 ps from this path, and the sign-off
read a further 2.2 ps less (-9.8 ps) with its own reference register and
libraries. The path is the port and one RVT BUFx2, which no threshold swap
can slow. Of the 618 register inputs that a data input reaches through
buffers alone and that have under 30 ps of hold at FF, 4 were under 0,
41 under 5 ps, 132 under 10 ps, 299 under 15 ps and 465 under 20 ps. Their
setup slack is over 400 ps.

Fix
---

``FLOW_INPUT_HOLD_MARGIN = 15`` in the flow. With it set, ``func.sdc``
gives in_*, desc_ready and scan_in a minimum input delay of -15 ps, so the
hold repair leaves those paths 20 ps on estimated parasitics, 15 ps over
the worst step measured on full3. The sign-off, the views and the routed
ECO read the specification's 0.

The buffering ECO (``flow/hooks/eco_buffers.tcl``) became part of make's
ECO stage after the threshold swaps, and edits the layout only when a
register input is under 0.5 ps of hold in its session. Its first version
ended early with a top-level ``return``, which the session refuses. A test
on the swapped database of full3 found that before the run reached it, and
the edits moved into a procedure (commit 531e077).

Run
---

The checkout was cloned at 1d34344. ``make grt`` ran first, and the run was
judged there: no overflow on any layer (34.3% of the M2 to M7 tracks), setup
+29.4 ps on the global-route estimate after repair. The hold repair after
the clock tree reported 2,835 buffers inserted, and the one after global
routing 302. ``make signoff
SIGNOFF_ARGS=--record`` then routed it. The clock tree reported the same
lines as on full3 (950 delay buffers, 236 leaves lifted, 177 distant
registers on 49 new leaf buffers), since the input margin changes only the
repair after it. Detailed routing reached zero violations in 80 minutes::

   violations after each pass: 40563 14838 12883 1150 116 16 0

The checkout was brought to commit 531e077 during detailed routing, so that
the ECO stage ran the fixed script. After the threshold swaps (84 cells
raised to RVT for hold, 2 lowered to LVT for setup) the buffering ECO read
no register input under 1.5 ps of hold and left the layout as it was.

First sign-off
  SIGNOFF FAIL, with hold met at every corner in both modes::

     FAIL  clocks  15 of 16 items passed
       fail port_skew/func/SS/core_clk: 0.04939 ns (at most 0.048),
         u_output_stage.orig_meta[63]$_DFF_P_/CLK at 0.4758, mean 0.4264; 1 of 2065 port registers over
     FAIL  slack   36 of 37 items passed
       fail pending/*: nothing fails under the pending row egress_mirror:slack: remove the row
     FAIL  rebuilt 1 of 7 items passed

  The rebuilt check compared the new models with the committed views of
  full3, as expected. The port register u_output_stage.orig_meta[63] hangs
  alone on a buffer of its own (clock_leaf_buffer17101) that the tree gave
  it as a distant register. Its input wire from the leaf buffer took 13.8 ps
  at SS (6.2 ps on full3), and the buffer 22.6 ps. The next port register was
  25 ps after the mean.

Routed ECO, first form (commit 9819fde, run full4e in the table of runs)
  The ECO stage put the register back on its leaf net, removed its buffer,
  destroyed the leaf net's wires and routed in place. The router kept the
  other wires, but ended its first two passes with 286 and 279 violations
  (Metal Spacing on M1 and M2, away from the changed net) at 16 minutes a
  pass, and stopped in its third::

     [ERROR DRT-1231] Pin u_vector_delay.gen_stage\[5\].meta\[122\]$_DFF_P_/SI does not have access point

Routed ECO, second form (commit a590cf7)
  The clock path of that register holds one RVT cell, the output stage's
  clock gate (u_output_stage.u_orig_gate.u_icg, ICGx1_ASAP7_75t_R). The ECO
  now lowers the RVT cells on the clock path of a port register over 40 ps
  late to their LVT twins, which share their layout, so no wire changes. A
  fresh session on the swapped database read the port registers within
  45.4 ps of the mean at SS (52.9 ps before), with hold at FF unchanged at
  +2.01 ps. The ECO, final and view stages ran again from there, the views
  were committed (6d524a2), and ``make signoff SIGNOFF_ARGS=--record`` ran
  the sign-off and the scripts on that layout.

Each stage's wall time, NUM_CORES 4 and 8 routing threads:

=================================  ===========
Stage                              Wall time
=================================  ===========
libraries and synthesis            about 1 min
floorplan                          32 s
global placement                   4 min 12 s
resize and detailed placement      1 min 2 s
clock tree and repair              4 min 4 s
global route and repair            14 min 24 s
detailed route (25.5 GB)           1 h 20 min
ECO (extraction, swaps, late port  2 min 20 s
registers)
final and GDS                      3 min 20 s
views                              5 min 30 s
sign-off run                       15 min
checks and views check             5 min
=================================  ===========

Results
-------

``signoff run --record`` on the final layout of full4 reads SIGNOFF PASS:
28 checks passed, none open, and signoff/pending is empty. Every project
script passed, as did ``make integration-check`` (largest port difference
1.4, 1.2 and 0.4 ps at SS, TT and FF). ``signoff run --release`` on the same
layout also reads SIGNOFF PASS.

=======================  ============================  ============================
Figure                   full3                         full4
=======================  ============================  ============================
setup, SS / TT / FF      +9.2 / +150.8 / +212.0 ps     +7.8 / +150.2 / +211.5 ps
hold, SS / TT / FF       -1.8 / -5.6 / -9.8 ps (miss)  +7.6 / +5.0 / +2.0 ps
port skew, core_clk, SS  41.8 ps                       42.6 ps (49.4 ps before the ECO)
clock-pin slew, TT       38.4 ps                       49.1 ps
clock-pin slew, SS / FF  45.8 / 36.0 ps (own check)    55.0 / 46.8 ps (own check)
worst slew, SS           0.2941 ns                     0.2927 ns
static drop VDD / VSS    1.64% / 2.37%                 1.64% / 2.37%
router violations, DRC   0, 0                          0, 0
hold buffers             3,729                         4,516
placed cells             51,998                        52,783
cell area                7,803 um2                     7,858 um2
utilization, routed      58.5%                         58.7%
bands, routed (N/M/S)    59.1/58.2/58.2%               59.3/58.4/58.3%
wire length              824.1 mm                      831.2 mm
power, workload at SS    173.8 mW                      174.2 mW
=======================  ============================  ============================

The hold buffers by class, from ``scripts/hold_buffers.tcl`` on each final
database:

==========================  =======  =======
class                       full3    full4
==========================  =======  =======
input port                  1,814    2,603
vector delay line           991      1,016
copy path                   332      327
scan shift hop              281      282
input stage                 260      226
scan input port             18       25
other                       33       37
total                       3,729    4,516
==========================  =======  =======

The input margin cost 789 buffers on the input ports, more than the 465
paths under 20 ps on full3 suggested, since many took two. The north band
lost 0.2 points and stands 0.7 points under its limit.

The worst clock pin moved to u_output_stage.orig_meta[24], on the same
output-stage leaf whose wire made orig_meta[63] late: 49.1 ps at TT and
55.0 ps at SS, under the 60 ps limit. That leaf's long wire is the next
place to look if the tree is rebuilt.

Not run: a single uninterrupted ``make signoff`` from a clean checkout of
the final commit. The stages up to detailed routing ran from a clean
checkout of 1d34344, whose flow inputs other than the ECO script equal the
final commit's. Run full5 later made that single run from a clean checkout of
0f70f84 and rebuilt the same databases.

The integration check's failing case, ``make integration-check-bad-view``,
was run on full4's views after the release: the FF model written in a
session that also holds SS gave 4,405 misses (setup -325.9 ps and hold
+302.5 ps at orig_vector[505]), so the check fails on it as it must.
