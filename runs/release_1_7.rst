Release 1.7: both levels respun at the causes that release 1.6 recorded
=======================================================================

Release 1.7 keeps the function, the region's outline, pins and spare lattice, the rule that
every region port is registered beside its pin, the top's floorplan, pins, trunk cells and
spare plan, and the port budgets. It changes the trunk's reference and the duplicate check's
guard to the right basis, gives the region's short tap nets a second stage, splits the slot
bank arrays so that one block writes each, moves the region's repair at the ``nbr_*_in``
registers, and places the top's read stations with their own gates. Layouts are from commit
873653f (runs region_17_7 and top_17_6); later commits change documents, run records, the
pending list and the pictures only.

Trunk reference
---------------

Release 1.3's references (1.549, 1.528, 1.533 and 1.554 ns) were read on the router's own
extraction, while ``check-trunk`` reads the top's final SPEF, which comes from the extraction
that sign-off uses. Release 1.3's final top (run top_spares_4) was rebuilt from a clean
checkout of 111d60f (final DEF sha256 b5399244610b..., the recorded one) and extracted by
``flow/top/extract.tcl``, as the top now extracts its final SPEF. ``make trunk-reference
TRUNK_REFERENCE_BUILD=...`` writes the list ``flow/top/trunk_reference.txt``::

   u_region0/clk_core 1.642 1.549
   u_region1/clk_core 1.614 1.528
   u_region2/clk_core 1.632 1.533
   u_region3/clk_core 1.662 1.554

The second column is sign-off's extraction, the third the router's, which equals 1.3's
record. ``check-trunk`` holds each pin within 50 ps of the second column and prints the
router's figures against the third. ``check-trunk-tests`` sees it fail with every reference
60 ps early and on a report without region 2's pin. The release 1.6 top passed at -2 to
+22 ps. The release 1.7 top does not (see The top on the new region), so the ``trunk`` row
stays with this layout's figures.

Tap drivers and second stages
-----------------------------

Release 1.6 sized the tap drivers at placement and held them, without new cells, and four
routed nets stayed short. ``u_input.phase`` enables the slot banks' and the window's clock
gates, which the tree copies and moves (0.484 ns placed, 0.891 ns routed). The window
registers stand beside their ``ctrl_in`` pins, and sized to ``sdfxtp_4`` they had become the
tree's latest sinks.

Now the window registers keep the size that repair gives them (``region_tap_held`` in
``flow/region/spares.tcl``). A tap net whose driver cannot take the 37 fF branch at its largest
size gets one ``buf_2`` as a second stage, placed at the centre of its far loads (a split of
the loads between the driver and the farthest load's side), and both nets are then sized. A
held register's stage takes all its loads, and so does a stage whose driver is still short
with its near loads, and an ECO then taps the stage's output (specification, section Tap nets
of the region). Nets into a clock gate wait for the tree. Every tap driver is sized again after
the tree, on the global routes (the wire counted 1.2 times) and in the ECO on extracted wires,
since repair adds buffers to tap nets after placement (two ``clkbuf_1`` on record nets read
0.756 and 0.746 ns in a first routed run before the later sizing existed).

