Specification
=============

Design
------

Bridport-DRB is a deterministic read-return buffer for DDR5. Refresh, training
and read retry make DRAM read latency vary from read to read, and that variation
breaks cycle-exact tester runs and lockstep runs of the server processor. The
block hides it. Every read that the memory scheduler accepts gets a line slot,
the line that DRAM returns waits in that slot, and it leaves on the return port
exactly L core cycles after the accept. A line that has not arrived by then
leaves as a late return instead, so the port timing never depends on the DRAM.
You train L for each subchannel and program it over AHB-Lite.

One block serves four DDR5 subchannels (two DIMM channels) of 32 data and 8
check bits each, and the processor carries six blocks. Each subchannel has a
partition, ``drb_subch``, that captures the PHY's read data on the PHY's own
clock and hands complete lines to the core clock. The top, ``drb_top``, holds
the slots, the SRAMs, the scheduler interface, the return ports and the
registers. The partition is hardened once and placed four times.

.. list-table::
   :header-rows: 1
   :widths: 12 14 26 24 12

   * - Level
     - Module
     - Instances
     - Planned size
     - Routing
   * - partition
     - ``drb_subch``
     - ``u_subch0`` to ``u_subch3`` in ``drb_top``
     - about 11,000 cells, no macros
     - M1 to M6
   * - top
     - ``drb_top``
     - one
     - about 31,000 cells of its own, its 24 SRAMs included
     - M1 to M7

The planned sizes follow the first synthesis (see `Cell counts`_). The ports,
registers and cycle-exact behaviour are given in the interface specification
(:doc:`interface`). This page gives the plan that implements them.

Data flow
---------

A read passes through five events, and subchannel ``s`` handles its reads
independently of the other three.

1. Accept. The scheduler hands over a 16-bit tag on ``sch_acc_valid[s]`` and
   ``sch_acc_ready[s]``. The read gets the next slot in ring order, which is the
   number of accepts since core reset modulo 256, so the scheduler knows the
   slot without a return path. The top writes the tag and the accept timestamp
   into the tag RAM at that slot.
2. Issue. When the scheduler sends the read to DRAM it also hands the slot
   number over on ``sch_iss_valid[s]`` and ``sch_iss_ready[s]``. The slot enters
   the partition's in-order issue queue. DRAM returns data in issue order, so
   the queue's head names the slot of the next line to arrive. A second issue of
   an unreleased slot is a read retry, and at most two issues of one slot may
   be outstanding. An issue of a slot that is free, released or at its release
   decision, or a third outstanding issue, is an error. It enters the queue as
   a drop entry so that the queue stays aligned with the DRAM.
3. Arrival. The partition captures 320-bit DFI words on ``rd_clk``, finds the
   16 beats of each burst (a burst may start at any of the four DFI phases) and
   stamps the first word with the core timestamp, which it receives as a Gray
   code. The words cross to ``core_clk`` through an elastic buffer. The
   assembler joins two words into a 640-bit line, with the data bytes in burst
   order in bits 511:0 and the check bytes, unchanged, in bits 639:512. The
   line takes the slot at the head of the issue queue.
4. Store. The top writes the line into its slot in the five line SRAMs. The
   slot's state decides whether the line is released. A line whose slot has
   already been released is discarded.
5. Release. Two cycles before the port cycle, the top reads the slot's line
   from the SRAMs (P = 2). At edge A + L, where A is the accept edge,
   ``retS_valid`` is seen high with the tag and the line. If the line was not
   stored in time, ``retS_late`` is seen high with the tag instead, and the
   data is zero.

A slot is freed only after it has been released and every line that was
issued for it has been stored, discarded or reported lost. A free pointer
passes over such slots in ring order, and the credits on ``sch_crd_count``
follow it. A late line therefore holds back the credits of every slot behind
it until it arrives, and an 8-bit slot number is never given to a new read
while an old line for it can still arrive.

Each subchannel takes one accept and gives one release at most every two core
cycles. DFI delivers at most one line every two ``rd_clk`` cycles, which is
2.65 core cycles, so the block returns a line every two cycles only during a
burst. Each issue of a full-rate burst adds 0.65 cycles of backlog at the DFI,
and L must cover, for every read, the time that the scheduler holds it between
its accept and its issue together with the backlog that its issue meets (see
`Latency margin`_).

Units
-----

Every unit is one SystemVerilog module in its own file under ``rtl/``. SRAMs,
clock gates, clock multiplexers, reset synchronizers and synchronizers are
instantiated only through their wrappers.

.. list-table::
   :header-rows: 1
   :widths: 22 18 10 50

   * - Unit
     - Level
     - Clock
     - Job
   * - ``drb_sched_if``
     - top
     - core
     - Port registers at the west edge, accept and issue pipelines of two
       further stages to each of the four columns, exact free count and credit
       registers, drain window counter, read-clock reset synchronizers and
       flush markers.
   * - ``drb_slot_ctrl``
     - top, one per subchannel
     - core
     - Slot ring (accept, release and free pointers), two-bit slot states,
       issue classification, tag RAM scheduling, release decision, late and
       lost slots, training queue and MAXLAT.
   * - ``drb_line_store``
     - top, one per subchannel
     - core
     - Five ``drb_sram_256x128`` and one ``drb_sram_256x32``, the release
       command register and the slot of a store held behind a release read.
   * - ``drb_return_port``
     - top, one per subchannel
     - core
     - Return port register under the column's pins on the north edge, loaded
       straight from the line SRAMs' outputs.
   * - ``drb_timestamp``
     - top
     - core
     - 16-bit free-running counter, binary to Gray conversion, one Gray launch
       register at each partition's ``ts_gray`` pins. Each launch register
       loads the counter's next value, so it always carries the counter's own
       value.
   * - ``drb_ahb_regs``
     - top
     - fab and core
     - AHB-Lite subordinate, register map, request and acknowledge crossing to
       the core domain, idle check for configuration writes.
   * - ``drb_dfi_capture``
     - partition
     - rd
     - DFI input registers, phase alignment, word valid and first-word flag.
   * - ``drb_stamp_sync``
     - partition
     - rd
     - Two-stage synchronizer of ``ts_gray`` and Gray to binary conversion.
   * - ``drb_elastic_buffer``
     - partition
     - rd to core
     - DEPTH = 5 entries of word, stamp and first flag. The write pointer is a
       cyclic Gray code over 2 x DEPTH states and is synchronized into the core
       domain. DFI cannot be stalled, so the writer never tests for full and no
       read pointer crosses back. The reader detects an overrun from a read
       count that trails its own by four core edges and raises a sticky
       error.
   * - ``drb_line_assembler``
     - partition
     - core
     - Two words to one line, byte order, the line register that the top's
       SRAMs write from.
   * - ``drb_issue_queue``
     - partition
     - core
     - 64-entry in-order queue of slots, drop entries and flush markers, line
       tagging, the flush after a read-clock reset, lost reports.
   * - wrappers
     - both
     - any
     - ``drb_sram_256x128``, ``drb_sram_256x32``, ``drb_sync``,
       ``drb_reset_sync``, ``drb_clock_gate``, ``drb_clock_mux``.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 30 18 36

   * - Instance
     - Macro
     - Count
     - Contents
   * - line SRAM
     - ``fakeram_256x128`` (16.72 x 84 um)
     - 5 per subchannel, 20 in all
     - bits 128k+127 to 128k of each slot's line in macro k, address = slot
   * - tag RAM
     - ``fakeram7_256x32`` (8.36 x 42 um)
     - 1 per subchannel, 4 in all
     - tag in bits 31:16 and accept timestamp in bits 15:0, address = slot

