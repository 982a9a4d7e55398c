Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and had only the requirements and the plan. They worked concrete cases
through it and reported only faults that they could show. Rows 1 to 14 come
from the first review. Rows 15 to 19 come from a second review of the plan as
fixed after the first. Rows 20 and 21 are counterexamples that the slot
protocol models found in the fixed plan (Slot protocol models, Findings).
Rows 22 to 28 concern the plan as revised by the column rework (see `Revised
plan`_). Every fix below is part of the specification
(:doc:`specification`) and the interface specification (:doc:`interface`).
Testbench runs are named as ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - With L = 600 and a full ring, read 0 is late at 600 and its credit
       comes back at once. Read 256 takes slot 0, read 0's line arrives at 650
       and leaves valid as read 256's, and read 256's own line later frees
       slot 0 a second time (257 credits).
     - serious
     - A slot is freed only after its release and after each of its issues
       has been stored, discarded or reported lost. The free pointer moves in
       ring order and the credits follow it, so a late line holds back the
       credits behind it.
     - Murphi model (late line then reuse, late lines out of ring order),
       ``+test=late_reuse``
   * - 2
     - A write-side full test in the elastic buffer fires in error-free
       traffic. The pointer round trip is about 6.7 ns, so at one word per
       1.25 ns the writer sees full at word 4 with DEPTH 4 while one entry is
       in use. DFI cannot stall, and words are dropped.
     - serious
     - No full test on the write side and no read pointer crossing back. The
       depth is sized by residence, and the reader detects an overrun as a
       sticky error.
     - ``+test=burst`` with the read clocks at random phases, the Gray-bus
       table with one write pointer per buffer
   * - 3
     - DEPTH 3 leaves 60 to 220 ps on the forward path and fails with a
       registered empty flag or any added read stage.
     - serious
     - DEPTH 3 is excluded by the residence calculation, and DEPTH is 4 or 5.
       The first synthesis set it to 5.
     - specification, Elastic buffer depth, ``+test=burst``
   * - 4
     - The throughput figure is undefined under overload. With accepts every
       2 cycles and lines every 2.65, every release is late after enough lines,
       and counting late releases gives 2.0 with no data.
     - serious
     - The figure is taken over a burst of at least 200 lines from an idle
       ring, counting valid releases at both ends, and a late release fails
       the run. L covers the backlog, and the sustained rate is stated as
       DFI-limited.
     - ``+test=workload`` (``FIGURE cycles_per_line``, at most 2.0)
   * - 5
     - A read-clock reset clears the Gray write pointer from 5 to 0 (three
       bits) before the core side sees the reset. The reader computes three
       words, pops a cleared entry and releases a line with a zero half as
       valid.
     - serious
     - A read-clock reset only stops capture. The write pointer and the
       entries are cleared only under core reset, through the clear handshake
       (row 18).
     - ``+test=rst_rd``
   * - 6
     - An issue for slot 40 still in the west-to-column pipeline enters the
       queue after the flush of a read-clock reset. Slot 41's line is tagged
       40, and every later line is one slot early.
     - serious
     - The issue path is cut at one point in ``drb_sched_if``. The issue
       port's ready falls and a flush marker follows the last issue, and every
       entry ahead of the marker is reported lost.
     - Murphi model, ``+test=rst_rd`` with issues in the cycles before and
       after the cut
   * - 7
     - After a core reset alone, the PHY returns reads issued before it. They
       take new slots and leave valid with old data.
     - serious
     - A drain window of 4,096 core cycles follows core reset, with both
       scheduler ports not ready and every partition's read side held
       cleared, so no old read is captured.
     - ``+test=rst_core`` with reads outstanding and old lines returned in the
       window
   * - 8
     - The limits set ``cells`` at twice the planned sizes (38,000 and
       34,000), which lets a far larger design pass.
     - serious as reported
     - No change to the ceilings. They are twice the estimates on purpose,
       because synthesis settings alone move the count by half. Every
       synthesis reports its count against the planned size, and DEPTH was
       chosen to come nearest. The first synthesis stayed far off both
       estimates, so the planned sizes became about 11,000 and 31,000 cells,
       with their reasons, under the same ceilings. Row 26 corrects what the
       ceilings are.
     - size report of each synthesis in ``runs/``
   * - 9
     - With L too small during training, lines that arrive after their release
       are discarded unmeasured, and L is set too short.
     - minor
     - MAXLAT counts every arriving line, stored or discarded as late.
     - ``+test=training`` with L below the latency
   * - 10
     - An L or TRAIN write races an accept still in the accept pipeline and
       gets OKAY.
     - minor
     - The idle check counts accepts and issues in flight, and accept ready is
       held low during the check.
     - ``+test=config``
   * - 11
     - An issue of a slot that was never accepted stores into a free slot
       without error.
     - minor
     - Per-slot state. An issue of a free or released slot, or a third
       outstanding issue, is counted and enters the queue as a drop entry. A
       second issue of an unreleased slot is a retry (row 15).
     - ``+test=errors``
   * - 12
     - The return port has 658 pins (valid, late, 16 tag bits, 640 data
       bits), not 656.
     - minor
     - 656 bits of tag and line plus valid and late, 2,632 return pins in the
       pin plan.
     - pin-side check in CI
   * - 13
     - The late cut-off is unclear. The release read is P cycles before the
       port, so a line stored at A+L-1 is late.
     - minor
     - P = 2 is fixed. The decision at A+L-4 reads the slot's state, a line is
       on time when the top sees it by A+L-C with C = 6, and C is part of the
       margin K = 23.
     - ``+test=late_reuse`` with lines in the cycles around the cut-off
   * - 14
     - SRAM pin channels of about 11 um get no taps, because the flow skips
       rows under 14 um, and hold buffers there lie beyond the 30 um tap
       distance.
     - minor
     - Channels of at least 14 um, or taps placed by the floorplan script.
       The SRAM rows may overhang the partitions.
     - tap rule of ``signoff run --early``, placement check in CI
   * - 15
     - A retried read returns the bad first copy. The re-issue of an
       unreleased slot counts as an issue error and becomes a drop entry, so
       the good second copy is discarded.
     - serious
     - A re-issue of an unreleased slot is a retry, and at most two issues of
       a slot may be outstanding. A third is an issue error and becomes a drop
       entry. Every copy is written, the latest wins, and the slot counts as
       stored only when its last issue has returned.
     - Murphi models, ``+test=random`` with bad first copies, ``+test=errors``
       with a third issue
   * - 16
     - An asynchronous assertion of ``rd_rstN_n`` can split the issue cut.
       The marker logic samples the reset one cycle before the ready register
       does, an issue lands behind the marker, and every later tag shifts by
       one.
     - serious
     - The read-clock reset is synchronized on assertion as well as release,
       and ready and marker both follow one registered signal.
     - ``+test=rst_rd`` with the assertion at random phases and an issue in
       each cycle around it
   * - 17
     - The margin for L covers one burst, but the backlog carries into the
       next. A burst of 200 lines, 20 idle cycles and a second burst give late
       lines.
     - serious
     - B bounds the largest backlog over any accept sequence that the
       scheduler may make, and the scheduler keeps an accept-rate rule (a leaky
       bucket) that holds it within B. Row 22 restates the rule over issues.
     - ``+test=burst`` with the second burst at the bound
   * - 18
     - With ``rd_clk`` stopped during core reset, the read side keeps its old
       write pointer, and when the clock returns the pointer jumps under a
       reader that is already running.
     - serious
     - Clear handshake. The core side starts its reader only after the read
       side has shown that it was cleared and is running again, and it starts
       the handshake only when the drain window has ended.
     - ``+test=rst_core`` with ``rd_clk`` stopped through the reset
   * - 19
     - A fabric reset during a register write can corrupt core
       configuration, because the crossing's registers change while the core
       side is taking them.
     - serious
     - The crossing's address, data and command registers have no reset and
       stay stable until the core side has finished or cancelled the request.
       After a fabric reset, ``ahb_hreadyout`` stays low until the core side
       is idle. Row 25 replaces the low ``ahb_hreadyout`` with data-phase wait
       states.
     - ``+test=rst_fab`` with the reset during a LATENCY write
   * - 20
     - Retry at the release decision edge. Slot n is stored, and the
       scheduler issues it again because the first copy was bad. The issue
       reaches ``drb_slot_ctrl`` at the decision edge A+L-4 and counts as a
       retry with no error. The decision releases the stored first copy as
       valid, and the retried line is later discarded as late, so the bad copy
       leaves valid with no sign of it.
     - serious
     - An issue applied at its slot's release decision edge is an issue error
       and becomes a drop entry, as one after the decision already was.
     - Pipeline model, with this counterexample as a run that must fail,
       the column unit testbench, and ``+test=errors``, with issues at the
       decision edge and one edge after it.
   * - 21
     - Flush ended on a stale ready. After a read-clock reset,
       ``drb_sched_if`` ends the flush when the synchronized reset is released
       and its copy of the partition's ``iss_ready`` is high. That copy can
       still be high from before the marker reached the queue. Issues reopen,
       a new read's entry lands behind the marker and its line is dropped in
       the flush, and the flush leaves an entry that no line will come for, so
       every later line is tagged one slot early.
     - serious
     - ``drb_sched_if`` ignores the partition's ready for 32 cycles after the
       marker, longer than the marker's way to the queue and the ready's way
       back, and only then waits for the ready to end the flush.
     - Message model, with this counterexample as a run that must fail,
       ``+test=rst_rd`` with a reset asserted again before the first flush has
       ended

