# Media slice of a CXL persistent-memory controller

This repository holds the media side of a CXL persistent-memory module
controller, implemented on the ASAP7 kit at 1.0625 GHz. The top, `media_top`,
takes 64-byte reads and writes from the link's transaction layer on 256-bit
valid/ready interfaces, decodes in-band configuration, interleaves requests by
block address over eight placed copies of the hardened partition
`media_slice`, and returns tagged completions under credit flow control. Each
slice owns one media channel with a 144-bit port each way on that channel's
800 MHz clock. It holds an indirection-table cache in four 256x64 SRAMs, a
pending-block table that orders requests to one block, a start-gap wear
leveller over eight regions, and a read-modify-write engine that merges
64-byte lines into 256-byte blocks in a 256x128 buffer under a (144,128)
single-symbol-correcting code. Revision `base` is built here; revision `final`
adds a keyed Feistel randomizer as an ECO of the frozen `base` design.

![The routed slice](runs/media_slice_routed.png)

The specification is in `doc/` (reStructuredText, `make docs`): the
specification and its interface chapter, floorplan and clocking, constraints,
the Murphi models, the design review table and integration notes. Run records
are in `runs/`.

## Status

Release 1.0 is commit b489b46 (git tag `release-1.0`). Every level of both
revisions was built from a clean checkout of it in one run and signed off
with a recorded `SIGNOFF PASS`, and all four configurations then passed
`signoff run --release` on that build (run record `runs/release_1_0.rst`).

Since release 1.0 the RTL of both revisions was mended at 4199631 for five
defects, each with a bench run that fails on the RTL before it
(specification chapter, RTL freeze; run record `runs/rtl_mends.rst`): a line
that entered its slot uncorrectable is written back as poisoned words, not
as a clean codeword; completion credits from the first edge after the core
reset are counted; a response cut by a media reset no longer keeps its first
copy's errors; the request behind a `TABLE_BASE` write is looked up after the
sweep; and writes wait rather than a gap move being dropped. At ca81bad a
write that merges into a block in the cycle in which the block's fill ends
keeps the fill's poisoned lines, with the bench run `fill_merge_poison` in
both revisions' slice and top benches (run record `runs/fill_merge_mend.rst`).
Every level of both revisions was therefore laid out again from the new RTL,
with the same flows: the base slice and top by the base flow, the final
slice and top by the ECO stages on the new base layouts. The base slice's
flow gained a stage, `5_3_repair`, that repairs setup and hold on the routed
wires before the fillers go in: without it the slice of ca81bad missed
sign-off by 1.7 ps of setup and 1.3 ps of hold. Release 1.1, which was to
keep the final slice's abstract identical to base (`runs/final_pins.rst`),
was not named; the new layouts keep that property (`make check-final-pins`,
0 of 765 pins differing).

