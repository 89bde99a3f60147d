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

Revision `base`. The slice is routed, and its whole sign-off run ends in
`SIGNOFF PASS` with 29 checks passed (`make slice-signoff` on the frozen RTL,
figures recorded in `runs/signoff.csv` at commit b7e4b81; the layout is that
of the RTL at dd31ff9, whose netlist later RTL commits left unchanged). The top is routed, and its sign-off runs leave the
router's markers at the slice pins, the shorts they make, the check of the
slice's level run and the record open (`signoff/pending`; run records
`runs/top_first_route.rst` and `runs/top_signoff_first.rst`). The design is
not yet signed off as a whole: see Open items. The RTL is frozen at 5e7f0f9
(specification chapter, RTL freeze).

| Target (specification) | Slice | Top | Source |
|---|---|---|---|
| Core clock 0.941 ns, setup at SS with 5% OCV | +22.5 ps | +15.9 ps | slice: sign-off run; top: top sign-off run on the layout of 1ac003d |
| Media clock 1.25 ns, setup at SS | +195.5 ps | +144.1 ps (media1_clk) | as above |
| Hold at FF (and SS, TT) | +4.1 ps | +5.1 ps | as above |
| Scan shift 5.0 ns, setup at SS | +59.8 ps | +86.6 ps | as above |
| SLVT at most 25% of cells | 2.7% (routed) | 6.0% (routed) | `make check-targets` |
| Slice starting utilization 51% | 51.0% | | `make check-targets` |
| Keep-out about 8%, north-east, nothing below M5 | 8.06%, clear | | `make check-targets` |
| Channels at most 12 um | | 10.368 um | floorplan chapter |
| Static IR drop (1.0% slice, 2.0% top, 3% together) | 0.49% (VDD), 0.43% (VSS), estimate | 1.29% (VDD), 1.17% (VSS); 1.78% with the slice's | sign-off runs |
| Table-hit read latency at most 9 core cycles | | 9 | top bench `+test=latency` |
| Issue interval at most 4.0 cycles (burst) | 2.33 | | slice bench `+test=workload` |
| Slice cells about 26,000 placed | 28,506 at placement, 36,036 routed (7,065 hold buffers) | | `make slice-place` at d4d7a36; sign-off run |
| Top cells about 14,000 | | 9,927 synthesized, 18,151 placed, 33,070 routed (about 9,200 hold buffers) | top synthesis; top sign-off run on the layout of 1ac003d |
| Line and branch coverage at least 90% | 99.8%, 99.4% | 99.6%, 98.4% | sign-off coverage check |
| Mutants caught: 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | 29 of 30, 17 of 20 | sign-off mutant check |

Figures through the SRAMs rest on their typical-only timing views and on the
specification's fixed SRAM power, and are estimates. Host throughput measured
by the top bench is 0.231 lines per cycle (0.134 with table misses in one
slice), and the slice's sustained workload gives 0.045 lines per cycle, bound
by table misses of a cold cache (specification chapter, Throughput).

### Open items

- Top routing: 400 router markers and 2 shorts at the slice pins, which also
  give 54 shorts in LVS. The slice's M5 pin stubs lie 0.084 um deep under an
  obstruction that covers its pin band, and the router reaches them through
  it. The fix belongs to the slice's pins and abstract (`runs/top_first_route.rst`).
- Top sign-off: the level check needs a passing whole run of the slice on the
  same GDS, the top has no recorded figures yet, and its whole run was stopped
  before drc and mutants ended (the mutant check passes in the landing checks).
- Flat timing across both levels (`make check-flat-timing`) ran once on the
  top's sign-off export and fails (func SS setup -854.6 ps, hold -387.5 ps),
  but 3,431 of the top's drivers had no parasitics in that export, so the
  figure is not yet trusted. The scan shift of the top's chain
  (`make check-scan-shift-top`) has not run.
- The path from each slice's `cpl_req` into the completion arbiter misses the
  top's 55% share of the spine path in the placement budget by about 230 ps;
  registering `cpl_req` at the spine is an RTL change, to be made with that
  report as its reason. The media strip takes 58 ps in and 37 ps out against
  the 30 ps that the slice's media port delay leaves it.
- Sizes: the slice places 28,506 cells at `PENDING_DEPTH` 10, the smallest
  accepted depth, against the planned 26,000, so the planned size of the base
  slice is corrected to about 28,500 placed cells. Hold repair of the
  flop-to-flop scan paths adds 7,065 buffers in the slice and about 9,200 at
  the top.
- Mutants that no test catches, with their reasons in the run records: in the
  slice the completion rotation (order is free) and an early write-back header
  (no visible effect); at the top the buffer enable under `test_mode` and the
  choice of the open block to write back, which the specification leaves free.
- The slice bench's sustained workload runs on a cold table cache, so its
  0.045 lines per cycle measure table misses rather than the media channel.
- Revision `final` is not started.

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
| `make bench-slice`, `make bench-top`, `make bench-slice-hazards` | the testbenches in the four-state simulator |
| `make model`, `make model-faults` | the Murphi models, and their seeded faults (needs rumur: `apt-get install rumur`) |
| `make check-four-state`, `make check-scan-shift`, `make check-flat-timing`, `make check-targets` | the project's own checks of what sign-off does not measure |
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
