Lyrebird-PT specification
=========================

Lyrebird-PT is the pupil tracker of the event-sensor eye-tracking chip. It takes
address events from the 256x256 readout, keeps ON and OFF time surfaces of the
binned 128x128 grid in 16 SRAM macros, passes events that have local support and
lie near the predicted pupil ellipse to a recursive least-squares (RLS) fit of the
ellipse's conic, and streams six 32-bit words per fit update to the packetizer.
It is one flat block in IHP SG13G2 with three asynchronous clocks. Ports,
registers and the outcome of colliding requests are given in the Lyrebird-PT
interface. This document gives the function, the
pipeline, the number formats, the floorplan and the clocking.

Data flow
---------

Events flow west to east through five units.

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - module
     - job
   * - event ingress
     - ``clk_evt`` to ``clk_core``
     - ``evt_ingress``
     - 16 x 32 asynchronous FIFO, 2x2 binning, timestamp extension
   * - time surface
     - ``clk_core``
     - ``time_surface``, two ``ts_slice``
     - 16 SRAM banks, bank crossbar, bypass, activity filter, clear sweep, aging scrub
   * - contour gate
     - ``clk_core``
     - ``contour_gate``
     - annulus test against the theta snapshot, 16-entry candidate queue
   * - RLS engine
     - ``clk_core``
     - ``rls_engine``
     - ``LANES`` multiplier lanes, covariance store, reciprocal unit
   * - result packetizer
     - ``clk_core``
     - ``result_packetizer``
     - 12-word FIFO, six words per update
   * - register ring node
     - ``clk_ring`` and ``clk_core``
     - ``ring_node``, ``core_regs``
     - ring forwarding, register mirror, write FIFO, snapshot

Every rule below is bit-exact. The reference model (model/lyrebird_model.py)
implements the same rules, and the testbench compares every result word with it.

Reference model
~~~~~~~~~~~~~~~

The model is written from this document alone. It takes the register writes and
the event words in order and gives the result words and the counters. It works
per transaction and has no notion of a clock.

.. list-table::
   :header-rows: 1

   * - rule
     - model
   * - timestamp extension
     - ``TimeBase``, with ``now`` held as an unbounded integer whose low 16 bits are the core time
   * - filter rule
     - ``TimeSurface``, the ideal rule on unbounded time: a cell that was never written, or whose age is negative or at least 2^15, is old
   * - contour gate
     - ``regressor``, ``snapshot`` and ``in_annulus``
   * - RLS update and reciprocal
     - ``RlsState.update`` and ``reciprocal``, in exact Python integers with ``>>`` as the floor shift and ``sat32`` on every named quantity
   * - result words and counters
     - ``LyrebirdModel``, ``result_words`` and ``Counters``

The ideal filter rule matches the RTL for legal events (Event ingress) while
the scrub bound of Aging scrub holds.

A candidate is updated as soon as it is queued. In the RTL it waits in the
queue, and up to about 18 candidates can be between the gate and the end of
their update. The test cases are generated with the model in the loop and obey
two rules, so that their expected words do not depend on cycle timing:

- An event that passes the filter is left out if its gate decision differs
  between the snapshots after n-18 and n accepted updates, where n counts the
  accepted updates among all earlier candidates.
- A conservative queue estimate, with one event every two core cycles and 24
  cycles per candidate, never exceeds 12, so no candidate is dropped.

The model leaves out cycle timing (frame lengths, the event interval and every
latency), the event FIFO and its backpressure, ``res_ready``, the decision to
drop a candidate at a full queue (a drop can be entered, and it is counted in
the next header), the clear sweep, the scrub's slots and dropped writes, the
ring node and the resets. A floating-point RLS (``FloatRls``) on the same
candidates serves as the yardstick for the fixed-point formats.

Event ingress
-------------

An event word is ``column[31:24]``, ``row[23:16]``, ``polarity[15]`` (1 = ON)
and ``timestamp[14:0]`` in microseconds. It is written into the FIFO on a
``clk_evt`` edge with ``evt_valid`` and ``evt_ready`` both high. The FIFO holds
16 words in flip-flops, with 5-bit Gray-coded pointers that cross through
three flip-flop stages (see Resets and modes). With the read stage, the port
takes 17 words while the ingress hands no event on, as during the clear sweep.

On the core side the ingress bins the event to ``x = column[7:1]`` and
``y = row[7:1]`` and extends the timestamp to the 16-bit core time ``t`` as
follows. The core keeps a 16-bit microsecond time ``now`` and a 15-bit
``offset``.

- After the clear sweep ends, ``now`` is 18,432, the scrub's rewrite age (see
  Aging scrub). It steps by one every ``cycles_per_us`` core cycles (register,
  default 120) unless the step is held.
- At the first event after a core reset, ``offset = (now - timestamp) mod 2^15``.
- For every event, ``d = (timestamp + offset - now) mod 2^15`` is read as a
  signed 15-bit number and ``t = (now + d) mod 2^16``.
- When ``d`` is zero or positive, ``now`` is set to ``t``. When ``d`` is
  negative, ``now`` stays where it is and its next ``-d`` steps are held, so
  that it waits for the readout's time, counted on from the event, to catch
  up. The next event ends a hold. One at or ahead of ``now`` sets ``now`` to
  its ``t``, and one behind ``now`` holds the next ``-d`` steps of its own.

So ``now`` never steps back, and the first event after a reset is at
``t = now``. An event is legal when ``d`` lies between -2,048 and 16,383, that
is at most 2,048 us behind ``now`` and less than 2^14 us ahead of it. For every
legal event the filter's decisions are those of the ideal rule (Filter rule),
given the scrub bound of Aging scrub. An event outside that range is extended
to the wrong epoch or meets scrubbed cells that read as young.

Events normally lie a little behind ``now``, by the readout's transport delay
and by the drift between the two clocks. With a core microsecond
(``cycles_per_us`` core cycles) shorter than the readout's by a fraction e,
each event finds ``now`` ahead by the transport delay plus e times the time
since the previous event, and the hold keeps this lag from adding up while
events arrive. In a quiet period of Q us ``now`` keeps counting, so the first
event after it lies e * Q behind ``now``, or ahead of it when the core
microsecond is the longer one. A quiet period may therefore last at most
2,048 / e us with the faster core and 16,383 / e us with the slower one: 20 s
and 163 s at a difference of 100 ppm.

The extension is made in the cycle in which the event enters the ingress output
register. In that cycle ``now`` takes ``t``, plus one if a microsecond ends in
the same cycle. An event behind ``now`` that meets the end of a microsecond
holds ``-d - 1`` further steps. A new ``cycles_per_us`` takes effect at the next step of
``now``. No event enters the output register before the clear sweep has ended.

The ingress hands at most one event every two core cycles to the time surface.
The limit is the time surface's ``ev_ready``. The ingress has the next event in
its output register on the cycle after a transfer, so while the FIFO holds
words the rate is exactly one event per two cycles. After the first event that
follows a core reset, the read stage stays empty for one cycle while the offset
is set. The rate does not drop, because the time surface takes the next event
two cycles later at the earliest.

Time surface
------------

Bank map
~~~~~~~~

Each polarity has eight banks of one ``RM_IHPSG13_1P_512x64_c2_bm_bist`` each.
A 64-bit word holds four horizontally adjacent 16-bit cells. With
``wx = x[6:2]``, the cell (x, y) lies in bank ``{y[1:0], wx[0]}`` at address
``{y[6:2], wx[4:1]}``, in bits ``[16*x[1:0] +: 16]`` of the word. The ON surface
uses banks 0 to 7 and the OFF surface banks 8 to 15 (instance index
``8*(1-polarity) + bank``).

A 3x3 neighbourhood covers three consecutive rows, which have distinct
``y[1:0]``, and at most two adjacent word columns, which have distinct
``wx[0]``. It therefore reads at most six words in six distinct banks.

Filter rule
~~~~~~~~~~~

For an event (x, y, polarity, t), every cell c of the same polarity has the age
``age(c) = (t - c) mod 2^16``. An age of 2^15 or more counts as old.

