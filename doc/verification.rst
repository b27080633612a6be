Verification
============

The top level is verified by one self-checking testbench, ``dfu_tb`` in tb/. It was written from the
specification and the interface specification, not from the RTL, and it sees the design only at its
ports. ``dfu_top`` stands once as ``dut``, with no parameter override. The expected pixels come from
the reference model through the case files in tests/cases/, and the bench compares every output beat
with them exactly.

Testbench
---------

The bench is built in the simulator once and run once for each ``+test=`` argument, from the
project's root. ``+period_ns`` sets the ``clk`` period (0.943 ns for sign-off), and ``reg_clk`` runs at
10 ns with its edges offset from those of ``clk``. Every run starts with both resets low together for
the minimum length of 30 ns, with nothing in the design forced to a value.

The bench is made of these parts:

* Two stream sources (``dfu_tb_source``) offer every splat and depth beat of the case in order. In
  the ``stalls`` and ``pressure`` runs they leave random gaps in ``tvalid``, from ``+seed``, with an
  occasional long gap of up to 255 cycles. The bench can also stop the splat source at a given beat,
  which the ``pressure`` run uses to pause at grid row starts.
* The sink (``dfu_tb_sink``) drives ``m_rgb_tready``, with the same kind of random gaps in the
  ``stalls`` run.
* The scoreboard (``dfu_tb_scoreboard``) compares each output beat with the next value of the case.
  A mismatch is printed with its frame, line and pixel, counted from the expected markers.
* The register master (``dfu_tb_reg_master``) runs the four-phase handshake. Its steps (raise,
  await, lower) can also be called one at a time, which the reset sweeps need.
* Two monitors check the register port and the stream ports around resets.

Registers are programmed as the case format requires. Frame 0's nine registers and ``COMMIT`` are
written before any splat beat is offered. Frame ``k`` is written once frame ``k - 1``'s start beat
has been taken, and beat ``frame_start[k]`` waits for the ``COMMIT`` acknowledge. In the
``settings`` run, frame ``k`` is written only after half of frame ``k - 1``'s beats have been taken.
After each ``COMMIT`` that run also writes the inverted values to the nine pending registers, without
a ``COMMIT``, before the frame's start beat is offered. A stage that used the pending set instead of
its frame's record would then show in the output.

Checks in every run
-------------------

* Every output beat matches the case in data, ``tuser`` and ``tlast``. Exactly the expected number of
  beats must arrive, and the bench waits 4,000 cycles after the last one for any extra beat.
* ``m_rgb_tvalid``, ``m_rgb_tdata``, ``m_rgb_tuser`` and ``m_rgb_tlast`` hold while ``m_rgb_tready``
  is low. The check is off in cycles with ``rst_n`` low, because a reset may drop the beat on offer.
* ``s_splat_tready``, ``s_depth_tready`` and ``m_rgb_tvalid`` are low from the third ``clk`` edge
  of ``rst_n`` low until the second edge after ``rst_n`` rises, as the interface specification
  (Resets) requires.
* ``reg_ack`` rises only while ``reg_req`` is high. It falls only after ``reg_req`` has fallen,
  unless ``reg_rst_n`` is low. ``reg_rdata`` holds while ``reg_ack`` stays high.
* ``reg_ack`` is low from the third ``reg_clk`` edge of ``reg_rst_n`` low. It does not rise on the
  third or a later ``reg_clk`` edge with ``rst_n`` low. Only the first two cycles may still deliver
  an access that the main domain finished before the reset.
* ``STATUS`` is read at the end of every run that plays a whole case and compared with the case's
  ``status.hex``.
* A watchdog fails the run after 60,000 ``clk`` cycles without a transfer on any port or an
  acknowledge, or when the run passes its own cycle limit. It prints how far each stream got.

