Brockville-SCP integration notes
================================

``brockville_scp`` is delivered to the chip as a hard block of 2,191.44 x
3,606.72 um in sky130 with the sky130hd cells. It holds four copies of the
hardened partition ``scp_partition`` (``u_part0`` to ``u_part3``, in
orientations R0, R0, MY and MY) and seven kit SRAMs. The partitions route met1
to met4, and the top adds met5 for its power straps and the H-tree, so the
chip sees supply pins on met5 only and signal pins on met2 and met3 at the die
edge. ``clk_core`` (80 MHz) enters at the southwest corner and ``clk_fabric``
(40 MHz, AHB-Lite) on the west edge. The two are asynchronous. The block has
two modes, ``func`` and scan ``shift``.

On the current RTL (commit 0e9f490) the partition (commit 544ec3b) and
the top (commit 2f90098) both pass their sign-off. Flat timing of the pair
meets setup, hold, skew and the tap spread, and misses insertion
(6.2859 ns against 6.0 ns), so the block is not signed off
(``runs/clock_rebalance_round.rst``). The figures below that name
commits 375f517 and 71a0dda are of an earlier layout round
(``runs/flush_reset_round.rst``). The outline, straps, feed points and pin
positions below were printed by ``scripts/integration_figures.py`` from the
routed top of commit 8998978; the later tops have the same floorplan and
wrote the same feed points. Timing, IR and clock figures name their commit.
Every open item is listed at the end with its figure.

Hand-off package
----------------

``make handoff`` assembles the package in ``build/handoff/integration``
(``HANDOFF_DIR`` moves it). It runs no flow step. It copies what
``make signoff`` and ``make htree-rebuild`` left in the build folder, so it
comes after both. Repository files are taken as committed at ``HEAD``.

.. list-table::
   :header-rows: 1

   * - folder
     - contents
     - taken from
   * - ``scp_partition``
     - abstract LEF, GDS, Liberty at ss, tt and ff (``_slow``, ``_typ``,
       ``_fast``), netlist, SPEF per corner, SDC per mode with
       ``interface.sdc``, ``budgets.txt``
     - the partition's views (``make views-partition``), its routed GDS,
       sign-off's netlist and extraction, and the committed SDC
   * - ``brockville_scp``
     - ODB, DEF, GDS, netlist with and without supplies (``.pg.v``, ``.v``),
       SPEF per corner, SDC per mode with ``interface.sdc``, abstract LEF and
       Liberty at ss, tt and ff
     - the top's routed database and GDS, sign-off's export and extraction,
       the top's views (``make views-top``)
   * - ``htree``
     - the H-tree script and everything it reads, in the repository's
       layout, the partition latency files that it and the flow SDC read,
       and the tree reports of the top's flow (``reports/top_flow``) and of
       the rebuild (``reports/rebuild``)
     - ``flow/``, ``constraints/brockville_scp``, ``build/views``, the
       top's clock-tree stage and ``make htree-rebuild``

The SPEF files are sign-off's own extraction at ``ss_100C_1v60``,
``tt_025C_1v80`` and ``ff_n40C_1v95``. Their names match the netlist and DEF
of the same folder, which sign-off exported from the signed database, so a
flat run reads those three together. ``budgets.txt`` is generated from the
SDC that the partition's sign-off read, mode by mode, and is the table of the
specification (*Brockville-SCP specification*, section Partition port
budgets) as the timer saw it.

``scripts/handoff_manifest.py`` does the copying and writes ``MANIFEST.txt``
last, with the commit, whether the tree was clean, both verdicts with the
dates of their runs, and the SHA-256 checksum, size and source of every file.
It writes nothing when any of these fails:

* a source is missing or empty, or a repository file is not in the commit
* a sign-off report cannot be read, or its verdict is not that of a full run
  (PASS, OPEN or FAIL)
* a repository input that sign-off recorded differs from the commit, or the
  two levels' runs read different versions of a shared input
