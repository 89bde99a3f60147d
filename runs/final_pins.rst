Revision final: the slice's pins identical to base in the abstract
===================================================================

The slice's abstract adds to each pin the piece of its own wire that
continues the pin on its track within the 2 um edge band. In release 1.0
that piece differed between the revisions on 54 of the 765 pins, and the
final top routed the 305 top nets at those pins of its eight slices again.
The pins' own shapes at the edge never differed (sign-off's frozen check).

Cause
-----

The ECO of release 1.0 kept the base wires of every net whose pins did not
change and routed the rest, but the router moves wires of nets that it does
not route wherever it clears a marker. Read against the routed base slice
with ``eco/slice/wire_changes.py``, the release 1.0 slice had moved the wires
of 1,413 of the 28,578 nets whose pins were unchanged, 95 port nets among
them. Repair then put hold buffers or new drivers on 38 port nets, between the
pin and its first cell (``req_data[1]``: ``input2455`` in base, ``hold9726``
after repair). The first held tries showed the conflict at the bottom edge:
new key registers had been placed in free sites under the port nets' M2
wires.

Fix
---

Three changes to the ECO's stages (``tools/slice_eco.tcl``,
``tools/slice_eco_repair.tcl``, ``eco/eco.mk`` and ``eco/slice/``):

* The new cells are placed and legalised with placement blockages over the
  port nets' M1 and M2 wires, removed before each placement check, since a
  new flop under such a wire shorts its M2 obstruction into it. A first try
  without them, on a repair that still touched port nets, ended with 130
  markers after 17 rounds of the router: 86 shorts on M2, most of them
  between held wires and new flops, 42 spacing and end-of-line markers on M2
  and two others. Held on the first ECO stage, the wires also left three pins
  of new cells with no access point.
* Repair keeps the 763 port nets and the cells on them as they are, so that a
  repair on a port's path lies behind its first cell.
* A stage after repair (``7_2_held``) gives every port net its base wiring
  back from the routed base DEF, holds it as special wire in a session read
  from DEF while the nets that cross it are routed again, and splices the
  plain wiring into the DEF (``restore_ports.py``, the held route in ``tools/``,
  ``splice_def.py``). Where a held wire shuts in a pin, the router names the
  pin and the nets near it are routed with the rest on the next try; on this
  layout no pin was shut in. The scheme is the one that the sign-off
  command's notes on closing give for an ECO that holds wires (``signoff
  help closing``, section ECOs).

A try that kept the regular wires and added the pin's own-layer stub as a
special shape of the same net did not hold: the router routed the net round
its own special shape (``cpl_data[0]`` took an M4 jog beside its stub) and
left 839 minimum-area markers.

Results
-------

