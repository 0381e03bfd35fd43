Anjouan-PDS design review
=========================

The plan was reviewed before design work by reading it against the statement
of work and working concrete cases through it. Each finding below was fixed in
the plan before the RTL was written, and each is covered by a bench run or a
flow run. Bench runs are named by their plusargs (``test=NAME``). A second
review of the plan added S1 and S2.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - Mirroring that keeps both angle and color phase maps row -1 to row 3,
       so the window of row 0 completes only with row 3. Latency grows to
       three lines and a fifth line store is needed.
     - Mirror about the edge pixel (row -k reads row k). Angle phase is kept,
       and a mirrored sample at an odd offset takes the edge quad's color, as
       the plan states.
     - ``test=border`` (W = 16, heights 4 and 7, every border pixel) and
       ``test=workload`` (W = 2448), both against the reference model
   * - R2
     - medium
     - I0 - e/4 ranges from -1024 to 5118. A clipped highlight (I0 4095,
       I90 2000, I45 = I135 4000) wraps in a 12-bit field, and with odd e
       integer halves cannot hold I0 + I90 = I45 + I135.
     - Reconciled angles carried signed with two fraction bits, emitted
       angles rounded and clamped only at the output.
     - ``test=clamps`` (both clamps, odd e, with and without reconciliation)
   * - R3
     - high
     - With the root gate closed an update never loads, so no acknowledge
       returns and staging writes are refused until a frame comes. An update
       taken at once after end of frame lands in the last two result lines.
     - A pending update is a set term of the root-gate enable. The load
       happens only while no frame is active (start of frame to the end of
       the flush and drain), which includes the cycle that accepts a start of
       frame.
     - ``test=update`` (update while idle, right after end of frame, and
       swept across the start of frame)
   * - R4
     - low
     - Reads run a word ahead and writes trail by one, so around words 256
       and 512 and at the line seam two bank channels are active together.
     - Channels share no driver or bus. In the RTL reads and writes take
       fixed cycles of the four-cycle word slot, so two channels are never
       active in one cycle.
     - ``test=workload`` at W = 2448 across both bank boundaries and the
       seam; power from the workload's activity
   * - R5
     - medium
     - Output registers at the far end of a 3.0 ns tree miss the 3.57 ns
       output budget if it is counted from the clock pin.
     - Port budgets count from the mean clock arrival, and port registers sit
       within 300 ps of it.
     - sign-off timing (port budgets and port skew of pix_clk) and the own
       clock tree check (insertion within 3.0 ns) on the routed database of
       runs record 10
   * - R6
     - high
     - With a toggle handshake, a reset of one side leaves a false or lost
       request, and writing UPDATE twice cancels the first.
     - Four-phase level handshake, UPDATE refused while pending, CFG_LOST set
       by pix_rst_n.
     - ``test=pixreset``, ``test=apbreset`` and ``test=bothreset`` (each reset
       in each cycle of the handshake, both together from random traffic)
   * - R7
     - medium
     - apb_presetn shortly before the load resets staging data while the
       request is still visible, so the load takes a mix of old, reset and
       metastable bits for a whole frame.
     - apb_presetn resets the request and control flip-flops, never the
       staging data.
     - ``test=apbreset`` (APB reset in each cycle of a pending update, then
       the active copy is the complete new or the previous configuration)
   * - R8
     - high
     - In shift, a 0 shifted into a reset synchronizer resets its domain, and
       the root gates' enables stop the chains' clocks.
     - In scan_mode each reset synchronizer output follows its pin, and both
       root gates take scan_en as test enable.
     - scan shift simulation through every chain on the final netlists of
       both revisions (``make scan-shift``, ``make eco-scan-shift``, runs
       record 10)
   * - R9
     - medium
     - Gating all of apb_clk with apb_psel stops the acknowledge synchronizer
       and pending flag while the bus is idle, so the next write is refused.
     - Only the register storage is gated by apb_psel.
     - ``test=apb`` (update acknowledged while the bus is idle, then a write
       in the next access); four-state reset simulation
       (``make reset-fourstate``, runs record 10)
   * - S1
     - high
     - Staging data have no reset, so after power-up an update that only
       wrote a new line width loads random weights and noise coefficients,
       and every result is wrong with no error.
     - A written flag per staging register, cleared by apb_presetn. UPDATE is
       refused with PSLVERR until every flag is set (STATUS.STAGED), and an
       unwritten register reads 0.
     - ``test=update`` (a configuration with one register unwritten) and
       ``test=apbreset`` (refused after an APB reset until all are written)
   * - S2
     - medium
     - If the root gate closes between lines, a line-period counter on the
       gated clock misses the blanking, and after end of frame the last two
       result lines leave early, breaking the formatter's fixed offset.
     - The line-period counter and the flush timer run on the ungated clock,
       and the root gate stays open for the whole active frame.
     - ``test=blanking`` (200 and 37 cycles of horizontal blanking, longer
       than the pipeline drain), with exact output cycles

