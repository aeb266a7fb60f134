full8: the port nets made the other way round
=============================================

Run full8 is one ``make signoff SIGNOFF_ARGS=--record`` from a clean
checkout of commit f7f10f5 into an empty build folder, on this machine
(4 threads a stage, 8 for detailed routing). It is the first routed layout
of the output port buffers as commit a5fe47e made them (the port keeping
its net, the driver moved to a new one), with the scan inputs' 15 ps hold
margin and the routed-buffer ECO off. It read **SIGNOFF FAIL**, and its
layout is not a release.

Result
------

Sign-off (build/signoff/egress_mirror/report.json of the run): 24 checks
passed, among them structure, equiv, rtl, parasitics, power, ir, frozen,
clocks, drc, gatesim, bench, coverage and mutants. The netlist of the
output port buffers, which failed structure, equiv and rtl on run full6,
passed them here. Failed:

- routing: the router stopped after its 10 passes with 19 violations
  (shorts on M2, M3 and M4, spacing on M2 and M3, one cut spacing on V3);
- lvs: 4 shorts, the same places;
- slack: hold -14.6 ps at FF (17 endpoints) and -1.2 ps at TT (1), at
  u_copy_path.s6_template[58]/SI from s6_template[227]; the ECO's threshold
  swaps left 24 register inputs under 1.5 ps (worst -14.6 ps), which the
  routed-buffer branch, now off, would have taken;
- electrical: 73 pins over the 0.32 ns slew limit at SS, worst
  u_vector_delay.gen_stage[5].vector[188]/D at 0.3838 ns (35 at TT, 25 at
  FF); no output port among them;
- record: the pending row for the record check, which a ``--record`` run
  does not compare, read as stale. The row is removed.

The project's checks: the floorplan check failed on the middle band
(61.7% routed against 60%; north 59.3%, south 59.9%), every other check
passed (reset outputs on the three netlists, scan shift with the 30 spare
flip-flops counted apart). The integration check stopped at the new
``set_max_transition`` lines of the block's SDC; with that mended
(scripts/views/top_slacks.tcl), it compares every port within 1.2 ps on
this run's views and still fails on the two-corner model.

Figures
-------

=========================  ==================================================
Item                       Run full8
=========================  ==================================================
setup, SS / TT / FF        +1.4 / +126.4 / +198.8 ps (release 1.0: +7.8 at SS)
hold, SS / TT / FF         +19.1 / -1.2 / -14.6 ps
port skew                  33.2 ps
clock-pin slew             40.9 ps
IR drop                    2.41% (15.2 mV)
power, workload at SS      179.56 mW, 128.81 mW of it macros (release 1.0:
                           174.2 mW)
cells                      57,264 placed, cell area 8,389.1 um2, utilization
                           60.2%
wire                       979.6 mm
hold buffers               6,489: input port 1,990, delay line 1,836, copy
                           path 1,691, scan hop 548, input stage 176,
                           other 139, macro input 64; all asked for by FF
=========================  ==================================================

Worst hold by class (scripts/hold_classes.tcl on the sign-off's
parasitics, ps):

======================  ======  ======  ======
Class                   SS      TT      FF
======================  ======  ======  ======
delay line              +24.0   +8.4    -3.2
register to register    +19.1   +9.4    -1.2
scan hop                +19.1   -1.2    -14.6
register to macro       +60.6   +29.9   +11.5
macro to register       +25.4   +69.4   +89.9
input port              +35.5   +18.9   +10.0
output port             +100.6  +65.9   +46.3
======================  ======  ======  ======

The seven output ports that release 1.0 left over 0.32 ns, read on this
run's final layout with the sign-off's parasitics (output transition with
the SDC's 10 fF load, ps; release 1.0 at SS from run elec10):

=================  ===========  =======  =======  =======
Port               Release 1.0  SS       TT       FF
=================  ===========  =======  =======  =======
orig_vector[497]   496.4        32.3     23.6     18.7
scan_out[1]        396.6        48.7     34.1     26.4
orig_vector[499]   396.3        32.9     24.1     19.2
orig_vector[509]   400.5        43.0     29.2     22.3
orig_vector[504]   381.8        33.5     24.7     19.9
orig_vector[508]   389.2        31.7     23.5     18.8
orig_vector[506]   362.0        42.7     29.0     21.9
=================  ===========  =======  =======  =======

scan_out[1] is the slowest output port of the run at every corner.

Why it differs from run full6
-----------------------------

The two runs differ in three things: the port buffers' nets, the scan
inputs' margin and the ECO's routed branch. Only the first acts before
the tree. Making the driver's net anew, in place of the port's, changed
the order of the nets that the placer, the tree builder and the repair
walk: the clock tree stage built 625 register leaves (570 on full6), a
register skew of 80.7 ps at SS, and 4,849 hold buffers (full6: 4,033), and
global route added 1,640 more (full6: 315), most of them in the copy path
(1,691 in all, against 230 on full6). The layout was then fuller (utilization 60.2%, wire
979.6 mm against 873.6 mm on full6), and detailed routing left 19
violations where full6 had none.

Run v6r put the nets back in full6's order, on the flow of f7f10f5: its
tree matched full6's (570 leaves, 1,468 delay buffers, 192 leaves lifted)
and global route ended with 4,326 hold buffers (full6: 4,348) and 975.8 mm
of estimated wire. The flow now makes the nets in that order and gives the
output ports' nets their names in the ECO stage
(flow/hooks/eco_port_names.tcl); on run full6's final layout, renamed so,
the sign-off's structure, equiv and rtl checks pass (they had failed
there).