The first review also checked these points and found them sound: the S and FS
SRAM orientations against the macros' pin positions, SRAM read timing at
943 ps, one-cycle store holding, the tag RAM budget with TRAIN at four-cycle
spacing, 16-bit timestamps with L up to 4,095, cyclic Gray codes over 6, 8 and
10 states, the 48 scan ports, the uncertainty figures, 302 ps inside the
scheduler ports, four-cycle accept-to-credit over about 420 um, release to
port within the four cycles allowed, clock insertion from the planned clock
pins, the 1% and 2% IR split, and the pin counts per edge.

Revised plan
------------

After the column rework, the revised plan was reviewed again in the same way,
from the requirements and the documents alone, without the RTL, the
testbench or the models. Rows 22 to 27 are its findings. Row 28 is a
counterexample that the slot pipeline model found against the two-bit slot
state.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 22
     - The backlog rule counted accepts in accept order, but DRAM returns one
       line per issue in issue order. With L = MAXLAT + 153, a burst of 200
       accepts two cycles apart keeps the rule, yet five in-time retries in
       its first 100 reads put 205 lines on the DFI, and line 199 then waits
       142.6 cycles against B = 130. Issues refused as errors also take a DFI
       slot. The same burst with read 0 issued after reads 1 to 199 gives
       read 0 a backlog of 0 by the rule, while its line comes about 390
       cycles after its release. Both give late releases under a scheduler
       that keeps the rule.
     - serious
     - The rule runs over issues in issue order and counts every issue,
       retries and refused issues included. For issues m < i of one
       subchannel, 2.65 x (i - m) - (I_i - I_m) <= B, with I the issue
       edges, and a longer DRAM spacing such as tCCD_L replaces 2.65. Each
       read's accept-to-issue delay is bounded by H, and you train at the
       worst H or add H - H_T to L. The training notes no longer say that
       training builds no backlog.
     - ``+test=burst``, with a burst at the bound that has five in-time
       retries and a burst of 200 reads with read 0 issued last, neither
       giving a late release
   * - 23
     - The limit of two outstanding issues, with an issue counting "until its
       line has reached the block", cannot be seen at the ports, because the
       slot's state changes at V+1, up to about 10 edges after the burst's
       last DFI phase. A third issue made soon after that phase is refused,
       and if the second copy is bad as well, the bad copy leaves valid.
     - minor
     - The limit is given in port edges. With e the last core edge at or
       before the ``rd_clk`` edge that registers the burst's last phase,
       LINE_LAG = 10 gives V <= e+9, and an issue at port edge I, applied at
       I+4, sees the line only if I+4 >= V+2. An issue stays outstanding
       until port edge e+7, and a further issue at e+3 or earlier still
       counts it.
     - ``+test=errors``, with third issues 3 and 9 edges after e, the first
       refused and the second a retry
   * - 24
     - Training can give L = MAXLAT + 23 + B of 4,100 (0x1004). Whether the
       limit of 24 applied to the written word or to the field was open. On
       the field, L would become 4, below the 15 that the slot controller's
       pipeline needs, and every release would be late with a wrong tag.
     - minor
     - Fixed in the RTL. A LATENCY write with any of bits 31:12 set, or with
       bits 11:0 below 24, ends with ERROR and changes nothing. A CTRL write
       with any of bits 31:1 set ends with ERROR. A counter clears on a write
       of any value.
     - ``+test=config``, with LATENCY writes of 4,096, 4,100 and 0x1018
   * - 25
     - ``ahb_hreadyout`` was low from the assertion of ``fab_rst_n`` until the
       core side was idle. AHB-Lite requires a subordinate to keep HREADYOUT
       high in reset, so an interconnect whose HREADY multiplexer resets to
       this block stalls the bus, and the rule to wait for ``ahb_hreadyout``
       cannot be kept with several subordinates.
     - minor
     - Fixed in the RTL. ``ahb_hreadyout`` is high while ``fab_rst_n`` is low
       and while the block is idle. A transfer after the fabric reset waits
       in its data phase until the crossing's core side is idle. The block's
       fabric reset ends two ``fab_clk`` edges after ``fab_rst_n`` rises,
       and the fabric must start no transfer in those edges, because one
       there is lost.
     - ``+test=rst_fab``, with ``ahb_hreadyout`` checked high while
       ``fab_rst_n`` is low and an access in the first cycle after the
       block's fabric reset ends
   * - 26
     - The plan called the limits' cells of 38,000 and 34,000 a ceiling. The
       sign-off size check takes them as planned sizes and passes a
       synthesized netlist of up to 1.5 times that, 57,000 and 51,000 cells,
       so a partition five times its planned 11,000 cells passes.
     - minor
     - The specification says plainly what the size check enforces, and
       keeps the project's planned sizes of about 11,000 and 31,000 cells as
       the figures that each synthesis reports against.
     - size report of each synthesis in ``runs/``
   * - 27
     - The buffer residence time of 3,690 ps left out the core cycle that a
       late-resolving first synchronizer stage adds, which LINE_LAG counts.
     - minor
     - The residence time is 700 + 4 x 943.4 + 2 x 80 = 4,634 ps, which
       leaves 1,616 ps at DEPTH 5 and 366 ps at DEPTH 4. DEPTH 5 holds.
     - ``+test=burst`` with the read clocks at random phases
   * - 28
     - Third issue at the edge where the first line moves the slot from WAIT2
       to WAIT1. If a slot in WAIT2 could take a third issue, the first line
       would move it to WAIT1 at that edge while two reads are still owed.
       The slot is released late, the second line takes it to EMPTY, and the
       free pointer passes it while the third read is still in the queue
       (``tests/cases/model_third_issue.txt``).
     - serious
     - None in the RTL, which refuses the issue. It is classified with the
       state from before its edge, which is WAIT2, so it is an issue error
       and a drop entry, and the line leaves the slot WAIT1.
     - Pipeline model, with this counterexample as a run that must fail,
       the column unit testbench, ``+test=errors``

