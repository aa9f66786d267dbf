Top placement
=============

Run: ``make place-top`` on the RTL of commit 3c04177 and the flow settings of
commit 02cbfdd, with the placed partition's abstract (``PAIR_DEPTH`` 6), six
threads. Placed timing at ss_100C_1v60 with placement parasitics and ideal
clocks.

The flow's own report reads the flow SDC, which leaves ``scan_en`` and
``test_mode`` free so that shift paths get hold repair::

    wns max -1.00
    tns max -2.14
    Startpoint: test_mode (input port clocked by clk_core)
    Endpoint: u_counters/g_counter[28].u_counter.count_gray[13]$_DFF_PN0_

All the failing paths start at ``scan_en`` or ``test_mode``, through the reset
bypass into the counters' resets and into the synchronizers' scan inputs. In
both sign-off modes these pins are held by case analysis. Timing the same
database with both held at 0, as the functional mode does, gives::

    wns max 0.00
    tns max 0.00
    u_queue.level[10]$_DFF_PN0_/D     required 11.40  arrival 11.34  slack 0.06 (MET)
    u_ahb.ahb_hrdata[7]$_DFF_PN0_/D   required 23.56  arrival 23.25  slack 0.31 (MET)

so the top's functional paths meet the period at placement, the worst being
the point queue's level count (+0.06 ns) and, on the fabric clock, the AHB
read data (+0.31 ns). The flow SDC's budget on the two test pins is to be
set so that their paths stop steering repair.

Placement: 5,153,137 um2 of design area, 69% of the core, macros included.

A trial global route of an earlier top placement (the same floorplan, with
the partition abstract at ``PAIR_DEPTH`` 8) reported no overflow on any layer
(met1 21%, met2 27%, met3 11%, met4 7%, met5 6% of capacity used); its
congestion map is ``top_global_route.png``. The global route has not been
repeated on this placement.

Not run: clock tree, the H-tree, routing, extraction.

Second run: test pins without a budget
--------------------------------------

Run: ``make place-top`` on the same RTL with ``control_budget`` 0 in the top's
flow SDC (the commit after 5de0326), so the static test pins no longer steer
repair. The fabric domain's scan chain is now timed on ``clk_fabric``.
Placed timing at ss with the flow SDC::

    wns max -0.43
    tns max -1.80
    Startpoint: ahb_haddr[4]   Endpoint: u_ahb.ahb_hrdata[2]   slack -0.425

The worst path is the fabric-side counter read select: 10 ns of input budget,
then about 20 levels of nand4/nor2 through ``u_counters`` to the AHB read
data. It is within the 5% allowance (-0.63 ns) but is the first RTL path to
shorten. The worst core path is ``rd_ready`` to ``u_queue.rd_data[4]`` at
-0.027 ns. Hold at ff: no violation. Cells: 34,754 of the top's own after
the flow's synthesis (``-noabc``), 2,682 flops, 49 clock gates.

Global route of this placement: 28 overflowed gcells (met2 17, met4 6, met1
3, met3 2), none in the partition channels (R9 holds). 22 lie in the SRAM
rows and 6 at the top of the band, mostly at the mouth of the gap between
tables 0 and 1. The die is 2,141.76 x 3,557.76 um because the partition
outline is 880 um.
