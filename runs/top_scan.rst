Top scan chains
===============

The top's 4,585 registers become scan flops right after the floorplan, so that placement and every
later timing step see the scan cells. Each DFFHQNx1 or DFFHQNx2 is replaced by SDFHx1 or SDFHx2 of
the same threshold voltage on the same nets, with SE on ``scan_en`` and SI on the flop's own output
until stitching. The swap runs before the power grid is built, so the new cells join the supply
nets with everything else.

Stitching
---------

The chains are stitched after the first global placement (run top-place-3), by location:

* Each flop's domain is found by tracing its clock pin back through buffers and clock gates to a
  clock port. Chains 0 to 3 hold the ``clk`` flops and chain 4 the 75 ``reg_clk`` flops, so no
  chain crosses a domain.
* The die is cut into bands 5.4 um high, walked north to south in a serpentine. Each band's
  ``clk`` flops are split into four runs along that walk, one for each chain, so every main chain
  covers the whole die with short hops.
* Chain ``i`` passes through chain ``i`` of each partition. The partition is entered at its
  ``scan_in[i]`` pin and left at ``scan_out[i]``, and it takes its place in the walk at those spine
  pins: ``u_part_nw`` and ``u_part_ne`` near the north end, ``u_part_sw`` and ``u_part_se`` near
  the south end.
* The first stage of every synchronizer (``meta``) is followed on its chain by its own second
  stage, so a first stage never feeds a scan input or a port beside its second stage.
* The buffer that held each ``scan_out`` low in the synthesized netlist now drives it from the
  last element of the chain.

The order is traced again from each ``scan_in`` port through buffers and inverters after placement
and after routing. Tracing fails on a branch, a loop, a chain that misses its port or a scan flop on
no chain. The routed design (run top-route-5) has these chains:

=====  ==========  ==========  =============  ==============
Chain  Clock       Flops       Partitions     Elements
=====  ==========  ==========  =============  ==============
0      clk         1,114       4              1,118
1      clk         1,132       4              1,136
2      clk         1,120       4              1,124
3      clk         1,144       4              1,148
4      reg_clk     75          0              75
=====  ==========  ==========  =============  ==============

The split moves by a few flops between runs, as placement does.

``scan_en`` is held by case analysis in the functional constraints, and placement asks repair to
buffer such ports anyway. Under case analysis its net shows no slew, so the hold is lifted while
design repair runs, with a fifth of each slew limit kept in hand. It drives its 4,617 loads (4,585
scan flops and 32 clock gates) through a tree of 293 buffers. Without the lifted hold, sign-off
found 26 pins of that tree over the slew limit (0.37 ns against 0.32 ns).

Chain file
----------

``build/top/scan_chains.txt`` (and ``3_place_scan_chains.txt`` after placement) lists every chain
in shift order, one element a line::

   chain 0 clk scan_in[0] scan_out[0] 1118 0
   element 0 0 flop u_splat_in.pixel_data[6]$_DFF_P_ SI QN 0
   element 0 5 part u_part_nw scan_in[0] scan_out[0] 0

A ``chain`` line gives the index, the clock, the two ports, the element count and whether an odd
number of inverters stands between the last element and ``scan_out``. An ``element`` line gives
the chain, the position from ``scan_in``, the kind (``flop`` or ``part``), the instance name as
the final netlist spells it (an escaped identifier, without its leading backslash), the input and
output pins, and whether the path into that input inverts. Every SDFH flop stores SI and drives
QN, so each flop inverts the stream.

Checks
------

The functional and shift constraints both read without a warning. While the partition's views
came from a layout with unstitched chains, sixteen scan inputs were timed in neither mode: they
follow a partition on their chain, and that view gave ``scan_out`` no arc. The endpoint check lists
such inputs as waiting on the view and fails on any other untimed endpoint. The routed views time
``scan_out``, and sign-off's equivalence and RTL checks pass with the partitions' scan inputs held
low in functional mode.

Not checked here: a shift simulation of the chains, which reads the chain file and the final
netlist, and the partition's internal chains.
