Top level: spreading the center logic and widening the column
===============================================================

The first pass of the top (``runs/r05_top_first_pass.rst``) ended its global route with about
90,800 overflows around the center column and was never detail-routed. These runs found three
causes, one after the other, and were judged at placement and global route.

Crowded center region
---------------------

The center region was sized at 25% density (756 um tall) and placed at a density of 0.5, so the
crossbar and scheduler filled about half of it. The congestion report put the overflow between
y = 1,000 and 1,800 um, half of it in the column and half over the controllers, where the top has
no track at all. Both regions are now sized at 15% and placed at 0.3. The routability mode was
tried as well, but its cell inflation (+51%) took the regions past 0.3, and it is off.

Legalising inside the fences
----------------------------

With the spread placement, setup at ss read -36.7 ns before repair, and the legaliser's own lines
showed why::

    average displacement      144.2 u
    max displacement          759.3 u
    delta HPWL                   49 %

The legaliser packs the members of an exclusive region in its own way, away from their global
places. Legalising the same database with the regions removed moved every cell 1.3 um on average
with no change in wirelength, so the regions are now released right after global placement. The
first repair also read no parasitics (``EST-0027``, wire load models): it found 7 slew violations
and left 11,770 pins over the limit. It now runs after ``estimate_parasitics -placement``.

Column width
------------

At 600 um the spread placement still overflowed by 50,805 at global route::

    met2            454344        282272           62.13%             2 / 10 / 32771
    met4            247471        120699           48.77%             1 /  7 / 7577
    Total          1424981        621511           43.62%            14 / 23 / 50805

The overflow lay between y = 1,000 and 1,700 um, where the four port buses (about 600 nets) run
north past the south controllers' pin groups (about 1,100 more nets). At 760 um it still
overflowed by 35,286 with the stock share of met2 held back (0.2), and by 8,080 with the vertical
layers' tracks all given to the global router (met2 0.05, met4 0). At 1,000 um, after 30 rounds,
68 overflows were left in one spot near the die center::

    met2            884576        339142           38.34%             0 /  2 / 71
    met4            475165         96437           20.30%             0 /  1 / 66
    Total          2868577        668291           23.30%             1 /  5 / 68

The die is 2691.0 x 3413.6 um now. The incremental router that repair and antenna repair use
refuses a design with overflow left (``GRT-0232``, after ten minutes of repair), so the repaired
design is routed again whole, and the clock trees carry no non-default rule, which the global
router otherwise drops net by net in repeated rounds.

.. list-table::
   :header-rows: 1

   * - run
     - column
     - regions, placement density
     - setup WNS at ss before / after placement repair
     - global route overflow
   * - r05
     - 600 um
     - 25%, 0.5, legalised in the fences
     - -10.8 / -0.111 ns
     - about 90,800
   * - r07a
     - 600 um
     - 15%, 0.3 and routability mode, in the fences
     - -36.7 / not finished
     - not run
   * - r07b
     - 600 um
     - 15%, 0.3, released before legalising
     - -7.28 / +0.339 ns
     - 50,805
   * - r07c
     - 760 um
     - 15%, 0.3, released before legalising
     - -6.92 / +0.087 ns
     - 35,286; 8,080 with the vertical layers opened
   * - r07d
     - 1,000 um
     - 15%, 0.3, released before legalising
     - -6.34 / +0.252 ns
     - 68, 60 after repair

Repair and detailed route
-------------------------

Repairing at global route and routing the whole design again took 25 minutes and left setup at
-1.15 ns at ss, and antenna repair then inserted 8,373 diodes and was still rerouting after 45
minutes, so it was stopped. Global routing now ends without repair, at setup -0.185 ns (ss) and
hold -0.281 ns (ff), and antennas are left to the round after detailed routing. The detailed route
of that database ended its first pass with 64,262 markers and its second with 53,642; it was
stopped there, at about 20 minutes a pass, and the top has no detailed route yet. The congested
spot near the die center and the top's long buses are the next work, along with an ECO stage like
the controller's for the top's timing.

All figures rest on the controller's timing views from its clock-tree database and on the
macros' typical-only views, so they are estimates.
