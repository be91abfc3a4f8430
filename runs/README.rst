Runs
====

Each row is one run that decided something. Synthesis rows give the
synthesized netlist's figures, layout rows the figures of the stage reached.
WNS and TNS are setup slack at the slow corner against the A0 period of
740.7 ps unless the row says otherwise. A dash means that the stage did not
give the figure. The records below the table give cause and fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - synth-lanes4
     - 2235935
     - synthesis
     - -596 (estimate)
     - -2,762 (estimate)
     - -
     - -
     - -
     - 252,781
     - 35,311
   * - synth-lanes1
     - 2235935 with LANES = 1
     - synthesis
     - -217 (estimate)
     - -
     - -
     - -
     - -
     - 119,570
     - 16,815

Records
-------

.. toctree::

   first_synthesis
