Top clock tree with longer buffer steps
=======================================

Runs: the top's ``cts`` stage alone, on copies of the placed database of
release 1.0 (commit 41a9f33), four threads each, with the tool's
``-distance_between_buffers`` at 250 um (as committed), 600 um and 800 um,
and nothing else changed. The copies also wrote each top sink's arrival and
clock path before the leaf balance. Figures are late arrivals at ss from the
corner pin with placement parasitics, from ``htree.rpt`` and
``htree_repaired.rpt``. Neither setting was routed.

Cause looked at
---------------

The release misses the insertion limit by 0.68 ns in flat timing. The H-tree
report gives the top's own tree 3.77 ns from its root in the band to the
latest register before the balance (6.61 ns from the corner pin), and the
balance pads every other top sink and then the taps to match it. The clock
path to that register, a queue bank register beside the SRAMs in the
northwest, has nine ``clkbuf_16`` stages below the root, one every 250 um
or so, each 0.33 to 0.55 ns::

  2.851  top_branch_root        1091 2054
  3.358  clkbuf_0_clk_core       995 2761
  3.748  clkbuf_1_0_0_clk_core   884 2761
  4.095  clkbuf_1_0_1_clk_core   801 2524
  ...
  6.282  clkbuf_leaf_29_clk_core 162 3528
  6.609  u_queue.g_bank[1].u_bank_gate.u_cell_split29/GCLK

Our own trunk takes 0.47 to 0.50 ns per 680 um stage, about half the delay
per millimetre, so longer steps in the tool's tree looked worth a trial.

Results
-------

.. list-table::
   :header-rows: 1

   * - buffer step
     - top sinks before balance (ns)
     - top sinks after balance (ns)
     - taps (ns)
     - insertion, worst of both (ns)
     - skew (ns)
     - hold buffers
   * - 250 um (release)
     - 5.205 to 6.610
     - 6.490 to 6.730
     - 3.305
     - 6.826
     - 0.461
     - 64
   * - 600 um
     - 4.758 to 6.207
     - 6.340 to 6.610
     - 3.305
     - 6.826
     - 0.486
     - 122
   * - 800 um
     - 4.225 to 6.781
     - 6.660 to 6.920
     - 3.525
     - 7.046
     - 0.471
     - 130

At 600 um the top's latest sink comes 0.40 ns earlier and the bulk of the
sinks 0.4 ns earlier (most between 5.5 and 5.9 ns against 6.0 to 6.3 ns).
At 800 um the tool's nets grew past the 850 um repeater limit, and
``repair_clock_nets`` put ``buf_16`` repeaters on them, so the latest sink
came later (6.78 ns).

Neither gain survives the leaf balance. Its target is the latest sink before
the balance, but at 600 um the sinks end 0.13 to 0.40 ns past it, because
the ungated registers' tree now comes 1.2 to 1.4 ns early and gets a
``clkdlybuf4s50_2`` and then ``clkbuf_8`` cells, whose delays at their loads
are larger than the gaps they were chosen for. ``u_bridge.ack`` went from
4.98 ns to 6.60 ns. The taps then get the same padding as in the release,
and the insertion estimate stays at 6.826 ns.

Conclusion
----------

The buffer step stays at 250 um. The partition's registers end 0.27 ns after
the partition's mean latency, and the balance lines the mean up with the
top's latest sink, so the insertion limit needs that sink at about 5.7 ns,
0.9 ns below the release. A longer step takes off less than half of that
before the balance, and the balance as written gives it back. What is left
is a balance that stops at its target and a shallower gated tree at the
top, or a shorter partition tree (``signoff/pending``, clock_insertion).