Both macros are single-port. The five line SRAMs of a subchannel act in
lockstep. Their port takes one release read at most every two cycles and one
store at most every two cycles, because lines never leave the partition in
consecutive cycles. Every line is written straight from the partition's line
register, which holds it until one edge after the top samples ``line_valid``,
so the top keeps no copy of the line. A release read has priority, and a store
that meets one waits one cycle with only its slot number held. The data of a
release read goes from the SRAM outputs straight into the return port
register.

The tag RAM takes the accept writes and the release prefetch reads, at most
one of each every two cycles, which fills its port. With TRAIN set it also takes
one read per arriving line, to fetch the accept timestamp. Accepts are then
spaced four cycles apart, and in any four cycles the port serves one accept
write, one prefetch read and at most two training reads. The accept write goes
first, then a waiting training read, then the prefetch. A training read
therefore waits at most one cycle behind an accept write, and a training queue
of two entries is enough.

The kit's SRAM model ORs a write into the old contents, so the testbench uses
the project's own behavioural model of each macro (write replaces, read data one
edge later, output held while the macro is not enabled). The kit's SRAM views
are typical only, and every figure that rests on them is an estimate.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 24 12 26 24

   * - Clock
     - Port
     - Period
     - Source
     - Domain
   * - core
     - ``core_clk``
     - 943.4 ps
     - chip clock tree, pin at the centre of the north edge
     - top core logic and the partitions' core side
   * - read
     - ``rd_clk0`` to ``rd_clk3`` (``rd_clk`` in the partition)
     - 1,250 ps
     - PHY of each subchannel, south edge
     - capture and the buffer's write side
   * - fabric
     - ``fab_clk``
     - 2,500 ps
     - east edge
     - AHB-Lite
   * - scan
     - ``scan_clk``
     - 10 ns
     - east edge
     - every scanned register in shift mode

The clocks are asynchronous to each other, and the four read clocks are
asynchronous among themselves. Every signal that crosses goes through
``drb_sync`` or ``drb_reset_sync``, or travels as a Gray-coded bus with a
bounded spread, or is held stable while the other side reads it. The buffer's
entries are stable behind its write pointer, the AHB command registers
behind their request, and the AHB read data and response behind their
acknowledge.

There are two modes. In ``func`` mode ``test_mode`` and ``scan_en`` are 0. In
``shift`` mode both are 1, and a ``drb_clock_mux`` at the root of each domain
selects ``scan_clk``. The partition has muxes for ``core_clk`` and ``rd_clk``,
and the top has them for its core and fabric domains. No chain mixes two
functional domains, so shift needs no lockup latches. The partition has 8
chains, 4 in its core domain and 4 in its read domain. The top has 16 of its
own, 15 in its core domain and 1 in its fabric domain. Chains are balanced
within 10% inside each domain. The top's ``scan_in`` and ``scan_out`` are 48
bits wide, and each partition's chains reach them without passing through a
top register.

Every register has a synchronous reset, because ASAP7's scan flip-flops have no
asynchronous reset. The listed exceptions are these:

- the two flip-flops inside each ``drb_reset_sync``, which assert
  asynchronously and are not scanned
- the address, data and command registers of the AHB crossing, which must stay
  stable through a fabric reset until the core side has finished or cancelled
  the request
- the AHB read data and response registers (``rdata_q``, ``error_q``), which
  must stay stable through a core reset until the fabric side has taken them
  on the synchronized acknowledge, since several fabric registers read them at
  that edge

Each reset port is asserted asynchronously. ``core_rst_n`` and ``fab_rst_n``
enter through a ``drb_reset_sync`` and are released synchronously.
``rd_rstN_n`` is synchronized on both edges by a ``drb_sync`` in each domain
that uses it, so that one registered signal decides where the issue path is
cut. The effects of each reset alone are specified in :doc:`interface`.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``core_rst_n``
     - Synchronized once in the top and distributed in two register stages,
       the same depth to every core unit and to the partitions'
       ``core_rst_n`` pins. Slots, credits, queues, buffers, the timestamp and
       configuration return to their reset values. A drain window of 4,096
       core cycles follows, in which the scheduler ports are not ready and
       every partition holds its read side cleared, so no DFI data is
       captured. A clear handshake then brings each read side out of reset.
   * - ``rd_rstN_n``
     - Stops capture in partition N and cuts its issue path at one point. Every
       read issued before the cut whose line has not arrived is reported lost.
       The buffer's write pointer is kept.
   * - ``fab_rst_n``
     - Resets the AHB interface. Configuration and status in the core domain
       are kept.

Floorplan
---------

The top is four columns, one per subchannel, and each column follows its data
from the DFI at the south edge to the return port at the north edge. The die
was derived from the macro sizes and the synthesized logic of each band, which
gave 525.96 x 190.08 um, and this outline was frozen with the RTL. The
floorplan script still sizes each band and strip from its logic, but takes the
outline as given. Width that the strips do not need goes to the east strip and
height that the bands do not need goes to the output band. The script stops if
the logic no longer fits, and the floorplan check holds the die to the
outline.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Region
     - Contents
   * - south band
     - The four partitions side by side over their PHYs, with channels of
       11.77 um between them, on a port strip along the south edge.
   * - control band
     - Above each partition, its ``drb_slot_ctrl``, the line store's command
       registers and the tag RAM.
   * - SRAM row
     - Above the control band, the five line SRAMs of each column.
   * - output band
     - Along the north edge, just above the SRAMs' read-data pins, each
       ``drb_return_port`` under its own column's return pins.
   * - west strip
     - ``drb_sched_if``. Accept and issue run east along the control band,
       and free pulses come back west.
   * - east strip
     - The AHB port buffers, the fabric clock's root and the scan port
       fan-out.

``drb_ahb_regs`` has no region of its own, and placement puts it at the
centre of the die, in the control band between columns 1 and 2. In release
2.0's top (run 055's layout, ``make ahb-paths``) its 3,554 cells have their
mean at (265.4, 65.6) um, 260.6 um from the mean of its 86 AHB pins at
x = 525.9 um. It lies there because its registers meet every subchannel's:
each subchannel's configuration registers (:doc:`interface`, Registers) drive
that column's slot controller and return port, and each status and counter
read gathers from all four columns and the scheduler interface, whose pull
outweighs the 86 pins of one bus. The cost falls on the fabric clock's paths
to the east pins, which cross the east half of the die. On the same layout the
least setup slack from an AHB input is +445.8 ps at SS of the 2.5 ns fabric
period, whose input budget takes 1.25 ns after the fabric clock's arrival at
its reference register, and to an AHB output +630.1 ps. Hold is +32.8 ps at
SS and +3.2 ps at FF from the inputs, and +193.8 and +88.5 ps to the outputs.
The fabric clock's long root to the centre is part of that arrival, which the
port budgets follow.

``drb_timestamp``'s counter sits between the launch registers of columns 1
and 2, and each Gray launch register sits at its partition's ``ts_gray``
pins. The accept and issue stages of ``drb_sched_if`` and the configuration
and status registers between ``drb_ahb_regs`` and the columns are spread
along their way, so that no stage takes a long hop in one cycle.

The partition is a 2:1 rectangle, wide side horizontal, sized from its
synthesized area for 58% utilization, with the DFI on its south edge and the
line, issue and core ports on its north edge. The first synthesis fixed it at
92.34 x 46.17 um, which was frozen with the RTL as the partition's outline. Its
floorplan now takes this outline as given and reports the utilization that the
netlist reaches in it. The four partitions and their three channels take 404.68 um
of the south edge, centred on it.