A run ends with ``BENCH PASS`` only when no check has failed. Every failure is printed as a line
starting with ``BENCH FAIL``, and the run stops with ``$fatal`` at the end or after 40 failures.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 12 52 22

   * - Run
     - Case
     - What it checks
     - Finding
   * - ``basic``
     - basic
     - Three frames with no back-pressure: flat grey between slices 2 and 3, ramps across all slices,
       smooth texture with radius and taps per slice.
     - R4, S1
   * - ``stalls``
     - stalls
     - Random gaps on both sources and on the sink, from ``+seed=1``. This is the only run in which
       ``m_rgb`` is held by back-pressure.
     - back-pressure at the three ports
   * - ``workload``
     - workload
     - Both sources always valid and the sink always ready. Prints the sustained rates over frame 1
       and fails below 990.
     - R5, S2
   * - ``settings``
     - settings
     - Four back-to-back frames of different sizes, radii and taps, each frame's registers written in
       the middle of the frame before it, and the pending set changed again after each ``COMMIT``.
     - R1, S2, S5
   * - ``tail``
     - tail
     - One frame and then no splat input. Every output line must still arrive.
     - R2
   * - ``stale``
     - stale
     - A slice untouched for seven grid rows at column 0, with radius 0.
     - R3
   * - ``markers``
     - markers
     - Missing and early ``tuser``, and early and missing ``tlast``, on both streams. ``STATUS`` must
       read the six expected flags, then 0 after ones are written to it.
     - interface specification, Streams
   * - ``main_reset``
     - basic
     - ``rst_n`` alone in mid-traffic, in the first cycle after it, and across the register handshake.
       See below.
     - R6, S3, S4, S6
   * - ``reg_reset``
     - basic
     - ``reg_rst_n`` alone across the register handshake while case basic streams, and an access in
       the first ``reg_clk`` cycle after each reset. The stream must come out exactly.
     - R6
   * - ``both_resets``
     - basic
     - Both resets from the power-up state, and again with both streams moving and a ``QUEUE`` read
       waiting for its acknowledge. Case basic must then come out exactly.
     - R6, S3
   * - ``regs``
     - basic
     - Register map: ``ID``, reset values, read-back of ``FRAME`` and ``SLICEn`` with walking ones,
       reserved bits, address bits 1:0 ignored, unmapped addresses, ``COMMIT`` reading 0, ``QUEUE``
       with the depth stream held back, ``STATUS`` write-1-to-clear.
     - S5, interface specification, Register map
   * - ``pressure``
     - pressure
     - The depth stream held back until the splat stream waits on the window, then released at full
       rate, then a slow splat stream that pauses at every grid row start. See below.
     - specification, Window memories and row schedule, Depth stream window

Throughput
~~~~~~~~~~

The ``workload`` run prints two figures, measured over frame 1 of three frames of 128x256:

* ``splat_pixels_per_kcycle`` is the number of splat beats of frame 1 times 1000, divided by the
  ``clk`` cycles from the first of those beats to the last, both included.
* ``rgb_pixels_per_kcycle`` is the same for the output beats of frame 1.

Both must be at least 990. No other run prints them, because no other run keeps both streams
saturated.

Pressure
~~~~~~~~

Case pressure has three frames of 65x512, 80x256 and 65x300, with radius 3 on slices 0 and 1 and
random radii and taps on the others. Frames 0 and 1 have depths of 10 to 140, so every pixel adds to
both slices of ``u_part_nw``. Frame 2 is a textured scene over all slices. A width of 65 leaves a
last column one pixel wide, so the pixels of a line end go to cells 0, 1 and 0 in turn, and the
third one is read on the edge that writes the first (specification, Splat read-modify-write). The
sink is always ready.

The run has three parts:

* The splat source is always valid and the depth source is held off. Once no splat beat has been
  taken for 2,000 cycles, the window is taken to be full. The run fails if the splat stream takes the
  whole case without waiting.
* The depth source is released at full rate. The splat stream then waits for a window credit at each
  grid row start, and the tail clears of frame 0 are issued together while frame 1 is still being
  splatted, so one of them waits for splat writes on the same macro.
* From frame 2 on, the splat source leaves gaps in half of the cycles and pauses for 64 cycles at
  every grid row start, while the depth source is always valid. The window then fills with cleared
  slots. Because of the pause, each row start is judged on the credits alone, not in the cycle that
  takes the previous row's last beat.

The timing depends on the frame sizes. Frame 1 must still be splatting grid row 11, whose slot
shares a macro with that of row 7, when the depth stream lets frame 0's last output row go. With
gaps in a quarter or half of the depth source's cycles during the release, these clears came only
after row 11 was complete and met no splat write. Frame 2 starts at grid row 12 and has five rows.
Its row 4 starts after every earlier slot has been cleared, with exactly four free slots, and no slot
is freed again until that row is complete.