Slice runs on the same base layout, ``make final-slice-route`` and the views,
with ``make check-final-pins`` and ``make final-slice-wire-changes``; the
release 1.0 column comes from the same stages built again here from
3831088, which gave the recorded figures (54 pins, 5,747 cells added, 1,228
top nets rerouted).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Now
   * - Pins whose abstract differs (``make check-final-pins``)
     - 54 of 765
     - 0 of 765
   * - Nets with their base pins whose wires moved
     - 1,413 of 28,578, 95 port nets
     - 1,302 of 28,524, no port net
   * - Port nets with other pins after repair
     - 38
     - 0
   * - Setup at SS, hold (sign-off)
     - +7.5 ps, +9.8 ps
     - +6.8 ps, +11.9 ps
   * - Cells added, removed, moved, resized (sign-off's frozen check)
     - 5,747, 257, 0, 0
     - 5,988, 257, 0, 0
   * - Cells placed (sign-off's placement check)
     - 36,213
     - 36,454
   * - Names in the frozen check's exceptions
     - 985
     - 974
   * - Nets rerouted (sign-off's frozen check)
     - 10,799
     - 10,987

``make final-slice-wire-changes`` fails where a port net with its base pins
has other wires: it failed on the release 1.0 slice built from 3831088 (95
such nets) and passes on the new one.

The ECO's held stage reported:

.. code-block:: text

   restore: 763 port nets, 763 with their base pins of which 32 had other wires, 0 with other pins
   held: 0 pins shut in by held wires, 0 nets released:
   held: 763 nets, 8861 shapes as special wire
   held: 0 router violations, 0 wiring faults
   splice: 763 held nets back as plain wire, 2 special nets kept
   finish: 0 router violations

The sign-off figures are those of the recorded runs of commit cc9949b in a
clean checkout. ``make signoff SIGNOFF_FLAGS=--record`` gave ``SIGNOFF PASS
media_slice-final: 28 passed`` (the lock check was N/A, since it found no copy
of the locked limits from that checkout's folder, and it passes from the
repository's usual folder),
and was stopped in the base top's run. The same layouts had passed a first
run on 1064a27, before the survivors' tests were merged (29 checks,
setup +6.8 ps, hold +11.9 ps).

The top
-------

With the abstracts equal at every pin, the final top's ECO routes no top net
again at the slices' pins (``eco: 0 top nets at slice pins whose abstract
changed are routed again``), and only repair changes the routed base top.
``make final-top-signoff SIGNOFF_FLAGS=--record`` on the build of the clean
checkout of cc9949b gave ``SIGNOFF PASS media_top-final: 30 passed`` in
1 h 52 min, with setup +21.1 ps and hold +12.2 ps, against +18.8 ps and
+12.2 ps in release 1.0. The top's own repair reached -2.7 ps on the flow's
extraction, where release 1.0's reached +0.8 ps, on the path from slice 3's
``cpl_req`` into ``cpl_collect``. The slice's SS view gives that output 318.9
ps at the least load, against 313.97 ps in release 1.0 and 307.16 ps in
``base``, while the slice's own path from its clock port to ``cpl_req`` is
287.6 ps in both final layouts; where the view's 5 ps come from was not
traced. Sign-off's extraction reads the top about 20 ps better than the
flow's in every revision.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Now
   * - Top nets routed again at slice pins
     - 305
     - 0
   * - Nets rerouted (sign-off's frozen check)
     - 1,228
     - 1,001
   * - Cells added by repair
     - 446
     - 449
   * - Frozen exceptions
     - none
     - none

Own checks
----------

``make checks-final`` on the same build passed in 51 minutes:

.. code-block:: text

   flat timing func SS setup: worst slack 16.3 ps, 0 endpoints below zero, 8 media_slice copies
   flat timing func FF hold: worst slack 11.9 ps, 0 endpoints below zero, 8 media_slice copies
   flat timing shift SS setup: worst slack 808.4 ps, 0 endpoints below zero, 8 media_slice copies
   flat timing shift FF hold: worst slack 12.2 ps, 0 endpoints below zero, 8 media_slice copies
   targets: 0 failed
   lef pins: 765 pins compared, 0 differences
   frozen_except: 257 removed base cells, 712 new cells on the clock tree, 5 base registers on another clock net

with four-state after reset and the scan shift through all 17 chains of the
top (91,544 flops) passing as well. ``make check-final-pins-bad`` still
fails the check on a copy of the base abstract with one pin moved by a site.

DRC draws
---------

Sign-off's DRC deck runs on sampled windows of about 10 um: 36 of the
slice's 169 and 363 of the top's 1,815. On the final slice and final top of
cc9949b it ran in the recorded runs and with ``--seed 3`` and ``--seed 4``
(``signoff run CONFIG --only drc --seed N``, the top's draws taking about two
hours each beside the recorded top run), and each found nothing beyond the
rules that stock blocks break. ``flow/drc_windows.py`` places each window at
the centre of its clipped GDS's vias:

.. code-block:: text

   final slice                                     final top
   build/final_slice_signoff/drc: 36 windows       build/final_top_signoff/drc: 363 windows
   build/drc_final_slice_seed3/drc: 36 windows     build/drc_final_top_seed3/drc: 363 windows
   build/drc_final_slice_seed4/drc: 36 windows     build/drc_final_top_seed4/drc: 363 windows
   all draws: 75 of 169 windows                    all draws: 713 of 1815 windows

A first form of the script took the median centre of each layer's shapes
and gave 357 windows for the 363 files of the top's recorded draw, since the
clip keeps rails and macro shapes whole. It fails on a folder with no window
GDS, as it did on an empty one, and where two files give one window.
