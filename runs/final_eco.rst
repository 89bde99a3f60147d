Revision final: the ECO on the routed base slice
================================================

The ECO takes the routed ``base`` slice (``build/slice/6_1_final.odb`` of the
clean-checkout build of 2241117, whose layout inputs are unchanged since) to
revision ``final`` in the stages of ``eco/eco.mk``: synthesis of the patched
RTL with the base script, the base swap to scan flops, the stitching of the
new netlist into the base chains (``eco/slice/chains.tcl``,
``eco/slice/scan_netlist.tcl``), the ECO itself (``tools/slice_eco.tcl``),
repair on the extracted layout (``tools/slice_eco_repair.tcl``) and the base
finishing stage. This record gives the trials that shaped the ECO script, in
the order in which they were run. Each was a run of the ECO script as it then
stood, at ``THREADS=8``, read with ``extract_parasitics -for_timing`` and the
slice's functional constraints at SS unless stated; the scripts of the trials
are the earlier states of ``tools/slice_eco.tcl`` and were not kept.

What the netlist update does
----------------------------

``update_netlist`` on the routed base with the synthesized ``final`` netlist
as it comes from synthesis replaced every scan flop by a plain flop, dropped
the scan links and removed 142 clock tree buffers: the netlist it is given
has to carry the base's scan structure. With the final netlist swapped to scan
flops by the base script and stitched into the base chains first (every base
flop keeps its place in its chain; the 631 new flops form one run after the
last ``start_gap`` flop of the core chain; 28 base flops that ``final`` drops
are passed over), it kept the clock tree and the scan links, and changed 4,513
nets: 2,602 cells added, 255 removed, none resized.

Placement of the new cells
--------------------------

.. list-table:: Placement trials, base cells locked
   :header-rows: 1

   * - Placement
     - Global route
     - Detailed route
   * - Legalised from the places that ``update_netlist`` gives (up to 44.5 um
       of move), base wires kept and the changed nets routed incrementally
     - overflow 11,907 on 6,835 gcell edges
     - 23,388 markers after the first pass, 16,234 after six; stopped
   * - The same placement, every net routed again
     - demand 637,542 tracks (base 484,732), overflow 5,527; a tenth of the
       die above what detailed routing fills, up to 130% near (35.3, 11.4) um,
       where ``start_gap`` stands
     - clean after 12 minutes
   * - Spread first by the placer with an eye on routes (incremental, density
       0.65), then legalised
     - demand 538,060, overflow 106; 0.6% of the die above 100%
     - clean in about a minute

The third placement stands. Its new cells lie between x 16.4 and 93.6 um and
y 4.2 and 50.1 um (10th to 90th percentile), in the free sites of the southern
half of the slice around ``start_gap``, ``cfg_slice`` and ``table_cache``,
and not in the box of 46 x 44 um beside ``start_gap`` that the plan named:
that box has about 720 um2 of free sites against about 600 um2 of new cells
with their scan flops, and filling it to that degree was what overflowed in
the first two trials.

Routing
-------

Routed again as a whole, the slice kept its pins (sign-off's frozen check of
pins and pin order passed), but 282 of the 765 pins of its abstract came out
with other wire stubs, the pieces of each pin's own wire that the abstract
adds to the pin. The ECO therefore keeps the wires of every net whose pins did
not change and routes the rest (about 5,700 nets) in an incremental session,
which also came out clean in about a minute. The router still moves wires of
nets that it does not route where it mends markers, and 54 pins of the
signed-off final abstract keep other stubs than in ``base`` (``make
check-final-pins`` fails on them). Holding those nets as special wires while the ECO routes, as the kit's
notes on ECOs suggest, was not tried.

The top's ECO first read the routed ``base`` top from its database, which
holds the ``base`` abstract; sign-off with the ``final`` abstract then found 13
shorts and an open at the slices' edges. It now reads the top from its DEF
with the ``final`` abstract and routes again the 276 top nets at the changed
pins of the eight slices.

Clock
-----

The base tree's arrivals matter beyond skew: the port budgets count from the
mean clock arrival of the slice's registers, so a tree that comes later as a
whole takes time from every port path.

