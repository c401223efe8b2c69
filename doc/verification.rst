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

The build takes about a minute, and the twelve runs take about 36 s together.
Each run has a watchdog at about twice its normal simulated time
(``+limit_ns`` overrides it). ``+case=NAME`` picks the case of the reset and
backpressure runs (epoch by default), and ``+cases=DIR`` another directory of
case files.

Results
-------

All twelve runs pass in ``signoff run signoff/lyrebird.toml --only bench``
on the RTL of the commit that added the ceiling case's far rows. The
figures of that run are ``event_interval_cycles`` 2.0,
``update_interval_cycles`` 24.0 and ``cycles`` 140,250 (workload run).

Each check that the bench makes was seen to fail once on a bad input while
it was written: a flipped expected word, a flipped ``res_last``, a wrong
count, one changed entry of a golden trace, and a stub whose ``evt_ready``
ignored the core reset.

Mutants
-------

``signoff run signoff/lyrebird.toml --only mutants`` on the same RTL catches
26 of 30 mutants over all modules and 15 of 20 in control logic, which meets
both bars. The golden cycle trace caught one more control mutant (the
packetizer's bypass stuck at 0, which delays every word by one cycle). The survivors and what we know of them:

.. list-table::
   :header-rows: 1

   * - mutant
     - reason it survives
   * - ``init_e[3]`` stuck at 1 in the snapshot held while ``enable`` is 0
     - only the gate decisions before the first update see it, and the cases leave out events near the annulus edge; a directed event exactly on the edge of the initial circle would catch it and is not written yet
   * - ``capture_enable`` of bank 1 stuck at 1
     - the macro holds its output between reads, so loading the capture flops every cycle changes nothing visible; a power-saving enable
   * - ``now`` without reset in the ingress
     - the clear sweep sets ``now`` to 2^15 before it is used, so the reset is redundant
   * - theta index bit of lane 2 inverted
     - lane 2 makes no theta step at ``LANES = 5``, so the select is unused
   * - ``read_q`` of bank 9 stuck at 1
     - as the capture enable above
   * - ``u_core_alive_sync.q`` and ``snapshot_acknowledge`` without reset
     - both are written from their reset sources within two ring cycles, before the node answers
   * - ``capture_bypass_refractory`` stuck at 1 in the OFF slice
     - the refractory bypass of back-to-back events on one cell; the cases rarely repeat a cell within two events
   * - ``out_load`` stuck at 0 in the ingress's ``fifo_take``
     - not analysed yet

Not covered
-----------

- A full ring write FIFO. The node does not answer while the core is blocked,
  so the bench finds no way to fill it.
- Readout timestamps restarted across an event reset. The bench keeps them
  running, as the interface asks of the readout.
- Two events on one cell back to back, other than as they occur in the cases.
- R7 belongs to the ECO revision's bench, and R8 to R10 are checked outside the
  testbench.
