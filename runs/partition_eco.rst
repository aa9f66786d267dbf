Partition rebuilt, and its ECO round in the chain
=================================================

Runs: ``make final-partition`` at six threads on a new machine, from commit
4cea648's scripts, the sign-off of that routed database, then the ECO round
(``make eco-round-partition``) on sign-off's parasitics of it and sign-off
again on the round's result. Scripts of commit e107d00 and the one after it.

The rebuild did not repeat the partition of commit 822799c. The same
scripts, settings and thread count gave a different placement and tree on
this machine (the clock report on ``6_final`` below), so the earlier
sign-off no longer describes the database in ``build``.

.. list-table::
   :header-rows: 1

   * - figure
     - commit 822799c, earlier machine
     - rebuild, flow's database
   * - clock arrival at ss, registers
     - 2.982 to 3.698 ns, mean 3.284
     - 3.056 to 3.517 ns, mean 3.248
   * - sign-off setup at ss
     - +0.105 ns
     - -0.128 ns, one endpoint
   * - sign-off slew and capacitance
     - pass
     - 3 pins over at ss, worst 1.55 ns against 1.496
   * - power (sign-off, ``record``)
     - 12.34 mW
     - 12.08 mW

Sign-off of the rebuilt database, in its own words::

  fail setup/func/ss_100C_1v60: -0.12835 ns (at least 0), u_front_a.u_splitter.out_valid$_DFF_PN0_/Q to u_window/pick_a[5]$_DFF_P_/D; 1 of 10423 endpoints miss, by 0.1284 ns in all
  fail slew/func/ss_100C_1v60: 3 pins over; worst _19968_/Y 1.55 ns (at most 1.496), u_output_queue.g_entry[6].u_gate.u_cell/GATE 1.55 ns (at most 1.5)
  fail capacitance/func/ss_100C_1v60: 1 pins over; worst _19968_/Y 89.77 fF (at most 86.07)

DRC, LVS, antenna and every other check passed. These are the last
violations of a routed block, and they are fixed by the scripted ECO round
on the routed database, as the flow intends, not by a new placement.

ECO round
---------

The round reads sign-off's own SPEF of the flow's database (``signoff run
... -D variant=base --only parasitics``), so it repairs what sign-off
measures. On those parasitics the round's session read the endpoint 0.049 ns
better than sign-off did (-0.079 against -0.128 ns), so its setup margin
went from 0.05 to 0.1 ns::

  [INFO FLW-0981] ECO before: setup WNS -0.079 ns TNS -0.079 ns (1 endpoints), hold WNS 0.072 ns TNS 0.000 ns (0 endpoints), 3 slew and 1 capacitance violations
  [INFO FLW-0983] ECO cells: 0 added, 2 resized, 0 moved, 0 removed
  [INFO FLW-0984] ECO route: 1 detailed routes, 0 violations, 134 more nets rewired by the router, 0 diodes in 0 antenna repairs, 0 antenna nets left (0 of them in the input)
  [INFO FLW-0981] ECO after: setup WNS 0.129 ns TNS 0.000 ns (0 endpoints), hold WNS 0.071 ns TNS 0.000 ns (0 endpoints), 0 slew and 0 capacitance violations

The round is now the partition's last stage. Its result is the variant
``eco`` (``build/scp_partition/results/sky130hd/scp_partition/eco``), which
sign-off (``[vars] variant``), the views, the top's macro GDS, the scan-shift
netlist and the target checks read. ``make eco-partition`` repeats the round
only when the flow's routed database or the round's script is newer than its
GDS. The views written from it moved the partition's clock report to 3.060
to 3.521 ns, mean 3.252, and the top was placed again on them.

Sign-off of the round's result passed every check but its power record
(12.08 mW against 12.34 mW recorded for the earlier database), and the
recorded runs of commits 48e56a5 and 367b908 ended SIGNOFF PASS with 28
checks. Their worst paths (func mode)::

  setup at ss  +0.1291 ns  u_front_a.u_splitter.out_valid$_DFF_PN0_ to u_window/g_side[0].unmatched_reg$_DFF_PN0_
  hold at ff   +0.0611 ns  rst_n to u_window/g_side[1].target_reg[0]$_DFF_PN0_
