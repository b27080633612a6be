Flat timing before sign-off
===========================

We timed the two levels flat for the first time. The top's netlist was linked with the
partition's netlist in each of its four copies. Each level's wires came from its own layout,
extracted where it is routed and estimated from the placement where it is not, and the
partition's were read into every copy by its instance path. The top's SDC of each mode was read
at SS, TT and FF, one session each, six in about 20 to 35 s on two threads (``make flat-timing``).
Clocks are ideal while either level is only placed, and propagated once both have their trees.

=======  ==========================================  ======================  ==========
Run      Top                                         Partition               Clocks
=======  ==========================================  ======================  ==========
flat-1   placed (alone +22.5 ps setup at SS)         placed (part-place-3)   ideal
flat-2   the next placement                          placed (part-place-3)   ideal
flat-3   routed final (alone +28.6 ps setup at SS,   placed (part-place-3)   ideal
         +5.1 ps hold at FF)
flat-4   the same routed final                       routed (part-route-3)   propagated
flat-5   the next routed final (alone +39.6 ps,      routed (part-route-3)   propagated
         +9.3 ps)
=======  ==========================================  ======================  ==========

Both routed finals of the top were built against timing views of an earlier partition layout than
part-route-3, so flat-4 and flat-5 also show how far the top's tree fits the partition as it now
stands.

Results
-------

====================================  =======  =======  =======  =======  =======  ======
Figure (func mode, ps)                flat-1   flat-2   flat-3   flat-4   flat-5   Budget
====================================  =======  =======  =======  =======  =======  ======
Worst setup slack at SS               +21.4    +21.4    +21.4    +28.6    +39.6
Worst hold slack at SS                +18.1    +18.3    +24.8    +15.6    +26.2
Worst hold slack at FF                +7.4     +8.2     +10.1    +4.4     +9.2
Latest ``pix_*`` arrival              415.1    461.9    383.3    406.9    471.4    400
Latest ``cell_ready`` arrival         122.4    113.0    271.2    301.1    322.4    400
Latest ``cfg_*`` arrival              241.5    238.1    288.1    325.8    326.8    450
Latest ``rst_n`` arrival              228.0    248.2    246.4    277.2    315.3    450
Latest ``scan_*`` arrival             no path  no path  no path  146.8    181.5    450
Top's share of ``cell_*`` outputs     453.1    662.1    416.6    459.9    473.2    350
Top's share of ``win_*`` outputs      116.1    109.8    121.4    140.5    98.8     500
Top's share of ``scan_out``           no path  no path  no path  55.6     29.1     500
Clock spread over clk, SS             -        -        -        60.1     72.9     100
====================================  =======  =======  =======  =======  =======  ======

Every session of the five runs passed, in both modes and at every corner, and read its parasitics
and its SDC without a warning. Every loaded net apart from tie cells carried parasitics, and all
10,069 registers and 40 macros had a clock. In flat-1 to flat-3 the worst setup path is the
partition's own (``u_blur.radius`` to ``u_blur.request_weight``). In flat-4 and flat-5 it is the
top's slicer (``blend_x`` to ``blend_y``) at the same slack as the top alone. The worst hold path
at FF is the top's own in flat-1, flat-2 and flat-4 (in flat-4 from the ``reg_wdata`` inputs into
``u_reg_port``, 0.7 ps below the top alone) and the partition's own in flat-3 and flat-5.

The port figures are the worst of the four copies and count from each copy's mean clock arrival,
as the partition's budgets do. An input's figure is its latest arrival at the partition's pins. An
output's figure is the top's share, the period less 30 ps of setup uncertainty and less the time
by which the top needs the output at the pins. The slack through every partition port is positive
in every copy, mode and corner. In flat-5 the least is 256 ps of setup through the ``cell_*``
outputs of ``u_part_ne`` and 12 ps of hold through ``scan_out`` of ``u_part_nw``.

Budgets against the four copies
-------------------------------

