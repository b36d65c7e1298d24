Runs
====

One row per flow run that decided something. Slack is the worst setup
slack at SS with ideal clocks and placement parasitics, hold the worst hold
slack at SS, both in ps. Area is standard-cell area without taps, in um2.
Overflow and DRC count are given once a run reaches global and detailed
routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area
     - Record
   * - place-1
     - 7fe0a96
     - placement and repair (11_repair)
     - +66.6
     - 0
     - +11.2
     - not run
     - not run
     - 42,560
     - 7,019
     - place-1.rst
   * - place-2
     - 7164823
     - placement and repair (11_repair)
     - +191.0
     - 0
     - +11.6
     - not run
     - not run
     - 42,448
     - 7,006
     - place-2.rst
