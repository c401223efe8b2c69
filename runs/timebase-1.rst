Time base repair: the bench's first_pass, behind and drift cases
================================================================

The time base of commit a3f2dff left the ideal filter rule on three legal
inputs (design review row S8). Commit c0a716c holds ``now``'s steps while the
newest event lies behind it, limits a legal lag to 2,048 us, and rewrites
scrubbed cells at and to an age of 18,432 us, where ``now`` also starts after
the clear sweep. The bench's cases first_pass, behind and drift (commit
a80f208, written by tests/cases/gen_cases.py with the model in the loop) were
run on both RTLs with the same bench.

With ``signoff run signoff/lyrebird.toml --only lock,design,bench`` all 17
bench items pass on the RTL of commit c0a716c. The same bench and cases on the
RTL of commit a3f2dff fail the reset run that carries the three cases, and
each case fails when it runs alone:

.. list-table::
   :header-rows: 1

   * - case
     - expected
     - RTL of a3f2dff
     - RTL of c0a716c
   * - first_pass
     - ``pass_count`` 0
     - 138
     - 0
   * - behind
     - ``pass_count`` 0
     - 39
     - 0
   * - drift
     - ``pass_count`` 3,711
     - 3,709
     - 3,711

The causes on the earlier RTL are the three of row S8:

- first_pass. Cleared cells started 2^15 us old and wrapped to young 2^15 us
  after the sweep. A first pass of 40,960 us had not reached the last words by
  then, so probes next to those words found support.
- behind. The scrub rewrote cells to an age of 2^14 us, so an event 2,048 us
  behind ``now`` read a cell visited less than about 2,047 us before as younger
  than ``window_us`` (16,383).
- drift. Without the hold the lag grew by 0.1 us per core cycle. In the case
  run alone, a trace of the ingress showed ``d`` go from -16,384 to +16,383 at
  the event taken 164,583 core cycles after the core reset. That event was
  extended 2^15 us late, and two passes were lost.

With the core clock at 8.20, 8.30, 8.36 and 8.45 ns instead of 8.333 ns the
three cases still pass on c0a716c and fail on a3f2dff (first_pass 109 to 138,
behind 24 to 58, drift 3,709 or 3,710). The same trace on c0a716c showed every
B event of the behind case at ``d`` = -2,048 at 8.20, 8.333 and 8.45 ns, and a
largest lag of 63 us in the drift case at 8.333 ns.

