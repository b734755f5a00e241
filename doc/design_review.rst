Design review
=============

The plan was reviewed before design work by working concrete cases through it. Each row
gives the failing case, its severity, the change that followed and the test or run that
covers it. Rows R1 to R12 come from the first review of the plan, rows S1 to S6 from a
second one, rows T1 to T7 from the review of the Release 1.1 plan, and rows E1 to E5 from the
review of the Release 1.2 plan. Every case in the table
held for the plan as it then stood. The ECO stage, its targets and its ``build/eco`` reports
that rows E1 to E5 name left the repository in release 1.3, and commit f30c5f3 keeps them.
The review of the Release 1.3 plan has rows S1 to S4 in a table of their own below, since the
second review's rows S1 to S6 keep their names, the review of the Release 1.4 plan rows P1
to P6 in a third table, the review of the Release 1.5 plan rows B1 to B4 in a fourth, the
review of the Release 1.6 plan rows G1 to G5 in a fifth, the review of the Release 1.7
plan rows K1 to K4 in a sixth and the review of the Release 1.8 plan rows N1 to N5 in a
seventh. Rows F1 and F2, in the last table, are faults of the released 1.8 RTL, and row F3 one
of the released 1.9 RTL. Rows M1 to M4 are the
control mutants of the region that the top bench left alive in the sign-off's mutant check
(run ``so_region_mut`` on commit 2c593cd, 16 of 20 caught), with the RTL frozen.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With ``stub_out`` and ``ft_out`` on side B, the two inner regions put 168 stub wires
       into the 30 um channel between them, which has 97 met2 and met4 tracks.
     - serious
     - ``stub_out`` and ``ft_out`` at the north edge, side-B corner, and ``ft_in`` at the
       side-A corner, so the inner regions' stubs rise into the 154 um centre gap.
     - region pin placement in ``flow/region/floorplan.tcl``; floorplan check; top global
       route with no overflow and detailed route with no violations (runs top_route_14 and
       top_route_15); ``make check-bus-plan``, 69 buses pass (``make signoff`` on e4558a8)
   * - R2
     - With every port registered, an outer region's stub passed two registers in the inner
       region and arrived one cycle after the inner regions' stubs.
     - serious
     - one feedthrough station beside ``ft_out``, ``ft_in`` unregistered and budgeted.
     - bench figures ``hit_to_stub_cycles`` and ``latency_spread_cycles`` on RTL; the same
       figures on the synthesized and final netlists in ``make check-netlist-latency``, 14
       cycles and spread 0 (``make signoff`` on e4558a8)
   * - R3
     - A boundary hit shares the outer slots, so storing the first four slots wrote a hit
       of the neighbour into the L1 data at a strip that did not fire.
     - serious
     - only the region's own hits are stored, the first four of each layer.
     - bench run ``boundary`` compares L1 events
   * - R4
     - Sixteen reads word by word take 16 cycles, so at latency 250 to 256 the last words
       come from a crossing that has already been overwritten.
     - serious
     - both words of all eight SRAMs are read in parallel into read stations two events
       deep, and a crossing's write trails its hits by more than the trigger-to-read delay.
     - bench run ``latency`` (latencies 4, 255 and 256)
   * - R5
     - With toggles, a core reset during an access flipped the acknowledge, and a reset of
       the register-port domain looked like a new request.
     - serious
     - level request and acknowledge through two-stage synchronisers, each reset
       synchronised into the other domain, ``reg_ack`` low during a core reset.
     - bench run ``resets``
   * - R6
     - With every SRAM stack in R0, the mirrored ``u_region2`` met its SRAM's ``din0`` pins
       269 um away with the bit order reversed.
     - serious
     - stacks over ``u_region2`` and ``u_region3`` placed MY at the region's own offset.
     - orientation and offset check of the top floorplan
   * - R7
     - Eight stubs of equal bend leave in two halves, so counting latency to a stub's own
       cycle gave a spread of 1 on a correct design.
     - serious
     - latency counted to the first cycle of the output frame.
     - bench run ``ties``
   * - R8
     - A 40/20/40 budget split on the boundary-hit path asked for the hits at the sender's
       output 0.37 ns before they arrive.
     - serious
     - a split by path class, first about 6.3 ns in the sender, 0.3 ns in the channel and
       1.0 ns in the receiver. The routed region missed the receiver's share by 0.032 ns,
       so the split was rebalanced once to 6.1 ns and 1.2 ns.
     - region sign-off against ``constraints/region_budgets.tcl``, setup +0.043 ns; ``make
       flat-timing`` across both levels, boundary-hit path +0.960 ns at the slow corner
       (both in ``make signoff`` on e4558a8)
   * - R9
     - A read station 150 um from its ``dout1`` pin loads the pin with 32 fF against a
       limit of 27.5 fF.
     - minor
     - one read station per SRAM along its ``dout1`` pins.
     - top electrical check of sign-off, 19 of 19 items pass (``make signoff`` on e4558a8)
   * - R10
     - The stacks and gaps added to 3,172 um on a 3,170 um die, and W:H came to 1.615.
     - minor
     - the outline is computed by the floorplan script from the measured sizes.
     - floorplan check of W:H
   * - R11
     - The four regions share one netlist, so none can fill in its own region number.
     - minor
     - regions send 18-bit stubs and the concentrator adds the region from the bus.
     - bench run ``boundary`` checks the region field of every region
   * - R12
     - With ``u_region2`` mirrored, the facing side-B edges put ``nbr_b_out`` and
       ``nbr_b_in`` at different heights, so 128 wires jogged in the channel.
     - minor
     - ``nbr_a_in`` at the height of ``nbr_b_out`` and ``nbr_a_out`` at that of
       ``nbr_b_in``, with in and out bits alternating.
     - region pin placement; floorplan check of the boundary heights; top global route with
       no overflow and detailed route with no violations (runs top_route_14 and
       top_route_15)
   * - S1
     - No port carried the crossing phase, so a reset released on the other cycle grouped
       phase 1 of one crossing with phase 0 of the next.
     - serious
     - input ``fcmd_phase0`` marks phase 0; the phase is taken from it through an even
       number of cycles, with no free-running counter.
     - bench run ``resets`` releases the core reset in either phase
   * - S2
     - The match step kept one candidate per inner hit before the duplicate check, so a
       sent pair could hide a new pair of the same inner hit in the later crossing.
     - serious
     - three candidate kinds (EE, EL, LA); only EE is checked for duplicates.
     - bench run ``duplicate``
   * - S3
     - At latency 256 a phase-1 trigger read each word on the same edge as its overwrite.
     - serious
     - writes moved to ``c0+7`` and ``c0+8``, after the reads of either phase; the
       ``l1_ram`` wrapper asserts that the ports never meet on one address and edge.
     - bench run ``latency`` with back-to-back triggers in both phases at 256
   * - S4
     - After a core reset a trigger could select a crossing written before the reset and
       send its hits as a valid event.
     - serious
     - the top counts the crossings written since core reset, and an event of an older
       crossing is sent as zero words with the incomplete flag.
     - bench run ``resets``
   * - S5
     - A core reset between the acknowledge and the fall of ``reg_req`` made the core
       perform the access again and acknowledge the host's next access with old data.
     - serious
     - the register-port side keeps the acknowledged state, which a core reset does not
       clear, and requests nothing more until ``reg_req`` falls. The same run found that
       ``reg_ack`` could rise once after ``reg_req`` fell; it is now gated by the pin.
     - bench run ``resets`` (core reset while the host holds ``reg_req`` after the
       acknowledge)
   * - S6
     - "Own hits first" did not say whether phase-1 own hits displace boundary hits stored in
       phase 0, or which boundary hit goes first in a mirrored region.
     - minor
     - own hits have priority over the whole crossing; boundary hits are ranked by
       low-strip then high-strip neighbour, not by side.
     - bench run ``overflow``
   * - M1
     - Mutant 102, ``ram_inner_csb`` stuck at 0. Port 0 of the inner SRAM then reads in every
       cycle without a write, and no top output changes because nothing uses ``dout0``. At
       the top the sign-off sets such mutants aside as changes to a RAM's idle pins (10, 91
       and 100 in run ``so_top_mut``), but the region has no SRAM of its own to show it.
     - minor
     - The interface now states the SRAM pins in and after a core reset, and a region bench
       checks ``csb`` and ``web`` at the region's own pins. The RTL is unchanged.
     - region bench, every seed (``csb`` at 0 in cycle 0, in reset); caught in run
       ``so_region_extra`` (19 of 20 control mutants caught)
   * - M2
     - Mutant 99, ``ram_inner_web`` never reset. A reset that falls during a write leaves
       ``web`` at 0 until the next edge, while ``csb`` is already 1, so the SRAM sees no
       access.
     - minor
     - as M1
     - region bench, ``web`` checked 0.5 ns after ``rst_n`` falls; caught in run
       ``so_region_extra``
   * - M3
     - Mutant 106, ``ram_outer_web`` at 0 from the first edge after a reset. Outside writes
       ``web`` is then 0 beside ``csb`` at 1, which the SRAM ignores.
     - minor
     - as M1
     - region bench, ``web`` in the cycles before the first write after a reset; caught in
       run ``so_region_extra``
   * - M4
     - Mutant 92, ``u_input.phase`` never reset, survives both benches. It changes no port of
       the region. Let the reset fall in cycle ``k`` while phase is 1. Phase stays 1 up to
       the edge that ends ``k`` and then takes ``ctrl_in[19]`` like any other register.
       Every register that it feeds and that has a reset (the stage pulses, ``later_bank``,
       the banks' ``ok`` bits, the L1 writer's ``second`` and port registers) is held through
       the reset. Only the slot data of one bank and the pair array's window registers take
       the stray phase, and the first write after the reset loads the same bank again.
       Phase can differ after the release only if ``ctrl_in[19]`` was 1 in the last reset
       cycle, which the top never drives because its stations hold ``ctrl_in`` at 0. Even
       then, the extra write in the first cycle after the release has ``run`` at 0 in both
       cycles, so it stores ``ok`` 0 and only swaps the banks. Its stage pulse finds ``ok`` at
       0 in the earlier bank, so ``first`` stays 0 and ``window_ok`` leaves every candidate
       invalid. From the second crossing written after the reset, both banks and the window
       registers hold what they hold without the mutant.
     - none
     - none, listed as a survivor
     - Differential runs of the region bench on the mutant and on the RTL, outside the
       repository: seeds 1 to 8, 20,000 cycles each, from zeros, all ones and a random
       start. No region output differed in any cycle, while phase itself differed in 418 to
       525 sampled cycles of seeds 1 to 3. Not a proof.
   * - T1
     - With the layout's functional mode holding ``scan_en`` at 0, as sign-off's does, and the
       shift mode holding it at 1, the net to 3,138 top scan flip-flops, every clock gate and
       four region pins would be timed in no mode, and repair would skip it.
     - serious
     - The flow times and repairs ``scan_en`` and ``test_mode`` in a scan mode of its own
       (``constraints/weymouth_scan.sdc``, 50 ns, both free, ``flow/top/scan_mode.tcl``),
       which fails unless ``scan_en`` reaches all 3,227 scan enable pins with a check.
       Sign-off's modes keep their held values.
     - ``build/weymouth/reports/scan_mode.rpt`` of top_route_55: ``scan_en`` setup +21.38 /
       +26.49 ns and hold +1.47 / +0.58 ns, ``test_mode`` setup +33.8 / +40.6 ns and hold
       +0.130 / +0.098 ns (slow / fast); sign-off's ``constrained`` in the whole runs
       recorded in ``runs/release_1_1.rst``
   * - T2
     - The plan collected the read data by an AND-OR bus, which the design does not have; an
       unregistered half chain would put about 4.5 mm into one cycle.
     - serious
     - The registered chain stays, with the stations ordered outer1, inner1, inner0, outer0,
       outer3, inner3, inner2, outer2 and planned repeaters on every hop
       (``doc/bus_plan.rst``). Each station places its words by its own index, so the order
       at the ports does not change.
     - ``make bench`` (all runs, back-to-back triggers and latency 256 among them) and
       sign-off's function group on the new RTL; ``make bus-plan-table``
       (``doc/bus_plan_routed.rst``) with the new hops and their slack
   * - T3
     - Spare flip-flops with a tied clock would be unclocked registers in ``constrained``, and
       unscanned ones would break full scan.
     - serious
     - Each spare flip-flop is placed on the clock net before the tree is built and stitched
       into its chain by location with its data input tied (``flow/common/spares.tcl``).
     - ``make check-scan-shift`` with 18 spare flip-flops in each region and 34 at the top in
       the chain counts, and sign-off at both levels (``runs/release_1_1.rst``)
   * - T4
     - Balancing the north-centre logic apart from the regions would move the mean arrival
       off the port registers by about 1 ns.
     - serious
     - Every group of top sinks gets delay cells at its root until its registers are clocked
       0.1 ns after the regions' registers (``region_lead``); the SRAMs' write ports are
       clocked with the regions.
     - ``make clock-report`` and the flow's clock reports (every top register within
       3.12 to 3.44 ns at the slow corner in top_route_55), and sign-off's ``clocks`` (all
       port registers within 300 ps of the mean)
   * - T5
     - The trunk's lead was aimed at the slow corner only, where ``hit_outer_1`` had
       +0.017 ns of hold flat.
     - minor
     - The trunk's delay and the regions' lead are recorded at the slow and the fast corner
       in every run, and the hit links' port buffers are delay cells.
     - ``runs/runs.csv`` columns ``trunk_*`` and ``lead_*`` (top_route_55: 1.564 to 1.591 ns
       slow, 0.621 to 0.633 ns fast); ``make flat-timing`` hold on the hit links
   * - T6
     - A denser top-logic guide can bring back global-route overflow.
     - minor
     - The guide was judged at global route once the buses had planned repeaters and the
       test signals planned trees. 30% overflowed by a track and added 323 repair buffers at
       placement, 15% added 425 cells, so it stays at 20%.
     - runs top_route_39 (20%, no overflow), top_route_40 (30%, 1 track) and top_route_41
       (15%) in ``runs/runs.csv``
   * - T7
     - A 30 ps hold target raises the ECO's margin, and its buffers count against the cell
       target.
     - minor
     - The hold gain comes from the trunk and the hit-link delay cells first. The ECO keeps
       40 ps of hold and 10% of slew in hand, and its cells are counted.
     - ``make cell-growth`` (the ``final`` column against ``groute``; 16 cells new or resized
       in top_route_55), ``build/weymouth/reports/final.rpt``
   * - E1
     - Antenna repair would insert diode cells on the ECO's new nets, which breaks
       ``base_layers`` and the aim of no new cell.
     - serious
     - No diode: the ECO nets are routed alone with every other net held, and the antenna
       check runs after the route. The router cleared the new nets' antennas itself.
     - sign-off ``antenna`` (pass) and ``frozen`` on the ECO top (``base_layers`` fails for
       the three fallback cells of E4, none of them a diode); ``build/eco/reports/route_antenna.rpt``
   * - E2
     - A ``CTRL`` decode built from the spares of three clusters cannot meet the 0.5 ns
       transition limit.
     - minor
     - The study found the select nets in the routed 1.1 netlist, so no decode is built, and
       only cluster 16 within reach. The read select's and3_1 cannot drive to it, which
       planned the fallback from the start.
     - ``make eco-study`` and its table in ``runs/release_1_2.rst``; sign-off ``electrical`` on
       the ECO top (pass; worst ECO net 0.449 ns in ``build/eco/reports/nets.rpt``)
   * - E3
     - The incremental route would move the clock trunk and neighbouring nets, which
       ``clock_tree`` does not compare.
     - minor
     - The ECO nets are routed in a scratch session from the DEF with every other net held as
       special wiring, and spliced into the changed DEF.
     - sign-off ``frozen``: ``nets_rerouted`` 13, the ECO's own 13 nets; the trunk to each
       region pin at both corners equal to 1.1's to the ps (``make eco-top`` clock reports)
   * - E4
     - The fallback, as written, would fail its own ``[frozen]`` table.
     - minor
     - The fallback was built: three new cells in place of four fill cells. ``base_layers``
       stays kept and fails, with a row in ``signoff/pending`` that names the cells and their
       places. ``placement`` and ``clock_tree`` pass without exceptions, because sign-off
       does not count fill there and no flip-flop was added.
     - sign-off ``frozen`` on the fallback layout (6 of 7 items pass, ``base_layers`` fails
       with its 7 changes listed); ``runs/release_1_2.rst``
   * - E5
     - No reset case covers the new register.
     - minor
     - The mask register's ``RESET_B`` is on a leaf of the core reset tree, listed among the
       ECO's nets, and the mask test resets both domains with the mask set.
     - bench run ``mask`` on the patched RTL (core reset clears the mask and the next trigger
       is taken, a register-port reset alone keeps it, a ``CTRL`` write in the first cycle
       after each); sign-off ``equiv`` on the ECO top, its ``resets`` item included (pass)

