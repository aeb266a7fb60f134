egress_mirror release 1.0
=========================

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
--------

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
-------

Setup is met by 7.8 ps at SS, 150.2 ps at TT and 211.5 ps at FF, and hold by
7.6, 5.0 and 2.0 ps, in the func and shift modes. The port registers lie
within 42.6 ps of the mean clock arrival at SS (48 ps allowed). The worst
clock pin reads 49.1 ps at TT and the worst signal pin 0.2927 ns at SS.
DRC, LVS and routing are clean. The static drop is 1.64% on VDD and 2.37%
on VSS, and the workload draws 174.2 mW at SS. The README's table of
targets gives each figure with its run.

Not run or estimated
--------------------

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
