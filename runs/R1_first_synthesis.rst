R1: first synthesis and the sizing parameter
============================================

We synthesized the slice at each accepted value of ``SAMPLES_PER_CYCLE`` with
the flow's settings (WC corner, LVT, RVT and SLVT, ``DFFHQx4`` kept out), and
the top once, with the slices as hardened macros.

.. list-table::
   :header-rows: 1

   * - level
     - ``SAMPLES_PER_CYCLE``
     - cells
     - note
   * - slice
     - 2
     - 11,689
     - scratch copy with the parameter changed
   * - slice
     - 4
     - 14,065
     - scratch copy with the parameter changed
   * - slice
     - 8
     - 24,415
     - committed value, 4,504.8 um2 with the macros
   * - top
     - (8)
     - 42,278
     - own cells, slices as macros

The estimate is 22,000 placed cells a slice. At 8 the slice is 11% over it
and at 4 about 35% under, so we set 8. That also lets one slot reach 8
samples a cycle and needed two result outputs per slice and 16 result
credits, which the interface now states.

The top came out at 2.6 times its estimate of 16,000. Its storage alone is
about 8,600 flops. The first RTL used 256 counters of 8 bits, which mapped to
about 15,900 cells by themselves, and was replaced by per-tag block records
(8,300 cells) before this run. We did not cut function to reach the
estimate. The plan now takes the measured sizes as the planned ones. Both
levels stay below the size ceiling of the specification's limits (1.5 times
44,000 and 32,000 cells).

Not checked here: the size report at placement, which R3 gives.
