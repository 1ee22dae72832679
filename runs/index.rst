Runs
====

Each run that decided something has a record beside this page.
Slack is at SS (0.63 V, 100 C) with 5% OCV, 10% on the SRAMs, 35 ps setup and 8 ps hold uncertainty, and ideal clocks, since no level has a clock tree yet.
Overflow is the global router's congestion estimate taken on the placed database; no level is routed, so no DRC count exists yet.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - S1
     - ``zrb_slice``
     - work tree of 20:59, RBQ_DEPTH 16
     - placement
     - -565
     - -1,034
     - +18.7
     - not measured
     - not routed
     - die 167.1 x 145.5 um, 52,780 cells
   * - S2
     - ``zrb_slice``
     - work tree of 22:55, RBQ_DEPTH 16
     - placement
     - -61.6
     - -3.7
     - +21.0
     - 519 (H 7, V 8 on the worst edge)
     - not routed
     - die 163.9 x 142.0 um, 58,951 placed cells
   * - S3
     - ``zrb_slice``
     - commit a630950, RBQ_DEPTH 8, clean checkout through CI
     - placement
     - -39.8
     - -3.9
     - +19.8
     - not measured
     - not routed
     - die 162.1 x 140.1 um, 45,826 cells synthesized, 56,006 placed
   * - T1
     - ``zrb_top``
     - work tree of 22:30, placeholder slice views
     - placement
     - -50 (top logic)
     - not recorded
     - not recorded
     - not measured
     - not routed
     - die 734.4 x 367.2 um
   * - T2
     - ``zrb_top``
     - work tree of 22:40, views of slice S1
     - placement
     - -421 (into slice pins); -83 inside the top
     - -123
     - +20.7
     - not measured
     - not routed
     - die 734.4 x 367.2 um
   * - T3
     - ``zrb_top``
     - commit a630950, views of slice S3, clean checkout through CI
     - placement
     - -3,242 (view fault, not a timing result)
     - -13,754
     - -2,884 (same fault)
     - not measured
     - not routed
     - die 717.1 x 358.6 um, 30,554 placed cells
   * - B1
     - bench
     - commit de9c1a6 less two slice fixes
     - RTL simulation
     - 1 of 9 runs passed
     -
     -
     -
     -
     -
   * - B2
     - bench
     - commit 4c01d25
     - RTL simulation
     - 10 of 10 runs pass
     -
     -
     -
     -
     -

Records: :doc:`slice_placement`, :doc:`top_placement`, :doc:`bench`.
