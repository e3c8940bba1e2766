Floorplan, clock tree and routing trials
========================================

Trials on the RTL of `2ed94c6`, at 7 threads, that decided the floorplan, the clock tree settings and the global route adjustments of the next full run. Each trial started from the flow of commit `d27827d` or from an edit of it named below. None of them went on to GDS.

Floorplan
---------

Both outlines were sized for 55% with the new allowance of 19% for buffers (core 227.77 x 142.29 um, die 33,214 um2), with one padding site east of each cell, and placed side by side. The only difference was the tier of columns 2 and 4. From the placement congestion estimate, with no layer adjustment::

   alternating tiers   Total wirelength: 720174 um, vias 439982, M5 demand 155534, M7 demand 39666
   aligned tiers       Total wirelength: 650933 um, vias 425209, M5 demand 104004, M7 demand 15312

.. list-table::
   :header-rows: 1

   * - Placement
     - Alternating tiers
     - Aligned tiers
   * - Setup at SS, hold at FF
     - +0.3 ps, +2.1 ps
     - +0.1 ps, +2.0 ps
   * - Placed cells, area
     - 43,364, 6,235.6 um2
     - 42,715, 6,155.2 um2
   * - C0, C1, C2, C3, C4 density
     - 52.4, 54.9, 61.3, 49.3, 47.9%
     - 53.0, 50.1, 62.2, 48.8, 48.7%

With aligned tiers the header crosses every column in the rows between the tiers, so the wire over the macros on M5 and M7 fell by a third and more. The aligned floorplan became the plan (design review finding 26), after one review of the change, whose findings are rows 27 and 28.

Clock tree and hold
-------------------

The tree stage now repairs hold with no margin, and placement no longer repairs hold with ideal clocks. Global route repairs hold with its 5 ps margin. In the first trial (r07a), hold repair in the tree stage still inserted 2,357 buffers and global route 2,021 more. Reading the clock arrivals of each clock gate's group of registers showed why: the group means lay within 10 ps of each other at FF, but the registers inside a group spread by up to 57 ps, because a gate's registers stretch over two or three channels (S5 registers from x = 6 um to x = 102 um) and the tree builder's branches differ by their wires.

.. list-table::
   :header-rows: 1

   * - Tree stage, SS
     - r07a
     - r07b, leaves balanced
     - platform clock wire estimate
   * - `clk` mean, skew
     - 366.6 ps, 99.8 ps
     - 379.4 ps, 75.1 ps
     - 448.7 ps, 89.3 ps
   * - `clk` skew at FF
     - 83.4 ps
     - 69.9 ps
     - 100.7 ps
   * - Hold buffers inserted by the stage
     - 2,357
     - 2,312
     - 6,114 cells added in all
   * - Hold buffers in the database, by what they drive
     - 1,420: 698 port input buffers, 545 header pipeline D, 129 scan inputs, 48 other D
     - 1,238: 643 header pipeline D, 450 port input buffers, 126 scan inputs, 19 other D
     -

The second trial (r07b) brings each leaf buffer that is more than 8 ps early against its group's mean closer with a BUFx4 in front. It took the skew from 99.8 to 75.1 ps in the stage's own estimate, but the hold buffers hardly changed. The stage estimates clock wires with M5's resistance. In r07a, global route's parasitics put the same group means 5 to 30 ps later than the stage's estimate and their spreads about twice as wide (the S5 registers at 226 to 330 ps at FF against 202 to 248 ps). The platform's clock wire estimate, tried next, built a deeper tree with more skew and failed the stage's own port check, so the stage keeps M5 (design review finding 34). A header link with no logic between its registers has about 30 ps of clock-to-output at FF against 8 ps of uncertainty, the hold time and the derate on the unshared part of the tree, so any such link whose capture comes later than its launch takes a buffer. Which share of the links that is was not measured.

Global route
------------

Adjustments of 0.45 on M2, 0.30 on M3, 0.10 on M4 and 0.05 above left no overflow::

   M2   288579   152163   52.73%   0 / 0 / 0
   M3   496028   249053   50.21%   0 / 0 / 0
   M4   470306   176271   37.48%   0 / 0 / 0
   M6   696681   304632   43.73%   0 / 0 / 0

In r07a, setup repair reached +0.1 ps from -195.5 ps, and hold repair then put two buffers on the core reset synchronizer's output, which feeds every clock gate's enable, and left setup at -54.6 ps on those enables (design review finding 35). In r07b setup was met and hold missed by 15.0 ps at one late ring port register, which had lost the port balancing of the tree stage (finding 37).

Detailed route calibration
--------------------------

The r07a global route was detailed-routed alone, at 7 threads beside two other runs::

   [INFO DRT-0199]   Number of violations = 26281.     (iteration 0)
   [INFO DRT-0199]   Number of violations = 8129.      (iteration 1)
   [INFO DRT-0199]   Number of violations = 618.
   [INFO DRT-0199]   Number of violations = 76.
   [INFO DRT-0199]   Number of violations = 27.
   [INFO DRT-0199]   Number of violations = 14.        (iteration 5, then stopped)

After iteration 1, by type and layer::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    211      0    196      0     45      0     12      0
   EOL                  0    495      0    197      0    171      0     43      0      6      0      0
   Metal Spacing       19    159      0    750      0    172      0     45      0      9      0      0
   Recheck              1    207      0    145      0     18      0      0      0      0      0      0
   Short                0    477     24    297      3    314      5     74      1     14      1      1
   eolKeepOut           0   2220      0    626      0    916      0    234      0     21      0      0

Iteration 0 took 28 minutes beside two other runs. Run r06 had 52,788 violations after iteration 0 and about 30,000 after iteration 1. With the aligned tiers, the 55% outline, the padding and the new adjustments, the router came down to 14 violations in six iterations, and was stopped there because the next full run (r08) was already under way on the same settings. These adjustments are kept as the calibrated ones: no overflow at global route now predicts a route that converges.