Resets
~~~~~~

Every reset is held for the minimum length of the specification (Clocks and resets), 30 ns.

The ``main_reset`` run first plays case basic and asserts ``rst_n`` once the splat stream is 2,000
beats into frame 1 and the depth stream is still in frame 0. Both sources then restart at beat 0.
A junk splat beat (without ``tuser``) and depth beat 0 are already on offer in the first ``clk``
cycle after the release, and the first register write is raised in the first ``reg_clk`` cycle.
Case basic must come out exactly, and ``STATUS`` must then read 1, the missing start of frame
recorded for the junk beat.

The run then sweeps ``rst_n`` across a register access. For each phase below, the reset is placed
at a number of offsets one ``clk`` cycle apart, and at each offset we write and then read a
``SLICEn`` register that holds a known value.

========================  ==================================================  =======
Phase                     Reset asserted                                      Offsets
========================  ==================================================  =======
before the request        1 to 12 cycles before ``reg_req`` rises             12
request, no acknowledge   0 to 39 cycles after ``reg_req`` rises              40
acknowledged              0 to 11 cycles after ``reg_ack`` rises              12
released                  0 to 11 cycles after ``reg_req`` falls              12
========================  ==================================================  =======

An access whose ``reg_ack`` rose before ``rst_n`` was released was carried out before the reset
cleared the registers. A write must then leave the reset value, and a read must return the old
value. An access acknowledged after the release must be carried out on the reset values. In the
acknowledged phase ``reg_req`` is held until after the release at every other offset, so the
acknowledge must hold through the reset and the access must not be repeated.

The ``reg_reset`` run places ``reg_rst_n`` in the same four phases at 12 offsets each, again with a
write and a read at each offset. At half the offsets the master keeps ``reg_req`` high through the
reset, and the access must then be acknowledged again after it. At the others the master drops
``reg_req`` and raises its next request in the first ``reg_clk`` cycle after the release. A write
that was never acknowledged may or may not have taken effect. Any other write must have, and an
acknowledged read must return the old value. The main domain, its settings and the streams must
not notice any of these resets.

Not covered
-----------

* Scan. ``scan_en`` and ``scan_in`` are tied to 0, and ``scan_out`` is not checked. The modes bench
  raises ``scan_en`` (Shift mode and zero frame sizes below).
* Reserved frame sizes other than a zero width or height, and frames below 64 pixels in either
  direction.
* A ``COMMIT`` in the same cycle as a splat start of frame, and a ``STATUS`` clear in the same cycle
  as a new flag. The bench cannot place a register write on a given ``clk`` cycle.
* A start of frame held by a full frame queue. Cases basic and pressure, started with the depth
  stream held back, fill at most three records.
* The power-up state is whatever the simulator gives the design's flip-flops and memories. A run
  from random values needs the simulator's own option for it.
* Reset lengths above the minimum, and ``clk`` periods other than the one given by ``+period_ns``.

Surviving mutants
-----------------

The sign-off mutant check draws 50 mutants at the top level and 50 in the partition, which the same
bench tests in place. With the ``pressure`` run, 28 of 30 and 17 of 20 are caught at the top level,
and 29 of 30 and 18 of 20 in the partition. We found no test at the ports that catches the
survivors below.

``rtl/top/dfu_depth.sv:187: bit 3 of 'y + 12'd1' inverted, in the logic of u_back.u_depth.need_next``
  Equivalent. The row that the next line needs is ``((y + 1 - 32) >> 6) + 1``, clamped. Subtracting
  32 never borrows through bit 3, so two lines that differ only in bit 3 lie in the same 64-line band
  and need the same row. We checked every 12-bit line against every last row (0 to 63), and none
  differs.

``rtl/common/dfu_clock_gate.sv:9: u_back.u_rgb.g_entry[0].u_gate.clk inverted at pin CLK of u_reg_file.g_slice[2].u_slice_gate.u_icg``
  The pending ``SLICE2`` register then loads on the falling edge, half a cycle early. Reads and
  ``COMMIT`` come in later accesses and see the same value as before. The only change at the ports is
  ``reg_rdata`` during the acknowledge of a write to ``SLICE2``, which shows the new value instead of
  the old one. The interface specification gives ``reg_rdata`` a meaning only for reads, so the bench
  does not check it after a write.