Release 1.3 plan review
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Clusters on a 100 x 80 um grid leave a cell 90 um from every cluster centre, which is
       41 fF of branch at a detour of two.
     - serious
     - Cluster rows 17 site rows (46.24 um) apart at a 100 um pitch, every other row shifted
       by 50 um, reaching 5 um beyond the guide: no point of the guide lies more than 48.1 um
       from a centre. The guide holds 121 clusters and is sized with them at 20%.
     - ``make check-spare-reach`` on the placed top and ``check-spare-reach-routed`` on the
       routed one: farthest top-logic cell 48.1 um on both, cluster cells within 9.8 um of
       their centre (run top_spares_4 and the release run)
   * - S2
     - A check on the spare outputs alone passes layouts where the 1.2 change fails again, at
       the tapped net's driver and at the load's detour.
     - serious
     - The check loads every tap driver (register file and command decode) with 35 fF and
       buf_4 and inv_2 with 35 fF and three inputs. The placement sizes the tap drivers, holds
       them dont_touch, and the ECO stage sizes those that its repairs add. Sizing alone left
       43 of 235 short, so the top is synthesized without the 32 functions that cannot take
       the branch at any size.
     - the spare reach check: buf_4 0.233 ns and inv_2 0.374 ns into 49.6 fF, 212 of 213 tap
       drivers pass and the trigger gate (0.579 ns) is pending; cost 209 cells resized and
       583 um2 (``build/weymouth/reports/place_taps.rpt``). The metal-only ECO of the next
       release was not run here.
   * - S3
     - A new testbench lock fails ``lock`` on rebuilds of older releases.
     - serious, in part
     - Older releases are rebuilt from their commits in a folder without the lock beside it,
       where sign-off reports ``lock`` as not applicable. Their run records show the lock
       passing at their time.
     - ``lock`` 3 of 3 at the head (release run); ``lock`` N/A on a checkout of f30c5f3 in a
       folder of its own; the README's notes on rebuilding 1.0, 1.1 and 1.2
   * - S4
     - ECO scripts kept at the head with nothing to run them are dead code.
     - minor
     - The patches, the ECO stage, its scripts and its configuration left the head. The next
       ECO takes them from f30c5f3.
     - the head's files (no ``eco/``, ``flow/eco``, ``design_eco.json`` or ECO sign-off
       configuration) and ``make ci`` and ``make signoff``, which name none of them

