Placement of the complete RTL
=============================

The RTL of every unit complete, the flow of commit `ccd6cf8` (global placement legalized before the checks, repair and timing repair after it), 6 threads.

::

   worst setup slack at ss 0.1 ps, total 0.0 ps
   worst hold slack at ff 10.2 ps, total 0.0 ps
   placed cells 41177, 6190.5 um2, taps 156.5 um2, macros 17460.2 um2
   utilization 55.8% of the core less macros and halos, 76.0% of the core with taps and macros

.. list-table::
   :header-rows: 1

   * - Region
     - From (um)
     - To (um)
     - Cells (um2)
     - Rows (um2)
     - Density
   * - C0
     - 1.08
     - 6.10
     - 446.6
     - 697.6
     - 64.0%
   * - C1
     - 43.54
     - 57.67
     - 1164.2
     - 1964.1
     - 59.3%
   * - C2
     - 95.11
     - 103.35
     - 697.5
     - 1145.3
     - 60.9%
   * - C3
     - 140.79
     - 168.26
     - 2126.6
     - 3829.5
     - 55.5%
   * - C4
     - 205.70
     - 224.96
     - 1361.9
     - 2690.7
     - 50.6%

The rows between the tiers of columns 1 to 4 are 48 to 60% full. The flow's utilization divides by the area of the rows. `make check-floorplan`, which divides by the core less the macros and their halos as the plan defines it, reads 55.5% on this database.

The worst setup endpoints are the ALU results (`header_s8`, +0.1 to +4.7 ps), the predicate (`apply_s6`, +3.6 ps) and the action crossbar (`operand_s7`, +4.4 ps). They are the stages that the plan named as tightest. Setup is met at placement with no margin, so the clock tree, whose insertion delay and skew come next, decides whether these paths need RTL work.

Checks on this run's globally placed database (`build/flow/3_1_global.odb`):

* `signoff run --early`: PARTIAL, with lock, placement (taps), exceptions, constrained and sdc passing in all three modes. Its note that the multicycle paths and the shift false paths need the project's own proof is answered by the write engine's assertions and by `make prove-shift`.
* `make check-floorplan`: PASS (aspect 1.60, utilization within the bounds, keep-outs, pin sides, macro orientations, grid layers, scan flops on `scan_en`), and `make check-floorplan-faults` fails as it must on a rotated macro and a header pin moved north.

Not run on this database: clock tree, routing, extraction and everything in sign-off beyond the early checks.
