full9: release 1.1
==================

Run full9 is one ``make signoff SIGNOFF_ARGS=--record`` of a clean
checkout of commit 2978d53 into an empty build folder, on this machine
(4 threads a stage, 8 for detailed routing), started with nothing done by
hand. It is the release run of release 1.1. ``signoff run
signoff/egress_mirror.toml --release`` was then run on its layout from the
project's checkout, where the lock is.

Result
------

The run read **SIGNOFF PASS**: 29 checks passed, among them frozen (pins,
pin order and outline as release 1.0's: 0 changes), electrical (every
output port within 320 ps at every corner), slack, clocks, routing, drc,
lvs, rebuilt (views/ equal to this run's views, 7 items), equiv, rtl,
gatesim, bench, coverage and mutants; not applicable: lock (a clone has no
lock beside it), antenna, levels, faults and record (written, not
compared). Every project script passed: the floorplan check (bands 59.3,
59.6 and 59.2% routed), reset outputs on the synthesized and final
netlists, scan shift (10,165 flip-flops in eight chains, the 30 spare
flip-flops on none), clock-tree slew, SLVT share and off-list cells. The
integration check compared every port within 1.5 ps at SS, 1.3 at TT and
1.2 at FF. The ``--record`` left runs/signoff.csv as it was committed, and
the checkout had no changed file after the run.

``signoff run signoff/egress_mirror.toml --release -j 8`` from the
project's checkout, with build/ pointing at this run's build folder and
its own output folder, read **SIGNOFF PASS** with 31 checks passed, the
lock (3 items) and the record (18 figures within their tolerance)
included. ``make integration-check-bad-view`` in the run's checkout failed
the comparison as it must (4,405 misses, largest difference 389.3 ps at
FF).

Its databases equal run v6r's (runs/13-full8.rst): the global-route
database and the final database (6_final.odb) are the same bytes, so the
views that v6r wrote and that views/ holds are the ones this run rebuilt,
and every figure below equals v6r's. The SPEF and GDS differ only in
their headers' dates.

Figures
-------

=========================  ==================================================
Item                       Run full9
=========================  ==================================================
setup, SS / TT / FF        +15.1 / +138.8 / +210.7 ps (release 1.0: +7.8 /
                           +150.2 / +211.5)
hold, SS / TT / FF         +11.7 / +10.9 / +3.5 ps (release 1.0: +7.6 / +5.0
                           / +2.0)
port skew, SS              core_clk 25.5 ps, tm_clk 8.4 ps
clock-pin slew             36.6 ps at TT
signal slew                0.3028 ns at SS, port_buffer_1359/A
IR drop                    VDD 1.64%, VSS 2.37% (14.9 mV)
power, workload at SS      176.22 mW, 128.79 mW of it macros (release 1.0:
                           174.2 mW)
cells                      54,337 placed (480 spare cells and 30 tie cells
                           among them), cell area 8,099.0 um2, utilization
                           59.4%
wire                       872.0 mm, 802,914 vias
bands, routed              north 59.3%, middle 59.6%, south 59.2%
hold buffers               4,326: input port 2,009, delay line 1,155, input
                           stage 447, scan hop 443, copy path 232, scan
                           input port 23, other 17; all asked for by FF
=========================  ==================================================

Worst hold by class (``make hold-report``), ps:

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

The four register-to-register endpoints under +6 ps at FF are
u_vector_delay.s7_vector into u_output_stage.orig_vector (worst [266],
+3.5 ps; design review, row 33).

Wall time
---------

=============================  ===========
Stage                          Time
=============================  ===========
libraries, synthesis to        5 min 17 s
placement
clock tree                     3 min 29 s
global route                   12 min 8 s
detailed route                 1 h 26 min, 9 passes, 0 violations left
ECO (extraction, swaps)        2 min 27 s
final                          3 min 19 s
views, sign-off, project       26 min
checks, integration check,
hold report
in all                         2 h 19 min
=============================  ===========

Picture and report excerpts
---------------------------

doc/images/egress_mirror_full9_placed.png is the final layout of the run
(scripts/layout_picture.tcl on its 6_final.odb), with the 30 spare-cell
clusters in green.

The verdict lines, as the run's logs gave them::

    SIGNOFF PASS egress_mirror: 29 passed; not applicable: lock, antenna, levels, faults, record
    SIGNOFF PASS egress_mirror: 31 passed; not applicable: antenna, levels, faults   (--release)
    corner SS: largest difference 1.5 ps, 0 misses over 5.0 ps
    corner TT: largest difference 1.3 ps, 0 misses over 5.0 ps
    corner FF: largest difference 1.2 ps, 0 misses over 5.0 ps
    compare_slacks: every port within the tolerance

The floorplan check's band lines and the scan check's summary::

    PASS bands              north band 84.0 um high: 59.3%, at most 60% wanted
    PASS bands              middle band 62.6 um high: 59.6%, at most 60% wanted
    PASS bands              south band 84.5 um high: 59.2%, at most 60% wanted
    PASS spares                   30 spare flip-flops, on no chain, counted apart
    PASS all chains               10165 flops shifted, 10165 in the netlist besides the spares

The sign-off's electrical and port-skew items at SS (report.json)::

    slew/func/SS         0 pins over; worst port_buffer_1359/A 0.3028 ns (at most 0.32)
    port_skew/func/SS/core_clk  0.025539 ns (at most 0.048); 0 of 2069 port registers over
    port_skew/func/SS/tm_clk    0.008398 ns (at most 0.04545); 0 of 132 port registers over
