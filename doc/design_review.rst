egress_mirror design review
===========================

The plan was reviewed against the requirements by working concrete cases
through it: ordinary traffic, limits and mode changes, and the budgets. A
second reading later worked the reset cases of the descriptor queue. Each row
gives the failing case found in the plan as first written, its severity, the
fix now in the specification, and the bench run (``test=NAME``) or flow run
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Session A in slot n, B in n+1, A in n+2: slot n's state write lands on
       the edge of slot n+2's read, which returns the old word, and a one-deep
       bypass holds B's update, so both copies of A take one sequence number.
     - serious
     - Session read at S0, state read at S1, update at S2 with a two-deep
       bypass (result register, then the word written at the last edge),
       hit flags compared at S1.
     - test=bypass (distances 1, 2 and 3 with state reads and writes among
       them)
   * - 2
     - The copy descriptor needs 83 bits (destination, copy length, append
       length, session, sequence) and the copy-valid bit has no storage.
     - serious
     - The sequence number stays in the copy header only and the header
       byte count replaces the copy length: 43 bits plus the copy-valid bit.
     - every run compares desc_orig and desc_copy in full
   * - 3
     - The kit's fakeram models OR a write into the old word and clear the
       whole array on an unknown address, so a session cannot be disabled.
     - serious
     - Own models of all four macro types: whole-word writes, old word on a
       same-edge read, output held while not read.
     - test=config (entries rewritten with fewer one bits and read back)
   * - 4
     - With the traffic manager stalled, a copy takes a sequence number at
       S1 and is dropped at S7 for lack of room, so the sequence skips a
       number and the copy count counts a copy never sent.
     - serious
     - Queue room is reserved at S1 (free entries less admitted pairs not
       yet written); a refused vector uses no number, writes no pair and is
       counted.
     - test=stall (exactly 128 pairs admitted, drops, sequence numbers and
       copy_valid checked)
   * - 5
     - A registered desc_ready takes the same pair twice when ready stays
       high for two cycles, or halves the read rate.
     - serious
     - desc_ready drives only the two-entry output queue; the macro read is
       issued from registered state.
     - test=stall (ready toggling every cycle), test=workload (full rate)
   * - 6
     - A centred profile RAM leaves 61.4 um to the east, and the two facing
       template pairs need 90.9 um.
     - serious
     - Profile RAM flush west (MY, pins east), then the two template pairs,
       about 136 um; the crossbar sits below the profile RAM; 12 um channels
       get taps or a hard blockage.
     - placement run and the CI floorplan check
   * - 7
     - With 100 pairs queued behind a stalled traffic manager, a core reset
       that clears both pointers loses 100 descriptors of vectors already
       sent.
     - serious
     - A core reset keeps the write pointer; a tm reset flushes the queue
       by having the read side follow the write pointer.
     - test=core_reset, test=tm_reset, test=resets
   * - 8
     - The 62 um middle band holds about 10,300 flip-flops and the crossbar,
       65 to 72% dense after repair, and 1,417 east output nets meet about
       1,590 usable M4 and M6 tracks.
     - serious
     - Template read moved to S4, per-band density derived and held to at
       most 60% after repair, free band areas used for delay-line stages,
       orig_* carried over the templates on M6.
     - placement and global route with the congestion map and per-band
       density
   * - 9
     - M6 and M8 both run horizontally, so M8 and M9 join the lower grid only
       where straps happen to align.
     - serious
     - Sparse vertical M7 straps joined to M6 and M8 at their crossings with
       a cut pitch on each connection.
     - grid check at placement, IR drop at the first full run
   * - 10
     - Writing a GRE length field would overwrite the ERSPAN copy's flags or
       protocol type; GRE has none.
     - minor
     - ERSPAN kinds rewrite total length, checksum and GRE sequence; VXLAN
       kinds total length, checksum and UDP length; L2 kinds nothing.
     - test=encap
   * - 11
     - A drop in slot n-1 is counted at S7 after a status read in slot n
       served at S0 to S2.
     - minor
     - Status reads and writes are served at S7.
     - test=config_race, test=stall
   * - 12
     - Below 32 snapshot bytes the leading template-field bytes are
       constant zero outputs.
     - minor
     - An allow entry with that reason if a value below 32 is chosen.
     - structure check of the first full run
   * - 13
     - With the test enable held at 1 by case analysis, OpenSTA passes no
       clock edge through ICGx1, so gated registers go untimed in the flow.
     - minor
     - The flow's SDC leaves scan_en and scan_mode free; only the sign-off
       modes set them.
     - signoff early run in CI
   * - 14
     - Both pointers at 50; tm_rst_n released at cycle 0 and core_rst_n
       asserted at cycle 1. The core still sees the tm reset when its own
       reset acts and clears the write pointer, while the read side keeps
       50, so 206 stale pairs go out.
     - serious
     - The write pointer clears only on a core reset edge that sees the tm
       side's flush request. The read side follows the synchronized write
       pointer until a four-phase flush handshake with the core ends, and
       the core admits nothing meanwhile.
     - test=resets (staggered resets with pairs queued)
   * - 15
     - An admitted vector in S7 on the first core reset edge: the reset
       clears S8, so its original never leaves, yet S7 writes its pair.
     - serious
     - No pair is written on a core reset edge; a pair is queued if and
       only if its original leaves on orig_*.
     - test=core_reset (a reset edge with an admitted vector in S7)
   * - 16
     - A leaf whose far registers lie in two places gets one new buffer at
       their centroid, so one register stays 71 um from it and its clock pin
       reaches 63.1 ps at TT.
     - minor
     - The far registers of each leaf are grouped within 15 um of a seed,
       one buffer for each group, and the tree step reports any register
       still over 30 um from its driver.
     - run full2 (the pin), run full3
   * - 17
     - A 36-load select net in the copy path is driven from 35 um away. Repair
       on estimated parasitics sees 0.24 ns at its far loads; extracted, they
       reach 0.3254 ns at SS.
     - minor
     - Slew repair aims at 0.208 ns, the estimate under which no pin of run
       full2 extracted over 0.295 ns.
     - run full2 (the step), run full3
   * - 18
     - Every hop of the vector delay line and every input port register is
       within a few ps of its hold limit at FF, so each ps of hold margin
       costs several hundred buffers (2,229 at 2 ps, 8,718 at 10 ps).
     - minor
     - Hold margin of 5 ps in the flow; the threshold-swap ECO after routing
       takes the endpoints that extraction leaves short. Run full3 needed
       3,729 buffers, and the swaps closed every endpoint but those of
       row 19.
     - runs full1, full2 and full3
   * - 19
     - A data input's path into its register (the port and its buffers)
       reads up to 14.8 ps worse at FF at sign-off than the repair after
       global routing left it. Four input registers ended up to 9.8 ps short
       of hold at FF, and each path holds only an RVT input buffer, which no
       threshold swap can slow.
     - serious
     - The flow repairs the data inputs to more hold than the other paths
       (``FLOW_INPUT_HOLD_MARGIN``, 15 ps in release 1.0 and 5 ps from
       release 1.1), with the specification's budgets left as they are, and
       the routed ECO raises or adds cells where an input is still short.
     - run full3 (the step), run full4
   * - 20
     - The ECO session extracted parasitics and then wrote the database.
       Extraction orders the routed wires again, the router's patches were
       lost from the DEF, and the GDS lacked 13 M2 shapes, which failed
       LVS.
     - serious
     - Extraction runs in a session of its own that writes only the SPEF.
     - run full3 (first and second sign-off runs)
   * - 21
     - A port register that stands far from its clock leaf gets a buffer of
       its own, a buffer delay after the rest of the leaf. On run full4 the
       wire out to one such buffer routed long, and
       u_output_stage.orig_meta[63] ended 49.4 ps from the mean clock
       arrival at SS, over the 48 ps allowed at the ports.
     - minor
     - The routed ECO lowers the RVT cells on the clock path of a port
       register that is over 40 ps late (here its clock gate) to their LVT
       twins, which share their layout. Taking the register off its buffer
       needed a new detailed route, which stopped with DRT-1231.
     - run full4
   * - 22
     - Release 1.0's output ports are buffered near their logic, so the wire
       to the pin hangs on the port: orig_vector[497] switches in 496.4 ps
       at SS with the 10 fF load, and 9 ports are over 320 ps at SS. The
       constraints set no limit on ports, so the sign-off did not judge
       them.
     - serious
     - Both SDCs limit every output port to 320 ps; each output's buffer is
       placed at its pin before global placement (flow/hooks/port_buffers.tcl),
       so the long wire, if any, lies inside the block under the cells'
       limits.
     - run elec10 (release 1.0 fails the electrical check with the limit),
       run full6
   * - 23
     - The top has placed and routed against release 1.0's LEF, but the
       flow placed the scan pins afresh on every run from the cells'
       places, so a flow change could move a pin.
     - serious
     - Every pin is placed from the outline and pins written from release
       1.0's layout (flow/release_1.0.def, scripts/release_start.tcl), and
       the sign-off's frozen check holds pins, pin order and outline to it.
     - frozen check on release 1.0 (0 changes), run full6
   * - 24
     - Release 1.0 spent 2,603 hold buffers on the input ports: the flow
       moved their minimum delay 15 ps earlier for an error of its own
       reading of the long port net (15.5 ps on in_vector[477]), and the
       buffered inputs signed off with a median of +26 to +35 ps at FF.
       Even without that margin an input is asked for about 45 ps of data
       delay at FF (the derates on two whole clock paths, the uncertainty,
       the hold time), against 15 ps that the port and its buffer give.
     - minor
     - Input margin 15 to 5 ps, and an LVT input buffer that the routed ECO
       can raise. Input buffers at their pins (run v2) and larger input
       leads (runs a3, v2) were tried and moved the buffers elsewhere.
       Open: the count stays over the target.
     - runs a3, v1 to v4, full6
   * - 25
     - The vector delay line's stages each hang below their own clock gate
       on a four-level tree, and at sign-off their leaves spread over up to
       40 ps at SS although the flow balanced them to 8 ps on placement
       parasitics; at FF the capturing leaf of the worst path was 21 ps
       after the launching one. Stages 1 to 3 take most of the delay line's
       hold buffers.
     - minor
     - The routed ECO raises hold to 8 ps at FF by threshold swaps (run
       ecot: the delay line from +2.0 to +5.0 ps). Open: the clock tree
       itself.
     - run ecot, run full6
   * - 26
     - A distant register's own clock buffer hung below its leaf's buffer,
       one buffer late: u_output_stage.orig_meta[63] was the register 42.6
       ps from the mean that set release 1.0's port skew.
     - minor
     - The buffer hangs beside its leaf's buffer, on the net that feeds it
       (flow/hooks/post_cts.tcl); under a clock gate it stays below.
       Moving the split before the balance instead (run a2) left a leaf
       335 ps late.
     - run full6
   * - 27
     - Release 1.0 has no spare cells, so a logic fix after tape-out would
       need new base layers.
     - minor
     - 480 spare cells in 30 clusters (doc/spare_cells.rst), placed after
       global placement, fixed and tied low; the floorplan check holds the
       spare flip-flops off the chains with every input tied.
     - run full6, tests/cases/checks/spare_input_loose.tcl
   * - 28
     - The output port buffers moved each port to a new net and left the
       old one, which kept the port's name, on the register. The written
       netlist then joined that net to the port: every output had two
       drivers (1,545 loops and fighting drivers).
     - serious
     - First (a5fe47e) the port kept its net and the driver moved to a
       new one; that changed the placement (row 30). Now the nets are
       made as before and, in the ECO stage, each output port's net takes
       the port's name and the driver's net becomes
       port_driver_net_<port> (flow/hooks/eco_port_names.tcl).
     - run full6 (structure, equiv and rtl failed); run full8 (passed,
       first fix); run full6's final layout renamed (passed, second fix)
   * - 29
     - The spare flip-flops are on no scan chain, and the scan shift script
       counted them as flops that no chain shifts.
     - minor
     - scripts/checks/scan_shift.py counts the instances named spare_*
       apart; the floorplan check holds them tied low and off the chains.
     - run full6; scan_chains_broken.v still fails
   * - 30
     - The flow's result follows the order in which the output port
       buffers' nets are made: with the driver moved to a new net (row 28,
       first fix) the placement, the clock tree and the hold repair came
       out otherwise, and run full8 took 6,489 hold buffers at global
       route against 4,348, left 19 router violations (4 shorts in the
       sign-off's LVS), 73 pins over the slew limit at SS and hold misses
       of up to -14.6 ps at FF.
     - serious
     - The nets are made in release 1.0's order again and renamed after
       routing (row 28). Run v6r, that order on the flow of f7f10f5,
       rebuilt run full6's tree (1,468 delay buffers, 192 leaves lifted)
       and 4,326 hold buffers at global route. Open: the sensitivity
       itself; a change anywhere before the tree can move the hold
       buffers by a fifth or more.
     - runs full8, v6r, cts8b, cts8q
   * - 31
     - The ECO's routed hold buffers need a detailed route of the whole
       block, which never converged on this design (286 to 410 violations
       after the first pass of 14 to 18 minutes; DRT-1231 on run full4).
     - minor
     - The branch runs only with ECO_ROUTED_BUFFERS=1, and a router error
       drops its layout. The scan inputs keep a 15 ps hold margin of their
       own in the flow, for the scan_in[1] miss that sent run full6 into
       the branch.
     - runs ecob, full4, full6
   * - 32
     - The tree's balance is undone after it: the distant registers'
       buffers and the raised delay buffers took run full6's register
       leaves from 468-497 ps to 417-507 ps at SS (register skew 74.3 ps).
     - minor
     - Balancing the leaves again after those steps (run ctsb) cut the
       skew to 46.4 ps at SS but moved hold buffers between classes
       (4,197 against 4,033). Not adopted; the hold buffers follow from
       the derated clock paths that a hop does not share.
     - runs ctsb, ctsc, ctsd, cts8b, cts8q
   * - 33
     - Four register-to-register hold paths keep +3.5 ps at FF, under the
       +6 ps wanted inside the block: u_vector_delay.s7_vector into
       u_output_stage.orig_vector (worst [266]). The path is the launching
       SDFHx1 and one NOR2x1, both RVT already, so the ECO's threshold
       swaps have nothing to raise; in the hold check at FF the capturing
       port register's clock (late) arrives 46 ps after the launching
       register's (early), through three clock delay buffers that the
       tree put ahead of its leaf buffer.
     - minor
     - Open, listed in the release notes. Swapping the four capturing
       registers to RVT was timed on run v6r's final layout with the
       sign-off's FF parasitics: +1.2 ps at most ([266] from +3.5 to
       +4.6 ps), not enough, and not adopted. A fix needs the launching
       stage's leaf clocked later or a delay cell on the four paths, both a
       change before routing.
     - runs v6r, full9 (``make hold-report``)
   * - 34
     - With every output buffered at its pin, the long wire from an output
       register lies ahead of the port buffer: the worst signal slew is at
       port_buffer_1359/A (orig_vector[391]), 0.3028 ns at SS against the
       0.32 ns limit (release 1.0: 0.2927 ns, elsewhere).
     - minor
     - Within the limit; left as it is. The port buffers' input nets are
       the first place to look if a later change raises slew.
     - runs v6r, full9 (electrical check)
   * - 35
     - The metal-only flow for the spare cells re-routes changed nets on
       the routed block, the step that had not converged for the ECO's
       routed hold buffers (row 31).
     - minor
     - Tried on a copy of release 1.1's database (make metal-eco-trial):
       the router converges in 5 passes once a net that stopped it with
       DRT-1231 is routed again too, and the released fillers are put back
       by name, so that every cell is as released. *egress_mirror spare
       cells* gives the steps. No fix has been made with the spares.
     - runs metaltrial1, metaltrial2, metaltrial3
   * - 36
     - The routed ECOs of runs ecob, full4 and full6 (row 31) were judged
       not to converge from their first two or three passes. On the
       metal-only trial the same router kept 410, 410 and 397 violations
       over its first three passes and reached 0 in the fifth; a full
       route of this block has the same shape (about 15,000 left after its
       second and third passes, 1,445 after its fourth). Most of those
       violations (384 of 397) were M1 and M2 spacing of clock-tree nets
       at their pins and the rails, which the router mends in its later
       passes.
     - minor
     - Recorded. The ECO stage's routed branch still runs only with
       ECO_ROUTED_BUFFERS=1 and was not run again; with its 10 passes and
       the DRT-1231 cure it may now converge, which release 1.1 does not
       need (no hold miss is left for it).
     - runs metaltrial2, metaltrial3, full10
   * - 37
     - ``filler_placement`` picks a filler's threshold flavour from its
       neighbours. The flow places fillers before the ECO stage's
       threshold swaps, so filling again after a metal-only edit gave 936
       fillers and decaps the other flavour: a change of the implant
       layers, not a metal-only change.
     - moderate
     - The metal-only flow puts the released fillers back by name, master,
       place and orientation (scripts/metal_eco_fillers.tcl) and fails on
       any cell that differs from the start. The released layout keeps
       its fillers as the flow placed them; the sign-off's DRC passes
       them.
     - run metaltrial3
   * - 38
     - A tm reset of the minimum of 3 edges whose first reset edge comes
       while the tm side waits for the acknowledge of its previous request
       to fall raises a new request while that acknowledge is high, and
       drops it on the old acknowledge at its first edge out of reset. When
       the core saw the one-cycle gap between the requests, it admitted
       vectors in the gap, and a core reset that still saw the new request
       cleared the write pointer after the read side had stopped following
       it: stale pairs on desc_*, the pointers apart and every vector
       dropped until the read side went round.
     - serious
     - The minimum tm reset is 3 + ceil(2 * P_core / P_tm) edges of tm_clk
       (6 at the rated periods), long enough for the old acknowledge to
       fall, so the flush ends only on an acknowledge raised for its own
       request (*egress_mirror interface*, Resets). The RTL is unchanged.
       The generator's rules on the model catch the fault at 3 edges.
     - test=tm_reset (101 slots of a second tm reset, alone and with a core
       reset), the model's sweep at four clock ratios, make cases-check
