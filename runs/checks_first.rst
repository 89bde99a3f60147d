First runs of the project's own checks
======================================

Sign-off does not shift the scan chains, look for unknown control outputs,
time the top flat with its slices, or measure the floorplan, cell-mix, latency
and IR-drop targets listed below. The checks in ``tests/checks`` cover these,
one make target each, and each target exits nonzero on a miss. They were first
run on commit 8cd04ee with ``make checks`` (44 s on 4 threads) against the
build outputs of that time: the slice routed to ``6_1_final``, the top placed
to ``3_3_detail_place``, and no routed top.

.. list-table::
   :header-rows: 1

   * - Target
     - Check and input
     - Result
   * - No control output unknown after reset, slice and top
     - ``check-four-state``, RTL from X with the bench cell and SRAM models
     - pass, 0 unknown samples at either level
   * - Every slice chain shifts its own length
     - ``check-scan-shift-slice``, ``build/slice/6_1_final.v``
     - pass, 7,803 and 2,519 flops
   * - Top chains
     - ``check-scan-shift-top``
     - fail, missing input (no routed top netlist)
   * - Flat setup at SS, hold at SS and FF, both modes
     - ``check-flat-timing``
     - fail, missing input (no sign-off run of the routed top)
   * - Starting utilization of ``base``, 51%
     - ``check-targets``, ``2_3_pdn.def``
     - pass, 51.0% (5,522 um2 over 10,833 um2)
   * - SLVT at most 25% of cells
     - ``check-targets``, slice ``6_1_final.def``, top ``3_3_detail_place.def``
     - pass, 2.7% (978 of 36,036) and 8.5% (1,551 of 18,151)
   * - Slice pins as committed
     - ``check-targets``, ``tests/checks/slice_pins.txt``
     - pass, 763 of 763 in place
   * - Keep-out of 8% at the north-east corner, no cells, no wiring below M5
     - ``check-targets``, slice ``6_1_final.def``
     - pass, 36.180 x 36.450 um (8.06%), 0 cells, 0 nets
   * - Channels between slices at most 12 um
     - ``check-targets``, top ``3_3_detail_place.def``
     - pass, six channels of 10.368 um
   * - Table-hit read within 9 core cycles
     - ``check-targets``, ``build/top_bench/sim/test=latency.log``
     - pass, 9 cycles
   * - IR drop 1.0% in the slice, 2.0% at the top, 3% together
     - ``check-targets``, each level's sign-off ``report.json``
     - fail, missing input (neither level had a finished sign-off run in
       ``build/slice_signoff`` or ``build/top_signoff``); rerun once the
       slice's ``make slice-signoff`` had ended: slice 0.49%, top still
       missing

Four-state runs
---------------

Each level's testbench holds both resets for eight core cycles, checks every
output but the data buses from then on at each falling clock edge, waits out
the table sweep, idles 300 cycles, sends one memory read and grants its
completion, and idles again. It then applies the core reset alone and each
media reset alone, with a second read after them. Tags count as control
outputs here. Both reads of each level completed with status 2, because no
region was configured, and no sample was unknown.

Scan shift
----------

The script traces each chain from its ``scan_in`` bit to its ``scan_out`` bit
through buffers and inverters, and counts the flops and the inversions. The
cell models come from the Liberty functions of the kit at run time, with a
hand-written model for the clock gates, whose statetable the Liberty reader
leaves out. Both chains hold an odd number of ``SDFHx1`` stages and no
inverter, so both invert. With ``scan_en`` and ``test_mode`` high and every
clock at 5.0 ns, each output stayed unknown until shift 7,803 and 2,519
exactly, and the next 64 bits came out inverted as shifted in.

.. code-block:: text

   chain scan_in[0] to scan_out[0]: 7803 flops, 0 known bits before shift 7803, 0 of 64 bits wrong after it
   chain scan_in[1] to scan_out[1]: 2519 flops, 0 known bits before shift 2519, 0 of 64 bits wrong after it
   SCAN PASS

The top's chains are shifted through its routed netlist with the slice
netlist linked in for each copy. The tracing through a slice instance was run
only on a small two-level netlist, where it passed.

Bad cases
---------

``make checks-bad`` ran each check on its own small case under
``tests/checks/cases`` and succeeded only because each check failed there.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad case
     - Failure seen
   * - Four-state
     - a slice whose ``cpl_req`` register is never reset
     - ``unknown: cpl_req`` from the first checked cycle
   * - Scan shift
     - four flops, the third with its scan enable tied low
     - 2 known bits before shift 4 and 35 of 64 bits wrong
   * - Flat timing
     - a block under a top, both against a 20 ps clock
     - setup slack -62.8 ps, hold -22.3 ps
   * - Targets
     - small slice and top layouts, logs and reports that miss every target
       (the top's IR drop alone is met, 1.9%, while the sum reaches 3.3%)
     - 11 of 12 lines failed

Not yet checked
---------------

The flat timing and the top's chains need the routed top and its sign-off
run. The IR-drop split needs a finished sign-off run of each level in its
default folder.

The flat timing was tried on one routed slice under a wrapper module, with the
netlist and SS parasitics of the slice's second sign-off run read under
``u_slice0`` and the slice's own functional constraints. It gave the sign-off
figures within 1 ps, which shows that the parasitics reach the copy by its
path and that the port budgets find their reference registers.

.. list-table::
   :header-rows: 1

   * - Functional mode, SS
     - Slice sign-off
     - Flat, one copy under a wrapper
   * - Worst setup slack
     - +22.5 ps
     - +21.8 ps
   * - Worst hold slack
     - +6.8 ps
     - +7.0 ps

Before the constraints were read after the parasitics, with the clock trees
marked as built, the port budgets stood against an ideal clock and the same
trial showed a hold slack of -181.7 ps at the request inputs. The trial took
50 s for one copy, so the whole top should take a few minutes a corner. Nets
that cross a slice edge carry parasitics from both SPEF files and are reported
as partly annotated. Only drivers with no parasitics at all fail the check.
