full2: closure pass from a clean checkout
==========================================

Run full2 builds the frozen RTL from a clean checkout to GDS with the flow of
commit 86044bd and runs the whole sign-off and the project's own checks on
it. It carries one fix for each miss of run full1. The checkout was cloned at
commit 18bc980, synthesized there with ``make synth`` after the margin commit
(1837b7b), and brought to 86044bd, whose changes touch no synthesis input,
before ``make signoff`` built every later stage. The ECO stage and the
library-stamp fix came after it and are described at the end.

Changes
-------

Stacked RAMs
  The two M4 spacing violations of full1 lay at the lowest read pin of a
  session RAM, 0.048 um above the edge where the bank below abutted it.
  Every stacked pair of session and state RAMs now stands ten M4 tracks
  (0.48 um) apart, and the south band is 84.48 um tall.

Register-file grid
  The static drop of full1 (VDD 4.25%, VSS 4.55%) peaked at state RAM
  bank 1, an 8.36 um wide register file whose M4 supply stripes met only one
  or two core M5 straps and no M7 strap. Each register file now has an M5 and
  an M7 strap of its own down its middle, and M8 runs at a 5.4 um pitch. The
  sign-off drop analysis on the full1 layout with the grid rebuilt read 1.56%
  and 1.86% before the run.

Distant registers and chain ends
  The 13 registers over the clock-pin slew limit in full1 hung on one leaf
  buffer 67 um away. After the tree, registers more than 30 um from their
  leaf buffer now move onto a new buffer at their centroid, and output ports
  that the scan stitch left without a buffer get one::

     clock tree: 177 distant registers on 33 new leaf buffers
     clock tree: 2 output ports buffered after the scan stitch

Repair margins
  Repair after the tree and after global routing works to 10 ps of hold
  (was 2), 25 ps of setup, 25% of slew and 20% of capacitance, from the
  steps that full1 showed between estimated and extracted parasitics.

Results
-------

Placement and the tree met their targets on estimated parasitics (setup
+26.2 ps, hold +10.0 ps after the tree). The larger hold margin cost 7,858
hold buffers after the tree and 860 after global routing (full1: 1,946 and
283), so the design grew by 6,772 cells. Global routing ended with no
overflow (34.4% of the M2 to M7 tracks). Detailed routing converged to zero
violations in nine passes in 1 h 36 min on 8 threads (peak 26 GB)::

   violations after each pass: 41382 14874 13626 959 64 9 7 7 0

=============================  ==================  ==================
Figure                         full1               full2
=============================  ==================  ==================
setup, SS                      -33.3 ps            +3.6 ps
hold, FF / TT / SS             -6.7 / +0.6 /       +2.2 / +5.7 /
                               +6.7 ps             +8.1 ps
slew over 0.32 ns, SS          70 pins, 0.405 ns   8 pins, 0.3254 ns
clock-pin slew, TT             74.7 ps, 13 pins    63.1 ps, 1 pin
static drop VDD / VSS          4.25% / 4.55%       1.64% / 1.86%
router violations              2                   0
placed cells                   50,217              56,989
cell area                      7,602 um2           8,106 um2
utilization, routed            58.0%               59.4%
bands, routed (N/M/S)          59.2/57.8/56.8%     59.5/59.8/58.9%
power, workload at SS          173.2 mW            175.2 mW
=============================  ==================  ==================

The sign-off verdict of ``make signoff`` was SIGNOFF FAIL, because three
rows of the pending list no longer failed (slack, ir and routing, each
reported as "nothing fails under the pending row") and the record check
held the figures to those of full1 (cell area, setup slack and wire length
moved by more than 2%). Those rows were removed, the open rows rewritten,
and the sign-off run again on the same layout with ``--record``, which wrote
runs/signoff.csv (18 min on 8 threads). The project's own checks
(``make -k checks``) passed on the final database, netlist and GDS::

   OPEN  electrical   11 of 13 items passed, 226 s
   OPEN  clocks       14 of 16 items passed, 710 s
   SIGNOFF OPEN egress_mirror (not signed off): 25 passed; open: clocks, electrical;
     not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Passed (25): size, placement, structure, grid, design, coverage, crossings,
equiv, bench, parasitics, slack, corners, macros, lvs, rtl, power, routing,
gatesim, exceptions, constrained, sdc, ir, mutants, drc and goals. The
record check compares nothing in the run that writes the file.

Still open:

===========  =====================================================================
Check        Figure
===========  =====================================================================
clocks       clock-pin slew at TT 63.1 ps against 60 ps on one pin
             (u_session_state.s2_use_bank[5])
electrical   slew over 0.32 ns at SS on 8 pins, worst 0.3254 ns, all under the
             limit at TT and FF
===========  =====================================================================

The routed bands stand within 0.2 points of the 60% limit in the middle
band, mostly from the hold buffers. The hold margin of 10 ps is more than
the 8.7 ps step seen in full1 and leaves 2.2 ps at FF, so a smaller margin
with the ECO stage behind it is the first place to win back area.

ECO stage
---------

``make eco`` (commit 07281c9) swaps LVT and RVT twins on the routed
database, which needs no new routing. On the routed database of full1 it
raised 392 cells and lowered 4, which took setup from -33.3 to +2.3 ps and
hold from -6.7 to +0.8 ps, read in a fresh session (eco2). Its hold and
setup loops were later folded into one procedure, which made the same 392
and 4 swaps on that database. It came after full2 had
passed its route stage, so its commands were run by hand on a copy of the
full2 results. Every path of full2 already held 2 ps of setup and hold, and
it swapped no cell::

   eco: 0 cells raised to RVT for hold
   eco: 0 cells lowered to LVT for setup

A first ECO that added buffers and moved cells after routing, with
incremental global routing and a detailed route of the changed nets, was
tried on full1 (eco1). It moved 6 clock leaves, buffered 3 scan_out ports and
added 557 hold buffers, and 1,237 nets were to be routed again. The router
assigned tracks to every net instead, counted 1,368,952 violations part way
through its first pass and crashed, so that ECO is not in the flow. A first
attempt of eco1 was killed for memory while it ran beside the detailed route
of clean1, a ``make signoff`` from a clean checkout of commit 18bc980. Each
of those routes peaks at 23 to 26 GB of the machine's 48, so clean1 was
stopped by hand and the fixes above went into full2 instead. Two detailed
routes of this design must not run at once.

The copy of the results also showed that a checkout in another folder
rebuilt every stage, because the library stamp named the script by its
absolute path. The stamp now names it by its project path (commit 0b067d2).
That changes the stamp once, so the next ``make`` in an existing build
starts again from synthesis.
