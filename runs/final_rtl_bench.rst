Revision final: RTL and benches on the patched copy
===================================================

The RTL of revision ``final`` and its bench and model changes stand in ``eco/``
as patches on the frozen trees. The two patches were written separately from
the specification chapter, section Revision final, after its review (DR-18 to
DR-29): the RTL patch without the new bench cases, and the bench patch without
the RTL. They first met on 2c6c02c (``make final-rtl final-tb``, then the
targets below with ``THREADS=3``).

.. list-table:: Runs on the patched copy, 2c6c02c
   :header-rows: 1

   * - Run
     - Result
   * - ``make bench-slice-final``
     - 20 of 20 runs pass, among them ``randomizer_map``, ``key_registers``,
       ``key_write_order``, ``key_write_refused``, ``key_write_idle``,
       ``key_write_gap_move`` and ``key_restore``
   * - ``make bench-slice-hazards-final``
     - 7 of 7 pass, with ``unmapped_trigger``
   * - ``make bench-top-final``
     - 13 of 13 pass, with ``keys``; table-hit read latency 12 cycles to the
       outbound FIFO write (limit 13), write burst interval 4.00
   * - Slice workload in ``make bench-slice-final``
     - issue interval 2.33 cycles (limit 4.0)
   * - ``make check-randomizer``, ``make check-randomizer-bad``
     - the rounds' properties proved for widths 1 to 27; three planted wrong
       rounds caught
   * - ``make model-final``, ``make model-final-faults``
     - two-block size passes; 10 of 10 seeded faults caught; the three-block
       size had not finished after 15 minutes
   * - Synthesis of the patched slice (``tools/slice_synth.tcl``)
     - 28,353 cells against 26,156 for the frozen RTL the same day, 603 more
       flops, 54.7% utilization by the final revision's definition (limit 56%)

Before the rounds were added to its reference model, the unchanged ``base``
bench failed every run on the patched RTL, on media addresses, since keys of
zero are not the identity for regions of four blocks or more. The bench patch
in turn fails every new run on the frozen RTL, which has no randomizer, and
passes every ``base`` run there with its rounds set to the identity
(``make bench-final-on-base``).

Not run on revision ``final``: mutants, coverage, gate-level simulation,
equivalence, and every layout step, the ECO on the routed ``base`` slice and
its sign-off configuration included.