``rtl/top/dfu_comp.sv:157: u_back.u_comp.arrival stuck at 1 as the condition of 'if (arrival) begin', in the logic of u_back.u_comp.record``
  Equivalent in the whole design. The record register then also loads during blend and store, from the
  same partition's ``cell_data``. A partition changes ``cell_data`` only when it answers a request, and
  the compositor asks for the next record only after the store, so the register takes the value it
  already holds. The check cuts the partitions out of the top level, where ``cell_data`` is free, so
  it cannot prove this.

``rtl/top/dfu_comp.sv:174: u_back.u_comp.store inverted as the condition of 'if (store) begin', in the logic of u_back.u_comp.word_bank``
  Equivalent. ``word_bank`` then loads at arrival and during blend instead of at the store. The
  position it is loaded from changes only at a store, so it already holds the right bank then.
  Outside the zero fill after reset, the bank array takes a word in the first cycle it is offered,
  before the next arrival changes ``word_bank``. No word can be stored during the 256-cycle fill,
  because the first record needs a complete grid row.

``rtl/top/dfu_bank_array.sv:98: u_back.u_bank_array.bank_write[6] stuck at 1 in 'bank_write[b] || read_grant', in the logic of u_back.u_bank_array.bank_enable``
  Bank 6 then also reads in cycles without a granted read or a write to it. The slicer's corner stage
  samples the bank data in every cycle but passes it on only behind the read valid, and the output
  buffer stores only valid results, so we found no port that changes. This is an argument from the
  RTL, not a proof, and the check's own rule for unused reads did not set it aside.

``rtl/part/dfu_part_normalize.sv:27: u_normalize.step[1] inverted``
  Equivalent. With bit 1 read inverted, the step count runs 2, 1, 0, 3, 6, 5, 4, 7, 10, 9 after a
  divide start, and reaches 9 in the tenth cycle, as 0 to 9 does. The count is used for nothing else,
  so the quotients and the record timing are the same.

``rtl/part/dfu_part_schedule.sv:55: g_slice[0].u_rmw.rst_n stuck at 1 as the condition of 'if (!rst_n) begin', in the logic of u_schedule.row_end_delay``, and the same in the logic of ``u_schedule.frame_end_delay``
  Equivalent for every reset of the specified length. Both delays are two flops that shift in
  ``in_valid`` with the row or frame end, and ``in_valid`` is held low by the same local reset from its
  first edge. After three cycles of reset both delays hold zeros, while ``rows_completed`` and
  ``frame_ends``, which they feed, are held at zero for the whole reset. The shortest main reset of the
  specification keeps the partition in reset for far longer than three cycles, so a reset placed on a
  grid row end cannot show the mutant.

Release 1.1
-----------

Release 1.1 gates the window macros' clocks (specification, Release 1.1). Its sign-off runs the same
bench, coverage and mutants on a patched copy of the RTL. A
gate that stays open, or that runs on the wrong clock edge, changes nothing at the ports, because a
macro ignores an edge whose enable is low and the design never reads a word in the cycle that
writes it. The gates are covered as follows:

* assertions in the window macro wrapper: from the second cycle on, each gated clock rises exactly in
  the cycles whose enable was high at the edge, and only while ``clk`` is high;
* the mutant check, which runs without the RTL's assertions, keeps one survivor in the gates:
  ``rtl/common/dfu_clock_gate.sv:9: ... clk inverted at pin CLK of u_slice1_ram0.u_write_gate.u_icg``.
  The write gate then opens on the falling edge and the macro takes the write half a cycle early,
  with the address and data of the edge to come. The design never reads a word in the cycle that
  writes it, so no port changes, as for the register file's gate above. A bench monitor bound to
  the macros would see it, but sign-off refuses a bench that reaches inside the design.

``make eco-gate-assertion-fails`` runs the basic case on the patched RTL, then with every read gate
held open by its test enable (3,308,394 assertion failures) and with every write gate on the
inverted clock (153,892), the survivor's fault, both of which must fail. The other three survivors
of the partition's draw are those of release 1.0 above.

Release 1.2
-----------