============================  ===============  ========================================
quantity                      release 1.6      release 1.7
============================  ===============  ========================================
tap nets, placed              255              248, 24 second stages
nets waiting for the tree     --               1 (the L1 writer's gate)
after the tree                --               252, 2 more stages (``phase``, the gate)
on global routes              --               253, 3 more stages
drivers resized, area         254, 1,451 um2   250, 1,393 um2
worst slew with the branch    0.484 ns placed  0.434 ns placed with the tree
                              0.891 ns routed  0.446 ns routed
routed nets short             4 of 256         0 of 254
farthest cell from a cluster  77.4 um routed   77.8 um routed
============================  ===============  ========================================

The placed check now reads the region with its tree (``4_cts.odb``), since nets into clock
gates are sized only then, and so do its tests.

The duplicate check's guard is the cost of the sizing on one database. The reach check times
the one-cycle duplicate check (``u_select.kept_*`` to ``u_select.checked*``) as built and again
with every sized tap driver swapped back to the cell it had before the sizing, which each
driver keeps in a ``tap_unsized`` property, on the same wires. The bar is 0.1 ns, and its
test sets the bar 5 ps under the measured cost and sees the item alone fail. The one-cycle
closure is sign-off's setup check.

==========  =============  ===========================  ============
region      as built       drivers at unsized cells     cost
==========  =============  ===========================  ============
placed      +9.755 ns      +9.425 ns (256 drivers)      -0.330 ns
routed      +9.344 ns      +8.695 ns (259 drivers)      -0.649 ns
==========  =============  ===========================  ============

The sizing gains slack on this path rather than costing it, so the ``region-reach`` and
``duplicate-slack`` rows are gone.

Insertion
---------

The views' insertion missed 1.5's by 71 to 78 ps at the slow corner in release 1.6, with the
window registers as the latest sinks. With them back at their repair size (run region_17_1)
the latest sinks moved behind the pair rows' and the match kinds' gates, and the slow
insertion read +205 ps. The path lines show the cause at the root::

   release 1.6:  clk_core (in) cap 0.042 pF    0.153   root inv_8       0.130 pF   0.217   0.370
   release 1.7:  clk_core (in) cap 0.078 pF    0.265   root clkinv_16   0.271 pF   0.409   0.674

The tree builder puts its root at the sinks' centre, 217 um below the clock pin, and drives
three long branches from one ``clkinv_16`` (38 fF of input). Below the root both trees are
alike. Every region run of this release had a root like it, and the attempts that followed
are listed with their slow insertion against 1.5's at 0.05 ns of input slew:

============================================================  ===============
attempt                                                       slow insertion
============================================================  ===============
window registers at their repair size (region_17_1)           +205 ps
latest-branch sizing of buffers and inverters (region_17_2)   +176 ps
the same with clock gates (region_17_3)                       +143 ps
``-distance_between_buffers 150``                             +1,723 ps
``-max_slew 0.15``                                            +327 ps
the builder's own sink clusters (1.5's settings)              +462 ps
window registers sized as in 1.6 (``region_tap_held`` empty)  +506 ps
``-no_insertion_delay``                                       +583 ps
``-root_buf sky130_fd_sc_hd__clkbuf_16``                      +463 ps
a ``clkbuf_16`` for each root branch beside the root          +225 ps
a ``clkbuf_8`` at the clock pin                               +492 ps
release layout (region_17_7)                                  +194 to +199 ps
============================================================  ===============

The latest-branch sizing was the best, but it made the region's best-match path the flat
worst (+0.105 ns against +0.189) and moved the trunk 15 ps later, so it was taken out again.
The tree builder's results moved by up to 0.3 ns with small changes of the placement, and no
setting held its root. The ``region-insertion`` row stays with the release layout's figures:
194 to 199 ps over at the slow corner, 78 to 93 ps at the typical and 44 to 76 ps at the fast
one.

The ``nbr_*_in`` window
-----------------------

Between region_16_4 and region_16_5 only the lattice and the tap sizing changed, but neither
moved the capture registers: spare clusters 9 and 13 stand 9 to 27 um in from the sides and
shifted 20 registers by a few um, and the bits near them have the same window as the rest
(median 0.231 against 0.227 ns). The change came from the setup repair on global routes.
On the 16_5 placement it went after the ``nbr_*_in`` paths, which can never reach its 0.25 ns
margin, took out 25 buffers, and its built-in hold check then turned three input buffers into
``dlygate4sd1_1`` (4.3 times slower at the slow corner than at the fast one) and sized
``_12365_`` on the hit paths down from ``or4_4`` to ``or4_1``. Traced step by step in the
route stage::

   after repair_design:  input1711=buf_1  hold2637=clkbuf_2  hold2638=clkbuf_1  _12365_=or4_4  delay cells 0
   after repair_timing:  input1711=dlygate4sd1_1  hold2637 and hold2638 gone     _12365_=or4_1  delay cells 15

The ``or4_1`` alone put 0.25 ns on the sender's arc from ``hit_outer_data`` to ``nbr_a_out``
(4.656 to 5.151 ns in the views), which is the top's worst path into the next region's
``nbr_b_in``. The ECO also read the constraints before the wires, so the register that the
port budgets count from was chosen without them and stood 49 ps late at the slow corner.