Release 1.4 plan review
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - change
     - covered by
   * - P1
     - The mask bits must reach the sort some hundreds of microns from the register file, which
       no spare output drives in one stage.
     - serious
     - Each bit travels as a relay chain of about 100 um stages through the clusters on its
       way (four to seven relays a bit, 20 in all) and arrives inverted at its gate clusters.
     - the study's net list with the relays (``build/eco/reports/study.rpt``, worst 0.438 ns
       against 0.44) and the extracted transition of every ECO net (``nets.rpt``, relays 0.10
       to 0.30 ns), run eco_stub_5
   * - P2
     - One tap of each ``CTRL`` select must reach four field clusters.
     - serious
     - Each select is tapped once, into the field cluster nearest its driver, and re-driven by
       that cluster's ``buf_4`` to two clusters and by a second ``buf_4`` to the fourth; the
       study judges the whole tree. With three clusters on one ``buf_4`` the study read 0.47 and
       0.50 ns.
     - the study (taps 0.399 ns and below, trees under 0.44) and the extracted transitions
       (taps 0.185 and 0.259 ns, trees 0.111 to 0.223 ns), run eco_stub_5
   * - P3
     - No single spare gate makes ``in_valid & ~mask``.
     - serious
     - The relays end inverted, and each of the sixteen concentrator-side nets is gated by
       ``nand2_2`` and ``inv_2``, by a ``mux2_2`` on the inverted mask with its other input low,
       or by ``a21oi_2`` and ``nor2_2``.
     - sign-off ``equiv`` on the ECO top (6 of 6, recorded run on 844101b); the twelve runs of the design file on
       the ECO netlist in ``gatesim``, and ``+test=stub_mask`` on the patched RTL and on both
       netlists of the ECO top (``make check-eco-netlist-runs``)
   * - P4
     - A limits file alone leaves the ECO top without its files, modes and macros.
     - serious
     - ``signoff/weymouth_eco.toml`` is the top's configuration with the ECO's DEF, GDS,
       reference netlist and design file, the locked limits included, and of ``[frozen]`` only
       the start.
     - SIGNOFF PASS of the ECO top (31 checks in the recorded run on 844101b, 32 under the release bars on a126571) with ``frozen`` (0 cells added, removed, resized or moved),
       ``equiv`` and ``rtl`` judging the ECO's own files
   * - P5
     - A study at exactly 0.5 ns, and only before routing, lets extracted transitions fail.
     - serious
     - The study holds every net to 0.44 ns with 1.5 times the unit wire, the connect stage
       waits for it, and the finish stage measures every ECO net again on its extracted wires
       against 0.5 ns.
     - ``build/eco/reports/nets.rpt`` (125 nets, worst 0.350 ns) and sign-off ``electrical``
   * - P6
     - A field flop on the register port's reset would be cleared by a register-port reset.
     - caution
     - Each field flop takes its reset from the nearest leaf of the core reset tree
       (``tree_core_rst_n_2960``, ``_2950``, ``_2882``).
     - sign-off ``equiv`` (registers with their resets) and the register-port reset case of
       ``+test=stub_mask`` with the field set

