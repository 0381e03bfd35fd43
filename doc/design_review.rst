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
