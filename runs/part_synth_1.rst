First synthesis of the partition
================================

The partition RTL first compiled as a whole, and we synthesized it at the SS corner with every
register kept, LVT, RVT and SLVT cells allowed and the functional SDC. A second run a few minutes
later took the RTL's next revision.

============  ======  =========  ===========  ===========  =====  =====  =====
Run           Cells   Registers  Clock gates  Cells (um2)  LVT %  RVT %  SLVT %
============  ======  =========  ===========  ===========  =====  =====  =====
part-synth-1  7,374   1,288      8            1,032        22.0   71.1   6.9
part-synth-2  7,632   1,371      8            1,069        15.6   77.2   7.2
============  ======  =========  ===========  ===========  =====  =====  =====

Synthesis estimated the 943 ps clock as met with a few ps to spare, and proved each of its own
steps (``PROOF-001``). SLVT stays far under a quarter of the cells.

Slices per partition
--------------------

A trial run with the hierarchy kept splits the cells by module. Each slice costs about 1,550 cells (the
RMW pipeline 1,010 and the window control 540), and the blur (2,700), normalization (760) and the
rest are shared.

==================  ========================  ==================
SLICES_PER_PART     Cells, estimated          From 24,000
==================  ========================  ==================
1                   6,100                     17,900
2                   7,600 (built)             16,400
3                   9,200                     14,800
==================  ========================  ==================

Three slices would come nearest to the specification's 24,000 cells, but we keep two, as the rule
for a nearest value of 3 says. The specification's 24,000 assumed a larger blur and normalization
than the RTL builds (both are sequential and take tens of cycles a record), so the partition is
about a third of the planned size. Three slices would also need twelve macros and a macro row of
about 142 um.

The count sets the partition's cell area, which the outline derivation uses (partition budget
notes, Outline).
