full3: second closure pass from a clean checkout
================================================

Run full3 builds the frozen RTL (3b394da) from a clean checkout of commit
1fbda5a with ``make signoff``, the ECO stage included. It carries one fix
for each of the two checks that run full2 left open, and a smaller hold
margin to win back room in the bands. The diagnosis below was read from the
routed database, the sign-off parasitics and the reports of full2.

Diagnosis
---------

Clock-pin slew
  The one pin over 60 ps at TT, u_session_state.s2_use_bank[5], hung on
  clock_leaf_buffer17208, a BUFx6f that the distant-register step had
  placed for seven registers. Six of them stood within 20 um of the buffer
  at (125, 64); the seventh stood at (84, 94), 71 um away, because the
  buffer went to the centroid of all seven::

     clock net clock_leaf_net17201 driver clock_leaf_buffer17208/Y BUFx6f_ASAP7_75t_L slew 32.950
       u_session_state.s2_use_bank[5]$_SDFF_PN0_/CLK   83.6  94.0 dist  71.3 slew 63.1
       u_copy_path.s5_mirrored$_SDFF_PN0_/CLK         129.7  59.7 dist   9.1 slew 33.3

  The next worst clock pin read 44.3 ps at TT. At SS two pins were over
  60 ps. Besides the same register (74.5 ps), u_vector_delay.s4_vector[11]
  read 63.9 ps, right beside its driver, a BUFx2 split buffer of the tree.
  The distant-register step had hung a new leaf buffer 33 um away on that
  BUFx2's net, and 8 fF of wire was too much for a BUFx2.

  The step now groups each leaf's distant registers within 15 um of a seed
  and gives each group its own buffer, and a BUFx2 delay or split buffer
  that comes to feed a new leaf buffer is raised to a BUFx4f. Run on the
  clock-tree database of full2, the grouping added 6 buffers for 12
  registers and left none over 30 um from its driver.

Slew at SS
  All 8 pins over 0.32 ns are loads of one net, net12294: a BUFx6f_ASAP7_75t_R
  (place12295, from placement repair) at (51, 140) that drives 36 select
  inputs of the copy path's snapshot muxes at x 75 to 90 um, y 105 to
  121 um. The net is 109 um long (M2 24, M3 50, M4 26, M5 6, M6 3 um) and
  carries 29.5 fF of wire. Its extracted resistance is 7.9 kOhm, 72 Ohm/um
  against an average of 36 Ohm/um over every net of 20 um and more, because
  its many short M2 and M3 branches each end in a via stack. The driver's
  own slew is 126 ps; the far loads see 0.3254 ns at SS, 0.309 ns at TT and
  0.310 ns at FF, so the wire sets the slew and not the corner.

  Placement repair saw 0.176 ns at these pins, and repair after global
  routing brought every pin under its target of 0.24 ns. On the routed
  database, the global-routing estimate of each of the 2,195 pins that
  extracted over 0.24 ns was 1.27 times lower at the median and up to 1.56
  times lower. Every pin that extracted over 0.32 ns had an estimate between
  0.230 and 0.240 ns:

  =================  =====================  ==================
  estimate up to     worst extracted slew   nets above it, up
                                            to 0.24 ns
  =================  =====================  ==================
  0.208 ns           0.295 ns               184
  0.218 ns           0.313 ns               91
  0.224 ns           0.317 ns               56
  0.240 ns           0.325 ns               0
  =================  =====================  ==================

  Repair now aims at 0.208 ns (a slew margin of 35%).

  Per-layer values fitted to the extraction of full2 (7,728 nets) lie near
  the platform's estimate: M2 0.232 fF/um and 30 Ohm/um against 0.185 and
  46, M4 0.250 fF/um and 17 Ohm/um against 0.189 and 20, and 17 Ohm a via.
  A new set of layer values would move every repair in the flow for little
  gain, so the margin was changed instead.

Hold buffers
  ``scripts/hold_buffers.tcl`` follows each chain of hold buffers from its
  driver to its loads and names its class. On the final database of full2:

  ==========================  =======
  class                       buffers
  ==========================  =======
  vector delay line           3,412
  input ports                 2,008
  copy path                   1,603
  scan shift hops             1,217
  input stage                 393
  other                       85
  ==========================  =======

  The delay line is 640 bits moved through six stages, each a flop, an
  inverter and the next flop, and the input registers take data straight
  from the ports at a hold budget of 0 ps from the mean clock arrival. Both
  kinds of path sit within a few ps of the hold limit at FF, so the count
  follows the margin: full1 needed 2,229 buffers at 2 ps and full2 8,718 at
  10 ps. Repair reads the slow and fast corners in one session and does not
  record which corner asked for a buffer; every endpoint that full2 left
  nearest its limit was at FF (+2.2 ps, against +5.7 at TT and +8.1 at SS).
  Extraction after routing took 7.8 ps from the worst endpoint of full2.
  The margin is now 5 ps, and the threshold swaps after routing take up the
  endpoints that extraction leaves short.

Run
---

The checkout was cloned at 1fbda5a and ``make signoff`` started at once. Two
earlier clones of the same run (fe5e70b and 8fb992a) were stopped before their
clock tree, when the split-buffer and register-file findings above came in.
Each stage's wall time on this machine, NUM_CORES 4 and 8 routing threads:

=================================  ==========
Stage                              Wall time
=================================  ==========
libraries and synthesis            1 min 17 s
floorplan                          35 s
global placement                   4 min 30 s
resize and detailed placement      1 min 13 s
clock tree and repair              5 min 5 s
global route and repair            16 min 19 s
detailed route (8 passes, 26 GB)   2 h 0 min
ECO (extraction and swaps)         1 min 35 s
final and GDS                      4 min 6 s
views                              6 min 7 s
sign-off run, checks, views check  24 min
=================================  ==========

