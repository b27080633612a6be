Top clock tree
==============

The specification (Clock tree) has the clock enter at the north edge, run down the spine to a root
at the pocket centre, and feed the four partition clock pins at the notch corners and the top's
own registers, with 100 ps of skew across the whole main domain. That domain includes the
partitions' registers, which the top sees only through each partition's clock pin and the clock
tree latency that its timing view gives.

Tree
----

* Trunk. A BUFx24 root is placed at the die centre, and BUFx12f trunk buffers every 40 um up the
  spine to the clock pin, so that the port's driver never sees the whole spine.
* Registers. The tree builder builds the register tree below the root with a skew aim of 40 ps,
  with clock wires estimated on M5. ``reg_clk`` gets its own small tree.
* Macros. The partitions and the eight banks are taken off the clock before the tree is built,
  because the tree builder gives them a macro tree of their own that it does not balance against
  the registers. A branch buffer beside the root, on the trunk net, feeds them instead. Each macro
  gets a buffer of its own (BUFx24 for a partition, BUFx12f for a bank) halfway between its clock
  pin and the centre, on the trunk or branch net that brings its registers (pin arrival plus the
  view's clock tree latency) nearest to the middle of the top's register arrivals, and delay
  buffers in front of it while it is still early. Hung directly on the register tree, the banks'
  25 fF clock pins had slowed the leaves they joined by up to 90 ps.
* Register delay. Where even the earliest branch brings a partition's registers in more than
  25 ps after the top's, buffers go in ahead of the root until the register tree waits for them,
  and a stage that overshoots by more than the lag it closes is taken out again.
* Repair. The constraints are read again with the tree built, so that port budgets count from the
  registers' mean arrival. Setup and hold are then repaired at the slow and fast corners together,
  hold with a margin of 10 ps, and hold once more on the shift constraints, where the scan inputs
  carry the data.

Partition views
---------------

The first tree (top-cts-1) was built against the partition's views written from its placed layout
with ideal clocks. That view gives the clock pin 587 fF (every register clock pin of the
partition) and no clock tree latency, so no buffer could drive the pin in step with the registers::

   macro clock u_part_ne   pin 1179.0  inside 0.0  registers 1179.0  against the top +516.6
   main domain clock arrival: top registers 601.0 to 723.0 ps, all registers 601.0 to 1267.8 ps, skew 666.8 ps

Hold repair then filled the rows, and global routing overflowed. While the partition had no routed
layout, we built its clock tree in a trial of its placed layout and wrote views from that
(top-cts-2): a clock pin of 3.7 fF and 144 to 190 ps of latency inside. The balance above was
developed on those. With the partition's routed views (top-cts-3: 1.16 fF, 90 to 114 ps inside at
a sharp edge) the same flow gives the last column. There the register tree is delayed by one
stage of 21 ps, the partitions hang on the branch directly, and each bank waits behind 4 to 6
delay buffers.

==================================  ============  ============  ============
Figure (slow corner, estimates)     top-cts-1     top-cts-2     top-cts-3
==================================  ============  ============  ============
Partition views                     placed        trial tree    routed
Partition registers against top     +517 to +606  -3 to +17     -4 to +5
Skew, main domain                   667 ps        66 ps         33 ps
Worst setup slack                   -243.1 ps     +8.4 ps       +26.9 ps
Worst hold slack                    -843.7 ps     +10.0 ps      +10.0 ps
Total negative slack                -27,484 ps    0             0
Hold buffers, both modes            not finished  about 850     776
==================================  ============  ============  ============

The skew figure takes the top's registers at their arrival, the partitions' registers at their pin
arrival plus the view's least and most clock tree latency, and the banks at their pins. All are
late arrivals at the slow corner with the 5% derate.

Not checked here: the partition's register arrivals are the view's, not a flat timing of both
levels, so skew across the hierarchy rests on the view.
