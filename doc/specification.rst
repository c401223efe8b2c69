Lyrebird-PT specification
=========================

Lyrebird-PT is the pupil tracker of the event-sensor eye-tracking chip. It takes
address events from the 256x256 readout, keeps ON and OFF time surfaces of the
binned 128x128 grid in 16 SRAM macros, passes events that have local support and
lie near the predicted pupil ellipse to a recursive least-squares (RLS) fit of the
ellipse's conic, and streams six 32-bit words per fit update to the packetizer.
It is one flat block in IHP SG13G2 with three asynchronous clocks. Ports,
registers and the outcome of colliding requests are given in the interface
specification (doc/interface.rst). This document gives the function, the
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

Event ingress
-------------

An event word is ``column[31:24]``, ``row[23:16]``, ``polarity[15]`` (1 = ON)
and ``timestamp[14:0]`` in microseconds. It is written into the FIFO on a
``clk_evt`` edge with ``evt_valid`` and ``evt_ready`` both high. The FIFO holds
16 words in flip-flops, with 5-bit Gray-coded pointers that cross through
two-stage synchronizers.

On the core side the ingress bins the event to ``x = column[7:1]`` and
``y = row[7:1]`` and extends the timestamp to the 16-bit core time ``t`` as
follows. The core keeps a 16-bit microsecond time ``now`` and a 15-bit
``offset``.

- After the clear sweep ends, ``now`` is 2^15. It is incremented by one every
  ``cycles_per_us`` core cycles (register, default 120).
- At the first event after a core reset, ``offset = (now - timestamp) mod 2^15``.
- For every event, ``d = (timestamp + offset - now) mod 2^15`` is read as a
  signed 15-bit number, ``t = (now + d) mod 2^16``, and ``now`` is set to ``t``.

So the first event after a reset is at ``t = now``, and every cleared cell
(value 0) is then exactly 2^15 us old, which counts as old. A quiet period of
any length is bridged correctly, because ``now`` keeps counting. Two events must
lie less than 2^14 us apart in readout time, or closer to ``now`` than 2^14 us,
which always holds when ``cycles_per_us`` matches the core clock.

The ingress hands at most one event every two core cycles to the time surface.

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
one read slot (up to six banks) and, two slots later, one write slot (one bank,
16 bits under ``A_BM``). With R the clock edge at which the banks sample the
read:

.. list-table::
   :header-rows: 1

   * - edge
     - action
   * - R-1
     - read addresses, bank enables and the event's write address, data and mask are registered at the bank ports
   * - R
     - banks sample the read
   * - R+1
     - read data captured in the read-capture flops at the macro pins
   * - R+2
     - cells carried to the filter of the event's polarity slice
   * - R+3
     - filter decided, write enable at the bank; the bank samples the write at R+3
   * - R+4
     - pass decision registered at the slice output

The macro's clock-to-output is 6.4 ns at the slow corner, so the read data
cycle holds nothing but the capture flops.

The next event of the same polarity reads its banks at R+2, before the write at
R+3 lands. A one-entry bypass per polarity holds the last decided write (cell
address, timestamp, write flag) and substitutes it into that event's cells at
its filter stage, for its own cell and each neighbour. An event two or more
events later reads the write from the banks.

Aging scrub
~~~~~~~~~~~

The scrub keeps every stored age below 2^16, so that no cell comes back as
young after a wrap. Each slice has its own scrub, which visits its 4,096 words
in bank-major order, starting a visit every ``scrub_interval`` core cycles
(register, default 480, which visits every word once per 2^14 us at 120 MHz).
A visit reads the word in a read slot in which the event does not use that bank,
and writes back, under ``A_BM``, each cell whose age against ``now`` is 2^15
or more, with the value ``(now - 2^15) mod 2^16``. The write goes into a later
write slot in which no event writes that bank. It is dropped when an event
wrote the same word after the scrub read it. A visit that has not found a free
read slot waits, and the next visit starts only after it has ended.

Since every old cell is rewritten to an age of exactly 2^15, the filter's
decisions are those of the ideal rule with unbounded time, as long as each word
is visited at least once in every 2^15 us of core time. Verification uses that
equivalence, and the testbench sets ``scrub_interval`` and ``cycles_per_us``
to keep it.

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
   * - ``g * g^T``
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