- The event writes ``t`` into its own cell unless that cell is younger than
  ``refractory_us`` (age less than ``refractory_us`` and not old).
- The event passes if it wrote its cell and at least ``support_min`` of its
  eight neighbours are younger than ``window_us``. Neighbours outside the grid
  do not count.

Events are decided one after the other in arrival order, each seeing the
writes of all earlier events. ``window_us`` and ``refractory_us`` are 14-bit
registers, so both stay below 2^14.

Schedule
~~~~~~~~

Core cycles alternate between read slots and write slots. An accepted event uses
one read slot (up to six banks) and, three edges later, one write slot (one
bank, 16 bits under ``A_BM``). ``ev_ready`` is high only in cycles that end on
an edge of the read-slot parity. With R the clock edge at which the banks sample
the read:

.. list-table::
   :header-rows: 1

   * - edge
     - action
   * - R-2
     - event transferred and registered at the time surface input
   * - R-1
     - read addresses and bank enables registered at the bank ports of the event's slice
   * - R
     - banks sample the read
   * - R+1
     - read data captured in the read-capture flops at the macro pins
   * - R+2
     - write address, data, lane mask and write enable registered at the own bank's port, window results of the eight neighbours registered at the filter
   * - R+3
     - the own bank samples the write, pass decision registered at the slice output

An event transferred in cycle n (``ev_valid`` and ``ev_ready`` high) gives its
``pass_valid`` pulse in cycle n+6. Both slices have this latency, so passed
events leave in arrival order.

The macro's clock-to-output is 6.4 ns at the slow corner, so the read data
cycle holds nothing but the capture flops.

The refractory test of the event's own cell, and the window test of all four
cells of each captured word, are made at the bank ports from the capture flops
in the cycle before R+2. Each bank pair (the two banks of one column of the
bank map, whose macros face each other across the channel) keeps its own copy
of the event's position, taken from the transfer at R-2, and of the capture
stage's timestamp, lane, write address and both lower window ends, taken at
R+1. Each port registers its own requests: the event's own bank at R-1, R and
R+1, the bypass hit, and the scrub's read and write slots. The write enable
register is therefore fed only by flops and logic next to its macro, and the
crossbar carries four window results per bank to the filter. The pass
decision combines the write enable of the own bank with the results of the
eight neighbours.

The next event of the same polarity reads its banks at R+2, before the write at
R+3 lands. A one-entry bypass per polarity holds the last decided write (cell
address, timestamp, write flag). The own bank's port substitutes it into the
next event's refractory test, and the filter substitutes it into each
neighbour. Both tests of the held timestamp, against the next event's
refractory time and window, are made in that event's access stage. An event
two or more events later reads the write from the banks.

A window test on a cell with value ``c`` is made as a range check, ``c`` between
``t - limit + 1`` and ``t`` modulo 2^16, with both lower ends computed in the
read stage, so ``window_us`` and ``refractory_us`` are sampled at edge R. This is the same rule as an age below ``limit``.

Aging scrub
~~~~~~~~~~~

The scrub keeps every stored age against ``now`` below 2^16, so that no cell
comes back as young after a wrap. Each slice has its own scrub, which visits its
4,096 words in bank-major order, starting a visit every ``scrub_interval`` core
cycles (register, default 480, which visits every word once per 2^14 us at
120 MHz). A visit reads the word in a read slot in which the event does not use
that bank, and writes back, under ``A_BM``, each cell whose age against ``now``
is 18,432 or more, with the value ``(now - 18432) mod 2^16``. The write goes
into a later write slot in which no event writes that bank. It is dropped when
an event wrote the same word after the scrub read it. A visit that has not found
a free read slot waits, and the next visit starts only after it has ended.

A visit uses the slots as follows, with R its read edge:

- The read slot at R is taken when the bank is not read by the event of that
  slot and is not the own bank of the event read at R-2, whose write lands at
  R+1. ``now`` is sampled when the slot is taken, at R-1.
- The word is captured at R+1 and its old cells are found at the slice centre.
- The write goes into the write slot at R+3, which the event read at R cannot
  use because that event does not touch the bank. No write is made when no
  cell is old.

No event write can reach the bank between R and R+3, so the case in which a
scrub write is dropped does not arise in this design. The interval timer
restarts when a visit starts, and a visit that finds its slot at once ends at
most five cycles after it starts, inside the minimum interval of 8 cycles.

The scrub starts at word 0 of bank 0 when the clear sweep ends. The rewrite age
of 18,432 us is 2^14 plus the largest lag of a legal event. A cell of that age
against ``now`` is at least 2^14 us old for every legal event, behind ``now`` or
ahead of it, and so beyond every window and refractory time (both are 14-bit).
Rewriting it to exactly that age changes no decision, and no cell that a legal
event could read as young is ever rewritten. Cleared cells start at the same
age, because ``now`` starts at 18,432. A cleared or rewritten cell then has
2^16 - 18,432 = 47,104 us before its age would wrap.

The filter's decisions are therefore those of the ideal rule on unbounded time
as long as ``now`` advances by less than 47,104 us between two visits of every
word. ``now`` advances by its steps and by its moves to events ahead of it.
Without waits a pass takes ``4096 * scrub_interval / cycles_per_us`` us of core
time. A visit waits only while events use its bank, and the wait delays the
next visit only when it outlasts ``scrub_interval``. The largest
``scrub_interval`` is ``7 * cycles_per_us`` (840 at 120 MHz). A pass then takes
at most 28,672 us without waits, which leaves room for a move to an event
16,383 us ahead and for 2,048 us of waits. A larger value is correct only
while the pass, the waits and the moves ahead stay within the bound.

Clear sweep
~~~~~~~~~~~

After ``rst_core_n`` the unit writes 0 to every word of all 16 banks, at
addresses 0 to 511 over 512 cycles, and takes no event before the sweep has
ended. Bit 0 of ``status`` then reads 1.

Contour gate
------------

The pupil contour is the conic ``a*u^2 + b*u*v + c*v^2 + d*u + e*v + f = 0`` at
``u = (x - 64)/64`` and ``v = (y - 64)/64``, normalized by ``a + c = 1``. The fit
state is ``theta = [a, b, d, e, f]``, with the regressor
``phi = [u^2 - v^2, u*v, u, v, 1]`` and target ``-v^2``.

With ``U = x - 64`` and ``V = y - 64``, the regressor is exact in integers at
scale 2^12:

.. list-table::
   :header-rows: 1

   * - entry
     - integer ``PHI`` (value times 2^12)
     - range
   * - ``u^2 - v^2``
     - ``U*U - V*V``
     - -4096 to 4096
   * - ``u*v``
     - ``U*V``
     - -4032 to 4096
   * - ``u``
     - ``64*U``
     - -4096 to 4032
   * - ``v``
     - ``64*V``
     - -4096 to 4032
   * - ``1``
     - 4096
     -

The gate works on a 16-bit snapshot ``THS[i] = THETA[i] >>> 16`` (scale 2^12),
taken in the cycle after each accepted update commits, and set from the initial
circle while tracking is disabled. For each event that passes the filter, with
``enable`` set,

``DG = sum(PHI[i] * THS[i]) + 4096 * V * V`` (scale 2^24, exact)

and the event becomes a candidate if ``|DG| <= annulus * 256``. A candidate
(x, y) enters the 16-entry candidate queue. When the queue is full the candidate
is dropped and counted in ``drop_count``.

The gate is a pipeline of five stages that can take a passed event in every
cycle. For an event with ``pass_valid`` in cycle c:

- the products use the snapshot as it stands in cycle c+2, and the compare uses
  ``annulus`` as it stands in cycle c+4
- the candidate is written into the queue at the end of cycle c+4, so it is at
  the head of an empty queue, with ``cand_valid`` high, in cycle c+5
- the pulse that counts it in ``candidate_count`` or ``drop_count`` is also in
  cycle c+5