Two groups are over their budgets. The pixel broadcast arrives up to 62 ps late when placed, 7 ps
late in flat-4 and 71 ps late in flat-5, where the partitions' registers are clocked about 23 ps
before the top's (below). It runs through four stages from the centre station, each of them
driving 6 to 15 fF (flat-1, one bit, into ``u_part_nw``)::

     2    3.6   98.9   98.9 ^ u_station.pix_rgb[13]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     1    5.6   58.1  156.9 v _24043_/Y (INVx1_ASAP7_75t_R)
     1    5.6   71.3  228.2 ^ rebuffer1388/Y (INVx1_ASAP7_75t_R)
     2   14.8   97.5  325.7 ^ load_slew3539/Y (BUFx2_ASAP7_75t_R)
     2   15.4   70.0  395.8 v rebuffer2981/Y (INVx3_ASAP7_75t_R)
     1    1.4   53.4  449.1 v u_part_nw/input1070/Y (BUFx3_ASAP7_75t_SL)

The notes "Partition outline and port budgets" (Budgets) estimated 63 ps of clock to output, 82 ps
of wire and 30 ps for the broadcast tree.

The cell outputs are over in every run. The top spends 417 to 662 ps of its 350 ps share, because
the compositor's record select is three AND-OR stages and a buffer deep, on wires of 8 to 15 fF in
the pocket, where the notes took one 50 ps select (flat-1, ``u_part_ne``, the worst copy)::

     2    1.3   80.5   80.5 v u_part_ne/u_egress.cell_data[37]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
     3    1.7   29.7  110.2 ^ u_part_ne/_08817_/Y (INVx1_ASAP7_75t_R)
     2    9.8   31.4  141.6 ^ u_part_ne/output1135/Y (BUFx3_ASAP7_75t_SL)
     1    8.3  111.9  253.5 ^ _37936_/Y (AO32x1_ASAP7_75t_R)
     1   14.8   88.4  341.9 ^ rebuffer4019/Y (BUFx3_ASAP7_75t_R)
     2    8.9  128.5  470.4 ^ remap3880/Y (AO221x1_ASAP7_75t_R)
     1    0.6   82.0  552.4 ^ _37938_/Y (AO32x1_ASAP7_75t_R)
                 0.0  552.4 ^ u_back.u_comp.record[37]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)

Flat timing still passes because the partition's side of these ports is far inside its own share.
Every notch output comes from a flop through an inverter and a buffer, about 142 ps, where the
budget leaves it 563 ps. The one set of budgets is therefore met by the four copies in total,
not port by port, and the margins move by 50 to 200 ps from one layout of the top to the next.
Either the pixel tree and the compositor's record select are brought to their shares, or the notch
budgets move toward the measured split (500 ps each way, for example, covers flat-4 and flat-5 and
still leaves the partition 413 ps). That choice is open and nothing was changed here.

Flat-6, after the grid redesign
-------------------------------

Flat-6 times the top's routed final of top-route-6 (the dense grid, the partition's views with
their extracted wires) with the partition of part-route-4, the layouts of the second sign-off
runs, in all six sessions.

====================================  =======  ======
Figure (func mode, ps)                flat-6   Budget
====================================  =======  ======
Worst setup slack at SS               +19.3
Worst hold slack at SS                +17.7
Worst hold slack at FF                +8.5
Latest ``pix_*`` arrival              488.1    400
Latest ``cell_ready`` arrival         146.1    400
Latest ``cfg_*`` arrival              302.9    450
Latest ``rst_n`` arrival              292.0    450
Latest ``scan_*`` arrival             166.5    450
Top's share of ``cell_*`` outputs     605.0    350
Top's share of ``win_*`` outputs      193.7    500
Top's share of ``scan_out``           75.9     500
Clock spread over clk, SS             49.5     100
====================================  =======  ======

The slack through every partition port is again positive in every copy, mode and corner, the least
being 127 ps of setup through the ``cell_*`` outputs of ``u_part_ne`` and 29.6 ps of hold through
``cfg_*`` of ``u_part_nw``. The two overruns of flat-5 have grown: the pixel broadcast arrives
88 ps after its budget and the compositor takes 255 ps more than its share of the cell outputs,
because the denser M6 and M7 straps lengthen the pocket's wires. The partition's side still
covers both, as it does for flat-5. The mean arrival of the partitions' registers is now 9 to
21 ps after the top's at SS (check-skew), and the spread over all 9,994 registers on ``clk`` is
49.5 ps at SS and 45.9 ps at TT and FF. SLVT is 23.6% of the top's 28,609 cells and 11.0% of the
partition's 9,154.

Flat-7, on the signed-off layouts
---------------------------------

Flat-7 times the netlists and sign-off's own parasitics of the signed-off layouts, the partition of
part-signoff-3 and the top of top-signoff-5 (top-route-8: M7 straps every 2.16 um and the ECO for
slow edges), in all six sessions.

