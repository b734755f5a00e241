Release 1.3 run record
======================

Release 1.3 is a new base-layer revision of the top. The trigger mask ``CTRL.l1_mask`` of
release 1.2 is now in the RTL with the same function, the top logic gets spare clusters
planned for reach, the nets that an ECO would tap get drivers sized for a branch, and the top
is laid out again with the 1.1 flow. The region is not rebuilt: its final DEF from a clean
checkout is 1.1's, byte for byte (sha256 fbcc24da1fb7...).

The layouts were built and signed off with ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of 2402539 with an empty build folder, in 30 minutes at 8 threads beside a CI run:
SIGNOFF PASS for the region (28 checks) and the top (30 checks), figures in
``runs/signoff.csv``. The region's final DEF is 1.1's, and the top's is the one of run
top_spares_4 (sha256 b5399244610b...). Every own check passed but the spare reach check, which
that commit still failed on the trigger gate; the next commit lets it end OPEN on the pending
row instead. The release run, ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` from a clean checkout of 111d60f with an empty build folder, took 28
minutes beside a CI run. It gave SIGNOFF PASS for the region (29 checks) and the top (31
checks, the record against ``runs/signoff.csv`` among them), and the same final DEFs at both
levels, byte for byte. Every own check passed but the spare reach check on the placed and the
routed top, which ends OPEN on the trigger gate, so ``make signoff`` reports the run as not
signed off. Excerpts are in ``runs/signoff_region.txt`` and ``runs/signoff_weymouth.txt``.

Why
---

The 1.2 record (``runs/release_1_2.rst``) showed that the mask could not be made in metal on
the 1.1 top. Its three clusters in the north strip stood 330 um apart and 120 to 130 um from
the register file and the trigger's loads, every spare was a size-1 cell (0.5 ns at 16 to
40 fF at the slow corner), the tapped base drivers had no load to spare (the ``CTRL`` read
select, an ``and3_1`` at 15.6 fF), and the 1.1 wiring around the register file filled met1 and
met2, so ECO routes there ran two to three times their length. The ECO top failed
``frozen`` on ``base_layers``.

What changed
------------

* ``rtl/`` and ``tb/`` hold the mask (the 1.2 patches, byte for byte), and ``+test=mask`` is the
  twelfth bench run. The ECO stage, its scripts, the patches and the ECO configuration left
  the repository, and f30c5f3 keeps them.
* 121 spare clusters stand in the top-logic guide (``flow/top/spare_plan.tcl``), fixed before
  global placement. Their centres lie on rows 17 site rows (46.24 um) apart at a 100 um pitch,
  every other row shifted by 50 um. The first row stands 5 um above the guide and the rows go
  on until one lies below it (the last 11.3 um below), and each row starts 5 um west of the
  guide and goes on past its east edge (the shifted rows end 45 um past it). A point of the
  guide is then at most (50 + 46.24) / 2 = 48.1 um from a centre. Each cluster holds 2
  ``nand2_2``, 2 ``nor2_2``, 2 ``inv_2``, ``a21oi_2``, ``o21ai_2``, ``mux2_2``, ``buf_4``,
  ``sdfrtp_1`` and ``conb_1`` (104 um2) in five site rows around its centre, two sites apart,
  under a soft placement blockage. The guide is sized with them and came out 446.1 um high
  (1.1: 372.6 um) at 19.9% cells. The 14 station clusters of 1.1 stay, and the three along
  the north strip are gone.
* The drivers of the nets that an ECO would tap are sized for a branch of 35 fF (50 um at a
  detour of three and 0.23 fF/um) within 0.44 ns, the slew limit less the placement's 12%
  (``flow/top/tap_nets.tcl``). These are the gates before the register file's settings and
  read data (address decode, write and read selects, read mux), found by structure, and the
  gates within two levels after the fast command's station registers (command decode). A
  driver short at its largest size moves to the middle of its loads, and a second round
  sizes again. Every tap driver is then dont_touch, and the ECO stage sizes the drivers that
  its own repairs put into these nets.
* The top is synthesized without the 32 logic functions of ``flow/top/weak_cells.txt``, whose
  largest size cannot drive 35 fF and 15 fF of its own loads within 0.5 ns at the slow corner.
  ``mux2i``, ``xor2`` and ``xnor2`` fall short as well but are kept for the read stations.
* ``make check-spare-reach`` (placed top, in CI) and ``check-spare-reach-routed`` (routed top on
  its slow-corner SPEF, in ``make signoff``) check the plan. A miss ends the check as FAIL,
  unless every miss is a tap net that ``signoff/pending`` names, which ends it OPEN, as
  sign-off does with its pending items. ``check-spare-reach-tests`` sees it fail on the placed
  top with the top-logic clusters removed (farthest cell 968 um) and with an empty pending
  list, and the weak-cell comparison was seen to fail on a list with ``xor3`` in place of
  ``xor2``.

Reach and drive
---------------

All figures are at the slow corner (``ss_100C_1v60``), from ``build/checks/spare_reach/`` of
the release layout (run top_spares_4).

=============================================  ==================  ==================
item                                           placed              routed
=============================================  ==================  ==================
clusters, of them in the top logic             135, 121            135, 121
top-logic cells judged                         6,721               6,951
farthest from a cluster centre (limit 50 um)   48.1 um             48.1 um
cell inside its cluster (limit 10 um)          9.8 um              9.8 um
tap drivers, register file and command decode  217 (181, 36)       213 (182, 31)
tap drivers short of the 35 fF branch          1 (0.562 ns)        1 (0.579 ns)
other top-logic drivers that take the branch   11.2%               35.1%
=============================================  ==================  ==================

``buf_4`` drives 35 fF and three inputs of 4.86 fF (49.6 fF) in 0.233 ns, and each ``inv_2`` in
0.374 ns, at the input slew that a cluster gate gives them through 10 um of wire (0.279 and
0.308 ns). The region's nine clusters stand 149 to 154 um apart with size-1 cells, as in 1.1.
They are reported as open, because the region is not rebuilt.

The one short driver is the trigger gate itself, ``station_valid & station_code[0] &
~l1_mask``, an ``and3b_4`` (the largest ``and3b``) with seven loads spread over 150 um, 29 fF
of pins and 41 fF of wire. It is listed in ``signoff/pending``, so the spare reach check ends
OPEN on it, which CI takes and ``make signoff`` does not.

Sizing cost: 204 drivers resized at placement (+583 um2) and 5 in the ECO stage, one driver
moved. The weak-cell list cut the top's synthesized cells from 8,744 to 8,266.

Attempts
--------

Three attempts at the tap drive were made, each judged on the routed top.

1. Sizing alone (top_spares_1, then top_spares_3). The first run sized the drivers at
   placement, but the clock stage's setup repair, which sizes all cells together, took 194
   cells down again (``Resized 4960 instances: 4766 up, 194 down``), and the routed top had 114
   of 235 drivers short. Holding the drivers dont_touch and sizing again in the ECO stage
   left 43 short, all at their largest size: single-stage ``a22oi``, ``a21oi``, ``o21ai``,
   ``a221oi``, ``nor4`` and kin, which reach 0.5 ns at 36 to 40 fF even at size 4 (``a22oi_4``
   at 35.5 fF, ``a21oi_4`` at 40.2 fF by the Liberty).
2. Sizing the short drivers' own drivers to cut their input slew, tried on the placed top. Input
   slews fell from up to 0.49 to 0.1 to 0.2 ns, and the short drivers' output transition did
   not move by more than 1 ps, since these gates' transition at 40 fF hangs on their own drive.
3. Synthesis without the weak inverting functions. With all 35 of them barred (top_spares_2),
   the read stations' data paths lost ``mux2i`` and took some 950 more repair buffers, and global
   route overflowed by 4 tracks at the east end of ``u_read_station_inner0``. With its band at
   25% it routed, with 15,905 cells, over the 15,480 of 1.1. Keeping ``mux2i``, ``xor2`` and
   ``xnor2`` (top_spares_4) routed with the 1.1 settings, with 14,200 cells and one driver
   short. Naming the trigger net in synthesis with the branch as load did not help (three short
   at placement) and overflowed by a track near ``u_ctrl_station0``, so it was dropped.

Layout runs
-----------

Every run is a row of ``runs/runs.csv``. Setup and hold are the flow's own report on the
extracted top.

============  ==========  =============  =======  ========  ============================
run           setup, ns   hold, ns       cells    overflow  change
============  ==========  =============  =======  ========  ============================
top_route_55  +0.874      +0.113         15,480   0         release 1.1
top_spares_1  +0.925      +0.103         15,234   0         clusters, sizing at placement
top_spares_2  +0.996      +0.113         15,905   0         35 weak functions barred,
                                                            read bands at 25% (4 tracks
                                                            of overflow at 30%)
top_spares_3  +0.952      +0.103         15,204   0         full library, tap drivers
                                                            dont_touch, ECO sizing
top_spares_4  +0.980      +0.095         14,200   0         32 weak functions barred
                                                            (release)
============  ==========  =============  =======  ========  ============================

Before and after
----------------

Cells leave out taps, fill, macros and spares (``make cell-growth``).

=================================  ============================  ============================
figure                             1.1 (top_route_55)            1.3 (top_spares_4)
=================================  ============================  ============================
top cells: place, cts, groute,     14,332, 14,917, 15,332,       12,920, 13,542, 14,011,
final                              15,480                        14,200
synthesized top cells, 1.3 RTL     8,744 (full library)          8,266
spare cells at the top             187 in 17 clusters            1,606 in 135 clusters
farthest top-logic cell from a     120 to 130 um from the        48.1 um
cluster                            register file's loads
top-logic guide                    1,000 x 372.6 um              1,000 x 446.1 um
top scan chains (clk_core)         1,042, 1,043, 1,043           1,081, 1,081, 1,082
trunk to the region pins, slow     1.586, 1.564, 1.569, 1.591    1.549, 1.528, 1.533, 1.554
trunk to the region pins, fast     0.631, 0.621, 0.623, 0.633    0.619, 0.608, 0.610, 0.621
setup, slow, top sign-off         +1.068 ns                     +1.067 ns
hold, fast, top sign-off          +0.083 ns                     +0.079 ns
flat timing, setup and hold       +0.093 / +0.097 ns            +0.093 / +0.086 ns
top IR drop, strap ends           0.356%                        0.357%
power, typical, bench workload    160.1 mW                      160.4 mW
region sign-off                   +0.070 / +0.037 ns            +0.070 / +0.037 ns (not
                                                                rebuilt)
=================================  ============================  ============================

What failed or went unchecked
-----------------------------

* The trigger gate cannot take the branch (above). The spare reach check ends OPEN on it, so
  ``make signoff`` does not report every own check as passed. It stays in ``signoff/pending``.
* The region's clusters keep the first plan (149 to 154 um apart, size 1), and their reach is
  open, because the region is not rebuilt.
* The metal-only ECO that proves the spares belongs to the next release and was not run. The
  reach check judges distances, drive and branch loads, not routes: the detour of three is the
  1.2 record's figure near the register file.
* The check loads a tap net with its wire as a lumped load plus the branch, which reads a
  little slower than the wire's RC network.
* The tap nets are found by structure, so they change with the netlist: 217 on the placed top
  and 213 on the routed one, where repair buffers joined the cones.
* The plan spoke of about 60 clusters. With rows within 50 um and a lattice that reaches past
  the guide's edges on all sides it takes 121, for a guide that came out 446 um high.
