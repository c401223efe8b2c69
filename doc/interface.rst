Lyrebird-PT interface
=====================

This is what is seen at the block's ports and registers. Function, number
formats and the pipeline are given in the Lyrebird-PT specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - clock
     - meaning
   * - ``clk_core``
     - in
     -
     - core clock, 120 MHz
   * - ``clk_evt``
     - in
     -
     - readout clock, 100 MHz, asynchronous to the core
   * - ``clk_ring``
     - in
     -
     - ring clock, 25 MHz, asynchronous to the core
   * - ``rst_core_n``, ``rst_evt_n``, ``rst_ring_n``
     - in
     - asynchronous
     - active-low resets, one per domain
   * - ``evt_valid``
     - in
     - ``clk_evt``
     - event word offered
   * - ``evt_ready``
     - out
     - ``clk_evt``
     - event FIFO accepts a word
   * - ``evt_data[31:0]``
     - in
     - ``clk_evt``
     - ``column[31:24]``, ``row[23:16]``, ``polarity[15]``, ``timestamp[14:0]``
   * - ``res_valid``
     - out
     - ``clk_core``
     - result word offered
   * - ``res_ready``
     - in
     - ``clk_core``
     - packetizer takes the word
   * - ``res_data[31:0]``
     - out
     - ``clk_core``
     - result word
   * - ``res_last``
     - out
     - ``clk_core``
     - last (sixth) word of an update
   * - ``ring_in_valid``, ``ring_in_data[31:0]``
     - in
     - ``clk_ring``
     - ring word from the previous node
   * - ``ring_out_valid``, ``ring_out_data[31:0]``
     - out
     - ``clk_ring``
     - ring word to the next node, one cycle later
   * - ``test_mode``
     - in
     - static
     - 1 in scan modes
   * - ``scan_en``
     - in
     - static in ``func``
     - scan shift enable, opens every clock gate
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - per chain
     - scan chains; ``scan_out`` is tied low before scan insertion

A transfer on the event bus or the result stream happens on a rising clock edge
with valid and ready both high. ``evt_data`` is read only then. ``res_valid``,
``res_data`` and ``res_last`` hold while ``res_valid`` is high and ``res_ready``
low.

Ring words
----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31:30
     - ``op``
     - 0 idle, 1 write, 2 read, 3 reserved
   * - 29
     - ``done``
     - set by the node that answered
   * - 28:24
     - ``node``
     - node address; this block is node 5
   * - 23:16
     - ``addr``
     - register address
   * - 15:0
     - ``data``
     - write data, or read data once answered

A word with ``ring_in_valid`` high leaves on ``ring_out_data`` in the next
``clk_ring`` cycle with ``ring_out_valid`` high. It leaves unchanged unless it
is a write or read to node 5 with ``done`` clear, which is answered in place:

- write: the mirror takes ``data`` (writable registers only), the write is
  queued to the core, and ``done`` is set. While the ring write FIFO is full,
  a write to any address is refused with ``done`` clear. If the node is not
  answering (below), nothing is written and ``done`` stays clear.
- read: ``data`` is replaced by the mirror's value and ``done`` is set. If the
  node is not answering, the word leaves unchanged.

The node does not answer while the core domain is in reset, and after either
``rst_core_n`` or ``rst_ring_n`` it does not answer until one full snapshot of
the core's registers has reached the mirror, which takes at most 30 ring
cycles. A read therefore never returns a value that the core did not hold.

Writes take effect in the core in ring order, 33 to 50 ns after the ring edge
that takes them, so a write at ring cycle T and a write at T+1 both land, in
that order. A read returns the value last written through the ring, or else
the core's value as of at most 32 ring cycles earlier (counters change in the
meantime). Writes to read-only or unused addresses are answered and change
nothing. Reads of unused addresses return 0.

Registers
---------