Release 1.1 plan
----------------

The plan of release 1.1, a power recovery of the base on the same RTL,
outline and bench, was reviewed against the power breakdown of release 1.0.
Findings T1 to T6 follow. Where the covering run has not been made yet, the
row says so.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - T1
     - high
     - Tapping the ungated flip-flops behind the root gate would close their
       clock with the gate, so clk_en_q never sets again and the block stays
       asleep or in reset. Scan shift forces every gate open and hides it.
     - The free clock is taken ahead of the root gate (the pin buffer beside
       it), and the own clock tree check traces clk_en_q and both reset
       synchronizers to their port through no gate that can close.
     - ``make check-clock-tree`` and its bad case
       ``check-clock-tree-gated-bad`` (clk_en_q moved behind the root gate),
       run on release 1.0; on run p11b every free sink reaches its port
       through no gate (runs record 14), and so on release 1.1's
       recording and release runs (runs record 16)
   * - T2
     - medium
     - Targets set from totals alone would aim at the wrong cells. Most of
       the clock network's power is in leaves and delay chains, not in the
       root or the trunk.
     - Targets derived from the breakdown by kind, unit and branch.
     - runs record 13 (``make power-breakdown`` on release 1.0)
   * - T3
     - medium
     - The tree stage reads insertion 0.3 to 0.44 ns earlier than the
       extracted database (2.492 against 2.931 ns in release 1.0), so a
       tree that meets 2.8 ns there misses it after routing.
     - Trees are judged against the target less the measured offset.
     - runs record 10 (1.0's offset); runs record 14 (trees at the tree
       stage). On run p11b the extracted tree read 0.21 ns later at its
       latest sink than the tree stage (runs record 14). Runs record 15
       measured the offset sink by sink and branch by branch on p11b: the
       clock slew stage had enlarged a chain's end buffer (0.22 ns on 3,159
       sinks), and the clock wire estimate read 0.175 ns early; with 1.3
       times the capacitance, 0.015 ns (sd 0.051 ns). The tree stage now
       sizes chain ends to their loads and estimates with that capacitance.
       What was left after that was a few whole gated subtrees 0.05 to
       0.1 ns outside the rest; the clock slew stage's skew trim now
       resizes clock cells on the extracted wires, and on run p16 its
       estimate was within 6 ps of the final extraction at both ends of
       the window (runs record 16).
   * - T4
     - medium
     - A setup margin that also carries the flow's correlation error with
       sign-off, and slew margins taken from setup, would repair paths and
       nets that sign-off does not need repaired.
     - The correlation error was the cell Liberty revision, now the same as
       sign-off's, so the setup margin carries none; the slew margins stay
       set from the measured ratio of estimated to extracted slew.
     - runs record 14 (the 1.0 worst path timed with both Liberty copies);
       runs records 08 and 09 (slew ratios)
   * - T5
     - medium
     - The release's record check holds its figures within 2% of
       runs/signoff.csv, and sign-off refuses ``--release`` with
       ``--record``, so a release run on a commit whose csv came from
       another database fails.
     - One ``make signoff`` from an empty build folder after the last
       change records the csv, which is committed, and ``make release`` runs
       on that commit.
     - runs record 16: the recording run (``make signoff`` in an empty
       build folder, SIGNOFF PASS of both configurations) wrote
       runs/signoff.csv, committed in 9829361; ``make release`` on a clean
       clone of 9829361 then passed under the release bars for both
       configurations, with the record check's 20 and 21 items
   * - T6
     - medium
     - Release 1.0's ECO revision changed the wires of 8 clock nets against
       the base. dont_touch keeps repairs off a net but not the router, and
       sign-off's frozen clock tree compares cells and connections only.
     - The ECO keeps every clock net's wires as the base has them, and an
       own check compares the clock nets' wires of both DEF files net by
       net.
     - ``make eco-clock-wires``: on release 1.0's base and ECO it fails and
       lists the 8 nets, and on the new ECO stage run on 1.0's base it
       passes on 1,409 clock nets; ``eco-clock-wires-bad`` moves one
       segment by a track. On release 1.1's recording run (runs record
       16) it passed on all 1,348 clock nets and rejected the bad case