Every DFI, read clock and read reset port stands on the south edge under the
partition pin that it feeds, and has a buffer in the port strip straight above
it. Sign-off wants a buffer at each switching port, and the partition's own
input buffers are not visible at the top. The strip is four rows high, and the
partitions stand on it at 3.24 um, clear of their 2 um halo. The buffers of
``rd_rstN_n`` also drive a branch that leaves beside the partition for the
scheduler interface.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Die width
     - um
   * - margins, 2 x 1.08
     - 2.16
   * - west and east strips, 2 x 10.04
     - 20.09
   * - four columns of 125.93
     - 503.71
   * - total
     - 525.96

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Die height, south to north
     - um
   * - port strip, four rows and the partitions' halo
     - 3.24
   * - partition
     - 46.17
   * - halo, control band, halo
     - 2.00 + 44.87 + 2.00
   * - SRAM row
     - 84.00
   * - halo, output band
     - 2.00 + 4.72
   * - margin
     - 1.08
   * - total
     - 190.08

A column holds five line SRAMs and three pin channels of 14 um. The SRAMs of
banks 0 and 1, and of banks 2 and 3, stand as mirrored pairs, ``S`` on the west
and ``FS`` on the east, so that the two pin edges face one common channel.
Bank 4 stands ``S`` with a channel of its own on its east side. With these
orientations the address, control and write-data pins lie low on the pin edge,
facing the control band, and the read-data pins lie high, facing the output
band. A channel of 14 um lets the flow place taps in its rows, as sign-off
wants a tap within 30 um, and holds the hold buffers on the SRAM inputs. The
SRAM row is 503.71 um wide and overhangs the partitions.

The tag RAM stands upright, pins west, in the control band under the backs of
banks 1 and 2. Turned R90 it would fit a lower band, but its M4 supply bars
would then run upright under the upright M5 straps, which cannot cross them.

.. list-table::
   :header-rows: 1
   :widths: 12 52 14

   * - Edge
     - Ports
     - Pins
   * - north
     - four return ports of 658 pins (valid, late, 16 tag bits, 640 data
       bits) over their own columns, ``core_clk`` on M7 at the centre
     - 2,633
   * - west
     - scheduler ports and ``core_rst_n``, on M4 and M6 beside the bands
       below the SRAM row
     - 149
   * - south
     - per partition ``rd_clkN``, ``rd_rstN_n``, 320 data and 4 valid bits,
       each port on M5 under the partition pin that it feeds
     - 1,304
   * - east
     - AHB-Lite (88) and scan (99), on M4 and M6
     - 187

The return pins of a column alternate between M5 and M7 in bit order, each
layer's share spread over the column's width. The partition has 326 pins on
its south edge and 726 on its north edge, all on M5.

The partition's power grid ends in M5 and M6 straps at a 5.4 um pitch, and
its M6 straps are its supply pins. The top's grid has M5 and M6 straps at a
5.4 um pitch and M7 straps at 10.8 um, which cross the partitions' M6 straps.
Over each SRAM, M5 straps at a 2.7 um pitch cross the macro's M4 supply bars.

Clocking
--------

``core_clk`` enters at the centre of the north edge and reaches every core
register in 600 ps, partition registers included, with 80 ps of skew inside
each level and 100 ps across the hierarchy. The partition's own tree runs from
its north-edge ``core_clk`` pin, and the top's tree delivers ``core_clk`` to the
four partition pins early by the partition's insertion, so that the sum is
600 ps everywhere. The partition is the same four times, so its internal spread
is the same in each, and the skew between registers in two partitions is the
partition's skew plus the difference of the top's arrivals at their pins. With
80 ps inside the partition, the top must match its arrivals at the four pins
within 20 ps.