The review of the revised plan also checked these points and found them sound:
the slot protocol's same-edge cases, the store from the partition's line
register at V or V+1, the P = 2 read path, C = 6 and K = 23, the credits,
the tag RAM with TRAIN, the issue queue's reserve and the flush and drain
windows, the pin counts, the SRAM orientations, the budgets and the backlog
arithmetic.

Overrun detection
-----------------

After RTL freeze, a testbench probe with ``rd_clk`` faster than specified
overwrote unread buffer words while STATUS bit 16 stayed clear (row 29). The
change to the overrun test was reviewed in the same way, from the requirements,
the specification and the change alone (rows 30 and 31).

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 29
     - With ``rd_clk`` at 0.80 to 0.88 ns, the buffer wrote over unread
       words while STATUS bit 16 stayed 0, or rose 14 to 31 core edges
       later. The test compared the synchronized write count, which lags the
       writer by two to five core edges, with the current read count.
     - serious
     - The test compares the synchronized write count with a read count
       that trails by four core edges. Every overwrite is flagged by the
       fifth core edge after its write, and the flag never rises at the
       specified ``rd_clk`` (specification, `Overrun detection`).
     - ``+test=overrun_probe``, and the STATUS bit 16 check at the end of
       every run
   * - 30
     - The derivation took 150 ps of bit spread off every gap between
       writes, where it shortens a run of writes only once. Six writes at
       1,250 ps span at least 6,100 ps, so a trailing distance of five
       edges would not flag at the specified clock, and the stated reason
       for four edges and the claim about DEPTH 4 did not hold as written.
     - minor
     - Text only. The spread is counted once per run of writes, five edges
       is rejected because it flags at the 1.00 ns read clock of the
       overrun run, and DEPTH 4 is said to keep almost no margin.
     - ``+test=overrun_probe`` at 1.00 ns
   * - 31
     - The derivation claimed the test holds while the write pointer moves
       at most four words in one core cycle. At ``rd_clk`` 0.28 ns, five
       pointer changes fall into one core cycle, the count wraps, and the
       flag rises at the seventh core edge after the write.
     - minor
     - Text only. The bound shown is writes at least 650 ps apart after the
       spread, which holds down to 0.80 ns.
     - ``+test=overrun_probe`` at 0.80 to 0.88 ns