The global-route repair now keeps its buffers, sizes nothing down and uses no delay cell
(``grt_setup_options``, ``delay_cells``). The ECO reads the SPEF before the SDC, runs where
setup is under its margin, and gives surplus hold back for setup by sizing the hold and input
buffers. On the release 1.6 flow (commit 9b78204) these changes gave:

=================================  ========  ========  ===================
run                                setup     hold      worst bit's window
=================================  ========  ========  ===================
region_16_4                        +0.090    +0.032    0.154
region_16_5 (release 1.6)          +0.0675   +0.0271   0.134
global-route options only          +0.0657   +0.0299   0.153
all changes, hold pad 0.055 ns     +0.0785   +0.0284   0.167
=================================  ========  ========  ===================

The top on that region read +1.166 ns of sign-off setup. On the release 1.7 tree the capture
clocks of the ``nbr_*_in`` registers spread over 130 ps at the slow corner (release 1.5: 13 ps),
so the bits' windows differ and the ECO's hold pad trades one bit's setup against another's
hold. With the latest-branch sizing sign-off read setup +0.001 and hold +0.043 ns (run region_17_4).
Without it, sign-off read setup -0.009 and hold +0.039 ns at a pad of 0.055 ns (region_17_5),
+0.009 and +0.026 ns at 0.040 ns (region_17_6) and +0.009 and +0.029 ns at 0.045 ns
(region_17_7, the release). The ``region-slack`` row
stays with those figures. The top's setup is met: +1.083 ns, since the ``or4_4`` stays.

Slot bank arrays
----------------

Verilator's lint reported several drivers on ``inner_bank``, ``outer_bank``, ``edge_bank`` and
``ok_bank`` of ``rtl/region_slots.sv``, whose two halves two blocks on different gated clocks
wrote. That report is the reason for the change after freeze. Each array is now a
``*_bank_later`` and a ``*_bank_earlier`` variable, ``ring_bank`` too, each written by one
block, with ports, clock gates and cycle behaviour unchanged. The synthesized region with its
348 bank flip-flops given their old names is equivalent register by register to the RTL before
the split, and to the new RTL. The region bench passes its twelve runs, and ``make
check-region-lint`` finds no several-driver warning (it fails on a copy with a second writer,
on a file cut short and without Verilator). The region mutant check's rules follow the new
lines: 50 mutants, 50 caught, nine equivalent ones listed with their reasons. The six
mutants that narrow a bank by one slot are caught only by the top's runs, each after a whole
top build, so they are left out with that reason. The region bench alone does not catch a
dropped last slot.

The top's cells at their cause
------------------------------

Every net and cell of the top was grouped by its RTL unit (registers by name, a numbered gate
by the unit most of its loads reach, a layout cell by the unit that drives its string), on a
global route of each clock-tree database with ``flow/top/groute.tcl``'s settings, timed at the
slow corner before repair. A net is near its limit above 0.45 ns. Release 1.3 first, 1.6
second:

