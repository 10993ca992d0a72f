First synthesis at full size
============================

Both levels were synthesized at the slow corner with the graded Liberty, from the RTL as it stood after its first complete version (flow at 85f6ef6, partition at 07f522c, solver at 82df965, the top's units at 58b93b7). The partition was synthesized alone and the top with ``nsb_beam`` as a black box.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - registers
     - cell area besides SRAMs
     - plan
     - locked limit, and 1.5 times for the netlist
   * - ``nsb_beam``
     - 61,271
     - 8,127
     - 0.909 mm2
     - 27,000
     - 54,000 (81,000)
   * - ``nsb_top``
     - 74,857
     - 11,358
     - 1.15 mm2
     - 20,000
     - 40,000 (60,000)

The synthesis estimate missed the clock at the top by 0.78 ns, on a path from the solver's step counter into the divider.

Diagnosis
---------

Both levels are more than twice the plan's estimate. In the partition, flops took 36% of the area: the forward-difference state and the next segment's words in the interpolator, the rotators' pipelines, the weight FIFO and the lane products. At the top, the solver alone gave about 40,000 cells (a 30-bit CORDIC, a register file of per-beam vectors with 32-to-1 read multiplexers, four multipliers and 64-bit rounding and saturation arithmetic), the output FIFO about 10,000 and the register file about 4,700. The top's 11,000 core flops also exceed four scan chains of 1,500.

At 66% utilization these sizes give a die of about 9 mm2, against the specification's 7 mm2.

Fix
---

The partition was cut in two rounds: the weight FIFO replaced by the rotators' last stages, one-clock lane products, narrower period registers and a fit that reads the store's own read register. The solver was given to a restructuring for area. The top's core chains were doubled to eight, with 41 scan ports.
