Oloron-VEQ runs
===============

Every run is at the slow corner (1.08 V, 125 C) in functional mode, with 5% derates, 0.22 ns setup uncertainty,
ideal clocks and placement parasitics, one corner loaded. Hold, overflow and DRC need routing and were not measured.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Logic cells
     - Record
   * - r01
     - ea4583d and an uncommitted nine-stage datapath
     - detailed placement, no timing repair
     - -1.85
     - -271
     - not run
     - not run
     - not run
     - 42,641
     - r01_place_9_stages.rst
   * - r02
     - aa9aeba
     - placement with setup repair
     - -0.24
     - -27.6
     - not run
     - not run
     - not run
     - 44,235
     - r02_place_11_stages.rst
