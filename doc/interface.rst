Interface
=========

``drb_top`` serves four subchannels through four identical sets of ports. For
each one, you hand reads over on the accept port, tell the block when you issue
them to DRAM, and receive each line on the return port exactly L core cycles
after its accept. This page gives what is seen at the ports and registers,
cycle by cycle, for ``drb_top`` and for the partition ``drb_subch``.

Conventions
-----------

Core cycles are counted in rising edges of ``core_clk``. A value "seen at edge
n" is the value that a register samples at edge n. A handshake happens at the
edge at which valid and ready are both seen high. Valid may rise and fall at
any edge, and the block samples the tag or slot only at the handshake.
Subchannel ``s`` (also written N or S in port names) runs from 0 to 3, and its
W-bit field in a vector such as ``sch_acc_tag`` is ``[W*s +: W]``. A is the
edge of a read's accept, and L is the subchannel's LATENCY register. The core
timestamp is a 16-bit counter that starts at 0 when core reset ends and rises by
one at every core edge, and "the timestamp at edge n" is its value seen at edge
n.

Every scheduler output, return port output and partition output, apart from
the scan outputs, comes straight from a register.

Ports of drb_top
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 7 6 12 9 44

   * - Port
     - Width
     - Dir
     - Clock
     - Edge
     - Meaning
   * - ``core_clk``
     - 1
     - in
     -
     - north
     - Core clock, 943.4 ps, at the centre of the edge.
   * - ``core_rst_n``
     - 1
     - in
     - async
     - west
     - Core reset, active low.
   * - ``sch_acc_valid``
     - 4
     - in
     - core
     - west
     - Accept request, one bit per subchannel.
   * - ``sch_acc_ready``
     - 4
     - out
     - core
     - west
     - The subchannel takes an accept at the next edge.
   * - ``sch_acc_tag``
     - 64
     - in
     - core
     - west
     - Tag of the accepted read, 16 bits per subchannel.
   * - ``sch_iss_valid``
     - 4
     - in
     - core
     - west
     - Issue report, one bit per subchannel.
   * - ``sch_iss_ready``
     - 4
     - out
     - core
     - west
     - The subchannel takes an issue at the next edge.
   * - ``sch_iss_slot``
     - 32
     - in
     - core
     - west
     - Slot of the issued read, 8 bits per subchannel.
   * - ``sch_crd_count``
     - 36
     - out
     - core
     - west
     - Free slots, 0 to 256, 9 bits per subchannel.
   * - ``retS_valid``
     - 1
     - out
     - core
     - north
     - A line leaves for subchannel S (S = 0 to 3, four ports).
   * - ``retS_late``
     - 1
     - out
     - core
     - north
     - A release found no stored line.
   * - ``retS_tag``
     - 16
     - out
     - core
     - north
     - Tag of the released read.
   * - ``retS_data``
     - 640
     - out
     - core
     - north
     - The line, zero unless ``retS_valid`` is high.
   * - ``rd_clkN``
     - 1
     - in
     -
     - south
     - Read clock of subchannel N, 1,250 ps, from its PHY, under partition N.
   * - ``rd_rstN_n``
     - 1
     - in
     - async
     - south
     - Read-clock reset of subchannel N, active low.
   * - ``dfiN_rddata``
     - 320
     - in
     - rd_clkN
     - south
     - DFI read data, four phases of 80 bits.
   * - ``dfiN_rddata_valid``
     - 4
     - in
     - rd_clkN
     - south
     - Valid of each DFI phase.
   * - ``fab_clk``
     - 1
     - in
     -
     - east
     - Fabric clock, 2,500 ps.
   * - ``fab_rst_n``
     - 1
     - in
     - async
     - east
     - Fabric reset, active low.
   * - ``ahb_hsel``
     - 1
     - in
     - fab
     - east
     - AHB-Lite select.
   * - ``ahb_haddr``
     - 12
     - in
     - fab
     - east
     - Byte address.
   * - ``ahb_htrans``
     - 2
     - in
     - fab
     - east
     - Transfer type.
   * - ``ahb_hwrite``
     - 1
     - in
     - fab
     - east
     - Write when high.
   * - ``ahb_hsize``
     - 3
     - in
     - fab
     - east
     - Transfer size, word (``3'b010``) only.
   * - ``ahb_hwdata``
     - 32
     - in
     - fab
     - east
     - Write data.
   * - ``ahb_hready``
     - 1
     - in
     - fab
     - east
     - Bus ready, ends the previous data phase.
   * - ``ahb_hrdata``
     - 32
     - out
     - fab
     - east
     - Read data.
   * - ``ahb_hreadyout``
     - 1
     - out
     - fab
     - east
     - Low for a wait state.
   * - ``ahb_hresp``
     - 1
     - out
     - fab
     - east
     - High for an ERROR response.
   * - ``scan_clk``
     - 1
     - in
     -
     - east
     - Scan clock, 10 ns, used in shift mode.
   * - ``scan_en``
     - 1
     - in
     - scan
     - east
     - Shift enable.
   * - ``test_mode``
     - 1
     - in
     - static
     - east
     - Selects ``scan_clk`` at every clock root and holds the resets off.
   * - ``scan_in``
     - 48
     - in
     - scan
     - east
     - Chain inputs. Bits 15:0 feed the top's chains and bits 16+8N+7 to
       16+8N feed partition N.
   * - ``scan_out``
     - 48
     - out
     - scan
     - east
     - Chain outputs, numbered as ``scan_in``.

Ports of drb_subch
------------------

The partition's north-edge ports face the top's control band. Every north-edge
input goes to a register inside the partition, apart from ``ts_gray``, which
goes to the synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 20 7 6 9 9 49

   * - Port
     - Width
     - Dir
     - Clock
     - Edge
     - Meaning
   * - ``rd_clk``
     - 1
     - in
     -
     - south
     - Read clock from the PHY.
   * - ``rd_rst_n``
     - 1
     - in
     - async
     - south
     - Read-clock reset, synchronized inside on both edges.
   * - ``dfi_rddata``
     - 320
     - in
     - rd
     - south
     - DFI read data.
   * - ``dfi_rddata_valid``
     - 4
     - in
     - rd
     - south
     - Valid of each DFI phase.
   * - ``core_clk``
     - 1
     - in
     -
     - north
     - Core clock.
   * - ``core_rst_n``
     - 1
     - in
     - core
     - north
     - Core reset, a synchronous level from the top's distribution pipeline.
   * - ``ts_gray``
     - 16
     - in
     - core
     - north
     - Core timestamp in Gray code, from the top's launch register, which
       carries the counter's own value.
   * - ``iss_valid``
     - 1
     - in
     - core
     - north
     - A queue entry is presented. The partition takes every entry.
   * - ``iss_ready``
     - 1
     - out
     - core
     - north
     - The partition has room, its read side runs, and it is not flushing.
   * - ``iss_slot``
     - 8
     - in
     - core
     - north
     - Slot of the entry.
   * - ``iss_drop``
     - 1
     - in
     - core
     - north
     - The entry is a drop entry, whose line is discarded inside.
   * - ``iss_flush``
     - 1
     - in
     - core
     - north
     - The entry is a flush marker, and ``iss_slot`` is ignored.
   * - ``line_valid``
     - 1
     - out
     - core
     - north
     - One-cycle pulse with a tagged line.
   * - ``line_slot``
     - 8
     - out
     - core
     - north
     - Slot of the line.
   * - ``line_stamp``
     - 16
     - out
     - core
     - north
     - Arrival stamp of the line's first word, binary.
   * - ``line_data``
     - 640
     - out
     - core
     - north
     - The line.
   * - ``lost_valid``
     - 1
     - out
     - core
     - north
     - One-cycle pulse reporting a lost entry during a flush.
   * - ``lost_slot``
     - 8
     - out
     - core
     - north
     - Slot of the lost entry.
   * - ``err_orphan``
     - 1
     - out
     - core
     - north
     - One-cycle pulse for a line that found the queue empty.
   * - ``err_overrun``
     - 1
     - out
     - core
     - north
     - Sticky level, the buffer has written over an unread word since core
       reset (see `Elastic buffer overrun`_).
   * - ``queue_empty``
     - 1
     - out
     - core
     - north
     - The issue queue holds no entry of any kind.
   * - ``scan_clk``
     - 1
     - in
     -
     - north
     - Scan clock.
   * - ``scan_en``
     - 1
     - in
     - scan
     - north
     - Shift enable.
   * - ``test_mode``
     - 1
     - in
     - static
     - north
     - Test mode.
   * - ``scan_in``
     - 8
     - in
     - scan
     - north
     - Chain inputs.
   * - ``scan_out``
     - 8
     - out
     - scan
     - north
     - Chain outputs.

Accept
------

An accept of subchannel s happens at edge A when ``sch_acc_valid[s]`` and
``sch_acc_ready[s]`` are seen high together, and the block takes
``sch_acc_tag[16*s +: 16]`` at that edge. The read's slot is the number of
accepts of s since core reset ended, modulo 256, so the first accept after a
reset gets slot 0 and the slots follow in ring order.

``sch_acc_ready[s]`` is seen high at edge n exactly when all of these hold:

- no accept of s happened at edge n-1, and with TRAIN set none at n-3, n-2 or
  n-1
- core reset is over and the drain window has ended
- the count of ``sch_crd_count[9*s +: 9]`` seen at edge n, less the accepts of s
  at edges n-3 and n-2, is at least 1
- no write of CTRL or LATENCY of s is being checked (see `Configuration
  writes`_)

The count ``sch_crd_count[9*s +: 9]`` seen at edge n is

   256 - (accepts of s up to edge n-4) + (slots of s freed up to edge n-F)

so an accept at edge A is reflected at exactly edge A+4, and a slot freed at
edge X (see `Slot life`_) is reflected at exactly edge X+F. F = 4, the
localparam ``FREE_DELAY`` of ``drb_sched_if``, the same for every subchannel.
The count is 256 in reset. Your pick loop can take the count seen at edge n,
subtract its own accepts at edges n-3 to n-1, and know exactly how many
accepts it may still make.

The accept passes the port register at edge A and two further stages on its way
to the column, and ``drb_slot_ctrl`` takes it at edge A + ACCEPT_DELAY, with
``ACCEPT_DELAY`` = 3 (a parameter of ``drb_slot_ctrl``). The accept timestamp
that the tag RAM keeps is the core timestamp at that edge. The accept is
applied to the slot at edge A+4.

.. list-table:: One read, at the ports and inside
   :header-rows: 1
   :widths: 24 76

   * - Edge
     - Event
   * - A
     - Accept handshake, slot n.
   * - A+1
     - ``sch_acc_ready[s]`` seen low.
   * - A+3
     - ``drb_slot_ctrl`` takes the accept, and the timestamp of this edge
       becomes the accept timestamp.
   * - A+4
     - ``sch_crd_count`` seen one lower. Slot n occupied and its tag RAM entry
       written.
   * - I (I >= A+1)
     - Issue handshake for slot n, applied at I+4.
   * - V
     - The top samples ``line_valid`` for slot n at the partition's pin, and
       the line SRAMs take the line at V or V+1.
   * - V+1
     - Slot n's state updated.
   * - A+L-4
     - Release decision.
   * - A+L-3
     - Release command register.
   * - A+L-2
     - Release read of the line SRAMs (P = 2).
   * - A+L-1
     - Return port register.
   * - A+L
     - ``retS_valid`` or ``retS_late`` seen with the tag.
   * - X (X >= A+L-3)
     - Free pointer passes slot n.
   * - X+4
     - ``sch_crd_count`` seen one higher.

Issue
-----

An issue of subchannel s happens at edge I when ``sch_iss_valid[s]`` and
``sch_iss_ready[s]`` are seen high together, and the block takes
``sch_iss_slot[8*s +: 8]`` at that edge. Issue each read to DRAM in the order in
which you report its issue, because the partition tags lines in that order.

``sch_iss_ready[s]`` is seen high at edge n exactly when all of these hold:

- no issue of s happened at edge n-1
- core reset is over and the drain window has ended
- the read-clock reset of s, as synchronized in ``drb_sched_if``, is not
  asserted, and no flush of s is outstanding (see `Read-clock reset`_)
- the partition's ``iss_ready``, carried back to the west edge in three
  register stages, is high

The partition lowers ``iss_ready`` until its clear handshake has finished after
the drain window, while its own synchronized copy of ``rd_rst_n`` is asserted,
while its queue holds 56 entries or more, and during a flush. The 8 entries
left free (``RESERVE`` of ``drb_issue_queue``) take the issues still in flight
when the top sees ``iss_ready`` low.

An issue at edge I is applied at edge I+4, the same delay as an accept, and it
is classified with the slot's state and the ring pointers as they stand before
that edge. An issue at the same edge as its slot's accept therefore finds the
slot free and is an issue error, while an issue at the next edge finds it
occupied. Each slot has one of four states, EMPTY, WAIT1, WAIT2 and STORED (see
`Slot life`_).

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Slot before the issue is applied
     - Outcome
     - Queue entry
   * - occupied, not released, not at its release decision, EMPTY
     - normal issue, becomes WAIT1
     - normal
   * - the same, STORED
     - retry after a stored copy, becomes WAIT1
     - normal
   * - the same, WAIT1
     - retry, becomes WAIT2
     - normal
   * - the same, WAIT2
     - issue error, ISSUE_ERRORS rises by 1, state unchanged
     - drop
   * - free, released, or at its release decision edge A+L-4
     - issue error, ISSUE_ERRORS rises by 1, state unchanged
     - drop

A retry is a second issue of an unreleased slot, and at most two issues of a
slot may be outstanding. Every line that comes back for the slot is written
into it, in issue order, so the latest copy wins. The slot counts as stored
only when its last issue has come back as a line. If you retry because the
first copy was bad, the good copy is released, provided it arrives by the
cut-off. An issue applied at the release decision edge or after it (port edge
I >= A+L-8) is an issue error, and the release goes ahead as decided.

An issue stays outstanding until its line updates the slot's state at V+1
(see `Store`_), and V is not visible at the ports. Count it instead from the
burst's last DFI phase. Let e be the last core edge at or before the
``rd_clk`` edge at which the partition registers that phase. Then an issue
stays outstanding until port edge e+7. A further issue of the slot made at
port edge e+7 or later no longer counts it, one made at e+3 or earlier always
does, and between the two the outcome depends on the clock phases.

The figure follows from the line lag of the specification
(:doc:`specification`, Latency margin). The last phase is registered one
``rd_clk`` cycle after the phase that completes the first word, which is more
than one core cycle, so e lies at least one edge after that phase's n0, and
V <= n0+10 <= e+9. An issue at port edge I is applied at I+4 and reads the
state from before that edge, so it sees the line's update only if
I+4 >= V+2, which holds for every I >= e+7. At the other end, the buffer
steps its write pointer one ``rd_clk`` edge after the last phase, more than
one core cycle after e, so V >= e+6 and an issue at I <= e+3 is applied at
V+1 or earlier.

Arrival
-------

The PHY drives four DFI phases in each ``rd_clk`` cycle, in time order from
phase 0 to phase 3. Each valid phase carries two beats of 40 bits.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Item
     - Position
   * - phase p (0 to 3)
     - ``dfi_rddata[80*p +: 80]``, valid ``dfi_rddata_valid[p]``
   * - beats of the j-th valid phase of a burst (j = 0 to 7)
     - beat 2j in phase bits 39:0, beat 2j+1 in phase bits 79:40
   * - one beat
     - data in bits 31:0, check in bits 39:32
   * - word w (0 or 1) of a burst
     - beats 8w to 8w+7, beat 8w+i in word bits ``[40*i +: 40]``

Valid phases are counted in time order, and every eight form one burst of 16
beats. A burst may start at any phase and span three ``rd_clk`` cycles.
Counting starts at the first valid phase after the read side leaves reset,
which is after the drain window and the clear handshake that follow core
reset, or after a read-clock reset. A gap inside a burst is a PHY fault and is
not detected, so the following phases are counted on as if there were no gap.

The first word of each burst carries a 16-bit stamp. It is the core timestamp
as synchronized into the ``rd_clk`` domain (two stages) and converted to binary.
The first synchronizer stage samples ``ts_gray`` two ``rd_clk`` edges before
the edge that registers the word's last phase. The words cross into the core
domain through the elastic buffer, and the assembler joins a first word and
the word after it into a line. A word without the first flag where a first
word is expected is discarded.

.. list-table:: Line layout, on ``line_data`` and ``retS_data``
   :header-rows: 1
   :widths: 36 64

   * - Line bits
     - Contents
   * - ``[32*b +: 32]``, b = 0 to 15
     - data bits 31:0 of beat b
   * - ``[512 + 8*b +: 8]``, b = 0 to 15
     - check bits 39:32 of beat b

Each line takes the entry at the head of the issue queue and pops it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Head of the queue
     - Outcome
   * - normal entry
     - ``line_valid`` pulses with ``line_slot``, ``line_stamp`` and
       ``line_data``.
   * - drop entry
     - The line is discarded, with no output.
   * - empty queue
     - ``err_orphan`` pulses and the line is discarded. The top counts it in
       ORPHAN_COUNT.

``line_valid`` is a one-cycle pulse and is never high in two consecutive
cycles, because the DFI delivers at most one line per 2.65 core cycles.
``line_data`` and ``line_stamp`` hold the line until the next one is loaded,
which is at least until one edge after the top has sampled ``line_valid``.
``line_valid`` and ``lost_valid`` are never high in the same cycle.

Store
-----

Let V be the edge at which the top samples ``line_valid`` (or ``lost_valid``)
high at the partition's pin. The line SRAMs take every line at V, or at V+1 if
a release read has the SRAM port at V, straight from the partition's
``line_data``, whatever the slot's state. The slot's state is updated at the
arrival edge V+1, from the state and ring pointers as they stand before V+1.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Slot before V+1
     - Outcome of a line
   * - not released, WAIT1
     - Becomes STORED, unless an issue of the slot is applied at V+1, which
       leaves it WAIT1.
   * - not released, WAIT2
     - Becomes WAIT1.
   * - released, WAIT1 or WAIT2
     - Discarded as late, WAIT1 becomes EMPTY and WAIT2 becomes WAIT1,
       DISCARD_COUNT rises by 1.
   * - EMPTY or STORED
     - Discarded, ISSUE_ERRORS rises by 1, state unchanged.

With TRAIN set, the lines of the first three rows also enter MAXLAT.

Every line reaches the line SRAMs, whether it is released or not. A late line
does no harm there, because its slot is released and is freed only after all
its lines have returned, so no new accept owns the slot yet. A line of the last
row cannot come from a correct partition, and it can change the data of a
stored slot.

Release reads are at least two cycles apart and lines at least two cycles
apart, so a store never waits more than one cycle, and the partition still
holds the line then.

The release decision at edge A+L-4 reads the state as it stands before that
edge. A line is therefore on time exactly when V+1 <= A+L-5, which is when

   V <= A + L - C, with C = 6

A line with V = A+L-5 updates the state at the decision edge itself. The slot
becomes STORED but its release is late, and the line is not counted as a
discard. A line with V >= A+L-4 is discarded as late.

A lost report is applied at its own arrival edge V+1 in the same way.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Slot before V+1
     - Outcome of a lost report
   * - WAIT1
     - Becomes EMPTY, LOST_COUNT rises by 1.
   * - WAIT2
     - Becomes WAIT1, LOST_COUNT rises by 1.
   * - EMPTY or STORED
     - Ignored, ISSUE_ERRORS rises by 1.

An unreleased slot whose last outstanding issue is reported lost is therefore
released late, even if an earlier copy was written.

Release
-------

Releases of a subchannel follow the ring order of its slots, because L does not
change while a slot is occupied. Each release runs through four register
stages.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Edge
     - Step
   * - A+L-4
     - The release decision register loads, and the release pointer passes the
       slot. The release is valid if the slot was STORED before this edge, and
       late otherwise.
   * - A+L-3
     - Release command register beside the line SRAMs, for a valid release
       only.
   * - A+L-2
     - Release read of the line SRAMs (P = 2).
   * - A+L-1
     - Return port register, loaded from the SRAM outputs.
   * - A+L
     - ``retS_*`` seen by the receiver.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 22 22

   * - Cycle
     - ``retS_valid``
     - ``retS_late``
     - ``retS_tag``
     - ``retS_data``
   * - valid release
     - 1
     - 0
     - tag
     - line
   * - late release
     - 0
     - 1
     - tag
     - 0
   * - no release
     - 0
     - 0
     - 0
     - 0

Every release lasts one cycle. Releases of one subchannel are at least two
cycles apart, four with TRAIN set. Each late release raises LATE_COUNT by 1.
The tag RAM entries of the next two slots to release are read ahead of their
decisions. The slot controller's pipeline needs L of at least 15 to write an
accept's entry and read it back in time, and LATENCY takes no value below 24.

Slot life
---------

``drb_slot_ctrl`` keeps three ring pointers over the 256 slots, accept, release
and free, each with a wrap bit. A slot between the release and accept pointers
is occupied and not yet released. A slot between the free and release pointers
is released and not yet freed. Any other slot is free. Each slot also has two
bits of state.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - State
     - Meaning
   * - EMPTY
     - No issue outstanding, and no line of this accept stored.
   * - WAIT1
     - One issue outstanding.
   * - WAIT2
     - Two issues outstanding.
   * - STORED
     - No issue outstanding, and the line of the last issue stored.

An accept moves the accept pointer at edge A+4 and sets its slot to EMPTY,
whatever the slot's last use left. The state is set at A+4, or at A+5 when an
issue of another slot is applied at A+4, which is before any issue of the slot
itself can be applied. The release decision moves the release
pointer at A+L-4. The free pointer passes the slot it points at, at edge X,
when the slot is released and its state before X is EMPTY or STORED. It passes
at most one slot per edge, in ring order. With TRAIN set it also waits until
every line that has arrived has had its accept timestamp read for MAXLAT. Since
the release pointer passes the slot at A+L-4, X is never earlier than A+L-3.
The slot is seen as a credit at edge X+4.

A slot is freed once its release has passed and each of its issues has come
back as a line, been discarded or been reported lost. A slot that was never
issued is freed right after its late release. A late line holds the free
pointer, and with it the credits of every slot behind it, until the line
arrives. A slot whose line never arrives and is never reported lost holds the
subchannel's ring until a read-clock reset of the subchannel reports it lost,
or until core reset.

Training
--------

With TRAIN set (CTRL bit 0), the top reads the accept timestamp of every line
that reaches it for a slot in WAIT1 or WAIT2, stored or discarded as late, and
keeps

   MAXLAT = max(MAXLAT, (line_stamp - accept timestamp) mod 2^16)

The stamps wait for their tag RAM reads in a queue of two entries. MAXLAT is
cleared when TRAIN changes from 0 to 1 and holds its value when TRAIN is
cleared. Because of the extra tag RAM reads, accepts are then spaced four
cycles apart. Latencies must stay below 65,536 cycles to be measured.

MAXLAT includes the time that each training read waited between its accept and
its issue. You then program L = MAXLAT + K + (S - H_T), where K = 23 is the
block's own margin, S the largest sum that your scheduler allows, over its
issues, of an issue's accept-to-issue delay and the DFI backlog at it, and H_T
the shortest accept-to-issue delay that it used in training. S is at most the
longest delay that your scheduler plans plus the backlog bound B, counted over
the edges for which it plans its issues. The specification
(:doc:`specification`, Latency margin) derives these terms and the rule over
issues that keeps the backlog within B.

Training and this rule hold for a DRAM latency D, from the issue handshake to
the start of the ``rd_clk`` cycle in which the PHY drives the burst's first
phase, of 5 to 131 core cycles. The accept timestamp is that of edge A+3
(ACCEPT_DELAY), and the stamp lags the capture of the first word by at most 4
edges, so the stamp does not precede the accept timestamp while the first word
is captured at edge A+7 or later. The capture comes at least one ``rd_clk``
cycle (1.33 cycles) after the start of the first phase's cycle, and the issue
at least one edge after the accept, so D must be at least 7 - 1.33 - 1 = 4.67
cycles. Below that the stamp can precede the accept timestamp, and MAXLAT can
wrap to 65,535, which no LATENCY value can follow. Above 131 cycles a wait
behind the full issue queue adds to S (:doc:`specification`, What training
measures).

Configuration writes
--------------------

CTRL and LATENCY of subchannel s can be changed only while s is idle: every
slot free, no accept or issue in flight inside the block, and an empty issue
queue. When such a write reaches the core domain, the block lowers
``sch_acc_ready[s]`` and waits 16 core cycles, so that every accept and issue
already in flight shows in the idle condition, before it checks the condition.
If the check passes, the register changes, ``sch_acc_ready[s]`` stays low for
at least 4 more cycles while the new value reaches the column, and the write
completes with OKAY. If it fails, nothing changes and the write completes with
ERROR. ``sch_acc_ready[s]`` is released before the write's response begins. A
LATENCY write with any of bits 31:12 set or with bits 11:0 below 24, and a CTRL
write with any of bits 31:1 set, end with ERROR without a check and do not
lower ``sch_acc_ready[s]``.

Every accept that the block takes before it lowers ``sch_acc_ready[s]`` for the
check occupies a slot, so the write ends with ERROR. An issue of s made during
the write either fails the check or arrives after it, and which of the two is
free. With no slot occupied, such an issue is an issue error in both cases.
Writes to one subchannel do not affect the traffic of the others.

Registers
---------

The registers are 32-bit words on AHB-Lite at ``fab_clk``. Reserved bits read
0. A write to CTRL or LATENCY with a reserved bit set ends with ERROR and
changes nothing, so a value that does not fit the field is never cut to it. A
write of any value to a counter clears it.

.. list-table::
   :header-rows: 1
   :widths: 18 16 16 16 34

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4452_4231
     - [31:0] block identifier
   * - 0x004
     - BLOCK_STATUS
     - RO
     - 0x0000_00F0
     - [0] core ready, [7:4] issue path held, one bit per subchannel
   * - 0x100 + 0x40*s
     - CTRL
     - RW, idle-checked
     - 0
     - [0] TRAIN
   * - 0x104 + 0x40*s
     - LATENCY
     - RW, idle-checked
     - 256
     - [11:0] L, 24 to 4,095
   * - 0x108 + 0x40*s
     - MAXLAT
     - RO
     - 0
     - [15:0] largest latency measured
   * - 0x10C + 0x40*s
     - STATUS
     - RO
     - 0x0006_0100
     - [8:0] free slots, [16] overrun, [17] queue empty, [18] idle
   * - 0x110 + 0x40*s
     - ISSUE_ERRORS
     - RO, write clears
     - 0
     - [15:0] issue errors and protocol errors
   * - 0x114 + 0x40*s
     - LATE_COUNT
     - RO, write clears
     - 0
     - [15:0] late releases
   * - 0x118 + 0x40*s
     - LOST_COUNT
     - RO, write clears
     - 0
     - [15:0] lost reports taken
   * - 0x11C + 0x40*s
     - ORPHAN_COUNT
     - RO, write clears
     - 0
     - [15:0] lines that found the issue queue empty
   * - 0x120 + 0x40*s
     - DISCARD_COUNT
     - RO, write clears
     - 0
     - [15:0] late lines discarded on arrival
   * - 0x124 + 0x40*s
     - LATE_TAG
     - RO, write clears
     - 0
     - [15:0] tag of the first late release, [30] a later late release,
       [31] valid

BLOCK_STATUS bit 0 is 1 when core reset is over and the drain window has ended.
Bit 4+s is 1 while the issue port of s is held for its read side, which is
until the partition first raises ``iss_ready`` after core reset, while the
read-clock reset is seen, and while a flush is outstanding. STATUS gives the
free-slot count as on ``sch_crd_count``, the partition's ``err_overrun`` and
``queue_empty``, and bit 18, which is 1 when a CTRL or LATENCY write would pass
its check. The five
counters saturate at 0xFFFF, and a write of any value clears one.

After core reset, BLOCK_STATUS bit 0 reads 0 until the drain window ends. Bit
4+s reads 1 through the drain window and the clear handshake of s that
follows it, until the partition raises ``iss_ready``. The Reset column gives
what the registers read after core reset, before any traffic. A read
returns the register's value seen at one core edge between the address phase
and the response.

LATE_TAG was added in release 1.1. It keeps the tag of the first late release
of s since core reset or since the last write to it. While bit 31 is clear, no
late release has been taken and bits 15:0 read 0. The first late release sets
bit 31 and loads its ``retS_tag`` into bits 15:0, and later late releases
leave bits 31 and 15:0 unchanged until a write of any value clears the
register, and set bit 30. LATE_TAG
takes a release at edge A+L-1, the edge at which the return port register
loads ``retS_late``, and LATE_COUNT counts the same release one edge later, at
A+L. A write clears LATE_TAG at the same edge of its transfer at which a write
to a counter clears the counter. That edge is one core edge between the address
phase and the response, and it is not visible at the ports. A late release
taken at it is kept (see `Same-cycle cases`_). So a late release that rises on
``retS_late`` at or before the write's address phase is cleared, and one that
rises more than one core edge after the response is never cleared by the
write: it is the tag in bits 15:0, or, where a release in between was kept,
it sets bit 30. For a release in between, whether it is cleared or kept is
free.

Bit 30 was added in release 1.3. It is set when a late release of s is taken
while bit 31 is already set and no write clears the register at that edge, so
it tells that the tag in bits 15:0 was not the only late release since the last
clear. It is taken at the same edge A+L-1 as bit 31, and once set it stays set,
with bits 31 and 15:0 unchanged, until a write of any value clears the whole
register. A write clears bit 30 at the same edge as bits 31 and 15:0, and the
clear goes first there as well: a late release taken at the clearing edge is
kept as the first one, with bit 31 set, its tag in bits 15:0 and bit 30 at 0,
whatever bit 30 held before. Bit 30 is never set while bit 31 is clear. Core
reset clears it with the rest of the register, and a fabric reset leaves it,
as it leaves every core register. Bits 29:16 read 0.

Transfers
^^^^^^^^^

The block takes an address phase at a ``fab_clk`` edge at which ``ahb_hsel``,
``ahb_htrans[1]`` and ``ahb_hready`` are all high. SEQ transfers are treated as
NONSEQ. IDLE and BUSY transfers get a zero-wait OKAY. In the data phase,
``ahb_hreadyout`` is low for each wait state. The block takes ``ahb_hwdata`` at
the end of the first data-phase cycle. An OKAY response ends with
``ahb_hreadyout`` high and ``ahb_hresp`` low, and for a read ``ahb_hrdata``
holds the data in that cycle and is 0 in every other cycle.

An ERROR response takes two cycles after any wait states. In the first,
``ahb_hresp`` is high and ``ahb_hreadyout`` low, and in the second both are
high. An access that ends with ERROR changes nothing. These accesses get ERROR:

- a size other than a word, or an address that is not word-aligned
- an unmapped offset, which is any offset that the register table does not
  list
- a write to ID, BLOCK_STATUS, MAXLAT or STATUS
- a LATENCY write with any of bits 31:12 set or with bits 11:0 below 24
- a CTRL write with any of bits 31:1 set
- a CTRL or LATENCY write whose idle check fails
- any access at 0x004 or above while core reset is asserted, or whose address
  phase comes within 16 ``core_clk`` cycles after ``core_rst_n`` rises

In release 1.0 the offsets 0x124 + 0x40*s were unmapped and ended with ERROR.
They now hold LATE_TAG and answer OKAY, to a read and to a write. Every other
unmapped offset still ends with ERROR.

ID and the ERROR responses that need no core register are answered by the
fabric side, ID with no wait state. Every other access crosses to the core
domain and back, and its number of wait states depends on the phases of
``fab_clk`` and ``core_clk``, and for CTRL and LATENCY writes on the idle check.
Do not rely on a fixed count.

Same-cycle cases
----------------

Where two requests can meet on one slot, register or SRAM port at one edge,
the outcome is fixed as follows, unless the table says the order is free.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Accept of slot n and the release of the previous read in slot n at the
       same port edge
     - Cannot happen. The old read's slot is freed at X >= A+L-3 and reaches
       ``sch_acc_ready`` no earlier than X+4 >= A+L+1, so the new accept and
       its tag RAM write come after the old entry was read.
   * - Store and release read of the same slot at one edge
     - Cannot happen. A valid release needs the slot STORED before A+L-4, and
       every issue applied from A+L-4 on is refused, so no line of the slot is
       outstanding at the read.
   * - Store and release read of different slots at one edge
     - The release read goes first, and the store follows at the next edge
       from the partition's line register, which still holds the line.
   * - Issue applied at the release decision edge A+L-4 (port edge A+L-8)
     - Issue error, drop entry. The decision uses the state from before the
       edge, so a STORED slot is released as valid with its stored copy, and
       the re-issued read's line never reaches the top.
   * - Issue applied after the release decision
     - Issue error, drop entry.
   * - Issue at the same port edge as its slot's accept
     - Issue error, drop entry. The slot stays accepted and unissued.
   * - Line and issue of the same slot applied at one edge
     - In WAIT1 the slot stays WAIT1, so the release waits for the retried
       line. In WAIT2 the issue is an issue error and the line leaves the slot
       WAIT1.
   * - Line with V = A+L-5, which updates the state at the decision edge
     - Written, released late, not counted as a discard. The slot becomes
       STORED and is freed once released.
   * - Lost report and line for the same slot
     - Never at one edge, because they share one port and come in queue
       order. Each takes one outstanding issue off the slot. Only a line that
       leaves no issue outstanding makes the slot STORED.
   * - Free pointer and an issue of the same slot at one edge
     - The slot is released, so the issue is an issue error. The slot is
       freed.
   * - Accept and a freed slot reaching the credit count at one edge
     - Both count, as the formula for ``sch_crd_count`` gives.
   * - Accept write, training read and release prefetch on the tag RAM at one
       edge
     - Served in that order, one per cycle, each before it is needed. Not seen
       at the ports beyond the four-cycle accept spacing with TRAIN set.
   * - CTRL or LATENCY write and an accept
     - An accept taken before ``sch_acc_ready[s]`` falls for the check makes
       the write end with ERROR.
   * - CTRL or LATENCY write and an issue
     - The order is free, as `Configuration writes`_ describes.
   * - Counter cleared by a write at the edge an event counts
     - The clear goes first and the event is counted after it, so the counter
       reads 1.
   * - LATE_TAG cleared by a write at the edge A+L-1 at which it takes a late
       release
     - The clear goes first and the release is taken after it, so LATE_TAG
       reads that release's tag with bit 31 set. A release taken one edge
       earlier is cleared, and LATE_TAG then reads 0 until the next late
       release.
   * - LATE_TAG cleared by a write at the edge A+L-1 at which it takes a late
       release, with bit 30 set before
     - The clear goes first, so LATE_TAG reads that release's tag with bit 31
       set and bit 30 at 0. A second late release after the clearing edge
       sets bit 30 again.
   * - Late release one edge after the clearing edge
     - Taken as the first late release since the clear: bit 31 set, its tag
       in bits 15:0, bit 30 at 0.
   * - Second late release of s, with bit 31 set and no clear at its edge
     - Bit 30 is set at edge A+L-1 of that release. Bits 31 and 15:0 keep the
       first release's tag, and every later late release leaves all three
       unchanged.
   * - Late release in the drain window after core reset
     - Cannot happen. Core reset reaches LATE_TAG, every slot and every
       release in flight at the same edge, and no accept is taken
       until the window has ended, so the first release of s comes at least
       24 edges after it. Lines returned in the window are not captured.
       LATE_TAG reads 0 through the window and until the first late release
       after it. A late release that leaves on ``retS_late`` between the
       assertion of ``core_rst_n`` and the edge at which the reset reaches
       the registers is not kept.
   * - Late releases of two or more subchannels at one edge
     - Each subchannel's LATE_TAG takes its own release as if it were alone,
       bit 30 included. A write clears the LATE_TAG of its own subchannel only.
   * - Read of a counter, LATE_TAG, MAXLAT or STATUS while it changes
     - The value from one core edge, old or new. Which edge is free. All
       fields of a register come from the same edge, so a read of LATE_TAG
       gives its old value or its new one in full, never bit 31 or bit 30
       from one edge and bits 15:0 from another. A read taken while a second
       late release sets bit 30 gives bit 30 at 0 or at 1 with the same bits
       31 and 15:0. A read and a clearing write cannot meet, because the
       register block serves one access at a time.
   * - TRAIN set and a line updating MAXLAT
     - Cannot happen, because the write needs the subchannel idle.
   * - Read-clock reset and an issue at one edge
     - Every issue taken while ``sch_iss_ready[N]`` was seen high lies ahead of
       the flush marker.

Errors
------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Event
     - What you see
   * - issue of a slot that is free, released or at its release decision, or
       a third outstanding issue
     - ISSUE_ERRORS rises. The line that DRAM returns for it is discarded in
       the partition.
   * - line or lost report for a slot in EMPTY or STORED
     - ISSUE_ERRORS rises. This cannot happen with a correct partition.
   * - line with an empty issue queue
     - ``err_orphan`` pulses and ORPHAN_COUNT rises.
   * - elastic buffer overrun
     - STATUS bit 16 is set until core reset, as `Elastic buffer overrun`_
       gives. The subchannel's lines are not reliable until then, and you must
       reset the core.
   * - line missing at the release decision
     - ``retS_late`` with the tag, and LATE_COUNT rises. LATE_TAG takes the
       tag, or sets bit 30 if bit 31 is already set and no write clears it at
       that edge (see `Same-cycle cases`_).
   * - late line arriving after its release
     - DISCARD_COUNT rises.
   * - issued read lost in a read-clock reset
     - LOST_COUNT rises, and an unreleased slot is released late.

Elastic buffer overrun
^^^^^^^^^^^^^^^^^^^^^^

An overrun occurs only when ``rd_clk`` runs faster than specified, because the
core side reads faster than DFI can write. When the elastic buffer writes a
word over one that the core side has not yet read, with ``rd_clk`` at 0.80 ns
or slower, ``err_overrun`` is high by the fifth core edge after the ``rd_clk``
edge of that write, and STATUS bit 16
follows it three core edges later. A read of STATUS whose address phase comes
after the eighth core edge that follows the write therefore returns bit 16
set. Both stay set until core reset.

While ``rd_clk`` keeps its specified period, neither is ever set, whatever the
phase of ``rd_clk`` and however the bursts follow one another. With a faster
``rd_clk`` they can also be set without an overwrite, when an entry is written
again less than two core cycles after its word was read. With ``rd_clk``
faster than 0.80 ns, several words can land in one core cycle and the flag can
rise a few edges later than the fifth.

Resets
------

Core reset
^^^^^^^^^^

``core_rst_n`` is asserted asynchronously, and the top's reset synchronizer
passes the assertion at once. The reset then reaches every core register,
partition registers included, through a distribution pipeline of two
register stages everywhere, and it ends there four edges after ``core_rst_n``
rises, give or take one edge. Hold ``core_rst_n`` low for at least 8 cycles of
a running ``core_clk``.

While the reset is seen, ``sch_acc_ready`` and ``sch_iss_ready`` are low,
``sch_crd_count`` is 256 for every subchannel, and every ``retS_*`` output is 0.
Every slot, queue entry, buffered word and release in flight is dropped without
a late or lost report, and the timestamp restarts. Configuration and counters
take their reset values. ID still answers, and every other AHB access ends
with ERROR. A transfer handshaken between the assertion and the edge at which
the reset reaches the port registers is dropped with the rest.

The register block's core side comes up three core edges after the reset has
reached its registers, and its fabric side sees that two ``fab_clk`` edges
later, so an access at 0x004 or above whose address phase comes within 16
``core_clk`` cycles after ``core_rst_n`` rises can still end with ERROR.
Repeat such an access, or start it later. From then on, registers read their
reset values through the drain window.

A drain window of 4,096 core cycles follows the end of the reset, because DRAM
may still return reads that were issued before it. In the window both
scheduler ports stay not ready, and each partition holds its read side
cleared, so nothing that the PHY returns is captured and no old read is tagged
or counted. The window is longer than the largest L. After it,
``sch_acc_ready[s]`` rises at the next edge, and the first accept gets slot 0.

Each partition then brings its read side out of reset with a clear handshake,
so that a stale write pointer never reaches a running reader, even if
``rd_clk`` was stopped during the reset. Because the read side stays cleared
until the drain window has ended, burst counting never starts inside an old
burst.

1. During core reset and the drain window the core side holds its request
   ``clear_req`` at 0.
2. The read side synchronizes ``clear_req``. While it sees 0, it holds the
   write pointer, the entries' valid state and the capture logic in reset, and
   answers with an acknowledge that says cleared.
3. After the drain window, the core side waits until its synchronized copy of
   the acknowledge says cleared, then sets ``clear_req`` to 1.
4. The read side leaves reset and answers running. When the core side sees
   running, the reader starts and the partition raises ``iss_ready``.

With the read clock running, ``sch_iss_ready[s]`` therefore rises about 12
cycles after ``sch_acc_ready[s]``. The exact count depends on the phase of
``rd_clkN``.

The core side's copy of the acknowledge resets to the value that means not
cleared, so a reset value is never taken for an answer. With ``rd_clkN``
stopped, step 3 waits until the clock runs again, and ``sch_iss_ready[N]`` stays
low until then. Accepts are not held, and a read that is accepted but never
issued is released late. If ``rd_rstN_n`` is asserted when core reset ends, no
flush marker is sent for it, because nothing has been issued. A read-clock
reset first seen after core reset ends sends a marker, even before the issue
port has opened.

Read-clock reset
^^^^^^^^^^^^^^^^

``rd_rstN_n`` is synchronized on both edges by a two-stage ``drb_sync`` in the
partition's read domain and another in ``drb_sched_if`` in the core domain.
Hold it low for at least 8 rising edges of ``core_clk`` and 8 of ``rd_clkN``. It
touches subchannel N only.

In the read domain, while the synchronized reset is seen, no word is written
into the buffer, a burst in progress is dropped, and burst counting restarts at
the first valid phase after the release. The write pointer and the entries are
kept, so the reader never sees a pointer jump.

In the core domain, one register decides the cut. From it,
``sch_iss_ready[N]`` falls and one flush marker enters the issue pipeline
behind the last issue, so every issue taken while ``sch_iss_ready[N]`` was seen
high lies ahead of the marker. The partition also lowers ``iss_ready`` while
its own synchronized copy of the reset is asserted. When it takes the marker,
it lowers ``iss_ready`` and runs its flush:

1. For FLUSH_WAIT = 16 core cycles (a parameter of ``drb_issue_queue``, longer
   than the way from DFI capture to the assembler) it drops every word and
   line.
2. It clears the assembler and pops every entry up to and including the
   marker, one per cycle, still dropping every word. Each normal entry is
   reported on ``lost_valid`` and ``lost_slot``, and drop entries are popped
   without a report.
3. It raises ``iss_ready`` again, unless its copy of the reset or the clear
   handshake still holds it.

In ``drb_sched_if`` the flush of N is outstanding from the edge at which the
synchronized reset is first seen asserted until 32 cycles after the marker has
left the port register, and after that until the partition's ``iss_ready``,
carried back, is seen high. The 32 cycles cover the marker's way to the queue
and the way of the lowered ``iss_ready`` back, so a ready level from before
the marker never ends the flush. A reset asserted again sends another marker,
and the partition runs one flush per marker. A marker that is already queued
when the flush ahead of it pops its own marker starts its flush in the next
cycle, so the flushes follow each other without a gap. Where the partition's
flush is the last thing that holds the issue port, ``sch_iss_ready[N]``
therefore rises one edge later for each further entry ahead of the marker,
and FLUSH_WAIT + 1 edges later for each further marker.

Lines that left the partition before it took the marker are stored as usual.
At the ports you see ``sch_iss_ready[N]`` low until the synchronized reset is
released and the flush has finished, the lost slots that are not yet released
leaving on ``retN_late`` at their release edges, LOST_COUNT rising, and the
credits coming back as the lost slots are freed. ``sch_acc_ready[N]`` and the
other subchannels are not affected. The PHY must return no data for reads
issued before or during its reset.

A lost slot that has not been released can be issued again after the flush.
The issue is a normal one (EMPTY to WAIT1), and if its line arrives by the
cut-off the release is valid.

Fabric reset
^^^^^^^^^^^^

``fab_rst_n`` resets the AHB interface and the fabric side of the crossing.
The crossing's address, data and command registers have no reset and stay
stable until the core side has finished or cancelled the request, so a write
cut by the reset is done in full or not at all, and which of the two is free.
Write the register again after the reset. Configuration, status and traffic in
the core domain are kept. LATE_TAG, bit 30 included, keeps its value, and a
read after the fabric reset returns it.

From the assertion, ``ahb_hreadyout`` is high, ``ahb_hresp`` and ``ahb_hrdata``
are 0, and no address phase is taken, as AHB-Lite asks of a subordinate in
reset. ``fab_rst_n`` is released through a two-stage reset synchronizer, so the
block's fabric reset ends two ``fab_clk`` edges after ``fab_rst_n`` rises,
counted from the first edge that samples it high. If you release
``fab_rst_n`` asynchronously to ``fab_clk``, allow one edge more. Start no
transfer to the block while ``fab_rst_n`` is low or in those two edges. An
address phase there is not taken, and its transfer is lost. It ends with OKAY
and changes nothing, and a read returns 0.

From the first cycle after the block's fabric reset ends, the block takes
address phases again, and ``ahb_hreadyout`` stays high while it is idle. If
the reset cut a request that the core side is still working on, the next
transfer waits in its data phase, with ``ahb_hreadyout`` low, until the core
side has finished or dropped that request, and then completes normally.

A transfer in progress when core reset is asserted completes with OKAY or
ERROR, and which of the two is free. A write that it made is undone by the
reset. A read that completes with OKAY returns the register's value seen at
one core edge between its address phase and the reset, and the transfers
after it are answered as usual.

Scan
----

``test_mode`` and ``scan_en`` select one of three modes. In test mode a
``drb_clock_mux`` at the root of every clock domain selects ``scan_clk``, and
every ``drb_reset_sync`` holds its reset released, so neither the functional
clocks nor the reset ports disturb a shift.

.. list-table::
   :header-rows: 1
   :widths: 14 12 10 64

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Scanned registers
   * - functional
     - 0
     - 0
     - Clocked by their functional clocks.
   * - capture
     - 1
     - 0
     - Load their functional inputs at each rising edge of ``scan_clk``.
   * - shift
     - 1
     - 1
     - Load the previous flop of their chain at each rising edge of ``scan_clk``.

The chains are stitched by the layout flow, so ``scan_out`` of the RTL differs
from that of a stitched netlist.

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - Mode
     - RTL
     - Stitched netlist
   * - functional and capture
     - 0 on every bit
     - Bit c is the complement of the bit that the last flop of chain c
       holds. It follows the block's state, and you must ignore it.
   * - shift
     - 0 on every bit
     - Bit c repeats ``scan_in[c]`` after L_c rising edges of ``scan_clk``,
       inverted when L_c is odd.

In the RTL, ``drb_top`` ties ``scan_out[15:0]`` to 0 and drives bits 16+8N+7 to
16+8N from the ``scan_out`` of partition N, which ``drb_subch`` ties to 0. No
register reads ``scan_in``.

In a stitched netlist every bit of ``scan_out`` carries a chain, and no bit is
tied. Chain c runs from ``scan_in[c]`` to ``scan_out[c]`` of its level. The
partition has chains 0 to 3 in its core domain and 4 to 7 in its read domain.
The top has chains 0 to 14 in its core domain and 15 in its fabric domain, and
its bits 16+8N+k carry chain k of partition N without passing a top register.
L_c is the length of chain c in flops, which the layout flow lists in
``scan_chains.txt``. A bit set on ``scan_in[c]`` before rising edge n of
``scan_clk`` appears on ``scan_out[c]`` after edge n + L_c - 1. ASAP7's scan
flop (SDFH) drives only QN, and each flop of a chain takes the QN of the one
before it, so the bit arrives inverted when L_c is odd.
