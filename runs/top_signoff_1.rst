Top sign-off, first whole runs
==============================

Four whole runs were made on the routed top, each after a fix. The last one (top-signoff-1) ran
on the layout of run top-route-5, with the partition's routed views, abstract and GDS, and ends
FAIL with 25 checks passed, gatesim, ir and record failed, and placement and macros open on
'tool:' rows.

Fixes between runs
------------------

* The configuration gained the crossings of both resets (scheme reset, functional mode) and of the
  register port (request and acknowledge as synchronisers, held address, data and read data as
  qualified), the allowed unread inputs ``reg_addr[1:0]`` and ``reg_wdata[31:28]``, scan port
  budgets of 40% of the period in both modes, and the partitions' scan inputs held low under
  [[inserted]]. A shift-mode crossing entry was dropped, because sign-off does not search shift
  mode and an entry there matches nothing.
* Placement now buffers the ports (39 ports met logic directly), and the scan enable tree and the
  hold buffers are repaired for slew as the route record describes.

======================  ==============  ==============  ==============
Check                   first run       third run       top-signoff-1
======================  ==============  ==============  ==============
slack                   fail (views)    pass            pass
electrical              fail            fail (35 pins)  pass
equiv, rtl              fail            pass            pass
sdc                     fail            pass            pass
drc, lvs                no GDS          pass            pass
levels                  no GDS          pass            pass
ir                      no GDS          13.2%           13.2%
gatesim                 fail            fail            fail
======================  ==============  ==============  ==============

Report lines
------------

::

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 13.195 % (at most 2), 92.4 mV at u_part_se (182.484, 49.599)
   FAIL  gatesim      0 of 24 items passed
           fail synth/test=basic: fails from seed2, seed3, ones: ... a_frame_end_on_row_end: frame end without a row end

Worst setup slack is +38.7 ps and hold +10.0 ps over all modes and corners.

Open
----

* IR drop. The grid keeps its straps out of the partitions' boxes, so the pocket has M5 straps
  only over the banks, and the partitions' current comes down from M7 straps at 10.8 um pitch.
  Doubling the M7 straps filled the rows at the next repair and failed legalization. Cutting the
  rows between the banks and the notch edges lost the slicer 375 ps. Neither was kept.
* Gate simulation. The partition's assertion fires at time 0 from random starts, because its reset
  input comes from a top register without a reset. RTL runs and seed1 pass.
* Record. No dfu_top row in the sign-off figures yet.
