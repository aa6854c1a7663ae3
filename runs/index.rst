====
Runs
====

Each row is one run of the flow on committed files. Slack is setup slack at SS (0.63 V, 100 C) with 5% OCV, the
specification's uncertainty, scan flops and clock gates, read by OpenSTA with one corner loaded and the mode's SDC. Hold,
overflow and DRC are left blank until the stage that produces them has run.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS FUNC_212 (ps)
     - TNS FUNC_212 (ps)
     - WNS FUNC_106 (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - ec_line-place-0
     - ec_line
     - global placement, stopped
     - -148.9
     - not read
     - not read
     -
     -
     -
     - 4262.6 (synthesis)
     - :doc:`ec_line-place`
   * - ec_line-place-1
     - ec_line
     - detailed placement
     - -13.2
     - -362.9
     - +341.9
     -
     -
     -
     - 3863.8
     - :doc:`ec_line-place`
   * - ec_line-place-2
     - ec_line
     - detailed placement
     - -4.1
     - -4.1
     - +359.6
     -
     -
     -
     - 3305.8
     - :doc:`ec_line-place`
