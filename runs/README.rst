====
Runs
====

Every run below was made from the commit named in its row, with the flow's
thread count pinned at 4. Setup figures are at the slow corner (SS, 0.63 V,
100 C) with 5% OCV derates, 30 ps setup uncertainty and ideal clocks, since no
level has a clock tree yet. Hold is at the fast corner. Overflow is the global
router's total on a trial route of the placed database, where one was made.
No run has reached detailed routing, so there is no DRC count. Area is
standard-cell area without fill, taps included. Figures that rest on the
SRAM's typical-only Liberty (every bank-group path through a macro) are
estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Commit
     - Record
RUNS_TABLE

Records
=======

.. toctree::
   :maxdepth: 1

RECORDS_LIST
