06: first whole sign-off
========================

The sign-off command ran whole, in both modes at all three corners, on the
16-lane layout of run 05 (47 minutes on 6 cores). Verdict SIGNOFF FAIL, with
26 checks passed and four failed: mutants, crossings, antenna and record.

.. code-block:: none

   PASS  slack        45 of 45 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   PASS  ir           2 of 2 items passed
   PASS  coverage     3 of 3 items passed
   FAIL  antenna      0 of 1 items passed
         fail nets: 3 nets break an antenna rule: net13664 on met4 at
         u_ahb_slave.settle[0]$_DFF_PN0_/D (ratio 5010.22, at most 2773.88), ...
   FAIL  crossings    11 of 13 items passed
         fail unlisted/func: 14 crossings with no [[crossing]] entry:
         u_ahb_slave.request_address[9] (hclk) to u_core_registers.held_address[9] (clk)
   FAIL  mutants      1 of 2 items passed
         fail all: 56.667 % (at least 85), 17 of 30 caught
   ERROR record       runs/signoff.csv has no row for genoa_lre

Figures: setup slack +1.138 ns (func, ss), hold slack +0.069 ns (ff), mean
``clk`` latency 3.568 ns at ss, skew 0.334 ns, port skew 0.109 ns, clock slew
107 ps, 37,246 placed cells, utilisation from a core of 2,944.92 x 1,955.68 um,
power 115.0 mW (93.1 mW of it the SRAMs at 6 mW each plus their clock pins),
static IR drop 0.383% (6.9 mV), 0 DRC and 0 router violations, line coverage
93.9% and branch coverage 93.0%, ``post_match_cycles`` 8,762 on the workload.
Slack through the SRAMs rests on their typical-only views and is an estimate.

Causes and fixes:

* Antennas. The flow's own check found none. The sign-off check reads the
  cell views of the flow platform, which give input pins a diffusion area;
  the kit's own cell LEF, which the flow read, does not, and the ratios came
  out up to four times apart. The flow now reads the same cell views, and the
  rebuilt layout has no antenna violation by either tool.
* Crossings. The bus slave's held address register had been renamed in the
  RTL after the crossing list was written. The entry now names it.
* Mutants. The testbench ran only its workload at the time; the other runs
  were still being written. They are added to the design description.
* Record. The first recorded run writes ``runs/signoff.csv``.

The project's clock report on the same layout gave 4.048 ns of insertion,
over the 4.0 ns limit; the sign-off command's mean latency (3.568 ns) is a
mean over the registers, not the latest sink.