Release 1.5 plan review
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - change
     - covered by
   * - B1
     - Two tests cannot follow each other in one run of this bench without a false pass: the
       trigger-mask part sets ``stub_mask`` to 1111 and the stub-mask floors read counters
       that run for the whole run.
     - serious
     - ``+test=masks`` runs both parts with a core reset between them through the bench's
       reset task, the generator reseeded from ``+seed``, ``clk_reg`` back in its time-zero
       phase and the stub-mask counts and events cleared, and each part prints its own lines.
     - the combined run printing the counts of the two runs alone (165/34; 2,106, 145, 1,808,
       166, 46 and 1,081/990 in Verilator); the run failing on a bench copy whose stub-mask
       part never masks all four regions, and passing there without the clearing; the eight
       mutants that only ``+test=stub_mask`` caught in 1.4 failing ``+test=masks``
       (``tb/README.rst``). Removing the all-regions step alone is not caught, as in 1.4.
   * - B2
     - The cell bar as a difference of synthesized totals lies below 1.3's own figure and
       leaves out the cells that the release must add.
     - serious
     - The bar is 1.3's 14,200 plus the cells that the change adds, counted by structure.
     - ``make cell-growth`` (``scripts/cell_bar.tcl``): 27 cells by name and net group
       (field registers, hold muxes, read-back terms, gating cells, second stages, repair on
       their nets), bar 14,227 against 15,074 placed. The bar is missed and pending as
       ``cell-bar``, with the cause in ``runs/release_1_5.rst``.
   * - B3
     - The tap list would not see the new field's nets or the far loads behind a buffered
       trigger gate, so the reach check could pass on fewer nets.
     - serious
     - ``stub_mask`` joins the named registers, levels are counted through buffers and
       inverters, the trigger gate gets a clone as its second stage, and the routed list must
       hold 1.3's 182 and 31 nets plus the field's own.
     - the reach report on the placed and routed top listing the four hold-mux nets and the
       second stages (routed: 194 and 208 nets, worst 0.494 ns), and
       ``make check-spare-reach-tests`` failing with ``far_stage_trigger`` or a hold mux at its
       smallest size and ending OPEN with a pending row written for the test
   * - B4
     - With the stub mask's mutant check as it was, CI would take about 30 minutes.
     - serious
     - Both masks' mutants are ruled on the lines of ``rtl/``, run in parallel with the
       combined run first, and each stops at its first failing run.
     - ``make check-mask-mutants``: 44 mutants, all caught by ``+test=masks``, 255 s at eight
       jobs; CI's step times on the release commit (README)

