Partition placement at PAIR_DEPTH 6
===================================

Run: ``make place-partition`` on the RTL of commit 3c04177 (``PAIR_DEPTH``
6), flow settings of commit 02cbfdd, six threads. Placed timing comes from
``flow/report/placed_timing.tcl`` at ss_100C_1v60 (setup) and ff_n40C_1v95
(hold), one corner a session, with scan flops, clock gates, 5% OCV on cells
and nets, 0.4 ns setup and 0.05 ns hold uncertainty, ideal clocks and
placement parasitics.

Synthesis (``flow/report/cell_count.py``)::

    all cells                   47174
    flops                        4923
    clock gates                    67
    buffers and inverters        6734
    cell area (um2)            309748

The partition is about three times the planned 16,000 cells. The smoke
synthesis of the window alone at depth 6 gave 11,585 cells, of which about
2,100 are slot flops, so the planned size cannot be met by this
architecture at any accepted depth. With ``SYNTH_ARGS = -noabc`` Yosys maps
the arithmetic without ABC, which roughly doubles the cell count against an
ABC mapping (24,915 cells at depth 6 in a smoke synthesis with the typical
library); the flow keeps it for timing.

Placement::

    Design area 369293 um^2 49% utilization.

Placed timing, worst setup path at ss (slack -0.017 ns)::

    Startpoint: u_front_b.u_splitter.out_valid$_DFF_PN0_
    Endpoint: u_window/pick_b[1]$_DFF_P_
                               -0.017   slack (VIOLATED)

This is the window's newcomer select, charge difference and all-pairs
compare (R10), within 0.14% of the period and well inside the 5% allowance
(-0.63 ns). Hold at ff: worst slack 0.00 ns after repair.

.. list-table::
   :header-rows: 1

   * - figure
     - first placement, PAIR_DEPTH 8, window before the deferred-valid change
     - this run
   * - worst setup slack at ss
     - -0.83 ns
     - -0.017 ns
   * - utilization
     - 43% (outline sized for the old netlist)
     - 49%

The first placement's worst paths ran through the window's winner select into
the valid update; the window now writes each newcomer into an always-free slot
and applies claims a cycle later (commit a9dd5fb).

Not run here: clock tree, routing, extraction. The figures are placement
estimates.
