Runs
====

Each flow run that decided something, newest last. Timing is setup at SS
with 5% OCV and the specification's uncertainty, on core_clk in mode
func, with placement parasitics and ideal clocks. Routing has not been
run yet, so overflow and DRC columns are empty. Areas are standard-cell
area without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL, SLOTS
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cells, area (um2)
     - Record
   * - trial synthesis
     - 3b561f1, 3 / 4 / 5
     - synthesis
     -
     -
     -
     -
     -
     - 127,217 / 139,450 / 153,769
     - trial_synthesis.rst
   * - flat
     - 3b561f1, 4
     - detailed placement
     - -1.329
     - -2031.5
     - not judged
     - not run
     - not run
     - 139,558, 16,807
     - placement.rst
   * - s3base
     - 48b8626 plus merge fix, 3
     - placement repair (legalization failed on the keep-out)
     - -1.046
     - -1446.1
     - not judged
     - not run
     - not run
     - 128,609, 15,700
     - placement.rst
   * - wrapped (invalid: 15,495 registers unclocked)
     - same RTL, 3, wrapped operators
     - detailed placement
     - -0.108
     - -39.7
     - not judged
     - not run
     - not run
     - 121,883, 15,300
     - placement.rst
   * - base (the landing's CI flow)
     - 541fc07, 3
     - detailed placement, checks
     - -0.626
     - -688.1
     - not judged
     - not run
     - not run
     - 133,523, 16,159
     - placement.rst