The review of the change also worked these cases and found them sound: the
trailing count's lag of exactly four edges, detection by the fifth edge at
0.80 to 0.90 ns, the wrap of the ten-state count, the counters at core reset
and read-clock reset and in the first cycle after each, the 4,634 ps
residence bound and the other figures of the derivation, and the timing of the
new logic at 1.06 GHz. It did not check the three-edge path from
``err_overrun`` to STATUS bit 16, which the testbench covers.

LATE_TAG (release 1.1)
----------------------

Release 1.1 adds LATE_TAG after the RTL freeze, as a functional ECO on the
released layout. The change was reviewed from the requirements, the
specification, the interface and the change alone, cycle by cycle through the
RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 32
     - The change as reviewed carried no testbench or reference model
       change, so the bench never read 0x124, and the errors run, which
       expected ERROR there, would fail. A mutant that never clears LATE_TAG
       would survive.
     - serious
     - The ECO patch carries the model and bench change: every counter check
       compares LATE_TAG, and runs cover a late release on the clearing
       edge, a read across the change, four subchannels late at one edge,
       the drain window and the offsets 0x128 to 0x13C, which still end
       with ERROR.
     - ``+test=late_reuse``, ``+test=rst_core``, ``+test=errors``,
       ``+test=training``, and the mutant check of the release 1.1 sign-off
   * - 33
     - The interface gave no window for the edge at which a write clears
       LATE_TAG. With LATE_TAG set and a late release on ``retS_late``
       between a write's address phase and its OKAY, a later read may give
       the release's tag or 0, and the text did not say that either is
       allowed.
     - minor
     - Text only. The clear falls at one core edge between the address
       phase and the response; a release before the address phase is
       cleared, one more than an edge after the response is kept, and for
       one in between the outcome is free (:doc:`interface`, Registers).
     - ``+test=late_reuse`` (sweep over the clearing edge)
   * - 34
     - The Errors table said that LATE_TAG takes a late release's tag unless
       bit 31 is already set. At a write's clearing edge with bit 31 set, the
       RTL and the same-cycle table both take the release.
     - minor
     - Text only. The row now says unless bit 31 is set and no write clears
       it at that edge.
     - ``+test=late_reuse``