The tree builder balances the partition pins by the insertion that the
partition's view gives, on estimated wires, and routing moves the top's
registers and the partition pins by different amounts (up to 15.7 ps at SS in
run 055's top). A run of clock buffers at each partition pin therefore sets
its delay twice: once in the clock tree stage, and again in a balance stage on
the routed top, which measures each partition's lead against the top's mean
arrival on the extracted wires and rebuilds the run to bring it to zero at SS.
The buffers are of the trees' own kind, so that the delay scales from FF to SS
as the trees do.
The project's flat timing check measures the result with both levels'
netlists and parasitics.

Each ``rd_clkN`` enters at the south edge directly under its partition, passes
one clock buffer in the port strip to the partition's ``rd_clk`` pin, and
reaches every read-side register in 350 ps with 80 ps of skew. The DFI inputs
pass one buffer each in the same strip, so the clock and its data are delayed
alike. ``fab_clk`` has a small tree in the east strip, also
within 80 ps. Clock gates (``drb_clock_gate``) are used only on banks of 64
bits or more that load under one enable, such as the DFI phase registers, and
the insertion and skew targets include the gated branches.

Port budgets are taken from the mean clock arrival at the port registers,
except the DFI inputs, which are timed against the ``rd_clk`` pin because the
PHY launches them with that clock.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Interface
     - Budget outside
     - Left inside the block
   * - scheduler
     - 613 ps in and out (65%)
     - 943.4 - 613 - 28.3 = 302 ps, from the pin to the first register and from
       the last register to the pin, so every scheduler port has a register at
       the west edge
   * - return
     - 425 ps out
     - 943.4 - 425 - 28.3 = 490 ps from the return port register to the pin
   * - DFI
     - 500 ps in, against the pin
     - 1,250 - 500 - 37.5 + 350 = 1,062 ps to the capture registers, less
       their setup, because they are clocked 350 ps after the pin
   * - AHB-Lite
     - 1.25 ns in and out
     - 2,500 - 1,250 - 75 = 1,175 ps

The PHY states no minimum delay, so the minimum input delay on the DFI inputs is
0 and their hold is repaired against the capture clock's insertion at the FF
corner. Each of the 324 DFI inputs of a partition needs a delay at least equal
to that insertion, and the partition's area plan keeps room for these
buffers.

Sizes and margins
-----------------

Elastic buffer depth
^^^^^^^^^^^^^^^^^^^^

A word written into the buffer at a ``rd_clk`` edge can stay unread for up to
700 + 4 x 943.4 + 2 x 80 = 4,634 ps. That is the write pointer's delay, three
core cycles for the two synchronizer stages and the read, one more core cycle
when the first stage resolves a changing bit late (the cycle that LINE_LAG
counts in `Latency margin`_), and the skew of both clocks. Its entry is
written again DEPTH x 1,250 ps later. DEPTH 3 gives 3,750 ps and fails, so
DEPTH is 4 (366 ps left) or 5 (1,616 ps left). The first synthesis gave the
partition 10,654 cells at DEPTH 4 and 10,914 at DEPTH 5, both far below the
19,000 cells that the requirement estimated. DEPTH is 5, the depth that comes nearest. The
reader is faster than the writer, so an overrun only occurs if ``rd_clk`` runs
faster than specified. DEPTH 5 also serves the overrun test below, which at
DEPTH 4 would keep almost no margin against a false flag at the specified clock
(five words then span at least 4 x 1,250 - 150 = 4,850 ps, against five core
cycles of 4,717 ps).

Overrun detection
^^^^^^^^^^^^^^^^^

The reader keeps a second read count that trails its own by four core edges.
At each edge at which the read side is enabled, it sets ``err_overrun`` when
the synchronized write count is more than DEPTH words ahead of the trailing
count. The flag stays set until core reset.

The trailing distance comes from the lag of the write pointer. The test sees a
write no sooner than two core edges after the first edge that follows it, which
is when the two synchronizer stages have taken it. It sees the write no later
than 4,634 ps after it, the residence bound above, and that is less than five
core cycles (4,717 ps). A write first seen at edge t was therefore made after
edge t-5 and no later than edge t-2. If the word that it writes over was still
unread at that moment, the reader took it at edge t-4 or later, so the trailing
count holds the words read before edge t-4. Every write over an unread word is
flagged at the edge at which it is first seen, and ``err_overrun`` is high by
the fifth core edge after the ``rd_clk`` edge of that write. The test holds
while writes reach the reader at least 650 ps apart after the bit spread, so
down to a ``rd_clk`` of 0.80 ns. At the first overwrite of word j the
synchronized count is then at most j + 2 and the trailing count at least j - 7,
so their distance stays below 2 x DEPTH and the count's wrap cannot hide it.
With a faster writer, more words can land in one core cycle, and the flag can
rise later than the fifth edge.

At the specified ``rd_clk`` the flag never rises. At edge t it needs six words
seen, the oldest of them read at edge t-4 or later. The reader takes a word at
every edge at which it holds one seen and unread. If it last caught up m edges
before t-4, the writes of 6 + m words reached the first synchronizer stage
within 5 + m core cycles, plus the short window in which that stage may
resolve a change late. The bit spread of 150 ps shortens a run of writes once,
not at every gap, so six writes 1,250 ps apart reach the reader over at least
5 x 1,250 - 150 = 6,100 ps, or 5,912 ps with the clock uncertainty on every
``rd_clk`` cycle. Five core cycles take 4,717 ps, so the margin is over
1,100 ps, far more than the window.

A trailing distance of three edges would miss a write made just before the
read of a word taken at edge t-4. A distance of five would also stay clear at
the specified ``rd_clk`` (six words then span at least 5,912 ps, against six
core cycles of 5,660 ps, or 5,830 ps with the core clock's uncertainty), but it
would flag at the 1.00 ns read clock that the overrun run drives to show that a
fast but not overrunning writer is left alone, where six words can be seen in
six edges (5 x 1,000 - 150 = 4,850 ps). Four edges is therefore used. With
``rd_clk`` faster than specified, the flag can also rise for an entry written
again less than two core cycles after its word was read, because the test
cannot tell such a write from one made just before the read.

Gray buses
^^^^^^^^^^

Eight buses cross on a Gray code: each buffer's write pointer and each
partition's timestamp copy. Every bit must arrive within 700 ps (a
``set_max_delay`` that also bounds every other crossing), and the bits of one
bus within 150 ps of each other. Consecutive codes differ in one bit and are
launched at least 943 ps apart, so with a spread of 150 ps a receiver never
sees two changes at once. The 700 ps bound enters the buffer depth and the
overrun test above and the lags of the latency margin below. The project's own
script measures both figures on the routed and extracted database at the SS and
FF corners.

Power
^^^^^

The static IR drop limit of 3% per rail is split into 1.0% of the supply inside
the partition and 2.0% in the top, because the drops of the two levels add. The
SRAM estimates put 20 x 3 + 4 x 1 = 64 mW into the top's grid, 16 mW in each
column's SRAM row, so the top's grid is densest over the SRAM rows.

At most 25% of the cells at each level are SLVT. Spend them first on the
scheduler ports, which have about 300 ps inside, and on the SRAM read paths.

Cell counts
^^^^^^^^^^^

The requirement planned 19,000 cells for the partition and 17,000 for the top's
own logic. These counts were estimates. The locked limits give ``cells`` of
38,000 and 34,000, twice the estimates, because synthesis settings alone move
the count by half. The sign-off size check takes these figures as the planned
sizes and passes a synthesized netlist of up to 1.5 times them, 57,000 cells
for the partition and 51,000 for the top. That is the only ceiling that
sign-off enforces, and it is loose: a partition five times the size planned
below would still pass. The project therefore keeps its own planned sizes in
the table below, about 11,000 and 31,000 cells, and every synthesis reports
its count against them. A count that stays far off a planned size changes it
here, with its reason.

.. list-table::
   :header-rows: 1
   :widths: 16 28 16 16 24

   * - Level
     - Synthesis
     - Cells
     - Planned before
     - Planned now
   * - partition
     - first, DEPTH 4
     - 10,654
     - 19,000
     -
   * - partition
     - first, DEPTH 5
     - 10,914
     - 19,000
     - about 11,000
   * - top
     - first, 24 SRAMs included
     - 60,248
     - 17,000
     -
   * - top
     - after the column rework, 24 SRAMs included
     - 31,012
     - 17,000
     - about 31,000
   * - top
     - release 2.0, 24 SRAMs included
     - 31,422
     - about 31,000
     -

By area the partition is mostly registers: the buffer's entries, the
capture's phase and hold registers, the assembler's half-line and line
registers and the queue's entries, about 4,500 flip-flops with little logic
between them. DEPTH 5 brings it nearest to the old plan, and cells added only
to reach a size would serve no function, so the planned size changes to about
11,000 cells.

The top's first synthesis gave 60,224 cells besides its 24 SRAMs. The column
rework cut the slot state to two bits, wrote every line straight from the
partition's line register and dropped the store holding and read data
registers, which brought the top to 31,012 cells with its SRAMs. What the
plan's count left out is mostly registers that the function needs: 2,632
return port registers, 848 flip-flops in each of the four slot controllers
(512 of them slot states), and the buffers on the ports. The planned size
changes to about 31,000 cells. Release 2.0's synthesis, with LATE_TAG and
the register block's held response, gives the top 31,422 cells and the
partition 10,931. Both levels stay well under the size check's ceilings, and
the block has about 75,000 cells in all with the four partitions.

Latency margin
^^^^^^^^^^^^^^

You program L for a subchannel as

   L = MAXLAT + K + (S - H_T), with K = 23

MAXLAT is the largest latency that training measured, from the accept timestamp
to the stamp of the burst's first word (see :doc:`interface`, Training). K
covers the block's own delays that MAXLAT does not see. S is the largest sum,
over the issues whose lines must leave valid, of the issue's hold I - A and
the DFI backlog b that it meets (see `What training measures`_). H_T is the
shortest hold of a training read. With H the longest hold that the scheduler
plans and B its backlog bound, S is at most H + B at DRAM latencies up to 131
cycles, so L = MAXLAT + K + B + (H - H_T) is then also safe. L must lie
between 24 and 4,095.

K is counted in core edges from the accept to the edge at which the top must
see ``line_valid``. Let the capture edge be the ``rd_clk`` edge at which the
partition registers the DFI phase that completes the burst's first word, and
let n0 be the last core edge at or before it. The line's stamp is the
timestamp of some edge E, and V is the edge at which the top samples
``line_valid``. Then

   V - A = ACCEPT_DELAY + (line_stamp - accept timestamp) + (n0 - E) + (V - n0)

and a line is on time when V <= A + L - C. Each term has an upper bound.

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Term
     - Bound
     - Derivation
   * - ACCEPT_DELAY
     - 3
     - The accept timestamp is the timestamp of edge A+3, at which the
       accept reaches ``drb_slot_ctrl`` after the port register and two
       further stages.
   * - STAMP_LAG, n0 - E
     - 4
     - The first synchronizer stage samples ``ts_gray`` two ``rd_clk`` edges,
       2,500 ps, before the capture edge. The Gray copy carries the counter's
       own value and reaches the stage within 700 ps of the core edge that
       launched it. Edges E to n0 lie in a window of 3,200 ps (3.4 core
       cycles), which holds at most 4 edges, so n0 - E is at most 3. It is one
       more if the first stage resolves a changing bit to its old value.
   * - LINE_LAG, V - n0
     - 10
     - The second word completes one ``rd_clk`` cycle after the first, and the
       buffer steps its write pointer one edge later, 2,500 ps after the
       capture edge. The pointer reaches the first synchronizer stage within
       700 ps, and n0 may lie up to one core cycle before the capture edge,
       so the first core edge that can take it is at most n0+5, or n0+6 if
       that stage resolves late. The second stage, the read register, the
       issue queue's ``line_valid`` register and the top's sampling edge add
       one edge each.
   * - C
     - 6
     - The top updates the slot's state at V+1, and the release decision at
       A+L-4 reads the state from before that edge (see :doc:`interface`,
       Store).

The 100 ps of core skew across the hierarchy leaves both edge counts
unchanged, because neither window comes within 100 ps of holding one more
edge. With every term at its bound, K = 3 + 4 + 10 + 6 = 23.

Training may meet the worst DRAM latency at another read clock phase than a
later line that has it. For one DRAM latency, the earliest stamp and the
latest V over all phases need a margin of at most 22, so K = 23 covers that
case too. In the partition's unit testbench, taken to these definitions, the
stamp lag ranged from 1 to 3 and the line lag from 6 to 9.

What training measures
~~~~~~~~~~~~~~~~~~~~~~

The term line_stamp - accept timestamp has three parts. The first is the hold
I - A, from the accept to the issue whose line leaves, counted in core edges at
the ports. The second is the DRAM latency D from that issue to the start of the
``rd_clk`` cycle in which the PHY drives the burst's first phase, and the third
the delay that the DFI adds while the line queues behind earlier lines. The DFI
takes lines in issue order and at most one per 2.65 cycles, so the line of an
issue starts no later than D + b after it, where D is the longest DRAM latency
of this issue and the ones before it, and b is the issue's backlog, the value
that a leaky bucket as in the `Backlog rule`_, counted over the port edges I,
holds right after it.

MAXLAT is the largest of these sums over the training lines. Once trained it
therefore contains the worst DRAM latency that training met, together with the
hold of the read that met it, which is at least H_T. Nothing else in it can be
counted on. The read that met the worst DRAM latency may have met no backlog,
and no read of training needs to have been held longer than H_T. What a later
read can add therefore comes only after training: its hold beyond H_T and its
backlog, at most S - H_T together, and the block's own delays after the stamp
with the difference of read clock phase from the training line, which K
covers. This gives the rule above.

The hold and the backlog of one issue are added before the largest is taken,
because one wait can show in both. The partition lowers ``iss_ready`` while
its issue queue holds 56 entries, which happens in a full-rate burst, and
``sch_iss_ready`` then holds the issues back. While the DFI is busy with the
lines ahead, an issue that waits there gains hold, but its line meets as much
less backlog, so its sum does not grow. The sum then equals the hold that the
scheduler planned plus the bucket of the `Backlog rule`_, which counts each
issue at the edge for which it is planned.

This holds up to a DRAM latency of 131 cycles. With the queue full and no
issue on its way to it, the next issue is taken at the port 5 edges after the
oldest line leaves the queue (the partition's ``iss_ready`` register, three
stages back and the port's ready register). Its line starts D cycles later,
its first word is captured within two ``rd_clk`` cycles (2.65 cycles) of that
start, and the queue gives the line up at most 9 edges after the capture (the
line lag less the top's sampling edge). The DFI spends 56 x 2.65 = 148.4
cycles on the 56 lines ahead, so it stays busy while
D + 5 + 2.65 + 9 <= 148.4, which holds up to D = 131. At a longer DRAM
latency the DFI falls idle while issues wait, and every such wait adds to S.
The issue queue, not the DFI, then limits a sustained stream, to as little as
56 lines in D + 16.7 cycles.

In the latency_bound run, at a DRAM latency of 48 cycles, a read planned with
a hold of 403 cycles waited 42 more behind the full queue. S was 532.66 at the
testbench's core period of 944 ps, within H + B = 533, and the rule gave
L = 601.

S counts every issue whose line must leave valid, the first issue and an
in-time retry alike, and refused issues add to the backlog of the issues after
them. A scheduler that offers every issue one edge after its accept and keeps
the backlog rule has S = 1 + B at most up to that DRAM latency, so with
H_T = 1 it programs L = MAXLAT + K + B, as the workload and training runs do.
A scheduler that can hold a read longer, behind a bank conflict or when it
reorders reads, either holds every training read as long or adds the
difference to L. An issue whose hold and backlog
together pass S can give a late release.

Backlog rule
~~~~~~~~~~~~

B is the backlog bound. Number the issues of one subchannel in the order in
which the issue port takes them, and count every issue, retries and issues
refused as errors included, because DRAM returns a line on the DFI for each of
them. Let O_i be the edge for which the scheduler plans issue i, its accept
edge plus the hold that it plans, or the edge that it plans for a retry,
whether or not ``sch_iss_ready`` takes the issue there. For any two issues
m < i the scheduler must keep

   2.65 x (i - m) - (O_i - O_m) <= B

in core cycles, where a refresh pause of R cycles that stops the DFI counts as
R / 2.65 issues. The line of issue i can arrive no earlier than 2.65 x (i - m)
cycles after the line of issue m, so the left side is the delay that the DFI
and the full issue queue together add to line i beyond its own DRAM latency
and planned hold. Counted at the edges at which the port takes the issues, the
rule would take the waits behind the full queue for gaps. The figure 2.65 is
the DFI's shortest spacing of two lines. Where DRAM timing spaces two
consecutive lines further apart, as tCCD_L does within one bank group, count
that spacing in place of 2.65 for the pair.

The rule runs over issues, not accepts, because DRAM returns one line per
issue in issue order. A retry or a refused issue adds a line that has no
accept of its own. A read that is issued after reads accepted later than it
waits for its issue, and its hold counts that wait, not its backlog.

In the scheduler the rule is a leaky bucket. Keep a backlog b in cycles, and
at each issue set b = max(0, b + 2.65 - g), where g is the number of cycles
from the previous issue's planned edge to this one's, and add R at each
refresh pause. The value of b right after an issue covers that issue's wait
behind the full queue and its backlog together. The scheduler must plan no
issue that would take b above B.

The system's longest full-rate burst is 200 issues at one per two cycles,
which gives 0.65 x 199 = 129.35 cycles, so B = 130. Issued one edge after each
accept, as the training reads are, such a burst has S = 1 + 129.35, and the
rule gives L = MAXLAT + 153. Retries count in the burst. A burst of
200 reads with five retries is 205 issues, which at one per two cycles would
reach 0.65 x 204 = 132.6 cycles, so the scheduler must space some of them
further. The bound covers the backlog that one burst carries into the next.
After such a burst, 20 idle cycles take b back only to
129.35 + 2.65 - 22 = 110. A second burst at full rate may then run for 31
issues before b would pass 130, and the scheduler must slow down there.

The register accepts L down to 24. The slot controller's own pipeline, which
must write the accept's tag RAM entry and prefetch it before the decision,
works down to L = 15.

Throughput
^^^^^^^^^^

Within a burst a subchannel takes one accept and gives one valid release every
2.0 cycles, at both ends, as long as the burst's issues stay within B. The workload run
measures this as ``FIGURE cycles_per_line``. From an idle, empty ring, every
subchannel is offered an accept in every cycle for a burst of at least 200
lines, with DFI at its full rate and L set by the rule above. The figure is the
worst subchannel's cycles per line over the burst, at the accept end and at the
return end, counting valid releases only, and it must be 2.0 or less. A late
release in the window fails the run. Beyond a burst, valid lines are limited by
the DFI to one per 2.65 cycles at DRAM latencies up to 131 cycles, and by the
issue queue at longer ones (see `What training measures`_).

Spare cells
-----------

Both levels carry groups of spare cells, so that a change after tape-out can
be made in metal alone and signed off with ``[frozen]`` keeping
``base_layers`` against release 2.0. ``make release`` (``spare.mk``, settings
in the Spares section of each level's flow script) puts the groups into the
fill of each level's finished layout in ``build/flow`` and writes the result
to ``build/spare``. Neither level is placed or routed again, and no cell of
the layout moves or changes size.

A group holds the cells below, all RVT.

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - Cell
     - Count
     - Why
   * - ``SDFHx1``
     - 2
     - The layout's scan flop, the scan twin of every register; a late change
       most often adds a register stage, as release 1.1 added 132.
   * - ``INVx1``, ``INVx4``
     - 2, 1
     - Inverters of two strengths; ``INVx1`` was release 1.1's commonest gate
       (251 of its 802 cone gates), ``INVx4`` drives a longer net.
   * - ``BUFx2``, ``BUFx4``
     - 1, 1
     - Buffers of two strengths, for a hold or a long-wire fix.
   * - ``NAND2x1``, ``NOR2x1``
     - 2, 2
     - The general gates from which any function can be built.
   * - ``AND2x2``, ``OR2x2``, ``AND4x1``
     - 1 each
     - Enables and decodes; release 1.1 used 88, 24 and 23 of them.
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``
     - 1 each
     - Compound gates for a gated or qualified term in one stage.
   * - ``AO22x1``, ``AO32x1``, ``OA332x1``
     - 1 each
     - Selects. The kit has no multiplexer cell, so ``AO22x1`` with an inverter
       is the 2:1 multiplexer; ``AO32x1`` and ``OA332x1`` are the and-or and
       or-and stages of release 1.1's read-data selects (68 and 170 of them).
   * - ``XOR2x1``, ``XNOR2x1``
     - 1 each
     - Compares, parity and Gray codes.
   * - ``TIELOx1``
     - 6
     - Ties: each of the 62 spare inputs but the flops' clocks is tied low
       through one of its group's, at most 12 inputs a tie cell.
   * - ``TIEHIx1``
     - 1
     - A spare constant one for the change; its output is left open.

A group is 30 cells, 23 spares and 7 tie cells, of 3.295 um\ :sup:`2` (as the
spare stage reports it).
RVT is the threshold voltage of 4,492 of the partition's 4,493 flops and
9,772 of its 10,240 other cells, and of 7,562 of the top's 7,797 flops and
25,787 of its 35,391 other cells (the flow's final DEFs of release 2.0, taps
and fill left out), so a spare sits among cells of its own implant and has
their speed. A metal-only change cannot swap it to another threshold voltage,
since the implant is a base layer. LVT or SLVT spares would leak several
times more for their whole life, and SLVT counts against the 25% share of
`Power`_. Release 1.1's cones met timing in RVT.

Each level's core is cut into square tiles whose half diagonal is the
distance limit less 2 um, the room that a group's cells may spread off its
point: 15 um in the partition gives a pitch of 18.38 um and 5 x 3 tiles of
18.04 x 14.67 um, and 25 um at the top a pitch of 32.53 um and 17 x 6 tiles of
30.81 x 31.50 um. Each tile that holds logic cells takes a group at its centre
where logic and fill lie within 2 um of it, and else at its logic cell
nearest the centre, so that no group stands in an empty macro channel or over
a partition. Each cell of the group takes the free fill sites nearest the
group's point, in its row's orientation, and the fill under it gives way.
Where a group had to move off its tile's centre, groups are added at the
farthest logic cell left more than the limit away, until none is. The
partition takes 15 groups (4 among the line assembler's cells, 5 among the
elastic buffer's, 4 among the capture's and 2 among the issue queue's), and
the top 103 (98 on tiles and 5 added; 7, 8, 5 and 9 among the slot
controllers', 8, 6, 5 and 5 among the return ports', 12 among the scheduler
interface's, 14 among the AHB registers' and 24 among the top module's own
port, repair and clock buffers). At the top 12,155 fill cells give way. The
farthest logic cell lies 12.06 um from a group in the partition and 23.60 um
at the top (the spare check on run 055's layouts).

Every spare input but a flop's clock is tied low through a tie cell of its
group, and outputs are left open. The top has 618 tie nets. A spare flop's
scan input and scan enable are tied low like its data input, so it stays off
the scan chains. Its clock pin joins the clock net of the nearest register of
the layout, which is a leaf of that register's clock tree (``core_clk`` or
``rd_clk`` in the partition). A tied clock pin leaves the flop unclocked:
with every spare flop's clock pin moved to its group's tie net, the timer's
setup check on the partition reports "There are 30 unclocked register/latch
pins", and sign-off's constrained check asks that check to be clean
(``tests/cases/spare_clock_tied.tcl``). A clocked spare costs one clock pin
on a leaf (30 flops on 21 leaves in the partition, 206 on 91 at the top), and
the wire to it. A leaf takes at most four spare flops (``spare_leaf_flops``),
so that the groups along an edge whose only nearby registers share one leaf
do not gather their branches there and break its clock slew. At the top,
groups that stand among buffers far from any register (the port strip, the
SRAM channels) hang their flops on leaves whose nearest register is up to
61.2 um away (run 055's layout).

A metal-only change leaves every spare flop on this clock wiring, because
moving clock pins in metal changes the loads of the leaves and, with them,
setup, hold and clock slew across the level
(``runs/018_release_1_3_metal.rst``). A change therefore builds its registers
only from spare flops that already hang on a ``core_clk`` leaf with no clock
gate above it, since the change's logic holds every enable itself: 146 of the
206 flops at the top (37 hang on gated leaves of the return ports and 23 on
``fab_clk``). A spare flop that a change uses joins a scan chain of its domain
in the same change. A spare flop that no change uses is on no scan chain, and
scan neither loads nor observes it.

The nets that the stage routes, the tie nets and the clock leaves that take
spare flops, take the routing rule ``spare_space``: twice the layer's spacing
on M1 to M3 and four times on M4 to M7, so that none runs on the tracks beside
another wire, a clock trunk's among them.

Per level, the spares add 450 cells and 49.43 um\ :sup:`2` in the partition
(1.86% of its standard-cell area, taps and fill left out) and 3,090 cells and
339.39 um\ :sup:`2` at the top (5.20%), with 25.9 and 177.5 nW of leakage at
TT from the kit's Liberty (state-averaged). ``scripts/check_spares.py``
measures them on each final DEF in ``make signoff``: groups by unit, cells by
type, the farthest logic cell from a group at each level and floating spare
inputs, and writes the spare inventory into the hand-off views.

Earlier releases
----------------

Releases 1.1 to 1.3 changed release 1.0's layouts in place. Release 1.1 added
LATE_TAG (:doc:`interface`, Registers) to release 1.0's top by a functional
ECO, release 1.2 added the spare cells to both levels, and release 1.3 added
LATE_TAG bit 30 to release 1.2's top from its spare cells, in metal and via
layers alone. Both LATE_TAG changes now stand in the RTL. Release 2.0 lays
them out and adds the spare cells with release 1.2's stage, so its partition
is release 1.2's, unchanged, and its top is a new layout. The ECO and
metal-only stages (``eco.mk``, ``metal.mk``, the patches in ``eco/``,
``flow/functional_eco.tcl``, ``flow/metal_*.tcl``, ``scripts/eco_*`` and
``scripts/metal_*``) and their sign-off configurations
(``signoff/drb_top_eco.toml``, ``signoff/drb_top_metal.toml``) stay in the
tree outside the build and CI. They run at commit b4900f0, whose Makefile
includes them and whose RTL their patches apply to. The records of the three
releases are ``runs/016_release_1_1_eco.rst``,
``runs/017_release_1_2_spares.rst`` and ``runs/018_release_1_3_metal.rst``.

A metal-only change of release 2.0 uses its spares as :doc:`integration`
(Spare cells) describes. Release 1.3's stage shows the method: the new logic
is cut at nets that the layout already has, mapped onto the spare masters in
RVT, and wired into free spares near its anchors, with a spare ``BUFx4`` every
100 um of a long run, and only the changed nets are routed, with every other
wire held.

Verification
------------

The specification and an untimed SystemVerilog reference model come before the
RTL. The slot protocol (accept, issue, retry, arrival, store, release, late,
lost, drop entries and credits) is model-checked in Murphi with two or three
slots and a two-entry issue queue, and a second model follows the slot
controller's pipeline cycle by cycle. ``make model`` runs both. Each
counterexample becomes a testbench case, and the design review
(:doc:`design_review`) lists what the models found.

The top-level testbench is written from this specification, apart from the
RTL, and checks every release cycle against the reference model. Its runs are
selected with ``+test=NAME``. Every run ends by reading STATUS of each
subchannel whose read clock kept its period, and bit 16 must be clear.
Wherever a run compares the event counters with the model it also compares
LATE_TAG of that subchannel, allowing every value that the edges of the read
and of the last clear can give.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Traffic and checks
   * - workload
     - Sustained bursts at full rate on all four subchannels, with L from a
       training pass and the margin rule. Prints ``FIGURE cycles_per_line`` and
       gives the activity for power.
   * - random
     - Random traffic with the four read clocks at random phases, retries with
       a bad first copy, refresh pauses, and a round with gaps inside bursts,
       so that one line's words span three or more ``rd_clk`` cycles.
   * - training
     - TRAIN set, L above and below the latency, MAXLAT against the model,
       then traffic with L from the margin rule. LATE_TAG reads 0 before the
       first late release and then holds its tag, and after a clear it reads
       0 again through the traffic with L from the rule.
   * - latency_bound
     - Training at a DRAM latency of 48 cycles with every read issued one edge
       after its accept, then a burst of 201 reads at full rate whose first
       read is held until the other 200 have been issued, so that its hold
       and the backlog reach 403 + 130 while the full issue queue holds issues
       back. With L from the rule no release is late. A reference read, held
       H_T with no backlog and captured at the held read's read clock phase,
       must be valid within MAXLAT + K, and its least L is found. The least L
       that the derivation allows for the burst is that plus the held read's
       later capture, which must lie within S - H_T and one read clock cycle.
       At it no release is late, and one cycle below it the held read alone
       is late, on every subchannel. LATE_TAG, cleared before that burst,
       then holds the held read's tag.
   * - errors
     - Issues of a slot never accepted, a third outstanding issue, one
       applied at the edge at which the first line takes the slot from WAIT2
       to WAIT1, third issues 3 and 9 edges after the burst's last phase and
       a sweep from 3 to 6 edges after it on every subchannel, issues at and after the release decision and after a release
       whose late line is outstanding, an orphan line, an overrun, unmapped
       and illegal AHB accesses, IDLE, BUSY and SEQ transfers. LATE_TAG
       answers OKAY, and a read and a write of every offset past it in each
       subchannel's block end with ERROR.
   * - counter_saturation
     - Every event counter to 0xFFFE, to 0xFFFF and 100 events past it, with
       five classes of event at once: late releases and orphan lines on
       subchannel 0, issue errors on 1, lost reports on 2 and discarded late
       lines on 3, the last two with their late releases. Every counter of
       every subchannel is compared with the model at each step. The counters
       are then cleared one per subchannel in five rounds, a different one on
       each, and counted again from zero. LATE_TAG of one subchannel is
       cleared in each round and must then hold the first late release after
       the clears. The lost reports set the length, about 250,000 cycles.
   * - rst_core
     - Core reset in mid-traffic with reads outstanding, old lines returned in
       the drain window, one of them late in it, ``rd_clk`` stopped through the
       reset, a LATENCY write cut by the reset, an access in the first cycle
       after the window, and test mode with ``scan_clk`` held low while
       bursts arrive, which must capture nothing. LATE_TAG is set on every
       subchannel before the reset, and six unissued reads of subchannel 0
       are due late inside the window. LATE_TAG must read 0 early and late in
       the window and take the first late release after it.
   * - rst_rd
     - Read-clock reset of one subchannel in mid-burst, asserted at random
       phases, issues in the cycles around the cut, a second reset asserted
       before the first one's flush has ended, an issue in the first cycle
       after. Then the issue port held by a flush with 20 and with 30 reads
       queued and by two flushes with 20, on every subchannel, which must
       differ by exactly 10 and FLUSH_WAIT + 1 edges.
   * - rst_fab
     - Fabric reset during a LATENCY write, during a read and in the response
       cycle of a read, with ``ahb_hreadyout`` high and ``ahb_hresp`` and
       ``ahb_hrdata`` zero from the assertion, transfers in the two edges after
       the release not taken, an access in the first cycle after the block's
       fabric reset ends, and one that waits in its data phase for a request
       that the reset cut.
   * - config
     - CTRL and LATENCY writes in the cycles around an accept and an issue, L
       at 24 and 4,095, writes below 24, LATENCY writes of 4,096, 4,100 and
       0x1018, CTRL writes with reserved bits set.
   * - late_reuse
     - L below the latency across a ring wrap, lines around the cut-off, late
       lines out of ring order, checking data, tags, credits and that the
       cut-off is applied consistently. LATE_TAG is cleared between the
       phases. Then the LATE_TAG cases: a late release at the edge at which
       a write clears LATE_TAG, a read of LATE_TAG swept across the edge at
       which it takes a release, and late releases of all four subchannels at
       one edge (see `LATE_TAG sweeps`_).
   * - burst
     - Back-to-back bursts at full DFI rate, a second burst after 20 idle
       cycles at the backlog bound, a burst at the bound with five in-time
       retries, and a burst of 200 reads with read 0 issued last. None may
       give a late release.
   * - overrun_probe
     - Thirty back-to-back bursts on every subchannel with the read clocks at
       1.25 ns and again at 1.00 ns, then on each subchannel in turn forty
       with ``rd_clk`` at 0.80, 0.83, 0.85 and 0.88 ns. The testbench replays
       the elastic buffer from the phases that it drove. At 1.25 and 1.00 ns
       no entry may be written again within two core cycles of its read, and
       STATUS bit 16 must stay clear. At the faster clocks STATUS must show
       bit 16 clear until the first write that may raise it, and set in a
       read that starts eight core edges after the first write over an unread
       word.

``make units`` runs the unit testbenches in ``tests/unit``: the partition,
one column, the scheduler interface and the register block. The register
block's testbench (``tests/unit/drb_ahb_regs_tb.sv``) has a phase,
core_reset_race, for a core reset that meets an acknowledge on its way to the
fabric side. Core reset lands at each core edge of the last two fabric cycles
before the fabric side acts on the acknowledge, and after it, for a LATENCY
write that fails its idle check and for a LATENCY read. At the acting edge
each fabric register that reads ``error_q`` or ``rdata_q`` takes the value
from before or after the reset independently, in 32 mixes, 448 cut transfers
in all. Each must end with one well-formed OKAY or ERROR, a cut read with
ERROR or its value from before the reset, and the ID read that follows must
return 0x4452_4231. On a register block whose core reset clears ``error_q``
and ``rdata_q`` the testbench reports 247 errors.

LATE_TAG sweeps
^^^^^^^^^^^^^^^

A write clears LATE_TAG at an edge W of its transfer that the ports do not
show, so late_reuse finds W on subchannel 1 with LATE_COUNT, whose write clears
at the same edge of its transfer. Each trial of the sweeps accepts one read
that is never issued, so that it is released late at A+L with L = 64, and
starts one AHB access 100 ps after a core edge B whose number is a multiple
of 625. The testbench runs the core clock at 944 ps (943.4 ps rounded to the
picosecond), so it and the 2,500 ps fabric clock repeat their phases every
590 ns, which is 625 core cycles. Every access of the sweeps therefore
crosses to the core domain at the same edges after B, and W - B is the same
in every trial. In the write
sweeps an earlier late release, 20 edges before B, leaves LATE_TAG set, so a
release at W must replace a set register.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Sweep
     - What it shows
   * - LATE_COUNT write
     - The release is moved one edge per trial. LATE_COUNT counts it at A+L
       and reads 1 after the write once A+L >= W, so the first trial that
       reads 1 has A+L = W and gives W - B, which is 13 in the late_reuse
       run.
   * - LATE_TAG write
     - Trials with the release taken by LATE_TAG at A+L-1 = W-1, W and W+1.
       LATE_TAG must read 0 after the first and the trial's tag with bit 31
       set after the other two. The second trial puts the release on the
       clearing edge.
   * - LATE_TAG read
     - After a clear, reads with the release taken from W-2 on, one edge
       later per trial, until a read returns 0. Every read must return 0 or
       the whole new value, and the change must fall between two adjacent
       trials.
   * - four subchannels
     - Accepts of every subchannel at one edge and L = 64 on each, so four
       late releases meet at one edge. Each LATE_TAG must hold its own
       subchannel's tag.

Each LATE_TAG check was seen to fail on a wrong copy of ``drb_ahb_regs``: a
clear that wins over a release at its edge, the register taking a release one
edge late, a later release overwriting the first, the tag loaded one edge
after bit 31, a write that clears the next subchannel's register or none,
0x124 left unmapped, 0x128 mapped, the register without a reset, and one tag
shared by all four subchannels. The copies are not kept.

Equivalence of each netlist with its RTL is claimed in functional mode only,
with ``scan_en`` and ``test_mode`` at 0 and the scan outputs left out. What
:doc:`interface` (Scan) states for the scan outputs is checked as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Behaviour
     - Check
   * - RTL, functional and capture
     - With ``+rtl``, which ``tb/run_bench.sh`` gives, every run of the
       testbench checks that ``scan_out`` is 0 at every core edge, the test
       mode of rst_core included. A netlist run leaves this out, because
       there every bit carries a chain.
   * - RTL, shift
     - ``make scan-shift-sim-rtl`` shifts both levels' RTL and checks that
       every scan output holds 0, and holds it through capture and
       functional mode.
   * - Stitched netlist, shift
     - ``make scan-shift-sim`` shifts a random stream through every chain
       while the functional clocks run and every reset is asserted, and
       checks each chain's length and inversion against the layout flow's
       chain list, which must give a chain for every scan output.
   * - Stitched netlist, functional and capture
     - The same simulation then stops every clock, lowers ``scan_en`` and
       then ``test_mode``, and checks that every output keeps the last bit of
       its chain.

``make scan-shift-sim-case`` and ``make scan-shift-sim-rtl-case`` show these
checks failing on a partition netlist with a short chain and two crossed
chains, on one whose core clock multiplexer also passes ``core_clk`` in test
mode, on one whose ``scan_out[0]`` is gated by ``scan_en``, and on a copy of
the RTL with one scan output tied high.

``make check-floorplan-case`` shows the floorplan and scan check failing on a
placed partition whose settings, outline, rows, pins, routing layers and scan
inputs are off their targets, and in which one chain ends on the first stage
of the synchronizer behind ``rd_rst_n`` and another on one behind ``ts_gray``.
A scan output would load a first stage there, so the case passes only when
the chain-end check names both.

Surviving mutants
^^^^^^^^^^^^^^^^^

The sign-off mutant check of run 018 (partition) left 7 survivors and that of
run 020 (top) left 5. Two of them changed the length of a read-clock reset's
flush in the issue queue by one cycle, and ``rst_rd`` now catches both by
comparing the issue port's hold over one flush and over two:

- partition 22, ``drb_issue_queue.sv`` line 164, with the next marker's count
  taken as zero, so that a second marker waits one idle cycle before its flush
- partition 97, ``drb_issue_queue.sv`` line 179, with the wait counter also
  stepping in the cycle that enters the wait, so that the wait lasts 15 cycles

No specified sequence reveals the other ten, for the reasons below. The
release run 026 drew the same mutants on the changed RTL and left exactly
these ten, with the partition's numbers 30, 98, 101, 102 and 105 in place of
29, 98, 100, 101 and 104, and the elastic buffer's line 91 in place of 89. A mutant in the top
names the partition that carries it. The numbers below are those of runs 018
and 020.

On release 2.0's sources, with LATE_TAG and the held response, the top's
mutant check (``make ci`` on commit 7fe3ce0) caught 28 of 30 and 17 of 20 and
left five survivors, numbered 14, 28, 94, 102 and 108 there: the same
mutations as the top's 14, 27, 94, 103 and 109 below, and no other. None of
its mutants lies in the LATE_TAG logic or the response registers.

.. list-table::
   :header-rows: 1
   :widths: 14 34 52

   * - Mutant
     - Change
     - Why no specified sequence reveals it
   * - partition 29, top 27 (partition 2)
     - The reset write of the issue queue's entries sets one slot bit (bit 1,
       bit 6).
     - A push into an empty queue, or into one that a pop empties, goes
       straight into the head register. Every other pop loads the head from
       an entry that a push has written, and the pop that empties the queue
       loads a value that no output uses, because nothing reads the head of
       an empty queue.
   * - partition 98
     - ``drb_issue_queue.sv`` line 87, the entries lose their reset.
     - As above, no entry is read before it is written.
   * - partition 100
     - ``drb_subch.sv`` line 118, bit 7 of the drain counter inverted at its
       output.
     - Equivalent. The counter has one trajectory from reset, and with bit 7
       inverted it still first sets bit 12 after exactly 4,096 increments
       (every count was stepped through), so ``drain_active``, its only use,
       is the same in every cycle.
   * - partition 101
     - ``drb_sync.sv`` line 19 in ``u_clear_ack_sync``, the core side's
       acknowledge synchronizer loses its reset.
     - ``clear_req`` and ``clear_done`` use the synchronizer only after the
       drain window of 4,096 cycles and stay 0 until then. By that time it
       has sampled the acknowledge at every edge of the window.
   * - partition 104
     - ``drb_issue_queue.sv`` line 96, the empty test of ``flush_pop`` always
       true.
     - Redundant. A flush enters FLUSH_POP with its marker in the queue,
       because no line pops an entry while the flush drops every word, and
       it leaves FLUSH_POP in the cycle that pops the marker. The queue is
       never empty in FLUSH_POP.
   * - top 14 (partition 0)
     - ``drb_reset_sync.sv`` line 25 in ``u_core_rst_sync_rd``, the read
       side never sees core reset directly.
     - The clear handshake holds the read side cleared on its own, because
       ``clear_req`` falls with core reset and the capture and the buffer's
       writer follow it two ``rd_clk`` edges later. What changes is two more
       ``rd_clk`` edges of capture after the assertion, into a buffer that
       is then cleared unread, and, after a stopped read clock, an issue
       ready that rises about two read-clock cycles later, a count that the
       interface does not fix (:doc:`interface`, Core reset).
   * - top 94 (partition 1)
     - ``drb_elastic_buffer.sv`` line 89, the entries' clock enable loses its
       reset term, so the entries keep their words through a clear.
     - The reader takes an entry only behind the synchronized write pointer,
       and the writer starts again at entry 0 after every clear, so each
       entry is written before it is read. The reset cleared only words that
       no read reaches.
   * - top 103 (partition 0)
     - ``drb_line_assembler.sv`` line 28, every word loads the half line, not
       only a first word.
     - A line's second word then leaves ``half_valid`` set, so a line would
       differ only if another second word followed it directly. The capture
       never gives two second words in a row: each burst gives a first word
       and then a second, a read-clock reset can drop a burst's second word
       but never keeps a second word without its first, and a flush clears
       ``half_valid``. Only an overrun, with ``rd_clk`` faster than
       specified, loses a first word between two second words.
   * - top 109 (partition 3)
     - ``drb_elastic_buffer.sv`` line 89, the entry at the write pointer is
       written at every ``rd_clk`` edge, not only with a word.
     - That entry's old word is lost one ``rd_clk`` edge after the writer
       reaches it, not at the next write. Each word is still kept for at
       least DEPTH x 1,250 = 6,250 ps after it is written, against the
       4,634 ps that it can wait to be read (see `Elastic buffer depth`_).
       Only a read clock faster than specified shows it, as with the
       overrun threshold that ``signoff/pending`` lists.