The 1200 MHz grade runs release 1.1's patched RTL, unchanged, at 833 ps. Its sign-off runs the
same bench, coverage and mutants on its own copy of that RTL, with the same survivors as release
1.1, and the bench's clock period follows the configuration. CI checks the lock of the grade's two
configurations; it does not repeat their function checks, which are release 1.1's on the same RTL.
Scan shift through every chain and the four-state reset check run on the grade's netlists in
``make signoff-1200``.

Release 1.3
-----------

The ECO-ready base runs release 1.1's patched RTL with one more patch, the revision field, which
instantiates the kit's tie cells behind ``dfu_revision``. ``ID`` reads 0x44465501 as before, and
the bench's checks of ``ID`` pass on the patched RTL. Sign-off takes the kit cells in the RTL
without a model; the project's own RTL simulations take two behavioural models from the patch.
CI runs the lock, design, bench, coverage and mutant checks of both base configurations on that
RTL. Scan shift through every chain and the four-state reset check run on the base's netlists
in ``make signoff-1.3``. The spare flops are off the chains by design, and the shift checks pass
with them in place. The spare map check (``make b13-check-spares``) compares each level's map
with its final DEF, read on its own, and ``make b13-check-spares-fails`` shows it refusing a
spare with a driven output, a missing spare and an untied input.

Scan shift and reset checks
---------------------------

Two short checks stand apart from the main bench, each with its own testbench and make target. The
reset check runs the top's RTL from an unknown state. The scan shift runs each level's netlist in
shift mode and pushes a pattern through every chain. Each takes a few seconds. The simulator and its
options are given in tools/.

Reset from an unknown state
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench in tests/reset/ starts ``dfu_top`` with every flip-flop and memory word unknown. The
clock gates are simulated with the kit's own cell model. Both resets are held low together for their minimum
length of 30 ns with both clocks running, and then released. The bench reads ``ID`` from the first
``reg_clk`` cycle after the release, while the partitions are still clearing their windows, and then
runs 400 ``clk`` cycles. Like the main bench it sees only the ports, so the partitions are judged by
what reaches the top, chiefly ``s_splat_tready``, which rises only once all four have cleared.

The run fails when:

* ``s_splat_tready``, ``s_depth_tready`` or ``m_rgb_tvalid`` is not low from the third ``clk`` edge
  of the reset, or ``reg_ack`` is not low from the third ``reg_clk`` edge.
* One of the six control outputs (those four, ``m_rgb_tuser`` and ``m_rgb_tlast``) is unknown at
  an edge of its clock after the release.
* The ``ID`` read is not acknowledged within 40 ``reg_clk`` cycles, or returns another value.
* ``s_splat_tready`` has not risen by the end of the run.

``m_rgb_tdata`` and ``reg_rdata`` may stay unknown until they are first written. Their unknown bits
are printed but not judged.

To show that the check can fail, ``make reset-check-fails`` applies each patch in tests/reset/ to a
copy of the RTL in the build folder. The run on the copy must fail with a failure that the unchanged
RTL does not show. The one patch takes ``reg_ack`` out of the register-domain reset.

==================================  ==========================================================
Result (``make reset-check``)       Seen
==================================  ==========================================================
Stream ports in reset               low from the third edge
``ID`` read                         acknowledged 55 ns after the release, value correct
``s_splat_tready``                  rose 139 ``clk`` edges after the release
``m_rgb_tuser``, ``m_rgb_tlast``    known at every ``clk`` edge after the release
Concurrent assertions               none fired from the unknown start
Lost ``reg_ack`` reset              caught, ``reg_ack`` unknown and never acknowledged
==================================  ==========================================================

The check passes on the RTL as it stands. The first run found ``m_rgb_tuser`` and ``m_rgb_tlast``
unknown until the first beat, because they were loaded from the output buffer, whose entries have
no reset. The interface specification asks only for ``m_rgb_tvalid`` low in reset, but a sink that
samples the markers without ``tvalid`` would have seen X, so both markers are now reset and held
low while ``m_rgb_tvalid`` is low.

None of the RTL's concurrent assertions fired. They are disabled while their reset is not exactly
1, and start only after a reset of at least the minimum 8 cycles, so an unknown or random start
cannot trip them.

Note that RTL simulation is optimistic about unknown values, because an ``if`` on an unknown
condition takes its ``else`` branch. With the reset taken out of the partition's count of cleared slots,
``win_credits`` is unknown after the clear, yet ``s_splat_tready`` still rose after 139 cycles and
the RTL check passed that copy. The value only reaches the top through a comparison in an ``if``.