Widths are in bits. Unused high bits read 0.

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - access
     - width
     - default
     - meaning
   * - 0x00
     - ``control``
     - rw
     - 1
     - 0
     - bit 0 ``enable``: tracking on. While 0 the fit is held at the initial circle and no candidate is queued. The engine takes a clear at the end of the running frame. To restart from the initial circle, hold ``enable`` at 0 until ``status`` bit 1 reads 0
   * - 0x01
     - ``window_us``
     - rw
     - 14
     - 2000
     - support window of the activity filter, us
   * - 0x02
     - ``refractory_us``
     - rw
     - 14
     - 100
     - refractory time of a cell, us
   * - 0x03
     - ``support_min``
     - rw
     - 4
     - 2
     - neighbours needed for support (values over 8 pass nothing)
   * - 0x04
     - ``annulus``
     - rw
     - 16
     - 1024
     - gate half-width, scale 2^16 of the algebraic distance
   * - 0x05
     - ``residual_max``
     - rw
     - 16
     - 8192
     - rejection bound ``r``, scale 2^20
   * - 0x06
     - ``init_d``
     - rw
     - 16
     - 0
     - initial ``d``, signed, scale 2^12
   * - 0x07
     - ``init_e``
     - rw
     - 16
     - 0
     - initial ``e``, signed, scale 2^12
   * - 0x08
     - ``init_f``
     - rw
     - 16
     - 0xFF80
     - initial ``f``, signed, scale 2^12 (default -0.03125, a circle of radius 0.25 at the centre)
   * - 0x09
     - ``cycles_per_us``
     - rw
     - 8
     - 120
     - core cycles per microsecond of ``now`` (0 is taken as 1)
   * - 0x0A
     - ``scrub_interval``
     - rw
     - 16
     - 480
     - core cycles between scrub visits in each slice (values under 8 are taken as 8, the largest value is given in the specification, section Aging scrub)
   * - 0x10
     - ``status``
     - ro
     - 2
     - 0
     - bit 0 clear sweep done, bit 1 ``enable`` as seen by the engine
   * - 0x11
     - ``event_count``
     - ro
     - 16
     - 0
     - events taken by the time surface
   * - 0x12
     - ``pass_count``
     - ro
     - 16
     - 0
     - events passed by the filter
   * - 0x13
     - ``candidate_count``
     - ro
     - 16
     - 0
     - candidates queued
   * - 0x14
     - ``drop_count``
     - ro
     - 16
     - 0
     - candidates dropped at a full queue
   * - 0x15
     - ``reject_count``
     - ro
     - 16
     - 0
     - candidates rejected by the residual test
   * - 0x16
     - ``update_count``
     - ro
     - 16
     - 0
     - accepted updates

Every counter is 16 bits wide and wraps.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two events on one cell, back to back
     - the second sees the first's write through the bypass, exactly as if the first had been written
   * - an event that writes a cell inside the next event's neighbourhood
     - the next event counts it with the new timestamp
   * - scrub and event on one word
     - the event's write always lands; a scrub write to a word that an event wrote after the scrub read is dropped, and the word is visited again on the next pass
   * - ring write and core update of one register
     - only configuration registers are writable, and only the ring writes them; counters are read-only
   * - two ring writes to one register in consecutive ring cycles
     - both land in order; the last one stays
   * - ring read right after a ring write to the same register
     - returns the written value (from the mirror)
   * - event FIFO full
     - ``evt_ready`` is low; nothing is lost
   * - event FIFO holding words at ``rst_core_n``
     - the words are discarded; ``evt_ready`` is low until both sides are out of reset and re-initialized
   * - event FIFO holding words at ``rst_evt_n`` alone
     - the words that the core reads up to its third edge after the fall are delivered, and the rest are discarded; ``evt_ready`` is low until both sides are re-initialized
   * - candidate queue full
     - the new candidate is dropped and counted in ``drop_count`` and in the next header
   * - result FIFO without room for six words
     - the engine does not start a frame; no result is dropped
   * - ``res_ready`` low
     - the word is held; the engine stalls once the FIFO lacks room
   * - ring write FIFO full
     - the write is not taken and ``done`` stays clear
   * - ring request during a core reset
     - forwarded with ``done`` clear and no effect
   * - ring writes queued but not applied at a core reset
     - discarded, including writes answered in the first three ring cycles after ``rst_core_n`` falls; the configuration returns to its defaults, and the snapshot brings the defaults back to the mirror
   * - ring writes queued but not applied at a ring reset
     - discarded; the core keeps its configuration, and the snapshot refills the mirror
   * - an event whose timestamp lies behind ``now`` (late or out of order)
     - it is decided at the time it carries, if that lies at most 2,048 us behind ``now``, and ``now`` holds its steps until the readout's time has caught up (specification, section Event ingress)
   * - readout timestamps restarted after ``rst_evt_n`` alone
     - ``offset`` is taken again only after a core reset, so the readout must keep its timestamp running across its own reset