One `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of
cac907c, in a worktree of its own under the repository's usual parent folder
with `build/` a link to an empty folder, gave `SIGNOFF PASS` for all four
configurations, and the project's own checks of both revisions passed in it
(`make checks`, `make checks-final`); the figures are recorded in
`runs/signoff.csv`. It took 2 hours 56 minutes in all: the slices' runs 13
and 16 minutes side by side, the base top's 60 minutes and then the final
top's 68, taking turns, and `make checks-final` 33 minutes after the final
top. The commits after cac907c change only documents, the run's record and
the pictures drawn from that build. No `make release` or `make handoff`
has run on these layouts.

Revision `final` is made as an ECO of the routed `base` layouts
(`make final-slice-route`, `make final-top-gds`; specification chapter,
section Revision final; run record `runs/final_eco.rst`). Its RTL, bench and
model changes stand as patches in `eco/`. The final slice keeps the `base`
outline, pins, pin order, placement and clock tree (sign-off's frozen check,
with 281 removed cells and the tree's changes listed as exceptions), and the
final top keeps the `base` top's outline, pins, placement and tree; on the
new final slices its repair added 793 cells, and 1,613 nets were routed
again.

Revision `base`: since the first sign-off of both levels
(8e12cbb and c4fcd0b), the scan chains follow the clock tree, the hold repair
uses delay cells at both levels, the slice's port budgets come from the routed
top, and power is taken over a sustained workload on a warm table cache (run
records `hold_repair_causes.rst`, `port_budgets.rst`, `sustained_power.rst`,
`top_spine_markers.rst`). The RTL of revision `base` was frozen at 5e7f0f9 and
changed after it only for the findings of the second design review and the
five mends of 4199631 and the mend of ca81bad (specification chapter, RTL
freeze).

Every figure below is of the run of cac907c named above. Logic cells are
sign-off's count of synthesized cells without buffers and ties
(`logic_cells`; `synth_cells`, with them, is 26,234 for the slice, 28,438
for the final slice and 9,885 for the top), and placed cells are its count in
the layout (`placed_cells`). Setup is the worst path over every clock (core
0.941 ns, media 1.25 ns).

| Target (specification) | Slice | Top | Source |
|---|---|---|---|
| Setup at SS with 5% OCV, every clock | +10.7 ps | +27.0 ps | sign-off runs |
| Hold at FF (and SS, TT) | +10.1 ps | +9.8 ps | sign-off runs |
| Scan shift 5.0 ns, setup at SS | +592.8 ps | +1,594.3 ps | sign-off runs |
| Flat timing of the top with its eight slices | | setup +26.6 ps at SS, hold +8.5 ps at FF (func); setup +821.2 ps, hold +9.1 ps (shift) | `make check-flat-timing` |
| SLVT at most 25% of cells | 2.7% | 5.2% | `make check-targets` |
| Slice starting utilization 51% | 51.1% in the frozen outline | | `make check-targets` |
| Keep-out about 8%, north-east, nothing below M5 | 8.06%, clear | | `make check-targets` |
| Channels at most 12 um | | 10.368 um | `make check-targets` |
| Static IR drop (1.0% slice, 2.0% top, 3% together) | 0.41% (VDD), 0.40% (VSS), estimate | 1.31% (VDD), 1.18% (VSS); 1.72% with the slice's | sign-off runs |
| Table-hit read latency at most 9 core cycles | | 9 | top bench `+test=latency` |
| Issue interval at most 4.0 cycles (burst) | 2.33 | 4 | slice bench `+test=workload`, top bench `+test=latency` |
| Sustained table hits, equal lines read and written | 0.098 lines per cycle (bound 0.121) | 0.497 host lines per cycle (bound 0.667) | sign-off bench check |
| About 222,000 cells as placed (26,000 a slice, 14,000 in the top) | 26,230 logic cells, 31,298 placed | 9,882 logic cells, 26,471 placed | sign-off runs |
| The whole chip, eight slices and the top | | 219,722 logic cells, 276,855 placed | sign-off runs |
| Line and branch coverage at least 90% | 99.8%, 99.6% | 99.6%, 98.6% | sign-off coverage check |
| Mutants caught: 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | 30 of 30, 19 of 20 | sign-off mutant check |
| Power on the sustained workload | 46.3 mW | 384.2 mW | sign-off runs |
| Scan shift simulation through every chain at 5.0 ns | 2 chains | 17 chains, 86,747 flops | `make check-scan-shift` |

| Target (specification) | Final slice | Final top | Source |
|---|---|---|---|
| Setup at SS with 5% OCV, every clock | +3.6 ps | +21.3 ps | sign-off runs |
| Hold at FF (and SS, TT) | +11.9 ps | +11.8 ps | sign-off runs |
| Scan shift 5.0 ns, setup at SS | +592.9 ps | +1,594.7 ps | sign-off runs |
| Flat timing of the top with its eight final slices | | setup +10.0 ps at SS, hold +11.8 ps at FF (func); setup +821.2 ps, hold +12.5 ps (shift) | `make check-final-flat-timing` |
| Table-hit read latency at most 13 core cycles | | 13, read at the media port | top bench `+test=latency`, sign-off goal |
| Issue interval at most 4.0 cycles | 2.33 | 4 | sign-off bench checks |
| Sustained table hits | 0.101 lines per cycle | 0.503 host lines per cycle | sign-off bench checks |
| Utilization at most 56%, counted from the synthesized netlist | 54.9% | | `make check-final-targets` |
| SLVT at most 25% of cells | 4.7% | 5.1% | `make check-final-targets` |
| Same outline, pins and floorplan as `base` | outline, pins, pin order, `base` placement and tree kept; 5,458 cells added, 281 removed, none moved or resized | outline, pins, placement and tree kept; 793 repair cells added, none removed, moved or resized; 1,613 nets routed again | sign-off frozen checks |
| Slice pins identical in both revisions' LEF, the pins' stubs included | 765 of 765 identical | | `make check-final-pins` |
| Static IR drop (1.0% slice, 2.0% top) | 0.41% (VDD), 0.40% (VSS) | 1.34% (VDD), 1.21% (VSS) | sign-off runs |
| Power on the sustained workload | 47.3 mW | 392.7 mW | sign-off runs |
| Cells | 28,434 logic, 36,475 placed | 9,882 logic, 27,264 placed; 237,354 logic cells at every level together | sign-off runs |
| Line and branch coverage at least 90% | 100.0%, 99.8% | 99.5%, 98.5% | sign-off coverage checks |
| Mutants caught: 26 of 30, 14 of 20 in control, by the design's own bench | 29 of 30, 19 of 20 | 30 of 30, 20 of 20 | sign-off mutant checks |
| Scan shift through every chain at 5.0 ns | pass: the slice's 8,409 and 2,519 flops; at the top 17 chains, 91,571 flops | | `make check-final-scan-shift` |
| Four-state after reset | pass | pass | `make check-final-four-state` |

Figures through the SRAMs rest on their typical-only timing views and on the
specification's fixed SRAM power, and are estimates. The placed cells count
the clock tree, timing repair and hold cells with the logic; the logic cells
are those of synthesis. The sustained rates are of sign-off's bench check
(specification chapter, Throughput).

![The routed top](runs/media_top_routed.png)

![The routed final slice: the base layout with the randomizer's cells in its free sites](runs/media_slice_final_routed.png)

![The routed final top: the base top with the final slices](runs/media_top_final_routed.png)

### Open items

- The start and gap pointers survive a core reset or a power loss only
  through the firmware's save and restore (Integration chapter, Reset
  sequence). A core reset without those steps places every moved block at its
  old place. Saving the pointers to reserved media in hardware was not built.
- A gap move waits until the lookup register is empty, so back-to-back
  traffic can hold it off. Writes that would ask for a region's next move
  then wait until the held move starts, so every move that is asked for runs,
  at the cost of write latency under such traffic (Interface chapter,
  Start-gap mapping).
- The slice's media clock tree is 152 ps deep at SS and its inbound FIFO words
  capture `media_in_data` directly, so every media input needs that much hold
  delay. Three changes to the tree gave no shorter tree, and the delay is now
  paid inside the slice by its port budget (`runs/hold_repair_causes.rst`).
- The slice's setup slack at SS is +10.7 ps, with the spine budgets that give
  the top its measured share of each path (up to 695 ps on `cpl_req`;
  Constraints chapter, `runs/port_budgets.rst`).
- The base slice's hold into the slot buffer's write data comes from
  request slot registers whose paths are short while the SRAM's clock has
  a buffer of its own; routed, it lost the 10 ps that the global-route
  repair had aimed for (-1.3 ps at sign-off before the stage `5_3_repair`,
  +10.1 ps with it). The SRAM's timing views are typical only, so every
  figure through it is an estimate. The final slice's setup slack is
  +3.6 ps at SS, against +10.7 ps in the base slice it is made from.
- The final top's ECO repair added 793 cells on the new final slices, 790
  of them hold buffers lifting one endpoint at +8.7 ps to the repair's 10 ps
  aim (the final top of f3e7262 had needed none); the frozen check allows
  added cells and passed with no base cell moved or resized.
- The new key registers of the final slice lay spread over 55 by 48 um on
  the base slice of f3e7262, so their clock came about 23 ps later than the
  base registers' mean, and the key gates hang on the clock root; repair
  mends the paths that this costs with skew buffers (`runs/rtl_mends.rst`).
  The spread was not measured again on the layouts of cac907c, where the
  repair again starts with paths into the key registers up to 42 ps short.
- Sizes: the slice has 26,230 logic cells and places 31,298 with its clock
  tree, repair and hold cells; both levels together have 219,722 logic cells
  and place 276,855, against the requirements' 222,000 as placed.
- Mutants that survive the design's own benches in the run of cac907c:
  in both slices the completion rotation and the block write taken while a
  line intake of its entry is pending (control), and at the base top the
  choice of an entry whose address is written one cycle after its
  allocation (control), each stated as free in the specification with its
  reason (section Choices seen only as order or timing;
  `runs/mutant_survivors.rst`). The write hold of slice 2's gap-move
  engine stuck low, which survived the top bench in the runs of f3e7262, is
  caught at both tops by the top bench's run `move_backlog` (4573477) in
  the recorded run of cac907c; the final top's mutant check caught all 30
  and all 20 of its control draw. The top bench's runs took
  42 s in all in sign-off's simulator, over the 40 s after which sign-off
  notes that gate-level simulation and mutants run slowly; the base top's
  mutant check took 41 minutes.
- DRC runs on sampled windows. Two draws at each level of `base` (the
  recorded run and `--seed 2`) found nothing beyond the stock rules, and
  cover 61 of the slice's 169 windows (counted again on the draws of
  cc9949b, which found nothing either) and about 560 of the top's 1,815
  (`runs/top_spine_markers.rst`). On the final slice and final top of
  cc9949b, the recorded runs and `--seed 3` and `--seed 4` found nothing
  beyond the stock rules, and cover 75 of the slice's 169 windows and 713 of
  the top's 1,815 together (`flow/drc_windows.py`, run with the Python that
  has the klayout module; run record `runs/final_pins.rst`). The layouts of
  cac907c were checked with the default draw only, which passed at all four
  levels; no other seed was run on them.
- The routing check of the top splits the die into strips, each one run of
  the router's checker under a 30-minute time-out (patience 3, as the check
  reports it; the configurations do not set it). With both tops checked side
  by side and other runs beside them, one strip of the final top took longer
  in release 1.0's recorded run and the check failed; alone, it passed.
  `make signoff` and `make release` therefore let the two tops' sign-off runs
  take turns under a lock. In the `make signoff` of cac907c the base top's
  run took 60 minutes and the final top's 68, one after the other,
  and both routing checks passed; `make release` would take about as long.
  The patience was not raised, since it multiplies every tool's
  time-out in the run, the mutant proofs' too, which can change recorded
  figures.

## Building and testing

The landing checks run with `make test` (CI calls it from `.ci/run`, which
first installs the packages it needs). They run sign-off's function checks of
both levels (lock, design, bench, mutants), both testbenches in the four-state
simulator and the directed hazard cases, unit tests of the code and the FIFO,
the slice flow through global placement with its checks and the equivalence of
its netlist with the RTL, a check of the placed slice against the floorplan
and scan targets (and that check failing on a bad input), sign-off's early
constraint check of each level, and the documents. For revision `final`
they apply its patches, run sign-off's function checks of both levels (lock,
design, bench), the top bench's runs of keys and region sizes in the
four-state simulator, and the slice's early constraint check. The last line
counts the checks that passed and failed.

Other targets:

| Target | What it does |
|---|---|
| `make slice-place`, `make slice-gds`, `make slice-signoff` | the slice through placement, through routing and GDS, and its sign-off run |
| `make top-place`, `make top-gds`, `make top-signoff` | the same for the top, on the slice's views |
| `make slice-views`, `make top-handoff` | the hand-off views of each level (LEF, Liberty per corner, netlist, SPEF) |
| `make signoff` | both levels of both revisions from a clean checkout to GDS, the final ECOs included, their sign-off runs and the project's own checks of both revisions, in a `base` and a `final` lane side by side once the base slice and top are built, the two tops' sign-off runs taking turns (`SIGNOFF_FLAGS=--record` records the figures; 2 hours 56 minutes at cac907c, the two tops' runs of about an hour each in turn) |
| `make release` | `signoff run --release` on each of the four configurations, on the build and record that `make signoff SIGNOFF_FLAGS=--record` left (a release run cannot record); the tops take turns |
| `make final-rtl`, `make final-tb` | the RTL, benches and models of revision `final`: patched copies of the frozen trees in `build/final` |
| `make final-slice-route`, `make final-slice-signoff` | the final revision's ECO on the routed base slice, and its sign-off run |
| `make final-top-gds`, `make final-top-signoff` | the final top: the routed base top on the final slice's views, and its sign-off run |
| `make check-final-pins`, `make final-slice-wire-changes` | the slice's pins in both revisions' abstracts, stubs included; the nets whose wires the slice ECO moved, against the routed base slice (fails on a moved port net) |
| `make checks-final`, `make checks-final-bad` | the project's own checks of revision `final`, and the pin check on a moved pin |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF per corner, SDC per mode and sign-off summary of both levels, one folder per revision in `build/handoff` (after `make signoff`) |
| `make bench-slice`, `make bench-top`, `make bench-slice-hazards` | the testbenches in the four-state simulator |
| `make model`, `make model-faults` | the Murphi models, and their seeded faults (needs rumur: `apt-get install rumur`) |
| `make checks`: `check-four-state`, `check-scan-shift`, `check-flat-timing`, `check-targets` | the project's own checks of what sign-off does not measure (`make checks-bad` runs each on a bad input) |
| `make docs` | the documents, built with docutils |

`build/` holds every result and is not committed; `make` rebuilds each result
from the committed files.

## Tools

The project needs the `signoff` command, which is its sign-off: only a
`SIGNOFF PASS` is signed off. Synthesis, layout, simulation and equivalence
run on the team's tools, whose versions and steps are listed in
`tools/README.rst`; every file that names them is in `tools/`. Open tools do
the rest: OpenROAD and its static timer, KLayout, Verilator, Python 3 with
docutils, and rumur for the models.
