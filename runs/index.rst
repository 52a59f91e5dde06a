Runs
====

Each row is one run of the flow on the full design. Slack is at the slow corner (SS, 5% derate, the specification's uncertainties) with ideal clocks, since no run has reached clock tree synthesis yet. Area is standard cells plus macros. A record of each run that decided something follows the table.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - Core WNS (ps)
     - Core TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Synthesized cells
     - Area (um2)
   * - r01
     - first whole RTL, ``SECTION_TAGS`` = 8
     - power grid (placement stopped by the entry check)
     - not reached
     - not reached
     - not run
     - not run
     - not run
     - 137,204
     - 29,342
   * - r02
     - combine rebuilt, ``SECTION_TAGS`` = 4
     - detailed placement
     - -25.0
     - -337
     - not run
     - not run
     - not run
     - 116,676
     - 28,452

Records: ``r01-first-synthesis.rst``, ``r02-first-placement.rst``.