1. Scale, unless a diagonal entry ``P[i][i]`` exceeds ``P_CEILING = 2^29``
   (8192.0), in which case ``P' = P``:
   ``P'[i][j] = sat32(P[i][j] + (P[i][j] >>> 6))``, so lambda = 1 - 2^-6.
2. ``G[i] = sat32((sum_j P'[i][j] * PHI[j]) >>> 12)``,
   ``Q = sat32((sum_i PHI[i] * G[i]) >>> 12)``,
   ``E = sat32((-(V*V) << 16) - ((sum_i PHI[i] * THETA[i]) >>> 12))``.
3. ``W = min(max(Q, 0) + 2^16, 2^31 - 1)``. The candidate is rejected if
   ``E*E > R*R*W``, with ``R = residual_max`` (scale 2^20, unsigned), the
   products exact. A rejected candidate commits ``P = P'`` and leaves theta alone.
4. ``Y`` from the reciprocal unit below.
   ``H[i][j] = sat32((G[i] * G[j]) >>> 16)`` for ``i <= j``.
5. ``YE = sat32((Y * E) >>> 30)``,
   ``THETA[i] = sat32(THETA[i] + ((G[i] * YE) >>> 16))``,
   ``P[i][j] = sat32(P'[i][j] - ((H[i][j] * Y) >>> 30))``.

The ceiling keeps the covariance finite when candidates do not excite every
parameter (a row of candidates at ``v = 0`` leaves ``b`` and ``e`` unobserved).
A diagonal entry can pass 2^29 by at most one scaling, so every product above
stays within 64 bits.

Reciprocal
~~~~~~~~~~

``Y`` approximates ``2^46 / W`` with a seed table and one Newton-Raphson step on
the unit's own narrow multiplier.

1. ``n`` is the index of the leading one of ``W`` (16 to 30), and
   ``M = W << (30 - n)`` lies in [2^30, 2^31).
2. ``Y0 = SEED[M[29:22]]`` with
   ``SEED[k] = floor(2^16 / (1 + (k + 0.5)/256) + 0.5)`` (17 bits).
3. ``T = (M * Y0) >> 16``, ``C = 2^31 - T``, ``Y1 = (Y0 * C) >> 16``.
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

Register ring node
------------------

The ring node forwards ring words with one cycle of latency and answers
requests to its own node address in place. The ring has no backpressure.
Configuration and counters live in ``core_regs`` in the core domain. The node
keeps a ring-domain mirror of every register. A write lands in the mirror in its
own cycle and is queued, with its address, in an 8-entry asynchronous FIFO to
the core, which applies the writes in ring order. The core domain sends a
continuous snapshot of every register back, one register at a time, through a
toggle handshake with held data. A snapshot of a register is not applied while
a write to that register that was queued before the snapshot was taken is
still in flight. Reads are answered from the mirror.

Resets and modes
----------------

Each reset is asserted asynchronously in its own domain and released through
that domain's reset synchronizer. A structure that spans two domains (the event
FIFO, the ring write FIFO and the snapshot handshake) is cleared by either
reset. The other domain sees the reset through a synchronizer of its own, so
that its flops are cleared on its own clock edge: it first blocks its side of
the crossing (``evt_ready`` low, no read, no snapshot transfer) and then clears
its pointers.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it clears
   * - ``rst_core_n``
     - 320 ns
     - every core register, configuration to defaults, the core side of all crossings, and through them the event FIFO and ring FIFO; starts the clear sweep
   * - ``rst_evt_n``
     - 80 ns
     - the event FIFO, both sides
   * - ``rst_ring_n``
     - 320 ns
     - the ring node, mirror, ring FIFO and snapshot handshake; the core configuration stays

``evt_ready`` stays low until both sides of the event FIFO are out of reset and
the FIFO is empty on both sides. ``res_valid`` and ``ring_out_valid`` are low
while their logic is in reset. A ring request that arrives while the core
domain is in reset is forwarded with ``done`` clear.

In ``scan_shift``, ``test_mode`` and ``scan_en`` are 1, the three clocks run at
25 MHz, the reset synchronizers pass their ports straight through, every clock
gate is open and every macro's ``A_MEN`` is low. There are eight scan chains:
six in ``clk_core`` and one each in ``clk_evt`` and ``clk_ring``. No chain mixes
clocks, and none ends on a synchronizer's first stage. Capture is timed in
``func``. It pulses one domain at a time, and flops that receive a crossing are
masked in that pattern.
