Top power grid and bump feed
============================

The first whole sign-off of the top (top-signoff-1, layout of top-route-5) read a static drop of
13.2% on VDD and 13.5% on VSS against the specification's 2.0%, worst at the partitions' supply
pins::

   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 13.195 % (at most 2), 92.4 mV at u_part_se (182.484, 49.599)
           fail drop/VSS: 13.489 % (at most 2), 94.4 mV at u_part_sw ...

The block draws 288 mW, of which the four partitions take 240 mW (60 mW each), so about 410 mA
flows in each rail over a die of 240 um.

Causes
------

* pdngen keeps the core grid off a macro's whole bounding box on every layer where the macro has a
  pin or an obstruction. The partitions' boxes cover the notches, so the pocket's rows had M5
  straps only over the banks (the banks' own grid) and in the spine. The rows between the banks
  and the notch edges were fed along M2 from the spine, up to 45 um away.
* The partitions drew their current from M7 straps of 0.544 um every 10.8 um and M6 straps of
  0.288 um every 5.4 um, 5% of each layer for each net.
* The feed was 25 points a net, one 0.544 um square on one strap under each bump.

Trials
------

We judged the grid with the flow's own static analysis on the layout of top-route-5, with the
instance powers of top-signoff-1, before a full run. These figures come from that analysis, not
from sign-off, and read about a fifth lower than sign-off on the same grid.

=====  ==============================================================  ==========  ==========
Trial  Grid and feed                                                   VDD         VSS
=====  ==============================================================  ==========  ==========
g1     M6 and M7 0.544 um every 2.7 um, 16 um pads, 3 points a strap   11.2%       10.3%
e5     g1 with the core M5 straps drawn again over the pocket's rows   1.83%       3.24%
e6     M6 0.288 um every 1.35 um, 0.5 um from the partitions            1.78%       1.75%
=====  ==============================================================  ==========  ==========

In g1 the worst point was a row between a bank and the SE partition's edge, fed only along M2.
In e5 the narrow rows at the pocket's top and bottom edges had M5 straps, but no VSS M6 strap lay
wholly over them, so their straps were not joined upwards. With M6 every 1.35 um, and the pocket
straps allowed 0.5 um from the partitions, both nets reach every band.

Fix
---

* Each net holds a fifth of M6 and a quarter of M7: M6 straps of 0.288 um every 1.35 um and M7
  straps of 0.544 um every 2.16 um. The M6 straps cross every M5 supply pin of the partitions.
* After pdngen, the grid script draws the core grid's M5 pattern (0.12 um every 5.4 um) wherever
  no partition, bank or M5 shape stands, 1 um from the banks and 0.5 um from the partitions, and
  off the partitions' M5 signal pins, with the same via stacks as pdngen down to the rails and up
  to M6. Each stack gets pdngen's fill rectangle on M3 and M4, because the first layout without it
  had 216 rectangle-only markers on M3 at the new stacks.
* The feed points stand for bumps of each net every 48 um, the VSS array offset by half a pitch,
  with a 16 um landing pad on every M7 strap of its net beneath it, nine points 2 um apart along
  each strap. ``scripts/bump_sources.py`` writes them from the grid script, and ``make
  check-sources`` compares them with the final DEF's supply pins (``make check-sources-fails``
  moves the straps by a quarter pitch and must fail).

Results
-------

All figures below are sign-off's, with the block's 288 mW from the workload run. The M7 pitch was
settled on layouts of the same flow, each measured by a sign-off run of the power and IR checks
alone.

================  ============  ============  ===============  =============  ============
Layout            M7 pitch      Feed points   Drop VDD / VSS   Top SLVT       Setup (flow)
================  ============  ============  ===============  =============  ============
top-route-5       10.8 um       1 a bump      13.2% / 13.5%    15.4%          +31.5 ps
top-route-6       2.7 um        3 a strap     2.105% / 2.17%   23.6%          +19.3 ps
top-route-6       2.7 um        9 a strap     1.92% / 2.02%    23.6%          +19.3 ps
trial, M7 1.8     1.8 um        9 a strap     1.59% / 1.64%    25.0% (fails)  +19.7 ps
top-route-7       2.16 um       9 a strap     1.78% / 1.85%    22.8%          +46.4 ps
================  ============  ============  ===============  =============  ============

The drop at the partitions' pins falls steadily with the M7 pitch, while the flow's own analysis
had shown little change, so sign-off was run on each layout. At 1.8 um the top's SLVT share reached
25.04%, just over the specification's 25%, so 2.16 um is kept. With the feed at every M7 strap
(sign-off's default) the same grid reads about 1%, so roughly half the drop lies between the pads
and the partitions. Two runs of the power and IR checks alone, made without the partition's own
sign-off report at hand, counted the block at 48 mW and read about 1%; they are not used.

The denser grid costs routing: on top-route-6 the top's wire grew from 228 to 265 mm and the router
took five rounds to clear its markers. Top-route-7 routes 244 mm with no marker left.

Not checked
-----------

* Current density: the kit gives no limits, and sign-off does not judge it.
* The bump pitch and pad size are assumptions of this project, not figures from a package.
