make signoff from a clean clone
===============================

Runs: ``make signoff`` in a fresh clone with an empty build folder, at six
threads for the flows and eight sign-off jobs, niced beside the other runs.

The first attempt, on commit bbf50a0, stopped at once::

  make[1]: *** No rule to make target '.../build/views/scp_partition_slow.lib', needed by '.../1_1_yosys_canonicalize.rtlil'.  Stop.

The top's synthesis came ahead of the partition's views in the chain, and
in the working build the views had always been there already. Commit 73c747c
builds the routed partition's views first (``floorplan-top``), and lets
``synth-top`` alone take the placed abstract.

The second attempt, on commit 73c747c, ran the whole chain in 1 h 45 min:
both flows to GDS with the partition's ECO round, the partition's views,
the top's views, sign-off of both levels, flat timing, the budgets, the
target checks, scan shift at both levels and the four-state check. Every
database hash that the flows print matched the working build (partition
``5_2_route`` 79bc9173, top ``4_1_cts`` 494826df), and so did the views
and every figure below.

.. list-table::
   :header-rows: 1

   * - step
     - verdict in the clone
     - figures
   * - partition sign-off
     - SIGNOFF PASS, 28 checks
     - setup +0.129 ns, hold +0.061 ns, 12.08 mW
   * - top sign-off
     - SIGNOFF FAIL: antenna, clocks and electrical open, and ``record``
     - setup +0.068 ns, hold +0.065 ns, 140.28 mW, 11,926 cells
   * - flat timing
     - FAIL on insertion and skew
     - setup +0.129, hold +0.055, insertion 7.76, skew 0.949 ns
   * - partition budgets
     - FAIL
     - link and event outputs over the budgets of that commit (raised in
       367b908), space points' hold share -0.398 ns
   * - target checks
     - FAIL on insertion and skew
     -
   * - scan shift
     - PASS at both levels
     -
   * - four-state check
     - PASS
     -

The top's ``record`` failed because commit 73c747c still held the figures
of the previous top in ``runs/signoff.csv`` (for example 39,137 cells and
91.0 mW); the records of this top were written later, in commit a28540c.
The clone's ``lock`` check was not applicable, because the clone stood
outside the project's usual folder. The run was not repeated on the final
commit, whose scripts and constraints differ from 73c747c only in the two
partition output budgets.

Release 1.0
-----------

Run: ``make signoff`` in a fresh clone of commit a6e5e7a with an empty
build folder, six threads for the flows and eight sign-off jobs, niced
beside the release runs, from 18:33 to 21:00 UTC (2 h 27 min). Every flow stage
whose hash the clone and the working build both print matched, from the
partition's placement and tree (``4_1_cts`` 42ecc6e8) and routing
(``5_2_route`` 79bc9173) to the top's placement, tree (``4_1_cts``
82096788) and routing (``5_2_route`` 3c63d849), and so did the partition's
run-time views. The one difference is the partition's ``5_1_grt.odb``
(bf7172f2 in the clone, e132ad3c in the working build), whose stage logs
are the same line for line; it was not traced, and the routed database
that follows it is the same.

.. list-table::
   :header-rows: 1

   * - step
     - verdict in the clone
     - figures, as in the working build
   * - partition sign-off
     - SIGNOFF PASS, 28 checks
     - setup +0.127 ns, hold +0.061 ns, 12.08 mW
   * - top sign-off
     - SIGNOFF PASS, 30 checks
     - setup +0.165 ns, hold +0.065 ns, 157.17 mW, 302,670 um2 of cells
   * - flat timing
     - FAIL on insertion
     - setup +0.127 ns, hold +0.065 ns, insertion 6.680 ns, skew 0.583 ns,
       taps 0.005 ns
   * - partition budgets
     - FAIL
     - hits 7.243 ns, reset 4.096, scan in 8.408, scan out 8.209 (setup,
       ss), space points' hold -0.155 ns (ff)
   * - target checks
     - FAIL on insertion
     - hold buffers 1.04% and 0.25%, IR 0.293% (VDD) and 0.307% (VSS),
       skew 0.583 ns, taps 0.005 ns
   * - scan shift
     - PASS at both levels
     - 2 and 11 chains
   * - four-state check
     - PASS
     -

``make signoff`` ended with ``failed: flat-timing check-budgets
check-targets``, the three items in ``signoff/pending``. Every figure in the
README's table is the same in the clone. The clone's ``lock`` check was not
applicable, as before, because the clone stood outside the project's usual
folder.
