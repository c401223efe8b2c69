Lyrebird-PT verification
========================

The top-level testbench ``lyrebird_tb`` (tb/lyrebird_tb.sv) holds one
``lyrebird`` as ``dut`` and drives it only at its ports. It was written from the
Lyrebird-PT specification and the Lyrebird-PT interface, not from the RTL. It
checks itself and ends every run with ``BENCH PASS`` or ``BENCH FAIL``.

Testbench
---------

The three clocks run at unrelated phases: ``clk_core`` at the period given by
``+period_ns`` (8.333 ns by default), ``clk_evt`` at 10 ns and ``clk_ring`` at
40 ns. Inputs change 1 ns after the rising edge of their clock, and outputs are
sampled on the rising edge. Every run starts with all three resets low and
releases them at unrelated times.

.. list-table::
   :header-rows: 1

   * - part
     - job
   * - event driver
     - plays ``{gap, word}`` items as in the case files, holds a word until it is taken, and drives random data while ``evt_valid`` is low
   * - event monitor
     - counts transfers, measures the event interval, and checks ``evt_ready`` around every reset
   * - result monitor
     - compares words and ``res_last`` with the expected list, checks the header sequence number and that a held word does not change, and keeps every packet with the core cycle of its first word
   * - ``res_ready`` driver
     - high, random, or random with low stretches of 16 to 175 cycles
   * - ring master
     - sends words in consecutive ring cycles and collects the word that leaves one cycle later; in the background it can send idle words, words for other nodes and reads of node 5
   * - ring monitor
     - checks every word that leaves the node against the word that entered it, and every answered read against the configuration that the core must hold
   * - bench models
     - the ideal filter and gate rules and the fixed-point RLS update, used only on the testbench's own stimulus

The configuration model follows the answered writes and returns to the
defaults at every core reset. A write answered while ``rst_core_n`` is low, or
before a later core reset, is discarded in the model too.

Runs
----

Case files come from tests/cases/ and are read with ``$readmemh``. An idle line
with a gap of 255 reads exactly like the end marker, so the bench takes the end
of the events file from its line count.

.. list-table::
   :header-rows: 1

   * - plusargs
     - stimulus
     - checks
     - review rows
     - interface outcomes
   * - ``+test=workload``
     - workload case, 68,000 events without gaps
     - every word and ``res_last``, the six counters, the word count, both interval figures, the golden cycle trace
     - R1, R2, R3, R4, S1
     - event FIFO full
   * - ``+test=quiet``
     - quiet case
     - words and counters
     - S3
     -
   * - ``+test=wrap``
     - wrap case
     - words and counters
     - R1
     - scrub and event on one word
   * - ``+test=epoch``
     - epoch case
     - words and counters
     - S4
     -
   * - ``+test=ceiling``
     - ceiling case (candidates on row y = 64 only)
     - words and counters, with the covariance ceiling reached
     - S2
     -
   * - ``+test=ring +seed=1``
     - ring words alone, then events on two bands
     - defaults, widths, read-only and unused addresses, back-to-back writes to all registers and to one register, read right after write, forwarding of foreign, idle, reserved and answered words, write order seen by the engine
     - R5, S6
     - two ring writes to one register; ring read right after a ring write; ring write and core update of one register
   * - ``+test=queue +seed=2``
     - dense band of events around the initial circle, first with every candidate accepted, then with most rejected
     - pass count against the bench filter, candidates plus drops against passes, drops in the headers, first 16 packets against the bench RLS model, both frame lengths
     - R3, R4
     - candidate queue full
   * - ``+test=backpressure +seed=3``
     - epoch case with random ``res_ready``
     - held words, sequence without gaps, words up to the first header that counts a drop, filter counters, candidate balance
     -
     - ``res_ready`` low; result FIFO without room
   * - ``+test=reset_core +seed=4``
     - epoch case, core reset in traffic, core resets placed over a ring write and over an event FIFO write, then the case again
     - port silence in reset, defaults and zero counters, no result while tracking is off, first-cycle accesses, no phantom event, words and counters of the final play
     - R6, S5
     - event FIFO holding words at ``rst_core_n``; ring request during a core reset; ring writes queued at a core reset
   * - ``+test=reset_evt +seed=5``
     - epoch case with six event resets, then event resets placed over an event FIFO write
     - ``evt_ready`` in and after reset, events lost at most a FIFO's worth per reset, an event counted once or not at all, configuration and sequence undisturbed
     - R6, S5
     - event FIFO holding words at ``rst_evt_n`` alone
   * - ``+test=reset_ring +seed=6``
     - epoch case with six ring resets in traffic, then ring resets placed over a ring write
     - words and counters of the case unchanged, first-cycle accesses, a register left with its old or new value and nothing else changed
     - R6, S5
     - ring writes queued at a ring reset
   * - ``+test=reset_all +seed=7``
     - four rounds of random events, ring writes and ``res_ready``, then all three resets together, then the case again
     - as for the core reset, and words and counters of the final play
     - R6, S5
     -
   * - ``+test=first_pass``
     - first_pass case, 200 probes at never-written cells 2^15 us after the sweep, while the scrub's first pass of 40,960 us is under way
     - counters (``pass_count`` 0)
     - S8
     -
   * - ``+test=behind``
     - behind case, 128 events exactly 2,048 us behind ``now`` next to scrubbed cells, ``window_us`` 16383
     - counters (``pass_count`` 0)
     - S8
     -
   * - ``+test=drift``
     - drift case, a readout microsecond of 2.5 core cycles at ``cycles_per_us`` 2 for 210,000 core cycles, pairs of events 8 us apart
     - counters (``pass_count`` 3,711, one per pair)
     - S8
     -