Release 1.6 plan review
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - change
     - covered by
   * - G1
     - A clean checkout lays the top out again on the new region's views, so its final DEF
       cannot be held byte for byte.
     - serious
     - The top is laid out again by the 1.5 flow on the new views, with its netlist,
       floorplan, pins, trunk, spare plan, tap list and budgets unchanged, and every 1.5
       target of the top is judged again.
     - the top's sign-off and own checks in the release run against the 1.5 targets
       (``runs/release_1_6.rst``, README)
   * - G2
     - The held top depended on view contents that the plan did not hold, the region's
       insertion delay above all, which the top's clock groups are delayed to.
     - serious
     - The region's tree is built with sink clusters of 40 registers within 60 um, which
       hold the views' insertion at 1.5's, and the final SPEF of the top comes from the
       extraction that sign-off uses.
     - ``make check-region-insertion`` (every corner within 20 ps, with its failing tests),
       the insertion table in the release record, and ``make check-trunk`` on the new top
   * - G3
     - The region's floorplan sized the core from the netlist's area, so the outline and the
       north pins moved with the change (161 rows for the new netlist).
     - serious
     - The core holds 166 rows from the settings, and the floorplan stops when the netlist
       would need more.
     - ``make check-lef-outline`` against the list written from 1.5's abstract, seen failing
       on clk_core one pitch east (``check-lef-outline-tests``), and the release's die area
       (765.44 x 462.40 um)
   * - G4
     - A 75 um reach needs about 50 clusters on this core and breaks the utilization band.
     - serious
     - Clusters stand on a staggered lattice for a reach of 80 um to a cluster's flip-flop
       and ``buf_4``, with 65 um2 clusters.
     - the region reach check on the placed region (CI) and the routed one
       (``make signoff``), and ``make check-utilisation`` with the spares counted
   * - G5
     - CI was already over its 20-minute aim, and the release adds steps.
     - serious
     - The routed layouts, their sign-off and routed checks and the hand-off run in
       ``make signoff`` only, and every CI step has a time budget, 1,015 s in all.
     - CI's step times against their budgets on the release commit (README, release record)