=========================  =============  =============  ==============  ==============  ==============  ============  ===============
group                      synthesized    route, mm      slew > 0.45 ns  repair buffers  added at route  hold buffers  cells
=========================  =============  =============  ==============  ==============  ==============  ============  ===============
concentrator               3,987 / 3,995  351 / 348      2 / 61          559 / 647       3 / 80          112 / 33      4,658 / 4,675
stub mask                  0 / 28         0 / 3          0 / 1           0 / 5           0 / 1           0 / 0         0 / 33
second stages              0 / 4          0 / 0          0 / 0           0 / 0           0 / 0           0 / 0         0 / 4
stub stations              76 / 76        127 / 117      0 / 11          108 / 100       0 / 32          0 / 0         344 / 337
L1 readout                 470 / 462      133 / 133      0 / 8           68 / 81         0 / 13          44 / 20       692 / 675
L1 output buffer           682 / 679      42 / 43        0 / 0           43 / 49         0 / 1           0 / 0         726 / 729
register file              364 / 350      70 / 69        0 / 3           116 / 128       0 / 15          13 / 0        493 / 478
control and fast commands  153 / 155      174 / 174      0 / 5           42 / 53         0 / 10          0 / 0         427 / 440
control stations           116 / 116      13 / 12        0 / 2           9 / 10          0 / 3           0 / 0         125 / 126
read station inner0        304 / 304      106 / 146      1 / 24          108 / 215       3 / 56          0 / 0         503 / 615
read station inner1        303 / 300      120 / 146      1 / 41          124 / 282       5 / 76          0 / 0         482 / 642
read station inner2        300 / 299      108 / 132      1 / 31          103 / 219       1 / 65          0 / 0         494 / 616
read station inner3        305 / 297      86 / 152       0 / 32          93 / 278        2 / 67          0 / 0         449 / 635
read station outer0        303 / 301      138 / 140      0 / 2           31 / 43         0 / 10          0 / 0         492 / 502
read station outer1        268 / 271      91 / 91        0 / 3           63 / 81         0 / 12          0 / 0         421 / 442
read station outer2        300 / 298      43 / 44        0 / 6           29 / 29         4 / 6           0 / 0         392 / 390
read station outer3        304 / 299      76 / 75        0 / 2           30 / 28         3 / 7           0 / 0         426 / 417
SRAM read data             0 / 0          26 / 30        0 / 5           44 / 89         1 / 10          0 / 0         44 / 90
region outputs             0 / 0          392 / 385      1 / 8           162 / 199       7 / 46          178 / 293     768 / 941
ports                      0 / 0          67 / 67        0 / 1           53 / 66         2 / 15          6 / 15        66 / 87
test and reset trees       4 / 4          245 / 233      4 / 3           117 / 95        40 / 32         0 / 0         582 / 553
resets                     9 / 9          2 / 2          0 / 0           2 / 4           0 / 2           0 / 1         13 / 16
spares                     0 / 0          25 / 25        1 / 2           13 / 20         3 / 6           8 / 6         22 / 27
clock, ports, ties         0 / 0          6 / 6          0 / 0           0 / 0           0 / 0           0 / 0         1,392 / 1,386
all                        8,248 / 8,247  2,441 / 2,573  11 / 251        1,917 / 2,721   74 / 565        361 / 368     14,011 / 14,856
=========================  =============  =============  ==============  ==============  ==============  ============  ===============

Synthesis gives each unit about the same cells, so the netlist's size is not the cause. The
four inner read stations are: their nets are 21 to 76% longer, 128 of them come near the slew
limit against 3, and they carry 994 repair buffers against 428, 580 of the 845 extra cells at
global route. Their registers sit in their guides, but their select and decode gates lie 129
to 180 um outside on average (release 1.3: 43 to 89 um), since the guides take only the
registers that the flat netlist names. Three attempts were each judged at global route:

==============================================================  ======  ==========  ======  =====  ========  ======  ======
run                                                             cells   near limit  repair  added  overflow  setup   hold
==============================================================  ======  ==========  ======  =====  ========  ======  ======
top_spares_4, release 1.3                                       14,011  11          1,917   74     0         +0.944  +0.103
top_16_3, release 1.6                                           14,856  251         2,721   565    0         +0.670  +0.099
top_cell_a, register file (stub mask field) and concentrator    14,979  344         2,857   686    0         +0.915  +0.078
(second stages) synthesized apart
top_cell_b, each read station's guide takes its own gates       13,722  3           1,575   96     0         +0.680  +0.094
top_cell_c, SRAM write ports clocked 0.1 ns ahead               14,732  255         2,723   567    0         +0.664  +0.099
top_cell_bc, b and c                                            13,555  3           1,514   35     0         +0.682  +0.094
==============================================================  ======  ==========  ======  =====  ========  ======  ======

a. The netlist grew to 8,308 cells, the rest mapped anew rather than as in 1.3, and the inner
stations drifted as before. Rejected, and the synthesis script stays as it was.

b. A gate joins a read station's guide when all its loads are that station's registers or
gates already taken (``station_gates`` in ``flow/top/place.tcl``), 86 to 119 gates a station.
The guides stay sized at 30%, so their bands grow from 17 to 20 rows and are 40 to 45% full at
global route. Accepted.

c. The write data of all four inner SRAMs took hold buffers in release 1.6 (146, against 67 on
two SRAMs in 1.3), because the rebuilt region's registers are clocked 34 ps later than in 1.3
and every inner write group landed within 22 ps of their mean. The write groups now aim
0.1 ns ahead of it (``write_port_lead``), which leaves their setup over 11 ns and 19 SRAM hold
buffers. Accepted.