The queue hands its entries to the engine in arrival order. A candidate that
meets a full queue is dropped unless the engine takes the head at the same
clock edge. ``enable`` is checked in each of the cycles c to c+4, and while it
is 0 the queue is emptied. An event that is still in the gate when ``enable``
clears is therefore discarded and counted nowhere.

RLS engine
----------

Number formats
~~~~~~~~~~~~~~

All state is two's complement. ``>>>`` is an arithmetic right shift (rounding
towards minus infinity), and ``sat32`` clamps to -2^31 to 2^31-1. Every sum of
products is formed exactly and shifted once.

.. list-table::
   :header-rows: 1

   * - quantity
     - integer
     - scale
     - width
   * - theta
     - ``THETA[5]``
     - 2^28
     - 32
   * - covariance, 15 entries ``P[i][j]``, ``i <= j``
     - ``P``
     - 2^16
     - 32
   * - gain ``g``
     - ``G[5]``
     - 2^16
     - 32
   * - ``q``, ``1 + q``
     - ``Q``, ``W``
     - 2^16
     - 32
   * - residual ``e``
     - ``E``
     - 2^28
     - 32
   * - ``y = 1/(1 + q)``
     - ``Y``
     - 2^30
     - 32
   * - ``y * e``
     - ``YE``
     - 2^28
     - 32
   * - ``g * g^T / 2^(n-16)``
     - ``H[i][j]``
     - 2^16
     - 32

The covariance is symmetric, and ``P[j][i]`` means ``P[i][j]``. Its diagonal
starts at 4.0 (``P0 = 262144``) and the other entries at 0. ``theta`` starts at
the initial circle: ``a = 0.5``, ``b = 0``, and ``d``, ``e``, ``f`` from the
registers ``init_d``, ``init_e`` and ``init_f`` (scale 2^12), so
``THETA = [2^27, 0, init_d << 16, init_e << 16, init_f << 16]``. While
``enable`` is 0 the state is held at these values.

Update
~~~~~~

For each candidate (x, y) taken from the queue:

1. Scale, unless a diagonal entry ``P[i][i]`` exceeds ``P_CEILING = 2^28``
   (4096.0), in which case ``P' = P``:
   ``P'[i][j] = sat32(P[i][j] + (P[i][j] >>> 6))``, so lambda = 1 - 2^-6.