Sign-off takes twelve runs at most, and the list above has fifteen. The last
three therefore follow the reset run in sign-off, which is listed as
``+test=reset_all +seed=7 +then=first_pass,behind,drift``. A case named by
``+then`` starts from a power-on of its own once the run's own test has
ended, and only the case runs (quiet, wrap, epoch, ceiling and the three
above) can follow. Each of the three also runs alone with ``+test=NAME``.

Every run passes its resets at the minimum lengths of the specification. A
reset placed over a transfer is swept in 16 to 20 steps. Over a ring write the
steps cover 20 ns before the taking edge to about 400 ns after it. Over an event
FIFO write they cover 0.3 ns to 62 ns after the writing edge, which spans both
pointer crossings.

The reset checks read the specification's port behaviour as follows.

- ``evt_ready`` may stay high for four ``clk_evt`` edges after ``rst_core_n``
  falls, is low on the first two edges after either ingress reset ends, and is
  high on the eighth edge after the later one ends.
- ``res_valid`` and ``ring_out_valid`` are low 0.5 ns after their reset falls
  and on every edge while it is low and on the first two after it.
- A node-5 request taken on the fourth ring edge after ``rst_core_n`` falls, or
  later in that reset, must leave unanswered. Requests may also leave
  unanswered for 30 ring cycles after either node reset ends, and a word taken
  within three ring edges of a ring reset may be lost, but never changed.

The two frame lengths are measured from packets in the dense part of the
queue run, where the header of the later packet counts a drop. The spacing of
their first words must be ``FRAME_ACCEPT`` plus ``FRAME_REJECT`` for each
rejection that the header counts.

Figures
-------

The workload run prints three figures.

- ``event_interval_cycles`` is the number of core cycles from the first
  ``clk_evt`` edge at which an offered word is refused to the last such edge,
  divided by the words taken in between. The event FIFO is full at both ends
  of that window. The run fails above 2.0 at the printed precision.
- ``update_interval_cycles`` is the mean spacing in core cycles between the
  first words of the packets in the stretch given by workload_stretch.hex
  (packet numbers from 0). The run fails above 24.0.
- ``cycles`` counts every ``clk_core`` edge of the run.

