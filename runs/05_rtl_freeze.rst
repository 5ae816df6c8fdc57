RTL freeze
==========

The RTL is frozen at commit 3fea47f. Its last change kept the engine active while results read from
a buffer still wait on m_res, so that STATUS busy falls only when the last result has been accepted
(second-review case S3). From here on an RTL change needs a reason from a report, a review or a
failing test, and CI checks coverage with every landing.

The outline follows from the synthesized netlist with scan flops at the starting utilization of 46%
and an aspect ratio of 1.4:1 (flow/floorplan.tcl, build of the frozen RTL):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells, macros included
     - 53,242
   * - Standard-cell area with scan flops
     - 7,956.5 um2
   * - Macro area (ten fakeram7_256x32)
     - 3,511.2 um2
   * - Core
     - 187.488 x 132.840 um (24,905.9 um2)
   * - Die
     - 191.808 x 137.160 um (aspect 1.398)
   * - Utilization at floorplan
     - 46.04%

The die is the nearest on the row and track grid to 46%, which is why the aspect ratio is 1.398 and
not exactly 1.4. Coverage on the frozen RTL is 99.7% of lines and 99.3% of branches (signoff
coverage run at commit 6f39508).
