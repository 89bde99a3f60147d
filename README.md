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

Revision `base` is signed off at both levels. One run of `make signoff` from a
clean checkout built both levels to GDS and ended in `SIGNOFF PASS` for the
slice (28 checks, commit 8e12cbb) and for the top (29 checks, commit c4fcd0b,
after a fix to the top's sign-off target that does not touch the design). The
figures below are those runs' unless another source is named, and are recorded
in `runs/signoff.csv` (run record `runs/signoff_both_levels.rst`). The
project's own checks ran on the same build (`make checks`). The RTL was frozen
at 5e7f0f9 and changed after it only for the findings of the second design
review (specification chapter, RTL freeze). Revision `final` is not started.

| Target (specification) | Slice | Top | Source |
|---|---|---|---|
| Core clock 0.941 ns, setup at SS with 5% OCV | +29.0 ps | +51.8 ps | sign-off runs |
| Media clock 1.25 ns, setup at SS | +233.3 ps | +262.4 ps (worst of eight) | sign-off runs |
| Hold at FF (and SS, TT) | +1.6 ps | +8.4 ps | sign-off runs |
| Scan shift 5.0 ns, setup at SS | +570.5 ps | +1,567.4 ps | sign-off runs |
| Flat timing of the top with its eight slices | | setup +31.0 ps at SS, hold +1.6 ps at FF (func); setup +792.6 ps, hold +3.4 ps (shift) | `make check-flat-timing` |
| SLVT at most 25% of cells | 9.1% | 3.0% | `make check-targets` |
| Slice starting utilization 51% | 50.95% in the frozen outline | | `make check-targets` |
| Keep-out about 8%, north-east, nothing below M5 | 8.06%, clear | | `make check-targets` |
| Channels at most 12 um | | 10.368 um | `make check-targets` |
| Static IR drop (1.0% slice, 2.0% top, 3% together) | 0.47%, estimate | 1.28% (VDD), 1.16% (VSS); 1.75% with the slice's | sign-off runs |
| Table-hit read latency at most 9 core cycles | | 9 | top bench `+test=latency` |
| Issue interval at most 4.0 cycles (burst) | 2.33 | 4 | slice bench `+test=workload`, top bench `+test=latency` |
| About 222,000 cells (26,000 a slice, 14,000 in the top) | 26,204 logic cells, 36,150 placed with the tree, repair and hold buffers | 9,962 logic cells, 33,112 placed; 219,594 logic cells in both levels | sign-off runs |
| Line and branch coverage at least 90% | 99.8%, 99.4% | 99.6%, 98.4% | sign-off coverage check |
| Mutants caught: 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | 29 of 30, 17 of 20 | sign-off mutant check |
| Scan shift simulation through every chain at 5.0 ns | 2 chains | 17 chains, 86,720 flops | `make check-scan-shift` |

Figures through the SRAMs rest on their typical-only timing views and on the
specification's fixed SRAM power, and are estimates. On sustained table hits
with as many lines read as written, the slice takes 0.098 lines per cycle
against its buffer port bound of 0.121, and the top 0.497 host lines per cycle
against its host port bound of 0.667 (sign-off's bench check at 627729b;
specification chapter, Throughput).

![The routed top](runs/media_top_routed.png)

### Open items

- Top routing: the sign-off routing check passed, but its own tile reports
  listed places in the top's routing (12, 35 and 13 in three strips, metal
  spacing and end-of-line rules between top nets in the spine) that the flow's
  router does not report. They were not looked into or rerouted; an ECO with
  the open router stopped at its first step, for lack of route guides in a
  layout read from DEF (`runs/signoff_both_levels.rst`).
- The start and gap pointers survive a core reset or a power loss only
  through the firmware's save and restore (Integration chapter, Reset
  sequence). A core reset without those steps places every moved block at its
  old place. Saving the pointers to reserved media in hardware was not built.
- The routed top takes more than the 584 ps that the plan's split of the
  spine path left it at five slice port groups, up to 668 ps at SS from
  `cpl_req` through the completion arbiter. The slice's port delays now hold
  the top's measured share on every group, and its media delays count from
  its `media_clk` pin (Constraints chapter, Slice budgets;
  `runs/port_budgets.rst`). The top has not been built again on the slice
  routed at these delays. The top meets timing on `cpl_req` in sign-off and
  in the flat run, so no register was added to the RTL after the freeze. Hold
  at the top's media inputs costs about 180 ps of delay cells at SS in the
  strip.
- Sizes: at `PENDING_DEPTH` 10, the smallest accepted depth, the slice has
  26,204 logic cells against the planned 26,000, and places 36,150 with its
  clock tree, repair and hold buffers. Hold repair of the flop-to-flop scan
  paths adds several thousand buffers in each slice (7,065 in the layout of
  dd31ff9) and about 9,200 at the top (layout of 1ac003d); stitching the chains
  along the clock tree's leaves was not tried.
- Mutants that no test catches, with their reasons in the run records: in the
  slice the completion rotation (order is free), an SRAM enable under
  `test_mode`, and an early write-back start (no visible effect); at the top
  the buffer enable under `test_mode` and the choice of the open block to write
  back, which the specification leaves free. A fourth slice survivor of the
  recorded run, one stage of the new size check, is caught by the `region_size`
  run since it was strengthened (the landing checks' mutant check on
  17c8e6f).
- The locked limits have no `die_area_um2` goal; the frozen outlines are held
  as goals in `signoff/media_slice.toml` and `signoff/media_top.toml`.
- DRC runs on sampled windows (36 of the slice's 169, 363 of the top's 1,815)
  as sign-off draws them.
- Revision `final` (the Feistel randomizer as an ECO) is not started. Its size
  rule and test cases are in the specification chapter, section Revision final.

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
