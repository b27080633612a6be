Scan shift on the routed netlists
=================================

We ran the four scan shift targets on the routed netlists of both levels, at the 10 ns shift clock.
The partition ran from its route-stage netlist (``build/part/route/route.v``) and the top from its
final netlist and chain file (``build/top/6_final.v`` and ``scan_chains.txt``), with the same
partition netlist in all four instances. These are the layouts of the last sign-off runs,
part-route-4 and top-route-5. Without fill and tap cells, both netlists equal the ones that those
sign-off runs exported, instance for instance and pin for pin.

The netlists were copied out of the build folder first, and the targets ran on the copies with the
``SCAN_*`` variables and ``SIM_BUILD`` set on make's command line. Every chain of both levels
shifted its pattern in and out without a wrong bit, and both cut chains were caught.

Targets
-------

The targets' defaults named the placed netlists (the partition's ``place.v``, the top's
``3_place.v`` and ``3_place_scan_chains.txt``), on which the earlier trial had run. They now name
the routed outputs, and each target depends on the layout step that writes them (the partition's
``route.def`` and the top's ``6_final.def``), so a make after a full layout runs on fresh netlists.
The partition's flow writes no chain file, so ``SCAN_PART_CHAIN_FILE`` is empty by default.

The cut-chain targets used to accept any failure on chain 0. They now also require the summary
line of chain 0 and no wrong bit on any other chain, so that a failure elsewhere cannot pass for
the cut.

The shifter now keeps its patterns in one flat array instead of an array of queues, and reads each
chain's length into a plain variable first. Icarus Verilog refused both, and the runs in the
team's simulator give the same bits as before.

Results
-------

=====  ========  =========  =================  =======  =============  =====
Chain  Clock     Top flops  Partition flops    Flops    Bits compared  Wrong
=====  ========  =========  =================  =======  =============  =====
0      clk       1,114      4 x 342            2,482    2,551          0
1      clk       1,132      4 x 343            2,504    2,529          0
2      clk       1,120      4 x 343            2,492    2,541          0
3      clk       1,144      4 x 343            2,516    2,517          0
4      reg_clk   75         none               75       4,958          0
=====  ========  =========  =================  =======  =============  =====

The partition on its own has chains of 342, 343, 343 and 343 flops, and compares 345, 344, 344 and
344 bits without a wrong one. Its chain 0 has an even number of flops and so does not invert, and
the other three do. At the top the four main chains have even lengths and chain 4 inverts.

The trace of the top, with the order compared against the chain file::

   chain    flops  inverted  clock     out           first, last
   0         2482         0  clk       scan_out[0]   u_splat_in.pixel_data[6]$_DFF_P_, u_back.u_rgb.m_rgb_tdata[7]$_DFFE_PP_
   4           75         1  reg_clk   scan_out[4]   u_reg_reset_sync.meta$_DFF_P_, u_reg_port.reg_rdata[7]$_DFFE_PP_
   chain 4: 75 flops, 4958 bits compared, 0 wrong
   SCAN PASS

The partition's traced lengths and end flops are the same as those that the stitch printed in its
placement log (``scan chain 0: 342 flops, from u_ingress.in_frame_end$_DFF_P_ to
g_slice[0].u_rmw.contribution_value[55]$_DFF_P_``, and so on).

Cut chains
----------

Each cut ties low the scan input of the flop half way along chain 0, among the level's own flops.

=========  ===================  ===========================  ==============
Level      Cut at               Chain 0                      Other chains
=========  ===================  ===========================  ==============
Partition  flop 172 of 342      172 of 345 bits wrong        none wrong
Top        flop 1,242 of 2,482  1,279 of 2,551 bits wrong    none wrong
=========  ===================  ===========================  ==============

The cut flops are ``u_blur.sum[38]$_DFFE_PP_`` in the partition and
``u_back.u_slicer.corner_step[169]$_DFF_P_`` at the top. Behind the cut, chain 0 shifts out a
constant, so about half of its bits are wrong.

Before and after
----------------

==========================  ==============================================  ============================
Run                         Before (placed netlists)                        Now (routed netlists)
==========================  ==============================================  ============================
Partition                   fails, chains not stitched                      pass
Top                         fails where the chains reach the partitions     pass, order equal to the
                                                                            chain file
Partition, chain 0 cut      caught on a trial stitch outside the flow       caught
Top, chain 0 cut            caught with the trial partition                 caught
==========================  ==============================================  ============================

Cross-checks
------------

* The top's run passes with seeds 2 and 3 as well as seed 1.
* Icarus Verilog 13 runs the same benches on the same netlists and passes both levels. The top took
  13 minutes 46 seconds there, against 6 seconds in the team's simulator, so it stays a manual
  check.
* Counting buffers, inverters and clock gates from the top's clock ports, every ``clk`` flop of
  the two levels sits 7 or 8 stages deep and every ``reg_clk`` flop 3. Along every link of every chain
  the capturing flop is at most one stage deeper than the launching one, so the zero-delay runs
  are not expected to shift a bit twice.
* ``make reset-check-netlist`` shares the netlist variables and so now runs on the routed
  netlists too. We ran it once on the same copies, and it ended ``RESET PASS``.

Not run or not checked
----------------------

* The targets with their default variables. The RTL was being changed while we worked, so make
  would have redone both layouts. A make after the next full layout runs them as they stand.
* Capture with ``scan_en`` low, and the timing of the shift paths, which is left to static timing.
* The partition's chain order against a file, because its flow writes none.