2. ``G[i] = sat32((sum_j P'[i][j] * PHI[j]) >>> 12)``,
   ``Q = sat32((sum_i PHI[i] * G[i]) >>> 12)``,
   ``E = sat32((-(V*V) << 16) - ((sum_i PHI[i] * THETA[i]) >>> 12))``.
3. ``W = min(max(Q, 0) + 2^16, 2^31 - 1)``. The candidate is rejected if
   ``E*E > R*R*W``, with ``R = residual_max`` (scale 2^20, unsigned), the
   products exact. A rejected candidate commits ``P = P'`` and leaves theta alone.
4. ``Y``, ``Y1`` and ``n`` from the reciprocal unit below.
   ``H[i][j] = sat32((G[i] * G[j]) >>> n)`` for ``i <= j``.
5. ``YE = sat32((Y * E) >>> 30)``,
   ``THETA[i] = sat32(THETA[i] + ((G[i] * YE) >>> 16))``,
   ``P[i][j] = sat32(P'[i][j] - ((H[i][j] * Y1) >>> 30))``.

The ceiling keeps the covariance finite when candidates do not excite every
parameter (a row of candidates at ``v = 0`` leaves ``b`` and ``e`` unobserved).
A diagonal entry can pass 2^28 by at most one scaling, so ``|G|`` stays below
5 * 2^28 and every product above stays within 64 bits.

``H`` is shifted by the reciprocal's exponent ``n`` rather than by 16, and the
covariance step multiplies it by the unshifted ``Y1``. Both forms give
``g * g^T * y``, but ``g[i]^2 / (1 + q)`` is bounded by ``P'[i][i]``, while
``g[i]^2`` alone overflows 32 bits once ``|g|`` passes 181. A plain ``H``
saturated after a lost track, and the covariance then went indefinite.

Reciprocal
~~~~~~~~~~

``Y`` approximates ``2^46 / W`` with a seed table and one Newton-Raphson step on
the unit's own narrow multiplier.

1. ``n`` is the index of the leading one of ``W`` (16 to 30), and
   ``M = W << (30 - n)`` lies in [2^30, 2^31).
2. ``Y0 = SEED[M[29:22]]`` with
   ``SEED[k] = floor(2^16 / (1 + (k + 0.5)/256) + 0.5)`` (17 bits).
3. ``T = (M * Y0) >> 16``, ``C = 2^31 - T``, ``Y1 = (Y0 * C) >> 16``
   (at most 2^30, since the step approaches ``1/M`` from below).
4. ``Y = Y1 >> (n - 16)``.

The table is generated with the RTL by scripts/gen_seed_table.py.

Frame
~~~~~

``LANES`` identical 32x32 lanes of two stages (product, then accumulate) form
every product of steps 2, 3 and 5 and the 15 products of ``g * g^T``. Their
operands come from registered selects on the covariance store, ``PHI``,
``THETA``, ``G``, ``Y`` and ``YE``. The reciprocal runs on its own multiplier
while the lanes form ``g * g^T``.

A frame starts when the queue is not empty, ``enable`` is set and the result
FIFO has room for six words. An accepted candidate takes a fixed frame of
``FRAME_ACCEPT`` cycles, a rejected one a fixed frame of ``FRAME_REJECT``
cycles. The cycle table of the frame at the chosen ``LANES`` is in the RLS
frame table section of this document; the testbench checks both lengths.

RLS frame table
~~~~~~~~~~~~~~~

The frame is run by a table that is generated for each ``LANES`` value by
scripts/gen_frame_table.py (``rls_frame_table``) and by two registers in the
engine, ``busy`` and ``address``, the row of the next cycle if the frame goes
on. Every table register loads its next row in every cycle, with no enable.
The two late decisions of a frame, the candidate taken in the idle row and
the residual test's reject, only choose between the next row and row 0, and
they reach only the table flops in which the two rows differ (35 and 51 at
``LANES = 5``). Each control that steers a datapath slice has a registered
copy per lane and per 16-bit slice, so that no table flop drives more than
about 50 loads. Cycle 0 of
a frame is the cycle in which the candidate is taken. ``cand_ready`` is high in
every cycle in which no frame is running, ``enable`` and ``engine_enabled`` are
both set and ``res_room`` is high, and the candidate is taken when
``cand_valid`` is high as well. A new frame can therefore start in the cycle
after the last cycle of the previous one. The engine takes ``enable`` into
``engine_enabled`` only between frames, so a frame that has started always
finishes, and the state returns to the initial circle afterwards.

An entry in a lane column is the cycle in which the lane's operand registers are
loaded. The product is registered one cycle later, and the accumulate stage
adds, saturates or commits it in the cycle after that. The notation is:

- ``G i,j`` is ``P'[i][j] * PHI[j]``, accumulated into ``G[i]``, and ``E i`` and
  ``Q i`` are ``PHI[i] * THETA[i]`` and ``PHI[i] * G[i]``, which the reduction
  adder sums two cycles later (``sum``).
- ``EE`` is ``E * E`` and ``HW`` is ``(R*R >> 1) * W``.
- ``H i,j`` is ``G[i] * G[j]``, and ``HY i,j`` is ``H[i][j] * Y1``, after which
  ``P[i][j]`` commits two cycles later. ``YE`` is ``Y * E``, and ``T i`` is
  ``G[i] * YE``, after which ``THETA[i]`` commits two cycles later.
- In the last two columns, ``E``, ``W`` and ``Y1`` are loaded into their
  registers, ``seed``, ``M*Y0`` and ``Y0*~T`` are the reciprocal's steps, and
  the commits are at the end of the cycle.

The accepted frame at ``LANES = 5`` is:

=====  ======  ======  ======  ======  ======  ================  =================
cycle  lane 0  lane 1  lane 2  lane 3  lane 4  other units       commits
=====  ======  ======  ======  ======  ======  ================  =================
0      G 0,4   G 1,4   G 2,4   G 3,4   G 4,4
1      G 0,2   G 1,2   G 2,2   G 3,2   G 4,2
2      G 0,3   G 1,3   G 2,3   G 3,3   G 4,3
3      G 0,0   G 1,0   G 2,0   G 3,0   G 4,0
4      G 0,1   G 1,1   G 2,1   G 3,1   G 4,1
5      E 4     E 2     E 3     E 0     E 1
6      Q 0     Q 1     Q 2     Q 3     Q 4
7                                              sum
8      EE                                      sum, E
9      HW      H 0,0   H 0,2           H 0,1   W
10     H 0,4                   H 0,3           seed
11     H 1,2           H 1,1   H 1,3   H 1,4   M*Y0, test
12     H 2,3   H 2,4   H 2,2   H 3,3   H 3,4   Y0*~T
13     HY 0,4  YE      HY 1,1  HY 0,3  HY 1,4  Y1
14     HY 2,3  HY 2,4  HY 0,2  HY 3,3  HY 3,4
15     HY 1,2  HY 0,0  H 4,4   HY 1,3  HY 0,1                    P x4
16     T 0             HY 2,2  T 1     T 2                       P x5
17     T 3             HY 4,4  T 4                               P x4
18                                             header            P x1, THETA 0,1,2
19                                             word 1            P x1, THETA 3,4
20                                             snapshot, word 2
21                                             word 3
22                                             word 4
23                                             word 5
=====  ======  ======  ======  ======  ======  ================  =================

The first read of each covariance entry, in cycles 0 to 4, scales it, and the
lane writes ``P'`` back from its operand register one cycle later, so the store
holds ``P'`` from the end of cycle 5. The ceiling is decided on the store as it
stands in cycle 0. ``R*R`` is formed on the reciprocal's multiplier in cycle 0
from ``residual_max`` as it stands in that cycle. The residual test is decided
in cycle 11 by comparing ``E*E``, held in a lane's accumulator, with
``2 * (R*R >> 1) * W + (R*R mod 2) * W``. ``H`` is shifted by the reciprocal's
exponent ``n``, which is registered at the end of cycle 10, so no ``H`` is
issued before cycle 9. The header is written in cycle 18 and ``a`` to ``f`` in
cycles 19 to 23, all inside the frame, so ``res_room`` in the next frame's
cycle 0 counts them. The snapshot register is loaded at the end of cycle 20,
the cycle after the last ``THETA`` commit, and ``update_done`` is high in
cycle 21, when the new snapshot is first seen.

A rejected frame runs cycles 0 to 11 of the same table and stops there. It has
already committed ``P = P'``, writes no word, and ``reject_done`` is high in the
cycle after it. ``drops`` in a header counts the ``cand_dropped`` pulses before
the header cycle, and a pulse in the header cycle is counted for the next
update.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - ``FRAME_ACCEPT``
     - ``FRAME_REJECT``
     - header cycle
     - ``update_done`` cycle
   * - 3
     - 30
     - 17
     - 23
     - 28
   * - 4
     - 29
     - 17
     - 23
     - 28
   * - 5
     - 24
     - 12
     - 18
     - 21
   * - 6
     - 24
     - 12
     - 18
     - 20

At ``LANES = 3`` and 4 a lane accumulates two rows of ``G``, which delays ``Q``
and with it ``W``. Beyond five lanes the frame is bound by the latency of the
chain ``G``, ``Q``, ``W``, ``Y1``, ``YE``, ``THETA``, so a sixth lane does not
shorten it.

Result packetizer
-----------------

Each accepted update gives six words, written into a 12-word FIFO at a fixed
cycle of the frame:

.. list-table::
   :header-rows: 1

   * - word
     - content
   * - 0
     - header: ``seq[31:16]``, ``rejects[15:8]``, ``drops[7:0]``
   * - 1 to 5
     - ``THETA`` a, b, d, e, f after the update (scale 2^28)

``seq`` is the update's number, 0 for the first after a core reset, wrapping at
2^16. ``rejects`` and ``drops`` count the candidates rejected and dropped since
the previous accepted update, saturating at 255. ``c`` is ``1 - a`` and is not
sent. ``res_last`` marks word 5.

The head of the FIFO is a register that drives ``res_valid``, ``res_data`` and
``res_last`` directly. A word written in cycle k into an empty FIFO is offered
in cycle k+1. The FIFO reports room to the engine (``res_room``) in every cycle
in which it holds at most six words, the head included. A word written in cycle
k is counted from cycle k+1. The engine starts a frame only with room, and the
FIFO cannot overflow because the six words of that frame are written before the
next frame starts.

Register ring node
------------------

The ring node forwards ring words with one cycle of latency and answers
requests to its own node address in place. The ring has no backpressure.
Configuration and counters live in ``core_regs`` in the core domain. The node
keeps a ring-domain mirror of every register. A write lands in the mirror in its
own cycle and is queued, with its address, in an 8-entry asynchronous FIFO to
the core, which applies the writes in ring order. The core domain sends a
continuous snapshot of every register back through a toggle handshake with
held data. Reads are answered from the mirror.

Only writes to the configuration registers (0x00 to 0x0A) are queued, with a
4-bit address. A write that is answered but not queued (a read-only or unused
address) changes nothing. A write becomes a ``reg_wr_valid`` cycle at
``core_regs`` and takes effect on the fifth or sixth core clock edge after the
ring clock edge that takes it (33 to 50 ns). Writes arrive at most once per ring
cycle and leave the queue at one per core cycle, so the queue only fills while
the core is blocked, and a full queue does not occur in normal operation.

Snapshot
~~~~~~~~

The snapshot moves the registers in groups of four addresses, with group
``g = addr[4:2]`` taking the values 0, 1, 2, 4 and 5 in turn. The core reads the
four registers of a group through ``reg_rd_addr`` in four consecutive cycles,
holds them with the group number and the write count below, and toggles the
request. The node captures the group on the ring edge after it sees the toggle,
returns the acknowledge toggle on that edge, and applies the group to the mirror
one ring cycle later. The next group is read once the core sees the
acknowledge. A group takes 4 or 5 ring cycles, so a round of five groups takes
20 to 25 ring cycles. A read of a counter returns a value that the counter held
at most 32 ring cycles (1.3 us) earlier.

A snapshot value must not replace a newer write in the mirror. We use the
following rule, which is exact.

- The core counts the writes that ``core_regs`` has taken, modulo 16. The count
  at the cycle in which the first register of a group is read travels with the
  group as ``applied``. Every register of the group already holds every write
  counted there.
- The node counts the writes it has queued, modulo 16 (``queued``), and reads
  the addresses of the last eight from its own queue storage.
- When the group is applied, a configuration register of the group keeps its
  mirror value if one of the writes with a queue index from ``applied`` up to
  ``queued - 1`` is addressed to it. Such a write is newer than the snapshot
  value, and the mirror already holds it or a later write.
- If ``queued - applied`` exceeds 8, the storage no longer holds every such
  write, and every configuration register of the group keeps its mirror value.
- Otherwise a register takes the snapshot value, masked to its width. A write
  taken in the same ring cycle wins over the snapshot.

Read-only registers always take the snapshot value. Keeping a mirror value is
always safe, since the skipped register is sampled again in the next round.

Floorplan, clocking and power
-----------------------------

The block is a strip with the 16 banks in four rows along its middle, the event
ingress at its west end and the RLS engine at its east end, so that an event
crosses it once from west to east. The outline and floorplan figures below
come from run r1, the synthesis of the frozen RTL at ``LANES = 5`` from a clean
checkout, and the floorplan that the flow builds from it; the clock, scan and
grid figures come from run p3. The rest are derived from them and from the flow
scripts.

Outline
~~~~~~~

The outline was sized at RTL freeze from the synthesized area of the frozen
RTL and is fixed from then on: flow/config.mk gives the core and die as
coordinates, and the floorplan check of CI fails if the placed die differs
from them. The core area is the standard-cell area plus the macro area, divided
by the starting utilization of 52 %. ABC's buffers are left out, because the
floorplan step removes them. The core height is the square root of the area
over 3.5, rounded to whole rows of 3.78 um, and the width is the area over that
height, rounded to whole sites of 0.48 um. The die adds 42 sites (20.16 um) on
the east and west sides and five rows (18.9 um) on the north and south sides,
so that the rows and tracks start on the core's corner. A later RTL change
moves the utilization (flow/outline.py records it at each synthesis), and the
check allows 51.5 to 56 %.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - source
   * - logic cells, flops
     - 91,333, 7,703
     - run r1
   * - standard-cell area
     - 1,128,372 um2
     - run r1
   * - macro area, 16 x 784.48 x 191.34 um
     - 2,401,639 um2
     - macro LEF
   * - core area, (1,128,372 + 2,401,639) / 0.52
     - 6,788,483 um2
     - derived
   * - core height, sqrt(6,788,483 / 3.5) = 1,392.7 um
     - 368 rows, 1,391.04 um
     - run r1
   * - core width, 6,788,483 / 1,391.04 = 4,880.1 um
     - 10,167 sites, 4,880.16 um
     - run r1
   * - aspect ratio, utilization
     - 3.51 to 1, 52.0 %
     - run r1
   * - die
     - 4,920.48 x 1,428.84 um
     - run r1

The utilization counts the macros. Standard cells alone take 26 % of the
4.39 mm2 that the macros leave, before scan, the clock tree and repair add
their share.

Cells by unit
~~~~~~~~~~~~~

The flat netlist keeps unit names only on its flops, so ``make unit-cells``
(scripts/unit_cells.py) synthesizes the RTL a second time with the flow's own
script and settings and keeps the unit boundaries below
(``SYNTH_KEEP_MODULES``, with constants and unused outputs carried across them
by ``SYNTH_OPT_HIER``). Cells are counted as for the outline, without ABC's
buffers and the tie cells, and the 16 macros are left out. The figures are
from commit 368751e at ``LANES = 5``. The script writes them to
build/unit_cells.txt and must be run again when the RTL changes.

.. list-table::
   :header-rows: 1

   * - unit
     - instance
     - logic cells
     - flops
     - cell area (um2)
   * - event ingress
     - ``u_ingress``
     - 2,581
     - 648
     - 48,914
   * - time surface, ON slice
     - ``u_time_surface.u_slice_on``
     - 8,934
     - 1,174
     - 126,337
   * - time surface, OFF slice
     - ``u_time_surface.u_slice_off``
     - 9,028
     - 1,174
     - 126,743
   * - time surface, clear sweep and dispatch
     - ``u_time_surface``
     - 102
     - 43
     - 2,763
   * - contour gate
     - ``u_gate``
     - 7,038
     - 198
     - 70,176
   * - candidate queue
     - ``u_gate.u_queue``
     - 1,179
     - 255
     - 20,285
   * - RLS covariance store, operand selects, reduction, control
     - ``u_rls``
     - 33,853
     - 1,666
     - 368,868
   * - RLS lanes, 5 x (7,350 cells, 187 flops, 76,805 um2)
     - ``u_rls.g_lane[0:4].u_lane``
     - 36,750
     - 935
     - 384,027
   * - RLS reciprocal with seed table
     - ``u_rls.u_reciprocal``
     - 5,577
     - 128
     - 54,610
   * - RLS frame table
     - ``u_rls.u_frame_table``
     - 421
     - 222
     - 12,365
   * - result packetizer
     - ``u_packetizer``
     - 1,883
     - 410
     - 32,772
   * - ring node
     - ``u_ring``
     - 3,004
     - 653
     - 52,355
   * - core registers
     - ``u_regs``
     - 1,344
     - 233
     - 20,855
   * - top level, reset synchronizers
     - ``lyrebird``
     - 16
     - 6
     - 406
   * - sum
     -
     - 111,710
     - 7,745
     - 1,321,475
   * - flat synthesis, same commit
     -
     - 91,175
     - 7,748
     - 1,129,105

The units add up to 22.5 % more cells (17.0 % more area) than the flat
synthesis, while the flops of every unit match those that carry its name in the
flat netlist, but for three in the frame table. The excess comes from ABC,
which maps each unit on its own. A one-off run of the same synthesis that
dissolves the boundaries just before ABC gives 90,535 cells, 0.7 % below the
flat count, so no logic is lost or repeated at the boundaries. The table
therefore gives the split between the units, and the flat count stays the one
that sizes the outline and that the size check judges.

The RLS engine holds 69 % of the cells, and its lanes 33 %. Part of the
engine's own logic grows with ``LANES`` (an operand select and two reduction
rows per lane), so the synthesis per ``LANES`` value, which charges to a lane
every cell that it adds, finds fewer cells outside the lanes (about 42,000)
than this table does. By this count a slice takes 0.13 mm2, 13 % of its
channel, where the channel's density cap assumed about 15 %.

Macro rows and channels
~~~~~~~~~~~~~~~~~~~~~~~

Every signal pin of the macro lies within 0.26 um of its lower edge in R0.
flow/macros.tcl finds the banks by instance name and places them in four rows
of four. Rows 1 and 2 hold the ON banks and face the north channel, and rows
3 and 4 hold the OFF banks and face the south channel. Rows 2 and 3 sit back to
back, 2 um apart, and rows 1 and 4 lie on the core's north and south edges.

.. list-table::
   :header-rows: 1

   * - row
     - y (um)
     - orientation
     - pins face
     - banks
   * - 1
     - 1,218.60 to 1,409.94
     - R0
     - south
     - 0, 2, 4, 6 (ON, ``wx[0] = 0``)
   * - 2
     - 715.42 to 906.76
     - MX
     - north
     - 1, 3, 5, 7 (ON, ``wx[0] = 1``)
   * - 3
     - 522.08 to 713.42
     - R0
     - south
     - 9, 11, 13, 15 (OFF, ``wx[0] = 1``)
   * - 4
     - 18.90 to 210.24
     - MX
     - north
     - 8, 10, 12, 14 (OFF, ``wx[0] = 0``)

A bank's column is its ``y[1:0]``. Column c starts 200 + c x (784.48 + 40) um
east of the core's west edge, snapped to the site grid, which gives x = 220.32,
1,044.48, 1,869.12 and 2,693.76 um. The macro span runs from 220.32 to
3,478.24 um (3,257.92 um), and the column gaps come out between 39.68 and
40.16 um. Each channel is (1,391.04 - 4 x 191.34 - 2.0) / 2 = 311.84 um tall.

The rows follow the data flow:

- The event pins and the event FIFO are in the west block, which feeds the west
  end of both channels.
- Each channel holds one polarity's ``ts_slice``. The bank ports (address,
  mask, write enable and read-capture flops) belong at their macro's pin edge,
  and the crossbar, bypass and filter at the middle of the channel. The
  farthest bank port is then half the macro span, 1,629 um, from the middle.
- Passed events leave both channels at their east end for the contour gate.
- The contour gate, candidate queue and RLS engine belong in the east block,
  the packetizer at its south edge beside the result pins and the ring node at
  its east edge beside the ring pins.

No fence holds a unit in its place. The placer follows the nets, steered only
by the keep-outs below.

flow/keepouts.tcl adds three kinds of keep-out once the banks are placed:

- a 5 um halo round each macro, clipped at the core edge, which keeps cells
  clear of the macro's pins and edges
- a full blockage over each column gap, so that the gaps carry only wires
  between the channels
- a density cap of 40 % over each channel during global placement. The time
  surface needs about 15 % of the channels (an estimate), and the cap keeps the
  contour gate and the RLS engine in the east block. The caps are removed
  before legalization (flow/global_place_post.tcl).

.. list-table::
   :header-rows: 1

   * - region
     - size (um)
     - area (mm2)
     - placement limit
   * - west block, inside the halos
     - 195.16 x 1,391.04
     - 0.27
     - ``PLACE_DENSITY`` 0.70
   * - north channel, inside the halos
     - 3,257.92 x 301.84
     - 0.98
     - 40 % in global placement
   * - south channel, inside the halos
     - 3,257.92 x 301.84
     - 0.98
     - 40 % in global placement
   * - east block
     - 1,422.08 x 1,391.04
     - 1.98
     - ``PLACE_DENSITY`` 0.70
   * - macro rows with halos and gaps
     -
     - 2.58
     - closed

The areas are derived from the outline of run r1. The west block and the macro
span have fixed widths, so any growth of the core goes to the east block, whose
width is 4,900.32 - 3,478.24 = 1,422.08 um. The flow settings estimate the
east block's logic at about 1.05 mm2 after repair, which is 53 % of its area.

Pins
~~~~

flow/pins.tcl places every signal pin on a track centre at a fixed pitch and
stops the floorplan on a port name that the netlist lacks. The pitch is 4.8 um
(ten Metal2 tracks) on the north and south edges and 8.4 um (twenty Metal3
tracks) on the east and west edges, so nine and nineteen free tracks separate
two pins. The ring and test pins are centred on the core's height. The result
pins start about 48 um east of x = 3,896.96 um, the west end of the last
1,000 um of the core, which is also where the floorplan check takes the east
block's south edge to begin.

.. list-table::
   :header-rows: 1

   * - edge
     - ports, in order
     - pins
     - layer
     - span (um)
   * - north
     - ``clk_evt``, ``rst_evt_n``, ``evt_valid``, ``evt_ready``, ``evt_data[0:31]``
     - 36
     - Metal2
     - x 29.76 to 197.76
   * - south
     - ``clk_core``, ``rst_core_n``, ``res_valid``, ``res_ready``, ``res_last``, ``res_data[0:31]``
     - 37
     - Metal2
     - x 3,948.48 to 4,121.28
   * - east
     - ``ring_in_valid``, ``ring_in_data[0:31]``, ``clk_ring``, ``rst_ring_n``, ``ring_out_valid``, ``ring_out_data[0:31]``
     - 68
     - Metal3
     - y 433.02 to 995.82
   * - west
     - ``test_mode``, ``scan_en``, ``scan_in[0:7]``, ``scan_out[0:7]``
     - 18
     - Metal3
     - y 643.02 to 785.82

Every edge has room to spare. The event pins take 168 um of the west block's
200 um, the ring pins 563 um of the 1,391 um east edge, and the result pins
173 um of the east block's south edge.

Clocks
~~~~~~

IHP's Liberty limits every net to a fanout of 8, clock nets included. The
flop counts per clock are those of the run p3 scan chain list.

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - flops
     - clock gates
     - macro clock pins
     - tree
   * - ``clk_core``
     - 8.333 ns
     - 6,664
     - 66
     - 16
     - trunk, taps, leaf trees and balance of flow/clock_tree.tcl
   * - ``clk_evt``
     - 10 ns
     - 510
     - 16
     -
     - tree builder
   * - ``clk_ring``
     - 40 ns
     - 529
     - 8
     -
     - tree builder

The tree builder makes the two local trees from clusters of at most 8 sinks,
with a buffer about every 100 um along long wires (``CTS_CLUSTER_SIZE`` and
``CTS_BUF_DISTANCE``). The ``clk_evt`` pin is the first pin at the west end of
the north edge, beside the write side of the event FIFO. The ``clk_ring`` pin
is in the middle of the ring pins, beside the ring node.

flow/clock_tree.tcl builds the whole ``clk_core`` tree ahead of the tree
builder, which then runs on the ``clk_evt`` and ``clk_ring`` nets alone. The
script finds everything by query: the macros by their master, the channels
from the gaps between the macro rows, and the registers, clock gates and macro
clock pins from the nets that ``clk_core`` reaches. It builds the leaf trees
too, because the tree builder runs once in a session and its trees could not
be measured and balanced ahead of the flow's own run. The tree has four
parts.

- Trunk. The root buffer sits at the ``clk_core`` pin. A junction just east of
  the macro span, midway between the channels, feeds a balanced binary spine
  along the middle line of each channel, which ends in one node per macro
  column. The west block hangs on the middle of the nearer spine with as many
  stages as the column nodes. The east block hangs on the junction through a
  zigzag with the stages and wire of a spine, so that both sides track over
  the corners. Trunk buffers are ``sg13g2_buf_16`` at most 600 um apart.
- Taps. Registers are grouped by channel segment (a macro column's stretch of
  a channel), in the west block, and in the east block by unit. A group that
  spreads over more than 500 um (x plus y) is cut into tiles, since the wire of
  a wide leaf tree skews its registers. Each tile has a tap driver over a leaf
  tree in which every buffer drives up to 8 registers within 100 um, with up
  to 8 buffers per level above them. A level that needs more than one group
  shares its nodes out evenly, because a buffer that drives one or two nodes
  runs early.
- Gates and macros. A clock gate whose registers spread over more than a
  tile is copied once for each further tile. Each copy stands at the centre
  of its tile and shares the gate's enable and test-enable nets, and the gate
  keeps the tile nearest to it, so no gated clock runs back across the die to
  registers that placement has spread away from their gate. Clock gates,
  their copies and SRAM clock pins hang on drivers at the centres of groups of
  up to 8 within 300 um. A gate drives one buffer at the centre of its gated
  tree, with another next to the gate where that centre lies away from it,
  since the gate's own drive is weak.
- Balance. Every tile, every gate or gate copy, and every SRAM clock pin is a
  unit with a chain of pads ahead of it. The chains bring every unit's mean
  register arrival to that of the latest unit, and every ``A_CLK`` to the mean
  arrival of the registers that capture its read data. The pads are
  ``sg13g2_buf_2``, ``_4`` and ``_8`` and ``sg13g2_dlygate4sd1_1`` to
  ``sd3_1``, and every chain ends in an ``sg13g2_buf_4``. The script measures
  at the slow corner after legalizing, and reworks the chains in seven rounds
  from the pad delays that it measures.

The placement's estimate prices every clock wire at the platform's
2.49 ohm/um. The router puts the trunk on Metal4 and Metal5, where the
extraction gives about 0.8 ohm/um with the vias, and the leaf nets on Metal2
and Metal3 at about 3.4 ohm/um. A balance on that estimate therefore leaves
the wire-heavy branches early once routed. The balance is judged on
global-route parasitics instead. The design is routed globally once, with the
routing stage's layers and adjustments, after the first round has been
legalized. Each unit keeps the difference between its global-route and
placement figures as an offset, and the later rounds, which only add and
remove pads next to the hubs, run on the placement's estimate plus that
offset.

A global route still misses the routed arrivals by up to 0.2 ns a unit, so
the first round of the repair after routing balances the tree again on the
extracted layout at the slow corner (flow/eco_clock.tcl, switched by
``ECO_CLOCK_BALANCE``). It picks the common target that the fewest changes
reach and brings every unit's mean register arrival to it, and every
``A_CLK`` to the midpoint of its capture registers, each within 0.010 ns.
Pads are swapped between the pad cells, which changes no net, and a tail may
take a stronger cell where the edge at its unit gets no slower. A pad is
added ahead of a tail only where no swap gives the delay, and none is
removed. Leaf, tap, hub and trunk cells stay as they are.

The goals below apply to the routed layout. The clock report measures the
skew, insertion delay, ``A_CLK`` offsets and slew there at each corner, and
in the func mode it judges each goal at its corner, on both revisions
(``make clock-report`` and ``make eco-clock-report``). A miss fails the
report, and with it ``make signoff``, unless signoff/pending has a row
``clock_goal_NAME`` (NAME one of skew, insertion, a_clk, slew or loads)
that gives the report's figure.

.. list-table::
   :header-rows: 1

   * - quantity (``clk_core``)
     - goal
   * - skew at the slow corner over every register and SRAM clock pin
     - 0.30 ns at most
   * - insertion delay at the registers, slow corner
     - 4.0 ns at most
   * - ``A_CLK`` against the mean arrival of its read-capture flops, slow corner
     - within 0.05 ns
   * - register clock-pin slew at the typical corner
     - 150 ps at most
   * - loads on any clock net
     - 8 at most

The skew goal is 3.6 % of the period, against the 1.05 ns (an eighth) of the
stock tree in run r1. The insertion goal only keeps the tree below the stock
tree's 4.85 ns. The port budgets count from the mean clock arrival at the
registers, so the trunk's delay does not eat into them.

The 5 % derate does act on the part of a clock path that launch and capture do
not share. On a path between a channel and the east block they share the root
and the junction only, about 0.6 ns of some 3.6 ns at the slow corner, so the
derates take about 0.3 ns from such a path's setup and hold margins. Within one
unit they share all but its leaf tree.

Each macro's ``A_CLK`` is balanced to zero skew against its bank's read-capture
flops. An early ``A_CLK`` gives time to the read path and takes it from every
path into the macro's inputs. Design review row R9 put the room on both sides
as follows.

.. list-table::
   :header-rows: 1

   * - path
     - launch
     - capture
     - room at the slow corner
   * - read
     - ``A_CLK``, edge R
     - read-capture flop, edge R+1
     - 8.333 - 0.25 - 1.05 x 6.6 = 1.15 ns for wire, setup and skew (derived), about 0.8 ns after setup (R9)
   * - write enable
     - write-enable logic
     - ``A_WEN``
     - about 0.7 ns from the filter to the farthest ``A_WEN`` (R9)

Neither side can lend to the other, so the target is zero. The write-enable
figure was taken on the plan, in which the filter drove ``A_WEN``. The schedule
in the section Time surface registers the write enable at the bank port from
flops of the port and its bank pair, which keeps that path beside the macro. The routed slow-corner slack of both paths is to be
recorded with the clock tree run.

The balance is made at the slow corner. At the fast corner the delay cells in
the ``A_CLK`` chains speed up more than the gate and buffers ahead of the
capture flops, so ``A_CLK`` leads them there by up to 0.07 ns. That widens
the hold margin at the macro inputs and takes nothing that the fast corner
needs.

On the placed database of run r1, with placement parasitics and after the
repair that follows the tree, the two trees compare as follows.

.. list-table::
   :header-rows: 1

   * - ``clk_core``, slow corner
     - stock tree
     - this tree
   * - insertion delay at the registers
     - 3.80 to 4.85 ns
     - 3.52 to 3.74 ns
   * - skew over registers and SRAM clock pins
     - 1.05 ns
     - 0.22 ns
   * - ``A_CLK`` minus the mean of its capture flops
     - +0.04 to +0.23 ns
     - -0.01 to +0.01 ns (single flops -0.03 to +0.10 ns)
   * - register clock-pin slew, slow and typical corner
     - 491 and 476 ps, 13 and 10 pins over 150 ps
     - 42 and 30 ps, none over
   * - clock cells
     - 2,440 buffers and 422 dummy loads
     - 1,988 buffers and 1,132 pads
   * - setup WNS and TNS, hold WNS (flow's repair)
     - -2.57 ns, -3,483 ns, +0.05 ns
     - -2.29 ns, -3,065 ns, +0.05 ns
   * - hold buffers that the repair adds
     - 1,692
     - 908

The repair after routing sets the macro clocks again on the extracted
layout, as described above.

Power grid
~~~~~~~~~~

flow/pdn.tcl builds two grids on one supply pair, ``VDD`` and ``VSS``.

.. list-table::
   :header-rows: 1

   * - layer
     - job
     - width
     - pitch per net
     - extent
   * - Metal1
     - followpins
     - 0.44 um
     - every other row edge
     - every row
   * - Metal5
     - macro grid
     - 2.0 um
     - 20 um, ``VSS`` 5 um and ``VDD`` 15 um above the macro's lower edge
     - over each macro
   * - TopMetal1
     - block supply pins
     - 2.2 um
     - 75.6 um, first ``VSS`` 13.6 um and first ``VDD`` 51.4 um east of the core's west edge
     - full core height
   * - TopMetal2
     - none
     -
     -
     - left to the chip

The followpins join the TopMetal1 straps through via stacks at every crossing,
each with five cuts on Via1 to Via4 and two on TopVia1 in run p3. The run p3
grid has 65 ``VSS`` straps and 64 ``VDD`` straps over the full height, and
three short ``VDD`` pieces on TopMetal1 in the column gaps, over the macro rows
only.

The macro's supply pins run upright on Metal4 at a pitch of 11.24 um and are
2.81 um wide. ``VSS!`` spans the full height. ``VDD!`` reaches only 38.8 um in
from the pin edge, and ``VDDARRAY!`` covers the rest from 45.5 um. At a 20 um
pitch two ``VDD`` straps lie over the ``VDD!`` band in either orientation (15
and 35 um from the pin edge in R0, 16.3 and 36.3 um in MX) and seven over
``VDDARRAY!``. The Metal5 straps join each Metal4 pin of their net with 24 cuts
and the TopMetal1 straps above them with two. Metal5 carries power only over
the macros, so it stays free for signals over the channels and both blocks.
Signals are routed on Metal2 to Metal5.

IR drop
~~~~~~~

The limit is 3 % of the typical supply of 1.2 V, which is 36 mV on each rail.
Setup is timed at the slow corner's 1.08 V, and the drop is judged at the
typical corner with the power of the testbench's workload.

The block's supply pins are its TopMetal1 straps, and the chip feeds them from
its own TopMetal2 straps. The drop is judged with a source at each crossing of
a chip strap with a block strap of the same net (scripts/power_sources.tcl).
The chip's straps are taken to run east to west, ``VDD`` and ``VSS``
alternating, at a pitch of 150 um per net, with ``VDD`` 40 um above the die's
south edge and each ``VSS`` strap half a pitch above a ``VDD`` strap.

.. list-table::
   :header-rows: 1

   * - net
     - chip straps, y (um)
     - block straps
     - feed points, run p3
   * - ``VDD``
     - 40 to 1,390, ten
     - 64, plus three short pieces
     - 658
   * - ``VSS``
     - 115 to 1,315, nine
     - 65
     - 585

The worst path from a feed point to a cell runs along a TopMetal1 strap, down
a via stack and along a followpin. For a current density J spread evenly over
the core, the drop on each part is as follows (derived from the kit's sheet and
cut resistances and the run p3 grid).

.. list-table::
   :header-rows: 1

   * - part
     - resistance
     - drop per A/mm2
   * - followpin, middle of 75.6 um between straps
     - 0.307 ohm/um
     - 0.83 mV
   * - via stack, Metal1 to TopMetal1
     - 18 ohm
     - 5.14 mV
   * - ``VDD`` strap, middle of 150 um between feed points
     - 9.5 mohm/um
     - 2.03 mV
   * - ``VSS`` strap, last 97 um past the end feed point
     - 9.5 mohm/um
     - 3.38 mV

The worst rail is ``VSS`` at the core's north and south ends, with 9.35 mV per
A/mm2, so the grid would spend the 36 mV at 3.8 A/mm2 (4.6 W/mm2). At 1 W
spread evenly over the core (0.12 A/mm2) it would drop 1.1 mV. The arithmetic
leaves out the macros' own currents, crowding under the RLS engine and the
chip's grid above the feed points. The measured drop comes from the sign-off's IR check on
the routed design, which has not been run.

Resets and modes
----------------

Each reset is asserted asynchronously in its own domain and released through
that domain's reset synchronizer (``cell_reset_sync``). A structure that spans
two domains (the event FIFO, the ring write FIFO and the snapshot handshake) is
cleared by either reset, each flop by the reset of its own domain. A domain sees
another domain's reset only through a ``cell_sync2`` of its own, whose input is
the other domain's synchronized reset. We call its output the peer flag. It is
low while the other domain is in reset.

Blocking and clearing
~~~~~~~~~~~~~~~~~~~~~

The surviving side reacts on its own clock edges, in two steps.

- Block. From the cycle in which the peer flag is low, the side starts no
  transfer. The flag gates the FIFO read and write enables and the snapshot
  capture directly, and it is registered into ``evt_ready``. So the core reads
  neither FIFO and starts no snapshot group, and the ring node answers no
  request and captures no snapshot.
- Clear. On the next edge a block flop is set (``evt_block``, ``core_block``,
  ``ring_block``). While it is set, it holds the side's FIFO pointers, the third
  pointer stages, the snapshot toggles and the snapshot sequencer at zero.

The block flop falls on the edge after the peer flag rises again. By then the
other domain is out of reset with all its pointers at zero, so both sides start
from an empty FIFO and an idle handshake.

A Gray pointer that is reset to zero can change several bits at once, and a
synchronizer can show any mix of old and new bits for a cycle. Every FIFO
pointer therefore crosses through three flops: the two of ``cell_sync2`` and a
third stage that the block flop clears. The pointer flops and the other domain's
synchronized reset fall on the same reset edge, well within a clock period of
each other. The peer flag shows that edge on the third clock edge after it at
the latest (two stages and one edge lost to metastability). The third pointer
stage shows a changed bit on the third edge at the earliest. Since the flag
gates the FIFO's valid and ready logic directly, a mixed pointer never decides a
read or a write. Without the third stage a pointer bit can be seen one edge
before the flag, and the core side then reads a stale word as an event or a
stale entry as a register write.

The snapshot toggles cross through ``cell_sync2`` alone. A request toggle that a
core reset forces to 0 can be captured by the ring node, but a capture is
applied to the mirror one ring cycle later and only if the core is still seen
out of reset, and that extra cycle does the work of the third stage. An
acknowledge toggle that a ring reset clears only moves the core's snapshot
sequencer, which writes nothing and is cleared by the block.

Crossings
~~~~~~~~~

Instance names are those of the top ``lyrebird``.

.. list-table::
   :header-rows: 1

   * - crossing
     - from (register)
     - to (first stage)
     - scheme
   * - event FIFO write pointer
     - ``u_ingress.u_fifo.wr_gray``
     - ``u_ingress.u_fifo.g_wr_sync*.u_sync``, third stage ``wr_gray_seen``
     - synchronizer, 3 stages, cleared by ``u_ingress.core_block``
   * - event FIFO read pointer
     - ``u_ingress.u_fifo.rd_gray``
     - ``u_ingress.u_fifo.g_rd_sync*.u_sync``, third stage ``rd_gray_seen``
     - synchronizer, 3 stages, cleared by ``u_ingress.evt_block``
   * - event FIFO words
     - ``u_ingress.u_fifo.g_word*.word``
     - ``u_ingress.word_*``
     - qualified by the write pointer synchronizer
   * - ring FIFO write pointer
     - ``u_ring.u_queue.wr_gray``
     - ``u_ring.u_queue.g_wr_sync*.u_sync``, third stage ``wr_gray_seen``
     - synchronizer, 3 stages, cleared by ``u_ring.u_core_port.core_block``
   * - ring FIFO read pointer
     - ``u_ring.u_queue.rd_gray``
     - ``u_ring.u_queue.g_rd_sync*.u_sync``, third stage ``rd_gray_seen``
     - synchronizer, 3 stages, cleared by ``u_ring.ring_block``
   * - ring FIFO words
     - ``u_ring.u_queue.g_word*.word``
     - ``u_ring.u_core_port.reg_wr_addr``, ``reg_wr_data``
     - qualified by the ring write pointer synchronizer
   * - snapshot request
     - ``u_ring.u_core_port.snapshot_request``
     - ``u_ring.u_request_sync``
     - synchronizer
   * - snapshot data
     - ``u_ring.u_core_port.snapshot_data``, ``snapshot_group``, ``snapshot_applied``
     - ``u_ring.taken_*``
     - qualified by the request synchronizer (load enable ``capture``)
   * - snapshot acknowledge
     - ``u_ring.snapshot_acknowledge``
     - ``u_ring.u_core_port.u_acknowledge_sync``
     - synchronizer
   * - core reset seen by the readout side
     - ``u_core_reset_sync.stage2``
     - ``u_ingress.u_core_alive_sync``
     - synchronizer
   * - core reset seen by the ring side
     - ``u_core_reset_sync.stage2``
     - ``u_ring.u_core_alive_sync``
     - synchronizer
   * - readout reset seen by the core
     - ``u_evt_reset_sync.stage2``
     - ``u_ingress.u_evt_alive_sync``
     - synchronizer
   * - ring reset seen by the core
     - ``u_ring_reset_sync.stage2``
     - ``u_ring.u_core_port.u_ring_alive_sync``
     - synchronizer

The reset ports themselves reach only their reset synchronizers in ``func``.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

The surviving side has cleared its side of the crossings by its fifth clock
edge after the reset falls: the peer flag is low by the third edge, the block
flop is set on the fourth and the clear is done on the fifth. The resetting
domain's synchronizers take their first sample on the third edge of its own
clock after the reset port rises, which comes no earlier than two of its periods
after the rise. A reset of length ``L`` is long enough when
``L + 2 * T_reset >= 5 * T_surviving``. The same bound also lets the surviving
side see the reset at all.

.. list-table::
   :header-rows: 1

   * - reset
     - surviving clock
     - bound
   * - ``rst_core_n``
     - ``clk_ring``
     - 5 x 40 - 2 x 8.333 = 183 ns
   * - ``rst_core_n``
     - ``clk_evt``
     - 5 x 10 - 2 x 8.333 = 34 ns
   * - ``rst_evt_n``
     - ``clk_core``
     - 5 x 8.333 - 2 x 10 = 22 ns
   * - ``rst_ring_n``
     - ``clk_core``
     - 5 x 8.333 - 2 x 40, no bound

The lengths below cover these bounds with margin at the nominal clocks. A
slower surviving clock raises its bound by five of its periods.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it clears
   * - ``rst_core_n``
     - 320 ns
     - every core control register, configuration to defaults, the core side of all crossings, and through them the event FIFO and ring FIFO; starts the clear sweep. Datapath registers that are written before they are read (operands, products, accumulators, held values) have no reset
   * - ``rst_evt_n``
     - 80 ns
     - the event FIFO, both sides
   * - ``rst_ring_n``
     - 320 ns
     - the ring node, mirror, ring FIFO with any writes still queued, and snapshot handshake; the core configuration stays

Behaviour at the ports
~~~~~~~~~~~~~~~~~~~~~~

``res_valid`` and ``ring_out_valid`` are low while their logic is in reset. The
rest follows from the synchronizer delays above.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``rst_core_n`` falls
     - ``evt_ready`` falls within four ``clk_evt`` edges; words taken on those edges are discarded with the FIFO
   * - ``rst_evt_n`` falls
     - ``evt_ready`` falls at once; the words that the core reads up to its third edge after the fall are delivered, and the rest are discarded
   * - either ingress reset ends
     - ``evt_ready`` rises once both sides are out of reset and unblocked, within eight ``clk_evt`` edges after the later release
   * - ``rst_core_n`` falls, ring side
     - the node sees the reset within three ring edges; requests taken before are answered, and their writes are discarded with the queue; later requests are forwarded with ``done`` clear
   * - ``rst_ring_n`` falls
     - writes already read by the core are applied, the rest of the queue is discarded; the core configuration does not change otherwise
   * - either ring node reset ends
     - ring words on the first two ``clk_ring`` edges after ``rst_ring_n`` rises (three if the rise is near an edge) are not forwarded; later requests are forwarded with ``done`` clear until the node has applied one full snapshot round, at most 30 ring cycles after the later release, so that no read returns a value that the core did not hold

In ``scan_shift``, ``test_mode`` and ``scan_en`` are 1, the three clocks run at
25 MHz, the reset synchronizers pass their ports straight through, every clock
gate is open and every macro's ``A_MEN`` is low. There are eight scan chains:
six in ``clk_core`` and one each in ``clk_evt`` and ``clk_ring``. No chain mixes
clocks, and none ends on a synchronizer's first stage. Capture is timed in
``func``. It pulses one domain at a time, and flops that receive a crossing are
masked in that pattern.
