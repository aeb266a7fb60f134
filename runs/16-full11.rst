full11: release 1.2, the minimum tm reset
=========================================

Cause
-----

A tm reset of the old minimum of 3 edges could meet the end of a flush: its
first reset edge raised a new request while ack_sync2 still held the
previous flush's acknowledge, and the tm side dropped the request on that
stale acknowledge at its first edge out of reset. Where the core sampled the
one-cycle gap between the two requests, it admitted vectors in the gap, the
flush ended before the core saw the new request fall, and a core reset that
still saw the request cleared the write pointer after the read side had
stopped following it. The read side then delivered stale pairs, the
pointers stood apart and admission stopped until the read side went round.

Fix
---

The RTL (frozen at commit 3b394da) is unchanged. The interface's minimum tm
reset is now 3 + ceil(2 * P_core / P_tm) rising edges of tm_clk, 6 at the
rated periods (design review, row 38). The model takes both periods and
can trace the handshake, the generator checks the model's result against
the queue's rules, the tm_reset run gains 101 slots of a second tm reset
against the end of a flush, every tm reset in the cases and in the
reset-outputs check meets the new minimum, and ``make test`` runs the
generator again (``make cases-check``).

Sweeps of the model at 909 ps (sixty phases, a second tm reset on each
tm_clk edge from the one before the drop to the one after the flush ends):

==========  ===================================
tm reset    slots that break a rule
==========  ===================================
3 edges     67 of 498
4 edges     6 of 498
5 edges     0 of 498
6 edges     0 of 498
7 edges     0 of 498
==========  ===================================

At 481, 500, 640, 700, 800, 950 and 955 ps (thirty phases each) no slot
failed from ceil(2 * P_core / P_tm) + 2 edges on, one edge under the new
minimum, and slots failed one edge shorter except at 950 and 955 ps, where
4 edges passed too. With a core reset on each core_clk edge at which the
core sees the second request (twelve phases), 909 ps failed 28 slots of
1,226 at 3 edges, 2 of 1,357 at 4 and none at 5 to 7, and 500 ps failed 20
of 1,452 at 5 edges and none at 6 to 8. These exploration sweeps are not
committed; ``model/test_model.py`` keeps four of the periods at eight
phases.

At 3 edges the generator fails on the tm_reset run::

    gen_cases: tm_reset: tm edge 2652: pair a7c25658385dc414 delivered, which no admitted vector wrote after the pairs delivered before it
    gen_cases: tm_reset: flush scenario 2 (second tm reset at +1): first pair after the flush 7f7d68aaf1ddc414, not 008ded8804100414 of the first vector admitted after the core sees the request fall
    gen_cases: tm_reset: flush scenario 22 (second tm reset at +1, core reset at +2): write pointer 0, read pointer 52 and issue pointer 53 differ once the queue has drained

The locked testbench passes that case by itself, since the model
reproduces the RTL cycle by cycle; the generator's rules are what catch it.
An earlier layout of the slots (96 cycles each, 10,692 cycles in all, run
on a copy of the testbench with larger arrays; neither is committed) also
tripped the testbench's descriptor_held assertion at 3 edges.

Run full11
----------

Run full11 is one ``make final`` of a clean checkout of commit e08efdd
(release 1.1's layout, flow and views) into an empty build folder, then,
after the checkout was brought to commit 2a26e4e (the cases, the model and
the documents above; no stage's inputs changed, so no stage ran again), one
``make signoff SIGNOFF_ARGS=--record``. 4 threads a stage, 8 for detailed
routing; nothing was done by hand.

It read **SIGNOFF PASS** with 29 checks passed (lock, antenna, levels,
faults and record not applicable, as in run full9), with the bench,
gatesim (24 runs: the twelve on the synthesized and on the final netlist),
coverage and mutants (28 of 30, 17 of 20) on the new cases. Every project
script and the integration check passed (largest port difference 1.5 ps
at SS, 1.3 at TT, 1.2 at FF). The ``--record`` left runs/signoff.csv as
committed: every recorded figure equals run full9's, and so do the hold
report (4,326 hold buffers) and the router's pass counts (run full10's).

``signoff run signoff/egress_mirror.toml --release -j 8`` from the
project's checkout (commit 2a26e4e, with the lock), with build/ pointing at
this run's build folder and its own output folder, read **SIGNOFF PASS**
with 31 checks passed, the lock (3 items) and the record (18 figures within
their tolerance) included, in 19 minutes.

The verdict and check lines, as the runs' logs gave them::

    SIGNOFF PASS egress_mirror: 29 passed; not applicable: lock, antenna, levels, faults, record
    SIGNOFF PASS egress_mirror: 31 passed; not applicable: antenna, levels, faults   (--release)
    PASS  gatesim      24 of 24 items passed, 673 s
    PASS  mutants      2 of 2 items passed, 896 s
    reset outputs: all passed
    corner FF: largest difference 1.2 ps, 0 misses over 5.0 ps
    register to register          3.5   4539      4  u_vector_delay.s7_vector[266]$_DFF_P_/QN -> u_output_stage.orig_vector[266]$_SDFF_PP0_/D
    total                      4326

The ECO stage raised 1,468 cells to RVT for hold in three passes and
lowered 8 to LVT for setup.

=============================  ===========================================
Stage                          Time
=============================  ===========================================
libraries, synthesis to        about 7 min 40 s
placement
clock tree                     4 min 58 s
global route                   16 min 10 s (beside a test run)
detailed route                 1 h 42 min 52 s, 9 passes, 0 violations
                               left (44,851, 16,226, 15,174, 1,445, 162,
                               23, 15, 15, 0)
fillers, ECO, final and GDS    about 10 min
make final in all              2 h 21 min 45 s
views, sign-off, project       42 min 6 s
checks, integration check,
hold report
=============================  ===========================================

Detailed routing took 18 minutes longer than on run full10 with the same
pass counts; global route and the first minutes of detailed route ran
beside a run of the test command.

The layout picture drawn from this run's final database by
scripts/layout_picture.tcl equals doc/images/egress_mirror_full9_placed.png
byte for byte, so no new file was committed.

Tries that failed
-----------------

- A scoreboard in tb/egress_mirror_tb.sv (each pair taken matched against
  the originals that had left, with larger case arrays and watchdog) failed
  the sign-off's lock check: the testbench is one of the locked files. It
  was taken out, and the rules went into the generator instead. On an
  uncommitted case at 3 edges it had stopped on the stale pair at tm cycle
  3214.
- Slots of 96 cycles made the tm_reset run 10,692 cycles long, over the
  testbench's 8,192, and with the larger arrays the run hit the 10 us
  watchdog. Slots of 64 cycles fitted, but at 4 edges a slot with a long
  backlog had not drained by its end, so the pointer rule failed on a
  queue still emptying. Slots of 68 cycles with desc_ready low until cycle
  44 of the slot drained in every slot at 4, 5 and 6 edges; at 3 edges the
  failures left are the fault's own.
- The first probe took the core's window of the second request from the
  first core edge after the second reset, which at 3 edges is the end of
  the first request; it now starts at the second synchronizer stage's
  first sight of the new request.

Not run
-------

- The RTL and the netlists were simulated at the rated periods only, since
  the testbench's clocks are fixed; other clock ratios were run on the model
  alone.
- The metal-only trial was not run again.