.. list-table:: Clock trials (median arrival at SS of the registers' clock pins, base 234 ps in this reading)
   :header-rows: 1

   * - New registers and gates
     - What was seen
   * - On the leaves that ``update_netlist`` chose
     - the leaf drivers 39 um from their new sinks in the median, up to
       94 um; hold -161 ps before repair
   * - On the nearest leaf
     - up to 30 new sinks on a leaf of 30; a base register there came 44 ps
       later than in base
   * - New leaf buffers for them on the nets above the leaves, new gates on
       nets of the base tree chosen by estimated arrival
     - seven gates on one net of the third level put its subtree 12 ps late;
       the gates' registers came out 56 ps after the estimate
   * - Gates fed from a branch at the clock port
     - the port's driving cell took the branch's wire and the whole tree came
       13 ps later
   * - At most two new sinks on a leaf
     - 59 leaves for 222 registers, so up to 11 on a leaf and a base register
       there 25 ps late
   * - Every new gate and the new registers without a gate on trees of their
       own, on one branch buffer whose input takes one pin on the root net,
       delay stages by estimate
     - base registers 5 ps later (the root net's new pin); setup -15.0 ps, five
       endpoints

The last arrangement stands, with two corrections. Setting the delay stages
by the measured arrivals instead (two for the registers without a gate, none
for the rounds gate) moved those trees to 258 and 267 ps and setup to
-45.8 ps, so the estimates' choice is kept. And 42 new registers behind a base
gate, which ``update_netlist`` hung on one base leaf of 28, gave that leaf a
clock slew of 82 ps at TT in sign-off (limit 60); they now take leaf buffers of
their own from that leaf's feed.

Repair
------

``repair_routed_timing`` at laypnr's default price of area stopped at
-64.6 ps with 2,912 um2 of free room (RSZ-9933); at a price of 20 it made no
further change, since what remained was skew. Hold repair before routing, on
placement estimates, padded paths that the routed clock did not need padded:
an input path kept 51 ps of hold slack at FF and missed setup by 11.5 ps.
Hold is therefore repaired on the extracted layout only. The last misses, of
5 to 16 ps at a few registers whose capture clock came early, are mended by
skew: each such register takes its clock through a buffer of its own, and a
second round of repair routes the new nets and mends hold. In the run that
was signed off this moved five registers, and the flow read setup +4.7 ps and
hold +10.5 ps after it (SS and FF, extracted).

Sign-off of the final slice
---------------------------

``make final-slice-signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=7 THREADS=6``
on the ECO of b7ee6ad (in a checkout of that commit whose ``build/`` held the
routed ``base`` slice of the recorded 2241117 build and the ECO's stages)
ended in ``SIGNOFF PASS`` for ``media_slice-final``, 29 checks:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``final``
     - ``base`` (2241117)
   * - Setup at SS, functional
     - +7.5 ps
     - +10.8 ps
   * - Hold (worst corner, FF)
     - +9.8 ps
     - +6.7 ps
   * - Mean clock arrival of the core registers at SS
     - 219.1 ps
     - 214.4 ps
   * - Logic cells, placed cells
     - 28,344, 36,213
     - 26,147, 30,723
   * - Frozen check
     - 5,747 cells added, 257 removed, 0 moved, 0 resized, 10,799 nets
       rerouted; pins, pin order, outline, placement and clock tree pass with
       the listed exceptions
     - (none)
   * - Power on the sustained workload, IR drop
     - 47.4 mW, 0.39%
     - 46.3 mW, 0.37%
   * - Coverage, mutants
     - 100.0% and 99.6%; 28 of 30 (27 by the design's own bench), 19 of 20
     - 99.8% and 99.4%; 28 of 30, 19 of 20

Two runs before it failed sign-off's clock check on slew at TT: 36 register
clock pins up to 82 ps (42 new registers on one base leaf behind a base gate),
then one pin at 71 ps and, after a first split, at 66 ps (the far end of a new
tree's leaf). Both are mended in the ECO's scripts as the clock section above
describes.

The final top on the signed-off slice
-------------------------------------

``make final-top-gds THREADS=8`` on the signed-off final slice (b7ee6ad): the
top's ECO routed again 305 top nets at the 54 slice pins whose abstract
changed, and its repair added 446 cells (setup -9.3 ps before repair on the
final views, +0.8 ps after, hold +12.5 ps, in the flow's reading). Sign-off
with ``--only`` every check but drc, routing, mutants, coverage, gatesim,
faults and the record ended in ``SIGNOFF PARTIAL`` with all 25 checks run
passed: setup +18.8 ps, hold +12.2 ps, LVS, frozen (446 added, none moved or
removed, 1,228 nets rerouted), levels, IR 1.34%, and the goal of at most 13
cycles of table-hit latency (13). A whole run was not made.
