Design review
=============

The plan was reviewed against the requirements by reading and arithmetic, with
no tool run, in two rounds. Each row is a failing case that the review showed,
the fix that the plan took and the test or run that covers it. Rows R1 to R10
are from the first round and S1 to S6 from the second. S8 came from working
legal inputs through the time base after RTL freeze, with bench runs that
showed each case.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The 16-bit time wraps about 65 ms after reset. A cleared cell then reads
       as a few microseconds old, so isolated noise finds support and events on
       fresh cells are suppressed as refractory. Every idle cell repeats this
       after each wrap.
     - serious
     - Aging scrub in free bank slots. Ages of 2^15 or more count as old.
       ``window_us`` and ``refractory_us`` are 14-bit. A scrub write loses to an
       event write on the same word. The specification rewrites cells at an age
       of 2^14 plus the largest lag of a legal event, which leaves 47,104 us of
       ``now`` for each visit (section Aging scrub).
     - bench runs ``workload`` and ``wrap`` (two wraps, idle regions, scrub
       racing an event write), compared with the reference model
   * - R2
     - A conic normalized by ``f = -1`` cannot pass through the grid centre, so
       a pupil crossing it has no representation and the track freezes.
     - serious
     - Normalize ``a + c = 1`` with ``theta = [a, b, d, e, f]`` and target
       ``-v^2``.
     - bench run ``workload`` (pupil crosses the centre); model tracking check
   * - R3
     - A rejected candidate needs ``q`` before it can commit, so with one
       rejection in three the accepted updates start about 30 cycles apart.
     - serious
     - Rejected candidates take a shorter fixed frame. The update interval is
       measured over consecutive accepted candidates with the queue never empty.
     - bench run ``workload`` (update interval figure), ``queue`` (rejected
       frame length)
   * - R4
     - With two-stage lanes and the reciprocal on the lanes, the serial chain
       needs at least 26 cycles, more than the 24-cycle frame.
     - serious
     - Separate reciprocal unit, overlapped with ``g * g^T``. ``P`` updated as
       ``P' - (g * g^T) * y``. Frame table in the specification.
     - bench figure ``update_interval_cycles``; placed slow-corner timing of
       the lanes in runs/
   * - R5
     - The ring has no backpressure, so a second write while a handshake is
       busy is lost, and a read of a core register cannot be answered in place.
     - serious
     - Ring-domain mirror answers reads. Writes are queued in ring order (S6).
     - bench run ``ring``
   * - R6
     - A reset of one side alone corrupts a toggle handshake. The core may
       repeat the last write, or run whatever the held data holds.
     - serious
     - Both ends of every crossing are cleared by either reset, each released
       in its own domain (S5 refines how the other domain sees it).
     - bench reset runs at the minimum length, alone and together, at each
       phase of a ring and a FIFO transfer
   * - R7
     - The ECO's six-bit rejection counter wraps from 63 to 0 and scales with
       ``s = 6`` though no candidate passed.
     - minor
     - Counter holds at 48 and clears on an accepted candidate.
     - ECO bench run with 200 rejections (ECO revision)
   * - R8
     - One scan capture pulse on all three clocks lets a ``clk_evt`` pointer
       flop race the core's first synchronizer stage.
     - minor
     - Capture pulses one domain at a time, and crossing receivers are masked.
     - scan shift simulation; integration notes
   * - R9
     - An early SRAM clock takes margin from the write-enable path while the
       read path has about 0.8 ns.
     - minor
     - Zero skew target between ``A_CLK`` and the read-capture flops, and a
       named budget for the enable path.
     - own skew script on the routed design; slack of both paths in runs/
   * - R10
     - The size estimate was low. At ``LANES = 5`` the block is 36k to 39k
       cells, and at ``LANES = 3`` the macro rows barely fit the core height.
     - minor
     - First synthesis sets ``LANES``, with the outline per value recorded.
     - cell counts per ``LANES`` in runs/
   * - S1
     - The packet carried ``a, b, c, d, e`` and no ``f``. Since ``c = 1 - a``,
       two circles of different radius gave identical packets.
     - serious
     - The packet carries ``a, b, d, e, f``.
     - bench run ``workload`` against the model, which computes ``f``
   * - S2
     - Candidates that do not excite every parameter (a row at ``v = 0``) let
       the unobserved diagonal entries of ``P`` grow by 65/64 per candidate,
       rejected ones included. From 4.0 they saturate at 32,768.0 after 582
       candidates.
     - serious
     - No scaling while a diagonal entry exceeds 4096.0 (``P_CEILING = 2^28``),
       in both revisions and the model. The review's 8192.0 was lowered to
       4096.0 by the numerics check of the reference model. An unobserved
       entry passes the ceiling at the 448th candidate and stops there at
       4,155.0. Both counts apply the specification's scaling step,
       ``sat32(P + (P >>> 6))``, to ``P0 = 262144`` once per candidate.
     - bench run ``ceiling`` against the model (largest diagonal entry
       4,155.0)
   * - S3
     - The timestamp extension counted wraps only when events arrived, so a
       quiet period over 32.768 ms made old cells look new.
     - serious
     - Core microsecond time ``now``, realigned by each event, extends every
       timestamp to the value nearest it and times the scrub.
     - bench run ``quiet``
   * - S4
     - After a core reset, cleared cells could become young within
       microseconds when the readout time lay near its wrap.
     - serious
     - The first event after a reset is placed at ``now``, which starts at
       the scrub's rewrite age, so cleared cells start exactly as old as
       rewritten ones (S8).
     - bench run ``epoch``
   * - S5
     - A reset of one domain cleared crossing flops of the live domain
       asynchronously, which could make a false ring request or drop
       ``evt_ready`` at any phase of ``clk_evt``.
     - serious
     - The live domain sees the other reset through its own synchronizer,
       blocks its side on a clock edge and then clears it.
     - bench reset runs; crossings check of the sign-off
   * - S6
     - Dirty bits do not keep write order, so ``enable`` written last could
       reach the core before the circle written first, and two writes to one
       register merged.
     - serious
     - Writes cross in ring order through an 8-entry asynchronous FIFO. Stale
       snapshots do not overwrite a mirror entry with a write in flight.
     - bench run ``ring``
   * - S7
     - The window test of the eight neighbours at the filter needed 64 bits
       of read data from each bank across the channel, and the scrub's bank
       register and the capture stage's position decoded every bank's write
       enable centrally (run r1: -4.1 ns from the scrub's bank register into
       the banks, -3.3 ns from the capture position into the filter).
     - serious
     - Every bank port makes the window, refractory and old-cell tests on its
       own capture flops and forms its write enable from its own registered
       requests; each bank pair keeps its own copies of the event's fields,
       and the crossbar carries four results per bank. ``window_us`` and
       ``refractory_us`` are now sampled at edge R, so a ring write in the
       same cycles as an event can give that event either value.
     - bench runs against the golden trace; four-state run; not yet placed with the flow's settings
   * - S8
     - Three legal inputs left the ideal rule. Cleared cells were 2^15 us old
       and wrapped to young 2^15 us after the sweep, before a pass of more
       than 2^15 us had reached them. An event behind ``now`` read a cell that
       the scrub had rewritten to 2^14 us old as young, for a lag of more than
       2^14 - ``window_us``. With the core clock fast against the readout,
       ``now`` ran ahead of the events without bound until ``d`` wrapped.
     - serious
     - ``now`` holds its steps while the newest event lies behind it, so it
       never steps back and the lag stays near the transport delay. Events
       may lie at most 2,048 us behind ``now``. The scrub rewrites at, and
       to, an age of 18,432 us, and ``now`` starts there after the sweep
       (sections Event ingress and Aging scrub).
     - bench runs ``first_pass``, ``behind`` and ``drift``
