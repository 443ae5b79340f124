Top power grid
==============

Run F2's whole sign-off run failed the static drop of the top against its share of
1.5%, and the drop summed through a partition missed the specification's 3% (4.25% on
VDD through a bank, 3.52% through the ring partition):

.. code-block:: text

   fail drop/VDD: 2.1393 % (at most 1.5), 15 mV at u_bank0 (65.354, 99.557)
   fail drop/VSS: 2.3811 % (at most 1.5), 16.7 mV at u_bank1 (183.735, 97.713)

Cause
-----

Both worst points are partition instances, read at their centers. Sign-off's solver
joins a hardened partition to the grid at the midpoint of each of its M6 supply pins
(``write_pg_spice`` on the same database ties every pin's midpoint to the instance's
node through 1 mOhm) and draws the partition's whole current there. A bank takes
45.5 mW, 65 mA, or 1.8 mA on each of its 36 pin rows of each net. With one M7 pair every
10.8 um, that current ran up to 5.4 um along a 0.288 um M6 pin and then up to 21.6 um
along the ten 0.544 um M7 straps over the bank to the chip's feeds, which are 43.2 um
apart. The banks, which draw the most, were the worst, and the ring partition dropped
1.50% and 1.75%.

Two trial analyses of ``u_bank0`` alone on run F2's database (OpenROAD's
``analyze_power_grid`` with the kit's resistances) split the drop. Fed as sign-off feeds
it, the bank dropped 2.14% on VDD. Fed on each M7 strap every 5.4 um along it, which
takes away the run along M7, it still dropped 1.12%. About half the drop lay in the M7
straps and half in the run along the M6 pins and in the V6 cuts under them.

Fix
---

M7 over the partitions carries no signal: every partition pin is on its north edge or on
the upper part of a side, and none of run F2's 674 routed M7 segments lies where the new
straps stand. ``flow/manta_dre/pdn.tcl`` therefore adds five pairs to each 10.8 um over
the partitions, a pair every 1.8 um on the die's lattice. The run along a pin to its
midpoint is then at most 0.9 um, and a bank's current is shared by 61 straps of each net
instead of ten. The strip keeps one pair every 10.8 um, so 88% of its M7 tracks stay
free for the buses and for the clock spine along its south edge. The partitions' straps
are built by a second pass of ``pdngen`` as one macro grid per partition instance, each
with its V6 arrays at a cut pitch of 0.34 by 0.08 um. In a single pass the macro grids'
M7 straps cut the top grid's M7 straps over each partition, and the partitions' straps
were then joined to the strip only through the partitions' pins. After the second pass
the new straps join the top's M7 block pins, because the chip reaches the block at its
pins alone. ``scripts/power_sources.py`` gives the new feed points, and the ``[power]``
tables of the three sign-off configurations were written again from it.

The pitch was chosen from trial grids on run F2's database, each built by a variant of the
script, on the database with its supply wires and pins taken out:

.. list-table::
   :header-rows: 1

   * - M7 over the partitions
     - Chip's M8
     - VDD
     - VSS
     - Analysis
   * - a pair every 10.8 um (run F2)
     - every 43.2 um
     - 2.14%
     - 2.38%
     - sign-off, whole run
   * - a pair every 2.7 um
     - every 43.2 um
     - 1.17%
     - 1.06%
     - trial
   * - a pair every 1.8 um
     - every 43.2 um
     - 1.00%
     - 0.88%
     - trial
   * - a pair every 1.35 um
     - every 43.2 um
     - 0.89%
     - 0.76%
     - trial
   * - a pair every 2.7 um
     - every 21.6 um
     - 0.72%
     - 0.80%
     - trial
   * - a pair every 1.8 um (run G1)
     - every 43.2 um
     - 0.754%
     - 0.876%
     - sign-off, ``--only ir``

The trial analyses used run F2's instance power and sign-off's sheet resistances. On
the grid of run G1 their VSS figure equals sign-off's, and their VDD figure is 0.25% high,
because their feed boxes at y = 54.0 and 140.4 um did not land on the straps' nodes as
sign-off's do. A pair every 1.8 um keeps 0.6% of the top's 1.5% in hand and leaves a
0.6 um gap between pairs. The chip's M8 pitch of run F2 was kept, since the top meets its
share with it.