The review also worked these cases and found them sound: the tag that
LATE_TAG takes equals ``retS_tag`` of the same late release, at edge A+L-1,
with LATE_COUNT at A+L; a release at the edge before, at and after the clear;
two to four subchannels late at one edge; core reset in mid-access and the
drain window; a fabric reset that cuts a write; the address decode of every
offset; and the register stage between the columns and the east edge against
the 1.06 GHz budget. It did not simulate, and it did not check the layout
ECO, which the release 1.1 sign-off covers.

LATE_TAG bit 30 (release 1.3)
-----------------------------

Release 1.3 adds bit 30 to LATE_TAG as a metal-only change. The change was
reviewed from the interface and the RTL patch alone by a reviewer who wrote
neither, case by case through the RTL and in a simulation of the register
block with the top's reset pipeline. No fault was found in the RTL. The
faults below are in the interface text. After the review, the patch gained
``late_tag_cmd_q``, a register that decodes a LATE_TAG access when the
command is taken, on which the read of bit 30 selects; it holds the same
value as the address decode whenever a command is served, and the review's
cases were not worked again on it. The
testbench runs and the mutant check of the release 1.3 sign-off cover it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 35
     - A late release with tag A001 is taken, then a second one with A002
       and no write. The RTL reads 0xC000_A001. The release 1.1 paragraph
       said that later late releases leave the register unchanged, which
       gives 0x8000_A001.
     - text only
     - Later late releases leave bits 31 and 15:0 unchanged and set bit 30
       (:doc:`interface`, Registers).
     - ``+test=late_reuse`` (two and three late releases in a row)
   * - 36
     - The Errors table said that LATE_TAG takes the tag unless bit 31 is
       set. A second late release then sets bit 30, which the row left out.
     - text only
     - The row now says that LATE_TAG takes the tag, or sets bit 30 if bit
       31 is set and no write clears it at that edge.
     - ``+test=late_reuse``, ``+test=training``
   * - 37
     - With bit 31 set, a write clears at edge C, release R1 falls in the
       free window and is taken at C, and R2 comes more than one edge after
       the response. The RTL reads 0xC000 with R1's tag, so R2's tag is not
       kept. The text said that such a release is kept.
     - text only
     - A release more than one edge after the response is never cleared by
       the write: it is the tag, or it sets bit 30 where a release in
       between was kept.
     - ``+test=late_reuse`` (sweep over the clearing edge)
   * - 38
     - A read of LATE_TAG whose address phase comes six core edges after
       ``core_rst_n`` rises ends with ERROR. The register block's core side
       comes up three edges after the reset reaches its registers, and the
       fabric side sees that two ``fab_clk`` edges later. The text allowed
       ERROR only while the reset is asserted.
     - minor
     - Text only, older than the change. An access within 16 ``core_clk``
       cycles after ``core_rst_n`` rises can still end with ERROR
       (:doc:`interface`, Core reset and Transfers).
     - ``+test=rst_core`` (a read in the first cycle after the reset ends,
       and one 16 cycles after ``core_rst_n`` rises)

