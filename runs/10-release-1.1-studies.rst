Release 1.1 studies: release 1.0 read again, and four runs to global route
==========================================================================

These runs measured release 1.0 against the targets of release 1.1 and
tried the first fixes at global route. None of them went to detailed
routing. Figures at global route are the flow's (estimated parasitics,
slow and fast corners); figures on release 1.0 are from its sign-off
parasitics, read by scripts/hold_classes.tcl and scripts/hold_buffers.tcl
on the layout of run full5 (equal to full4's).

Release 1.0, hold by path class
-------------------------------

Worst hold slack in ps, per class of the worst hold path of each endpoint
(scripts/hold_classes.tcl), on the signed-off layout:

=======================  ======  ======  ======  ==========================================
Class                    SS      TT      FF      Endpoints under +6 ps at FF
=======================  ======  ======  ======  ==========================================
delay line               +8.7    +7.2    +2.0    342 of 3,734
register to register     +19.9   +8.3    +2.4    94 of 4,543
scan hop                 +7.6    +5.0    +2.3    90 of 10,157
register to macro        +60.4   +25.0   +4.8    2 of 1,892
macro to register        +120.9  +142.0  +150.8  0
register to clock gate   +228.7  +163.2  +123.4  0
input port               +15.5   +11.8   +5.8    (port path; 0 is required)
scan input port          +38.0   +23.4   +12.7   (port path)
output port              +92.8   +58.6   +39.6   (port path)
=======================  ======  ======  ======  ==========================================

All 4,516 hold buffers of release 1.0 were asked for by FF: at every chain's
endpoints the least slack is at FF (scripts/hold_buffers.tcl with the three
corners' slacks). 2,603 of them are on the input ports.

Why the input ports took 2,603 buffers. The flow moved the inputs' minimum
delay 15 ps earlier, for a 14.8 ps error of run full3. The endpoints that
got one or two buffers signed off with a median of +26 to +35 ps at FF; the
64 with none kept at least +5.8 ps (in_vector[477]). Read in the flow's own
way at global route, in_vector[477] had +6.3 ps against a minimum delay of
-15 ps, so +21.3 ps against 0, where the sign-off reads +5.8 ps: the 15.5 ps
lie in the port's net, a long wire from the pin to a buffer near the
register, whose driving cell the flow read at 42.1 ps and extraction at 28.9
ps (and the buffer 30.2 against 26.9 ps).

The flow's estimate at global route against the sign-off, per endpoint at
FF, on the endpoints that the flow had under +15 ps (sign-off minus flow, in
ps; median and 1st and 99th percentile): delay line -1.7 (-7.0, +3.8),
register to register +1.1 (-6.6, +7.6), scan hop -0.2 (-3.3, +5.3). Inside
the block the estimate is within a few ps; the buffers come from the
endpoints that are short before repair, not from a wrong estimate.

Why the delay line is short at FF. Its worst path, gen_stage[3].vector[100]
into s4_vector[100] (+2.0 ps), is captured 47 ps after launch in the derated
clock arrivals: each stage has its own clock gate and a four-level tree
below it, shared with the launching stage only up to the gates' leaf buffer
(14.5 ps of reconvergence credit), and the capturing leaf lies 21 ps after
the launching one at FF even without derates. The mean clock arrival of the
seven stages' registers spreads over 29 ps at SS (448 to 477 ps) and 22 ps
at FF, and within a stage up to 40 ps, although the flow balanced every
leaf to within 8 ps of its target at SS on placement parasitics.

Port edges. With a 320 ps transition limit on every output port in both
SDCs, the sign-off's electrical check on release 1.0 fails (run elec10,
``--only electrical``): at SS 9 ports are over, orig_vector[497] 496.4 ps,
orig_vector[509] 400.5, scan_out[1] 396.6, orig_vector[499] 396.3,
orig_vector[508] 389.2, orig_vector[504] 381.8, orig_vector[498] 362.8,
orig_vector[506] 362.0 and orig_vector[505] 335.5 ps; 6 at TT and 5 at FF.

The hold target of the routed ECO
---------------------------------

Run ecot took the routed database of full5 through the ECO stage again with
the threshold swaps aimed at +8 ps of hold at FF in place of +2 ps, then the
final stage, and ran ``signoff ... --only slack``. 1,597 cells went from LVT
to RVT in four passes; setup stayed at +7.8 ps at SS. Hold by class at FF:
delay line +5.0 ps (2 endpoints under +6), register to register +4.8 ps
(1 endpoint), scan hop +7.7, register to macro +9.6; at TT every class kept
at least +10.6 ps and at SS +13.9 ps. The few paths left under +6 ps have no
cell that the swap may raise (their other cells keep under 40 ps of setup
slack). The ECO stage now aims at +8 ps (flow/hooks/eco_vt.tcl).

Runs to global route
--------------------

Two earlier tries of the same working tree stopped before global route
and decided how the port buffers and the distant-register buffers are
built:

- a1: port buffers kept from the resizer. Timing-driven global placement
  stopped with RSZ-3006 on the first register net that it would buffer on
  the way to its port; without the keep mark, the resizer grew scan_en's
  fixed buffer to a BUFx8 in place, over a tap (DPL-0033). The buffers are
  now fixed through global placement only, then left to legalization.
- a2: the distant registers' own clock buffers made before the leaves
  were balanced. The balance then ended with one leaf 335 ps after its
  target, 2,384 delay buffers, and setup repair after the tree at -246.8
  ps; stopped after the tree. The buffers are now made after the balance
  and hung beside their leaf's buffer.

All four start from the committed release 1.0 flow with release 1.0's pins
and outline (read from flow/release_1.0.def), output port buffers at their
pins, 480 spare cells, and a 320 ps limit on the output ports.

.. list-table::
   :header-rows: 1

   * - Run
     - Changes tried
     - Hold buffers after the tree
     - At global route
   * - a3
     - input buffers at their pins too (RVT); input lead 25 ps; input
       margin 5 ps; distant-register buffers beside their leaf's buffer
     - 3,287 (input port 1,056, input stage 935, copy path 552, delay line
       412, scan 297)
     - hold repair stopped at -57 ps with 1,122 endpoints short (RSZ-0064),
       setup -193 ps on five output ports; 1,601 delay buffers in the tree,
       and balance delay buffers with 108 and 125 ps of delay behind long
       wires
   * - v1
     - as a3 with the input buffers LVT, lead 18 ps, input margin 0
     - 4,061
     - not read
   * - v2
     - as v1 with a hold margin of 2 ps
     - 2,987
     - 3,381 hold buffers; hold +0.5 ps and setup +4.1 ps (flow's reading)
   * - v3
     - as v2 with lead 10 ps
     - 3,047
     - 3,461 hold buffers; hold +1.6 ps, setup +24.5 ps

Two more runs started from commit 87561c2 (output buffers at their pins,
input buffers left to the flow, lead 10 ps) while run full6 routed:

.. list-table::
   :header-rows: 1

   * - Run
     - Changes tried
     - Hold buffers after the tree
     - At global route
   * - v4
     - input margin 0, hold margin 2 ps (full6 has 5 and 5)
     - 2,565 (input port 1,510, delay line 621, input stage 184, scan 147)
     - 2,780 hold buffers (input port 1,551, delay line 694, input stage
       214, scan 203, copy path 90); hold -11.4 ps left by the repair,
       setup +19.8 ps (flow's reading)
   * - v5
     - as v4, with the leaves balanced to the 90% quantile of the
       register latencies in place of the 99%
     - stopped after the tree: one leaf ended 553.7 ps after its target
       and hold repair inserted 3 buffers for 2,591 short endpoints
     - not reached

Why an input still takes about three buffers (run full6 at global route,
in_vector[100] at FF, the flow's reading): the port's buffer sits near the
pin and the register near it, so the data reach the register 15 ps after
the port. The register's clock arrives 32 ps after the reference register
in the derated arrivals (about 26 ps of it the 5% derates on either whole
clock path, which share only the root, and 6 ps because the input register
is later than the reference at FF although it leads at SS), and the
uncertainty (8 ps), the hold time (5.3 ps) and the flow's two margins
(10 ps) come on top: 55 ps asked, 15 ps given, four buffers of 13 to 14 ps.

The same layout as run full6 up to the tree reads 4,033 hold buffers after
it and 4,348 at global route (input port 2,020, delay line 1,170, scan
447, input stage 445, copy path 230). The margins alone take the count
from 4,348 to 2,780, but leave the routed ECO to find about 19 ps on the
worst endpoint, which threshold swaps have not reached on any run.

What they decided. With the input buffers at their pins the data reaches
an input register 13 ps after the port at FF (in_vector[100] on run v2,
port buffer 10.4 ps), against 34 ps that the register's clock, the derates,
the uncertainty and the hold time ask for, so each input took two or three
hold buffers; the long wire of release 1.0 had lain on the port's side and
delayed the data. Input buffers are therefore left to the flow again, near
their registers, and only the outputs are buffered at their pins. A larger
input lead moved the buffers to the paths out of the input registers
(u_input_stage 851 to 935, against 206 on full5) and, at 25 ps, left 1,601
delay buffers in the tree; the lead stays at 10 ps. Hold buffers stayed
over 2,900 in every run, so target 4 (2,258 or fewer) needs the clock tree
work described above, not the margins.

Not run: none of these layouts was routed or signed off.