The routed b and c layout showed one more fault: ``far_stage_1`` feeds no tap register, and
the tree stage's repair sized it from ``and2b_4`` to ``and2b_1`` (0.671 ns with the branch).
The top's second stages are now held after sizing. On the 1.6 region that top (run
top_cell_bc2) placed 13,698 cells, read sign-off setup +0.877 and hold +0.087 ns, and passed the
spare reach check placed and routed. On the release region it places 13,642 cells against the
bar of 14,226, so ``make cell-growth`` passes and the ``cell-bar`` row is gone.

The top on the new region
-------------------------

The top was laid out again with the 1.6 flow and the changes above on the views of each region
run. The trunk's arrival at the region pins moved with the region's clock pin load, which the
tree builder's root sets (0.042 pF in release 1.6, 0.078 pF in this release, 0.061 pF in 1.3),
and with the top's layout:

====================================  ==============  ==================  ==================
top run (region run)                  sign-off setup  trunk against 1.3   flat setup / hold
====================================  ==============  ==================  ==================
top_17_1 (region_17_3, 1.6 top flow)  --              +51 to +67 ps       +0.105 ns / --
top_17_2 (region_17_3)                --              +43 to +52 ps       +0.105 ns / passed
top_17_3 (region_17_4)                +0.828 ns       +57, +59 ps (0, 1)  --
top_17_4 (region_17_5)                +1.080 ns       +21 to +36 ps       +0.550 / +0.084 ns
top_17_5 (region_17_6)                +1.088 ns       +49 to +89 ps       +0.550 / +0.064 ns
top_17_6 (region_17_7, release)       +1.083 ns       +37 to +83 ps       +0.550 ns / --
====================================  ==============  ==================  ==================

Runs top_17_2 on carry the read stations' guides, the write-port lead and the held second
stages. Regions 0 and 1 miss the 50 ps, so the ``trunk`` row stays. The trunk's cells are held by the
plan, and the pin load comes with the region's tree, whose root no attempt above could hold.

Layout runs
-----------

``runs/runs.csv`` has a row for each layout run. Release 1.6 against release 1.7:

==================================  =================================  =================================
figure                              release 1.6 (16_5, 16_3)           release 1.7 (17_7, 17_6)
==================================  =================================  =================================
region sign-off setup / hold        +0.067 / +0.027 ns                 +0.009 / +0.029 ns
top sign-off setup / hold           +0.859 / +0.087 ns                 +1.083 / +0.078 ns
flat setup (slow) / hold (fast)     +0.239 / +0.087 ns                 +0.550 / +0.069 ns
region insertion, slow, on 1.5      +71 to +78 ps                      +194 to +199 ps
trunk on 1.3, sign-off extraction   -2 to +22 ps                       +37 to +83 ps
region tap drivers, routed          252 of 256                         254 of 254, worst 0.446 ns
duplicate check, sizing cost        0.065 ns (two layouts)             -0.649 ns (one database)
region spare reach                  77.4 um                            77.8 um
region cells, utilization           17,044, 50.1% with taps            17,021, 50.1% with taps
top cells as placed                 15,084                             13,642 (bar 14,226)
top spare reach, taps               48.1 um, 400 of 400                48.1 um, 398 of 398 (0.486 ns)
top register skew, slow             within 0.40 ns                     0.419 ns
IR drop, power                      region 0.005%, 15.91 mW;           region 0.007%, 16.08 mW;
                                    top 0.356%, 160.1 mW               top 0.356%, 160.6 mW
==================================  =================================  =================================

The rows of the other runs are in ``runs/runs.csv`` (region_17_1 to region_17_7, top_17_1 to
top_17_6). The region's cells by the prefix that each layout step gives them, taps, fill, decaps and
diodes aside, from the final DEFs of region_16_5 and region_17_7: hold buffers 474 to 547,
tap second stages 0 to 29, ``remap`` cells of the ECO 0 to 40, ``rebuffer`` cells 1,478 to
1,353, clock buffers 473 to 461, gate copies 13 to 2, synthesized cells 11,545 to 11,519, the
rest within five; 17,035 to 17,011 in all. Utilization stays at 50.1% with taps.

