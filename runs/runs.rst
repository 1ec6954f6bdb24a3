Runs
====

One row for each run of the layout flow that decided something. Slack figures are at the slow corner (setup) and the fast corner (hold) unless the record says otherwise, in ns. Each run has a record beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow (tracks)
     - DRC
     - Cells
     - Cell area (um2)
     - Record
   * - Middle row, old spacing, seed 1
     - global route
     - +0.32
     - 0
     - -0.68 (ideal clocks)
     - 3,957
     - not run
     - 42,329
     - 595,914
     - placement_middle_row
   * - Middle row, equal split, seed 1
     - global route
     - +0.84
     - 0
     - -0.70 (ideal clocks)
     - 380
     - not run
     - 42,329
     - 595,914
     - placement_middle_row