====================================  =======  ======
Figure (func mode, ps)                flat-7   Budget
====================================  =======  ======
Worst setup slack at SS               +50.4
Worst hold slack at SS                +19.6
Worst hold slack at FF                +8.6
Latest ``pix_*`` arrival              422.6    400
Latest ``cell_ready`` arrival         272.5    400
Latest ``cfg_*`` arrival              270.4    450
Latest ``rst_n`` arrival              244.4    450
Latest ``scan_*`` arrival             148.4    450
Top's share of ``cell_*`` outputs     468.4    350
Top's share of ``win_*`` outputs      142.0    500
Top's share of ``scan_out``           72.9     500
Clock spread over clk, SS             54.4     100
====================================  =======  ======

Every partition port keeps positive slack in every copy, mode and corner, the least being 248 ps
of setup through the ``cell_*`` outputs of ``u_part_nw`` and 20.8 ps of hold through ``scan_in``
of ``u_part_nw``. The pixel broadcast is 23 ps over its budget and the compositor 118 ps over its
share of the cell outputs, both covered by the partition's side as before. The partitions'
registers are clocked 21 to 28 ps after the top's on average at SS (top 342.6 ps, partitions 363.6
to 370.2 ps), and the spread over all 9,994 registers on ``clk`` is 54.4 ps at SS, 46.5 ps at TT
and 44.3 ps at FF.

Clock skew
----------

In flat-4 the clock of every register on ``clk``, top and partitions together, arrives within
60.1 ps at SS, and in flat-5 within 72.9 ps at SS, 50.6 ps at TT and 38.5 ps at FF (``make
check-skew``; midway between early and late arrival, macros and clock gates left out). In flat-5
the partitions' registers are clocked about 23 ps before the top's on average at SS and 4 to 5 ps
before them at FF::

   func_SS  9994 registers  spread 72.9 ps  earliest 314.4 ps at u_part_se/u_normalize.quotient[20]$_DFF_P_/CLK  latest 387.3 ps at u_frame_queue.cfg_slices[129]$_DFF_P_/CLK
   func_SS  mean arrival by level (ps): top 345.3  u_part_ne 322.4  u_part_nw 322.2  u_part_se 320.6  u_part_sw 322.4
   func_FF  mean arrival by level (ps): top 188.0  u_part_ne 183.8  u_part_nw 184.0  u_part_se 182.7  u_part_sw 184.1

The top's own report of the same final gives 76.8 ps, from late arrivals, with the banks, and with
the partitions' inner latency taken from their timing views.

Checks
------

==========================  ==============================================  =======
Check                       Result                                          Limit
==========================  ==============================================  =======
``make check-slvt``         flat-1: top 14.1% of 22,766 cells, partition    25%
                            12.0% of 8,952. flat-4: top 20.7% of 24,551,
                            partition 10.8% of 9,265. flat-5: top 18.3%
                            of 24,573
``make check-utilization``  33.7% (flat-1) and 34.1% (flat-4, flat-5) of    52%
                            the notched core of 10,485.2 um2, an open item
``make check-skew``         flat-1 fails, as its clocks are ideal. flat-4   100 ps
                            and flat-5 pass with 60.1 and 72.9 ps
==========================  ==============================================  =======

Each check was also seen to refuse a bad input (the ``-fails`` targets): a clock table with one
partition 150 ps late, with a spread of 190 ps (a balanced one passes), a partition netlist of
SLVT cells alone, and a partition layout without its window macros (12.3% and 12.6%).

Not checked here: sign-off's own parasitics and final netlists, and so also the flat run's reading
of them. A sign-off run of the partition limited to the parasitics check was tried on the placed
layout, to read sign-off's own SPEF, and found no routed net, as expected. ``part_id`` carries no
timed path, since it is tied at the top, and neither do the scan ports before flat-4, where the
partition's chains were not yet stitched. Linked from Liberty alone, the flat run sees the macros as
memories but not as macros, so the mean clock arrival that the top's SDC measures for its port
budgets takes in their 40 clock pins too, among about 10,000. With the top's wires and constraints
of flat-1, OpenSTA and OpenROAD (with the hierarchy kept) read the same files in func mode at SS to
+23.0 ps of setup and +18.1 ps of hold, 1.6 ps more setup slack than the router's timer.