The review also worked these cases and found them sound: one, two and three
late releases; a clearing write with the release one edge before, at and one
edge after the clearing edge, from an empty register, with bit 31 set and
with bits 31 and 30 set; two releases around a clear; four subchannels late
at one edge, each from a different state, and at the clearing edge of one of
them; a write to another subchannel's LATE_TAG and to every other register;
LATE_TAG writes that end with ERROR; a read whose capture edge takes a
second release; core reset in mid-traffic; a fabric reset alone and one that
cuts a LATE_TAG write; and that bit 30 never reads 1 with bit 31 at 0.

Two faults of the released design were found after release 1.3 by probing the
register block's crossings and the partition's scan settings. They are mended
in release 2.0 and listed here with their cases.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 39
     - A LATENCY write fails its idle check, so the core side sets
       ``error_q`` and then ``ack_q``. Core reset reaches the register block
       at a core edge after the acknowledge synchronizer's first stage took
       ``ack_q`` and before the fabric side acts on it. That edge cleared
       ``error_q`` and ``rdata_q`` while ``fab_state_q``, ``hresp_q``,
       ``hreadyout_q`` and ``hrdata_q`` each read them with up to 700 ps
       between their paths: an ERROR without its second cycle, or an OKAY
       that left the state machine in F_ERROR so that the next address
       phase was ignored and answered OKAY with 0, or read data mixing the
       register's bits with zeros.
     - major
     - ``rdata_q`` and ``error_q`` are held through a core reset, so every
       fabric register takes the same value (:doc:`interface`, Fabric reset).
     - ``make units``: the register block bench's ``core_reset_race`` phase
       (247 errors on the former RTL, none now)
   * - 40
     - The partition's ``crossing_inputs`` named ``ts_gray*`` alone, so the
       stitcher could end a chain on the first stage behind ``rd_rst_n``
       (``u_rd_rst_sync_rd`` or ``u_rd_rst_sync_core``) and ``scan/ends``
       would pass it. The released chains did not end there.
     - minor
     - ``crossing_inputs`` names ``rd_rst_n`` too; the chains are unchanged.
     - ``make check-floorplan-case`` (a chain ended behind ``rd_rst_n``)