Sign-off
--------

The recorded run (``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean checkout of
873653f with an empty build folder) gave SIGNOFF PASS for the region (28 checks) and the top
(30), and renewed ``runs/signoff.csv`` (commit 260c42f). Its region's final DEF equals that of
the layout run region_17_7 (sha256 4f9fb89ae001...). Of the 27 own checks, 24 passed,
``check-trunk`` and ``check-region-insertion`` ended OPEN on their pending rows, and
``clock-report`` failed on the top's register skew at the slow corner::

   registers: arrival 3.319 to 3.738 ns, insertion (mean) 3.523 ns, 7 to 12 stages
   FAIL register skew 0.419 ns, at most 0.40

The latest registers are read station inner0's slot words (196 registers over 3.70 ns), the
earliest the fast-command and control registers. The read stations' guides now take their own
gates and stand 20 rows high, and the top's clock groups are balanced to their targets within
0.3 ns. The miss was found only in this run, since the layout runs before it judged the flow's
and sign-off's timing, the trunk, flat timing and the cells, so no fix was laid out. It stands
in ``signoff/pending`` as ``clock-skew``, which ``make clock-report`` does not read, so the
check stays failed.

The release run (``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from a clean checkout of
260c42f with an empty build folder, 62 minutes) gave SIGNOFF PASS for the region (29 checks) and the top
(31, the record included), with the recorded run's final DEFs (region 4f9fb89ae001..., top
57a730e5b030...). Its own checks ended as the recorded run's. The excerpts in
``runs/signoff_region.txt`` and ``runs/signoff_weymouth.txt`` come from this run.

=================================  ===============  ===============
figure                             release 1.6      release 1.7
=================================  ===============  ===============
region setup / hold (sign-off)     +0.067 / +0.027  +0.009 / +0.029
top setup / hold (sign-off)        +0.859 / +0.087  +1.083 / +0.078
region IR drop, power              0.005%, 15.91    0.007%, 16.08
                                   mW               mW
top IR drop, power                 0.356%, 160.1    0.356%, 160.6
                                   mW               mW
=================================  ===============  ===============

CI
--

``.ci/run`` on 873653f from a clean checkout with an empty HOME passed its 20 steps in 726 s
(12.1 minutes), beside the recorded run, every step within its budget (1,105 s in all):

==========================  =======  ======
step                        seconds  budget
==========================  =======  ======
check_mask_mutants          279      380
so_weymouth                 288      390
so_region                   41       60
check_region_mutants        137      200
bench_start                 85       130
bench_region                120      160
synth_region                4        15
synth_top                   3        15
place_region                13       30
equiv_place_region          12       20
so_region_early             20       30
so_weymouth_early           15       30
check_floorplan_region      2        10
check_lef_outline           1        10
check_region_reach          28       60
check_region_lint           6        10
check_tests                 46       60
check_budgets               2        10
check_signoff_tests         28       45
check_reset_x               1        10
==========================  =======  ======

The region reach step now builds the region's clock tree, and its budget went from 30 to
60 s; the region mutant step's went from 150 to 200 s after it measured 159 s on a loaded
machine.

What failed or went unchecked
-----------------------------

- The top's register skew is 0.419 ns against 0.40 ns, so ``make clock-report`` fails and
  ``make signoff`` exits 1 (``clock-skew``).
- The views' insertion stays 194 to 199 ps over 1.5's at the slow corner (``region-insertion``),
  after the attempts listed above.
- The trunk misses its 50 ps on regions 0 and 1 (``trunk``), and its figure moved by about
  45 ps between two tops on nearly the same region.
- The region's sign-off setup is +0.009 ns against +0.070 and hold +0.029 against +0.030 ns
  (``region-slack``).
- The region bench alone does not catch a bank narrowed by one slot; only the top's runs do,
  and those mutants are left out of the region mutant check.
- The best-match search, the region's worst register path, was not reworked, and the
  all-regions step of the stub-mask test is still caught by no run.
- The experiments of this record (the cluster and root settings, the ECO pads on the release
  1.6 flow and the cell attempts) were judged by the flow's reports and by sign-off's timing
  groups alone, not by whole sign-off runs.