The clock tree step reported::

   clock tree: 177 distant registers on 49 new leaf buffers
   clock tree: 1 delay buffers raised to BUFx4f
   clock tree: 0 leaf nets keep a register over 30 um from their driver
   [INFO RSZ-0032] Inserted 3426 hold buffers.

Global routing repaired 186 slew violations with 244 buffers at the 35%
margin, inserted 303 hold buffers, and ended with no overflow (34.1% of the
M2 to M7 tracks) and +25.9 ps of setup on its estimate. Detailed routing
reached zero violations in its eighth pass::

   violations after each pass: 40497 14688 13277 1176 100 23 23 0

The ECO read -3.7 ps of setup and -7.6 ps of hold on the routed database and
made 126 LVT-to-RVT swaps and one RVT-to-LVT swap.

ECO database and LVS
  The first sign-off run failed LVS (gds/wires: 13 wires, vias or pins of
  the database missing from the GDS, all on M2). The ECO session had
  extracted parasitics and then written the database, and extraction orders
  the routed wires again: the DEF written from that database held 2,226
  patch rectangles against 109,926 in the router's own. Extraction now runs
  in a session of its own (``flow/hooks/eco_extract.tcl``) that writes only
  the SPEF, and the swap session reads the routed database afresh (commit
  c26a1df). The checkout was brought to that commit and ``make signoff``
  run again. It redid the ECO stage, the final stage, the views, the sign-off
  and the scripts. The swaps were the same, and the final DEF kept all 109,926
  patches. That sign-off run and the one with ``--record`` on the same
  layout (commit acbf790) both passed LVS and DRC.

Results
-------

``signoff run --record`` on the layout of full3 read SIGNOFF OPEN: 27 checks
passed, slack open. Every project script passed, as did
``make integration-check`` (largest port difference 1.4, 1.3 and 0.5 ps at SS,
TT and FF).

=======================  ==========================  ============================
Figure                   full2                       full3
=======================  ==========================  ============================
setup, SS / TT / FF      +3.6 / +146.4 / +195.2 ps   +9.2 / +150.8 / +212.0 ps
hold, SS / TT / FF       +8.1 / +5.7 / +2.2 ps       -1.8 / -5.6 / -9.8 ps (miss)
clock-pin slew, TT       63.1 ps (miss)              38.4 ps
clock-pin slew, SS / FF  74.5 / 58.0 ps (own check)  45.8 / 36.0 ps (own check)
worst slew, SS           0.3254 ns (miss)            0.2941 ns
port skew, core_clk, SS  27.3 ps                     41.8 ps
static drop VDD / VSS    1.64% / 1.86%               1.64% / 2.37%
router violations, DRC   0, 0                        0, 0
hold buffers             8,718                       3,729
placed cells             56,989                      51,998
cell area                8,106 um2                   7,803 um2
utilization, routed      59.4%                       58.5%
bands, routed (N/M/S)    59.5/59.8/58.9%             59.1/58.2/58.2%
wire length              835.6 mm                    824.1 mm
power, workload at SS    175.2 mW                    173.8 mW
=======================  ==========================  ============================

The hold buffers by class, from ``scripts/hold_buffers.tcl`` on each final
database:

==========================  =======  =======
class                       full2    full3
==========================  =======  =======
vector delay line           3,412    991
input ports                 2,008    1,814
copy path                   1,603    332
scan shift hops             1,217    281
input stage                 393      260
other                       85       51
total                       8,718    3,729
==========================  =======  =======

The hops of the delay line, the copy path and the scan chains sat within a
few ps of their limit, and most of them cleared at the 5 ps margin. The input
ports changed little: each needs its buffers for the hold time itself, since
its budget starts at the mean clock arrival. The middle and south bands gained 1.6
and 0.7 points of room; the north band, where the profile and template RAMs
leave the least room for logic, gained only 0.4 and stands 0.9 points under
its limit.

Hold miss at the input registers
  Four input registers miss hold, all at the west edge and all on one leaf
  of the gated input-stage clock::

     fail hold/func/FF: -0.009801 ns (at least 0), in_vector[452] to
       u_input_stage.s0_vector[452]$_DFF_P_/D; 4 of 22222 endpoints miss, by 0.01368 ns in all

  Each path is the port and its BUFx2_ASAP7_75t_R input buffer, 34 ps at FF,
  into a register whose clock arrives 31 ps after the reference register that
  the sign-off takes for the mean arrival (255.8 against 224.9 ps at FF). The
  flow had repaired these paths to 5 ps against the reference register chosen
  after the clock tree, and the routed tree moved both. The input buffer is
  already RVT, so the threshold swaps had nothing to slow.

  ``flow/hooks/eco_buffers.tcl`` (``make eco-buffers``) reads the routed
  database after the swaps with the project's constraints, which choose the
  reference register again as the sign-off does, and read the four slacks
  within 0.1 ps of the sign-off's. It put one or two BUFx2_ASAP7_75t_R in front
  of each register input under 1.5 ps (8 inputs, 9 buffers), legalized only
  the new cells, destroyed the wires of the 17 changed nets and routed again.
  Unlike the buffer ECO of run eco1, it kept the router's wires, and the first
  pass ended with 335 violations against 40,497 for a full route. Every pass
  still visits the whole die at 13 to 16 minutes a pass. A first trial was
  stopped in its second pass. A second trial of the same script, run while
  the records were written, ended its first two passes with 335 and 279
  violations and was stopped in its third, so the step is not yet part of
  ``make signoff``. The miss stands in signoff/pending.