Release 1.7 plan review
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - A second stage sized at placement, or an RTL replica, cannot mend the short tap
       drivers of ``phase`` and the window bits: the tree copies and moves the gates that
       ``phase`` enables, and the window registers are port registers held at their pins.
     - serious
     - The window registers keep their repair size. A short tap net gets one buffer among
       its far loads, inserted by the flow, after the tree for nets into clock gates, and
       every tap driver is sized again after the tree, on global routes and in the ECO. No
       RTL replica.
     - the region reach check on the placed region with its tree and on the routed one,
       every tap driver passing; its test with a driver at its smallest size
       (``check-region-reach-tests``); ``make check-region-insertion``
   * - K2
     - Two of the three cell-bar attempts could not lower the count, so the bar would end
       OPEN by default.
     - serious
     - The attempts come from a comparison of 1.3's and 1.6's tops at global route by net
       group, and only attempts that can lower the count are made.
     - the net-group comparison and each attempt's global-route figures in
       ``runs/release_1_7.rst``, and ``make cell-growth`` on the release top
   * - K3
     - The duplicate check's guard could not fail in one half and measured layout noise in
       the other.
     - serious
     - The region is timed as built and again with the sized tap drivers at their unsized
       cells on the same wires, placed and routed, against 0.1 ns.
     - the duplicate item of the region reach check, placed and routed, and its test with
       the bar 5 ps under the measured cost (``check-region-reach-tests``)
   * - K4
     - Moving the trunk's reference to 1.5 would let the trunk drift about 78 ps from 1.3.
     - minor
     - The reference stays release 1.3, read on sign-off's extraction from 1.3's final
       layout (run top_spares_4) rebuilt from its commit, with 50 ps around it.
     - ``make check-trunk`` against ``flow/top/trunk_reference.txt`` (``make
       trunk-reference``), and ``check-trunk-tests``
   * - N1
     - A buffer at the region's clock pin would bring the trunk about 90 ps early on its held
       ``clkinv_8`` taps, whose delay follows the pin's load.
     - serious
     - The pin's load is a target of 0.045 to 0.065 pF, met by a ``clkinv_16`` root 60 um
       below the pin; the upper tree is placed FIRM and held, and the trunk is judged on a
       placed top with the new views before the release layout.
     - the pin load in the region clock report and the integration notes (0.052 pF slow);
       ``make check-trunk`` on the top of run top_18_2 (-11 to -4 ps) and on the release top
   * - N2
     - Trees built only under the leaf drivers leave the gated nets unbuilt and the leaves
       unbalanced against each other.
     - serious
     - The gates are copied and the trees behind them built first, the register trees under
       a buffer per leaf second; every gate and register buffer is trimmed to one slow
       target and the stage stops on a driver off it; skew is checked in both modes.
     - the clock stage's own stop, seen on a bad target (``make check-region-clock-tests``),
       ``make check-region-insertion``, and hold at the fast corner in the functional and
       shift modes at sign-off
   * - N3
     - A bound on the side ports' spread alone lets the side leaves sit early against the
       mean that the budgets count from.
     - serious
     - The side leaves are trimmed to the other registers' mean at the clock stage and again
       on extracted wires in the ECO, 8 ps ahead at the slow corner.
     - both sides' capture clocks at both corners in ``runs/release_1_8.rst`` (noted by the
       region clock report), and the region's sign-off setup and hold
   * - N4
     - The top's skew read on 1.7's group targets gets worse when the region's insertion
       returns to 1.5's.
     - serious
     - The fix was derived on 1.5's views: every group lands within 0.05 ns of its target
       with delay cells tried in every size, and the top's clock stage stops on a group
       off its target; no target is raised.
     - ``make clock-report`` at every corner on each candidate and on the release top; the
       stage's stop seen with one group's target moved early (``flow/top/README.rst``)
   * - N5
     - Tests in a new bench file cannot add a run to the top's twelve, so the survivor
       would live on at release.
     - serious
     - The new tests sit inside the existing ``+test=resets`` run and the region bench; the
       bench files changed by added lines only.
     - sign-off's mutants at both levels in the release run, ``make check-region-mutants``
       with the six narrowed banks, and ``make check-bench-additions`` against 260c42f