Release 1.2 plan
----------------

The plan of release 1.2, the same block on the kit's current cell Liberty
(revision 0.1.4) from synthesis to sign-off, was reviewed against release
1.1's files and both Liberty revisions. Findings L1 to L5 follow.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - L1
     - medium
     - The timing summary named the platform's Liberty folder itself and
       holds sign-off's sinks to its own timing within 5 ps. After the
       switch it would stop on the mismatch or write SRAM clock pin
       figures of the old revision into the insertion table that the
       integration notes use.
     - One set of views, named once in flow/config.tcl and read by every
       stage, report, own check, summary and view writer (scripts/views.py
       for the Python scripts); sign-off's corners take the same folders.
       CI fails when a file names the platform's Liberty folder, apart from
       the information target.
     - ``make views-check`` and its bad case ``views-check-bad`` in CI;
       the timing summaries of release 1.1 on the kit's views read the
       run's sinks within 0.0 ps (runs record 17)
   * - L2
     - high
     - Insertion, skew and clock pin slew are set on the routed wires by
       the clock slew stage and were close to their bounds in 1.1. Judged
       at the tree stage, a tree that passes can fail after a whole build.
       Settings calibrated on 0.1.3 (clock sink slew, leaf bound, delay
       cell figures, trim aims) would carry over unexamined.
     - Clock changes are judged on one fixed post-route database by running
       the clock slew and final stages again, then the own clock check and
       ``--only clocks``. The 0.1.3 settings are derived again in the first
       record. The base leaves clock pin slew room for the ECO.
     - runs record 17: the clock slew and final stages were run twice on
       run p18's fixed post-route database, each time with the own clock
       check and sign-off's clocks check (2.358 to 2.793 ns, skew
       0.436 ns, clock pin slew 118.3 ps); the settings table there
       (``make lib-compare``, ``make clock-arrivals``); runs record 18:
       the clock slew stage's trim, useful skew and repair were changed and
       judged on rec6's fixed post-route database in five trials, and the
       recording run rec7 gave 2.371 to 2.782 ns, skew 0.411 ns, clock pin
       slew 115.0 ps (ECO 117.6 ps), with the level above the leaves sized
       for the power goal.
   * - L3
     - medium
     - 0.1.4 lowers early pin capacitance and changes the scan flip-flops'
       tables, and 1.1's own runs missed hold on SRAM A_ADDR at slow and
       typical before closure. Measuring hold at fast only finds a slow,
       typical or shift miss in the recording run.
     - Hold is measured and targeted at slow, typical and fast in both
       modes.
     - runs record 17: release 1.1 on the kit's views and run p18, hold
       at all three corners in both modes by sign-off (p18: +0.043,
       +0.071 and +0.125 ns at fast, typical and slow); runs record 18,
       run rec7: base +0.038, +0.082 and +0.163 ns, ECO +0.021, +0.067
       and +0.138 ns over its 60 ps
   * - L4
     - medium
     - The ECO's hold target of 20 ps over 60 ps was met in 1.1 by 0.1 ps,
       the ECO repairs at 30 ps while the README said 20, and the sign-off
       cap of changed cells was still 3% of release 1.0's base.
     - ECO hold at least 0 over 60 ps at every corner, its repair margin
       set from the loss measured between its repair and sign-off, and the
       cap set from the new base's count.
     - signoff/pds_eco.toml caps the ECO's share of the base's placed
       cells at 3% (0.375% on release 1.1's ECO); the ECO on run p18's
       base and its loss to sign-off in runs record 17; runs record 18,
       run rec7: 190 of 41,950 (0.45%), fast hold +0.042 ns on the ECO
       stage's own extraction and +0.021 ns at sign-off
   * - L5
     - low
     - A 0.1.3 comparison run made by hand from signoff/pds.toml without
       --out empties build/signoff/pds, which the timing summaries read.
     - ``make timing-lib013`` runs sign-off's default views with -D and its
       own --out (build/pds/info/lib013).
     - runs record 17: on release 1.1's final database it gave release
       1.1's sign-off figures exactly
