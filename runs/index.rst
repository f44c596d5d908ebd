Runs
====

Each row is a run that decided something. Figures come from the run's own reports, at the slow corner (setup) and the fast corner (hold) unless a record says otherwise. A dash means the stage was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - :doc:`001 <001_first_synthesis>`
     - 02ade1b
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 1,404,865