``make reset-check-netlist`` therefore runs the same bench on the routed netlists of both levels,
with the kit's cell models, which carry an unknown through every gate. The target
``reset-check-netlist-fails`` synthesizes a copy of the partition's RTL with each patch in
tests/reset/netlist/ applied, places it in the top's netlist, and requires a failure that the
partition synthesized from the unchanged RTL does not show.

========================================  ======================================================
Result                                    Seen
========================================  ======================================================
``make reset-check-netlist``              passes (``RESET PASS``) on the routed netlists
Lost reset of the cleared-slot count      caught, ``s_splat_tready`` unknown from 161 ns
========================================  ======================================================

Scan shift
~~~~~~~~~~

The shift runs on the routed netlists. The partition's route-stage netlist is run on its own, and
the top's final netlist is run with that same partition netlist in all four instances, so the
partitions' chains are shifted through the top's ports.

The chains are traced in the netlist itself (tests/scan/trace_chains.py). From each ``scan_in`` bit
the trace follows scan flops, buffers, inverters, latches and partition instances to a ``scan_out``
bit, and fails on a chain that breaks, forks, loops, leaves at another index, holds no flop or is
clocked from another clock than its own. Chains 0 to 3 must shift on ``clk`` and the top's chain 4
on ``reg_clk``. At the top the traced order of flops and partitions must equal the chain file that
the final layout step writes (``scan_chains.txt``). The partition's flow writes no chain file, so
its chains are taken from the netlist alone. Each main chain of the top runs through the chain of
the same index in every partition.

The netlist then runs with the kit's cell models and no timing, from an unknown state, with
``scan_en`` high and ``clk`` and ``reg_clk`` both at 10 ns and in phase. All chains shift together
for twice the length of the longest one. A run of 0011 fills each chain once and random bits
follow, and each bit that has passed the whole chain is compared at ``scan_out``. ASAP7's scan flop
has only an inverted output, so a chain inverts once per flop, and the trace gives the expected
polarity. The kit has models of its regular threshold voltage cells only. The low and super-low
cells have the same function, so the model of each cell is copied under their names into the build
folder for the run.

``make scan-shift-part-fails`` and ``make scan-shift-top-fails`` tie the scan input of the flop half
way along chain 0 low in a copy of the netlist and keep the chain table of the intact netlist. The
run must fail on chain 0, and every other chain must still shift without a wrong bit. At the top
the cut flop is one of the top's own, not a partition's.

The results below are from the signed-off layouts (part-route-4 and top-route-8). The first runs,
on part-route-4 and top-route-5, gave the same result with chains of 2,482, 2,504, 2,492 and 2,516
flops at the top (runs/scan_shift_1.rst).

==========================  ===============================  =========================================
Run                         Flops per chain                  Result
==========================  ===============================  =========================================
Partition                   342, 343, 343, 343               pass, 1,377 bits compared, none wrong
Top                         2,481, 2,501, 2,492, 2,520, 75   pass, order equal to the chain file,
                                                             15,136 bits compared, none wrong
Partition, chain 0 cut      flop 172 of 342                  caught, 172 of 345 bits wrong on chain 0
Top, chain 0 cut            half way along chain 0           caught, 1,276 of 2,560 bits wrong on
                                                             chain 0
==========================  ===============================  =========================================

Each main chain of the top holds between 1,113 and 1,148 of the top's own flops and four
partition chains. The top's run also passes with seeds 2 and 3, and both levels pass in Icarus
Verilog with the same benches (the top takes about 14 minutes there, so it is not a make target).

Not checked here:

* Capture. The chains are only shifted, and no pattern is applied with ``scan_en`` low.
* Timing of the shift paths. The cells run without delays, so hold is left to static timing.
* Races in the clock trees. Without delays, a link whose capturing flop sits deeper in the tree
  than its launching flop could shift by two. On the routed chains every flop's clock passes 7 or
  8 buffers and clock gates from its port (3 on chain 4), and along a link the capturing flop is
  never more than one stage deeper. The launching flop's own output takes two stages of its
  model, and both simulators shifted every chain correctly.
* The order of the partition's chains, which no chain file records. Their lengths and ends agree
  with the stitch's own report in the placement log.

