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

Revision `base` is signed off at both levels. One run of
`make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12 THREADS=8` from a clean
checkout of 2241117 built both levels to GDS and ended in `SIGNOFF PASS` for
the slice (28 checks) and for the top (29 checks), and the project's
own checks passed on the same build (`make checks`, run by the same command).
The figures below are that run's unless another source is named, and are
recorded in `runs/signoff.csv`. Since the first sign-off of both levels
(8e12cbb and c4fcd0b), the scan chains follow the clock tree, the hold repair
uses delay cells at both levels, the slice's port budgets come from the routed
top, and power is taken over a sustained workload on a warm table cache (run
records `hold_repair_causes.rst`, `port_budgets.rst`, `sustained_power.rst`,
`top_spine_markers.rst`). The RTL of revision `base` was frozen at 5e7f0f9 and
changed after it only for the findings of the second design review
(specification chapter, RTL freeze).

Revision `final` is planned in full after a review of its plan (DR-18 to
DR-29), and its RTL, bench and model changes stand as patches in `eco/`. Its
patched slice passes all 40 of its slice, hazard and top bench runs, with a
table-hit read latency of 12 cycles against 13 (`runs/final_rtl_bench.rst`,
2c6c02c). Its ECO on the routed `base` slice, its sign-off configurations,
mutants, coverage and hand-off views are not made yet.

| Target (specification) | Slice | Top | Source |
|---|---|---|---|
| Core clock 0.941 ns, setup at SS with 5% OCV | +10.8 ps | +23.4 ps | sign-off runs |
| Media clock 1.25 ns, setup at SS | +38.9 ps | +172.1 ps (worst of eight) | sign-off runs |
| Hold at FF (and SS, TT) | +6.7 ps | +8.7 ps | sign-off runs |
| Scan shift 5.0 ns, setup at SS | +599.6 ps | +1,659.8 ps | sign-off runs |
| Flat timing of the top with its eight slices | | setup +26.9 ps at SS, hold +5.2 ps at FF (func); setup +808.3 ps, hold +9.1 ps (shift) | `make check-flat-timing` |
| SLVT at most 25% of cells | 4.5% | 2.1% | `make check-targets` |
| Slice starting utilization 51% | 50.95% in the frozen outline | | `make check-targets` |
| Keep-out about 8%, north-east, nothing below M5 | 8.06%, clear | | `make check-targets` |
| Channels at most 12 um | | 10.368 um | `make check-targets` |
| Static IR drop (1.0% slice, 2.0% top, 3% together) | 0.33% (VDD), 0.37% (VSS), estimate | 1.31% (VDD), 1.18% (VSS); 1.68% with the slice's | sign-off runs |
| Table-hit read latency at most 9 core cycles | | 9 | top bench `+test=latency` |
| Issue interval at most 4.0 cycles (burst) | 2.33 | 4 | slice bench `+test=workload`, top bench `+test=latency` |
| Sustained table hits, equal lines read and written | 0.098 lines per cycle (bound 0.121) | 0.497 host lines per cycle (bound 0.667) | sign-off bench check |
| About 222,000 cells as placed (26,000 a slice, 14,000 in the top) | 26,147 logic cells, 30,723 placed | 9,923 logic cells, 26,766 placed | sign-off runs |
| The whole chip, eight slices and the top | | 219,099 logic cells, 272,550 placed | sign-off runs |
| Line and branch coverage at least 90% | 99.8%, 99.4% | 99.6%, 98.4% | sign-off coverage check |
| Mutants caught: 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | 29 of 30, 17 of 20 | sign-off mutant check |
| Scan shift simulation through every chain at 5.0 ns | 2 chains | 17 chains, 86,720 flops | `make check-scan-shift` |

Figures through the SRAMs rest on their typical-only timing views and on the
specification's fixed SRAM power, and are estimates. The placed cells count
the clock tree, timing repair and hold cells with the logic; the logic cells
are those of synthesis. The sustained rates are of sign-off's bench check
(specification chapter, Throughput).

![The routed top](runs/media_top_routed.png)

### Open items

- The start and gap pointers survive a core reset or a power loss only
  through the firmware's save and restore (Integration chapter, Reset
  sequence). A core reset without those steps places every moved block at its
  old place. Saving the pointers to reserved media in hardware was not built.
- A gap move waits until the lookup register is empty, so back-to-back
  traffic can hold it off, and a move that is still held off when the region
  has taken another 64 writes is merged with the next one (one request bit per
  region). Such traffic was not measured against the rate of one move per 64
  writes.
- The slice's media clock tree is 148 ps deep at SS and its inbound FIFO words
  capture `media_in_data` directly, so every media input needs that much hold
  delay. Three changes to the tree gave no shorter tree, and the delay is now
  paid inside the slice by its port budget (`runs/hold_repair_causes.rst`).
- The slice's setup slack at SS is +10.8 ps, with the spine budgets that give
  the top its measured share of each path (up to 695 ps on `cpl_req`;
  Constraints chapter, `runs/port_budgets.rst`).
- The budgets of the two levels do not yet agree on hold at the media inputs.
  Flat hold at FF is +5.2 ps on `media_in_data`, against +23.8 ps in the
  slice's own timing of that group, because the slice's 35 ps minimum was
  measured on the top's strip before the top was repaired on the new view
  (`runs/signoff_closure.rst`). It was not measured again; flat timing
  passes.
- Sizes: the slice has 26,147 logic cells and places 30,723 with its clock
  tree, repair and hold cells; both levels together have 219,099 logic cells
  and place 272,550, against the requirements' 222,000 as placed.
- Mutants that no test catches in the recorded runs, with their reasons in the
  run records: in the slice the completion rotation (order is free), an SRAM
  enable under `test_mode`, and the write-ready term of an entry whose intake
  is busy; at the top the buffer enable under `test_mode` and the choice of
  the open block to write back, which the specification leaves free.
- DRC runs on sampled windows. Two draws at each level (the recorded run and
  `--seed 2`) found nothing beyond the stock rules, and cover about 61 of the
  slice's 169 windows and 560 of the top's 1,815 (`runs/top_spine_markers.rst`).
- Revision `final`: the ECO on the routed `base` slice, its sign-off
  configurations at both levels, its mutants and coverage, the check of its
  pins against `base`, and the hand-off views of both revisions are not made.

## Building and testing

The landing checks run with `make test` (CI calls it from `.ci/run`, which
first installs the packages it needs). They run sign-off's function checks of
both levels (lock, design, bench, mutants), both testbenches in the four-state
simulator and the directed hazard cases, unit tests of the code and the FIFO,
the slice flow through global placement with its checks and the equivalence of
its netlist with the RTL, a check of the placed slice against the floorplan
and scan targets (and that check failing on a bad input), sign-off's early
constraint check of each level, and the documents. The last line counts the
checks that passed and failed.

Other targets:

| Target | What it does |
|---|---|
| `make slice-place`, `make slice-gds`, `make slice-signoff` | the slice through placement, through routing and GDS, and its sign-off run |
| `make top-place`, `make top-gds`, `make top-signoff` | the same for the top, on the slice's views |
| `make slice-views`, `make top-handoff` | the hand-off views of each level (LEF, Liberty per corner, netlist, SPEF) |
| `make signoff` | both levels from a clean checkout to GDS, their sign-off runs and the project's own checks (`SIGNOFF_FLAGS=--record` records the figures) |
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
