Testbench, mutants and coverage on RTL
======================================

Runs: ``signoff run signoff/brockville_scp.toml --only bench,mutants,coverage``
on commits fa018e2 (first bench pass), 250e525 (better cases) and 3c04177
(``PAIR_DEPTH`` 6); ``make signoff-function-partition`` on 3c04177.

The first run of the bench on the integrated RTL failed in eight of ten runs.
Registers behind closed clock gates never saw a reset edge, because the core
reset was already low when simulation started, so the partitions' angle
table, thresholds and stereo gain came up as zero. The clock-gate wrapper now
opens while its reset is low. A second fault was an AHB access in the first
fabric cycle after ``rst_fabric_n`` rose, taken while the slave's synchronized
reset still held it; ``ahb_hreadyout`` is now low in reset.

.. list-table::
   :header-rows: 1

   * - run
     - bench runs
     - mutants, all draw
     - mutants, control draw
     - lines / branches
   * - top, fa018e2
     - 10 of 10
     - 24 of 30
     - passed
     - passed
   * - top, 250e525
     - 12 of 12
     - 30 of 30
     - 20 of 20
     - 99.3% / 98.5%
   * - top, 3c04177
     - 12 of 12
     - 30 of 30
     - 20 of 20
     - passed
   * - partition, 3c04177
     - 12 of 12
     - 24 of 30
     - passed, one survivor
     - not run

The first top draw's survivors were a transform partial-product bit, an
eviction in a flush cycle, one transmit-queue entry never written, copies with
a charge sum of 512 or more, and two window age-order bits. Cases were added
for each (``tables``, ``regions``, and new phases in ``edge``, ``window`` and
``events``), and every one of them was caught in the next draw.

The partition's own draw still has six survivors (splitter queue count and
scaled-charge terms, the window's foreign and tag match of two candidates,
the pair queue's second append, and the transmit tail's reset). They stand in
``signoff/pending`` until directed cases reach them.

Figures (3c04177): ``FIGURE store_rate_pct 100``, ``FIGURE latency_cycles 21``.