Rows F1 and F2 are faults found in the released 1.8 RTL after its release. Each needed RTL
changes, made in release 1.9 and laid out with the top again. Row F3 is a fault found in the
released 1.9 RTL, mended in release 1.10 and laid out with the top again.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - A reset of one domain clears registers that the other domain samples through the
       register-port handshake, through another reset tree than the sampling side's state:
       eleven core registers took data or an enable from registers that ``rst_reg_n``
       clears, three register-port registers from ones that ``rst_core_n`` clears. A
       register-port reset inside an access could write a register with part of the
       request cleared, and a core reset at the read-data edge could acknowledge a read with
       zero data. A zero-delay simulation shows neither.
     - serious
     - The request's flag, address and data load only as a request starts, and they and
       the core's read data are on no reset. Each side clears its handshake only by its own
       reset and, in its own clock, through a ``sync_cell`` of the other side's link reset;
       the core's access enable can only fall as the core reset comes, and the port drops
       an acknowledge taken in the edges before it saw a core reset, which ``reg_ack`` never
       showed.
     - ``make check-reset-crossings`` (14 registers on 70b7af7, none now, with its tests),
       and the twelve core resets through a write's handshake in ``+test=resets``
   * - F2
     - BC0 in phase 1 did not label phase 0 of its own crossing: a trigger in that phase 0
       carried the label the crossing would have had without BC0, and ``CROSSING`` showed
       it for a cycle.
     - serious
     - The readout sets the label of a trigger it took in phase 0 when BC0 comes in phase
       1, and ``CROSSING`` takes a crossing's label once both its cycles have passed.
     - ``+test=commands``, which requires label 0 and fails on 70b7af7 (19 headers and 6 of
       12 ``CROSSING`` reads)
   * - F3
     - A core reset in the clk_reg cycle after the edge that launches ``reg_ack`` clears it
       before the host's next edge, but the port kept the acknowledge: it dropped only one
       taken at the edge at which ``link_up`` falls or the one before, and ``link_up`` falls at
       the second edge after the reset. A pending write was lost, and a pending read returned
       its data from before the reset.
     - serious
     - As ``link_up`` falls, the port drops an acknowledge taken at that edge or at either of
       the two before it, so only a reset within a flip-flop's resolution time of the host's
       edge can count either way.
     - ``+test=resets``, whose host now sees ``reg_ack`` at the rising edges, with a core
       reset between that launch and the host's next edge in a write and a read of each
       writable register; it fails on 11f481d, the new bench on 1.9's RTL (six writes lost,
       six reads with old data)