Run v6r
-------

Run v6r is a clone of commit f7f10f5 with flow/hooks/port_buffers.tcl
taken back to commit e342f45's order, built with ``make signoff
SIGNOFF_ARGS=--record`` into an empty build folder. Before its ECO stage
the ECO scripts and scripts/views/top_slacks.tcl of commit ff8a899 were
copied in, and signoff/pending with them; the ECO, final, view and
sign-off stages then ran again. Its files are those of ff8a899 but for
the order of a line in port_buffers.tcl, the Makefile's list of the ECO's
inputs and the comments; it is not a clean checkout, and not a release.

Its sign-off read **SIGNOFF OPEN**: 28 checks passed, and only the rebuilt
check was open, since views/ then held release 1.0's Liberty (the LEF
was equal). Every project script and the integration check passed (largest
port difference 1.5 ps at SS, 1.3 at TT, 1.2 at FF). Detailed routing ended
with no violation after 9 passes (about 1 h 25 min).

=========================  ==================================================
Item                       Run v6r
=========================  ==================================================
setup, SS / TT / FF        +15.1 / +138.8 / +210.7 ps
hold, SS / TT / FF         +11.7 / +10.9 / +3.5 ps
port skew                  25.5 ps
clock-pin slew             36.6 ps
IR drop                    2.37%
power, workload at SS      176.22 mW, 128.79 mW of it macros
cells                      54,337 placed, cell area 8,099.0 um2, utilization
                           59.4%
wire                       872.0 mm
bands, routed              north 59.3%, middle 59.6%, south 59.2%
hold buffers               4,326: input port 2,009, delay line 1,155, input
                           stage 447, scan hop 443, copy path 232, other
                           40; all asked for by FF
=========================  ==================================================

Worst hold by class, ps:

======================  ======  ======  ======
Class                   SS      TT      FF
======================  ======  ======  ======
delay line              +11.7   +10.9   +6.9
register to register    +23.5   +13.5   +3.5
scan hop                +19.0   +12.6   +7.2
register to macro       +71.0   +31.1   +8.2
macro to register       +94.5   +130.5  +148.4
input port              +22.7   +12.2   +4.6
scan input port         +20.7   +14.2   +10.7
output port             +104.7  +67.4   +45.3
======================  ======  ======  ======

The seven output ports of release 1.0's list on this run's final layout
(sign-off parasitics, 10 fF load, ps; the slowest output port is
orig_vector[391] at 49.5 ps at SS):

=================  ===========  =======  =======  =======
Port               Release 1.0  SS       TT       FF
=================  ===========  =======  =======  =======
orig_vector[497]   496.4        31.8     23.2     18.4
scan_out[1]        396.6        46.8     32.7     25.5
orig_vector[499]   396.3        44.9     30.4     22.7
orig_vector[509]   400.5        43.0     29.4     22.4
orig_vector[504]   381.8        42.4     28.5     21.5
orig_vector[508]   389.2        32.3     23.8     19.0
orig_vector[506]   362.0        32.7     23.8     19.0
=================  ===========  =======  =======  =======

The sign-off's verdict line and the integration check's summary, as run
v6r's log gave them::

    SIGNOFF OPEN egress_mirror (not signed off): 28 passed; open: rebuilt;
      not applicable: lock, antenna, levels, faults, record
    corner SS: largest difference 1.5 ps, 0 misses over 5.0 ps
    corner TT: largest difference 1.3 ps, 0 misses over 5.0 ps
    corner FF: largest difference 1.2 ps, 0 misses over 5.0 ps
    compare_slacks: every port within the tolerance

Four register-to-register endpoints stay under +6 ps at FF, all from
u_vector_delay.s7_vector into u_output_stage.orig_vector (worst [266],
+3.5 ps). Its final database is byte for byte run full9's (release 1.1),
whose picture, spare cells in green, is
doc/images/egress_mirror_full9_placed.png. The views in views/ and
runs/signoff.csv are now this run's,
written by ``make views`` and its ``--record``, so that a clean-checkout
run that rebuilds this layout is held to them.

Wall time (run full8)
---------------------

=============================  ===========
Stage                          Time
=============================  ===========
synthesis to placement         6 min
clock tree                     4 min
global route                   21 min
detailed route                 1 h 55 min, 11 passes, 19 violations left
ECO (extraction, swaps)        3 min
final                          4 min
sign-off, views, checks        30 min
in all                         3 h 1 min
=============================  ===========