With ``+trace`` the run also prints ``TRACE n`` for every result word, where
``n`` counts ``clk_core`` rising edges since ``rst_core_n`` rose, the transfer
edge included. The golden trace tests/cases/golden_trace.hex holds these
numbers in hex, one per line, ending with FFFFFFFF. Once it exists, the workload
run fails on any difference. Until then it says so in one line.

Build
-----

The SRAM and clock-gate models need ``FUNCTIONAL``, and the clock gate needs
the kit's primitives file besides the cell file.

.. code-block:: sh

   verilator --binary --timing -j 2 -Wno-fatal --top-module lyrebird_tb -Irtl rtl/*.sv \
       $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
       $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
       $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
       $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
       -DFUNCTIONAL tb/lyrebird_tb.sv

The build takes about a minute, and the twelve runs take about 23 s of
simulation together, of which the three time base cases take about 7 s.
Each run has a watchdog at about twice its normal simulated time
(``+limit_ns`` overrides it). ``+case=NAME`` picks the case of the reset and
backpressure runs (epoch by default), and ``+cases=DIR`` another directory of
case files.

Results
-------

All twelve runs pass in ``signoff run signoff/lyrebird.toml --only
lock,design,bench,coverage,mutants`` on the RTL of commit 541bc3d (run p3).
The figures of that run are ``event_interval_cycles`` 2.0,
``update_interval_cycles`` 24.0 and ``cycles`` 140,250 (workload run).

That run covers 95.5 % of lines (1,417 of 1,484) and 90.7 % of branches (641 of
707). On the RTL of commit e2ad826 the coverage check covers 95.6 % (1,440 of
1,507) and 90.7 % (646 of 712), whether it runs alone or after the bench, and
the sign-offs of p3 and r1 list the same misses. These figures stand. The
99.0 % of lines (1,214 of 1,226) and 97.6 % of branches (440 of 451) once given
for p3 came from the coverage check on a working tree ahead of commit 541bc3d,
whose ``rls_seed_table`` was still a constant array. That commit wrote the
table as a case statement, which Icarus can read, and the check counts each of
its 256 entries as a line and a branch. The bench reaches 201 of them. With the
array put back into the RTL of commit e2ad826, the check reads 99.0 % and
97.6 % again, with the same eleven other misses, so the 55 unselected entries
are the whole difference. Every run used signoff 1.6d and the same bench and
run list.

The misses, and what would reach them:

- 55 seed table entries, between index 123 and 254. No candidate brings
  ``1 + q`` into their mantissa bins. A run is needed whose candidates sweep
  ``1 + q`` over every bin, with ``P`` near its start value and near the
  ceiling.
- The saturation of ``E`` and ``P'`` and the clamp of ``W`` at 2^31 - 1 in
  ``rls_engine``, and the negative saturation of a lane's scaled result.
  Candidates that drive these quantities past 32 bits are needed. Where the
  annulus and the covariance ceiling keep them out of reach from the ports, an
  exclusion with that reason is the answer instead.
- The ``default`` arm of the write decode in ``core_regs``. The ring node
  queues only addresses 0x00 to 0x0A, so no test can reach it, and it needs an
  exclusion.
- Row 0 in the case statement of ``rls_frame_table``. The table loads row 0
  through its idle branch, so the row is dead in the case, which
  scripts/gen_frame_table.py could leave out.
- The ``test_mode`` arm of ``cell_reset_sync``. A phase with ``test_mode``
  high would reach it. The bench already has the twelve runs that the sign-off
  allows, so the phase must join an existing run.

Each check that the bench makes was seen to fail once on a bad input while
it was written: a flipped expected word, a flipped ``res_last``, a wrong
count, one changed entry of a golden trace, and a stub whose ``evt_ready``
ignored the core reset.

Time base runs
~~~~~~~~~~~~~~

The first_pass, behind and drift cases check the time base of Event ingress
and the scrub bound of Aging scrub (review row S8). The generator asserts for
every case that each event lies between 2,048 us behind and 16,383 us ahead of
the model's ``now``. For these three it also asserts that ``now`` advances by
less than 47,104 us per pass of the scrub, with every event counted as a lost
read slot and every move of ``now`` to an event ahead of it added.

Each case was seen to fail on the RTL before commit c0a716c and to pass on
c0a716c, also with core clock periods from 8.20 to 8.45 ns
(runs/timebase-1.rst).

Mutants
-------

The same run catches 28 of 30 mutants over all modules (two more were proved
equivalent and replaced) and 16 of 20 in control logic, which meets both bars.
The survivors and what we know of them:

.. list-table::
   :header-rows: 1

   * - mutant
     - reason it survives
   * - ``enable_q & read_q`` stuck at 1 in the capture enable of bank 1
     - the macro holds its output between reads, so loading the capture flops every cycle changes nothing visible; a power-saving enable
   * - ``init_e[3]`` stuck at 1 in the snapshot held while ``enable`` is 0
     - only the gate decisions before the first update see it, and the cases leave out events near the annulus edge; a directed event exactly on the edge of the initial circle would catch it and is not written yet
   * - ``read_q`` of bank 9 stuck at 1
     - as the capture enable above
   * - ``issue_flag`` of the frame table without reset
     - the frame table loads row 0 in the first cycle after reset, before any candidate can be taken, so the reset value is never read
   * - ``u_ring.u_core_alive_sync.q`` without reset
     - written from its reset source within two ring cycles, before the node answers
   * - ``capture_bypass_refractory`` stuck at 1 in the OFF slice
     - the refractory bypass of back-to-back events on one cell; the cases rarely repeat a cell within two events, and a directed run for it is not written yet

Four-state simulation
---------------------

``python3 scripts/four_state_sim.py`` (``make four-state``) builds the RTL with
Icarus Verilog 13 and the kit's SRAM and cell models, starts every register at
X, asserts all three resets together at their minimum lengths, then plays a
ring write and read back, 24 events on the initial circle and more ring reads.
On every rising edge of the three clocks from the assertion of the resets on,
``evt_ready``, ``res_valid``, ``res_last``, ``ring_out_valid`` and
``scan_out`` must be 0 or 1, and the data outputs must be known while their
valid is high. On the RTL of run p3 it passes with 1,490 clock edges, 36
result words, 6 updates and 4 ring answers, in about 3 s. Its ``--self-test``
leaves the core or the readout reset deasserted and must fail, and does
(``res_valid is x``, ``evt_ready is x``). Icarus treats an X condition of an
``if`` as false, so it can hide some unknowns, and the cell models' specify
blocks are ignored. A ring reset left out is not caught, since the core reset
clears the node's state too.

Scan shift simulation
---------------------

``scripts/scan_shift_sim.py`` (``make scan-shift``) reads the final netlist and
traces each of the eight chains from ``scan_out`` back to ``scan_in``. It fails
on a chain that is broken, differs in length or order from the flow's chain
list, mixes clocks or ends on a synchronizer's first stage, and when
``scan_en`` and ``test_mode`` alone do not hold the scan enables, the resets
and the clock gates in shift. Verilator then runs the netlist with the kit's
cell and SRAM models (patched in the work folder, since Verilator ignores the
models' timing checks), flushes twice the longest chain and makes eight
captures on each clock. In each capture ``scan_en`` is 0 and one clock is
pulsed. Chains of the clocks that were not pulsed must return what was loaded,
unmasked flops of the pulsed clock must match a model built from the Liberty
functions, and two random power-up seeds must agree. The masked flops are
those whose capture depends on another clock, a macro output or a clock net:
1,084 on clk_core (60 crossing receivers and 1,024 SRAM read-word flops), 5 on
clk_evt and 76 on clk_ring.

On the post-tree netlist of run p3 the chains hold 1,110 or 1,111 flops on
clk_core, 510 on clk_evt and 529 on clk_ring, and the run passes in about 3.5
minutes with four threads. Its ``--self-test`` breaks seven copies of the
netlist (two scan inputs swapped, a broken chain, a chain ending on a
synchronizer, a chain mixing clocks, a scan enable tied low, a scan enable
tied high, the masks dropped) and each copy fails. The simulation is zero-delay
and two-state, so it proves neither shift nor capture timing nor fault
coverage, and the SRAM read-word flops get no capture check.

Lost-track revision
-------------------

The ECO revision is verified on a copy of the frozen sources with
eco/lost_track.patch applied (``make eco-source``, in build/eco/source), and
judged by ``signoff run signoff/lyrebird_eco.toml``. The patch changes the RLS
engine, the reference model, this testbench and the test cases. Its cases are
written by tests/cases/gen_lost_track_cases.py with the revision's model in the
loop, and each is compared word for word, with its counters.

Sign-off allows twelve runs and the base bench uses all of them, so the
revision's cases follow the ceiling case in the same run
(``+test=ceiling +lost_track``), which takes about 1.4 s longer for them.
Every case but ``lost_track_restart`` starts from a power-on of its own.

.. list-table::
   :header-rows: 1

   * - case
     - stimulus
     - checks
     - review rows
   * - ``lost_track``
     - 150 candidates on a circle, 60 candidates 6 to 9 px off it, 20 on it, 30 off, 20 on, 60 off
     - words and counters: the 49th rejection of a run is the first candidate scaled with ``s = 4``, and the accepted candidate that ends the run too; the run of 30 stays at ``s = 6``
     - R7
   * - ``lost_track_restart``
     - ``control`` 0 and 1 at the end of ``lost_track``, with the track lost and no reset, then 60 candidates on another circle
     - words and counters: tracking off clears the count
     -
   * - ``reject_200``
     - 150 candidates on a circle, 200 candidates at least 25 px off it, 20 on it
     - words and counters: the count holds at 48, the diagonal passes the ceiling with the 125th rejection and stays at 4124.3, and no quantity saturates
     - R7, S2
   * - ``reject_200`` with a core reset
     - the case again, with ``rst_core_n`` at its minimum length after the event of the 100th rejection (254 events, 588 words in), then the whole case after the reset
     - defaults and zero counters after the reset, then words and counters of the case
     -

The workload has a run of 63 consecutive rejections while its pupil is
hidden, so the revision changes its words. The first one that differs is word
26,077, the ``a`` of update 4,346, which ends that run. In this revision the
workload run compares words 0 to 26,076 with the case and words 26,077 to
26,111 with workload_lost_track_results.hex, which the generator takes from
the revision's model as far as the model can give them without cycle timing
(up to event 60,109). It compares cycles with the golden trace up to word
26,081, the end of the first changed update. Later words are checked only for
their sequence numbers and ``res_last``, and the counters only for
``event_count``, ``pass_count`` and the balance of candidates, updates and
packets. The run then leaves the golden trace at word 26,088, the next update
that this revision accepts earlier. The two interval figures are measured
before the lost track and keep their values.

On the RTL of the patch, all twelve runs pass with ``signoff run
signoff/lyrebird_eco.toml --only lock,design,bench,coverage``, in 21.9 s of
simulation together. Coverage reads 98.4 % of lines (1,492 of 1,517) and
96.6 % of branches (692 of 716), and the new logic is fully covered. The
same RTL fails the frozen bench's workload run, as it must.

The cases were seen to fail on bad input once. With the words of
``lost_track`` and ``reject_200`` taken from the base revision's model, the
ceiling run on the patched RTL ends with ``BENCH FAIL: 30 errors``, at word
709 of ``lost_track`` and word 589 of ``reject_200``, the first update after
each lost track.

The mutant check on the patched RTL catches 28 of 30 mutants over all modules
and 16 of 20 in control logic, with the base revision's survivors, but none
of its draws falls in the new logic. Fourteen mutants of the new logic were
therefore built one at a time and run with ``+test=ceiling +lost_track``.

.. list-table::
   :header-rows: 1

   * - mutant
     - result
   * - shift select stuck at 0, which is the base revision's scaling
     - fails at word 709 of ``lost_track``
   * - shift select stuck at 1
     - fails at word 1 of the ceiling case
   * - no clear while ``engine_enabled`` is low
     - fails at word 1 of ``lost_track_restart``
   * - no clear on an accepted candidate
     - fails at word 247 of the ceiling case
   * - clear on a rejected candidate instead
     - fails at word 1,015 of the ceiling case
   * - no hold at 48, or the hold inverted
     - fails at word 709 of ``lost_track``
   * - flag set at 49 or at 32 rejections, or a step of 3
     - fails at word 709 of ``lost_track``
   * - flag compare inverted, so that every rejection but the 48th sets it
     - fails at word 13 of the ceiling case
   * - ``s = 5`` in place of 4
     - fails at word 709 of ``lost_track``
   * - flag reset to 1, or count and flag without reset
     - pass

The last two survive because they change nothing that can be seen. Tracking
is off after every core reset, and the clear while ``engine_enabled`` is low
sets both registers to zero in the first cycle after the reset, before a
candidate can be taken.

ECO cell count
--------------

``make eco-cells`` compares the base revision's final database with the ECO
revision's, instance by instance, and writes build/eco/cells.txt with the
counts, the masters involved and the first 50 changed instances. Each
database is dumped by scripts/eco_cells.tcl at one thread, and
scripts/eco_cells.py compares the dumps, which takes about 25 s for the two.
ECO_BASE_ODB and ECO_ODB name other databases.

An instance whose name is in one database only is added or removed. It is
moved when its origin or orientation differs, and resized when its master
differs, so one instance can be both. Filler cells are counted apart: the
instances named ``FILLER_*``, those of the FILL_CELLS masters in
flow/config.mk, and those of the LEF classes CORE SPACER, CORE WELLTAP and
ENDCAP. An instance that turns from a filler into another master counts as a
cell. The target fails when cells added plus cells moved exceed the goal
``eco_cells_changed`` of signoff/lyrebird_eco.toml (400), when either
database is missing or can't be read, and when any line of a dump can't be
parsed or the dump's closing count differs from its lines.

Note that antenna diodes and the repair's buffers count as cells, an instance
that a later step renames counts as removed and added, and placement status
is not compared.

The cases are copies of a routed final database of the base revision
(116,640 cells and 250,240 filler cells), changed by
tests/cases/gen_eco_cells_case.tcl, which lists every change it makes::

    ODB=base.odb OUT=case.odb LIST=case.txt ADD=401 \
      openroad -no_init -no_splash -threads 1 -exit tests/cases/gen_eco_cells_case.tcl
    make eco-cells ECO_BASE_ODB=base.odb ECO_ODB=case.odb

.. list-table::
   :header-rows: 1

   * - ECO database
     - report
     - make
   * - an identical copy
     - no change
     - passes
   * - 2 buffers in place of fill_8 cells, 2 cells shifted by a site, 1
       mirrored, 1 buf_1 sized to buf_2, 1 cell deleted
     - the 9 instances of the generator's list and no other: 2 added, 1
       removed, 3 moved, 1 resized, 2 filler removed; 5 against 400
     - passes
   * - 200 buffers added and 200 cells moved
     - 400 against 400
     - passes
   * - 401 buffers added
     - 401 against 400, with 401 filler removed
     - fails
   * - 401 cells moved
     - 401 against 400
     - fails
   * - 200 buffers added and 201 cells moved
     - 401 against 400
     - fails
   * - missing, either side
     - does not exist
     - fails
   * - the first 60 MB of the database
     - OpenROAD stops on a segmentation fault
     - fails
   * - a text file
     - not an OpenDB database
     - fails
   * - one instance named with spaces
     - that line of the dump can't be parsed
     - fails

For the large cases the report's total is the length of the generator's
list, and its 50 listed instances all appear in that list. The parser also
refuses dumps that are cut short, carry a wrong closing count, an unknown
orientation, a fractional coordinate or a repeated name, and one without its
units line.

Cycle-exact comparison
----------------------

The workload's result stream must stay what the first verified RTL gave, in
both revisions and on their netlists. ``make compare`` runs the workload run
of the testbench on each design below, records the core cycle, the word and
``res_last`` of every ``res_valid && res_ready`` transfer, and compares the
streams. It writes build/compare/report.txt and fails when any comparison
fails.

.. list-table::
   :header-rows: 1

   * - stream
     - design
     - testbench
   * - golden
     - cycles from golden_trace.hex and words from workload_results.hex, 28,560 of each
     -
   * - frozen RTL
     - rtl/
     - ``lyrebird_tb``
   * - base netlist
     - netlist of the base revision's final database (``COMPARE_BASE``)
     - ``lyrebird_tb``
   * - lost-track RTL
     - the revision's copy of the sources (``make eco-source``)
     - the revision's ``lyrebird_tb``
   * - lost-track netlist
     - netlist of the final database of variant base-lost-track-closure, the closed ECO layout (``COMPARE_ECO``)
     - the revision's ``lyrebird_tb``

The comparisons and what each must show:

- Frozen RTL and base netlist against golden. All 28,560 words are equal in
  cycle, word and ``res_last``.
- Lost-track RTL against golden. The revision can differ only after 48
  consecutive rejections. Every word before the first update whose header
  counts 48 or more rejections must be equal, and the first difference must
  lie in that update after its header. It must be the word that the
  revision's model gives in workload_lost_track_limits.hex, and the cycles
  must be equal up to the word that file gives. The stream must consist of
  whole packets and hold at least the words that the revision's bench
  compares.
- Lost-track netlist against lost-track RTL. Every word is equal and the
  lengths are equal.

A stream that is missing, whose build or simulation fails or runs past its
time limit (3,600 s for a build, 1,800 s for a run), or whose file has no end
line fails its comparison. So does a run whose bench does not end with
``BENCH PASS``.

The bench is used as it stands. tb/result_stream_tb.sv holds ``lyrebird_tb``
and writes one line per transfer, with the cycle counted as in the golden
trace. A netlist is the flow's own beside the database when it is at least as
new, and otherwise is written by scripts/write_netlist.tcl with
``write_verilog``, without supply pins and without fill and decap cells. The
kit's cell models are patched in the work folder as for the scan shift
simulation, and the SRAM models are read from the PDK. Every run starts its
flops without reset from random values (``+verilator+rand+reset+2``, seed 1).
``COMPARE_BASE`` and ``COMPARE_ECO`` name a database or a netlist,
``COMPARE_WORK`` moves the work folder and ``COMPARE_CORES`` sets the threads
(2).

We use Verilator. Icarus Verilog 13 cannot elaborate the testbench, whose
associative arrays it rejects before it stops on an internal assertion, and
in Icarus the kit's models lose bits behind a clock tree. With two threads
Verilator builds a netlist in 7 to 8 minutes and runs the whole workload in 19
to 23 s (28 s with one thread), so no shortened run is needed. The RTL builds
in about a minute and runs in 4 s.

Results, from ``make compare`` in a clone at b70f3e0 (RTL, bench and cases
those of 3a9a101; the report names the commit) whose build holds run gc's
final database and run eco-h3's, 688 s in all:

.. list-table::
   :header-rows: 1

   * - comparison
     - design
     - result
   * - frozen RTL against golden
     - rtl/
     - pass, 28,560 words, the last at cycle 136,965
   * - base netlist against golden
     - base-closure/6_final.odb of run gc (routed, the base revision's sign-off layout)
     - pass, 28,560 words, the last at cycle 136,965
   * - lost-track RTL against golden
     - eco/lost_track.patch on the frozen tree
     - pass, first difference at word 26,077
   * - lost-track netlist against lost-track RTL
     - base-lost-track-closure/6_final.odb of run eco-h3 (routed and closed, on gc's base)
     - pass, 28,638 words equal in cycle, word and ``res_last``

Earlier runs gave the same on the placed and clock-tree databases of run c
and the routed database of run e (commit 05ca51f). On eco-h's first closed
layout, whose buffer undo had left four input pins on no net
(runs/eco-3.rst), the same target failed as it should: the lost-track
netlist's bench failed with 11 errors, 19,875 of its 22,902 words differ
from the lost-track RTL's, the first at word 5.

The lost-track RTL leaves the golden stream at word 26,077, the ``a`` of
update 4,346, at cycle 120,695 (0x07c34399 against 0x07d72f1f). The header
of that update counts 63 consecutive rejections. From the 49th on, the
revision scales the covariance with ``s = 4``, so this update, which ends the
run, is the first one computed from another covariance. Its model gives the
same word. The cycles stay equal up to word 26,087, and word 26,088 comes at
cycle 120,972 instead of 121,056, since the revision accepts that update
earlier. The revision's stream holds 28,638 words in 4,773 updates, against
4,760 in the golden stream. The lost-track netlist of run eco-h3 gives the lost-track
RTL's 28,638 words word for word and cycle for cycle.

The same comparison in release run 2 (``make signoff`` from a clean checkout
of 98045e7, runs/release-2.rst), on the final databases of run h4 and run
eco-h4, passed 4 of 4 in 19.7 minutes with the same words and cycles: h4's
netlist gives the golden stream's 28,560 words (last at cycle 136,965), the
lost-track RTL first differs at word 26,077, and eco-h4's netlist gives the
lost-track RTL's 28,638 words word for word and cycle for cycle.

In release run 3 (``make signoff`` from a clean checkout of 4b9e8c8,
runs/release-3.rst), on the final databases of run h4 and run eco-h4b, the
lost-track revision's layout within signoff's cell goal, the comparison
passed 4 of 4 in 11.6 minutes with the same words and cycles, eco-h4b's
netlist giving the lost-track RTL's 28,638 words word for word and cycle for
cycle.

The check was seen to fail on bad input. ``--self-test`` takes the streams of
the last run and changes them, with the frozen RTL's stream in place of a
netlist's. Each of twelve copies fails: a golden word with one bit changed, a
netlist word and a netlist cycle changed, a stream one packet short, a
stopped run, a failed bench, a revision stream equal to the golden one, a
revision stream that differs one word before the lost track or in the header
of the update that ends it, a revision stream that ends with that update, a
lost-track netlist stream without the revision, and one that differs in a
word beyond those that the revision's bench compares. Two netlists were
simulated as well:

- The placed netlist with the D input of the flop of bit 0 of ``theta[0]``
  tied to 0. Its comparison fails at word 1 (0x07feec38 against 0x07feec39),
  20,997 of the 28,560 words differ, and its bench fails too.
- The base netlist given as the lost-track netlist. Its comparison fails at
  word 26,077, with 2,479 words that differ and 28,560 words against 28,638.

The simulation is zero-delay and two-state, with one power-up seed. It shows
that each netlist computes the RTL's stream, not that it meets timing.

Not covered
-----------

- A full ring write FIFO. The node does not answer while the core is blocked,
  so the bench finds no way to fill it.
- Readout timestamps restarted across an event reset. The bench keeps them
  running, as the interface asks of the readout.
- Two events on one cell back to back, other than as they occur in the cases.
- R8 to R10 are checked outside the testbench. R7 is covered by the
  lost-track revision's cases only.
- In the lost-track revision, the workload's words after word 26,111 and its
  cycles after word 26,081, which depend on cycle timing that the model leaves
  out.
- The ECO revision's own cell count. ``make eco-cells`` has run only on the
  cases above, since the revision has no layout yet.
- The lag itself in the behind case. Its exact 2,048 us rests on the ingress
  taking events two cycles apart while the event FIFO holds words. The bench
  checks only the counters, and the lag was seen only in a trace of the
ingress (runs/timebase-1.rst).