Run G1
------

Run G1 is run F2's final database with the new grid, judged by sign-off's IR check
alone (``signoff run`` with ``--only ir``, 1,018 s at two cores), and the partitions'
own IR checks with the new feed points, on the bank of run L4 (1,061 s) and the ring
partition of run L3 (719 s). The top's check was run again on a database built by the
final script, which also makes the new straps block pins, and gave the same figures
(1,115 s). The power is that of the workload on each database, with
each partition at its own whole run's power (bank 45.5 mW, ring partition 34.5 mW).

.. code-block:: text

   pass drop/VDD: 0.75429 % (at most 1.5), 5.28 mV at u_bank2 (372.506, 99.557)
   pass drop/VSS: 0.87614 % (at most 1.5), 6.13 mV at u_bank0 (65.367, 97.713)
   note: static, with ideal supplies: VDD at the 1456 points of power.sources; VSS at the 1226 points of power.sources

   pass  targets/ir/dre_bank/VDD: 1.181% (at most 3), 0.426% in dre_bank and 0.754% in manta_dre
   pass  targets/ir/dre_bank/VSS: 1.282% (at most 3), 0.406% in dre_bank and 0.876% in manta_dre
   pass  targets/ir/dre_ring/VDD: 1.696% (at most 3), 0.941% in dre_ring and 0.754% in manta_dre
   pass  targets/ir/dre_ring/VSS: 1.743% (at most 3), 0.867% in dre_ring and 0.876% in manta_dre

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After (run G1)
   * - top, VDD
     - 2.14% at ``u_bank0`` (run F2)
     - 0.754% at ``u_bank2``
   * - top, VSS
     - 2.38% at ``u_bank1`` (run F2)
     - 0.876% at ``u_bank0``
   * - top's own cells, VDD and VSS
     - 0.70% and 0.52% (run F2)
     - 0.64% and 0.45%
   * - bank, VDD and VSS
     - 0.95% and 0.87% (run L4)
     - 0.43% and 0.41% (run L4 database)
   * - ring partition, VDD and VSS
     - 1.38% and 1.18% (run L3)
     - 0.94% and 0.87% (run L3 database)
   * - sum through a bank, VDD and VSS
     - 3.09% and 3.25% (runs L4 and F2)
     - 1.18% and 1.28%
   * - sum through the ring partition, VDD and VSS
     - 3.52% and 3.56% (runs L3 and F2)
     - 1.70% and 1.74%
   * - V6 arrays on VDD
     - 2,284
     - 10,605
   * - feed points of the top, VDD and VSS
     - 306 and 306
     - 1,456 and 1,226

The flow's own floorplan stage ran the new script on a fresh synthesis of the top
(``make manta_dre-floorplan`` at two cores, 263 s, of which 73 s in the grid step)
without an error. There, as on run G1's database, each of the five partitions' 184 VDD
and 180 VSS pin shapes on M6 is reached by V6 arrays, 10,057 on VDD and 10,008 on VSS,
and all 283 M7 straps of each net are block pins.

On run G1's database, as built by the final script, sign-off's grid, macros and routing
checks pass (``--only grid,macros,routing``, 1,303 s): each supply net is in one piece,
every partition supply pin reaches the grid, and the router's checker finds no marker,
short or open with the new straps among run F2's wires.

.. code-block:: text

   PASS  grid         7 of 7 items passed, 117 s
   PASS  macros       11 of 11 items passed, 1122 s
   PASS  routing      6 of 6 items passed, 1299 s

Not checked
-----------

Run G1's database was not routed again, and its signal wires are run F2's. The kit's
DRC deck and LVS have not seen the new straps and their V6 arrays, and the deck's V6
spacing rule is stricter than the technology LEF's that the router's checker applies.
The partitions' feed points fall on ``u_bank0`` and ``u_ring`` only, and the other
banks see the lattice at other offsets. The SRAM views are typical only, so every
figure here is an estimate.