Release 1.4: the back-pressure flag
-----------------------------------

The locked bench in ``tb/`` stays the regression of releases 1.1 to 1.3 and still passes on
release 1.3's RTL (CI, ``b13-top-function``). Release 1.4's bench is ``eco/backpressure_tb.patch``
on a copy of it, run on the changed RTL by the changed top's configuration, in CI too
(``b14-top-function``). What the patch changes:

* ``ID`` is expected as 0x44465502.
* ``STATUS`` bit 6 is predicted from the output port in every run: each ``clk`` edge with
  ``m_rgb_tvalid`` high and ``m_rgb_tready`` low is a stall, a write of 1 to bit 6 and the main
  reset clear the prediction, and each ``STATUS`` read is compared at its sampling edge, the fourth
  ``clk`` edge after the ``reg_clk`` edge that raises the request (two synchronizer stages, the
  access, the read hold). A read sees stalls up to two edges before that edge; a clear there keeps a
  stall at the edge before it. Either value is accepted only where a ``clk`` edge coincides with the
  request's ``reg_clk`` edge or a reset falls within the access; in the committed runs every read
  was compared exactly. Bits 5:0 keep their comparison with the model's files.
* The sink gains a hold input that pulls ``m_rgb_tready`` low at once, and the test
  ``backpressure`` (run after ``markers`` in one run, since sign-off takes at most 12 runs) drives
  the flag through a one-cycle stall, a long stall with a read and a clear in it, reads and
  clears with one stall at each offset from three edges before the sampling edge to one after,
  a set and a clear together, 32 read and clear pairs under random back-pressure, a main reset
  with the flag set and a stall at the reset's first edge, and a whole run without back-pressure
  that must leave the flag 0.

Sign-off's mutant draw took no mutant from the flag's lines at its default seed, and one at seed 2
(``status_write`` inverted), which the ``backpressure`` run caught. In a separate scratch run, 37
further mutants of the flag's RTL lines (each stuck, inverted and operator change of the new
register line, its reset, the read multiplexer's bit, the write data index, the stall term and the
revision bits) ran through all 12 runs in Verilator and were all caught; that run is not a make
target.

Weak points: the bench uses the RTL's exact latencies, so it is stricter than the interface's "at
most two cycles", and a change of the register port's latency would fail it rather than pass; the
tolerance windows (a coincident edge, a reset within a ``STATUS`` access) are not exercised by the
committed runs, and were tried only in a scratch run at 14 reset offsets.

Release 1.5: the 1333 MHz grade
-------------------------------

The grade's RTL (release 1.4's with ``eco/stream_registers.patch``, ``eco/record_arrival.patch``
and ``eco/merge_split.patch``) runs release 1.4's locked bench unchanged: all twelve runs in the
grade's configurations of both levels, with coverage and mutants, in CI (``b15-part-function``,
``b15-top-function``), and on the final netlists in sign-off's gate simulation. What covers the
changes:

* The stream port registers: the bench's throughput (1,000 and 997.9 beats a kcycle), its reset
  monitor, and four assertions in the RTL, each a promise of the look-ahead ready: a grid row that
  a splat beat starts has a credit, a frame that it starts has room in the frame queue, the depth
  queue never overflows, and a depth line starts only once its rows are written. ``make
  b15-stream-assertions-fails`` runs two copies with the look-ahead broken (credits ignored, one
  more depth beat let in) in the bench's ``pressure`` and ``stalls`` runs, and each must fail on
  its assertion. The four-state reset check gives ``s_splat_tready`` 139 edges after the release,
  as release 1.4.
* The split merge sum: ``a_split_sum`` checks on every contribution that the sum and remainder equal
  the plain form's; the merge stays one cycle under ``a_merge_one_cycle``. The design review's
  reading checked the arithmetic over 235 million cases.
* The record arrival register: the bench's scoreboard of every output beat.

Not covered: the locked bench does not measure the cycles from a port handshake to the cell, so
the 7 cycles rest on the specification's edge table and the assertions above; frames narrower
than 64 pixels are outside the specification and show the faults of review S1 and S3; no assertion
covered a depth beat counted before the previous frame's release (review S4) until release 1.6. The mutant survivors
are release 1.3's at the partition; at the top 27 of 30 are caught (90%).

Release 1.6: the opacity floor
------------------------------

