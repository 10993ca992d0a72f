Runs
====

Each row is a run that decided something. Slacks are at the slow corner with the grade, before the clock tree unless the stage says otherwise. The records beside this file give the reports and the decisions.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (mm2)
     - record
   * - first synthesis
     - ``nsb_beam``
     - synthesis
     -
     -
     -
     -
     -
     - 0.909
     - :doc:`2026-12-22-first-synthesis`
   * - first synthesis
     - ``nsb_top``
     - synthesis
     - -0.78 (estimate)
     -
     -
     -
     -
     - 1.15
     - :doc:`2026-12-22-first-synthesis`
   * - 4630cd4
     - ``nsb_beam``
     - global route
     - +0.087
     - 0
     - not run
     - 0
     - not run
     - 0.82
     - :doc:`2026-12-22-first-placement`
   * - 4630cd4
     - ``nsb_top``
     - global route
     - -0.019
     - -0.019
     - not run
     - 14
     - not run
     -
     - :doc:`2026-12-22-first-placement`
   * - 2be51ea
     - ``nsb_beam``
     - global route
     - +0.087
     - 0
     - not run
     - 0
     - not run
     - 0.82
     - :doc:`2026-12-22-first-placement`
   * - 2be51ea
     - ``nsb_top``
     - global route
     - -0.021
     - -0.023
     - not run
     - 28
     - not run
     -
     - :doc:`2026-12-22-first-placement`
