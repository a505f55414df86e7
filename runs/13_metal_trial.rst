Run 13: first release 1.2 layout and its trial sign-off
=======================================================

The metal-only stages ran on the rebuilt release 1.1 database, whose
fingerprint compare passed, and the whole sign-off of
``signoff/genoa_lre_metal.toml`` ran once without ``--release`` on that
layout. The map, route and timing stages were rerun three times before the
sign-off, each from the stage that changed.

Slew on the first mapping
-------------------------

The first map took one ``mux2_2`` for each new gate, from four groups, and
the repair stage found 15 slew violations at ss against the SDC's 0.5 ns.
Each was a weak driver of release 1.1 that now reached a spare 150 to 240 um
away::

   spare_g052_mux2_2_0/A0                  0.50    0.89   -0.39 (VIOLATED)
   u_ahb_slave._124_/Y                     0.50    0.89   -0.39 (VIOLATED)
   spare_g094_mux2_2_0/A0                  0.50    0.85   -0.35 (VIOLATED)
   spare_g053_mux2_2_0/S                   0.50    0.64   -0.14 (VIOLATED)

The bus-side gates were then taken from one group, 101, which stands beside
the bus slave, using its ``inv_2``, ``and2_2``, ``nor2_2`` and ``mux2_2`` and
an inverter of ``core_up_hclk`` that release 1.1 already has; the map now
weighs a weak driver's wire four times. The ``STATUS.matching`` gate kept one
violation: the matcher's ``keypoints == 0`` is a ``nor2_2``, and the nearest
group (053) is 127 um away. Its net went from 10 fF and 0.227 ns to 35 fF and
0.64 ns. Routing that net on met4 alone gave 0.65 ns, so layer choice could
not mend it. The nonzero count is now built in group 053 from an ``or4_4``
that carries bits 5 to 8 and buffered copies of bits 0 to 4 (six spares),
and the repair stage found no violation. The worst driver of the new inputs
is 0.411 ns at ss.

Trial sign-off
--------------

The verdict was SIGNOFF FAIL with 25 checks passed; failed were bench,
coverage, mutants, gatesim, frozen and record::

   FAIL  bench        16 of 17 items passed, 138 s
           fail run/test=reset_bus: BENCH FAIL [reset_bus] 1091621.940 ns, core cycle 87329: irq is 1, expected 0 (after hresetn)
   FAIL  frozen       7 of 8 items passed, 318 s
           fail layer/li1: 21 changes: eco12_keypoints_none_a (L1M1_PR new at 2118.07 1301.35), ...
   ERROR record       0 of 1 items passed, 0 s

Coverage, mutants and gate simulation failed on the same ``reset_bus``
check. With the ``core_up`` synchroniser no longer reset by ``hresetn``, the
register file trusted core events again two ``hclk`` cycles after the
release, while the event toggles' synchroniser, still reset, reloaded the
core's toggle one cycle later, and the reload was taken as a new result.
The fix takes the reset off that synchroniser too (six more ``RESET_B``
pins on a high tie), so that the reload falls before events are trusted, as
in release 1.1. The released bench then passed on the copy, and so did the
release 1.2 bench.

The ``frozen`` item for li1 counts each new or moved li1-to-met1 via at a
cell pin as an li1 change. The li1 square of such a via lies inside the
cell's li1 pin, and the base-layer region compare found the li1 mask
unchanged. The 21 nets are the patch nets, the spare ties and the release 1.1
nets that gained or lost a pin; they are listed under ``except`` with that
reason, and the item then passed (23 changes allowed, after the event fix).
The record failed because the configuration had no row in
``runs/signoff.csv``; a ``--record`` run of the figures' checks wrote one.

The other checks passed, among them equiv, rtl, crossings, electrical,
slack, antenna, drc, lvs, ir and placement, with setup +0.539 ns and hold
+0.097 ns, as release 1.1.