The locked bench stays release 1.5's regression. The changed bench (``eco/opacity_floor_tb.patch``
on a copy of release 1.5's) reads the changed model's expected outputs from ``tests/cases_rev3``,
expects ``ID`` 0x44465503 and adds two runs for the floor: ``floor_levels`` (records at ``a`` of 7
and 8, white records with ``p = a``, a slice emptied in every cell, floored slices between kept
ones, ``D = 0`` records) and ``floor_edges`` (a frame 65 pixels wide with a 48-line last row, sparse
splats at its edges, ``D = 0`` from edge taps, 30% gaps on all three streams). All twelve runs pass
on the changed RTL at both levels, with coverage and mutants, in CI (``b16-part-function``,
``b16-top-function``), and on the final netlists in sign-off's gate simulation.

* Seen and confined: release 1.5's bench on the changed RTL fails exactly the tests whose cases
  have an emptied record or read ``ID``, each failure an output beat that the floor changes or the
  other release's ``ID``; the changed bench on release 1.5's RTL fails the same tests and both floor
  runs (``make b16-floor-confined``), and the judgement refuses release 1.5's bench on its own RTL
  (``make b16-floor-confined-fails``).
* Floor mutants: every term of ``floor_zero``, ``floor_steps`` and ``floor`` dropped, inverted or
  moved, and the floor kept off one field at a time: 18 of 19 are caught by the two floor runs;
  ``steps_dividing`` survives and is equivalent, since the step count reads 7 only while dividing.
* ``a_frame_release`` (review S4) holds in the ``stalls`` and ``pressure`` runs and fires on a copy
  whose look-ahead misses a frame end (``make b16-depth-assertion-fails``).
* The committed cases are what the generator writes from the changed model (``make
  b16-cases-check``).

Not covered: the bench checks records through the pixels they make, since sign-off refuses a bench
that reaches inside the design; 21 emptied records of the locked cases change no pixel alone (all
in slice 7). The locked scoreboard prints only its first eight mismatches, so the confinement check
compares those of each failing run. The floor's flop is off the scan chains (design review, F7).

Shift mode and zero frame sizes
-------------------------------

A second bench, ``dfu_modes_tb`` in tests/modes, drives ``dfu_top`` at its ports with stimulus of
its own and judges the streams and the output, not the pixels. Every wait has a bound, and a port
that holds off a beat for more than 40,000 ``clk`` cycles fails the run.

============  ==============================================================================
Run           What it checks
============  ==============================================================================
zero_width    ``FRAME`` 0 x 2 with both streams at full rate for eight splat frames of 8,192
              beats: at least four whole depth frames are taken and four output frames leave
zero_height   ``FRAME`` 64 x 0, four frames of 262,144 beats: at least three of each
shift         a 65 x 239 frame with radius 1 and taps 4, 2 on every slice and its depth frame,
              recorded; the same frame again with ``scan_en`` raised at line 9 for 300 cycles
              at 10 ns with random ``scan_in``; both resets; the frames again, which must
              match the recorded output beat for beat
============  ==============================================================================

A run passes only when the bench prints its pass line and the simulator exits 0, so an assertion
of the design that fires fails the run. The window macros' clock gate checks have no reset and stay
on in shift mode, where they hold as in functional mode. All three runs pass on the RTL of both
offered releases, release 1.7 at 750 ps (``make b17-modes``) and release 1.1 at 943 ps (``make
eco-modes``), and the shift run passes on the RTL of every release from 1.1 (``make
eco-shift-mode``, ``b13-shift-mode`` to ``b16-shift-mode``). The RTL of either offered release
without the zero size patch fails both size runs, ``zero_width`` on ``s_depth_tready`` held low and
``zero_height`` on ``a_frame_count``, and without the shift patches fails the shift run on
``a_hit_live`` (``make b17-modes-fails``, ``make eco-modes-fails``). Releases 1.2 to 1.6, no longer
offered, keep the zero size fault; their size runs are not made.

Not covered: the RTL has no scan chains, so raising ``scan_en`` opens the clock gates but leaves
every register holding functional values, and the block keeps taking beats. The shift run shows that
the assertions stay quiet and the block runs correctly after the resets, not that it recovers from
arbitrary register contents, which the four-state reset check covers from power-up. A zero width
run of eight frames does not fill the frame queue.