* a shipped file whose source sign-off recorded (both GDS, the top's ODB, the
  partition's Liberty, the SDC) differs from the recorded checksum
* a file from a sign-off folder was not written during that run, or a view
  is older than the routed database it is written from
* the rebuild's copy of the placed top differs from the placed top of the
  flow

Pins
----

Every signal pin sits on the die edge. South pins are met2 shapes of
0.28 x 1.4 um at a 2.76 um pitch, west and east pins met3 shapes of
1.4 x 0.3 um at 2.04 um (west) and 4.08 um (east). The north edge has no pins.
Positions are the pin centres from the top's abstract LEF, as placed by
``flow/floorplan/top_pins.tcl``. Buses on the west and east edges run from
their lowest bit northwards.

South edge (met2), x from the west edge. Each module's hits lie under its
partition's own hit pins, or under a side channel for the upper partitions.
The group runs ``hit_a_data``, ``hit_a_event``, ``hit_a_last``,
``hit_a_valid`` and then the same for side b, and is mirrored for the MY
partitions, so that their lowest data bit is at the east end.

.. list-table::
   :header-rows: 1

   * - module
     - instance
     - bits
     - x (um)
     - order from the west
   * - 1
     - ``u_part1``, northwest
     - data 31:16, event 3:2, last and valid 1
     - 20.01 to 127.65
     - side a, then side b
   * - 0
     - ``u_part0``, southwest
     - data 15:0, event 1:0, last and valid 0
     - 170.43 to 278.07
     - side a, then side b
   * - 3
     - ``u_part3``, southeast
     - data 63:48, event 7:6, last and valid 3
     - 1,912.91 to 2,020.55
     - side b (valid first), then side a (data 48 last)
   * - 2
     - ``u_part2``, northeast
     - data 47:32, event 5:4, last and valid 2
     - 2,063.79 to 2,171.43
     - side b (valid first), then side a (data 32 last)

West edge (met3), y from the south edge.

.. list-table::
   :header-rows: 1

   * - pins
     - y (um)
   * - ``clk_core``
     - 20.06
   * - ``scan_in[10:0]``
     - 956.42 to 976.82
   * - ``scan_out[10:0]``
     - 978.86 to 999.26
   * - ``scan_en``, ``test_mode``
     - 1,001.30, 1,003.34
   * - ``rst_core_n``, ``rst_fabric_n``, ``clk_fabric``
     - 1,953.98, 1,956.02, 1,958.06
   * - ``ahb_haddr[15:0]``
     - 1,964.18 to 1,994.78
   * - ``ahb_hrdata[31:0]``
     - 1,996.82 to 2,060.06
   * - ``ahb_hready``, ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hsel``
     - 2,062.10 to 2,068.22
   * - ``ahb_hsize[2:0]``, ``ahb_htrans[1:0]``
     - 2,070.26 to 2,078.42
   * - ``ahb_hwdata[31:0]``, ``ahb_hwrite``
     - 2,080.46 to 2,145.74

East edge (met3), y from the south edge, beside the point queue.

.. list-table::
   :header-rows: 1

   * - pins
     - y (um)
   * - ``rd_valid``, ``rd_ready``
     - 2,650.98, 2,655.06
   * - ``rd_data[63:0]``
     - 2,659.14 to 2,916.18

Supplies
--------

``VDD`` and ``VSS`` are pins on met5 alone. ``VSS`` has 132 horizontal straps
and ``VDD`` 131, 1.6 um wide, that run across the whole die at a 27.2 um
pitch, with ``VSS`` centred at y = 24.48 + 27.2k um (up to 3,587.68 um) and
``VDD`` 13.6 um above it (38.08 to 3,574.08 um)
(``flow/floorplan/top_pdn.tcl``). The chip grid must feed both ends of every
strap, at x = 1.0 and 2,190.44 um. Sign-off takes exactly those points as
ideal supplies, 264 for ``VSS`` and 262 for ``VDD``
(``signoff/brockville_scp.power.toml``, which ``make power-sources`` writes
from the routed top and ``make signoff`` writes again before the top's
sign-off).
One more ``VDD`` shape at y = 15.3 um is split in two and reaches neither edge,
so it is not a feed point. Inside, met5 joins the top's met4 straps, the
partitions' met4 supply pins and the SRAMs' met4 rings (``vccd1``, ``vssd1``).

The specification allows 3% of static drop per rail, 1.0% inside a partition
and 2.0% at the top. ``make check-targets`` on the sign-off runs of commits
544ec3b and 2f90098 added both levels to 0.297% on ``VDD`` (partition 0.009%, top
0.288%) and 0.297% on ``VSS`` (0.010% and 0.287%). The top's sign-off run
of 2f90098 puts the block at 153.72 mW on the bench's workload. Both figures
take the SRAMs at the specification's 8 mW per 512x32 and 6 mW per 256x32,
so they are estimates.

Clocks
------

``clk_core`` enters on met3 at the west edge, 20 um above the southwest
corner. A scripted trunk of ``clkbuf_16`` cells runs up the west side channel
and along the channel between the partition rows to the array's centre at
(1,091, 987) um, where the clock splits. The H-tree goes up and down the
centre channel to one row buffer per partition row, each driving the
``clk_core`` pins of the two partitions beside it. The other branch climbs to
the root of the top's own tree in the band at y = 2,055 um. The trunk, the
H-tree and the top's branch use double-width, double-spacing rules on met4
and met5, and global routing holds every clock net that drives no register
to those two layers. ``clk_fabric`` has a tree of its own, built by the tool from its west
pin.

.. list-table::
   :header-rows: 1

   * - figure
     - ss
     - ff
     - run
   * - tap arrival at the partitions' ``clk_core`` pins
     - 3.28 ns
     - 1.23 ns
     - flat timing on extracted parasitics (2f90098)
   * - tap arrival, placement parasitics with met4/met5 wire RC for the taps
     - 3.35 ns
     - 1.33 ns
     - the top's clock-tree stage (d99f38b), ``htree_repaired.rpt``
   * - spread of the four taps
     - 0.005 ns
     - 0.002 ns
     - flat timing (2f90098)
   * - latest register of either level (insertion)
     - 6.29 ns
     - 2.32 ns
     - flat timing (2f90098)
   * - skew across both levels
     - 0.516 ns
     - 0.182 ns
     - flat timing (2f90098)
   * - mean ``clk_core`` arrival at the top's registers
     - 5.73 ns
     - 2.13 ns
     - top sign-off, port registers (d99f38b)
   * - mean ``clk_fabric`` arrival at the top's registers
     - 2.12 ns
     - 0.81 ns
     - top sign-off, port registers (d99f38b)

The top's tree is balanced so that its registers see the clock with the taps
plus the partition's own insertion, which the H-tree script reads from
``scp_partition.clock_latency`` (2.930 ns, the routed partition's mean
arrival at ss on 544ec3b, of which 0.264 ns is the port driver that the
script takes off, leaving 2.666 ns from the pin). The flow's tree and its rebuild (``make htree-rebuild``) were built
with that same value.

The port budgets count from the mean clock arrival at the top's registers,
not from the clock pin. The chip should therefore balance its own flops on
paths to and from the block against that arrival (a mean of 5.73 ns after
the ``clk_core`` pin at ss at the top's port registers, on d99f38b), not
against the pin.

Resets
------

Both resets are asynchronous and active low, and each has a two-flop
synchronizer (``scp_reset_sync``) in its own domain. Each asserts at once and
releases on the second clock edge. The minimum length of either reset is
200 ns. The behaviour of each side during the other's reset, in particular
the ERROR response to a core-side access during a core reset, is given in the
specification (*Brockville-SCP specification*, section Clocks, resets and
modes, Resets).

.. list-table::
   :header-rows: 1

   * - pin
     - synchronizer
     - clears
   * - ``rst_core_n``
     - ``u_core_reset``, ``clk_core``
     - all four partitions (their ``rst_n``), merger, transform, point
       queue, core registers, the core half of the bridge and the counters
   * - ``rst_fabric_n``
     - ``u_fabric_reset``, ``clk_fabric``
     - the AHB-Lite slave and the fabric half of the bridge

The fabric side sees the core reset through a second synchronizer
(``u_bridge.u_core_reset_sync``). The SDC bounds each reset pin to one core
period (12.5 ns in ``func``) to the registers it clears, without a hold
check. With
``test_mode`` at 1 both synchronizers are bypassed and the pins drive the
resets directly.

Test mode and scan
------------------

Scan is full and every chain stays in one clock domain. In ``shift`` both
clocks run at 20 MHz (50 ns) with ``scan_en`` and ``test_mode`` at 1, and
``scan_en`` holds every clock gate open through the SCE pin of the kit's
``sdlclkp``. In ``func`` both pins must be held at 0.

.. list-table::
   :header-rows: 1

   * - chain (``scan_in``, ``scan_out`` bit)
     - clock
     - flops
     - where
   * - 0 and 1
     - ``clk_core``
     - 2,461 and 2,462
     - ``u_part0``
   * - 2 and 3
     - ``clk_core``
     - the same
     - ``u_part1``
   * - 4 and 5
     - ``clk_core``
     - the same
     - ``u_part2``
   * - 6 and 7
     - ``clk_core``
     - the same
     - ``u_part3``
   * - 8 and 9
     - ``clk_core``
     - 817 each
     - the top's core domain
   * - 10
     - ``clk_fabric``
     - 1,067
     - the fabric domain

The chains are stitched after global placement (``flow/place/scan_stitch.tcl``
writes ``scan_chains.txt`` in each level's reports); the lengths above are
those of commit 8998978 and again of 71a0dda. A gate-level shift through
all eleven chains passed on the final netlists (``make
scan-shift-partition`` and ``make scan-shift-top``, commits 375f517 and
71a0dda).

Registers
---------

The AHB-Lite slave is 32-bit only, and ``ahb_hsize`` and the two low address
bits are not decoded. ``ahb_hreadyout`` is high during reset, as AHB-Lite
requires, and low for the one wait state of a read of 0x0100 to 0x01FF, while a
core-side access crosses the bridge, and while an access sampled before the
slave's synchronized reset release waits for it. The register map, with the ID
value, the counters and the core-side windows for partition configuration and
transform tables, is in the interface document (*Brockville-SCP interface*,
section AHB-Lite register map).

Timing constraints
------------------

The SDC in the package is the one sign-off read, one file per mode, each
sourcing ``interface.sdc`` from its own folder. The budgets are the
specification's limits (``signoff/brockville_scp.limits.toml``). Each counts
from the mean clock arrival at the top's registers, every input is driven by
``sky130_fd_sc_hd__buf_2`` and every output is loaded with 20 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input max, min (ns)
     - output max, min (ns)
   * - ``hit_*``
     - ``clk_core``
     - 5.6, 0.0
     -
   * - ``rd_ready``
     - ``clk_core``
     - 6.25, 0.0
     -
   * - ``rd_data``, ``rd_valid``
     - ``clk_core``
     -
     - 5.0, 0.0
   * - AHB-Lite inputs
     - ``clk_fabric``
     - 10.0, 0.0
     -
   * - AHB-Lite outputs
     - ``clk_fabric``
     -
     - 12.5, 0.0
   * - ``scan_in[9:0]``, ``scan_out[9:0]``, ``scan_en``, ``test_mode``
     - ``clk_core``
     - 0.4 of the period, 0.0
     - 0.4 of the period, 0.0
   * - ``scan_in[10]``, ``scan_out[10]``
     - ``clk_fabric``
     - 0.4 of the period, 0.0
     - 0.4 of the period, 0.0

Both SDC levels source ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``,
which finds the register at the mean arrival and sets the budget's reference
pin from it. A chip flow without the installed ``signoff`` command cannot read
them as they are. It can take the reference pins from the SDC that sign-off
wrote for each mode and corner (``timing/MODE/CORNER/effective.sdc`` in the
sign-off folder), which is also what ``budgets.txt`` is generated from.

SRAM views
----------

The kit has one Liberty view of each of the two SRAM macros used here, typical
at 1.8 V and 25 C. The flow and sign-off use that view at every corner, from a
run-time copy (``flow/views/runtime_views.py``) without the per-pin 0.04 ns
``max_transition``, which no sky130hd cell meets. To cover the missing corners
the top's SDC derates the SRAMs' cell delays by 10% (0.90 early, 1.10 late) on
top of the 5% OCV on every cell and net, and holds every net, the SRAM inputs
among them, to a 0.75 ns transition. The SRAM timing at ss and ff and the SRAM
power are therefore estimates, and no check against real slow or fast SRAM
views has been made.

Timing models
-------------

The Liberty views of both levels are written by OpenSTA's
``write_timing_model`` (``flow/views/level_views.tcl``), one corner per
session, from the routed database. They model the block from its pins:

* setup and hold of each input against its clock pin, and clock-to-output of
  each output against the output load
* the level's own clock insertion inside every arc, because the clock is
  propagated with zero source latency, and a minimum and maximum
  clock-tree-path arc on each clock pin
* the input capacitance of every pin

They leave out the following:

* paths inside the level, and for the top every path inside a partition,
  because the top's model is written with the partitions timed by their own
  models
* any dependence on input or clock slew, because the constraint arcs are
  single values and the delay tables have output load as their only index
* input drivers, which the views leave to the user so that they are counted
  once
* power, noise and pulse-width checks

Paths that cross a partition boundary must therefore be timed flat, on the
netlists and SPEF of the package.

The views are written on the flow's own extraction (the platform's
``rcx_patterns.rules``, one set of parasitics for every corner), not on
sign-off's per-corner extraction that the package's SPEF holds. Their
clock-tree arcs are also shorter than sign-off's arrivals. At ss the top's
model (``make views-top`` on the top of commit 7a75312) gives ``clk_core``
3.67 to 6.81 ns and ``clk_fabric`` 1.63 to 2.21 ns, where sign-off
finds a mean arrival of 6.81 ns and 3.81 ns at the top's registers and flat
timing puts the latest register at 7.47 ns. The partition's model gives 2.10
to 2.95 ns, against a mean of 3.52 ns in its sign-off. We have not found the
cause. Whether the 5% and 10% derates set in the SDC when the views were
written are folded into the arcs was not checked. Sign-off does not compare
a block's Liberty with its layout or the budgets of one level with the other,
so ``scripts/flat_timing.py`` is the check across both levels. The views of
the current package were not compared with sign-off in this way.

Open items
----------

The figures are those of ``signoff/pending`` as it stands: the partition's
sign-off of commit 544ec3b, the top's of commit 2f90098 and flat timing on
them (``runs/clock_rebalance_round.rst``). Each limit is the specification's.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - limit
     - effect on integration
   * - ``clock_insertion``
     - 6.2859 ns at ss from the corner pin to the latest register, a
       transform register that useful skew clocks later (taps at 3.28 ns)
     - 6.0 ns
     - the chip must allow 6.29 ns of insertion at ss, not the planned
       6.0 ns; the tap spread (0.005 ns) and the skew (0.516 ns) are met
   * - ``flat_timing``
     - fails on the insertion above alone; setup +0.1296 ns at ss, hold
       +0.0921 ns at ff, every link and port group met
     - 6.0 ns
     - none beyond the insertion above
