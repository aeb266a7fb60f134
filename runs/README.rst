Runs
====

Each row is one run of the flow. Timing is at SS with OCV and uncertainty,
with ideal clocks before the clock tree, and from the sign-off run after
routing. A dash means the stage was not reached. Records of the runs that
decided something are beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - GR overflow
     - DRC
     - Core (um)
     - Record
   * - synth24, synth32, synth40
     - 98745d6
     - synthesis
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 01-snapshot-depth
   * - p40
     - 98745d6
     - detailed placement (32-byte outline)
     - ``+7``
     - 0
     - ``-``
     - ``-``
     - ``-``
     - 151.632 x 226.800
     - 01-snapshot-depth
   * - c1
     - 48c7221
     - clock tree, hold repair stopped (RSZ-0060)
     - -9
     - ``-``
     - -108
     - ``-``
     - ``-``
     - 151.632 x 226.800
     - 03-first-clock-tree
   * - r1
     - 48c7221
     - detailed placement
     - -35.8
     - -285
     - ``-``
     - ``-``
     - ``-``
     - 153.792 x 231.120
     - 02-first-placement
   * - c2
     - 4093931
     - global route
     - ``+0.7``
     - 0
     - ``+11.2``
     - 0
     - ``-``
     - 153.792 x 231.120
     - 04-clock-tree
   * - route1
     - 4093931 (clock tree from an earlier trial of the same hooks)
     - detailed route, stopped by hand after 34 passes (6.5 hours) without converging
     - ``-``
     - ``-``
     - ``-``
     - 0
     - 185 to 480 (router) over its last 20 passes, most of them rectangle-only shapes on clock nets
     - 153.792 x 231.120
     - 04-clock-tree, 05-full-pass
   * - full1
     - 72b45f1
     - GDS, whole sign-off run
     - -33.3
     - -40.5
     - -6.7 (FF)
     - 0
     - 2 (router), 0 (DRC check)
     - 153.792 x 231.120
     - 05-full-pass
   * - clean1
     - 18bc980 (clean checkout, ``make signoff``)
     - detailed route, stopped by hand in its first pass to free memory for eco1
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 153.792 x 231.120
     - 06-closure
   * - eco1
     - routed database of full1, script not kept
     - buffers and moves after routing; the detailed route of the changed nets crashed
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - over 1,000,000 (router, first pass, before the crash)
     - 153.792 x 231.120
     - 06-closure
   * - eco2
     - routed database of full1, 07281c9
     - threshold swaps, read again in a fresh session
     - ``+2.3``
     - 0
     - ``+0.8``
     - ``-``
     - ``-``
     - 153.792 x 231.120
     - 06-closure
   * - full2
     - 86044bd (clean checkout, ``make signoff``)
     - GDS, whole sign-off run
     - ``+3.6``
     - 0
     - ``+2.2`` (FF)
     - 0
     - 0 (router), 0 (DRC check)
     - 153.792 x 231.120
     - 06-closure
   * - full3
     - 1fbda5a (clean checkout) to detailed route, c26a1df from the ECO stage on
     - GDS, whole sign-off run twice (the first failed LVS on the ECO's database); hold misses by 9.8 ps at FF on four input registers
     - ``+9.2``
     - 0
     - ``-9.8`` (FF)
     - 0
     - 0 (router), 0 (DRC check)
     - 153.792 x 231.120
     - 07-full3
   * - ecob
     - routed database of full3 after the swaps, acbf790
     - buffering ECO of 8 register inputs, detailed route stopped by hand (twice, in its second and third pass)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 335 and 279 (router) after the first two passes
     - 153.792 x 231.120
     - 07-full3
   * - full4
     - 1d34344 (clean checkout) to detailed route, 531e077 for the first ECO stage
     - GDS; first sign-off run failed the port skew at SS by 1.4 ps on one register (hold met)
     - ``+7.8``
     - 0
     - ``+2.0`` (FF)
     - 0
     - 0 (router), 0 (DRC check)
     - 153.792 x 231.120
     - 08-full4
   * - full4e
     - routed database of full4, 9819fde
     - ECO taking one port register off its clock buffer; detailed route stopped by DRT-1231 in its third pass
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 286 and 279 (router) after the first two passes
     - 153.792 x 231.120
     - 08-full4
   * - full4
     - routed database of full4, a590cf7 from the ECO stage on, signed off at 6d524a2
     - GDS; SIGNOFF PASS with ``--record`` and with ``--release``
     - ``+7.8``
     - 0
     - ``+2.0`` (FF)
     - 0
     - 0 (router), 0 (DRC check)
     - 153.792 x 231.120
     - 08-full4
   * - full5
     - 0f70f84, one ``make signoff`` from a clean checkout
     - GDS; SIGNOFF PASS with ``--record`` and with ``--release``; databases equal to full4's
     - ``+7.8``
     - 0
     - ``+2.0`` (FF)
     - 0
     - 0 (router), 0 (DRC check)
     - 153.792 x 231.120
     - 09-full5
   * - elec10
     - layout of full5 with the constraints of e342f45
     - ``signoff --only electrical``: fails, 9 output ports over 320 ps at SS
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 153.792 x 231.120
     - 10-release-1.1-studies
   * - ecot
     - routed database of full5, ECO stage of e342f45 (hold target 8 ps)
     - ECO and final stage, ``signoff --only slack``
     - ``+7.8``
     - 0
     - ``+4.8`` (FF)
     - ``-``
     - ``-``
     - 153.792 x 231.120
     - 10-release-1.1-studies
   * - a1, a2
     - working tree before e342f45 (port buffers kept from the resizer; distant-register buffers before the balance)
     - a1: global placement (RSZ-3006), then detailed placement (DPL-0033); a2: clock tree, stopped
     - a2 ``-246.8`` (repair after the tree)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 153.792 x 231.120
     - 10-release-1.1-studies
   * - a3, v1, v2, v3
     - working tree before e342f45 (port buffers at every pin; leads and margins varied)
     - global route (a3: hold repair stopped with 1,122 endpoints short)
     - a3 ``-193.4``; v2 ``+4.1``; v3 ``+24.5`` (flow)
     - ``-``
     - v2 ``+0.5``; v3 ``+1.6`` (flow)
     - ``-``
     - ``-``
     - 153.792 x 231.120
     - 10-release-1.1-studies
   * - v4, v5
     - 87561c2 with margins 0 and 2 ps (v5 also the 90% balance quantile)
     - global route (v4); v5 stopped after the tree
     - v4 ``+19.8`` (flow)
     - 0
     - v4 ``-11.4`` (flow)
     - ``-``
     - ``-``
     - 153.792 x 231.120
     - 10-release-1.1-studies
   * - full6
     - e342f45, ``make signoff`` from a clean checkout; the routed-buffer ECO stopped by hand, final stage on at eaabb8e
     - GDS; SIGNOFF FAIL (netlist of the output port buffers, fixed in a5fe47e; one scan input path -0.1 ps at FF)
     - ``+15.7``
     - 0
     - ``-0.1`` (FF)
     - 0
     - 0 (router), 0 (DRC check)
     - 153.792 x 231.120
     - 11-full6
   * - ecoc
     - 5668a43 with a trial clock-cell pass in the ECO, on run full6's routed database
     - ECO threshold swaps (no new routing); 0 clock cells passed the guards
     - ``-``
     - ``-``
     - 20 paths under 8 ps at FF (flow's extraction)
     - ``-``
     - ``-``
     - 153.792 x 231.120
     - 12-release-1.1-tree-studies
   * - ctsb, ctsc, ctsd
     - 5668a43 with the leaves balanced again after the post-tree steps (ctsc: balanced at FF), or (ctsd) the delay line's gates on one feed buffer, on run full6's placement
     - clock tree stage; hold buffers 4,197 (ctsb), 4,894 (ctsc) and 7,357 (ctsd) against 4,033
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 153.792 x 231.120
     - 12-release-1.1-tree-studies
   * - cts8b, cts8q
     - f7f10f5 on run full8's placement, with the leaves balanced again (cts8b) or balanced to the latest leaf (cts8q)
     - clock tree stage; hold buffers 4,906 (cts8b) and 4,859 (cts8q) against full8's 4,849
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 153.792 x 231.120
     - 12-release-1.1-tree-studies
   * - full8
     - f7f10f5, ``make signoff`` from a clean checkout (port nets made the other way round, since reverted)
     - GDS; SIGNOFF FAIL (19 router violations and 4 shorts, hold -14.6 ps at FF, 73 slew misses, middle band 61.7%)
     - ``+1.4``
     - 0
     - ``-14.6`` (FF)
     - 0
     - 19 (router), 0 (DRC check)
     - 153.792 x 231.120
     - 13-full8
   * - v6r
     - f7f10f5 with the port nets made in run full6's order; ECO scripts of ff8a899 copied in before the ECO stage (not a clean checkout)
     - GDS; SIGNOFF OPEN (28 passed, rebuilt open on release 1.0's Liberty), every project script and the integration check passed
     - ``+15.1``
     - 0
     - ``+3.5`` (FF)
     - 0
     - 0 (router), 0 (DRC check)
     - 153.792 x 231.120
     - 13-full8
   * - full9
     - 2978d53, ``make signoff`` from a clean checkout (release 1.1)
     - GDS; SIGNOFF PASS (29 passed; ``--release`` 31 passed), every project script and the integration check passed; databases equal to v6r's
     - ``+15.1``
     - 0
     - ``+3.5`` (FF)
     - 0
     - 0 (router), 0 (DRC check)
     - 153.792 x 231.120
     - 14-full9
   * - full10
     - bbd8591, ``make signoff`` from a clean checkout on a new machine (release 1.1 rebuilt)
     - GDS; SIGNOFF PASS (29 passed), every project script and the integration check passed; every recorded figure equal to full9's
     - ``+15.1``
     - 0
     - ``+3.5`` (FF)
     - 0
     - 0 (router), 0 (DRC check)
     - 153.792 x 231.120
     - 15-full10-metal-eco
   * - metaltrial1
     - scripts/metal_eco_trial.tcl as first written (uncommitted), on run full10's final layout
     - metal-only edit of one net; the router stopped in its third pass with DRT-1231 on an untouched net
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 410 (router) after two passes
     - 153.792 x 231.120
     - 15-full10-metal-eco
   * - metaltrial2
     - the same edit with that net's wires destroyed too (script being changed while it ran)
     - detailed route converged in 5 passes; the session stopped after the route, before writing
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 0 (router)
     - 153.792 x 231.120
     - 15-full10-metal-eco
   * - metaltrial3
     - scripts/metal_eco_trial.tcl as before 27d34af (fillers placed again), then scripts/metal_eco_fillers.tcl of 27d34af, on run full10's final layout
     - GDS of the edit with the released fillers put back; SIGNOFF PASS (31 passed); every cell as at the start
     - ``+15.6``
     - 0
     - ``+3.5`` (FF)
     - ``-``
     - 0 (router), 0 (DRC check)
     - 153.792 x 231.120
     - 15-full10-metal-eco
   * - full11
     - e08efdd, ``make final`` from a clean checkout, then ``make signoff`` at 2a26e4e (release 1.2: release 1.1's layout, the new tm_reset cases)
     - GDS; SIGNOFF PASS (29 passed; 31 with ``--release``), every project script and the integration check passed; every recorded figure equal to full9's
     - ``+15.1``
     - 0
     - ``+3.5`` (FF)
     - 0
     - 0 (router), 0 (DRC check)
     - 153.792 x 231.120
     - 16-full11

runs/signoff.csv holds the main figures of the last recorded sign-off run (run full9, release 1.1, equal to run v6r's and, on new machines, to runs full10's and full11's, release 1.2; release 1.0's were run full5's). It
is written by ``signoff run signoff/egress_mirror.toml --record`` and read by
the sign-off's record check, which holds later runs to within 2% of it.
